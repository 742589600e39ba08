T7: chains routed out and back along the strip; placed timing met
=================================================================

T7 changes only the order of top chains 0 to 15. Before, each chain went
from its east-edge input straight into its partition and then through a
slice of the top's flops from west to east, so chains 0 and 1 started with
a 1 mm hop into partition 0. Now chain 2n+c takes every eighth core flop of
the half of the strip that faces partition n's chain c (north for c = 0,
south for c = 1). It runs west from its input through every other one of
those flops, enters the partition on the way, continues west, and returns
east through the rest to its output. Every hop is between neighbours.

Placement met the period with ideal clocks::

    stage place, corner SS, ideal clocks
    wns max 0.00
    tns max 0.00
    worst slack max 0.67
    worst slack min 13.14
    max slew violations 293
    standard cells 55761, 9979.1 um2
    utilization 72.19%
    SLVT cells 6520 (11.7%)

.. list-table:: T6 against T7, place, SS, ideal clocks
   :header-rows: 1

   * - figure
     - T6
     - T7
   * - WNS (ps)
     - -132.3
     - 0 (worst +0.7)
   * - TNS (ps)
     - -141
     - 0
   * - failing endpoints before ``repair_timing``
     - 79
     - 51
   * - failing endpoints after
     - 3
     - 0

The worst paths left are the synchronized core reset into ``tx1_req_ready``
(+0.7 ps), the RX stash probe into the reorder buffer (+0.7 ps) and the
update engine's stash-side table select into ``plan_key`` (+1.2 ps).

Not judged here: the 293 slew violations that the stage reports after
legalization (they are for the clock tree and global-route stages to repair
and for sign-off's electrical check), and hold, since the clocks are ideal.
The chain lengths are 307 to 680 top flops plus one partition chain each,
printed by the stage.

.. image:: T7-placed.png
   :width: 100%
