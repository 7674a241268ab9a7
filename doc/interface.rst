==========================
Pinedale-RXE interface
==========================

Pinedale-RXE (``rxe_cluster``) inspects reassembled TCP payload for the
firewall's regex rules. Chunks of a flow's byte stream arrive on the west
edge with their flow number and sequence number. The cluster walks every
flow's bytes, in sequence order, through a byte-class DFA whose state it
keeps per flow, and sends one match record (flow, rule, offset) east for
every byte that takes the flow into an accepting state. Chunks that arrive
behind a gap are held, and may be scanned ahead from four likely states,
so that the ingress never waits for a gap to close. Software loads the
tables and opens and closes flows over an AHB-Lite slave on the fabric
clock.

This page gives everything that can be seen at the cluster's ports and
registers, and the interface of the scan partition ``rxe_scan``, which is
hardened on its own and placed four times. The port timing budgets are in
the integration notes.

The reference behaviour for verification is simple to state. For every
flow, the records that leave the cluster are the records that one
in-order scan of that flow's byte stream gives, each byte scanned once,
whatever the order of arrival, the chunk sizes, held chunks or
speculation. The rest of this page defines that scan and the few cases
(closed flows, lost records, resets) where it is cut short.

Ports
=====

``core_clk`` runs at 1.125 GHz (888.889 ps) and ``fabric_clk`` at
500 MHz, asynchronous to it. Both resets are active low and are
synchronized inside the cluster, each in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - core
     - The cluster takes the beat, driven from a flop
   * - ``in_data``
     - in
     - 64
     - core
     - Payload, byte k of the beat in bits 8k+7..8k
   * - ``in_first``
     - in
     - 1
     - core
     - First beat of a chunk
   * - ``in_last``
     - in
     - 1
     - core
     - Last beat of a chunk
   * - ``in_bytes``
     - in
     - 3
     - core
     - Valid bytes in the last beat, 0 means 8
   * - ``in_flow``
     - in
     - 11
     - core
     - Flow number, read on the first beat
   * - ``in_seq``
     - in
     - 24
     - core
     - Low 24 bits of the TCP sequence number of the chunk's first
       byte, read on the first beat
   * - ``match_valid``
     - out
     - 1
     - core
     - A record is offered, driven from a flop
   * - ``match_ready``
     - in
     - 1
     - core
     - The receiver takes the record
   * - ``match_data``
     - out
     - 48
     - core
     - Record, driven from flops
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select
   * - ``ahb_haddr``
     - in
     - 18
     - fabric
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Transfer size, only 2 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Transfer done, driven from a flop
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR, driven from a flop
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data, driven from flops
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - both
     - Chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - Chain outputs

AHB-Lite's ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not ported. Every
transfer of a burst is handled as a single transfer.

Ingress
=======

Handshake
---------

A beat is transferred at a rising edge of ``core_clk`` where ``in_valid``
and ``in_ready`` are both high. Once the source raises ``in_valid`` it
must hold it, and every other ``in_*`` input, until the beat is taken.
``in_ready`` comes straight from a flop, so it never depends on
``in_valid`` in the same cycle. Once the first beat of a chunk has been
taken, ``in_ready`` stays high until the chunk's last beat is taken, so
the source never waits inside a chunk except in a core reset. In front of
a first beat it may be low in any cycle, and the cluster raises it again
without any action of the source once the cause has gone.

The dispatcher keeps the beats of every chunk in a queue of 40 beats
until the chunk has been sorted and its context can take them. A first
beat is taken only while this queue has room for a whole chunk of 32
beats behind the beats already in it, and one of its 8 chunk entries is
free. A chunk whose sort waits is therefore taken whole, and the ingress
waits at the next chunk's first beat.

The cluster lowers ``in_ready`` only for the following reasons, and apart
from a core reset only in front of a first beat:

* reset, the flow-table sweep that follows it, and an MBIST run
  (see Resets and MBIST);
* no context is free for the chunk or for the chunks ahead of it that
  are still to be sorted;
* the chunk ahead waits in the queue for its context's credit, for its
  flow's chunks in flight to end, or for its flow's walk to end (see
  Sorting);
* the queue has not yet drained far enough, because lookups waited for
  the flow-table port (only with chunks shorter than 24 bytes or while
  software accesses the flow table), chunks dropped for want of a held
  slot waited for the closing of their flows, one at a time, a table or
  BIST operation took the downstream bus, or the last beats of a chunk longer than 224 bytes
  waited for the RELEASE of their context's previous chunk (see Credits
  and buffer rows);
* ``match_ready`` held low for long enough that the partitions stop
  scanning and no context becomes free.

Held chunks never lower ``in_ready``.

Chunks
------

A chunk is 1 to 256 bytes of one flow, sent as 1 to 32 beats, and the
beats of one chunk are never interleaved with another chunk's. The first
beat has ``in_first`` high and the last has ``in_last`` high. A one-beat
chunk has both. ``in_flow`` and ``in_seq`` are read on the first beat
only. Every beat but the last carries 8 bytes. The last carries
``in_bytes`` bytes (0 meaning 8) in its low byte positions, and the other
byte positions are ignored. A chunk's length L is therefore 8 times its
beat count minus 8, plus the bytes of its last beat.

The source must keep to these rules. The cluster does not check them, and
a chunk that breaks one gives undefined records for its flow.

Sequence numbers
----------------

Sequence numbers are 24 bits and wrap. Where this page writes a
difference ``b - a`` of two sequence numbers, it means the 24-bit
difference read as a signed number (-2^23 to 2^23 - 1). A chunk's bytes
have sequence numbers Q to Q + L - 1, where Q is ``in_seq``. The source
must keep every chunk of a flow within 2^23 - 256 of the flow's expected
sequence, which TCP windows do by far.

Scanning
========

Every pipe of every partition holds the same three tables, loaded over
AHB: a class map, a header bank and a transition bank. A DFA has at most
256 states.

Class map
  256 entries of 4 bits, indexed by the byte value. The byte's class c is
  ``map[b]``.

Header word
  One 64-bit word per state.

  ========  ========================  =======================================
  Bits      Field                     Meaning
  ========  ========================  =======================================
  7:0       default                   next state for a class not in the bitmap
  15:8      row base                  first transition row of the state
  31:16     bitmap                    bit c set when class c has a labeled
                                      transition
  32        accept                    the state is accepting
  45:33     rule                      rule reported on entering the state
  46        default target accepts    the default state is accepting
  63:47     zero                      written as zero, ignored by the scan
  ========  ========================  =======================================

Transition row
  128 bits holding eight 16-bit entries, entry k in bits 16k+15..16k.

  ========  ==================  ==========================================
  Bits      Field               Meaning
  ========  ==================  ==========================================
  3:0       label               class of the entry
  11:4      next                next state
  12        valid               the entry is in use
  13        target accepts      the next state is accepting
  15:14     zero                written as zero, ignored by the scan
  ========  ==================  ==========================================

One step from state s on byte b goes as follows. Let c = ``map[b]`` and
h = header word of s.

1. If bit c of h's bitmap is clear, the next state is h's default, and
   the match flag is h's default target accepts.
2. Otherwise let n be the number of bitmap bits below bit c. The entry
   is entry n mod 8 of transition row (row base + n / 8), where the add
   is 8 bits wide.
3. If that entry is valid and its label equals c, the next state is its
   next field and the match flag its target accepts bit. Otherwise the
   table is in error, and the step takes the default and default target
   accepts as in step 1.

A chunk is scanned from byte ``skip`` to its last byte (see Sorting for
how skip is set). The state before byte ``skip`` is the chunk's start
state. When the step on byte i sets the match flag, a match is reported
with index i and the rule of the next state's header word. The start
state itself is never reported, even when it is accepting. A match's
offset is the chunk's sequence plus i, modulo 2^24, so it is the
sequence number of the byte that completed the match. The end state of a
chunk is the state after its last byte.

