T26: a register for the stash free check, -through, and a denser M7
=====================================================================

T26 builds the top from synthesis to global routing with three changes
that the runs before it called for:

- The engine's stash free-entry check has a table-select register of its
  own (commit 6146f5a). On T25's global route the worst ten paths ran from
  ``stash_table_select`` through 509 ps of repeaters into ``plan_data`` and
  ``plan_key``, whose load enable the check drives.
- The functional SDC names the partitions' scan inputs with ``-through``
  (commit 51b4073), so that its exception holds in the flat netlist too.
- The top's M7 straps are laid every 2.7 um instead of 10.8 um (commit
  9a08890), for the static drop at the partitions' current entry.

It ran in its own checkout and build folder on four threads, beside T25's
routed repair and sign-off run.

Power grid
----------

The drop of T23's sign-off run (2.19% on VDD against 1.5%) sat at the
point where each partition's current enters. To find what moves it, the
power-grid stage was run with variants of the script on T25's floorplan,
and OpenROAD's analysis was run on each grid alone, with each partition at
T23's 42.0 mW, the layer resistances of the sign-off run and the bump
points of the sign-off configuration. These are the project's own probes,
not sign-off figures:

.. list-table:: Drop on the power grid alone (VDD)
   :header-rows: 1

   * - M7 straps
     - drop
   * - 0.544 um every 10.8 um (T23, T25)
     - 2.18%
   * - the same, M6 to M7 vias without the cut pitch
     - 2.03%
   * - 0.544 um every 5.4 um
     - 1.62%
   * - 1.088 um every 5.4 um
     - 1.45%
   * - 0.544 um every 3.6 um
     - 1.34%
   * - 0.544 um every 2.7 um
     - 1.23% (VSS 1.27%)

The 10.8 um case reads within 0.01 points of the sign-off run, so the top's
own cells add little at that point. More M7 straps give each partition's M6
pins more feed points, which lowers the drop far more than more vias at
each crossing. Stripes in the partitions' macro grid alone would have kept
M7 free elsewhere, but pdngen then failed to repair the channels beside the
partitions (PDN-0179). At global routing the top's signals used 8.51% of
M7 (T25 6.94%), with no overflow.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gives 48,936 cells (T25 48,612), with one flop more. Placement
meets timing with ideal clocks (62,697 cells, 68.46%). The clock stage::

    flow: cts_built slow: worst setup -86.7 ps, worst hold -100.8 ps
    flow: slow: worst setup -54.2 ps, setup TNS -56.9 ps, worst hold 10.2 ps, hold TNS 0.0 ps
    flow: fast: worst setup 127.5 ps, setup TNS 0.0 ps, worst hold 9.8 ps, hold TNS 0.0 ps
    flow: standard cells 73729, 12131.4 um2
    flow: utilization 68.98%
    flow: clock slow: 12690 registers, mean 755.3, min 727.1, max 783.2; 607 port registers, min 752.5, max 761.7, worst off the mean 6.4

The port registers lie within 6.4 ps of their mean (T25 25.0 ps). The
worst setup path is an update response into the engine's ``way1_data``,
where a hold buffer from the last hold repair drives a 25.5 fF wire with
477.7 ps of slew::

    hold16984/Y (HB2xp67_ASAP7_75t_L)   25.5 fF  477.7 ps slew  223.6 ps
    -54.2 slack (VIOLATED)

Global route
------------

Global routing ran in 45 minutes on four threads, with no overflow::

    M7              958533         81541            8.51%             0 /  0 /  0
    Total         10959190       3028965           27.64%             0 /  0 /  0
    flow: slow: worst setup -144.8 ps, setup TNS -10854.9 ps, worst hold -4.3 ps, hold TNS -6.9 ps
    flow: fast: worst setup 133.0 ps, setup TNS 0.0 ps, worst hold -0.8 ps, hold TNS -0.8 ps
    flow: max slew violations 777
    flow: standard cells 77892, 12497.1 um2

.. list-table:: T25 and T26 at global route
   :header-rows: 1

   * - figure
     - T25
     - T26
   * - worst setup, TNS at SS (ps)
     - -124.2, -16,990.8
     - -144.8, -10,854.9
   * - worst hold at SS and FF (ps)
     - +2.0, +6.8
     - -4.3, -0.8
   * - slew misses
     - 819
     - 777
   * - cells, utilization
     - 78,198, 69.17%
     - 77,892, 69.15%

The free check's own register took the ``plan_data`` paths out of the
worst ten, and the total fell by a third. The worst path now runs from
``stash_table_select`` into ``hash_key[13]``. The select still drove eight
56-bit stash multiplexers, and its net ran through nine repeaters and an
inverter (fanouts 9 to 81), 618 ps of the path, before the read::

    876.3  stash_table_select$_SDFFE_PN0P_/QN
    1530.6 _59033_/A (NAND2x2_ASAP7_75t_SL), after the select's repeaters
    -144.8 slack (VIOLATED)

Commit e9959d3 picks each table's entry by the read index first, so that
the select drives one 56-bit multiplexer. That is run T27. T26 was not
routed in detail, and its global-route database is kept outside the flow's
build folder.
