=============
Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Every
fault that could be shown is listed below with its fix and the test or
run that covers it. The fixes are in the plan and the interface
specification.

Test names are runs of the top-level testbench (``test=NAME``). Floorplan
and routing items are covered by records in ``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With all 64 contexts busy, 64 flows in flight filled the 64-entry
       pending-flow tracker, so a 65th flow's chunk behind a gap was
       dropped with the held buffer empty. At 12 contexts per pipe only 64
       of 96 contexts could run.
     - high
     - In-flight flows are found by comparing the arriving flow with the
       context records. The chain tracker covers held chunks only, and an
       in-order chunk never needs an entry.
     - ``test=gaps``: 64 streaming flows busy while a 65th gets a chunk
       behind a gap, which is held, not dropped
   * - R2
     - A gap that never closes kept its held rows, gap row and tracker
       entry for good. 64 such flows stopped all inspection, and a
       reused flow number sat behind the dead gap.
     - high
     - Held chunks age out. Software can flush one flow or all. A close
       releases the flow's slots, cancels its chunks in flight and sends
       one lost record.
     - ``test=gaps`` (age-out, one lost record, slots free again);
       ``test=review`` (flush, reopen, flush during a chunk)
   * - R3
     - One extra pipe turn per chunk and a separate bus cycle for each
       chunk start capped the rate at 7.62 B/cycle for the bench's mix
       and 7.11 at 64 bytes.
     - high
     - The accept bit of the target rides in the header and the entry,
       so the extra turn is taken only after an accepting end. The start
       rides beside the first beat, and a context's next chunk may start
       before the current one ends.
     - ``test=inorder``, figure against the goal of 7.9, with the
       64-byte figure recorded
   * - R4
     - With toggle handshakes, a core reset after an odd number of
       accesses repeated the last access, and a fabric reset alone
       caused a phantom access on the core side.
     - high
     - Four-phase request and acknowledge, each side waiting for the
       other's low and seeing a synchronized copy of the other's reset,
       and ERROR for an access cut by a core reset.
     - ``test=resets``: each reset alone in mid-access and between
       accesses after odd and even counts, then an access in the first
       cycle after it
   * - R5
     - With 64-wire upstream buses the channel mouth needed about 445
       wires against about 328 usable tracks.
     - high
     - Upstream events name only the context (34 wires), and every
       partition's ports sit at the west end of its channel edge. The
       mouth then carries about 250 wires, 76%.
     - ``runs/``: first top placement and global route, with channel
       overflow and the wire count at the mouth
   * - R6
     - At 12 contexts a ring held 160 bytes, and a 256-byte chunk
       stalled the one ingress stream for about 1,150 cycles.
     - medium
     - A chunk starts only in a context with room for 256 bytes, and
       ``CONTEXTS`` stays within 6 to 8. With the ring of rows, a chunk
       may start once its first 240 bytes fit. Its beats 30 and 31 then
       wait beside the beat queue until the last row of the chunk ahead
       has been read, never in the ingress.
     - ``test=inorder`` with 256-byte chunks, a bench assertion that the
       ingress never waits for credit; ``runs/`` first synthesis for the
       size
   * - R7
     - A core reset in mid-chunk left the flow's old row in the SRAM, so
       its next chunk was scanned from a stale state with no lost
       record. The flow table also powers up random.
     - medium
     - After a core reset every row is swept closed, with ``in_ready``
       low until done, and chunks of closed flows are dropped and counted.
     - ``test=resets``: core reset in mid-traffic, a chunk offered in the
       first cycle after it, old flows dropped until reopened
   * - R8
     - Two 8-byte chunks of one flow on consecutive beats. The second
       read the row before the first's update and was sorted as behind a
       gap. One-beat chunks needed three flow-table accesses a cycle.
     - medium
     - Results in the sort stages are forwarded to the next two lookups,
       the row is written once per chunk, and the ingress waits for the
       port only with chunks under 24 bytes.
     - ``test=review``: back-to-back one- and two-beat chunks of one
       flow; ``make model`` counterexamples as bench cases
   * - R9
     - A BIST start with traffic present either never began or let live
       contexts read March patterns, which report rule 8191.
     - medium
     - A start stops the ingress, lets the contexts finish, flushes every
       held chunk's flow, then runs. Tables are reloaded afterwards.
     - ``test=mbist``: BIST in mid-traffic passes every macro with no
       record from test patterns, and an injected fault is reported
   * - R10
     - Static drop shares of 0.6% and 1.8% gave exactly 3.0% at 1.25
       times full load.
     - medium
     - The top's share is 1.7%, so the sum is 2.3%, or 2.9% at 1.25
       times.
     - Sign-off drop at each level with ``test=full_load`` activity, and
       the project's script adding the two
   * - R11
     - 5,000 scan flops at 0.36 um2 left 0.05 um2 for each other top
       cell, less than any cell the flow may use.
     - low
     - Other cells are counted at 0.11 um2, and the outline follows the
       first netlist at 53%.
     - ``runs/``: first synthesis, cells and area per level
   * - R12
     - A row base of 255 or a group start above 252 wrapped, and rule
       8191 is the lost record. A partition idle at reset with ``wake``
       low got no resetting clock edge. One busy partition with the whole
       top left the partial ratio no margin.
     - low
     - The table compiler keeps within those bounds. Reset also enables
       each partition's root gate. The top's branches gate at a quarter
       of the traffic.
     - ``test=tables`` (table rules); ``test=resets`` with every
       partition idle; ``test=partial`` ratio on the first placed netlist

