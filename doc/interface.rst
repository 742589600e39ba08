Bhangra-VNM interface
=====================

This document specifies what you see at the ports of ``bhangra_vnm`` and of
its bank partition ``vnm_partition``, and at the APB registers. The testbench
and the reference model (``model/vnm_model.py``) are written from it. Sizes,
pipeline and floorplan are in the specification (``doc/specification.rst``).

Clocks and resets
-----------------

The core logic runs on ``clk`` (909 ps, rising edge). The APB slave runs on
``apb_pclk`` (10 ns), which is asynchronous to ``clk``. ``apb_pclk`` may have
any period of 4 ns or more, and the bounds in ``apb_pclk`` cycles hold across
that range. Each domain has its
own active-low reset, and each reset passes a two-flop synchronizer in its own
domain. When ``test_mode`` is 1 the synchronizers are bypassed, so that a tester
controls the reset directly. In functional operation ``test_mode`` and
``scan_en`` are 0.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Empties every pipeline, queue and reorder buffer, empties both stashes,
       returns seeds, control, injection, counters, error log and command
       result to their reset values, and then clears all 256 words of every
       macro. No lookup port is ready until the clear has ended, at most
       280 cycles after ``rst_n`` rises. A command in flight is abandoned, and
       its APB transfer completes with ``pslverr``. A transfer whose access
       has already ended in the core completes either with ``pslverr`` or
       normally, with the data that the access read.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - Clears the APB domain alone (the staging registers ``KEY`` and
       ``VALUE`` and the handshake state). Lookups continue. A command that
       is already in the core runs to its end, and its outcome is kept in
       ``CMD_RESULT``.
   * - both
     - the longer of the two
     - Both effects.

Every flop has a synchronous reset or none. The minimum lengths cover the two
synchronizer stages and the reset register of each partition with margin. A
response can still complete at the edge at which the core reset acts, because
``rsp_valid`` comes from a register; no response completes after it.

A ``ready`` output is the AND of its register and the inverted synchronized
reset, so no transfer completes at a rising edge at which the logic behind the
port takes reset. A lookup that was accepted before that edge is discarded and
never answered. ``pready`` is likewise 0 while the APB domain is in reset.

Lookup ports
------------

The block has two transmit ports (``tx0``, ``tx1``) on the north edge and two
receive ports (``rx0``, ``rx1``) on the south edge. Each port has a request
channel and a response channel with valid/ready handshakes. A transfer takes
place at a rising edge of ``clk`` at which valid and ready are both 1.

