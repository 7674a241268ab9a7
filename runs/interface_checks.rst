Checks of the meeting rules that had none
==========================================

The requests-that-meet tables of the interface marked six rules as kept by the design but checked by
no run: a flow-table access against the sweep of an MBIST run, two causes of FLUSH busy in one
cycle, a chunk at the ingress against a replayed pass for one free context, and MBIST started against
records not yet taken, against a busy flush and during the sweep. The count in CLOSED of a chunk
taken before a FLUSH of a flow already closed by age or FULL was not checked either, and no run
reached a close during a merge walk or a stale slot found by a walk.

We added five directed cases (``test=rules_*``, written by ``model/make_cases.py``) to the cases kept
apart from the sign-off bench. ``make ci-bench-extra`` runs them in the sign-off testbench, which
checks every record against the reference model and every register read against its expected value.
Three of them need requests to meet inside the cluster in a given cycle, which the ports can't show,
so ``make ci-rules-reach`` runs them again in the wrapper testbench with counters bound into the
dispatcher, its flow-table unit and the gap unit (``tb/rxe_rule_monitors.sv``). A case passes there
only with BENCH PASS and REACH PASS, so a case that no longer brings its requests together fails.

Rules and their checks
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Rule
     - Check
     - Run
   * - Flow-table access and the sweep after MBIST
     - FLOW[2047], the last row swept, is read back to back from the MBIST start. Every read must end
       with ERROR or find the row closed (group 127), and at least one must be refused. The March
       leaves the rows with group 0, so a read served before the sweep reached the row fails.
     - ``rules_mbist`` phase 6
   * - Two causes of a close in one cycle
     - AGE_LIMIT lowered under the held chunks of two flows, then FLUSH of one, in 48 alignments, and
       a chunk that finds no free slot sent with its flow's FLUSH write, in 108 alignments. Each flow
       must send exactly one lost record at the row's seq, every FLUSH write must end OKAY and FLUSH
       must read not busy again. AGED, FULL and CLOSED must stay within the counts that either order
       gives.
     - ``rules_close`` phases 2 and 5
   * - FULL and an age-out of one flow in one cycle
     - Sixteen chunks of one flow take every slot behind a gap, then AGE_LIMIT is lowered while the
       flow's next chunk behind the gap arrives, in 64 alignments. Each flow must send exactly one lost
       record at the row's seq, and a FLUSH written after it must end OKAY and read not busy once the
       record has come. Either the chunk counts in FULL, or the flow in AGED and the chunk in CLOSED, so
       FULL + AGED and FULL + CLOSED must both read 64.
     - ``rules_close`` phase 8
   * - A chunk and a replayed pass for one free context
     - With partition 0 alone enabled, 16 chunks of 256 bytes take every context, then a chunk of a
       new flow waits for one. A second round repeats this with a held chunk ahead of that chunk, so
       its four passes wait too. Both rounds send the same bytes, with a record at byte 15 or earlier,
       and the chunk's first record must come at most 16 cycles later in the second round, counted
       from the first chunk of the round. The contexts free about 32 cycles apart, so a chunk that
       loses the first free context to a pass misses this by far.
     - ``rules_context`` phases 2 and 3
   * - MBIST start and records not yet taken
     - ``match_ready`` is held low from before the start for 30,000 cycles, over the records of 16
       chunks and, in a second run, over one record with every chunk ended. BIST_STATUS must read
       busy and not done at the end, and done no earlier than a March and a sweep (22,528 cycles)
       after ``match_ready`` rises, with every record as the model expects.
     - ``rules_mbist`` phases 2 and 3
   * - MBIST start and a flush still busy
     - A FLUSH of every flow whose lost records wait at the east edge for 30,000 cycles, and a FLUSH
       of every flow that walks the whole flow table with the east edge empty. FLUSH must still read
       busy at the end of the hold, and BIST done must come no earlier than 22,528 cycles after the
       flush has ended.
     - ``rules_mbist`` phases 4 and 5
   * - MBIST start during the sweep
     - A core reset, then BIST_CTRL written 40 and 800 fabric cycles after the release. STATUS must
       read the sweep and BIST busy after the write, done must come no earlier than two sweeps and
       a March after the release (24,576 cycles), with pass and no fail bit, and a chunk offered from
       the release on must not be taken before.
     - ``rules_mbist`` phases 7 and 8
   * - CLOSED for a chunk taken before a FLUSH of a closed flow
     - Twelve flows closed by age and 24 closed by FULL, each then sent one chunk at a delay that steps
       it from before its FLUSH write to after it. The testbench times each write on the bus, and
       CLOSED must lie between the number of chunks taken after their write ended and that number
       plus the chunks taken before or during it. The interface now states this range.
     - ``rules_close`` phases 3, 5 and 6
   * - Close during a walk
     - Chains of 4 to 8 held chunks whose passes kept records, the gap filled with ``match_ready``
       low, so the walk holds committed records when FLUSH (three times) or an age-out (once) closes
       the flow. Records before the walk's start must all come, the lost record must carry the walk's
       start or end, and the row must keep that seq.
     - ``rules_walk`` phases 2 to 5
   * - Stale slot found by a walk
     - Chains of three held chunks with a copy of the second and a chunk inside the first, passes with
       and without records. The walk must release both after a commit, STALE must count them, and
       records, counters and the row must match the model.
     - ``rules_walk`` phases 6 and 7

