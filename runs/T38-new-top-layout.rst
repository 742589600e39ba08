T38: the top laid out again on the RTL of ac5c215
=================================================

T38 builds the top from synthesis with ``make top-final`` (four threads,
eight for routing), on the checkout of commit 0c5d7b1 and from an empty
build folder. The RTL is that of commit ac5c215, whose response registers
in ``vnm_command_link`` have no core reset. The scripts under ``flow/`` are
those that T34 was built with (commit ce653fa), with the third eco stage
pair of T37 taken out. The partition was rebuilt first from the same
checkout with ``make partition-final views``, and it passed a whole
``signoff`` run again with P9's figures (+9.0 ps setup, +1.7 ps hold,
2,998.1 um2 of cells, 18 minutes on four jobs).

Cause
-----

A read of a core register that a core reset cut 19 to 40 ``clk`` cycles
after its setup edge ended with ``pslverr`` 0 and ``prdata`` 0 (bench test
``reset_read``). The mend changes the top's RTL, and T34's final database
was not kept on this machine, so no ECO on it was possible, and the top is
laid out again.

Synthesis
---------

The change took the reset logic off 33 flops. ABC then mapped the top
differently: 47,679 cells with 36.2% SLVT, against 47,223 with 22.5% for
the RTL of d4b23d0, synthesized with the same script on the same machine in
a scratch folder.

Placement
---------

::

    flow: 832 result registers and gates moved into the column, 542.9 to 662.9 um
    flow: SLVT 14141 of 61076 cells (23.2%), 0 to swap
    flow: worst slack max 1.46
    flow: worst slack min 13.25
    flow: max slew violations 470
    flow: utilization 68.32%

The placement stage took 19 minutes (T11: 20 minutes at four threads on the
earlier machine).

Clock tree
----------

The clock stage took 50 minutes::

    slow: worst setup 10.9 ps, setup TNS 0.0 ps, worst hold 10.8 ps, hold TNS 0.0 ps
    fast: worst setup 114.0 ps, setup TNS 0.0 ps, worst hold 10.0 ps, hold TNS 0.0 ps
    max slew violations 150
    standard cells 71253, 11743.5 um2
    utilization 68.80%

.. image:: T38-cts.png

The picture (``flow/common/image.tcl`` on ``cts.odb``, scaled down) shows
the partitions as abstracts, the bands and the column's logic at both ends
of the column. The registers' clock arrival is 757.5 ps at SS (728.5 to 785.2), and each
scan chain now changes tap 12 or 13 times.

Global routing
--------------

The global-route stage took 50 minutes, with no overflow (26.93% of the
resources used, M7 4.96%)::

    flow: groute_first slow: worst setup -23.6 ps, worst hold -4.3 ps
    flow: slow: worst setup -73.8 ps, setup TNS -1376.6 ps, worst hold -0.8 ps, hold TNS -1.5 ps
    flow: fast: worst setup 153.2 ps, setup TNS 0.0 ps, worst hold 2.8 ps, hold TNS 0.0 ps
    flow: max slew violations 908
    flow: standard cells 74920, 12063.6 um2

T33 read -22.9 ps (TNS -0.26 ns) at this stage. The worst path runs from
``rx_upd_rsp_valid[5]``, a south-east band register on tap
``south_east_2``, into ``u_control.u_update_engine.way1_data[55]`` in the
column, the same class of path between a band tap and the column that
T34's sign-off run missed on. The routed repair stages come after the
detailed route.

Detailed route and first routed repair
--------------------------------------

Detailed routing on eight threads took 2 hours 2 minutes and ended with 0
violations. The first routed repair (``eco_repair``, 32 minutes) read the
route's extraction and edited it::

    flow: eco_routed slow: worst setup -137.1 ps, worst hold -7.1 ps
    flow: eco_routed fast: worst setup 146.3 ps, worst hold -1.8 ps
    flow: 244 of 1166 hold buffers on setup paths within 150 ps taken off
    flow: 324 new slew buffers given a BUFx12f's drive
    flow: 937 pads at 486 hold endpoints, 0 declined for setup
    flow: eco_repaired slow: worst setup 10.3 ps, worst hold 20.5 ps
    flow: eco_repaired fast: worst setup 142.2 ps, worst hold 5.1 ps
    flow: 1627 cells changed, 2958 nets to route again

The repaired figures are estimates, since new and changed nets have no
wires yet.

Eco route and second routed repair
----------------------------------

The first eco route was stopped by the end of a session and run again by
make from ``eco_repair.odb`` (00:56 to 02:58). It took the wires off all
67,464 signal nets and ended with 0 violations after 2 hours 2 minutes on
eight threads. The second routed repair (``eco2_repair``, 22 minutes) read
that route's extraction::

    flow: eco2_routed slow: worst setup -86.1 ps, worst hold 22.4 ps
    flow: eco2_routed fast: worst setup 147.7 ps, worst hold 4.3 ps
    flow: 54 of 829 hold buffers on setup paths within 150 ps taken off
    flow: 68 new slew buffers given a BUFx12f's drive
    flow: 105 pads at 83 hold endpoints, 1 declined for setup
    flow: eco2_repaired slow: worst setup -13.9 ps, worst hold 22.4 ps
    flow: eco2_repaired fast: worst setup 147.7 ps, worst hold 5.0 ps
    flow: max slew violations 353
    flow: 206 cells changed, 466 nets to route again

