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
       (DR-18)
   * - ``errors``
     - single-bit and double-bit errors through ``INJECT``, counters, the
       error log in every bank, an uncorrectable slot taken as free (DR-12),
       error responses behind back-pressure
   * - ``resets`` (two runs)
     - each reset alone in mid-traffic, the first access after each reset,
       the resets at their minimum length alone and together, swept over the
       cycles of a command handshake, APB access during the core reset and
       clear (DR-06, DR-07, DR-09), core resets with ``test_mode`` set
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

These figures come from ``make test`` on a clean clone of commit cde66db
(13 minutes at four threads).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - bench runs passed
     - 5 of 5
     - 10 of 10
   * - line coverage
     - 100% (218 of 218)
     - 97.9% (1,298 of 1,326)
   * - branch coverage
     - 100% (104 of 104)
     - 94.9% (481 of 507)
   * - mutants caught, all modules
     - 30 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 17 of 20
   * - ``tx_rate_x1000``, ``rx_rate_x1000``
     - not measured
     - 2000, 2000
   * - ``latency_cycles``
     - 4 (its own pipeline)
     - 12

The partition's whole sign-off run P6 (``runs/P6-signoff-pass.rst``) also ran
the partition bench on the synthesized and the routed netlist, from three
random starts and from all ones, and every run passed.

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

Gate-level simulation of the top, the scan shift simulation through every
chain and the four-state Icarus run after reset have not been run yet.
