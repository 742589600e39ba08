Verification
============

The design is verified by two self-checking testbenches, a Python reference
model and two Murphi models. The testbenches were written from the interface
document, not from the RTL, and run under ``signoff`` (Verilator), which also
measures their line and branch coverage and the mutants that they catch. You
run them with ``make test``, which CI calls, or one level at a time:

.. code-block:: sh

   signoff run signoff/vnm_partition.toml --only lock,design,bench,coverage,mutants --out build/ci/vnm_partition
   signoff run signoff/bhangra_vnm.toml --only lock,design,bench,coverage,mutants --out build/ci/bhangra_vnm

Top testbench
-------------

``tb/bhangra_vnm_tb.v`` keeps its own model of both tables, with the CRC and
Hsiao functions written from the specification, and a history of every key.
Each response is checked against the states that its key held between the
acceptance of the lookup and its response, which is what the ordering rules
of the interface document allow. A watchdog ends every run.

``CMD_RESULT``'s ``in_stash``, ``way``, ``bucket`` and ``slot`` are checked
against the bench's model after every insert that moves no entry. After
every insert that moves entries, where the model no longer knows the places,
the bench searches the key at once: a key reported in a bucket must be its
hash's bucket in that way and be found in that way and slot, and a key
reported in the stash must be found in the stash, unless a delete has queued
a retry pass since the table's last clear or since a wait of 1,000 ``clk``
cycles with no command (the bound that the interface document gives for the
pass). The search is skipped for an insert in a window where a reset may
cut the transfer, for one whose write carries an injected error, for a table
that holds an uncorrectable slot and in runs that do not read results.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``lookup``
     - TX and RX hits and misses, VXLAN and Geneve headers, UDP source port,
       RX drop, two ports on one bank, order under contention, back-pressure
   * - ``same_key``
     - one key on both ports of a direction every cycle (DR-03)
   * - ``update``
     - insert, replace, delete, search, clear, seed writes, the command result
       fields, lookups against commands in flight, a kick chain with no
       lookups in flight
   * - ``relocation``
     - kicks under full traffic with one ``rsp_ready`` held low (DR-01),
       delete and replace of a key in the stash (DR-10), residents placed
       again after deletes (DR-02), nine keys that share both buckets
       (DR-18), and on each table a chain of exactly two kicks that ends in
       a free slot, whose insert must report the new key in way 0 of its
       bucket and leave the stash empty
   * - ``errors``
     - single-bit and double-bit errors through ``INJECT``, counters, the
       error log in every bank, an uncorrectable slot taken as free (DR-12),
       error responses behind back-pressure
   * - ``resets`` (two runs)
     - each reset alone in mid-traffic, the first access after each reset,
       the resets at their minimum length alone and together, swept over the
       cycles of a command handshake, APB access during the core reset and
       clear (DR-06, DR-07, DR-09), core resets with ``test_mode`` set
   * - ``reset_read``
     - a read of ``SEED_TX0``, written with a value other than 0 and its
       reset value, cut by an 8-cycle core reset that starts in each ``clk``
       cycle of the transfer and a few past it: a transfer that ends without
       ``pslverr`` must return the written value
   * - ``apb``
     - identifier, status, unknown addresses, read-only writes, invalid
       operations, register read-back
   * - ``workload``
     - uniformly hashed keys on all four ports every cycle; prints
       ``FIGURE tx_rate_x1000`` and ``FIGURE rx_rate_x1000``
   * - ``latency``
     - one lookup at a time; prints ``FIGURE latency_cycles``

Partition testbench
-------------------

``tb/vnm_partition_tb.v`` drives both tables of one partition through their
lookup and update ports with the credit rule, keeps its own model of each bank
and checks every field, the latency of four cycles, the credit timing, the
round robin between the queues, the read-modify-write operations and the clear,
the correction and detection of errors, and a reset in mid-traffic. Its
``workload`` run gives the partition's switching activity.

Results
-------

The partition's figures come from ``make test`` on a clean clone of commit
cde66db (13 minutes at four threads), and the top's from ``make test`` on a
clean clone of commit 92d2793 (12 minutes in all at four threads; the top's
11 bench runs took 31.8 s of simulation together).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - bench runs passed
     - 5 of 5
     - 11 of 11
   * - line coverage
     - 100% (218 of 218)
     - 97.9% (1,335 of 1,363)
   * - branch coverage
     - 100% (104 of 104)
     - 95.1% (505 of 531)
   * - mutants caught, all modules
     - 30 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 18 of 20 (one more proved equivalent)
   * - ``tx_rate_x1000``, ``rx_rate_x1000``
     - not measured
     - 2000, 2000
   * - ``latency_cycles``
     - 4 (its own pipeline)
     - 12

