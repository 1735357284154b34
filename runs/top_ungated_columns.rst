Top: the ungated top in eight column trees (runs I to L)
========================================================

After run H the trunk met its gate output spread, and every gated group
landed within 600 ps at SS. The ungated top (5,511 sinks: tag pool,
context and log logic, registers, gate control and the descriptor stores'
access logic) still hung on one tree grown by the tree builder from a root
above the keep-out. It was eight levels deep, and on run H's routed
database its leaf buffers' inputs arrived between 533 and 644 ps, so the
leaves spread 172 ps and set both the insertion (713.3 ps) and the core
skew (214.5 ps).

Read on run H
-------------

The arrival of ``core`` at every clock pin of run H was read on its routed
database with its extraction, at SS, in an OpenSTA session of its own.
This session's figures run about 36 ps above the trunk report's, which
takes the middle of the early and late arrivals.

.. list-table:: Ungated sinks of run H by their leaf buffer's position (late arrival, ps)
   :header-rows: 1

   * - x (um)
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - 0 to 180
     - 617
     - 599.2
     - 618.9
     - 633.9
   * - 180 to 300
     - 1,713
     - 612.7
     - 661.5
     - 757.2
   * - 300 to 420
     - 2,314
     - 576.8
     - 610.1
     - 688.5
   * - 420 to 660
     - 868
     - 583.8
     - 600.0
     - 625.4

The late sinks sit west of the keep-out around the context store, where
the tree's upper nets cross the crowded south band. The leaf stage itself
took 42 to 70 ps everywhere.

Fix
---

The clock step now splits the ungated sinks by column: a partition's width
with half a channel each side, column 0 also taking the west margin and
column 7 the east one. Each column gets a driver, and the tree builder
grows a tree below each driver and places the driver at that tree's root.
The drivers hang on the trunk's four quarter buffers, two to a quarter, so
the ungated sinks start from the same balanced trunk as the gates. The
padding step treats each column as a branch of its own. In the same change
the clock step's repair got a 20% margin on slew and load, and the top's
constraints set the library's 320 ps slew limit on the whole design,
because the partitions' timing views carry no limit on their pins and
repair had left the time count's broadcast to them at 0.8 ns on
placement's estimate.

Run I: one buffer per quarter
-----------------------------

Run I (flow of ``eb68942`` before the head buffers, built from run H's
placement) gave each quarter one buffer beside it, driving both of its
columns' drivers. At the clock stage every branch was padded to 528 to
554 ps (target 541.1 ps, set by the descriptor stores). Global route then
took the net of quarter 1 (columns 2 and 3) from the channel down to the
die's south edge and back up, because the net's branch point fell in the
south band, whose M6 is full:

::

    ungated_quarter1 ... trunk_quarter1_out  313.5  345.7     (input, output)
    ungated_column2  ... ungated_quarter1_out  450.2  492.9
    ungated_column3  ... ungated_quarter1_out  450.5  493.1
    ungated_column4  ... ungated_quarter2_out  357.3  387.0

That one net took 105 ps, against 14 to 27 ps on the other three quarters.
Routed, the detailed router found a shorter path, but the means of columns
2 and 3 still landed 67 to 112 ps after those of columns 0, 1, 6 and 7.

.. list-table:: Late arrival of ``core`` at SS, routed (OpenSTA session, ps)
   :header-rows: 1

   * - Sinks
     - Run H
     - Run I
   * - ungated, columns 0, 1, 6, 7
     - (one tree)
     - 538.7 to 562.5
   * - ungated, columns 4, 5
     - (one tree)
     - 573.5 to 615.6
   * - ungated, columns 2, 3
     - (one tree)
     - 608.9 to 703.6
   * - ungated, all
     - 576.8 to 757.2
     - 538.7 to 703.6
   * - partitions, with their own tree
     - 554.7 to 577.6
     - 542.9 to 594.4
   * - descriptor stores
     - 582.8 to 623.4
     - 585.8 to 857.0
   * - setup WNS in the same session
     - -124.0 ps
     - -84.1 ps

The descriptor stores 2 and 3 came out 230 ps late, with 590 ps of slew
at their clock pins: their quarter net of the stores' own tree, which runs
at y = 89 um, was routed round the column 2 driver, its pads and the top
of its tree, which legalization had moved from the sinks' middle (y =
101 um) down to y = 87.5 um. Run I was not signed off.

Run J: a head buffer per column
-------------------------------

