Weta-TGX design plan
====================

Weta-TGX is the eight-port storage traffic generator and checker of the SSD
production-test ASIC. Eight copies of one port partition (``tgx_port``) sit
in a row along the north edge, one per drive, and the top level
(``weta_tgx``) holds the APB3 register port, the shared tag pool, the
tag-context store, the mismatch logger and ten 256x128 SRAMs in the south
band. It is built in ASAP7 at 800 MHz, about 208,000 standard cells as
placed (8 x 24,000 in the partitions and 16,000 at the top). What is seen at
the ports and registers is in the interface document; this plan gives the
structure, the clocking, the floorplan and the budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Hardened
     - Routing layers
     - Supply pins
   * - partition
     - ``tgx_port``
     - once, placed 8 times (``u_port0`` to ``u_port7``), all R0
     - M1 to M5
     - M5
   * - top
     - ``weta_tgx``
     - yes
     - M1 to M7
     - M8 and M9 carry only supply

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Top port
     - Partition port
     - func period
     - shift period
     - Uncertainty setup / hold
   * - ``core``
     - ``clk_core``
     - ``clk_core`` (a regional gate output)
     - 1.25 ns
     - 10 ns
     - 40 / 10 ps
   * - ``link0`` to ``link7``
     - ``p<N>_link_clk``
     - ``clk_link`` (SDC name ``link``)
     - 4.0 ns
     - 10 ns
     - 120 / 10 ps
   * - ``apb``
     - ``clk_apb``
     - none
     - 10 ns
     - 10 ns
     - 300 / 10 ps

All clocks are asynchronous to each other in both modes. In ``func`` the
inputs ``test_mode`` and ``scan_en`` are 0. In ``shift`` every root runs at
100 MHz, both are 1 by case analysis, the regional gates are held open
through their test enable, and each chain stays in one clock domain, so no
lockup latch is needed.

Timing is signed off at SS (0.63 V, 100 C) for setup with 5% OCV, and at SS
and FF for hold. The core clock is 1.25 ns with 40 ps of setup uncertainty,
the link clocks 4.0 ns with 120 ps and apb 10 ns with 300 ps; hold
uncertainty is 10 ps everywhere.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``tgx_link_side``
     - partition
     - link-domain stream registers, FIFO link ends, link idle detect, the
       link reset and the core reset as seen in the link domain
   * - ``tgx_afifo`` (2)
     - partition
     - asynchronous FIFOs of 8 entries, Gray pointers through ``tgx_sync``;
       TX core to link (66 bits: data and markers), RX link to core (72
       bits: data, markers and beat index)
   * - ``tgx_desc_engine``
     - partition
     - fetches descriptors, expands their loops and LBA strides into
       commands, requests a tag with each command's context
   * - ``tgx_frame_builder``
     - partition
     - sends each granted command as a frame: header, then payload beats
       with counter and LFSR fields
   * - ``tgx_rx_hold``
     - partition
     - receive hold buffer, ``HOLD_DEPTH`` entries of 72 bits (64 data, 2
       frame markers, 6-bit beat index), in flops; one of the entries is
       the head register that the checker reads
   * - ``tgx_checker``
     - partition
     - looks up the context of each received frame, regenerates the
       expected beat and compares one beat per core cycle, queues mismatch
       records, frees the tag
   * - ``tgx_port_stats``
     - partition
     - per-port counters and the partition's registers behind ``reg_``
   * - ``tgx_port``
     - partition
     - the partition: the units above, the core reset delay, the drained
       condition and the boundary registers
   * - ``tgx_apb_bridge``
     - top
     - APB3 slave in the apb domain, four-phase request and acknowledge
       into the core domain with held data
   * - ``tgx_regs``
     - top
     - global and per-port registers, interrupt status, address decode to
       the partitions, the descriptor stores and the log
   * - ``tgx_tag_pool``
     - top
     - 256-bit free map, owner port per tag, per-port tag limit and count,
       one allocation and one free per cycle, tag return after a link reset
   * - ``tgx_ctx``
     - top
     - context-store arbiter: writes at allocation, lookups from the
       checkers, one SRAM access per cycle
   * - ``tgx_desc_store``
     - top
     - one port's descriptor store: fetch and APB access to its SRAM
   * - ``tgx_mlog``
     - top
     - arbitration of the eight record queues into the log store
   * - ``tgx_gate_ctrl``
     - top
     - the ten regional gate enables, link reset and link idle
       synchronizers, run and stop state, reset sequencing of the core domain
   * - ``tgx_sram_256x128``
     - both
     - wrapper of ``fakeram_256x128``
   * - ``tgx_icg``
     - top
     - wrapper of the ASAP7 ICG cell
   * - ``tgx_sync``
     - both
     - two-flop synchronizer

Partition boundary
------------------

Every partition port is driven by a flop or captured by a flop inside the
partition, with at most buffers between, so that the partition's port
budgets are simple. There are two exceptions, both on the link streams:

- ``tx_ready`` loads the transmit output register and reads the TX FIFO
  directly, because a registered ready cannot hold the beat stable and still
  send one beat per link cycle. That path has the 4 ns link period less the
  1.6 ns budget.
