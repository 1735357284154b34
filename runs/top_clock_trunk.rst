Top: building the core clock trunk
==================================

The stock tree builder could not serve the top: at the first placement its
arrivals at the ten gates ranged from 0.2 to 9.5 ns. We built the trunk by
hand (``flow/weta_tgx/trunk.tcl``, ``tree_nets.tcl`` and ``clock.tcl``) and
ran the clock stage several times on the same netlist, each time reading
the branch arrivals that ``clock.tcl`` logs. All figures are at SS from the
clock stage, with placement parasitics, so they are estimates. Four threads.

Stale partition views
---------------------

The first trial put the partitions' clock pins at 1.6 ns. The views in the
build folder dated from the placed partition and carried a 2,082 fF load on
``clk_core`` and no ``ctl_link_reset_needed`` pin::

    Padding target 1723.5 ps: partition pins 1602.2 ps, partition tree 121.3 ps

``make views-port`` from the routed partition gave 1.16 fF and the missing
pin. The view step now also writes each clock's mean insertion at the
registers (``tgx_port_<corner>.clock``), which the padding reads.

Return registers at the centre
------------------------------

Left to the placer, each port's 259 return registers sat beside the shared
units at the centre, up to 300 um from their gate, and the gates' trees
took 180 to 415 ps. A placement region for them made global placement
diverge (GPL-0305), so they are now placed in rows under their partition
after the first placement and fixed. The gates' trees then took about
150 ps.

The descriptor stores' tree
---------------------------

The tree builder put the eight descriptor stores on a macro tree that
chained ``BUFx8`` cells across the width and drove four stores from one
buffer::

    clkbuf_1_1_2_gate_buffer_desc_out  BUFx8_ASAP7_75t_L ( 455.5,  85.9) arr  386.3
        u_desc_ram7.u_macro            fakeram_256x128   ( 626.7,   2.2) arr  707.2 slew 552.3

A hand-built tree along the row above the SRAMs (a centre buffer, two
halves, four quarters) replaced it. With M6's wire figures in place of the
platform's 51 ohm/um for clock wires, the stores' mean insertion came to
507 ps.

Padding
-------

Every branch is padded to the slowest with ``BUFx4`` chains. A partition's
pin is taken back onto its gate buffer's net first, since the tree builder
had hung it below its own buffer, where pads for the return registers would
have delayed it too.

.. list-table:: Mean insertion at SS, clock stage
   :header-rows: 1

   * - Branch
     - Before padding (ps)
     - Pads
     - After (ps)
   * - descriptor stores (the target)
     - 506.9
     - 0
     - 506.9
   * - ungated top (5,227 sinks)
     - 456.8
     - 2
     - 508.0
   * - log store
     - 327.3
     - 7
     - 506.0
   * - return registers, ports 0 to 7
     - 397.4 to 401.7
     - 4 each
     - 499.6 to 503.8
   * - partitions (pin plus 121.3 ps inside)
     - 387.3 to 390.8
     - 5 each
     - 515.3 to 518.9

Gate clock pins arrive at 219 to 221 ps (budget 230 ps), spread 2.9 ps, and
gate outputs at 238 to 242 ps, spread 3.6 ps.

Global routing
--------------

The first global route of the padded top looped: the tree builder's default
rule on its root nets and on the pads made the router drop rules one net at
a time, each with a full reroute (GRT-0273), and it was stopped. A global
route without any rule showed 1,947 overflows, 1,478 of them on M6, most in
the top 20 um over the partitions::

    M6             1803675        544814           30.21%             3 /  1 / 1478
    Total         12968649       2735988           21.10%             9 /  8 / 1947

The drive ports' pins stood over their partitions, while their buffers can
stand only in the channels, so each wire ran along M6 to the channel and
back. The pins now stand over the channels, transmit groups west of their
partition and receive groups east, and the tree builder adds no rule of its
own (``-apply_ndr none``).
