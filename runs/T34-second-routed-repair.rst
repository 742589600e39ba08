T34: second routed repair on T33's route
========================================

T34 takes T33's eco route (scripts of 88e1688) through a second routed
repair and a second eco route, with the scripts of commit ce653fa. The two
stages, ``eco2_repair`` (four threads) and ``eco2`` (eight), and the final
stage were run by hand in the main build folder from 15:19 to 16:59, since
make would have run the first repair again for its changed check. T33's
final database is kept outside the build folder.

Cause
-----

T33's sign-off run missed setup at SS on 50 endpoints (-139.4 ps). The
worst path ran through ``hold16502``, an ``HB2xp67`` that had driven the
next hold buffer beside it on the detailed route::

    droute      net net16441: hold11208 A 490.0 156.3
    droute      net net16441: hold16502 Y 462.3 157.4
    eco_repair  net net16441: _55443_ B 546.6 125.5
    eco_repair  net net16441: hold16502 Y 462.3 157.4

The routed repair took ``hold11208`` off, so ``hold16502`` drove ``_55443_``
116 um away, with 34.3 fF, 646 ps of slew and 309 ps of delay. The repair
gives a hold cell a buffer's drive when its loads grow, and counted them:
one before and one after. It timed the moved load without a wire, so it
estimated +10.8 ps for the design.

Fix
---

The repair now compares a hold cell's loads by name (commit ce653fa). It
also runs a second time, on the first round's route with its own
extraction, so that the nets that the first round changed are timed on
their wires, and the route is run again. The reset hold buffers go in only
in the first round.

Result
------

::

    flow: eco2_routed slow: worst setup -139.4 ps, worst hold 21.8 ps
    flow: eco2_routed fast: worst setup 151.6 ps, worst hold 1.7 ps
    flow: 35 of 834 hold buffers on setup paths within 150 ps taken off
    flow: 88 new slew buffers given a BUFx12f's drive
    flow: 81 pads at 45 hold endpoints, 0 declined for setup
    flow: eco2_repaired slow: worst setup -9.7 ps, worst hold 21.8 ps
    flow: eco2_repaired fast: worst setup 209.9 ps, worst hold 5.2 ps
    flow: 225 cells changed, 483 nets to route again

The second eco route took the wires off all 70,791 signal nets and ended
with 0 violations after 1 hour 7 minutes on eight threads. The final stage
read -125.44 ps of setup at SS (TNS -820.26 ps), +21.95 ps of hold at SS,
308 slew and no capacitance misses.

Sign-off run
------------

The whole run (``signoff run signoff/bhangra_vnm.toml -j 6 --record``, from
the checkout of commit 0aec676 on T34's final database, 1 hour 48 minutes)
ended::

    SIGNOFF OPEN bhangra_vnm (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.12543 ns (at least 0), local_reset_n_control$_DFF_P_/QN to u_control.rx_way0_error[10]$_SDFF_PP0_/D; 38 of 27476 endpoints miss, by 0.8203 ns in all
    fail slew/func/SS: 308 pins over; worst u_rx_request_xbar.gen_side[1].update_data_repeat[39]$_DFF_P_/D 0.7541 ns (at most 0.32)

Capacitance passes at every corner. The static IR drop read 1.24% on VDD and
1.28% on VSS, as on T30.

.. list-table:: T33 and T34, sign-off runs
   :header-rows: 1

   * - figure
     - T33
     - T34
   * - worst setup at SS, func (ps)
     - -139.4
     - -125.4
   * - failing endpoints at SS, TNS (ns)
     - 50, -1.486
     - 38, -0.820
   * - worst setup at TT, func (ps)
     - +63.5
     - +27.8
   * - worst hold, func SS / TT / FF (ps)
     - +21.8 / +11.2 / +1.7
     - +22.0 / +15.3 / +6.0
   * - worst hold, shift SS / TT / FF (ps)
     - +15.2 / +4.7 / +1.5
     - +10.0 / +2.0 / +1.0
   * - slew misses SS / TT / FF
     - 507 / 257 / 254
     - 308 / 245 / 259
   * - capacitance misses at each corner
     - 5
     - 0
   * - cells (layout check), SLVT share
     - 69,899, 11.28%
     - 70,033, 11.28%

The project's checks on T34's final database: the layout check passed,
flat timing in shift passed (+646.6 ps setup at SS, +1.7 ps hold at FF),
flat timing in func failed on setup at SS (-125.4 ps, through a partition
pin -69.2 ps from ``part_tx_lk0_key[30]`` into
``u_part0/u_tx_bank.arrival0[38]``) and passed on hold at FF (+1.7 ps),
the scan shift passed through all 17 chains (43,292 flops) and the
four-state run passed.

Remaining misses
----------------

The repair's estimate of -9.7 ps became -125.4 ps after the route. The
worst endpoint read -87.6 ps on T33's final database (scratch session),
and the repair counted it as mended. The eco route takes the wires off
every net, so any path can change. The 38 endpoints that still miss are
these:

* ``local_reset_n_control`` into the RX way-0 error log (-125.4 ps). The
  error log's gates lie in the south band at x = 330 to 350 um, 200 um
  west of the column, and ``_74648_`` (OA211x2) drives
  ``rx_way0_error[10]`` at x = 492 um with 31.3 fF and 302 ps of delay.
* ``rx_result_valid[6]`` and ``tx_result_valid[5]``, in the column, into
  the way-1 error logs (-66 to -5 ps).
* ``u_control.u_update_engine.way1_done``, on tap ``north_east_4`` 350 um
  east of the column, into the engine's victim data (-26 to -1 ps).

Each of them runs between a column tap and a band tap. Those clock paths
share only the root, so the 5% derate weighs on about 800 ps of clock
path at each end. A scratch session on the final database and SPEF read
the tap groups' mean arrivals at SS between 798.6 ps (``north_east_3``)
and 864.9 ps (``south_west_4``), so the groups are balanced, and the loss
is the derate and the wires. Why the placer leaves the error logs and the
engine's way-done register outside the column was not traced. Their
readout to the APB registers at the west edge is a likely pull.

The slew misses are the RX request crossbar's update repeaters in the
south band. Each takes its data from a ``BUFx24`` in the north band that
also drives the TX repeater beside it, so the wire crosses the partition
row, where no buffer can stand (``update_data_repeat[39]`` D at 754 ps).

Next
----

Place the error logs and the engine's registers with their logic in the
column, on column taps, as the result registers are since T33, and give
each RX update repeater its own buffered wire down the column rather than
across the partitions.
