Top: the descriptor stores' tree moved (run P) and the routed clock ECO (run Q)
===============================================================================

Run J left two faults in the core tree. The descriptor stores 2 and 3
landed 45 ps after the other stores, because global route sent their
quarter net 40 um round the crowded band above the SRAMs, and the gates of
the quarter west of the centre landed about 25 ps after the rest. Under
both, every branch was padded on the clock step's estimates, which ran 38
to 74 ps off the routed arrivals and unevenly by branch.

Run P: the descriptor tree between the SRAMs
--------------------------------------------

Run P (``cd0ca4d``, from placement on run J's synthesis) put the
descriptor stores' tree on a row at y = 60 um, between the SRAMs, so that
its wires would cross the SRAMs on M6 where run J's detour had found room,
and global-routed the trunk's nets as shortest-path trees rather than
Steiner trees, so that each gate's wire would leave its quarter buffer
directly. It was stopped at global route.

::

    Padding target 581.2 ps, partitions' own tree 174.4 ps
    Core clock at 10 gates: 294.2 to 361.4 ps
    Core clock at 10 srams: 641.7 to 850.7 ps

.. list-table:: Clock step and global route, SS (ps)
   :header-rows: 1

   * - Figure
     - Run J
     - Run P
   * - Padding target (the descriptor branch, clock step estimate)
     - 542.6
     - 581.2
   * - Gate inputs, global route
     - 299.4 to 340.6
     - 294.2 to 361.4
   * - Partition clock pins, global route
     - 422.9 to 484.6
     - 460.5 to 532.9
   * - SRAM clock pins, global route
     - 621.5 to 767.6
     - 641.7 to 850.7
   * - Overflow
     - 277
     - 211
   * - Setup before and after repair
     - -263.5, -13.6
     - -268.5, -15.4
   * - Hold
     - -113.3
     - -132.9

From the lower row each quarter buffer reaches its two stores through
26 um drops as well as the run along the row, so the quarter nets grew and
the stores' clock slew at the clock step went from 110 to 190 ps. The
descriptor branch got 39 ps slower, and since it sets the padding target
every other branch got one pad more. The gates spread wider, not less.
Both changes were taken out (``93a32de``).

Routed clock ECO
----------------

Since the clock step's estimates miss the routed arrivals by a different
amount on each branch, the tree is padded again from the extracted routed
layout. The ECO reads every sink's arrival at SS and takes each branch's
pads as they stand. The branch whose latest sink would come last with all
its pads taken off sets the target, because no pad can make it earlier.
Every other branch gets as many pads (``BUFx4``, 27.3 ps each, the mean
of the clock step's 98 pads) as keep its latest sink at or before the
target, and every leaf buffer whose sinks still land a pad's delay early
gets pads of its own in front of it. On run J's routed layout the target
is descriptor store 2 at 679.8 ps (late arrival), and the ECO adds 552
pads, 466 of them at leaf buffers, and takes none off.

::

    Pad step 27.3 ps, mean of 98 pads
    Target 679.8 ps, latest sink without pads
    Branch ungated_column2  1121 sinks, 562.2 to 603.1 ps, 5 pads, +2, 120 of 122 leaves padded
    Branch ungated_column3  1513 sinks, 608.7 to 644.3 ps, 4 pads, +1, 156 of 167 leaves padded
    Branch desc                8 sinks, 605.4 to 679.8 ps, 0 pads, +0, 3 of 4 leaves padded
    Branch u_port2             1 sinks, 588.9 to 616.4 ps, 5 pads, +2, 0 of 0 leaves padded
    Clock ECO: 552 pads to add, 466 of them at leaves, 0 to remove

The tree builder hangs dummy loads (``clkload*``, outputs unconnected) on
some nets to balance them. The first version of the ECO counted them as
sinks and, since they are buffers and inverters, took every leaf net that
carried one for an inner net, so it padded 251 leaves instead of 466.

Run Q: the reroute in the router's session
------------------------------------------

The detailed router, started on a routed database in a session of its own,
routed every net again over the old wires (3.3 million violations at half
of its first pass, stopped). Run Q (``df67058``, run J's global route)
therefore ran the ECO at the end of detailed routing, in the router's own
session, where a second ``detailed_route`` routes only the changed nets
(0 violations after four passes, 17 minutes at eight threads). The clock
came out as intended, the arrivals of the ECO's own session at SS:

::

    worst slack max -118.61
    worst slack min -71.36
    Core sinks 575.7 to 683.2 ps after the ECO     (before: 499.5 to 679.8)

(both ranges still include the dummy loads). The layout did not. Sign-off
of run Q failed on routing, DRC and LVS:

::

    FAIL  routing      5 of 24 items passed
        fail rules/Corner_Spacing/M3: 6484 ... and 6481 more
    FAIL  drc          2 of 9 items passed
        fail rule/V1.M2.EN.2: 34265 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          6 of 7 items passed
        fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS

Run J's layout has none of these, so the second ``detailed_route`` of the
session damaged wires it did not report. Hold improved (-30.1, -34.1 and
-71.7 ps at SS, TT and FF against -31.6, -63.7 and -94.5 ps) and setup
fell to -118.6 ps (82 endpoints), on a path inside the tag pool whose
launching leaf got a pad and whose capturing leaf did not. Run Q is
dropped. The ECO now writes its pads to a list, which goes into the
global-routed database, and a second detailed route of that database in a
work area of its own gives the layout (``ca2bdb0``).

Run R: the pads in a second route
---------------------------------

Run R (``ca2bdb0``) starts from run J's global route. Its first detailed
route is run J's (the router repeats exactly at eight threads), the ECO
takes its pad list from that route's extraction (552 pads, 466 at leaf
buffers), the pads go into the global-routed database with the other cells
fixed, and a second detailed route in its own work area gives the layout
(0 violations after five passes, 40 minutes at eight threads). Its whole
sign-off run was recorded (``--record``, figures in ``runs/signoff.csv``):

::

    SIGNOFF OPEN weta_tgx (not signed off): 27 passed; open: slack, electrical
        fail setup/func/SS: -0.12043 ns, u_ctx.access_port[0]$_DFFE_PP_/QN to
             u_ctx_ram.u_macro/wd_in[33]; 76 of 19792 endpoints miss, by 2.153 ns in all
        fail hold/func/FF: -0.053265 ns, u_regs.staging[32]$_SDFFE_PP0P_/QN to
             u_desc_ram2.u_macro/wd_in[32]; 363 of 19763 endpoints miss, by 5.542 ns in all

    trunk report, func SS
      gate input spread 31.7 ps (budget 20), output spread 34.7 ps (limit 30)
      ungated      5511    589.1    620.3    638.6     49.5      over 600
      desc            8    608.9    624.9    637.5     28.6      over 600
      core        43641    589.1    615.1    638.6     49.5      over 600, skew within 100

Routing, DRC and LVS pass again. The core skew is within 100 ps at every
corner for the first time, and hold at every corner is better than run
J's. Setup loses 17 ps on the same path as run J, from the context store's
access register to its write data. The ECO put a pad in front of the
register's leaf buffer and none in front of the store's, which was among
the latest, so the launch clock moved 46.9 ps (624.6 to 671.5 ps) and the
capture clock 21.2 ps (1,803.8 to 1,825.0 ps): the path had lived on
useful skew that the balancing took away. The insertion stays where the descriptor stores set it,
because the ECO only adds delay. The gate outputs are not padded, since one
pad in front of a gate took 34.8 ps in a trial on run J's layout, as much
as the whole spread, and they still miss at SS.

.. image:: weta_tgx_clock_eco.png
   :width: 600

.. list-table:: Run J and run R, routed, SS unless named
   :header-rows: 1

   * - Figure
     - Run J
     - Run R
   * - Setup WNS, endpoints, TNS (sign-off)
     - -103.0 ps, 89, -2.97 ns
     - -120.4 ps, 76, -2.15 ns
   * - Hold at SS, TT, FF (sign-off)
     - -31.6, -63.7, -94.5 ps
     - -24.3, -20.1, -53.3 ps
   * - Hold endpoints at SS, TT, FF
     - 43, 292, 609
     - 3, 30, 363
   * - Slew and load, pins over at SS
     - 1,700 and 11
     - 1,750 and 9
   * - Trunk report: core skew at SS, TT, FF (limit 100 ps)
     - 137.7, 133.6, 134.0 ps
     - 49.5, 65.3, 77.5 ps
   * - Trunk report: insertion at SS (limit 600 ps)
     - 637.9 ps
     - 638.6 ps
   * - Trunk report: gate output spread at SS, TT, FF (limit 30 ps)
     - 33.5, 28.0, 25.1 ps
     - 34.7, 29.1, 26.2 ps
   * - Flat timing: setup at SS, hold at SS and FF
     - -103.0, -31.6, -94.5 ps
     - -120.4, -29.3, -53.3 ps
   * - Static drop on VDD at the top, summed
     - 1.37%, 1.40%
     - 1.40%, 1.43%
   * - Cell area
     - 6,365.5 um2
     - 6,421.9 um2

Not run on run R: a clean rebuild by ``make signoff``. Its stages up to
global route are run J's, built before the clock step's procedures moved
to ``branches.tcl``. The clock step of ``b408070`` and later, run again on
run J's placement, writes a database identical byte for byte to run J's,
and the ECO's pad list from the same commits is identical to run R's, so
the flow at the head gives run R's layout from run J's placement. The
synthesis and placement of the head were not run again.
