T23: update request repeaters kept apart
=========================================

T23 builds the top again from synthesis with T22's changes and one more:
synthesis keeps the four first-stage update request register sets (TX and
RX, west and east) apart, where T16 to T22 had one merged set driving the
update request pins of all 16 partition ports (commit 519154b). Partition
P9's views are unchanged.

Synthesis gives 48,612 cells and 12,835 flops, 329 more than T22, and each
field of the first request stage now has four register sets. Placement
meets setup with ideal clocks::

    flow: wns max 0.00
    flow: worst slack max 1.14
    flow: standard cells 62525, 11047.2 um2
    flow: utilization 68.48%

Clock tree
----------

The clock stage ran through make on eight threads in 57 minutes::

    flow: scan_chain0 stitched again, partition first, then 891 flops by clock group: tap changes 347 before, 15 now
    [INFO RSZ-0032] Inserted 6141 hold buffers.
    flow: slow: worst setup -34.4 ps, setup TNS -307.1 ps, worst hold 11.8 ps, hold TNS 0.0 ps
    flow: fast: worst setup 216.3 ps, setup TNS 0.0 ps, worst hold 6.1 ps, hold TNS 0.0 ps
    flow: max slew violations 111
    flow: standard cells 73991, 12189.3 um2
    flow: utilization 69.00%

Every path of the ten worst ends in the update engine's merge, nine of them
from one update response valid::

    -34.4 rx_upd_rsp_valid[1]$_SDFF_PN0_ -> u_control.u_update_engine.way0_data[31]$_DFFE_PP_
    -28.3 rx_upd_rsp_data[2]$_DFF_P_ -> u_control.u_update_engine.way0_data[2]$_DFFE_PP_

.. list-table:: T16, T22 and T23 after the clock tree
   :header-rows: 1

   * - figure
     - T16
     - T22
     - T23
   * - worst setup, TNS at SS (ps)
     - -45.6, -110.5
     - -66.2, -114.7
     - -34.4, -307.1
   * - worst hold at SS and FF (ps)
     - +10.1, +6.0
     - +13.2, +3.5
     - +11.8, +6.1
   * - slew misses
     - 6
     - 439
     - 111
   * - hold buffers of the first repair
     - not recorded
     - 7,268
     - 6,141
   * - cells, utilization
     - 72,548, 68.85%
     - 73,730, 68.94%
     - 73,991, 69.00%

On the stage's netlist the scan shift simulation passes through all 17
chains (44,059 flops), and the four-state run after reset passes (10 control
outputs known, 12 lookup checks on the cleared tables). The stage's database
is the start of the next step, global routing.

Global route
------------

Global routing ran through make on eight threads in 60 minutes, 23 of them
in the router. No layer overflows, and the repair on the global routes left
the update engine's own paths worst::

    [INFO GRT-0096] Final congestion report:
    Total         11548313       3027557           26.22%             0 /  0 /  0
    flow: slow: worst setup -97.4 ps, setup TNS -7226.0 ps, worst hold -1.1 ps, hold TNS -1.5 ps
    flow: fast: worst setup 206.5 ps, setup TNS 0.0 ps, worst hold 1.8 ps, hold TNS 0.0 ps
    flow: max slew violations 750
    flow: standard cells 78497, 12570.3 um2
    flow: utilization 69.18%

All ten worst paths start at ``u_update_engine.stash_table_select`` and end
in the engine's ``plan_data`` and ``victim_data``. The engine's registers
hang on two taps: the launching flop on the column's tap, whose clock
arrives at 831.6 ps, and the capturing flops on ``north_west_1`` in the
north band, which arrive 101.8 ps earlier with the derate. Both taps reach
the partitions' latency through delay chains of their own (27 stages under
``north_west_1``), so nothing of it is shared.

Hold buffers on setup paths
---------------------------

The clock stage's worst path, from ``rx_upd_rsp_valid[1]`` into
``way0_data[31]``, ran through four hold buffers, 347 ps of its 765 ps data
path. Their worst hold paths had 214 to 334 ps of slack at FF (233.5 ps on
the path into ``way0_data[31]``), so no hold path needed them any more. The
clock stage's first hold repair found 6,039 endpoints at up to -104.4 ps
and put them in, and its later setup repair did not take them off: the
resizer declines them (``RSZ-0097``, "cannot be removed because it is not a
buffer, functions as a feedthrough port buffer, or is constrained").

A scratch session on the clock stage's database took off every hold buffer
on a failing setup path whose worst hold path had more slack than the
buffer's delay and 20 ps, by moving its loads to its input net:

.. list-table:: T23's clock-stage database, hold buffers taken off (scratch)
   :header-rows: 1

   * - figure
     - as built
     - after
   * - hold buffers on failing setup paths, taken off
     - 31, 0
     - 31, 20
   * - worst setup at SS, TNS (ps)
     - -34.4, -307.1
     - -2.9, -2.9
   * - worst hold at FF, SS (ps)
     - +6.1, +11.8 (stage report)
     - +6.15, +11.79 (clk group)

In the same session OpenSTA's worst hold slack over every check read
-8.9 ps before and -27.7 ps after. Neither figure appears in the reports of
the ``clk`` and ``apb_pclk`` groups, and its check was not traced. The
``eco_repair`` stage repairs hold after the setup repair in any case.

The ``eco_repair`` stage now does this ahead of its setup repair (commit
40a7187, ``flow/common/hold_buffers.tcl``). It is not in the clock stage
yet, since a change there would rebuild T23 from its clock tree.