Run J (``acda405``) gives each column a head buffer of its own on the
quarter net, in the channel beside the quarter buffer, so that each drop to
a column driver is a net of two pins. Every quarter net then carries two
heads, and quarters 1 and 2 the descriptor and log gates as before. Run J
is built from its sources (synthesis to GDS, with the slew limit in the
constraints), and routing ended with no violation.

.. image:: weta_tgx_ungated_columns.png
   :width: 600

::

    Padding target 542.6 ps, partitions' own tree 174.4 ps
    Core clock at 10 gates: 299.4 to 340.6 ps
    Core clock at 8 partitions: 422.9 to 484.6 ps
    Core clock at 7593 top registers: 584.5 to 767.6 ps, mean 624.6 ps

Global route kept 277 overflows (M6 143), setup repair on its parasitics
took -263.5 ps to -13.6 ps, and hold stood at -113.3 ps.

.. list-table:: Late arrival of ``core`` at SS by column, run J (OpenSTA session, ps)
   :header-rows: 1

   * - Column
     - Sinks
     - Global route, mean
     - Routed, earliest
     - Routed, mean
     - Routed, latest
   * - 0
     - 123
     - 626.5
     - 551.8
     - 555.4
     - 559.5
   * - 1
     - 354
     - 624.2
     - 551.2
     - 560.1
     - 567.5
   * - 2
     - 1,121
     - 638.2
     - 562.2
     - 574.3
     - 603.1
   * - 3
     - 1,513
     - 676.0
     - 608.7
     - 619.9
     - 644.3
   * - 4
     - 1,576
     - 638.3
     - 550.8
     - 564.1
     - 583.4
   * - 5
     - 536
     - 622.4
     - 580.2
     - 584.6
     - 589.6
   * - 6
     - 226
     - 598.2
     - 537.9
     - 540.3
     - 543.4
   * - 7
     - 63
     - 595.8
     - 540.0
     - 541.4
     - 542.9

Each column's own tree now spreads 3 to 41 ps, and the columns' means
spread 80 ps. Column 3 (the tag pool and the context store, 1,513 sinks)
lands last. Global route stands 38 to 74 ps above the routed figure here,
not within 10 ps as for run E's tree.

.. list-table:: Late arrival of ``core`` at SS, routed (OpenSTA session, ps)
   :header-rows: 1

   * - Sinks
     - Run H
     - Run J
   * - ungated top
     - 576.8 to 757.2
     - 537.9 to 644.3
   * - partitions, with their own tree
     - 554.7 to 577.6
     - 550.9 to 602.8
   * - return registers
     - 532.7 to 568.2
     - 534.5 to 580.8
   * - descriptor stores
     - 582.8 to 623.4
     - 605.4 to 679.8
   * - every core sink
     - 532.7 to 757.2 (224.5)
     - 534.5 to 679.8 (145.3)

The descriptor stores 2 and 3 still arrive late, with 170 to 190 ps of
slew at their clock pins: legalization moved the column 2 driver from the
middle of its sinks (y = 101.4 um) to y = 87.5 um and the column 4 driver
10 um down, onto the descriptor tree's row at y = 89.1 um, with their pads
beside them.

Run J signed off
----------------

The whole sign-off run on run J was recorded (``--record``, figures in
``runs/signoff.csv``). Its verdict is SIGNOFF FAIL for one reason: the
clocks group now passes, and its pending row, left from run H, must go.
The clocks group, checked again alone without that row (``--only
clocks``, its own output folder), passes 16 of 16 items, so the run stands
OPEN on slack and electrical.

::

    OPEN  electrical   1 of 13 items passed
        fail slew/func/SS: 1700 pins over; worst place19091/A 0.7836 ns (at most 0.32)
        fail capacitance/func/SS: 11 pins over; worst u_ctx.read_data_west[1]$_DFF_P_/QN 55.08 fF (at most 46.08)
    OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.10297 ns (at least 0), u_ctx.access_port[0]$_DFFE_PP_/QN
             to u_ctx_ram.u_macro/wd_in[33]; 89 of 19792 endpoints miss, by 2.965 ns in all
        fail hold/func/FF: -0.094457 ns (at least 0), u_regs.staging[32]$_SDFFE_PP0P_/QN
             to u_desc_ram2.u_macro/wd_in[32]; 609 of 19763 endpoints miss, by 19.97 ns in all
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row weta_tgx:clocks: remove the row

    func SS
      gate input spread 30.6 ps (budget 20), output spread 33.5 ps (limit 30)
      ungated      5511    504.0    544.9    604.7    100.8      over 600
      desc            8    567.4    591.8    637.9     70.5      over 600
      core        43641    500.2    540.3    637.9    137.7      over 600, skew over 100

