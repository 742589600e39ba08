P3: detailed route lost at the fill step
========================================

The first complete ``make partition-route`` (8 threads) routed the partition
clean and then stopped in ``filler_placement``, before the database was
written::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:53:01, elapsed time = 00:24:51, memory = 8460.52 (MB), peak = 10397.91 (MB)
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR DPL-0050] No fillers found for SLVTN.

The detailed placer fills each gap with cells of the implant of its
neighbours, and the stage listed LVT fill only, while the partition holds
LVT, SLVT and RVT cells. The stage now lists the plain fill cells of all
three flavours (207,715 cells on the global-route database), and it writes
``droute_routed.odb`` right after routing, so a failure in a later step no
longer costs a second route of about 25 minutes.

.. list-table:: Detailed route of P3
   :header-rows: 1

   * - figure
     - value
   * - router violations, after the first pass
     - 5,062
   * - router violations, final
     - 0
   * - antenna violations (no rules in the ASAP7 LEF)
     - 0 nets, 0 pins
   * - vias
     - 188,700
   * - elapsed time, 8 threads
     - 24 min 51 s
