T23: update request repeaters kept apart
=========================================

T23 builds the top again from synthesis with T22's changes and one more:
synthesis keeps the four first-stage update request register sets (TX and
RX, west and east) apart, where T16 to T22 had one merged set driving the
update request pins of all 16 partition ports (commit 519154b). Partition
P9's views are unchanged.

Synthesis gives 48,612 cells and 12,835 flops, 329 more than T22, and each
field of the first request stage now has four register sets. Placement
meets setup with ideal clocks::

    flow: wns max 0.00
    flow: worst slack max 1.14
    flow: standard cells 62525, 11047.2 um2
    flow: utilization 68.48%

Clock tree
----------

The clock stage ran through make on eight threads in 57 minutes::

    flow: scan_chain0 stitched again, partition first, then 891 flops by clock group: tap changes 347 before, 15 now
    [INFO RSZ-0032] Inserted 6141 hold buffers.
    flow: slow: worst setup -34.4 ps, setup TNS -307.1 ps, worst hold 11.8 ps, hold TNS 0.0 ps
    flow: fast: worst setup 216.3 ps, setup TNS 0.0 ps, worst hold 6.1 ps, hold TNS 0.0 ps
    flow: max slew violations 111
    flow: standard cells 73991, 12189.3 um2
    flow: utilization 69.00%

Every path of the ten worst ends in the update engine's merge, nine of them
from one update response valid::

    -34.4 rx_upd_rsp_valid[1]$_SDFF_PN0_ -> u_control.u_update_engine.way0_data[31]$_DFFE_PP_
    -28.3 rx_upd_rsp_data[2]$_DFF_P_ -> u_control.u_update_engine.way0_data[2]$_DFFE_PP_

.. list-table:: T16, T22 and T23 after the clock tree
   :header-rows: 1

   * - figure
     - T16
     - T22
     - T23
   * - worst setup, TNS at SS (ps)
     - -45.6, -110.5
     - -66.2, -114.7
     - -34.4, -307.1
   * - worst hold at SS and FF (ps)
     - +10.1, +6.0
     - +13.2, +3.5
     - +11.8, +6.1
   * - slew misses
     - 6
     - 439
     - 111
   * - hold buffers of the first repair
     - not recorded
     - 7,268
     - 6,141
   * - cells, utilization
     - 72,548, 68.85%
     - 73,730, 68.94%
     - 73,991, 69.00%

On the stage's netlist the scan shift simulation passes through all 17
chains (44,059 flops), and the four-state run after reset passes (10 control
outputs known, 12 lookup checks on the cleared tables). The stage's database
is the start of the next step, global routing.

Global route
------------

Global routing ran through make on eight threads in 60 minutes, 23 of them
in the router. No layer overflows, and the repair on the global routes left
the update engine's own paths worst::

    [INFO GRT-0096] Final congestion report:
    Total         11548313       3027557           26.22%             0 /  0 /  0
    flow: slow: worst setup -97.4 ps, setup TNS -7226.0 ps, worst hold -1.1 ps, hold TNS -1.5 ps
    flow: fast: worst setup 206.5 ps, setup TNS 0.0 ps, worst hold 1.8 ps, hold TNS 0.0 ps
    flow: max slew violations 750
    flow: standard cells 78497, 12570.3 um2
    flow: utilization 69.18%

All ten worst paths start at ``u_update_engine.stash_table_select`` and end
in the engine's ``plan_data`` and ``victim_data``. The engine's registers
hang on two taps: the launching flop on the column's tap, whose clock
arrives at 831.6 ps, and the capturing flops on ``north_west_1`` in the
north band, which arrive 101.8 ps earlier with the derate. Both taps reach
the partitions' latency through delay chains of their own (27 stages under
``north_west_1``), so nothing of it is shared.

Hold buffers on setup paths
---------------------------

