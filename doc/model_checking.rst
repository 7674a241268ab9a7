Model checking
==============

Two Murphi models check the parts of the top where requests meet: the gap
and merge protocol, as messages between the dispatcher, the contexts, the
held slots, the walk and software, and the dispatcher's flow-table
pipeline, cycle by cycle. They stand in ``model/murphi`` and are run by
``make model``, outside CI. The target needs the Debian package
``rumur``, which it checks for and never installs. It generates C with
rumur (4 threads), compiles it with ``cc -O2 -mcx16``, runs each verifier
with a limit of five minutes, and fails on an error, a deadlock or a run
past the limit.

Both models keep the scanner abstract. A DFA state stands for the
sequence number it belongs to: a byte at sequence b scanned from state b
leads to state b + 1, and from any other state to a sink state. A
committed end state therefore equals the in-order scan's exactly when
every byte before it was scanned once, in order, from the right start.
Fields that hold nothing (a free slot, an idle record, an end state not
yet written) are undefined, and rumur stops on any read of them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - gap_merge
     - 1 flow, 3 chunks, 2 contexts, 2 held slots, 4 passes, speculation
       off and on, joint start
     - 10,762,587
     - 38,468,672
     - 68 s
   * - flow_pipeline
     - 1 flow, 4 chunks of 1 to 3 beats, 2 contexts, 2 held slots
     - 319,338
     - 1,079,959
     - 14 s

Times are from one ``make model`` run on 4 threads with Rumur 2025.02.02.
Both end with ``No error found``. The joint start rule adds rules fired
(38,419,628 without it) but no state, because two single starts in a row
reach every state that one joint start does.

``make -f model/model.mk model-selftest`` runs two changed copies of the
joint rule, and each ends with an error: one that takes the second context
without its credit (``FIRST sent to a context without its credit``) and
one that records the second pass as candidate 0, so candidate 1 never gets
a pass (``walk ends with a state that differs from the in-order scan``).
A copy that only starts the second pass from candidate 0's state passed
(17,476,892 states). The walk then rescans, so that slip costs time and
not data, which the model does not judge.

Gap and merge model
-------------------

The flow has three chunks: [0,1), [1,2) and [1,3), so two chunks start at
the same sequence and one overlaps the other. They arrive in any order,
with ``CTRL.spec_en`` off or on. Each held chunk picks which of its four
candidate starts, if any, equals the in-order state (the first pass, the
last pass or none), and the pass of that candidate may overflow.

Every step is one message, taken in any order the protocol allows:

* a chunk arrives, is sorted, and is sent to a context (direct or
  continuation) or held;
* a held slot starts one speculative pass in a context with a free credit,
  or, with no pass started, the passes of candidates 0 and 1 together in
  two contexts with a free credit (a joint transfer to two partitions);
* a context sends MATCH, which returns its credit, and then DONE;
* the walk starts, steps, waits for a pass, commits or rescans;
* the flow ages out, is flushed (once) or reopened (once);
* the egress sends a committed record, a lost record or a partition
  record, in that priority.

A message that arrives in a state that does not expect it stops the run:
a DONE of a pass whose slot another chunk owns, a rescan DONE with no
walk waiting, a FIRST without the context's credit, a commit of a pass
with no records. The invariants and assertions check the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - What it asks
   * - Data
     - Every row write-back and walk end writes the in-order state. Every
       record leaving the egress comes from a scan that started in order.
   * - Order
     - The records of a flow leave in offset order, and none leaves after
       its lost record or belongs to an earlier opening of the flow.
   * - Ownership
     - A running pass points to a slot that still holds its chunk. The
       merge never reads an end state that no pass has written.
   * - Stranded chunk
     - A held chunk at or before the row's sequence always has a chunk in
       flight, a walk or a chunk at the ingress of its flow that will
       reach it.
   * - Drain
     - When everything has drained, an open flow's row holds the in-order
       state after all three chunks.
   * - Deadlock
     - A restart rule fires when everything has drained, so any state
       with only self-loops left is reported.

