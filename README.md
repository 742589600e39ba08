# Bhangra-VNM

Bhangra-VNM is the tenant overlay VNI mapper of a 2x400G SmartNIC. On
transmit it maps a 12-bit tenant and a 20-bit HPC job ID to a 24-bit VNI and
returns the 8-byte VXLAN or Geneve header and a UDP source port. On receive it
maps the VNI back and drops packets whose inner tenant and job don't match.
Each direction has a two-way cuckoo table of 8,192 SEC-DED protected entries
with an eight-entry stash, and takes two lookups per cycle. The block is built
in ASAP7 at 1.1 GHz as eight identical bank partitions (`vnm_partition`) and a
top level (`bhangra_vnm`), with 64 `fakeram_256x64` macros.

![Placed top level, run T11](doc/images/bhangra_vnm_placed.png)

The picture shows the placed strip of run T11 (1,205.9 x 182.0 um): eight
partitions as abstracts, the TX band to the north, the RX band to the south
and the 120 um center column. It was drawn by `flow/common/image.tcl` and
scaled down.

**The design is not signed off.** The RTL, the testbenches, the constraints
and the flow exist at full size, and the RTL is frozen at commit 5be8f1f.
The partition `vnm_partition` is routed to GDS on its 132.3 x 129.6 um
outline and passed a whole `signoff` run (SIGNOFF PASS, run P9, scripts of
commit 898b4f3). The top has its clock tree and a global route without
overflow (run T11), but misses setup by 117 ps after its clock tree (run
T12), so it has not been routed in detail, and it has had no whole sign-off
run. The open items
are listed below.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, setup WNS >= 0 | partition +9.0 ps setup, +1.7 ps hold (routed, sign-off); top after its clock tree -116.9 ps setup (TNS -1.3 ns), -12.0 ps hold, not routed | P9, 898b4f3; T12, f5ce9a9 |
| sustained lookups, uniform keys | >= 1.8 per cycle per direction | 2.000 TX, 2.000 RX | bench run `workload`, 6a86835 |
| lookup latency without contention | <= 14 cycles | 12 | bench run `latency`, 6a86835 |
| partition utilization | 53% | 52.41% routed (49.21% placed) | P8, 6d8be21; P9, 898b4f3 |
| channels between partitions | <= 12 um | 4.2 um | T11, f342560 |
| strip aspect | about 6 : 1 | 1,205.9 x 182.0 um (6.6 : 1) | T11, f342560 |
| routing layers | partition M1-M6, top M1-M7 | partition signals M2-M6, clock M4-M6, no router, routing-check or DRC violation; top global route M2-M7 without overflow | P9, 898b4f3; T11, f342560 |
| SLVT share | <= 32% of cells | partition 11.3% (routed), top 11.3% (placed) | P9; T11 |
| static IR drop | 1.0% partition, 1.5% top | partition 0.63% (estimate: typical-only macro view); top not run | P9, 898b4f3 |
| modes and scan | func and shift, full scan, clock gating | every flop a scan flop; 2 chains per partition, 17 at the top; 56 clock gates per partition, 228 at the top; shift through both partition chains passes on the routed netlist | P9; T11 |
| no 256x128 macro | none in any netlist or GDS | none in the platform copy, the netlists and the partition's GDS (`scripts/check_no_256x128.sh`) | CI; P9 |
| cells | partition 22,000 planned; top 18,000 planned | partition 12,042 at synthesis; top 44,526 at synthesis | first synthesis at depth 12; top at 5be8f1f |

The planned sizes came from an estimate. At the first synthesis a partition
had 10,776 cells at a `BANK_QUEUE_DEPTH` of 8, so the depth was set to 12, the
top of the accepted range, which gives 12,050. The specification now states
that size. The top holds 44,525 cells, mostly in the reorder buffers and their
eight-way result writes, against the 54,000 that the size check allows.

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
| `make top-final` | the top's clock tree, routing, fill and GDS, on the routed partition's views |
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

- The top misses setup after its clock tree (-520 ps at SS in T11; -117 ps
  in T12, whose hold repair may not slow setup paths, with -12 ps of hold
  left) and has not been routed in detail. The remaining setup misses are
  the update responses from the far partitions to the update engine (review
  finding DR-20). The taps near the root wait for the far ends of
  the trunk through delay stages of their own, so registers under different
  taps share little of their 700 ps of clock path, and the 5% derate takes
  about 60 ps from every short path between them. Hold repair then padded
  those paths, the long update-response paths from the far partitions among
  them. A scratch run with balanced trunks along the bands removed most of
  the taps' delay stages, but the clock gates' branches, one to three buffer
  levels deep, still set most registers apart. `runs/T11-first-routed-top.rst`
  gives the figures and the next steps.
- The top's GDS, its whole sign-off run, its layout check, flat timing, IR
  drop and its scan shift and four-state runs on a routed netlist have not
  been made.
- The strip is 6.6 times as long as it is tall, against about six, because
  the top's logic needs a 120 um column (review finding DR-22).
