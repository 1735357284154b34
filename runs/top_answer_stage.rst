Top: register answers per half and the log's one-hot select (run E)
===================================================================

Run C left two cones that cross the row in one cycle: the OR of the eight
register answers into ``bus_rdata`` (-124.0 ps at SS) and the mismatch
log's record select, where ``write_port`` picks one of eight held records
that span the row (-141.8 ps). The third RTL step registers the answers
once per half of the row and picks the log record by a one-hot
``write_select`` register (plan, Register access and Mismatch records,
design review R7). Store and partition register accesses take 7 core
cycles instead of 6.

The RTL of commit ``593cd32`` (the flow as at ``172551e``) was built from
synthesis to GDS in its own build folder and signed off as a whole, with
the partition's views and sign-off report from the release build. Synthesis
gives 31,620 cells (31,369 before), hold repair at the clock stage inserted
9,130 buffers, and global route repaired setup from -175.17 ps on 133
endpoints to +0.41 ps (332 overflows). Detailed routing ended with no
violation in 42 minutes.

Sign-off
--------

::

    OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.070378 ns (at least 0), u_regs.limit_port[2]$_DFFE_PP_/QN
             to u_pool.tag_limit[37]$_SDFFE_PP0P_/D; 166 of 19792 endpoints miss, by 7.879 ns in all
        fail hold/func/FF: -0.13557 ns (at least 0), u_desc_store4.fetch_index[7]$_DFF_P_/QN
             to u_desc_ram4.u_macro/addr_in[7]; 1824 of 19763 endpoints miss, by 78.82 ns in all
    OPEN  clocks       13 of 16 items passed
        fail port_skew/func/SS/core: 0.063271 ns (at most 0.0625), u_mlog.read_data[8]$_DFF_P_/CLK
        fail slew/func/TT: 185.49 ps (at most 60), u_mlog.read_data[25]$_DFF_P_/CLK; 8 of 7681 pins over
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.613 % (at most 1.5), 11.3 mV at clkbuf_leaf_3_trunk_ungated_out (250.074, 78.03)
    SIGNOFF FAIL weta_tgx (not signed off): 23 passed; failed: ir, levels, record;
        open: slack, clocks, electrical

``levels`` failed because the partition's report predates the two changed
RTL files, which the partition's run also reads, and ``record`` because the
run was not recorded; neither is a fault of the layout. Bench (24 of 24),
coverage (99.55% and 98.99%), mutants (27 of 30, 19 of 20), equivalence,
gate-level simulation, routing, LVS and the DRC deck (no marker) pass.

.. list-table:: Run C (release build) and run E, SS unless named
   :header-rows: 1

   * - Figure
     - Run C (``172551e``)
     - Run E (``593cd32``)
   * - Setup WNS, endpoints, TNS
     - -141.8 ps, 67, -3.27 ns
     - -70.4 ps, 166, -7.88 ns
   * - Hold WNS at SS, TT, FF
     - -121.7, -173.6, -205.5 ps
     - -73.6, -98.2, -135.6 ps
   * - Hold endpoints at FF, TNS
     - 2,607, -167.3 ns
     - 1,824, -78.8 ns
   * - Slew over 320 ps, cap over limit (SS)
     - 2,237 and 24 pins
     - 1,809 and 12 pins
   * - Clock pin slew at TT
     - 150.1 ps, 10 pins
     - 185.5 ps, 8 pins
   * - Port register skew
     - within 62.5 ps
     - 63.3 ps on one of two registers
   * - Static drop on VDD at the top
     - 1.42%
     - 1.61% (1.5% is the top's share)
   * - Wire length, cell area
     - 1,505,875 um, 6,365 um2
     - 1,468,665 um, 6,426 um2
   * - Trunk report: insertion, skew, gate output spread at SS
     - 759.6, 233.3, 56.7 ps
     - 687.3, 181.2, 66.8 ps
   * - Trunk report: skew at FF
     - 245.8 ps
     - 194.6 ps
   * - Summed drop (``make ir-sum``), VDD and VSS
     - 1.45% and 1.17%
     - 1.64% and 1.39%
   * - Flat timing (``make flat-timing``), setup at SS and hold at FF
     - -141.8 and -205.5 ps
     - -79.1 ps (174 endpoints) and -135.6 ps

Neither the answer OR nor the log write appears among the failing paths.
159 of the 166 setup endpoints are in the tag pool, mostly on two paths
that passed in run C: the tag return of a link reset
(``u_gate_ctrl.g_port[].phase`` to ``u_pool.free_map``, 93 endpoints, -62.3
ps) and a ``TAG_LIMIT`` write (``u_regs.limit_port`` to
``u_pool.tag_limit``, 51 endpoints, -70.4 ps). Both launch and capture on
the ungated tree, and on the worst path the launching leaf is 127 ps later
than the capturing one, more than the miss. Hold improved at every corner,
and its worst path is now a store's own fetch index into its SRAM's
address. The drop's worst node is an ungated leaf buffer at (250, 78) um,
beside the register block, to whose ungated clock the step added 132 flops.

Run F: hold repair at global route
----------------------------------

Run E's clock database was taken through global route again with hold
repair added after the setup repair, on global-route parasitics, with no
margin::

    [INFO RSZ-0046] Found 2411 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -183.221 | -154866.906 | u_desc_ram4.u_macro/addr_in[7]

The repair printed no further line in 36 minutes at full load on one
thread, so the run was stopped and the change was not kept. This is the
third way of repairing hold that has failed on the top (the route ECO of
run B and a first try at global route are the others).

Clock arrivals at the clock stage and routed
--------------------------------------------

To see what the clock stage's hold repair worked from, the late arrival of
``core`` at SS was read at the ten gate clock pins, the ten SRAM clock pins
and the top's 7,304 other register clock pins, once on run E's clock
database with placement parasitics and once on its routed database with
the sign-off extraction (an OpenSTA session each, outside the flow):

.. list-table:: Late arrival of ``core`` at SS, run E
   :header-rows: 1

   * - Pins
     - Clock stage (min to max, span)
     - Routed (min to max, span)
   * - gate clock pins
     - 302.5 to 310.1 ps, 7.6 ps
     - 312.2 to 381.9 ps, 69.7 ps
   * - SRAM clock pins
     - 585.8 to 683.5 ps, 97.7 ps
     - 645.6 to 731.3 ps, 85.6 ps
   * - the top's register clock pins
     - 529.2 to 597.7 ps, 68.4 ps
     - 539.1 to 724.6 ps, 185.4 ps

The earliest sinks land within 10 ps of the estimate, and the latest
127 ps after it, so the routed spread is nearly three times the one that
hold repair saw. A third session on the global-route database, with the
route guides read back, gave arrivals of about 100 ps at the gates and is
not used: the guides alone evidently do not give the clock nets their
parasitics.

Next
----

- Skew of the ungated tree: both setup paths and most hold misses are a
  launch and a capture on leaves of different lateness. The tree needs
  balancing on routed or global-route arrivals, not on placement estimates.
- The top's drop share: the half registers add clock load at the register
  block, and the static drop there passes 1.5%.
- The partition must be signed off again at this RTL to clear ``levels``.
