proc stop {reason} {
  puts "GATING error $reason"
  exit 2
}

proc driver_of {net} {
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    return [list port [get_full_name [lindex $ports 0]]]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    stop "clock net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [list pin [lindex $drivers 0]]
}

# Follow a clock pin back through buffers and inverters to a clock gate or a
# port, and keep the answer for every net on the way.
proc clock_source {pin} {
  global source_of
  set visited {}
  set net [get_nets -quiet -of_objects $pin]
  while {1} {
    if {$net eq ""} {
      stop "[get_full_name $pin] has no clock net"
    }
    set name [get_full_name $net]
    if {[info exists source_of($name)]} {
      set source $source_of($name)
      break
    }
    lappend visited $name
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set source [list port $driver]
      break
    }
    set cell [get_cells -of_objects $driver]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      set source [list gate [get_full_name $cell]]
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $reference]} {
      stop "clock of [get_full_name $pin] passes through [get_full_name $cell] ($reference)"
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      stop "[get_full_name $cell] ($reference) has [llength $inputs] inputs"
    }
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
  }
  foreach name $visited {
    set source_of($name) $source
  }
  return $source
}

# DESIGN
foreach variable {TGX_DESIGN TGX_SDC TGX_LIBERTY} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach path [concat $::env(TGX_DESIGN) $::env(TGX_SDC) $::env(TGX_LIBERTY)] {
  if {![file isfile $path]} {
    stop "$path not found"
  }
}
if {[catch {
  foreach liberty $::env(TGX_LIBERTY) {
    read_liberty $liberty
  }
  if {[file extension $::env(TGX_DESIGN)] eq ".odb"} {
    read_db $::env(TGX_DESIGN)
  } else {
    read_verilog $::env(TGX_DESIGN)
    link_design $::env(TGX_MODULE)
  }
  read_sdc $::env(TGX_SDC)
} message]} {
  stop $message
}

# Taps, fill and decaps have no Liberty cell, and nothing else may lack one.
foreach cell [get_cells *] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    stop "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}
if {![llength [get_clocks -quiet core]]} {
  stop "no clock named core"
}

# REGISTERS
# Macros clocked by core (SRAMs, partitions) are counted apart. Every other
# register must have exactly one clock pin on core.
set registers 0
set macros 0
set clock_pins [dict create]
foreach pin [all_registers -clock core -edge_triggered -clock_pins] {
  dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach cell [all_registers -clock core -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    incr macros
    continue
  }
  if {![dict exists $clock_pins $name] || [llength [dict get $clock_pins $name]] != 1} {
    stop "register $name has no single clock pin on core"
  }
  incr registers
  dict incr sources [clock_source [lindex [dict get $clock_pins $name] 0]]
}

puts "GATING registers $registers"
puts "GATING macros $macros"
if {$registers} {
  dict for {source count} $sources {
    puts "GATING [lindex $source 0] [lindex $source 1] $count"
  }
}
