Weta-TGX integration notes
==========================

The ASIC carries two Weta-TGX blocks, one per eight-drive test slot. Each is
a hard macro of 677.376 x 220.32 um (149,239.5 um2), fixed at RTL freeze
(design plan, RTL freeze and die outline). The block is not signed off yet,
and each figure below names its run (listed at the end).

Outline and pins
----------------

The eight partitions abut the north edge in port order 0 to 7 from the
west, on a pitch of 84.672 um, each facing its own link controller. The PLL
sits beside its supply bumps at the centre of the south edge, inside a
keep-out of 45 x 35 um (35.1 um on the row grid) that holds no cells and no
routing on M1 to M7. Signals use M1 to M7, and M8 and M9 carry only supply.
Positions are those of the hand-off abstract, in um from the south-west
corner.

======  =====  ===========================================  ======================================================
Edge    Layer  Position                                     Pins
======  =====  ===========================================  ======================================================
north   M7     over the channel west of partition N (the    ``p<N>_link_rst_n``, ``p<N>_tx_*``
               margin for port 0), reaching 2 um into it
north   M7     centre of partition N, x = 42.32 + 84.672 N  ``p<N>_link_clk``
north   M7     over the channel east of partition N (the    ``p<N>_rx_*``
               margin for port 7), reaching 2 um into it
west    M4     y = 2.4 to 35.8, in this order upwards       ``scan_in[17:0]``, ``scan_out[17:0]``, ``scan_en``, ``test_mode``,
                                                            ``rst_core_n``, ``rst_apb_n``, ``clk_apb``
west    M4     y = 36.7 to 108.6                            ``apb_*``, ``irq``
inside  M7     x = 338.7, y = 35.1 to 35.4                  ``clk_core``, at the centre of the keep-out's north side
area    M9     straps over the full height (see Supply)     ``VDD``, ``VSS``
======  =====  ===========================================  ======================================================

The PLL output connects to ``clk_core`` by abutment of its output pin. Note
that the abstract obstructs the outline on M1 to M9 with the keep-out
included. The chip's floorplan must cut the keep-out out of that
obstruction or let the PLL overlap it by exception.

Clocks
------

``clk_core`` (800 MHz, 100 MHz in scan shift) feeds a trunk on M6 and M7 to
ten regional gates (one per partition, one for the descriptor stores and one
for the log store) and an ungated branch for the rest
of the top (design plan, Regional clock gates and the trunk). Over every
core flop and SRAM clock pin, insertion from the pin is limited to 600 ps
and skew to 100 ps, and the ten gate outputs to 30 ps of spread.

The routed top misses only the insertion limit at SS, by 1.1 ps, and it
meets all three limits at TT (insertion 474.9 ps) and at FF. The core clock
trunk report of run U (``make trunk-report``) gives, in func mode and the
same in shift:

===================================  ==============  ===================  ===================
Figure                               Limit           SS                   FF
===================================  ==============  ===================  ===================
insertion, latest sink               600 ps          601.1 ps, estimate   403.5 ps, estimate
skew over every sink                 100 ps          54.8 ps, estimate    62.0 ps, estimate
spread of the gate outputs           30 ps           28.2 ps              22.0 ps
spread of the gate inputs            20 ps (budget)  25.2 ps              20.3 ps
partition sinks, mean of each copy                   561.1 to 582.2 ps    352.6 to 367.7 ps
of which the partition's own tree                    169.2 ps             102.6 ps
skew inside each copy                                32.0 to 47.2 ps      25.6 to 34.8 ps
===================================  ==============  ===================  ===================

The partition's share is its tree's mean arrival from its own pin, as its
timing view records it. The latest sinks are in partition 2 (601.1 ps)
and at descriptor store 2's SRAM clock pin (600.5 ps), the SRAM loaded as
its typical-only view gives it, which makes insertion and skew estimates.
The gates of the trunk quarter that carries ports 2 and 3 and the
descriptor gate land up to 25 ps after the others at SS. The ungated top's
sinks span 546.4 to 598.4 ps at SS. The context store's clock pin, hung on
a leaf of that tree, lands at 582.1 ps, and each partition's 260 return
registers at the top lie within 4.1 to 10.6 ps of each other, their mean
between 2.0 ps ahead of and 31.5 ps behind the mean of the partition's own
sinks.

