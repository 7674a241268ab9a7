In-order rate over other draws
==============================

``test=inorder`` measures the in-order rate on one draw of flows, flow order and chunk lengths, and
prints 8.00 (111,288 bytes in 13,918 cycles, one cycle from 7.99). ``make inorder-draws`` runs the
same mixed rounds on draws 1 to 12 of the generator (``test=inorder_draw_N``). On the release 1.3
RTL (b842382) it fails 4 of the 12 draws, and 33 of draws 1 to 60 fall below 8.00, the lowest at
7.956 (draw 38, 114,520 bytes in 14,394 cycles). Draw 202604 repeats the rounds of ``test=inorder``
and gives its 13,918 cycles.

The counts below come from a temporary monitor in a build copy of the testbench (not kept), over
the measured window. Every cycle above bytes / 8 is a cycle in which ``in_ready`` was low in front
of a first beat for queue room, and no other reason of the ingress occurred. The head lost cycles
in two ways, and with a source that never pauses each lost cycle stays in the beat queue as backlog.

=====  =========  ======  ==========  =======  ==============  ==============  ==========
Draw   Bytes      Cycles  Rate        Stalls   Waits for a     Tail waits at   Head parks
                                               decision        the head
=====  =========  ======  ==========  =======  ==============  ==============  ==========
1      108,000    13,511  7.993       11       13              0               0
2      112,136    14,020  7.998       3        5               0               0
3      109,464    13,712  7.983       29       6               24              2
4      108,272    13,558  7.986       24       14              10              5
5      111,336    13,922  7.997       5        7               0               0
6      112,680    14,092  7.996       7        4               0               5
7      114,376    14,302  7.997       5        7               0               0
8      111,544    13,950  7.996       7        9               0               0
9      113,512    14,201  7.993       12       14              0               0
10     111,928    13,999  7.995       8        9               0               3
11     114,048    14,263  7.996       7        9               0               0
12     112,168    14,023  7.999       2        4               0               0
=====  =========  ======  ==========  =======  ==============  ==============  ==========

Cause
-----

The ingress takes a first beat only while 32 of the queue's 40 beats are free, so the queue can carry
8 beats of backlog before a chunk boundary stalls. The backlog only grows, since the head sends at most
one beat a cycle, so it settles at that limit.

First, the head waits at a FIRST whose decision is not yet made. The decision is ready 5 cycles after
the first beat reaches the queue, so the head needs 4 beats ahead of it. Beats 28 to 31 parked at
the write side leave the queue but still take bus cycles later, so while the park holds p beats the
queue holds only 8 - p of the backlog. With p of 3 or 4 the head reaches the next FIRST 1 to 4 cycles
early (draws 1 and 9 lose only this way). Once the park drains, those cycles are backlog again and the
next boundary stalls.

Second, beats 28 to 31 of a chunk whose context counts two wait at the head while the park cannot take
them. The park holds four beats of at most two chunks, and its front chunk leaves only once its context
sends the RELEASE, up to about 110 cycles after it parked. In draw 3, context 15 parked three beats at
33,128 and was released at 33,240. Context 40's 32-beat chunk came behind, its beat 28 was parked by the
head and beat 29 then waited 25 cycles for room, and the queue filled to 30 beats, so the ingress stalled
for 26 cycles. In draw 4 a tail waits 10 cycles the same way.

Attempts in build copies
------------------------

We tried the following changes on copies of the RTL and ran the draws, without the rest of the testbench
runs. The park of eight beats also lets a chunk park at the write side behind another slot's chunk while
the park holds one chunk.

================================  ===========  ==============  ============  ==============
Copy                              Draws 1-12   Lowest of 1-12  Draws 1-60    Added registers
                                  below 8.00                   below 8.00
================================  ===========  ==============  ============  ==============
Release 1.3                       4            7.983           33            --
Queue of 42 beats                 2            7.985           19            138
Queue of 44 beats                 2            7.986           not run       276
Park of 8 beats                   4            7.989           not run       292
Park of 8 beats, queue of 42      0            7.997           2             430
Park of 8 beats, queue of 44      0            7.999           1             568
================================  ===========  ==============  ============  ==============

A deeper queue removes the first cause. The eight-beat park removes the second while at most two chunks
wait, but it parks up to eight beats, so it needs more queue depth for the first. Draws 18 and 38 still
fall below 8.00 with the park of eight beats and the 42-beat queue (7.995 and 7.983), and draw 38 also
with the 44-beat queue (7.984). Draw 38 parks a third chunk while two wait for their RELEASE, and its
beat 28 waits 25 cycles at the head. The number of chunks that wait for a RELEASE at once has no bound
in this scheme, so a deeper park only makes the miss rarer. None of these copies was kept, and the RTL
is unchanged.

``make inorder-draws`` was seen to fail on the release 1.3 RTL (4 of 12, 9 s) and to pass on the copy
with the eight-beat park and the 42-beat queue (0 of 12). Synthesis, timing, the full testbench and the
four-state simulator were not run on any copy.
