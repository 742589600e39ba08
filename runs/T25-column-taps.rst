T25: column sinks on the column taps
====================================

T25 builds the top's clock tree again on T23's placed database (commit
519154b, the same ``place.odb``) with the clock stage of commit 03e0ea2. Two
things changed against T23:

- Every clock sink inside the center column hangs on a column tap, so the
  column's registers share the center buffer's delay. On T23's tree the
  update engine's registers at the column's west edge hung on the band tap
  ``north_west_1``, with 27 delay stages of their own, and after global
  routing the worst ten paths ran between that tap and the column's
  (-97.4 ps at SS).
- After its last hold repair the stage takes off spare hold buffers on
  failing setup paths (``flow/common/hold_buffers.tcl``) and repairs setup
  and hold once more. On T25 it found no failing setup path by then.

The stage ran on four threads, first in a scratch build folder from a copy
of the script that was then committed unchanged, in 92 minutes beside other
runs. Its database was then put in the build folder with its stamp, and
global routing went on from it.

Clock tree
----------

::

    flow: 19 delay stages ahead of the center buffer for 8 groups, 352.0 ps short of 694.6 before, 23.2 after
    flow: 793 delay stages balance 256 gate and tap groups to 736.5 ps at SS
    flow: 398 delay stages balance the register groups to 694.6 ps at SS, 70 the partitions
    [INFO RSZ-0046] Found 5423 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5950 hold buffers.
    flow: 0 of 0 hold buffers on failing setup paths taken off
    flow: slow: worst setup 0.7 ps, setup TNS 0.0 ps, worst hold 10.2 ps, hold TNS 0.0 ps
    flow: fast: worst setup 215.8 ps, setup TNS 0.0 ps, worst hold 5.2 ps, hold TNS 0.0 ps
    flow: max slew violations 90
    flow: standard cells 74022, 12191.5 um2
    flow: utilization 69.00%

The worst paths are still the update responses into the engine's merge and
the RX results into the reorder buffers' clock gates, now all met::

    0.7  rx_upd_rsp_data[19]$_DFF_P_ -> u_control.u_update_engine.way0_data[19]$_DFFE_PP_
    1.5  rx_result_tag[24]$_DFF_P_   -> u_rx0_rob.gen_entry[7].u_value_gate.u_icg
    2.0  tx_upd_rsp_valid[0]$_SDFF_PN0_ -> u_control.u_update_engine.way0_data[33]$_DFFE_PP_

.. list-table:: T23 and T25 after the clock tree
   :header-rows: 1

   * - figure
     - T23
     - T25
   * - worst setup, TNS at SS (ps)
     - -34.4, -307.1
     - +0.7, 0
   * - worst hold at SS and FF (ps)
     - +11.8, +6.1
     - +10.2, +5.2
   * - endpoints and buffers of the first hold repair
     - 6,039, 6,141
     - 5,423, 5,950
   * - slew misses
     - 111
     - 90
   * - port registers: worst off the mean at SS, FF (ps)
     - 13.0, 6.5
     - 25.0, 12.7
   * - cells, utilization
     - 73,991, 69.00%
     - 74,022, 69.00%

The port registers spread wider about their mean than on T23's tree (25.0
ps at SS against 13.0). Their budgets are timed from that mean, and the
port paths meet timing on this database, but the spread was not traced.

Global route
------------

Global routing ran through make on eight threads in 45 minutes, beside the
sign-off run of T23. No layer overflows, but the repair on the global routes
ended further from met than T23's did::

    Total         11548317       3022689           26.17%             0 /  0 /  0
    flow: slow: worst setup -124.2 ps, setup TNS -16990.8 ps, worst hold 2.0 ps, hold TNS 0.0 ps
    flow: fast: worst setup 160.6 ps, setup TNS 0.0 ps, worst hold 6.8 ps, hold TNS 0.0 ps
    flow: max slew violations 819
    flow: standard cells 78198, 12546.5 um2
    flow: utilization 69.17%

