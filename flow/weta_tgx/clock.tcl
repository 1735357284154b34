source $::env(TGX_BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(TGX_BLOCK_DIR)/branches.tcl

# APB CLOCK ROOT
# The tree builder puts the apb tree's first buffer with the bridge, about
# 190 um of wire from the clk_apb pin. A trunk buffer beside the pin drives
# that wire with repeaters at most ::trunk_span apart, north along the west
# edge and then east above the stores. One buffer over the whole wire gave
# 113 ps of slew at the tree's first buffer at TT.
set apb_port [$block findBTerm clk_apb]
if {$apb_port eq "NULL"} {
  error "no clk_apb port"
}
set apb_root [$apb_port getNet]
set apb_box [$apb_port getBBox]
set apb_x [expr {max([$apb_box xMin], [[$block getCoreArea] xMin]) / double($dbu) + 1.0}]
set apb_y [expr {([$apb_box yMin] + [$apb_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $::trunk_buffer -net [$apb_root getName] \
  -load_pins [lmap iterm [$apb_root getITerms] {sta::find_pin [$iterm getName]}] \
  -location [list $apb_x $apb_y] -buffer_name apb_root -net_name apb_root_out
utl::report [format "apb clock root buffer at %.1f, %.1f um" $apb_x $apb_y]

set apb_net [[[[lindex [$apb_root getITerms] 0] getInst] findITerm Y] getNet]
set apb_loads [loads_of $apb_net {}]
set far_x 0.0
set far_y 0.0
foreach iterm $apb_loads {
  lassign [[$iterm getInst] getLocation] x y
  set far_x [expr {$far_x + $x / double($dbu) / [llength $apb_loads]}]
  set far_y [expr {$far_y + $y / double($dbu) / [llength $apb_loads]}]
}
set rise [expr {abs($far_y - $apb_y)}]
set length [expr {$rise + abs($far_x - $apb_x)}]
set count [expr {int(ceil($length / $::trunk_span)) - 1}]
for {set index 1} {$index <= $count} {incr index} {
  set along [expr {$length * $index / ($count + 1)}]
  if {$along <= $rise} {
    set x $apb_x
    set y [expr {$apb_y + ($far_y > $apb_y ? $along : -$along)}]
  } else {
    set x [expr {$apb_x + ($far_x > $apb_x ? 1 : -1) * ($along - $rise)}]
    set y $far_y
  }
  insert_buffer -buffer_cell $::trunk_buffer -net [$apb_net getName] \
    -load_pins [lmap iterm [loads_of $apb_net {}] {sta::find_pin [$iterm getName]}] \
    -location [list $x $y] -buffer_name apb_root_repeater$index -net_name apb_root_repeater${index}_out
  set apb_net [[lindex $apb_loads 0] getNet]
  utl::report [format "apb clock root repeater %d at %.1f, %.1f um" $index $x $y]
}

# TEST CONTROLS
# Case analysis holds scan_en and test_mode constant in both modes, so repair
# skips their nets: scan_en reached every scan flop's SE and test_mode eight
# partitions and the reset synchronizers straight from the port (10.3 ns of
# slew on the first routed top). It is lifted for one repair to build their
# buffer trees, and the constraints read below set it again.
unset_case_analysis [get_ports {scan_en test_mode}]

# The same repair covers every other net, with a margin on slew and
# capacitance, because placement's wires are shorter than the routed ones.
# Run H met the limits here and still routed 1,774 pins over the slew limit
# and 28 over the capacitance limit.
repair_design -slew_margin 20 -cap_margin 20

# CLOCKED REGISTERS
# Every register's clock pin must be on a driven net once the tree is built.
set unclocked {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  set driven 0
  if {$net ne "NULL"} {
    set driven [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
  }
  if {!$driven} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] registers without a clock after the tree: [lrange $unclocked 0 9]"
}

# PORT BUDGETS ON THE BUILT TREE
# With the tree in place the port delays count from the registers' mean
# clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TGX_SDC)

# CONTEXT STORE CLOCK
# On the leaf buffer of the ungated tree nearest to its clock pin.
set sram [$block findInst u_ctx_ram.u_macro]
set sram_clock [$sram findITerm clk]
lassign [$sram_clock getAvgXY] found pin_x pin_y
set nearest {}
set ungated_columns [lmap column {0 1 2 3 4 5 6 7} {string cat ungated_column$column}]
set ungated_buffers {}
foreach column $ungated_columns {
  lappend ungated_buffers {*}[lindex [tree_below [$block findNet ${column}_out]] 0]
}
foreach buffer $ungated_buffers {
  set leaf 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    continue
  }
  lassign [$buffer getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq {} || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $buffer]
  }
}
if {$nearest eq {}} {
  error "no leaf buffer on the ungated tree"
}
$sram_clock connect [[[lindex $nearest 1] findITerm Y] getNet]
utl::report "Context store clock on [[lindex $nearest 1] getName], [expr {[lindex $nearest 0] / double($dbu)}] um away"

estimate_parasitics -placement

# PADDING
# Every core sink should see the same insertion. A partition's registers see
# the arrival at its clock pin plus the partition's own tree, as its view
# records it. The slowest branch sets the target, and every other branch
# gets a chain of identical buffers between its driver and its loads, one
# buffer at a time until the next would overshoot.
set port_insertion [lindex [partition_insertion] 0]

# branch: {root net, loads to pad, sinks, delay after the sinks}. The tree
# builder puts a partition's clock pin below a buffer of its own. The pin
# goes back onto its gate buffer's net, so that pads for the port's return
# registers never delay it.
set branches {}
foreach region [concat $ungated_columns {desc log port0 port1 port2 port3 port4 port5 port6 port7}] {
  set root [$block findNet [expr {[string match ungated_* $region] ? "${region}_out" : "gate_buffer_${region}_out"}]]
  set partition [$block findInst u_$region]
  set partition_pin {}
  if {$partition ne "NULL"} {
    set partition_pin [$partition findITerm clk_core]
    set old_net [$partition_pin getNet]
    if {$old_net ne $root} {
      $partition_pin disconnect
      $partition_pin connect $root
      if {[llength [$old_net getITerms]] == 1} {
        set orphan [driver_of $old_net]
        odb::dbInst_destroy $orphan
        odb::dbNet_destroy $old_net
      }
    }
  }
  set loads [loads_of $root $partition_pin]
  set sinks {}
  foreach iterm [lindex [tree_below $root] 1] {
    if {$iterm ne $partition_pin} {
      lappend sinks $iterm
    }
  }
  if {[llength $loads]} {
    dict set branches $region [list $root $loads $sinks 0.0]
  }
  if {$partition_pin ne {}} {
    dict set branches u_$region [list $root [list $partition_pin] [list $partition_pin] $port_insertion]
  }
}

estimate_parasitics -placement

set target 0.0
dict for {branch entry} $branches {
  lassign $entry root loads sinks offset
  set target [expr {max($target, [mean_arrival $sinks] + $offset)}]
}
utl::report [format "Padding target %.1f ps, partitions' own tree %.1f ps" $target $port_insertion]

dict for {branch entry} $branches {
  lassign $entry root loads sinks offset
  lassign [[driver_of $root] getLocation] x y
  set before [expr {[mean_arrival $sinks] + $offset}]
  set pads 0
  set step $::pad_nominal
  while {$target - [mean_arrival $sinks] - $offset > $step / 2} {
    set short [expr {$target - [mean_arrival $sinks] - $offset}]
    set pad_name pad_${branch}_$pads
    insert_buffer -buffer_cell $::pad_buffer -net [$root getName] \
      -load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $pad_name -net_name ${pad_name}_out
    set pad [driver_of [[lindex $loads 0] getNet]]
    set loads [list [$pad findITerm A]]
    set step [expr {$short - ($target - [mean_arrival $sinks] - $offset)}]
    incr pads
  }
  utl::report [format "Branch %-13s %4d sinks, %2d pads, mean insertion %.1f -> %.1f ps" \
    $branch [llength $sinks] $pads $before [expr {[mean_arrival $sinks] + $offset}]]
}

# TRUNK REPORT
# Arrival at the input and output of every regional gate.
set trunk [open [file join $::env(REPORTS_DIR) trunk.txt] w]
foreach side {CLK GCLK} {
  set arrivals {}
  foreach gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $side"]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts $trunk [format "%-24s %-5s %7.1f ps" [get_full_name $gate] $side $arrival]
  }
  puts $trunk [format "%s spread %.1f ps" $side [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
close $trunk

# REPAIR
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# Hold buffers on a drive port start at the partition's pin, up to half a
# partition (37 um) from the nearest row in a channel, beyond the default
# reach of legalization.
detailed_placement -max_displacement {1000 100}
check_placement -verbose