Results
-------

=====================================================  =============  ==========================
Rule or case                                           Before         After
=====================================================  =============  ==========================
Flow-table access and the MBIST sweep                  no check       pass
Two causes of a close in one cycle                     no check       pass
FULL and an age-out of one flow in one cycle           not reached    reached 3 times, pass
Chunk and replayed pass for one context                no check       fails, listed
MBIST start and records not taken                      no check       pass
MBIST start and a busy flush                           no check       pass
MBIST start during the sweep                           no check       pass
CLOSED around a FLUSH of a closed flow                 no check       pass
Close during a walk, stale slot found by a walk        not reached    reached, pass
AGE_LIMIT raised from 0 under young held chunks        no check       fails, listed
=====================================================  =============  ==========================

On the present RTL ``make ci-bench-extra`` passes ``rules_mbist``, ``rules_close`` and
``rules_walk``, and ``make ci-rules-reach`` passes both cases it runs. The four-state run of
``tools/sim.mk`` gives the same verdicts and the same lines for all five cases. The sign-off
command's lock, design and bench checks still pass, with the bench's twelve runs unchanged
(``signoff run signoff/rxe_cluster.toml --only lock,design,bench --out build/so_bench -j 2``).

The counts below are from the run that added phase 8 of ``rules_close`` (``make ci-bench-extra
ci-rules-reach``), in which all seven extra cases passed. The four-state run of ``tools/sim.mk``
for ``rules_close`` alone passed with the same RULE lines. The testbench's new counter-pair
operation leaves the twelve sign-off runs alone: their lock, design and bench checks passed (16 of
16 bench items) with the same figures as before the change (``bench_inorder_bytes_per_cycle=7.99``,
``bench_partial_bytes_per_cycle=2.01``, ``bench_idle_start_ns=17346`` and the rest).

.. code-block:: text

   rules_mbist BENCH PASS                 1864 ms
   rules_close BENCH PASS                  702 ms
   rules_walk BENCH PASS                  331 ms
   REACHED FLUSH with age-out 5, FLUSH with FULL 8, FULL with age-out 3, waiting FLUSH with another cause 14
   REACHED walks closed while active 4 (4 with records queued), slots released by walks 12 (12 after a commit)

Some lines that the runs print:

.. code-block:: text

   RULE 22630 cycles since mark 3, allowed 22528 to 0
   RULE 22579 cycles since mark 2, allowed 22528 to 0
   RULE FLOW[2047] read refused 1003 times in the MBIST run, served 22635 cycles after the start: 0x00007f00
   RULE MBIST started 1841 cycles after the core reset, STATUS then reads 0x00000005
   RULE MBIST started in the sweep reads done 24677 cycles after the core reset (at least 24576)
   RULE AGED reads 96, allowed 48 to 96
   RULE CLOSED reads 11: 0 counted before, 7 chunks taken after their FLUSH write, 5 before or during it
   RULE CLOSED reads 23: 0 counted before, 14 chunks taken after their FLUSH write, 10 before or during it
   RULE FULL and AGED read 35 and 29, their sum allowed 64 to 64
   RULE FULL and CLOSED read 35 and 29, their sum allowed 64 to 64

