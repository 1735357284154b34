# Weta-TGX

Weta-TGX is the eight-port storage traffic generator and checker of an SSD
production-test ASIC. For each of eight drives it expands command
descriptors into write and read frames, fills their payload with a
seed-and-LBA pattern, and checks the data that the drive returns, one 64-bit
beat per core cycle. Eight copies of one hardened port partition
(`tgx_port`) sit along the north edge, and the top (`weta_tgx`) holds the
APB3 register port, a 256-tag pool shared by all ports, the tag-context
store, the mismatch logger and ten 256x128 SRAMs. It is built in ASAP7 with
an 800 MHz core clock, 250 MHz link clocks and a 100 MHz APB clock.

![Top level as routed, run U](runs/weta_tgx_routed.png)

The block is **not signed off**. The partition is: run T built it at
commit `ed2cb92` and the sign-off command gives SIGNOFF PASS on it at
`bd3b295` ([run T](runs/stray_beat_build.rst)). The top on record is run
U, built at `e582a6b` on run T's partition and judged at `8c75949`, whose
flow is the same ([run U](runs/store_leaf_build.rst)). Its whole sign-off
run gives SIGNOFF OPEN, with slack and electrical open and the other 27
groups passing, among them routing, the DRC deck, LVS, static IR drop,
equivalence, gate-level simulation, clock-domain crossings, the clock
pins, mutants and coverage. Each miss is listed below with its best figure
and what limits it, and stands in `signoff/pending`. The release bars
(`signoff run signoff/NAME.toml --release`) have not been run, because
items are open.

Release 1.0 (commit `3738955`) is the first layout built by one `make
signoff` from a clean checkout ([release build](runs/release_build.rst)).
The RTL was frozen at `9a3bc99` and changed four times since, at
`d74268b`, `72ce548`, `094a11f` and `ed2cb92`, each with a sign-off run, a
failing test or a design review as its reason. The die outline is fixed at
677.376 x 220.32 um (149,239.5 um2) and the partition's at 74.304 x
99.36 um, derived in the design plan (Floorplan, RTL freeze and die
outline). The hand-off views are not kept in the repository; `make
handoff` rebuilds them from the layout. Every run that decided something
is in the [run table](runs/README.rst).

## Targets and results

The partition's figures come from run T and the top's from run U, both
with `HOLD_DEPTH = 16`. Timing, electrical and drop figures are sign-off's
own, on the routed and extracted layouts. The clock figures come from the
project's trunk report on run U's top and run T's partition.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 0 ps (1.25 ns period) | +102.2 ps (sign-off) | [run T](runs/stray_beat_build.rst) |
| Core clock, setup at SS, top | 0 ps (1.25 ns period) | -102.1 ps on 50 endpoints (sign-off) | [run U](runs/store_leaf_build.rst) |
| Hold at SS, TT and FF, partition | 0 ps | +27.6, +17.3 and +8.5 ps (sign-off) | [run T](runs/stray_beat_build.rst) |
| Hold at SS, TT and FF, top | 0 ps | -15.2, -20.7 and -45.3 ps (sign-off), 25, 87 and 414 endpoints | [run U](runs/store_leaf_build.rst) |
| Setup and hold, flat across the hierarchy | 0 ps | setup -102.1 ps at SS, hold -15.2, -20.7 and -45.3 ps at SS, TT and FF (func and shift) | `make flat-timing` on run U |
| Slew and load, partition | Liberty, 320 ps | none over; worst 238.8 ps at SS, 229.1 ps at FF | [run T](runs/stray_beat_build.rst) |
| Slew and load, top | Liberty, 320 ps | 1,852 pins over 320 ps and 5 over the load limit at SS | [run U](runs/store_leaf_build.rst) |
| Clock pin slew at TT, top | 60 ps | within at every register clock pin, worst 45.9 ps (sign-off) | [run U](runs/store_leaf_build.rst) |
| Throughput, every port and direction | 1000 beats per 1000 link cycles | 1000 (`FIGURE link_beats_per_kcycle`) | bench run `test=workload`, in every sign-off run |
| Partition size | about 24,000 cells | 21,430 logic cells, 26,427 placed (sign-off) | [run T](runs/stray_beat_build.rst) |
| Top size | about 16,000 cells | 29,073 logic cells, 44,900 placed and routed (sign-off); 200,513 logic cells over both levels | [run U](runs/store_leaf_build.rst) |
| Partition utilization | 58% | 54.0% routed, in the outline fixed at RTL freeze | floorplan check of run T's routed partition |
| Channels between partitions | at most 12 um | 10.368 um | floorplan check of run U's routed top |
| Core insertion and skew, partitions included | 600 ps, 100 ps | 601.1 ps at SS (474.9 at TT, 403.5 at FF), skew 54.8, 58.5 and 62.0 ps at SS, TT and FF | `make trunk-report` on run U |
| Regional gate outputs, spread | 30 ps | 28.2 ps at SS, 24.2 ps at TT, 22.0 ps at FF | `make trunk-report` on run U |
| Link insertion and skew | 350 ps, 80 ps | at most 135.9 ps, skew at most 15.9 ps in every copy at SS | `make trunk-report` on run U |
| Static IR drop, partition | 0.5% | 0.034% on VDD, 0.038% on VSS (its pins as ideal supplies) | [run T](runs/stray_beat_build.rst) |
| Static IR drop, top and summed | 1.5% top, 2% summed | top 1.37% on VDD and 1.14% on VSS (sign-off), summed 1.41% and 1.18% | `make ir-sum` on run U |
| Gated core flops | at least 85% | 86.06% on run U's routed top | `make check-gating` |
| SLVT cells | at most 35% | 0.24% overall on run U's routed top | `make check-vt` |
| No control output unknown after each reset (Icarus, four-state) | 0 unknown | 0 of 18,158 samples | `make check-resets-x` |
| Scan chains, shift simulation | every chain, every scan flop | partition: 2 chains, 4,761 of 4,761 flops (run T); top: 18 chains, 45,784 of 45,784 (run U), both routed | `make scan-shift-port`, `make scan-shift-top` |
| Mutants, top and partition | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 at each level | in every sign-off run and in CI |
| Coverage, lines and branches | 90% | top 99.6% and 99.0%, partition 99.6% and 99.2% | in every sign-off run and in CI |