Second review
=============

The fixes of the first review changed the dispatcher and the held-chunk
handling, so the changed plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A flow sends 17 chunks in order, back to back. Each found the
       flow's previous chunk in flight and was held, so the 16 held
       slots filled and a healthy flow was closed.
     - high
     - A chunk that continues a chunk in flight goes to the same context
       with cont, and waits for that context's credit. One flow then runs
       at one byte every 8 cycles. With a beat queue of 12 the waiting
       chunk stopped the ingress at its twelfth beat, so the queue now
       holds 40 beats and a first beat is taken only with room for 32
       behind it. The waiting chunk is taken whole, and the ingress waits
       at the next first beat.
     - ``test=review``: eight 256-byte chunks of one flow in order, with
       no FULL, no lost record, exact records and no ingress wait inside
       a chunk. It failed with 7 waits at beat 12 on the 12-beat queue
       and passes on the 40-beat queue in the simulator and in the
       sign-off bench check.
   * - R14
     - A context holds two chunks. With one record per context, the
       match events of the chunk being scanned were tagged with the next
       chunk's flow once its FIRST was sent, and an arriving flow missed
       its own chunk still in the context.
     - high
     - The top keeps a current and a next record per context, compares
       arriving flows with both and switches at DONE. This costs
       64 x 2 x 53 = 6,784 flops, more than the first estimate gave the
       whole top, and the plan's sizing now counts it.
     - ``test=full_load`` and ``test=inorder`` with exact records while
       every context holds two chunks; ``runs/`` first synthesis for the
       flops
   * - R15
     - A walk misses on a slot and releases it while two of its passes
       still run. A new chunk takes the slot, and the late passes write
       their end states and records into its gap row. A merge that read
       a candidate before its pass ended took a stale end state.
     - high
     - A slot is freed only after all four of its passes have ended, and
       the merge waits for the matching pass's done bit.
     - ``test=gaps``: gaps closing while passes run, with every slot in
       use; ``make model``
   * - R16
     - A flush during a flow's chunk sent the lost record at once. The
       chunk's later matches followed it, its write-back overwrote the
       row that software had just reopened, and the new flow's records
       mixed with the old.
     - high
     - A cancelled chunk's remaining events are discarded and it writes
       nothing back. The lost record goes out only after the flow's
       contexts have drained, FLUSH stays busy until then, and software
       reopens the flow only after it.
     - ``test=review``: flush in mid-chunk, reopen in the first cycle
       that FLUSH reads not busy
   * - R17
     - A done event and a first beat of the same flow meet in the sort
       stages. The beat reads the row before the write-back and is held
       behind a gap that the done event just closed, while the done
       event saw no held chunk and started no walk. The chunk sits until
       it ages out and closes the flow.
     - high
     - A done event that meets a first beat in the sort stages is
       forwarded into the sort decision, and the walk it starts includes
       a chunk held in the same cycles.
     - ``test=review``: a done event in the same cycle as the next first
       beat and one or two cycles either side; ``make model``
   * - R18
     - A retransmission starts before the expected sequence and ends
       after it. Scanned whole from the state at E, it repeated old
       matches and gave wrong new ones. Held, it never equalled E, so
       the walk stopped at it for good.
     - medium
     - Bytes before E are skipped and the rest scanned, both at dispatch
       and in the walk. A held chunk wholly before E is released, and
       one partly before it is rescanned from R with the same skip.
     - ``test=gaps`` and ``test=review``: overlaps of 1 to L - 1 bytes,
       in order and behind a gap

Model checking and first netlists
=================================

