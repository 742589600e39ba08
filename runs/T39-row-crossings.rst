T39: the top laid out again with buffers that serve the partition row's crossings
==================================================================================

T39 builds the top from synthesis with ``make`` (four threads), on the RTL
of commit ac5c215 (as T38) and the scripts of commit de6dc2d, in an empty
build folder. The partition was rebuilt first in the same folder with
``make partition-final views THREADS=4`` from the checkout of commit
b9a988d, whose partition RTL and scripts are P9's. It gave P9's figures
(+9.01 ps setup, +22.0 ps hold at SS in the final report) and passed a
whole ``signoff run signoff/vnm_partition.toml -j 4 --record`` again
(SIGNOFF PASS, 27 checks, 17 minutes; ``runs/signoff.csv`` unchanged).
Top synthesis gave T38's netlist again: 47,679 cells, 36.2% SLVT.

Cause
-----

T38's final database missed the slew limit on 373 pins at SS (T34: 308),
worst ``u_rx_request_xbar.gen_side[1].update_data_repeat[28]`` D at
805 ps, and the capacitance limit on one, ``rx_upd_way_free_slot[1]`` QN
driving 51.5 fF against 46.08 fF. Over a partition only M7 is free and no
cell can stand. The update request bits leave one register in the column
for the repeaters of both crossbars; the placer's repair grew each such net
along a tree over the partitions, and legalizing dropped a buffer of it in
the north band, from which the wire crossed the row to the RX repeaters in
the south band. A count on the placed database of a first attempt, which
served only nets whose driver sat in a band, found 143 nets still with
pins in both bands outside the column, among them the south band register
``rx_upd_way_free_slot[1]`` (461.3, 24.7 um), whose QN drove an
``AND3x1`` straight across the row at (461.9, 156.5 um), and the
``rx_upd_way_data`` registers beside it in the same way. Global placement
had left those gates over a partition, and only legalizing put them in the
north band. That attempt was stopped at the clock stage.

Fix
---

``flow/bhangra_vnm/crossing.tcl`` gives the loads that lie in a band
across the row from their driver a ``BUFx4`` of their own in that band,
straight across the row from the driver. A driver in the column between
the bands gives each band its buffer in the column. Placement runs it on a
legal placement after the scan enable's tree is built, again after the slew
repair's buffers are legalized (and repairs the new nets), and after setup
repair. ``eco_repair`` runs it once more on the routed database, and its
``repair_design`` now keeps 10% below the slew limit and 20% below the
capacitance limit, since the eco route after it routes every net again.
The second routed repair and its eco route are out of the make flow
(``flow/retired/``): on T34 they took setup from -139.4 to -125.4 ps and on
T38 from -86.1 to -90.9 ps, for about two and a half hours of routing.

Placement
---------

The stage took 23 minutes::

    flow: 503 nets cross the partition row, 363 of them from the column; 2047 loads behind a buffer in their band
    flow: 40 nets cross the partition row after repair, 26 of them from the column; 51 loads moved
    flow: 0 nets cross the partition row after setup repair; 0 loads moved
    flow: 0 nets left crossing the partition row
    flow: worst slack max 4.19
    flow: worst slack min 13.25
    flow: max slew violations 258
    flow: standard cells 62275, 10892.6 um2
    flow: utilization 68.40%
    flow: SLVT cells 14405 (23.1%)

T38's placement read +1.46 ps, 470 slew misses on the placement estimate
and 61,076 cells.

Clock tree
----------

The clock stage took 51 minutes::

    flow: slow: worst setup 1.2 ps, setup TNS 0.0 ps, worst hold 13.6 ps, hold TNS 0.0 ps
    flow: fast: worst setup 142.5 ps, setup TNS 0.0 ps, worst hold 9.4 ps, hold TNS 0.0 ps
    flow: max slew violations 152
    flow: standard cells 72232, 11903.4 um2
    flow: utilization 68.87%

