Seeded random reordering with speculation
=========================================

A private test of the top core had shown unexpected lost records on two seeds of random
reordering with speculation. We brought that kind of traffic into the project as
``test=random_SEED`` (``test_random`` in ``model/make_cases.py``): up to eight flows a round send
chunks of 1 to 256 bytes out of order, with resent pieces, random delays, jitter and
``match_ready``, speculation on, flows near the sequence wrap, and eight in-order flows keeping
the contexts busy. About one flow in seven leaves a gap open, and the script flushes that flow once
its row reaches the gap and reopens it once FLUSH reads not busy, as the interface allows. Each
round holds at most 16 chunks, so the model's records and lost records stay exact.

``make -f tb/random.mk random RANDOM_COUNT=1000`` ran seeds 1 to 1000. 963 passed and 37 failed,
every failure in a round with a flush and a reopen:

==========================================  =====
Symptom                                     Seeds
==========================================  =====
Unexpected lost record, AGED 1              17
Aging off: slot kept, STATUS never idle     7
STALE or CLOSED one too many                13
==========================================  =====

On seed 81 the first beat of a chunk of flow 786 was taken behind the open gap, and the chunk was
still in the beat queue when the FLUSH came. FLUSH busy covered closings and lost records but not
chunks of the flow still queued, so it read not busy, and software reopened the flow at a new
sequence. The old chunk was then sorted against the new row, held far ahead of it, aged out, and
the new flow received a lost record. 600 seeds of a variant that never leaves a gap open, and 300
more with every flow near the wrap, all passed. The private test's own cause was not recorded, so
it is not known to be the same.

FLUSH now stays busy until every chunk taken before the write has been sorted. The dispatcher
keeps a copy of the chunk queue's write position taken with the request, and a chunk of the
flushed flow that then finds its flow closed is dropped as cancelled (design review R20). After
the fix ``test=random_81`` passes and joined the kept seeds, and seeds 1 to 1,000 all passed
(``make -f tb/random.mk random RANDOM_COUNT=300``, then ``RANDOM_FIRST=301 RANDOM_COUNT=700``).

Writing this case also showed a second fault: a FLUSH for a flow that FULL has just closed ended
with ERROR while the closure's lost record was on its way, although the interface has software
write exactly that FLUSH. A FLUSH write is now refused only while the previous FLUSH write keeps
FLUSH busy (R21). ``test=flush_after_full`` failed with one error before and passes after; it
runs in CI with the other directed cases kept apart from the sign-off bench
(``make ci-bench-extra``).

=====================================  ==========  ==========
Run                                    Before      After
=====================================  ==========  ==========
Seeds failing, random case             37 of 1000  0 of 1000
``test=random_81``                     FAIL        PASS
``test=flush_after_full``              FAIL        PASS
=====================================  ==========  ==========

``make ci-random`` runs the kept seeds in CI and a copy of one case with one expected record's
offset moved by a byte, which must fail on that record. It takes about 50 s.
