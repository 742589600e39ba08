Bhangra-VNM specification
=========================

Bhangra-VNM maps tenant and HPC job identifiers to VXLAN network identifiers
(VNI) on the transmit path of a 2x400G SmartNIC, and maps VNIs back to tenant
and job on the receive path. Each direction keeps a two-way cuckoo hash table
of 8,192 entries of 64 bits in buckets of four slots, and takes two lookups per
cycle. The block is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as eight
identical hardened bank partitions and a top level, with 64 ``fakeram_256x64``
macros.

The ports, registers, commands and ordering rules are specified in the
interface document (``doc/interface.rst``). This document gives the structure,
the pipeline, the floorplan, the clocking and the budgets behind them.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level and its module
     - ``bhangra_vnm``
   * - partition level and its module
     - ``vnm_partition``, instances ``u_part0`` to ``u_part7``; instance *n*
       holds bank *n* of both tables
   * - core clock and reset
     - ``clk`` (909 ps), ``rst_n``
   * - APB clock and reset
     - ``apb_pclk`` (10 ns, asynchronous to ``clk``), ``apb_presetn``
   * - modes
     - ``func`` and ``shift`` (scan shift, both clocks at 10 ns)
   * - test ports
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]`` at
       the top, ``scan_in[1:0]`` and ``scan_out[1:0]`` on a partition
   * - sizing parameter
     - ``BANK_QUEUE_DEPTH``, 12 (6 to 12 accepted)

Tables
------

Each table has 2,048 buckets, 1,024 in each way. Way 0 lives in banks 0 to 3
and way 1 in banks 4 to 7, with 256 buckets per bank. A bank is four
``fakeram_256x64`` macros, one per slot, all addressed by the bucket index, so
that one access reads a whole bucket (256 bits) and a single-entry write is a
write of one macro. A partition holds one bank of each table, which is eight
macros. The withdrawn 256x128 macro is never referenced: the flow builds a
run-time copy of the platform without its views, and every stage reads that
copy.

The two ways use different CRC polynomials. With one polynomial and two seeds,
the two hashes of every key would differ by the same constant, and keys that
collide in way 0 would collide in way 1 as well. The seeds are APB registers.
A seed write clears its table, because entries placed under the old seed can no
longer be found.

Each table also has an eight-entry stash at the top, which every lookup of the
table probes. It holds the entries that the relocation engine is moving and
those that could not be placed.

Lookup pipeline
---------------

A lookup is accepted when ``req_valid`` and ``req_ready`` are both 1 at a
rising edge of ``clk``. Its result is presented 12 edges later, which leaves
two cycles of the 14-cycle limit in reserve.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 0
     - input register and two-entry skid buffer
     - band, at the port pins
   * - 1
     - both CRC hashes
     - center column
   * - 2
     - issue: credit check for both banks, stash probe, reorder buffer
       allocation, per-partition valid
     - center column
   * - 3
     - request repeater register
     - band
   * - 4
     - partition input register
     - partition edge
   * - 5
     - queue bypass or dequeue, bank arbitration, macro address
     - partition
   * - 6
     - macro read, read data register
     - partition column
   * - 7
     - SEC-DED correction and four key compares
     - partition column
   * - 8
     - slot merge, partition output register
     - partition edge
   * - 9
     - response repeater register
     - band
   * - 10
     - reorder buffer write
     - center column
   * - 11
     - retire: merged result of way 0, way 1 and stash
     - center column
   * - 12
     - header, UDP source port and drop, output register
     - band, at the port pins

Every partition input and output except clock, reset and test ports is a
register at the pin. The near and far partitions see the same number of
stages, so the latency does not depend on the bank.

A partition has one request queue per bank and per source port, four in all,
each ``BANK_QUEUE_DEPTH`` entries deep. The issue stage keeps a credit counter
for every queue that it feeds (32 in each direction) and gets a credit back
when an entry leaves its queue, so no queue can overflow. Because each queue
belongs to one source port, the two ports of a direction never compete at
issue. They compete only for the macro, where the bank arbiter alternates
between them.

Each port has a reorder buffer of 16 entries. An entry holds the context that
the result needs (the flow hash on TX, the inner tenant and job on RX), the
stash result written at allocation, and for each way a done flag, hit, value,
corrected and error flags. Every bank can deliver one result per cycle and
nothing throttles them, so a buffer accepts up to eight results in one cycle,
into different entries or into the two halves of one entry. A queue model of
this pipeline with saturated ports and uniform banks gives 1.94 lookups per
cycle per direction at 16 entries, against the target of 1.8. The sustained
workload run of the testbench measures the rate.

