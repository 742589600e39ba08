T41: padded legalization, unpadded global placement
===================================================

T41 builds the top with ``make top-final THREADS=8`` on the RTL of commit
ac5c215 and the scripts of commit 288e808, in the build folder of T40, from
T40's synthesis, floorplan, power grid and pins, whose inputs did not
change. Against T39 (de6dc2d) the flow differs in three ways:

- every legalization of the place, clock, global-route and routed repair
  stages keeps one free site on each side of every standard cell, and two
  beside the kit's hold buffers (``flow/bhangra_vnm/density.tcl``);
- global placement is not padded, as in T39 (T40 padded it, and its global
  routes overflowed and lost 145 ps at the column's north-west corner; see
  T40's record);
- detailed routing of the top runs on twelve threads, and each stage that
  legalizes writes ``STAGE_density.txt``.

Cause
-----

T39's eco route did not converge at the south end of the center column,
where its record counts 360 ``HB2xp67`` hold cells of the global-route
stage, 138 ``BUFx12f`` of the routed repair and 539 scan flops in 625 um2
of cells (69%) in a 30 um square. Each stage after placement put its new
cells beside their pins and legalized them into the nearest free sites,
so the spots that global placement left densest filled up last. Padding
every legalization stops a spot from filling its last sites, and the hold
buffers, the most numerous of those cells, keep two free sites a side.

Placement
---------

The stage took 22 minutes (01:04 to 01:27) and gave the trial's figures
again (T40's record, last row of the global-route table)::

    flow: 9 bins of 10 um over 60% cell area, 0 over 70%, 0 over 80%
    flow: dense bin 64.6% at 601.1, 131.1 um
    flow: 492 nets cross the partition row, 352 of them from the column; 1979 loads behind a buffer in their band
    flow: 48 nets cross the partition row after repair, 34 of them from the column; 63 loads moved
    flow: 0 nets left crossing the partition row
    flow: worst slack max 0.06
    flow: worst slack min 13.69
    flow: max slew violations 248
    flow: standard cells 62267, 10890.3 um2
    flow: utilization 68.40%
    flow: SLVT cells 14389 (23.1%)
    flow: 55 bins of 10 um over 60% cell area, 15 over 70%, 4 over 80%
    flow: dense bin 86.2% at 901.1, 21.1 um

Global placement is T39's, bin for bin. T39's placement read +4.19 ps, 258
slew misses and 62,275 cells; the scratch copy of it (T40's record) read 58
bins over 60%, 15 over 70% and 7 over 80%, its densest at 91.8%. At
placement the padding changes little at the south end of the column: its
10 um bins (x 571 to 601, y 11 to 41 um) read 53.8 to 71.8% (T39: 54.3 to
73.3%), since only legalization moves cells apart there. Whether it keeps
the later stages' cells from filling that spot is read at each later stage.
A global route of ten extra iterations on the same placement (the trial's)
overflowed by 2 (T39's placement: 3).

.. image:: T41-placed.png

The picture (``flow/common/image.tcl`` on ``place.odb``, scaled down)
shows the partitions as abstracts, the bands and the column's logic.

Clock tree
----------

The clock stage took 39 minutes (01:27 to 02:06)::

    flow: slow: worst setup 3.6 ps, setup TNS 0.0 ps, worst hold 10.6 ps, hold TNS 0.0 ps
    flow: fast: worst setup 134.9 ps, setup TNS 0.0 ps, worst hold 9.7 ps, hold TNS 0.0 ps
    flow: max slew violations 142
    flow: standard cells 72350, 11913.2 um2
    flow: utilization 68.88%
    flow: 94 bins of 10 um over 60% cell area, 33 over 70%, 14 over 80%
    flow: dense bin 88.0% at 901.1, 21.1 um
    flow: dense bin 83.8% at 581.1, 11.1 um

T39 read +1.2 ps, +9.4 ps of hold at FF, 152 slew misses and 72,232 cells
here; T40 +5.0 ps and 73,020 cells. The first hold repair put in 6,172
hold buffers (T40: 6,608).

The padding did not keep the south end of the column from filling. Its
10 um bins (x 571 to 601, y 11 to 41 um) read 57.9 to 83.8% after the
tree, against 53.8 to 71.8% at placement; the bin at (581, 11) um is the
fourth densest of the top. One free site on each side of a cell of ten
sites still lets a bin fill to about 83% of cell area, and the clock
stage's delay stages and hold buffers filled it to that. T29's densest
bins of the detailed route read 75 to 86%. A cap that binds lower there
(wider padding, or a density limit on the column's ends) has not been
tried.

The global-route stage started at 02:06 and was stopped at 02:12 in its
first route, when the session's landing time came. T41's placement and
clock-tree databases are in the build folder; ``make top-final
THREADS=8`` goes on from the global-route stage if the folder survives.
