In-order throughput with chunks of mixed length
===============================================

``test=inorder`` (seed 1) gave 7.83 bytes per cycle with chunks of 64 to 256 bytes, against the
goal of 7.9, and 7.99 with 64-byte chunks alone. We counted, in the measured window, the cycles
in which ``in_ready`` was low in front of a waiting beat, and every pipe turn that issued no byte,
with a temporary monitor bound into the testbench that is not kept. All 295 low cycles came from
the dispatcher finding no open context, in 19 stretches of 1 to 34 cycles. No continuation, lookup,
queue room or event queue cost a cycle. The turns lost were turns of idle contexts whose next
chunk had not come, 1,950 of them with the context already free at the top and 547 with its done
event still on the way.

The cause is the time a context leaves for its next chunk. A context took it only once its last
row had been read into the line register, two halves (128 cycles) before its end. With mixed
lengths the ends of the 64 contexts bunch up now and then, and the single ingress stream cannot
feed them all within that time. A context that runs dry loses turns, and the ingress later finds
no context open. Holding one extra chunk in the beat queue changed nothing (7.83), and picking the
context whose credit came first gave 7.86. Three halves of line register per context gave 7.92,
but at 1,024 flops per partition.

The rows of a context now form a ring, and a chunk starts after the last row of the chunk before
it. The partition returns the credit once only the last row is left to read, 192 to 256 cycles
before the end, and sends a RELEASE once that row has been read too. Only beats 30 and 31 of a
chunk longer than 240 bytes can reach that row, so the dispatcher counts the chunks of each
context that are not yet released and parks those two beats beside the beat queue while the count
is two.

======================================  ==========  ==========
``test=inorder``, seed 1                Before      After
======================================  ==========  ==========
Mixed lengths, bytes per cycle          7.83        7.93
64-byte chunks, bytes per cycle         7.99        8.00
``in_ready`` low, no open context       295         54
``in_ready`` low, queue room            0           62
Head waiting for the park (cycles)      --          45
Idle turns, context free at the top     1,950       1,184
Idle turns, done event on the way       547         541
Turns waiting for the line register     101         68
======================================  ==========  ==========

In the mixed run 14 chunks parked their last two beats, for 94 cycles each on average. Of the 62
cycles of queue room, 45 came from a second long chunk waiting at the head while the park held
another chunk's beats. A deeper park would take most of them.

``make -f tools/sim.mk sim`` passed all twelve runs, and all twelve passed again with seeds 2,
3 and 7. Sign-off's lock, design, bench, goals and mutants checks of the top ran,
and the in-order goal passed. The goal on the die area measured no figure, because no layout was
built for this run. Mutants of the top caught 29 of 30 and 20 of 20 in control logic, and the
survivor is the root gate's test enable listed in the pending items. The partition's lock, design,
bench and mutants checks passed, with 28 of 30 and 20 of 20 caught. Its two survivors are in the
new chunk buffer logic, where the final beat of a queued chunk meets the end of the fetch ahead
of it in the same cycle. No run of the bench makes that happen, so they stand in the pending items
until a directed case is written. ``test=inorder``, ``dense``, ``resets`` and ``partial`` also
passed in the four-state simulator. Synthesis, timing and the layout were not run on this RTL.

Feeding the context that runs dry first
=======================================

With the goal raised to the specification's 8.0 we looked at the same run again with a temporary
monitor (bound into the testbench, not kept) that logged every stall of ``in_ready`` in front of a
waiting beat, every pipe turn that issued nothing, and every credit, decision, FIRST and retirement.
The window of 14,027 cycles had 116 cycles of ``in_ready`` low: 46 with no open context and 70 for
queue room, 45 of these while the park held another chunk's beats. The pipes lost 1,723 turns of
contexts with no chunk, 68 waiting for the line register and 5 header-only turns. The lost turns
are more than the stall cycles because the contexts held about 860 bytes more at the end of the
window than at its start.

A context with its credit back runs dry 181 to 258 cycles later, at one of two times that depend
on whether its last row holds one half or two. The dispatcher gave free contexts their chunks
lowest index first, and idle ones before busy ones. In 432 of the 695 decisions of the window
another open context would have run dry sooner, and in 242 of the 283 times a context ran dry a
context that ran dry later had been served after its credit came.

