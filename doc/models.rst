Reference and protocol models
=============================

Three models stand beside the RTL. The reference model in
``model/vnm_model.py`` predicts every result that you can see at the ports and
registers, one command or lookup at a time. Two Murphi models check the parts
of the design where requests race: ``model/murphi/relocation.m`` covers the
relocation protocol between the update engine, the stash, the banks and the
lookups in flight, and ``model/murphi/rmw_pipeline.m`` covers one bank cycle by
cycle with its queues, arbiter and read-modify-write unit. All three are
written from the interface document.

Reference model
---------------

The model holds both tables with their 2 ways, 4 banks per way, 256 buckets of
4 slots and an 8-entry stash, and stores every slot as its 64-bit codeword.
It uses only the Python standard library.

.. list-table:: Reference model contents
   :header-rows: 1

   * - part
     - what the model does
   * - Hsiao (64,57) code
     - ``ecc_encode`` and ``ecc_decode`` with the column order of the
       interface document. Decoding returns ``good``, ``corrected`` or
       ``uncorrectable`` and the corrected data.
   * - Hashes
     - ``way_crc`` and ``bucket_location`` give the seeded CRC of either way
       and the bank (0 to 7) and bucket of a key.
   * - Table commands
     - ``insert``, ``delete``, ``search``, ``clear``, ``write_seed`` and
       ``write_ctrl`` return the ``CMD_RESULT`` fields. The kick chain, the
       stash residents and the retry after a delete follow the Table commands
       section.
   * - Error injection
     - ``INJECT`` flips codeword bits of the next slot write of its table.
       ``last_slot_writes`` lists the slots written by the last command.
   * - Lookups
     - ``lookup_tx`` and ``lookup_rx`` return the port response, update the
       counters and ``ERROR_LOG``.
   * - Registers
     - ``apb_read`` and ``apb_write`` return the data and ``pslverr`` of every
       address in the register map.

You can print the bank and bucket of a key from the command line, for example
with other seeds::

    python3 model/vnm_model.py hash --table tx --key 0x12345678
    python3 model/vnm_model.py hash --table rx --key 0xabcdef --seed0 0 --seed1 1
    python3 model/vnm_model.py encode --table tx --key 0x12345678 --value 0xabcdef
    python3 model/vnm_model.py decode --codeword 0x7112345678abcdef

The model has no notion of time. A lookup sees the table as the last command
left it, so the model predicts the result of a lookup that is accepted while
no command is in flight. For a lookup that overlaps a command, you take the
set of allowed results from the interface document's table of lookups against
a command in flight.

Behaviour the model assumes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document leaves the following points open. The model fixes them
as listed, and the testbench depends on them.

.. list-table:: Assumed behaviour
   :header-rows: 1

   * - item
     - model behaviour
   * - Victim counter
     - One two-bit counter serves both tables. The core reset sets it to 0,
       a clear or seed write leaves it, and it advances by one after every
       kick.
   * - Kick chain
     - The first victim comes from the new key's way 0 bucket. Each later
       victim comes from the other way's bucket of the entry before it.
   * - Slot choice
     - An insert or a retry takes the lowest free slot, way 0 before way 1.
   * - Stash order
     - A victim takes the lowest free stash entry. Residents are retried in
       entry order.
   * - Retry after a delete
     - Every delete, found or not, is followed by one retry pass over the
       table's residents. The model runs the pass at the end of the delete.
       The hardware runs it in the background, so you must let the engine go
       idle after a delete before you compare ``STASH_COUNT`` or the next
       command. ``delete(..., retry=False)`` and ``retry_stash`` let you
       model a command that overtakes the pass.
   * - Delete
     - The slot is written with the all-zero codeword, and an armed injection
       applies to that write. A delete of a stash resident writes no slot. A
       retry write also uses up an armed injection.
   * - ``CMD_RESULT`` location
     - Insert and search report where the key is when the command ends. A
       delete reports the slot that it cleared and never sets ``in_stash``.
       The way is in bit 8, and bit 9 reads 0.
   * - Seed and ``CTRL`` writes
     - They advance ``sequence`` and leave the other ``CMD_RESULT`` fields.
   * - ``ERROR_LOG``
     - The first lookup bank result with an uncorrectable error to reach the
       top since the last clear is logged. Of results that arrive in one
       cycle, TX comes before RX, way 0 before way 1, then the lower bank.
       Without bank contention both results of a lookup arrive together, so
       way 0's is logged.
   * - Unused key and value bits
     - Bits 31:24 of ``KEY`` for RX and of ``VALUE`` for TX are ignored.
   * - Corrected counters
     - Only lookup bank reads are counted. The command reads depend on the
       engine's sequence of read-modify-writes, which the interface document
       does not fix, so a ``TX_CORRECTED`` or ``RX_CORRECTED`` check must allow
       for them.