Open items, each also in `signoff/pending` where the sign-off command
judges it:

- Top setup: -102.1 ps at SS on 50 endpoints (-1.13 ns in all), worst from
  the tag pool's free check into its refused-free flag (run T's second top:
  -86.3 ps from a port's allocation flag into a gate enable; run S:
  -105.4 ps). Two RTL steps and setup repair on global-route parasitics
  came before. Repair at global route met setup there (+0.85 ps, run S),
  and the routed layout loses it again on wires that the router takes far
  longer than their span.
- Top hold: -15.2, -20.7 and -45.3 ps at SS, TT and FF on 25, 87 and 414
  endpoints, worst at TT and FF from the register staging into descriptor
  store 2's write data, an SRAM input whose timing rests on a typical-only
  view. Repair at the clock stage on estimates, a routed hold ECO and
  repair on global-route parasitics have been tried.
- Top electrical: 1,852 pins slew over 320 ps and 5 pins carry more than
  46.08 fF at SS. The worst nets span about 90 um in the band under the
  partitions and were routed three to four times as long (run T's second
  top: 94 um routed 380 um). Repair on the first route's extraction before
  the second route was tried in run U and broke the second route (63,520
  violations at its start against 26,803), so it was dropped.
- Top clock insertion: 601.1 ps at SS against 600 (474.9 at TT and 403.5
  at FF), latest at a sink inside partition 2 and at descriptor store 2
  (600.5 ps). The skew is within 100 ps and the gate outputs within 30 ps
  at every corner. The clock ECO only adds delay, so it pads every branch
  up to the latest sink that no pad can move, a descriptor store's
  (639.4 ps at the ECO's first route, 668.4 ps before the stores had leaf
  buffers). The gate inputs of the trunk quarter that carries ports 2 and 3
  and the descriptor gate land up to 25.2 ps after the others at SS, over
  the plan's 20 ps budget. Run S gave 622.9 ps, and five trunk designs and
  the ECO are recorded in `runs/`.
- Clock slew beyond the register pins: sign-off's 60 ps clock pin check
  reads the registers' clock pins. Read by hand at TT on run U's final
  database with the flow's extraction, every SRAM clock pin is within
  20 to 31 ps and the apb tree's first buffer within 30.1 ps, but 12
  buffer and gate inputs on the trunk and the descriptor stores' tree are
  over 60 ps, the worst an ungated column driver (107.4 ps) and the two
  half repeaters of the trunk (82.2 ps). They have not been worked on.
