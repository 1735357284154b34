Weta-TGX interface
==================

Weta-TGX drives eight storage links at once. For each drive it fetches
command descriptors that software has written into a descriptor store,
expands them into write and read commands, sends each command as a frame on
the port's transmit stream and checks the frames that the drive returns on
the receive stream against a pattern that is regenerated from the command's
seed and LBA. This document gives everything that is seen at the block's
ports and registers. Internal structure is in the design plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Relation
   * - core
     - ``clk_core``
     - 800 MHz (100 MHz in scan shift)
     - main clock, free running whenever the block is powered
   * - link N (0 to 7)
     - ``p<N>_link_clk``
     - 250 MHz (100 MHz in scan shift)
     - asynchronous to core and to each other
   * - apb
     - ``clk_apb``
     - 100 MHz
     - asynchronous

Every reset is active low, may assert and release at any time, and is
synchronized inside the block in each domain that uses it. A clock must run
while its own reset is asserted, and every link clock must also run while
the core reset is asserted, since the link sides take part in it. Each reset acts on its own domain, and the
other domains stay consistent as described under `Resets`_.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Core cycles
     - Link cycles
     - APB cycles
     - What it must clear
   * - ``rst_core_n``
     - 128 (160 ns)
     - 40
     - 16
     - the core synchronizers and the 16-cycle delayed logic reset, the stop
       of all eight link sides (4 link cycles) and the apb side seeing the
       reset and withdrawing a request (6 apb cycles)
   * - ``p<N>_link_rst_n``
     - 51 (64 ns)
     - 16
     - 
     - the link-side synchronizer (2 link cycles), the top seeing the reset
       and opening the port's gate (6 core cycles), the partition's
       core-side synchronizer (3 core cycles) and the FIFO flush
   * - ``rst_apb_n``
     - 32 (40 ns)
     - 
     - 4
     - the apb synchronizer and request withdrawal, and the core side
       finishing an access in progress

Each row is one duration, given in cycles of every clock that the reset
must clear at the nominal periods above.

Ports
-----

