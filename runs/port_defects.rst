Port defects of release 1.3
===========================

Release 1.3 (b842382) broke the interface specification at its ports in five ways, and the top's
constraints left the partitions' header banks out of the SRAM derate. Each defect below has a
directed case that fails on the release 1.3 RTL and passes on release 1.4's. The cases run in
``make ci-bench-extra``, so CI runs them on every landing. The figures come from the simulator runs
of each case at seed 1 and 0.8889 ns.

Close as a rescan starts
------------------------

A walk hands a rescan to the replay and goes idle, and the job waits for a free context. A close
aborted only the walk's state machine and cancelled only records already written, so a rescan
granted in the close's cancel cycle or later ran on. Its records came after the flow's lost record,
and its done event started a walk that wrote the row back open with the old group. A second path
has the same effect without a rescan: a walk request of the closing flow taken from the queue in
the close's write cycle, while the walk still named the previous flow.

In release 1.4 the gap unit hands no rescan of a closing flow to the replay, the replay withdraws a
waiting rescan of it, a walk request of the closing flow taken in that cycle is dropped, and the
close clears the rescan marks of the flow's slots.

Chunks held with no byte missing
--------------------------------

The sort compared a chunk with the end of the flow's chunk in flight, or with the walk's position,
and held every chunk beyond it, whatever the held slots already covered. An in-order burst behind
one held chunk filled the 16 slots, and FULL closed a flow that had lost no byte. A gap filler that
came during its flow's short walk was held too, with the chunk after it.

In release 1.4 a chunk of a flow whose walk or rescan runs waits in the beat queue until the walk
ends. A chunk that starts after the end of the chunk in flight waits as well while the flow's held
chunks cover every byte up to its start. The gap unit works out that coverage as a registered reach,
one slot every two cycles, and the sort compares the chunk's sequence with it beside the distance
compare. The interface's Sorting table, Continuation and Handshake sections give the new waits, and
the design review has row R28. ``test=ordering`` phase 9 sent a chunk right behind each gap filler
and asserted that no first beat waits. The chunk now waits for the filler's walk, which the new
Handshake reason allows, so the phase names those chunks and allows one wait among the next eight
first beats of each (bad inputs tried: a name removed, a name one chunk late, an added stall
elsewhere in the phase, each failing with one error).

Late chunk of a reopened flow
-----------------------------

FLUSH busy covers only chunks taken before the FLUSH write, and software's FLOW write reached the
sort at once. A chunk of the flushed flow taken after the FLUSH and waiting in the beat queue behind
a continuation was then sorted against the reopened row.

A first mend held the FLOW write in wait states until the earlier chunks of its flow were sorted.
With ``match_ready`` low the sort can stall at a chunk that waits for a context, so that write had
no bound, the fault of the stalled table read below. In release 1.4 the FLOW write goes to the table
at once and marks each chunk of its flow taken before it, and the sort drops a marked chunk as
closed. A throwaway case with ``match_ready`` low ended the write in 42 to 43 core cycles, where
the first mend never ended it.

Rest of a cut chunk
-------------------

The ingress took the rest of a chunk cut by a core reset, beats with ``in_first`` low, and the
dispatch head sent them with the cut chunk's old action and context, which have no reset. The
partition's RELEASE for those beats wrapped that context's unreleased count, so the cluster never
read idle again and MBIST never started. The ingress now drops every beat of a chunk whose first
beat it did not take, up to its last beat.

Table read behind a stalled egress
----------------------------------

A pipe's READ events shared the event queue with its MATCH events and left only while ``up_ready``
was high, and the top held ``up_ready`` low while its event queue for that partition was full
behind the stalled egress. The pipe now hands the two answer words to the events unit, which sends
them ahead of its queues whatever ``up_ready`` is, and the egress passes READ events straight to
the registers. Every answer now leaves the partition a cycle earlier than in release 1.3.

Directed cases
--------------

=========================  ==============================================  =========================
Case                       Release 1.3                                     Release 1.4
=========================  ==============================================  =========================
``test=rules_rescan_close``  BENCH FAIL, records after the lost record,      BENCH PASS
                           FLOW row reopened (FLUSH, age-out, MBIST drain)
``test=rules_queued_close``  BENCH FAIL (9 errors), row reopened at         BENCH PASS
                           FLUSH delays 181 to 191
``test=rules_inorder_held``  BENCH FAIL, lost record by FULL                BENCH PASS
``test=egress`` (8 flows)  BENCH PASS at seed 1, FAIL at seeds 2, 4 to 7,  BENCH PASS at seeds 1, 2,
                           11 and 12 (flow 553 closed by FULL)             4 to 7, 11 and 12
``test=rules_reopen``      BENCH FAIL (18 errors), records of the old      BENCH PASS
                           chunk, CLOSED 0, STALE 1, STATUS never idle
``test=rules_reset_tail``  BENCH FAIL (15 errors), STATUS never idle,      BENCH PASS
                           BIST_STATUS busy
``test=rules_stalled_read``  BENCH FAIL, class map read in wait states      BENCH PASS
                           2,101 cycles with ``match_ready`` low
=========================  ==============================================  =========================

SRAM derate
-----------

The top's constraints gave the SRAM instances 10% in place of 5% but left out
``fakeram_256x64``, the partitions' header banks, which flat timing reads with the partition
netlists. The pattern ``fakeram_256x*`` now takes them.

Not covered
-----------

- A close of a flow that software had set to group 127 through FLOW while it walked has no write
  cycle, so a rescan granted in that cycle still runs. No case reaches it.
- Speculative passes of a closing flow picked in the close's write cycle still start. They write
  only their slot's rows, and a released slot is never committed, so nothing shows at the ports.
- RESCAN counts a rescan that a close withdrew, as it counts one cancelled while it scans.
- While a flow walks, every chunk of it waits, also one behind a second gap, which is held only once
  the walk has ended. With speculation off a walk with rescans can stop the ingress for all flows
  for the walk's length (about 600 cycles in ``test=ordering`` phase 9).
- The phase 9 allowance of ``test=ordering`` cannot see the walk itself, so an unrelated stall in
  the eight first beats after a named chunk would pass, at most once for each named chunk.
- The first leftover beat of a cut chunk can meet ``in_ready`` low for the reasons that apply in
  front of a first beat, since the ingress cannot tell it apart until it is on the port.
- ``test=rules_reset_tail`` sends one 256-byte chunk through every context first, because the wrap
  of the unreleased count needed a context whose previous chunk ended past the rest's last byte.
  Its poll bounds (1,000 to 40,000 cycles) are the case's own, not figures of the specification.
