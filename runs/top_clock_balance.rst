Top: clock arrivals by stage, and a clock balance at global route (run G)
========================================================================

Run E left the ungated tree's skew as the cause of both remaining timing
classes: the tag pool's setup paths launch on leaves up to 127 ps later
than the leaves that capture them, and hold misses are launches on earlier
clock groups than their captures. The clock stage balances the tree and
pads its branches on placement parasitics, and the routed tree does not
keep that balance.

Where the routed clock differs
------------------------------

The late arrival of ``core`` at SS was read at every clock pin of run E
three ways, each in an OpenSTA session of its own outside the flow: on the
clock database with placement parasitics and the clock wire setting that
the clock stage uses (``set_wire_rc -clock -layer M6``), after a fresh
global route of the global-route database with its parasitics, and on the
routed database with the sign-off extraction. Partitions count their own
tree (174.45 ps in the view).

.. list-table:: Arrival of ``core`` at SS in run E, by estimate (ps)
   :header-rows: 1

   * - Pins
     - Clock stage
     - Global route
     - Routed
     - Global route less routed, mean and deviation
   * - 10 gate clock pins
     - 218.9 to 222.1
     - 337.6 to 385.8
     - 312.2 to 381.9
     - +7.2, 9.5
   * - 8 partitions, with their own tree
     - 506.7 to 531.6
     - 637.1 to 692.8
     - 622.8 to 689.1
     - +10.9, 10.2
   * - 7,583 top register clock pins
     - 497.0 to 541.0
     - 543.6 to 808.4
     - 539.1 to 724.6
     - +2.7, 11.5
   * - 10 SRAM clock pins
     - 504.5 to 542.6
     - 661.2 to 1,080.4
     - 645.6 to 731.3
     - +77.4, 110.8

The clock stage's estimate is 95 to 140 ps early, and unevenly so, while
global route follows the routed arrivals to about 10 ps at every class but
the SRAMs. The descriptor stores' tree takes its wide rule only in detailed
routing, and global route sees its quarter nets narrow and detoured (up to
350 ps late). Two causes stand out on the routed database:

- The trunk's centre net (``trunk_centre_out``, 85 um to each half) is
  routed from the clock channel down to the die's south edge (y = 1.7 um)
  and back up, about 350 um for the west half. Its slew at the west
  repeater is 312 ps and its arrival 171 ps, against 55 ps and 90 ps at the
  clock stage. Global route chose the same path, so the wide rule is not
  its cause. The route guides fill M6 along the clock channel to about half
  of its tracks, so the reason for the detour was not found.
- The ungated tree is eight levels deep, and its upper nets wander across
  the south band. One level-5 buffer drives 19 leaf buffers over 72 um,
  and the stages into and out of it take 94 and 105 ps routed. The leaf
  stage itself matches the estimate (35 to 57 ps routed).

Run G: padding the tree at global route
---------------------------------------

Run G took run E's clock database through global route again with a
script that padded the core tree on global-route parasitics before setup
repair. Each net of the tree took the latest mean arrival of any sink group
below it, and every buffer or gate below the net got ``BUFx4`` pads in
front of its input, at 15 ps each, up to that figure. The descriptor stores
counted at their quarter buffer's input plus the quarter stage's routed
delay in run E (60 ps). Two rounds ran, the second on the incremental
global route that placed the first round's pads. On run E's routed database
the same plan asked for 205 pads for a target of 722.8 ps.

::

    Clock balance round 1: target 798.8 ps, 207 pads
    [INFO GRT-0009] rerouting 357 nets.
    M6             1989956        521548           26.21%             2 /  1 / 515
    Clock balance round 2: target 959.5 ps, 381 pads
    [INFO GRT-0009] rerouting 631 nets.
    M6             1989956        521897           26.23%             3 /  1 / 705

.. list-table:: Late arrival of ``core`` at SS on global-route parasitics, run G (ps)
   :header-rows: 1

   * - Pins
     - Before
     - After round 1
     - After round 2
   * - gate clock pins
     - 354.0 to 430.5
     - 429.8 to 655.0
     - 582.4 to 678.9
   * - partitions, with their own tree
     - 660.2 to 739.9
     - 867.4 to 938.5
     - 945.7 to 997.6
   * - SRAM clock pins
     - 655.7 to 811.1
     - 799.1 to 955.3
     - 952.6 to 1,068.3
   * - top register clock pins
     - 544.0 to 729.7
     - 809.6 to 960.1
     - 916.5 to 1,085.4
   * - M6 overflow
     - 190
     - 515
     - 705

The pads themselves moved at most 1.1 um in legalization. What failed is
the reroute: the incremental global route rips up every net whose pins
changed and routes it again after all the others, so the trunk nets that
gained a pad at a gate were routed into what M6 had left, and the gate
inputs spread 225 ps instead of 76. The second round chased the new latest
group and moved every sink some 350 ps later. The run was stopped before
detailed routing and the script was not kept. Padding at global route
cannot work while the trunk's own nets take whatever route congestion
leaves them, so the next step moves the trunk away from the congestion
(run H).