- Three top-level mutants survive, each invisible at the ports and
  registers at the specified clocks: APB write-data bit 10 toggling after
  capture (the core side copies the word within 5 ns), a redundant idle
  term of the frame builder, and bit 30 of a command counter (2^30 commands
  away). The surviving control mutant (port 0's descriptor engine with
  `desc_req` inverted at its load step, numbered 104 since the third RTL
  change) is equivalent at the ports, shown by a trace and a proof
  ([mutant 102](runs/mutant_102.rst)).
- Four partition mutants survive, none traced to a proof: the offset of
  `RX_BEATS_HI` with bit 1 inverted (an unaligned offset, so the read
  returns 0, which is also the true value below 2^32 beats), a term of the
  link side's idle flag (`tx_in_frame`), bit 29 of the command counter, and
  the control mutant that loads the `TX_BEATS_HI` snapshot on every read
  instead of on the `TX_BEATS_LO` read, which shows only when the low word
  carries between the two reads. The bench reaches neither counter range.
- The bench checks a stopped port's gate only through its closing term,
  the link side's idle flag in `STATUS` (`test=stopped_stray`), since the
  gate is not visible at the ports and sign-off refuses a bench that reaches
  inside the design. A scratch copy that counted the partition's clock
  edges was run by hand (run T), and is not part of the bench.
- A port whose link clock stops while its link reset is released keeps its
  gate open, since its link side never reports idle (design review R8-1).
  The bench runs every link clock, so this is not tested.
- The RTL's allocation checks in `tgx_ctx` (one request, one grant or
  cancel) are immediate assertions, which the sign-off command's Verilator
  bench does not compile. All twelve bench runs pass with them compiled in
  (Verilator `--assert`, run by hand on the final bench), a run that is
  not part of CI.
- The top holds about 29,000 logic cells against the 16,000 first
  estimated. Most of the excess is some 4,000 boundary flops that register
  the 85- to 128-bit payloads beside each partition, and the design plan
  takes the measured size (Floorplan).
- `make signoff` has not been run as one command since release 1.0. Runs
  S, T and U ran its steps one by one.

## Using it

The tools are those of the machine: OpenROAD with its ORFS flow
(`$FLOW_HOME`), Yosys with slang, Verilator, Icarus, KLayout, and `signoff`,
the sign-off command, which is the project's sign-off and the only judge of
SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command, 8 to 12 minutes from a clean checkout on 15 cores): `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement, the floorplan checks, the scan shift simulation of the placed partition with its bad cases, and `signoff run signoff/NAME.toml --early` at both levels |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, the hand-off views and the project's checks on the final layouts (about six hours on 15 cores; run U's top took 2.3 hours from placement to GDS, with its two detailed routes of 50 and 43 minutes on 12 threads; outside CI) |
| `make gds-port`, `make gds-top` | one level through routing, fill and GDS (the top builds the partition and its views first) |
| `make place-port`, `make place-top` | synthesis, floorplan, power grid, scan flops and placement of one level |
| `make report-port`, `make report-top` | placed cell counts, utilization, timing, congestion and a picture |
| `make handoff` | the block's views for chip integration in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make scan-shift-port`, `make scan-shift-top` | shift simulation through every chain of the final netlists (Verilator) |
| `make flat-timing`, `make trunk-report`, `make ir-sum` | flat timing across the hierarchy, the core clock trunk report and the summed IR drop, from both levels' sign-off runs |
| `make eco-port`, `make eco-top` | one repair round on a level's placed database, written to `build/LEVEL/eco/eco.odb`, outside `make signoff` and CI; `make eco-port` runs at `bd3b295` on run T's placed partition (hold from +6.9 to +10.0 ps with estimated wires), and `make eco-top` runs at `bd3b295` on run T's placed top, where ideal clocks and estimated wires leave nothing to repair (setup +140.9 ps, hold +17.3 ps) |
| `make check-own`, `make check-own-selftest`, `make scan-shift-selftest`, `make hierarchy-selftest`, `make check-floorplan-selftest` | the reset simulation in Icarus, the Vt mix and the gated flops, and the refusal of each check's bad case in `tests/cases/` |

`build/` holds every database and report and is never committed. Each
stage runs again only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | the self-checking testbench `weta_tgx_tb` and its reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: settings and stage scripts per level, shared procedures |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `doc/` | design plan, interface, integration notes, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project's checks must refuse |
