T6: error select by way, M4 wire pricing, scan-enable tree
==========================================================

T6 merges each way's four error candidates ahead of the control block's
register, so that one two-way select is left in the column, prices the
top's signal wires as M4 before global routing (the long nets run along the
bands on M4 and M6, and the platform's average wire is 1.6 times as
resistive as M4), and builds the scan enable's tree by location before
``repair_design`` (546 buffers in three levels, in 0.2 s).

``repair_design`` now takes 13 minutes instead of 35. Three endpoints miss::

    wns max -132.27
    tns max -140.81
    scan_in[1] -> u_part0            -132.3
    scan_in[0] -> u_part0              -7.8
    u_core_reset_sync.q -> tx1_req_ready  -0.7

.. list-table:: T5 against T6, place, SS, ideal clocks
   :header-rows: 1

   * - figure
     - T5
     - T6
   * - WNS (ps)
     - -249.5
     - -132.3
   * - TNS (ps)
     - -2,701
     - -141
   * - failing endpoints
     - 24
     - 3

The error log and every other register path now meet. The scan inputs are
the last misses: 800 ps of buffered wire from the east edge to partition 0,
which takes the data 90 ps before the clock edge at its ``scan_in`` pins. No
buffering closes a 1 mm hop in one cycle, so the chains are reordered in T7
rather than the path repaired.
