Chunk buffer mutants: a final beat in the cycle of the last fetch
===================================================================

The partition's mutant draw kept two survivors in the chunk buffer's ``final_next``
(``rtl/rxe_scan_chunk_buffer.sv`` line 102): ``!next_load[k]`` stuck at 1, and ``next_load[3]``
stuck at 0 inside it. Both differ from the design only when the final beat of a context's next
chunk reaches the partition in the cycle after the chunk ahead issued the fetch of its last 8
bytes. In that cycle ``filling`` has just dropped while ``apart`` is still set, so ``next_load``
loads the queued chunk into the fetch side. The design takes the final beat's last index for that
chunk at once. The mutants file it as the next chunk's instead, so the loaded chunk never learns
where it ends, its fetch never finishes, and its context sends no CREDIT or RELEASE again.

Why no run caught them
----------------------

``test=inorder`` already met that cycle four times (lines 8, 12 and 13 of ``u_scan0`` and line 15
of ``u_scan1``), counted by a monitor bound to the chunk buffer for this study, which the project
does not keep. A context that loses its credit there only costs throughput, because every later
flow finds another free context, so the run passed with both mutants.

The case
--------

A fifth phase of ``test=inorder`` (``final_beat_behind_fetch`` in ``model/make_cases.py``) makes
the cycle in every context and then needs the credit. ``CTRL`` enables partition 0 alone, so
sixteen 64-byte chunks of new flows, sent back to back, take its sixteen contexts whatever order
the dispatcher picks them in. A 64-byte chunk ends in a row of two halves, so its CREDIT comes
about 128 cycles before its last fetch, and a continuation sent in between goes straight to the
context. Each flow then gets a 16-byte continuation, the first one *lead* cycles after the first
64-byte chunk and the others 8 cycles apart, like the 64-byte chunks. An 8-byte chunk of each flow
follows, and it must wait in the beat queue for the 16-byte chunk's credit. The lead runs from 374 to
397 cycles, three times over, in 72 rounds, each ended by a wait for STATUS idle.

The same monitor counted the final beats that met the cycle in the new phase: every one of the
sixteen lines met it two to four times (line 3 twice), at leads of 382 to 391. The phase makes
``test=inorder`` 123,784 cycles long instead of 54,577, 1.4 s in Verilator, and leaves its
throughput figures at 7.93 and 8.00.

Seen failing
------------

Each mutant was applied to a copy of the RTL (line 102 edited in the copy), built with the bench
and run as ``+test=inorder +seed=1``. Both failed in the new phase, because the 8-byte chunks wait
for a credit that never comes::

    mutant '!next_load[k]' stuck at 1:
    [121228.300 ns, cycle 136518] ERROR 0x00010 still reads 0x00000000 after 100000 cycles, waited for 0x00000008 (mask 0x0000000f)
    BENCH FAIL (1 errors)
    mutant next_load[3] stuck at 0 in final_next:
    [146108.300 ns, cycle 164536] ERROR 0x00010 still reads 0x00000000 after 100000 cycles, waited for 0x00000008 (mask 0x0000000f)
    BENCH FAIL (1 errors)

Sign-off
--------

``signoff run signoff/rxe_scan.toml --only lock,design,bench,mutants --out build/so_scan_mut -j 2``
on commit a52bb09 caught both, in ``test=inorder``, and every other mutant of the draw::

    PASS  mutants      2 of 2 items passed, 444 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The row ``mutants_chunk_buffer_final_next`` has left ``tb/pending``. The release run had caught
28 of 30. The new phase was run in Verilator only, not in Poppy, and the top's mutant draw was not
run again.
