=====================
Pinedale-RXE plan
=====================

Pinedale-RXE is the regex stream inspection cluster of a next-generation
firewall chip. Reassembled TCP payload comes in at 8 bytes per cycle, is
walked through a byte-class DFA by eight transition pipes, and match
records go out. We build it in ASAP7 at 1.125 GHz as two levels: a scan
partition (``rxe_scan``), hardened once and placed four times, and a top
(``rxe_cluster``) that holds the shared logic and three SRAMs. The chip
carries six clusters.

What the cluster does at its ports and registers is specified in the
interface specification. This page explains how we build it, and derives
the sizes, budgets and floorplan.

Data flow
=========

A chunk of up to 256 bytes enters on the west edge, one 8-byte beat a
cycle. The dispatcher reads the flow's row from the flow table on the
chunk's first beat and sorts the chunk against the flow's expected
sequence. An in-order chunk goes down the shared downstream bus to a
context in one of the four partitions, with its start state riding beside
the first beat, and the beats follow. The ingress learns a chunk's length
only at its last beat, so the sort does not wait for it. The beats stream
through to the partition behind a few entries of queue, and the length
rides beside the last beat. The partition writes the bytes into the
context's rows of its chunk buffer, and the context's pipe scans them one
byte per turn. Match events and a done event with the end state come back
on the partition's own upstream bus. The top turns match events into
records with the context's flow and sequence, and the egress sends them
east. At done the flow's row is written back.

A chunk behind a gap goes into one of 16 slots of the held-chunk buffer
instead. With speculation on, the top replays it to four contexts, each
starting from one of the group's four likely states, and keeps each
pass's end state in the gap table and its records in the held-chunk
buffer. When the gap closes with end state R, the merge walks the flow's
held chunks in sequence order, commits the records of the pass that
started in R and moves on with that pass's end state. A miss, or a chunk
never speculated, is replayed once more as a rescan from R.

The top keeps every context's flow and sequence, so the partitions deal
only in contexts, bytes and states. This keeps the upstream bus at 34
wires, which the floorplan needs (see Floorplan).

The requirements ask the merge to take one held chunk per cycle. The walk
keeps the classes of the flow's slots (waiting, stale, at E, covering E)
in registers. While it compares R with the four candidate starts of the
slot at E, it already classifies the slots against that slot's end
E + length, and reads the gap-table row of the candidate that R selects.
When the chosen pass has ended and the slot is committed, the new classes
are taken, and the row's end state arrives as the next R in the cycle
that compares again. The table's read data thus feeds the next compare
and, through a 2-bit subtract, the next read address, and no other path
of the walk starts at a macro.

A committed slot whose pass kept records joins a queue of its own, and
the queue sends one record per cycle from the slot's record row while
the walk goes on. The slot is kept until its row has been read. The walk
waits for the queue to empty before it writes the flow table or starts a
rescan, so the flow's records keep their order.

A chain of N held chunks whose chosen passes have ended therefore takes
N cycles plus a fixed three: one to classify the first slot, one to find
no slot at the end, and the flow-table write. A request that waited in
the gap table adds two cycles to read it back. Records still queued at
the end add up to their count and two cycles a row, because their drain
overlaps the walk only while it still has slots to take. The walk stalls
a cycle whenever the gap table's port is taken by a queued walk request
or a pass's end, and waits while the chosen pass is still running.

The walk thus resolves a chain of N held chunks whose passes have ended
and kept no records in N + 4 cycles, counted at the gap unit's ports from
the cycle of the walk request to the first cycle of its request to write
the flow's row. The request register, the search for the slot at E and
the two cycles of the first gap-table read come before the first compare,
and the write request follows in the cycle after the last one.
``test=walk`` times chains of N = 1 to 16 in ``make ci-walk-rate``, and
each takes N + 4 cycles (``runs/merge_walk.rst``).

Joint transfers
---------------

