Release 1.3: standard-cell power recovery
=========================================

Release 1.3 recovers standard-cell power with the function unchanged. The byte-class map of each
scan pipe, the dispatcher's due, half and unreleased counts and the egress front's event words
were clocked in every cycle through a feedback enable. Each group now has a gate of its own,
opened by the enable that selected its load, and the top's clock tree aims at 70 ps on register
clock pins at SS. The breakdown that chose these levers, the saving of each and what was dropped
are in ``runs/power_recovery.rst``.

``make signoff`` ran on a clean clone of commit b842382 with an empty build folder and an empty
HOME, at seven layout threads and twelve sign-off jobs, and took 139 minutes, with its early power run, the port-timing and clock-arrival sessions and a CI dry run beside it. It rebuilt both
levels from synthesis to GDS, signed off both, and ran ``make targets``, the drop maps and the
hand-off views::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    idle / full load: 3.78% (limit 15.0%) pass
    partial / full load: 34.55% (limit 35.0%) pass
    VDD: partition 2.15 mV + top 8.54 mV = 10.69 mV, 1.53% of VDD (limit below 3.0%) pass
    VSS: partition 2.22 mV + top 7.92 mV = 10.14 mV, 1.45% of VDD (limit below 3.0%) pass
    TRACE PASS: 12 runs equal to the reference     (RTL)
    TRACE PASS: 12 runs equal to the reference     (final netlists)
    13 passed, 0 failed

A first run on 82b2882 had passed the partition, and its top was stopped when a CI dry run found
the due-count gates of disabled partitions opening at every tick (``make ci-gates-idle``). Commit
b842382 keeps them shut at zero counts, which changed the top's layout. The partition's routed
database is the same, byte for byte, in both runs and in the development build of
``runs/power_recovery.rst``. The release bars (``signoff run --release``, the commands of ``make
signoff-release``) ran on the same build and checkout, the partition's beside the top's sign-off
and the top's beside ``make targets`` and a CI dry run::

    SIGNOFF PASS rxe_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed 23 of 23 figures at the partition and 24 of 24 at the top. The release
bars' draw of the top keeps two control survivors, 18 of 20 against 70%: release 1.2's cancel
decision for one record (``rtl/rxe_dispatch_records.sv:291``), which ``test=rules_cancel`` catches
in sign-off's extra bench, and the due counts' decrement condition inverted (line 629), which only
changes which free context the pick serves first. Both are in ``tb/pending``.

The ``record`` check compared the recorded figures with ``runs/signoff.csv`` as ``--record`` wrote
it in this run. Release 1.3 is commit b842382; the commits after it change only documents, run
records, ``runs/signoff.csv`` and the project's own rows of ``tb/pending``.

==============================  ======================  ======================  ======================
Figure                          Release 1.2             1.3 partition           1.3 top
==============================  ======================  ======================  ======================
Setup slack, worst corner       +69.2 / +35.8 ps        +31.2 ps                +4.9 ps
Hold slack, worst corner        +12.8 / +9.6 ps         +9.3 ps                 +8.4 ps
Flat setup SS, hold FF          +29.3 / +10.3 ps        --                      +16.6 / +8.0 ps
Skew across hierarchy, SS / FF  64.3 / 45.3 ps          --                      78.7 / 59.0 ps
Cells synthesized               30,181 / 60,103         30,045                  61,219
Cells counted by sign-off       30,176 / 60,028         30,044                  61,064
Registers                       9,181 / 18,924          9,181                   18,924
Sign-off power, TT              40.6 / 196.33 mW        36.67 mW                179.02 mW
IR drop VDD / VSS               0.17% / 0.18%,          0.18% / 0.18%           1.25% / 1.37%
                                1.39% / 1.52%
Mutants caught                  all, 30 / 30, 20 / 20   all, control all        30 of 30, 19 of 20
Line, branch coverage           100%, 100%; 98.9%,      100%, 99.6%             98.9%, 98.1%
                                98.4%
SLVT share                      1.45% / 12.90%          0.55%                   11.01%
Core scan chains                5,050 flops             1,148 at most           5,050 flops
In-order, bytes per cycle       8.00 (7.996)            --                      8.00
DRC, LVS                        pass                    pass                    pass
==============================  ======================  ======================  ======================

Release 1.2's column gives the partition and then the top. The top's worst setup path at SS is now
a scan input on its way to ``u_scan0`` in the functional mode (+4.9 ps), and the partition's is the
downstream data input ``dn_data[3]`` to its register (+31.2 ps). Both margins are smaller than in
release 1.2, and both stay above zero at every corner. The top's tree came
out at 292.9 to 624.7 ps of latency against 189.9 to 527.1 ps in the development build, so the late
arrivals at the top moved out, and the skew across the hierarchy rose from 64.3 to 78.7 ps at SS,
within the 100 ps budget. Sign-off's clock check read 48.8 ps of clock-pin slew at typical, against
60 ps.

Full load and power
-------------------

Standard-cell power at the typical corner from the netlist runs of the three workloads, SRAMs left
out, in the windows of release 1.2:

==========  ========  ========  ========  ========  ========  =========
Workload    Top       u_scan0   u_scan1   u_scan2   u_scan3   Cluster
==========  ========  ========  ========  ========  ========  =========
full_load   10.494    7.968     7.967     7.968     7.968     42.364
idle        1.368     0.058     0.058     0.058     0.058     1.600
partial     6.052     8.277     0.103     0.103     0.103     14.638
==========  ========  ========  ========  ========  ========  =========

Figures in mW. Full load is 30.2% below release 1.2's 60.73 mW (target 54.6) and the partial case
27.5% below its 20.19 mW (target 18.2). Idle is 3.78% and partial 34.55% of full load, within 15%
and 35%. The 33.3% that the release aimed at is missed and listed in ``tb/pending``
(``runs/power_recovery.rst``). All 64 contexts are busy in every cycle of the full-load window
(``make ci-full-load-busy``, run in CI).

Sign-off's own drop is 0.18% on VDD and 0.18% on VSS in the partition and 1.25% and 1.37% at the
top, under their shares of 0.6% and 1.7%. They add to 1.43% and 1.55% at full load, or 1.79% and
1.94% at 1.25 times, under the specification's 3%. The project's sum at 1.25 times is 1.53% on VDD
and 1.45% on VSS (``make ci-target-ir-sum``).

Function
--------

The RTL changes only how registers are clocked. ``make targets``' trace comparison ran the
bench's twelve runs on the release 1.3 RTL in the inside bench and on both levels' final netlists,
recording every port of the top and of the four partition copies at every edge of its clock, and
compared them with the same runs on release 1.2's RTL::

    rtl:     12 runs in 25 s,   TRACE PASS: 12 runs equal to the reference
    netlist: 12 runs in 2633 s, TRACE PASS: 12 runs equal to the reference

Its self-test gates the scan pipe's round-robin turn pointer on a byte ready in a line register.
That copy differs from the reference in all twelve runs, first at a partition's ``up_valid``, while
the bench itself passes seven of them (``make ci-selftest-trace-rtl``). The comparison is not in
CI: it adds four to five minutes to a CI run of about 18, over the 20-minute limit.

Drop: sign-off's and the project's
----------------------------------

The README's drop rows give sign-off's figures: each level's ``ir`` check at full load, summed over
the two levels and scaled by 1.25. The project's ``make ci-target-ir-sum`` gives a lower sum at 1.25
times than sign-off's top alone at 1.0, because the two analyses differ in their inputs:

===================  ==========================================  ==========================================
Input                Sign-off's ``ir``                           Project's ``ci-target-ir-sum``
===================  ==========================================  ==========================================
Partition copy       the partition's own sign-off power, 36.67   standard cells at full load (7.97 mW) and
power at the top     mW: cells 7.80 mW and SRAMs 28.87 mW, the   the specification's SRAM figures (13 mW),
                     SRAMs' Liberty power plus the limits'       20.97 mW, set as the copy's power
                     figures
Top's SRAMs          Liberty power plus the limits' figures      the specification's figures alone (12 mW)
                     (4, 5 and 3 mW)
Window               ``test=full_load``'s window                 the same window
Scale                1.0, summed and scaled afterwards           1.25 on every load
Top feed points      the 48 bump sites, three points each, as    the same sites, placed by rule from the
                     listed in ``signoff/rxe_cluster.toml``      M9 straps (50 um pitch, 16 um pads)
Partition feed       its M6 supply pins, over their whole        points every 10.8 um along the M6 pins,
                     length                                      where the top's M7 straps cross them
Layer resistance     the kit's                                   the platform's, with the project's M8 and
                                                                 M9 values at the top
===================  ==========================================  ==========================================

The partition SRAMs' Liberty power, 15.9 mW a copy in this window, is the largest difference, so
sign-off's figure is the one to compare with the specification, and the README uses it.

.. image:: release_1_3_drop_vdd.png
   :width: 420

The picture is the top's VDD drop from the project's analysis in this run (``make drop-maps``),
each 3 um tile from light (no drop) to dark.

In release 1.2 the project's sum (1.20% on VDD) was below sign-off's top alone (1.39%) for that
reason. In release 1.3 the partitions' cells draw less, so the SRAMs' share of each copy's load is
larger still.

CI
--

``.ci/run`` on a clean clone of 557a446 (b842382 with the records of the change) with an empty HOME
gave 23 passed, 0 failed, in 1,710 s, beside the top's sign-off, the release bars and ``make
targets``. A dry run on a4f6baa, before the due-count fix, failed ``make ci-gates-idle`` in
``test=partial`` on the gates of the three disabled partitions (509 edges each). No run alone on the
machine was made; CI on the last landing took 1,055 s.

What was not run
----------------

* The trace comparison was not run on the mutants of sign-off's draw, so whether it catches the
  due-count survivor is not known.
* The trace comparison is not in CI (four to five minutes more than CI's budget leaves).
* ``make targets-selftest`` was not run on this build. The trace comparison's self-test alone ran
  on the release 1.3 RTL (``make ci-selftest-trace-rtl``): 12 runs differ, and the bench passed 7 of
  them.
* The partition's utilization was read from CI's placement, not from this run's.
* DRC ran on the windows that sign-off draws.
