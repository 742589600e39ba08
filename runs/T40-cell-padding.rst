T40: padded global placement, stopped at global routing
=======================================================

T40 builds the top from synthesis with ``make top-final THREADS=8``, on the
RTL of commit ac5c215 (as T38 and T39) and the scripts of commit d2dc5bd, in
an empty build folder. The only change to the flow against T39 (de6dc2d) is
the cells' padding and the density reports
(``flow/bhangra_vnm/density.tcl``, commit e3e1548), and detailed routing of
the top on twelve threads (commit d2dc5bd). The partition was rebuilt first
in the same folder with ``make partition-final views THREADS=4``: it gave
P9's figures again (+9.01 ps setup, +22.02 ps hold at SS in the final
report). Top synthesis gave T38's netlist again: 47,679 cells.

Cause
-----

The eco routes of T29 and T39 did not converge at the two ends of the
center column. T39's record counts 625 um2 of cells (69%) in the 30 um
square around the south spot after its routed repair, and T29's 10 um bins
of the detailed route read 75 to 86% of cell area there. Global placement
ran at a target density of 0.60 with no padding, and every later stage put
its new cells (clock buffers and delay stages, hold cells, slew buffers,
hold pads) beside their pins and legalized them into the nearest free
sites, so the spots that global placement left densest filled up.

Fix tried
---------

T40 padded every standard cell of the top: by two sites on each side in
global placement, and by one site in every legalization of the place,
clock, global-route and routed repair stages, which set it after reading
their database (``set_placement_padding`` is not stored in it, and
``check_placement`` then checks it). Each of those stages writes the cell
area of every 10 um bin over its row area to ``STAGE_density.txt``. The
global placement's padding was taken out again for T41 (commit 288e808),
for the reason given under "Global routing" below.

Trial global placements of the top's netlist, on scratch partition views
of the same outline and pins (three threads, not kept), read::

    no padding:            densest bin 64.6% at (601.1, 131.1) um, 9 bins over 60%
    one site a side:       densest bin 55.6% at (571.1, 11.1) um, 0 bins over 60%
    two sites a side:      densest bin 50.9% at (891.1, 21.1) um, 0 bins over 60%

Without padding the five densest bins were all at the column's two ends
(x 581 to 611 um, y 11 and 131 to 171 um). With two sites they were no
denser than a band bin beside partition 5. The trials were stopped after
global placement, since their scratch views gave no useful timing.

Placement
---------

The stage took 20 minutes (22:23 to 22:43). Its global placement read the
same bins as the trial with two sites::

    flow: 0 bins of 10 um over 60% cell area, 0 over 70%, 0 over 80%
    flow: dense bin 50.9% at 891.1, 21.1 um
    flow: 547 nets cross the partition row, 410 of them from the column; 2336 loads behind a buffer in their band
    flow: 79 nets cross the partition row after repair, 51 of them from the column; 114 loads moved
    flow: 1 nets cross the partition row after setup repair; 1 loads moved
    flow: 0 nets left crossing the partition row
    flow: worst slack max -0.10
    flow: worst slack min 13.13
    flow: max slew violations 294
    flow: standard cells 62410, 10913.3 um2
    flow: utilization 68.41%
    flow: 22 bins of 10 um over 60% cell area, 14 over 70%, 4 over 80%
    flow: dense bin 82.4% at 911.1, 21.1 um

T39's placement read +4.19 ps, 258 slew misses on the estimate and 62,275
cells. A scratch placement with T39's script, on the same pins database and
the same partition views (eight threads, commit 90cb8c5's ``place.tcl``
with the density reports added), gave T39's figures again, and its density
reports give T39's placement against T40's:

.. list-table:: T39 and T40 placed, 10 um bins
   :header-rows: 1

   * - figure
     - T39 (no padding)
     - T40
   * - bins over 60%, 70%, 80% of cell area
     - 58, 15, 7
     - 22, 14, 4
   * - densest bin
     - 91.8% at (901, 21) um
     - 82.4% at (911, 21) um
   * - south end of the column, x 571 to 601, y 11 to 41 um
     - 54.3 to 73.3%
     - 44.5 to 58.3%
   * - most signal pins over row area
     - 18.0 a square micron at (621, 41) um, and five more bins over 17
       at the column's two ends
     - 16.3 at (541, 161) um, the column's west edge, and none other
       over 14 The one failing endpoint is ``u_control.u_update_engine.way1_data[6]``
