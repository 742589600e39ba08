# Bhangra-VNM

Bhangra-VNM is the tenant overlay VNI mapper of a 2x400G SmartNIC. On
transmit it maps a 12-bit tenant and a 20-bit HPC job ID to a 24-bit VNI and
returns the 8-byte VXLAN or Geneve header and a UDP source port. On receive it
maps the VNI back and drops packets whose inner tenant and job don't match.
Each direction has a two-way cuckoo table of 8,192 SEC-DED protected entries
with an eight-entry stash, and takes two lookups per cycle. The block is built
in ASAP7 at 1.1 GHz as eight identical bank partitions (`vnm_partition`) and a
top level (`bhangra_vnm`), with 64 `fakeram_256x64` macros.

![Routed top level, run T25](doc/images/bhangra_vnm_routed.png)

The picture shows the final database of run T25 (1,205.9 x 182.0 um):
eight partitions as abstracts, the TX band to the north, the RX band to the
south and the 120 um center column. It was drawn by `flow/common/image.tcl`
and scaled down.

**The design is not signed off.** The RTL, the testbenches, the constraints
and the flow exist at full size. The RTL was frozen at commit 5be8f1f and
has changed four times since, each time for a report line (a second
repeater stage on the update responses, commit 254f6fb, one on the update
requests, commit dabaa2b, a register for the engine's stash free check,
commit 6146f5a, and the engine's stash read by entry before table, commit
e9959d3). The partition `vnm_partition` is routed to GDS on its 132.3 x
129.6 um outline and passed a whole `signoff` run (SIGNOFF PASS, run P9,
scripts of commit 898b4f3), and passed again on the same layout from the
checkouts of commits f1c3e95 and 285ecb2.

The top has been taken through every stage of the flow to GDS, and a whole
`signoff` run of T25's final database (its first recorded run) passed 26
checks, among them drc, lvs, routing, grid, power, equiv, rtl, crossings,
gatesim, bench, coverage and mutants. `slack` (-1011.5 ps at SS),
`electrical` and `ir` (2.19% against 1.5%) stay open. The setup loss comes
from the routed repair, whose hold buffers drive long wires that its own
estimate does not see (-51.2 ps estimated). Before that repair, T25's
detailed route read -243.7 ps. Run T26 carries the register for the stash
free check, the `-through` scan exception and an M7 grid every 2.7 um, which
the project's own analysis of the grid alone puts at 1.23% of drop; it
reads -144.8 ps on its global routes. Run T27 adds the new stash read
order, meets setup and hold after its clock tree (+7.0 ps at SS), reads
-44.7 ps (TNS -2.04 ns) on its global routes, with no overflow, and is
routed in detail without a router violation (-210.4 ps extracted at SS,
T25 -243.7 ps). The open items are listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, setup WNS >= 0 | partition +9.0 ps setup, +1.7 ps hold (routed, sign-off); top final -1011.5 ps setup at SS (TNS -274.7 ns) and -3.3 ps hold at FF (sign-off, after the routed repair), -243.7 ps on the detailed route before that repair (flow's report); T27 +7.0 ps after its clock tree, -44.7 ps on its global routes and -210.4 ps on its detailed route (flow's rules, scratch extraction) | P9, 898b4f3; T25, 519154b with scripts of 03e0ea2 and dd0967c; T27, e9959d3 |
| sustained lookups, uniform keys | >= 1.8 per cycle per direction | 2.000 TX, 2.000 RX | bench run `workload`, 6a86835 |
| lookup latency without contention | <= 14 cycles | 12 | bench run `latency`, 6a86835 |
| partition utilization | 53% | 52.41% routed (49.21% placed) | P8, 6d8be21; P9, 898b4f3 |
| channels between partitions | <= 12 um | 4.16 to 4.21 um (final top, layout check) | T25 |
| strip aspect | about 6 : 1 | 1,205.9 x 182.0 um (6.63 : 1, final top) | T25 |
| routing layers | partition M1-M6, top M1-M7 | partition signals M2-M6, clock M4-M6, no router, routing-check or DRC violation; top routed M2-M7 with no router violation, routing and drc checks passed | P9, 898b4f3; T25 |
| SLVT share | <= 32% of cells | partition 11.3% (routed), top 12.67% (final) | P9; T25 |
| static IR drop | 1.0% partition, 1.5% top | partition 0.63% (estimate: typical-only macro view); top 2.19% on VDD and 2.16% on VSS where the partitions' current enters (sign-off, fails, M7 every 10.8 um); 1.23% and 1.27% with M7 every 2.7 um (the project's own analysis of the grid alone, not sign-off) | P9, 898b4f3; T25; T26 |
| modes and scan | func and shift, full scan, clock gating | every flop a scan flop; 2 chains per partition, 17 at the top; 56 clock gates per partition, 228 at the top; shift through all 17 top chains (44,059 flops) passes on the final netlist | P9; T25 |
| no 256x128 macro | none in any netlist or GDS | none in the platform copy, the netlists and both levels' GDS (`scripts/check_no_256x128.sh`) | CI; P9; T25 |
| cells | partition 22,000 planned; top 18,000 planned | partition 12,042 at synthesis; top 49,371 at synthesis | first synthesis at depth 12; top at e9959d3 |