.. list-table:: Top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset (active low, asynchronous assertion allowed)
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1
     - APB clock, APB reset (active low)
   * - ``txN_req_valid``, ``txN_req_ready``
     - in, out
     - 1
     - lookup request handshake, N = 0, 1
   * - ``txN_req_tenant``, ``txN_req_job``
     - in
     - 12, 20
     - the key
   * - ``txN_req_flow_hash``
     - in
     - 16
     - flow hash of the inner frame
   * - ``txN_rsp_valid``, ``txN_rsp_ready``
     - out, in
     - 1
     - result handshake
   * - ``txN_rsp_hit``, ``txN_rsp_error``
     - out
     - 1
     - entry found, uncorrectable error seen
   * - ``txN_rsp_vni``
     - out
     - 24
     - mapped VNI, 0 on a miss
   * - ``txN_rsp_header``
     - out
     - 64
     - VXLAN or Geneve header, first byte in bits 63:56, 0 on a miss
   * - ``txN_rsp_udp_sport``
     - out
     - 16
     - UDP source port ``{2'b11, flow_hash[13:0]}``
   * - ``rxN_req_valid``, ``rxN_req_ready``
     - in, out
     - 1
     - lookup request handshake
   * - ``rxN_req_vni``, ``rxN_req_tenant``, ``rxN_req_job``
     - in
     - 24, 12, 20
     - outer VNI (the key) and inner identifiers
   * - ``rxN_rsp_valid``, ``rxN_rsp_ready``
     - out, in
     - 1
     - result handshake
   * - ``rxN_rsp_hit``, ``rxN_rsp_drop``, ``rxN_rsp_error``
     - out
     - 1
     - found, drop the packet, uncorrectable error seen
   * - ``rxN_rsp_tenant``, ``rxN_rsp_job``
     - out
     - 12, 20
     - stored identifiers, 0 on a miss
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - byte address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - read data, wait, error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (both 0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - scan chains; chain 16 holds the ``apb_pclk`` flops

Requests
~~~~~~~~

A port accepts one request per cycle when it is not stalled. ``req_ready`` is
0 during a core reset and until the clear that follows it has ended. It falls
when the reorder buffer of the port is full or a bank queue has no credit.
``req_ready`` falls one cycle after its cause, and the input buffer holds the
request accepted in that cycle. No request is taken while ``req_ready`` is 0.
The request fields must be stable while ``req_valid`` is 1 and ``req_ready``
is 0, as usual for a valid/ready channel.

Responses
~~~~~~~~~

Each port returns exactly one response for each accepted request, in the order
in which its requests were accepted. ``rsp_valid`` stays 1 and the response
fields stay stable until ``rsp_ready`` is 1. With ``rsp_ready`` held at 1 and
no bank contention, the response is presented 12 cycles after the accepting
edge: if the request is accepted at edge *t*, ``rsp_valid`` is 1 after edge
*t* + 12. The specification's limit is 14 cycles. With contention the latency
grows, and the order stays.

Results from the banks are never held up by a port's consumer. ``rsp_ready``
held at 0 only fills that port's reorder buffer, after which that port stalls.
The other ports keep running.

The response of a TX lookup:

* ``hit`` is 1 when the key ``{tenant, job}`` is present in the TX table.
* ``vni`` is the stored value on a hit, else 0.
* ``header`` is the VXLAN header ``{8'h08, 24'h0, vni, 8'h00}`` (RFC 7348) when
  ``CTRL.geneve`` is 0, or the Geneve header ``{8'h00, 8'h00, 16'h6558, vni,
  8'h00}`` (RFC 8926, version 0, no options) when it is 1. On a miss it is 0.
* ``udp_sport`` is ``{2'b11, flow_hash[13:0]}`` on a hit and on a miss.
* ``error`` is 1 when any of the eight slots read for the lookup (four in each
  way's bucket) held an uncorrectable error.

The response of an RX lookup:

* ``hit`` is 1 when the key ``vni`` is present in the RX table.
* ``tenant`` and ``job`` are the stored value on a hit, else 0.
* ``drop`` is 1 on a miss, and on a hit whose stored tenant or job differs
  from the request's ``tenant`` or ``job``.
* ``error`` is as on TX.

A slot with an uncorrectable error never hits. A slot with a single-bit error
is corrected and hits as usual. The stash holds no check bits.

Throughput
~~~~~~~~~~

Each port accepts one request per cycle while its banks keep up. With
uniformly hashed keys and both ports of a direction saturated, the direction
sustains at least 1.8 lookups per cycle. A key offered on both ports of a
direction every cycle sends every lookup to the same two banks, and the
direction then sustains one lookup per cycle (0.5 on each port).

Tables
------

Each direction has a table of 8,192 entries: two ways, each of 1,024 buckets
of four slots. An entry is a 64-bit codeword, 57 data bits and 7 check bits.

.. list-table:: Entry data bits
   :header-rows: 1

   * - table
     - bit 56
     - key
     - value
   * - TX
     - valid
     - bits 55:24, ``{tenant[11:0], job[19:0]}``
     - bits 23:0, ``vni``
   * - RX
     - valid
     - bits 55:32, ``vni``
     - bits 31:0, ``{tenant[11:0], job[19:0]}``

The codeword holds the data in bits 56:0 and the check bits in bits 63:57.
The check bits form a Hsiao (64,57) code. Data bit *i* has the *i*-th column of
this list: the 35 seven-bit values of weight 3 in increasing order, then the 21
of weight 5 in increasing order, then ``7'h7F``. Check bit *j* is the parity of
the data bits whose column has bit *j* set. The syndrome is the stored check
bits XOR the check bits recomputed from the stored data. A zero syndrome is a
good word. An odd-weight syndrome names one flipped bit, which is corrected
(a check bit needs no correction). A nonzero even-weight syndrome is an
uncorrectable error. The all-zero word is a good codeword with the valid bit
clear, so a cleared table reads as empty.

Hashes
~~~~~~

Each way has its own CRC. Way 0 uses the CRC-32C polynomial (``32'h1EDC6F41``)
and way 1 the IEEE 802.3 polynomial (``32'h04C11DB7``). The CRC register starts
at the way's 32-bit seed, and the key bits are shifted in from the most
significant bit down (32 bits on TX, 24 on RX), with no reflection and no final
XOR. For each key bit *b*: ``feedback = crc[31] ^ b``, then ``crc = {crc[30:0],
1'b0} ^ (feedback ? poly : 0)``. Bits 9:8 of the result give the bank within the
way and bits 7:0 the bucket. Way 0 uses banks 0 to 3 (partitions 0 to 3) and
way 1 banks 4 to 7 (partitions 4 to 7), so a key's bank numbers are
``crc0[9:8]`` and ``4 + crc1[9:8]``.

A CRC is affine in its seed, so a new seed moves every bucket index by a
constant. Two keys that share both buckets under one seed share them under
every seed. This is a known limit of the required hash.

Stash
~~~~~

Each table has a stash of eight entries (valid, key, value) beside the banks.
Every lookup probes its table's stash in the cycle in which it is issued. When
a key is found in more than one place at one instant (only while an entry is
being moved), all places hold the same value. A lookup takes the stash result
first, then way 0, then way 1. Within a bucket a key is in one slot at most.

Lookup results and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command takes effect for every lookup that is accepted at a port after the
APB transfer that carried the command has completed. A lookup that is
accepted before that and answered after the command started can still be
waiting at its port or in its queues while the command runs, so it is treated
as in flight. ``CTRL.geneve`` is applied when the result leaves the reorder
buffer. For a lookup of key *K* that is in flight with a command, the rules
are:

.. list-table:: Lookups against a command in flight
   :header-rows: 1

   * - command
     - lookup of *K* returns
   * - insert of *K*, new
     - a miss or the new value, either
   * - insert of *K*, present (a replace)
     - the old or the new value, either
   * - delete of *K*
     - the old value or a miss, either
   * - insert of another key that moves *K* (a kick)
     - always a hit with *K*'s value
   * - background placement of *K* out of the stash
     - always a hit with *K*'s value, unless an armed injection makes its
       write uncorrectable, and then *K* is lost
   * - table clear or seed write
     - either the old entry or a miss
   * - anything else
     - as if no command were in flight

A lookup never returns a value that *K* did not hold before or after the
command. Lookups of different keys never affect each other's results. Two
lookups on the two ports of one direction that go to the same bank are both
served: the bank arbiter alternates between the ports, and each port keeps its
own order. The order of results between two ports is free.

APB registers
-------------

The APB slave follows APB3. Addresses are byte addresses of 32-bit registers,
and bits 1:0 of ``paddr`` are ignored. Local registers complete in the access
phase's first cycle. Core registers are reached through a four-phase request
and acknowledge handshake into the ``clk`` domain, and the transfer waits with
``pready`` low until the core has carried out the access. Every core access
ends in a bounded time, whatever the lookup ports' consumers do: at most 200
``apb_pclk`` cycles for an insert with the full kick chain, and fewer for
everything else.

An access to a core register that starts while ``STATUS.core_ready`` reads 0
completes in its access phase's first cycle with ``pslverr`` and has no
effect. An
address that is not in the map completes at once with ``pslverr``. A write to
a read-only register completes with ``pslverr`` and has no effect.

After an APB reset alone, the first access to a core register waits until a
command that was already in the core has ended (``STATUS.busy`` is 0).

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - content
   * - ``0x000``
     - ``ID``
     - RO
     - APB
     - ``0x564E4D01``
     - identifier
   * - ``0x004``
     - ``STATUS``
     - RO
     - APB
     - 0
     - bit 0 ``core_ready`` (out of reset and cleared), bit 1 ``busy``
       (a command is in the core), both synchronized into ``apb_pclk``
   * - ``0x010``
     - ``KEY``
     - RW
     - APB
     - 0
     - key of the next table command: TX ``{tenant, job}``, RX ``{8'h0, vni}``
   * - ``0x014``
     - ``VALUE``
     - RW
     - APB
     - 0
     - value of the next insert: TX ``{8'h0, vni}``, RX ``{tenant, job}``
   * - ``0x018``
     - ``CMD``
     - WO
     - core
     - none
     - writing starts a table command: bits 2:0 op (1 insert, 2 delete,
       3 search, 4 clear), bit 8 table (0 TX, 1 RX). Other bits are
       ignored. Other op values complete with ``pslverr`` and no effect.
       Reads complete with ``pslverr``.
   * - ``0x01C``
     - ``CMD_RESULT``
     - RO
     - core
     - 0
     - outcome of the last table command, see below
   * - ``0x020``
     - ``SEARCH_VALUE``
     - RO
     - core
     - 0
     - value found by the last search, 0 when not found
   * - ``0x024``
     - ``CTRL``
     - RW
     - core
     - 0
     - bit 0 ``geneve``: TX headers are Geneve instead of VXLAN
   * - ``0x030``
     - ``SEED_TX0``
     - RW
     - core
     - ``0xFFFFFFFF``
     - seed of TX way 0; a write clears the TX table and its stash
   * - ``0x034``
     - ``SEED_TX1``
     - RW
     - core
     - ``0xFFFFFFFF``
     - seed of TX way 1; a write clears the TX table and its stash
   * - ``0x038``
     - ``SEED_RX0``
     - RW
     - core
     - ``0xFFFFFFFF``
     - seed of RX way 0; a write clears the RX table and its stash
   * - ``0x03C``
     - ``SEED_RX1``
     - RW
     - core
     - ``0xFFFFFFFF``
     - seed of RX way 1; a write clears the RX table and its stash
   * - ``0x040``
     - ``INJECT``
     - RW
     - core
     - 0
     - bit 0 ``enable0``, bits 6:1 ``position0``, bit 8 ``enable1``, bits
       14:9 ``position1``, bit 16 table (0 TX, 1 RX), bit 31 ``armed``.
       While armed, the next write of one slot of that table, whether a
       command or a background retry makes it, has codeword
       bit ``position0`` flipped if ``enable0`` and bit ``position1`` flipped
       if ``enable1`` (one position named twice flips nothing). ``armed``
       then reads 0. A table clear is not a write of
       one slot.
   * - ``0x044``
     - ``STASH_COUNT``
     - RO
     - core
     - 0
     - bits 3:0 TX stash residents, bits 11:8 RX stash residents
   * - ``0x048``
     - ``ERROR_LOG``
     - RW
     - core
     - 0
     - the first lookup bank result with an uncorrectable error to reach
       the top since the last clear. Of results that arrive in one cycle,
       TX comes before RX, way 0 before way 1, then the lower bank. Without
       bank contention both results of a lookup arrive together, so way 0's
       is logged. Bit 31 valid, bit 16 table, bits 14:12 bank, bits 9:2
       bucket, bits 1:0 slot. Any write clears it.
   * - ``0x050``
     - ``TX_LOOKUPS``
     - RO
     - core
     - 0
     - TX lookups answered
   * - ``0x054``
     - ``TX_HITS``
     - RO
     - core
     - 0
     - TX lookups answered with a hit
   * - ``0x058``
     - ``TX_CORRECTED``
     - RO
     - core
     - 0
     - TX bucket reads with a corrected single-bit error, lookups and
       commands together
   * - ``0x05C``
     - ``TX_UNCORRECTABLE``
     - RO
     - core
     - 0
     - TX lookups answered with ``error``
   * - ``0x060`` to ``0x06C``
     - ``RX_LOOKUPS``, ``RX_HITS``, ``RX_CORRECTED``, ``RX_UNCORRECTABLE``
     - RO
     - core
     - 0
     - the same for RX
   * - ``0x070``
     - ``COUNTER_CLEAR``
     - WO
     - core
     - none
     - any write clears the eight counters, and a read completes with
       ``pslverr``

Bits that the map does not name read 0 and ignore writes, except in ``KEY``
and ``VALUE``, which hold all 32 bits.

The counters are 32 bits wide and stop at ``0xFFFFFFFF``. A lookup is counted
when its response leaves the port. A corrected bucket read is counted when its
bank result arrives at the top, and once for each read-modify-write answer of
a command that has ``corrected`` set.

``CMD_RESULT`` has these fields: bits 3:0 status, bit 4 ``in_stash`` (the key
of the last insert or search is in the stash), bits 9:8 ``way``, bits 11:10
``slot``, bits 19:12 ``bucket``, bits 23:20 ``kicks`` (entries moved by the
command, 0 for every command but an insert, held at 15 for a chain of 16),
bits 31:24 ``sequence`` (counts completed table commands, seed writes and
``CTRL`` writes, modulo 256). Status values: 1 inserted, 2 replaced, 3
deleted, 4 not found, 5 full, 6 found, 7 cleared. After an insert or a
search, the ``way``, ``slot`` and ``bucket`` fields are 0 when the key is not
readable in a bucket, for example when the injection made its write
uncorrectable. A delete reports the slot that it cleared, and 0 when it found
the key in the stash or not at all.

Table commands
~~~~~~~~~~~~~~

Commands are carried out one at a time by the update engine.

**Insert** of key *K* with value *V*. If *K* is present, in a bucket or in
the stash, its value is replaced in place (status replaced). Otherwise *K* is
written into the lowest free slot of its way 0 bucket, else of its way 1
bucket (status inserted). A slot is free when its valid bit is 0 or it holds an uncorrectable
error. When both buckets are full and a stash entry is free, a kick chain
runs, starting from the way 0 bucket. When both buckets are full and no stash entry is free, the insert fails
without changing the table (status full).

A kick step moves a victim out of a full bucket. The victim is the slot given
by a rotating two-bit counter of the engine (a slot with an uncorrectable
error is free, so it is never a victim). The engine copies the victim into a
free stash entry, takes a snapshot of the lookups of that table that are
issued and still miss a bank result (it includes every lookup whose stash
probe did not see the copy), waits until each of them has both bank results, and then overwrites the victim's slot with the entry being placed,
on condition that the slot still holds the victim. The victim then tries its
other bucket: a free slot there takes it, and its stash entry is released when
that write has completed. Otherwise the next kick starts from that bucket. The
condition of an overwrite cannot fail while the engine is the only writer of
the table. The
chain stops after 16 kicks, or when no stash entry is free for the next victim,
and the last victim then stays in the stash as a resident. The insert still
succeeds (status inserted, with ``in_stash`` set if the new key itself ended in
the stash).

**Delete** of key *K* clears *K* from its slot and from the stash in one
command (status deleted), or finds nothing (status not found). After each
delete the engine retries every stash resident of that table once: a resident
whose way 0 or way 1 bucket has a free slot is written there and then released
from the stash. Retries never kick. The pass starts when the delete has ended
in the core, which can be before its APB transfer completes. Its outcome shows
in ``STASH_COUNT`` within 1,000 ``clk`` cycles when no other command overtakes
it.

**Search** of key *K* reports where *K* is and puts its value in
``SEARCH_VALUE`` (status found or not found).

**Clear** writes zero into every word of the table's 32 macros and empties its
stash (status cleared). A seed write does the same for its table.

The engine serves a waiting APB command before it starts another background
retry, and a retry is one bounded attempt, so no retry can hold up a command.
``STATUS.busy`` is 1 only from the capture of an APB request in the core until
that command has ended, and background retries do not set it.

Partition ports
---------------

``vnm_partition`` holds bank *n* of the TX table and bank *n* of the RX table
(instance ``u_part``\ *n*). Every input except ``clk``, ``rst_n`` and the test
ports is captured in a register at the pin, and every output comes from a
register. ``rst_n`` is the top's synchronized core reset; the partition
registers it once more before use. Below, *t* is ``tx`` or ``rx``, KW is the
key width (32 for TX, 24 for RX) and VW the value width (24 for TX, 32 for RX).
The ``tx_`` ports are on the north edge and the ``rx_`` ports on the south
edge.

.. list-table:: Partition ports, for each table *t*
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - *t*\ ``_lkP_valid``
     - in
     - 1
     - lookup from source port P (P = 0, 1)
   * - *t*\ ``_lkP_bucket``
     - in
     - 8
     - bucket index within the bank
   * - *t*\ ``_lkP_key``
     - in
     - KW
     - key
   * - *t*\ ``_lkP_tag``
     - in
     - 4
     - reorder buffer index, returned with the result
   * - *t*\ ``_lkP_credit``
     - out
     - 1
     - one pulse for each lookup that leaves queue P or bypasses it
   * - *t*\ ``_rsp_valid``
     - out
     - 1
     - a bank result
   * - *t*\ ``_rsp_port``, *t*\ ``_rsp_tag``
     - out
     - 1, 4
     - source port and tag of the lookup
   * - *t*\ ``_rsp_hit``, *t*\ ``_rsp_value``
     - out
     - 1, VW
     - key found in the bucket, and its value (0 on a miss)
   * - *t*\ ``_rsp_corrected``
     - out
     - 1
     - some slot of the bucket had a corrected single-bit error
   * - *t*\ ``_rsp_error``, *t*\ ``_rsp_err_slot``
     - out
     - 1, 2
     - some slot had an uncorrectable error, and the lowest such slot
   * - *t*\ ``_rsp_bucket``
     - out
     - 8
     - bucket of the lookup
   * - *t*\ ``_upd_req_valid``
     - in
     - 1
     - read-modify-write request (one in flight at a time)
   * - *t*\ ``_upd_req_op``
     - in
     - 2
     - 0 find, 1 write if free, 2 write if match, 3 clear
   * - *t*\ ``_upd_req_bucket``, *t*\ ``_upd_req_slot``
     - in
     - 8, 2
     - bucket, and the slot to write or to return
   * - *t*\ ``_upd_req_key``
     - in
     - KW
     - key to find, or key that the slot must hold for op 2
   * - *t*\ ``_upd_req_data``
     - in
     - 57
     - entry data to write (valid, key, value)
   * - *t*\ ``_upd_req_inject``
     - in
     - 14
     - bit 0 enable0, bits 6:1 position0, bit 7 enable1, bits 13:8
       position1: codeword bits to flip in the write
   * - *t*\ ``_upd_rsp_valid``
     - out
     - 1
     - the request has ended
   * - *t*\ ``_upd_rsp_found``, *t*\ ``_upd_rsp_found_slot``
     - out
     - 1, 2
     - the key is in a good valid slot of the bucket, and which
   * - *t*\ ``_upd_rsp_free``, *t*\ ``_upd_rsp_free_slot``
     - out
     - 1, 2
     - the bucket has a free slot, and the lowest
   * - *t*\ ``_upd_rsp_done``
     - out
     - 1
     - the write took place (ops 1, 2, 3)
   * - *t*\ ``_upd_rsp_data``, *t*\ ``_upd_rsp_data_error``
     - out
     - 57, 1
     - corrected data of the requested slot as read, and whether that slot
       was uncorrectable
   * - *t*\ ``_upd_rsp_corrected``
     - out
     - 1
     - some slot of the bucket had a corrected single-bit error
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronized core reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan

Partition behaviour
~~~~~~~~~~~~~~~~~~~

Each bank has one queue per source port, ``BANK_QUEUE_DEPTH`` entries deep
(default 12). The sender starts with ``BANK_QUEUE_DEPTH`` credits for each
queue, spends one for each lookup, and gets one back for each credit pulse. A
lookup sent without a credit is a protocol error and its result is undefined.
A lookup that finds its queue empty bypasses it. The credit loop is six
cycles at the top (issue, request repeater, partition input, grant and credit
pulse, credit repeater, counter update), so a depth of 8 or more lets one
port keep one bank busy. A lookup can wait behind a clear of its bank for up
to 257 cycles.

The bank arbiter grants one macro access per cycle: a clear word first, then
the write of a read-modify-write, then its read, then the lookup queues in
round robin. Without contention, a lookup whose inputs are captured at edge
*k* is read from the macros at edge *k* + 1, its credit pulse is on the
``credit`` output after edge *k* + 1, and its result is on the ``rsp`` outputs
after edge *k* + 4. Results of one queue leave in order; results of the
two queues of a bank leave in grant order.

A read-modify-write reads the four slots of the bucket, corrects them, tests
its condition on the slot ``upd_req_slot`` (op 1: free; op 2: valid, good and
holding ``upd_req_key``), writes that slot re-encoded if the test holds, and
then answers. Lookups granted between its read and its write see the old
contents. A clear writes zero into word 0 to 255 of all four macros of the
bank, one word per cycle, and answers after the last write. The partition
answers every request within 300 cycles (a clear) or 12 cycles (other ops).

The answer to a read-modify-write describes the bucket as it was read,
before the write: ``found``, ``free``, ``data``, ``data_error`` and
``corrected`` alike. ``done`` is 0 for a find. A clear reads no slot and
answers with ``done`` 1 and every other field 0. Every answer
and every result is a one-cycle pulse of its ``valid``. A slot is good when it
holds no uncorrectable error, so a slot with a corrected single-bit error is
good, and a flipped check bit counts as a corrected error.

A result leaves exactly three edges after its macro read. The credit pulse of
a lookup follows its read at once, so a lookup that is read at edge *g* has its
credit pulse after edge *g* and its result after edge *g* + 3. The partition's
``rst_n`` must stay low for at least 8 cycles, as the core reset does, and a
lookup may be captured from the second edge that samples ``rst_n`` high.
A reset that cuts a read-modify-write may or may not have written its slot.

A lookup compares its key with the four slots after correction. A slot hits
when it is valid, good and its key equals the lookup's key. If several slots
hit, the lowest is taken.
