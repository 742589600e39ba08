Implementation flow
===================

Bhangra-VNM is implemented in two levels: the bank partition
``vnm_partition``, hardened once and placed eight times, and the top level
``bhangra_vnm``, which sees the partition through its abstract and timing
views. The flow is a small library of Yosys and OpenROAD Tcl scripts under
``flow/``, driven by the ``Makefile``. Each OpenROAD stage reads the database
of the stage before it and saves its own under ``build/flow/LEVEL/``.

Running the flow
----------------

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - what it builds
   * - ``platform``
     - the run-time copy of the ASAP7 platform in ``build/platform/asap7``
   * - ``synth``
     - both netlists, ``build/flow/LEVEL/synth.v``, with a cell report in
       ``cells.txt``
   * - ``partition``
     - the partition through placement, ``build/flow/vnm_partition/place.odb``
   * - ``views``
     - the partition's abstract LEF and one Liberty view a corner
   * - ``top``
     - the top through placement, ``build/flow/bhangra_vnm/place.odb``
   * - ``ci-flow``
     - the partition through placement with its checks, and the top's netlist
   * - ``check-flow``, ``check-floorplan``, ``check-platform``
     - one of the checks below, on what is built

Every tool run uses ``THREADS`` threads (4 unless you set it), but detailed
routing, which runs on a pinned count whatever ``THREADS`` says: 8 for the
partition (``ROUTE_THREADS``) and 12 for the top (``TOP_ROUTE_THREADS``). A
run repeats exactly at a fixed thread count. A stage is run again when the content
of one of its inputs changes, never for a new file date alone: each stage has a
stamp file with the SHA-256 sums of its inputs, and the stamp is rewritten only
when a sum differs. To rerun from a stage, edit its script or remove its
database.

.. list-table:: Stages of each level
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``synth``
     - ``flow/common/synth.tcl``
     - Yosys synthesis at the SS corner
   * - ``floorplan``
     - ``flow/LEVEL/floorplan.tcl``
     - outline, macros or partitions, scan flops, taps, keep-outs
   * - ``pdn``
     - ``flow/LEVEL/pdn.tcl``
     - power grid and supply pins
   * - ``pins``
     - ``flow/LEVEL/pins.tcl``
     - signal pins
   * - ``place``
     - ``flow/LEVEL/place.tcl``
     - global placement, scan stitching, port buffers, repair, detailed
       placement, reports and picture
   * - ``views``
     - ``flow/vnm_partition/views.tcl``, ``flow/bhangra_vnm/views.tcl``
     - a level's hand-off views, from its final database

Every stage reads the platform copy, which is built without any view of the
withdrawn ``fakeram_256x128``. ``scripts/check_no_256x128.sh`` fails if that
name appears in the copy, in a netlist or in a GDS.

Synthesis
---------

Both levels are mapped with the slow (SS) libraries, LVT first, so that flops
and clock buffers come from LVT, with SLVT allowed for logic. RVT is read only
for the clock gate ``ICGx1_ASAP7_75t_R`` that ``vnm_clock_gate`` names. Adders
use Yosys's Kogge-Stone map, and ABC maps for delay at the 909 ps period. Every
flop is mapped to DFFHQN, because DFFHQx4 has no scan twin, and registers are
named after their wires before flop mapping. The partition is flat, and the
top keeps each ``vnm_partition`` as a black box.

The platform's own don't-use list bars scan flops and clock gates, so the flow
replaces it with one of its own: drives below x1, the ``xp`` cells, DFFHQx4,
negative-edge and asynchronous flops, latches and RVT. SLVT must stay at or
below 32% of the cells of each level, and ``cells.txt`` gives the share.

Placement
---------