from ``tx_upd_rsp_valid[4]`` (-0.1 ps, ideal clocks).

After legalization and repair the densest bins are no longer the column's
middle ends. They are the band rows right beside the partitions' edges,
whose bins hold only 5 um of rows: at (901 to 921, 21) um, 57 ``BUFx12f``
of the 200 um wire-length repair and the RX response crossbar's
``near_data`` registers, and at the column's west edge (541, 151 to 171) um,
where the result registers are stacked before legalizing. The 30 um
square at the south end of the column that T39 could not route
(x 571 to 601, y 11 to 41 um) reads 44 to 58% in its 10 um bins.

Clock tree
----------

The clock stage took 45 minutes (22:43 to 23:29)::

    flow: slow: worst setup 5.0 ps, setup TNS 0.0 ps, worst hold 12.5 ps, hold TNS 0.0 ps
    flow: fast: worst setup 166.4 ps, setup TNS 0.0 ps, worst hold 10.0 ps, hold TNS 0.0 ps
    flow: max slew violations 143
    flow: standard cells 73020, 11979.3 um2
    flow: 46 bins of 10 um over 60% cell area, 19 over 70%, 10 over 80%
    flow: dense bin 86.3% at 901.1, 21.1 um

T39 read +1.2 ps at SS, +9.4 ps of hold at FF, 152 slew misses and 72,232
cells here. Its first hold repair put in 6,608 hold buffers. The densest
bins are again the 5 um of band rows beside a partition's edge, where the
wire repeaters of the nets into the partition pins stand: at (901, 21) um 37
``BUFx24`` and 26 ``HB2xp67`` among 48 repeaters, at (361, 151) um 37
``BUFx16f`` and 51 scan flops of the TX request crossbar. Counted by signal
pins over row area in a scratch session on ``cts.odb``, the column's ends
are still the densest (14 to 16 pins a square micron at (541 to 551, 161),
(591, 1) and (571, 31) um), and the south spot's bins
(x 571 to 601, y 11 to 31 um) read 55.7 to 61.0% of cell area.

Global routing
--------------

The global-route stage's first route needed 47 of its 100 extra
iterations (about 85 minutes, against about 18 for T39's whole first
route) and ended with no overflow, but read far worse timing than T39's::

    flow: groute_first slow: worst setup -183.0 ps, worst hold 2.6 ps
    flow: groute_first fast: worst setup 159.3 ps, worst hold 2.6 ps

T39 read -37.9 ps there. A global route of ten extra iterations
(``-allow_congestion``, scratch sessions of two to four threads, not kept)
was then run on each placement to find the cause:

.. list-table:: Overflow of a ten-iteration global route
   :header-rows: 1

   * - database
     - overflow
     - wire length (um)
   * - T39's placement (the scratch placement above)
     - 3
     - 2,041,364
   * - T40's placement
     - 536
     - 2,090,528
   * - T40's clock tree
     - 872
     - 2,027,368
   * - trial placement, global placement padded by one site a side
     - 237
     - 2,067,610
   * - trial placement, global placement unpadded, legalization padded
     - 2
     - 2,047,780

On T40's placement 291 of the 536 overflow lay in x 530 to 550 um,
y 150 to 180 um, and on its clock tree 620 of 872: the north band at the column's west edge and the
partition ``u_part3``'s north-east corner beside it. The 10 um bin at
(541, 161) um held 95 ``OA222x2`` and 24 ``OA22x2`` of the TX reorder
buffer's entry writes beside the stacked result registers (77.7% of cell
area); on T39's placement that bin read 35.6%, with the result registers
and crossing buffers alone. Padding in global placement had moved that
logic into the corner. The other 228 of each count were one net
(``net7962``) that the router took straight across ``u_part3`` at x 509 um,
on a track with no capacity, at 18 a 10 um step.

The stage was stopped at 01:04, in the repair after its first route, and
T41 took its place with global placement unpadded. T40 has no global-route
database. Its placement and clock-tree databases were left in the build
folder and replaced by T41's.