- ``tx_valid`` and ``rx_ready`` are their registers gated by the link side's
  synchronized reset and by the synchronized link-reset-needed flag. A
  register cleared by the reset would still offer one more transfer at the
  next edge, into logic that is already in reset. The gate adds one AND to
  the output path.

Requests and responses between a port and the top are one-cycle pulses. A
request's payload is held unchanged from its pulse until its response
arrives, so the top captures it where it is cheapest. A response's payload is
valid in its pulse cycle and 0 otherwise, with one exception: an APB read of
descriptor store N leaves its data in port N's descriptor return register,
so ``desc_data`` can be nonzero while ``desc_ack`` is 0. Each kind has at
most one request outstanding per port: the port raises the next request of a
kind only after the response to the previous one has arrived. The top takes
a request pulse only in a cycle after the port's clock has ticked, so a
pulse is never taken twice. The top keeps the port's gate open from the
cycle it captures a request until the response has been captured by the
port, so no pulse meets a stopped clock.

.. list-table:: ``tgx_port`` ports (core domain unless stated)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - gated core clock from the port's regional gate
   * - ``clk_link``
     - in
     - 1
     - link clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset request, already synchronized and pipelined at the top
   * - ``link_rst_n``
     - in
     - 1
     - raw link reset from the pin; synchronized inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain 0 core, chain 1 link
   * - ``tx_valid``, ``tx_ready``, ``tx_data[63:0]``, ``tx_sof``, ``tx_eof``
     - out, in, out, out, out
     - 
     - transmit stream, link domain
   * - ``rx_valid``, ``rx_ready``, ``rx_data[63:0]``, ``rx_sof``, ``rx_eof``
     - in, out, in, in, in
     - 
     - receive stream, link domain
   * - ``desc_req``, ``desc_index[7:0]``
     - out
     - 
     - descriptor fetch request
   * - ``desc_ack``, ``desc_data[127:0]``
     - in
     - 
     - descriptor fetch response
   * - ``tag_req``, ``tag_ctx[127:0]``
     - out
     - 
     - allocation request with the command's context
   * - ``tag_grant``, ``tag_grant_tag[7:0]``
     - in
     - 
     - allocation response
   * - ``tag_cancel``
     - in
     - 1
     - allocation request withdrawn by a stop or a flush (no tag)
   * - ``tag_free``, ``tag_free_tag[7:0]``
     - out
     - 
     - free request
   * - ``tag_free_ack``
     - in
     - 1
     - free taken by the pool (applied or refused)
   * - ``ctx_req``, ``ctx_tag[7:0]``
     - out
     - 
     - context lookup request
   * - ``ctx_ack``, ``ctx_owned``, ``ctx_data[127:0]``
     - in
     - 
     - lookup response; ``ctx_owned`` is 1 when the tag is allocated to
       this port
   * - ``log_req``, ``log_record[127:0]``
     - out
     - 
     - mismatch record handover (port number bits are 0; the top fills them)
   * - ``log_ack``
     - in
     - 1
     - record taken by the logger
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - 
     - register access, byte offset within the port window
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 
     - register response
   * - ``ctl_run``
     - in
     - 1
     - level: the port may issue commands (run set and no stop pending),
       0 in the cycle of ``ctl_start``
   * - ``ctl_start``
     - in
     - 1
     - pulse: start the program at ``first``
   * - ``ctl_quiescent``
     - out
     - 1
     - the port is drained
   * - ``ctl_done``
     - out
     - 1
     - the program has issued its last command (no ``repeat``)
   * - ``ctl_tags_held``
     - out
     - 9
     - tags the port holds, for ``STATUS``
   * - ``ctl_error``, ``ctl_mismatch``
     - out
     - 1
     - pulses: a port error, a mismatching beat (for ``INT_STATUS``)
   * - ``ctl_link_idle``
     - out
     - 1
     - link domain: link side idle
   * - ``ctl_link_reset_needed``
     - in
     - 1
     - level from the top's own flag (``STATUS`` bit 4); the link side
       synchronizes it and keeps both streams closed while it is 1
   * - ``time_now[31:0]``
     - in
     - 
     - the top's cycle counter, delayed by a fixed pipeline