Each ``p<N>_link_clk`` (250 MHz, 100 MHz in shift) enters at the centre of
its partition and goes straight into the port's own link tree there, with
limits of 350 ps insertion and 80 ps skew. The partition's timing view
gives a mean arrival of 115.4 ps at SS, and the trunk report of run U
reads at most 135.9 ps of insertion and 15.9 ps of skew at SS in every
copy, both within the limits.

``clk_apb`` (100 MHz) enters on the west edge and clocks the 98 flops of the
apb domain. It has no insertion or skew limit, and its ports are timed from
the mean arrival at its registers. A buffer beside the pin and two
repeaters carry it about 190 um to the tree's first buffer at the bridge.
In run U every clock pin of the apb tree is within the 60 ps slew limit at
TT (the reset synchronizer's first stage 15.0 ps, the tree's first buffer
30.1 ps, read with the flow's extraction).

Boundary conditions
-------------------

=================================  ==========================================================
Item                               Value used by the block's constraints
=================================  ==========================================================
drive and load                     ``BUFx2_ASAP7_75t_L`` on every input, 4 fF on every output
drive ports                        1.6 ns in and out against the port's link clock, both modes
register port and ``irq``          5.0 ns in and out against ``clk_apb``, both modes
scan ports                         0.25 ns in func and 2.0 ns in shift, against the chain's clock
reset ports                        asynchronous, at most 1.25 ns from the pin to their
                                   synchronizers, no hold check
=================================  ==========================================================

Hold budgets are 0 ns, and every port delay counts from the mean clock
arrival at the block's registers. The chip's own drivers and loads must be
no weaker than these, or the block must be timed again with the real ones.

Resets and bring-up
-------------------

Hold each reset for at least its minimum length with its clock running,
and keep every link clock running while the core reset is asserted. The
interface specification (Clocks and resets) derives these lengths.

=====================  ===============  ==================
Reset                  Minimum length   In its own cycles
=====================  ===============  ==================
``rst_core_n``         160 ns           128 core cycles
``p<N>_link_rst_n``    64 ns            16 link cycles
``rst_apb_n``          40 ns            4 APB cycles
=====================  ===============  ==================

At power-up the order is as follows, and after a later core reset it
resumes at step 2.

1. Start ``clk_core``, every ``p<N>_link_clk`` and ``clk_apb``.
2. Assert ``rst_core_n`` and release it after its minimum length.
3. After that release, pulse ``p<N>_link_rst_n`` of each port that is to
   run. A link reset that ends before the core reset's release does not
   count. Until the top has seen one, ``STATUS`` bit 4 (link reset needed)
   reads 1 and the port cannot be started.

``rst_apb_n`` has no order against the others. A link controller must abort
every outstanding command of its drive when its link reset asserts, hold
``p<N>_rx_valid`` at 0 while the reset is asserted, and offer no beat of an
aborted command afterwards.

Test
----

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and stays in one clock
domain, with no lockup latch. The shift simulation of the routed netlists
(``make scan-shift-top`` on run U and ``make scan-shift-port`` on run T)
passes all 18 chains, 45,784 scan flops, each on exactly one chain.

==============  =========================================  ======
Chain           Clock                                      Flops
==============  =========================================  ======
2N, N = 0 to 7  core, through port N's gate                3,998
2N + 1          ``p<N>_link_clk``                          763
16              core, the top's ungated and gated sinks    7,598
17              ``clk_apb``                                98
==============  =========================================  ======

``test_mode`` and ``scan_en`` are 0 in functional use. In scan shift both
are 1 and every clock root runs at 100 MHz. ``test_mode`` holds every
synchronized reset inactive, and ``scan_en`` selects every scan flop's scan
input and opens every regional gate through its test enable.

``test_mode`` and ``scan_en`` each drive a buffer tree inside the block,
built in the clock stage with their case analysis lifted for one repair.
Capture (``test_mode``
1, ``scan_en`` 0) has no constraints and has not been timed, and no fault
coverage has been measured.

Supply
------

The block's grid rises from the M1 rails to an M8 and M9 mesh, whose M9
straps are its supply pins, six VDD and six VSS in every 50 um, 1.6 um wide
over the full height. M8 has three of each, and the partitions take their
supply from M6 straps over their M5 pins.

Sign-off models the chip's bumps as supply points on M9 under 16 um pads in
a 50 um checkerboard of VDD and VSS, centred 25 um from the block's
south-west corner, each pad over two straps of its own net. That gives 51
pads, 25 VDD and 26 VSS, because the VDD site at (325, 25) lies over the
keep-out and is left out. A different bump plan changes the static drop and
must be analysed again.

The 2% static drop limit is shared as 1.5% at the top and 0.5% inside each
partition, with each SRAM counted at 1.5 mW, a budget value rather than a
measured one. Sign-off of run U gives 1.37% on VDD and 1.14% on VSS at
the top, and that of run T 0.034% and 0.038% in the partition, on its pins
with ideal supplies, so both levels sum to 1.41% and 1.18% (``make
ir-sum``). The top draws 46.5 mW at TT in the bench's workload run, 32.5 mW
of it in the
macros, which are the eight partitions at 1.7 mW each and the ten SRAMs by
their typical-only view and their 1.5 mW budget.
Dynamic drop has not been analysed.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed
top. Each Liberty gives the insertion from each clock pin as clock tree
arcs, and the chip adds its own latency up to the pin. The current views
come from the layout of run U. They are not kept in the repository, and
``make handoff`` rebuilds both levels and writes them. In run U the top
took 2.3 hours from placement to GDS on 15 cores, two detailed routes of
50 and 43 minutes on 12 threads among them.

===========  ================================================  ==================================================
View         Files                                             Contents
===========  ================================================  ==================================================
stream       ``weta_tgx.gds``                                  the top with its eight partitions merged
abstract     ``weta_tgx.lef``                                  outline, pins, obstruction over the outline
timing       ``weta_tgx_SS.lib``, ``_TT.lib``, ``_FF.lib``     func mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
                                                               and FF (0.77 V, 0 C)
netlist      ``weta_tgx.v``                                    the top, each partition an instance of ``tgx_port``
parasitics   ``weta_tgx_SS.spef``, ``_TT.spef``, ``_FF.spef``  the top's wires
constraints  ``weta_tgx.func.sdc``, ``weta_tgx.shift.sdc``     the block's own, as sign-off reads them
===========  ================================================  ==================================================

The views describe a block that is not signed off. Its setup misses by
102.1 ps at SS and its hold by 45.3 ps at FF (run U). The SRAM
(``fakeram_256x128``) has one timing view in the kit, typical at 0.7 V and
25 C. Every corner uses it, with its cell delays derated by 10% each way.
Every figure at SS or FF with an SRAM on its path is therefore an estimate,
among them the hold misses at the descriptor stores' inputs, the latest core
clock arrivals above and any arc of the SS and FF Liberty that runs through
an SRAM.

The views do not model:

- SRAM timing at SS and FF, as above, and the SRAM layout. The kit has
  none, and the stream holds the ten SRAMs as references only.
- A second RC corner. The extraction rules hold one model, and the three
  SPEF files are one extraction.
- Signal integrity. No crosstalk or noise analysis has been run.
- Supply drop in timing. Every corner is timed at its nominal voltage.
- Internal paths and power. The Liberty holds port and clock tree arcs
  only, and the paths between registers rest on sign-off and flat timing.
- Any mode but func. ``test_mode`` and ``scan_en`` have a capacitance and no
  arc, and shift is described only by its SDC.
- Input slew. Written without a driving cell, the Liberty has single-valued
  setup and hold constraints. Outputs are tables of the output load.
- The partitions' insides. Netlist and SPEF stop at each partition's
  boundary, and the partition's own are not handed off, although gate-level
  simulation and flat timing of the whole block need them.
- Variation beyond a flat 5% derate on every cell and wire.

The SDC of both modes sources the sign-off command's procedures by an
absolute path (``/opt/signoff/sdc.tcl``) and calls ``at_mean_arrival`` for
``core``, ``apb`` and each of ``link0`` to ``link7``. The procedure returns
the words ``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of
the register nearest the clock's mean arrival at every corner, and every
``set_input_delay`` and ``set_output_delay`` of the SDC expands them as its
options. A number in place of a call therefore breaks each of those
commands. A chip-level tool without the procedures can read the SDC
rewritten as follows:

- The ``source`` line goes, and every expansion of a call becomes
  ``-clock CLOCK``.
- The clock's mean arrival at the corner is added to every delay against
  that clock, including the ``-min 0`` delays and the 0 of the reset inputs.

The SDC's delays are in ps and the table below is in ns, so a mean arrival
of t ns on ``apb`` turns the ``-max 5000`` of the register port's inputs
into ``-max`` 5000 + 1000 t and their ``-min 0`` into ``-min`` 1000 t.
Sign-off counts from the register nearest the mean and the rewrite from the
mean itself, so the two differ by that register's offset from the mean.

The table gives the mean arrival at the block's registers in func mode, in
ns, from run U's layout, which the hand-off views come from. The link
clocks clock no register of the top, since their flops are in the
partitions, so ``at_mean_arrival`` returns ``-clock linkN`` alone and their
delays count from the clock edge at the port.

=======  ======  ======  ======
Clock    SS      TT      FF
=======  ======  ======  ======
core     0.5813  0.4438  0.3645
apb      0.1577  0.1209  0.0995
link0    0.0000  0.0000  0.0000
link1    0.0000  0.0000  0.0000
link2    0.0000  0.0000  0.0000
link3    0.0000  0.0000  0.0000
link4    0.0000  0.0000  0.0000
link5    0.0000  0.0000  0.0000
link6    0.0000  0.0000  0.0000
link7    0.0000  0.0000  0.0000
=======  ======  ======  ======


Each column is one OpenROAD run of ``scripts/mean_arrival.tcl`` on the top's
final database, with the corner's SPEF from the hand-off views and the
corner's Liberty files in ``LIB_FILES`` (the list that ``make handoff`` uses,
from the flow's ``CORNER`` WC, TC and BC for SS, TT and FF). The script
sources the func SDC, prints one line ``MEAN_ARRIVAL <clock> <ns>`` for
each clock, 0 for a clock with no register at the top, and exits non-zero
when a clock is missing or a clock with registers has no arrival. For
SS::

    LIB_FILES=$(make --no-print-directory -f $FLOW_HOME/Makefile \
        DESIGN_CONFIG=$PWD/flow/weta_tgx/config.mk WORK_HOME=$PWD/build/weta_tgx \
        TGX_PORT_VIEWS=$PWD/build/tgx_port/views CORNER=WC print-LIB_FILES \
        | sed -n 's/^LIB_FILES: //p') \
    TGX_DB=build/weta_tgx/results/asap7/weta_tgx/base/6_final.odb \
    TGX_SPEF=build/handoff/weta_tgx_SS.spef \
    openroad -no_init -exit scripts/mean_arrival.tcl

The shift SDC makes the same calls, and its figures have not been
measured.

Runs
----

- run U: "Run U: the top with leaf buffers at the stores and repeaters on
  the apb root", commit ``e582a6b``
- run T: "Run T: both levels rebuilt with the link side's frame flag
  mended", commit ``ed2cb92`` (the partition on record)
- run S: "Run S: both levels rebuilt with the stop cancel and a 16-entry
  hold buffer", commit ``094a11f``
- release build: "Release build from a clean checkout", commit ``172551e``
- register paths: "Top: register paths after freeze, trunk stretches and a
  routed ECO", whole sign-off runs at ``063f4b1`` and ``172551e`` (run C)
- centre column: "Top: the centre column, the M6 straps and the partition's
  views", commit ``649874f``, with the route ECO at ``48d04d5``
- top route: "Top: global route and the first detailed route", ``42ee9eb``
- partition sign-off: "Partition: route of the current RTL and whole
  sign-off run", ``9a3bc99``
- partition hold margin: "Partition: hold margin for flat timing, and the
  whole run at commit f8c0750", ``f8c0750``
