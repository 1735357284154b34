source $::env(TGX_BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]

# SYNCHRONIZERS
# Placement can leave a synchronizer's first stage by the pin that feeds it,
# far from the second stage, and the tree builder then serves it from the
# second stage's leaf over a long wire. Each first stage is moved to abut
# its second stage (named q) before the tree is built, so that the two
# share a leaf and the wire between them stays short. No two registers may
# share a location: the tree builder then leaves one of the two clock pins
# unconnected. A first stage therefore goes to the nearest spot along the
# row, west or east, where no register stands.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set taken [join [$inst getLocation] ,] 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_sync.stage1* $name]} {
    continue
  }
  set second [$block findInst [regsub {_sync\.stage1} $name {_sync.q}]]
  if {$second eq "NULL"} {
    error "no second stage for $name"
  }
  lassign [$second getLocation] second_x second_y
  set width [[$inst getMaster] getWidth]
  foreach step {1 2 3 4} {
    set spot {}
    foreach x [list [expr {$second_x - $step * $width}] [expr {$second_x + [[$second getMaster] getWidth] + ($step - 1) * $width}]] {
      if {![dict exists $taken $x,$second_y]} {
        set spot $x
        break
      }
    }
    if {$spot ne {}} {
      break
    }
  }
  if {$spot eq {}} {
    error "no free spot beside $name's second stage"
  }
  dict unset taken [join [$inst getLocation] ,]
  $inst setLocation $spot $second_y
  dict set taken $spot,$second_y 1
  incr moved
}
if {$moved == 0} {
  error "no synchronizer found"
}
utl::report "Moved $moved synchronizer first stages beside their second stages"

# CONTEXT STORE CLOCK
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. The context store's clock pin leaves the ungated net here
# and joins a leaf of the ungated register tree once that is built.
set sram [$block findInst u_ctx_ram.u_macro]
if {$sram eq "NULL"} {
  error "no context store u_ctx_ram.u_macro"
}
set sram_clock [$sram findITerm clk]
if {[[$sram_clock getNet] getName] ne "trunk_ungated_out"} {
  error "the context store is not on the ungated trunk branch"
}
$sram_clock disconnect

# UNGATED TOP BY COLUMN
# Placement sees every ungated sink on one net from the pin. Built from
# there, the tree was eight levels deep across the south band and its leaves
# spread 172 ps at SS in run H, while the trunk's gate inputs spread 22 ps.
# The sinks are therefore split into the eight columns of the floorplan (a
# partition's width with half a channel each side), and each column gets a
# driver at the middle of its sinks and a tree of its own. Each driver hangs
# on the trunk's quarter buffer above it through a head buffer in the same
# channel, so that its drop is a net of two pins, which the router can take
# over the partition and down on M7. In run I one buffer per quarter drove
# both drivers, the net's branch point fell in the crowded south band, and
# global route took that net round by the die's south edge (105 ps).
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster $::trunk_buffer]
set ungated_root [$block findInst trunk_ungated]
set ungated_net [$block findNet trunk_ungated_out]
if {$ungated_root eq "NULL" || $ungated_net eq "NULL"} {
  error "no ungated branch trunk_ungated"
}
set port_pitch [expr {$::env(PORT_WIDTH) + $::env(PORT_CHANNEL)}]
set columns {}
foreach iterm [$ungated_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column [expr {int(floor(($x - $::env(TOP_MARGIN) + $::env(PORT_CHANNEL) / 2) / $port_pitch))}]
  set column [expr {min(7, max(0, $column))}]
  dict lappend columns $column [list $iterm $x $y]
}

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set ungated_tree_nets {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set quarter_buffer [$block findInst trunk_quarter$quarter]
  if {$quarter_buffer eq "NULL"} {
    error "no trunk buffer trunk_quarter$quarter"
  }
  set quarter_net [[$quarter_buffer findITerm Y] getNet]
  lassign [$quarter_buffer getLocation] quarter_x quarter_y
  set head_width [$trunk_cell getWidth]
  set head_x [dict create \
    [expr {2 * $quarter}] [expr {double($quarter_x - $head_width) / $dbu}] \
    [expr {2 * $quarter + 1}] [expr {double($quarter_x + [[$quarter_buffer getBBox] getDX]) / $dbu}]]
  foreach column [list [expr {2 * $quarter}] [expr {2 * $quarter + 1}]] {
    if {![dict exists $columns $column]} {
      error "no ungated sink in column $column"
    }
    set head_net [clock_buffer $trunk_cell ungated_head$column $quarter_net [dict get $head_x $column] [expr {double($quarter_y) / $dbu}]]
    set sinks [dict get $columns $column]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set column_net [clock_buffer $trunk_cell ungated_column$column $head_net $centre_x $centre_y]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $column_net
    }
    lappend ungated_tree_nets [$column_net getName]
    utl::report [format "Ungated column %d: %d sinks, driver at (%.1f, %.1f)" $column [llength $sinks] $centre_x $centre_y]
  }
}
odb::dbInst_destroy $ungated_root
odb::dbNet_destroy $ungated_net

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, above every layer that
# they use. Every clock net above the leaves is routed on M6 and M7, so
# M6's figures serve the tree builder and the padding.
set_wire_rc -clock -layer M6

# TREES
# Only the branches below the trunk get trees: the ungated columns, each
# port gate's buffer, and the apb clock. The trunk, the descriptor stores'
# tree and the log store's single pin are left as built.
set tree_nets [concat $ungated_tree_nets [list [[[$block findBTerm clk_apb] getNet] getName]]]
foreach region {port0 port1 port2 port3 port4 port5 port6 port7} {
  lappend tree_nets gate_buffer_${region}_out
}
foreach name $tree_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no clock net $name"
  }
}
# The tree builder's default rule on its root nets made global routing drop
# rules one net at a time, with a full reroute each, once the top overflowed.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -apply_ndr none]