The model leaves out a second flow and a fourth chunk. The first full run,
with two flows and four chunks, passed 45 million states in five minutes
without finishing. With one flow and three chunks no chunk finds both
slots full, so the FULL drop is not reached. Also left out are sequence
wrap, which is datapath; match records other than one per scan at its last
byte; the partition's ring and the chunk's beats, since in the model a
FIRST carries the whole chunk; the age counter, replaced by an age-out
that may come at any time while a chunk is held; the second and third
candidates, which behave as the first and the last; and queued walks of
other flows. A joint start covers candidates 0 and 1 only, and the model
counts started passes, so a joint transfer that leaves out a disabled
partition's lower candidate, which then starts after the higher ones, is
not in it.

Flow-table pipeline model
-------------------------

The model steps once per core cycle. The ingress register takes a chunk
of 1, 2 or 3 beats (3 beats stands for 24 bytes or more) and presents its
first beat for a lookup (S0). The row comes out of the macro in S1, and
the chunk is sorted in S2. The records in flight, the held slots, the walk
engine and the write queue are updated in the same cycle by a DONE event
(at most one a cycle, as the two contexts share one upstream bus), a walk
step, a flush and an AHB access (one, to load the port). Within a cycle
the DONE, the walk step and the flush come before the S2 decision, which
sees their results through forwarding. The four chunks [0,1) to [3,4)
arrive in any order and at any time.

The only stalls are a first beat waiting for the flow-table port and a
walk waiting for its rescan, and the only bypasses are these:

* the decision in S2 goes to the chunks in S1 and S0;
* a write-back, a walk end or a closure goes to the chunks in S0, S1 and
  S2 in the cycle it is made;
* a lookup takes the newest queued write of its row over the macro's data.

The port serves a queued write ahead of a lookup only when two writes are
waiting, and otherwise in a cycle without a lookup. AHB goes ahead of
lookups. A write to a row with a write still queued replaces that entry.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - What it asks
   * - Newest value
     - The S2 decision sees the same row (open, state, sequence) and the
       same records in flight and walk as an atomic sort would at that
       moment. While a walk runs E is not compared, because every chunk is
       held then and the walk releases one held behind it as stale.
   * - Data
     - Write-backs and walk ends write the in-order state.
   * - Stranded chunk
     - As in the gap and merge model.
   * - Port
     - With only chunks of 24 bytes or more, and no AHB access or flush,
       no lookup waits for a write.
   * - Progress
     - From every state all chunks can end finished or dropped (a
       liveness property).

The model leaves out other flows and the compare on the flow number,
speculation (covered by the other model), the sweep (it runs with
``in_ready`` low, so it never meets a lookup), context credit, and DONE
events of several partitions in one cycle. The depth of the write queue
for four partitions is therefore not checked here.

Both models were written while a chunk's length still rode on its FIRST,
and they sort a chunk with its length known. The sort at the first beat
with the length on the last beat is not in them, and neither is a chunk
that turns out wholly before E at its last beat and returns with no byte
scanned.

Counterexamples and decisions
-----------------------------

