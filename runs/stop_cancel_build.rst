Run S: both levels rebuilt with the stop cancel and a 16-entry hold buffer
==========================================================================

The third RTL change after freeze (commit ``094a11f``) withdraws a waiting
tag request at a stop, keeps a port's gate open while its link side holds
beats, and sets ``HOLD_DEPTH`` to 16. Both levels were built from an empty
build folder on a new machine with the flow of ``bc38dde`` unchanged (the
top routed twice around its clock ECO). The steps of ``make signoff`` ran
one by one with the threads pinned as the Makefile sets them, the
partition's flow and the top's synthesis side by side, and the sign-off
command judged both levels with ``--record`` at ``9c22f3b``, which adds
the bench's new tests and the documents to the same RTL and flow. No
stage was run twice and no setting was changed during the build.

The steps of ``make signoff`` and their outcomes, in the order in which
they ended::

    PASS gds-port          97 minutes on 4 threads
    PASS signoff-port      SIGNOFF FAIL, then SIGNOFF OPEN once its slew miss was listed
    PASS views-port
    PASS gds-top           199 minutes, the detailed routes on 8 threads
    FAIL signoff-top       SIGNOFF FAIL: failed clocks; open slack, electrical, levels
    PASS handoff
    PASS scan-shift-port   2 chains, 4,761 flops
    PASS scan-shift-top    18 chains, 45,784 flops
    FAIL flat-timing       setup -105.4 ps at SS, hold -89.8 ps at FF
    FAIL trunk-report      core insertion 622.9 ps over 600 at SS
    PASS ir-sum            1.48% on VDD, 1.23% on VSS
    PASS check-vt          0.23% SLVT
    PASS check-gating      86.06% gated
    PASS check-resets-x    0 of 18,158 samples unknown
    PASS check-floorplan   both levels, routed
    PASS scan-shift-selftest, check-own-selftest

Partition
---------

The partition's synthesis at depth 16 gives 21,623 logic cells and 4,761
flops (23,830 cells), against 24,016 logic cells at depth 23. Its flow took
97 minutes to GDS on 4 threads. Hold repair at the tree inserted 2,415
buffers for its 12 ps margin, and the router ended with 0 violations.

Sign-off::

    SIGNOFF OPEN tgx_port (not signed off): 26 passed; open: electrical;
      not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    fail slew/func/FF: 14 pins over; worst _30419_/A 0.3272 ns (at most 0.32)

The first run of the same layout gave SIGNOFF FAIL, because the slew miss
was not yet in ``signoff/pending``. All 14 pins are loads of one placement
buffer (``place2106``, BUFx10, 138 loads spread over 14 x 16 um), which
stay within the limit at SS (318.7 ps) and TT (313.8 ps). With the
sign-off parasitics at FF, a larger driver of the same footprint leaves
the worst pin at 324.1 ps (SLVT BUFx10), 322.5 ps (BUFx12f) and 320.05 ps
(SLVT BUFx12f), so most of the slew is in the wire. The net has to be split,
either by a routing ECO on the partition or by a slew margin in the repair
after the tree, which rebuilds both levels. Neither was done here.

.. list-table:: Partition, run S against the release build
   :header-rows: 1

   * - Figure
     - Release build (depth 23)
     - Run S (depth 16)
   * - Setup WNS at SS
     - +113.3 ps
     - +93.2 ps
   * - Hold WNS at SS, TT, FF
     - +32.0, +17.5, +9.2 ps
     - +14.8, +8.0, +3.4 ps
   * - Slew over 320 ps
     - none
     - 14 pins at FF (327.2 ps)
   * - Logic cells, placed cells, cell area
     - 24,128, 29,349, 4,195.6 um2
     - 21,622, 26,399, 3,801.8 um2
   * - Routed utilization
     - 59.4%
     - 53.9%
   * - Static drop on VDD and VSS
     - 0.029%, 0.047%
     - 0.033%, 0.030%
   * - Power on the workload (TT)
     - 1.86 mW
     - 1.72 mW

The project's checks on the partition pass: the shift simulation through
both chains (4,761 of 4,761 scan flops on the routed netlist) and the
floorplan check of the routed partition (utilization 53.9%, pins on their
edges). With the top's placed database beside it, 86.06% of the core flops
are gated and 0.16% of all cells are SLVT.

Top
---