The partition's whole sign-off runs P6 and P9 (``runs/P6-signoff-pass.rst``,
``runs/P9-routing-repair.rst``) also ran the partition bench on the
synthesized and the routed netlist, from three random starts and from all
ones, and every run passed.

RTL faults that the bench must catch
------------------------------------

``tests/cases/bench_faults.txt`` lists one-line faults of the RTL that a
bench run must catch, each with the runs that must show it.
``scripts/bench_faults.py`` builds the top bench under Verilator on a copy
of the RTL under ``build/``, once unchanged and once for each fault, with the
project's own models of the macro and the clock gate (``sim/``) where the
``signoff`` bench builds its cell models itself. The
unchanged RTL must pass every named run, and each fault must make one of
its runs print ``BENCH FAIL``. A line that does not hold the given text, a
failed build, a run that ends without a verdict or runs out of its time
fails the script. ``make test`` runs it (``make bench-faults`` alone), and
``make bench-faults-selftest`` feeds it two bad inputs, each of which must
fail it on its own line: an equivalent rewrite of the faulted line, which
no run can tell apart, and a case whose line number no longer holds its
text. On commit 92d2793 the self-test passed: the rewrite failed the script
with "1 of 1 faults pass every named run" and the stale case with the text
that line 901 holds.

.. list-table::
   :header-rows: 1

   * - fault
     - effect at the ports
     - caught by
   * - ``stash_note_inverted``: ``rtl/vnm_update_engine.v`` line 902,
       ``if (victim_key == key)`` inverted
     - after a chain of two or more kicks that leaves the new key in a
       bucket, ``CMD_RESULT`` reports ``in_stash`` set and ``way``,
       ``bucket`` and ``slot`` 0
     - run ``relocation``: the two-kick chain on each table, and the
       search after each relocating insert (``make test`` on a clean clone
       of commit 92d2793; the unchanged RTL passes the same run)

Gate-level scan and reset runs
------------------------------

Two short simulations of the netlists cover what the sign-off run does not
measure: the scan shift through every chain (DR-16), and the control outputs
after reset in a four-state simulation (DR-08, DR-11). Both read the netlist of
a level, the kit's cell models from the platform copy and the project's own
macro model ``sim/fakeram_256x64.v``. The kit ships its cell models for RVT
only, so ``scripts/gate_sim.py`` writes one copy for each of the R, L and SL
names into the run folder. You run them through ``make``:

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``scan-shift-partition``, ``scan-shift-top``
     - the scan shift of ``GATE_PARTITION_NETLIST`` or ``GATE_TOP_NETLIST``
   * - ``four-state-partition``, ``four-state-top``
     - the four-state run after reset of the same netlists
   * - ``scan-shift-selftest``, ``four-state-selftest``
     - each check on a broken copy of the partition netlist, which must fail

``GATE_PARTITION_NETLIST`` and ``GATE_TOP_NETLIST`` default to ``final.v`` of each level
under ``FLOW_BUILD``. The top's run reads the partition netlist as the body of
its eight ``vnm_partition`` instances. Each run writes its files, its log and a
one-line ``result.txt`` into a folder of its own under ``GATE_BUILD`` (``build/gate`` by default), and a
missing file, a failed compile, a crash or a time-out fails the run.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh`` holds ``scan_en`` and ``test_mode`` at 1 and runs
``clk`` and ``apb_pclk`` in phase at 10 ns. The testbench
``tb/scan_shift_tb.v`` shifts zeros into every chain for ``SCAN_MAX_LENGTH``
cycles, then a one, then random bits. The value that a flushed chain shows is
its inversion, and the number of edges that the one takes to come out is its
length. The next 512 bits out of each chain are compared with the bits that
went in. At the top, the testbench also watches ``scan_out[c]`` of each
partition ``u_part``\ *n*, and chain 2\ *n*\ +\ *c* must carry the same bits
past it before they reach the chain output.

A run fails when a chain gives no marker within ``SCAN_MAX_LENGTH`` edges,
when a bit differs, when a watched point is X or Z, or when the lengths of all
chains do not add up to the number of scan flops in the netlist, so a flop
left out of every chain is found too. The partition shifts under Icarus in
four states. The top shifts under Verilator, which has no X, so every flop
starts at a random value there.

