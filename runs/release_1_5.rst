Release 1.5: held chunks and in_ready
=====================================

Release 1.4 lowered ``in_ready`` in front of chunks held behind a gap while their flow had a chunk in
flight, which the interface specification does not allow (Handshake: held chunks never lower
``in_ready``). Release 1.5 mends the sort and brings the RTL change into one new layout of both
levels, built by the flow from synthesis to GDS with the routing ECO as its scripted last stage. No
ECO or metal-change script outside the flow was needed, and none from an earlier release is left
over.

Cause and fix
-------------

The in-order repair of release 1.4 made a chunk that starts after the end of its flow's chunk in
flight wait while the flow's held chunks cover every byte up to its start. To decide that, the gap
unit extended a registered reach from the end of the chunk in flight over the flow's held slots, two
cycles a slot, and the sort's decision waited for it: one cycle to load the reach, one for its
settled flag, two more for each held slot it stepped over, and as long as the flow's last held chunk
was still being written, since that slot's length was unknown. A 3-beat chunk behind a gap then took
5 cycles to decide against 3 before. With 3- to 5-beat chunks sent back to back, the beat queue
built more than the 8 beats of backlog that its room rule leaves in front of a first beat, and
``in_ready`` fell.

In release 1.5 each held slot names the lowest slot of its run of held bytes. In the lookup cycle
the gap unit finds the slot that covers the sorted chunk's first byte minus one (a hold decided in
the cycle before is compared from its registers), in the wait cycle it registers the sequence of
that run's lowest slot, and the decision compares it with the end of the chunk in flight, as it
compared the reach before. A hold is decided in the same cycle as in release 1.3, however long the
run. A slot joins the run below it when it gets its length, and the runs that start within its
bytes or right after them join it too, so held chunks that arrive out of order still make one run.
The dispatcher takes each chunk's length as its final beat arrives at the queue. A hold carries it,
or gets it in the cycle after the final beat when the hold came first, so every held slot has its
length before a later chunk reaches the sort's wait stage, which an assertion of the dispatcher
checks.

