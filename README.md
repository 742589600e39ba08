# Bhangra-VNM

Bhangra-VNM is the tenant overlay VNI mapper of a 2x400G SmartNIC. On
transmit it maps a 12-bit tenant and a 20-bit HPC job ID to a 24-bit VNI and
returns the 8-byte VXLAN or Geneve header and a UDP source port. On receive it
maps the VNI back and drops packets whose inner tenant and job don't match.
Each direction has a two-way cuckoo table of 8,192 SEC-DED protected entries
with an eight-entry stash, and takes two lookups per cycle. The block is built
in ASAP7 at 1.1 GHz as eight identical bank partitions (`vnm_partition`) and a
top level (`bhangra_vnm`), with 64 `fakeram_256x64` macros.

![Routed top level, run T33](doc/images/bhangra_vnm_routed.png)

The picture shows the final database of run T33 (1,205.9 x 182.0 um):
eight partitions as abstracts, the TX band to the north, the RX band to the
south and the 120 um center column. It was drawn by `flow/common/image.tcl`
and scaled down.

**The design is not signed off.** The RTL, the testbenches, the constraints
and the flow exist at full size. The RTL was frozen at commit 5be8f1f and
has changed five times since, each time for a report line (listed in the
specification's section on RTL freeze, the last in commit d4b23d0). The
partition `vnm_partition` is routed to GDS on its 132.3 x 129.6 um outline
and passed a whole `signoff` run (SIGNOFF PASS, run P9, scripts of commit
898b4f3), and passed again on the same layout from the checkouts of
commits f1c3e95, 285ecb2, e9681cc and a30093c.

The top has been taken through every stage of the flow to GDS. Run T33
(scripts of commit 88e1688, which place the response crossbars' result
registers at the center column's edge) is the newest final database: its
final stage reads -139.4 ps of setup at SS, TNS -1.49 ns, and +21.8 ps of
hold at SS, with 507 slew misses. It has had no `signoff` run or project
check yet, so the figures below stay those of T30. Run T30
(the RTL of commit d4b23d0, whose crossbars merge the update responses per
way, through the routed repair of commit e089649) is the latest final
database. Its whole `signoff` run passed 26 checks, among them
drc, lvs, routing, grid, ir (1.24% on VDD, 1.28% on VSS against 1.5%),
power, equiv, rtl, crossings, gatesim, bench, coverage, mutants and levels.
Port register skew now passes (24.1 ps at SS against 45.45 ps), and
`clocks` failed only on its pending row, which has been removed. `slack`
(-167.9 ps at SS, TNS -32.83 ns, and -11.3 ps of hold at FF) and
`electrical` (616 slew and 3 capacitance misses) stay open. The open items
are listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, setup WNS >= 0 | partition +9.0 ps setup, +1.7 ps hold (routed, sign-off); top final -167.9 ps setup at SS (TNS -32.83 ns, 1,150 endpoints), -11.3 ps worst hold at FF (sign-off; T28 -428.2 ps, T25 -1011.5 ps) | P9, 898b4f3; T30, d4b23d0 with scripts of e089649 |
| sustained lookups, uniform keys | >= 1.8 per cycle per direction | 2.000 TX, 2.000 RX | bench run `workload`, 6a86835 |
| lookup latency without contention | <= 14 cycles | 12 | bench run `latency`, 6a86835 |
| partition utilization | 53% | 52.41% routed (49.21% placed) | P8, 6d8be21; P9, 898b4f3 |
| channels between partitions | <= 12 um | 4.16 to 4.21 um (final top, layout check) | T30 |
| strip aspect | about 6 : 1 | 1,205.9 x 182.0 um (6.63 : 1, final top) | T30 |
| routing layers | partition M1-M6, top M1-M7 | partition signals M2-M6, clock M4-M6, no router, routing-check or DRC violation; top routed M2-M7 with no router violation, routing and drc checks passed | P9, 898b4f3; T30 |
| SLVT share | <= 32% of cells | partition 11.3% (routed), top 12.01% (final) | P9; T30 |
| static IR drop | 1.0% partition, 1.5% top | partition 0.63% (estimate: typical-only macro view); top 1.24% on VDD and 1.28% on VSS with M7 every 2.7 um (sign-off; 2.19% with M7 every 10.8 um, T25) | P9, 898b4f3; T30 |
| modes and scan | func and shift, full scan, clock gating | every flop a scan flop; 2 chains per partition, 17 at the top; 56 clock gates per partition, 228 at the top; shift through all 17 top chains (43,292 flops) passes on the final netlist | P9; T30 |
| no 256x128 macro | none in any netlist or GDS | none in the platform copy, the netlists and both levels' GDS (`scripts/check_no_256x128.sh`) | CI; P9; T30 |
| cells | partition 22,000 planned; top 18,000 planned | partition 12,042 at synthesis; top 47,223 at synthesis | first synthesis at depth 12; top at d4b23d0 |

The planned sizes came from an estimate. At the first synthesis a partition
had 10,776 cells at a `BANK_QUEUE_DEPTH` of 8, so the depth was set to 12, the
top of the accepted range, which gives 12,050. The specification now states
that size. The top holds 47,223 cells, mostly in the reorder buffers and their
eight-way result writes, against the 54,000 that the size check allows. It had
44,525 at RTL freeze, the second update-response stage added 2,076, the
second update-request stage 1,890, keeping the first request stage's four
register sets apart in synthesis 121, and the two changes to the engine's
stash logic 759. Merging the update responses per way in the crossbars took
2,148 off.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the
Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, both benches with coverage and mutants, the partition flow through placement with its checks, and the early sign-off of both levels |
| `make partition`, `make top` | synthesis, floorplan, power grid, pins and placement of a level |
| `make partition-final` | the partition's clock tree, routing, fill and GDS |
| `make top-final` | the top's clock tree, routing, timing repair on the routed database, fill and GDS, on the routed partition's views |
| `make signoff` | every level to GDS, `signoff run` at each level and the project's own checks (hours, outside CI) |
| `make model` | the Murphi models of relocation and of the bank pipeline (outside CI) |
| `signoff run signoff/NAME.toml` | a whole sign-off run of a level |

`build/` is where every result goes. Stages rerun when the content of their
inputs changes, and `THREADS` (4 by default) fixes the thread count, so that a
run repeats exactly.

## Documents

- `doc/specification.rst`: the structure, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, registers, commands and ordering rules, enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/floorplan.rst` and `doc/flow.rst`: the derived sizes, budgets and flow
- `doc/models.rst` and `doc/verification.rst`: the models, the benches and their results
- `runs/README.rst`: the table of runs and a record of each run that decided something

## Open items

- T33's final database (-139.4 ps at SS, TNS -1.49 ns, final stage only)
  waits for its sign-off run and the project's checks. Its routed worst path
  ran through four hold cells on the update merge, and its final database
  misses at 50 endpoints (T30: 1,150), all on the update responses into the
  engine and the error logs.
- The final top misses setup at SS: -167.9 ps in the recorded sign-off run
  of T30 (TNS -32.83 ns; T28 -428.2 ps, T25 -1011.5 ps). The worst path runs
  through a hold buffer that one hold path needs and that drives eight
  loads. Commit e2016a0 moves the other loads ahead of such buffers (run
  T32), which has not yet reached a final database.
- 1,050 of the 1,150 failing endpoints are the reorder buffers' entry
  writes (-70 to -90 ps), whose launch and capture clock paths share only
  the root, so the 5% derate takes about 80 ps.
- Hold misses by up to 11.3 ps at FF in the same run (58 endpoints), from a
  partition output of `u_part7` into the response crossbar, and by 21.2 ps
  on the same path in flat timing. The route left `u_part7`'s registers
  43.4 ps ahead of the top's mean at SS.
- `electrical`: 616 slew misses at SS on T30's final database, the worst on
  the RX request crossbar's update repeaters and on the scan-enable split
  buffers of the routed repair, and 3 capacitance misses on hold buffers.
  Placement now cuts the scan enable's tree by band (run T31), which no
  routed run has used yet.
- The eco route slows down in the densest spots, at the two ends of the
  center column (75 to 86% of cell area in 10 um bins). T29's eco route did
  not converge there.
- `make signoff` has not yet run to its end in one piece. From an empty
  build folder it needs about 11 hours, longer than a working session.
- The strip is 6.6 times as long as it is tall, against about six, because
  the top's logic needs a 120 um column (review finding DR-22).