The worst ten paths all start at the engine's ``stash_table_select`` and end
in ``plan_data`` and ``plan_key``, inside the column on one tap (launch
clock 825.0 ps). The clock no longer costs them much. The select drives
several hundred loads: its net runs through four repeaters with fanouts of
34 to 92 and an inverter, 509 ps of the path's 965 ps, before the merge
logic starts. That is the next thing to take up, in the netlist's
buffering or by a copy of the register for each group of its loads.

On a netlist written from the global-route database, the scan shift
simulation passes through all 17 chains (44,059 flops), and the four-state
run after reset passes (10 control outputs known, 12 lookup checks on the
cleared tables).

Detailed route
--------------

Detailed routing ran through make on eight threads in 82 minutes and ended
with no violation after 22 passes::

    [INFO DRT-0199]   Number of violations = 44227.
    [INFO DRT-0199]   Number of violations = 12117.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1771667 um.
    Total number of vias = 1161859.

The same scratch copy of the final stage as in T23 (reading ``droute``)
extracted the route and timed it at SS::

    flow: wns max -243.71
    flow: tns max -109274.22
    flow: worst slack min 10.28
    flow: max slew violations 2556

That is 57.1 ps better than T23's detailed route at the worst endpoint and
13.3 ns worse in total. No GDS, sign-off run or project check was made on
it, and its scratch files are kept outside the flow's build folder. The
route is the start of T25's ``eco_repair``, which has not run.


Routed repair, final stage and sign-off
---------------------------------------

The routed repair (``eco_repair``, scripts of commit dd0967c) then ran on
T25's detailed route through make, on four threads in 34 minutes. It took
395 of 498 hold buffers off failing setup paths, repaired 805 slew misses
and 2,008 failing endpoints, and estimated -51.2 ps at SS::

    flow: eco_routed slow: worst setup -243.7 ps, worst hold 10.3 ps
    flow: 395 of 498 hold buffers on failing setup paths taken off
    flow: eco_repaired slow: worst setup -51.2 ps, worst hold 10.3 ps
    flow: eco_repaired fast: worst setup 184.6 ps, worst hold 8.4 ps
    flow: 1627 cells changed, 3341 nets to route again

The ``eco`` stage took the wires off all 69,699 signal nets and routed the
top again on eight threads in 64 minutes, with no violation after 17
passes. The final stage, its GDS and picture followed. The final stage's
extraction read far worse than the repair's estimate::

    flow: wns max -1011.47
    flow: tns max -274724.03
    flow: max slew violations 1041
    flow: max capacitance violations 116

A whole ``signoff run`` of that final database (configuration of commit
dd0967c, six jobs, 95 minutes) ended SIGNOFF FAIL with 26 checks passed,
drc, lvs, routing, grid, power, placement, macros, gatesim, equiv, rtl,
crossings, clocks and sdc among them. ``record`` wrote the top's first 16
figures to ``runs/signoff.csv`` and failed only on its pending row, which
is removed. Open are ``slack``, ``electrical`` and ``ir``::

    setup/func/SS  -1.0115 ns, rx_upd_rsp_valid[1]$_SDFF_PN0_/QN to u_control.u_update_engine.way0_data[38]$_DFFE_PP_/D; 1857 of 29010 endpoints miss, by 274.7 ns in all
    hold/func/FF   -0.003302 ns, tx_upd_rsp_data[244]$_DFF_P_/QN to u_tx_request_xbar.gen_side[1].update_bucket_pair[3]$_DFF_P_/SI
    slew/func/SS   1041 pins over; worst _56737_/B 1.767 ns (at most 0.32), wire22836/Y 1.644 ns (at most 0.32)
    drop/VDD       2.1861 % (at most 1.5), 15.3 mV at u_part6 (1002.06, 90.267)

The worst path shows two faults of the repair, both on the update
responses into the engine's merge::

    hold23187/Y (HB2xp67_ASAP7_75t_L)    9 loads  22.4 fF   424.5 ps slew
    wire22836/Y (HB1xp67_ASAP7_75t_L)    1 load   85.2 fF  1643.5 ps slew  573.3 ps
    -1011.5 slack (VIOLATED)

- The repair freed the hold cells before its slew repair, which then used
  an HB1xp67 as a wire repeater (``wire22836``).
