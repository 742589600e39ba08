T19: first whole sign-off run of the top
=========================================

T19 is the first whole ``signoff run signoff/bhangra_vnm.toml`` of the top,
on T16's routed database and GDS (scripts of commit 35f0a8d, partition
P9), with the configuration of commit 4a58dee. It ran on six cores in
106 minutes, beside other work, and ended::

    SIGNOFF FAIL bhangra_vnm (not signed off): 21 passed; failed: equiv, rtl,
    structure, crossings, ir, clocks, record; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults

Both modes were timed at SS, TT and FF. drc ran on 460 of the die's 2,299
windows and passed, lvs traced the GDS's metal and vias to the cells' and
the partitions' pins and passed, and routing, grid, power, gatesim, bench,
coverage and mutants passed.

Configuration
-------------

Two failures were missing entries in the top's configuration, not faults of
the layout:

- ``structure``: 68 constant outputs (``txN_rsp_header`` bits that both the
  VXLAN and the optionless Geneve header hold at zero, and
  ``txN_rsp_udp_sport[15:14]``) and 6 unread inputs (``apb_paddr[1:0]`` and
  ``txN_req_flow_hash[15:14]``). They are now listed under ``[[allow]]``
  (commit 4485c77), and ``structure`` alone passed (7 of 7).
- ``crossings``: 141 crossings had no entry. The four handshake
  synchronizers, both resets, the command fields and the response are now
  listed (commit 0eec890), and ``crossings`` alone passed (7 of 7).

``record`` needs a row of the top's figures in ``runs/signoff.csv``. ``make
signoff`` now runs each level with ``--record``.

Layout and logic misses
-----------------------

``equiv`` and ``rtl`` fail on the partitions' scan inputs::

    fail macros: 16 of 3168 macro inputs differ from the synthesised netlist:
      u_part7/scan_in[0], u_part7/scan_in[1], u_part6/scan_in[0], ...
    error registers: 98 of 12089 registers' next states are undecided, with
      differences elsewhere: rx0_hashed_bank0[0], rx0_hashed_bank0[1], ...

Each top chain runs from its ``scan_in`` port through a leg of top flops
into a partition's ``scan_in`` pin, out of the partition and back through a
second leg to its ``scan_out`` port. The RTL wires the partition's
``scan_in`` straight to the port, so after stitching those 16 pins differ,
although with ``scan_en`` held at 0 the partitions ignore them.
``[[inserted]]`` accepts only top ports (``u_part*/scan_in*`` was refused:
"matches no port of the final netlist"). In ``rtl``, 98 hashed bank indices
stayed undecided beside those differences. The fix is to stitch each
partition's segment first, straight from its port, with both legs of top
flops after it.

``ir`` fails on both rails::

    fail drop/VSS: 4.2733 % (at most 1.5), 29.9 mV at u_part6 (1002.05, 89.883)
    fail drop/VDD: 70.047 % (at most 1.5), 490 mV at _63033_ (825.822, 25.65)

The VDD minimum lies on the M1 rail at y 25.65 um, between x 820 and 835 um,
which is 0.54 um below the partitions' lower edge (y 26.19 um) and so on
the edge of the halo that the top's grid keeps round them. The rails along
the partitions' upper edge drop as far (up to 68% in 100 um bins). Each
partition appears in the drop map as one node at its center, where the
command counts its 42 mW, and those nodes drop 3.6 to 4.4%. The mean VDD
drop is 10.3 mV (1.47%), so the top's grid misses its share even away from
those rails. The path from M9 down to the partitions' M6 pins and the rows
along the partition edges need rework.

``clocks`` fails at TT only::

    fail slew/func/TT: 76.253 ps (at most 60), u_apb_reset_sync.stage1$_DFF_P_/CLK; 2 of 11602 pins over

Both flops of the APB reset synchronizer stand at x 401.7 um in the north
band, on the leaf net ``clknet_4_5_0_apb_pclk``, whose buffer is at x
500.2 um beside its other loads (four ``apb_prdata`` flops at x 516 um). A
leaf buffer beside the two flops would mend it.

``slack`` and ``electrical`` gave the figures of the timing-only run on the
same layout: setup -270.7 ps at SS in func (2,183 endpoints, TNS -109 ns),
-8.2 ps at TT, output setup -7.4 ps at ``tx1_req_ready``, hold -7.8 ps at FF
on ``scan_in[2]``, shift hold -87.9 ps at SS from ``rst_n`` into the core
reset synchronizer, and 2,145 slew misses at SS (worst 962 ps on scan-enable
pins).

.. list-table:: T19 figures
   :header-rows: 1

   * - figure
     - value
   * - cell area, die area
     - 12,061 um2 of top cells, 219,440 um2
   * - wire length
     - 1.75 m
   * - power (TT, workload activity)
     - 372.2 mW, each partition at its own 42 mW
   * - checks passed
     - 21, with structure and crossings passing alone after the
       configuration changes
