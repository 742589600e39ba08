T30: routed repair on T29's route
=================================

T30 takes T29's detailed route (RTL of d4b23d0, stages to detailed routing
with the scripts of ce33087) through the routed repair of commit e089649, in
a build folder of its own, and on to the final database, GDS and a whole
sign-off run. It ran beside T29's own eco route, which did not converge.

Routed repair
-------------

The repair adds two steps to T29's. It splits each net of the scan enable's
tree that reaches across the partition row, and it pads hold at partition
inputs to 10 ps instead of 5::

    flow: eco_routed slow: worst setup -159.7 ps, worst hold -0.1 ps
    flow: eco_routed fast: worst setup 129.5 ps, worst hold -5.1 ps
    flow: 522 of 1327 hold buffers on setup paths within 150 ps taken off
    flow: 19 nets of the scan enable's tree split at the partition row
    flow: 247 new slew buffers given a BUFx12f's drive
    flow: 23 pads at 14 hold endpoints, 0 declined for setup
    flow: eco_repaired slow: worst setup 10.0 ps, worst hold 8.3 ps
    flow: eco_repaired fast: worst setup 198.3 ps, worst hold 5.1 ps
    flow: max slew violations 389
    flow: 811 cells changed, 2137 nets to route again

No partition input was within 10 ps of a hold miss on the estimate, so the
pads are those of T29. A second make was started on the same build folder by
mistake while this stage was writing its database, and was stopped after 20
seconds, before it wrote anything. Its tee had already truncated
``eco_repair.log``, so the lines above come from make's own output.

Eco route
---------

The whole top was routed again on eight threads in 2 hours 5 minutes, beside
T29's eco route, and converged where T29's did not::

    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1671714 um.
    Total number of vias = 1108529.

Its late iterations worked in the same spot at the south end of the center
column as T29's (see T29's record).

Final database
--------------

The final stage's own report at SS, on its extraction::

    wns max -167.92
    tns max -32829.69
    worst slack min 4.22
    max slew violations 616
    max capacitance violations 3

A scratch session on the final database and SPEF counts 1,150 failing
endpoints at SS, 327 of them with a hold cell on the worst path. The reorder
buffers' entry writes hold 1,050 of them (RX1 360, RX0 251, TX0 246, TX1
193), their value gates' enables 58 more, the TX way-0 error log 13 and the
engine's way-0 data 13. Two causes show in the paths.

A hold cell drives a whole net. The worst path leaves ``tx_result_valid[1]``
through ``hold19696``, an HB2xp67 with eight loads, which T29's route had
already shown at 298.8 ps of slew. Its hold path needs it, so the removal
kept it, and the repair cannot size an HB cell::

     8   35.2  647.4  346.6 1238.9 ^ hold19696/Y (HB2xp67_ASAP7_75t_L)
    -167.9 slack (VIOLATED)   u_control.tx_way0_error[11]

The entry writes lose about 110 ps to the clock. The result valid bits and
the entry registers hang on different taps, so only the root is common to
both clock paths (5.9 ps of pessimism credited back), and the 5% derate
works on the rest. Taken as 5% of the whole clock path, the derate accounts
for about 80 ps of the loss (827.0 ps is 787.6 ps late-derated, 718.8 ps is
756.6 ps early-derated) and skew for about 30 ps::

                      827.0  827.0   clock network delay (propagated)
                            1673.0   data arrival time
                      718.8 1627.8   clock network delay (propagated)
                        5.9 1606.7   clock reconvergence pessimism
                             -85.2   slack (VIOLATED)   u_rx1_rob.gen_entry[0].value[25]

.. list-table:: T28 and T30 final databases
   :header-rows: 1

   * - figure
     - T28
     - T30
   * - worst setup at SS (ps), final stage
     - -428.2
     - -167.9
   * - setup TNS at SS (ns)
     - -6.24
     - -32.83
   * - worst hold at SS (ps), final stage
     - see the sign-off run
     - +4.2
   * - slew, capacitance misses at SS (final stage)
     - 654, 4 (sign-off)
     - 616, 3
   * - cells (layout check), SLVT share
     - 72,018, 13.46%
     - 67,999, 12.01%

Sign-off run
------------

