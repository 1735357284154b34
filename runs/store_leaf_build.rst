Run U: the top with leaf buffers at the stores and repeaters on the apb root
===========================================================================

Run T's second top (``1485e6d``) was the first routed top on the current
RTL with every register clocked. We signed it off in one whole run on the
flow of that commit, and read its clock pins by hand. Three clock inputs
that sign-off does not read were far over 60 ps at TT with the flow's
extraction: descriptor store 3's clock pin (145.5 ps), whose quarter net
was routed 128 um for 49 um of span, partly on M2; the log store's pin
(117.3 ps), driven by the log gate's last pad over 55 um; and the apb
tree's first buffer (113.1 ps), 190 um of wire from the one buffer beside
the ``clk_apb`` pin. Run U builds the top again from placement on run T's
partition with three flow changes:

- a ``BUFx12f`` on the store row above every descriptor store's and the
  log store's clock pin (``flow/weta_tgx/trunk.tcl``), so that the quarter
  nets and the log gate's pads drive buffer inputs instead of SRAM pins;
- repeaters on the apb root wire at most 90 um apart, north along the west
  edge and then east above the stores (``flow/weta_tgx/clock.tcl``);
- each synchronizer's first stage goes to the nearest spot beside its
  second stage where no register stands (``flow/weta_tgx/tree_nets.tcl``).

The third change came from the clock step itself. On the first try the new
placement put a port's ``done`` register exactly west of
``u_gate_ctrl.g_port[2].u_link_reset_sync.q``, the moved first stage took
that register's location, and the tree builder left its clock pin
unconnected. The check added in run T stopped the stage::

    Error: cts.tcl, 90 1 registers without a clock after the tree: {u_gate_ctrl.g_port\[2\].u_link_reset_sync.stage1$_DFF_P_}

The layout on record was built at ``e582a6b`` and judged at ``8c75949``,
whose flow is the same.

Slew repair on the first route, dropped
---------------------------------------

Run T's second top has 1,833 pins over the 320 ps slew limit at SS in
sign-off. The worst nets span about 90 um and were routed three to four
times as long by the detailed router, in the band under the partitions (for
example 94 um of span routed 380 um, most of it on M5 to M7). We tried a
repair of slew and capacitance in the clock ECO's apply step, reading the
first route's extraction (``aa5f822``). On run U's first route it found
1,440 nets to repair and put 949 buffers into the global-routed database.
The second detailed route then started far worse than the first and stayed
far behind it::

    first route   iterations 0, 1, 2:  26,803   5,258   3,814 violations
    second route  iterations 0, 1:     63,520  28,253 (26,098 at 80% of iteration 2)

The run was stopped in its third iteration and the change reverted
(``d607b56``). The route recipe's remaining steps at ``e582a6b`` (the
apply step with pads only, the second route, fill) were then run by hand
on a copy of the same first route, with the recipe's commands and thread
count, and ``make gds-top`` took the result from there.

Route
-----

