# TRUNK LAYERS
# The router takes a clock net without register clock pins as a trunk net,
# so the trunk from the pin to the gates, the gate buffers' branches and the
# upper levels of the trees run on M6 and M7. Leaf nets keep the signal
# layers.
set_routing_layers -clock M6-M7
