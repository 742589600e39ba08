T36: error logs and engine registers in the column, update requests by band
===========================================================================

T36 is a full top run from placement, with the RTL of d4b23d0, the
partition of a30093c and the placement script of commit 2076c79. Stages ran
under ``make top-final THREADS=4 ROUTE_THREADS=8`` in the main build folder
from 20:09. The eco route had not finished when the working session ended.

Cause
-----

T34's sign-off run missed setup on 38 endpoints at SS and slew on 308 pins.
Read on its final database, the misses fell into three groups:

* The error logs (``u_control.{tx,rx}_way{0,1}_error``) merge the result
  registers of one way. Global placement put them beside those registers,
  and the placement script then moved the result registers to the column's
  edge and left the error logs behind. ``rx_way0_error[10]`` stood at
  x = 492 um, 50 um west of the column, and the gate ahead of its D, which
  takes the control reset, at x = 349 um. The reset reached that gate
  through the north band and across the partition row::

      wire2532/Y (BUFx24_ASAP7_75t_SL)   (366.6,156.3)  1357.6
      _74648_/Y (OA211x2_ASAP7_75t_SL)   (349.1,24.6)   1659.4
      u_control.rx_way0_error[10]/D      (492.4,24.8)   1706.4   -125.4 ps

  ``rx_way1_error`` stood 50 um east of the column (-65.6 ps from
  ``rx_result_valid[6]``).

* ``u_update_engine.way1_done`` stood at x = 921 um beside the crossbar's
  merge registers, since one wire to the column costs the placer the same
  from either end. Its select then fanned out over 360 um to the victim
  data (-25.5 ps).

* The update request's data, key, inject, bucket, slot and op bits leave
  one register in the column for the repeaters of both crossbars. Routed
  as one tree, each of these 107 nets crossed the partition row over a
  partition, where no repeater can stand, and reached the RX repeaters with
  up to 754 ps of slew.

Fix
---

The top's placement script (``flow/bhangra_vnm/place.tcl``) makes three
moves after global placement, before the chains are stitched:

* The 52 error log registers, each with the gate ahead of its D, join the
  result registers at the column's edge: way 0 on the west edge, way 1 on
  the east edge, each in its direction's band.
* The update engine's 128 response registers (``way0_*`` and ``way1_*``:
  found, slot, free, done and data), each with the gate ahead of its D,
  move to the centre of their loads, which lie in the column.
* Every net that leaves the column for loads in both bands gets a buffer
  in each band at the driver's x, so that its crossing runs down the
  column. The run split 114 nets: the 107 update request bits, and the
  reset and select nets of the control logic.

Result
------

The moves landed where intended. On the placed database
``rx_way0_error[10]`` stands at (547.9, 14.6) um, ``rx_way1_error[1]`` at
(656.5, 16.2), ``way1_done`` at (596.0, 120.7), and each split net's band
buffers at the driver's x (``band_split0_north`` at y = 168.2 um,
``band_split0_south`` at y = 14.3 um)::

    flow: 52 error log registers join the result registers
    flow: 936 result registers and gates moved into the column, 542.9 to 662.9 um
    flow: 128 update engine response registers moved to their loads
    flow: 114 nets given a buffer in each band

Global routing ended with no overflow, and the detailed route with 0
violations after 1 hour 44 minutes on eight threads. The routed design missed setup by
far more than T33's, and the repair's estimate was worse::

    flow: eco_routed slow: worst setup -425.8 ps, worst hold 9.1 ps
    flow: eco_routed fast: worst setup 65.6 ps, worst hold -11.4 ps
    flow: 242 of 1281 hold buffers on setup paths within 150 ps taken off
    flow: 6 hold cells with moved loads given a buffer's drive
    flow: 390 new slew buffers given a BUFx12f's drive
    flow: 811 pads at 472 hold endpoints, 0 declined for setup
    flow: eco_repaired slow: worst setup -24.2 ps, worst hold 18.7 ps
    flow: max slew violations 206
    flow: 1697 cells changed, 3124 nets to route again

.. list-table:: T33 and T36, flow reports at SS (setup) and FF (hold)
   :header-rows: 1

   * - stage
     - T33
     - T36
   * - placed, ideal clocks: worst setup (ps)
     - +8.29
     - +6.90
   * - after the clock tree: worst setup (ps)
     - +7.2
     - -0.8
   * - global routes: worst setup, TNS
     - -22.9 ps, -0.26 ns
     - -87.0 ps, -0.20 ns
   * - global routes: worst hold at SS / FF (ps)
     - -5.4 / +4.9
     - +1.6 / +3.7
   * - detailed route: worst setup (ps)
     - -176.5
     - -425.8 (TNS -12.22 ns)
   * - routed repair: estimated worst setup, hold (ps)
     - +10.8, +22.5
     - -24.2, +18.7

The worst path on the global routes and on the detailed route is the same:
``rx_upd_way_free_slot[1]`` in the south band (460.5, 25.1) into
``way0_free_slot[1]``, now in the column at (548.5, 113.9). Its launch
clock comes from a band tap 64 ps after the column tap that captures it,
so the hold repair on the global routes put ``BUFx2`` hold cells on its
90 um wire, each driving 39 fF with 260 to 270 ps of slew (-87.0 ps on the
global routes, -425.8 ps routed). Moving the engine's response registers
into the column put their inputs, and not their outputs, on the long
wires between band and column taps. The error logs still miss on the
detailed route (``tx_way0_error[5]`` -86.3 ps from ``tx_result_valid[1]``
11 um away), and the reorder buffer entries behind the result registers
miss by up to 65 ps (``rx_result_tag[5]`` into ``u_rx1_rob`` entry 7).

Not finished
------------

The eco route started at 23:46 and stood at 3,282 violations at 01:15,
after 1 hour 29 minutes; T33's converged to 0 in 1 hour 19 minutes. The
working session ended before it finished, so T36 has no final database,
no GDS and no sign-off run, and none of the project's checks ran on it.
T34 stays the latest final database and the source of every sign-off
figure. The build folder keeps T36's routed and repaired databases, and
``make top-final`` will run the eco route again from the repaired
database.

Whether the moves pay off cannot be told before the final stage. The
routed figures say that the update engine's registers are the wrong thing
to move as they were moved: their inputs cross between band and column
taps, and the hold repair then loads those wires with weak cells. The next
attempt keeps the error logs and the band split, and either leaves the
engine registers to the placer or pins the hold cells on such wires to a
buffer's drive.