.. list-table:: Run H and run J, routed, SS unless named
   :header-rows: 1

   * - Figure
     - Run H
     - Run J
   * - Setup WNS, endpoints, TNS (sign-off)
     - -124.0 ps, 104, -4.06 ns
     - -103.0 ps, 89, -2.97 ns
   * - Hold at SS, TT, FF (sign-off)
     - -103.2, -83.8, -73.9 ps
     - -31.6, -63.7, -94.5 ps
   * - Hold endpoints at SS, TT, FF
     - 823, 647, 688
     - 43, 292, 609
   * - Slew and load, pins over at SS
     - 1,774 and 28
     - 1,700 and 11
   * - Clock pin slew at TT (limit 60 ps)
     - 261.8 ps
     - 34.5 ps
   * - Skew at the port registers (limit 62.5 ps)
     - 91.2 ps
     - 6.7 ps
   * - Static drop on VDD at the top (share 1.5%), summed
     - 1.47%, 1.50%
     - 1.37%, 1.40%
   * - Trunk report: gate input and output spread
     - 22.1 and 24.5 ps
     - 30.6 and 33.5 ps
   * - Trunk report: insertion, latest group
     - 713.3 ps (ungated top)
     - 637.9 ps (descriptor stores)
   * - Trunk report: core skew at SS, TT, FF
     - 214.5, 170.0, 144.8 ps
     - 137.7, 133.6, 134.0 ps
   * - Flat timing: setup at SS, hold at SS and FF
     - -195.0, -131.4, -79.6 ps
     - -103.0, -31.6, -94.5 ps

The column trees bring the ungated top within 100.8 ps of itself at SS
and cut the core skew by 77 ps, clock pin slew and the port registers'
skew now pass, and the time count's broadcast, now buffered to the slew
limit, no longer sets flat timing. What is left:

- The descriptor stores 2 and 3 land last (637.9 ps), because the wide
  rule sent their quarter net 40 um round the crowded band above the
  stores. They also give the worst hold at FF, where the registers' write
  data meets their late clock.
- The gates of the quarter west of the centre (ports 2 and 3 and the
  descriptor gate) arrive about 25 ps after the rest, so the gate outputs
  spread 33.5 ps. That quarter's net carried 41.7 fF against 28.8 fF on
  quarter 2, which has the same five loads. Routed, it is 251 um long,
  159 um of it on M7, against 133 um (44 um on M7) for quarter 2, so it
  too leaves the short drops to its gates for a path round the centre.
- Setup fails on data paths through long routed wires in the centre, not
  on skew: the worst path loses 0.28 ns in one buffer behind a wire at
  0.6 ns of slew.

Run K: drivers on the gate row
------------------------------

Run K (``7448775``) moved each column driver, after the tree builder had
placed it at its tree's root, back to the gate row above its column, so
that its pads stood there too, and gave the descriptor stores' quarter
nets the default wire rule. A first try that placed the drivers there when
they were created changed nothing, since the tree builder moves them. At
global route the drivers and pads crowded the regional gates:

::

    Core clock at 10 gates: 306.9 to 361.6 ps           (run J 299.4 to 340.6)
    Core clock at 8 partitions: 447.6 to 507.1 ps       (run J 422.9 to 484.6)
    Core clock at 7593 top registers: 593.2 to 759.9 ps, mean 634.3 ps
                                                        (run J 584.5 to 767.6, mean 624.6)

Run K was stopped at global route, and the move was taken out again
(``e5871aa``). The wire rule change was tried alone in run L.

Run L: the stores' quarter nets on the default rule
---------------------------------------------------

Run L is run J's global-route database routed again with the descriptor
stores' quarter nets on the default wire rule (``e5871aa``). Routing ended
with no violation, and the quarter net of stores 2 and 3 took the same
path as before, down to y = 46 to 53 um and back up to the clock pins at
y = 85.7 um, because the detailed router follows the global route's
guides, which already held that path. Stores 2 and 3 landed at 683.3 and
672.1 ps (OpenSTA session, SS) with 199 and 179 ps of slew, against 679.8
and 667.8 ps in run J, and no other clock pin moved by more than 3.1 ps.
The rule change was taken out again, and run L was not signed off. The
detour is global route's choice. Run J's route guides pass 1,742 nets
through the 50 x 16 um window above stores 2 and 3 (x = 200 to 250 um,
y = 76 to 92 um), most of them the data and address buses of those two
stores, the log records and the context store's write data, which meet
the SRAMs' pin edges there, so a clock net of two short drops finds no
track nearer than the stores' south half.
