# Bhangra-VNM

Bhangra-VNM is the tenant overlay VNI mapper of a 2x400G SmartNIC. On
transmit it maps a 12-bit tenant and a 20-bit HPC job ID to a 24-bit VNI and
returns the 8-byte VXLAN or Geneve header and a UDP source port. On receive it
maps the VNI back and drops packets whose inner tenant and job don't match.
Each direction has a two-way cuckoo table of 8,192 SEC-DED protected entries
with an eight-entry stash, and takes two lookups per cycle. The block is built
in ASAP7 at 1.1 GHz as eight identical bank partitions (`vnm_partition`) and a
top level (`bhangra_vnm`), with 64 `fakeram_256x64` macros.

![Routed top level, run T23](doc/images/bhangra_vnm_routed.png)

The picture shows the routed strip of run T23 (1,205.9 x 182.0 um) after
detailed routing: eight partitions as abstracts, the TX band to the north,
the RX band to the south and the 120 um center column. It was drawn by
`flow/common/image.tcl` and scaled down.

**The design is not signed off.** The RTL, the testbenches, the constraints
and the flow exist at full size. The RTL was frozen at commit 5be8f1f and
has changed twice since, each time for a report line (a second repeater
stage on the update responses, commit 254f6fb, and one on the update
requests, commit dabaa2b). The partition `vnm_partition` is routed
to GDS on its 132.3 x 129.6 um outline and passed a whole `signoff` run
(SIGNOFF PASS, run P9, scripts of commit 898b4f3), and passed again on the
same layout from the checkouts of commits f1c3e95 and 285ecb2.

The top was first routed to GDS in run T16, whose whole `signoff` run (T19)
failed. Run T23 carries the fixes that T19 to T22 called for (the second
update-request stage, its first stage kept apart in synthesis, chains that
enter each partition from its port, a leaf clock buffer at the APB reset
synchronizer and a stronger grid). It was routed in detail without a router
violation, and a whole `signoff` run on that route, before its routed
repair, passed 22 checks, among them drc, lvs, routing, grid, power, bench,
coverage and mutants. `equiv`, `rtl` and `clocks` pass there and have left
`signoff/pending`, and `crossings` passes with the scan wires listed. `slack`
(-300.8 ps at SS), `electrical` and `ir` (2.19% against 1.5%) stay open, and
`record` has no row yet. The routed repair now takes spare hold buffers off
the worst paths and estimated -53.1 ps on T23, whose route after the repair
has not run. Run T25 hangs the center column's clock sinks on the column's
taps, meets setup after its clock tree (+0.7 ps at SS) and is routed in
detail without a router violation. Extracted before its routed repair it
reads -243.7 ps at SS (T23 -300.8 ps), and its repair has not run. The open
items are listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, setup WNS >= 0 | partition +9.0 ps setup, +1.7 ps hold (routed, sign-off); top routed -300.8 ps setup at SS (TNS -95.95 ns) and -6.0 ps hold at FF (sign-off, detailed route before the routed repair); top after its clock tree +0.7 ps setup, +10.2 ps hold at SS and +5.2 ps at FF, and -124.2 ps setup on its global routes (flow's report) | P9, 898b4f3; T23, 519154b with scripts to 40a7187; T25, 03e0ea2 |
| sustained lookups, uniform keys | >= 1.8 per cycle per direction | 2.000 TX, 2.000 RX | bench run `workload`, 6a86835 |
| lookup latency without contention | <= 14 cycles | 12 | bench run `latency`, 6a86835 |
| partition utilization | 53% | 52.41% routed (49.21% placed) | P8, 6d8be21; P9, 898b4f3 |
| channels between partitions | <= 12 um | 4.16 to 4.21 um (routed top, layout check) | T23 |
| strip aspect | about 6 : 1 | 1,205.9 x 182.0 um (6.63 : 1, routed top) | T23 |
| routing layers | partition M1-M6, top M1-M7 | partition signals M2-M6, clock M4-M6, no router, routing-check or DRC violation; top routed M2-M7 with no router violation, routing and drc checks passed | P9, 898b4f3; T23 |
| SLVT share | <= 32% of cells | partition 11.3% (routed), top 12.50% (routed) | P9; T23 |
| static IR drop | 1.0% partition, 1.5% top | partition 0.63% (estimate: typical-only macro view); top 2.19% on VDD and 2.16% on VSS where the partitions' current enters, 0.8% and 0.9% at most for the top's own cells (sign-off, fails) | P9, 898b4f3; T23 |
| modes and scan | func and shift, full scan, clock gating | every flop a scan flop; 2 chains per partition, 17 at the top; 56 clock gates per partition, 228 at the top; shift through all 17 top chains (44,059 flops) passes on the routed netlist | P9; T23 |
| no 256x128 macro | none in any netlist or GDS | none in the platform copy, the netlists and both levels' GDS (`scripts/check_no_256x128.sh`) | CI; P9; T23 |
| cells | partition 22,000 planned; top 18,000 planned | partition 12,042 at synthesis; top 48,612 at synthesis | first synthesis at depth 12; top at 519154b |

The planned sizes came from an estimate. At the first synthesis a partition
had 10,776 cells at a `BANK_QUEUE_DEPTH` of 8, so the depth was set to 12, the
top of the accepted range, which gives 12,050. The specification now states
that size. The top holds 48,612 cells, mostly in the reorder buffers and their
eight-way result writes, against the 54,000 that the size check allows. It had
44,525 at RTL freeze, the second update-response stage added 2,076, the
second update-request stage 1,890, and keeping the first request stage's four
register sets apart in synthesis 121.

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

- The routed top misses setup at SS. On T23's detailed route the sign-off
  run reads -300.8 ps on the update responses into the engine's merge,
  where hold buffers from the clock stage drive long wires. The routed
  repair now takes spare hold buffers off such paths (commit 40a7187) and
  estimated -53.1 ps on T23, but T23 has not been routed again after it.
  Run T25 meets setup after its clock tree, reads -124.2 ps on its
  global routes, where the fanout of the engine's `stash_table_select`
  leads, and -243.7 ps extracted from its detailed route before the routed
  repair, which is the next stage to run on it.
- The sign-off run of T23's route also leaves open `ir` (2.19% where each
  partition's current enters, against the top's 1.5%) and `electrical`
  (2,493 pins over the slew limit at SS), and hold at `rst_n` in shift
  (-86.8 ps at SS), for which the routed repair adds three hold buffers.
  `equiv`, `rtl`, `clocks` and `crossings` pass there.
- The flat timing of the routed hierarchy fails in func on the 16 scan
  wires that the functional SDC's exception names only as the partition
  pin (`-to`); `-through` the same pins was seen to hold in both the flat
  and the hierarchical run, and goes in with the next build from placement.
- `make signoff` has not yet run to its end in one piece, and no whole
  sign-off run of the top has been recorded in `runs/signoff.csv`.
- The strip is 6.6 times as long as it is tall, against about six, because
  the top's logic needs a 120 um column (review finding DR-22).
