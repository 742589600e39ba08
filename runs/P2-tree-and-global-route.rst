P2: clock tree with own macro buffers, global route
===================================================

With the changes of P1, ``make partition-cts`` met hold at both corners and
``make build/flow/vnm_partition/groute.odb`` routed globally without overflow.
The tree is BUFx12 throughout, priced on M5, and both SS and FF are loaded
as two scenes for every repair.

Hold repair after the tree is the largest change to the partition::

    [INFO RSZ-0046] Found 2866 endpoints with hold violations.
        final |       0 |    5902 |            0 |    +5.2% |  10.002 |   0.000 | u_tx_bank.u_queue1.storage[9].entry[3]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 5902 hold buffers.

Of the hold buffers left after global route, 1,805 end on a scan input and
490 on a data input, and the rest feed other hold buffers. The chains are
stitched by location before the tree exists, so neighbours in a chain often
sit on different gated branches. The hold buffers on input ports also cost
setup at SS, because a BUFx2 takes about three times as long there as at FF.
After the tree the worst setup path at SS was an input port
(``rx_upd_req_data[43]``) behind seven buffers, at -31.3 ps. Setup repair on
global-route parasitics removed 133 of those buffers and resized 92 cells::

    flow: groute_first slow: worst setup -38.0 ps, worst hold 3.1 ps
    [INFO RSZ-0059] Removed 133 buffers.
    [INFO RSZ-0032] Inserted 135 hold buffers.
    flow: slow: worst setup 2.1 ps, setup TNS 0.0 ps, worst hold 18.8 ps, hold TNS 0.0 ps
    flow: fast: worst setup 114.8 ps, setup TNS 0.0 ps, worst hold 10.0 ps, hold TNS 0.0 ps

.. list-table:: Partition by stage
   :header-rows: 1

   * - figure
     - place
     - cts
     - groute
   * - worst setup, SS (ps)
     - +68.6 (ideal clocks)
     - -31.3
     - +2.1
   * - setup TNS, SS (ps)
     - 0
     - -321.7
     - 0
   * - worst hold, FF (ps)
     - -8.5 (ideal clocks)
     - +4.9
     - +10.0
   * - standard cells
     - 15,342
     - 22,028
     - 22,030
   * - utilization
     - 52.98%
     - 56.70%
     - 56.70%
   * - register clock arrival, SS / FF (ps)
     - ideal
     - 278-335 / 163-205
     - 286-346 / 168-214
   * - port registers off the mean, SS / FF (ps)
     - ideal
     - 13.1 / 17.7
     - 15.0 / 20.3
   * - global-route overflow
     - not routed
     - not routed
     - 0

Global routing used layer adjustments of 0.45 on M2, 0.35 on M3 and 0.2 on
M4 to M6, and M2 was the fullest layer at 23% after the adjustment. Reordering
the chains by leaf net after the tree should remove most of the shift-path
hold buffers, and that is left as a request on the stitching step.
