Weta-TGX design review
======================

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported each fault with its failing case. A second round of
cases followed on the revised plan. Every finding below is fixed in the
plan or the interface document, and each names the bench run or flow run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A start held the gate open only until the partition acknowledged,
       while the link-idle flag seen at the top was up to 16 core cycles
       stale. The gate closed again before the first descriptor fetch
       returned, and the port hung with run set.
     - The idle term closes the gate only while ``ctl_quiescent``, seen
       directly in the core domain, is also set. A top unit holding a
       request or response for a port keeps its gate open. A start holds it
       for 8 cycles.
     - ``test=start``: first fetch right after a start from a closed gate, a one-command program, gaps between descriptors
   * - DR-2
     - serious
     - Run cleared at a frame boundary with reads outstanding closed the
       gate, so returning frames were never checked and their tags stayed
       owned. A record waiting behind a closed gate was written repeatedly.
     - One drained condition defines ``ctl_quiescent``. A stop request
       stops new commands, and hardware clears run only once the port is
       drained.
     - ``test=stop``: stop with reads outstanding and during mismatch bursts, repeated stop and start with ``TAGS_FREE`` back at 256
   * - DR-3
     - serious
     - A core reset alone left the link side taking beats into a FIFO
       whose reader was in reset, and reset only one pointer, so stale beats
       went out without a start marker.
     - Each FIFO end is reset by its own domain's reset or the other's, the
       link side stops both streams before the core logic is reset, and
       neither end is released until both were reset. Minimum reset lengths
       cover the round trip.
     - ``test=core_reset`` and ``test=resets`` (seeds 1 to 3): core reset alone in traffic at its minimum length, streams stopped within 4 link cycles, no stale beat
   * - DR-4
     - serious
     - A port stopped with its gate closed and its drive power-cycled kept
       stale receive entries and its tags, because the core-side copy of the
       link reset ran on the stopped clock.
     - The link reset is also synchronized into ``tgx_gate_ctrl`` on the
       ungated clock and holds the port's gate open until the partition has
       flushed. The tags then return one a cycle.
     - ``test=link_reset``: a stopped port's link reset, restart with every tag back
   * - DR-5
     - serious
     - A tag returned by a link reset and granted to another port could be
       freed again by the first port's checker, after which its context was
       overwritten by a third port.
     - A free applies only to an allocated tag owned by the freeing port.
       Other frees, and responses with a tag the port does not own, are
       counted as port errors, raise the interrupt and are never compared.
     - ``test=errors``: unallocated, foreign and twice-answered tags, a response after a link reset, other ports undisturbed
   * - DR-6
     - serious
     - An APB reset during a long read let the restarted bridge take the old
       acknowledge for the next write, which was then lost. A core reset
       could turn an acknowledge into a pulse that completed a read with
       reset values.
     - Core busy and core reset are synchronized into apb. After its reset
       the bridge waits for busy low. Accesses that meet a core reset end
       with PSLVERR, and the read data register is not reset.
     - ``test=apb_reset``: APB reset mid-access then a write, core reset mid-read, an access in the first cycle after each reset
   * - DR-7
     - serious
     - One slow drive held most of the 256 tags under round-robin
       allocation, and a silent drive took all of them and stopped every
       port.
     - Per-port tag limit, programmable, 32 after reset, sum at most 256.
     - ``test=silent``: one drive silent while seven keep full rate, the silent port held at its limit
   * - DR-8
     - serious
     - A region written as four 8-sector commands and read back as one
       32-sector command mismatched from the second command on, because the
       LFSR ran on across sectors.
     - Each sector's payload is a function of seed, sector LBA and beat,
       with the LFSR reloaded at every sector, shared by builder and checker.
     - ``test=start``: four 8-sector writes read as one 32-sector read and as single sectors
   * - DR-9
     - minor
     - A tag granted in the cycle another port's lookup took the store had
       no slot for its context write, so a lookup could overtake it. A level
       request through four register stages could be granted several times.
     - A tag is granted only in the cycle its context write takes the
       store, each port has one allocation outstanding, and waiting lookups
       and allocations alternate.
     - RTL assertions in ``tgx_ctx`` and ``tgx_tag_pool`` (one grant per request, grant only with the context write, no lookup before the write, frees only by the owner), active in every bench run
   * - DR-10
     - serious
     - The 30 ps gate spread was budgeted at the gate inputs, but gates
       driving a partition pin and an SRAM clock pin differ by 32 ps at
       their outputs. The insertion stack left the gate out.
     - The 30 ps is held at the gate outputs, the ten gates are of one size
       and each drives one identical buffer, 20 ps at the gate inputs, and
       the stack is 230 + 30 + 250 ps.
     - trunk report at every corner (clock tree stage, not yet built)
   * - DR-11
     - serious
     - A north strip of port buffers moved the partitions off the north
       edge.
     - Partitions abut the north edge; the drive ports' buffers sit at the
       north ends of the channels and in the die margins.
     - floorplan check in CI; sign-off early and electrical checks
   * - DR-12
     - minor
     - 72 x 107 um for about 4,000 scan flops and 20,000 other cells gave
       about 47% utilization, not 58%.
     - The partition size is set from the first synthesis.
     - first synthesis counts and the placed utilization (runs)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - A link reset asserting just before a core edge reached the ungated
       gate-enable register and the tag return logic through an
       asynchronously asserting synchronizer, inside their setup window.
       The enable could go metastable and the pool's flops could disagree.
     - Every reset enters every domain through a two-flop synchronizer on
       both edges. No flop of the block has an asynchronous reset.
     - design rule, seen in the RTL (no asynchronous reset); the sign-off crossing check of the routed netlist is not run yet
   * - R2-2
     - serious
     - A core reset asserting just after a link edge let the next link edge
       still transfer a receive beat while the hold buffer was already in
       reset.
     - The core reset is synchronized into the link domain, where a
       registered ``rx_ready`` falls. The core logic is reset 16 core
       cycles later, which covers 4 link cycles, and the minimum core reset
       length includes it.
     - ``test=core_reset``: no beat accepted after the streams must stop; ``test=resets`` sweeps the assertion over a link period
   * - R2-3
     - serious
     - A link reset returned tags that the frame builder and the next
       command still used, so the drive got a frame without a start marker
       and two commands could share a tag.
     - The flush also discards the frame being built, every unsent command
       and the pending allocation, and the port stops until software starts
       it again.
     - ``test=link_reset``: link reset mid-frame with commands queued, no frame without a start marker, tags back
   * - R2-4
     - serious
     - After a core reset alone the drive answered old commands, and their
       data was checked against new commands that had been granted the same
       tags.
     - After a core reset a port cannot be started until its link reset
       has been seen, and the link controller must abort its drive's
       outstanding commands on a link reset.
     - ``test=core_reset``: the drive keeps its old commands, a start is refused until the link reset, no old response is compared
   * - R2-5
     - minor
     - A read-back issued while the write to the same LBA was outstanding
       could be served first by a reordering drive, which then correctly
       returned the old data.
     - Descriptor ``wait`` flag: the descriptor's first command waits until
       every earlier command of the port has completed. Order is otherwise
       free.
     - ``test=regs``: a reordering drive with ``wait`` on the read-back descriptors, no mismatch

