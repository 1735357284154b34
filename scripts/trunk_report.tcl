source [file join [file dirname [info script]] flat_setup.tcl]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc clock_of {port} {
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_name $clock]
      }
    }
  }
  return ""
}

# Rise arrival of a clock at a pin, early (min) or late (max), for edges that
# left the source rising.
proc rise_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] end]
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name corner source
    if {$name eq $clock && $source eq "rise"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Register and SRAM clock pins below a clock pin, through buffers, inverters
# and the partition boundary. A trace stops at every pin listed in stops and
# returns those it met. Clock pins that enter other logic are kept apart.
proc trace {pin stops} {
  set sinks {}
  set met {}
  set logic {}
  set waiting [list [lindex [$pin vertices] end]]
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set edges [[lindex $waiting $at] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "combinational"} {
        lappend waiting [$edge to]
        continue
      }
      if {$role ne "wire"} {
        continue
      }
      set load [$edge to]
      set load_pin [$load pin]
      if {$load_pin in $stops} {
        lappend met $load_pin
        continue
      }
      set cell [[$load_pin instance] liberty_cell]
      set roles {}
      set arcs [$load out_edge_iterator]
      while {[$arcs has_next]} {
        lappend roles [[$arcs next] role]
      }
      $arcs finish
      if {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles} {
        lappend sinks $load_pin
      } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        lappend waiting $load
      } elseif {[llength $roles]} {
        lappend logic $load_pin
      }
    }
    $edges finish
  }
  return [list $sinks $met $logic]
}

# Insertion of each sink, midway between early and late arrival of its
# active edge, as sign-off measures it.
proc insertions {pins clock} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found $clock]} {
      lappend times [lindex [dict get $found $clock] 1]
    }
  }
  return $times
}

proc statistics {times} {
  if {![llength $times]} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
}

if {[info commands ::clock_arrival::at_vertex] eq ""} {
  refuse "the constraints did not load the clock arrival procedures"
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set problems {}

# REGIONAL GATES
set core [clock_of clk_core]
if {$core eq ""} {
  refuse "no clock is defined on clk_core"
}
set gates {}
foreach instance [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[regexp {^u_gate_(port[0-9]+|desc|log)\M} [get_full_name $instance] -> region]} {
    dict set gates $region $instance
  }
}
set regions [list desc log]
foreach copy $copies {
  if {[regexp {^u_(port[0-9]+)$} [get_full_name $copy] -> region]} {
    lappend regions $region
  }
}
if {![dict size $gates]} {
  lappend problems "no regional gate found"
} else {
  foreach region $regions {
    if {![dict exists $gates $region]} {
      lappend problems "no regional gate for $region"
    }
  }
}

# Arrival at each gate
set inputs {}
set outputs {}
dict for {region instance} $gates {
  set name [get_full_name $instance]
  foreach side {CLK GCLK} {
    set pin [get_pins $name/$side]
    set late [rise_arrival $pin $core max]
    set early [rise_arrival $pin $core min]
    if {$late eq "" || $early eq ""} {
      lappend problems "$core does not reach $name/$side"
      continue
    }
    set middle [expr {($late + $early) / 2}]
    record gate $region $name $side [ps $late] [ps $early] [ps $middle]
    if {$side eq "CLK"} {
      lappend inputs $middle
    } else {
      lappend outputs $middle
    }
  }
}

# Spread over the ten
foreach {side times} [list CLK $inputs GCLK $outputs] {
  if {[llength $times]} {
    record spread $side [ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}

# LEAF GROUPS
# Ungated sinks first
set stops [lmap instance [dict values $gates] { get_pins [get_full_name $instance]/CLK }]
lassign [trace [sta::find_pin clk_core] $stops] sinks met logic
set groups [dict create ungated $sinks]

# Sinks below each gate
dict for {region instance} $gates {
  set pin [get_pins [get_full_name $instance]/CLK]
  if {$pin ni $met} {
    lappend problems "u_gate_$region is not on the trunk from clk_core"
  }
  lassign [trace [get_pins [get_full_name $instance]/GCLK] $stops] sinks - more
  dict set groups $region $sinks
  lappend logic {*}$more
}

# The context store hangs on a leaf of the ungated tree and is reported as
# a group of its own.
set ungated {}
set context {}
foreach pin [dict get $groups ungated] {
  if {[string match u_ctx_ram.* [get_full_name $pin]]} {
    lappend context $pin
  } else {
    lappend ungated $pin
  }
}
dict set groups ungated $ungated
dict set groups ctx $context

# Insertion and skew per group
# A port's group also lists the sinks inside its partition and the top's
# return registers apart, since the two are balanced against each other.
set everything {}
dict for {region sinks} $groups {
  set inside {}
  set outside {}
  foreach pin $sinks {
    if {[string match u_${region}/* [get_full_name $pin]]} {
      lappend inside $pin
    } else {
      lappend outside $pin
    }
  }
  set inside [insertions $inside $core]
  set outside [insertions $outside $core]
  set times [concat $inside $outside]
  record group $region {*}[statistics $times] [llength $inside] \
    [lindex [statistics $inside] 2] [lindex [statistics $outside] 2]
  if {[llength $inside]} {
    record returns $region {*}[statistics $outside]
  }
  if {![llength $times]} {
    lappend problems "leaf group $region is empty"
  }
  lappend everything {*}$times
}

# Whole block
record core {*}[statistics $everything]
if {[llength $logic]} {
  record logic [llength $logic] {*}[lmap pin [lrange $logic 0 4] { get_full_name $pin }]
}

# LINK CLOCKS
set copy_names [lmap copy $copies { get_full_name $copy }]
foreach clock [all_clocks] {
  if {![string match link* [get_name $clock]]} {
    continue
  }

  # Sinks by partition copy
  set by_copy {}
  foreach source [$clock sources] {
    lassign [trace $source {}] sinks
    foreach pin $sinks {
      set copy [lindex [split [get_full_name $pin] /] 0]
      if {$copy ni $copy_names} {
        set copy $design
      }
      dict lappend by_copy $copy $pin
    }
  }
  dict for {copy sinks} $by_copy {
    record link [get_name $clock] $copy {*}[statistics [insertions $sinks [get_name $clock]]]
  }
}

foreach problem $problems {
  record problem $problem
}
record end
close $summary