The top's synthesis gives 29,074 logic cells and 7,696 flops. Its clock
step padded the ungated columns to 542.6 ps, as in run J, and inserted
5,834 hold buffers. Global route ended with an overflow of 206 (run J: 277)
and repaired setup to +0.85 ps on global-route parasitics, with hold at
-135.1 ps there. The first detailed route reached 0 violations in 6
iterations (run J stopped at 153 after 20). From its extraction the clock
ECO took the descriptor stores' latest sink, 663.4 ps, as its target
(run R: 679.8 ps) and added 711 pads, 643 of them in front of leaf
buffers::

    Pad step 27.1 ps, mean of 103 pads
    Target 663.4 ps, latest sink without pads
    Branch desc                8 sinks, 589.3 to 663.4 ps, 0 pads, +0, 3 of 4 leaves padded
    Clock ECO: 711 pads to add, 643 of them at leaves, 0 to remove

The second detailed route reached 0 violations in 7 iterations. The top's
flow took 199 minutes, 137 of them in the two detailed routes on 8 threads.

Sign-off::

    SIGNOFF FAIL weta_tgx (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels;
      not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.10536 ns (at least 0), u_ctx.g_port[0].lookup_valid$_SDFF_PP0_/QN to u_ctx.check_tag[5]$_DFFE_PP_/D; 81 of 19830 endpoints miss, by 3.491 ns in all
    fail hold/func/FF: -0.089773 ns (at least 0), u_regs.staging[3]$_SDFFE_PP0P_/QN to u_desc_ram3.u_macro/wd_in[3]; 390 of 19801 endpoints miss, by 8.079 ns in all
    fail slew/func/TT: 93.049 ps (at most 60), u_bridge.u_apb_reset_sync.stage1$_DFF_P_/CLK; 1 of 7696 pins over

The clock pin slew is new, and was listed in ``signoff/pending`` after
this run. The apb reset synchronizer's first stage stands
by its reset pin at the west edge (x = 1.7 um), on a leaf of the apb tree
whose buffer stands at (116.8, 70.5) um with 13 read data flops about
140 um east of the edge, so one leaf net spans some 115 um. The tree
builder clusters the apb sinks without regard to that one flop.

.. list-table:: Top, run S against run R
   :header-rows: 1

   * - Figure
     - Run R (``ca2bdb0``, RTL before the change)
     - Run S (``094a11f``)
   * - Setup WNS at SS, endpoints
     - -120.4 ps, 76
     - -105.4 ps, 81
   * - Hold WNS at SS, TT, FF
     - -24.3, -20.1, -53.3 ps
     - -22.2, -55.1, -89.8 ps
   * - Slew and load, pins over at SS
     - 1,750 and 9
     - 1,703 and 13
   * - Clock pin slew at TT (limit 60 ps)
     - within
     - 93.0 ps on one pin
   * - Static drop on VDD and VSS at the top
     - 1.40%, not recorded
     - 1.45%, 1.20%
   * - Trunk report at SS: insertion, skew
     - 638.6, 49.5 ps
     - 622.9, 76.7 ps
   * - Trunk report: skew at TT, FF
     - 65.3, 77.5 ps
     - 88.6, 95.9 ps
   * - Trunk report: gate output spread at SS, TT, FF (limit 30 ps)
     - 34.7, 29.1, 26.2 ps
     - 20.8, 19.1, 18.3 ps
   * - Flat timing, setup at SS, hold at SS, TT, FF
     - -120.4; -29.3, -23.5, -53.3 ps
     - -105.4; -33.8, -55.1, -89.8 ps
   * - Summed drop on VDD
     - 1.43%
     - 1.48%
   * - Gated core flops, SLVT cells
     - not measured
     - 86.06%, 0.23%
   * - Scan chains of the top, routed
     - not measured
     - 18 chains, 45,784 of 45,784 flops

Hold at TT and FF is worse than in run R. Run R took run J's global route,
whose hold repair had met a different placement; run S's placement comes
from a new synthesis, and its worst hold paths run from the register
staging into descriptor store 3's write data. Those paths have not been
traced.

Not run
-------

- A second whole sign-off run of the top with the clock pin miss listed.
  It was started and was killed by the kernel for want of memory after
  8 minutes, while flat timing, the trunk report and a CI trial ran beside
  it, and there was no time to repeat it. The top's verdict is therefore
  the recorded run's SIGNOFF FAIL.

- A partition ECO for the slew at FF.
- ``make signoff`` as one command: its steps ran one by one, in the order
  of their dependencies.
