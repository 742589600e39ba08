P8: the 132.3 um partition by make, and its sign-off run
=========================================================

P8 is the partition built by ``make partition-final views`` from the
committed floorplan script with ``die_width`` 132.3 um, the outline of the
experiment P7. Every stage from synthesis to the views gave the same result
as P7: the global-routed and final databases are byte for byte the same, and
so are the netlist and the three timing views (the GDS and the SPEF differ
only in their date stamps). The flow repeats exactly at its pinned thread
counts (4, and 8 for detailed routing). The pin order in
``flow/vnm_partition/pin_order.txt`` was written again by this run.

The whole sign-off run on P8 failed on two checks::

    FAIL  routing      5 of 6 items passed, 605 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net1758 and net6802 at 116.271 2.097 um
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 2998.1, recorded as 3072.9 (within 61.5)
            fail core_area_um2: 16585, recorded as 15394 (within 308)
            fail die_area_um2: 17146, recorded as 15941 (within 319)
    SIGNOFF FAIL vnm_partition (not signed off): 26 passed; failed: routing, record

Every other check passed, among them slack at SS and FF in both modes
(setup +9.0 ps at SS, hold +1.7 ps at FF), LVS, IR drop (0.63%) and the
decks. The record check compares the run with ``runs/signoff.csv``, which
still held P6's outline, so it fails until the record is written again for
the new outline.

The routing miss is a corner of two M3 wires 0.1 um from the south edge:
``net1758``, the scan enable of the RX update response registers (64 SE pins
behind ``wire1759``), and ``net6802``. The detailed router ended with no
violations, so its own check does not see this case. The repair is a stage of
its own, ``flow/vnm_partition/eco.tcl``, between detailed routing and the
final stage: it removes the routing of both nets and routes the partition
again, which the router does in full, about 15 minutes on 8 threads.

.. list-table:: P8 against P6
   :header-rows: 1

   * - figure
     - P6 (123.0 um)
     - P8 (132.3 um)
   * - sign-off setup, SS (ps)
     - +6.1
     - +9.0
   * - sign-off hold, FF (ps)
     - +1.4
     - +1.7
   * - utilization, routed (layout check)
     - 56.93%
     - 52.41%
   * - IR drop
     - 0.55%
     - 0.63%
   * - power (mW)
     - 42.1
     - 42.0
   * - routing check
     - pass
     - 1 corner spacing on M3

The layout check (``make check-layout-partition``) passes every item on P8,
utilization among them (52.41% within 53 +/- 1%), so the pending row for the
partition's utilization was removed.