The new bookkeeping made the top too large for its limit at the default synthesis effort: 63,731 to
64,696 cells over four seeds against 63,000 counted cells (release 1.4's RTL: 61,926 to 62,660).
The top is now synthesized at the highest effort, which gave 62,768 cells with a clock estimate 28
ps short after its trees (release 1.4 at the default effort: 62,276 cells, 44 ps short) in 73 s
instead of 18 s. The partition keeps the default effort, and its netlist is unchanged.

==============================================  ================  ================  ================
Case                                            Release 1.3 RTL   Release 1.4 RTL   Release 1.5 RTL
==============================================  ================  ================  ================
``test=rules_held_ready``                       pass              fail (20 errors)  pass
``test=rules_held_run_order``                   fail (20 errors)  pass              pass
``test=rules_inorder_held``                     fail (20 errors)  pass              pass
``test=rules_held_run_full``                    pass              pass              pass
==============================================  ================  ================  ================

``test=rules_held_ready`` sends, in four rounds, 16 direct chunks of 160 to 224 bytes and then one
chunk of 24 to 40 bytes behind a gap for each flow, back to back, and runs of held chunks that grow
while their flows' first chunks scan. Release 1.4 fails it first at round 1's held chunks 21, 22,
24 and 29 (``ingress made the first beat of chunk 21 of flow 541 wait``). ``test=rules_held_run_order``
builds held runs whose pieces arrive out of order (a fill below a held chunk, a bridge between two,
a fill that joins two runs at once, overlaps, one-beat pieces) with every other slot taken, so that
a chunk after the run shows by FULL whether it was held. Release 1.3's sort holds every chunk after
the end of the chunk in flight, so its in-order cases fail there. On copies of the release 1.5 RTL,
each of five changes to the new logic (no joining of the runs above a new slot, no relabelling, no
compare of the hold of the cycle before, the run below not taken at the hold, the join one byte
short) fails ``test=rules_held_run_order``, and a hold without its length stops every case at the
dispatcher's assertion.

Sign-off
--------

``make signoff`` ran on a clean clone of commit c98072c with an empty build folder and an empty
HOME, at seven layout threads and twelve sign-off jobs, and built both levels from synthesis to GDS,
gave SIGNOFF PASS at both levels, and ran ``make targets``, the drop maps and the hand-off views::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    rxe_cluster size: 62663 cells (at most 63000), buffers and ties aside; 42000 planned
    idle / full load: 3.85% (limit 15.0%) pass
    partial / full load: 34.63% (limit 35.0%) pass
    VDD: partition 2.33 mV + top 7.06 mV = 9.39 mV, 1.34% of VDD (limit below 3.0%) pass
    VSS: partition 2.22 mV + top 6.84 mV = 9.07 mV, 1.30% of VDD (limit below 3.0%) pass
    setup WNS 26.3 ps, hold WNS 19.1 ps, skew across the hierarchy 96.0 ps   (flat, SS)
    setup WNS 222.3 ps, hold WNS 5.4 ps, skew across the hierarchy 62.6 ps  (flat, FF)
    TRACE PASS: 12 runs equal to the reference     (final netlists against the RTL)
    12 passed, 0 failed

The run took 112 minutes on 15 cores, with the partition's release bars beside it from its
partition sign-off on. ``make port-timing`` and ``make clock-arrivals`` ran on the same build during
the top's sign-off, for the integration notes.

The release bars (the commands of ``make signoff-release``) ran on the same build and checkout, the
partition's beside the top's sign-off at four jobs and the top's at eight jobs beside ``make
targets`` and a CI dry run::

    SIGNOFF PASS rxe_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    rxe_scan mutants: 28 of 30 caught (at least 85%); control 20 of 20 (at least 70%)
    rxe_cluster mutants: 30 of 30 caught (at least 85%); control 18 of 20 (at least 70%)
    rxe_scan record: 23 of 23, rxe_cluster record: 24 of 24 figures as runs/signoff.csv records them

The partition's took 54 minutes and the top's 77. The partition's draw keeps the same two survivors
as its sign-off draw. The top's keeps two control survivors, each with a ``tb/pending`` row: the
cancel decision of release 1.2's bars (``rtl/rxe_dispatch_records.sv:291``) and the due-count
decrement of release 1.3 (``rtl/rxe_dispatch_records.sv:629``).

==============================  ======================  ======================  ======================
Figure                          Release 1.4             1.5 partition           1.5 top
==============================  ======================  ======================  ======================
Setup slack, worst corner       +88.2 / +35.1 ps        +88.2 ps                +30.2 ps
Hold slack, worst corner        +5.9 / +10.7 ps         +5.9 ps                 +10.5 ps
Flat setup SS, hold FF          +27.0 / +10.2 ps        --                      +26.3 / +5.4 ps
Skew across hierarchy, SS / FF  93.6 / 62.8 ps          --                      96.0 / 62.6 ps
Cells synthesized               30,222 / 62,269         30,222                  62,761
Cells counted by sign-off       30,221 / 62,159         30,221                  62,663
Global route overflow, tracks   not recorded            4                       24
Sign-off power, TT              36.90 / 180.56 mW       36.90 mW                180.96 mW
IR drop VDD / VSS               0.19% / 0.19%,          0.19% / 0.19%           1.26% / 1.38%
                                1.26% / 1.38%
Mutants caught                  28 of 30, 20 of 20;     28 of 30, 20 of 20      30 of 30, 19 of 20
                                30 of 30, 17 of 20
Line, branch coverage           100%, 99.6%;            100%, 99.6%             98.7%, 98.0%
                                98.7%, 98.0%
SLVT share                      2.33% / 10.96%          2.33%                   13.93%
In-order, bytes per cycle       8.00 (7.996)            --                      8.00
Scan chains                     5,061 flops             8 x 1,150               5,076 flops
DRC, LVS                        pass                    pass                    pass
==============================  ======================  ======================  ======================

Release 1.4's column gives the partition and then the top. The partition's layout is the same as
release 1.4's (same netlist, same figures). The top's worst setup path at SS runs from ``scan_in[7]``
to ``u_scan0`` (+30.2 ps), and its worst hold at FF lies between two of the dispatcher's
``done_flow`` flops on the scan path (+10.5 ps). The routing ECO ended with setup +26.3 ps and hold
+10.4 ps in the flow's own timing, and detailed routing with no violation. The skew across the
hierarchy at SS is 96.0 ps, 4 ps inside its limit. The SLVT share of the top rose from 10.96% to
13.93% with the new netlist.

.. image:: release_1_5_routed.png
   :width: 420

The picture is the routed top of this run (``build/rxe_cluster/final.png``).

Mutants
-------

The partition's draw is release 1.4's, with the same two survivors at its ports
(``rtl/rxe_scan_events.sv:108`` and ``rtl/rxe_scan_pipe.sv:124``, ``tb/pending``). The top's
catches all 30 and 19 of 20 control mutants. Its one survivor is the due counts' decrement of
release 1.3 (``rtl/rxe_dispatch_records.sv:629``, ``tb/pending``).

Power and drop
--------------

Standard-cell power at the typical corner from the netlist runs of the three workloads, SRAMs left
out (``make ci-target-power-ratio``):

==========  ========  ========  ========  ========  ========  =========
Workload    Top       u_scan0   u_scan1   u_scan2   u_scan3   Cluster
==========  ========  ========  ========  ========  ========  =========
full_load   11.790    8.205     8.204     8.205     8.205     44.608
idle        1.447     0.068     0.068     0.068     0.068     1.718
partial     6.609     8.515     0.108     0.107     0.107     15.446
==========  ========  ========  ========  ========  ========  =========

Figures in mW. The top takes 0.20 mW more at full load than in release 1.4 (11.592) and 0.05 mW
more in the partial case (6.564), and the partitions are unchanged. Idle is 3.85% and partial
34.63% of full load, within 15% and 35%, and the 33.3% aim of release 1.3 stays missed
(``tb/pending``). Sign-off's own drop is 0.19% on both rails in the partition and 1.26% and 1.38%
at the top, which sum at 1.25 times to 1.81% and 1.97%. The project's sum is 1.34% and 1.30%
(``make ci-target-ir-sum``).

.. image:: release_1_5_drop_vdd.png
   :width: 420

The picture is the top's VDD drop from the project's analysis in this run (``make drop-maps``),
each 3 um tile from light (no drop) to dark.

Function
--------

``make targets``' trace comparison ran the bench's twelve runs on both levels' final netlists and
compared every port of the top and of the four partition copies, at every edge of its clock, with
the same runs of the checkout's RTL in the same simulator::

    reference: 12 runs in 41 s
    netlist:   12 runs in 2055 s, TRACE PASS: 12 runs equal to the reference

The comparison of the RTL with an earlier release's (``make ci-target-trace-rtl``) was not run:
release 1.5 changes when held chunks are decided, and so the timing at the ports of every run with
held chunks.

``make inorder-draws`` gives the same figures on this RTL as on releases 1.3 and 1.4: 4 of its 12
draws below 8.00, and 33 of draws 1 to 60, the lowest 7.956 (draw 38, ``tb/pending`` row
``inorder_draws_rate``). The in-order repair's cases pass, ``test=egress`` keeps eight flows in its
gap phase, and the 12 runs of the bench, the 20 cases of ``make ci-bench-extra``, the seven kept
random cases, ``make ci-rules-reach`` and ``make ci-joint-ports`` pass on the release RTL.

CI
--

``.ci/run`` on a clean clone with an empty HOME gave 23 passed, 0 failed, in 1,855 s on 9c50f56
beside the top's release bars, and in 1,019 s on de9f7e7 alone on the machine. Its longest step is
the top's bench with mutants (631 s alone). The top's synthesis at the highest effort takes 100 s
there beside the benches of the first wave, which run longer, so it adds nothing to the total.

What was not run
----------------

* The partition's utilization was read from CI's placement, not from this run's.
* DRC ran on the windows that sign-off draws.
