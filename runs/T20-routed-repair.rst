T20: timing repair on the routed top
====================================

T20 repairs T16's routed top on its extracted wires, in the ``eco_repair``
and ``eco`` stages (scripts of commit cfe603d). The run had not finished
when the session ended: detailed routing was still converging, so there is
no final stage, GDS or sign-off figure from it.

Repair
------

``eco_repair`` extracted the routed top with the platform's rules, read the
SPEF into both scenes and timed it::

    flow: eco_routed slow: worst setup -270.7 ps, worst hold 4.9 ps
    flow: eco_routed fast: worst setup 97.5 ps, worst hold -14.2 ps

The SS figure equals the final stage's and the sign-off command's on T16.
With the fill removed and inside an incremental global route, it then
repaired slew, setup and hold, put three ``HB4xp67`` ahead of the core
reset synchronizer for shift-mode hold, and legalized only new and resized
cells::

    [INFO RSZ-0034] Found 547 slew violations.
    [INFO RSZ-0038] Inserted 368 buffers in 545 nets.
    [INFO RSZ-0094] Found 2235 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1904 instances: 550 up, 1 up match, 0 down, 1353 VT
    [INFO RSZ-0049] Cloned 43 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 226 hold buffers.
    flow: eco_repaired slow: worst setup -127.2 ps, worst hold 8.5 ps
    flow: eco_repaired fast: worst setup 141.2 ps, worst hold 8.0 ps
    flow: 2092 cells changed, 4008 nets to route again

The figures after repair are estimates: a new or split net has no extracted
parasitics (``EST-0027``, "Using wire load models"), and rebuffering failed
on about a thousand drivers (``RSZ-0075``), so most of the gain came from
sizing and Vt swaps, which the SPEF times correctly. Repair ran once on four
threads and once on eight with the same result.

The worst path left is an update request from the center column to the far
east partition. It runs along the south band through an inverter and five
repeaters, and arrives with 291.6 ps of slew::

    816.49  part_rx_upd_req_data[26]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    wire19943/Y (BUFx16f_ASAP7_75t_SL)   25.79 fF  223.24 ps
    wire3411/Y (BUFx24_ASAP7_75t_SL)     62.20 fF  121.71 ps
    1608.72 u_part7/rx_upd_req_data[26] (vnm_partition), slew 291.6 ps
    -127.20 slack (VIOLATED)

Nine of the ten worst endpoints are ``u_part7/rx_upd_req_data``. The
launching flop's clock arrives at 816.5 ps and ``u_part7``'s clock pin at
481.0 ps, with the view's own latency on top. Timing repair did not reach
these paths, so the update requests to the far partitions are the next
candidate for a repeater stage, as the update responses got in commit
254f6fb.

Routing
-------

Three ways of routing the repaired top were run:

.. list-table:: T20 routing attempts
   :header-rows: 1

   * - attempt
     - result
   * - old wires kept on untouched nets, routed in the repair's session
       beside a whole sign-off run
     - killed for memory at 27.5 GB in the router's first pass
   * - old wires kept on untouched nets, in the repair's session alone,
       and in a fresh session
     - 2.9 million violations at 60% of the first pass, stopped
   * - every signal wire taken off, whole top routed again on the repaired
       global routes (the committed ``eco`` stage)
     - 54,001 violations after the first pass and 494 after the twelfth
       (T16: 45,913 and then 2 from the 22nd pass), still running at the
       session's end

Not done
--------

The final stage, the GDS, the project's own checks and the sign-off
command's checks were not run on T20, so the routed top of record is still
T16's.
