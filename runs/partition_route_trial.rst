Partition route trial and first whole sign-off run
==================================================

The partition was carried from placement through the clock trees, global
and detailed routing, fill and GDS with the new ``cts-port``, ``grt-port``,
``route-port`` and ``gds-port`` stages, four threads, and then through a
whole ``signoff run signoff/tgx_port.toml``. The RTL was that of commits
``af4b434`` to ``8120471``, before the partition gained the
``ctl_link_reset_needed`` input in ``62796da``. The routed layout is
therefore stale, and its database is not used for any figure in the README.

Run times: clock tree 45 to 55 s, global route 8 to 9 minutes, detailed
route 58 minutes (44.5 of routing, about 12 in the antenna check), fill and
GDS 1.5 minutes, sign-off 5 minutes.

Results
-------

Sign-off's own figures on the routed layout:

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - FF
   * - core tree, pin to flop (budget 250 ps)
     - 175.5 to 202.6 ps, skew 27.1 ps
     - 100.4 to 119.9 ps, skew 19.5 ps
   * - link tree (limits 350 ps, 80 ps)
     - 107.3 to 115.8 ps, skew 8.5 ps
     - 61.5 to 69.0 ps, skew 7.4 ps
   * - setup WNS, TNS
     - +140.5 ps (``tag_ctx[13]``), 0
     - +246 ps, 0
   * - hold WNS, TNS
     - +25.4 ps, 0
     - +5.4 ps, 0

Global route had no overflow (M2 42%, M3 43%, M4 9%, M5 4%). Detailed
route ended with 0 violations after 9,137, 966, 26, 9, 5 and 0 in its
passes. The placed cells were 27,869 with 1,763 hold buffers, and
utilization 57.0% of the 7,117 um2 core. DRC, LVS, routing, slack, clocks,
placement and grid passed; clock slew at TT was 16.3 ps and port skew
14.8 ps.

Failures and causes
-------------------

::

    FAIL electrical  slew: 5269 SE pins at 141.5 ns (at most 0.32)
    FAIL gatesim     synth: tgx_ctx.sv:340 a_one_request at 1000, from random starts

- ``scan_en`` had no buffer tree: case analysis holds it constant in both
  modes, so repair skipped the net and the port drove every scan flop.
  ``flow/tgx_port/clock.tcl`` now lifts the case analysis for one repair,
  which put 403 buffers on the net and brought the worst SE slew at SS in
  shift to 113.7 ps at placement. This is not yet routed or signed off.
- The top's context-store assertions ran from the random start state before
  the core reset synchronizer had settled. They now start only after a reset
  has been seen.
- Equivalence, RTL match, crossings, power, IR drop and the SDC reading
  failed only because the layout lacks the new port; they are not listed as
  open items and must be run again on a current route.
- The hold margin was lowered from 30 to 8 ps: at 20 ps both corners ran
  out of buffers (5,451, RSZ-0060), because most register-to-register paths
  at FF sit below 20 ps.

Not done: the route of the current RTL (about 70 minutes), views from it,
and the record of ``runs/signoff.csv``. No picture is kept of a stale
layout.
