P9: the partition's routing repair
==================================

P9 ran the new stage ``flow/vnm_partition/eco.tcl`` on the detailed-routed
database of P8. It removes the routing of ``net1758`` and ``net6802``, the
two nets of P8's corner-spacing miss, and routes the partition again on its
global routes. The router routes every net in that pass, so the stage takes
about 15 minutes on 8 threads, and it ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

The final stage, the views and the GDS then followed from the repaired
database. A whole sign-off run on it passed every check but ``record``, which
compared the new outline with the record of P6 (``runs/signoff.csv`` has
since been written from this run). The run was started from a copy of the
project beside the checkout, so ``lock`` had nothing to compare there and
reads N/A::

    PASS  routing      6 of 6 items passed, 232 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  drc          3 of 3 items passed, 774 s
    FAIL  record       14 of 17 items passed, 0 s
    SIGNOFF FAIL vnm_partition (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: P8 against P9
   :header-rows: 1

   * - figure
     - P8
     - P9
   * - sign-off setup, SS (ps)
     - +9.0
     - +9.0
   * - sign-off hold, FF (ps)
     - +1.7
     - +1.7
   * - routing check
     - 1 corner spacing on M3
     - pass
   * - wire length (um)
     - 140,246
     - 140,264
   * - IR drop, power
     - 0.63%, 42.0 mW
     - 0.63%, 42.0 mW

With ``runs/signoff.csv`` written from that run, a whole sign-off run of
the same database in the checkout passed::

    SIGNOFF PASS vnm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A third whole run on the same layout, with ``signoff`` 1.6d from the
checkout of commit 285ecb2 on six cores, passed in about 11 minutes with the
same line and the same recorded figures (setup +9.0 ps, hold +1.7 ps,
42.0 mW).

The new route moved the partition's timing views by at most 1.85 ps at SS
and 0.97 ps at FF against P8's. The top's run T11 was placed on P8's views
and its clock tree built on P9's.

.. figure:: P9-final.png
   :width: 60%

   The routed partition of P9, drawn by ``flow/common/image.tcl`` from
   ``final.odb`` and scaled down: the TX macro row above the midline, the RX
   row below it, the logic bands at both edges and the wider channel between
   the two macro pairs.
