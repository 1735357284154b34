Top: register paths after freeze, trunk stretches and a routed ECO
==================================================================

The top's first whole sign-off run (commit ``649874f``) failed on setup at
the register read path, on hold at the descriptor stores, on the
unbuffered ``test_mode`` net, on clock pin slew, and on deck markers at the
trunk's doubled wires. This record covers two full top runs that answered
those in one pass each, and the sign-off run on the second.

What changed
------------

- RTL, first step (``d74268b``): each descriptor store registers its
  register-read word beside itself, and the context store's read data is
  held in two copies. The review that followed (R5-1 to R5-5) showed the
  store select, the bridge's write data and the context return decode still
  crossing the die in one cycle.
- RTL, second step (``72ce548``): the units' answers are combined by OR
  without a select by port, the request is registered once per half of the
  row, and the context return port is decoded into one flop per port. The
  review of that step (R6-1, R6-2) found two plan errors only. Bench 24 of
  24, mutants 27 of 30 and 19 of 20, coverage 99.5% and 99.0%, gated flops
  87.65%, 31,369 cells at synthesis.
- Trunk (``7267984``): no stretch longer than 90 um from one driver (one
  repeater on each centre-to-half stretch and on the descriptor tree's
  halves), a strong buffer beside the descriptor gate's buffer, and a trunk
  rule of three times the minimum width and twice the spacing on M6 and M7
  only, since the deck refuses an even multiple at every wire end (M6.W.3,
  M7.W.3).
- ``test_mode`` joins ``scan_en`` in the one repair that runs with case
  analysis lifted, so it gets a buffer tree.
- A route ECO stage after detailed routing (``flow/weta_tgx/route_eco.tcl`` at
  ``a868724``, since removed):
  extraction, gate outputs padded to within 15 ps of the latest, each leaf
  group's mean insertion padded to the latest group's, leaf nets split where
  a clock pin is over 60 ps at SS, ``repair_design`` and hold repair on the
  extracted database, then legalization and reroute.

Run A: first RTL step
---------------------

Flow as at ``7267984`` with the first RTL step. At the clock stage the gate
inputs spread 3.2 ps and the outputs 3.9 ps on placement estimates (gate
inputs at about 220 ps against the 230 ps budget), and hold repair inserted
9,298 buffers. Global route overflowed 452 times (332 on the previous
layout). Detailed route ended with no violation in 40 minutes, at 13.2 GB.

On the extracted first route, at SS::

    worst slack max -518.54
    worst slack min -137.17
    Gate u_gate_port7.u_cell    late by  47.5 ps, 2 pads
    Group ungated    5450 sinks, mean insertion 584.8 ps against 716.1, 8 pads
    Group desc          8 sinks, mean insertion 716.1 ps against 716.1, 0 pads

The gate outputs now spread 47.5 ps on the routed layout, against 103.2 ps
before the repeaters. The descriptor stores' clock pins are the latest group
by about 40 ps over the partitions.

The ECO was tried three times on this layout:

- With the moved cells' wires left in place, the router's first pass met
  2.6 million violations halfway through. Legalization of the 7,094 added
  buffers had moved neighbours under existing wires.
- With the wires of every added, moved or resized cell's nets removed
  (14,850 nets), the incremental global route ran its default 50 congestion
  iterations and was still in maze routing after 20 minutes (a stack trace
  showed ``FastRouteCore::mazeRouteMSMD`` under ``endIncremental``).
- With the stage's own bounds (12 iterations, congestion allowed) it was
  stopped after 15 minutes in the same place, to free the cores for run B.

Run B: second RTL step
----------------------

Flow as at ``a868724`` with the second RTL step, from synthesis. Hold repair
at the clock stage inserted 8,888 buffers. Global route overflowed 362
times and estimated::

    worst slack max -769.33
    worst slack min -275.96

Detailed route ended with no violation in 37.7 minutes (13.3 GB). On the
extracted first route, setup is -834.3 ps at SS and hold -199.5 ps::

    Startpoint: u_desc_store0.apb_ack$_SDFF_PP0_
    Endpoint: u_regs.bus_rdata[28]$_SDFFCE_PN0P_
         2   17.9  183.9  134.2  763.9 v u_desc_store0.apb_ack$_SDFF_PP0_/QN
         1   47.3  234.7  112.1 1009.0 v place18683/Y (BUFx2_ASAP7_75t_L)
         1   22.9  223.9  309.3 1318.3 v _41168_/Y (AND5x1_ASAP7_75t_L)
         3   43.7  432.8  334.7 1762.3 v _41196_/Y (OR3x1_ASAP7_75t_L)
                            -834.3   slack (VIOLATED)

The path is one-way now, from a store's acknowledge through the OR of the
answers into ``bus_rdata``, but its 12 nets route 1,613 um against about
807 um of Steiner length, behind small drivers. A correlation of the flow's
wire estimates with extraction on this layout gave:

- Extracted resistance per micron is equal to or below the platform's
  estimate on every layer (M2 0.64 times, M6 and M7 1.00), and capacitance
  within about 15% per layer. The gap is detour: routed wires are 1.35
  times their Steiner length on average and twice on this path.
- The global-route estimate lands within 65 ps of extraction on this path
  (-769.3 against -834.3 ps). Setup on this layout could therefore have been
  judged at global route, and was not.
- Extraction gives the trunk's triple-width wires the resistance of a
  minimum-width wire (12.1 ohm/um on M6), so the trunk's routed delays are
  pessimistic by about 80 ps at each half buffer, and the wider rule buys
  nothing in sign-off's figures.

The ECO on run B padded 17 gate inputs and 53 group roots, split 14 leaf
nets, repaired 1,181 slew and 24 load violations (787 buffers) and 3,266
hold endpoints (12,927 buffers), and removed the wires of 23,525 nets. Its
incremental global route (21,861 nets) was still in maze routing after about
45 minutes and was stopped. The sign-off run below is therefore on the first
route of run B, filled and streamed without the ECO (the flow's fill, final
report and GDS steps run by hand on ``5_2_route_first.odb``): its hold,
slew and clock figures carry no post-route repair.

Sign-off of run B without the ECO
---------------------------------