The stash is probed in the cycle in which the lookup is issued, and its result
is merged with both bank results at retire. When two places hit, they hold the
same entry, and the stash is taken first, then way 0, then way 1.

Updates and relocation
----------------------

Inserts, deletes, searches, clears, seeds, error injection and counters are
reached over APB3. A command crosses from ``apb_pclk`` into ``clk`` by a
four-phase request and acknowledge handshake with its data held stable, and the
APB transfer waits with ``pready`` low until the command has ended. Two core
levels are synchronized into the APB domain: core ready (out of reset and
cleared) and busy (a command is in the core). The update engine at the center
carries out one command at a time.

A partition has one read-modify-write unit per bank. It reads the four slots of
a bucket, corrects them, tests a condition on one slot, writes that slot
re-encoded if the test holds, and answers with the state of the bucket. Only
one such operation is in flight per bank. Lookups may use the bank between its
read and its write, and then see the old contents.

Relocation follows make-before-break, so a present key is always in a bank
slot or in the stash. The engine copies a victim into the stash before it
overwrites the victim's slot, and it overwrites only after every lookup that
was issued before the copy has both bank results. A lookup issued before the
copy therefore reads the victim in its old slot, and a lookup issued after it
finds the victim in the stash. A stash entry is released only when the bucket
write that replaces it has completed, so a lookup that no longer finds it in
the stash reads the bank after the write. The wait depends only on bank
results and is bounded by the queue depth, never by a port's consumer.

The engine retries the stash residents of a table after each delete of that
table. A retry is one bounded attempt and never kicks, and a waiting APB
command is served before the next retry starts. Busy covers only APB commands,
so a resident that can never be placed does not hold up the bus.

Resets and modes
----------------

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. ``rst_n`` and ``apb_presetn`` each pass a two-flop
synchronizer (``vnm_sync``), which ``test_mode`` bypasses. Every clock-gate
enable is forced on while the synchronized reset is asserted, so that gated
registers take their reset values. Each ``ready`` output is the AND of its
register and the inverted synchronized reset.

A core reset empties the pipelines, the reorder buffers and both stashes,
returns the registers to their reset values, and then clears all 256 words of
every macro through the read-modify-write units of all 16 banks at once. The
lookup ports are not ready for up to 280 cycles after the reset ends. An APB
reset alone clears only the APB domain, and lookups continue. The interface
document gives the minimum length of each reset and its effect on a command in
flight.

The kit's behavioral model of ``fakeram_256x64`` ORs each write into the old
word and reads X while the macro is not enabled. The project has its own
simulation model (``sim/fakeram_256x64.v``) with a plain write, named as the
macro's model at both levels. The read data registers load only on a read.

Clock gates stand behind ``vnm_clock_gate`` (an ICG cell with its test enable
on ``scan_en``), synchronizers behind ``vnm_sync``, and the macros behind
``vnm_sram_256x64``. The flow replaces every flop by a scan flop and stitches
the chains by placement: two per partition and seventeen at the top. Top chains
0 to 15 each contain one partition chain and a share of the top's ``clk``
flops, and chain 16 holds the ``apb_pclk`` flops, so that no chain crosses a
clock domain.

Floorplan
---------

The block is a strip about six times as long as it is tall, fixed between the
transmit pipeline to the north and the receive pipeline to the south.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - content
   * - north band
     - full width, 25 um
     - TX port logic at the center, TX request and response crossbar with its
       repeaters, APB slave at the west end
   * - partition row
     - 129.6 um tall
     - partitions 0 to 3 west of the center column, 4 to 7 east of it, plain
       channels of 4 um
   * - center column
     - 120 um wide, full height
     - hashes, issue, reorder buffers, stashes, update engine, counters
   * - south band
     - full width, 25 um
     - RX port logic at the center, RX crossbar and repeaters

TX pins sit on the north edge above the center column, RX pins on the south
edge below it, and the APB pins on the west edge beside the north band.
``clk`` and ``rst_n`` enter at the middle of the north edge, and the test
ports on the east edge beside the north band. Way 0
requests go west and way 1 requests go east, so the longest crossbar run,
from the middle of the column to the lookup pins of ``u_part0``, is about
600 um, covered by the request and response repeater stages. Update
responses pass two repeater stages on their way to the update engine, because
with one stage the responses of the far partitions and the engine's merge
missed setup after the top's clock tree (run T12). The second stage merges
the four partitions of each way, since only the addressed partition answers,
so the engine receives one response per way from each band (run T27).
Update requests also pass
two: one register set for each side, then one for each pair of partitions,
because with one set the requests to the far partitions missed setup on the
routed top (run T20). A command waits on the response's valid strobe, so
neither extra cycle changes an outcome.

