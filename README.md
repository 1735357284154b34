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

**Release 1.0** (commit `3738955`), whose layout is built from commit
`172551e`, is **not signed off**. One
`make signoff` from a clean checkout, with the threads pinned, rebuilt both
levels from their sources to GDS and ran the sign-off command and the
project's checks on the final layouts ([release build](runs/release_build.rst)).
The partition `tgx_port` gives SIGNOFF PASS, and its routed utilization,
which sign-off does not judge, misses its target. At the top, setup, hold,
slew and load, and clock pin slew stay open. The other checks pass, among
them routing, the DRC deck (no marker), LVS, static IR drop, equivalence,
gate-level simulation, clock-domain crossings, mutants and coverage.

In the build itself the top's verdict was SIGNOFF FAIL, because its record
check compared the run with figures that commit `172551e` still held from
an older layout. Repeated on the same layout with the release commit's
recorded figures, the run gives SIGNOFF OPEN, with 27 checks passed and
slack, clocks and electrical open. The trunk report and flat timing miss as
well. Each miss is listed below with its best figure and what limits it,
and stands in `signoff/pending` at the release commit. The release bars (`signoff run
signoff/weta_tgx.toml --release`) have not been run, because items are
open. The clean build repeated the earlier build of the same commit
exactly, and its trunk report, the hand-off document
[Core clock trunk report](doc/trunk_report.rst), matches the committed one
figure by figure.

The RTL was frozen at `9a3bc99` and changed twice since, at `d74268b` and
`72ce548`, each time with a sign-off run and a design review as its reason.
The die outline is fixed at 677.376 x 220.32 um (149,239.5 um2), derived in
the design plan (RTL freeze and die outline). The hand-off views of the
release come from the release build's layout and are not kept in the
repository; `make handoff` rebuilds them.

## Targets and results

Each figure comes from the release build at commit `172551e` unless its run
says otherwise (records in `runs/`), all with `HOLD_DEPTH = 23`. Timing,
electrical and drop figures are sign-off's own, on the routed and extracted
layouts. The clock figures come from the project's trunk report on the
same layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 0 ps (1.25 ns period) | +113.3 ps (sign-off) | [release build](runs/release_build.rst) |
| Core clock, setup at SS, top | 0 ps (1.25 ns period) | -141.8 ps on 67 endpoints at the mismatch log's record select, -124.0 ps at the register answer OR | [release build](runs/release_build.rst), [register paths](runs/top_register_paths.rst) |
| Hold at SS, TT and FF, top | 0 ps | -121.7, -173.6 and -205.5 ps (sign-off), 841, 1,846 and 2,607 endpoints | [release build](runs/release_build.rst) |
| Hold at SS, TT and FF, partition | 0 ps | +32.0, +17.5 and +9.2 ps (sign-off) | [release build](runs/release_build.rst) |
| Setup and hold, flat across the hierarchy | 0 ps | setup -141.8 ps at SS, hold -205.5 ps at FF (func and shift) | `make flat-timing` |
| Throughput, every port and direction | 1000 beats per 1000 link cycles | 1000 (`FIGURE link_beats_per_kcycle`) | bench run `test=workload`, in every sign-off run |
| Partition size | about 24,000 cells | 24,128 logic cells, 29,349 placed (sign-off) | [release build](runs/release_build.rst) |
| Top size | about 16,000 cells | 28,883 logic cells, 47,046 placed and routed (sign-off) | [release build](runs/release_build.rst) |
| Partition utilization | 58% | 58.0% placed, 59.4% routed (hold repair for a 12 ps margin) | floorplan check in `make signoff`, [hold buffer classes](runs/hold_buffer_classes.rst) |
| Channels between partitions | at most 12 um | 10.368 um (routed top) | floorplan check of the routed top, [release build](runs/release_build.rst) |
| Core insertion and skew, partitions included | 600 ps, 100 ps | 759.6 ps and 233.3 ps at SS, 628.3 ps and 240.3 ps at TT, skew 245.8 ps at FF | `make trunk-report` |
| Regional gate outputs, spread | 30 ps | 56.7 ps at SS, 52.6 ps at TT, 50.7 ps at FF (3.9 ps at the clock stage, estimate) | `make trunk-report` |
| Link insertion and skew | 350 ps, 80 ps | at most 183.2 ps, skew 28.6 ps in every copy at SS | `make trunk-report` |
| Static IR drop, partition | 0.5% | 0.029% on VDD, 0.047% on VSS (its pins as ideal supplies) | [release build](runs/release_build.rst) |
| Static IR drop, top and summed | 1.5% top, 2% summed | top 1.42% on VDD and 1.12% on VSS (sign-off), summed 1.45% and 1.17% | `make ir-sum` |
| Gated core flops | at least 85% | 87.65% on the routed layouts | gating check in `make signoff` |
| SLVT cells | at most 35% | 0.25% overall on the routed layouts | Vt check in `make signoff` |
| No control output unknown after each reset (Icarus, four-state) | 0 unknown | 0 of 18,158 samples | `make check-resets-x` |
| Scan chains, shift simulation | every chain, every scan flop | partition: 2 chains, 5,269 of 5,269 flops; top: 18 chains, 49,694 of 49,694 (both routed) | `make scan-shift-port`, `make scan-shift-top` |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | [release build](runs/release_build.rst) |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | [release build](runs/release_build.rst) |
| Coverage, lines and branches | 90% | top 99.5% and 99.0%, partition 99.6% and 99.2% | [release build](runs/release_build.rst), in CI |