Third round
-----------

Two later changes were reviewed in the same way: the port gates clocking the
top's return registers, and the streams held closed after a core reset
until the port's link reset.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - serious
     - The top and the partition's link side each kept their own "link
       reset needed" flag from their own synchronizers. A link reset
       released 4.5 ns after the core reset was seen after the core release
       by the top only, so software could start a port whose ``rx_ready``
       never rose again.
     - The flag has one copy, at the top, sent to each partition as
       ``ctl_link_reset_needed`` and synchronized into the link side, which
       closes both streams while it is 1.
     - ``test=resets``: link releases stepped from -2 to +12 ns around the
       core release; seed 3 hung port 2 before the fix and passes after it
   * - R3-2
     - serious as written
     - The plan did not say where the descriptor gate's fetch term comes
       from. Taken from the capture register, the SRAM would miss its read
       edge and the port would get the last word read.
     - The term is taken from the ``desc_req`` pins, as the RTL already did;
       the plan now says so and that the path is timed.
     - ``test=start`` and every run that fetches from a closed descriptor
       gate
   * - R3-3
     - minor
     - The stated stop times (4 link cycles for a core reset, 2 for a link
       reset) hold only because ``tx_valid`` and ``rx_ready`` are gated by the
       synchronized reset, which the plan did not record.
     - Recorded as the second exception to the flop-only boundary rule.
     - the drive model's stop-time checks in every reset run
   * - R3-4
     - minor
     - A beat held on ``rx_valid`` through the resets is taken after the
       release and counted as a port error.
     - The link controller must hold ``rx_valid`` at 0 during its link reset
       and offer no beat of an aborted command; such a beat counts as a port
       error.
     - integration notes; the bench's drive keeps to the rule (not tested
       against a controller that breaks it)
   * - R3-5
     - minor
     - A link clock stopped through a core reset leaves the link side
       unreset and its FIFO ends stale.
     - Every link clock must run while the core reset is asserted. The
       streams also stay closed while link reset needed is 1.
     - interface and integration notes; not tested with a stopped clock
   * - R3-6
     - minor
     - An APB read of a descriptor store leaves its data in the port's
       return register, so ``desc_data`` is nonzero outside ``desc_ack``.
     - Stated as an exception in the plan.
     - plan only
   * - R3-7
     - minor
     - The plan's flop count of the context return register disagreed with
       the port list (139 against 128).
     - 11 of the 128 data bits are reserved and always 0; the figures are the
       synthesized netlist's.
     - gated flop count from synthesis

