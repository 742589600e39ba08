# Bhangra-VNM

Bhangra-VNM is the tenant overlay VNI mapper of a 2x400G SmartNIC. On
transmit it maps a 12-bit tenant and a 20-bit HPC job ID to a 24-bit VNI and
returns the 8-byte VXLAN or Geneve header and a UDP source port. On receive it
maps the VNI back and drops packets whose inner tenant and job don't match.
Each direction has a two-way cuckoo table of 8,192 SEC-DED protected entries
with an eight-entry stash, and takes two lookups per cycle. The block is built
in ASAP7 at 1.1 GHz as eight identical bank partitions (`vnm_partition`) and a
top level (`bhangra_vnm`), with 64 `fakeram_256x64` macros.

![Routed top level, run T38](doc/images/bhangra_vnm_routed.png)

The picture shows the final database of run T38 (1,205.9 x 182.0 um):
eight partitions as abstracts, the TX band to the north, the RX band to the
south and the 120 um center column. It was drawn by `flow/common/image.tcl`
and scaled down.

**The design is not signed off.** The RTL, the testbenches, the constraints
and the flow exist at full size. The RTL was frozen at commit 5be8f1f and
has changed six times since, each time for a report line or a failing test
(listed in the specification's section on RTL freeze). The last change,
commit ac5c215, takes the command link's response registers out of the core
reset, so that an APB read cut by a core reset ends with `pslverr` or with
the value that it read (bench test `reset_read`). The partition's RTL did
not change.

The partition `vnm_partition` is routed to GDS on its 132.3 x 129.6 um
outline and passed a whole `signoff` run (SIGNOFF PASS, run P9, scripts of
commit 898b4f3). Rebuilt from an empty build folder with later checkouts
whose partition RTL and scripts are P9's (0c5d7b1, b9a988d, d2dc5bd), it
gave P9's figures each time (+9.01 ps setup, +22.02 ps hold in the flow's
final report at SS).

Three top layouts matter now:

- **T34** (RTL of d4b23d0, before the last RTL change; scripts of ce653fa)
  is the last top with a whole `signoff` run. It passed 27 checks, among
  them drc, lvs, routing, grid, ir, power, clocks, equiv, rtl, crossings,
  gatesim, bench, coverage, mutants and levels, with hold passing in both
  modes at every corner. `slack` (-125.4 ps of setup at SS on 38
  endpoints) and `electrical` (308 slew misses at SS, no capacitance miss)
  failed. The sign-off figures of the table below are T34's.
- **T38** (RTL of ac5c215, make flow of 0c5d7b1) is the only final
  database that carries the last RTL change. Its final report, flat timing
  and a `signoff` run of the timing group alone read -90.9 ps of setup at
  SS, 373 slew misses and one capacitance miss; its whole `signoff` run was
  never made. The flow that built it is no longer what make runs.