Open items, each also in `signoff/pending` where the sign-off command
judges it:

- Top setup: -141.8 ps at SS on 67 endpoints, after three attempts (two RTL
  steps and setup repair on global-route parasitics, which took the first
  route's -834.3 ps to this). Two cones still cross the row in one cycle:
  the log's record select (`write_port` choosing one of eight held records
  that span the row) and the OR of the eight register answers.
- Top hold: -205.5 ps at FF on 2,607 endpoints (926 SRAM inputs, 1,015 flop
  data inputs, 492 scan inputs, 174 partition inputs). Each is a launch on
  an earlier clock group than its capture: hold is repaired at the clock
  stage, whose estimates show the tree balanced, and the routed groups
  spread over 245.8 ps at FF. A routed hold ECO inserted 12,927 buffers and
  could not reroute them in 45 minutes, and hold repair on global-route
  parasitics had not finished its first pass in 11 minutes.
- Top clock: gate outputs spread 56.7 ps, insertion 759.6 ps at the
  descriptor stores and skew 233.3 ps at SS. The gates' clock pins land at
  363 to 419 ps, where the clock stage estimated 219 to 222 ps; the
  descriptor stores' tree spans the width and lands last, and the ungated
  top's own tree alone spans 208 ps. Three trunk designs have missed these
  limits (the first trunk, the 90 um stretches with repeaters and the
  triple-width rule, and a routed clock ECO that could not be rerouted).
  After the release a fourth, with the trunk over the partitions (run H),
  brought the gate outputs within 24.5 ps and every gated group within
  600 ps, and a fifth, with the ungated top in eight column trees on the
  trunk (run J), brought insertion to 637.9 ps and skew to 137.7 ps at SS,
  with the gate outputs at 33.5 ps, and the routed clock ECO (run R)
  brought the skew within 100 ps at every corner (below).
- Top electrical: 2,237 pins slew over 320 ps at SS and 24 pins carry more
  than 46.08 fF, on routed wires longer than estimated; repair on
  global-route parasitics made no progress in 5 minutes on 51,000 nets.
  10 clock pins slew above 60 ps at TT (150.1 ps worst), on leaf nets
  routed round the crowded centre; in run J every clock pin is within
  60 ps (34.5 ps worst), and 1,700 pins still slew over 320 ps.
- The partition's routed utilization is 59.4% against the 58% that sized it.
  947 of its 2,672 hold buffers sit on scan links for the 12 ps margin alone;
  a 6 ps margin would leave about 92 of them, and needs both levels rebuilt.
- After a stop, a tag request already waiting at the port's tag limit is
  still granted, so the port issues one more command, which the interface
  specification does not allow. The bench does not check for it; it needs
  an RTL change or a caveat in the specification
  ([mutant 102](runs/mutant_102.rst)).
- The top holds about 29,000 logic cells against the 16,000 first
  estimated. Most of the excess is some 4,000 boundary flops that register
  the 85- to 128-bit payloads beside each partition, and the design plan
  takes the measured size (Floorplan).
- Three top-level mutants survive, each invisible at the ports and
  registers at the specified clocks: APB write-data bit 10 toggling after
  capture (the core side copies the word within 5 ns), a redundant idle
  term of the frame builder, and bit 30 of a command counter (2^30 commands
  away). The surviving control mutant (port 0's descriptor engine with
  `desc_req` inverted at its load step) is equivalent at the ports, shown
  by a trace and a proof ([mutant 102](runs/mutant_102.rst)).