Fourth round
------------

The move of the context and log stores away from the keep-out, after the
top's first global route, was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - minor
     - Descriptor store 3, back to back with the context store, faced west,
       18.9 um from partition 3, so its return data ran north past the store
       and back east over it.
     - Store 3 turns its pins east and faces the context store's back across
       a 10.8 um escape, as store 4 faces the log store's.
     - floorplan check in CI (orientation and distance from the partition);
       the top's global route
   * - R4-2
     - minor
     - The move lengthens both long legs of the lookup for port 7 (top input
       register to arbiter, read data register to return register) by about
       30 um, to about 360 um. The spare cycle can serve only one leg, so if
       both needed a repeater stage the lookup would take 8 cycles.
     - Each leg must close in its own cycle with buffers only; the spare
       cycle stays unused.
     - setup timing of the placed and routed top at SS
   * - R4-3
     - minor
     - The log store flush with partition 4's east edge and store 4 beside
       it had origins off the 0.054 um site grid.
     - Both origins are snapped to the grid, giving a 10.82 um escape.
     - floorplan script; the placement check of every run

Register read path and context read copies
------------------------------------------

The change made after the top's first whole sign-off run was reviewed in
the same way. It registers the descriptor word beside each store and holds
the context store's read data twice. The change itself has not been placed,
so we worked its timing cases on the routed top of that run (``649874f``),
timed flat at SS in ``func`` with every partition copy in place, and traced
its functional cases cycle by cycle in the RTL. R5-1 to R5-3 are fixed in
the RTL as their fix column says, and stay open for timing until the next
whole sign-off run of the top. R5-4 and R5-5 are open, and their fix column
gives what we propose.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5-1
     - serious
     - A read of descriptor store 0. The word still reaches ``bus_rdata``
       through ``desc_rdata[access_port]`` in ``tgx_regs``, and that select
       goes out and back in one cycle. On the routed top
       ``u_regs.access_port`` (``limit_port`` in the netlist, x = 297 um)
       is decoded and driven west to store 0's select gate at x = 26 um,
       and the result returns through an OR tree that reaches x = 471 um
       before ``u_regs.bus_rdata[6]`` at x = 241 um. Slack is -488.8 ps,
       and all 32 bits of ``bus_rdata`` miss on this select (-116.5 to
       -488.8 ps). The change removes only the word select at the store,
       the worst path at 31 of the 344 endpoints that miss setup.
     - Done. Each store loads ``apb_rdata`` only with ``apb_loaded`` and
       holds 0 otherwise, and ``g_port[].rdata`` in ``tgx_regs`` takes the
       partition's ``reg_rdata`` only with its ``reg_ack``. ``tgx_regs``
       ORs the eight words of each kind, and ORs the acknowledges in place
       of ``desc_ack[access_port]`` and ``port_answer[access_port]``, so no
       select by port is left in front of ``bus_rdata``. Every read takes
       the same number of core cycles as before.
     - setup at SS in the next whole sign-off run of the top;
       ``test=regs`` for the data read back
   * - R5-2
     - serious
     - The plan now argues that one-way legs out of the bridge and
       ``tgx_regs`` fit a core cycle, so the added cycles cost only APB
       wait states. On the routed top 179 endpoints on such legs miss:
       ``u_bridge.bus_wdata[11]`` to ``u_regs.g_port[0].wdata[11]`` by
       289.4 ps, ``bus_wdata[0]`` to ``u_gate_ctrl.g_port[3].running`` by
       253.4 ps, ``bus_wdata[11]`` to ``u_desc_ram0`` ``wd_in[107]`` by
       244.5 ps, ``bus_addr[7]`` to ``u_desc_ram0`` ``addr_in[3]`` by
       151.8 ps and ``access_port`` to ``u_pool.tag_limit`` by 137.3 ps.
       The write data crosses eight BUFx2, BUFx3 and INVx4 stages with
       slews up to 213 ps. The change does not touch these legs.
     - Done, once per half. ``tgx_regs`` loads address bits 11:2, the
       write flag, the write data and the decoded port with ``bus_req``
       into a west copy (ports and stores 0 to 3, start and stop, the tag
       limit, interrupts, staging) and an east copy (ports and stores 4 to
       7, the log), each ``always_ff`` with ``keep``. The per-port
       requests and the store requests decode the port from their own
       half's copy, and the stores take index, word and data in two sets.
       The copies load on the edge that enters ``EXECUTE``, so no cycle is
       added. The 96-bit staging register stays single.
     - setup at SS in the next whole sign-off run; ``test=regs`` and
       ``test=start`` for the written values
   * - R5-3
     - serious
     - The return stage of the context lookup still misses setup on a
       path that the copy leaves alone. ``u_ctx.read_port[1]`` to
       ``u_ctx.g_port[7].data[31]`` has -47.1 ps at SS on the routed top,
       and 17 return register inputs miss. The port compare
       (``lookup_return``) drives the 117 AND gates of each port through a
       NAND2 with a 344 ps output slew and buffers of fanout up to 57. The
       read data itself reaches port 7 with +28.2 ps at worst.
     - Done. ``lookup_return`` and ``grant_return`` are one flop per port
       each, decoded from ``sram_valid``, ``sram_alloc`` and ``sram_port``
       and loaded with the read data. They also drive the gate hold of
       that stage, so ``read_valid``, ``read_alloc`` and ``read_port`` are
       removed. The lookup keeps its 6 cycles.
     - setup at SS in the next whole sign-off run; ``test=workload`` for
       the lookup data
   * - R5-4
     - minor
     - The copy rests on a misread report. The 83.1 fF at
       ``u_ctx.read_data[59]`` is 80.5 fF of wire on a net of four pins
       (two buffers at x = 229 and 330 um, a NOR2 and a scan input, inside
       a 100.5 x 12.2 um box). Repair had already split the bit into a west
       and an east buffer tree, as it did bits 3, 46 and 100, and the same
       net of bit 3 carries 20.0 fF. 113 of the 117 bits, and the single
       ``read_tag`` and ``read_port`` that also reach all eight ports, stay
       within 46.08 fF. 15 of the 19 pins over the limit lie on other nets
       (``u_bridge.bus_wdata[30]`` at 57.7 fF, buffer outputs at 94.6 to
       110.1 fF against 92.16 fF), so the electrical check fails with or
       without the copy, which adds 117 flops to the trunk.
     - Repair maximum capacitance on the routed layout, where the detours
       show. Remove the copy, or keep it with its reason corrected in the
       plan and in the RTL comment.
     - capacitance in the electrical check of the next whole sign-off run
   * - R5-5
     - minor
     - The plan places the bridge and ``tgx_regs`` at the west end, about
       600 um from the eastern port groups. No region holds them, and on
       the routed top their core-side registers sit between x = 215 and
       300 um (``u_bridge.bus_addr[2]`` at 215.5 um, ``u_regs.access_port``
       at 297.2 um). Store 0's select gate stands 271 um from
       ``access_port``, and store 7's 397 um from ``bus_addr``.
     - State the measured position in the plan, or fence the block at the
       west end if the plan's distances are meant.
     - the placed top; floorplan check in CI once a region is set