``signoff run signoff/weta_tgx.toml --record -j 6`` at commit ``063f4b1``::

    SIGNOFF FAIL weta_tgx (not signed off): 24 passed; failed: drc, levels;
      open: slack, clocks, electrical
    FAIL  drc     fail pending/*: nothing fails under the pending row
                  weta_tgx:drc: remove the row
    FAIL  levels  fail tgx_port: build/signoff/tgx_port/report.json says PASS,
                  but changed since: rtl/tgx_regs.sv, rtl/tgx_ctx.sv, ...

DRC now has no marker (``drc_violations 0``), so its pending row went. The
levels check failed because the partition's sign-off report predates the
top-only RTL changes; the partition's run was repeated afterwards (see the
run table). Routing, LVS, IR (1.44%), equivalence, gate-level simulation,
mutants (27 of 30, 19 of 20) and coverage pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``649874f``
     - ``063f4b1``
   * - setup at SS (sign-off)
     - -614.7 ps, 342 endpoints
     - -834.3 ps, 188 endpoints
   * - hold at SS, TT, FF
     - -95.3, -154.1, -199.2 ps
     - -119.7, -171.7, -203.6 ps
   * - slew over 320 ps at SS
     - 2,391 pins, worst 10.3 ns (``test_mode``)
     - 2,261 pins, worst 1.05 ns
   * - capacitance over 46.08 fF
     - 19 pins, worst 83.1 fF
     - 27 pins, worst 65.5 fF (``u_ctx.read_data_west[37]``)
   * - clock pins over 60 ps at TT
     - 80 of 7,048, worst 197.0 ps
     - 10 of 7,542, worst 155.3 ps
   * - deck markers
     - 122 (39 after the trunk ECO)
     - 0
   * - gate outputs, spread at SS (trunk report)
     - 103.2 ps
     - 57.2 ps
   * - gate inputs, spread at SS
     - 91.5 ps
     - 52.0 ps
   * - core insertion and skew at SS
     - 757.3 and 240.2 ps
     - 758.8 and 233.0 ps
   * - ungated top, earliest to latest sink at SS
     - 517.1 to 672.0 ps
     - 525.9 to 733.7 ps
   * - flat timing, setup SS and hold FF
     - -614.7 and -199.2 ps
     - -834.3 and -203.6 ps
   * - scan shift, routed top
     - not run on the routed top
     - 18 chains, 49,694 flops, pass
   * - summed IR drop, VDD
     - 1.44%
     - 1.46%

The trunk's stretches halved the gate spread, and the triple-width rule
cleared the deck. Setup got worse because the register answers still cross
the centre once routed, and the skew did not move because the ungated top's
own tree spreads over 208 ps.

Setup repair on global-route parasitics
---------------------------------------

Since global route predicts the routed setup this closely, run B's clock
database was taken through the top's global route stage again with the
stock order added after it: ``repair_timing -setup`` on global-route
parasitics, legalization and an incremental global route::

    worst slack max -769.33
    [INFO RSZ-0099] Repairing 118 out of 118 (100.00%) violating endpoints...
        final |  8 | 189 | 43 | 0 | 16 | +0.0% | -135.071 | -16202.7 | -135.1 | 1
    [INFO RSZ-0059] Removed 8 buffers.
    [INFO RSZ-0040] Inserted 43 buffers.
    [INFO RSZ-0051] Resized 189 instances: 82 up, 0 up match, 0 down, 107 VT
    setup repair 134 s
    after incremental 145 s

The estimate went from -769.3 to -135.1 ps in about two minutes, with one
endpoint left (``u_regs.bus_rdata[28]``), and the incremental reroute took
11 s. The flow's own global route stage at ``fbe53fd``, run from synthesis,
repeated run B exactly up to its first global route (362 overflows,
-769.33 ps) and reads -137.76 ps after the repair and reroute (369
overflows). Hold repair on the same parasitics found 3,633 endpoints at -276.0 ps
and had not finished its first pass after 11 minutes, so it was left at the
clock stage. The global route stage now carries the setup repair, and the
route ECO stage is gone from the flow: this layout was not routed with the
repair, so the sign-off figures above stand until the next full run.

Run C: the flow with setup repair at global route
--------------------------------------------------

The flow at ``fbe53fd`` (the same at ``172551e``) was run from synthesis to
GDS and through a whole sign-off run. Hold repair at the clock stage
inserted 8,888 buffers, global route repaired setup from -769.33 to
-137.76 ps (369 overflows), and detailed routing ended with no violation.
Sign-off gives SIGNOFF OPEN with 26 checks passed and three open::

    fail setup/func/SS: -0.14179 ns (at least 0), u_mlog.write_port[0]$_SDFFCE_PP1P_/QN
         to u_log_ram.u_macro/wd_in[69]; 67 of 19514 endpoints miss, by 3.274 ns in all
    fail hold/func/FF: -0.20549 ns (at least 0), u_regs.staging[22]$_SDFFE_PP0P_/QN
         to u_desc_ram2.u_macro/wd_in[22]; 2607 of 19485 endpoints miss, by 167.3 ns in all
    fail slew/func/SS: 2237 pins over; worst place17340/A 1.031 ns (at most 0.32)
    fail capacitance/func/SS: 24 pins over; worst u_ctx.read_data_west[37]$_DFF_P_/QN 65.15 fF
    fail slew/func/TT: 150.05 ps (at most 60), u_pool.free_map[31]$_SDFF_PP1_/CLK; 10 of 7542 pins over

The register answers are no longer the worst path. Setup at the answer OR
is -124.0 ps, and the worst is now the log write, where ``write_port`` in
``tgx_mlog`` selects one of eight held records that span the row and the
select and the record both cross it in the write cycle. On the routed path
two of the record's buffers drive 41.9 and 35.8 fF of wire. The DRC deck
passes (0 markers), so the trunk rule holds at full size. Hold, slew and
the clock figures are those of run B, because nothing in the flow changed
before global route.

.. list-table:: Sign-off of run B and run C, SS unless named
   :header-rows: 1

   * - Figure
     - Run B (``063f4b1``)
     - Run C (``172551e``)
   * - Setup WNS, endpoints
     - -834.3 ps, 188
     - -141.8 ps, 67
   * - Hold WNS at SS, TT, FF
     - -119.7, -171.7, -203.6 ps
     - -121.7, -173.6, -205.5 ps
   * - Slew over 320 ps, cap over 46.08 fF
     - 2,261 and 27 pins
     - 2,237 and 24 pins
   * - Clock pin slew at TT
     - 155.3 ps, 10 pins
     - 150.1 ps, 10 pins
   * - Gate outputs, insertion, skew (trunk report)
     - 57.2, 758.8, 233.0 ps
     - 56.7, 759.6, 233.3 ps
   * - Skew at FF (trunk report)
     - 245.6 ps
     - 245.8 ps
   * - Flat timing, setup and hold
     - -834.3 and -203.6 ps
     - -141.8 ps (80 endpoints) and -205.5 ps
   * - Summed IR drop, VDD and VSS
     - 1.46% and 1.18%
     - 1.45% and 1.17%

The 2,607 hold endpoints at FF, read from the same extraction, fall into
four classes: SRAM inputs 926 (the descriptor stores' inputs from
``u_regs`` 587, the log store's from ``u_mlog`` 137, the context store's
107), flop data inputs 1,015 (451 of them the ports' return registers in
``u_ctx`` fed from its ungated read data), scan inputs 492 and partition
inputs 174. Only 457 miss by more than 100 ps, 375 of them at SRAM inputs.
Each class is a launch on one clock group and a capture on a later one, so
the misses follow the routed skew (233.3 ps at SS, 245.8 ps at FF). The
clock stage, where hold is repaired, estimated the gate outputs within
3.9 ps of each other.

Two cones are left that cross the row in one cycle: the OR of the eight
register answers into ``bus_rdata`` and the log's record select. The third
RTL step registers the answers once per half of the row and picks the log
record with a one-hot select (design review R7).

Next
----

- Register paths: the third RTL step (answers registered per half, the
  log record picked by a one-hot select) through a full run.
- Hold: the routed ECO inserted 12,927 buffers and could not reroute them.
  Hold repair belongs before detailed routing, on a clock whose groups are
  balanced at the slow and fast corners alike.
- Trunk: the descriptor stores' group is the latest by 40 to 50 ps; its
  tree needs fewer or faster stages, not the others padded up to it.
