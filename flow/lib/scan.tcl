proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour under the same
# instance name, with its enable on the scan enable port. The scan input is
# left open until stitching.
proc scan_replace {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
      lappend flops [list $inst $drive $flavour]
    }
  }

  foreach flop $flops {
    lassign $flop inst drive flavour
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }

  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  if {$left} {
    error "$left flops without a scan twin are left"
  }
  utl::report "Scan replace: [llength $flops] flops swapped to SDFH"
  return [llength $flops]
}

# CHAIN ORDER
# Serpentine over horizontal bands, so that each link is short.
proc scan_order {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

# CHAIN STITCH
# chains: list of {index clock}. Scan flops of each SDC clock form chain
# <index> from scan_in[index] to scan_out[index]. A chain never ends on a
# synchronizer's first stage (names matching first_stage), because that flop
# would then drive a port directly and no longer read as a synchronizer.
proc scan_stitch {chains first_stage {band 5.0}} {
  set block [ord::get_db_block]
  set total 0
  foreach {index clock} [concat {*}$chains] {
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      error "scan chain $index: no scan flop on clock $clock"
    }
    set flops [scan_order $flops $band]

    set names [lmap inst $flops {$inst getName}]
    set last [lindex [lsearch -all -not -glob $names $first_stage] end]
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $inst QN]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$tied getITerms] {
          set driver [$iterm getInst]
          $iterm disconnect
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $tied
      }
    }
    utl::report "Scan chain $index on $clock: [llength $flops] flops, ends at [[lindex $flops end] getName]"
    incr total [llength $flops]
  }
  return $total
}