T38 read +10.9 ps of setup at SS and 150 slew misses here.

.. image:: T39-cts.png

The picture (``flow/common/image.tcl`` on ``cts.odb``, scaled down) shows
the partitions as abstracts, the bands and the column's logic.

Global routing
--------------

The global-route stage took 53 minutes (18:26 to 19:19), with no overflow
(27.45% of the resources used, M7 4.12%)::

    flow: groute_first slow: worst setup -37.9 ps, worst hold -3.8 ps
    flow: slow: worst setup -37.9 ps, setup TNS -1510.6 ps, worst hold -2.6 ps, hold TNS -9.7 ps
    flow: fast: worst setup 186.0 ps, setup TNS 0.0 ps, worst hold 3.8 ps, hold TNS 0.0 ps
    flow: max slew violations 809
    flow: standard cells 75897, 12188.2 um2

T38 read -73.8 ps (TNS -1.38 ns), 908 slew misses and 74,920 cells at this
stage. The worst paths were not read in this session beyond the first
entry of ``groute_paths.txt``.

Detailed route and routed repair
--------------------------------

Detailed routing on eight threads took 1 hour 59 minutes (21:01 to 23:01)
and ended with 0 violations. The routed repair (``eco_repair``, four
threads, 37 minutes) read the route's extraction and edited it::

    flow: eco_routed slow: worst setup -187.5 ps, worst hold 5.0 ps
    flow: eco_routed fast: worst setup 156.2 ps, worst hold -7.5 ps
    flow: 278 of 1172 hold buffers on setup paths within 150 ps taken off
    flow: 2 hold cells with moved loads given a buffer's drive
    flow: 5 loads of 4 hold buffers moved ahead of them
    flow: 0 nets of the scan enable's tree split at the partition row
    flow: 7 nets cross the partition row, 5 of them from the column; 8 loads moved
    flow: 661 new slew buffers given a BUFx12f's drive
    flow: 1422 pads at 672 hold endpoints, 0 declined for setup
    flow: eco_repaired slow: worst setup 10.1 ps, worst hold 24.8 ps
    flow: eco_repaired fast: worst setup 154.7 ps, worst hold 5.3 ps
    flow: max slew violations 68
    flow: 2588 cells changed, 4476 nets to route again

T38's route read -137.1 ps here and its first repair estimated +10.3 ps
with 324 new slew buffers. The repaired figures are estimates, since new
and changed nets have no wires yet; the count of 68 slew misses is taken
against the limit itself on that estimate (T38's second repair: 353).

Eco route, not finished
-----------------------

The eco route started at 23:38 on eight threads and took the wires off
all 66,173 signal nets. Its first pass and optimization iterations went
as T38's did, but the later iterations slowed down on one spot::

    iteration 9:  487 violations (5 minutes)
    iteration 10: 432 violations (8 minutes)
    iteration 11: 336 violations (12 minutes)
    iteration 12: 267 violations (16 minutes)
    iteration 13: 214 violations (22 minutes)

In the router's report after iteration 10, 316 of the 432 violations lay
in one 20 um square at the south end of the center column (x 580 to
600 um, y 20 to 40 um), mostly end-of-line keep-outs and shorts on M2 and
M3, and 104 more at its north end (x 600 to 640 um, y 140 to 180 um). A
count on ``eco_repair.odb`` found 625 um2 of cells in the 30 um square
around the south spot (69%), among them 539 scan flops of the RX
partitions' taps, 360 HB2xp67 hold cells from the global-route stage and
138 BUFx12f repeaters. These are the spots where T29's eco route did not
converge either.

The run was stopped at 02:57, in its 14th iteration, since the session's
landing time had come and the end of the session ends the run. T39 therefore has no final database,
GDS, views or sign-off run, and every figure above is an estimate or the
router's own count. If the build folder survives, ``make top-final`` goes
on from ``eco_repair.odb``.
