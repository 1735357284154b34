source $::env(TGX_BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]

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

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, above every layer that
# they use. Every clock net above the leaves is routed on M6 and M7, so
# M6's figures serve the tree builder and the padding.
set_wire_rc -clock -layer M6

# TREES
# Only the branches below the trunk get trees: the ungated top, each port
# gate's buffer, and the apb clock. The trunk, the descriptor stores' tree
# and the log store's single pin are left as built.
set tree_nets [list trunk_ungated_out [[[$block findBTerm clk_apb] getNet] getName]]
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
