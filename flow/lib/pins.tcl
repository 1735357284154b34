# Spread pins in the given order over the tracks of one layer along a stretch
# of a die edge, west to east on north and south, south to north on east and
# west. Each pin keeps the layer's own width and a length of four pitches.
proc place_pin_row {names edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length [expr {4 * [$tech_layer getPitch] / double($dbu)}]

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size [list $width $length]
    set fixed [expr {$edge eq "south" ? $length / 2 : [$die yMax] / double($dbu) - $length / 2}]
  } else {
    set tracks [$grid getGridY]
    set size [list $length $width]
    set fixed [expr {$edge eq "west" ? $length / 2 : [$die xMax] / double($dbu) - $length / 2}]
  }

  set usable {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $from && $position <= $to} {
      lappend usable $position
    }
  }
  set count [llength $names]
  if {$count > [llength $usable]} {
    error "place_pin_row: $count pins on $edge need more than the [llength $usable] $layer tracks from $from to $to"
  }

  set index 0
  foreach name $names {
    set position [lindex $usable [expr {int(($index + 0.5) * [llength $usable] / $count)}]]
    if {$edge in {north south}} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Port names of the current block that match a glob pattern, with bus bits in
# index order (the database sorts them as text).
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Ports of several patterns in the order given, each port once.
proc ports_in_order {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach name [ports_matching $pattern] {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Every signal port must be placed. A port that no group names is a
# floorplan error, not something for the pin placer to guess.
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a place: [lrange $missing 0 19]"
  }
}