Each level is placed globally at a target density of 0.60. Every
legalization of the top after global placement, in the place, clock,
global-route and routed repair stages, keeps one free site on each side of
every standard cell and two beside the kit's hold buffers
(``flow/bhangra_vnm/density.tcl``), so that the cells that later stages
add spread out instead of filling the last free sites at the two ends of
the center column, where the result logic of both directions meets the
bands and where the eco routes of runs T29 and T39 did not converge.
Global placement itself is not padded: padded, it moved the TX reorder
buffer's entry writes into the column's north-west corner, and global
routing overflowed there (run T40). Each of those stages writes the cell area of every 10 um bin
over its row area to ``STAGE_density.txt`` and logs the densest bins. Then
its scan
chains are stitched, its ties get a cell each, its ports are buffered, and
``repair_design`` fixes slew, capacitance and fanout before detailed
placement. While placing and repairing, ``scan_en`` and ``test_mode`` are left
free, because under case analysis they read as constants and would never be
buffered. The reports then set them to 0 again. The partition is placed
timing driven. The top is placed for wire length, because the timing-driven
placer's own repair rounds took over 20 minutes at the top's 55,000 cells.
The top also removes the buffers that ABC left in its netlist and repairs
with a 200 um limit on wire length, because the partition views carry no slew
limit on their pins. Before that repair, the top's scan enable (10,906 loads)
gets a buffer tree built by location in ``flow/common/fanout.tcl``, which cut
``repair_design`` from 35 to 13 minutes. Right after global placement, the
top moves the response crossbars' result and credit registers into the
center column, at the column's edge on their partition's side and in the
band of their direction. These registers only repeat a partition's outputs,
and all their loads are in the column, so the wire-length placer is free to
leave them anywhere between the two. Left near their partitions (run T30),
the reorder buffers' entry writes behind them carried up to 350 um of wire,
and their clock came from a band tap, which shares only the root with the
column's taps. Over a partition only M7 is free and no cell can stand, so
a net that a band or a partition edge drives into the other band outside
the column crosses the row in one wire that no buffer can break.
``flow/bhangra_vnm/crossing.tcl`` gives the loads across the row from
their driver a ``BUFx4`` of their own in their band, straight across the
row from the driver, so the crossing is one short wire to one input and the
repair buffers the far band's loads along that band. A driver in the column
between the bands gives each band its buffer in the column, and reaches
both bands down the column. Loads in the column stay on a driver in the
column, and clock nets and the scan enable's tree are left out. The step
runs on a legal placement: after a first legalization, again after the
slew repair's buffers are legalized (with the repair run again on the new
nets), and after setup repair, and ``eco_repair`` runs it once more on the
routed database. Without it the update request bits, which leave one
register in the column for the repeaters of both crossbars, reached the RX
repeaters in the south band from a repair buffer that legalizing had put in
the north band, with up to 805 ps of slew at SS (T38), and the placer put
gates straight across the row from the band registers that drive them.
The top then legalizes and runs
``repair_timing`` for setup at SS. Until global routing, the top prices
its signal wires as M4, because its long nets run along the bands on M4 and
M6 (M7 is the only layer over a partition) and the platform's average wire
is 1.6 times as resistive as M4. After repair, the SLVT cells with the most setup slack are
swapped to LVT until SLVT is at most 30% of the standard cells, which keeps the
32% limit with a margin. The top's synthesis can exceed that limit (37.8% of
its cells on one version of the RTL), while the partition stays near 20%. Each ``place`` stage writes these reports:

.. list-table:: Placement reports in ``build/flow/LEVEL/``
   :header-rows: 1

   * - file
     - content
   * - ``place_timing.txt``
     - WNS, TNS, worst setup and hold slack at SS with ideal clocks, slew
       and capacitance violations, utilization and Vt mix
   * - ``place_paths.txt``
     - the ten worst setup paths, and the ten worst between registers
   * - ``place_checks.txt``
     - the output of ``check_setup``, empty when clean
   * - ``placed.png``
     - the placed level without its supply straps, drawn by
       ``flow/common/image.tcl`` in a session of its own

Scan
----

The floorplan stage replaces every DFFHQN by the SDFH of the same drive and
Vt, with SE on ``scan_en`` and SI tied low, so the netlist that is timed at
placement is the scan netlist. After global placement the flops are stitched by
location:

* the partition has two chains, the northern half of its flops on chain 0 and
  the southern half on chain 1;
* top chain 2n+c (0 to 15) runs through chain c of partition n and every
  eighth ``clk`` flop of the half of the strip that faces that chain (north
  for c = 0, south for c = 1). The scan ports are on the east edge, so the
  chain runs west from its input through every other one of its flops, enters
  the partition on the way, continues west and returns east through the rest.
  No hop spans the strip, and a scan input is never timed across it into a
  partition;
* top chain 16 holds the ``apb_pclk`` flops alone.

No chain crosses a clock domain, and no chain ends on the first stage of a
synchronizer. Because ASAP7's scan flop has only QN, each chain inverts
at every flop.

