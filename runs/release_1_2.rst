Release 1.2: full load by one transfer per speculative chunk
============================================================

Release 1.2 sends a held chunk of more than 8 bytes down the partition bus once for the passes of
every enabled partition, with each partition adding its tied ``dn_index`` to the start state of a
marked FIRST (interface specification, Joint transfers). It also searches the free-context pick per
partition, so its register needs no late clock, and reaches the park's stale-final path that no run
reached before. The park's two holds of a FIRST, which no case the interface allows can reach, are
replaced by an assertion (``runs/inorder_throughput.rst``).

Release 1.2 was built twice. The first build, commit 905a4df, passed sign-off and the release bars
with the two holds still in the dispatcher (see First build below). The release is the second
build, commit 6a26963, which takes the holds out, adds ``test=rules_cancel`` to the top's extra
sign-off bench and leaves the partition unchanged. ``make signoff`` ran on a clean clone of
6a26963 with an empty build folder and an empty HOME, at eight layout threads and twelve sign-off
jobs, and took 87 minutes. It rebuilt both levels from synthesis to GDS, signed off both, and ran
``make targets``, the drop maps and the hand-off views::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    idle / full load: 3.05% (limit 15.0%) pass
    partial / full load: 33.25% (limit 35.0%) pass
    VDD: partition 2.15 mV + top 6.26 mV = 8.41 mV, 1.20% of VDD (limit below 3.0%) pass
    VSS: partition 2.23 mV + top 7.06 mV = 9.30 mV, 1.33% of VDD (limit below 3.0%) pass
    11 passed, 0 failed

The partition's routed database is the same, byte for byte, as the first build's, so all its
figures are repeated. The release bars (``signoff run --release``, the commands of ``make
signoff-release``, at four and eight jobs) ran on the same build, the partition's beside the top's
sign-off and the top's beside ``make targets`` and a CI dry run::

    SIGNOFF PASS rxe_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared 23 recorded figures of the partition and 24 of the top with
``runs/signoff.csv`` as ``--record`` wrote it in this run. Release 1.2 is commit 6a26963; the
commits after it change only documents and run records.

==============================  ====================  ===============  ===================  ===================
Figure                          Release 1.1           1.2 partition    1.2 top, 905a4df     1.2 top, 6a26963
==============================  ====================  ===============  ===================  ===================
Setup slack, worst corner       +38.4 / +8.7 ps       +69.2 ps         +34.1 ps             +35.8 ps
Hold slack, worst corner        +10.1 / +7.5 ps       +12.8 ps         +10.3 ps             +9.6 ps
Flat setup, SS / FF             +17.7 / +211.0 ps     --               +28.2 / +209.6 ps    +29.3 / +198.8 ps
Flat hold, SS / FF              +7.8 / +7.3 ps        --               +18.5 / +10.0 ps     +23.4 / +10.3 ps
Skew across hierarchy, SS / FF  87.1 / 61.6 ps        --               47.3 / 44.1 ps       64.3 / 45.3 ps
Cells synthesized               30,224 / 58,296       30,181           60,411               60,103
Cells counted by sign-off       30,218 / 58,231       30,176           60,306               60,028
Registers                       9,179 / 18,856        9,181            18,924               18,924
Sign-off power, TT              41.25 / 202.66 mW     40.6 mW          196.92 mW            196.33 mW
IR drop VDD / VSS               0.22% / 0.25%,        0.17% / 0.18%    1.39% / 1.52%        1.39% / 1.52%
                                1.41% / 1.55%
Busy contexts, full load        52.6 of 64            --               64.00 of 64          64.00 of 64
Mutants caught                  30 / 29 of 30         all, control     29 of 30, 19 of 20   30 of 30, 20 of 20
                                                      all
Line, branch coverage           100% / 98.8%, 98.2%   100%, 100%       98.9%, 98.4%         98.9%, 98.4%
SLVT share                      1.55% / 11.40%        1.45%            15.38%               12.90%
Core scan chains                5,034 to 5,044 flops  1,148 at most    5,050 flops          5,050 flops
In-order, bytes per cycle       8.00 (7.996)          --               8.00 (7.996)         8.00 (7.996)
DRC, LVS                        pass                  pass             pass                 pass
==============================  ====================  ===============  ===================  ===================

