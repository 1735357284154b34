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

![Top level as routed](runs/weta_tgx_routed.png)

The block is **not signed off**. Its partition is signed off: run T built
it at commit `ed2cb92`, whose link side leaves a stream between frames
after a beat outside any frame, and the sign-off command gives SIGNOFF
PASS on it at `bd3b295` ([run T](runs/stray_beat_build.rst)). The top on
record is still run S, built at `094a11f` with run S's partition
([run S](runs/stop_cancel_build.rst)), so the hand-off views and the top's
figures below come from the RTL before that change. Its whole run gives
SIGNOFF FAIL on the clock pin slew of one apb pin, with slack, electrical
and the partition's level open. Run T's top routed without violations but
left 13 synchronizer first stages without a clock, so it was not signed
off; the flow now places those stages beside their second stages and
refuses a register without a clock. A second top from the clock stage on
at `1485e6d` routed with every register clocked, and has not been signed
off. Routing, the DRC deck,
LVS, static IR drop, equivalence, gate-level simulation, clock-domain
crossings, mutants and coverage pass at both levels on record. Each miss
is listed below with its best figure and what limits it, and stands in
`signoff/pending`. The release bars (`signoff run signoff/NAME.toml
--release`) have not been run, because items are open.

Release 1.0 (commit `3738955`) is the first layout built by one `make
signoff` from a clean checkout ([release build](runs/release_build.rst)).
The RTL was frozen at `9a3bc99` and changed four times since, at
`d74268b`, `72ce548`, `094a11f` and `ed2cb92`, each with a sign-off run, a
failing test or a design review as its reason. The die outline is fixed at
677.376 x 220.32 um (149,239.5 um2) and the partition's at 74.304 x
99.36 um, derived in the design plan (Floorplan, RTL freeze and die
outline). The hand-off views are not kept in the repository; `make
handoff` rebuilds them from the layout.

## Targets and results

The partition's figures come from run T, the layout of `ed2cb92`, and the
top's from run S, the layout of `094a11f`, both with `HOLD_DEPTH = 16`.
Timing, electrical and drop figures are sign-off's own, on the routed and
extracted layouts. The clock figures come from the project's trunk report
on run S's layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 0 ps (1.25 ns period) | +102.2 ps (sign-off) | [run T](runs/stray_beat_build.rst) |
| Core clock, setup at SS, top | 0 ps (1.25 ns period) | -105.4 ps on 81 endpoints (sign-off) | [run S](runs/stop_cancel_build.rst) |
| Hold at SS, TT and FF, partition | 0 ps | +27.6, +17.3 and +8.5 ps (sign-off) | [run T](runs/stray_beat_build.rst) |
| Hold at SS, TT and FF, top | 0 ps | -22.2, -55.1 and -89.8 ps (sign-off), 10, 125 and 390 endpoints | [run S](runs/stop_cancel_build.rst) |
| Setup and hold, flat across the hierarchy | 0 ps | setup -105.4 ps at SS, hold -33.8, -55.1 and -89.8 ps at SS, TT and FF (func and shift) | `make flat-timing` on run S |
| Slew and load, partition | Liberty, 320 ps | none over; worst 238.8 ps at SS, 229.1 ps at FF | [run T](runs/stray_beat_build.rst) |
| Slew and load, top | Liberty, 320 ps | 1,703 pins over 320 ps and 13 over the load limit at SS | [run S](runs/stop_cancel_build.rst) |
| Clock pin slew at TT, top | 60 ps | 93.0 ps on one pin of the apb tree, every other within | [run S](runs/stop_cancel_build.rst) |
| Throughput, every port and direction | 1000 beats per 1000 link cycles | 1000 (`FIGURE link_beats_per_kcycle`) | bench run `test=workload`, in every sign-off run |
| Partition size | about 24,000 cells | 21,430 logic cells, 26,427 placed (sign-off) | [run T](runs/stray_beat_build.rst) |
| Top size | about 16,000 cells | 29,073 logic cells, 45,318 placed and routed (sign-off); 202,049 logic cells over both levels | [run S](runs/stop_cancel_build.rst) |
| Partition utilization | 58% | 54.0% routed, in the outline fixed at RTL freeze | floorplan check of run T's routed partition |
| Channels between partitions | at most 12 um | 10.368 um (run S's routed top) | floorplan check of the routed top |
| Core insertion and skew, partitions included | 600 ps, 100 ps | 622.9 ps at SS (505.9 at TT, 439.5 at FF), skew 76.7, 88.6 and 95.9 ps at SS, TT and FF | `make trunk-report` on run S |
| Regional gate outputs, spread | 30 ps | 20.8 ps at SS, 19.1 ps at TT, 18.3 ps at FF | `make trunk-report` on run S |
| Link insertion and skew | 350 ps, 80 ps | at most 123.4 ps, skew at most 14.0 ps in every copy at SS | `make trunk-report` on run S |
| Static IR drop, partition | 0.5% | 0.034% on VDD, 0.038% on VSS (its pins as ideal supplies) | [run T](runs/stray_beat_build.rst) |
| Static IR drop, top and summed | 1.5% top, 2% summed | top 1.45% on VDD and 1.20% on VSS (sign-off), summed 1.48% and 1.23% | `make ir-sum` on run S |
| Gated core flops | at least 85% | 86.06% on run S's routed layouts | `make check-gating` |
| SLVT cells | at most 35% | 0.23% overall on run S's routed layouts | `make check-vt` |
| No control output unknown after each reset (Icarus, four-state) | 0 unknown | 0 of 18,158 samples | `make check-resets-x` |
| Scan chains, shift simulation | every chain, every scan flop | partition: 2 chains, 4,761 of 4,761 flops (run T); top: 18 chains, 45,784 of 45,784 (run S), both routed | `make scan-shift-port`, `make scan-shift-top` |
| Mutants, top and partition | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 at each level | in every sign-off run and in CI |
| Coverage, lines and branches | 90% | top 99.6% and 99.0%, partition 99.6% and 99.2% | in every sign-off run and in CI |

Open items, each also in `signoff/pending` where the sign-off command
judges it:

- The top at the current RTL: run T's top was routed with the current
  partition but lost 13 synchronizer first stages' clock pins in the tree
  builder, so the block's layout on record is run S's, whose partitions
  predate `ed2cb92` and whose partition missed its slew limit at FF by
  7 ps on one net. A second top at `1485e6d` is routed and not yet signed
  off (run T).
- Top setup: -105.4 ps at SS on 81 endpoints (-3.49 ns in all), worst from
  port 0's lookup capture register into the context arbiter's tag register
  (run R: -120.4 ps). Two RTL steps and setup repair on global-route
  parasitics came before. Repair at global route met setup there
  (+0.85 ps), and the routed layout loses it again; run S's paths have not
  been traced.
- Top hold: -22.2, -55.1 and -89.8 ps at SS, TT and FF on 10, 125 and 390
  endpoints, worst at TT and FF from the register staging into descriptor
  store 3's write data (run R: -24.3, -20.1 and -53.3 ps). Repair at the
  clock stage on estimates, a routed hold ECO and repair on global-route
  parasitics have been tried.
- Top clock: insertion 622.9 ps at SS against 600 (505.9 at TT and 439.5
  at FF), latest at a descriptor store, with every group's mean between
  584.7 and 608.4 ps at SS. The skew is within 100 ps and the gate outputs
  within 30 ps at every corner. The clock ECO only adds delay, so it pads
  every branch up to the latest sink that no pad can move, the descriptor
  stores' (663.4 ps at the ECO's first route). Five trunk designs and the ECO are
  recorded in `runs/`. In run T's first route the quarter net of
  descriptor stores 2 and 3 spans 49 um and was routed 310.5 um, mostly on
  M3 and M5, and the ECO's target rose to 832.0 ps; run S's final layout
  has the same net at 137.4 um.
