# Bhangra-VNM

Bhangra-VNM is the tenant overlay VNI mapper of a 2x400G SmartNIC. On
transmit it maps a 12-bit tenant and a 20-bit HPC job ID to a 24-bit VNI and
returns the 8-byte VXLAN or Geneve header and a UDP source port. On receive it
maps the VNI back and drops packets whose inner tenant and job don't match.
Each direction has a two-way cuckoo table of 8,192 SEC-DED protected entries
with an eight-entry stash, and takes two lookups per cycle. The block is built
in ASAP7 at 1.1 GHz as eight identical bank partitions (`vnm_partition`) and a
top level (`bhangra_vnm`), with 64 `fakeram_256x64` macros.

![Placed top level, run T7](doc/images/bhangra_vnm_placed.png)

The picture shows the placed strip of run T7 (1,061.5 x 182.0 um): eight
partitions as abstracts, the TX band to the north, the RX band to the south
and the center column. It was drawn by `flow/common/image.tcl` and scaled down.

**The design is not signed off.** The RTL, the testbenches, the constraints
and the flow exist at full size. The partition `vnm_partition` has been
routed to GDS and passed a whole `signoff` run (SIGNOFF PASS, run P6, scripts
of commit a08d237). The top is placed and meets its clock at placement
(run T7, ideal clocks), and has had no clock tree, routing or whole sign-off
run. The open items are listed below.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, setup WNS >= 0 | partition +6.1 ps setup, +1.4 ps hold (routed, sign-off); top WNS 0, worst +0.7 ps (placed, ideal clocks) | P6, a08d237; T7, 5be8f1f |
| sustained lookups, uniform keys | >= 1.8 per cycle per direction | 2.000 TX, 2.000 RX | bench run `workload`, 6a86835 |
| lookup latency without contention | <= 14 cycles | 12 | bench run `latency`, 6a86835 |
| partition utilization | 53% | 52.98% placed; 56.93% routed (over the target, see open items) | P0, 787846f; P6, a08d237 |
| channels between partitions | <= 12 um | 4.2 um | T7, 5be8f1f |
| strip aspect | about 6 : 1 | 1,061.5 x 182.0 um (5.8 : 1) | T7, 5be8f1f |
| routing layers | partition M1-M6, top M1-M7 | partition signals M2-M6, clock M4-M6, 0 router and DRC violations; top not routed | P6, a08d237 |
| SLVT share | <= 32% of cells | partition 13.0% (placed), top 11.7% (placed) | P0, 787846f; T7, 5be8f1f |
| static IR drop | 1.0% partition, 1.5% top | partition 0.55% (estimate: typical-only macro view); top not run | P6, a08d237 |
| modes and scan | func and shift, full scan, clock gating | every flop a scan flop; 2 chains per partition, 17 at the top; 56 clock gates per partition, 228 at the top | P0 and T7 |
| no 256x128 macro | none in any netlist or GDS | none in the platform copy and the netlists (`scripts/check_no_256x128.sh`) | CI |
| cells | partition 22,000 planned; top 18,000 planned | partition 12,050 at synthesis; top 44,526 at synthesis | first synthesis at depth 12; top at 5be8f1f |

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

- A partition's utilization is 52.98% placed but 56.93% on the routed
  database of run P6 (measured by `scripts/check_layout.tcl`), over the
  53% target: the clock tree and about 5,900 hold buffers add 3.9 points.
- The top has no clock tree or routing yet. The partition's margins at
  sign-off are thin (+6 ps setup, +1.4 ps hold), and about 5,900 hold buffers
  mend scan paths that chains stitched before the clock tree cross.
- The project's own sign-off checks exist and run through `make signoff`
  (scan shift through every chain, four-state run after reset with a lookup
  on every port, layout targets, flat timing). The scan shift and four-state
  runs pass on the routed partition and the placed top (run T8). The top's
  layout check, flat timing, IR drop, gate-level simulation and whole
  sign-off run wait for the routed top.
- RTL freeze has not been declared, since the top is not routed and the
  partition's outline does not yet give 53% on its routed database.
