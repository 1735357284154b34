Run T: both levels rebuilt with the link side's frame flag mended
==================================================================

Commit ``ed2cb92`` mends the link side's frame flags. ``rx_in_frame`` was
loaded with the inverse of ``eof`` on every beat taken, so a beat outside
any frame, with neither ``sof`` nor ``eof``, marked a frame in flight. A
stopped port's link side then never reported idle, and its gate stayed open
until a later ``eof`` or a link reset. The flag is now set by ``sof`` and
cleared by ``eof`` (``tx_in_frame`` likewise, although the frame builder
never sends a beat outside a frame). The same commit brings two flow
changes for the misses that run S had and the layout before it had not:
the partition's repair of slew aims 20% under the limit, and the top moves
each synchronizer's first stage onto its second stage before the clock
tree is built. Both levels were built again from synthesis in a build
folder of their own, with the steps of ``make signoff`` run one by one.

Bench
-----

``test=stopped_stray`` offers a stopped port 5 one beat outside any frame,
then five beats whose last has no ``eof``, and a running program gets such
beats between its frames and behind its last answer. For 5 us only
``INT_STATUS`` is read, and ``STATUS`` must then read 0x0C (drained, link
idle). On the link side of ``be8dc2b`` it fails four times::

    13475.7 ns FAIL port 5 STATUS, first read after one beat outside any frame (01504) reads 00000004, expected 0000000c under mask ffffffff
    22575.7 ns FAIL port 5 link side not idle after run cleared, STATUS 00000004
    BENCH FAIL test=stopped_stray: 4 failures

On the mended RTL the run ``test=errors,stopped_receive,stopped_stray``
passes in the sign-off bench at both levels.

The gate itself is not visible at the ports, and the sign-off command
refuses a bench that reaches inside the design (``bench/inside``), so the
committed test reads the gate's closing term. A scratch copy of the test
that also counted rising edges at ``u_port5.clk_core`` was run by hand. On
the old link side it counted 1,600 edges in each 2 us window at the end of
the quiet time, on the mended one none, the last edge coming 70 to 176 ns
before the quiet time began. That copy is not in the repository.

Partition
---------

The first build stopped in the stock global route stage (``GRT-0232``).
The first route had cleared the south-west corner's overflow, where the
scan, control, time and register pins enter, only with extra iterations,
and the incremental reroute after hold repair (68 buffers) refuses any
overflow left::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The partition now runs the stock stage's steps in a script of its own
(``flow/tgx_port/global_route.tcl``), with ``-allow_congestion`` on both
reroutes, as the top already did. A second try stopped on the stage's
antenna repair, which left no global routes for the parasitic estimate
(``EST-0005``); the kit has no diode cell, and the route stage checks and
repairs antennas after detailed routing, so the step was dropped. The
third try reached global route with setup +47.2 ps and hold +10.6 ps on
its parasitics, and the detailed router reached 0 violations in 6
iterations (39 minutes on 4 threads).

The slew margin itself added no buffer after the tree or at global route,
whose estimates stay well under the limit: at the tree the worst pin read
160 ps at FF (run S: 179 ps, which routed to 327 ps). The miss is gone
because the new netlist's widest placement buffer drives 100 loads (run
S: 138). With the flow's own extraction at FF the worst pin is 229.1 ps,
where the same script gives run S's 327.2 ps.

Sign-off, the second whole run after the pending row for the partition's
slew was removed (the first gave SIGNOFF FAIL only because that row
matched nothing)::

    SIGNOFF PASS tgx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    pass slew/func/SS: 0 pins over; worst _27270_/B 0.2388 ns (at most 0.32)
    pass slew/func/FF: 0 pins over; worst _24911_/A1 0.2291 ns (at most 0.32)

.. list-table:: Partition, run T against run S
   :header-rows: 1

   * - Figure
     - Run S (``094a11f``)
     - Run T (``bd3b295``)
   * - Verdict
     - SIGNOFF OPEN (slew at FF)
     - SIGNOFF PASS
   * - Setup WNS at SS
     - +93.2 ps
     - +102.2 ps
   * - Hold WNS at SS, TT, FF
     - +14.8, +8.0, +3.4 ps
     - +27.6, +17.3, +8.5 ps
   * - Worst slew at SS, FF (limit 320 ps)
     - 318.7, 327.2 ps
     - 238.8, 229.1 ps
   * - Logic cells, placed cells, cell area
     - 21,622, 26,399, 3,801.8 um2
     - 21,430, 26,427, 3,808.7 um2
   * - Routed utilization
     - 53.9%
     - 54.0%
   * - Static drop on VDD and VSS
     - 0.033%, 0.030%
     - 0.034%, 0.038%
   * - Power on the workload (TT)
     - 1.72 mW
     - 1.73 mW