Every context now counts down from its credit in steps of 16 cycles, from 11 or 15 by the length
of its last row, and the pick takes idle contexts first and then the lowest count. The run gave
7.99 (13,936 cycles). Only 161 decisions went to a context other than the first to run dry, and the
contexts ran dry 142 times. The 25 stall cycles left were one stretch of 23 cycles with no open
context at all, while every context held its next chunk and no credit came for 37 cycles, and two
cycles of queue room.

Taking one chunk beyond the open contexts
=========================================

The stretch of 23 cycles had an empty queue, so we let the ingress take a first beat while the
undecided chunks were at most one more than the open contexts. The chunk then waits in the queue
for the next credit. This gave 7.99 (13,930 cycles): the next chunk found the queue holding the
waiting one, and a first beat needs room for 32 beats behind it. Two or eight chunks beyond gave
the same 13,930, so the queue was the limit and not the count. We did not keep the change, because
the next attempt removed the stretch without it and the rule of the interface specification, that
``in_ready`` waits for a free context, stays as it was.

Credit two rows ahead
=====================

A credit gap of 37 cycles with every context full shows that the contexts ask too late for the
ingress to build a lead over bunched ends. The partition now returns the credit once only the last
two rows of a chunk are left to fetch, which is 5 or 6 halves before the end (about 310 to 370
cycles) instead of 3 or 4. The next chunk's rows 14 and 15, beats 28 to 31 of a chunk longer than
224 bytes, fall on those two rows, so the park beside the beat queue now holds four beats. The
RELEASE is unchanged and comes once the chunk's final half has been fetched. The counts of the pick
start at 9 or 11 in steps of 32 cycles.

With the one-cycle pick this gave 7.99 (13,925 cycles). The open contexts never ran out (8 to 17 at
every stall), and all 14 stall cycles were queue room at 8 to 11 beats. The source offers a beat
every cycle and the head sends at most one, so every cycle in which the head cannot send, mostly
the park draining its beats, leaves a beat behind it until the source pauses. A queue of 46 beats
(a whole chunk and 14 more, the most that the saturating fill count of the ingress can guard) gave
8.00 (13,918 cycles, with one cycle to spare before the figure rounds to 7.99).

That state did not hold timing. Synthesis of the top gave 58,642 cells and estimated the one-cycle
search (five bit stages over 64 contexts and a priority encoder, about 45 cells deep) at 1.2 ns, so
it relaxed the whole clock to 1.7 ns and built slow adders elsewhere. The top's placement then
had a setup WNS of -223 ps at SS, on that search and on the count of open contexts:

::

    Endpoint: u_core.u_dispatch.u_records.free_context[0]$_DFF_P_
                                   -223.02   slack (VIOLATED)
    Endpoint: u_core.u_dispatch.u_records.open_registered[5]$_DFF_P_
                                   -178.70   slack (VIOLATED)

The search now takes two cycles. The first narrows to idle contexts and the top two bits of the
count into a register, and the second masks out the contexts that have closed since, finishes on
the two low bits and encodes, so the pick keeps its old timing against record writes. The run gave
7.99 (13,924 cycles) with the 46-beat queue and 7.99 (13,927 cycles) with the 40-beat one, and the
top then counted 59,708 cells at synthesis against the limit of 60,000, so we kept the queue at 40
beats. That is the state of the branch.

======================================  ==========  ==========  ==========  ==========  ==========
``test=inorder``, seed 1                Before      Run-dry     One more    Two rows,   Two rows,
                                                    pick        chunk       queue 46,   two-cycle
                                                                            one-cycle   pick, kept
======================================  ==========  ==========  ==========  ==========  ==========
Mixed lengths, bytes per cycle          7.93        7.99        7.99        8.00        7.99
Cycles for 111,288 bytes                14,027      13,936      13,930      13,918      13,927
64-byte chunks, bytes per cycle         8.00        8.00        8.00        8.00        8.00
``in_ready`` low, no open context       46          23          15          0           0
``in_ready`` low, queue room            70          2           4           7           16
Turns of contexts with no chunk         1,723       982         943         899         892
Turns waiting for the line register     68          40          36          39          37
======================================  ==========  ==========  ==========  ==========  ==========

The "one more chunk" column is the run-dry pick with that rule, which was not kept. The fourth
column does not meet timing and is not on the branch.