Drive port N (``p<N>_*``, N = 0 to 7) runs on ``p<N>_link_clk``. Input
and output delays are 1.6 ns against that clock. The register port and
``irq`` run on ``clk_apb`` with 5.0 ns of input and output delay.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``p<N>_link_clk``
     - in
     - 1
     - link clock of drive port N
   * - ``p<N>_link_rst_n``
     - in
     - 1
     - link reset of drive port N
   * - ``p<N>_tx_valid``
     - out
     - 1
     - transmit beat valid
   * - ``p<N>_tx_ready``
     - in
     - 1
     - link controller takes the transmit beat
   * - ``p<N>_tx_data``
     - out
     - 64
     - transmit beat
   * - ``p<N>_tx_sof``
     - out
     - 1
     - first beat of a frame
   * - ``p<N>_tx_eof``
     - out
     - 1
     - last beat of a frame
   * - ``p<N>_rx_valid``
     - in
     - 1
     - receive beat valid
   * - ``p<N>_rx_ready``
     - out
     - 1
     - block takes the receive beat
   * - ``p<N>_rx_data``
     - in
     - 64
     - receive beat
   * - ``p<N>_rx_sof``
     - in
     - 1
     - first beat of a frame
   * - ``p<N>_rx_eof``
     - in
     - 1
     - last beat of a frame
   * - ``clk_apb``
     - in
     - 1
     - APB clock
   * - ``rst_apb_n``
     - in
     - 1
     - APB reset (PRESETn)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 17
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready`` in the access phase
   * - ``apb_pready``
     - out
     - 1
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - access failed, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - interrupt, level, active high, on ``clk_apb``
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes; holds every synchronized reset inactive
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; opens every regional clock gate
   * - ``scan_in``
     - in
     - 18
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` are 0. Chain 2N is the core
chain of port N, chain 2N+1 its link chain, chain 16 the top's core chain and
chain 17 the top's apb chain. Every chain stays in one clock domain.

Streams
-------

Both streams of a drive port use a valid/ready handshake: a beat transfers
on a rising edge of the link clock where valid and ready are both 1. Once
the block raises ``tx_valid`` it keeps the beat and its markers unchanged
until the transfer. The block may lower ``rx_ready`` at any time and never
depends on ``rx_valid`` to raise it. The link controller may change or
withdraw a receive beat until it transfers. A frame is one or more beats,
from the beat with ``sof`` to the beat with ``eof``; a one-beat frame has
both.

The block leaves no gap inside a transmit frame once its first beat is
valid, and sends the next frame's header in the cycle after the last beat of
the previous one whenever that command is ready. ``rx_ready`` stays 1 as long
as the receive path keeps up, which it does at one beat per link cycle for
frames at or above the shortest full-rate frame given below.

Frame format
------------

Every frame begins with a header beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``lba``
     - first logical block (sector of 512 bytes)
   * - 47:40
     - ``tag``
     - command tag, 0 to 255
   * - 59:48
     - ``nlb``
     - number of sectors minus one (0-based, 1 to 4096 sectors)
   * - 60
     - ``op``
     - 0 write, 1 read
   * - 63:61
     - reserved
     - 0 on transmit, ignored on receive

On transmit a write command is its header followed by 64 payload beats for
each sector, the last with ``eof``. A read command is a one-beat frame.

On receive the drive answers each write with a one-beat completion frame and
each read with a data frame of the header and 64 beats for each sector. The
block takes only the ``tag`` field of a received header; the other fields
come from the command's context. The drive may answer commands in any order.

A received frame that is longer or shorter than its command demands is a
length error. A header whose tag is not held by the port, or whose tag the
port has already answered and not yet freed, is an ownership error. Both
count as port errors, raise the port's error interrupt, and their beats are
consumed. An ownership error's beats are never compared. The tag of a
length error is freed; the tag named by an ownership error is not, and a
command whose response never arrives keeps its tag until the port's link
reset.

Payload beats are compared only while the frame markers are where the
command expects them. The first beat with a misplaced marker ends the
comparison of that frame and is not compared, and beats before it keep their
mismatch counts. A ``sof`` inside a frame ends that frame as a short length
error and starts a new frame. Beats outside any frame are dropped and count
only in ``RX_BEATS``.

Payload pattern
---------------

The payload of each sector depends only on the seed S of its command, the
sector's own LBA L (40 bits) and the beat number b within the sector (0 to
63), so a region written in one command shape can be read back in another,
or one sector at a time.

The 32-bit state ``x`` starts each sector at::

    x0 = S ^ L[31:0] ^ {24'h000000, L[39:32]}, replaced by 32'h00000001 if that is zero

and steps once per beat as a Galois LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1::

    x(k+1) = {1'b0, x(k)[31:1]} ^ (x(k)[0] ? 32'h80200003 : 32'h0)

Beat b of the sector carries::

    {2'b00, b[5:0], L[23:0], x(b)}

so bits 63:32 are counter fields and bits 31:0 the LFSR field. Bit 0 of
the beat is the LFSR's output bit.

Command descriptors
-------------------

A descriptor is 128 bits. Descriptor store N holds 256 of them for port N.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``lba``
     - LBA of the first command
   * - 51:40
     - ``nlb``
     - sectors per command minus one
   * - 52
     - ``op``
     - 0 write, 1 read
   * - 53
     - ``wait``
     - issue the first command only after every earlier command of the
       port has completed
   * - 63:54
     - reserved
     - write 0
   * - 95:64
     - ``seed``
     - seed of every command of the descriptor
   * - 111:96
     - ``count``
     - commands minus one (1 to 65536 commands)
   * - 127:112
     - ``stride``
     - LBA step between commands, in sectors (0 repeats the same LBA)

Command i (0 to ``count``) of a descriptor has LBA ``lba + i * stride``
(modulo 2^40), and the descriptor's ``nlb``, ``op`` and ``seed``.

A port runs a program of descriptors ``first`` to ``last`` of its store
(``PROG``), in order, each expanded in full before the next is fetched. With
``repeat`` set the program starts again at ``first`` after ``last``, until
software stops the port. If ``last`` is below ``first`` the program runs
``first`` to 255 and then 0 to ``last``.

Commands are issued in program order, and a command counts as issued when
its tag is granted. Up to two granted commands wait for the transmit stream,
and the next descriptor is fetched once the last command of the current one
has been granted. ``PROG`` is read as the program runs: ``first`` at the
start and at each wrap, ``last`` and ``repeat`` at the end of each
descriptor. Without ``wait`` a command is issued as soon as a tag can be
had, so a read can reach the drive while an earlier
write to the same LBA is outstanding, and a drive that reorders may answer
it with the old data. Set ``wait`` on the first descriptor that reads back
what earlier descriptors wrote.

Tags
----

The block holds 256 tags in one pool shared by the eight ports. A command
takes a tag when it is issued and frees it when its response has been
checked. Each port holds at most ``TAG_LIMIT`` tags at a time (32 after
reset). The sum of the eight limits is at most 256, and a ``TAG_LIMIT``
write that would exceed it is not applied and ends with PSLVERR. A port
that has reached its limit waits, and the other ports go on.

The pool grants at most one tag and applies at most one free per core
cycle. Which free tag a port receives is not specified. When several ports
ask in one cycle they are served round-robin. A tag that is freed in a cycle
can be granted again from the next cycle on.

Register map
------------

Addresses are byte addresses of 32-bit registers. An access to an address
that is not listed, a write to a read-only register, and any access while
the block's core side is in reset end with PSLVERR and have no effect. A read
of a write-only register returns 0 without an error.
Reserved bits read 0. Every access takes wait states; software sees only
the APB3 protocol.

.. list-table:: Address regions
   :header-rows: 1

   * - Range
     - Contents
   * - 0x00000 to 0x000FF
     - global registers
   * - 0x01000 + 0x100 * N
     - registers of port N
   * - 0x08000 + 0x1000 * N
     - descriptor store N: descriptor d, word w at + 16 * d + 4 * w
   * - 0x10000 to 0x10FFF
     - mismatch log: record r, word w at 0x10000 + 16 * r + 4 * w, read only;
       records at or above the count in ``LOG_STATUS`` read 0

Word w of a 128-bit entry holds bits 32w+31 to 32w.

.. list-table:: Global registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54475801
     - block identifier
   * - 0x004
     - ``INT_STATUS``
     - RW1C
     - 0
     - [7:0] program done of port N; [15:8] port error of port N;
       [23:16] mismatch of port N; [24] mismatch log full
   * - 0x008
     - ``INT_ENABLE``
     - RW
     - 0
     - same layout; ``irq`` is 1 while any enabled status bit is 1
   * - 0x00C
     - ``LOG_STATUS``
     - RO
     - 0
     - [8:0] records in the log (0 to 256); [31:16] records lost to a full
       log (saturating)
   * - 0x010
     - ``LOG_CTRL``
     - WO
     - 
     - [0] write 1 to empty the log and clear ``LOG_STATUS``
   * - 0x014
     - ``TIME``
     - RO
     - 0
     - free-running core cycle counter, 32 bits, wraps
   * - 0x018
     - ``TAGS_FREE``
     - RO
     - 256
     - [8:0] free tags in the pool

.. list-table:: Port registers (offset from 0x01000 + 0x100 * N)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - read: [0] run, [1] stop pending. Write: [0] 1 starts the port;
       [1] 1 requests a stop; other bits and 0s are ignored
   * - 0x04
     - ``STATUS``
     - RO
     - 0x1C
     - [0] run; [1] stop pending; [2] drained; [3] link idle;
       [4] link reset needed; [5] tag return in progress;
       [24:16] tags held
   * - 0x08
     - ``TAG_LIMIT``
     - RW
     - 32
     - [8:0] most tags the port may hold
   * - 0x0C
     - ``FREE_ERRORS``
     - RO
     - 0
     - [15:0] frees that the pool refused (saturating)
   * - 0x40
     - ``PROG``
     - RW
     - 0
     - [7:0] ``first``; [15:8] ``last``; [16] ``repeat``
   * - 0x44
     - ``PSTATE``
     - RO
     - 0
     - [7:0] index of the descriptor being expanded, or of the last one
       once the program is done; [8] program done,
       set when the program's last command is granted
   * - 0x48
     - ``STATS_CTRL``
     - WO
     - 
     - [0] write 1 to clear every statistics counter of the port and the
       ``_HI`` holding register
   * - 0x50
     - ``CMDS``
     - RO
     - 0
     - commands issued
   * - 0x54, 0x58
     - ``TX_BEATS_LO``, ``_HI``
     - RO
     - 0
     - transmit beats as they enter the transmit FIFO, 48 bits ([15:0] of
       ``_HI``)
   * - 0x5C, 0x60
     - ``RX_BEATS_LO``, ``_HI``
     - RO
     - 0
     - receive beats as they leave the receive FIFO, 48 bits
   * - 0x64
     - ``FRAMES``
     - RO
     - 0
     - received frames checked without port error
   * - 0x68
     - ``MISMATCHES``
     - RO
     - 0
     - payload beats that differed from the pattern
   * - 0x6C
     - ``DROPPED``
     - RO
     - 0
     - mismatch records lost to a full record queue
   * - 0x70
     - ``PORT_ERRORS``
     - RO
     - 0
     - received frames with a length or ownership error
   * - 0x74, 0x78
     - ``LAT_SUM_LO``, ``_HI``
     - RO
     - 0
     - sum of command latencies in core cycles, 48 bits
   * - 0x7C
     - ``LAT_MAX``
     - RO
     - 0
     - longest command latency in core cycles

Counters are 32 bits unless stated, and wrap. Reading a ``_LO`` register
copies the matching ``_HI`` bits into a holding register, which the next
read of ``_HI`` returns, so a pair read low then high is consistent.

A command's latency runs from the cycle its tag was granted to the cycle the
last beat of its response was checked. A command answered with a length
error adds no latency.

Port control
------------

Writing ``CTRL`` with bit 0 set starts the port: run becomes 1, the port
fetches descriptor ``first`` and issues commands. A start while run is 1, or
while link reset needed is 1, is ignored. Writing bit 1 requests a stop: the
port issues no further command, and hardware clears run once every issued
command has completed and the port is drained. A tag request that is still
waiting for the pool (at the port's ``TAG_LIMIT``, at a limit of 0 or on an
empty pool) is withdrawn by the stop and issues no command, so run clears
once the commands already issued have completed. A program without
``repeat`` ends the same way after its last command, and sets the port's
program-done interrupt, also when a stop was requested as well. A stop requested while run is 0 is ignored.

Commands granted before the stop request are still sent. A write of bit 0
and bit 1 together is a stop request only. A start that
arrives in the cycle in which hardware clears run takes effect after the
clear, so the port starts again.

A port checks the frames that its link controller delivers whether or not
it runs. An ownership error on a stopped or never-started port is counted in
``PORT_ERRORS`` and raises the port's error interrupt within a bounded time,
and its beats are consumed.

Link reset needed is set by the core reset and cleared when the top sees the
port's link reset asserted in a core cycle after its own core reset has
ended. A link reset released before that does not count, and ``STATUS``
shows link reset needed until another one. Until it clears,
``p<N>_rx_ready`` and ``p<N>_tx_valid`` stay 0, so a response to a command
from before the core reset is never taken. The flag has one copy, at the
top, which the link side follows, so that the status and the streams always
agree.

The link controller must abort every outstanding command of its drive when
its link reset asserts, and must hold ``p<N>_rx_valid`` at 0 while its link
reset is asserted and for every beat of an aborted command. A beat that it
offers anyway after the release is taken, and counts as a port error
(ownership or length).

Mismatch log
------------

Each payload beat that differs from the pattern gives one 128-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - received beat
   * - 95:64
     - LBA of the sector, bits 31:0
   * - 101:96
     - beat within the sector
   * - 109:102
     - tag
   * - 112:110
     - port
   * - 127:113
     - ``TIME`` bits 14:0 when the beat was checked

Records are written in arrival order from record 0 up. When 256 records are
held, further records are lost and counted in ``LOG_STATUS``. The log full
interrupt is set when record 255 is written and again for every lost
record. A port that finds its own record queue (4 records)
full counts the record in ``DROPPED`` and goes on checking.

Interrupts
----------

``INT_STATUS`` bits are set by hardware and cleared by writing 1. A set and
a clear in the same cycle leave the bit set. ``irq`` follows the enabled
status through a synchronizer into the apb domain, so it rises and falls
3 to 4 apb cycles after the core-side change, and is 0 during an apb reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - tag grant and tag free in one cycle
     - both apply; a tag freed in cycle t is not granted before t + 1
   * - allocations of several ports in one cycle
     - round-robin among ports
   * - a context lookup and an allocation wait for the context store together
     - they alternate, one store access a cycle; within each kind ports are
       served round-robin; a tag is granted only in the cycle its context is
       written, so a lookup of that tag cannot overtake the write
   * - a descriptor fetch and an APB access to the same store in one cycle
     - the fetch goes first and the APB access takes the next cycle; a fetch
       that wins against an APB write to the same descriptor reads the old
       contents
   * - a mismatch record and an APB read of the log in one cycle
     - they alternate; a read returns the record as stored at the read
   * - APB read of a counter in the cycle it increments
     - returns the value before the increment; no increment is lost
   * - ``STATS_CTRL`` clear in the cycle a counter increments
     - the clear wins
   * - ``CTRL`` start in the cycle hardware clears run
     - the clear happens first, then the start
   * - ``INT_STATUS`` write-1 clear in the cycle hardware sets the bit
     - the bit stays set
   * - ``LOG_CTRL`` clear in the cycle a record is written
     - the clear wins, the record is lost and not counted
   * - descriptor store write words
     - writes to words 0, 1 and 2 of any descriptor are held in one staging
       register; a write to word 3 stores all four words into that
       descriptor, so write words 0 to 3 of a descriptor in order

The ports are symmetric. Started from the same phase of every clock with the
same descriptors and the same drive responses, and with no shared arbiter
holding a request of another port, every port sends each beat in the same
core cycle after its start and reports the same counters and latency
figures. The testbench checks this with one program run on each port in turn.

Resets
------

Core reset alone (``rst_core_n``). Every link side stops its streams first:
``p<N>_rx_ready`` and ``p<N>_tx_valid`` fall within 4 link cycles of the
assertion, before any core logic is reset. ``p<N>_tx_valid`` stays 0 until
the core reset has been released and both FIFO ends are out of reset, and
``p<N>_rx_ready`` until the port's link reset has also been seen. A beat that
transferred before they fell is received, or sent whole. The core logic is
reset 16 core cycles after the assertion is seen. Every register, tag,
descriptor program, record queue and statistic of the core domain takes its
reset value; the SRAM contents are kept but the log is emptied. Each port
then has link reset needed set and cannot be started before its link reset
has been pulsed. An APB access in progress ends with PSLVERR, and every APB
access that begins while the apb side sees the core reset, and in the first
2 apb cycles after ``rst_core_n`` rises, ends with PSLVERR.

Link reset of port N alone. The port's link side is reset and its streams
stop within 2 link cycles. The top opens the port's clock gate, the port
discards the frame it is building, every command not yet sent, the frame it
is checking, its hold buffer and both FIFOs, waits for its outstanding
descriptor fetch, allocation, lookup and free to complete and drops their
results (records already queued still go to the log), and then the pool takes back every tag that the
port holds, one a core cycle over all 256 tags. Run and stop pending are
cleared when the return ends, without the program-done interrupt. The
port's statistics, ``PROG`` and ``TAG_LIMIT`` are kept. Other ports are not
disturbed.

APB reset alone (``rst_apb_n``). The apb side is reset, ``irq`` is 0, and
the access in progress ends without a response. The core side completes that
access and drops its result. After the release the apb side waits until the
core side is idle before it starts the next access, which then completes
normally (with extra wait states).

No port accepts a transfer while the logic behind it is in reset, and an
access in the first cycle after each reset ends is taken as stated above.

Throughput
----------

The context store allows one access per core cycle, and each command takes
two (its context write and its lookup). With all eight ports active, every
port sustains one beat per link cycle in each direction with commands of one
or more sectors. The shortest full-rate frame is derived in the design plan;
any command of one sector or more is above it.
