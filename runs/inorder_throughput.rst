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