The table compiler keeps row base + 1 and group start + 3 within 255, so
neither add wraps, and never uses rule 8191, which marks lost records.

Example
-------

The DFA below reports rule 5 for every "ab". Bytes ``a`` (0x61) and ``b``
(0x62) are classes 1 and 2, and every other byte is class 0. State 0 is
the start, state 1 has seen ``a`` and state 2 has seen ``ab``. States 0
and 2 have the same transitions, so they share transition row 0.

=====  ==========================  =========================================
State  Header word                 Fields
=====  ==========================  =========================================
0      0x0000_0000_0002_0000       default 0, row base 0, bitmap 0x0002
1      0x0000_0000_0006_0100       default 0, row base 1, bitmap 0x0006
2      0x0000_000B_0002_0000       default 0, row base 0, bitmap 0x0002,
                                   accept, rule 5
=====  ==========================  =========================================

Transition row 0 holds entry 0 = 0x1011 (label 1, next 1, valid), and row
1 holds entry 0 = 0x1011 and entry 1 = 0x3022 (label 2, next 2, valid,
target accepts). All other entries are zero.

Flow 7 is opened with state 0 and expected sequence 1000. A chunk "xaab"
at sequence 1000 is scanned as follows.

=====  ====  =====  ===========================================  =====  =====
Index  Byte  Class  Step                                         Next   Flag
=====  ====  =====  ===========================================  =====  =====
0      x     0      state 0, bit 0 clear, default                0      0
1      a     1      state 0, n = 0, row 0 entry 0                1      0
2      a     1      state 1, n = 0, row 1 entry 0                1      0
3      b     2      state 1, n = 1, row 1 entry 1                2      1
=====  ====  =====  ===========================================  =====  =====

The chunk gives one record, flow 7, rule 5, offset 1003
(``match_data`` = 0x00E0_0500_03EB), and leaves the flow in state 2 with
expected sequence 1004. A retransmission "abab" at sequence 1002 then
overlaps two bytes already scanned. It is scanned from skip 2, so bytes
``ab`` at 1004 and 1005 take the flow from state 2 to 1 and back to 2,
and the only record is offset 1005. Starting in the accepting state 2
reports nothing.

Flows
=====

Flow table
----------

The flow table has one 39-bit row for each of the 2048 flows.

======  =========  =====================================================
Bits    Field      Meaning
======  =========  =====================================================
7:0     state      state at the expected sequence
14:8    group      rule group, 127 marks a closed flow
38:15   seq        expected sequence, the sequence of the next byte
======  =========  =====================================================

Software opens a flow by writing its row with a group other than 127,
normally with the group's start state and the sequence of the flow's
first payload byte. While the flow is open the cluster writes the row
back whenever the flow's scan has moved on. A closed flow's chunks are
dropped and counted (CLOSED).

Group table
-----------

The group table has 128 entries of 8 bits, and entry g holds group g's
start state S. It is used only by speculation, whose four candidate start
states for a chunk of group g are S, S + 1, S + 2 and S + 3. The table
compiler places the group's most likely states there.

Closing a flow
--------------

A flow is closed by software (FLUSH), by the age limit of a held chunk,
or by a chunk that finds no free held slot (FULL). Closing a flow does
the following:

* its row's group becomes 127, and its state and seq are kept;
* its held chunks are released;
* its chunks in flight are cancelled, so their remaining matches are
  discarded and they write nothing back;
