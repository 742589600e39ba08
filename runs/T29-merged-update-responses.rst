T29: update responses merged per way in the crossbars
=====================================================

T29 builds the top with one RTL change (commit d4b23d0) and the routed
repair of T28 (commits 021a032 to 6498f42). It ran in its own checkout and
build folder on four threads (eight for detailed routing), beside T28.

Change
------

On T27's detailed route the ten worst endpoints were all in the engine's
merge of the update responses (``way0_data``, ``way0_free_slot``,
``way0_found_slot``, ``way1_data``), worst ``-210.4 slack (VIOLATED)``
from ``rx_upd_rsp_data[49]`` into ``way0_data[49]``. The engine ANDed each
of the sixteen responses (eight partitions, two tables) with its valid bit
and ORed them per way, so 912 data bits crossed from both bands into the
column, and each valid bit fanned out to 57 gates there. After the spare hold
cells were taken off in a scratch session (T28), the worst path still
ran from a valid bit through a buffer tree and an AND5 driving 38.3 fF with
437.7 ps of slew.

Only the partition that a command addresses answers in each way, so the
second repeater stage of each response crossbar now ORs the four
partitions of a way behind their valid bits, and the engine ORs the two
tables. The engine's registers see the same values in every cycle outside
reset, the band carries 114 data bits per table into the column instead
of 456, and the valid bits stay in the band. Bench, coverage and mutants
pass on the new RTL (14 of 14 bench runs, the same three surviving mutants).

Results
-------

Synthesis gives 47,223 cells (T27 49,371). Placement meets timing with
ideal clocks (60,005 cells, 68.24%). The clock stage meets setup and hold
at both corners::

    flow: cts_built slow: worst setup -77.4 ps, worst hold -108.8 ps
    flow: slow: worst setup 6.4 ps, setup TNS 0.0 ps, worst hold 15.1 ps, hold TNS 0.0 ps
    flow: fast: worst setup 184.5 ps, setup TNS 0.0 ps, worst hold 9.5 ps, hold TNS 0.0 ps
    flow: standard cells 71252, 11648.9 um2
    flow: utilization 68.75%

Its first hold repair found 5,529 endpoints and inserted 6,999 hold
buffers (T27 5,211 and 7,095). The port registers lie within 22.1 ps of
their mean at SS (T27 13.7 ps).

Global routing has no overflow. Before its repair it reads -13.5 ps at SS
(T27 -41.0 ps), and after it::

    flow: slow: worst setup -29.1 ps, setup TNS -292.4 ps, worst hold 8.1 ps, hold TNS 0.0 ps
    flow: fast: worst setup 214.6 ps, setup TNS 0.0 ps, worst hold 2.5 ps, hold TNS 0.0 ps
    flow: max slew violations 618
    flow: standard cells 74993, 11977.9 um2
    flow: utilization 68.91%

The engine's merge has left the worst list but for one endpoint. The worst
paths now run from the result repeaters into the reorder buffers and the
error log, and from a response valid bit into the enable of ``way1_data``::

    -29.1  tx_result_error[2] to u_tx0_rob.gen_entry[11].error
    -26.2  tx_result_valid[1] to u_control.tx_way0_error[11]
    -19.0  tx_result_valid[1] to u_control.tx_way0_error[12]
    -17.2  rx_upd_rsp_valid[5] to u_control.u_update_engine.way1_data[10]
    -10.9  part_tx_lk0_tag[1] to u_part0

.. list-table:: T27 and T29 at global route
   :header-rows: 1

   * - figure
     - T27
     - T29
   * - worst setup at SS (ps)
     - -44.7
     - -29.1
   * - setup TNS at SS (ns)
     - -2.04
     - -0.29
   * - worst hold at SS, FF (ps)
     - -16.3, -7.8
     - +8.1, +2.5
   * - slew misses
     - 771
     - 618
   * - cells, utilization
     - 78,690, 69.17%
     - 74,993, 68.91%