Three attempts that hold timing stay below 8.00, and the best is 7.99 (13,924 cycles, 13,927 as
kept). What limits it now is the park. In the kept run 17 beats of nine chunks waited there, and
each costs the downstream bus a cycle in which the head cannot send. With a source that never
pauses the queue keeps that backlog, and all 16 stall cycles left are queue room with 8 to 17
contexts open. Taking the cycle back needs the head to send a second beat in the cycle it parks
one (a second read port of the queue, or a register ahead of the head), or the partition to
release the fifteenth row on its own, which needs an event of its own on the upstream bus.

The kept state passed all twelve runs of ``make -f tools/sim.mk sim``, the seven kept random cases
and ``test=flush_after_full``, ``test=mbist_sweep`` and ``test=walk``, and the bench of sign-off at
both levels. ``test=inorder``, ``resets``, ``dense`` and ``partial`` also passed in the four-state
simulator (``make -f tools/sim.mk sim-poppy``). Sign-off's goals check of the top reads the in-order
figure as open:

::

    fail bench_inorder_bytes_per_cycle: 7.99 (at least 8) [open: ...]

Its die-area goal measured no figure, because no layout was built for that run. While we moved the
queue back to 40 beats, one copy of the depth was left at 46 for a run, and ``test=idle``,
``egress`` and three random cases failed on wrong records. The dispatcher and the ingress each hold
the depth as a constant of their own, and nothing checks that they agree.

The partition's mutants caught 28 of 30 and 20 of 20 in control logic, with the same two survivors
in the chunk buffer as before, on both states. The top's mutants caught 29 of 30 and 20 of 20 on the
one-cycle pick. The survivor holds the count of a context at zero as it wraps, which only moves
which free context takes a chunk, and it stands in the pending items. On the kept state they caught
29 of 30 and 20 of 20 again, with the same survivor. The partition synthesized to 30,224 cells
(30,110 in release 1.0). The kept top synthesized to 57,352 cells, of which the size check of
sign-off counts 57,265 against its limit of 60,000 (54,938 in release 1.0). With the partition
rebuilt from this RTL (``make views-scan``), ``make place-cluster`` placed the top with a setup WNS
of +38.1 ps at SS and hold at +25.9 ps, ideal clocks and placement parasitics (+28.7 ps in the last
top placement before, +32.8 ps routed in release 1.0). The clock tree, routing and sign-off timing
were not run on this RTL, nor were coverage, the gate-level runs and the equivalence proof.

Parking without a lost cycle
============================

The park cost a bus cycle for every beat it took. The head spent a cycle moving the beat from the
beat queue to the park, in which ``load_ingress`` was gated off and the bus carried nothing, and the
beat later took a bus cycle of its own from the park. The source never pauses and the bus carries at
most one beat a cycle, so that cycle was never recovered.

Beats 28 to 31 are now parked at the write side of the queue where possible. The decision is
registered a cycle ahead: the head is inside the chunk being written (every FIRST written has been
taken), the chunk is sent and its slot counts two. Beat 28 then goes from the ingress register
straight into the park if the park is empty or sends its last beat in that cycle, and the chunk's
later beats follow it there. The head never sees them. The park waits until the head has taken beat
27 of that chunk, and the chunk's length goes to the records from a register of its own, ahead of
the final beat. The head-side park stays as the fallback.

That alone gave 7.99 (13,921 cycles). Most of what remained was one case in which a chunk's beat 28
found another slot's single beat in the park, and the head waited five cycles and then parked three
beats. The park now holds the beats of two chunks, in order, and sends the front chunk's by the
front slot's count. While a second chunk is parked behind another, its slot takes no FIRST, from
the queue or from a replay. Otherwise the FIRST would raise the count to two again, and the parked
beats could then never leave.

======================================  ==========  ==========
``test=inorder``, seed 1                Before      After
======================================  ==========  ==========
Mixed lengths, bytes per cycle          7.99        8.00
Cycles for 111,288 bytes                13,927      13,918
64-byte chunks, bytes per cycle         8.00        8.00
``in_ready`` low in front of a beat     16          7
Beats parked by the head                17          3
Beats parked at the write side          --          25
Chunks parked behind another            --          1
Cycles the head waited for the park     2           0
======================================  ==========  ==========

The counts come from a temporary monitor (not kept) from the start of the run's second phase to its
figure, which covers the measured window. More beats are parked at the write side than the head
parked before, because the decision is made several beats ahead of the head, and a slot is
sometimes released in between. Such a beat costs no cycle. 8.00 is the printed figure: 13,918
cycles give 7.996, and exactly 8 would need 13,911. Of the seven stall cycles left, two follow a
write-side park when the queue held only a few beats, so the head reached the next FIRST before its
decision. The bus was idle for 14 cycles with a beat waiting, against 23 before.

