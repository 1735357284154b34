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

Trunk report on the global route
--------------------------------

``make trunk-report`` read the global-routed top (netlist written without
taps, parasitics from ``estimate_parasitics -global_routing``, the same
file for every corner) with the partition's sign-off netlist and SPEF in
each copy. These figures are estimates and the run is not the hand-off
report, which must read the routed top::

    func SS
      port2    u_gate_port2.u_cell      CLK      547.3    483.9    515.6
      port7    u_gate_port7.u_cell      CLK      395.3    349.5    372.4
      gate input spread 147.8 ps (budget 20), output spread 160.0 ps (limit 30)
      group     sinks   min_ps  mean_ps   max_ps  skew_ps inside  in_mean top_mean
      ungated    4879    486.5    535.0    634.6    148.1
      desc          8    903.8    919.7    951.8     48.0
      port0      4765    659.4    738.9    755.8     96.5   4506    743.4    661.9
      core      43008    486.5    739.8    951.8    465.4
    limit missed, func SS: core insertion 951.8 ps over 600
    limit missed, func SS: core skew 465.4 ps over 100

The gates on the quarter buffer west of the centre (ports 2 and 3 and the
descriptor stores) arrive 130 ps after the rest: that quarter's trunk net
crosses the congested centre and was routed round it. Link insertion and
skew inside each copy are within their limits at every corner (at most
183 ps and 28.6 ps at SS).

A second cause is the partition's own insertion. The padding counted
121 ps, which the partition's view measured from an ideal edge at its pin;
in flat timing the partition's registers sit 81 ps after the top's return
registers of the same port (``in_mean`` against ``top_mean``), about the
difference that sign-off's mean arrival inside the partition (189 ps with a
driving cell) shows too. The view's figure should be measured with the edge
rate that the gate buffer gives.

Flat timing on the global route
-------------------------------

``make flat-timing`` on the same estimated files. Its first run reported
-933 ps setup and -725 ps hold on paths between core and a link clock inside
a partition (``u_port3/u_tx_fifo.read_gray[0]`` into its pointer
synchronizer), which the partition bounds by one core cycle with no hold
relation and which the top's own constraints never see. With those bounds
read for every copy (``constraints/weta_tgx.flat.sdc``) it gives, in ps::

    mode   corner  setup_ps     tns_ps  fails   hold_ps     tns_ps  fails
    func   SS        -647.3   -26693.5    201    -304.6  -240370.6   2018
    func   TT        -321.3    -5923.7     34    -349.7  -365024.3   2617
    func   FF        -140.3     -869.6     18    -380.8  -470669.7   3057
    shift  SS         203.7        0.0      0    -304.6  -240370.6   2018
    shift  FF         545.6        0.0      0    -380.8  -470669.7   3057

The worst setup path is the register read path above, and the worst hold
path ends at a descriptor store whose clock arrives late
(``u_regs.staging[1]`` into ``u_desc_ram2.u_macro/wd_in[1]``), the same two
causes. These are estimates on a global route, not the flat timing of the
routed layouts, which is still to be run.
