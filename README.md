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
(listed in the specification's section on RTL freeze). The last change, in
commit ac5c215, takes the command link's response registers out of the core
reset, so that an APB read cut by a core reset ends with `pslverr` or with
the value that it read (bench test `reset_read`). The partition's RTL did
not change. The partition `vnm_partition` is routed to GDS on its 132.3 x
129.6 um outline and passed a whole `signoff` run (SIGNOFF PASS, run P9,
scripts of commit 898b4f3), and passed again on the same layout from the
checkouts of commits f1c3e95, 285ecb2, e9681cc and a30093c. Rebuilt from an
empty build folder with the checkout of commit 0c5d7b1, whose partition RTL
and scripts are P9's, it gave P9's figures and passed a whole `signoff` run
again (+9.0 ps setup, +1.7 ps hold, 2,998.1 um2 of cells).

The top has been taken through every stage of the flow to GDS on the RTL
of commit d4b23d0. Run T34 (T33's route with the result registers in the
center column, and a second routed repair with the scripts of commit
ce653fa) is the latest final database of that RTL. Its whole `signoff` run
passed 27 checks, among them drc, lvs, routing, grid, ir, power, clocks,
equiv, rtl, crossings, gatesim, bench, coverage, mutants and levels. Hold
passes in both modes at every corner. `slack` (-125.4 ps of setup at SS on
38 endpoints, TNS -0.82 ns) and `electrical` (308 slew misses at SS, no
capacitance miss) stay open. The project's own checks pass on it but flat
timing in func, which reads the same setup miss. The figures below that
name T34 are of that layout, which does not hold the last RTL change.

Run T38 lays out the top again from synthesis, with the RTL of commit
ac5c215 and the make flow (`make top-final`, scripts of T34 under `flow/`,
checkout of commit 0c5d7b1 and later). It reached a final database, GDS and
the hand-off views, with 0 router violations and, in the flow's own final
report at SS, -90.9 ps of setup (TNS -0.81 ns), +22.4 ps of hold, 373 slew
misses and one capacitance miss (`runs/T38-new-top-layout.rst`). The
project's own checks on it (layout, scan shift, four-state, flat timing in
both modes, checkout of 01adef6) pass but flat timing in func, which reads
the same -90.9 ps. A `signoff` run of the timing group alone (checkout of
e4f838e) read the same setup miss on 30 endpoints in func at SS, hold
passing in both modes at every corner, 373 slew misses and one
capacitance miss at SS, and was stopped before its last four checks. Its
whole `signoff` run has not been run yet, so the top's sign-off figures
below are still T34's.

Run T39 lays the top out again on the same RTL with the flow of commit
de6dc2d (`runs/T39-row-crossings.rst`), which serves every net that crosses
the partition row outside the column by a buffer in the far band
(`flow/bhangra_vnm/crossing.tcl`), sizes the routed repair with a margin
below the slew and capacitance limits, and ends after one routed repair.
The second routed repair and its eco route of T34 and T38 are kept in
`flow/retired/` and run from a checkout of commit b9a988d. T39 has been
routed (0 router violations) and repaired on its route, and its eco route
was stopped at the end of a session at 214 violations, most of them at the
south end of the center column; its final database and sign-off are still
to come, so `make top-final` builds a flow whose final database nobody has
timed or checked yet. The open items are listed below
and in `signoff/pending`.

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

- The last RTL change (commit ac5c215) is laid out by run T38, whose
  final database, GDS and hand-off views exist in the build folder. Its
  whole sign-off run is still to come, and until then the top's sign-off
  figures are T34's, of the RTL before that change. The flow's own final
  report and flat timing on T38 read -90.9 ps of setup at SS, and the
  flow's report 373 slew misses and one capacitance miss.
- The final top misses setup at SS: -125.4 ps on 38 endpoints in the
  sign-off run of T34 (TNS -0.82 ns; T33 -139.4 ps on 50, T30 -167.9 ps on
  1,150). The misses run between column taps and band taps, into the error
  logs and the engine's victim data, whose logic the placer leaves outside
  the center column. Those clock paths share only the root, so the 5%
  derate weighs on about 800 ps of clock path at each end.
- The routed repair's estimates miss the route that follows it. T34's
  second repair estimated -9.7 ps and the final stage read -125.4 ps. The
  eco route takes the wires off every net, so any path can change. A third
  round (probe T35) estimated +9.6 ps and read -133.0 ps, so more rounds do
  not converge, and the remaining misses call for a placement change.
- Run T36 made that change (commit 2076c79): the error logs and the update
  engine's response registers are placed in the column, and nets that
  leave the column for both bands get a buffer in each band. Its routed
  repair estimated -24.2 ps (T33: +10.8 ps), and its eco route had not
  finished when the session ended, so it has no final database, GDS or
  sign-off run. The placement script is T34's again since commit 8f73545.
- Run T37, an ECO on T34's second eco route (band feeds and later clocks
  for the registers that miss setup), was stopped in its eco route and has
  no result. Its scripts are kept in `flow/retired/` outside the make flow
  and run from a checkout of commit 8f73545.
- `electrical`: 308 slew misses at SS on T34's final database, on the RX
  request crossbar's update repeaters, whose data wires cross the partition
  row from the north band, where no buffer can stand. T38's final database
  reads 373 and one capacitance miss. T39's placement serves those
  crossings by buffers in the far band (placed: 258 slew misses on the
  estimate, against 470 on T38); whether its final database meets the
  limits is not yet known.
- T34's repair stages were run by hand on T33's route, and its first
  round used the scripts of commit 88e1688. T38 ran both rounds with the
  make flow of 0c5d7b1. The make flow now runs one round (T39).
- The eco route slows down in the densest spots, at the two ends of the
  center column (75 to 86% of cell area in 10 um bins). T29's eco route did
  not converge there, and T39's still had 214 violations after its 13th
  iteration, when the session ended, most of them there.
- `make signoff` has not yet run to its end in one piece. From an empty
  build folder it needed about 11 hours with two routed repairs, longer
  than a working session; one round saves about two and a half.
- The strip is 6.6 times as long as it is tall, against about six, because
  the top's logic needs a 120 um column (review finding DR-22).