- **T41** (RTL of ac5c215, the make flow of commit 288e808, which is what
  `make top-final` builds) keeps free sites beside every cell in each
  legalization, serves each crossing of the partition row by a buffer in
  the far band and repairs the routed database once
  (`runs/T41-legalization-padding.rst`). It has been placed and its clock
  tree built; its routes, final database, GDS, views and sign-off run are
  still to come, so the flow that make runs has not yet given a final
  database. T40, the same flow with global placement padded too, was
  stopped at global routing (`runs/T40-cell-padding.rst`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, setup WNS >= 0 | partition +9.0 ps setup, +1.7 ps hold (routed, sign-off); top final -125.4 ps setup at SS (TNS -0.82 ns, 38 endpoints), +1.0 ps worst hold at FF in shift (sign-off; T33 -139.4 ps, T30 -167.9 ps) | P9, 898b4f3; T34, d4b23d0 with scripts of ce653fa |
| sustained lookups, uniform keys | >= 1.8 per cycle per direction | 2.000 TX, 2.000 RX | bench run `workload`, 6a86835 |
| lookup latency without contention | <= 14 cycles | 12 | bench run `latency`, 6a86835 |
| partition utilization | 53% | 52.41% routed (49.21% placed) | P8, 6d8be21; P9, 898b4f3 |
| channels between partitions | <= 12 um | 4.16 to 4.21 um (final top, layout check) | T38, checkout of 01adef6 |
| strip aspect | about 6 : 1 | 1,205.9 x 182.0 um (6.63 : 1, final top, layout check) | T38, checkout of 01adef6 |
| routing layers | partition M1-M6, top M1-M7 | partition signals M2-M6, clock M4-M6, no router, routing-check or DRC violation; top routed M2-M7 with no router violation, routing and drc checks passed | P9, 898b4f3; T34 |
| SLVT share | <= 32% of cells | partition 11.3% (routed), top 20.89% (final, 14,479 of 69,295 cells, layout check) | P9; T38, checkout of 01adef6 |
| static IR drop | 1.0% partition, 1.5% top | partition 0.63% (estimate: typical-only macro view); top 1.24% on VDD and 1.28% on VSS with M7 every 2.7 um (sign-off; 2.19% with M7 every 10.8 um, T25) | P9, 898b4f3; T34 |
| modes and scan | func and shift, full scan, clock gating | every flop a scan flop; 2 chains per partition, 17 at the top; 56 clock gates per partition, 228 at the top; shift through all 17 top chains (43,292 flops) passes on the final netlist | P9; T38, checkout of 01adef6 |
| no 256x128 macro | none in any netlist or GDS | none in the platform copy, the netlists and both levels' GDS (`scripts/check_no_256x128.sh`) | CI; P9; T38 |
| cells | partition 22,000 planned; top 18,000 planned | partition 12,042 at synthesis; top 47,679 at synthesis (47,223 at d4b23d0) | first synthesis at depth 12; top at ac5c215 (T38) |

The planned sizes came from an estimate. At the first synthesis a partition
had 10,776 cells at a `BANK_QUEUE_DEPTH` of 8, so the depth was set to 12, the
top of the accepted range, which gives 12,050. The specification now states
that size. The top holds 47,223 cells, mostly in the reorder buffers and their
eight-way result writes, against the 54,000 that the size check allows. It had
44,525 at RTL freeze, the second update-response stage added 2,076, the
second update-request stage 1,890, keeping the first request stage's four
register sets apart in synthesis 121, and the two changes to the engine's
stash logic 759. Merging the update responses per way in the crossbars took
2,148 off. The response registers' change (commit ac5c215) took the
reset logic off 33 flops, and ABC then mapped the top to 47,679 cells,
36.2% of them SLVT, against 47,223 and 22.5% for the RTL of d4b23d0 with the
same synthesis script on the same machine.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the
Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, both benches with coverage and mutants, the one-line RTL faults that the top bench must catch, the partition flow through placement with its checks, and the early sign-off of both levels |
| `make bench-faults`, `make bench-faults-selftest` | each fault of `tests/cases/bench_faults.txt` on a copy of the RTL, which must fail a named bench run, and the fault check on its bad inputs |
| `make partition`, `make top` | synthesis, floorplan, power grid, pins and placement of a level |
| `make partition-final` | the partition's clock tree, routing, fill and GDS |
| `make top-final` | the top's clock tree, routing, timing repair on the routed database, fill, GDS and hand-off views (abstract LEF, Liberty for SS, TT and FF, pin order), on the routed partition's views |
| `make signoff` | every level to GDS, `signoff run` at each level and the project's own checks (hours, outside CI) |
| `make model` | the Murphi models of relocation and of the bank pipeline (outside CI) |
| `signoff run signoff/NAME.toml` | a whole sign-off run of a level |

`build/` is where every result goes. Stages rerun when the content of their
inputs changes, and `THREADS` (4 by default) fixes the thread count, so that a
run repeats exactly. The top's hand-off views are written to
`build/flow/bhangra_vnm/views/`, and its netlist, DEF, SPEF and GDS
(`final.v`, `final.def`, `final.spef`, `final.gds`) lie beside its database.
`doc/flow.rst` lists them.

## Documents

- `doc/specification.rst`: the structure, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, registers, commands and ordering rules, enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/floorplan.rst` and `doc/flow.rst`: the derived sizes, budgets and flow
- `doc/models.rst` and `doc/verification.rst`: the models, the benches and their results
- `runs/README.rst`: the table of runs and a record of each run that decided something

## Open items

- No top that carries the last RTL change has a whole `signoff` run, GDS
  checked by sign-off, or README figures of its own. T41 is to give them,
  with `make top-final` and then `signoff run signoff/bhangra_vnm.toml`.
  The figures of the table below that name T34 or T38 are of layouts that
  `make top-final` no longer builds.
- `slack`: the final top misses setup at SS (T34: -125.4 ps on 38
  endpoints in sign-off; T38: -90.9 ps in the flow's final report). The
  misses run between column taps and band taps, into the error logs and
  the engine's victim data. Those clock paths share only the root, so the
  5% derate weighs on about 800 ps of clock path at each end.
- `electrical`: T34 misses the slew limit on 308 pins at SS, and T38 on
  373 with one capacitance miss, on nets that crossed the partition row in
  one wire. The far-band buffers and the routed repair's margins below the
  limits have not yet been measured on a final database.
- The routed repair's figures are estimates until the eco route after it
  has been extracted (T34: -9.7 ps estimated, -125.4 ps after the route).
- The eco routes of T29 and T39 did not converge at the two ends of the
  center column. T41 pads every legalization, but its clock stage still
  filled a 10 um bin at the column's south end to 83.8% of cell area
  (T29's route did not converge at 75 to 86%). A lower cap on the column's
  ends has not been tried; T41's eco route will show whether its padding
  is enough.
- `make signoff` has not run to its end in one piece. The partition takes
  about two hours to GDS and views, the top about seven, and the top's
  whole `signoff` run four to five.
- The strip is 6.6 times as long as it is tall, against about six, because
  the top's logic needs a 120 um column (review finding DR-22).
- The stages that the make flow no longer runs are kept in
  `flow/retired/`, outside the make flow and CI, with the commit that each
  runs at (b9a988d and 8f73545).