Four-state run after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/four_state.sh`` runs ``tb/four_state_tb.v`` under Icarus, in which
every flop and every macro word starts unknown. ``clk`` runs at 910 ps and
``apb_pclk`` at 10 ns. ``rst_n`` is held low for 8 rising ``clk`` edges and
``apb_presetn`` for 4 rising ``apb_pclk`` edges, the minimums of the interface
document (section Clocks and resets). ``test_mode`` and ``scan_en`` are 0, and
every input that the testbench does not drive is 0 except the ``rsp_ready``
inputs of the top, which are 1. The run lasts 400 ``clk`` cycles after
``rst_n`` rises, or longer if the lookups below are still being watched.

In the middle of every ``clk`` cycle after the reset of its domain has ended,
each checked output must be 0 or 1. The four ``req_ready`` outputs must also
rise before the end, which shows that the clear ended. The run fails if no
checked output was unknown before reset, because it would then not have been
a four-state run.

.. list-table:: Checked outputs
   :header-rows: 1

   * - level
     - outputs
     - must rise
   * - ``bhangra_vnm``
     - ``txN_req_ready``, ``rxN_req_ready``, ``txN_rsp_valid``,
       ``rxN_rsp_valid``, and after ``apb_presetn`` ``apb_pready`` and
       ``apb_pslverr``
     - the four ``req_ready``
   * - ``vnm_partition``
     - ``lk0_credit``, ``lk1_credit``, ``rsp_valid`` and ``upd_rsp_valid``
       of both tables (``tx_`` and ``rx_``)
     - none

Once the tables are cleared, the testbench reads them with one lookup on
every lookup port of the top or every lookup queue of the partition. At the
top the four requests are presented, with fixed arbitrary keys, in the cycle
in which all four ``req_ready`` are first seen at 1, and each is held until it
is accepted. The partition starts no clear of its own, so the testbench sends
a clear (op 3) to both tables at the third edge that samples ``rst_n`` high.
Each answer must come within 300 cycles with ``done`` 1 and ``data_error`` and
``corrected`` 0. The four lookups are then presented in one cycle, both TX
lookups on one bucket.

The results are watched for 80 cycles. Every lookup must give exactly one
result within 40 cycles of the edge that captured it, and at the partition
exactly one credit pulse. Every field of the result must be 0 or 1 and must
hold the value of a miss, because a cleared table holds no key and no
uncorrectable error.

