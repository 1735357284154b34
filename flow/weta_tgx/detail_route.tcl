# TRUNK WIRES
# Three times the width and twice the spacing on M6 and M7, from the pin to
# the gates and on the descriptor stores' tree, with the default rule below.
# The deck refuses a wire of an even multiple of the minimum width wherever
# it ends or bends (M6.W.3, M7.W.3), which a doubled trunk did at every drop
# to a buffer's pin. The rule is set only for detailed routing: with it in
# place, a global route that kept any overflow dropped the rule from one net
# at a time, with a full reroute for each.
create_ndr -name trunk -width {M2:M5 *1 M6:M7 *3} -spacing {M2:M5 *1 M6:M7 *2}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match trunk_*_out $name] || [string match desc_tree_*_out $name]} {
    assign_ndr -ndr trunk -net $name
  }
}