Up to release 1.1 the top sent each of a held chunk's four passes down
the bus on its own, 32 beats each. Sixty-four contexts consume 8 bytes
a cycle, which is all the bus carries, so the replay left no room, and
the full-load window kept 52.6 of 64 contexts busy (``runs/full_load.rst``).
From release 1.2 a held chunk of more than 8 bytes goes down once for
the passes of every enabled partition, in one slot number of each, and
each partition adds its tied ``dn_index`` to the start state of a marked
FIRST (see the interface specification, Joint transfers). A chunk of 8
bytes or less is a SINGLE, whose spare field holds its last byte index,
so it carries no mark and its passes go one at a time.

The partition's only change is the start state of a marked FIRST, an
8-bit add in front of the context's start register. At the top:

* The records keep a registered 16-bit vector of slot numbers open in
  every enabled partition, and search it for the lowest one beside the
  free-context pick. That pick is the top's longest path, so the new
  search shares none of its cells. A result is voided against the
  records written in the last two cycles in any partition and against a
  partition disabled since.
* The replay asks for a joint start first and for a single one only
  when the registered search holds no slot number open in all enabled
  partitions, so the choice is made a cycle after the search. A voided
  result, or a cycle whose record write goes to the sort, makes it ask
  again. A joint grant writes one record in each partition of the
  transfer in the same cycle, since each partition's record bank has a
  write port of its own, and takes the slot's credit and raises its
  unreleased count in each of them. A joint start yields to chunks as a
  single pass does, counting one context for each enabled partition.
* The downstream request carries a partition mask in place of a
  partition number, and the replay's beats 28 to 31 wait while the slot
  counts two in any partition of the mask.
* Events need no change: each context's record names the held slot and
  its candidate, as for a pass sent on its own.

We estimate the change at about 1,000 cells at the top.

Scan pipeline
=============

Each partition runs two pipes. A pipe gives one of its ``CONTEXTS``
contexts a turn every cycle, round robin, so the pipe consumes one byte a
cycle and each context one byte every ``CONTEXTS`` cycles. A context
without a byte ready skips its turn.

The requirement fixes the transition loop at six cycles at most, from a
context's state through the header read, the row offset, the row read
and the entry select back to its state. Ours takes five, T0 to T4.

=====  ==================================================================
Stage  Work
=====  ==================================================================
Pick   The next context in turn is selected, and its flags, position and
       next byte are registered
S0     The turn issues, if the event queue has room for its events
S1     Class map read for the byte
T0     The context's state addresses the header bank
T1     Header word out of the macro into a register
T2     Class bit test, count of bitmap bits below the class, row address
       = row base + count / 8
T3     Transition row out of the macro into a register
T4     Entry select (count mod 8), label check, next state or default,
       written to the context
=====  ==================================================================

Every SRAM output is registered in the cycle it appears, before any
logic, because the kit's macros give an unknown output after a cycle
without a read.

The pick reads two flags that the context's previous turn wrote at T4. The
match flag tells that this turn reads the rule and sends a MATCH, and so
how much room it needs in the event queue. The end flag tells that the
chunk's last byte has been scanned, so a further turn can only be the
header-only turn. The pick comes three cycles before T0 and T4 four cycles
after it, so a context's next pick may come no earlier than eight cycles
after its last one. With ``CONTEXTS`` = 8 it comes in the cycle after T4,
and no bypass is needed. Fewer contexts would need a bypass from T4 into
the pick, which we do not build.

A match is flagged at T4 by the target-accepts bit, and the rule is read
from the accepting state's header on the context's next turn, which it
spends anyway on the next byte. Only a chunk whose last byte lands in an
accepting state needs one extra header-only turn.

Each context owns 16 rows of 16 bytes in the chunk buffer and a 128-bit
line register of two 8-byte halves, which is loaded before the context
needs them. The rows form a ring, and a chunk starts in the row after the
last row of the chunk before it. Beat writes come in 8-byte halves and
the buffer writes whole rows, so the first half of each row is staged per
context. A final beat that opens a row writes the row at once, because
the next chunk's first beat may need the staging register in the next
cycle. Beat writes take the buffer's port ahead of line refills.