The same monitor showed write-side parks in nine of the twelve runs and a chunk parked behind
another in ``ordering``, ``egress``, ``partial``, ``mbist`` and ``inorder``. No run made a FIRST
wait for a slot parked behind another, from the queue or from a replay, and no run parked at the
write side the final beat of an overlap that turned out stale, so those paths are untested.

``make -f tools/sim.mk sim`` passed all twelve runs with seeds 1, 2, 3 and 7. The extra CI cases
(``ci-bench-extra``, ``ci-random`` kept cases and self-test, ``ci-gates-idle``, ``ci-walk-rate``)
passed. ``test=inorder``, ``full_load`` and ``resets`` passed in the four-state simulator (``make -f
tools/sim.mk sim-poppy``), and ``inorder`` printed the same figure there. Synthesis of the top gave
58,296 cells, 18,856 of them registers, area 17,696 um2, against 58,329 cells, 18,811 registers and
17,665 um2 for the state before, synthesized the same day. The 45 new registers are the write-side
beat count, the length register and the front slot of the park. With the partition views rebuilt
(``make views-scan``), ``make place-cluster`` placed the top with a setup WNS of +37.3 ps at SS and
hold at +24.4 ps (+38.1 ps and +25.9 ps before). The worst path is still the free-context pick in
the records. Sign-off's checks, mutants, coverage, the clock tree, routing, the gate-level runs and
the equivalence proof were not run on this RTL.

Sign-off's goals check then read the in-order figure as 8 in the release 1.1 run
(``runs/release_1_1.rst``), and the top passed sign-off once its routing ECO clocked the pick
register later.

The park's two untested paths
=============================

``test=rules_park`` is a directed case kept apart from the sign-off bench. It runs in ``make
ci-bench-extra``, which checks its records against the model, and again in ``make ci-rules-reach``,
where a monitor bound into the dispatcher counts what the park does (``tb/rxe_rule_monitors.sv``).

The final beat of an overlap that turns out stale is now parked at the write side and its length
sent from the park's register. With partition 0 alone, 16 chunks of 256 bytes take every context,
and an overlap of 232, 240, 248 or 255 bytes that lies wholly before E then follows the first
flow's chunk. Its first beat waits at the ingress for a free context, and the first credit to come
back is that of its own flow's context, so the head takes the FIRST at once and stays a few beats
behind the write side. Beat 28 arrives while the context counts two, so it goes straight into the
park, and the final beat (28, 29, 30 or 31) is found stale there. The flow's next chunk starts at
E and its records check that the length ended the overlap at E. A last phase sends a continuation
of each of the 16 flows in turn, which parks three chunks behind another.