We found no functional fault in the change. We worked a fetch and a
register read of one store in the same and in neighbouring cycles, a fetch
that reloads the return register on the edge that loads ``apb_rdata``,
back-to-back reads, accesses to other stores, a core reset and an APB reset
in each cycle of a read, and the port gate closing while the word is held.
``apb_rdata`` always takes the return register on the edge after the one
that loaded it, ``apb_pending`` holds the gate open for the loading edge,
and only the store that ``tgx_regs`` waits for can raise ``apb_ack``. The
bench has no run in which a register read of a store meets a fetch from its
port (``test=regs`` reads store 2 with the port idle), so that case has no
test yet. Nothing in the interface document becomes untrue, since it gives
no access latency.

The new legs fit one core cycle, the second one narrowly. On the routed
top the address broadcast reaches store 7's select 834 ps after
``bus_addr`` switches, which leaves about 150 ps for the word select
register there. Store 0's return register reaches ``bus_rdata[6]`` with
-89.4 ps through the old word select, whose gates take 122.8 ps. Without
them about 30 ps would remain on the present OR tree. Both figures are
estimates from the old layout. ``apb_ack`` of store 7 reaches ``bus_rdata``
with +135.1 ps.

The word register adds the one new relation between clocks, because it
captures from port N's return register on the edge that may reload it. The
return registers of ports 7 and 6 arrive at 570.5 and 581.4 ps at SS
against up to 672.0 ps for ungated sinks (382.8 and 390.1 ps against
421.5 ps at FF). Hold repair must therefore add up to about 100 ps at
these 256 inputs. The context copies keep the clocks of the single register.

