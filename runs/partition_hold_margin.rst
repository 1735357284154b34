Partition: hold margin for flat timing, and the whole run at commit f8c0750
===========================================================================

The first routed partition kept 5.5 ps of hold at FF, and flat timing
inside a hierarchy reads hold a few picoseconds worse than a block alone.
We raised the repair margin (``HOLD_SLACK_MARGIN``) and rebuilt the
partition from its clock tree on, with the placement unchanged. The
testbench had also changed (the port symmetry program in the workload run),
which moves the power figure.

A margin of 20 ps stopped the clock stage::

    [INFO RSZ-0046] Found 4743 endpoints with hold violations.
        final |       0 |    5553 |            0 |   +10.0% |  -9.497 | -1491.334 | desc_data_captured[37]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Most of those endpoints are scan inputs, each a flop's QN wired straight to
the next flop. A margin of 12 ps closed with 2,628 hold buffers (+4.8% of
cell area), and the route had no DRC violation.

The whole sign-off run, ``signoff run signoff/tgx_port.toml --record -j 4``
at commit ``f8c0750`` with the partition built from the same sources, gave::

    SIGNOFF PASS tgx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 8 (commit ``fd1da61``)
     - Margin 12 (this run)
   * - setup slack at SS
     - +113.3 ps
     - +113.3 ps
   * - hold slack at SS / TT / FF
     - +20.9 / +12.2 / +5.5 ps
     - +32.0 / +17.5 / +9.2 ps
   * - cell area
     - 4,130.7 um2
     - 4,195.6 um2
   * - utilization (sign-off)
     - 58.5%
     - 59.4%
   * - core clock arrival at SS, mean
     - 189 ps
     - 189 ps
   * - workload power
     - 3.31 mW
     - 1.86 mW (the workload run changed)

The project's floorplan check now also reads the routed partition and
counts fill and decap cells out. It reports 59.4% against the 58% that sized
the partition, so that item stays open: hold repair added about one point
and the tree and scan repair the rest.
