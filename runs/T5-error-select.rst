T5: error-log select on registers, split control reset, setup repair
===================================================================

T5 placed the RTL of commit 60442f8. The error-log candidates are now
registered per partition where they enter the control block and selected
there, the control block's units take reset registers of their own, the
update engine holds its table select in three kept copies, and the place
stage runs ``repair_timing`` after ``repair_design``. It is also the first
top run on the views of the routed partition (run P6), one corner a session.

Before the repair, 306 endpoints missed and the worst was the new select::

    [INFO RSZ-0094] Found 306 endpoints with setup violations.
       0* | ... | -421.902 | ... | 306 | u_control.u_registers.tx_error_place[6]$_SDFF_PN0_/D
    final | ... | -249.553 | ... |  24 | u_part0/scan_in[1]

.. list-table:: T4 against T5, place, SS, ideal clocks
   :header-rows: 1

   * - figure
     - T4
     - T5
   * - WNS (ps)
     - -668.4
     - -249.5
   * - TNS (ps)
     - -82,676
     - -2,701
   * - failing endpoints
     - about 780
     - 24
   * - worst path
     - error-log priority chain
     - ``scan_in[1]`` to ``u_part0``

The per-partition registers did not help the log by themselves: the
placement pulled each of them toward its repeater, and the eight-deep
priority chain that Yosys built from the loop then ran over 100 to 200 um
of wire between gates (-136.7 ps). The reset and table-select paths met after
repair. The worst path is new in the list: the test input ``scan_in[1]``
enters on the east edge and is timed in ``func`` into partition 0 at the
west end, about 1 mm away, through buffers 230 um apart on wires priced at
the platform's average resistance (469 ps of slew after the input buffer).

``repair_design`` took 35 minutes, most of it on the scan enable, a net of
10,906 loads.

What follows: each way's four candidates are merged beside their repeaters
before the register, signal wires are priced as M4, and the scan enable gets
a tree of its own before repair.