In phase 8 the chunk won in 35 alignments and the age-out in 29. The three alignments in which
both reached the idle closing engine in one cycle went to FULL, and each of them sent one lost
record::

   REACH FULL and age-out of flow 2009 offered to the closing engine in one cycle at 74945.0 ns
   REACH FULL and age-out of flow 725 offered to the closing engine in one cycle at 89521.5 ns
   REACH FULL and age-out of flow 1503 offered to the closing engine in one cycle at 101284.8 ns

With every slot held by one flow, the lowered limit ages that flow out at the first compare turn,
whatever the prescaler's phase, so only the chunk's delay (0 to 15 cycles) and the wait before it
(four steps) move the meeting. The reach monitor counts this pair only while the closing engine is
idle, where the order is decided. ``make ci-rules-reach`` now requires each of the three pairs of
causes to be reached, not only one of them.

A first version of phase 8 sent the held chunks right behind the flow's first chunk. In 9 of 64
alignments the close then came before that chunk's done event and cancelled it, so the lost record
carried its start (``lost record flow 1108 rule 8191 offset 0x015b13, expected ... 0x015b50``). The
interface allows this (FLUSH of f against the done event of f's chunk in flight), and the phase now
waits for the first chunk to end.

In both CLOSED lines one of the chunks taken before or during the write went uncounted and the rest
counted, so both outcomes that the interface allows occur. In every alignment of phase 2 the age-out
closed both flows (AGED 96), also in the five cycles where the FLUSH arrived with it.

Two cases fail on the present RTL and are listed in ``tb/pending``, so CI leaves them out and ``make
bench-extra-misses`` runs them:

``rules_context``: the chunk's first beat is taken 1,822 cycles after the round's first chunk in both
rounds, but its first record comes 39 cycles later in the second round::

   RULE latency 2: the first record of flow 805 came 2167 cycles after chunk 1 was taken
   RULE latency 3: the first record of flow 2006 came 2206 cycles after chunk 19 was taken
   [22892.300 ns, cycle 25780] ERROR latency 3 exceeds latency 2 by 39 cycles, at most 16 allowed

The wrapper testbench's trace (``+rules_trace``) shows a pass granted the context that frees first,
while the ingress holds first beats, and the chunk taking the next one 21 cycles later::

   TRACE a pass or rescan takes a context at 19050.7 ns, first beats held at the ingress
   TRACE a direct chunk takes a context at 19069.4 ns

The first beat is taken only once a context is free, and the waiting pass is granted that context in
the cycle it frees, before the chunk has reached the sort. The interface has the chunk at the ingress
take the context ahead of any waiting pass.

The fix holds passes and rescans back while the open contexts are no more than the undecided chunks,
or one more than them with a first beat waiting at the port (a registered flag from the ingress).
``test=rules_context`` then passed, with the chunk's first record as early in the second round as in
the first, and the case moved into ``ci-bench-extra``. Sign-off's lock, design and bench checks of
the top passed on the fixed RTL (16 of 16 bench items, in-order 7.99 unchanged), as did
``ci-bench-extra`` (7 of 7), ``ci-random`` (7 seeds), ``ci-walk-rate`` and ``ci-gates-idle``.

``rules_age``: AGE_LIMIT raised from 0 to 16 while four chunks held for about 100 cycles wait closes
one of their flows at once::

   [14102.328 ns, cycle 15881] ERROR lost record not expected: flow 1806 rule 8191 offset 0xc113ab
   [14840.300 ns, cycle 16712] ERROR counter AGED reads 1, expected 0

While the limit is 0 every slot compares as expired at its turn, and age-out is enabled as soon as
the limit is not 0, so the first such slot ages out before its turn compares it with the new limit.
The interface has a slot age out no earlier than (AGE_LIMIT - 1) x 256 + 1 cycles after it was held.

The fix compares a slot as expired at its turn only while the limit is not 0, so a slot held while
aging was off is judged against the new limit at its next turn. ``test=rules_age`` then passed
(``make bench-extra-misses BENCH_EXTRA_MISSES=rules_age``), the case moved into ``ci-bench-extra``,
and sign-off's lock, design and bench checks of the top passed on the fixed RTL (16 of 16 bench
items).