Throughput
==========

Eight pipes at one byte a cycle give 8 B per cycle, so one cluster scans
8 B x 8 bit x 1.125 GHz = 72 Gb/s and six clusters 432 Gb/s against the
chip's 400 Gb/s. Three things could cost turns, and each is designed
out:

* A chunk's start (state, skip, cont) rides in ``dn_aux`` beside its
  first beat and its length beside its last beat, so a chunk costs
  exactly its beats on the downstream bus.
* A context may receive its next chunk as soon as every row of its
  current one but the last two has been read, and the next chunk fills
  the ring behind those rows.
* The header-only turn is spent only when a chunk ends in an accepting
  state.

The flow table has one port. Every chunk needs a lookup and a write-back,
two port cycles, while it occupies the ingress for one cycle per beat.
With three beats or more (24 bytes when full) a chunk leaves the port
one cycle in three for walk write-backs, closures and software. Lookups go
ahead of queued writes unless two writes are waiting, so the ingress
waits for the port only with shorter chunks. The remaining
losses are the downstream cycles that table writes take and the
occasional accepting end.

The time a context leaves for its next chunk matters more with mixed
lengths. The ingress feeds one chunk at a time, while the ends of 64
contexts come at random, so now and then several contexts want a chunk
at once and the last of them runs dry. Because the eight pipes consume
exactly 8 bytes a cycle, every turn lost that way is lost for good. Two
things keep the contexts fed:

* The dispatcher gives a chunk to the free context that runs dry first.
  It counts down from each credit in steps of 32 cycles, from a start
  that depends on whether the chunk's last row holds one half or two,
  and serves idle contexts ahead of all others. The search over the 64
  contexts takes two cycles.
* A context asks for its next chunk once only its last two rows are left
  to read, which is 5 or 6 halves (about 310 to 370 cycles) before its
  end. When several ends bunch, the ingress can then feed them all before
  the last one runs dry.

The in-order run of the testbench (``make -f tools/sim.mk sim``, seed 1)
gave 7.83 bytes per cycle with chunks of 64 to 256 bytes when a context
asked two halves before its end, 7.93 when it asked at its last row, and
7.99 with the two steps above, against 8.00 with 64-byte chunks alone
(``runs/inorder_throughput.rst``). Parking the beats described next at
the write side of the beat queue then gave 8.00 (13,918 cycles for
111,288 bytes). Other draws of the same workload give less: 33 of 60
fall below 8.00, the lowest at 7.956 (``make inorder-draws``,
``runs/inorder_draws.rst``). A beat that the head of the queue parks costs the
downstream bus a cycle in which the head cannot send, and with a source
that never pauses the queue keeps that backlog until ``in_ready`` falls.

A next chunk longer than 224 bytes reaches those last two rows with its
beats 28 to 31, so those four beats wait in the dispatcher until the
partition releases the rows (see the interface specification, Credits and
buffer rows). They wait beside the beat queue, which lets the ingress go
on, and where the head of the queue is inside their chunk they go there
from the ingress without passing the queue. The park holds the beats of
two chunks. In the same run about one chunk in seven is that long.

One flow is scanned by one context at a time, since a flow's next chunk
continues in the same context. A single flow therefore runs at one byte
every 8 cycles, 1.125 Gb/s. We accept this because the cluster's traffic
is many flows, and it keeps an in-order burst of one flow out of the held
buffer. A chunk that follows held chunks of its flow with no byte missing,
or that comes during its flow's walk, waits in the beat queue in the same
way until the walk has taken the held chunks in, so only a chunk behind a
gap takes a held slot.

Sizing
======

``CONTEXTS``
------------

