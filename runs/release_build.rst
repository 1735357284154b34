Release build from a clean checkout
===================================

Release 1.0 is the layout of commit ``172551e``, built by one ``make
signoff`` in a fresh clone of that commit, with an empty home folder and
the threads pinned as the Makefile sets them (4 for every stage, 8 for the
top's detailed route). The run took 195 minutes on 15 cores::

    PASS gds-port
    PASS signoff-port
    SIGNOFF PASS tgx_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS views-port
    PASS gds-top
    FAIL signoff-top
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL weta_tgx (not signed off): 26 passed; failed: record; open: slack, clocks, electrical
    PASS handoff
    PASS scan-shift-port
    PASS scan-shift-top
    FAIL flat-timing
    FAIL trunk-report
    PASS ir-sum
    PASS check-vt
    PASS check-gating
    PASS check-resets-x
    FAIL check-floorplan
    PASS scan-shift-selftest
    PASS hierarchy-selftest
    PASS check-own-selftest
    14 passed, 4 failed

Reproduction
------------

The same commit had been built before in the working build folder (run C
in the register paths record). The clean build repeats it exactly: the
top's final netlist and its global route constraints have the same
checksums, the routed wire length is 1,505,875 um in both, and every
sign-off figure matches. The trunk report that ``make trunk-report`` wrote
in the clean clone is identical to the committed Core clock trunk report
(``diff`` finds no difference), so no insertion, skew or spread figure
differs.

Figures
-------

.. list-table:: Release build, sign-off figures and the project's checks
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS at SS
     - +113.3 ps
     - -141.8 ps (67 endpoints)
   * - Hold WNS at SS, TT, FF
     - +32.0, +17.5, +9.2 ps
     - -121.7, -173.6, -205.5 ps
   * - Logic cells, placed cells, cell area
     - 24,128, 29,349, 4,195.6 um2
     - 28,883, 47,046, 6,364.9 um2
   * - Static drop, VDD and VSS
     - 0.029% and 0.047%
     - 1.42% and 1.12% (summed 1.45% and 1.17%)
   * - Power at TT, workload run
     - 1.86 mW
     - 45.7 mW
   * - Coverage, lines and branches
     - 99.6% and 99.2%
     - 99.5% and 99.0%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Scan shift, routed netlist
     - 2 chains, 5,269 flops
     - 18 chains, 49,694 flops
   * - SLVT share
     - 0.22%
     - 0.38% (0.25% overall)
   * - Gated core flops
     - 
     - 87.65% of 43,492 overall
   * - Four-state reset simulation
     - 
     - 0 of 18,158 samples unknown

What failed, and why
--------------------

- ``signoff-top`` failed its ``record`` check beside the three open groups,
  because ``runs/signoff.csv`` at ``172551e`` still held run B's figures
  (setup recorded as -0.83432 ns). Run C's recorded run wrote the new
  figures after that commit. The same sign-off run was repeated in the
  clean clone on the release build's layout, at commit ``38b77b2``, whose
  recorded figures are run C's and whose flow is that of ``172551e``::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF OPEN weta_tgx (not signed off): 27 passed; open: slack, clocks, electrical
- ``flat-timing`` and ``trunk-report`` miss, with the figures of run C
  (setup -141.8 ps at SS, hold -205.5 ps at FF; insertion 759.6 ps, skew
  233.3 ps, gate output spread 56.7 ps at SS).
- ``check-floorplan`` failed on the partition's routed utilization (59.4%
  against 58%), and make stopped there, so the top's floorplan check did
  not run inside ``make signoff``. It was run afterwards in the clean clone
  on the same layout (``make check-floorplan-top`` with the final database)
  and passes: partitions R0 and abutting the north edge, channels of
  10.368 um, SRAM orientation and distance, the keep-out empty and
  obstructed on M1 to M7, pins on their sides and layers, chains 16 and 17.

After the release the trunk report gained two groups, the context store's
clock pin and each port's return registers on their own. The new report
was written from the release build's sign-off folders both in the clean
clone and in the working folder, and the two copies are identical. That
copy is the committed Core clock trunk report, so its figures are those of
the release layout.

Hand-off views
--------------

``make handoff`` wrote the views from the release build into
``build/handoff``: the merged GDS, the LEF abstract, Liberty and SPEF at
SS, TT and FF, the netlist and the SDC of both modes. None is committed.

Not run
-------

- ``signoff run --release`` at either level, because items are open.
- Dynamic drop, signal integrity and a second RC corner, which the flow
  does not model (integration notes, Hand-off views).