Each check failing once
-----------------------

Every check was run on a copy of the RTL changed under ``build/``, or on a copy of its case with an
expected value changed, and failed there. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Change
     - First error
   * - MBIST and records not taken
     - ``core_idle`` without ``~egress_busy & ~match_valid`` (``rxe_flow_core.sv``)
     - ``read 0x00000006 at 0x00044, expected 0x00000001`` (phase 3)
   * - MBIST and a busy flush
     - the flow-table unit's ``busy`` without ``closing | flush_pending``
       (``rxe_dispatch_table.sv``)
     - ``read 0x00000006 at 0x00044, expected 0x00000001`` (phase 4)
   * - MBIST during the sweep
     - the MBIST start condition ``core_idle && !sweep_busy`` made ``core_idle || sweep_busy``
       (``rxe_mbist.sv``)
     - ``MBIST started in the sweep was done 22709 cycles after the core reset, expected at least
       24576``
   * - FLOW read after the MBIST sweep
     - expected group 127 changed to 126 in the case
     - ``FLOW[2047] reads 0x00007f00 ..., expected group 126``
   * - One lost record for two causes
     - a close that finds its row closed writes it again (``rxe_dispatch_table.sv``, the DECIDE
       state's closed-row branch never taken)
     - ``lost record not expected: flow 1736 rule 8191``
   * - CLOSED range
     - base count 0 changed to 15 in the case
     - ``CLOSED reads 11, expected 22 to 27``
   * - Chunk against a pass
     - a direct chunk yields to a waiting pass (``do_send = free_valid & ~start_valid``,
       ``rxe_dispatch.sv``)
     - ``latency 3 exceeds latency 2 by 127 cycles``
   * - Close during a walk
     - ``walk_abort`` tied to 0 (``rxe_gap.sv``)
     - ``record not expected: flow 1133 rule 2849``
   * - Stale slot found by a walk
     - ``class_stale`` tied to 0 (``rxe_gap.sv``)
     - ``lost record not expected: flow 512`` (the slot is never released and ages out)
   * - Reach of the rule cases
     - the first version of ``rules_close``, whose FLUSH always came after the age-out
     - ``REACH FAIL: not reached: FLUSH with age-out in one cycle, FLUSH with FULL in one cycle``
   * - FULL and an age-out in one cycle
     - the age-out taken also when FULL is offered with it (``age_ack`` without ``!close_req``,
       ``rxe_dispatch_table.sv``)
     - ``counters FULL and AGED read 35 and 32, expected a sum of 64 to 64``
   * - FULL and an age-out in one cycle
     - expected FULL + AGED changed from 64 to 65 in the case
     - ``counters FULL and AGED read 35 and 29, expected a sum of 65 to 65``
   * - Reach of FULL with an age-out
     - a copy of ``rules_close`` whose phase 8 chunks wait 64 cycles more
     - ``REACH FAIL: not reached: FULL with age-out in one cycle`` (with BENCH PASS, every flow
       aged out first: FULL 0, AGED 64)

The twelve sign-off bench runs all pass with the ``age_ack`` change above, which counts one flow
in both FULL and AGED when the two meet, so among the project's runs only ``rules_close`` catches
it, and sign-off's mutants do not count that case.

Three RTL changes were not caught and show where the checks are weak. With ``core_idle`` ignoring
the east edge, the phase that holds the records of 16 chunks still passes, because the partitions
stall with their records and the contexts stay busy, so only the phase with a single record catches
it. Removing ``!sweep_busy`` from the MBIST start alone changes nothing at the ports, since
``core_idle`` and the flow-table unit's busy also cover the sweep, and removing all three made the
reset sweep itself misbehave (``in_ready rose 2300 cycles after reset``). The change in the table
lets the start pass over the sweep instead, which the check catches.

Closing a flow with passes running
----------------------------------

Sign-off's mutant draw of the top left one survivor in the closing of a flow:
``kind[c][k] != KIND_SPEC`` stuck at 1 in ``cancel_hot`` (``rtl/rxe_dispatch_records.sv`` line
291). With it a closing also cancels the flow's speculative passes. The cancel itself is harmless,
since a closed flow commits nothing, but the lost record then goes with a pass, and a pass's done
event never sends one. Two cases lose the record. With no chunk of the flow in flight, the passes
alone make ``cancel_in_flight`` high, so the closing engine leaves the record to a done event that
never sends it. With the flow's chunk in a context and a pass started behind it there, the pass is
the context's latest record and takes the lost bit from the chunk. The draw applies the change to
one unrolled instance, record 1 of context 6 (its netlist gates the compare of that context's
second record and its bank-local ``latest`` bit 6), which no bench run had closed a flow on.

``test=rules_cancel`` steers the pass there at the ports. Six 256-byte chunks fill contexts 0 to 5
of partition 0, so the held chunk's joint transfer takes slot 6 in every partition. Each round
retires one more record in context 6, so successive rounds alternate its record slot. Two rounds
FLUSH the flow while its passes run, two let it age out (AGE_LIMIT 4), and two FLUSH it while its
64-byte chunk and a joint pass behind it share context 6. There the held chunk comes 160 cycles
after the chunk, once context 6 has returned its credit, and in the second round the chunk waits
450 cycles for context 6's pick count to run down. A trace of a copy of the RTL with prints showed
every round as intended, for example round 1 of the last pair::

   apply p0 ctx6 rec0 kind 0 flow 696 joint 0
   apply p0 ctx6 rec1 kind 2 flow 696 joint 1
   cancel flow 696 ctx6 hit 11 kind0 0 kind1 2 latest 1 inflight 1
   retire ctx6 head 0

``make rules-cancel-selftest`` builds two copies of the RTL, one with the term replaced by
``1'b1`` on every record and one with it true for record 1 of context 6 alone, and requires
``test=rules_cancel`` to fail on a missing lost record::

   every:     ERROR no lost record for flow 1454 (phase 2), 1660, 547, 164, 696 (phases 3 to 6)
              BENCH FAIL (20 errors)
   context6:  [18475.728 ns, cycle 20806] ERROR no lost record for flow 1660
              [58307.856 ns, cycle 65662] ERROR no lost record for flow 164
              [80044.320 ns, cycle 90140] ERROR no lost record for flow 696
              BENCH FAIL (16 errors)

=====================================  ==============  ==============  ==============
Run of ``test=rules_cancel``           RTL             every record    context 6, rec 1
=====================================  ==============  ==============  ==============
Verdict                                BENCH PASS      BENCH FAIL      BENCH FAIL
Phases without their lost record       none            2 to 6          3, 5 and 6
=====================================  ==============  ==============  ==============

The full change was also run on ``test=review`` and ``test=joint_modes``, which it fails (``no
lost record for flow 916``), so only the single instance survives the sign-off runs. ``make
ci-bench-extra`` passed all 11 cases with ``rules_cancel`` added, and regenerating every case with
``python3 model/make_cases.py`` changed no other file. The case relies on the free pick's order and
on the credit timing of a 64-byte chunk. It is not in ``make ci-rules-reach``, so only the
self-test shows that it still reaches context 6, and sign-off's draw will report the survivor until
the case is among the sign-off bench's runs. FULL with passes running is not exercised.

What stays unchecked
--------------------

- FULL and an age-out meet only with every slot held by the one flow, speculation off and
  ``match_ready`` high, so FLUSH is not read busy while that lost record waits at the east edge.
- Phase 8 checks FULL, AGED and CLOSED summed over its 64 alignments, not alignment by alignment.
- Only FLOW[2047] word 0 is read through an MBIST run.
- Only speculative passes compete with the chunk for a context, not rescans, and only with one
  partition enabled.
- These cases run in CI but are not sign-off bench runs, so sign-off's coverage and mutants do not
  count them.
- The walk restarting after its flow-table write is still reached by no run.