The Murphi models and the first synthesis of both levels found the faults
below in the plan as the second review left it. The model findings keep
their numbers from Model checking, which gives their traces.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A chunk's MATCH waits at the egress behind committed records, and
       its DONE, taken at once, writes the row. A flush then sends the
       lost record ahead of the match record, and a commit that the DONE
       sets off can overtake it the same way.
     - high
     - The top takes a DONE, and whatever it sets off, only after every
       MATCH ahead of it from the same partition has left the arbiter.
     - ``test=ordering``, three cases: a flush while the match record of
       a finished chunk waits at the port, a flush with sixteen records
       waiting, and a commit behind the chunk's own records
   * - M2
     - A held chunk's pass takes context c as its next chunk behind the
       flow's chunk there. The flow's following chunk is sent to c as a
       continuation and starts from the pass's end state, so its records
       are wrong.
     - high
     - A chunk follows its flow into c only while the flow's chunk is the
       last one started in c. Otherwise it waits until the flow has
       nothing in flight and is sorted again, normally direct from the
       row.
     - ``test=ordering``: one context left for flow 5 and the passes of
       its held chunk, with the next chunk at many delays
   * - P1
     - Three 8-byte chunks of a flow in consecutive cycles, and a flush in
       the third. The first chunk is sorted in S2 from the row that is
       still open, and nothing cancels it.
     - high
     - Closures are forwarded into the sort stages like write-backs.
     - ``test=ordering``: a flush lands while three one-beat chunks of its
       flow are sorted, at 32 delays
   * - P2
     - A flush whose closure is written in the cycle of a chunk's lookup.
       The lookup has read the table before the write, and forwarding to
       S1 and S2 misses it.
     - high
     - Every row write, software's included, is forwarded to S0, S1 and
       S2 in the cycle it is made, and a lookup takes the newest queued
       write of its row.
     - ``test=ordering``: the flush case of P1, and a done event meeting
       the lookup of its flow's next chunk, with and without a chunk
       between
   * - P3
     - A 24-byte chunk whose DONE comes in the cycle before the next
       first beat makes that lookup wait, and a walk that ends at once
       queues a second write. The ingress waits for the port with chunks
       of 24 bytes, against the plan.
     - medium
     - Lookups go ahead of queued writes unless two writes are waiting,
       and a second write to a row replaces the queued one.
     - ``test=ordering``: 24-byte chunks meeting the done write-back and
       walk end of the chunk before, and 96 flows of 24-byte chunks back
       to back, with a bench assertion that no first beat waits
   * - R19
     - The top's first netlist had 62,119 cells and 16,086 registers
       against the 24,000 cells expected, and grew to about 73,700 cells
       and 21,000 registers with the full RTL, over the 48,000 cells that
       sign-off allows. Most of it is the context records and the queue
       that held a whole chunk's beats until its length was known.
     - high
     - The chunk's length rides on its last beat, so beats stream through
       to the partitions with a few entries of queue, and the context
       records are stored by partition. That brought the top to 53,617
       cells at the RTL freeze. The records and their compare logic are
       function, so the specification's planned size of the top was
       corrected to 40,000 cells (at most 60,000) from that netlist.
     - Sign-off ``size`` of the top (53,589 cells counted, buffers and
       ties aside)

Runs after the freeze
=====================

