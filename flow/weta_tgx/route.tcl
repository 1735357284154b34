# TRUNK LAYERS
# The router takes a clock net without register clock pins as a trunk net,
# so the trunk from the pin to the gates, the gate buffers' branches and the
# upper levels of the trees run on M6 and M7. Leaf nets keep the signal
# layers.
set_routing_layers -clock M6-M7

# TRUNK TOPOLOGY
# The trunk's nets and the descriptor stores' tree are global-routed as
# shortest-path trees rather than Steiner trees, so that each gate's wire
# runs straight from its quarter buffer. The Steiner tree of quarter 1
# shared one branch along the clock channel to ports 2 and 3 and the
# descriptor gate, and global route took that branch down into the band
# above the stores (251 um of wire against 133 um on quarter 2, its gates
# 25 ps late).
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match trunk_*_out $name] || [string match desc_tree_*_out $name]} {
    set_routing_alpha 1.0 -net $name
  }
}
