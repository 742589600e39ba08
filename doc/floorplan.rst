Floorplan
=========

Bhangra-VNM is a strip of eight identical bank partitions between a north
band that carries the transmit pipeline and a south band that carries the
receive pipeline. A 120 um column in the middle of the strip holds the hashes,
issue logic, reorder buffers, stashes and update engine. This document gives
the sizes that the flow scripts use and shows how they were derived. The
scripts are ``flow/vnm_partition/floorplan.tcl``, ``pins.tcl`` and ``pdn.tcl``
for the partition, and the files of the same names under ``flow/bhangra_vnm``
for the top.

Partition
---------

Outline
~~~~~~~

The partition outline is 132.3 by 129.6 um. The core is inset by 1.08 um on
every side, which is four rows and twenty sites, so the core is 130.14 by
127.44 um (16,585.0 um2).

Each macro row holds four ``fakeram_256x64`` macros (16.72 by 42.0 um) as two
facing pairs around a 20 um logic column, so a row needs 4 x 16.72 + 2 x 20 =
106.88 um. The remaining 23.3 um form a channel between the two pairs, with
the backs of the macros on both sides, and the logic bands use it.

The outline is set so that the routed partition reaches 53% utilization,
counted as standard cells, taps and macros over the core, with fill and decap
left out. The eight macros take 5,617.9 um2. The synthesized netlist has
1,972.3 um2 of standard cells (12,042 cells, 3,903 flops). Placement adds the
scan flops, taps and buffers, and the clock tree and its hold repair add about
5,300 cells more:

.. list-table:: Standard-cell area of the partition
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized cells, flops as DFFHQN
     - 1,972.3
   * - scan flops (SDFH in place of DFFHQN, 0.073 um2 each)
     - 284.5
   * - tap and end cells, port buffers, repair and scan-enable buffers, ties
     - 286.0
   * - placed total
     - 2,542.8
   * - clock tree, hold buffers and routing repair
     - about 530

The height of 129.6 um came first, from the placed area of the first
synthesis, and the strip keeps it. The first outline, 123.0 um wide, gave
52.98% at placement (run P0) but 56.93% once routed (run P6), because the
clock tree and about 6,000 hold buffers came after the figure that set it.
The width was then raised to 132.3 um (2,450 sites). The partition measures
49.21% placed and 52.41% routed (runs P7 and P8). If the synthesized
standard-cell area moves by more than about 100 um2, the routed utilization
leaves the 53 +/- 1% band, and you must set the width again in
``floorplan.tcl``.

.. figure:: images/vnm_partition_placed.png
   :width: 60%

   The placed partition of run P8, drawn by ``flow/common/image.tcl`` and
   scaled down. The TX row lies above the midline and the RX row below it.

Macros
~~~~~~

The TX macros form a row just north of the midline and the RX macros a row
just south of it. All pins of the macro are on its left edge in M4, with the
read data in the lower 18 um and the control and write data above it, so the
orientations are chosen to turn every pin edge toward a logic column.

.. list-table:: Macro placement, west to east
   :header-rows: 1

   * - row
     - orientations
     - lower edge (um)
   * - TX
     - MY, R0, MY, R0
     - 65.088
   * - RX
     - R180, MX, R180, MX
     - 22.536

The west macro of each pair is mirrored about the y axis so that its pins face
east into the column. The RX row is mirrored about the x axis, so its control
pins face the RX band in the south, and its read data lies next to the
midline, as in the TX row. One row of space separates the two rows at the
midline, because ``place_macro`` moves each macro by up to a track to put its
pins on the M4 tracks. The outer macros stand flush with the core edge, so no
short row is left at the partition edge.

The TX logic band (queues, arbiters, read-modify-write units and the port
registers) lies between the TX row and the north edge, and the RX band between
the RX row and the south edge. Each band is about 21.4 um tall.

Keep-outs
~~~~~~~~~

Rows are cut 1.08 um to the side of each macro and 0.54 um above and below it,
so no standard cell touches a macro. Every input of the macro needs about
50 ps of hold at every corner, which takes about five buffers an input, or
about 32 um2 a macro. Beside each macro's input pins (the upper 23 um of the pin
edge in R0) a strip 4.32 um wide is therefore filled to 50% at most by global
placement, which leaves about 50 um2 free for the hold buffers. The strips are
soft blockages, because the detailed placer treats every other kind of
blockage as hard.

Pins
~~~~

The TX ports are on the north edge and the RX ports on the south edge, on the
vertical tracks of M5. M6 is the top routing layer of the partition and runs
horizontally, so it cannot carry a pin on a horizontal edge. ``pins.tcl``
writes the resulting order to ``flow/vnm_partition/pin_order.txt``.