Both copies survive synthesis (the top holds 7,347 flops), and 87.8% of
the 43,395 core flops stay behind a regional gate. About 1,450
more ungated flops would still meet the 85% target.

Register answers by OR, request copies and return decode
--------------------------------------------------------

The second RTL step after the top's first whole sign-off run was reviewed in
the same way. It ORs the units' register answers without a select by port,
registers the bridge's request once per half of the row, and decodes the
context return port into one flop per port a stage early. We traced its
functional cases cycle by cycle in the RTL and ran the bench with checks
bound into ``tgx_regs`` and every ``tgx_desc_store``. The change has not
been placed, so its timing cases were worked on the same routed top as the
previous round, timed flat at SS in ``func``. That session gives R5-1's
-488.8 ps and R5-3's -47.1 ps again. Both findings are in the documents
only.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R6-1
     - minor
     - The plan (Context lookup path) says that the 16 return decode flops
       hold each port's gate open for the edge that loads its return
       register. A return register loads on the second edge after its hold
       term rises, so ``lookup_return[5]``, high in the cycle after the SRAM
       cycle, opens the edge after the load, which clears ``ack`` and
       ``data``. The loading edge is opened by the ``sram_valid`` term on
       ``sram_port`` one cycle earlier, which the plan no longer mentions,
       so on the plan's word that term looks redundant. The comment in
       ``tgx_ctx`` states it correctly.
     - State in the plan that the SRAM stage's term opens the loading edge
       and the decode flops the clearing edge.
     - plan only
   * - R6-2
     - minor
     - The plan (Regional clock gates and the trunk) still gives 7,347 top
       flops, 87.8% gated and 397 flops added to the trunk. This change adds
       97 ungated flops: 92 in the request copies less the 6 of
       ``offset`` and ``access_port``, and 16 return decode flops less the
       5 of ``read_valid``, ``read_alloc`` and ``read_port``. The gated flop
       check of this RTL counts 7,444 top flops, 5,372 of them on
       ``clk_core``, so 87.65% of the 43,492 core flops are gated.
     - Update the figures in the plan.
     - gated flop check of the synthesized top

We found no functional fault in the change. Every unit's answer register
(``apb_rdata``, ``g_port[].rdata``) is loaded only with its own acknowledge
and is 0 in every other cycle. Only the unit that ``tgx_regs`` waits for
has a request. The stores are reset by the same ``core_reset`` as
``tgx_regs``, and a partition answer that meets the core reset is dropped
because ``g_port[].answer`` is held in reset, so an acknowledge cannot
outlive its access. The copies load on every ``bus_req`` and not only in
``IDLE``. This does no harm, because
the bridge raises ``bus_req`` only while its core side is idle, which
happens only after ``bus_ack``, when ``tgx_regs`` is already back in
``IDLE``. The two copies therefore hold the same access as the bridge's
registers from ``EXECUTE`` until the next request. The new return decode
gives, in each cycle, the value the old compare gave from ``read_valid``,
``read_alloc`` and ``read_port``, for a lookup and a grant to the same port
in neighbouring cycles as well, and it resets the same way, so the ack
timing of every port is unchanged.

The checks bound into the bench require the following in every cycle
outside core reset. The two copies are equal outside ``IDLE``. At most one
store and at most one partition answers. No word is nonzero outside its
acknowledge, and no acknowledge arrives outside its wait state. They held
in ``test=regs``, ``start``, ``stop``, ``core_reset``, ``link_reset``,
``errors``, ``apb_reset``, ``resets`` (seed 1) and ``workload``, all of
which passed. We also ran a scratch test that reads a random descriptor
word, ``PROG``, ``TAG_LIMIT`` and ``STATUS`` and writes ``TAG_LIMIT`` on
every port while all eight ports run their programs, 16,000 accesses with
3,216 store acknowledges. In 12 cycles a fetch met a pending register access
at the same store, and 128 accesses reached a store within 4 cycles after a
fetch. Every word read back correctly. That test is not in the bench, so
R5's case of a register read meeting a fetch still has no test in the
repository.

We found no path left that goes out from ``tgx_regs`` or the bridge to a
port group and back in one cycle. The select by port that remains in front
of ``bus_rdata`` (``port_value``) reads registers at the top. Its data
reaches ``bus_rdata`` with at least +352.8 ps from the per-port status
registers in ``tgx_gate_ctrl``, and with +505.5 ps from the pool. On the old
layout its select could not be separated from the store select that this
change removes, so the select itself has no figure. The single registers
that still reach both ends of the row fit their cycle on the old layout:

.. list-table::
   :header-rows: 1

   * - Leg
     - Slack at SS (ps)
   * - ``staging`` to ``u_desc_ram7`` ``wd_in``
     - +436.1
   * - ``state`` to ``u_desc_store7.apb_pending``
     - +445.3
   * - ``state`` to ``g_port[7].wdata`` in ``tgx_regs``
     - +178.8
   * - ``kind`` to ``g_port[4].wdata`` in ``tgx_regs``
     - +195.4
   * - ``state`` to ``u_gate_ctrl.g_port[7].running``
     - +369.2
   * - ``g_port[7].answer`` to ``bus_rdata``
     - +326.5
   * - ``u_ctx.read_tag`` to ``u_ctx.g_port[0].grant_tag``
     - +255.4
   * - ``u_ctx.read_owned`` to ``u_ctx.g_port[7].owned``
     - +404.6

The legs of the copies themselves cannot be timed before placement. The
west copy also decodes start and stop for all eight ports, and on the old
layout ``bus_wdata[0]`` to ``u_gate_ctrl.g_port[7].running`` missed by
245.1 ps, so that leg rests on where the west copy is placed. Setup at SS in
the next whole sign-off run covers it. Nothing in the interface document
becomes untrue, and the plan's access latencies (6 core cycles for a store
or partition access, 2 for registers held at the top) match the traces.

Half answer registers and the one-hot log write select
------------------------------------------------------

The third RTL step after the top's first whole sign-off run was reviewed in
the same way. ``tgx_regs`` ORs the store and partition answers of each half
of the row into a register of their own and takes the OR of the two halves,
so store and partition accesses take one more core cycle. ``tgx_mlog`` picks
the record for the log store by AND and OR from a one-hot ``write_select``
register instead of a mux on ``write_port``, and drives each port's
acknowledge and gate hold from that register. We traced the functional
cases cycle by cycle, ran the bench with checks bound to the answers of
``tgx_regs`` and every ``tgx_desc_store``, proved the new logger equal to
the old one with SBY, and synthesized the top for the flop counts. The
change has not been placed. R7-1, R7-2 and R7-4 were fixed in the plan as
proposed. For R7-3, ``test=regs`` now reads every word of stores 1, 3, 4 and
6 back to back, alternating the halves, and reads ``PROG`` of ports 5 and 2
in turn. It fails (8 failures) on an RTL copy whose response leaves out the
east half's word. After the step, ``test=regs`` reads all eight stores, each
with a descriptor of its own, and ``test=core_reset`` reads back descriptor
0 and a descriptor at index 128 of its own in every store. On an RTL copy
with bit 0 of store 5's answer inverted, and on one that answers a read of
store 7 from store 6, the earlier bench passed all 12 runs, and the new one
fails ``regs`` (4 failures each) and ``core_reset`` (8 and 6).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R7-1
     - minor
     - The plan (Regional clock gates and the trunk) gives 7,576 top flops,
       87.38% gated and 626 flops added to the trunk, which counts the 132
       half register flops only. ``tgx_mlog`` also trades ``write_valid`` for
       the eight ``write_select`` flops, which the netlist names
       ``u_mlog.ack_port``. The gated flop check of this RTL counts 7,583 top
       flops, 5,511 of them on ``clk_core``, so 87.37% of the 43,631 core
       flops are gated and the trunk gains 633.
     - Update the figures, and give the eight flops of ``write_select`` and
       their netlist name under Mismatch records.
     - gated flop check of the synthesized top
   * - R7-2
     - minor
     - The plan (Register access) says that the gate hold stays one cycle
       longer than the partition needs. Take a read of ``PROG`` on an idle
       port, with ``bus_req`` in cycle 0. The hold rises in cycle 1
       (``EXECUTE``) and now falls after cycle 6. The partition takes
       ``reg_req`` on the edge that ends cycle 2, loads ``reg_ack`` on the
       edge that ends cycle 3 and clears it on the edge that ends cycle 4.
       A hold opens the gate for the edge one cycle later, so the last hold
       the partition needs is in cycle 3. The hold therefore runs 3 cycles
       past the need, against 2 before the change. The extra edges only
       cost clock power on an idle port.
     - Say that the hold runs one cycle longer than before, 3 cycles past
       the edge that clears ``reg_ack``.
     - plan only. The bound check measured 3 cycles in all 101 accesses
       to idle partitions in ``test=regs`` (2 on the RTL before the change).
   * - R7-3
     - minor
     - No bench run reads a descriptor store of the east half, so
       ``desc_data_east`` is never checked. ``test=regs`` and
       ``test=core_reset`` read store 2 only, and the other runs only write
       descriptors. With ``desc_data_east`` left out of the response, all
       12 bench runs pass (``regs``, ``workload``, ``start``, ``stop``,
       ``core_reset``, ``link_reset``, ``errors``, ``apb_reset``,
       ``silent`` and ``resets`` with seeds 1 to 3).
     - Read back a descriptor word from one store in each half in
       ``test=regs``, and read stores of the two halves back to back.
     - ``test=regs`` (all eight stores read back) and ``test=core_reset``
       (the descriptors of all eight stores kept through the reset)
   * - R7-4
     - minor
     - The plan (Mismatch records) says that ``write_select`` sends the port
       its acknowledge and holds its gate open for that edge. Take a record
       of port 5 granted in cycle g. ``write_select[5]`` is high in cycle
       g + 1, and the acknowledge flop on the port's clock loads it on the
       edge that ends g + 1. That edge is opened by the ``record_request``
       term in cycle g. The ``write_select`` term in g + 1 opens the edge
       that ends g + 2, which clears the flop (and on which the partition
       takes ``log_ack``). On the plan's word the request term looks
       redundant. The comment in ``tgx_mlog`` states it correctly.
     - State that the request term opens the edge that loads the
       acknowledge and ``write_select`` the edge that clears it.
     - plan only