The requirements accept 6 to 12 contexts per pipe, and two bounds of this
implementation narrow that to 8. The chunk buffer has 256 rows of 16
bytes, shared by the partition's 2 x ``CONTEXTS`` contexts. The top starts
a chunk only in a context whose rows can hold 256 bytes, so that a
chunk's beats never wait for room, and that holds up to 8 contexts per
pipe (16 rows each). At 12 a context has only 10 rows, and a 256-byte
chunk would hold up the single ingress stream for about a thousand
cycles. The pipe picks a context's next turn from the flags that its
previous turn wrote at T4 (see Scan pipeline), which needs at least 8
contexts in the round. Only 8 meets both bounds. It also keeps a context's
rows a power of two, so a row address is the slot number and the row
index side by side.

Cells and flops
---------------

The tables below are the estimates from which the outline started. Cell
area counts scan flops at 0.36 um2 and other cells at 0.11 um2.

The partition's flops are mostly storage that the pipes need at every
turn:

==========================================  ===============  =========
Item                                        Size             Flops
==========================================  ===============  =========
Class maps                                  2 x 256 x 4      2,048
Line registers                              16 x 128         2,048
Beat staging                                16 x 64          1,024
Context state, current and next chunk       16 x 64          1,024
Pipe stage registers                        2 x about 240    480
Event queue, port registers, BIST, misc.                     about 500
Total                                                        about 7,100
==========================================  ===============  =========

That is about 7,100 flops in about 26,000 cells, a little more than the
6,000 flops we first planned, and about 4,650 um2 of cells.

At the top, the dispatcher keeps a current and a next record for each of
the 64 contexts, because a context can hold two chunks. A record is
{valid, flow, seq, last, kind, slot, candidate, cancelled}, 1 + 11 + 24 +
8 + 2 + 4 + 2 + 1 = 53 bits, so the records alone take 64 x 2 x 53 =
6,784 flops. That is more than the 6,000 flops that our first estimate
gave the whole top. Every arriving flow is compared with all 128 records,
and every partition's events select one of its 16 contexts' records.

==========================================  ===============  =========
Item                                        Size             Flops
==========================================  ===============  =========
Context records                             64 x 2 x 53      6,784
Group table                                 128 x 8          1,024
Held slots and their CAM                    16 x about 100   1,600
Dispatcher pipeline, credits, held staging                   about 700
Egress queues and skid buffer                                about 300
AHB slave, bridge, registers, counters                       about 550
Partition port registers                    101 + 4 x 33     233
Total                                                        about 11,200
==========================================  ===============  =========

With the comparators and record multiplexers we expected about 24,000
cells at the top instead of 16,000, and about 5,400 um2 of cells. The
records are written only when a chunk starts and ends, so their clocks are
gated by record and they add leakage more than switching power.

Netlists
--------

The synthesized netlists came out larger than the estimates at both levels.
The specification's planned size of the top was corrected from the netlist
that the RTL freeze left, to 40,000 cells, and its size check allows 1.5 times
that. The table gives the frozen netlists (synthesized cells, with registers in
parentheses) and the routed cell counts of the first routed pass
(runs/routed_first_pass.rst).

===============  ========  ==========  =================  ========
Level            Estimate  Planned     Synthesized        Routed
===============  ========  ==========  =================  ========
``rxe_scan``     26,000    26,000      28,323 (8,779)     32,954
``rxe_cluster``  16,000    40,000      53,617 (17,834)    68,475
Cluster total    120,000               166,909            200,291
===============  ========  ==========  =================  ========

The release netlists (runs/release_1_0.rst), after the fixes that followed
the freeze, have 30,110 cells (9,179 registers) in the partition and 54,994
(18,269) at the top, 175,434 in the cluster. The cluster total counts the partition four times. It is about 40% over the
estimate of 120,000, and almost all of that is the top. The sign-off size
check counts 53,589 cells at the top, buffers and ties aside, against at most
60,000. Release 1.2 synthesizes to 30,181 cells (9,181 registers) in the
partition and 60,103 (18,924) at the top, of which sign-off's size check
counts 60,028 against at most 63,000. The joint transfer took about
3,000 cells at the top, against the 1,000 we had estimated, and the
restructured free-context pick about 1,400. The top's planned size was
corrected to 42,000 cells from the release 1.1 netlist and the joint
transfer, and its size check allows 1.5 times that, 63,000. Synthesis is flat, so the top's cells are best placed by their
registers:

==========================================  =========
Registers of the top, by unit               Registers
==========================================  =========
Dispatcher context records                  8,513
Dispatcher ingress beat queue (40 beats)    2,760
Dispatcher flow table                       1,335
Dispatcher pipeline and chunk registers     644
Gap handling (held slots, walk)             2,739
Egress and its front end                    862
Registers, AHB slave and bridge, MBIST      634
Downstream, ingress and match ports         313
Core registers and reset synchronizers      34
Total                                       17,834
==========================================  =========

Most of the top's combinational cells sit around the records: every
arriving flow is compared with all 128 records, and every partition's events
select one of its 16 contexts' records. The records take 64 x 2 x 53 bits
plus their credit and state bits, which the first estimate did not count,
and the 40-beat ingress queue came from the design review's case of a first
beat taken without room for its chunk.

Outline
-------

Utilization is cell area after scan insertion plus macro area over the
core area. A partition has 5,618 um2 of macros, so at 53% the estimate
gave (4,650 + 5,618) / 0.53 = 19,400 um2, a square of about 140 um.

The flow sizes each level from its netlist instead. A partition's core
holds its cells, their growth to scan flops and its macros at 53%, as a
square at least one bank column high, and the die adds 1.08 um on each
side and snaps to the grid that keeps rows and pins aligned wherever the
top places it. On the latest partition netlist this gives a die of
145.2 x 146.9 um, with 10,944 um2 of cells and macros at 53% (Runs). The
first netlist gave 146.9 x 146.9 um at 52% (Partition: first placement).
The die of the top follows from the floorplan below.

Memories
========

All 23 macros sit behind wrappers with the BIST multiplexer. Reads take
one cycle, with 218 ps from clock to output in the kit's single typical
view, which we derate by 10%. Writes are whole rows. The power column is
the figure that the static drop analysis counts for each macro.

=================  =====  ===================  ==============  ==========  =====
Use                Count  Kit macro            Size (um)       Level       mW
=================  =====  ===================  ==============  ==========  =====
Header bank        8      fakeram_256x64       16.72 x 42.0    partition   2
Transition bank    8      fakeram_256x128      16.72 x 84.0    partition   3
Chunk buffer       4      fakeram_256x128      16.72 x 84.0    partition   3
Flow table         1      fakeram7_2048x39     20.33 x 166.6   top         4
Held-chunk buffer  1      fakeram7_256x256     33.25 x 84.0    top         5
Gap table          1      fakeram_256x128      16.72 x 84.0    top         3
=================  =====  ===================  ==============  ==========  =====

A partition carries 2 x 702 + 3 x 1,404 = 5,618 um2 of macros and the top
7,584 um2. The held-chunk buffer is 16 slots of 16 rows. Rows 0 to 7 of a slot
hold its data (32 bytes a row), and rows 8 to 11 the records of its four
passes, one row a pass with up to ten 21-bit records (rule and byte
index) and the count in bits 213 to 210. A pass that finds more than ten
matches is marked overflowed, and its chunk is rescanned if the merge
chooses it. The gap table has a row for each slot and candidate with the
start state (bits 7 to 0), the end state (bits 15 to 8) and a done bit
(bit 21); rows 64 to 79 hold the flows' walk requests.
Every timing figure that involves a macro rests on the kit's typical-only
model and is an estimate.

Clocking
========

==============  ==========  ===============================================
Clock           Period      Reaches
==============  ==========  ===============================================
``core_clk``    888.889 ps  partitions, dispatcher, gap handling, egress,
                            BIST, core side of the AHB bridge
``fabric_clk``  2.0 ns      AHB slave, fabric side of the bridge
==============  ==========  ===============================================