Top routing uses M1 to M7, and M7 runs vertically in ASAP7, so the top cannot
route along the strip over a partition. The bands carry the crossbars for that
reason. The band height follows from the wires on the west side of the north
band at the center: lookup requests (about 96), responses (132), credits (8),
update request and response (about 135) and the APB command link (about 80),
about 450 in all and 480 with margin. A 25 um band holds 520 M4 tracks (48 nm
pitch) and 390 M6 tracks (64 nm pitch), about 900 horizontal tracks, which
leaves room for the routing reduction, the clock trunks and the via stacks.
The placed top of run T10 has more: 743 wires cross the column's west edge in
the north band and 671 in the south band, most of the excess in the update
response. Global routing found room for them on M2, M4 and M6.

A partition is 132.3 by 129.6 um. The ``fakeram_256x64`` macro is 16.72 um
wide and 42 um tall, with all its pins on one edge in M4 (read data in the
lower 18 um, control at the top). The TX macros form a row just north of the
partition's midline and the RX macros a row just south of it, with the RX row
mirrored. In each row the macros stand in two facing pairs with a 20 um logic
column between the two macros of a pair, so that every macro's pins face a
column. The columns hold the read data registers, the SEC-DED decoders and the
key compares. The TX logic band (queues, arbiter, read-modify-write unit and
the TX pins) lies between the TX row and the north edge, and the RX band
between the RX row and the south edge. Two pairs take 2 x (2 x 16.72 + 20) =
107 um of the width, and two rows 84 um of the height, which leaves two logic
bands of about 20 um. The partition uses M1 to M6.

The outline is set from the first synthesis so that each partition reaches 53%
utilization (standard cells, taps and macros over the core, fill and decap
excluded). The eight macros take 8 x 688 = 5,504 um2. The floorplan document
(``doc/floorplan.rst``) gives the measured cell area and the outline that
follows from it: 132.3 by 129.6 um for the partition, and a strip of 1,205.9
by 182.0 um.

RTL freeze
----------

The RTL was frozen at commit 5be8f1f. From freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes
it names that reason. Six changes have been made since.

.. list-table:: RTL changes after freeze
   :header-rows: 1

   * - change
     - reason
   * - second repeater register on the update responses
       (``vnm_response_xbar``), 1,044 flops at the top
     - run T12, setup at SS after the top's clock tree:
       ``-116.9 Startpoint: rx_upd_rsp_data[63]$_DFF_P_ | Endpoint:
       u_control.u_update_engine.way0_data[6]$_DFFE_PP_`` (review finding
       DR-20)
   * - second repeater register on the update requests, one set for each
       pair of partitions (``vnm_request_xbar``), 904 flops at the top
     - run T20, setup at SS on the routed top after timing repair:
       ``1608.72 u_part7/rx_upd_req_data[26] (vnm_partition), slew 291.6
       ps`` and ``-127.20 slack (VIOLATED)``, nine of the ten worst endpoints
       on ``u_part7/rx_upd_req_data`` (review finding DR-26)
   * - a table-select register of its own for the engine's stash
       free-entry check (``vnm_update_engine``, commit 6146f5a)
     - run T25, global route at SS: the worst ten paths ran from
       ``stash_table_select`` through 509 ps of repeaters into
       ``plan_data`` and ``plan_key``
   * - the engine's stash read picks the entry by index before the table
       (``vnm_update_engine``, commit e9959d3)
     - run T26, global route at SS: ``876.3 stash_table_select$_SDFFE_PN0P_/QN``,
       ``1530.6 _59033_/A (NAND2x2_ASAP7_75t_SL), after the select's
       repeaters``, ``-144.8 slack (VIOLATED)`` into ``hash_key[13]``
   * - the update responses are merged per way in the crossbars' second
       repeater stage, so the engine takes one response per way and table
       (``vnm_response_xbar``, ``vnm_update_engine``)
     - run T27, detailed route at SS: ``-210.4 slack (VIOLATED)`` from
       ``rx_upd_rsp_data[49]$_DFF_P_`` into
       ``u_control.u_update_engine.way0_data[49]$_DFFE_PP_``, the ten
       worst endpoints in the engine's merge of 16 responses
   * - the command link's response registers have no reset and load only
       when a command completes (``vnm_command_link``)
     - bench test ``reset_read``: a read of ``SEED_TX0`` that a core reset
       cut 19 to 40 ``clk`` cycles after its setup edge ended with
       ``pslverr`` 0 and ``prdata`` 0, a value the register never held

