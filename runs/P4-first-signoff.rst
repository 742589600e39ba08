P4: first routed partition and whole sign-off
=============================================

With the fill fixed (P3), ``make partition-final`` wrote the routed database,
DEF, netlist, GDS and picture. Extraction in the final stage then crashed in
OpenSTA's fanout check with both scenes loaded (``sta::CheckFanouts::check``,
signal 11) after the views were written, so the final stage now reports at SS
alone. The GDS merge left the macro empty, as the kit has no layout for it::

    [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout
    PASS: no fakeram_256x128

The whole sign-off run (``-j 8``) took 5 minutes and failed on two checks::

    FAIL  slack        34 of 36 items passed, 53 s
            fail hold/func/FF: -0.001002 ns (at least 0), u_tx_bank.stage3_target[56]$_DFF_P_/QN to tx_upd_rsp_data[56]$_SDFFE_PP0P_/D; 1 of 8454 endpoints miss, by 0.001002 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vnm_partition: run once with --record, and commit it
    SIGNOFF FAIL vnm_partition (not signed off): 26 passed; failed: slack, record

The hold miss is one path at FF, in both modes. Its capture register sits on
``clkbuf_leaf_30_clk_regs``, a leaf that takes 51 ps at FF against 16 to 27 ps
for the others on the path, so the capture clock comes 49 ps after the launch
clock. The flow had repaired hold at global route to 10 ps, and extraction
took 11 ps of it. The global-route stage now repairs hold to 20 ps at FF.
The record check fails because this is the partition's first run, and no
figures were recorded.

.. list-table:: Sign-off figures of P4
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +8.2 / +81.4 / +117.9
   * - hold slack, SS / TT / FF (ps)
     - +25.2 / +13.5 / -1.0
   * - clock latency, mean at SS (ps)
     - 287
   * - clock skew / port registers off the mean (ps)
     - 61.2 / 23.5 (limit 45.5)
   * - clock slew at TT (ps)
     - 37.6 (limit 60)
   * - router violations, DRC violations
     - 0, 0
   * - DRC markers of rules that stock blocks break
     - 13,540 in 13 rules
   * - placed cells, cell area, utilization
     - 19,498, 3,037.3 um2, 56.70%
   * - wire length, vias
     - 137,147 um, 188,700
   * - power, IR drop
     - 42.1 mW (34.4 mW in the macros), 0.55%

The DRC markers that are not judged fall in V4.M5.AUX.2 (4,251), M1.S.2
(2,351), LIG.S.4-5 (2,245), V2.M3.AUX.2 (2,067), V5.M6.AUX.2 (1,407),
M4.S.5 (660), V1.S.4 (453), V0.S.1 (41), M5.S.5 (40), M4.S.3 (12), M4.S.4 (6),
LIG.LISD.S.7 (4) and M1.S.6 (3). The deck ran on 36 of the die's 169 windows.

The layout picture of this run was replaced by that of P5 (P5-final.png).