The clock stage's worst path, from ``rx_upd_rsp_valid[1]`` into
``way0_data[31]``, ran through four hold buffers, 347 ps of its 765 ps data
path. Their worst hold paths had 214 to 334 ps of slack at FF (233.5 ps on
the path into ``way0_data[31]``), so no hold path needed them any more. The
clock stage's first hold repair found 6,039 endpoints at up to -104.4 ps
and put them in, and its later setup repair did not take them off: the
resizer declines them (``RSZ-0097``, "cannot be removed because it is not a
buffer, functions as a feedthrough port buffer, or is constrained").

A scratch session on the clock stage's database took off every hold buffer
on a failing setup path whose worst hold path had more slack than the
buffer's delay and 20 ps, by moving its loads to its input net:

.. list-table:: T23's clock-stage database, hold buffers taken off (scratch)
   :header-rows: 1

   * - figure
     - as built
     - after
   * - hold buffers on failing setup paths, taken off
     - 31, 0
     - 31, 20
   * - worst setup at SS, TNS (ps)
     - -34.4, -307.1
     - -2.9, -2.9
   * - worst hold at FF, SS (ps)
     - +6.1, +11.8 (stage report)
     - +6.15, +11.79 (clk group)

In the same session OpenSTA's worst hold slack over every check read
-8.9 ps before and -27.7 ps after. Neither figure appears in the reports of
the ``clk`` and ``apb_pclk`` groups, and its check was not traced. The
``eco_repair`` stage repairs hold after the setup repair in any case.

The ``eco_repair`` stage now does this ahead of its setup repair (commit
40a7187, ``flow/common/hold_buffers.tcl``). It is not in the clock stage
yet, since a change there would rebuild T23 from its clock tree.

Detailed route
--------------

Detailed routing ran through make on eight threads in 84 minutes and ended
with no violation after 14 passes (T16: 35 passes in 98 minutes)::

    [INFO DRT-0199]   Number of violations = 44150.
    [INFO DRT-0199]   Number of violations = 1472.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1776329 um.
    Total number of vias = 1166412.

A scratch copy of the final stage that reads ``droute`` in place of ``eco``
wrote the final database, netlist and SPEF of the detailed route, without
the routed repair, and the GDS was streamed from it with the Makefile's
KLayout command. This database is what the sign-off run and the project's
own checks below read. Its extracted timing at SS is far from the global
route's estimate, as T16's was::

    flow: wns max -300.83
    flow: tns max -95949.10
    flow: worst slack min 0.23
    flow: max slew violations 2493
    flow: max capacitance violations 14

The paths behind it are again the update responses into the engine's
merge, through hold buffers that now drive long wires. On the second worst
a ``BUFx2`` hold buffer drives 60.8 fF, and the slew reaches 534.9 ps at
the next repeater::

    rx_upd_rsp_data[36]$_DFF_P_/CLK            830.3
    hold11269/Y (BUFx2_ASAP7_75t_L)   60.8 fF  406.7 ps slew
    wire7575/A (BUFx16f_ASAP7_75t_L)           534.9 ps slew
    u_control.u_update_engine.way0_data[36]    -275.2 ps slack

.. figure:: T23-final.png
   :width: 100%

   T23's detailed route, drawn by ``flow/common/image.tcl`` from the scratch
   final database and scaled down.

Routed repair
-------------

``eco_repair`` (commit 40a7187) ran through make on four threads in 40
minutes. It took off 353 of the 490 hold buffers on failing setup paths
before its setup repair, and estimated -53.1 ps at SS where T20's repair of
T16 estimated -127.2 ps::

    flow: eco_routed slow: worst setup -300.8 ps, worst hold 0.2 ps
    flow: eco_routed fast: worst setup 158.1 ps, worst hold -6.0 ps
    flow: 353 of 490 hold buffers on failing setup paths taken off
    flow: eco_repaired slow: worst setup -53.1 ps, worst hold 8.3 ps
    flow: eco_repaired fast: worst setup 191.5 ps, worst hold 8.0 ps
    flow: 1483 cells changed, 3053 nets to route again

The figures after repair are estimates, since the new and merged nets have
no extracted parasitics. The ``eco`` stage, which routes the repaired top
again, was stopped as it started, to give its cores to T25's global route.
T23's repaired database is kept in the build cache, and nothing after
``eco_repair`` has run on it.

Project checks on the detailed route
------------------------------------

.. list-table:: The project's own checks on T23's detailed route (scratch final)
   :header-rows: 1

   * - check
     - result
   * - layout (``make check-layout-top``)
     - pass: SLVT 12.50% (8,968 of 71,733 cells), channels 4.16 to 4.21 um,
       column 119.99 um, aspect 6.63 : 1, every pin on its edge, no
       ``fakeram_256x128`` in the netlist or GDS
   * - scan shift (``make scan-shift-top``)
     - pass: 17 chains hold all 44,059 scan flops
   * - four-state (``make four-state-top``)
     - pass: 10 control outputs known after reset, 12 lookup checks on the
       cleared tables
   * - flat timing, func (``make flat-timing-func``)
     - fail: setup -631.3 ps at SS from ``scan_in[0]`` to the first flop of
       ``u_part0``'s chain, -300.8 ps on the update responses; hold -16.4 ps
       at FF from ``u_part0/rx_upd_rsp_data[52]`` into the RX response
       crossbar
   * - flat timing, shift (``make flat-timing-shift``)
     - fail: hold -34.7 ps at FF from ``rst_n`` into the core reset
       synchronizer (the three hold buffers that ``eco_repair`` adds are not
       in this database), and the same -16.4 ps at a partition pin; setup
       passes (+674.2 ps)

The functional mode's exception on the partition-first scan inputs names
the partitions' ``scan_in`` pins with ``-to``. The hierarchical top ends
the path there, but the flat netlist runs it on to the first flop's scan
input, so the flat run times it at 909 ps and misses by 631.3 ps. The
exception needs a form that holds in both netlists (``-through`` the same
pins). It was not changed here, because a new functional SDC makes every
top stage from placement on run again.

Whole sign-off run
------------------

``signoff run signoff/bhangra_vnm.toml -j 6`` read the scratch final database
and GDS of the detailed route, with the configuration of commit 22ef6d8 and
``signoff`` 1.6d. It ran in 119 minutes beside other runs and ended::

    SIGNOFF FAIL bhangra_vnm (not signed off): 22 passed; failed: equiv, rtl,
    crossings, clocks, record; open: ir, slack, electrical; not applicable:
    frozen, antenna, rebuilt, faults

``equiv``, ``rtl`` and ``clocks`` failed only because their pending rows
found nothing to hold open::

    fail pending/*: nothing fails under the pending row bhangra_vnm:equiv: remove the row
    note: not a full proof: 1 of 42361 compare points rest on 20000 random cycles (tx1_hashed_bucket0[6])

So the chains that enter each partition straight from its port (commit
1bf6707) keep the partitions' scan inputs as the RTL wires them, and the
APB synchronizer's own leaf buffer brings its clock slew under the limit.
The rows are gone from ``signoff/pending``. ``rtl`` rests one compare point
on random simulation, as its note says.

``crossings`` found the 16 partition-first scan wires as asynchronous
inputs, because the functional SDC leaves them untimed for setup::

    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_part7.scan_in[1] (clk)

They are listed as static with the SDC's reason (commit 422ce9a), and
``crossings`` alone then passed (8 of 8). ``record`` has no row of the
top's figures, since no whole run has yet been recorded on the flow's own
final database. drc ran on 460 of the 2,299 windows and passed, and lvs,
routing, grid, power, gatesim, bench, coverage and mutants passed.

.. list-table:: Open checks, T19 (T16's layout) and T23's detailed route
   :header-rows: 1

   * - check
     - T19
     - T23
   * - slack, setup at SS in func
     - -270.7 ps
     - -300.8 ps (1,980 endpoints, TNS -95.95 ns)
   * - slack, hold at FF in func
     - -7.8 ps
     - -6.0 ps, from ``u_part0/rx_upd_rsp_data[52]``
   * - slack, hold at SS in shift
     - -87.9 ps
     - -86.8 ps, ``rst_n`` (the repair's three buffers are not in it)
   * - electrical, slew at SS
     - 2,145 pins, worst 962 ps
     - 2,493 pins, worst 915 ps, and 14 outputs over their capacitance
   * - ir, VDD and VSS
     - 70.0%, 4.27%
     - 2.19%, 2.16%, at the partitions' current entry

The worst drop now sits where each partition's current enters: 1.6 to
2.19% at the eight partitions' terminals, against 0.8% (VDD) and 0.9% (VSS)
at most for the top's own cells. The band rail that read 70% in T19 is
within that.
