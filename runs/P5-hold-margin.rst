P5: hold margin at global route, second sign-off
================================================

After P4 the global-route stage was first run with a hold margin of 20 ps.
That added 2,967 buffers and left setup at SS at -15.5 ps (TNS -300.1 ps), so
the run was stopped in detailed routing and the margin set to 13 ps::

    [INFO RSZ-0046] Found 628 endpoints with hold violations.
        final |       0 |     158 |            0 |    +0.5% |  13.006 |   0.000 | u_rx_bank.stage3_value[42]$_DFF_P_/D
    flow: slow: worst setup -1.2 ps, setup TNS -2.8 ps, worst hold 18.9 ps, hold TNS 0.0 ps
    flow: fast: worst setup 114.3 ps, setup TNS 0.0 ps, worst hold 7.9 ps, hold TNS 0.0 ps

Detailed routing ended with no violation after 22 minutes on 8 threads, and
the final stage read +6.05 ps of setup slack at SS on extracted parasitics.
The whole sign-off run then passed slack at every corner, and failed drc and
lvs because ``make partition-final`` had not streamed the GDS again::

    PASS  slack        36 of 36 items passed, 50 s
    FAIL  lvs          0 of 3 items passed, 94 s
            fail gds/cells: 8662 cells differ between the GDS and the database
    SIGNOFF FAIL vnm_partition (not signed off): 25 passed; failed: drc, lvs, record

The GDS rule depended on ``final.def``, which has no recipe of its own, so make
kept the GDS of P4. The rule now depends on ``final.odb``. The GDS was
streamed again and drc and lvs were run alone on it (``--only drc,lvs``).

.. list-table:: Sign-off figures, P4 and P5
   :header-rows: 1

   * - figure
     - P4
     - P5
   * - setup slack, SS (ps)
     - +8.2
     - +6.1
   * - hold slack, FF (ps)
     - -1.0
     - +1.4
   * - hold slack, SS / TT (ps)
     - +25.2 / +13.5
     - +26.4 / +14.1
   * - clock skew / port registers off the mean (ps)
     - 61.2 / 23.5
     - 61.3 / 23.4
   * - clock slew at TT (ps)
     - 37.6
     - 36.3
   * - placed cells, utilization
     - 19,498, 56.70%
     - 19,987, 56.93%
   * - vias, router violations
     - 188,700, 0
     - 190,830, 0
   * - IR drop
     - 0.55%
     - 0.55%

.. image:: P5-final.png

On the new GDS, both decks passed::

    PASS  lvs          7 of 7 items passed, 53 s
    PASS  drc          3 of 3 items passed, 205 s
            note: 13771 markers lie in 13 rules that stock blocks break too, and are not judged

The record check still fails, since no figures are recorded yet for the
partition (``runs/signoff.csv``), and a whole run has not been repeated on
the new GDS.