- Top clock pin slew: one pin at 93.0 ps at TT against 60 ps in run S, the
  first stage of the apb reset synchronizer, which stands by its reset pin
  at the west edge on a leaf whose buffer and other sinks lie about 115 um
  east. The flow now moves each synchronizer's first stage beside its
  second and drives the apb root wire from a buffer beside the `clk_apb`
  pin. In run T's second top, not signed off, the first stage reads
  16.3 ps at TT by hand, but the apb tree's first buffer takes 113.1 ps at
  its input from that root buffer over about 195 um, so the wire needs a
  repeater.
- Clock slew beyond the register pins: sign-off's 60 ps clock pin check
  reads the registers' clock pins. Read by hand with OpenROAD on run S's
  final database and the flow's extraction at TT, the slew is also over
  60 ps at the clock pins of descriptor stores 3 and 2 (174.7 and
  139.6 ps, both on the quarter net above), the log store (117.4 ps) and
  the inputs of two ungated column drivers (101.8 and 89.6 ps). Sign-off
  does not read these pins, and they have not been worked on.
- Top electrical: 1,703 pins slew over 320 ps and 13 pins carry more than
  46.08 fF at SS, on routed wires longer than estimated, the worst load on
  the context store's read data copy for ports 0 to 3 (62.8 fF; run R:
  1,750 and 9 pins).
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

## After release 1.0

