T9: first top clock tree, and global routing that did not converge
==================================================================

T9 built the top's clock tree on the placement of T8 with
``flow/bhangra_vnm/cts.tcl`` and then started ``groute.tcl``. The tree
follows the plan. The root buffer stands in the north band above the center
column, where ``clk`` enters, and trunks of ``BUFx12`` repeaters every 88 um
run east and west along both bands and down the column. Each repeater is a
tap, and each tap feeds its own buffer, under which the tree builder builds
the local tree of the registers around it. The 611 port registers hang on
one subtree beside the root. Each partition's ``clk`` pin is driven from the
north trunk net nearest it, ahead of the taps, because its own tree adds the
263 ps (SS) that its view reports. Delay stages then bring every tap group,
the port subtree and each partition (its pin plus the view's latency) to the
latest of them at SS. Clock wires are priced as M5.

The stage took 43 minutes on 4 threads. Its figures, with propagated clocks
on placement parasitics::

    flow: 507 delay stages balance the register groups to 660.4 ps at SS, 42 the partitions
    flow: clock slow: 10400 registers, mean 677.3, min 654.6, max 745.5; 607 port registers, min 667.2, max 691.4, worst off the mean 14.1
    flow: clock fast: 10400 registers, mean 346.9, min 323.0, max 379.6; 607 port registers, min 346.7, max 358.9, worst off the mean 12.0
    flow: slow: worst setup -1.1 ps, setup TNS -1.3 ps, worst hold -85.6 ps, hold TNS -20698.4 ps
    flow: fast: worst setup 147.5 ps, setup TNS 0.0 ps, worst hold -67.9 ps, hold TNS -28673.1 ps
    flow: max slew violations 158
    flow: standard cells 71958, 11428.6 um2

Setup repair took the 760 failing endpoints from -114.5 ps to -1.1 ps. The
partitions' registers land between 48.9 ps before and 5.8 ps after the mean
of the top's registers at SS, and within +20.7 ps at FF. Hold repair did not
converge: 10,886 endpoints missed, most of them scan inputs (the worst is
``rx1_hashed_bank0[0]`` at its SI pin), and repair stopped after 184 buffers
with ``RSZ-0064``. The likely cause, not yet confirmed path by path, is the
chain order of T7: it deals every eighth flop of a half strip to one chain,
so neighbours in a chain can sit under different taps, and the registers'
arrivals spread over 91 ps at SS (654.6 to 745.5).

Global routing then ran its congestion iterations for over 30 minutes
(``GRT-0101``, 24 of 100 extra iterations) without removing the overflow,
and was left running when the session's work was recorded. Detailed
routing, the final stage, the GDS and the whole sign-off run of the top have
not been run.

What follows: stitch each chain again after the tree, ordering its flops by
tap so that a scan hop stays under one tap, which leaves hold repair the
functional paths alone; read the congestion map of the first global route
before any repair, and bring the insertion delay down (the latest group sets
the target, 660 ps at SS, about 420 ps above the partitions' own latency).