Detailed route
--------------

Detailed routing ran through make on eight threads in 75 minutes, beside
T28's sign-off run, and ended with no violation::

    Total wire length = 1671607 um.
    Total number of vias = 1094209.

(T27: 1,769,173 um and 1,158,759 vias.) The routed repair's first step
extracts the route and times it::

    flow: eco_routed slow: worst setup -159.7 ps, worst hold -0.1 ps
    flow: eco_routed fast: worst setup 129.5 ps, worst hold -5.1 ps

A scratch session on that SPEF counts 1,710 slew misses at SS and a setup
TNS of -61.5 ns (T27's route: -210.4 ps, -57.9 ns, 2,257 slew misses). The
update responses no longer lead. The worst endpoints are the TX way-0
error log and an RX reorder buffer entry, and the worst path again runs
through hold cells from the earlier stages, one of them an HB2xp67 that
drives eight loads with 298.8 ps of slew::

    807.2  tx_result_valid[1]$_SDFF_PN0_/CLK
    hold10714/Y (BUFx4f_ASAP7_75t_SL)   43.9 fF   77.6 ps
    hold19696/Y (HB2xp67_ASAP7_75t_L)   15.9 fF  197.5 ps
    hold17308/Y (BUFx2_ASAP7_75t_L)     24.4 fF  100.7 ps
    hold17051/Y (HB2xp67_ASAP7_75t_L)    8.4 fF  121.0 ps
    -159.7 slack (VIOLATED)

    -159.7  u_control.tx_way0_error[11]
    -147.9  tx_upd_way_data[36]
    -138.8  u_rx0_rob.gen_entry[3].value[17], and 11 more bits of that entry

Routed repair
-------------

The routed repair of commit ce33087 then ran on the route::

    flow: 522 of 1327 hold buffers on setup paths within 150 ps taken off
    flow: 1 hold cells with moved loads given a buffer's drive
    flow: 260 new slew buffers given a BUFx12f's drive
    flow: 23 pads at 14 hold endpoints, 0 declined for setup
    flow: eco_repaired slow: worst setup 10.0 ps, worst hold 8.3 ps
    flow: eco_repaired fast: worst setup 198.3 ps, worst hold 5.1 ps
    flow: max slew violations 389
    flow: 805 cells changed, 2115 nets to route again

These are the repair's own estimates. The nets of its 260 slew buffers and
23 hold pads have no wire yet, and T28's estimate of -61.9 ps became
-428.2 ps once the top was routed again.

Eco route
---------

The eco route (the whole top again, eight threads) was first started at the
end of the previous session and stopped unfinished. Started again through
make, it ran beside T30's eco route on the same detailed route and did not
converge. From the tenth iteration on, every violation lay in one spot of
about 20 by 15 um at the south end of the center column::

    Completing 100% with 174 violations.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0195] Start 15th optimization iteration.
    Completing 100% with 177 violations.
    [INFO DRT-0199]   Number of violations = 177.

    violation type: Short
        srcs: net:net984 net:net7420
        bbox = (583.9870, 36.3240) - (584.1590, 36.3420) on Layer M2

Each iteration there ran on one thread and took 10 to 25 minutes. The same
spot held the last 99 violations of the detailed route, which cleared them in
its 17th iteration. It holds the RX reorder buffer's value gates: a 9 by 9 um
box at (577, 32) um contains 403 cells on 68.2 of its 81 um2 (84%) with 1,516
signal pins, among them 82 OA222x2 of the entry writes, 42 HB2xp67, 10 of the
16 ``u_rx0_rob`` value gates and 14 of their gated clock buffers. In 10 um
bins of the detailed route, the 15 densest all lie at the two ends of the
column, at 75 to 86% of cell area. The run was stopped after 2 hours 55 minutes, at 177
violations in its 17th iteration, so T29 has no final database. T30, the same
detailed route through the routed repair of commit e089649, converged and
took its place.