T34 read -139.4 ps before its second repair and -9.7 ps estimated after it.
The worst estimated path ends on the scan input of
``u_tx_response_xbar.near_data[49]``.

Second eco route, final stage, GDS and views
--------------------------------------------

The second eco route took the wires off all 70,093 signal nets and ended
with 0 violations after 2 hours 1 minute on eight threads (03:21 to 05:22).
The final stage (5 minutes) extracted the route and read at SS, in func::

    flow: wns max -90.90
    flow: tns max -807.38
    flow: worst slack min 22.38
    flow: max slew violations 373
    flow: max capacitance violations 1
    flow: top registers: mean clock arrival 767.1 ps
    flow: u_part3 registers: clock arrival 722.3 ps, off the top's mean -44.8 ps

The eight partitions' registers are clocked 10.3 to 44.8 ps before the
top's mean. T34's final stage read -125.44 ps (TNS -820.26 ps) and 308
slew misses. The first routed repair's estimate of +10.3 ps became
-86.1 ps on its route, and the second's estimate of -13.9 ps became
-90.9 ps, as on T34: the repair's estimates still miss the route that
follows it.

The final netlist holds 69,295 standard cells besides fill and taps
(a count of ``final.v``), 14,479 of them SLVT (20.9%). The GDS streamed in
1 minute 15 seconds with the partition's layout merged and no
``fakeram_256x128``. The hand-off views (abstract LEF, Liberty at SS, TT
and FF, pin order) were written from the final database, about 4 minutes
a corner.

.. image:: T38-final.png

The picture (``flow/common/image.tcl`` on ``final.odb``, scaled down)
shows the partitions as abstracts, the two bands and the center column.

The project's own checks
------------------------

Run by make on the final database from the checkout of commit 01adef6
(05:43 to 06:11)::

    check_layout: bhangra_vnm, all passed
    pass: SLVT share 20.89% (14479 of 69295 cells), at most 32% (22174 cells)
    pass: channel between u_part0 and u_part1 4.16 um, at most 12
    pass: strip aspect 6.63 : 1 (1205.9 x 182.0 um) within 5 to 7
    scan_shift: PASS bhangra_vnm, 17 chains hold all 43292 scan flops, shift took 2 s
    four_state: PASS bhangra_vnm, 10 outputs known after reset, 12 lookup checks on the cleared tables, run took 96 s
    flat_timing: worst setup path, -90.9 ps, from rx_result_valid[6]$_SDFF_PN0_/QN to u_control.rx_way1_error[2]$_SDFF_PN0_/D
    flat_timing: worst setup path through a partition pin, -47.3 ps, from part_rx_lk0_key[21]$_DFF_P_/QN to u_part0/u_rx_bank.arrival0[29]$_DFF_P_/D
    FAIL: worst setup slack -90.9 ps, func SS, not negative
    flat_timing: func FF passed, worst hold slack 1.7 ps
    flat_timing: shift SS passed, worst setup slack 663.1 ps
    flat_timing: shift FF passed, worst hold slack 1.7 ps

Flat timing in func fails at SS, with the flow's own figure. Its worst path
runs from a band's result register into the RX way-1 error log in the
column, the class of path that T34's sign-off run missed on. The whole
``signoff`` run of T38 has not been run: it takes longer than was left of
the session once the final database was written.

Sign-off of the timing group
----------------------------

``signoff run signoff/bhangra_vnm.toml --only timing -j 6`` from the
checkout of commit e4f838e, started at 05:32, had judged four of its
checks after 45 minutes::

    OPEN  electrical   1 of 13 items passed, 2676 s
    PASS  parasitics   3 of 3 items passed, 2680 s
    OPEN  slack        29 of 30 items passed, 2682 s
    PASS  corners      11 of 11 items passed, 2682 s
    fail setup/func/SS: -0.090901 ns (at least 0), rx_result_valid[6]$_SDFF_PN0_/QN to u_control.rx_way1_error[2]$_SDFF_PN0_/D; 30 of 27476 endpoints miss, by 0.8074 ns in all
    fail slew/func/SS: 373 pins over; worst u_rx_request_xbar.gen_side[1].update_data_repeat[28]$_DFF_P_/D 0.8047 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst rx_upd_way_free_slot[1]$_DFF_P_/QN 51.53 fF (at most 46.08)

Setup misses only in func at SS (T34: -125.4 ps on 38 endpoints, TNS
-0.82 ns). Hold passes in both modes at every corner. Slew misses at every
corner (373 at SS, 254 at TT, 252 at FF, both modes), on the RX request
crossbar's update repeaters as on T34, and one output of the RX update
path drives 51.5 fF against 46.08. The run's clocks, sdc, constrained and
exceptions checks had not ended when the session stopped, which ends the
run, so it gives no verdict.