- ``hold16367`` (HB2xp67) drove 2 loads on the detailed route and 11 after
  the repair: the hold buffer behind it was taken off, and its loads moved
  onto the weak cell.

Neither showed in the repair's estimate, because a net that the repair
makes or changes has no extracted wire and is timed by wire load models
(``EST-0027``). Commit 70ccdb7 frees the hold cells for the hold repair
alone, and gives each hold cell that takes over moved loads the drive of a
BUFx4f. Estimating wires from placement ahead of the extracted SPEF, so
that changed nets get a wire, stopped the repair with ``EST-0104``.

The repair was run again on the same detailed route with commit 70ccdb7.

The project's own checks on the same final database: the layout check
passes every item (SLVT 12.67% of 72,007 cells, channels of 4.16 to 4.21
um, an aspect of 6.63 : 1, every pin on its edge, no ``fakeram_256x128``
in the netlist or the GDS). The scan shift passes through all 17 chains
(44,059 flops), and the four-state run passes (10 control outputs known, 12
lookup checks). Flat timing fails in func on setup at SS (-1011.5 ps, as
above, and -741.2 ps on the scan wire into ``u_part0``, which the SDC's
``-to`` exception leaves timed in the flat netlist) and on hold at FF
(-6.7 ps from ``u_part7/rx_upd_rsp_data[23]`` into the RX response
crossbar). In shift it passes setup (+661.6 ps) and fails the same hold
path. The hold at ``rst_n`` that T23 missed passes with the repair's three
hold buffers.

.. image:: T25-final.png
   :alt: T25's final database, the whole strip

The picture shows T25's final database before the second repair: the
partitions as abstracts between the TX band to the north and the RX band to
the south, with the center column in the middle.

Second routed repair
--------------------

With commit 70ccdb7 the repair ran again on the same detailed route. It
took the same 395 buffers off, gave two hold cells a buffer's drive, then
found 685 hold endpoints and inserted 15 hold buffers, and estimated the
same -51.2 ps. The ``eco`` stage routed the top again with no violation (81
minutes on eight threads, beside other runs), and the final stage read::

    flow: wns max -830.21
    flow: tns max -257581.55
    flow: max slew violations 722
    flow: max capacitance violations 29

The wire repeater and the loaded hold cell are gone, but six of the 15 new
hold buffers sit on one update response, and one drives a 62.2 fF wire::

    rx_upd_rsp_data[36]$_DFF_P_/QN
    hold23196/Y (HB2xp67_ASAP7_75t_L)   62.2 fF  1192.3 ps slew  467.9 ps
    hold23199/Y (HB2xp67_ASAP7_75t_L)   20.5 fF   386.7 ps slew  239.1 ps
    u_control.u_update_engine.way0_data[36]$_DFFE_PP_/D   -830.2 slack (VIOLATED)

``signoff run --only slack,electrical`` on this final database, from the
checkout of commit 84e1302, agrees::

    setup/func/SS  -0.83021 ns, rx_upd_rsp_data[36]$_DFF_P_/QN to u_control.u_update_engine.way0_data[36]$_DFFE_PP_/D; 1577 of 29010 endpoints miss, by 257.6 ns in all
    setup/func/FF  -0.016244 ns; 2 of 29010 endpoints miss
    hold/func/FF   -0.002458 ns, tx_upd_rsp_data[244]$_DFF_P_/QN to u_tx_request_xbar.gen_side[1].update_bucket_pair[3]$_DFF_P_/SI
    hold/shift/SS  -0.002355 ns, rst_n to tx1_retire_enable$_SDFF_PN1_/D
    slew/func/SS   722 pins over; worst wire7472/A 1.411 ns (at most 0.32)
    capacitance/func/SS 29 pins over; worst hold23208/Y 69.5 fF (at most 23.04)

The removal judges each buffer alone against the hold slack of its worst
path, so it can take several buffers off one path, and the hold repair
then puts new ones back beside the drivers, where their long wires are
again unseen. The routed repair is not fit to keep as it stands. A better
one would judge the buffers of one path together and time the nets that it
changes on global routes, or leave the removal to the clock stage, where
placement parasitics show every wire.
