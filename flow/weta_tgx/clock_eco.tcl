source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
source $::env(TGX_BLOCK_DIR)/setup.tcl
source $::env(TGX_BLOCK_DIR)/branches.tcl
set block [ord::get_db_block]

# ROUTED ARRIVALS
# The clock step pads each branch on placement's estimate, which ran 38 to
# 74 ps off the routed arrivals, and unevenly by branch. Here every branch
# is padded again from the arrivals on the extracted first route, and the
# pads go into the global-routed database for a second detailed route. The
# router, run again on a routed database, either routed every net anew
# over the old wires or, in the session that routed it, left thousands of
# spacing and via enclosure errors (run Q).
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) clock_eco.spef]
write_spef $spef
read_spef $spef
file delete $spef
report_worst_slack -max
report_worst_slack -min

# The tree builder hangs dummy loads (clkload*) on some nets to balance
# them. Their outputs drive nothing, so they are neither sinks nor
# buffers here.
proc dummy_load {iterm} {
  set output [[$iterm getInst] findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# branch: {region, pads, loads below the pads, sinks, least, greatest delay
# after the sinks}. A partition's branch is its clock pin, under its pads
# on its gate buffer's net, and the partition's own tree follows the pin.
# The rest of the gate buffer's loads are the return registers' branch.
proc pad_chain {loads} {
  set pads {}
  while {[llength $loads] == 1 && [string match *pad_* [[[lindex $loads 0] getInst] getName]]} {
    set pad [[lindex $loads 0] getInst]
    lappend pads $pad
    set loads {}
    foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return [list $pads $loads]
}

set regions {ungated_column0 ungated_column1 ungated_column2 ungated_column3
             ungated_column4 ungated_column5 ungated_column6 ungated_column7
             desc log port0 port1 port2 port3 port4 port5 port6 port7}
lassign [partition_insertion] port_mean port_least port_greatest
set branches {}
foreach region $regions {
  set root [$block findNet [expr {[string match ungated_* $region] ? "${region}_out" : "gate_buffer_${region}_out"}]]
  if {$root eq "NULL"} {
    error "no clock branch for $region"
  }
  set partition [$block findInst u_$region]
  set head {}
  set partition_pin {}
  if {$partition ne "NULL"} {
    set partition_pin [$partition findITerm clk_core]
    set head $partition_pin
    while {[$head getNet] ne $root} {
      set head [[driver_of [$head getNet]] findITerm A]
    }
    dict set branches u_$region [concat $region [pad_chain [list $head]] [list [list $partition_pin] $port_least $port_greatest]]
  }
  set loads [loads_of $root $head]
  set sinks {}
  foreach iterm [lindex [tree_below $root] 1] {
    if {$iterm ne $partition_pin && ![dummy_load $iterm]} {
      lappend sinks $iterm
    }
  }
  dict set branches $region [concat $region [pad_chain $loads] [list $sinks 0.0 0.0]]
}

proc branch_span {entry} {
  lassign $entry region pads loads sinks least greatest
  set arrivals [lmap iterm $sinks {arrival $iterm}]
  return [list [expr {[tcl::mathfunc::min {*}$arrivals] + $least}] [expr {[tcl::mathfunc::max {*}$arrivals] + $greatest}]]
}

# Leaf buffers below a branch's pads, whose loads are all sinks, with the
# latest of them.
proc branch_leaves {entry} {
  lassign $entry region pads loads
  set leaves {}
  foreach buffer [lindex [tree_below [[lindex $loads 0] getNet]] 0] {
    if {[string match *pad_* [$buffer getName]]} {
      continue
    }
    set leaf_sinks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![dummy_load $iterm]} {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set leaf_sinks {}
          break
        }
        lappend leaf_sinks $iterm
      }
    }
    if {[llength $leaf_sinks]} {
      lappend leaves [list $buffer [tcl::mathfunc::max {*}[lmap iterm $leaf_sinks {arrival $iterm}]]]
    }
  }
  return $leaves
}

set spans {}
set leaves {}
dict for {branch entry} $branches {
  dict set spans $branch [branch_span $entry]
  dict set leaves $branch [expr {[string match u_* $branch] ? {} : [branch_leaves $entry]}]
}
# PAD STEP
# One pad's delay as the clock step's pads show it on the routed database.
set pad_delays {}
dict for {branch entry} $branches {
  foreach pad [lindex $entry 1] {
    lappend pad_delays [expr {[arrival [$pad findITerm Y]] - [arrival [$pad findITerm A]]}]
  }
}
if {![llength $pad_delays]} {
  error "no pads on the routed database"
}
set step [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]
utl::report [format "Pad step %.1f ps, mean of %d pads" $step [llength $pad_delays]]

proc pad_count {target step late} {
  return [expr {max(0, int(floor(($target - $late) / $step + 0.001)))}]
}

set pads_file [open [file join $::env(RESULTS_DIR) clock_eco_pads.tcl] w]
puts $pads_file "# Generated by flow/weta_tgx/clock_eco.tcl from the first routed database."
proc add_pads {file loads count name beside} {
  if {$count > 0} {
    puts $file [list add_pads [lmap iterm $loads {$iterm getName}] $count $name $beside]
  }
  return $count
}

# BRANCHES AND LEAVES
# The branch whose latest sink would come last without its pads sets the
# target, because no pad can make it earlier. Every other branch gets as
# many pads as keep its latest sink at or before the target, so that the
# earliest sinks close up on the latest and the insertion is the least
# that the routed tree allows. Pads come off at the loads' end of a chain
# and go on there. Then each leaf buffer of a branch's tree gets pads of
# its own in front of it where its sinks still land a step or more early,
# which takes out most of the spread inside a tree.
set target 0.0
dict for {branch entry} $branches {
  set late [lindex [dict get $spans $branch] 1]
  set target [expr {max($target, $late - [llength [lindex $entry 1]] * $step)}]
}
utl::report [format "Target %.1f ps, latest sink without pads" $target]

set removed 0
set added 0
set leaf_total 0
dict for {branch entry} $branches {
  lassign $entry region pads loads sinks
  lassign [dict get $spans $branch] early late
  set count [pad_count $target $step [expr {$late - [llength $pads] * $step}]]
  set change [expr {$count - [llength $pads]}]
  set shift [expr {$change * $step}]
  while {[llength $pads] > $count} {
    puts $pads_file [list remove_buffers [[lindex $pads end] getName]]
    set pads [lrange $pads 0 end-1]
    incr removed
  }
  incr added [add_pads $pads_file $loads [expr {$count - [llength $pads]}] eco_pad_$branch driver]
  set padded 0
  foreach leaf [dict get $leaves $branch] {
    lassign $leaf buffer leaf_late
    set leaf_count [pad_count $target $step [expr {$leaf_late + $shift}]]
    if {$leaf_count} {
      incr added [add_pads $pads_file [list [$buffer findITerm A]] $leaf_count eco_pad_[$buffer getName] beside]
      incr padded
      incr leaf_total $leaf_count
    }
  }
  utl::report [format "Branch %-16s %4d sinks, %.1f to %.1f ps, %d pads, %+d, %d of %d leaves padded" \
    $branch [llength $sinks] $early $late $count $change $padded [llength [dict get $leaves $branch]]]
}
close $pads_file
utl::report [format "Clock ECO: %d pads to add, %d of them at leaves, %d to remove" $added $leaf_total $removed]
