Top: the trunk over the partitions (run H)
==========================================

On run E the trunk's centre net was routed from the clock channel down to
the die's south edge and back, its quarter nets detoured too, and the gate
clock inputs came out 70 ps apart and 90 to 160 ps later than the clock
stage planned them (clock arrivals by stage). Global route did the same,
and run G showed that every reroute of a trunk net makes it worse, because
the trunk takes whatever M6 the buses along the clock channel leave.

Fix
---

The trunk's buffers now stand in the channels between partitions, 10.8 um
above the partitions' south edge, instead of in the clock channel under
them. Its east-to-west wires then run on M6 over the partitions, which use
M1 to M5 and over which the top routes little besides its own straps (run
E's route guides fill about 3% of M6 there), so the corridor is kept by the
floorplan. Each quarter buffer drops to its gates
in the clock channel below, and the rise from the pin goes up the centre
channel between ports 3 and 4. Nothing else changed: run H is the RTL and
flow of run E with the trunk moved, built from placement on run E's
floorplan, and the global route stage now reports the clock arrivals at the
gates, partitions and SRAMs.

Global route
------------

::

    Core clock at 10 gates: 298.0 to 335.7 ps
    Core clock at 8 partitions: 425.9 to 462.8 ps
    Core clock at 10 srams: 615.5 to 704.4 ps

.. list-table:: Run E and run H at global route, SS
   :header-rows: 1

   * - Figure
     - Run E
     - Run H
   * - gate clock pins
     - 337.6 to 385.8 ps
     - 298.0 to 335.7 ps
   * - partition clock pins
     - 462.6 to 518.3 ps
     - 425.9 to 462.8 ps
   * - setup before and after repair
     - -175.2 and +0.4 ps
     - -277.3 and -39.6 ps
   * - hold
     - -183.2 ps
     - -76.6 ps
   * - overflow (M6)
     - 332 (190)
     - 299 (191)

Run E's gate and partition figures here were read in a session of their
own that routed its global-route database again (clock arrivals by stage),
and its setup and hold figures come from its own global route stage and
from run F's. The gates arrive about 45 ps earlier and 38 ps apart instead
of 48, and
hold at global route is 107 ps better. Setup before repair is worse, with
``u_gate_ctrl.gate_enable[1]`` the worst endpoint (-277.3 ps), and the
repair, which reported +0.6 ps on its own estimate, left -39.6 ps after the
incremental reroute of the nets it changed.

Routed and signed off
---------------------

Detailed routing ended with no violation.

.. image:: weta_tgx_trunk_channels.png
   :width: 600

The sign-off run on it was stopped by the machine's memory limit after 26
of its 34 checks, when the trunk report and flat timing ran beside it, so
routing, DRC, IR drop, mutants and the level checks were run again alone
(below). No figures were recorded from it.

::

    OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.12403 ns (at least 0), u_mlog.ack_port[0]$_SDFF_PP0_/QN
             to u_log_ram.u_macro/wd_in[16]; 104 of 19792 endpoints miss, by 4.058 ns in all
        fail hold/func/FF: -0.073879 ns (at least 0), scan_in[16] to u_mlog.read_data[8]$_DFF_P_/SI;
             688 of 19763 endpoints miss, by 13.81 ns in all
    OPEN  clocks       11 of 16 items passed
        fail port_skew/func/SS/core: 0.091185 ns (at most 0.0625), u_mlog.read_data[8]$_DFF_P_/CLK
        fail slew/func/TT: 261.81 ps (at most 60), u_pool.free_map[28]$_SDFF_PP1_/CLK; 8 of 7681 pins over

    func SS
      gate input spread 22.1 ps (budget 20), output spread 24.5 ps (limit 30)
      ungated      5511    541.6    588.1    713.3    171.7      over 600
      desc            8    546.3    563.8    584.6     38.4      within 600
      core        43641    498.8    541.3    713.3    214.5      over 600, skew over 100

.. list-table:: Run E and run H, routed, SS unless named
   :header-rows: 1

   * - Figure
     - Run E
     - Run H
   * - Gate clock inputs, spread (trunk report)
     - 65.4 ps
     - 22.1 ps
   * - Gate outputs, spread (limit 30 ps)
     - 66.8 ps
     - 24.5 ps
   * - Insertion, latest group
     - 687.3 ps (descriptor stores)
     - 713.3 ps (ungated top); every gated group within 600
   * - Core skew at SS and FF
     - 181.2 and 194.6 ps
     - 214.5 and 144.8 ps
   * - Setup WNS, endpoints, TNS (sign-off)
     - -70.4 ps, 166, -7.88 ns
     - -124.0 ps, 104, -4.06 ns
   * - Hold at SS, TT, FF (sign-off)
     - -73.6, -98.2, -135.6 ps
     - -103.2, -83.8, -73.9 ps
   * - Hold endpoints at SS, TT, FF
     - 197, 1,070, 1,824
     - 823, 647, 688
   * - Flat timing, setup at SS, hold at SS and FF
     - -79.1, -63.6, -135.6 ps
     - -195.0, -131.4, -79.6 ps
   * - Port register skew
     - 63.3 ps
     - 91.2 ps
   * - Clock pin slew at TT
     - 185.5 ps
     - 261.8 ps
   * - Slew and load, pins over at SS
     - 1,809 and 12
     - 1,774 and 28
   * - Static drop on VDD at the top (share 1.5%), summed with the partition
     - 1.613%, 1.64%
     - 1.47%, 1.50%

The static drop now passes at 1.47% on VDD, worst at an ungated tree
buffer at (230.1, 77.0) um, the same area as run E's worst node. Routing,
the DRC deck (313 of the die's 1,564 windows, no marker outside the classes
that stock blocks break too), mutants (the same four survivors) and the
level check pass in the second run. Its goals check had no bench or
placement figures to read, since those checks ran only in the first run,
where the bench passed with 1000 beats per 1000 link cycles.

The trunk now lands where the clock stage planned it: the log gate's clock
pin is at 267.9 ps routed, and every gated group (partitions with their own
tree, return registers, descriptor and log stores) is within 600 ps of
insertion, their means within 40 ps of each other. What is left is the
ungated top alone. Its tree still runs eight levels through the crowded
south band, and it lands 44 ps later on average than the clock stage's
estimate (588.1 against 544.1 ps), with its latest sinks at 713.3 ps, so
the branches that the clock stage padded to that estimate now arrive early
against it. In run E the trunk's
detours made the gated branches late by about as much, which hid this.
Setup now fails where an ungated launch meets a gated capture (the log
write, -124.0 ps; in flat timing the context store's time count into port
7, -195.0 ps, whose data also takes two buffer stages of 305 and 548 ps
across the die),
and hold improves at TT and FF, where most misses were a late gated
capture.

Next
----

- The ungated tree: build its upper levels as a designed tree like the
  trunk (buffers in the south band's free columns, wires on M6 where the
  buses leave room), or pad the gated branches against its routed lateness
  measured at global route, which stays within about 10 ps of the routed
  figure.
- The broadcast of ``u_ctx.time_count`` to every port, whose two buffer
  stages take 305 and 548 ps at SS, needs a repeater per port group or a
  register stage.