The two clocks are asynchronous. In shift mode both run at 10 ns with
``scan_en`` high.

Idle power must stay at 15% of full load, so clocks are gated at the root
of each partition and of each top branch (dispatcher, gap handling,
egress, BIST and the core side of the AHB bridge), and the dispatcher's
context records have one root gate for each partition's bank, so that
only the banks of busy partitions are clocked. Synthesis infers gates on
register enables below them. The trunk from the clock port to
these root gates, and the fabric side, run all the time. A root gate
drives most of its tree, so a late enable would meet the gate's setup
with little margin and add skew. Every root gate's enable therefore comes
straight from one flop on the ungated clock. In a partition that flop is
set while reset is asserted, while ``wake`` is high or while the
partition is busy, and the top raises ``wake`` two cycles before it sends
anything. A reset thus always reaches every flop. Every gate's test
enable is ``scan_en``.

Skew across the hierarchy is held to 100 ps. The partitions are built
first, and the top's tree is balanced against their insertion delay from
the partition clock pin to their flops.

Resets
======

Flops use synchronous resets, because ASAP7's scan flops have no
asynchronous reset. ``core_rst_n`` and ``fabric_rst_n`` are each
synchronized by two flops in their own domain at the top, and the
partitions get the synchronized core reset. The synchronizers' flops are
on the scan chains. A shift resets nothing, since the resets act only
through the flops' functional inputs, and a capture can assert a reset from
the pattern.

A reset of one domain alone leaves the other running. The AHB crossing is
a four-phase request and acknowledge handshake in which each side sees a
synchronized copy of the other's reset and waits for the other's low
before a new request, so neither side can repeat or invent an access
across a reset. Because the flow table keeps stale rows over a core reset
and powers up random, the core sweeps all 2048 rows closed after every
core reset, with ``in_ready`` low until it is done.

Floorplan
=========

The top is one rectangle. A vertical spine on the west holds the top logic
and its three SRAMs. East of it the four partitions sit in two rows, the
two partitions of a row abutting, with one horizontal channel of 11.88 um
(44 rows) between the rows, within the 12 um allowed. ``u_scan0`` is
south-west, ``u_scan1`` south-east, ``u_scan2`` north-west and ``u_scan3``
north-east.

Partitions
----------

A partition is about 145 x 147 um (see Outline). The two banks of a pipe
stand in a column against a side edge, pins toward the core: pipe 0 on the
west edge, mirrored (MY), and pipe 1 on the east edge (R0). A column is
42 + 84 = 126 um of macros in a core about 145 um high, with halos of 2 um.
The chunk buffer stands at the centre of the far edge, away from the
channel, where both pipes reach it.

Every partition signal port is on the channel edge, together at its
west end. The south row is placed R0 and the north row MX, so every
partition's pins face the channel.

Spine and die
-------------

The flow table stands on the spine's west side mirrored (MY), with pins
facing east. The held-chunk buffer and the gap table stand on its east
side, north and south of the channel's mouth, with pins facing west. The
logic lies between them.

The spine runs the full height of two partitions and the channel, which
is 2 x 146.88 + 11.88 = 305.64 um. The flow makes it wide enough to hold
the top's cells, their growth to scan flops and the 7,584 um2 of macros at
53%, and at least 75 um wide. The planned 90 um spine held our estimate of
5,400 um2 of cells at about 50%. The top's cell area grew with its
netlist. An earlier netlist gave a 133.7 um spine and a die 426.2 um wide.
On the routed netlist of the sign-off runs the spine is
114.7 um, which puts about 9,600 um2 of cells beside the macros, and with
1.08 um of margin on each side the die is 407.2 um wide (114.7 + 2 x 145.15
+ 2.16) and 307.8 um high (305.64 + 2.16). The first netlist gave a 116 um
spine and a die of 412 x 308 um (Top: the channel between the partition
rows). The spine narrows with the top's cell area.