Each counterexample below was found on a model that followed the plan.
The fix went into the model and is a rule of the interface specification,
and each became a directed case of the testbench's ``test=ordering`` run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A DONE overtakes its own chunk's MATCH at the egress, and the lost
       record or a commit that the DONE sets off leaves ahead of the
       match record.
     - high
     - The top takes a DONE, and whatever it sets off, only after every
       MATCH ahead of it from the same partition has left the arbiter.
     - ``test=ordering``, three cases: a flush while the match record of
       a finished chunk waits at the port, a flush with sixteen records
       waiting, and a commit behind the chunk's own records
   * - M2
     - A continuation starts from the end state of a speculative pass
       that was started in the context behind the flow's chunk, and its
       records are wrong.
     - high
     - A chunk follows its flow into context c only while the flow's
       chunk is the last one started in c. Otherwise it waits until the
       flow has nothing in flight and is sorted again.
     - ``test=ordering``: one context left for flow 5 and the passes of
       its held chunk, with the next chunk at many delays
   * - M3
     - The lost record's offset lies below a record already sent.
     - low
     - The offset stays the row's seq, and offset order does not apply to
       the lost record.
     - ``test=ordering``: sixteen match records wait at the port when the
       flush comes
   * - P1
     - A flush closes the row while a chunk of the flow is in S2. The
       chunk is sorted from the open row, and nothing cancels it.
     - high
     - Closures are forwarded into the sort stages like write-backs.
     - ``test=ordering``: a flush lands while three one-beat chunks of its
       flow are sorted, at 32 delays
   * - P2
     - A closure written in the cycle of a chunk's lookup is missed,
       because the lookup read the table first.
     - high
     - Every row write is forwarded to S0, S1 and S2 in the cycle it is
       made, and a lookup takes the newest queued write of its row.
     - ``test=ordering``: the flush case of P1, and a done event meeting
       the lookup of its flow's next chunk, with and without a chunk
       between
   * - P3
     - A lookup of a 24-byte chunk waits for a write-back, so the ingress
       waits for the port with chunks of 24 bytes.
     - medium
     - Lookups go ahead of queued writes unless two are waiting, and a
       second write to a row replaces the first.
     - ``test=ordering``: 24-byte chunks meeting the done write-back and
       walk end of the chunk before, and 96 flows of 24-byte chunks back
       to back, with a bench assertion that no first beat waits

M1, DONE ahead of its MATCH
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress takes a partition's MATCH into the arbiter, where it waits
behind committed and lost records, and the DONE behind it on the bus was
taken at once. The trace is short: chunk [0,1) runs direct, its MATCH
waits at the arbiter, its DONE writes the row, software flushes the flow,
and the lost record leaves ahead of the match record. The same path lets
a merge commit that the DONE sets off overtake the waiting record. So the
top takes a DONE only when the arbiter holds no MATCH of that partition.

M2, continuation behind a pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan sends a chunk that follows its flow's chunk in context c to c,
continuing from c's end state, as soon as c's credit is free and c has no
next chunk. Speculative passes also take free credits. In the trace chunk
[1,3) is held and its passes start. Chunk [0,1) goes to context 1 behind
pass 0. When [0,1) returns its credit, pass 3 takes context 1 as its next
chunk. Chunk [1,2) is then sorted, finds [0,1) in flight in context 1 and
waits for it. [0,1) ends, pass 3 starts and returns its credit, and
[1,2) is sent to context 1, continuing from the pass's end state, so its
records are wrong. With the rule, [1,2) may go to c only while c's last
started chunk is the flow's own. After [0,1) ends it is sorted again and
goes direct from the row that [0,1) wrote.

The same rule covers a DONE that comes while its successor waits at the
ingress. The DONE then sees nothing of the flow in flight and may start a
walk, and the waiting chunk, sorted again, is held behind it. Without the
second sort the chunk waits for a context that never takes it, which the
model reports as a deadlock.

M3, offset of the lost record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a chunk in flight is cancelled, its MATCH events may already have
left, at offsets past the row's seq. The lost record still carries the
row's seq, the first byte not committed, and comes after every other
record of the flow. The model checks only that nothing of the flow
follows the lost record.

P1 and P2, closures and writes in the sort stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan forwards write-backs and walk results into the sort stages, but
not closures. With three 8-byte chunks in consecutive cycles and a flush
in the third cycle, the first chunk is sorted in S2 in that cycle from a
row that is still open. With forwarding to S1 and S2 only, a flush in the
same cycle as a chunk's lookup is missed, because the lookup reads the
macro before the closure is written. The chunk then goes out as a chunk
of an open flow, and nothing cancels it. Every row write is therefore
forwarded to S0, S1 and S2 in the cycle it is made.

P3, a lookup waits behind a write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With write-backs ahead of lookups, a 24-byte chunk whose DONE comes in the
cycle before the next chunk's first beat makes that first beat wait one
cycle, so the plan's claim that a lookup never waits with chunks of 24
bytes or more does not hold. A DONE that starts a walk which ends at once
queues two writes to the same row, and the second costs another cycle.
Lookups now go first and writes use the cycles between first beats, which
a chunk of 3 beats or more always leaves. A second write to a row replaces
the queued one, and a lookup takes the queued value, so going first never
reads a stale row.
