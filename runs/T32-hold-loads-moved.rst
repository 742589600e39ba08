T32: hold buffer loads moved on T29's route
===========================================

T32 repeats T30's routed repair on T29's detailed route with the scripts of
commit e2016a0, which moves the loads that a kept hold buffer delays for
nothing to the buffer's input net.

Cause
-----

T30's worst path at SS ran through a hold buffer with eight loads::

     6   45.1  137.4   83.1  892.4 ^ tx_result_valid[1]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
     8   35.2  647.4  346.6 1238.9 ^ hold19696/Y (HB2xp67_ASAP7_75t_L)
    -167.9 slack (VIOLATED)   u_control.tx_way0_error[11]

One of its hold paths needed its delay, so the removal of spare hold buffers
kept it whole, and the repair cannot resize an HB cell, since the don't-use
list bars the others.

Fix
---

For each hold buffer with more than one load on a setup path within 150 ps
of failing, the repair finds the worst hold path through each load, and
moves the load ahead of the buffer where that path has more slack than the
buffer's delay and 20 ps (``move_spare_hold_loads`` in
``flow/common/hold_buffers.tcl``).

Result
------

::

    flow: 522 of 1327 hold buffers on setup paths within 150 ps taken off
    flow: 1 hold cells with moved loads given a buffer's drive
    flow: 28 loads of 10 hold buffers moved ahead of them
    flow: 19 nets of the scan enable's tree split at the partition row
    flow: 246 new slew buffers given a BUFx12f's drive
    flow: 23 pads at 14 hold endpoints, 0 declined for setup
    flow: eco_repaired slow: worst setup 10.0 ps, worst hold 8.3 ps
    flow: eco_repaired fast: worst setup 198.3 ps, worst hold 5.1 ps
    flow: max slew violations 389
    flow: 792 cells changed, 2120 nets to route again

``hold19696`` keeps 2 of its 8 loads. The repair's estimate is the same as
T30's, because it times the moved loads on the old wires, so only the eco
route and the final stage can show the gain.

The eco route was started on eight threads beside T30's sign-off run and
was stopped unfinished at the end of the session, 1 hour 34 minutes in, so
T32 has no final database yet. It converged more slowly than T30's, whose
count was 319 at the same point (its tenth)::

    [INFO DRT-0199]   Number of violations = 474.
    [INFO DRT-0199]   Number of violations = 431.

The next full run repeats this repair from a new placement.

A second eco route from the same repair ran on eight threads for 4 hours
39 minutes in the next session, beside T33, and was stopped at 220
violations in its 21st count (250 at its 16th, then 715, 415, 288 and 220).
T32 therefore has no final database, and T33 replaces it.