Ingress, AHB and scan pins are on the west edge, and ``match_*`` on the
east edge at the channel's end. The match port's output and skid
registers, with the clock gates that serve only them, are held in a
placement region in the last 12 um of the channel beside the egress pins.
Both port budgets then cover only the few microns to the pins, and the
record travels the channel from the egress to these registers as a path
between registers with a full cycle. With the registers in the spine, the
output path crossed the die inside its 412 ps and was the worst path of
the flat timing (run record Match port at its pins).

Channel
-------

The channel carries the downstream bus, the four upstream buses and the
egress. Because every partition's ports sit at its west end, the busiest
cross-section is just east of the west partitions' ports. A soft
placement blockage keeps the top's logic out of the channel, up to 12 um
short of the east edge, so that its tracks serve the buses. Repair may
still place repeaters there, and the open stretch at the east end holds
the match port's region. Without the blockage the first placement put
5,018 cells in the channel and its global route overflowed (Top: the
channel between the partition rows).

==================================================  =========
Wires at the busiest cross-section                  Count
==================================================  =========
Downstream bus (shared fields 96, ``dn_valid`` and  100
``wake`` of the two east partitions)
Upstream buses of the two east partitions           2 x 34
Egress toward the east edge (48 + 2)                50
Scan chains, ``scan_en``, reset and spare           about 30
Total                                               about 250
==================================================  =========

The channel's horizontal layers in 11.88 um are M4 at 48 nm pitch, 247
tracks, and M6 at 64 nm, 185 tracks. The router's global layer adjustment
of 0.25 leaves about 324, so the mouth is at 77%. M2 is left to the
channel's repeaters. Before upstream events were made relative to the
context, the mouth needed about 445 wires, which did not fit.

Layers
------

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry only power.

Power grid and bumps
--------------------

A partition's grid has M1 and M2 rails and M5 and M6 straps, with its
power pins on M6. The top's grid has M7, M8 and M9 straps over the whole
die, landing on the partitions' M6 pins, fed from bumps on a 50 um pitch,
VDD and VSS alternating. The 407 x 308 um die holds 8 x 6 = 48 bump sites,
24 for each rail. M8 and M9 carry 1.8 um straps every 6.25 um, a pitch that
divides the bump pitch, so every bump lands on a strap of its own rail.

The static drop limit is 3% per rail at 1.25 times full-load power. The
drops of the two levels add, and static drop scales with current, so we
share the limit at the full-load workload: 0.6% in the partition and
1.7% at the top, 2.3% together, or 2.9% at 1.25 times.

Timing budgets
==============

The period is 888.9 ps with 27 ps of setup and 8 ps of hold uncertainty.
We derate cells and nets by 5% and SRAMs by 10%, and check setup and hold
at SS (0.63 V, 100 C) and hold also at FF. Because every SRAM output is
registered first, each stage has about 780 ps after uncertainty, setup and
local skew, and the macro stages need only the 240 ps clock-to-output
plus a register's setup.

Ports count from the mean clock arrival. The outside share of each port
is given in the integration notes. Inside, the ingress inputs have
888.9 - 400 - 27 = 462 ps to their first flop at the west edge, and
``match_*`` has 412 ps from the east-edge register to the pin. The AHB
ports have 970 ps in and 1,070 ps out of the 2 ns fabric period.

Partition ports are registered on both sides. A path across the boundary
gives the top 60% of the period (533 ps), which carries it along the
channel, and the partition 40% (356 ps) from its pin to its first flop.

Paths between the two clocks start and end at the four-phase handshake,
whose data is held until the other side has synchronized the request.
They are bounded with ``set_max_delay`` of one core period, so the held
data always settles before the synchronized request can be seen.

Power
=====

Power is measured with testbench activity, with idle macros given no chip
enable. Full load is every context scanning speculatively
(``test=full_load``), which also gives the power for the static drop
analysis. ``test=idle`` keeps the cluster idle and ``test=partial``
sends traffic to one partition with the other three disabled in
``CTRL``. A script of the project computes the two ratios on the final
netlists, and the targets are idle standard-cell power at most 15% of
full load and partial load at most 35%.