A four-state run of the placed top, the seeded random case and directed
cases written from the interface specification found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - On a single-slave bus ``ahb_hready`` is the slave's own
       ``ahb_hreadyout``. The flop that keeps an address phase taken in
       the last fabric reset cycles was loaded only while ``ahb_hready``
       was high, so from power-up or a scan load with that flop at 1 and
       ``ahb_hreadyout`` low, both held through the whole reset. The slave
       then started an access that no master had made. A netlist run from
       an all-unknown start kept ``ahb_hreadyout`` unknown, and the
       unknown access reached the core side.
     - high
     - An address phase taken in the last two reset cycles is held by a
       two-stage shift with no feedback, so every start value is gone
       after two fabric cycles of reset.
     - Four-state reset check of the top (``ci-target-reset-x-rxe_cluster``)
       with ``ahb_hready`` driven from ``ahb_hreadyout``. It failed with
       3,731 unknown samples on the routed top and passes on a netlist of
       the fixed RTL. ``test=resets`` starts accesses 0, 1 and 2 cycles
       after a fabric reset's release, so one is taken at the last reset
       edge, and the next reset shows whether the slave let go of it.
   * - N2
     - An MBIST run ends with a sweep of the flow table. The sweep request
       reaches the table on the dispatcher's gated clock, which has stopped
       once the March ends, so the sweep started a cycle after the run's
       fixed two-cycle wait. BIST_STATUS read done and BIST busy cleared
       while STATUS still read the sweep busy for about 2,000 cycles.
     - medium
     - The SWEEP state ends the run only on a fall of ``sweep_busy`` that
       follows its rise, whatever the request's latency.
     - ``test=mbist_sweep`` reads STATUS just after BIST_STATUS reads done.
       It failed with one error before the fix and passes after it.
   * - R20
     - A flow behind a gap left open is flushed while one of its chunks
       waits in the beat queue behind a continuation chunk that waits for
       its context's credit. FLUSH reads not busy, software reopens the
       flow at a new sequence, and the old chunk is sorted against the new
       row. It is held far ahead, ages out and closes the new flow with a
       lost record that no close explains. 37 of 1,000 seeds failed so.
     - high
     - FLUSH stays busy until every chunk taken before the write has been
       sorted, by a copy of the chunk queue's write position taken with
       the request. Such a chunk of the flushed flow that finds the flow
       closed is dropped as cancelled and not counted in CLOSED.
     - ``test=random_81``, and seeds 1 to 1,000 of the random case
   * - R21
     - FULL closes a flow while match records wait at the east edge, and
       software writes FLUSH for it as the interface asks. The write ends
       with ERROR and does nothing, because FLUSH busy covers every closing
       and lost record, while the interface names only a busy flush as a
       cause of ERROR.
     - medium
     - The RTL follows the interface. A FLUSH write is refused only while
       FLUSH is busy from the previous FLUSH write. One flop, set by the
       write and cleared when FLUSH is not busy, marks that time.
     - ``test=flush_after_full``
   * - R28
     - A 256-byte chunk of a flow is held at E + 256, and the 256 bytes at
       E go direct. Every chunk from E + 512 on starts after the end of
       the chunk in flight and is held, though no byte before it is
       missing, so 16 in-order chunks fill the held buffer and FULL
       closes the flow. A gap filler that comes during the short walk of
       its flow is held too, and so is the chunk after it, so eight flows
       with one gap each need 17 slots.
     - high
     - Only a chunk behind a missing byte is held. A chunk of a flow
       whose walk is in progress waits in the beat queue until the walk
       has ended. A chunk that starts after the end of the chunk in
       flight waits as well while the flow's held chunks cover every
       byte up to its start. Each held slot names the lowest slot of its
       run of held bytes, so the gap unit gives the sort the first byte
       of the run that ends just before the chunk, and the sort compares
       it with the end of the chunk in flight.
     - ``test=rules_inorder_held`` (an in-order burst behind one held
       chunk, and gap fillers during walks), ``test=rules_held_run_order``
       (held runs whose chunks arrive out of order), ``test=egress``
   * - R29
     - Sixteen flows each have a 160- to 224-byte chunk scanning, and a
       chunk of 3 to 5 beats behind a gap follows for each flow, back to
       back. Each of these waited at least two cycles in the sort while
       the held run's reach was loaded and settled, and as long again for
       each held slot it stepped over or while the flow's last held chunk
       was still being written. A 3-beat chunk then took 5 cycles to
       decide, the backlog passed the 8 beats that a first beat allows,
       and ``in_ready`` fell in front of held chunks.
     - high
     - The run's first byte is kept per slot and found in two cycles,
       beside the lookup, so a hold is decided in the cycle it was before
       the held run was added. A held chunk's length is taken as its
       final beat arrives, so every slot ahead of a sorted chunk has it.
     - ``test=rules_held_ready`` (four rounds of 16 held chunks at an
       ingress that never pauses, and runs of held chunks that grow
       while their flows' first chunks scan)

Joint transfer of release 1.2
=============================

Sending a speculative chunk down the bus once for the passes of several
partitions changes the dispatcher, the gap unit and the partition's chunk
start, so the change was reviewed in the same way before its RTL was
written. The review's items R13 to R15 are numbered R22 to R24 here, since
R13 to R15 above name items of the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - A held 6-byte chunk sent jointly goes down as a SINGLE, whose
       ``aux[15:8]`` is its last byte index. Either all four partitions
       start from the same state while the top credits them as
       candidates 0 to 3, so a gap closing on candidate 2 commits the
       wrong pass and writes a wrong state to the flow row, or the mark
       is read from the index bits and an ordinary short chunk starts
       from its state plus the partition's index.
     - high
     - The mark exists on FIRST only and is never read on SINGLE. A
       speculative chunk of 8 bytes or less goes one pass at a time,
       unmarked.
     - ``test=joint``: held chunks of 1 to 8 bytes behind gaps that close
       on each of the four candidates, and direct chunks of 1 to 8 bytes
       in each partition alone, with records and flow rows checked.
       ``make ci-joint-ports`` checks at the partition ports that those
       passes go as unmarked SINGLEs from S to S + 3.
   * - R23
     - The free-context pick is the top's worst path (+8.7 ps at SS with a
       late clock on its register), and an AND of four partitions' open
       bits per slot with a joint-or-single choice puts at least one more
       gate on it. Its void check also covers one context, so a direct
       FIRST that took partition 2's slot s in the cycle before could meet
       a joint FIRST to slot s with no credit and overwrite a direct
       flow's ring.
     - high
     - A per-slot vector of slots open in every enabled partition is
       registered on its own and searched beside the existing pick. A
       result is voided against a record written in the last two cycles
       in any partition and against a partition disabled since, and the
       gap unit chooses joint or single one cycle later.
     - ``test=joint``: a direct chunk takes the only slot open for a joint
       transfer in each partition, sent at a range of delays around the
       joint transfer's own time. ``make ci-joint-ports`` counts FIRSTs
       against CREDITs for every slot of every partition and needs direct
       chunks one and two cycles ahead in each partition. Sign-off's setup
       at SS without a clock moved by an ECO (+35.8 ps in the release 1.2
       run, with the pick searched per partition).
   * - R24
     - Release 1.1 had full load at 65.9 mW and partial at 21.0 mW
       (31.9%). The new window has no ingress, downstream or egress
       traffic, so the top draws less than its 16.2 mW there while the
       partitions gain about 1.5 mW, and the ratio is estimated at 33% to
       35%.
     - medium
     - The ratio is measured again on the new window. If it is over 35%,
       the top's branch gating in the partial case is improved at its
       cause, and the workloads stay as defined.
     - ``make targets``' power ratio on the routed release 1.2 levels:
       33.25% (60.7 mW at full load, 20.2 mW partial), so the gating was
       left as it is (run record Release 1.2)