Global route left an overflow of 377 (run T's second top: 262). The first
detailed route reached 0 violations in 8 iterations (50 minutes on 12
threads). The clock ECO's target fell to 639.4 ps from 668.4 ps, because
the descriptor stores' sinks now land between 618.7 and 639.4 ps, against
610.4 to 668.4 ps before. It added 368 pads, and the second route reached 0
violations in 6 iterations (43 minutes).

Clock slew read by hand at TT with the flow's extraction of the final
layout, at every input pin on a clock net::

    PIN u_bridge.u_apb_reset_sync.stage1$_DFF_P_/CLK 15.0
    PIN clkbuf_0_clk_apb/A 30.1
    SRAMCLK u_desc_ram3.u_macro 20.1
    SRAMCLK u_log_ram.u_macro 20.6
    clock tree input pins over 60 ps: 12
    SLEW 107.4 ungated_column3/A (ungated_head3_out)
    SLEW 82.2 trunk_half1_repeater_1/A (trunk_centre_out)

Every SRAM clock pin now reads 20 to 31 ps. The 12 pins still over 60 ps
are buffer and gate inputs on the trunk's and the descriptor tree's M6
wires and one ungated column driver, which sign-off does not read either.

Sign-off
--------

Run T's second top was judged at ``7f090c6`` and run U at ``8c75949``,
each in one whole run with ``--record``::

    SIGNOFF FAIL weta_tgx (not signed off): 26 passed; failed: clocks; open: slack, electrical
            fail pending/*: nothing fails under the pending row weta_tgx:clocks: remove the row

    SIGNOFF OPEN weta_tgx (not signed off): 27 passed; open: slack, electrical
    pass slew/func/TT: 45.867 ps (at most 60), u_mlog.g_port[5].record[101]$_DFF_P_/CLK; 0 of 7696 pins over
    fail setup/func/SS: -0.10207 ns (at least 0), u_pool.check_free_tag[1]$_DFFE_PP_/QN to u_pool.refused_free[6]$_SDFF_PP0_/D; 50 of 19830 endpoints miss, by 1.126 ns in all
    fail hold/func/FF: -0.045273 ns (at least 0), u_regs.staging[0]$_SDFFE_PP0P_/QN to u_desc_ram2.u_macro/wd_in[0]; 414 of 19801 endpoints miss, by 4.8 ns in all
    fail slew/func/SS: 1852 pins over; worst place19161/A 0.8785 ns (at most 0.32), _50870_/B 0.8535 ns (at most 0.32)

The clock row was removed from ``signoff/pending`` after the first of the
two runs. Setup and hold moved by a few picoseconds each way between the
two layouts, and the slew misses stayed at the same count, because the
layouts differ only in the clock tree and in where placement put the cells
around it.

.. list-table:: Top, run U against run T's second top (each judged in one whole run)
   :header-rows: 1

   * - Figure
     - Run T, second top (``1485e6d``)
     - Run U (``e582a6b``)
   * - Verdict
     - SIGNOFF FAIL (the clocks row matched nothing); open slack, electrical
     - SIGNOFF OPEN; open slack, electrical
   * - Setup WNS at SS, endpoints
     - -86.3 ps, 112
     - -102.1 ps, 50
   * - Hold WNS at SS, TT, FF
     - -20.3, -20.2, -43.3 ps
     - -15.2, -20.7, -45.3 ps
   * - Slew and load, pins over at SS
     - 1,833 and 21
     - 1,852 and 5
   * - Worst register clock pin slew at TT (limit 60 ps)
     - 32.5 ps
     - 45.9 ps
   * - Clock ECO target, pads
     - 668.4 ps, 367
     - 639.4 ps, 368
   * - Static drop at the top
     - 1.37%
     - 1.37% (VDD), 1.14% (VSS)
   * - Placed cells, cell area
     - 45,529, 6,345.5 um2
     - 44,900, 6,304.6 um2

.. image:: weta_tgx_routed.png
   :alt: Run U's routed top

Hierarchy checks
----------------

Every step of ``make signoff`` after the top's GDS ran on run U's final
databases with run T's partition::

    PASS handoff
    PASS scan-shift-top    18 chains, 45,784 flops, every scan flop on exactly one chain
    PASS check-vt          0.24% SLVT overall
    PASS check-gating      86.06% of core flops gated
    PASS check-resets-x    0 of 18,158 samples unknown
    PASS check-floorplan   top, routed (channels 10.368 um)
    PASS ir-sum            1.41% on VDD, 1.18% on VSS
    FAIL flat-timing       setup -102.1 ps at SS, hold -45.3 ps at FF
    FAIL trunk-report      core insertion 601.1 ps over 600 at SS

The trunk report at SS, against run S's (``094a11f``)::

    limit missed, func SS: core insertion 601.1 ps over 600
    budget exceeded, func SS: gate input spread 25.2 ps over the 20 ps budget
      gate input spread 25.2 ps (budget 20), output spread 28.2 ps (limit 30)
      desc            8    581.0    588.1    600.5     19.5    over 600
      port2        4258    569.1    582.2    601.1     32.0    over 600
      core        39592    546.3    577.4    601.1     54.8    over 600, skew within 100

.. list-table:: Core clock at SS, run S against run U
   :header-rows: 1

   * - Figure
     - Run S
     - Run U
   * - Insertion, latest sink (limit 600 ps)
     - 622.9 ps
     - 601.1 ps
   * - Skew at SS, TT, FF (limit 100 ps)
     - 76.7, 88.6, 95.9 ps
     - 54.8, 58.5, 62.0 ps
   * - Gate output spread at SS, TT, FF (limit 30 ps)
     - 20.8, 19.1, 18.3 ps
     - 28.2, 24.2, 22.0 ps
   * - Gate input spread at SS (budget 20 ps)
     - 17.8 ps
     - 25.2 ps

The leaf buffers bring the descriptor stores' sinks within 19.5 ps of each
other, and the whole core tree lands 21.8 ps earlier at its latest sink.
The gates on the trunk quarter that carries ports 2 and 3 and the
descriptor gate now land 25 ps after the rest (run S: 17.8 ps). That
quarter drives three gates where the others drive two, in both runs, and
the trunk's buffers and gates are placed by the same script; the cause of
the extra spread has not been traced.

Not run or not checked
----------------------

- ``make signoff`` as one command, and ``signoff --release``.
- The second route of the dropped slew repair was stopped, so whether it
  would have converged, and what slew it would have left, is unknown.
- The clock slew of the 12 tree pins over 60 ps at TT (above) was read at
  TT only, with the flow's extraction.