- Four partition mutants survive, none traced to a proof: the offset of
  `RX_BEATS_HI` with bit 1 inverted (an unaligned offset, so the read
  returns 0, which is also the true value below 2^32 beats), a term of the
  link side's idle flag (`tx_in_frame`), bit 29 of the command counter, and
  the control mutant that loads the `TX_BEATS_HI` snapshot on every read
  instead of on the `TX_BEATS_LO` read, which shows only when the low word
  carries between the two reads. The bench reaches neither counter range.
- At release 1.0 the bench reads back descriptor words of store 2 only, so
  a fault in the read path of any other store goes unseen there. Since the
  release, `test=regs` reads back all eight stores and `test=core_reset`
  checks the descriptors of all eight after the reset.

## After release 1.0

The main branch has moved on from the release by one RTL step and four
changes of the core clock, none yet rebuilt by `make signoff` from a clean
checkout. Commit `593cd32` registers the register answers once per half of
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
([routed clock ECO](runs/top_clock_eco.rst)). The partition signs off
again at `40af13e` (SIGNOFF PASS), whose bench reads back all eight
descriptor stores. The top's figures, `runs/signoff.csv` and
`signoff/pending` come from run R, whose top takes run J's global route
(built from synthesis at `acda405` on the release build's partition
layout), is routed with the clock ECO at `ca2bdb0` and was signed off in
one whole run (SIGNOFF OPEN on slack and electrical):

| Figure | Release 1.0 | Run H (`6c41e40`) | Run J (`acda405`) | Run R (`ca2bdb0`) |
|---|---|---|---|---|
| Setup at SS, endpoints | -141.8 ps, 67 | -124.0 ps, 104 | -103.0 ps, 89 | -120.4 ps, 76 |
| Hold at SS, TT, FF | -121.7, -173.6, -205.5 ps | -103.2, -83.8, -73.9 ps | -31.6, -63.7, -94.5 ps | -24.3, -20.1, -53.3 ps |
| Slew and load, pins over at SS | 2,237 and 24 | 1,774 and 28 | 1,700 and 11 | 1,750 and 9 |
| Clock pin slew at TT (limit 60 ps) | 150.1 ps | 261.8 ps | 34.5 ps | within (clocks group passes) |
| Skew at the port registers (limit 62.5 ps) | within | 91.2 ps | 6.7 ps | within (clocks group passes) |
| Static drop on VDD at the top (share 1.5%), summed | 1.42%, 1.45% | 1.47%, 1.50% | 1.37%, 1.40% | 1.40%, 1.43% |
| Trunk report at SS: gate output spread (limit 30 ps) | 56.7 ps | 24.5 ps | 33.5 ps | 34.7 ps (29.1 at TT, 26.2 at FF) |
| Trunk report at SS: insertion, skew | 759.6, 233.3 ps | 713.3, 214.5 ps | 637.9, 137.7 ps | 638.6, 49.5 ps |
| Trunk report: skew at TT, FF | 240.3, 245.8 ps | 170.0, 144.8 ps | 133.6, 134.0 ps | 65.3, 77.5 ps |
| Flat timing, setup at SS and hold at FF | -141.8 and -205.5 ps | -195.0 and -79.6 ps | -103.0 and -94.5 ps | -120.4 and -53.3 ps |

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

## Using it

The tools are those of the machine: OpenROAD with its ORFS flow
(`$FLOW_HOME`), Yosys with slang, Verilator, Icarus, KLayout, and `signoff`,
the sign-off command, which is the project's sign-off and the only judge of
SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command, 8 to 12 minutes from a clean checkout on 15 cores): `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement, the floorplan checks, the scan shift simulation of the placed partition with its bad cases, and `signoff run signoff/NAME.toml --early` at both levels |
| `make signoff` | both levels from their sources to GDS, `signoff run` at each level, the hand-off views and the project's checks on the final layouts (about three hours at release 1.0, before the top was routed twice; outside CI) |
| `make gds-port`, `make gds-top` | one level through routing, fill and GDS (the top builds the partition and its views first) |
| `make place-port`, `make place-top` | synthesis, floorplan, power grid, scan flops and placement of one level |
| `make report-port`, `make report-top` | placed cell counts, utilization, timing, congestion and a picture |
| `make handoff` | the block's views for chip integration in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make scan-shift-port`, `make scan-shift-top` | shift simulation through every chain of the final netlists (Verilator) |
| `make flat-timing`, `make trunk-report`, `make ir-sum` | flat timing across the hierarchy, the core clock trunk report and the summed IR drop, from both levels' sign-off runs |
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