.. image:: tgx_port_run_t.png
   :alt: Run T's routed partition

The shift simulation passes through both chains of the routed netlist
(4,761 of 4,761 scan flops) and the floorplan check of the routed
partition passes (utilization 54.0%, pins on their edges). Mutants are
27 of 30 and 19 of 20 (control), with the same survivors as before:
``RX_BEATS_HI``'s offset, the link side's ``tx_in_frame`` idle term, bit 29
of the command counter, and the ``TX_BEATS_HI`` snapshot (control mutant
106).

Top
---

The top was built from synthesis on run T's partition views. Two flow
changes went in for the apb clock pin that run S missed. Each
synchronizer's first stage was moved onto its second stage's location
before the clock tree, and the clock step put a trunk buffer beside the
``clk_apb`` pin: with the reset synchronizer's first stage gone from the
west edge, the tree builder put the apb tree's first buffer with the
bridge, about 195 um of wire from the pin, where run S's 108 um already
read 57.9 ps of slew at TT with the flow's extraction. The first try of
the clock step was stopped at global route to add that buffer, before any
route.

The top then routed without violations (first route in 8 iterations,
second in 5, on 12 threads), but its layout is not valid. The tree
builder left 13 of the 23 moved first stages with no clock net, because
each shared its location with its second stage; ``3_5_place_dp.odb`` has
none unclocked and ``4_1_cts.odb`` has the 13. The floorplan check and the
shift simulation of the top found it::

    FAIL  chain 16 clocked from clk_core undriven (clk_core)
    FAIL  chain 17 clocked from clk_apb undriven (clk_apb)
    FAIL scan_shift 5 problems, chain 16: scan_out stuck at 0

The sign-off run on that layout was stopped after its first groups, which
had failed on the same 13 pins (``structure``: undriven; ``equiv``: 13 of
7,696 registers' clocks differ from the synthesized netlist;
``crossings``). Its timing and electrical figures are not used anywhere.
The first stage now abuts its second stage on its west side, and the
clock step stops with an error when a register's clock pin is on no driven
net (it names the 13 on this layout's tree).

A second top from the clock stage on, at ``1485e6d``, routed with 0
violations in both routes, and no register is left without a clock. Its
clock ECO took 668.4 ps as its target, from the descriptor stores, and
added 367 pads. It has not been signed off: only the project's floorplan
check (all items pass, chains 16 and 17 clocked from their roots) and a
reading by hand of every clock pin's slew at TT, with OpenROAD on the
final database and the flow's extraction, were run on it::

    SLEW 145.5 u_desc_ram3.u_macro/clk (desc_tree_quarter1_out)
    SLEW 117.3 u_log_ram.u_macro/clk (eco_pad_log_2_out27900)
    SLEW 113.1 clkbuf_0_clk_apb/A (apb_root_out20066)
    PIN u_bridge.u_apb_reset_sync.stage1$_DFF_P_/CLK 16.3

The reset synchronizer's first stage now reads 16.3 ps (run S: 93.0 ps).
The apb tree's first buffer, though, takes 113.1 ps at its input from the
new root buffer over about 195 um (run S: 57.9 ps over about 108 um from
the port), so that wire needs a repeater. Sign-off's clock pin check reads
register clock pins, which is why run S's record shows only the first
stage.

One more finding from this layout's first route stands for the next one.
The clock ECO took 832.0 ps as its target, from descriptor store 3, and
would have padded every other branch up to it (563 pads). The quarter net
of descriptor stores 2 and 3 (``desc_tree_quarter1_out``) spans 49 um
between its pins and was routed 310.5 um, 163.5 um of it on M3 and 85.8 um
on M5. In run S's final layout the same net is 137.4 um long, and run S's
ECO target (663.4 ps) also came from the descriptor stores. The other
three quarter nets were routed within 2.3 um of their lengths in run S's
final layout.

Not run
-------

- Sign-off of the second top, its trunk report, flat timing, the summed IR
  drop and its hand-off views. The top on record stays run S.
- ``make signoff`` as one command.
