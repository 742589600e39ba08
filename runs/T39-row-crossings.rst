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

Not finished
------------

The session's landing time came before the detailed route could end, so
it was not started. T39 has no routed database, final database, GDS,
views or sign-off run, and the figures above are placement and global
route estimates. If the build folder survives, ``make top-final`` goes on
from ``groute.odb``.
