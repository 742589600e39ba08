T13: a second repeater stage on the update responses
=====================================================

T13 rebuilds the top from synthesis on the RTL of commit 254f6fb, which
registers the update responses twice on their way from the partitions to
the update engine (review finding DR-20). The partition is P9's, and the
stages ran through make with the scripts of that commit.

Synthesis and placement
-----------------------

The second stage adds 1,044 flops and an inverter each, since the kit's
plain flop has only an inverted output::

    cells            46609
    standard cells   46601
    flops            11602

Placement met the clock with ideal clocks::

    stage place, corner SS, ideal clocks
    wns max 0.00
    worst slack max 1.12
    worst slack min 13.19
    standard cells 60298, 10675.9 um2
    utilization 68.30%
    SLVT cells 7904 (13.1%)

Clock tree
----------

The stage took 68 minutes, against two hours in T12::

    flow: 775 delay stages balance 256 gate and tap groups to 740.2 ps at SS
    flow: cts_built slow: worst setup -154.5 ps, worst hold -110.6 ps
    [INFO RSZ-0046] Found 7707 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    flow: slow: worst setup -75.2 ps, setup TNS -461.5 ps, worst hold 11.9 ps, hold TNS 0.0 ps
    flow: fast: worst setup 134.6 ps, setup TNS 0.0 ps, worst hold -1.4 ps, hold TNS -2.8 ps
    flow: standard cells 74994, 12036.1 um2
    flow: utilization 68.93%

Setup repair had reached +10 ps before hold repair. The log's count of
four hold buffers is wrong: the database holds 10,581 instances named
``hold*`` (10,210 HB2xp67 and 371 BUFx2), and T12's holds 9,895. The misses
left are again the update responses, now from the second stage::

    -75.2 Startpoint: rx_upd_rsp_valid[7]$_SDFF_PN0_ | Endpoint: u_control.u_update_engine.way1_data[44]$_DFFE_PP_
    -73.7 Startpoint: rx_upd_rsp_valid[1]$_SDFF_PN0_ | Endpoint: u_control.u_update_engine.way0_done$_DFFE_PP_
    -46.7 Startpoint: rx_upd_rsp_data[234]$_DFF_P_ | Endpoint: u_control.u_update_engine.way1_data[6]$_DFFE_PP_

The path report gives two causes. The path still carries long wires into
the engine's merge, so the placer, which places for wire length, did not
put the second stage beside the engine. And five hold buffers stand
on the worst path, one of them an HB2xp67 that drives 25 fF of wire in 223
ps::

    hold11998/Y (HB2xp67_ASAP7_75t_L)    10.6 fF  200.3  125.2
    hold12918/Y (HB2xp67_ASAP7_75t_L)    25.4 fF  475.8  222.9
    _55525_/Y (AND5x1_ASAP7_75t_L)        0.8 fF   32.6   92.4

As OpenROAD's source reads (this was not measured), hold repair checks a
buffer against the path's setup slack when it inserts it, halfway between
driver and load, and backs it out only if the worst setup slack of the
whole design gets worse. Legalization then moves the buffer, and at SS an
HB2xp67 is about twice as slow as at FF.

Global route
------------

Global routing had no overflow on any layer (26.4% of the resources used,
1.92 m of wire, 12 extra iterations). With global-route parasitics the same
paths miss by 407 ps at SS, because the hold buffers now drive their routed
wires::

    flow: groute_first slow: worst setup -406.9 ps, worst hold -14.0 ps
    flow: groute_first fast: worst setup -75.0 ps, worst hold -40.9 ps

    hold12083/Y (HB2xp67_ASAP7_75t_L)    43.1 fF  835.7  298.8
    _55760_/Y (AND5x1_ASAP7_75t_L)       12.4 fF  184.6  315.4

The stage's repair_design then ran for 45 minutes without finishing, as in
T11, and was stopped. A stack sample of a second attempt, with the
incremental route opened first, showed every new buffer rebuilding the
router's grid::

    grt::Graph2D::InitLastUsage(int)
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(...)
    rsz::Resizer::resizeToTargetSlew(...)
    rsz::RepairDesign::makeRepeater(...)

The stage was rewritten to repair on placement parasitics inside the
incremental route (commit f1dc67e) and run again on T13's clock tree, with
a 50 ps setup margin on hold repair that was later dropped. It finished in
30 minutes, and the global routes then read::

    flow: design repaired 13:40:30
    flow: timing repaired 13:57:49
    flow: slow: worst setup -453.6 ps, setup TNS -207551.2 ps, worst hold -12.5 ps, hold TNS -70.3 ps
    flow: fast: worst setup -48.2 ps, setup TNS -170.7 ps, worst hold -39.3 ps, hold TNS -7591.6 ps
    flow: max slew violations 1137
    flow: clock fast: 11456 registers, mean 454.9, min 426.0, max 523.3

Repairs on placement parasitics do not see what the global routes show. A
long net to ``u_part7``'s update request pins, driven by a BUFx24, has
229.5 ps of wire delay and 690.7 ps of slew at its load, on a route of 71 um
of M6 and 146 um of M7 in its guides. At FF the clock arrivals at the
registers spread over 97 ps, against 44 ps after the clock tree, since the
tree was built and balanced on an M5 estimate of its wires.

The same global-route database, timed three ways in one session, shows
how far the estimates lie apart (worst setup at SS, slew misses)::

    corr: placement, signal priced as M4           worst setup -54.4 ps, slew misses 12
    corr: placement, platform average wire         worst setup -127.0 ps, slew misses 43
    corr: global routes                            worst setup -447.2 ps, slew misses 1144

The layers do not explain the gap. Of the 700 mm of guides on the 3,457
nets longer than 150 um, 22% lie on M2 and M3 and 78% on M4 to M7, which
gives about 22 ohm/um, less than the platform's average of 32. Nor does
timing both corners in one session: the estimate's SPEF, written from a
fresh global route of the same database (``estimate_parasitics
-global_routing -spef_file``) and read back with the slow corner alone,
gives -496.4 ps at SS and 787 slew misses. Its worst path is the control
block's reset fanout, where an OR3x1 drives 22.4 fF of routed wire::

    hold16560/Y (HB2xp67_ASAP7_75t_L)     8.7 fF  120.5   97.7
    wire8746/Y (BUFx16f_ASAP7_75t_L)     64.8 fF   19.4   61.6
    _74263_/Y (OR3x1_ASAP7_75t_L)        22.4 fF  230.5  655.4
    -496.4 slack (VIOLATED)

With the placement estimate no path was worse than -54.4 ps, so that
estimate read such loads far smaller, and the repairs made on it left them. Repairs on the global routes are needed, without the router
rebuilding its grid for each buffer, for example on a SPEF of the
estimate read back as static parasitics. No top has been extracted yet, so
how far the detailed routes follow the global ones is not known.

Not run: detailed routing, since setup misses by hundreds of ps on the
global routes. Next: find why the routed long nets are several times slower
than the layers' resistance gives, and balance the clock tree on its global
routes before hold repair.
