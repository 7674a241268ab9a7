Release 1.1: both levels signed off
===================================

Release 1.1 is commit 84aaee9. ``make signoff`` ran on a clean clone of commit bd57cc1 with an
empty build folder and an empty HOME, at eight layout threads and twelve sign-off jobs, and took
89 minutes. It rebuilt both levels from synthesis to GDS, signed off both, and ran ``make
targets``, the drop maps and the hand-off views. ``make signoff-release`` then ran on the same
build. Commit 84aaee9 changes only a project-own row of ``tb/pending`` and a comment in
``bench.mk``, neither of which sign-off reads. Commit bd57cc1 has the RTL and layout scripts of
e148fc0 and adds the in-order minimum to the testbench (below)::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    idle / full load: 3.18% (limit 15.0%) pass
    partial / full load: 31.90% (limit 35.0%) pass
    VDD: partition 2.38 mV + top 7.25 mV = 9.63 mV, 1.38% of VDD (limit below 3.0%) pass
    VSS: partition 2.70 mV + top 6.83 mV = 9.54 mV, 1.36% of VDD (limit below 3.0%) pass
    11 passed, 0 failed

``make signoff-release`` (``signoff run --release``, with the recorded figures compared) took 69
minutes, its partition half beside ``make targets``::

    SIGNOFF PASS rxe_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of this run equals that of the earlier build below, which signed off the partition on
6c8f7c2 and the top on e148fc0: ``runs/signoff.csv`` came out unchanged from ``--record``.

==============================  ======================  ========================  ======================
Figure                          Release 1.0             Release 1.1 partition     Release 1.1 top
==============================  ======================  ========================  ======================
Setup slack, worst corner       +67.4 / +32.8 ps        +38.4 ps                  +8.7 ps
Hold slack, worst corner        +10.0 / +10.5 ps        +10.1 ps                  +7.5 ps
Cells counted by sign-off       30,110 / 54,938         30,218                    58,231
Registers                       9,179 / 18,269          9,179                     18,856
Utilization, routed             56.1% / 85.8%           56.2%                     86.1%
Sign-off power, TT              30.2 / 147.4 mW         41.25 mW                  202.66 mW
IR drop VDD / VSS               0.23% / 1.59%           0.22% / 0.25%             1.41% / 1.55%
Mutants caught                  28 / 30 of 30           30 of 30                  29 of 30
Line, branch coverage           100% / 98.8%            100%, 100%                98.8%, 98.2%
SLVT share                      0.72% / 11.18%          1.55%                     11.40%
In-order, bytes per cycle       7.93                    --                        8.00 (7.996)
DRC, LVS                        pass                    pass                      pass
==============================  ======================  ========================  ======================


The top's worst setup path is a scan input into ``u_scan0`` (+8.7 ps at SS), and its worst hold
path lies inside the gap unit (+7.5 ps at FF). Flat timing on the routed netlists (``make
targets``) read setup +17.7 ps and hold +7.8 ps at SS, setup +211.0 ps and hold +7.3 ps at FF,
and a skew across the hierarchy of 87.1 ps at SS and 61.6 ps at FF against 100 ps (release 1.0:
+14.8 / +15.4, +200.1 / +9.7, 74.5 and 44.9 ps). The skew grew from 63.4 ps in the run on
d7818b1, since the ECO now clocks the pick register later. Scan shift passed through 12 chains
(5,300 cycles, core chains of 5,044 flops, 50.44 us a pattern at 100 MHz, against 6,057 cycles
before balancing), the capture check asserted both resets from the chains, and the four-state
reset check passed at both levels. The mutant that survived at the top is the pick's count of
context 22 wrapping past zero (``tb/pending``, and below). The in-order goal read 8 in sign-off:
the testbench prints 8.00 for 111,288 bytes in 13,918 cycles, which is 7.996.

Standard-cell power at the typical corner from the netlist runs of the three workloads, SRAMs
left out:

==========  ========  ========  ========  ========  ========  =========
Workload    Top       u_scan0   u_scan1   u_scan2   u_scan3   Cluster
==========  ========  ========  ========  ========  ========  =========
full_load   16.167    12.699    12.915    12.951    11.163    65.895
idle        1.851     0.061     0.061     0.061     0.061     2.097
partial     8.003     12.693    0.108     0.107     0.107     21.019
==========  ========  ========  ========  ========  ========  =========

Figures in mW. Idle is 3.18% and partial 31.90% of full load (release 1.0: 2.72% and 30.52%,
measured then over a different full-load window). Sign-off's own drop is 0.22% on VDD
and 0.25% on VSS in the partition, and 1.41% and 1.55% at the top, which add to 1.63% and 1.80%
at full load, or 2.04% and 2.25% at 1.25 times, under the 3% of the specification. The project's
sum at 1.25 times, which feeds each partition copy with its own power, is 1.38% and 1.36%.

.. image:: release_1_1_drop_vdd.png
   :width: 420

The picture is the top's VDD drop (``make drop-maps``), each 3 um tile from light (no drop) to
dark (7.25 mV). The partitions and SRAMs are outlines, and each hangs its current on one point.

``make handoff`` wrote the GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with their
manifests, and ``make port-timing`` the port tables of the integration notes.

The in-order minimum
--------------------

