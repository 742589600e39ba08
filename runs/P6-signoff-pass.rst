P6: whole sign-off of the partition, PASS
=========================================

P6 is a whole ``signoff`` run of ``vnm_partition`` on the layout of P5, after
the GDS had been streamed again from that layout, with ``--record``. Every
check passed::

    SIGNOFF PASS vnm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote its main figures to ``runs/signoff.csv``, against which later
runs are compared. Some of its figures rest on the typical-only view of
``fakeram_256x64`` and are estimates: the timing of paths that touch a macro,
and the macros' share of power and IR drop (1.2 mW a macro).

.. list-table:: Sign-off figures of P6
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / FF (ps)
     - +6.1 / +117.8
   * - hold slack, func SS / TT / FF (ps)
     - +26.4 / +14.1 / +1.4
   * - clock latency at SS, skew, port registers off the mean (ps)
     - 287, 61.3, 23.4
   * - clock slew at TT (ps)
     - 36.3 (limit 60)
   * - synthesized cells, placed cells, cell area
     - 12,042, 19,987, 3,072.9 um2
   * - power, of which macros
     - 42.1 mW, 34.4 mW
   * - static IR drop
     - 0.55% (3.9 mV), limit 1.0%
   * - router and DRC violations
     - 0 and 0 (13,771 markers in 13 rules that stock blocks break too)
   * - bench, coverage, mutants
     - 8 of 8 items; 100% lines and branches; 100% of both mutant draws

The margins are thin (+6 ps setup, +1.4 ps hold). The DRC deck ran on 36 of
the die's 169 windows, and the IR drop is fed over the partition's own M6 pin
shapes, without the top's grid.