Power recovery of release 1.3
=============================

The plan's change for release 1.3 recovers standard-cell power with the
function unchanged. Its review's items R16 to R18 are numbered R25 to R27
here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - With release 1.2 at 60.73 mW at full load and 20.19 mW partial, a
       saving inside the partition copies lowers the full-load figure
       about four times as much as the partial one, and so raises the
       partial ratio. Gating the record banks where they are not written
       gives 19.00 / 55.99 = 33.9%, worse than release 1.2. The plan also
       quoted release 1.1's breakdown, taken before the banks were gated.
     - high
     - The targets are 10% less at full load (54.6 mW) and 10% less in
       the partial case (18.2 mW). The breakdown is taken again on
       release 1.2, and every lever is judged by its saving in both
       windows.
     - ``make targets``' power ratio on the routed release 1.3 levels,
       and the per-lever table of the run record Standard-cell power
       recovery for release 1.3
   * - R26
     - A round-robin turn pointer that advances in every cycle is gated
       to load only when a context has a byte ready. Matches of two flows
       can then leave one cycle apart in the other order, which the
       scoreboard allows, so bench runs can pass, and the equivalence
       proof compares the new netlist only with the new RTL. Gated on any
       work in flight, the scan pipe's pointer passed 11 of the 12 bench
       runs; gated on a ready byte, it passed 7, since the header turn of
       an ended chunk then waits for another context's byte.
     - high
     - RTL changes are limited to enables where nothing reads the value
       that is no longer loaded. Every port of the top and of each
       partition copy is recorded in every cycle of the twelve bench runs
       on release 1.2's RTL and compared with release 1.3's RTL and final
       netlists. A difference fails unless the interface allows it and a
       qualifier with its reason says so.
     - ``make targets``' trace comparison on the RTL and on both levels'
       final netlists, and its self-test on a copy with the scan pipe's
       turn pointer gated on a ready byte, which differs in all twelve
       runs
   * - R27
     - The beat queue writes only with ``beat_valid``, the pipe stages
       load only with their valid and the match port only when its output
       is free. With 16 of 16 contexts busy in every partition at full
       load these enables are on anyway, so gating them recovers nothing.
     - medium
     - Only register groups that the breakdown shows clocked in every
       cycle without need are changed. The flow-table write queue, named
       as an example, is behind gates that synthesis inferred and draws
       0.018 mW, so it was left.
     - The breakdown by register group before and after, in the run
       record Standard-cell power recovery for release 1.3