Tests
~~~~~

Run the tests with ``make model-test`` or
``python3 -m unittest discover -s model -v``. Each test prints its progress.
Keys that share buckets are built from the null space of the CRC over GF(2),
so that a test can fill one bucket pair on purpose.

.. list-table:: Reference model tests
   :header-rows: 1

   * - group
     - cases
   * - ``EccTest``
     - column order and weights, 504 good words, every single-bit error in 32
       words, all 2,016 double-bit errors of one word and 400 random ones,
       the all-zero word as a good empty entry
   * - ``CrcTest``
     - a byte-wise table-driven CRC against the bit-serial one, the check
       values of CRC-32/MPEG-2, CRC-32/BZIP2, CRC-32 and CRC-32C, the bank and
       bucket fields, a new seed moving every index by one XOR constant (two
       seed pairs, both tables), and a colliding key pair that still collides
       under three seeds
   * - ``TableTest``
     - headers and drop, replace in place, a kick into the victim's other
       bucket, sixteen keys of one bucket pair (eight in slots, eight
       residents, then status full with the table unchanged), replace and
       delete of a resident, a delete that lets a resident back into a
       bucket, an uncorrectable slot taken as free, a corrected single-bit
       error, and a fill to 89% with four residents, half deleted, the stash
       empty and a later kick placed
   * - ``RegisterTest``
     - identifier, reset values, ``pslverr`` cases, commands through ``KEY``,
       ``VALUE`` and ``CMD``, and ``sequence``
   * - ``CommandLineTest``
     - the ``hash`` command

The suite ran 21 tests in about 4 s, all passing. A copy of the model with
the way 1 polynomial changed by one bit fails ``test_check_values`` and
``test_high_load_and_deletes``.

Relocation model
----------------

The relocation model is a message-level model of one table. The update engine
runs one command or one background retry at a time and talks to the banks by
read-modify-write requests (find, write if free, write if match), each of
which the bank carries out in one step and answers with the bucket as it was
read. A lookup probes the stash when it is issued, and its two bank reads are
messages that can land at any later time. An insert kicks as the interface
document describes: the victim is copied into a free stash entry, the engine
takes a snapshot of the lookups that are issued and still miss a bank result,
it waits until each of them has both bank results, and it then overwrites the
victim's slot only if the slot still holds the victim. A stash entry is
released after the answer to its bucket write. An update answer that the
engine's state does not expect is an error.

.. list-table:: Relocation model size
   :header-rows: 1

   * - item
     - size
   * - keys, values
     - 3 and 2, both symmetric
   * - buckets
     - 3 buckets of 1 slot, bucket 0 in way 0 and buckets 1 and 2 in way 1
   * - key placement
     - two start states, every key in buckets 0 and 1, or one key in buckets
       0 and 2
   * - stash, lookups in flight
     - 2 entries, 2 lookups
   * - kick limit
     - 2
   * - commands
     - insert and delete of any key and value, arriving at any time

A lookup may return the value that its key held at any time between its issue
and its last bank result, together with the new value of a command on that key
that is pending at issue. This is the rule of the interface document for
lookups against a command in flight, and it reduces to exactly the committed
value when no command on the key overlaps the lookup.

.. list-table:: Relocation model properties
   :header-rows: 1

   * - property
     - kind
   * - A present key never misses, and a lookup that starts after a command
       ends sees its effect.
     - assertion on every lookup result
   * - Every place that hits holds a value the key has had.
     - assertion on every bank and stash hit
   * - A key has at most one live value, and at most one copy in the buckets
       and one in the stash.
     - invariants
   * - When the engine is idle, the buckets and stash hold exactly the
       committed contents.
     - invariant
   * - A waiting engine has an enabled rule that moves it on, and a command
       takes at most 24 engine steps.
     - invariant and assertion
   * - The engine returns to idle, and every command completes.
     - liveness
   * - A lookup of the victim is in the snapshot, a victim moves to its other
       bucket, a chain reaches the limit, a delete meets a resident, a delete
       arrives during a retry of its key, and a retry writes.
     - cover, each hit at least once

The model leaves out the search, clear and seed commands, the error injection
and uncorrectable slots, the second table, reset, and more than one slot per
bucket, so the rotating victim counter is not exercised. Lookups of different
keys share no state apart from the snapshot, so two lookups in flight cover
the races. A bank read and its result are one step, which only removes
interleavings in which the engine waits longer.

Read-modify-write pipeline model
--------------------------------

The pipeline model is one bank of one table, advanced one clock edge at a
time. Each edge chooses nondeterministically whether each source port sends a
lookup and whether the top sends a read-modify-write. The timing follows the
partition behaviour of the interface document.