* once every cancelled chunk has ended, one lost record
  {flow, rule 8191, offset = the row's seq} is sent.

Every byte before the lost record's offset has been scanned and its
records sent. Records at or after that offset may have been sent for
bytes scanned before the close took effect. The lost record is the last
record of the flow until the flow is opened again. A flow that is already
closed or closing is not closed a second time, so it gets exactly one
lost record however many causes meet.

FLUSH reads busy until the lost record has entered the east edge (the
output register or the skid buffer behind it), where it is ahead of every
later record. With ``match_ready`` low the record can still be waiting
there when busy clears, with another flow's record ahead of it on
``match_data``.

FLUSH also reads busy until every chunk taken at the ingress before the
FLUSH write has been sorted. Such a chunk of the flushed flow that still
waits when the write arrives and then finds the flow closed is cancelled
with the flow's other chunks, so it gives no record and is not counted in
CLOSED. A chunk taken while the write crosses
into the core may fall on either side. For example, a chunk of f that waits
in the beat queue behind a continuation chunk when FLUSH of f is written
keeps FLUSH busy until it is dropped, and it is never sorted against the
row that software writes to reopen f.

Software must not reopen a flow until a FLUSH of it reads not busy. For a
flow closed by age or FULL, software writes FLUSH for it first; the flush
sends no second record and stays busy until the first has gone. A flow
reopened earlier gets undefined order between its old and new records.

FLUSH busy also covers every closing by age or FULL and every lost record
still in the egress, whatever the flow. These alone do not refuse a FLUSH
write. A FLUSH write ends with ERROR only while FLUSH is busy from the
previous FLUSH write, that is, from an accepted FLUSH write until FLUSH is
next not busy.

FLUSH with bit 31 set closes the open flows one at a time in flow order,
each with its lost record, and stays busy until all are sent. A chunk of
a flow that it has not reached yet is sorted as usual.

Sorting
=======

The first beat of every chunk is sorted against its flow's expected
sequence E. While a chunk of the flow is in flight as a direct or
continuation chunk, E is the end (Q + L) of the latest such chunk, not
counting a chunk found wholly before E at its last beat. Otherwise E is
the flow-table row's seq.

The sort is made at the first beat, before the chunk's length is known,
and the beats then stream on to their context without waiting for the
last one. It uses d = (E - Q) mod 2^24, a number from 0 to 2^24 - 1. A
chunk is at most 256 bytes long, so d from 256 up to 2^23 means that it
lies wholly before E, and d of 2^23 or more that it starts after E. The
outcomes, tried in order, are these.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Condition
     - Outcome
     - Counter
   * - Row group is 127
     - Dropped
     - CLOSED
   * - 256 <= d < 2^23 (wholly before E)
     - Dropped
     - STALE
   * - A walk of the flow or a rescan of one of its held chunks in
       progress
     - Waits in the beat queue until the walk has ended, and is then
       sorted again
     -
   * - d < 256, a chunk of the flow in flight in context c, it is the
       last chunk started in c, and c's partition is enabled
     - Sent to context c as its next chunk, continuing from c's end
       state, with skip = d. The chunk waits in the beat queue until c
       has no next chunk and its credit is free, and further first beats
       are taken only while the queue has room for 32 beats behind them.
     -
   * - d < 256, a chunk of the flow in flight, but another chunk started
       in its context after it or its partition is disabled
     - Waits in the beat queue until nothing of the flow is in flight,
       and is then sorted again
     -
   * - d < 256, nothing of the flow in flight
     - Sent to any free context of an enabled partition, from the row's
       state, with skip = d. The ingress waits if no context is free.
     -
   * - d >= 2^23, a chunk of the flow in flight, and the flow's held
       chunks cover every byte from E to Q - 1
     - Waits in the beat queue until nothing of the flow is in flight,
       and is then sorted again
     -
   * - d >= 2^23 (a gap)
     - Held (see Held chunks). With no free held slot, dropped and the
       flow closed.
     - FULL when dropped

Only a chunk behind a missing byte is held, so an in-order chunk never
takes a held slot. For example, take a 256-byte chunk of flow f held at
E + 256 while the 256 bytes at E are in flight. A chunk at E + 512 waits,
because the held chunk covers every byte before it. The done event of the
chunk in flight starts a walk, which takes the held chunk in and writes
the row at E + 512. The waiting chunk is then sent direct, and the chunks
after it continue it, so the burst holds no further slot.

A chunk sent with d > 0 may still turn out to lie wholly before E, which
shows at its last beat as Q + L <= E. Its skip is then past its last byte,
so no byte is scanned, it gives no records and it writes nothing back to
the row. It counts in STALE when its last beat is taken.

Every chunk taken at the port counts in CHUNKS, including those dropped.
Which context takes a new flow's chunk is free, and cannot be seen at the
ports except in timing.

The bytes before skip are never scanned, so a retransmitted or
overlapping chunk reports only its new bytes. The scan of the new bytes
starts from the state at E, so their records equal those of the in-order
scan.

For example, take flow 7 of the scanning example with its row at state 2
and seq 1004, and nothing in flight. A retransmission "xa" at 1000 has
d = 4. It is sent to a context with skip 4, and its last beat shows
1000 + 2 <= 1004, so it scans nothing, leaves the row as it is and counts
in STALE. A chunk at 700 has d = 304 and is dropped at its first beat. A
chunk at 1010 has d = 2^24 - 6 and is held.

Continuation
------------

Two chunks of one flow in a row go to the same context, the second as
its continuation from the first's end state. The second is taken whole
and waits in the beat queue until the first has been read out of the
context's buffer, and further first beats are taken only while the queue
has room for 32 beats behind them. This
keeps an in-order burst of one flow out of the held buffer. One flow is
therefore scanned at most one byte every 8 core cycles, and a burst of one
flow holds up the ingress for all flows at that rate.

A chunk continues its flow in context c only while the flow's chunk is
the last chunk started in c. Speculative passes and rescans also take free
contexts, and once one of them has been started in c behind the flow's
chunk, c's end state is no longer the flow's. The new chunk then waits in
the beat queue until its flow has nothing in flight and is sorted again,
normally going direct from the row that the flow's last chunk wrote. The
same second sort applies when the flow's chunk ends while the new chunk
waits. The done event may then have started a walk, and the new chunk
waits again until the walk has ended. A chunk that follows held chunks of
its flow with no byte missing waits in the same way, in place of taking a
held slot (see Sorting).

Flow-table port
---------------

The flow table has one port, shared by the sweep, software, the lookups
of first beats and the row writes of the cluster (done write-backs, walk
ends and closures). Nothing else uses the port while the sweep runs, and
software's accesses go ahead of lookups. A lookup goes ahead of queued row
writes unless two writes are waiting, and the writes otherwise take the
cycles without a lookup. A write to a row whose earlier write is still
queued replaces it. A chunk needs one lookup and one write-back and holds
the ingress for one cycle a beat, so with chunks of 24 bytes or more, and
no software access or flush, a lookup never waits for a write.

Every row write, software's included, is forwarded to the first beats in
the three sort stages in the cycle it is made, and a lookup takes the
newest queued write of its row over the table's data. A first beat is
therefore sorted as if every write made before its sort had reached the
table. In particular a chunk's done event and a later first beat of the
same flow can meet in the sort stages. The beat sees the row that the
done event writes, and if the beat is held, the walk that the done event
starts includes it. No held chunk is left behind a gap that has already
closed, and a closure is never missed by a chunk sorted after it.

Held chunks
===========

Slots
-----

The held-chunk buffer has 16 slots, and every held chunk takes one slot
of its own, whatever its flow. A slot keeps the chunk's bytes, its flow,
sequence and length, its group's start state, its age and, with
speculation, the results of four passes. Several slots may hold chunks of
one flow, also overlapping ones.

Speculation
-----------

With ``CTRL.spec_en`` set, a held chunk is scanned four times as soon as
contexts are free, from the candidate starts S to S + 3 of the flow's
group (as the group table stood when the chunk was held), each pass over
the whole chunk (skip 0). Each pass keeps its end state and up to 10
match records for a possible commit. A pass with more than 10 records is
marked overflowed. A chunk at the ingress takes a free context ahead of
any pass that waits for one.

A held chunk of more than 8 bytes is sent to the partitions once for
the passes of every enabled partition, candidate k in partition k (see
Joint transfers). The cluster's full load, every context in a
speculative pass, is reached this way: sixteen held 256-byte chunks go
down in 512 bus cycles, and all 64 contexts are then in passes until
the first pass ends, about 1,500 cycles later.

The walk
--------

The done event of a direct or continuation chunk that was neither
cancelled nor found wholly before E writes the flow's row (state R = the
chunk's end state, seq E = Q + L). If the flow has held chunks and nothing
else of it is in flight, the done event also starts a walk with R and E.
One walk runs at a time, and others queue. A held chunk's length is known,
so each step of the walk looks at the flow's held slots with the signed
difference d = E - seq and l the slot's length:

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Slot
     - Action
     - Counter
   * - d >= l (wholly before E)
     - Released
     - STALE
   * - d = 0, all four passes started, and R equals candidate start k
     - Waits for pass k to end. If the pass kept all its records, sends
       them, sets R to its end state and E to seq + l, and takes the
       next step. If it overflowed, rescans as in the next row.
     - SPEC_HIT (RESCAN if the pass overflowed)
   * - any other slot with 0 <= d < l (missed, never speculated,
       overflowed, or partly covered)
     - Rescanned in a context from R with skip = d. The walk goes on when
       the rescan ends, with R its end state and E its end.
     - RESCAN
   * - no slot with 0 <= d < l
     - The walk ends and writes the row (R, E)
     -

A hit commits exactly the records that a scan from R gives, because the
pass started in R and scanned the same bytes. Speculation therefore
changes only timing and counters, never the records. Where several held
chunks cover E, the walk takes them in an order of its own choosing, and
the records are the same as long as overlapping bytes agree.

A slot is freed only when all four of its passes have ended, also when
the walk released it earlier or its flow was closed, so a late pass never
writes into a slot that has been reused.

Age
---

Every held slot has an age counter that advances once every 256 core
cycles. When it reaches ``AGE_LIMIT`` (0 turns aging off), the slot's
flow is closed, and AGED counts once for the flow. A slot therefore ages
out between (AGE_LIMIT - 1) x 256 + 1 and AGE_LIMIT x 256 core cycles
after its chunk was held.

Example of a hit
----------------

Flow 7 of the scanning example has group 1, whose start state is 0, so
its candidates are states 0 to 3 (state 3 is unused, and its zero header
word sends every byte to state 0). A chunk "bx" at sequence 1010 arrives
while the row's seq is 1006, and is held. The pass from state 1 reports
rule 5 at index 0 and ends in state 0. The chunk "xxxa" at 1006 then
ends in state 1 with E = 1010. The walk finds the slot at d = 0 and R = 1,
candidate 1, so it sends the pass's record (offset 1010), takes R = 0 and
E = 1012, finds no more slots, and writes the row (0, 1012).

Match records
=============

A record is transferred at a rising edge of ``core_clk`` where
``match_valid`` and ``match_ready`` are both high. Once ``match_valid``
is high it stays high, with ``match_data`` unchanged, until the record
is taken. ``match_ready`` is registered at the east edge, and a two-entry
skid buffer behind it takes the record already on its way, so
``match_ready`` may drop in any cycle and a record can still leave in
every cycle while it is high.

=======  ========  ===================================================
Bits     Field     Meaning
=======  ========  ===================================================
47:37    flow      flow number
36:24    rule      rule of the match, 8191 for a lost record
23:0     offset    sequence of the byte that completed the match, or
                   for a lost record the flow's expected sequence
=======  ========  ===================================================

The records of one flow leave in the order of their offsets along the
byte stream, and a lost record leaves after all other records of its
flow. The order between flows is free. No record is dropped or repeated
while a flow is open, however long ``match_ready`` stays low.

At the egress a partition's match records wait behind committed and lost
records (see Requests that meet). A partition sends a chunk's done event
behind its match events, and the cluster acts on the done event (the row
write, a walk and its commits, a lost record) only once every match event
ahead of it from the same partition has left the arbiter. A match record
waiting there is therefore never overtaken by a record that its own
chunk's end sets off.

Throughput
==========

The cluster takes 8 bytes per core cycle in order. The testbench's
``test=inorder`` run measures payload bytes accepted per cycle, from the
first cycle in which every context has been busy to the last accepted
beat, with chunks of 64 to 256 bytes in multiples of 8 from 128 flows.
It prints ``FIGURE inorder_bytes_per_cycle``, and the goal is 8.0. The
same run also records the figure for 64-byte chunks alone. Either figure
below 8.00, as printed to two places, fails the run.

Registers
=========

AHB-Lite slave
--------------

The slave takes only 32-bit accesses to word addresses (``ahb_hsize`` = 2,
``ahb_haddr[1:0]`` = 0). It samples an address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and
BUSY transfers get a zero-wait OKAY. Every other transfer gets at least one
wait state, because each access crosses to ``core_clk`` by a four-phase
request and acknowledge handshake and is carried out on the core side.
The count of wait states varies with the crossing and with the resource,
and the testbench must accept any count. Every access ends. The longest
waits are those of a flow-table access behind the sweep (about 2,050 core
cycles) and of a FLOW read behind a burst of done write-backs.

An ERROR response takes two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. ``ahb_hrdata`` is valid only in
the last cycle of an OKAY read. An access that ends with ERROR has no
effect.

Register map
------------

Access types are RO (read only, writes ignored), RW, WC (read only, any
write clears it) and W (write starts an action). Addresses are byte
addresses, and reset values are those after a core reset. Registers are
kept on the core side, so a fabric reset alone leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00000
     - ID
     - RO
     - 0x52584501
     - Cluster identifier
   * - 0x00004
     - CTRL
     - RW
     - 0x000000F0
     - [0] spec_en, [7:4] partition enable (bit 4 + p for partition p),
       [8] table broadcast
   * - 0x00008
     - AGE_LIMIT
     - RW
     - 0x00000100
     - [15:0] age limit in units of 256 core cycles, 0 never ages
   * - 0x0000C
     - FLUSH
     - W, RO
     - 0x00000000
     - Write: [10:0] flow, [31] all flows, starts a flush. Read: [0] busy
   * - 0x00010
     - STATUS
     - RO
     - 0x00000001
     - [0] sweep busy, [1] flush busy, [2] BIST busy, [3] idle (no chunk
       in flight, no held slot, no walk)
   * - 0x00020
     - CHUNKS
     - WC
     - 0
     - Chunks taken at the ingress
   * - 0x00024
     - STALE
     - WC
     - 0
     - Chunks dropped or held chunks released as wholly before E
   * - 0x00028
     - CLOSED
     - WC
     - 0
     - Chunks dropped because their flow is closed
   * - 0x0002C
     - FULL
     - WC
     - 0
     - Chunks dropped for want of a held slot
   * - 0x00030
     - AGED
     - WC
     - 0
     - Flows closed by age
   * - 0x00034
     - SPEC_HIT
     - WC
     - 0
     - Held chunks committed from a speculative pass
   * - 0x00038
     - RESCAN
     - WC
     - 0
     - Held chunks rescanned
   * - 0x0003C
     - MATCHES
     - WC
     - 0
     - Records sent, lost records excluded
   * - 0x00040
     - BIST_CTRL
     - RW
     - 0x00000000
     - [0] start (write 1, reads busy), [1] inject, [12:8] inject macro
   * - 0x00044
     - BIST_STATUS
     - RO
     - 0x00000000
     - [0] busy, [1] done, [2] pass
   * - 0x00048
     - BIST_FAIL
     - RO
     - 0x00000000
     - [22:0] one fail bit per macro
   * - 0x01000 + 4g
     - GROUP[g]
     - RW
     -
     - [7:0] start state of group g, g < 128
   * - 0x10000 + 8f + 4w
     - FLOW[f]
     - RW
     -
     - Word w of flow f's row, f < 2048 (see Table windows)
   * - 0x20000 + 0x4000p + 0x1000t + 16r + 4w
     - TABLE
     - RW
     -
     - Word w of row r of table t in pipe p (see Table windows)

Unused register bits read as zero. Counters are 32 bits and wrap. A
counter event in the same cycle as a clearing write is lost. After a core
reset STATUS reads 0x00000001 until the sweep ends and 0x00000008 after
it. The group table, the flow table and the partitions' tables are
undefined after a core reset, and software loads them before it opens a
flow.

Table windows
-------------

Pipes are numbered p = 2 x partition + pipe in the partition, so pipes 0
and 1 are in ``u_scan0`` and pipes 6 and 7 in ``u_scan3``. Rows wider than
32 bits are written a word at a time. The lower words are staged, and the
write of the last word writes the whole row in one cycle. Software writes
the words of a row in order, lowest first, with no other table write in
between. Reads return the stored row's word and stage nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Window
     - Words
     - Use
   * - FLOW[f]
     - w0, w1
     - w0 is row bits [31:0] and is staged, w1 is bits [38:32] and writes
       the row
   * - TABLE t = 0, header
     - w0, w1
     - Row r is state r. w0 is bits [31:0] and is staged, w1 is bits
       [63:32] and writes the word
   * - TABLE t = 1, transition
     - w0 to w3
     - Row r. w0 to w2 are bits [95:0] and are staged, w3 is bits
       [127:96] and writes the row
   * - TABLE t = 2, class map
     - w0
     - Row r is byte value r, w0 bits [3:0] are the class

With ``CTRL`` table broadcast set, a write to any pipe's window writes
all 8 pipes, and a read still reads the pipe addressed. Software loads
the same tables into every pipe. The windows reach a pipe whether or not
its partition is enabled in ``CTRL``.

ERROR cases
-----------

An access ends with ERROR in these cases, and in no other:

* ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0;
* an address not in the register map, including table t = 3, a header
  word w2 or w3, class map words w1 to w3, a group g >= 128 and a
  flow window above 0x13FFC;
* any access while the core side is in reset, or one cut by a core
  reset;
* a FLUSH write while FLUSH is busy from the previous FLUSH write (see
  Closing a flow);
* a write to FLUSH or BIST_CTRL, or a FLOW or TABLE window access,
  while BIST is busy.

Resets
======

Each reset is synchronized in its own domain. A reset must be held low
for at least 8 cycles of its own clock. While the logic behind a port is
in reset, the port accepts no transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - Ingress
     - ``in_ready`` is low at the latest from the third ``core_clk``
       edge after ``core_rst_n`` falls, and stays low until the sweep
       ends. A beat can still be taken at those three edges. A chunk cut
       by the reset gives no records. The rest of a chunk cut by the
       reset, taken after the sweep, is dropped and counts in no counter.
     - Runs on
   * - Egress
     - ``match_valid`` is low at the latest from the third ``core_clk``
       edge after ``core_rst_n`` falls. Records not yet taken by then are
       lost.
     - Runs on
   * - Flows and chunks
     - Contexts, held slots and walks are cleared. The sweep then writes
       every flow row to state 0, group 127, seq 0, one row a cycle,
       and sends no lost records.
     - Run on
   * - Registers and counters
     - Reset values, tables undefined
     - Kept
   * - AHB
     - Every access ends with ERROR while the core side is in reset, and
       so does one in flight when the reset begins. An access whose
       address phase comes within 4 ``fabric_clk`` cycles after
       ``core_rst_n`` rises may end with ERROR or OKAY, and later ones
       are served. A flow-table access waits for the sweep.
     - With the bus IDLE, the slave drives ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY. An access in flight is dropped on the fabric
       side, and the core side finishes whatever it had started, so a
       cut write may or may not have taken effect. An address phase at
       the first two ``fabric_clk`` edges after ``fabric_rst_n`` rises
       is held in wait states until the synchronized reset ends. The
       first access after the reset waits until the core side has
       finished and is served correctly.

The AHB master must drive IDLE while ``fabric_rst_n`` is low, as AHB-Lite
requires. The slave does not need ``ahb_hready`` to reach its reset
state. From any start, power-up and a scan load included,
``ahb_hreadyout`` is high from the third ``fabric_clk`` edge after
``fabric_rst_n`` falls.
``in_ready`` rises at most 2,100 core cycles after ``core_rst_n`` rises.
A core reset also ends an MBIST run, which then reads neither busy nor
done.

MBIST
=====

Writing 1 to ``BIST_CTRL[0]`` starts a March C- test of all 23 macros:

1. The ingress stops at the next chunk boundary (a chunk being received
   is taken whole) and ``in_ready`` stays low.
2. The contexts finish their chunks, and their records and write-backs
   go out as usual.
3. Every flow with held chunks is closed with its lost record.
4. The run waits until the cluster is idle. No chunk, held slot, walk or
   flush is left, the sweep of a core reset has ended, and every record
   has been taken at the east edge, so ``match_ready`` held low holds the
   run here.
5. March C- (up w0; up r0, w1; up r1, w0; down r0, w1; down r1, w0;
   up r0) runs over rows 0 to 2047 of the flow table and 0 to 255 of the
   other macros.
6. The sweep writes every flow row to state 0, group 127, seq 0, without
   lost records.
7. ``BIST_FAIL`` holds a bit for every macro that failed a read,
   ``BIST_STATUS`` reads done, with pass when no bit is set, and busy
   clears.

While BIST is busy, from the start write to the end of the sweep, the
accesses listed in ERROR cases are refused, and the other registers and
the GROUP window are served as usual.

``BIST_CTRL[1]`` (inject) makes every read of the macro numbered in
``BIST_CTRL[12:8]`` expect bit 0 inverted, so that macro, and only that
one, fails. A number above 22 injects into none. The partitions' tables
and the flow table must be loaded again after a run, and the group table
keeps its values. No record comes from the test patterns. March C- makes
10 operations per row, so the flow table sets the run at about 20,500 core
cycles, plus the drain and the sweep.

=========  ============================================================
Bit        Macro
=========  ============================================================
0          flow table
1          held-chunk buffer
2          gap table
3 + 5p     header bank of pipe 0 of partition p
4 + 5p     transition bank of pipe 0 of partition p
5 + 5p     header bank of pipe 1 of partition p
6 + 5p     transition bank of pipe 1 of partition p
7 + 5p     chunk buffer of partition p
=========  ============================================================

Requests that meet
==================

This section gives the outcome wherever two requests can reach one
flow-table row, held slot, table, register or port at the same time, or
states that their order is free. The last column names the testbench run
(``test=NAME``) whose checks cover the rule, with the phase in
parentheses. Runs named ``rules_*`` are directed cases kept apart from the
sign-off bench, which CI runs with ``make ci-bench-extra``. Those whose
requests meet inside the cluster run again in ``make ci-rules-reach``,
with counters that fail a case whose requests no longer meet. A rule
marked *no check yet* is kept by the design, but no run brings the two
requests together and checks the outcome. A rule for software (*not
allowed*) has nothing to check at the ports.

Flow-table rows
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Requests
     - Outcome
     - Checked by
   * - AHB write of FLOW[f] and the done write-back of a chunk of f
     - Both are written, in either order, and the row holds one of the
       two. In the same cycle the write-back goes first, so software's
       row stands. Software normally closes a flow before rewriting its
       row.
     - ``test=ordering`` (FLOW writes meet the done write-back)
   * - AHB read of FLOW[f] and a write-back of f
     - The read returns the row before or after the write-back. The two
       words are separate reads and may come from different rows.
     - ``test=ordering`` (FLOW reads meet the done write-back, each word
       checked against both rows)
   * - AHB flow-table access and the sweep after a core reset or MBIST
     - The access waits until the sweep ends. The sweep of an MBIST run is
       part of the run, so there the access ends with ERROR until BIST is
       no longer busy (see MBIST).
     - ``test=resets`` (a FLOW read of a row near the end of the sweep
       after both resets), ``test=rules_mbist`` (FLOW[2047] read back to
       back through a run, the first read served finds the row closed)
   * - AHB flow-table access and chunk lookups
     - A read goes ahead of the lookups, and a write joins the queue of
       row writes. The ingress may wait at a first beat.
     - ``test=egress`` (every context holds chunks of two flows), for the
       traffic around the reads
   * - AHB write of FLOW[f] and a chunk of f taken at the ingress before
       the write and not yet sorted
     - The write goes to the table at once. Such a chunk belongs to the
       old connection, so it is dropped and counts in CLOSED. A chunk
       taken while the write crosses into the core may fall on either
       side. Chunks of other flows are not affected.
     - ``test=rules_reopen``
   * - Chunk lookups and queued row writes (write-backs, walk ends,
       closures, software writes)
     - The lookup goes first unless two writes are waiting. A write to a
       row whose earlier write is still queued replaces it.
     - ``test=ordering`` (P3, with the testbench asserting that no first
       beat waits)
   * - A write-back, walk end or closure of a row and a first beat of the
       same flow in the sort stages
     - The write goes first, and the beat is sorted against the row as
       written. If the beat is held, the walk that a done event starts
       takes it in.
     - ``test=ordering`` (P1 and P2), ``test=review`` (chunk pairs of one
       flow at every delay)
   * - GROUP[g] write and a chunk of group g being held
     - A chunk held before the write, or in the same cycle, keeps the old
       candidates. Records are exact either way.
     - ``test=ordering`` (GROUP write while chunks of the group are held)

Closing flows
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Requests
     - Outcome
     - Checked by
   * - FLUSH of f and the done event of f's chunk in flight
     - If the done event is taken first, the row moves on and the chunk's
       records stand. Otherwise the chunk is cancelled. The lost record's
       offset is the row's seq when the close writes it.
     - ``test=ordering`` (M1), ``test=review`` (flush of a flow with a
       chunk in flight, flush of every flow with 64 chunks in flight)
   * - FLUSH of f and f's held chunks
     - The held chunks are released and give no records. Their passes
       still running end, and each slot is freed after its last pass.
     - ``test=review`` (flush of a flow with a held chunk, of one whose
       held chunk is scanned speculatively, of sixteen flows while their
       passes run)
   * - FLUSH, age-out or FULL of f while passes of f's held chunk run,
       with or without a chunk of f in flight in the same context
     - The passes are not cancelled and run to their end. The one lost
       record is sent as the close ends when no chunk of f is in flight,
       and otherwise when f's cancelled chunk ends, whether or not a pass
       was started behind that chunk.
     - ``test=rules_cancel`` (FLUSH and age-out while a joint transfer's
       passes run, and FLUSH while a chunk of f and a joint pass started
       behind it share a context, each in both record slots of that
       context)
   * - FLUSH of f and a chunk of f at the ingress
     - A chunk sorted before the close is cancelled with the flow's other
       chunks. A chunk sorted after the close is dropped, and counts in
       CLOSED only if it was taken after the FLUSH write. FLUSH reads busy
       until every chunk taken before the write has been sorted. For a flow
       closed before the write, such a chunk may count in CLOSED or not,
       so CLOSED grows by 0 or 1 for each chunk of the flow taken before
       the write or while it crosses, and by exactly 1 for each one taken
       after the write has ended on the bus. This holds also when
       software reopens the flow as soon as FLUSH reads not busy, because
       such a chunk, sorted after the reopening FLOW write, is dropped.
     - ``test=ordering`` (P1), ``test=review`` (flush of a flow with a
       held chunk), ``test=random_81`` (a chunk waiting in the beat queue
       at the flush, its flow reopened at once), ``test=rules_close``
       (chunks of flows closed by age and by FULL, before, across and
       after the FLUSH write)
   * - FLUSH, age-out and FULL on one flow
     - One close and one lost record. A FLUSH of a flow already closed by
       age or FULL is taken, also while that close or its lost record is
       still busy. It sends no second record and reads busy until the
       first has gone.
     - ``test=gaps`` (FLUSH after an age-out and after FULL),
       ``test=flush_after_full`` (FLUSH written while the lost record of
       FULL waits behind records at the east edge), ``test=rules_close``
       (FLUSH against an age-out and against FULL in 48 and 108
       alignments, FULL against an age-out of a flow whose chunks take
       every slot in 64 alignments, each pair in the same cycle among
       them)
   * - Age-out or FLUSH of f during a walk of f
     - The order is free. The flow closes after or during the walk's
       current step, and its one lost record carries the walk's start or
       its end. As with every close, all records before that offset have
       been sent.
     - ``test=ordering`` (age-out during walks, FLUSH during walks),
       ``test=rules_walk`` (FLUSH and age-out while the walk holds the
       committed records of its chain), ``test=rules_rescan_close``
       (FLUSH, age-out and MBIST drain as a rescan starts),
       ``test=rules_queued_close`` (FLUSH as the flow's queued walk
       request is taken)
   * - FLUSH write while FLUSH is busy from the previous FLUSH write
     - ERROR, and the write has no effect.
     - ``test=review`` (flush of every flow)
   * - FLUSH write while FLUSH is busy only from closings by age or FULL
     - The write is taken, and its close follows theirs. If FLUSH has not
       been free since the previous FLUSH write, the write ends with ERROR
       instead (row above).
     - ``test=flush_after_full``
   * - FLUSH write during the sweep
     - The flush starts once the sweep has ended, finds its flow closed
       and sends no record.
     - ``test=resets`` (core reset with an MBIST run)
   * - FLOW[f] write while f's close drains
     - *Not allowed.* Software waits for FLUSH to read not busy. During a
       FLUSH of all flows every flow counts as closing.
     - rule for software

Chunks, passes and walks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Requests
     - Outcome
     - Checked by
   * - Two chunks of one flow, the first in flight
     - The second continues the first in the same context, and further
       first beats are taken only while the queue has room for 32 beats
       behind it.
     - ``test=review`` (back-to-back chunks of one flow), ``test=dense``
       (overlaps queued behind their flows' chunks), ``test=rules_park``
       (overlaps of 232 to 255 bytes wholly before E, whose final beat
       waits in the park until the RELEASE of the chunk ahead, and the
       flow's next chunk at E)
   * - A chunk of f sorted to f's context while that context's beats 28
       to 31 wait in the park behind another slot's
     - The chunk waits for the context's CREDIT, which comes back only
       after the parked final beat is written, so its FIRST never meets
       its own parked beats.
     - ``test=rules_park`` (last phase, counted by ``make
       ci-rules-reach``), and an assertion in the top that every run
       checks
   * - A chunk of f whose context has started a pass or rescan after f's
       chunk
     - The chunk waits until nothing of f is in flight and is sorted
       again (see Continuation).
     - ``test=ordering`` (M2)
   * - A chunk of f during a walk or rescan of f
     - The chunk waits in the beat queue until the walk has ended, and is
       sorted against the row that the walk wrote. Further first beats
       are taken only while the queue has room for 32 beats behind it.
     - ``test=ordering`` (P3 with four flows behind a gap),
       ``test=egress`` (bursts of ``match_ready``)
   * - Walk and a speculative pass of the slot
     - The walk waits for the candidate's pass to end.
     - ``test=gaps`` (gaps that close while their passes run)
   * - Slot release and passes still running
     - The slot is freed after all four passes end, also when the walk
       released it earlier or its flow was closed.
     - ``test=gaps`` (gaps that close while their passes run),
       ``test=review`` (flush of sixteen flows while their passes run)
   * - Several held chunks covering E
     - The walk's order is free, and the records are the same.
     - ``test=gaps`` (duplicate and overlapping held chunks),
       ``test=rules_walk`` (a copy of a held chunk and a chunk inside
       another, released by the walk after a commit)
   * - A chunk at the ingress and a pass or rescan, both waiting for a
       free context
     - The chunk takes the context, and its beats go ahead of replayed
       beats on the downstream bus. This shows only in timing.
     - ``test=rules_context`` (a chunk waiting for one of 16 busy contexts
       starts as early with four passes waiting as without)
   * - AGE_LIMIT write with chunks held
     - Every slot is compared with the new limit within 16 core cycles,
       so a slot already older than a lower limit ages out then. Writing
       0 stops aging at once.
     - ``test=gaps`` (AGE_LIMIT lowered from 0 under held chunks, AGE_LIMIT
       0 written under held chunks), ``test=rules_age`` (AGE_LIMIT raised
       from 0 under chunks held for 100 cycles)
   * - ``CTRL.spec_en`` cleared with passes running
     - They finish, no new pass starts, and the records are unchanged.
     - ``test=gaps`` (speculation off for a while)
   * - ``CTRL`` partition enable cleared with chunks in that partition
     - They finish, and no new chunk or pass is started there. With every
       partition disabled, a chunk that needs a context waits.
     - ``test=review`` (partition enables changed under traffic, every
       partition disabled)
   * - A chunk that takes slot s of a partition one or two cycles before
       a joint transfer would take slot s
     - The joint transfer does not take slot s. It takes another slot
       open in every enabled partition, or its passes go one at a time.
     - ``test=joint`` (a direct chunk in each partition, one and two
       cycles ahead)
   * - ``CTRL`` partition enable cleared between the joint search and
       the transfer
     - The transfer leaves that partition out, and its candidate goes
       as a pass on its own.
     - ``test=joint`` (one, two and three partitions masked off)
   * - A gap that closes while a joint transfer's passes run
     - The walk waits for the pass of the partition whose candidate
       matches, as for passes sent on their own.
     - ``test=joint`` (each of the four candidates, chunks of 1 to 8
       bytes and of 256 bytes)
   * - Age-out, FULL or a FLUSH of a flow while its joint passes run
     - The passes finish, and the slot is freed after the last of them
       ends in every partition.
     - ``test=joint_modes``
   * - A core reset during a joint transfer
     - Every partition that took the transfer is reset with the top, and
       the first access after the reset is served as usual.
     - ``test=joint_modes``
   * - MBIST started while joint passes run
     - BIST operations wait until every context is idle, as for other
       passes.
     - ``test=joint_modes``

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Requests
     - Outcome
     - Checked by
   * - Table write and scanning
     - A write is carried out between pipe turns and writes a whole header
       word, transition row or class map entry, so a step reads the old
       row or the new one. A write to a row that no scan reaches, or one
       that rewrites the same value, changes no record. A write that
       changes only the rule of an accepting state gives each record of
       that state the old rule or the new one. Other records of a flow
       whose states change while it is scanned are undefined, so software
       changes transitions with the flows that use them closed, or with
       STATUS idle and the ingress source paused.
     - ``test=ordering`` (table writes while 32 flows scan), ``test=dense``
       (class map of pipe 0 rewritten while 64 chunks scan)
   * - Broadcast write and the eight pipes
     - The pipes are written in two operations, pipe 0 of every partition
       and then pipe 1, so for a moment they differ. The order is free.
     - ``test=ordering`` (changed rule restored through the broadcast),
       ``test=tables`` (broadcast writes)
   * - The words of one row and another table write
     - *Not allowed.* One staging register serves the FLOW and TABLE
       windows, so a lower word written for another row in between
       replaces the staged word. A read in between stages nothing.
     - ``test=tables`` (a read between the words of a row)
   * - Table read and match events of the same partition
     - The answer does not wait behind match events, so a read ends
       whatever ``match_ready`` does. Each read gets exactly its own pair
       of READ events, so a later read never returns an earlier read's
       answer.
     - ``test=dense`` (second class map, with random ``match_ready``),
       ``test=rules_stalled_read`` (class map reads with ``match_ready``
       held low)
   * - Table operation and chunk beats on the downstream bus
     - The table operation goes first. Beats wait in the beat queue, so
       the ingress waits only at a first beat. BIST operations meet
       neither, because the ingress is closed and table accesses are
       refused during a run.
     - ``test=dense`` (class map reads during scanning),
       ``test=ordering`` (table writes while 32 flows scan)

Egress and registers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Requests
     - Outcome
     - Checked by
   * - Committed, lost and partition records at the egress
     - Committed records first, then lost records, then partition
       records, round robin over the partitions. Per flow the order of the
       Match records section holds.
     - ``test=ordering`` (M1), ``test=egress``
   * - Done event and match events of the same partition waiting at the
       egress
     - The done event, and whatever it sets off, waits until those match
       events have left the arbiter (see Match records).
     - ``test=ordering`` (M1, the commit behind the chunk's own records)
   * - Counter event and a clearing write of that counter
     - The counter is cleared and the event is lost.
     - ``test=tables`` (CHUNKS cleared as a chunk is taken, at 48
       offsets). The ports cannot tell a lost event from one counted just
       after the clear, so the run sees only a clear that is lost.
   * - Two AHB transfers
     - The slave takes one at a time and inserts wait states, so an
       address phase that overlaps the previous data phase waits.
     - ``test=tables`` (write bursts of the group table)

Around an MBIST run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Requests
     - Outcome
     - Checked by
   * - MBIST start and traffic
     - The drain of the MBIST section: a chunk being received is taken
       whole, chunks in the contexts finish with their records, flows with
       held chunks close with their lost records, and the ingress then
       stays closed until the run ends.
     - ``test=mbist`` (MBIST started in mid-traffic, with a chunk offered
       during the run)
   * - MBIST start and records not yet taken at the east edge
     - The March starts only once every record has been taken, so
       ``match_ready`` held low delays it without limit.
     - ``test=rules_mbist`` (``match_ready`` held low for 30,000 cycles
       over the records of 16 chunks, and over a single record)
   * - MBIST start and a flush still busy
     - The March starts once the flush has ended and its lost records
       have been taken.
     - ``test=rules_mbist`` (a FLUSH of every flow whose lost records wait
       at the east edge, and one that reads the whole flow table)
   * - MBIST start during the sweep
     - The March starts once the sweep has ended.
     - ``test=rules_mbist`` (MBIST started 40 and 800 fabric cycles into
       the sweep of a core reset)
   * - AHB access during an MBIST run
     - A write to FLUSH or BIST_CTRL, and any FLOW or TABLE access, ends
       with ERROR and has no effect. Other registers and the GROUP window
       are served as usual.
     - ``test=mbist`` (the refused accesses, BIST_STATUS reads, and CTRL,
       AGE_LIMIT, GROUP and counter accesses during the March)

Around a reset
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Requests
     - Outcome
     - Checked by
   * - ``core_rst_n`` and a chunk being received
     - The chunk gives no records. A beat may still be taken at the first
       three ``core_clk`` edges after ``core_rst_n`` falls, and after that
       ``in_ready`` is low.
     - ``test=resets`` (core reset in mid-traffic)
   * - ``core_rst_n`` and records not yet taken
     - They are lost. A record may still leave at the first three edges,
       and after that ``match_valid`` is low.
     - ``test=resets`` (core reset in mid-traffic)
   * - ``core_rst_n`` and an AHB access in flight or made during the reset
     - The access ends with ERROR.
     - ``test=resets`` (an access in flight as the reset begins, an access
       during the reset)
   * - AHB access just after ``core_rst_n`` rises
     - An access whose address phase comes within 4 ``fabric_clk`` cycles
       may end with ERROR or OKAY, and later ones are served.
     - ``test=resets``
   * - ``core_rst_n`` and flows, held chunks, passes and walks
     - All are cleared, and the sweep closes every row without lost
       records.
     - ``test=resets``, ``test=idle`` (core reset with every partition
       idle and its clock stopped)
   * - ``core_rst_n`` and an MBIST run
     - The run ends, and BIST_STATUS reads neither busy nor done.
     - ``test=resets`` (an MBIST run ended by the reset)
   * - A chunk offered as ``core_rst_n`` rises
     - It waits until the sweep ends and is then taken.
     - ``test=resets``, ``test=idle``
   * - ``fabric_rst_n`` and an AHB access in flight
     - The fabric side drops it, and the core side finishes what it had
       started, so a cut write may or may not have taken effect. The next
       access waits for the core side and is served.
     - ``test=resets`` (reads cut 0, 1, 2 and 4 cycles in, writes cut 0
       to 6 cycles in)
   * - ``fabric_rst_n`` between two accesses
     - No access is repeated or invented.
     - ``test=resets`` (fabric reset between accesses, traffic running)
   * - AHB access just after ``fabric_rst_n`` rises
     - An address phase at the first two ``fabric_clk`` edges after the
       release, while the synchronized reset is still low, is held in wait
       states and served after it.
     - ``test=resets`` (reads started 0, 1 and 2 cycles after the
       release, writes 1 and 2 cycles after it)
   * - ``fabric_rst_n`` and traffic or an MBIST run
     - Both run on, and the registers keep their values.
     - ``test=resets`` for traffic, ``test=mbist`` (fabric reset during
       the March)
   * - Both resets together, released in either order
     - Each domain behaves as the Resets section gives it.
     - Fabric released first at the start of every run. Core released
       first: ``test=resets`` (both resets in mid-traffic)

Partition interface
===================

The scan partition ``rxe_scan`` is hardened once and placed as
``u_scan0`` to ``u_scan3``. It runs two pipes of ``CONTEXTS`` = 8
contexts. The top keeps every context's flow and sequence, so the
partition deals only in contexts (slots), bytes and states. A slot number
has the pipe in bit 3 and the context in bits 2:0. Every partition port
is registered inside the partition, and the top drives the downstream
bus from flops and registers the upstream bus.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 74

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset
   * - ``wake``
     - in
     - 1
     - Raised at least 2 cycles before the first ``dn_valid`` and held
       while the top sends
   * - ``dn_valid``
     - in
     - 1
     - This partition's bit of the shared downstream bus
   * - ``dn_op``
     - in
     - 3
     - Operation
   * - ``dn_slot``
     - in
     - 4
     - Slot, bit 3 the pipe
   * - ``dn_aux``
     - in
     - 25
     - Operation fields
   * - ``dn_data``
     - in
     - 64
     - Payload or table data
   * - ``dn_index``
     - in
     - 2
     - Index of the partition, tied at the top (``u_scan0`` to ``u_scan3``
       give 0 to 3)
   * - ``up_valid``
     - out
     - 1
     - An event is sent
   * - ``up_ready``
     - in
     - 1
     - The top can take events
   * - ``up_data``
     - out
     - 32
     - Event
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

The downstream bus is 97 wires plus ``wake``, and the upstream bus is 34.
``dn_op``, ``dn_slot``, ``dn_aux`` and ``dn_data`` are shared by the four
partitions, and the top may raise the ``dn_valid`` bits of several
partitions for one operation (see Joint transfers). ``dn_valid`` is never stalled, because the top sends only
what a partition can take. The partition sends an event only while its own
registered copy of ``up_ready`` is high, and the top lowers ``up_ready``
while it can still take two more events, so every event sent is taken.
READ events are the exception. A partition sends the two READ events of a
table read in consecutive cycles whatever ``up_ready`` is, ahead of its
other events, and the top takes them beside its event queues.

Downstream operations
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 84

   * - Op
     - Name
     - Fields
   * - 0
     - NOP
     - Never sent with ``dn_valid``
   * - 1
     - BEAT
     - The next 8 bytes of the slot's chunk, byte k in ``dn_data``
       bits 8k+7..8k. ``aux[8]`` final marks the chunk's last beat, and
       then ``aux[7:0]`` is the chunk's last byte index (L - 1).
   * - 2
     - FIRST
     - The first beat of a chunk and its start: ``aux[7:0]`` start state,
       ``aux[23:16]`` skip, ``aux[24]`` cont (start from the end state of
       the slot's current chunk, ``aux[7:0]`` ignored), ``aux[8]`` mark
       (start from ``aux[7:0]`` plus ``dn_index``). ``aux[15:9]`` is zero
       and not read. The top never sets cont and the mark together.
   * - 3
     - WRITE
     - Table write to pipe ``dn_slot[3]``: ``aux[9:8]`` table (0 header,
       1 transition, 2 class map), ``aux[7:0]`` row or byte value,
       ``aux[10]`` half. A header write carries the whole word in
       ``dn_data``, a class map write the class in ``dn_data[3:0]``. A
       transition write with half 0 stages ``dn_data`` as bits [63:0], and
       with half 1 writes the row {``dn_data``, staged}.
   * - 4
     - READ
     - Table read with the same addressing and ``aux[12:11]`` the 32-bit
       word of the row. The partition answers with two READ events, low
       half then high half. A class map word is {28'b0, class}.
   * - 5
     - BIST
     - One March operation on all five macros: ``aux[7:0]`` row,
       ``aux[8]`` write, ``aux[9]`` read (exactly one of the two is set),
       ``aux[10]`` value (all zeros or all ones), ``aux[11]`` inject,
       ``aux[14:12]`` macro to inject into. A read that differs from the
       value (bit 0 inverted for the injected macro) sets that macro's
       sticky fail bit.
   * - 6
     - STATUS
     - The partition answers with one STATUS event holding its five fail
       bits, and clears them
   * - 7
     - SINGLE
     - A FIRST that is also the chunk's final beat, with FIRST's fields
       and ``aux[15:8]`` the last byte index (L - 1). A SINGLE has no
       mark, and its ``aux[8]`` is never read as one.

Unused ``dn_aux`` and ``dn_data`` bits are zero. The partition macros are
numbered 0 header bank of pipe 0, 1 transition bank of pipe 0, 2 header
bank of pipe 1, 3 transition bank of pipe 1 and 4 chunk buffer. The top
sends a BIST read with inject set only to the partition that holds the
macro named in ``BIST_CTRL``, and the same read without inject to the
others.

The top keeps these rules, and the partition may rely on them:

* FIRST or SINGLE goes to a slot only while the top holds that slot's
  credit;
* beats 28 to 31 of a chunk (its fifteenth and sixteenth rows) go to a
  slot only after the RELEASE of every chunk sent to that slot before it;
* a chunk comes as one SINGLE, or as a FIRST and then BEATs in order,
  exactly ceil(L / 8) beats in all with the last one marked final, and
  its beats may pause or be interleaved with other slots' beats and with
  other operations;
* WRITE, READ and STATUS may come at any time, and the partition carries
  them out between pipe turns, delaying turns if it must;
* BIST comes only while every context is idle;
* in a joint transfer every rule above holds in each partition that
  takes it, and the mark is set only on a joint transfer's FIRST.

The partition scans a chunk's bytes as their beats arrive, from byte
skip, and ends the chunk after byte last, which it learns from the final
beat or the SINGLE. When skip is greater than last, no byte is scanned and
no MATCH is sent, and the DONE carries the start state, or for a
continuation the end state it continued from. This happens to a chunk
that turns out at its last beat to lie wholly before its flow's expected
sequence (see Sorting).

Events
------

========  ==============  ==========================================================
[31:30]   Event           Fields
========  ==============  ==========================================================
0         MATCH           [29:26] slot, [25:13] rule, [7:0] byte index in the chunk
1         DONE            [29:26] slot, [7:0] end state
2         CREDIT          [29] = 0, [28:25] slot, [0] = 0
2         RELEASE         [29] = 0, [28:25] slot, [0] = 1
2         STATUS          [29] = 1, [4:0] fail bits
3         READ            [16] high half, [15:0] data
========  ==============  ==========================================================

Unused bits are zero. A slot's MATCH events come in index order, and its
DONE comes after the chunk's last MATCH. The chunk's end state is in the
DONE.

Credits and buffer rows
-----------------------

Each context owns 16 rows of 16 bytes in the partition's chunk buffer
(context c of pipe p owns rows (8p + c) x 16 to (8p + c) x 16 + 15) and
uses them as a ring. After reset the first chunk starts at the context's
row 0, and every later chunk starts at the row after the last row of the
chunk before it, so a chunk of up to 16 bytes moves the next one on by one
row. Beat n of a chunk goes to the chunk's row n / 2.

After reset the top holds every slot's credit. A FIRST or SINGLE takes it,
and the partition returns it with a CREDIT event once every row of that
chunk but its last two has been read out of the buffer for the last time.
The partition sends a RELEASE event once those two rows have been read as
well. Every chunk gives exactly one CREDIT and one RELEASE, in either
order, and the RELEASE of a slot's chunk always comes before the CREDIT
of the slot's next chunk. A chunk with no byte left to read sends both
once its rows are written and the chunk before it has been read.

The next chunk may thus arrive while the last two rows of the current one
are still being read. Its rows 0 to 13 lie in other rows of the ring, and
only its rows 14 and 15, the beats 28 to 31 of a chunk longer than 224
bytes, fall on those two rows. The top therefore counts for every slot the
chunks sent and not yet released, and holds beats 28 to 31 of a chunk
while its slot counts two. For example, context 3 scans a 200-byte chunk
in its rows 0 to 12. Once row 10 has been read, its CREDIT lets the top
send a 256-byte chunk, whose rows 0 to 13 go to rows 13, 14, 15 and 0 to
10. Its beats 28 to 31 for rows 11 and 12 wait in the top until the
RELEASE of the 200-byte chunk. The top sets such beats of up to two chunks
aside in a park of four beats, so the beats behind them go on. A chunk
whose beats 28 to 31 must wait while the park is full or holds two other
chunks' waits at the head of the queue. No FIRST for a slot can come while
its beats are in the park, because the slot's CREDIT returns only after
its final beat, which is among them.

A context therefore holds at most two chunks, the one it scans and the
next one, whose bytes are already in its rows. The top keeps a current
and a next record for every context, uses the current one for MATCH
events, and on DONE retires the current record and promotes the next.

Joint transfers
---------------

A speculative chunk of more than 8 bytes goes down the bus once for the
passes of up to four candidates. Its FIRST and BEATs are sent with the
``dn_valid`` bit of every partition that takes a pass raised together,
all to the same slot number s, and the FIRST carries the mark. Each of
these partitions writes the beats into its own rows of slot s and scans
them from the sent start state plus its ``dn_index``, so partition k
scans candidate k. To the partition a joint transfer is an ordinary
chunk in its slot s, with its own CREDIT, RELEASE, MATCH and DONE
events, which come at different times in different partitions.

The top sends a joint FIRST only while it holds the credit of slot s in
every partition of the transfer, and a joint chunk's beats 28 to 31 wait
until the slot counts fewer than two chunks in every one of them, so
they follow the last of those partitions' RELEASEs. The top maps each
event's partition and slot back to the held chunk and its candidate, as
for a pass sent on its own.

Passes go one at a time, unmarked and from the state as sent, in these
cases:

* a held chunk of 8 bytes or less, which goes down as a SINGLE;
* the candidate of a partition that is disabled (``CTRL``), which takes
  a context of an enabled partition;
* every candidate of a chunk for which no slot number is open in all the
  enabled partitions when its passes start;
* a rescan after a miss or an overflow, which is one pass.

A slot is open for the joint transfer when its credit is held, no next
chunk waits for it and its partition is enabled. The top searches the
open slots for the joint transfer from a registered copy of this set,
beside the pick of a free context, and voids a result whose slot took a
record in any partition in the last two cycles, or when a partition has
been enabled or disabled since. A voided result costs one cycle, after which the
search is made again.

Clock and wake
--------------

The partition's clock passes one root clock gate whose enable comes from
one flop on the ungated clock, set while reset is asserted, while
``wake`` is high or while the partition is busy. A partition in reset is
therefore always clocked. The partition stops its clock only when it is
idle and ``wake`` is low.