.. list-table:: Checked result fields
   :header-rows: 1

   * - level
     - flags
     - data
   * - ``bhangra_vnm``, TX
     - ``hit`` 0, ``error`` 0
     - ``vni`` 0, ``header`` 0, ``udp_sport`` ``{2'b11, flow_hash[13:0]}``
   * - ``bhangra_vnm``, RX
     - ``hit`` 0, ``drop`` 1, ``error`` 0
     - ``tenant`` 0, ``job`` 0
   * - ``vnm_partition``
     - ``hit`` 0, ``error`` 0, ``corrected`` 0
     - ``port``, ``tag`` and ``bucket`` as sent, ``value`` 0, ``err_slot``
       known

The run prints one line for each output, for each clear answer and for each
port and field group (arrival, flags, data), and it fails unless every line
passes and all of them are present. You can set ``MACRO_MODEL`` to run with
another macro model. The self-test uses it to run the kit's own model.

.. list-table:: Four-state run
   :header-rows: 1

   * - level
     - result
     - time (compile, run)
   * - ``vnm_partition``, routed (run P9)
     - 8 of 8 outputs known after reset; both clears answered after 257
       cycles; 14 of 14 lookup checks, results 4 or 5 cycles after capture
     - 4 s, 4 s
   * - ``bhangra_vnm``, routed (run T16)
     - 10 of 10 outputs known after reset; 12 of 12 lookup checks
     - not timed, 65 s
   * - ``bhangra_vnm``, after the clock tree (run T13)
     - 10 of 10 outputs known after reset, the four ``req_ready`` rise 276
       cycles after ``rst_n``; 12 of 12 lookup checks
     - not timed, 66 s
   * - ``bhangra_vnm``, after the clock tree (run T11)
     - 10 of 10 outputs known after reset; 12 of 12 lookup checks
     - 48 s, 58 s
   * - ``bhangra_vnm``, placed (run T8)
     - 10 of 10 outputs known after reset, the four ``req_ready`` rise 275
       cycles after ``rst_n``, every response 12 cycles after its request;
       12 of 12 lookup checks
     - 43 s, 62 s
   * - ``bhangra_vnm``, placed (run T7)
     - fails: 10 of 12 lookup checks, since the TX header of a miss reads
       ``f7ff9aa7000000ff``
     - 43 s, 63 s
   * - ``bhangra_vnm``, synthesized
     - 10 of 10 outputs known; 12 of 12 lookup checks
     - 37 s, 51 s

On the placed top of run T7, the 64 header bits that are always 0 shared one
net with ``scan_out[16]``. ``remove_buffers`` at the floorplan had merged the
output of the tie cell into that port's net, and the stitching of chain 16
then drove the whole net from the end of the chain. The synthesized netlist,
read in the same run, gave a header of 0. The top's place stage now gives
each scan output a net of its own before stitching (run T8).

.. list-table:: Broken inputs of the four-state run, all of which failed as they must
   :header-rows: 1

   * - input
     - failure
   * - partition, ``D`` of ``tx_rsp_valid`` fed from its own output
     - ``tx_rsp_valid`` unknown in every checked cycle, no TX result
   * - partition, ``ce_in`` of ``u_rx_bank.u_sram2.u_macro`` tied to 0, so
       the clear never writes it
     - ``hit``, ``error``, ``corrected`` and ``value`` unknown on both RX
       lookups, every output known
   * - partition, the kit's ``fakeram_256x64`` model, which ORs each write
       into the old word
     - ``hit``, ``error``, ``corrected`` and ``value`` unknown on all four
       lookups, every output known
   * - top, ``D`` of ``u_tx0_input.ready_register`` fed from its own output
     - ``tx0_req_ready`` unknown from cycle 2, never rises, so no lookup
       is presented and every lookup check fails

The two macro inputs pass the check without lookups, so only the lookups
find them.

Scan shift results
~~~~~~~~~~~~~~~~~~

These figures were measured on the routed partition netlist of run P9 and on
the placed top netlists of runs T4 and T8, written from their ``place.odb``,
with three threads for the Verilator compile. The top's Icarus shift was run
once, on T4, with ``SCAN_SIMULATOR_TOP=icarus``, to see the chain outputs in
four states.

.. list-table:: Scan shift
   :header-rows: 1

   * - level
     - simulator
     - chains and lengths
     - scan flops
     - time (compile, run)
   * - ``vnm_partition``
     - Icarus
     - 1,952 and 1,951, inverting 0 and 1
     - 3,903 of 3,903
     - 6 s, 142 s
   * - ``bhangra_vnm``, T16 routed
     - Verilator
     - chains 0 to 15: 2,767 (even chains) and 2,568 (odd chains), each
       through its partition chain; chain 16: 146
     - 42,826 of 42,826
     - 228 s, 1 s
   * - ``bhangra_vnm``, T13 after the clock tree
     - Verilator
     - chains 0 to 15: 2,767 (even chains) and 2,568 (odd chains), each
       through its partition chain; chain 16: 146
     - 42,826 of 42,826
     - 152 s, 1 s
   * - ``bhangra_vnm``, T11 after the clock tree
     - Verilator
     - chains 0 to 15: 2,491 to 2,712, each through its partition chain;
       chain 16: 146
     - 41,770 of 41,770
     - 146 s, 2 s
   * - ``bhangra_vnm``, T8
     - Verilator
     - chains 0 to 15: 2,565 to 2,638, each through its partition chain;
       chain 16: 146
     - 41,770 of 41,770
     - 175 s, 2 s
   * - ``bhangra_vnm``, T4
     - Icarus
     - chains 0 to 15: 2,599 or 2,600; chain 16: 146; no X or Z at any
       chain output
     - 41,739 of 41,739
     - 38 s, 2,409 s

Every chain inverts exactly when its length is odd, as it must with one
inverting scan flop a stage and a buffer at the end.

.. list-table:: Broken inputs of the scan shift, all of which failed as they must
   :header-rows: 1

   * - input
     - failure
   * - partition, scan input of ``tx_rsp_valid`` tied to 0
     - chain 0 gave no marker
   * - partition, ``tx_rsp_valid`` left out of its chain by the next flop's
       scan input
     - the chains hold 3,902 flops, the netlist 3,903
   * - top, scan input of ``u_control.u_apb_slave.ready`` tied to 0
     - chain 16 gave no marker

Limits
~~~~~~

Both runs are zero-delay, so a scan path that misses hold is not found here
but by the sign-off timing of mode ``shift``. The Icarus copy of the flop
models gives each flop 100 ps from clock to output, because a flop on a deeper leaf of the zero-delay clock
tree would otherwise take its neighbour's new value in the same time step. The
top was run on its placed netlist, which has no clock tree or hold buffers
yet, and must be run again on its ``final.v``. The four-state run reads no
macro word after the clear, so it shows that no control output is unknown,
not that the cleared words are known.

Layout checks and flat timing
-----------------------------

``scripts/check_layout.tcl`` holds a level's final database to the targets
that the sign-off command does not measure, and ``scripts/flat_timing.tcl``
times both levels flat in OpenSTA. You run them through ``make``:

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``check-layout-partition``, ``check-layout-top``
     - SLVT share at most 32% of the standard cells (taps, fill, decap and
       macros left out), a partition's utilization within 53 +/- 1% (standard
       cells, taps and macros over the core), plain channels between
       partitions at most 12 um, pins on their edges, a strip aspect between
       5 and 7, no ``fakeram_256x128`` in the netlist or GDS
       (``scripts/check_no_256x128.sh``), and no clock-path transition limit
       in the SDC, which would need a slew measurement of its own
   * - ``flat-timing-func``, ``flat-timing-shift``
     - both netlists linked flat, the top's SPEF and the partition's SPEF
       on each of ``u_part0`` to ``u_part7``, setup at SS and hold at FF, one
       corner a session; a missing file, an unlinked instance or more than
       10 loaded nets without parasitics fails the run
   * - ``check-layout-selftest``, ``flat-timing-selftest``
     - each check on databases and netlists broken at run time by
       ``tests/cases/layout_faults.tcl``, which must fail

