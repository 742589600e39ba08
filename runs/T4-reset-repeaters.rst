T4: top placement with the reset repeaters
==========================================

T4 placed the RTL of commit cc0dc64, in which every unit away from the ports
takes a reset register of its own and the error-log candidates are
registered where they enter the control block. Timing got worse::

    stage place, corner SS, ideal clocks
    wns max -668.44
    tns max -82676.24
    max slew violations 150

.. list-table:: Failing endpoints by start and end, T4
   :header-rows: 1

   * - start
     - end
     - endpoints
   * - ``local_reset_n_control``
     - counters, stash, error log, sampled pending masks in the control block
     - about 350
   * - ``u_update_engine.table_select``
     - the engine's plan, victim, hash and stash registers
     - about 210
   * - ``tx_result_valid`` (response repeaters)
     - reorder buffer entries, error-log candidate registers
     - about 60
   * - ``rxN_hashed_key``
     - stash probe into the reorder buffer
     - about 40

The per-unit reset took the reset paths of the issue stages, reorder buffers
and crossbars off the list, but one register for the whole control block is
too coarse: the control block is spread over the column and the bands, and
its single reset register now misses by itself. The error-log candidate is
still selected by a priority chain of eight banks in the top before its
register, which the new register does not shorten (-668 ps). The stash-probe
and reorder-buffer paths are new in T4 and come from a different placement of
the column, because global placement is wirelength-driven at this size.

What follows: reset registers for each part of the control block, the error
candidates registered per bank before the priority select, the engine's table
select taken out of its wide paths, and a timing-driven placement with
``repair_timing``, which the place stage does not run today.