The outlines that go with the frozen RTL are these.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization
     - measured by
   * - ``vnm_partition``
     - 132.3 x 129.6
     - 130.14 x 127.44 (inset 1.08)
     - 52.41% routed, 49.21% placed
     - runs P8 and P9, ``make check-layout-partition``
   * - ``bhangra_vnm``
     - 1,205.874 x 181.98
     - 1,203.714 x 179.82 (inset 1.08)
     - 68.30% placed, 68.93% after the clock tree (cells, taps and the
       partitions' area over the core)
     - run T13

Utilization counts standard cells, taps and macros over the core, with fill
and decap left out. The specification's 53% holds for each partition, and
the strip has no utilization target of its own.

Sizes
-----

The plan estimated 22,000 instances per partition and 18,000 at the top. The
first synthesis replaced those estimates. A partition had 10,776 cells at a
``BANK_QUEUE_DEPTH`` of 8, so the depth was set to 12, the top of the accepted
range, which comes nearest the plan. The planned sizes are now these.

.. list-table:: Synthesized sizes at a depth of 12
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - placed instances
   * - ``vnm_partition``
     - 12,050
     - 3,903
     - 56
     - 15,342
   * - ``bhangra_vnm``, own logic
     - 48,612
     - 12,835
     - 228
     - 55,947

The top is larger than planned, mostly in the reorder buffers and their
eight-way result writes, and stays within the size check's 1.5 times the
specification's figure. The center column is therefore 120 um wide rather
than the planned 50 um, because beside a 50 um column the top's logic spread
into the bands, where global routing overflowed.

Clocks, power and budgets
-------------------------

The core clock enters at the middle of the north edge, and its root buffer sits
in the center column. Trunks run east and west in both bands and feed each
partition's ``clk`` pin and the band registers. Each partition builds its own
tree from its pin, and the top tree is balanced against the insertion delay
that the partition views report. The macro clock pins are built on the
register tree. The port registers hang on one subtree near the root with a
tight skew, since port budgets count from their mean clock arrival and only the
skew and the derate on their latency come out of the budget.

Each partition has M1 and M2 rails, M5 straps across the whole partition (over
the macros they also join the macros' M4 supply pins) and M6 straps that carry
its supply pins. M5 covers the whole partition because M2, M4 and M6 all run
horizontally in ASAP7. The top adds M7 straps over the strip and M8 and M9
meshes. The static IR drop limit of 2.5% per rail is shared as 1.0% within a
partition and 1.5% at the top, and each macro counts at 1.2 mW.

The supply enters through bumps on a grid of 43.2 by 45.5 um over the strip,
with ``VDD`` and ``VSS`` alternating like a chess board, so that the bumps of
one rail are about 61 um apart. The sites stand at x = 21.6 + 43.2 j, for
every j whose pad lies within the core (j = 0 to 27 on the 1,205.9 um strip),
and at y = 22.75, 68.25, 113.75 and 159.25 um, and the site at column j and row r
carries ``VDD`` when j + r is even. Each bump's 16 um pad lands on the M9
straps of its rail that lie under it (two, 2 um wide on a 6 um pitch), and
the top's IR-drop analysis feeds each of them at five points across the pad. ``scripts/bump_grid.py`` writes these
points for the sign-off run.

Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% on-chip
variation on cells and nets and 10% on the macros, which have a typical view
only. Timing figures that rest on that view are estimates.

.. list-table:: Port budgets at the top
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - TX ports ``tx0_*``, ``tx1_*``
     - 360 ps
     - 410 ps
   * - RX ports ``rx0_*``, ``rx1_*``
     - 410 ps
     - 360 ps
   * - APB ports, against ``apb_pclk``
     - 5 ns
     - 5 ns

``rst_n`` and ``apb_presetn`` are asynchronous inputs into their
synchronizers. SLVT cells are held to 32% of the cells of each level.

Known limits
------------

A CRC is affine in its seed, so a new seed moves every bucket index by a
constant and cannot separate two keys that collide in both ways. Up to four
such keys fit in one bucket of each way, eight in all, and a ninth stays in
the stash until one of the others is deleted.

One key offered on both ports of a direction every cycle sends every lookup to
the same two banks, and the direction then sustains one lookup per cycle. The
1.8 target applies to uniformly hashed keys.
