Top: global route and the first detailed route
==============================================

Commit ``42ee9eb``: the trunk and padded trees of the clock stage, drive
pins over the channels, the top's own global route stage (12 iterations,
overflow left to the detailed router, no repair), eight threads for
detailed routing.

Global route
------------

Moving the drive pins over the channels took most of the north strip's
overflow away. What is left sits in the column of logic between the context
and log stores above the keep-out, where the eight ports' lookup, log and
register buses meet::

    M4             1975584        486400           24.62%             2 /  0 / 89
    M6             1803675        551718           30.59%             2 /  1 / 275
    M7             2572053        113735            4.42%             1 /  2 / 77
    Total         12968621       2661721           20.52%             8 /  6 / 496

Timing on global-route parasitics, both corners in one session, is far from
the clock stage's estimate::

    worst slack max -651.49
    worst slack min -379.49

Two causes show in the paths:

- The register read path detours around the congested centre. From
  ``u_bridge.bus_addr[2]`` to ``u_regs.bus_rdata[29]`` one buffer drives
  105 fF and its wire alone takes 507 ps at SS. The read mux collects
  every port's register data at the west end in one cycle; registering the
  decode per port would shorten it, which is an RTL change after freeze
  with this report as its reason.
- Clock nets above the leaves are held to M6 and M7, and M6 is the most
  crowded layer, so their detours add insertion: at FF the descriptor
  stores' clock pins arrive at 768 ps against 307 ps for an ungated
  register, and the apb tree spreads by 113 ps. Only the trunk needs M6
  and M7; the other clock nets should keep the signal layers, which the
  router cannot tell apart by net, so the trunk would need routing of its
  own.

The detailed route went ahead on this global route, so that every check of
a whole sign-off run could be read once, however dirty.
