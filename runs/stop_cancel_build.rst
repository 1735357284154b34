Run S: both levels rebuilt with the stop cancel and a 16-entry hold buffer
==========================================================================

The third RTL change after freeze (commit ``094a11f``) withdraws a waiting
tag request at a stop, keeps a port's gate open while its link side holds
beats, and sets ``HOLD_DEPTH`` to 16. Both levels were built from an empty
build folder on a new machine with the flow of ``bc38dde`` unchanged (the
top routed twice around its clock ECO). The steps of ``make signoff`` ran
one by one with the threads pinned as the Makefile sets them, the
partition's flow and the top's synthesis side by side, and the sign-off
command judged the partition with ``--record`` at ``9c22f3b``, which adds
the bench's new tests and the documents to the same RTL and flow. No
stage was run twice and no setting was changed during the build.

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
-135.1 ps there. The first detailed route was still running at this
commit, so the top's layout, its sign-off and the checks that need both
levels (trunk report, flat timing, summed drop) are not part of this
record yet.

Not run
-------

- The sign-off command on run S's top, the hand-off views, the trunk
  report, flat timing and the summed drop.
- A partition ECO for the slew at FF.
- ``make signoff`` as one command: its steps ran one by one, in the order
  of their dependencies.