.. list-table:: Partition pin groups, as fractions of the edge from the west
   :header-rows: 1

   * - group
     - north edge
     - south edge
   * - ``lk0_*``
     - ``tx_lk0_*``, 0.02 to 0.24
     - ``rx_lk0_*``, 0.02 to 0.24
   * - ``lk1_*``
     - ``tx_lk1_*``, 0.26 to 0.47
     - ``rx_lk1_*``, 0.26 to 0.47
   * - clock, reset and test
     - ``clk`` at the middle, then ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[0]``, ``scan_out[0]``
     - ``scan_in[1]``, ``scan_out[1]`` at the middle
   * - ``rsp_*``
     - 0.53 to 0.64
     - 0.53 to 0.64
   * - ``upd_req_*``
     - 0.66 to 0.84
     - 0.66 to 0.84
   * - ``upd_rsp_*``
     - 0.86 to 0.98
     - 0.86 to 0.98

Power grid
~~~~~~~~~~

.. list-table:: Partition grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps across the whole partition, joined to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps that carry the ``VDD`` and ``VSS`` block pins

The M5 straps run over the macros too, because the M1, M2 and M6 straps all
run horizontally and only M5 can join the macros' horizontal M4 pins.

Top level
---------

Outline
~~~~~~~

The strip is 8 x 132.3 um of partitions, six channels of 4.2 um, and the
120 um column, so its core is 1,203.7 um wide and the die 1,205.9 um. Its
height is the partition (129.6 um) and two bands of 93 rows (25.11 um),
rounded up to the row grid, so the die is 182.0 um tall, and the strip's
aspect is 6.6 : 1. The core is inset by 1.08 um, as in the partition. The
script takes the partition's size from its abstract.

The column width follows from the top's logic. The plan sized a 50 um column
for about 16,000 logic cells, and the first synthesis gave 44,500 cells with
10,500 flops (about 10,100 um2 placed). In a 50 um column that logic spread
into the bands beside it, where every net to the west and east partitions
must pass, and global routing overflowed there: 15,439 overflows on the
placed top of run P7, 96% within 60 um west of the column. A 90 um column
left 832, at the corners where the column meets the south band, and a 120 um
column none beyond the APB clock's pin (run T10).

.. list-table:: Regions of the strip
   :header-rows: 1

   * - region
     - size
     - content
   * - north band
     - full width, 25.1 um
     - TX port logic at the center, TX crossbar and repeaters, APB slave at
       the west end
   * - partition row
     - 129.6 um
     - ``u_part0`` to ``u_part3`` west of the column, ``u_part4`` to
       ``u_part7`` east of it, all R0
   * - center column
     - 120 um wide, between the bands
     - hashes, issue, reorder buffers, stashes, update engine, counters
   * - south band
     - full width, 25.1 um
     - RX port logic at the center, RX crossbar and repeaters

The channels are 4.2 um wide, so that they stay at 4 um or more after
``place_macro`` has moved each partition by up to a track. Rows are cut 2 um
to the side of each partition, so the channels hold no cells.

Pins
~~~~

.. list-table:: Top pin placement
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``tx0_*`` west of the middle, ``tx1_*`` east of it, within the column's
       width
     - north
     - M5, M7
   * - ``clk`` at the middle, ``rst_n`` 0.96 um east of it
     - north
     - M5
   * - ``rx0_*`` and ``rx1_*``, as on the north edge
     - south
     - M5, M7
   * - ``apb_*``, including ``apb_pclk`` and ``apb_presetn``, beside the
       north band
     - west
     - M4, M6
   * - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``,
       beside the north band
     - east
     - M4, M6

The APB and test pins stay beside the north band. Beside the partition row
they would be 1.1 um from ``u_part0`` or ``u_part7``, and their nets could
leave only across it. On the placed tops of run T10 the APB clock from such a
pin was the only net that global routing could not place.

Power grid
~~~~~~~~~~

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails in the bands and the column
   * - M5, M6
     - vertical, horizontal
     - 0.12, 0.288
     - 5.4
     - straps in the bands and the column
   * - M7
     - vertical
     - 0.544
     - 2.7
     - straps over the whole strip, joined to each partition's M6 pins
   * - M8, M9
     - horizontal, vertical
     - 2.0
     - 6.0
     - meshes, with the ``VDD`` and ``VSS`` block pins on M9

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8 to
M9 a cut pitch of 0.456 um, because the default via arrays break the
kit's via spacing rules there. M8 and M9 carry only power, so their straps
are as wide as M8 allows (2.0 um) and one rail's straps are 6 um apart. With
1.6 um straps every 21.6 um, the mesh between the bumps dropped up to 1.9% in
the bands and 4% at the partitions in run T19, against the top's share of
1.5%. Each partition's current enters through the M7 straps above its M6
pins. With one pair of M7 straps every 10.8 um the drop there read 2.19% in
run T23, and on the power grid alone, with each partition at 42.0 mW, it
reads 1.62% at 5.4 um, 1.34% at 3.6 um and 1.23% at 2.7 um (VSS 1.27%), so
M7 is laid every 2.7 um. Signals used 7% of M7 at T25's global route. The core grid stops 2.0 um beside a partition and 0.2 um above and
below it, so that the M5 straps reach past the last rail of each band.
