Release 1.2: full load by one transfer per speculative chunk
============================================================

Release 1.2 sends a held chunk of more than 8 bytes down the partition bus once for the passes of
every enabled partition, with each partition adding its tied ``dn_index`` to the start state of a
marked FIRST (interface specification, Joint transfers). It also searches the free-context pick per
partition, so its register needs no late clock, and reaches one of the two park paths that no run
reached before. ``make signoff`` ran on a clean clone of commit 905a4df with an empty build folder
and an empty HOME, at eight layout threads and twelve sign-off jobs, and took 105 minutes, with a CI
dry run and the partition's release bars beside it. It
rebuilt both levels from synthesis to GDS, signed off both, and ran ``make targets``, the drop maps
and the hand-off views::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    idle / full load: 3.17% (limit 15.0%) pass
    partial / full load: 33.27% (limit 35.0%) pass
    VDD: partition 2.15 mV + top 6.44 mV = 8.59 mV, 1.23% of VDD (limit below 3.0%) pass
    VSS: partition 2.23 mV + top 7.57 mV = 9.80 mV, 1.40% of VDD (limit below 3.0%) pass
    11 passed, 0 failed

The release bars (``signoff run --release``, the commands of ``make signoff-release``, at four and
eight jobs) ran on the same build, the partition's beside the top's sign-off and the top's beside
``make targets`` and a CI dry run::

    SIGNOFF PASS rxe_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared 23 recorded figures of the partition and 24 of the top with
``runs/signoff.csv`` as ``--record`` wrote it in this run. Release 1.2 is commit 905a4df; the
commits after it change only documents and run records.

==============================  ======================  ======================  ======================
Figure                          Release 1.1             Release 1.2 partition   Release 1.2 top
==============================  ======================  ======================  ======================
Setup slack, worst corner       +38.4 / +8.7 ps         +69.2 ps                +34.1 ps
Hold slack, worst corner        +10.1 / +7.5 ps         +12.8 ps                +10.3 ps
Flat setup, SS / FF             +17.7 / +211.0 ps       --                      +28.2 / +209.6 ps
Flat hold, SS / FF              +7.8 / +7.3 ps          --                      +18.5 / +10.0 ps
Skew across hierarchy, SS / FF  87.1 / 61.6 ps          --                      47.3 / 44.1 ps
Cells synthesized               30,224 / 58,296         30,181                  60,411
Cells counted by sign-off       30,218 / 58,231         30,176                  60,306
Registers                       9,179 / 18,856          9,181                   18,924
Sign-off power, TT              41.25 / 202.66 mW       40.6 mW                 196.92 mW
IR drop VDD / VSS               0.22% / 0.25%,          0.17% / 0.18%           1.39% / 1.52%
                                1.41% / 1.55%
Busy contexts, full load        52.6 of 64              --                      64.00 of 64
Mutants caught                  30 / 29 of 30           all, control 100%       29 of 30, 19 of 20
Line, branch coverage           100% / 98.8%, 98.2%     100%, 100%              98.9%, 98.4%
SLVT share                      1.55% / 11.40%          1.45%                   15.38%
Core scan chains                5,034 to 5,044 flops    1,148 at most           5,050 flops
In-order, bytes per cycle       8.00 (7.996)            --                      8.00 (7.996)
DRC, LVS                        pass                    pass                    pass
==============================  ======================  ======================  ======================

The top's worst setup path at SS runs inside the gap unit's walk (``class_at[11]`` to
``class_cover[1]``, +34.1 ps), and its worst hold path at FF inside the dispatcher's park
(``early_length_valid`` to ``park_context[2]``, +10.3 ps). No clock is moved by the routing ECO:
the pick register's clock buffer and the ECO's clock-moving rounds are gone
(``runs/pick_restructure.rst``), and the routed netlist holds no ``pick_clock`` buffer. The skew
across the hierarchy fell from 87.1 to 47.3 ps at SS. The pick's register now takes its clock at
466 ps at SS in flat timing, with the rest of the dispatcher. Scan shift passed through 12 chains
(core chains of 5,050 flops, 50.50 us a pattern at 100 MHz), the capture check asserted both
resets from the chains, and the four-state reset check passed at both levels. The in-order goal
read 8 at both levels, and ``test=inorder`` took 13,918 cycles for 111,288 bytes, as in release
1.1.

Full load and power
-------------------

