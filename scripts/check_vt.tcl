set limit 35.0
set copies 8

proc cannot_run {reason} {
  puts "FAIL vt_mix n/a $reason"
  exit 2
}

# Each level is read into a database of its own, so both levels are counted
# in one run. A DEF is read with the platform's LEFs.
proc load {path} {
  if {![file isfile $path]} {
    cannot_run "$path not found"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".odb"} {
    odb::read_db $db $path
  } elseif {[file extension $path] eq ".def"} {
    if {![info exists ::env(FLOW_HOME)]} {
      cannot_run "FLOW_HOME is not set"
    }
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    set cell_lefs [lsort [glob -nocomplain $lef_dir/asap7sc7p5t_28_*_1x_*.lef]]
    if {![file isfile $lef_dir/asap7_tech_1x_201209.lef] || [llength $cell_lefs] != 4} {
      cannot_run "ASAP7 technology or cell LEFs not found in $lef_dir"
    }
    odb::read_lef $db $lef_dir/asap7_tech_1x_201209.lef
    foreach lef $cell_lefs {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    cannot_run "$path is neither a database nor a DEF"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    cannot_run "$path holds no design"
  }
  return [$chip getBlock]
}

# CELL COUNTS
# Taps, fill, decaps, antenna diodes and end caps are left out, and so are
# macros. Every other cell must carry a known threshold suffix.
proc count_cells {block} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL BLOCK} || [string match ENDCAP* $type]} {
      continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      cannot_run "[$inst getName] ($name) has master class $type"
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> suffix]} {
      cannot_run "[$inst getName] ($name) has no threshold suffix"
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT SRAM SRAM} $suffix]
  }
  return $counts
}

proc total {counts} {
  return [tcl::mathop::+ {*}[dict values $counts]]
}

foreach variable {TGX_PARTITION_DB TGX_TOP_DB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot_run "$variable is not set"
  }
}

# A Tcl error would leave openroad with status 1, which means a refusal here.
if {[catch {
  set partition [count_cells [load $::env(TGX_PARTITION_DB)]]
  set top [count_cells [load $::env(TGX_TOP_DB)]]
} message]} {
  cannot_run $message
}
set overall [dict create]
foreach vt [dict keys $partition] {
  dict set overall $vt [expr {$copies * [dict get $partition $vt] + [dict get $top $vt]}]
}

# TABLE
puts [format "%-30s %8s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT SRAM "SLVT %"]
set failures {}
foreach {level label counts} [list partition partition $partition top top $top \
                                overall "overall (8 x partition + top)" $overall] {
  set cells [total $counts]
  if {$cells == 0} {
    cannot_run "no logic cells at the $level level"
  }
  set share($level) [expr {100.0 * [dict get $counts SLVT] / $cells}]
  puts [format "%-30s %8d %8d %8d %8d %8d %7.2f" $label $cells {*}[dict values $counts] $share($level)]
  if {$share($level) > $limit} {
    lappend failures [format "%s %.2f%%" $level $share($level)]
  }
}

set figure [format "%.2f%%" $share(overall)]
if {[llength $failures]} {
  puts "FAIL vt_mix $figure SLVT overall, above $limit% at [join $failures {, }]"
  exit 1
}
puts "PASS vt_mix $figure SLVT overall, at most $limit% at every level"