Constraints
-----------

The constraints are in ps and fF, one file per level and mode under
``constraints/``.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``apb_pclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 909 ps
     - 10 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Both clocks have 27 ps of setup and 8 ps of hold uncertainty. Cells and nets
carry 5% derates early and late, and ``fakeram_256x64``, which has a typical
view only, carries 10%. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output drives 5 fF. Port budgets count from the mean clock arrival at
the port registers, through ``at_mean_arrival``.

.. list-table:: Top port budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``tx*``
     - ``clk``
     - 360
     - 410
   * - ``rx*``
     - ``clk``
     - 410
     - 360
   * - APB bus
     - ``apb_pclk``
     - 5,000
     - 5,000
   * - ``scan_in``, ``scan_out`` (bit 16 on ``apb_pclk``)
     - ``clk``
     - 100
     - 100

Every minimum delay is 0. The scan ports are still in ``func``, so their budget
only keeps their paths timed. In ``shift`` every port has 4 ns each way.

.. list-table:: Timing exceptions of the top
   :header-rows: 1

   * - paths
     - bound
     - reason
   * - ``rst_n`` to ``u_core_reset_sync``, ``apb_presetn`` to
       ``u_apb_reset_sync``
     - 909 ps, no hold check
     - asynchronous inputs into two-flop synchronizers
   * - into the first stage of the request, acknowledge, ready and busy
       synchronizers
     - 909 ps, no hold check
     - levels that cross between ``clk`` and ``apb_pclk`` through two-flop
       synchronizers
   * - ``apb_pclk`` into the command field registers
     - 909 ps, no hold check
     - fields held stable from before the request until the acknowledge
   * - ``clk`` into ``apb_prdata`` and ``apb_pslverr``
     - 909 ps, no hold check
     - response held stable from before the acknowledge until the request
       falls
   * - ``scan_in[15:0]`` to the partitions' ``scan_in`` pins, ``func`` only
     - no setup check, hold kept
     - with ``scan_en`` at 0 a partition's scan inputs reach no register,
       which the partition's ``equiv`` check proves (its synthesized netlist
       reads no scan input)

Each bound is set with ``set_max_delay -ignore_clock_latency`` and the hold
check is removed with ``set_false_path -hold`` on the same paths. Each top
chain enters its partition straight from its port, up to 1,100 um away, so
that the partition's scan input is the port's in the netlist as in the RTL,
and ``shift`` times those wires at 100 MHz. The exception names the
partition pins with ``-to``, which ends the path there in the top's own
timing but not in the flat run, where it goes on to the partition's first
scan flop and missed by 631 ps on T23's route. Named with ``-through``, the
same pins held in both runs in a scratch check, and the SDC takes that form
at the next build from placement. There is no clock group and no other
false path. Both resets get an input delay of 0 at
their own clock, because OpenSTA leaves a path from a port without an arrival
unconstrained, bound or not.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition input is registered at its pin and every output comes from a
register, so a boundary path has one register at each end and the wire between
them. On the top side that register is a repeater in a band, and the placer
puts it where its timing is best. On the placed top of run T10 the request
repeaters for way 0 sit at the column's west edge, so the farthest lookup pin
they drive, on ``u_part0``, is about 580 um away. With buffered M4 and M6 wire
at about 0.45 ps/um at SS, that takes about 260 ps, and the repeater's
clock-to-output about 60 ps. The response repeaters for ``u_part0`` sit beside
it, and the update engine in the column reaches ``u_part0`` over about 580 um,
or about 320 ps.

The partition gives the top 650 ps of each cycle on every port, inputs and
outputs alike, which covers the longest of these with about 300 ps to spare
for the skew between the top's tree and the partition's, detours and derates.
The partition keeps 909 - 27 - 650 = 232 ps for its own side of the pin. Its
input registers need about 66 ps of setup at the pin (the SS view), and its
slowest output leaves about 70 ps of slack at placement.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - ``func`` input and output delay
     - ``shift`` input and output delay
   * - ``tx_*``, ``rx_*``, ``rst_n``, ``scan_in``, ``scan_out``
     - 650 ps
     - 4 ns

``rst_n`` of the partition is the top's synchronized reset, so it is timed as
an ordinary input. The partition's views are written from its constraints
without ``set_driving_cell``, because ``write_timing_model`` would add the
driver's delay to every arc through the clock port, and each corner is
written in a session of its own.