Until bd57cc1, ``test=inorder`` failed only on a figure above a maximum, so a change that cost
throughput passed the testbench and showed only in sign-off's goals. The run now fails when either
in-order figure reads below 8.00 as printed to two places, the figure that the goal reads (7.996
prints 8.00). ``make inorder-rate-selftest`` applies to a copy of the RTL the mutant that survived
the top's draw before, the pick's count stuck at 1 where it should stop at zero, on all 64
contexts, and sees the run fail::

    FIGURE inorder_bytes_per_cycle 7.99
    [32090.544 ns, cycle 36138] ERROR 7.99 bytes per cycle is below 8.00
    FIGURE inorder64_bytes_per_cycle 8.00
    BENCH FAIL (1 errors)
    failed as expected: the in-order rate below 8.00

Sign-off's draw applies the change to one instance of the unrolled loop, context 22 alone, and that
mutant still survives: its own ``test=inorder`` run in this sign-off took 13,918 cycles for the
111,288 bytes, as without it. It only moves which free context takes a chunk, which the
specification leaves free, so the row stays in ``tb/pending``. The top's mutants read 29 of 30 and
20 of 20 in control logic, as before.

CI
--

``.ci/run`` on a clean clone of c15e6ff (the record of this run, on top of 84aaee9) with an empty
HOME, alone on the machine: 20 passed, 0 failed, in 16 min 31 s. Earlier, on e148fc0 beside the
sign-off runs, 19 passed and one failed in 44 min 43 s; the failed step was the partition's
coverage run, stopped from outside when the partition's sign-off was stopped, and it passed when
run again alone (``make ci-coverage-rxe_scan``, 124 s).


The top's layout after the write-side park
------------------------------------------

The first pass on 6c8f7c2 failed the top's setup at SS on seven endpoints::

    fail setup/func/SS: -0.016749 ns (at least 0), u_core.u_dispatch.u_records.bank[0].bank_valid[29]$_DFFE_PP_/QN
         to u_core.u_dispatch.u_records.free_context[0]$_DFF_P_/D; 7 of 41065 endpoints miss, by 0.03833 ns in all

Two causes lay behind them. The free-context pick searches the 64 records through about 25 cells
(806 ps at SS), and its register is clocked from the dispatcher's gate at 450 ps while the bank
gates of the records launch the search at 539 ps. The routing ECO gave up on it, since each
further step gained less than it cost. The other four misses (up to 8.1 ps) ran from
``match_ready`` to the match port's data registers through five hold buffers, which the ECO had
added for the 35 ps of extra hold margin that ``match_ready`` gets there.

The ECO now puts one buffer ahead of the six clock pins of the pick register before it repairs,
so that its capture comes later and the repair takes care of the paths that start there. The
extra hold margin of ``match_ready`` falls to 20 ps, since flat timing had kept 41.1 ps of hold
on it at 35 ps, and the repair may move clocks and route a round for any gain on a narrow miss.
In a copy of the build, the margin and the rounds alone left the pick at -15.9 ps and cleared
``match_ready``; with the buffer as well, sign-off's slack check read +8.7 ps of setup and +7.5 ps
of hold.

Earlier runs of release 1.1
---------------------------

Run on 6c8f7c2, top redone on e148fc0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of 6c8f7c2 signed off the partition (28 passed) and failed the
top's setup (above). A copy of that build was brought to e148fc0, and ``make`` redid the top from
its clock tree and left the partition as it was (its netlist and DEF the same file for file, MD5).
With the partition's sign-off folder of the 6c8f7c2 run copied in, which the top's ``levels``
check and power read, the top's sign-off gave SIGNOFF PASS (29 passed) and ``make targets`` 11 of
11, with the figures of the table above. ``signoff run --release`` was not run on that build.

Run on d7818b1
~~~~~~~~~~~~~~

The same ``make signoff`` ran first on d7818b1, the state with the run-dry pick's flags reset and
before the write-side park, and took 90 minutes::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: goals
            fail bench_inorder_bytes_per_cycle: 7.99 (at least 8)
    idle / full load: 2.92% (limit 15.0%) pass
    partial / full load: 31.53% (limit 35.0%) pass
    VDD: partition 2.38 mV + top 6.46 mV = 8.84 mV, 1.26% of VDD (limit below 3.0%) pass
    VSS: partition 2.70 mV + top 6.83 mV = 9.54 mV, 1.36% of VDD (limit below 3.0%) pass
    11 passed, 0 failed

Everything but the in-order goal passed at both levels, with top setup at +32.2 ps and hold at
+8.5 ps, and ``signoff run --release`` then gave SIGNOFF PASS for the partition (29 passed). The
top's release run was stopped part way, because the write-side park (``runs/inorder_throughput.rst``)
had reached 8.00 in simulation by then and the run on 6c8f7c2 followed.

Run on 236d9dd
~~~~~~~~~~~~~~

The first ``make signoff`` of release 1.1 ran on 236d9dd and took 65 minutes. The partition
passed (28 checks) and the top was open on the in-order goal (7.99). ``make targets`` passed 9
of 11: ``target-power-ratio`` and ``target-ir-sum`` stopped before measuring anything, because
the four-state RTL run of ``test=full_load`` that gives their window read ``in_ready`` unknown
after the window. The run-dry pick's half-length flags had no reset, so a context that only
passes had used took an unknown count. Commit 713e65c resets them.

A run before that, on 44b75b5, failed the partition's drop (0.648% against 0.6%, at a clock leaf
buffer at a row end beside the chunk buffer SRAM, 4.3 um from its only M5 strap) and the top's
size (60,222 cells against 60,000, from ``scan_en`` ORed into the reset synchronizers). Both were
fixed before 236d9dd (M5 straps every 2.7 um in the partition, ``runs/full_load.rst``; the
synchronizer output back to its second flop, ``runs/scan_chains.rst``).
