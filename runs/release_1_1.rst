Release 1.1: partition signed off, top open on the in-order goal
================================================================

``make signoff`` ran on a clean clone of commit 236d9dd with an empty build folder, at eight
layout threads and ten sign-off cores. It rebuilt both levels from synthesis to GDS, ran the
sign-off command at the partition and then at the top, then ``make targets``. It took 65 minutes::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: goals
            fail bench_inorder_bytes_per_cycle: 7.99 (at least 8)
    ==== target-power-ratio FAILED in 106 s (exit 2)
    ==== target-ir-sum FAILED in 3 s (exit 2)
    9 passed, 2 failed

The top is open on the in-order goal alone, which stands in ``tb/pending`` after three attempts
(``runs/inorder_throughput.rst``). The two project checks failed before measuring anything: the
four-state RTL run of ``test=full_load`` that gives their window read ``in_ready`` unknown after
the window, because the run-dry pick's half-length flags had no reset and a context that only
passes had used took an unknown count. Commit 713e65c resets them, and the run passes again in the
four-state simulator with the sign-off bench unchanged (16 of 16, same figures). No layout of that
RTL has been built and signed off yet, so neither check has figures for release 1.1, and
``make signoff-release`` was not run. ``drop-maps`` and ``handoff`` did not run, since
``make signoff`` stops after ``targets``.

An earlier run on 44b75b5 failed the partition's drop (0.648% against 0.6%, at a clock leaf buffer
at a row end beside the chunk buffer SRAM, 4.3 um from its only M5 strap) and the top's size
(60,222 cells against 60,000, from ``scan_en`` ORed into the reset synchronizers). Both were
fixed before this run (M5 straps every 2.7 um in the partition, ``runs/full_load.rst``; the
synchronizer output back to its second flop, ``runs/scan_chains.rst``).

=============================  ====================  ====================  ====================
Figure                         Release 1.0           Release 1.1 partition Release 1.1 top
=============================  ====================  ====================  ====================
Setup slack, worst corner      +67.4 / +32.8 ps      +38.4 ps              +18.8 ps
Hold slack, worst corner       +10.0 / +10.5 ps      +10.1 ps              +10.0 ps
Synthesized cells (counted)    30,110 / 54,938       30,218                57,879
Registers                      9,179 / 18,269        9,179                 18,811
Utilization, routed            56.1% / 85.8%         56.2%                 not recorded
Sign-off power, TT             30.2 / 147.4 mW       41.25 mW              202.7 mW
IR drop VDD / VSS              0.23% / 1.59%         0.22% / 0.25%         1.41% / 1.55%
Mutants caught                 28 / 30 of 30         30 of 30              29 of 30
Line, branch coverage          100% / 98.8%          100%, 100%            98.8%, 98.2%
SLVT share                     0.72% / 11.18%        1.55%                 13.41%
DRC, LVS                       pass                  pass                  pass
=============================  ====================  ====================  ====================

Flat timing on the routed netlists (``make targets``) read setup +16.7 ps and hold +18.5 ps at SS,
setup +205.7 ps and hold +10.4 ps at FF, and a skew across the hierarchy of 67.4 ps at SS and 50.3
ps at FF (release 1.0: +14.8 / +15.4, +200.1 / +9.7, 74.5 and 44.9 ps). The flat setup path at SS is
no longer a die crossing to the match port. Scan shift passed through 12 chains (5,295 cycles,
11 core chains of 5,039 flops, against 6,057 before balancing), the capture check asserted both
resets from the chains, and the four-state reset check passed at both levels. The sum of the two
levels' sign-off drops is 1.63% on VDD and 1.80% on VSS at full load, or 2.04% and 2.25% at 1.25
times, under the requirements' 3%. The in-order figure is 7.99 bytes per cycle (8.00 with 64-byte
chunks).

CI
--

``.ci/run`` on a clean clone of 236d9dd with an empty HOME: 20 passed, 0 failed, in 14 min 43 s.

Not run
-------

``make signoff`` on 713e65c, ``make signoff-release``, the hand-off views and the drop maps of
release 1.1, and ``make port-timing`` on its layout; the integration notes' port tables are
therefore not yet read again on release 1.1.
