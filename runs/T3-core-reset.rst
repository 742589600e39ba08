T3: top placement on the final floorplan
========================================

Run T2 showed three faults besides timing, all fixed before T3: ``u_part7``
lay 6 nm past the core edge (two spare sites were added), two endpoints of the
reset synchronizers were unconstrained, and the placed database had been
written without its power grid (``write_stage`` now refuses that). T3 placed
the strip at 1,061.5 by 182.0 um with the partition at 123.0 by 129.6 um::

    stage place, corner SS, ideal clocks
    wns max -555.4
    tns max -46,238
    standard cells 55,947, SLVT 24.9%

All 429 failing endpoints were grouped by start and end point:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ps)
   * - ``u_core_reset_sync``
     - issue credits, reorder buffers, crossbar repeaters, control
     - about 150
     - -555
   * - ``u_update_engine.table_select``
     - ``plan_data``, ``victim_data``, ``stash_write_entry``, ``hash_key``
     - 192
     - -233
   * - response repeaters (``rx_result_error``)
     - error-log candidate in the control block
     - 20
     - -493
   * - update response repeaters
     - the engine's way registers
     - 33
     - -146

The core reset left the synchronizer as one flop and reached every unit along
the strip through a chain of ten wire buffers. Commit cc0dc64 gives each unit
away from the ports a reset register of its own, one cycle after the
synchronizer, and synthesis keeps the 21 registers apart. The port inputs and
result stages keep the synchronizer's output, so that ready and valid still
fall at the edge at which the reset acts. The same commit registers the
error-log candidates where they enter the control block.

The engine's paths come from its table select, which steers 57-bit fields
through the key and value extraction of both tables inside one large state
machine. They need the engine restructured and were not changed. The update
responses were left to repair as well. Run T4 measures the result of cc0dc64.
