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

A first scratch harness of one partition with a fake top showed the hold
buffer peaking at 14 entries under the worst lookup contention, and
``rx_ready`` falling once at a depth of 12. Its stream and lookup latency
were not recorded, and it was not kept.

The question was measured again on the RTL of ``ed2cb92`` with a second
scratch harness, which is not in the repository either. One ``tgx_port``
sits behind a fake top that answers every ``ctx_req`` N core cycles after
it first samples it. The top's lookup takes N = 5 without contention and
20 with 15 arbiter cycles added, and the harness used 21. The drive offers
one-sector read answers back to back with ``rx_valid`` always 1. In the mix,
a one-beat write completion comes ahead of every read, so that a read's
header also waits for the completion's lookup. Each figure is the worst
over 7 link clock phases, two random start states and four drifting link
periods (3.998 to 4.002 ns), run on Verilator and cross-checked on Icarus.

.. list-table::
   :header-rows: 1

   * - ``HOLD_DEPTH``
     - Stream
     - Peak entries at N = 21
     - Link cycles with ``rx_ready`` low at N = 21
     - Least N with ``rx_ready`` low
   * - 12
     - reads
     - 7
     - 0
     - 43
   * - 12
     - mix
     - 12
     - 0
     - 22
   * - 16
     - reads
     - 7
     - 0
     - 55
   * - 16
     - mix
     - 14
     - 0
     - 28

Depth 12 therefore holds the wait of the worst contention in both streams,
with no entry left in the mix. While the hold buffer has room the RX FIFO
holds 1 or 2 beats, and it fills only once the hold buffer is full, so its
8 entries add to the capacity rather than arriving as a burst. The harness
has ideal synchronizers and a fixed latency, and it ran neither
multi-sector reads nor frames with errors.

The first decision took ``HOLD_DEPTH = 23``, whose 24,016 logic cells are
the nearest to the plan's 24,000. A cell count is no reason for a depth,
since every entry past the function's need is logic added to reach a size.
The depth is now 16, the planned depth, which the first table puts at 21,471
logic cells and 4,759 flops, 2,545 logic cells and 509 flops fewer than
depth 23. In the mix it keeps six cycles of lookup latency more than depth
12 before ``rx_ready`` falls.

Not checked here: placement, scan and repair change the count (the placed
partition at depth 16 held 22,767 cells with taps aside), and only the
depth-16 netlist was placed.