We found no functional fault in the change. Each half register loads from
its four sources in every cycle, so it is 0 outside the cycle after an
acknowledge of its half. Only the unit that ``tgx_regs`` waits for has a
request, and every answer is a one-cycle pulse, so the two halves never
answer together and no answer is left for a later access. The half
acknowledges are reset with ``tgx_regs``, and their sources (``apb_ack`` in
the stores and ``g_port[].answer``) by the same ``core_reset``, so a core
reset in any cycle of an access leaves nothing behind. After an APB reset
the core side still completes its access, and the bridge waits for the
busy level to fall, so the extra cycle changes nothing there. An access
refused with PSLVERR is answered from ``EXECUTE`` and never sent. The gate
hold for a partition now falls one cycle later, never earlier, and a store
access needs no hold at all for its half register, which is on the ungated
clock.

The checks bound into the bench require the following in every cycle
outside core reset:

- At most one half answers, and only in its own wait state.
- No half word is nonzero outside the cycle of its acknowledge.
- At most one store answers, only in ``WAIT_DESC``, and no store word is
  nonzero outside its acknowledge.

They held in all 12 bench runs, which passed. The same runs measured 7
core cycles from ``bus_req`` to ``bus_ack`` for every store and partition
access without contention, 6 for a log read, 3 for a ``TAG_LIMIT`` write
and 2 for the rest, as the plan's table gives. The interface document gives
no access latency, so nothing in it becomes untrue. The synthesized netlist
shows all 132 half register flops, as the plan requires.

We also ran a scratch test in which all eight ports run their programs
while software reads a random descriptor word or ``PROG`` of one port and
then of a port in the other half (N with N + 4, or N with 7 - N), half of
the pairs back to back. With 1,600 reads for each of seeds 1 to 3 every
word read back correctly. In seed 1, three fetches met a pending register
access (at stores 2, 3 and 4), and three store reads took 8 cycles instead
of 7. That test is not in the bench.

The logger keeps its function exactly. An SBY proof (abc pdr) on the old
and new ``tgx_mlog`` side by side, with the port clocks tied to the core
clock, shows in every cycle after a reset the same value of ``ack_port``,
the acknowledges, the gate holds, the SRAM enable, write flag and address,
the count, the lost count, the full interrupt and the read answer, and the
same write data in every cycle that writes. The proof is unbounded, so it
covers a record taken while the log is full (acknowledged, counted lost and
not written), a clear in the cycle a record is taken, records of two ports
in consecutive cycles and a log read beside a record. The write data
differs only in cycles without a write (0 now, the held record of
``write_port`` before), which the SRAM ignores. Each port's acknowledge
flop is unchanged and samples ``ack_port`` as before, so a port whose gate
closes gets its acknowledge on the same edge. A select altered on purpose
fails the proof within 4 cycles. The proof is not in the repository.

