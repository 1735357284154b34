Hold buffer sizing at first synthesis
=====================================

The partition's size moves mostly with ``HOLD_DEPTH``, the receive hold
buffer's depth, which the plan allows from 12 to 24. We synthesized
``tgx_port`` at four depths with the flow's own synthesis settings (slang
front end, ``CORNER = WC``, LVT only, ``SYNTH_ARGS = -noabc``, empty adder
map, ``DFFHQx4`` not used) and counted the mapped netlist. Logic cells are
all cells less buffers.

.. list-table::
   :header-rows: 1

   * - ``HOLD_DEPTH``
     - Cells
     - Buffers
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 16
     - 23,650
     - 2,179
     - 21,471
     - 4,759
     - 3,108
   * - 22
     - 26,024
     - 2,462
     - 23,562
     - 5,196
     - 3,396
   * - 23
     - 26,486
     - 2,470
     - 24,016
     - 5,268
     - 3,439
   * - 24
     - 27,024
     - 2,546
     - 24,478
     - 5,340
     - 3,501

Each entry costs 72 flops and about 380 logic cells, because every
enabled ASAP7 flop maps to a flop and a multiplexer and the storage read
multiplexer grows with the depth.

A scratch harness of one partition with a fake top showed the hold buffer
peaking at 14 entries under the worst lookup contention (15 arbiter cycles),
and ``rx_ready`` falling once at a depth of 12. Depths from 16 up never
lowered it.

The first decision took ``HOLD_DEPTH = 23``, whose 24,016 logic cells are
the nearest to the plan's 24,000. A cell count is no reason for a depth,
since every entry past the function's need is logic added to reach a size.
The depth is now 16, the planned depth and the least that covers a lookup
under the worst contention (design plan, Payload and checking), which this
table puts at 21,471 logic cells and 4,759 flops, 2,545 logic cells and 509
flops fewer than depth 23.

Not checked here: placement, scan and repair change the count (the placed
partition at depth 16 held 22,767 cells with taps aside), and only the
depth-16 netlist was placed.