The self-tests passed with every bad input failing on its own line: SLVT one
cell over 32%, utilization two points over, a pin moved to the wrong edge at
each level, a clock-path limit in a copy of the SDC, a netlist that names the
withdrawn macro, a channel widened to 12.5 um, an aspect of 4.9, a missing
database, a netlist with an unknown cell and a missing top SPEF.

On the routed partition of run P9 the layout check passes every item, the
utilization at 52.41% among them. On run P6, with the 123.0 um outline, it
had failed on utilization alone (56.93%). On the routed top of run T16 it
passes every item: SLVT 12.33% of 69,811 cells, channels of 4.16 to 4.21 um,
an aspect of 6.63 : 1, every pin on its edge, and no ``fakeram_256x128`` in
the netlist or the GDS. Flat timing of that top fails in ``func`` at both corners, on
setup at SS (-270.7 ps, an update response into the engine) and on hold at
FF (-6.9 ps, ``u_part5``'s update response into the TX response crossbar).
In ``shift`` it passes setup at SS (+634.1 ps) and fails hold at FF (-29.6
ps, from ``rst_n`` into the core reset synchronizer).

Known weaknesses
----------------

The following surviving mutants of the top cannot be seen at the ports, and
are listed rather than hidden:

* The reset term of a reorder-buffer context clock gate. The context is read
  only after its entry has been allocated, which reloads it, so a stale value
  never reaches a port. Gate-level runs from random starts cover it.
* The start condition of the read-modify-write unit's held slot in the RX
  banks of partitions 2 and 5. The held slot changes one edge after its last
  use, so no port result differs.
* The load of the engine's placement data while no command waits. It is always
  overwritten before use.

The workload run fills 128 keys per table (about 1.6% load) before it
measures, because each insert over APB takes several ``apb_pclk`` cycles and a
larger fill would not fit in the time budget of the bench. The rate does not
depend on the load, because every lookup reads both of its buckets, but the
activity for power reflects mostly misses.

The floorplan check traces scan chains from flop to flop, so on a database
with hold or port buffers on the scan inputs (after the clock tree) it
reports the chains open. It serves placed databases, and the scan shift
simulation is the check of the chains after the tree.

The top's scan shift and four-state runs have read the netlists of the
clock stages of runs T11 and T13, the routed netlist of run T16 and the
final netlist of run T25. The sign-off command's gate-level simulation of
the top passed in the whole run on T25's final database. The lookups of the
four-state run read a few buckets of each table, so they show that the read
path and the words that they read are known after the clear, not that every
word was cleared. They all miss, so the path of a hit is not read in four
states.