.. list-table:: Pipeline timing
   :header-rows: 1

   * - edge
     - lookup captured at *k*
     - read-modify-write captured at *k*
   * - *k* + 1
     - read from the macro and credit pulse out when granted, else queued
     - taken by the unit, read requested
   * - *k* + 2
     - read data register
     - read from the macro when granted
   * - *k* + 3
     - correction and compare
     - read data register
   * - *k* + 4
     - result on the ``rsp`` outputs
     - correction
   * - *k* + 5
     -
     - condition tested, write requested
   * - *k* + 6
     -
     - write when granted, with the answer

The arbiter grants, in order, a clear word, the write of the read-modify-write,
its read, and the two lookup queues in round robin. A lookup whose queue is
empty bypasses it. The top sends a lookup only with a credit, through one
repeater register one edge before the capture, and counts the credit back one
edge after the pulse. It keeps one read-modify-write in flight. A clear writes
one word per cycle and answers after the last.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - size
   * - queue depth
     - 2 per source port
   * - tracked word
     - 1, holding empty or key A with one of two values
   * - clear
     - 3 words
   * - request choices
     - find, write if free (two values), write if match (empty or two
       values), clear

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - property
     - kind
   * - A lookup granted between the read and the write of a
       read-modify-write returns the word as the read saw it.
     - assertion at the write grant
   * - Results of one queue leave in order (two lookups of a port are marked,
       and the second must not leave first).
     - assertion at the result register
   * - No queue overflows, and the credits, the lookups in flight and the
       pulses always add up to the queue depth.
     - assertion and invariant
   * - A waiting lookup is granted within the clear length plus one cycle
       (4 cycles here).
     - assertion
   * - A second request while one is in flight, an answer while none is in
       flight, and read data for an idle unit are errors.
     - assertions
   * - A lookup is granted between a read and a write, both queues fill, a
       lookup waits through a clear, and an input bypasses its queue while the
       other queue waits.
     - cover, each hit at least once

The model leaves out the ECC states of the word, the other 255 words, the key
compare across four slots and the second table. Results of the two queues
leave in grant order by construction, because there is one grant per cycle and
a fixed latency, so the model does not check it separately. At a depth of 2
the credit loop of 4 cycles holds a port to half a lookup per cycle, so the
arbiter never sees a port that offers a lookup every cycle. A depth of 4
would, but its run had 22.7 million states and a growing queue after 5
minutes.

Running the models
------------------

``make model`` generates each verifier with rumur under ``build/model/``,
compiles it with ``cc -O2 -mcx16``, runs it with 4 threads and a limit of 300
seconds, and fails on a property failure, an unhit cover, a deadlock or the
time limit. It needs the Debian package ``rumur`` and installs nothing itself.
The full log of each run is in ``build/model/<name>.log``.

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - ``relocation``
     - 6,973,846
     - 26,174,762
     - 124 s
     - no error, all covers hit, liveness proved
   * - ``rmw_pipeline``
     - 5,216,922
     - 27,329,392
     - 59 s
     - no error, all covers hit

These times were taken on a shared 15-core machine and can vary with its load.

Cases for the testbench
-----------------------

Variants of the models with one rule removed gave the following
counterexamples. Each is a race that the testbench should drive.

.. list-table:: Counterexamples
   :header-rows: 1

   * - rule removed
     - counterexample
   * - Release the victim's stash entry only after its bucket write
     - A kick moves victim V to a free slot of its other bucket. V's stash
       entry is released before the write lands, and a lookup of V issued
       in between misses the stash and reads both buckets before the write.
   * - Wait for the snapshot before the overwrite
     - A lookup of V is issued before the copy and has read its way 1 bucket.
       The insert copies V, overwrites V's slot at once, and the lookup then
       reads way 0 and misses.
   * - Take the snapshot after the copy is visible
     - A lookup of V is issued between the snapshot and the stash write. It
       misses the stash, is not waited for, and reads V's slot after the
       overwrite.
   * - Release a retried resident only after its write
     - A delete frees a slot, a retry of resident R releases R before writing
       it, and a lookup of R issued in that gap misses.
   * - Clear a snapshot entry when the lookup has both results
     - The engine waits forever with an APB transfer open.
   * - Send a lookup only with a credit
     - With one credit too many, a clear holds the bank for 3 cycles and a
       third lookup of one port overflows its queue.
   * - Bypass only an empty queue
     - A read-modify-write holds the bank, the first lookup of a port is
       queued, and the next one bypasses it and leaves first.
   * - Round robin between the queues
     - With fixed priority, port 1 waits through a clear and then behind two
       lookups of port 0, 5 cycles in all.
   * - No forwarding of the pending write
     - A lookup granted after the read of a write-if-free returns the new
       entry while the word is still empty.
   * - A credit pulse for a bypassed lookup
     - The port loses one credit for every bypassed lookup and stalls for
       good once they are spent.