Checks
------

.. list-table:: Flow checks
   :header-rows: 1

   * - check
     - fails on
   * - ``scripts/check_flow.tcl``
     - an SDC name that matches nothing, an unconstrained endpoint or other
       ``check_setup`` finding, a macro that is unfixed, outside the core, off
       grid or overlapping, a ``check_placement`` error, a supply pin off its
       net, a ``check_power_grid`` error
   * - ``scripts/check_floorplan.tcl``
     - placed utilization outside 49.8 +/- 1% (53% routed), missing halos or hold-buffer strips,
       macro orientation or column width, a pin on the wrong edge or above the
       top layer, supply pins off their layer, the routing layer limit, a plain
       flop, a scan flop whose SE is not on ``scan_en``, a chain that is open,
       forks, crosses a domain or ends on a synchronizer's first stage
   * - ``scripts/check_no_256x128.sh``
     - the name ``fakeram_256x128`` in the platform copy, a netlist or a GDS

Each check prints a line for every item and exits 1 on any failure. A missing
database, SDC or file is a failure.

Results at placement
--------------------

The figures below come from the ``place`` stage of each level, at the SS
corner in ``func`` with ideal clocks, the derates and the uncertainty. Paths
through the macros rest on their typical view and are estimates.

.. list-table:: Placed levels
   :header-rows: 1

   * - figure
     - ``vnm_partition``
     - ``bhangra_vnm``
   * - synthesized cells (flops)
     - 12,042 (3,903)
     - 44,526 (10,670)
   * - placed standard cells
     - 15,467
     - 58,214
   * - WNS, TNS (ps)
     - 0, 0
     - -0.85, -0.85
   * - worst setup slack (ps)
     - +64.1
     - -0.85
   * - slew violations
     - 0
     - 110
   * - utilization
     - 49.21% (52.41% once routed)
     - 68.13%, not a target
   * - SLVT share
     - 12.9%
     - 11.3%
   * - ``place`` stage at 4 threads
     - 111 s
     - 20 min

The partition's figures come from run P8 and the top's from run T11, which
placed the top on the views of P8's routed partition. One top endpoint
misses by 0.85 ps at placement, which the clock stage's setup repair takes
up, and the slew violations are left to the clock-tree and routing stages.
``runs/`` holds the record of each top run and ``place_paths.txt`` has the
details.

Top clock tree and routing
--------------------------

``make top-final`` takes the placed top through ``cts``, ``groute``,
``droute``, ``eco_repair``, ``eco`` and ``final``
in ``flow/bhangra_vnm/`` and
streams its GDS with the partition's layout merged in. The clock stage builds the tree of the plan by
hand: a root buffer in the north band above the center column, trunks of
``BUFx12`` repeaters every 88 um east and west along both bands and down the
column, a buffer under each repeater for the registers around it and another
for its clock gates, a subtree beside the root for the port registers, and
each partition's ``clk`` pin on the north trunk ahead of the taps. The taps
of the center column and the port subtree hang on one buffer in the column
instead of on the trunk, so that the delay which brings them level with the
partitions is put ahead of that buffer once and shared: with a delay chain
for each tap, the 5% derate on some 470 ps of unshared chain made most of
the column's hold misses (run T16). Every sink inside the column hangs on
a column tap even where a band tap is nearer, so that the column's
registers share that delay: on the 88 um taps the update engine's registers
at the column's west edge hung on the band tap ``north_west_1`` with 27
delay stages of their own, and its worst paths after global routing ran
between the two taps (-97.4 ps at SS, run T23; +0.7 ps after the clock tree
of run T25 with the column rule). The tree
builder then builds only the local trees (``clock_tree_synthesis
-clk_nets``), without wider wiring. The partition views come from the routed
partition, one corner a session (``make views``).

Delay stages (``BUFx2``) then balance the tree by measurement in three
passes, after the center buffer has been delayed by whole stages to within
20 ps of the target. The first brings each tap's group of registers and the
port subtree to the latest of them at SS. The second does the same for each clock gate's
registers, because the tree builder gives a gate's branch one to three buffer
levels by its load, and gated registers under one tap came up to 100 ps
apart. The third sets each partition's registers (its pin plus the latency
that its view reports, 248 ps at SS) against the mean of all registers at SS
and FF. Each group's step is measured on its second stage, since the first
stage also takes the wire off its driver and adds less.