The whole run (``signoff run signoff/bhangra_vnm.toml -j 6 --record``, from
the checkout of commit b219c47, 1 hour 53 minutes) ended::

    SIGNOFF FAIL bhangra_vnm (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` failed only on its pending row, since port register skew now
passes at every corner::

    port_skew/func/SS/clk pass 0.024129 ns (at most 0.04545), u_tx_response_xbar.near_data[437]$_DFF_P_/CLK at 0.7483, mean 0.7724; 0 of 623 port registers over
    port_skew/func/FF/clk pass 0.039799 ns (at most 0.04545), u_rx_response_xbar.near_data[450]$_DFF_P_/CLK at 0.4811, mean 0.4413; 0 of 623 port registers over

The command counts 623 port registers where the clock stage counts 607.
The 16 others are the last flops of chains 0 to 15, which drive
``scan_out`` and are timed in func. On T29's route they lay 21 to 27 ps
ahead of the port registers' mean at SS (scratch session), against 48.7 ps
for the worst of them on T28. The row was removed.

``slack`` and ``electrical`` stay open::

    fail setup/func/SS: -0.16792 ns (at least 0), tx_result_valid[1]$_SDFF_PN0_/QN to u_control.tx_way0_error[11]$_SDFF_PP0_/D; 1150 of 27476 endpoints miss, by 32.83 ns in all
    fail hold/func/FF: -0.011348 ns (at least 0), u_part7/rx_upd_rsp_data[25] to u_rx_response_xbar.near_data[424]$_DFF_P_/D; 58 of 27486 endpoints miss, by 0.2342 ns in all
    fail hold/func/TT: -0.003909 ns (at least 0), u_part7/rx_upd_rsp_data[25] to u_rx_response_xbar.near_data[424]$_DFF_P_/D; 4 of 27486 endpoints miss, by 0.005199 ns in all
    fail slew/func/SS: 616 pins over; worst u_rx_request_xbar.gen_side[1].update_inject_repeat[7]$_DFF_P_/D 0.7697 ns (at most 0.32), scan_en_split_13/A 0.7547 ns (at most 0.32)
    fail capacitance/func/SS: 3 pins over; worst hold19696/Y 35.16 fF (at most 23.04), hold15837/Y 34.35 fF (at most 23.04)

Shift mode gives the same hold and slew figures, and setup at TT passes.
The other checks passed, among them drc (258 rules), lvs, routing (0 of
69,284 nets open), ir (1.24% on VDD, 1.28% on VSS) and levels, which read
the partition's run from the checkout of a30093c. Three of the 616 slew
misses are SE pins (T28: 23), but 12 are inputs of the scan enable's
buffers, 10 of them the repair's split buffers, which hang on the tree's
upper nets, whose wires then reach across the row (``scan_en_split_13/A``
at 755 ps).

Project checks
--------------

.. list-table:: The project's own checks on T30's final database
   :header-rows: 1

   * - check
     - result
   * - layout (``make check-layout-top``)
     - pass: 67,999 cells, SLVT 12.01%, channels 4.16 to 4.21 um, aspect
       6.63 : 1, every pin on its edge, no ``fakeram_256x128`` in the
       netlist or GDS
   * - scan shift (``make scan-shift-top``)
     - pass: 17 chains hold all 43,292 scan flops
   * - four-state (``make four-state-top``)
     - pass: 10 outputs known after reset, 12 lookup checks on the cleared
       tables
   * - flat timing, func
     - fail: setup -167.9 ps at SS (as above, worst through a partition pin
       -72.3 ps into ``u_part0``), hold -21.2 ps at FF
   * - flat timing, shift
     - fail: hold -21.2 ps at FF, setup passes (+660.8 ps at SS)

The flat hold miss runs from a partition output, ``u_part7/rx_upd_rsp_data[25]``,
into the top's ``u_rx_response_xbar.near_data[424]``. At FF the partition's
register takes the clock at 430.9 ps and the top's register at 509.5 ps.
The clock stage left ``u_part7``'s registers 31.0 ps ahead of the top's
mean at SS and 6.8 ps at FF (T29's clock stage), and the final stage reads
43.4 ps at SS.

Next
----

The repair must replace a hold cell that drives several loads by one that
drives only the loads that need its delay. The result valid bits and the
reorder buffer entries they write need a longer common clock path, as T24
found for the taps in general. The densest spots, at the ends of the center
column, also slow the router's last iterations.