``test=full_load``'s window is now sixteen held 256-byte chunks sent jointly with nothing else in
flight, 1,240 cycles from 15,017.9 to 16,119.0 ns, and all 64 contexts are busy in every cycle of it
(``make ci-full-load-busy``, 16.00 in each partition, ``runs/full_load.rst``). Standard-cell power
at the typical corner from the netlist runs of the three workloads, SRAMs left out:

==========  ========  ========  ========  ========  ========  =========
Workload    Top       u_scan0   u_scan1   u_scan2   u_scan3   Cluster
==========  ========  ========  ========  ========  ========  =========
full_load   13.180    12.058    12.057    12.058    12.058    61.412
idle        1.699     0.062     0.062     0.062     0.062     1.946
partial     7.791     12.326    0.105     0.104     0.104     20.430
==========  ========  ========  ========  ========  ========  =========

Figures in mW. Release 1.1 had 65.895 mW at full load (top 16.167, partitions 11.16 to 12.95),
2.097 mW idle and 21.019 mW partial.

The window has no ingress, downstream or egress traffic, so the top draws less than it did in
release 1.1's window while each partition runs all 16 contexts (design review R24). The top's share fell from 16.2 to 13.2 mW, and
every partition copy now draws the same 12.06 mW, less than the busiest copy did in release 1.1
because no beat is written into its chunk buffer during the window. Idle is 3.17% and partial
33.27% of full load (release 1.1: 3.18% and 31.90%), both within their limits of 15% and 35%, so the
top's branch gating in the partial case was left as it is.

Sign-off's own drop is 0.17% on VDD and 0.18% on VSS in the partition, and 1.39% and 1.52% at the
top, under their shares of 0.6% and 1.7%. They add to 1.56% and 1.70% at full load, or 1.95% and 2.13% at
1.25 times, under the specification's 3%. The project's sum at 1.25 times, which feeds each
partition copy with its own power, is 1.23% on VDD and 1.40% on VSS (``make ci-target-ir-sum``).

.. image:: release_1_2_drop_vdd.png
   :width: 420

The picture is the top's VDD drop (``make drop-maps``), each 3 um tile from light (no drop) to
dark. The partitions and SRAMs are outlines, and each hangs its current on one point.

CI
--

``.ci/run`` on a clean clone of 19530d6 (this record in progress, on top of 905a4df) with an empty
HOME gave 23 passed, 0 failed, in 19 min 53 s, with the last 18 minutes of the top's release bars
beside it. An earlier dry run on the same commit beside the whole of the top's release bars took
23 min 7 s (23 passed), and one on 905a4df beside ``make signoff`` 31 min 25 s (23 passed). No run
alone on the machine was made, so the margin under 20 minutes is not measured.

Mutants and coverage
--------------------

The partition's draw caught every mutant. The top's caught 29 of 30, and 19 of 20 in control
logic. Its survivor changes the cancel decision of a closing flow for one record (record 1 of
context 6): a speculative pass there is then cancelled with the flow's other chunks, and the
flow's lost record is left to the pass, which never sends it. ``test=rules_cancel`` (``make
ci-bench-extra``) closes flows while their passes sit in that record and fails on the draw's
change and on the whole line's (``make rules-cancel-selftest``). It is kept apart from the sign-off
bench, which this run had already read, so ``tb/pending`` lists the survivor. The pick's due-wrap
mutant of release 1.1 is not in the draw of this RTL.

Fixes found by the runs
-----------------------

Two runs before this one stopped early, and each fix went in at its cause:

* On 958187f the partition failed ``electrical``: 9 SE pins of the chunk buffer at 383 ps of slew
  against 320 ps at SS. ``scan_en``'s tree was left to the repairs after the clock tree, which take
  it for a constant. The partition now keeps the tree once built and repairs it again on the
  routed wires, as the top does (0422740).
* On 0422740 the partition failed ``gatesim`` in ``test=egress`` from an all-ones start, with a
  flow closed by FULL. The gap phase of that case assumed that a flow holds at most two slots, but
  a gap's filler that arrives during the short walk that the flow's first chunk starts is held as
  well, so eight flows could need 17 slots. The phase now uses five flows, and all twelve bench
  runs pass in the RTL from all-ones and from three random starts (887331e).

What was not run
----------------

* Rumur is not installed here, so the Murphi model's joint start rule has not been run.
* ``test=rules_cancel`` and the joint cases' port monitor run in ``make ci-bench-extra`` and
  ``make ci-joint-ports``, not in sign-off's bench, so sign-off's mutants and coverage do not count
  them.
* The partition's utilization was read from CI's placement (54.8%), not from this run's.
* DRC ran on the 45 windows of 225 that sign-off draws.