Between the release and run S the main branch moved on by one RTL step
and four changes of the core clock, which run S is the first to build from
an empty build folder. Commit `593cd32` registers the register answers once per half of
the row and picks the mismatch log's record with a one-hot select, the two
cones that release 1.0 still carried across the row in one cycle (design
review R7). Store and partition register accesses take 7 core cycles
instead of 6, which software does not see. Commit `6c41e40` moves the
trunk's buffers into the channels between partitions, so that its wires run
on M6 over the partitions instead of through the crowded clock channel
([clock arrivals by stage](runs/top_clock_balance.rst),
[trunk over the partitions](runs/top_trunk_channels.rst)). Commit `acda405`
splits the ungated top's clock into eight column trees, each hung on the
trunk's quarter buffer above it through a head buffer of its own, and sets
the library's slew limit on the whole top in its constraints, so that
repair sees the partitions' pins
([ungated top in column trees](runs/top_ungated_columns.rst)). Since
`ca2bdb0` the top is routed twice: a clock ECO reads every clock sink's
arrival on the extracted first route, pads each branch and each leaf
buffer up to the latest sink that no pad can move, puts the pads into the
global-routed database and routes it again
([routed clock ECO](runs/top_clock_eco.rst)). The partition signed off
at `40af13e` (SIGNOFF PASS) at depth 23, whose bench reads back all eight
descriptor stores. Run R's top takes run J's global route (built from
synthesis at `acda405` on the release build's partition layout), is routed
with the clock ECO at `ca2bdb0` and was signed off in one whole run
(SIGNOFF OPEN on slack and electrical). Run S builds the same flow on the
RTL of `094a11f` from synthesis on, at both levels:

| Figure | Release 1.0 | Run H (`6c41e40`) | Run J (`acda405`) | Run R (`ca2bdb0`) | Run S (`094a11f`) |
|---|---|---|---|---|---|
| Setup at SS, endpoints | -141.8 ps, 67 | -124.0 ps, 104 | -103.0 ps, 89 | -120.4 ps, 76 | -105.4 ps, 81 |
| Hold at SS, TT, FF | -121.7, -173.6, -205.5 ps | -103.2, -83.8, -73.9 ps | -31.6, -63.7, -94.5 ps | -24.3, -20.1, -53.3 ps | -22.2, -55.1, -89.8 ps |
| Slew and load, pins over at SS | 2,237 and 24 | 1,774 and 28 | 1,700 and 11 | 1,750 and 9 | 1,703 and 13 |
| Clock pin slew at TT (limit 60 ps) | 150.1 ps | 261.8 ps | 34.5 ps | within (clocks group passes) | 93.0 ps on one apb pin |
| Skew at the port registers (limit 62.5 ps) | within | 91.2 ps | 6.7 ps | within (clocks group passes) | within |
| Static drop on VDD at the top (share 1.5%), summed | 1.42%, 1.45% | 1.47%, 1.50% | 1.37%, 1.40% | 1.40%, 1.43% | 1.45%, 1.48% |
| Trunk report at SS: gate output spread (limit 30 ps) | 56.7 ps | 24.5 ps | 33.5 ps | 34.7 ps (29.1 at TT, 26.2 at FF) | 20.8 ps (19.1 at TT, 18.3 at FF) |
| Trunk report at SS: insertion, skew | 759.6, 233.3 ps | 713.3, 214.5 ps | 637.9, 137.7 ps | 638.6, 49.5 ps | 622.9, 76.7 ps |
| Trunk report: skew at TT, FF | 240.3, 245.8 ps | 170.0, 144.8 ps | 133.6, 134.0 ps | 65.3, 77.5 ps | 88.6, 95.9 ps |
| Flat timing, setup at SS and hold at FF | -141.8 and -205.5 ps | -195.0 and -79.6 ps | -103.0 and -94.5 ps | -120.4 and -53.3 ps | -105.4 and -89.8 ps |

In run R the core skew is within its 100 ps limit at every corner, and
routing, DRC and LVS pass. The ECO pads every branch up to the latest
sink that no pad can move, descriptor stores 2 and 3, whose quarter net
is routed 40 um round the crowded band above the stores, so the insertion
stays at 638.6 ps at SS. The gates of the quarter west of the centre land
about 30 ps after the rest, so the gate outputs spread 34.7 ps at SS.
Setup lost 17 ps on run J's worst path, a data path through a long routed
wire at the centre, and 1,750 pins still slew over the limit. In run J
the clocks group of sign-off first passed (clock pin slew and the port
registers' skew). Hold repair on
global-route parasitics (run F), padding the tree at global route (run G),
moving the column drivers to the gate row (run K), the default wire
rule on the stores' quarter nets (run L), the descriptor stores' tree on a
row between the SRAMs (run P) and the clock ECO rerouted in the router's
own session (run Q, which broke routing, DRC and LVS) were tried and
dropped.

In run S the gate outputs come within 30 ps at every corner and the core
skew stays within 100 ps, while the insertion at SS falls to 622.9 ps. The
ECO's target on its own extraction of the first route was 663.4 ps; the
difference from sign-off's extraction of the second route has not been
traced. Hold at TT
and FF is worse than in run R, whose global route came from run J's
placement, and one apb clock pin is new over the clock slew limit.

## Using it

The tools are those of the machine: OpenROAD with its ORFS flow
(`$FLOW_HOME`), Yosys with slang, Verilator, Icarus, KLayout, and `signoff`,
the sign-off command, which is the project's sign-off and the only judge of
SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command, 8 to 12 minutes from a clean checkout on 15 cores): `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement, the floorplan checks, the scan shift simulation of the placed partition with its bad cases, and `signoff run signoff/NAME.toml --early` at both levels |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, the hand-off views and the project's checks on the final layouts (run S's steps took about six hours on 15 cores, with the top's two detailed routes on 8 threads; run T's two top routes took 45 and 41 minutes on 12; outside CI) |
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
