P7: the partition on a 132.3 um outline
=======================================

The routed partition of P6 measured 56.93% utilization against the
specification's 53% (``scripts/check_layout.tcl``), because the clock tree and
its hold repair add about 6,000 cells after placement, whose utilization of
52.98% had set the outline. P7 ran the whole partition flow, floorplan to
final, with ``die_width`` 132.3 um (2,450 sites) in the floorplan and every
other script unchanged. The height stays at 129.6 um, since the strip fixes
it, and the core grows from 15,394.5 to 16,585.0 um2 (+7.7%). The pin spans,
the clock pin and the east macro pairs follow the width by query.

.. list-table:: P6 against P7
   :header-rows: 1

   * - figure
     - 123.0 um (P6)
     - 132.3 um (P7)
   * - utilization at placement
     - 52.98%
     - 49.21%
   * - worst setup at cts, SS (ps)
     - -31.3
     - +2.1
   * - hold buffers at cts, at groute
     - 5,902, 158
     - 4,730, 528
   * - worst setup, hold at groute (ps)
     - -1.2, +7.9
     - +3.6, +13.0
   * - global-route overflow
     - 0
     - 0
   * - router violations at the end
     - 0
     - 0
   * - final, SS, extracted: worst setup, hold (ps)
     - +6.05, +26.44
     - +9.02, +21.87
   * - utilization, routed database
     - 56.93%
     - 52.41%

The layout check passes every item on P7's routed database. With the cell
area falling as the width grows, 53.0% would fall near 130.9 um, which was
not run. The power grid stage reports 220 ``PDN-0110`` warnings (no via from
M4 to M5) against 110 before: the VDD strap at x = 131.112 um overlaps the
east macros' supply pins by 0.04 um only, as the strap at x = 17.712 um
already did for the west macros, so each macro of the east pairs now also
misses one VDD strap connection. Not run on P7: the GDS, the IR drop, power,
the decks, the FF corner after extraction, and a sign-off run.

The top was then placed once on the views of this partition, with the
scripts of commit 74d1a07, as a check that the longer strip still closes.
The strip grows to 1,135.9 x 182.0 um (6.2 : 1), and placement met the
period::

    stage place, corner SS, ideal clocks
    wns max 0.00
    tns max 0.00
    worst slack max 4.12
    max slew violations 74
    standard cells 56606, 10093.5 um2

That top placement is not a run of the committed outline, and the top's
clock tree has not been built on it.