Release 1.1's column gives the partition and then the top. The top's worst setup path at SS now
runs from the dispatcher's ``current_context[4]`` to the ingress's ``in_ready`` register (+35.8
ps), and its worst hold path at FF is a scan input inside the dispatcher's beat queue
(``queue_bytes[34]`` to ``queue_bytes[44]``, +9.6 ps). In the first build they were inside the gap
unit's walk (+34.1 ps) and the dispatcher's park (+10.3 ps). No clock is moved by the routing ECO:
the pick register's clock buffer and the ECO's clock-moving rounds are gone
(``runs/pick_restructure.rst``), and the routed netlist holds no ``pick_clock`` buffer. The skew
across the hierarchy is 64.3 ps at SS, against 87.1 ps in release 1.1 and 47.3 ps in the first
build. The late arrivals at SS in flat timing run from 488.9 ps (the match port's skid register) to
553.2 ps (the dispatcher's ``decision_context``), within the 100 ps budget. Scan shift passed
through 12 chains (core chains of 5,050 flops, 50.50 us a pattern at 100 MHz), the capture check
asserted both resets from the chains, and the four-state reset check passed at both levels. The
in-order goal read 8 at both levels, and ``test=inorder`` took 13,918 cycles for 111,288 bytes, as
in release 1.1.

Full load and power
-------------------

``test=full_load``'s window is now sixteen held 256-byte chunks sent jointly with nothing else in
flight, 1,240 cycles from 15,017.9 to 16,119.0 ns, and all 64 contexts are busy in every cycle of it
(``make ci-full-load-busy``, 16.00 in each partition, ``runs/full_load.rst``). Standard-cell power
at the typical corner from the netlist runs of the three workloads, SRAMs left out:

==========  ========  ========  ========  ========  ========  =========
Workload    Top       u_scan0   u_scan1   u_scan2   u_scan3   Cluster
==========  ========  ========  ========  ========  ========  =========
full_load   12.498    12.058    12.057    12.058    12.058    60.730
idle        1.606     0.062     0.062     0.062     0.062     1.852
partial     7.553     12.326    0.105     0.104     0.104     20.192
==========  ========  ========  ========  ========  ========  =========

Figures in mW. The first build had 61.412 mW at full load (top 13.180), 1.946 mW idle and 20.430
mW partial, and release 1.1 had 65.895 mW (top 16.167, partitions 11.16 to 12.95), 2.097 mW and
21.019 mW.

The window has no ingress, downstream or egress traffic, so the top draws less than it did in
release 1.1's window while each partition runs all 16 contexts (design review R24). The top's share
fell from 16.2 mW in release 1.1 to 12.5 mW, and every partition copy draws the same 12.06 mW,
less than the busiest copy did in release 1.1 because no beat is written into its chunk buffer
during the window. Idle is 3.05% and partial 33.25% of full load (first build 3.17% and 33.27%,
release 1.1 3.18% and 31.90%), both within their limits of 15% and 35%, so the top's branch gating
in the partial case was left as it is.

Sign-off's own drop is 0.17% on VDD and 0.18% on VSS in the partition, and 1.39% and 1.52% at the
top, under their shares of 0.6% and 1.7%. They add to 1.56% and 1.70% at full load, or 1.95% and
2.13% at 1.25 times, under the specification's 3%. The project's sum at 1.25 times, which feeds
each partition copy with its own power, is 1.20% on VDD and 1.33% on VSS (``make
ci-target-ir-sum``; 1.23% and 1.40% in the first build).

.. image:: release_1_2_drop_vdd.png
   :width: 420

The picture is the top's VDD drop from this run (``make drop-maps``), each 3 um tile from light (no
drop) to dark. The partitions and SRAMs are outlines, and each hangs its current on one point.

CI
--

``.ci/run`` on a clean clone of af1bc7d (6a26963 with the documents of the change) with an empty
HOME gave 23 passed, 0 failed, in 21 min 2 s, with the top's release bars, the port-timing and the
clock-arrival sessions beside it. No run alone on the machine was made. CI on the landing of the
first build's record took 1,055 s.

Mutants and coverage
--------------------

The partition's draw caught every mutant. The top's caught all 30, and all 20 in control logic.
The first build's survivor, the cancel decision of a closing flow for record 1 of context 6
(``rtl/rxe_dispatch_records.sv:291``), was drawn again and is caught by ``test=rules_cancel``, now
in the top's extra sign-off bench. The mutants on the removed holds are gone from the draw. The
release bars count no extra bench, so their draw of the top keeps that mutant as a survivor (30 of
30, and 19 of 20 in control logic against 14), and ``tb/pending`` lists it for the release bars.

First build
-----------

The first build, a clean clone of 905a4df, took 105 minutes for ``make signoff`` and gave SIGNOFF
PASS at both levels (28 and 29 checks) and ``make targets`` 11 of 11. Its release bars passed with
29 and 30 checks (record 23 of 23 and 24 of 24). Its figures are in the table above. Two runs before
it stopped early, and each fix went in at its cause:

* On 958187f the partition failed ``electrical``: 9 SE pins of the chunk buffer at 383 ps of slew
  against 320 ps at SS. ``scan_en``'s tree was left to the repairs after the clock tree, which take
  it for a constant. The partition now keeps the tree once built and repairs it again on the
  routed wires, as the top does (0422740).
* On 0422740 the partition failed ``gatesim`` in ``test=egress`` from an all-ones start, with a
  flow closed by FULL. The gap phase of that case assumed that a flow holds at most two slots, but
  a gap's filler that arrives during the short walk that the flow's first chunk starts is held as
  well, so eight flows could need 17 slots. The phase now uses five flows, and all twelve bench
  runs pass in the RTL from all-ones and from three random starts (887331e).

CI passed on the landing of that record (1,055 s), and dry runs on 905a4df and 19530d6 passed 23 of
23 in 31 min 25 s beside ``make signoff`` and in 19 min 53 s and 23 min 7 s beside the top's
release bars.

What was not run
----------------

* ``test=joint`` and ``test=joint_modes`` run in the top's extra sign-off bench, but their port
  monitor runs only in ``make ci-joint-ports``. The release bars count no extra bench.
* The partition's utilization was read from CI's placement (54.8%), not from this run's.
* DRC ran on the windows that sign-off draws.
* The Murphi model judges data, not time, and was run with Rumur outside CI (``doc/model_checking.rst``).
