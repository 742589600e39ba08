T10: the center column's width, judged at global route
======================================================

Global routing of T9 did not converge, and its overflow sat beside the
center column. T10 placed the top three times on the views of the 132.3 um
partition and routed each placement globally, without a clock tree, with the
layer adjustments of ``groute.tcl`` (M2 0.45, M3 0.35, M4 to M7 0.2) and ten
congestion rounds (``global_route -allow_congestion``). Only the column width
in ``flow/bhangra_vnm/floorplan.tcl`` changed between them. The 50 um
placement is the top placement of P7 (scripts of e450567). The 90 and 120 um
placements used this record's scripts, except that the APB pins could still
take the whole west edge.

The first probe, on the 50 um column of P7's top placement, ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1396874        551818           39.50%             7 /  1 / 7476
    M3             2042588        564707           27.65%             1 /  7 / 1726
    M4             1911354        858774           44.93%             7 /  1 / 3857
    M5             1822516        421754           23.14%             1 /  6 / 377
    M6             1317659        442253           33.56%             6 /  1 / 1945
    M7             1314344        144785           11.02%             0 /  4 / 58
    Total          9805335       2984091           30.43%            22 / 20 / 15439

Of the 9,885 congested gcells, 8,140 were short of horizontal tracks, and
96% lay between x = 480 and 560 um, in both bands just west of the column
(542.9 to 592.9 um) and on the edges of ``u_part3`` beside them. A count of
the nets whose pins span a vertical line 23 um west of the column gave 846
in the north band, 827 in the south band and 409 that join a band to the
column, against about 1,080 horizontal tracks a band after the adjustments.
The crossbars alone account for about 500 a band. The rest were local nets of
the top's logic, which the placer had spread into the bands at 60% density
on both sides of the column (the column itself held 48%), so the cause is the
column's area, not the layers.

.. list-table:: Column width at placement and global route
   :header-rows: 1

   * - column
     - strip (um)
     - placed cells, utilization
     - worst setup (ps, SS, ideal clocks)
     - overflow
     - global route
   * - 50 um
     - 1,135.9 x 182.0
     - 56,606, 72.23%
     - +4.1
     - 15,439
     - 650 s
   * - 90 um
     - 1,175.9 x 182.0
     - 57,368, 69.81%
     - +0.3
     - 832 (max 16 a gcell), at the corners of the column and the south band
     - 596 s
   * - 120 um
     - 1,205.9 x 182.0
     - 58,200, 68.13%
     - +1.0
     - 914, all on ``apb_pclk``
     - 268 s

At 120 um every overflow was on one net, the APB clock, which ran on M4
across the four west partitions at y = 30 to 40 um. Its pin lay on the west
edge beside the partition row, 1.1 um from ``u_part0``, so its wire could
leave only across the partition. The pin script now keeps the APB pins, and
the test pins on the east edge, beside the north band, and the lookup pins
follow the column's edges by query.

The column is set to 120 um. The clock tree adds cells at the center, so the
90 um column, which already missed by 832, was not taken. The strip's aspect
grows to 6.6 : 1, within the layout check's 5 to 7. Not run in T10: a clock
tree or routing on these placements, and a probe of the placement that the
pin change gives (the placement of T11 is that one).
