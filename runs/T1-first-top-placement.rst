T1: first top placement
=======================

The first top run placed the 55,000 cells of the top's own logic around the
eight partition abstracts, at SS with ideal clocks. It missed the clock by
more than two periods::

    stage place, corner SS, ideal clocks
    wns max -2026.73
    tns max -311699.84

Three causes were found in the paths and the slew report:

* ``scan_en`` and ``test_mode`` were under case analysis while the design was
  repaired. OpenSTA then reads them as constants, so ``repair_design`` never
  buffered ``scan_en``, which has 10,582 loads (slew 1.7 us).
* The partition views carry no slew limit, so the 1 mm nets from the
  east-edge ``scan_in`` ports into ``u_part0`` to ``u_part3`` were left
  unbuffered (the -2,027 ps path).
* ABC's fanout buffering left chains of ``BUFx2`` that repair did not
  rebuild.

The place stage now repairs with ``scan_en`` and ``test_mode`` free and sets
them again for the reports, repairs with a maximum wire length of 150 um, and
removes ABC's 3,353 buffers at the floorplan. Timing-driven global placement
spent over 20 minutes in its own repair at this size and was stopped, so the
top is placed wirelength-driven and repaired afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - T2
   * - WNS at SS (ps)
     - -2,026.7
     - -564.7
   * - TNS at SS (ps)
     - -311,699.8
     - -73,168.6
   * - slew violations
     - not reported
     - 55
