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

![Top level after global placement](runs/weta_tgx_placed.png)

The block is **not signed off**. The partition `tgx_port` is routed, and its
whole sign-off run gives SIGNOFF PASS at commit `fd1da61`
([partition sign-off](runs/partition_signoff.rst)); scan chains are not
stitched yet, so that run takes the scan ports as inserted later. The top
has been carried through placement only: its clock trunk, routing and
sign-off run are the next stage, and only a run of both levels together can
sign the block off.

## Targets and results

Each figure names the run that made it (records in `runs/`), all with
`HOLD_DEPTH = 23`. The partition's figures are sign-off's own, on the routed
and extracted layout. The top's come from its placement at commit `87bad5c`,
with ideal clocks and estimated parasitics, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns | +113.3 ps routed, extracted (sign-off) | [partition sign-off](runs/partition_signoff.rst) |
| Core clock, setup at SS, top | 1.25 ns, WNS at least -62 ps at placement | +43.5 ps | [first placement](runs/first_placement.rst) |
| Hold at SS and FF, partition | 0 ps | +20.9 ps at SS, +5.5 ps at FF (sign-off) | [partition sign-off](runs/partition_signoff.rst) |
| Hold at SS and FF, top | 0 ps | not measured (no clock tree yet) | open |
| Throughput, every port and direction | 1000 beats per 1000 link cycles | 1000 (`FIGURE link_beats_per_kcycle`) | bench, `+test=workload` |
| Partition size | about 24,000 cells | 24,016 logic cells at synthesis, 25,317 placed | [hold buffer sizing](runs/hold_depth_sizing.rst) |
| Top size | about 16,000 cells | 27,997 logic cells at synthesis, 35,326 placed | [first placement](runs/first_placement.rst) |
| Partition utilization | 58% | 58.5% routed (sign-off) | [partition sign-off](runs/partition_signoff.rst) |
| Channels between partitions | at most 12 um | 10.368 um | floorplan check |
| Core insertion, skew, gate spread | 600 ps, 100 ps, 30 ps | top trunk not built; inside the partition a mean of 189 ps from its pin at SS (budget 250 ps) | [partition sign-off](runs/partition_signoff.rst) |
| Link insertion and skew | 350 ps, 80 ps | mean 160 ps at SS; skew over both partition clocks 25.1 ps | [partition sign-off](runs/partition_signoff.rst) |
| Static IR drop, partition | 0.5% | 0.052% (own pins, ideal supplies) | [partition sign-off](runs/partition_signoff.rst) |
| Gated core flops | at least 85% | 88.7% at synthesis | [gated flops](runs/gated_flops.rst) |
| SLVT cells | at most 35% | 0% at placement | [first placement](runs/first_placement.rst), `make check-vt` |
| No control output unknown after each reset (Icarus, four-state) | 0 unknown | 0 of 18,158 samples at `7e49bd8` | `make check-resets-x` |
| Static IR drop, top and summed | 1.5% top, 2% summed | not run | open |
| Mutants, top | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| Coverage, lines and branches | 90% | top 99.5% and 99.0%, partition 99.6% and 99.2% | `signoff run --only coverage` |

Open items, each also in `signoff/pending` where the sign-off command
judges it. The top's RTL changed after the placement run (gated return
registers, the link-reset-needed port), so its placed figures will be
renewed by the next run.

- The top holds about 28,000 logic cells against the plan's 16,000. Most of
  the excess is some 4,000 boundary flops that register the 85- to 128-bit
  payloads beside each partition. The planned size is corrected to this
  figure, not padded or cut.
- Global routing of the top overflows by about 5,100 at placement, where the
  eight ports' tag, lookup and log buses meet the pool and arbiter above the
  keep-out.
- One top-level mutant short of the bar (25 of 30). The survivors are listed
  in `signoff/pending` with the reason each one is not seen at the ports.

## Using it

The tools are those of the machine: OpenROAD with its ORFS flow
(`$FLOW_HOME`), Yosys with slang, Verilator, Icarus, KLayout, and `signoff`,
the sign-off command, which is the project's sign-off and the only judge of
SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command, 6 to 9 minutes from a clean checkout on 15 cores): `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement, the floorplan checks and `signoff run --early` at both levels |
| `make place-port`, `make place-top` | synthesis, floorplan, power grid, scan flops and placement of one level |
| `make report-port`, `make report-top` | placed cell counts, utilization, timing, congestion and a picture |
| `make check-floorplan` | holds the placed levels to the floorplan targets |
| `make check-own`, `make check-own-selftest` | the project's own checks (reset simulation in Icarus, Vt mix, gated flops) and their refusal of the bad cases in `tests/cases/` |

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
