proc refuse {message} {
  puts "cannot run: $message"
  exit 2
}

proc record {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
foreach name {TGX_DESIGN TGX_LIBERTY TGX_NETLIST TGX_SPEF TGX_SDC TGX_OUT} {
  if {[input $name] eq ""} {
    refuse "$name is not set"
  }
}
set design $::env(TGX_DESIGN)
set partition [input TGX_PARTITION]
set inputs [concat $::env(TGX_LIBERTY) $::env(TGX_NETLIST) $::env(TGX_SPEF) $::env(TGX_SDC)]
if {$partition ne ""} {
  foreach name {TGX_PARTITION_NETLIST TGX_PARTITION_SPEF} {
    if {[input $name] eq ""} {
      refuse "$name is not set"
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    refuse "$file is missing"
  }
}

# Records for the driver
set summary [open [file join $::env(TGX_OUT) summary.tsv] w]

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach library $::env(TGX_LIBERTY) {
  read_liberty $library
}
if {$partition ne ""} {
  read_verilog $::env(TGX_PARTITION_NETLIST)
}
read_verilog $::env(TGX_NETLIST)
sta::redirect_string_begin
set failed [catch {link_design $design} message]
set linked [sta::redirect_string_end]
puts -nonewline $linked
if {$failed} {
  refuse "link of $design failed: $message"
}
set unknown [regexp -all -inline -line {^.*not found.*$} $linked]
if {[llength $unknown]} {
  refuse "[llength $unknown] names not found in the link, as in: [lindex $unknown 0]"
}

# A module or cell that the netlists and Liberty do not define is linked as
# an empty box, which would quietly drop its paths.
set blind {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend blind [get_full_name $instance]
  }
}
if {[llength $blind]} {
  refuse "[llength $blind] instances have no timing view, [lindex $blind 0] among them"
}
record instances [llength [sta::network_leaf_instances]]

# PARTITION COPIES
set copies {}
if {$partition ne ""} {
  set copies [get_cells -quiet -hierarchical -filter "ref_name == $partition" *]
  if {![llength $copies]} {
    refuse "$design holds no instance of $partition"
  }
}
record copies [llength $copies]

# The top's flow drops a connection to a partition pin that its abstract
# lacks, with only a warning, and sign-off does not compare the two.
set loose {}
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy] {
    if {[get_property $pin direction] eq "input" && [$pin net] eq "NULL"} {
      lappend loose [get_full_name $pin]
    }
  }
}
if {[llength $loose]} {
  refuse "[llength $loose] partition inputs are left open at the top, [lindex $loose 0] among them"
}

# PARASITICS
read_spef $::env(TGX_SPEF)

# Each copy's own parasitics
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(TGX_PARTITION_SPEF)
}

# A driver without parasitics counts only when its net has a load. Tie cells,
# the tree's dummy loads and unread ports drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  refuse "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend bare $name
    continue
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend bare $name
      break
    }
  }
  $edges finish
}

# Share of all nets
set nets [llength [get_nets -hierarchical *]]
set share [expr {100.0 * [llength $bare] / max($nets, 1)}]
record unannotated [llength $bare] $nets [format %.3f $share] {*}[lrange $bare 0 9]
if {$share > [input TGX_UNANNOTATED_PCT 0.5]} {
  refuse "[llength $bare] of $nets nets have no parasitics ([format %.2f $share]%), [lindex $bare 0] among them"
}

# CONSTRAINTS
# The constraints take their port budgets from the built tree's mean arrival
# once this is set, as in the routed flow.
set ::clock_tree_built 1
foreach sdc $::env(TGX_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    refuse "$sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# OCV and checks
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