No case can make a FIRST wait for a slot whose chunk is parked behind another. The FIRST needs the
slot's credit, and the partition returns a chunk's credit only once the chunk's final beat has
been written, because the rows still to read are known only from it. The parked beats include the
final one, so while they wait the slot has given its credit and not had it back, and neither the
sort nor the gap unit can give that slot a FIRST. Both holds (``mixed_hold`` at the head and the
replay's term of ``replay_tail_hold``) therefore never act in this cluster. The monitor counts the
cycles in which a slot with beats in the park holds its credit, and ``test=rules_park`` fails on
any, since such a FIRST would then need a case of its own.

Survey of every kept run with the monitor (seed 1, wrapper testbench):

======================  ==========  =======  ===========  ============  ============
Run                     Parked at   Behind   Stale final  FIRST held    Credit held
                        write side  another  at write     (queue,       with beats
                                             side         replay)       parked
======================  ==========  =======  ===========  ============  ============
``rules_park``          5           3        4            0, 0          0
``ordering``            95          15       0            0, 0          0
``partial``             24          13       0            0, 0          0
``mbist``               18          6        0            0, 0          0
``egress``              2           5        0            0, 0          0
``inorder``             12          1        0            0, 0          0
Others                  7           0        0            0, 0          0
======================  ==========  =======  ===========  ============  ============

"Others" are ``idle``, ``review``, ``tables``, ``resets``, ``random_7`` and ``random_15``, which
park at the write side 1, 2, 1, 1, 1 and 1 times. The other 16 runs (``full_load``, ``gaps``,
``dense``, ``flush_after_full``, ``mbist_sweep``, ``walk``, the other five ``rules_*`` and five
random seeds) do not park. All 28 runs gave BENCH PASS. The counts come from the wrapper binary of
``make ci-rules-reach`` run on each case with ``+rules_trace``.

``make ci-rules-reach`` gives::

   REACHED chunks parked at the write side 5, behind another 3, stale finals parked at the write side 4 (4 lengths sent from the park's register)
   REACHED first beats held for a slot parked behind another 0 from the queue, 0 from a replay, cycles with a parked slot's credit held 0
   test=rules_park: BENCH PASS, REACH PASS: rules_park

``make park-reach-selftest`` runs the case on three copies of the dispatcher, and each failed:

================================================  ==============================================
Copy of ``rtl/rxe_dispatch.sv``                   ``test=rules_park``
================================================  ==============================================
``early_open`` also needs ``current_skip == 0``,  BENCH PASS, REACH FAIL (stale finals parked 0)
so overlaps use the head's park
A RELEASE also returns the slot's credit          BENCH FAIL (20 errors), REACH FAIL (credit held
                                                  with beats parked in 53 cycles)
A stale final's length is its own last byte,      BENCH FAIL (20 errors), among them
not the byte before E                             ``lost record not expected: flow 592``
================================================  ==============================================

A copy of the RTL with both holds removed (``mixed_hold`` tied low and the replay's term dropped)
passed all 28 runs in ``tools/sim.mk``, and each sent its last chunk in the same cycle as the RTL
(``inorder`` at cycle 123,505, 8.00 and 8.00). A mutant of either hold that sign-off draws will
therefore survive, and no case can kill it while the partition keeps its credit rule. Removing the
two terms from the RTL is left to the dispatcher's next change. The sign-off bench runs do not
change, since neither the testbench nor their cases did.
Sign-off's lock, design and bench checks of the top passed (16 of 16 bench items, in-order 8 and
8), and ``make ci-gates-idle`` and ``ci-walk-rate`` passed with the new monitor bound in.

The holds replaced by an assertion
==================================

The next change of the dispatcher removed both holds. In their place the dispatcher asserts that
no FIRST for a slot parked behind another reaches the head of the queue (``mixed_first``) or the
replay (``mixed_replay``), so every simulation of the RTL fails if the credit rule ever lets one
through. The monitor's replay count had compared ``park_context`` with an implicit one-bit net
(Verilator's IMPLICIT warning), so it counted only slot 0. It now reads ``mixed_replay``.

``test=rules_park`` has a last phase in which the path is approached as closely as the interface
allows. Sixteen flows take every context of partition 0, two of them send a continuation whose
beats 28 to 31 park, the second behind the first's, and the second flow's next chunk follows its
continuation at once. That chunk is sorted to its flow's context and waits there for the credit
that the parked final beat holds back. The monitor counts such waits, and ``make ci-rules-reach``
now fails the case without one::

   REACHED chunks parked at the write side 6, behind another 4, stale finals parked at the write side 4 (4 lengths sent from the park's register)
   REACHED first beats for a slot parked behind another waiting for its credit 1, reaching the head 0 from the queue and 0 from a replay, cycles with a parked slot's credit held 0
   test=rules_park: BENCH PASS, REACH PASS: rules_park

``make park-reach-selftest`` has a fourth copy of the dispatcher, whose assertion leaves out the
context compare, so it fires on the first FIRST at the head while two chunks are parked. The run
stops there (``Assertion failed in rxe_inside_tb.bench.dut.u_core.u_dispatch: FIRST at the head
for context 3 while its chunk is parked``). Two other bad inputs were tried and kept out: a copy
whose sort sends a continuation without its context's credit, and one that also ignores the
context's second record. Both failed ``test=rules_park`` on records before any FIRST met its
parked beats, so the assertion did not fire there.

Synthesis of the top gave 60,103 cells against 60,411 with the holds. All 23 runs of ``make -f
tools/sim.mk sim`` (the twelve sign-off runs and the directed cases) passed, as did sign-off's
lock, design and bench checks of the top.
The release 1.2 run on this RTL (commit 6a26963, ``runs/release_1_2.rst``) gave SIGNOFF PASS at
both levels, and its draw of the top holds no mutant of the assertion's lines, which Yosys reads without them.
