# Clock buffers and sinks below a net, through the buffers of the tree
# builder and the pads.
proc tree_below {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend buffers $inst
        lappend pending [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# The loads of a net, one of them left out.
proc loads_of {net except} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ne $except} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [$iterm getName]"
  }
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# The partition's own core tree as its view records it: mean, least and
# greatest insertion from its clock pin at SS.
proc partition_insertion {} {
  set views [open [file join $::env(TGX_PORT_VIEWS) tgx_port_SS.clock]]
  set insertion {}
  while {[gets $views line] >= 0} {
    if {[lindex $line 0] eq "core"} {
      set insertion [lrange $line 1 3]
    }
  }
  close $views
  if {[llength $insertion] != 3} {
    error "no core insertion in the partition's view"
  }
  return $insertion
}
