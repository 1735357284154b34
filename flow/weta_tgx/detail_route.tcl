# TRUNK WIRES
# Double width and double spacing from the pin to the gates and on the
# descriptor stores' tree. The rule is set only for detailed routing: with
# it in place, a global route that kept any overflow dropped the rule from
# one net at a time, with a full reroute for each.
create_ndr -name trunk -width *2 -spacing *2
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {([string match trunk_*_out $name] && $name ne "trunk_ungated_out") || [string match desc_tree_*_out $name]} {
    assign_ndr -ndr trunk -net $name
  }
}