The scan chains are then stitched again (``flow/bhangra_vnm/restitch.tcl``).
Each of chains 0 to 15 enters its partition straight from its ``scan_in``
port, so that the partition's scan input is the port's, as in the RTL, and
its top flops follow in clock-group order from the partition back to the
port. Stitched by location, a chain changed tap about 240 times. Every such
hop diverges from the next near the root, and the 5% derate on the 600 ps of
tree below the divergence takes about 60 ps of hold from a path whose data
delay is one clock-to-output. The new order visits every tap and clock gate
once, which leaves 13 to 15 tap changes a chain. After the tree, every APB
clock sink more than 40 um from its leaf buffer gets a ``BUFx4`` beside it,
because the tree builder hung both flops of the APB reset synchronizer on a
leaf buffer 100 um away (76.3 ps of clock slew at TT against 60, run T19). Setup is then repaired at SS and hold at FF, with the
kit's hold buffers (``HB1xp67``, ``HB2xp67``) freed from the don't-use list.
Hold repair may not slow setup paths: allowed to, it padded the long update
responses with 9,878 buffers and left setup at -520 ps (run T11). Held back,
it put about as many (9,895) elsewhere and left -117 ps (run T12). Slew,
setup and hold are then repaired once more, because hold repair puts its
buffer beside the driver, so that an HB cell can end up driving a whole long
net. Last, the hold buffers left on failing setup paths whose worst hold path
has more slack than their delay and 20 ps are taken off
(``flow/common/hold_buffers.tcl``), and setup and hold are repaired once
more.

The global-route stage routes the top with the same layer adjustments as
the partition and with layers assigned by resistance
(``global_route -resistance_aware``), which took T13's clock tree from
-406.9 to -158.1 ps on its global routes (run T17). It then repairs slew,
setup and hold on placement parasitics
inside an incremental route, and reports on the global routes. Repairs on
global-route parasitics made the router rebuild its grid for every new
buffer, and did not finish in 45 minutes (runs T11 and T13). Run this way,
the stage takes about an hour, a third of it in the first route.

The routed top is then repaired once. ``eco_repair`` extracts the
routed wires with the platform's rules, reads the SPEF into both scenes and
works with the fill removed and inside an incremental global route. It
first takes off every hold buffer on a setup path within 150 ps of failing
whose worst hold path has more slack than the buffer's delay and 20 ps
(``flow/common/hold_buffers.tcl``). The earlier stages' hold repairs leave
such buffers behind once setup repair and routing have lengthened the
paths: on T27's route the worst path ran through five of them with 449 ps
of hold slack at FF, and HB cells cost far more on a routed wire than on
the placement estimate. The resizer's own buffer removal declines them
(RSZ-0097). A hold cell whose loads change when a buffer behind it is removed
becomes a ``BUFx4f``. The loads are compared by name, not by count: on T33
an ``HB2xp67`` whose one load, the next hold buffer, was removed kept one
load, the gate 116 um away, and drove it with 646 ps of slew on the worst
final path. A hold buffer that stays keeps only the loads whose
worst hold path needs its delay, and the others move to its input net: on
T30 an ``HB2xp67`` that one hold path needed drove eight loads on the worst
path.

Next it splits every net of the scan enable's tree whose loads lie on both
sides of the partition row outside the center column, giving the loads
across the row a ``BUFx4`` of their own. The top's placement now cuts that
tree by band, so the step finds nothing on a newly placed top, but T29's
placement left 19 such nets with up to 860 ps of slew at SS. It then
serves the crossings of the partition row that the clock stage's and
global route's repairs made, as placement does.

The stage then repairs slew with buffers, the HB cells barred, with a
margin of 10% below the slew limit and 20% below the capacitance limit,
since the eco route that follows routes every net again. It gives
every new buffer a ``BUFx12f``'s drive, because the repair sizes it for a
net that has no wire yet (a ``BUFx2`` drove 94.3 fF on T28). It repairs
setup at SS by Vt swaps, sizing and pin swaps alone, so that the nets it
touches keep their extracted wires, and pads each remaining hold miss with
``BUFx2`` cells beside the capturing pin while that endpoint keeps 40 ps of
setup slack at SS. A partition input is padded to 10 ps rather than 5,
because flat timing reads a partition's input registers a few ps worse at FF
than its timing view does (4.4 ps on T28). Cells that the repair left alone
are locked while the new and resized ones are legalized. The stage also puts
three ``HB4xp67`` ahead of the first stage of the core reset synchronizer,
because in shift mode ``rst_n`` is timed for hold against that flop's late
clock branch, which the functional repair never sees. It saves the database
with the new global routes.

