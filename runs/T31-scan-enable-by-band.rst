T31: scan enable tree cut by band
=================================

T31 placed the top again from T29's pins database (RTL of d4b23d0) with the
placement stage of commit e089649, in a build folder of its own, to see the
scan enable's new tree. It stopped after placement by design.

Cause
-----

The sign-off run of T28 read its worst slew at a scan enable pin::

    rx_result_tag[11]$_DFF_P_/SE            0.320000    1.280423   -0.960423 (VIOLATED)

and a scratch session on T29's extracted detailed route found the same
pattern at the leaves of the scan enable's tree, with `scan_en` free::

    SE 859.633118 scan_en_tree0_23_net 23 scan_en_tree0_23/Y BUFx4_ASAP7_75t_L
    SE 709.479431 scan_en_tree0_1_net 24 scan_en_tree0_1/Y BUFx4_ASAP7_75t_L
    SE 573.547302 scan_en_tree0_0_net 23 scan_en_tree0_0/Y BUFx4_ASAP7_75t_L

Placement cut the tree's loads at the median of the longer side of each
group. In the bands the flops lie thinly, so a group of 24 often took flops of
both bands, and its BUFx4 drove a wire across the partition row, where the
top routes only on M7. `scan_en_tree0_23_net` took 13 flops of the north band
and 10 of the south band, x 274.1 to 368.1 um, y 24.6 to 156.6 um. Counted by
pin location, 23 of T29's 563 tree nets spanned more than 60 um in y.

The median cut also wasted buffers: a side of 6,200 loads falls into 512
groups of about 12.

Fix
---

`buffer_by_location` takes a split line and cuts the loads on each side of
it apart, and `cut_by_location` cuts each list where both sides hold whole
groups of the limit. The top's placement gives it the middle of the partition
row. The routed repair splits a tree net that still crosses the row outside
the center column, for databases placed before the change.

Result
------

.. list-table:: T29 and T31 at placement (same pins database)
   :header-rows: 1

   * - figure
     - T29
     - T31
   * - scan enable buffers, levels
     - 562, 3
     - 536, 2
   * - tree nets spanning more than 60 um in y
     - 23
     - 1 (in the center column)
   * - worst setup, hold after placement, ideal clocks (ps)
     - +2.23, +13.14
     - +2.24, +13.14
   * - slew misses after placement
     - 644
     - 639
   * - standard cells, utilization
     - 60,005, 68.24%
     - 59,963, 68.23%

Placement with ideal clocks does not price the crossing wires, so the slew
count barely moves there. The effect on the routed slew at the SE pins is not
measured yet: T31 was not taken further. The first full run from this
placement stage will show it.