At idle the root gates stop every partition and branch, so idle power is
the clock trunk, the fabric side and leakage. The partial case has little
margin. With our estimates one partition and the whole top were about 39%
of the cells, so the top's branches had to gate at a quarter of the
traffic for the ratio to come in under 35%. With the latest netlists they
are (28,323 + 53,617) / (4 x 28,323 + 53,617) = 49% of the cells, so the
partial ratio depends even more on how well the top's branches gate.
The gap and egress gates therefore follow their own work, and the record
banks their own partition. On the routed levels the partial case came to
30.5% of full load (runs/power_partial.rst). The macro figures in the Memories table sum to 64 mW per
cluster, and the standard-cell figures come from the runs.

Release 1.3 recovers standard-cell power with the function unchanged. In
release 1.2 the clock network was 89% of the top's power and 77% of a
partition copy's, and the largest part was registers clocked in every
cycle through a feedback enable because each entry was too narrow for an
inferred gate. The byte-class map of each pipe, the dispatcher's due,
half and unreleased counts and the egress front's event words now have
gates of their own, opened by the enable that selected the load, and the
top's clock tree aims at 70 ps on register pins at SS. A saving inside the
partition copies lowers the full-load figure four times as much as the
partial one, so the partial ratio is held mainly by the top's own clock.
Release 1.3 draws 42.4 mW at full load, 14.6 mW partial (34.6%) and
1.6 mW at idle (3.8%), against 60.7, 20.2 (33.3%) and 1.85 in release 1.2
(runs/power_recovery.rst).

Test
====

Scan is full, with 12 chains: 11 on ``core_clk`` and 1 on ``fabric_clk``.
Each partition has 8 chains, and the top joins chain k of the four
partitions in series and continues it through part of its own
``core_clk`` flops, so that chains 0 to 7 come out as long as the top's
chains 8 to 10. Shift runs at 100 MHz. The MBIST controller runs March C-
on all 23 macros, the top's three through their wrappers and the
partitions' twenty by BIST operations on the downstream bus, compared in
the partition.

Verification
============

We check the RTL against a Python reference model of the interface
specification, in a self-checking testbench written from the
specification apart from the RTL. Murphi models (``make model``) check the
gap and merge protocol and the dispatcher's flow-table pipeline, with the
stalls and bypasses of the interface specification (Sorting, Flow-table
port). The testbench runs, and what each covers, are listed in the design
review.

Release 1.3 may change only clock-gate and register enables, and the
bench checks each flow's records in that flow's order, so it would pass a
change that moves records of two flows by a cycle. We therefore record
every port of the top and of the four partition copies at each rising
edge of its clock (the AHB-Lite ports and ``fabric_rst_n`` on
``fabric_clk``, the rest on ``core_clk``) through the bench's twelve runs,
and compare them cycle by cycle with the same runs on release 1.2's RTL
(commit 6a26963), which ``make targets`` rebuilds from git. The RTL runs
in the inside bench. The final netlists run in the bench in two states
from a random start, and their reference is release 1.2's RTL run the
same way in the same simulator. The two simulators give the bench
different stimulus, because in four states the core clock's first
assignment is a falling edge, which draws one more word of the random
``match_ready`` pattern.

Samples before a clock's first reset release are not compared. A data or
chain port that the interface leaves undefined while its valid or
``scan_en`` is low is compared only while it is high. The AHB-Lite write
data is compared only in a write's data phase. The group, flow and
partition tables are undefined after a core reset, so neither AHB-Lite
data port is compared while it carries a table word that no write has
set since the run began (``test=mbist`` reads ``GROUP[127]`` and writes
it back flipped). The table ``trace/qualifiers.txt`` lists each of these
ports with its reason. Every other difference fails the check until its
cause is stated and the interface allows it.
