T33: result registers in the center column
==========================================

T33 is a full top run from placement to the final database and GDS, with
the RTL of d4b23d0, the partition of a30093c and the scripts of commit
88e1688. It is the first full run with the scan enable's tree cut by band
(e089649), the load move of the routed repair (e2016a0), the result
registers at the column's edge and the wider hold pads behind partition
outputs (88e1688). Stages ran under ``make top-final THREADS=4
ROUTE_THREADS=8`` in one build folder, from 08:28 to 12:50.

Cause
-----

On T30's final database the reorder buffers' entry writes held 1,050 of the
1,150 failing endpoints. The worst of them started at a response crossbar
result register that the wire-length placer had left beside its partition,
350 um west of the column, on a band tap::

     1   34.4  462.5 ^ clkbuf_tap_south_west_4/Y (BUFx12_ASAP7_75t_L)
          1.2  827.0 ^ rx_result_valid[1]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
     2   76.5  972.6 ^ wire7669/Y (BUFx16f_ASAP7_75t_SL)
     4   86.5 1059.1 ^ wire7668/Y (BUFx16f_ASAP7_75t_L)
        5.9 1606.7   clock reconvergence pessimism
             -85.2   slack (VIOLATED)   u_rx1_rob.gen_entry[0].value[25]

The result registers only repeat partition outputs, and all their loads are
in the column, so their place along the wire costs the placer nothing.

Fix
---

Right after global placement, the 784 result and credit registers, with the
48 reset gates ahead of the valid and credit bits, are moved to the column's
edge on their partition's side, in their direction's band. The clock stage
then hangs them on column taps, behind the center buffer's delay chain,
which the entries share. The routed repair also pads registers behind
partition outputs to 30 ps of hold, since T30's ``near_data[424]`` read
+5.1 ps in its repair and -11.3 ps in sign-off.

Result
------

::

    flow: 832 result registers and gates moved into the column, 542.9 to 662.9 um
    flow: eco_routed slow: worst setup -176.5 ps, worst hold -9.9 ps
    flow: 327 of 1264 hold buffers on setup paths within 150 ps taken off
    flow: 10 loads of 9 hold buffers moved ahead of them
    flow: 0 nets of the scan enable's tree split at the partition row
    flow: 1365 pads at 636 hold endpoints, 0 declined for setup
    flow: eco_repaired slow: worst setup 10.8 ps, worst hold 22.5 ps
    flow: 2029 cells changed, 3524 nets to route again

The eco route converged to 0 violations in 1 hour 19 minutes on eight
threads. The final stage's own report at SS, on its extraction::

    wns max -139.37
    tns max -1485.91
    worst slack min 21.75
    max slew violations 507
    max capacitance violations 5

A scratch session on the detailed route and its extraction, before the
routed repair, counted 418 failing endpoints at SS (T30's final: 1,150).
The entry writes still held 281 of them (TX0 196, TX1 47, RX1 38), the
engine's way-0 data 39 and its plan data 25. The worst path ran from
``u_rx_response_xbar.near_valid[0]`` through four HB2xp67 hold cells and a
179 ps wire into ``rx_upd_way_free[0]`` (-176.5 ps).

A second scratch session on the final database and SPEF counted 50 failing
endpoints at SS, none of them an entry write: the engine's way-0 data 11,
its victim data 11, the error logs 22 and the way-1 data 3. The worst path
starts at ``rx_upd_rsp_valid[0]`` and ends at the engine's
``way0_data[41]``.

.. list-table:: T30 and T33
   :header-rows: 1

   * - figure
     - T30
     - T33
   * - worst setup at SS, ideal clocks after placement (ps)
     - +2.24 (T31, same placement scripts but the move)
     - +8.29
   * - worst setup, hold at SS after the clock stage (ps)
     - +6.4, +15.1 (T29)
     - +7.2, +11.2
   * - worst setup at SS on the global routes (ps), TNS, overflow
     - -29.1, -0.29 ns, 0 (T29)
     - -22.9, -0.26 ns, 0
   * - worst setup at SS, routed before repair (ps)
     - -159.7 (T29)
     - -176.5
   * - worst setup at SS, final stage (ps)
     - -167.9
     - -139.4
   * - setup TNS at SS, final stage (ns)
     - -32.83
     - -1.49
   * - failing endpoints at SS, final database (scratch session)
     - 1,150
     - 50
   * - worst hold at SS, final stage (ps)
     - +4.2
     - +21.8
   * - slew, capacitance misses at SS, final stage
     - 616, 3
     - 507, 5

Sign-off run
------------

The whole run (``signoff run signoff/bhangra_vnm.toml -j 6 --record``, from
the checkout of commit 6d494f7 on T33's final database, 1 hour 49 minutes)
ended::

    SIGNOFF OPEN bhangra_vnm (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``clocks``, ``drc``, ``lvs``, ``ir`` and the rest pass. Hold passes in both
modes at every corner, where T30 missed it by 11.3 ps at FF. Setup misses at
SS in func only::

    fail setup/func/SS: -0.13937 ns (at least 0), rx_upd_rsp_valid[0]$_SDFF_PN0_/QN to u_control.u_update_engine.way0_data[41]$_DFFE_PP_/D; 50 of 27476 endpoints miss, by 1.486 ns in all
    fail slew/func/SS: 507 pins over; worst u_rx_request_xbar.gen_side[1].update_data_repeat[39]$_DFF_P_/D 0.7491 ns (at most 0.32)
    fail capacitance/func/SS: 5 pins over; worst hold16502/Y 34.27 fF (at most 23.04), hold16496/Y 34.03 fF (at most 23.04)

.. list-table:: Worst slack of the sign-off run on T33 (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -139.4
     - +63.5
     - +151.6
     - +21.8
     - +11.2
     - +1.7
   * - shift
     - +650.8
     - +733.1
     - +776.7
     - +15.2
     - +4.7
     - +1.5

Slew misses 507 pins at SS, 257 at TT and 254 at FF, capacitance 5 at each
corner.

The project's checks on the same database, from the same checkout:

.. list-table:: Project checks on T33
   :header-rows: 1

   * - check
     - result
   * - layout (``make check-layout-top``)
     - all passed, 69,899 cells, SLVT 11.28%, channels 4.16 to 4.21 um,
       strip 6.63 : 1, no ``fakeram_256x128``
   * - flat timing, func
     - fails at SS, -139.4 ps (through a partition pin -67.8 ps, from
       ``part_rx_lk0_key[10]`` into ``u_part7/u_rx_bank.arrival0[18]``); hold
       at FF passes, +1.7 ps inside ``u_part4``, +7.6 ps through a partition
       pin
   * - flat timing, shift
     - passes, setup +650.8 ps at SS, hold +1.7 ps at FF
   * - scan shift (``make scan-shift-top``)
     - PASS, 17 chains hold all 43,292 scan flops
   * - four-state (``make four-state-top``)
     - PASS, 10 outputs known after reset, 12 lookup checks

The worst path's hold cell, ``hold16502``, had driven the next hold buffer
beside it until the routed repair removed that buffer. The repair's check
counted the cell's loads, which stayed at one, so the ``HB2xp67`` was left
driving ``_55443_`` 116 um away (34.3 fF, 646 ps of slew, 309 ps of delay).
Commit ce653fa compares the loads by name, and adds a second routed repair
on the first one's route (run T34).

Next
----

Sign off T33's final database and run the project's checks on it. Keep the
hold cells off the update merge (``near_valid`` into ``rx_upd_way_free``),
where four HB2xp67 sat on the worst routed path, and shorten the update
responses' path into the engine and the error logs, which hold the 50
endpoints that still miss.