``eco`` then takes the wires off every signal net and routes the whole top
again in detail. With the old wires
kept on the untouched nets, the router counted 2.9 million violations at
60% of its first pass on T16, and 128,150 at 10% on T28, whose repair moved
no untouched cell, because a new session routes every net on its guides
over the wires that it finds. Routing runs in a session of its own, since
with the SPEF still loaded the process grew past 27 GB and was killed for
memory.

A second repair and eco route on the first one's result were part of the
flow until run T38. On T34 that round took setup from -139.4 to -125.4 ps,
and on T38 from -86.1 to -90.9 ps, for about two and a half hours of
routing each time, so the flow ends with one round. Its scripts are in
``flow/retired/``.

A new or split net has no extracted parasitics during the repair, so its
figures are estimates, and the final stage's extraction gives the figures
that count. On T25 the repair estimated -51.2 ps at SS and the final stage
read -1011.5 ps. On T28, with the removal and sizing above but before the
new buffers got their drive, it estimated -61.9 ps and the final stage read
-428.2 ps (TNS -6.24 ns, against -257.6 ns on T25). On T30 it estimated
+10.0 ps and the final stage read -167.9 ps (TNS -32.8 ns): a hold cell left
driving eight loads, and the reorder buffers' entry writes, which lose
about 80 ps to the 5% derate on clock paths that share only the root. On
T33 the first round estimated +10.8 ps and the final stage read -139.4 ps,
and on T34 the second round estimated -9.7 ps and the final stage read
-125.4 ps (TNS -0.82 ns, 38 endpoints). The routed repair is
therefore still the open part of the top's flow.

Run T9 is the first pass, on the 50 um column, and T10 the column's width.
``runs/`` gives the figures of each.

Hand-off views
~~~~~~~~~~~~~~

``make top-final`` also writes the top's hand-off views from the final
database and its extraction into ``build/flow/bhangra_vnm/views/``, as
``make views`` does for the partition: an abstract LEF
(``bhangra_vnm.lef``), a Liberty timing model for each of SS, TT and FF
(``bhangra_vnm_SS.lib`` and so on, one corner a session, with the
partitions' views of the same corner), and the pin order
(``bhangra_vnm_pin_order.txt``, each pin's edge, position, layer and name,
edge by edge). The netlist (``final.v``), DEF, SPEF and GDS lie beside the
database, and the SDC files are ``constraints/bhangra_vnm.func.sdc`` and
``constraints/bhangra_vnm.shift.sdc``. The Liberty views are timed without the
SDC's driving cell, which the model would otherwise count into every arc.
Run T38 wrote them from its final database: a LEF of 1,205.874 x 181.98 um
with 629 pins (627 signal pins and the two supplies), and a pin order of
627 signal pins.

Not yet done
~~~~~~~~~~~~

The shift constraints are not checked in the flow: with ``scan_en`` at 1 the
clock gates pass no rising edge in OpenSTA, so the registers behind them read
as unclocked there. The top is routed in detail (runs T16 and T23). Extracted,
T23's route missed setup by 301 ps at SS before the ``eco`` stages, against
97 ps on its global routes and 34 ps after its clock tree, mostly on hold
buffers that drive long wires in the update-response merge. A path between
a band and the column shares only the root of the tree, so the derate falls
on some 1,400 ps of clock path.
Sharing a delay ahead of every top register, with a trunk of its own for
the partitions, was tried in run T24 with a binary tree over each band. The
tree took as long as the trunk to reach the far taps, so no delay could go
ahead of it, and the 701 stages that balance the clock gates' registers stay
below the gates on both ends of a path. It was not kept.

The first whole sign-off run of the top (run T19) also showed that the top's
chains rewired the partitions' ``scan_in`` pins, which the equivalence checks
compare with the RTL. The clock stage now stitches each partition's segment
first, straight from its port, which keeps those pins as the RTL wires them.
On T23's detailed route the whole sign-off run passes ``equiv`` and
``rtl`` that way.