The planned sizes came from an estimate. At the first synthesis a partition
had 10,776 cells at a `BANK_QUEUE_DEPTH` of 8, so the depth was set to 12, the
top of the accepted range, which gives 12,050. The specification now states
that size. The top holds 49,371 cells, mostly in the reorder buffers and their
eight-way result writes, against the 54,000 that the size check allows. It had
44,525 at RTL freeze, the second update-response stage added 2,076, the
second update-request stage 1,890, keeping the first request stage's four
register sets apart in synthesis 121, and the two changes to the engine's
stash logic 759.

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

- The final top misses setup at SS: -1011.5 ps in the recorded sign-off
  run of T25, and -830.2 ps (flow's report) after a second routed repair
  (commit 70ccdb7). The routed repair takes spare hold buffers off the
  update responses into the engine's merge and then puts new ones back
  beside the drivers, where they drive long wires that the repair times
  without a wire. Before that repair T25's detailed route read -243.7 ps.
  The repair has to judge a path's buffers together and time its new nets
  on global routes, or the removal has to move to the clock stage.
- Run T27 reads -44.7 ps on its global routes (T26 -144.8 ps, before the
  engine's stash read order of commit e9959d3). Its worst path is an update
  response into the engine's merge that carries four hold cells from the
  clock stage's first hold repair, each driving a wire, while the path has
  366 ps of hold slack at FF. Its detailed route reads -210.4 ps at SS
  (scratch extraction), again on the update responses into the engine's
  merge. Widening the clock stage's spare hold buffer removal to paths
  within 60 ps of failing ended that stage at -25.1 ps (probe, not kept).
- `electrical` (1,041 slew misses at SS on T25's final database, mostly
  behind the routed repair's cells) and `ir` (2.19% against 1.5%) stay
  open. The M7 grid every 2.7 um (commit 9a08890) reads 1.23% on the grid
  alone, and has not yet been read by a sign-off run.
- Flat timing of the final hierarchy fails in func (the setup above, and
  the scan wires that the old `-to` exception leaves timed, which the
  `-through` exception of commit 51b4073 covers from T26 on) and in both
  modes on hold at FF (-6.7 ps from `u_part7/rx_upd_rsp_data[23]` into the
  RX response crossbar), where the partition's own cells read a few ps
  worse flat than through its timing view.
- `make signoff` has not yet run to its end in one piece.
- The strip is 6.6 times as long as it is tall, against about six, because
  the top's logic needs a 120 um column (review finding DR-22).