We found no path left in ``tgx_regs`` or ``tgx_mlog`` that leaves one
register, fans out across the row and returns in the same cycle. Every
store and partition answer now reaches ``bus_rdata`` over two one-way legs,
from its unit to the half register, which gathers at most four units, and
from there to the response. No ``write_select`` flop reaches more than its
own port's 125 record bits, its acknowledge and its gate hold, and the held
records reach ``u_log_ram`` on one-way legs as before. Whether the legs of
``write_select`` stay short rests on placement. Placed beside its port's
held record, it is loaded from the round-robin pick over all eight
requests, a leg behind a decode from the arbiter out to that port. Placed
beside the arbiter, its select runs out to the record and the data comes
back to ``u_log_ram``, whose pins stand about 360 um east of port 0's
centre on the plan's floorplan. Setup at SS in the next whole sign-off run
covers both.

Stop withdrawal, receive checking at a stopped port and the hold depth
----------------------------------------------------------------------

The third RTL change after freeze was reviewed in the same way, by a reader
who had only the requirements and the revised plan. A stop or a flush now
withdraws a tag request that waits for the pool and answers it on a new
partition input, ``tag_cancel``. A port's gate also stays open while its
link side is not idle, with run set or clear, and ``HOLD_DEPTH`` is 16. The
reader worked the cases by hand from the plan and ran nothing. We checked
each finding against the RTL, ran the bench with Verilator's ``--assert``
on every test of the bench, so that the allocation checks in ``tgx_ctx``
(one request, one grant or cancel, never both) ran too, and corrected the
plan where it fell short of the design. No finding changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R8-1
     - serious
     - A port whose link clock is absent, or whose link reset is held,
       reports not idle, so the new term keeps its gate open with run clear
       and its flops keep switching.
     - None in the RTL. The link reset held open the gate before this
       change as well (DR-4), and every link controller is on the chip,
       so its clock runs while the block is powered. A slot whose link
       clock stops with its reset released keeps its gate open, and this
       stays listed as a weakness.
     - Not covered. The bench runs every link clock from power-up.
   * - R8-2
     - serious
     - The plan (Resets) still answered a flushing port's waiting request
       with a grant that takes no tag, and a tag freed by another port in
       the cycle of the link reset could still be granted to it.
     - Plan corrected. The flush cancel uses ``tag_cancel``. A grant that
       reaches the port during the flush is dropped and its tag comes back
       with the tag return, as before.
     - ``test=link_reset`` (link reset of a port at its tag limit with a stop pending, pool count after the return)
   * - R8-3
     - serious
     - A stop inside a descriptor with loop iterations left seemed never to
       drain, since the plan counted a command being expanded as not
       drained.
     - Plan corrected. The engine counts the expansion only while run is
       set, as the RTL always did.
     - ``test=stop,stop_waiting`` (long descriptors stopped early)
   * - R8-4
     - minor
     - A start written while a stop is pending has no defined outcome.
     - None. The interface document ignores a start while run is 1, and a
       stop is pending only while run is 1.
     - ``test=stop,stop_waiting`` writes a start while run is 1, not while a stop is pending
   * - R8-5
     - serious
     - A cancel taken from the waiting request could reach the port before
       a grant that was registered in the same cycle as the stop, leaving
       one tag owned and never sent.
     - None in the RTL. The grant and the cancel are decided in the same
       arbiter cycle, and both clear the waiting request. The plan now says
       that exactly one answers each request.
     - ``test=stop,stop_waiting`` (pool count back to 256 after each stop), allocation checks with ``--assert``
   * - R8-6
     - minor
     - "The arbiter grants the port nothing" reads as if lookups stopped
       too, so a stop could never drain.
     - Plan reworded: no allocation, lookups and frees go on.
     - ``test=stop,stop_waiting`` (stop with reads outstanding)
   * - R8-7
     - minor
     - The depth derivation used the lookup without contention. With all
       eight ports waiting the lookup waits 25 core cycles.
     - The case does not fail: depth 12 holds the 8 beats of the 25-cycle
       wait, and the RX FIFO's entries add to it. The plan now derives the
       depth at the worst contention. ``HOLD_DEPTH`` is 16.
     - ``test=workload`` (1000 beats per 1000 link cycles); harness of one
       partition at depth 12 (run record, Hold buffer sizing at first
       synthesis)
   * - R8-8
     - serious
     - Depth 16 in the outline fixed for the depth-23 netlist leaves the
       partition below its 58% utilization.
     - None. The outline is fixed at RTL freeze, and the plan (Floorplan)
       derives the size that depth 16 needs and the utilization that the
       frozen outline gives.
     - Floorplan check in ``make signoff``
   * - R8-9
     - minor
     - The plan's counts of return registers and gated flops leave out the
       cancel's flops, and the placement of the return registers might
       miss the new one.
     - Counts updated from the new synthesis. The flow finds the return
       registers as the loads of each port's gate buffer, so the cancel's
       register is placed with the others.
     - Gating check in ``make signoff``
