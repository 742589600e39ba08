T27: the stash read by entry before table
=========================================

T27 is T26 with one RTL change (commit e9959d3). The engine's stash read
picked a whole table of eight entries by ``stash_table_select`` and then
one entry by the read index, so the select drove eight 56-bit multiplexers
and its net needed nine repeaters and an inverter on T26's global route.
Each table's entry is now picked by the read index first, and the select
drives one 56-bit multiplexer. The top bench, coverage and mutants pass on
the new RTL (14 of 14 bench runs, the same three surviving mutants as
before).

It ran in the same checkout and build folder as T26, on four threads, from
synthesis to global routing, beside T25's second routed repair and a
sign-off run.

Results
-------

Synthesis gives 49,371 cells (T26 48,936). Placement meets timing with
ideal clocks (63,227 cells, 68.47%). The clock stage now meets setup and
hold at both corners::

    flow: cts_built slow: worst setup -72.1 ps, worst hold -106.4 ps
    flow: slow: worst setup 7.0 ps, setup TNS 0.0 ps, worst hold 10.3 ps, hold TNS 0.0 ps
    flow: fast: worst setup 144.7 ps, setup TNS 0.0 ps, worst hold 10.0 ps, hold TNS 0.0 ps
    flow: standard cells 74556, 12188.6 um2
    flow: utilization 69.00%

Global routing has no overflow and reads::

    Total         10959152       3018976           27.55%             0 /  0 /  0
    flow: groute_first slow: worst setup -41.0 ps, worst hold -16.2 ps
    flow: slow: worst setup -44.7 ps, setup TNS -2044.9 ps, worst hold -16.3 ps, hold TNS -81.1 ps
    flow: fast: worst setup 201.6 ps, setup TNS 0.0 ps, worst hold -7.8 ps, hold TNS -7.8 ps
    flow: max slew violations 771

.. list-table:: T25 to T27 at global route
   :header-rows: 1

   * - figure
     - T25
     - T26
     - T27
   * - worst setup at SS (ps)
     - -124.2
     - -144.8
     - -44.7
   * - setup TNS at SS (ns)
     - -16.99
     - -10.85
     - -2.04
   * - worst hold at SS, FF (ps)
     - +2.0, +6.8
     - -4.3, -0.8
     - -16.3, -7.8
   * - cells, utilization
     - 78,198, 69.17%
     - 77,892, 69.15%
     - 78,690, 69.17%

The stash select's paths have left the worst list. The worst path is again
an update response into the engine's merge. Its launching register in the
band is clocked 47 ps after the engine's register at SS, and the clock
stage's hold repair put four HB2xp67 cells on the way, each driving a wire
of 6 to 14 fF::

    763.4  tx_upd_rsp_data[53]$_DFF_P_/CLK
    hold16357/Y (HB2xp67_ASAP7_75t_L)   11.7 fF  221.2 ps slew  128.5 ps
    hold16358/Y (HB2xp67_ASAP7_75t_L)   14.3 fF  268.7 ps slew  144.9 ps
    u_control.u_update_engine.way0_data[53]$_DFFE_PP_/D   -44.7 slack (VIOLATED)

The path does not need them. On the global-route database, timed at FF
with placement parasitics in a session of its own, the same path has 366.3
ps of hold slack through ``hold16358``, more than the four cells' delay of
163 ps::

    844.0  data arrival time (FF)
    477.8  data required time
    366.3  slack (MET)

The clock stage inserted them in an earlier hold repair (its tree first
missed hold by 106.4 ps at SS), and its removal of spare hold buffers found
no failing setup path to work on, since the stage ended at +7.0 ps. The
global-route stage repairs setup without that removal. Taking spare hold
buffers off paths that are close to failing, not only failing ones, and
again before the global route's setup repair, is the next change. The hold
misses after the global route's repair (-16.3 ps at SS) are left to the
routed stages.

Detailed route
--------------

Detailed routing ran through make on eight threads in 55 minutes and ended
with no violation after 10 passes::

    Total wire length = 1769173 um.
    Total number of vias = 1158759.

A scratch session read the routed database, extracted it with the
platform's rules and timed it at SS alone (no GDS, sign-off run or project
check)::

    wns max -210.43
    tns max -57945.91
    max slew violations 2257

That is 33.3 ps better than T25's detailed route at the worst endpoint and
51.3 ns better in total. The worst ten endpoints are all in the engine's
merge of the update responses (``way0_data``, ``way0_free_slot``,
``way0_found_slot``, ``way1_data``). The routed repair, which is not fit to
run as it stands (T25), was not run on it.

Probe: spare hold buffers near failing paths
--------------------------------------------

A scratch copy of the clock stage ran on T27's placement with the spare
hold buffer removal widened from failing setup paths to paths within 60 ps
of failing. It took 154 of 317 such buffers off, and after the stage's
setup and hold repair ended worse than T27's own clock stage::

    flow: 154 of 317 hold buffers on failing setup paths taken off
    flow: slow: worst setup -25.1 ps, setup TNS -59.1 ps, worst hold 10.3 ps, hold TNS 0.0 ps

(T27: +7.0 ps.) Its global route was not run, so whether the change pays
off after routing is not known. It was not kept.
