Run record
==========

This folder records the runs of both levels: the partition
(``vnm_partition``, runs P) and the top (``bhangra_vnm``, runs T). Each run
that decided something has a page of its own, and the table below gives its
figures. Setup figures are at SS and hold figures at FF, from the flow's own
reports unless the stage says sign-off. Placement figures are taken with ideal
clocks. The commit column gives the commit whose RTL and scripts the run
used, or the first commit that holds its scripts where they were changed
while it ran.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC count
     - area, utilization
     - commit
   * - P0
     - vnm_partition
     - place (123.0 x 129.6 um)
     - 0 (worst +68.1)
     - 0
     - +9.0 (ideal clocks)
     - not routed
     - not routed
     - 2,538.6 um2 of cells, 52.98%
     - 787846f
   * - `P1 <P1-macro-clock.rst>`_
     - vnm_partition
     - cts, stopped in hold repair (RSZ-0060)
     - 0 before hold repair
     - 0
     - -18.2
     - not routed
     - not routed
     - +4.3% in repair
     - a08d237
   * - `P2 <P2-tree-and-global-route.rst>`_
     - vnm_partition
     - groute
     - +2.1
     - 0
     - +10.0
     - 0
     - not routed
     - 3,111.1 um2 of cells, 56.70%
     - a08d237
   * - `P3 <P3-fill-flavours.rst>`_
     - vnm_partition
     - droute, stopped in fill (DPL-0050)
     - as P2
     - as P2
     - as P2
     - 0
     - 0 (router)
     - 56.70%
     - a08d237
   * - `P4 <P4-first-signoff.rst>`_
     - vnm_partition
     - sign-off, FAIL (slack, record)
     - +8.2 (sign-off)
     - 0
     - -1.0 (sign-off, FF)
     - 0
     - 0 (13,540 stock markers)
     - 3,037.3 um2 of cells, 56.70%
     - a08d237
   * - `P5 <P5-hold-margin.rst>`_
     - vnm_partition
     - sign-off, FAIL (record; drc and lvs on a stale GDS, then PASS alone on the new GDS)
     - +6.1 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 (13,771 stock markers)
     - 3,072.9 um2 of cells, 56.93%
     - a08d237
   * - `P6 <P6-signoff-pass.rst>`_
     - vnm_partition
     - sign-off, PASS
     - +6.1 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 (13,771 stock markers)
     - 3,072.9 um2 of cells, 56.93%
     - a08d237
   * - `P7 <P7-wider-outline.rst>`_
     - vnm_partition
     - final, on a 132.3 x 129.6 um outline (experiment)
     - +9.0 (SS, extracted)
     - 0
     - +21.9 (SS, extracted)
     - 0
     - 0 router violations
     - 52.41%
     - 38d24a6 with ``die_width`` 132.3
   * - `P8 <P8-outline-signoff.rst>`_
     - vnm_partition
     - sign-off, FAIL (routing: 1 corner spacing on M3; record)
     - +9.0 (sign-off)
     - 0
     - +1.7 (sign-off, FF)
     - 0
     - 1 (sign-off routing check), 0 (router)
     - 2,998.1 um2 of cells, 52.41%
     - 6d8be21
   * - `P9 <P9-routing-repair.rst>`_
     - vnm_partition
     - sign-off, PASS in the checkout (FAIL on the record alone beside it, before ``runs/signoff.csv`` was written for the new outline)
     - +9.0 (sign-off)
     - 0
     - +1.7 (sign-off, FF)
     - 0
     - 0
     - 2,998.1 um2 of cells, 52.41%
     - 898b4f3
   * - `T1 <T1-first-top-placement.rst>`_
     - bhangra_vnm
     - place
     - -2,026.7
     - -311,699.8
     - not reported
     - not routed
     - not routed
     - 59,351 cells, 9,414.5 um2
     - 59152e2
   * - T2
     - bhangra_vnm
     - place
     - -564.7
     - -73,168.6
     - +13.3 (ideal clocks)
     - not routed
     - not routed
     - 55,867 cells, 9,841.4 um2
     - 787846f
   * - `T3 <T3-core-reset.rst>`_
     - bhangra_vnm
     - place (1,061.5 x 182.0 um)
     - -555.4
     - -46,238
     - +12.9 (ideal clocks)
     - not routed
     - not routed
     - 55,947 cells
     - 787846f
   * - `T4 <T4-reset-repeaters.rst>`_
     - bhangra_vnm
     - place
     - -668.4
     - -82,676.2
     - +12.9 (ideal clocks)
     - not routed
     - not routed
     - 56,022 cells, 9,915.9 um2
     - cc0dc64
   * - `T5 <T5-error-select.rst>`_
     - bhangra_vnm
     - place, with ``repair_timing``, on the routed partition's views
     - -249.5
     - -2,701.3
     - +12.9 (ideal clocks)
     - not routed
     - not routed
     - 56,057 cells, 9,949.7 um2
     - 60442f8 (views as in 5be8f1f)
   * - `T6 <T6-scan-input-leg.rst>`_
     - bhangra_vnm
     - place
     - -132.3
     - -140.8
     - +13.1 (ideal clocks)
     - not routed
     - not routed
     - 55,847 cells, 9,993.6 um2
     - 5be8f1f, chain order of 60442f8
   * - `T7 <T7-placed-timing-met.rst>`_
     - bhangra_vnm
     - place
     - 0 (worst +0.7)
     - 0
     - +13.1 (ideal clocks)
     - not routed
     - not routed
     - 55,761 cells, 9,979.1 um2
     - 5be8f1f
   * - `T8 <T8-scan-output-net.rst>`_
     - bhangra_vnm
     - place
     - 0 (worst +0.7)
     - 0
     - +13.1 (ideal clocks)
     - not routed
     - not routed
     - 55,761 cells, 9,976.7 um2
     - 74d1a07
   * - `T9 <T9-top-clock-tree.rst>`_
     - bhangra_vnm
     - cts; groute stopped in its congestion iterations
     - -1.1 (SS, propagated clocks)
     - -1.3
     - -85.6 (SS), -67.9 (FF); 10,886 endpoints
     - not removed after 24 extra iterations
     - not routed
     - 71,958 cells, 11,428.6 um2
     - 6089b48
   * - `T10 <T10-column-width.rst>`_
     - bhangra_vnm
     - place and global-route probe, columns of 50, 90 and 120 um
     - +4.1, +0.3, +1.0 (ideal clocks)
     - 0
     - +12.9, +13.3, +12.8 (ideal clocks)
     - 15,439; 832; 914 (all on ``apb_pclk``)
     - not routed
     - 56,606, 57,368, 58,200 cells
     - 43dcc5b, column width varied
   * - `T11 <T11-first-routed-top.rst>`_
     - bhangra_vnm
     - groute, stopped in its repair (global route without overflow)
     - -520.0 (SS, after the clock tree), -859.5 (global-route parasitics)
     - -507,214.2 (after the clock tree)
     - +14.0 (SS), +8.1 (FF), after 9,878 hold buffers
     - 0
     - not routed
     - 71,954 cells, 11,561.3 um2, 68.71%
     - f342560
   * - `T12 <T12-hold-without-setup-loss.rst>`_
     - bhangra_vnm
     - cts (scratch run beside the checkout)
     - -116.9 (SS)
     - -1,331.3
     - -12.0 (SS), -11.7 (FF), after 9,895 hold buffers
     - not routed
     - not routed
     - 71,971 cells, 11,562.6 um2, 68.71%
     - f342560 without ``-allow_setup_violations``
   * - `T13 <T13-second-response-stage.rst>`_
     - bhangra_vnm
     - groute (repair finished in a second run of the stage)
     - -75.2 (SS, after the clock tree); -453.6 (global routes, after repair)
     - -461.5; -207,551.2
     - +11.9 (SS), -1.4 (FF), after 10,581 hold buffers; -12.5 (SS),
       -39.3 (FF) on the global routes
     - 0
     - not routed
     - 74,994 cells, 12,036.1 um2, 68.93% after the clock tree; 79,726
       cells, 12,491.1 um2, 69.14% after global route
     - 254f6fb; stage rerun with f1dc67e
   * - `T14 <T14-column-second-stage.rst>`_
     - bhangra_vnm
     - cts; groute stopped in its congestion iterations (scratch run)
     - -63.1 (SS, after the clock tree)
     - -307.9
     - -29.3 (SS), -12.3 (FF), after 12,254 hold buffers
     - not removed after 13 extra iterations
     - not routed
     - 80,148 cells, 13,190.7 um2, 69.47%
     - 254f6fb with the second stage moved into the column
   * - `T15 <T15-repair-on-route-spef.rst>`_
     - bhangra_vnm
     - groute probe: repair on the global routes' SPEF, then a fresh
       global route (scratch run)
     - -496.4 before, -47.0 after repair, -412.4 on the fresh route
     - -197.5 ns, -0.1 ns, -118.1 ns
     - not run (slow corner only)
     - 0
     - not routed
     - T13's global-route database, 274 buffers inserted and 270 removed
     - f1dc67e, T13's stage output
   * - `T16 <T16-shared-center-delay.rst>`_
     - bhangra_vnm
     - final and GDS (first routed top)
     - -45.6 (SS, after the clock tree); -63.2 (global routes, before
       repair); -126.2 (global routes, after repair); -270.7 (extracted,
       flow's report)
     - -110.5; -7,631.3; -109,049.3
     - +10.1 (SS), +6.0 (FF), after 8,327 hold buffers; +0.8 (SS), +3.2
       (FF) on the global routes; +4.9 (SS, extracted)
     - 0
     - 0 (router)
     - 72,548 cells, 11,861.4 um2, 68.85% after the clock tree; 76,575
       cells, 12,258.0 um2, 69.03% after global route
     - 35f0a8d
   * - `T17 <T17-resistance-aware-route.rst>`_
     - bhangra_vnm
     - groute probes on T13's clock tree: a second repair round (stopped
       at ANT-0008), and a resistance-aware route without repair
     - -372.1 after the second round; -158.1 on the resistance-aware route
     - -216.9 ns; not read
     - -12.5 (SS), -38.8 (FF); -3.8 (SS), +1.1 (FF)
     - 0
     - not routed
     - 80,006 cells, 69.15%; T13's clock-stage cells
     - f1dc67e with the changes named in the record
   * - `T18 <T18-leaf-order-restitch.rst>`_
     - bhangra_vnm
     - cts, stopped in hold repair (scratch run)
     - as T16 before hold repair
     - as T16
     - 6,774 endpoints to repair (T16: 6,809)
     - not routed
     - not routed
     - not read
     - 35f0a8d with chains ordered by leaf clock net
   * - `T19 <T19-first-whole-signoff.rst>`_
     - bhangra_vnm
     - whole sign-off run on T16's layout, FAIL (equiv, rtl, structure,
       crossings, ir, clocks, record; slack and electrical open)
     - -270.7 (sign-off, func)
     - -109 ns
     - -7.8 (sign-off, FF, func); -87.9 (SS, shift)
     - 0
     - drc passed on 460 of 2,299 windows
     - 12,061 um2 of top cells
     - 4a58dee (configuration), layout of 35f0a8d
   * - `T20 <T20-routed-repair.rst>`_
     - bhangra_vnm
     - eco_repair done; eco (detailed route) still running at the
       session's end, 494 violations after 12 passes
     - -270.7 extracted before repair; -127.2 after repair (estimate, new
       nets unextracted)
     - -4.58 ns over endpoints after repair (estimate)
     - -14.2 (FF) before, +8.0 (FF) after repair (estimate)
     - not reported by the incremental route
     - not finished
     - 2,092 cells changed, 226 hold buffers added
     - cfe603d
   * - `T21 <T21-partition-first-chains.rst>`_
     - bhangra_vnm
     - probe: chains that start at the partition, on T16's placed netlist;
       scan shift PASS (17 chains, 42,826 flops)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as T16 placed, less 24 chain buffers
     - 35f0a8d with a scratch stitching order
   * - `T22 <T22-request-pairs-and-grid.rst>`_
     - bhangra_vnm
     - groute (clock stage tried twice: the first missed by 1,762 ps on the
       partition-first scan inputs); stopped in droute
     - -66.2 after the tree; -138.4 on the global routes
     - -0.11 ns; -4.26 ns
     - +13.2 (SS), +3.5 (FF); +1.7 (SS), +6.1 (FF)
     - 0
     - not routed
     - 73,730 cells, 68.94% after the tree; 78,006, 69.12%
     - dabaa2b, scripts to d2d56aa
   * - `T23 <T23-request-repeaters-apart.rst>`_
     - bhangra_vnm
     - droute, whole sign-off run on a scratch final of the detailed route;
       eco_repair (eco stopped)
     - -34.4 after the tree; -97.4 on the global routes; -300.8 routed
       (sign-off); -53.1 after eco_repair (estimate)
     - -0.31 ns; -7.23 ns; -95.95 ns (sign-off)
     - +11.8 (SS), +6.1 (FF) after the tree; -6.0 (FF) routed (sign-off)
     - 0
     - 0 (router, 14 passes); drc passed on 460 windows
     - 73,991 cells, 69.00% after the tree; 78,497, 69.18% on the global
       routes; 71,733 cells routed (layout check)
     - 519154b, scripts to 40a7187
   * - `T24 <T24-register-tree-probe.rst>`_
     - bhangra_vnm
     - probe: a register tree on its own root, on T23's placement; stopped
       in the clock stage's first hold repair
     - -93.4 before repair (T23 -73.5)
     - not read
     - -113.3 (SS), -72.9 (FF) before repair; 9,980 hold endpoints (T23 6,039)
     - not routed
     - not routed
     - not read
     - 519154b with a scratch clock stage
   * - `T25 <T25-column-taps.rst>`_
     - bhangra_vnm
     - final and GDS; whole sign-off run, FAIL (26 passed; slack,
       electrical, ir open; first top row in ``signoff.csv``); final again
       after a second routed repair
     - +0.7 after the tree; -124.2 on the global routes; -243.7 routed
       before the repair (flow's report); -1011.5 final (sign-off); -830.2
       after the second repair (flow's report)
     - 0; -16.99 ns; -109.27 ns; -274.7 ns (sign-off); -257.6 ns
     - +10.2 (SS), +5.2 (FF); +2.0 (SS), +6.8 (FF); -3.3 (FF) final
       (sign-off)
     - 0
     - 0 (router, 22 passes; eco 17 passes); drc passed
     - 74,022 cells, 69.00% after the tree; 78,198, 69.17% on the global
       routes; 72,007 cells routed (layout check), 12,410 um2 (sign-off)
     - 519154b, scripts of 03e0ea2; repair of dd0967c, then 70ccdb7
   * - `T26 <T26-free-select-and-grid.rst>`_
     - bhangra_vnm
     - groute
     - 0 placed; -54.2 after the tree; -144.8 on the global routes
     - -0.06 ns; -10.85 ns
     - +10.2 (SS), +9.8 (FF); -4.3 (SS), -0.8 (FF)
     - 0
     - not routed
     - 73,729 cells, 68.98% after the tree; 77,892, 12,497.1 um2, 69.15%
     - 6146f5a, 51b4073, 9a08890
   * - `T27 <T27-stash-read-order.rst>`_
     - bhangra_vnm
     - droute (and a scratch extraction)
     - 0 placed; +7.0 after the tree; -44.7 on the global routes; -210.4
       routed (scratch extraction, SS)
     - 0; -2.04 ns; -57.95 ns
     - +10.3 (SS), +10.0 (FF); -16.3 (SS), -7.8 (FF)
     - 0
     - 0 (router, 10 passes)
     - 74,556 cells, 69.00% after the tree; 78,690, 12,548.9 um2, 69.17%
     - e9959d3
   * - `T28 <T28-routed-repair-by-sizing.rst>`_
     - bhangra_vnm
     - final, GDS, whole sign-off run (T27's route, reworked routed repair)
     - -210.4 routed before repair; -61.9 estimated after it; -428.2 final
     - -57.95 ns; -6.24 ns final
     - -9.1 (SS), -3.1 (FF) routed; final in the sign-off run
     - 0
     - 0 (router, eco route)
     - 72,018 cells (layout check), SLVT 13.46%
     - e9959d3 with scripts of 021a032, af21c35 and 4510876
   * - `T29 <T29-merged-update-responses.rst>`_
     - bhangra_vnm
     - eco_repair (estimate); eco route stopped twice, the second time at 177
       violations in its 17th iteration
     - 0 placed; +6.4 after the tree; -29.1 on the global routes; -159.7
       routed; +10.0 estimated after the routed repair
     - 0; 0; -0.29 ns; -61.48 ns routed (scratch, SS)
     - +15.1 (SS), +9.5 (FF) after the tree; +8.1 (SS), +2.5 (FF) on the
       global routes; -0.1 (SS), -5.1 (FF) routed
     - 0
     - 0 (router)
     - 71,252 cells, 68.75% after the tree; 74,993, 11,977.9 um2, 68.91%
     - d4b23d0 with scripts of ce33087
   * - `T30 <T30-routed-repair-on-t29.rst>`_
     - bhangra_vnm
     - final, GDS, whole sign-off run (T29's route through the routed repair
       of e089649)
     - -159.7 routed before repair; +10.0 estimated after it; -167.9 final
     - -61.48 ns; -32.83 ns final
     - +4.2 (SS) final stage; -11.3 (FF), -3.9 (TT) sign-off
     - 0
     - 0 (router, eco route)
     - 67,999 cells (layout check), SLVT 12.01%
     - d4b23d0 with scripts of e089649
   * - `T31 <T31-scan-enable-by-band.rst>`_
     - bhangra_vnm
     - place (probe of the scan enable's tree)
     - +2.24 placed
     - 0
     - +13.14 (ideal clocks)
     - not routed
     - not routed
     - 59,963 cells, 68.23%
     - d4b23d0 with scripts of e089649
   * - `T32 <T32-hold-loads-moved.rst>`_
     - bhangra_vnm
     - eco_repair (estimate); eco route stopped unfinished twice, the
       second time after 4 h 39 min at 220 violations
     - -159.7 routed before repair; +10.0 estimated after it
     - -61.48 ns routed
     - +8.3 (SS), +5.1 (FF) estimated
     - 0
     - not finished
     - 792 cells changed by the repair
     - d4b23d0 with scripts of e2016a0
   * - `T33 <T33-result-registers-in-column.rst>`_
     - bhangra_vnm
     - final, GDS, whole sign-off run
     - +8.29 placed; +7.2 after the tree; -22.9 on the global routes;
       -176.5 routed; +10.8 estimated after the routed repair; -139.4 final
       and sign-off
     - 0; 0; -0.26 ns; -1.49 ns final and sign-off
     - +11.2 (SS), +8.3 (FF) after the tree; -5.4 (SS), +4.9 (FF) on the
       global routes; +21.8 (SS) final stage; +1.5 (FF, shift), +4.7 (TT, shift) sign-off
     - 0
     - 0 (router, eco route)
     - 60,902 cells, 68.35% placed; 75,257, 68.99% after global routing
     - d4b23d0 with scripts of 88e1688
   * - `T34 <T34-second-routed-repair.rst>`_
     - bhangra_vnm
     - final, GDS, whole sign-off run (T33's eco route through a second
       routed repair and eco route)
     - -139.4 before the second repair; -9.7 estimated after it; -125.4
       final and sign-off
     - -1.49 ns before; -0.82 ns final and sign-off
     - +21.8 (SS) before; +21.95 (SS) final stage; +1.0 (FF, shift), +2.0
       (TT, shift) sign-off
     - 0
     - 0 (second eco route)
     - 70,033 cells (layout check), SLVT 11.28%; 225 cells changed by the
       second repair
     - d4b23d0; first round 88e1688, second round ce653fa
   * - `T35 <T35-third-repair-probe.rst>`_
     - bhangra_vnm
     - final (probe in a scratch build folder: a third routed repair with
       buffering, on T34's route; no GDS, no sign-off run)
     - -125.4 before; +9.6 estimated; -133.0 final
     - -0.82 ns before; -0.80 ns final
     - +23.19 (SS) final stage
     - 0
     - 0 (eco route)
     - 84 cells changed by the repair
     - d4b23d0; scripts of ce653fa with buffering allowed in the setup
       repair (not kept)
   * - `T36 <T36-column-moves-and-band-split.rst>`_
     - bhangra_vnm
     - eco route unfinished at 3,282 violations when the session ended (error
       logs and engine registers moved into the column, update requests
       split by band)
     - +6.90 placed; -0.8 after the tree; -87.0 on the global routes;
       -425.8 routed; -24.2 estimated after the routed repair
     - 0; -0.8 ps; -0.20 ns; -12.22 ns routed
     - +1.6 (SS), +3.7 (FF) on the global routes; +18.7 (SS), +5.3 (FF)
       estimated after the routed repair
     - 0
     - 0 (router); eco route not finished
     - 61,975 cells, 68.41% placed; 75,990, 69.03% after global routing;
       1,697 cells changed by the routed repair
     - d4b23d0 with scripts of 2076c79
   * - `T37 <T37-routed-eco.rst>`_
     - bhangra_vnm
     - eco route stopped in its third pass by the end of the session (band
       feeds and later clocks on T34's second eco route)
     - -125.4 before; -4.8 estimated after the ECO
     - not reported
     - +7.0 (SS), -30.1 (FF) estimated after the ECO, before routing
     - 0
     - 14,656 router violations after the second pass
     - 695 cells changed, 571 band buffers, 94 clock buffers
     - d4b23d0 with scripts of 8f73545
   * - `T38 <T38-new-top-layout.rst>`_
     - bhangra_vnm
     - final database, GDS and hand-off views (whole top from synthesis
       with make, RTL of ac5c215); no sign-off run yet
     - 0 placed (worst +1.46); +10.9 after the tree; -73.8 on the global
       routes; -137.1 routed; -86.1 on the first eco route; -90.9 final
     - 0 placed; 0 after the tree; -1.38 ns on the global routes; -0.81 ns
       final
     - +13.25 (SS) placed; +10.0 (FF) after the tree; +2.8 (FF), -0.8
       (SS) on the global routes; +22.4 (SS) final
     - 0
     - 0 (router, all three routes)
     - 61,076 cells, 68.32% placed, SLVT 23.2%; 1,627 and 206 cells
       changed by the two routed repairs; 69,295 cells final, SLVT 20.9%
     - ac5c215 with the make flow of 0c5d7b1
   * - `T39 <T39-row-crossings.rst>`_
     - bhangra_vnm
     - detailed route and routed repair; eco route stopped by the end of
       a session at 214 violations (whole top from synthesis with make,
       RTL of ac5c215, buffers at the partition row's crossings, one
       routed repair)
     - 0 placed (worst +4.19); +1.2 after the tree; -37.9 on the global
       routes; -187.5 routed; +10.1 estimated after the routed repair
     - 0 placed; 0 after the tree; -1.51 ns on the global routes
     - +13.25 (SS) placed; +9.4 (FF) after the tree; +3.8 (FF), -2.6 (SS)
       on the global routes; -7.5 (FF) routed; +5.3 (FF) estimated after
       the routed repair
     - 0
     - 0 (router, detailed route); eco route not finished
     - 62,275 cells, 68.40% placed, SLVT 23.1%; 75,897, 69.00% after
       global routing; 2,588 cells changed by the routed repair
     - ac5c215 with the make flow of de6dc2d
   * - `T40 <T40-cell-padding.rst>`_
     - bhangra_vnm
     - global route, stopped after its first route (global placement
       padded by two sites a side; overflow at the column's north-west
       corner)
     - -0.10 placed; +5.0 after the tree; -183.0 on the first global
       routes
     - -0.10 placed; 0 after the tree
     - +13.13 (SS) placed; +10.0 (FF) after the tree; +2.6 on the first
       global routes
     - 0 after 47 extra iterations (872 after ten, in a scratch route of
       the clock tree's database)
     - not routed
     - 62,410 cells, 68.41% placed; 73,020, 68.91% after the tree
     - ac5c215 with the make flow of d2dc5bd
   * - `T41 <T41-legalization-padding.rst>`_
     - bhangra_vnm
     - clock tree; global route stopped in its first route by the end of
       the session (every legalization padded, global placement as T39's)
     - +0.06 placed; +3.6 after the tree
     - 0 placed; 0 after the tree
     - +13.69 (SS) placed; +9.7 (FF) after the tree
     - 2 after ten extra iterations on the placement (scratch route)
     - not routed
     - 62,267 cells, 68.40% placed, SLVT 23.1%; 72,350, 68.88% after the
       tree; south end of the column up to 83.8% of cell area in a 10 um
       bin after the tree
     - ac5c215 with the make flow of 288e808