The context written at allocation (``tag_ctx``, and the SRAM word of the
tag) is ``{time[31:0], 11'b0, op, nlb[11:0], seed[31:0], lba[39:0]}``, with
``lba`` in bits 39:0 and ``time`` in bits 127:96. The top writes its own
``TIME`` value at the grant into bits 127:96, so the port sends 0 there. The
top also stores the owner port in the reserved bits 87:85 of the SRAM word,
so that a lookup reads its ownership from the store instead of a third read
port on the owner table. Ports see those bits as 0, and ``ctx_data`` is 0
when ``ctx_owned`` is 0.

Drained condition
~~~~~~~~~~~~~~~~~

``ctl_quiescent`` is 1 when the port has no command pending, none being
expanded while run is set, holds no tag, has no descriptor fetch, allocation, lookup, free or
record handover outstanding, its record queue, hold buffer and both FIFOs
(as seen from the core side) are empty, and both streams are between
frames. It is registered, and falls no later than the cycle in which the
port raises any request. The top ignores ``ctl_quiescent`` and ``ctl_done``
for 8 cycles after it sends ``ctl_start``, which covers the round trip.

The link side reports idle on ``ctl_link_idle`` when both FIFOs are empty,
no frame is in flight on either stream and ``ctl_quiescent``, synchronized
into the link domain, is 1.

Context lookup path
~~~~~~~~~~~~~~~~~~~

The lookup is the path that pipelining cannot relieve. Its stages, with the
register of each at the end of its cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Where
   * - 0
     - checker's request register (``ctx_req``)
     - partition
   * - 1
     - top input register of the port
     - clock channel beside the partition
   * - 2
     - arbiter register (tag chosen, SRAM address and enable)
     - south band, beside ``u_ctx_ram``
   * - 3
     - SRAM read (``u_ctx_ram`` output)
     - south band
   * - 4
     - read data register with ownership flag, the data in two copies, and
       the return decode, one flop per port for lookups and one for grants
     - beside ``u_ctx_ram``
   * - 5
     - return register of the port
     - clock channel beside the partition
   * - 6
     - seed register in the checker (``ctx_ack``)
     - partition

That is 6 cycles without contention, for port 0 and port 7 alike, and leaves
one for a repeater stage on the longest wire should placement need it. With
all eight ports waiting, a lookup waits at most 15 arbiter cycles (alternation
with allocations, round-robin over eight ports).

The read data register feeds the return registers of all eight ports. As one
register it loaded a single bit with 83.1 fF on the first routed top, so its
117 data bits are held twice: ``read_data_west`` for ports 0 to 3 and
``read_data_east`` for ports 4 to 7. Yosys merges identical flops, so both
``always_ff`` blocks carry a ``keep`` attribute, and the synthesized netlist
must show 234 flops under the two names. The ownership flag and tag stay
single.

The return port is decoded one stage early. In the SRAM cycle, ``sram_port``,
``sram_valid`` and ``sram_alloc`` are decoded into ``lookup_return`` and
``grant_return``, one flop per port each, which load on the same edge as
the read data. Each port's 117 AND gates in front of its return register
then hang off a flop of their own instead of a port compare shared across
the row (the compare missed setup by 47.1 ps at SS on the first routed top).
The gate hold on the SRAM stage (``sram_valid`` for ``sram_port``) opens
the edge that loads a port's return register, and the same 16 flops hold the
gate open for the edge after, which clears it. The cancel's 8 flops in the
same stage hold the gate in the same way.

Allocation follows the same path: the port's ``tag_req`` with its context,
the top input register, and the arbiter. In the arbiter cycle that takes an
allocation, the pool's registered find-first-free result names the tag, the
context is written into the SRAM at that address, and the grant, owner and
map update are registered together. The grant returns through the read-data
stage and the return register, so ``tag_grant`` also arrives 6 cycles after
``tag_req``.

A stop or a link-reset flush withdraws an allocation that is still waiting
for the pool, whether it waits on the port's limit, a limit of 0 or an empty
pool. From the cycle in which the top sets the port's stop pending, the
arbiter grants the port no allocation (its lookups and frees go on), and a
request that is waiting or still arriving is answered on the port's
``tag_cancel`` instead. The grant and the cancel are decided in the same
arbiter cycle and both clear the waiting request, so exactly one of
``tag_grant`` and ``tag_cancel`` answers each ``tag_req``. The cancel has a
flop per port in the read-data stage and its own return register, so it
needs no store cycle and a busy store cannot delay a stop. A request that
was granted before the stop keeps its grant, and its command is sent. The
port clears its pending request on either answer and issues nothing for a
cancel, so the stop completes once the commands already issued have been
answered.

Tag pool
~~~~~~~~

The free map is 256 flops. Find-first-free runs as a two-level search:
sixteen groups of sixteen bits give a group-nonempty vector and, for each
group, the index of its first free bit; the first nonempty group then
selects its index. The search result is registered every cycle from the
map as updated, so an allocation uses the registered tag and the update
(allocate one bit, free one bit, return one bit) closes in one core cycle. A
free is applied only if the tag is allocated and owned by the freeing port;
otherwise it is refused, counted in that port's ``FREE_ERRORS`` and the
port's error interrupt is set. Frees are taken round-robin, one per cycle.
The owner table is 256 entries of 3 bits, and each port's count of held tags
is kept beside its limit.

Descriptor fetch
~~~~~~~~~~~~~~~~

``desc_req`` is captured at the top in a register beside the partition, in
front of descriptor store N. The store's SRAM is on the descriptor gate.
When an APB access and a fetch meet, the fetch goes first. The data returns
straight from the SRAM into the port's return register, so a fetch without
contention takes 4 cycles. Register reads of the store share that return
register, which is on port N's gate, so an APB access to store N also holds
port N's gate open for the edge that loads the word and the edge after.

The store takes the word select with the register request. In the cycle
after the return register is loaded, it registers the selected 32-bit word
(``apb_rdata``) on the ungated clock beside itself, and ``apb_ack`` follows
one cycle later. The return register cannot change before the end of that
cycle, because its next edge is the one that ends it, so the gate hold needs
no extra term. ``apb_rdata`` holds the word only in the cycle of ``apb_ack``
and is 0 otherwise, so that ``tgx_regs`` can OR the eight stores' words.

Mismatch records
~~~~~~~~~~~~~~~~

The checker pushes records into a 4-entry queue. The queue's head goes to
the top by ``log_req``, and ``log_ack`` returns when ``tgx_mlog`` has written
it into the log store (or counted it lost to a full log). ``tgx_mlog`` takes
requests round-robin, alternating with APB reads of the log.

``tgx_mlog`` keeps a copy of each port's queue head beside the port. The
eight copies span the row, so the record for the SRAM is not picked by a mux
on the granted port number, whose select would have to reach every copy and
return to the log store within the write cycle. A one-hot select register
(``write_select``, eight flops that the netlist names ``u_mlog.ack_port``),
loaded with the grant and so set only in the write cycle,
gates each copy, and the eight gated copies are ORed into the SRAM's write
data. The same register is the port's acknowledge. The request term of the
gate hold opens the edge that loads the acknowledge flop, and the
``write_select`` term opens the next edge, which clears it and on which the
partition takes ``log_ack``.

Register access
~~~~~~~~~~~~~~~

``tgx_regs`` decodes each APB access that the bridge hands over. Port
registers below offset 0x40 are held at the top. Offsets 0x40 and up are
sent on ``reg_`` to the partition, which answers with ``reg_ack`` after a
fixed latency; ``tgx_regs`` opens the port's gate for the access. The
partition answers 0 on a read of an unlisted offset, and ``tgx_regs`` ends
such an access with PSLVERR without sending it.

The bridge and ``tgx_regs`` stand at the west end, about 600 um from the
eastern port groups, and a path out to a unit beside a port group and back
does not fit in one core cycle (the first routed top missed setup by
614.7 ps on such a path, through the descriptor store's word select). Every
unit therefore answers from a register of its own that is 0 outside the
cycle of its acknowledge: ``apb_rdata`` in each descriptor store,
``g_port[].rdata`` beside each partition and ``read_data`` in ``tgx_mlog``.
``tgx_regs`` ORs the eight stores' words, the eight partitions' answers and
both sets of acknowledges, with no select by port. Only the addressed unit
can answer, so the OR carries its word.

An OR of all eight answers would span the row, since each store stands
under its partition and each ``g_port[].rdata`` beside it, and would not
fit the cycle that loads ``bus_rdata`` either. ``tgx_regs`` therefore
ORs the answers of each half of the row into a register of their own, and
the access sequence and the response take the OR of the two halves. A half
register is 0 outside the cycle after an acknowledge of its half, as its
sources are, so this last OR needs no select either.

.. list-table::
   :header-rows: 1

   * - Half register
     - Sources
     - Flops
   * - ``desc_ack_west``, ``desc_data_west``
     - ``apb_ack`` and ``apb_rdata`` of stores 0 to 3
     - 33
   * - ``desc_ack_east``, ``desc_data_east``
     - ``apb_ack`` and ``apb_rdata`` of stores 4 to 7
     - 33
   * - ``port_ack_west``, ``port_data_west``
     - ``g_port[].answer`` and ``g_port[].rdata`` of ports 0 to 3
     - 33
   * - ``port_ack_east``, ``port_data_east``
     - ``g_port[].answer`` and ``g_port[].rdata`` of ports 4 to 7
     - 33

The half registers add one core cycle to every descriptor store access and
every access sent to a partition. The port's gate hold stays raised until
``tgx_regs`` leaves ``WAIT_PORT``, three cycles past the last edge that the
partition needs (two before the half registers). The extra edges cost only
clock power.

The request reaches the units only on one-way legs, ending at a register or
an SRAM pin. A leg from one register across the whole row does not fit
either, because the write data alone fans out to every port group and every
store (on the same routed top 179 endpoints on such legs missed, by up to
289.4 ps). ``tgx_regs`` therefore holds the address bits 11:2, the write
flag, the write data and the decoded port twice, loaded with ``bus_req`` on
the edge that enters ``EXECUTE``:

- the west copy (``addr_west``, ``write_west``, ``wdata_west``,
  ``port_west``) serves ports and stores 0 to 3, start and stop, the tag
  limit, the interrupt registers, the staging register and every read of a
  register held at the top;
- the east copy (``addr_east``, ``write_east``, ``wdata_east``,
  ``port_east``) serves ports and stores 4 to 7 and the mismatch log.

The per-port request, address and data registers and each store's request
decode the port from their own half's copy, and the gate hold sent to the
gate control is decoded from the west copy. ``tgx_regs`` drives the stores' index, word, write flag and write
data in two sets, ``[0]`` for stores 0 to 3 and ``[1]`` for stores 4 to 7.
The 96-bit staging register stays single. Yosys merges identical flops, so
both ``always_ff`` blocks carry a ``keep`` attribute, and the synthesized
netlist must show 92 flops in the two copies (``port_west`` appears there as
``limit_port``). The copies load on the same edge as the access kind, so
they add no cycle. The four half registers carry ``keep`` as well, and the
synthesized netlist must show all 132 of their flops.

.. list-table:: Register accesses without contention, core cycles from ``bus_req`` to ``bus_ack``
   :header-rows: 1

   * - Target
     - Answer register
     - Read
     - Write
   * - registers held at the top, staging (descriptor words 0 to 2),
       refused accesses
     - ``bus_rdata`` in ``tgx_regs``
     - 2
     - 2
   * - ``TAG_LIMIT``
     - ``bus_rdata``, on a write after ``limit_done`` in ``tgx_tag_pool``
     - 2
     - 3
   * - partition registers
     - ``reg_rdata`` in the partition, then ``g_port[].rdata`` and a half
       register in ``tgx_regs``
     - 7
     - 7
   * - descriptor store
     - ``apb_rdata`` in ``tgx_desc_store``, then a half register in
       ``tgx_regs``
     - 7
     - 7
   * - mismatch log
     - ``read_data`` in ``tgx_mlog``
     - 6
     - 2 (PSLVERR)

Payload and checking
--------------------

The frame builder and the checker compute the same sector pattern (interface
document, Payload pattern). Each keeps the 32-bit LFSR state and steps it
once per beat, and reloads it from the seed and the sector's LBA at each
sector start. The checker compares one 64-bit beat per core cycle from the
hold buffer once the frame's context has arrived, so the hold buffer must
cover the lookup and the FIFO crossing while beats keep arriving.

The hold buffer is sized from that wait. A read frame's header enters the
core side about 3 core cycles after it leaves the RX FIFO's link end; the
lookup takes 6 more, and the checker starts on the next cycle. With all
eight ports waiting, a lookup waits up to 15 arbiter cycles more. The wait
is then 25 core cycles (7.8 link cycles), in which at most 8 beats arrive,
which a depth of 12 also holds. Beats that find the hold buffer full wait in
the RX FIFO, so its 8 entries add to the capacity, and ``rx_ready`` falls
only when both are full. ``HOLD_DEPTH`` is 16, the planned depth. A harness
of one partition at depth 12 kept ``rx_ready`` high with every lookup
answered at the worst contention, also with a write completion ahead of
every read (run record, Hold buffer sizing at first synthesis).

Shortest full-rate frame
~~~~~~~~~~~~~~~~~~~~~~~~

The context store takes one access per core cycle and each command takes two.
If every command's data frame is L beats long, eight ports at one beat per
link cycle issue 8 / L commands per link cycle, that is 16 / L store accesses
per 3.2 core cycles. That fits one access per cycle when L is at least 5
beats. A mixed workload of writes and reads of n sectors sends, per pair of
commands, 64n + 2 beats in each direction, which is above that bound for
every n of 1 or more. The tag limit adds a second bound: a port with limit T
sustains full rate only while the drive's response time is below T frame
times (32 x 65 link cycles, 8.3 us, for one-sector commands at the reset
limit).

Resets
------

Each domain has its own reset. Every reset enters each domain that uses it
through a ``tgx_sync`` two-flop synchronizer on both edges, because every
receiving domain keeps running through another domain's reset and an
asynchronous assertion there would reach ordinary flops inside their setup
window. All other flops use the synchronized reset synchronously, since no
ASAP7 scan flop has an asynchronous reset. ``test_mode`` forces every
synchronized reset inactive.

Core reset. ``tgx_gate_ctrl`` synchronizes ``rst_core_n`` and sends the
result to every partition as ``core_rst_n`` through two pipeline registers.
In each partition the link side synchronizes ``core_rst_n`` into the link
domain and resets its FIFO end and stream registers with it, which lowers
``rx_ready`` and ``tx_valid`` within 4 link cycles (12.8 core cycles) of
the request. The partition's core logic is reset 16 core cycles after it
sees ``core_rst_n`` low, and the top's core logic 16 cycles after the
synchronizer, so no core flop behind a port is reset while the port can still
take a beat. All ten gates are held open while the core reset or its delayed
copy is asserted, and for 16 cycles after the release, so every partition
leaves reset on a running clock. The release follows the same path without the delay, and
each FIFO end leaves reset only when both its domain's reset and the other
domain's, as seen in its own domain, have been released.

Link reset. The partition's link side synchronizes ``link_rst_n``; the core
side synchronizes it as well, and ``tgx_gate_ctrl`` keeps its own copy in
the ungated core domain. The sequence at the top is:

- reset seen: the port's gate opens, link reset needed clears and ``ctl_run``
  falls;
- reset released, the port drained and nothing of the port held in a top
  unit (an APB access to the port's descriptor store counts as held): the
  tag return starts and allocation for the port is blocked;
- the return scans the owner table, one tag a cycle, freeing every tag the
  port owns;
- run and stop pending clear.

A new link reset during the sequence restarts it. A start is ignored during
the sequence. While the port flushes, an allocation it is still waiting for
is withdrawn and answered on ``tag_cancel`` (Context lookup path), so a port
at its tag limit cannot deadlock its own flush. A grant that reaches the
port during the flush is dropped, and its tag comes back with the return.

APB reset. The bridge's apb side starts with its request low and waits for
the core side's busy level, synchronized into apb, to fall before it raises
a request. The core side completes an access whose request falls early and
drops its result. The apb side also synchronizes the core reset request;
while it sees it, it ends every access with PSLVERR without raising a
request, and it holds its read data register unreset so that an acknowledge
that completes before the core reset always carries the data read.

Regional clock gates and the trunk
----------------------------------

Ten ICGs of one size stand at the top, each behind ``tgx_icg``: one per
partition (``u_gate_port0`` to ``u_gate_port7``), one for the eight
descriptor stores (``u_gate_desc``) and one for the log store
(``u_gate_log``). Each port's gate also clocks the top's return registers
of that port, which stand beside the partition in the clock channel: the
context, grant and cancel return of ``tgx_ctx`` (129 flops, since 11 of the
128 data bits are reserved and always 0), the descriptor return
register of ``tgx_desc_store`` (129), ``tag_free_ack`` and ``log_ack``. The
rest of the tag-context store, the tag pool, the registers, the request
capture registers and the gate control stay on the ungated trunk. On the
routed layouts each partition holds 3,998 core flops and the top 7,598, of
which 2,080 are on the port gates, so 86.06% of the core flops are gated
(``make check-gating``). The registered register paths (read data beside
each descriptor store, a second context read data register, the request
copies, the per-port return decode, the half answer registers and the
log's one-hot write select) add 633 flops to the trunk.

A port's gate is open in every cycle in which any of these holds:

- run is 1 and the port is not drained (``ctl_quiescent`` as seen at the
  top);
- the port's link side does not report idle (``ctl_link_idle``
  synchronized into the top), with run set or clear, so that beats which
  reach a stopped or never-started port are taken and checked, and an
  ownership error among them is counted at once;
- the core reset or its delayed copy is asserted, or the port's link reset
  as seen at the top is asserted, or its flush or tag return is in progress;
- a start was sent in the last 8 cycles;
- a register access to the port or to its descriptor store, or any request
  from or response for the port, is held in a top unit;
- ``scan_en`` is 1 (the gate's test enable).

A return register loads on the second edge after its hold term rises, one
cycle in the enable register and one in the gate's latch. Each unit
therefore raises the hold in the stage before its return register and keeps
it in the cycle of the response, so the edges that load and clear a response
both reach the register.

The descriptor gate is open while any port's fetch or an APB access to a
store is pending. Its fetch term is taken from the eight ``desc_req`` pins
themselves, not from the capture registers, because the SRAM reads on the
second edge after the request and the enable needs one cycle to reach the
gate. That path to the enable register is timed like every other gate
enable. The log gate is open while a record write or an APB read of the log
is pending. Each enable register sits in ``tgx_gate_ctrl`` near the
die centre. Its path to a gate has one cycle less the difference between
leaf and gate latency (about 0.78 ns at SS), and it is timed in every mode
and corner with no exception.

The trunk starts at the ``clk_core`` pin on the keep-out's north side at the
die centre, rises through the clock channel into the centre channel between
ports 3 and 4, and spans the full width as a balanced tree on M6 and M7
with a rule of three times the minimum width and twice the spacing on those
two layers. Its buffers stand in the channels between partitions, 10.8 um
above the partitions' south edge, so that its east-to-west wires run on M6
over the partitions, where the top routes nothing else. Each quarter buffer
drops to its gates in the clock channel below.

.. list-table:: Core clock budget at SS
   :header-rows: 1

   * - Stretch
     - Budget
   * - ``clk_core`` pin to each of the ten gate clock pins
     - 230 ps, spread at most 20 ps
   * - through the gate, which drives one identical buffer beside it
     - about 30 ps; gate outputs spread at most 30 ps
   * - gate output to every flop and SRAM clock pin of its region, the
       port's return registers at the top included, which are balanced to
       the partition's own insertion
     - at most 250 ps
   * - ``clk_core`` pin to every ungated top sink
     - padded to the regions' mean
   * - total insertion
     - about 510 ps planned, 600 ps limit
   * - skew over every core flop and SRAM clock pin
     - at most 100 ps

The trunk is built by hand ahead of placement and fixed there, so that the
placer leaves room for it:

- a buffer beside the ``clk_core`` pin drives one buffer in the centre
  channel, which feeds two half buffers and four quarter buffers across the
  width, each in a channel (``BUFx12f`` throughout). No stretch is longer than
  90 um from one driver, so each centre-to-half stretch of about 170 um has
  a repeater at its middle, and each gate's clock pin is five buffers from
  the pin. On the first routed top a 170 um stretch from one driver took
  about 150 ps at SS;
- each quarter buffer drives the gates of the two partitions beside it, each
  gate standing under its partition's clock pin with its ``BUFx4`` beside it;
  the descriptor gate stands beside port 3's gate and the log gate beside
  port 4's, on the same two quarter buffers;
- the descriptor stores have a tree of their own from their gate's buffer,
  along the row above the SRAMs (a centre buffer, two halves behind a
  repeater each, four quarters, and a leaf buffer above each store's clock
  pin), fed by a ``BUFx12f`` beside the gate's buffer, because the tree
  builder chained buffers across the width and left the outer stores with
  550 ps of slew. A quarter that drove two store pins itself was routed
  128 um for 49 um of span and gave its far pin 145 ps of slew at TT;
- the log store's clock pin also has a leaf buffer above it, so that the
  gate's pads drive the 55 um from the gate to it without the SRAM's load;
- the ungated top takes its own branch from the pin's buffer, rooted just
  above the keep-out, and the tree builder grows its tree and the trees of
  the ports' return registers, but never touches the trunk;
- each port's 260 return registers are placed in rows under their
  partition and fixed, so that the port gate's tree stays local;
- the context store's clock pin is taken off the ungated net before the tree
  is built and hung on the nearest leaf buffer of the ungated tree;
- the apb tree's first buffer stands with the bridge, about 190 um of wire
  from the ``clk_apb`` pin, so a ``BUFx12f`` beside the pin drives that wire
  with repeaters at most 90 um apart. One buffer over the whole wire gave
  113 ps of slew at TT.

After the trees are built, every branch is padded to the slowest one with a
chain of identical ``BUFx4`` buffers at its root, one at a time until the
next would overshoot. A partition's branch counts its pin's arrival plus the
partition's own mean insertion, which its timing view records at each
corner. The router takes every clock net without register clock pins (the
trunk, the gates' branches and the upper tree levels) on M6 and M7, and the
trunk and the descriptor stores' tree carry the trunk rule. The deck refuses
an M6 or M7 wire of an even multiple of the minimum width wherever it ends
or bends (M6.W.3, M7.W.3), so the rule is an odd multiple. Extraction gives
these wires the resistance of a minimum-width wire, so the routed delays
that sign-off reads for the trunk do not improve with the width.

The clock step pads on placement's estimates, which differ from the
routed arrivals by 40 to 75 ps and not evenly by branch. The block is
therefore routed once for a clock ECO, which extracts that first route and
reads every sink's arrival at SS. The branch whose
latest sink would be last with no pads at all sets the target, since no
pad can make it earlier. Every other branch gets pads added or taken off
at its loads' end, so that its latest sink lands as close before the
target as a whole pad allows, and then every leaf buffer whose sinks still
land a pad's delay or more early gets pads of its own in front of it. The
pads go into the global-routed database, legalized with every other cell
fixed, and the whole block is routed a second time.

Link clocks go from their north pins straight into their partition, with at
most 350 ps of insertion and 80 ps of skew inside it.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate (set from the first synthesis)
   * - partition
     - about 72 x 90 um, for 58% utilization after scan, tree and repair
   * - die
     - about 660 x 220 um (3:1)
   * - partition row
     - abutting the north edge, port 0 at the west; vertical channels of
       10 um (12 um at most)
   * - drive port buffers
     - at the north ends of the channels beside each partition and in the
       die margins west of port 0 and east of port 7
   * - clock channel
     - about 12 um under the partition row: gates, the top's repeaters and
       the boundary registers beside each partition
   * - channels between partitions
     - the trunk's buffers, 10.8 um above the partitions' south edge, and
       the drive port buffers at their north ends
   * - south band
     - the rest, split at the centre by the PLL keep-out (45 x 35 um on the
       south edge, no cells and no routing on M1 to M7)

The first synthesis set the sizes, and the outline was fixed from it at RTL
freeze: the partition is 74.304 x 99.36 um (a multiple of the 0.432 um site
and M5 pitch across and of the 2.16 um row pair and M4 pitch up). Eight of
them with 10.368 um channels and 5.184 um margins make the die 677.376 x
220.32 um (3.07:1).

With ``HOLD_DEPTH = 16`` the partition maps to 21,623 logic cells and
3,108 um2, 3,456 um2 once its flops are scan flops. At 58% that needs
5,958 um2 of core, and 8% more for the tree and repair gives 6,434 um2, a
partition of about 74.304 x 90.72 um. The outline stays as frozen, so the
partition's core of 7,117 um2 holds its scan netlist at 48.6%, and the
routed utilization (README) lies below the 58% target rather than at it.
The top maps to about 29,000 logic cells, against the 16,000 first planned, most of the difference being the boundary registers of
85 to 128 bits beside each partition; the plan takes the measured figure.
The SRAMs stand on the south edge rather than mid-band, because mid-band they
left only the clock channel for the buses into the centre.

The SRAMs are 16.72 x 84 um with all pins on their west edge (M4).
Descriptor store N (``u_desc_ram<N>``) stands in the south band under
partition N, pins towards the logic that feeds it. The tag-context store
(``u_ctx_ram``) stands under the west end of partition 3 with its pins east,
and the log store (``u_log_ram``) under the east end of partition 4 with its
pins west. The tag pool and the context arbiter sit between them, in a
column about 125 um wide that is free of macros down to the keep-out.
Descriptor stores 3 and 4 stand just outside that column, each facing the
back of the context or log store across a 10.8 um pin escape, so store 3
turns its pins east. Their centres lie within one partition pitch of their
partitions' centres rather than under them.

The first global route of the top had the two stores beside the keep-out,
which left a 66 um column. Its overflow (496) sat over the two stores,
because an SRAM blocks M1 to M4 and only M6 runs east to west above it,
while the centre's buses spread past them on both sides. The APB bridge and registers stand at the west end
beside their pins. Macros sit on the placement grid with halos that leave
each SRAM's pin edge room for about five hold buffers per input.

RTL freeze and die outline
--------------------------

The RTL was frozen at commit ``9a3bc99``. The first pass at both levels
through scan chains, clock trees and routing needed no RTL change, and line
and branch coverage run in CI from there on. A later RTL change needs a
reason from a report, a review or a failing test. The top's first whole
sign-off run gave two such reasons: the setup miss on the register read path
(Register access) and the load on the context store's read data (Context
lookup path). Bench cases later gave the third: a stop that left a
waiting tag request to be granted, and frames at a stopped port that went
unchecked (Context lookup path, Regional clock gates and the trunk), and with it the
hold buffer was set to its planned depth.

The partition's outline is 74.304 x 99.36 um (7,382.8 um2), and the plan's
floorplan around eight of them gives the die outline that is fixed as
the die-area target:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - partition
     - 74.304
     - 99.36
     - 7,382.8
   * - die
     - 677.376
     - 220.32
     - 149,239.5

Power and Vt
------------

The top's grid runs M1 rails up to M9. M8 and M9 form the mesh fed from the
chip's bumps, modelled as supply points on M9 under 16 um bump pads in a
50 um checkerboard of VDD and VSS, with no bump over the keep-out. M6 straps
over the partitions join their M5 supply pins. The 2% static drop limit is
shared out as 1.5% at the top and 0.5% inside the partition; each SRAM
counts 1.5 mW. Cells are LVT, with SLVT only where a path needs it and at
most 35% of cells at each level and overall.

As built
--------

The top as routed in the release build, with the eight partitions in the
north row, the ten SRAMs on the south edge and the keep-out at the centre
of the south edge:

.. image:: ../runs/weta_tgx_routed.png
   :alt: Routed top level

The outline, the partition's size and the channels are as planned, and the
partition's utilization ends 1.4 points over its target. The trunk and its
budgets are not as planned. Each stretch routes slower than its estimate, so
every clock figure below misses the plan.

.. list-table:: Plan and routed layout, SS unless named
   :header-rows: 1

   * - Item
     - Plan
     - As built
   * - die
     - 677.376 x 220.32 um
     - 677.376 x 220.32 um (149,239.5 um2)
   * - partition
     - 74.304 x 99.36 um at 58% utilization
     - 58.0% placed, 59.4% routed, the rest hold buffers for a 12 ps margin
   * - channels between partitions
     - 10.368 um, at most 12 um
     - 10.368 um
   * - top cells
     - about 28,000 logic cells
     - 28,883 logic cells, 47,046 placed, 6,365 um2 of cell area
   * - pin to each gate clock pin
     - 230 ps, spread at most 20 ps
     - 363 to 419 ps late arrival, spread of the mid arrivals 51.5 ps
   * - gate outputs
     - spread at most 30 ps
     - spread 56.7 ps (50.7 ps at FF)
   * - gate output to the sinks of a partition
     - at most 250 ps
     - 253 to 278 ps (mean of each partition's sinks less its gate output)
   * - total insertion
     - about 510 ps, limit 600 ps
     - 759.6 ps at the descriptor stores' clock pins (554.0 ps at FF)
   * - skew over every core sink
     - at most 100 ps
     - 233.3 ps (245.8 ps at FF); the ungated top alone spans 207.7 ps
   * - static drop, VDD
     - 1.5% at the top, 0.5% in the partition
     - 1.42% and 0.03%, summed 1.45%

The three main differences:

- The gates' clock pins, which the clock stage estimated at 219 to 222 ps,
  land at 363 to 419 ps routed. On the latest branch the stretch from the
  centre buffer, which drives both halves (73 fF), to the half's repeater
  alone takes 167 ps. The quarter west of the centre column (ports 2 and 3
  and the descriptor gate) lands about 50 ps after the outer ones.
  Extraction gives the triple-width wires minimum-width resistance, so the
  wider rule does not help in sign-off.
- The descriptor stores' own tree (drive, root, two halves with repeaters,
  four quarters) spans the whole width and lands 40 to 50 ps after the
  partitions, and it sets the insertion.
- The ungated top's tree, grown by the tree builder from a root above the
  keep-out, spreads over 208 ps, twice the skew limit.

The release trunk stood in the clock channel, and its routed nets detoured
through the buses there, the centre net as far as the die's south edge.
Since the release the trunk stands in the channels between partitions, as
described above (run H). Routed, its gate clock pins land at 251.9 to 275.4
ps at SS, the gate outputs spread 24.5 ps, and every gated group lands
within 600 ps. The ungated top's tree is unchanged and is now the latest
group (up to 713.3 ps), so it sets the insertion and the skew.

The ungated top's sinks are now split into the eight columns of the
floorplan (a partition's width and half a channel each side), and each
column has a driver and a tree of its own. The driver hangs on the trunk's
quarter buffer above it through a head buffer in the same channel, so the
ungated sinks start from the same balanced trunk as the gates, and the
padding step balances each column as a branch of its own (run J). Routed,
the ungated top spans 504.0 to 604.7 ps at SS, with the column around the
tag pool and the context store the latest, and the core skew is 137.7 ps.
The descriptor stores 2 and 3 (up to 637.9 ps) now set the insertion.

With the routed clock ECO (run R) every other branch and leaf is padded up
to the descriptor stores, so the core skew is 49.5 ps at SS, 65.3 ps at TT
and 77.5 ps at FF, within the limit at every corner. The insertion stays
at 638.6 ps at SS, and the gate outputs still spread 34.7 ps at SS.
