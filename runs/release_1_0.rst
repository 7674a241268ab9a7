Release 1.0: both levels signed off
===================================

``make signoff`` ran on a clean clone of commit 34b3235 with an empty build folder, at eight
layout threads and ten sign-off cores. It rebuilt both levels from synthesis to GDS, ran the
sign-off command at the partition and then at the top, ran ``make targets`` on the routed
netlists, drew the drop maps and wrote the hand-off views. It took 81 minutes.

::

    SIGNOFF PASS rxe_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    idle / full load: 2.72% (limit 15.0%) pass
    partial / full load: 30.52% (limit 35.0%) pass
    VDD: partition 3.13 mV + top 7.16 mV = 10.29 mV, 1.47% of VDD (limit below 3.0%) pass
    VSS: partition 3.39 mV + top 7.35 mV = 10.73 mV, 1.53% of VDD (limit below 3.0%) pass
    10 passed, 0 failed

=============================  ====================  ====================
Figure                         ``rxe_scan``          ``rxe_cluster``
=============================  ====================  ====================
Setup slack, worst corner      +67.4 ps              +32.8 ps
Hold slack, worst corner       +10.0 ps              +10.5 ps
Synthesized cells (registers)  30,110 (9,179)        54,994 (18,269)
Routed cells                   34,796                75,978
Die                            21,320 um2            125,324 um2
Utilization, routed            56.1%                 85.8%
Clock skew                     20.1 ps               47.6 ps
IR drop (sign-off workload)    0.23%                 1.59%
DRC, router violations         0, 0                  0, 0
Mutants caught                 28 of 30              30 of 30
Line and branch coverage       100%, 100%            98.8%, 98.1%
=============================  ====================  ====================

The mutants check of the top set two mutants aside by its own rule (a bank gate's test enable
stuck at 0, and an SRAM enable that changes only idle pins). The partition's two survivors are in
the chunk buffer's ``final_next`` (``tb/pending``). Flat timing across the hierarchy read setup
+14.8 ps and hold +15.4 ps at SS, setup +200.1 ps and hold +9.7 ps at FF, and a skew of 74.5 ps at
SS and 44.9 ps at FF (limit 100 ps). Scan shift passed through 8 partition chains (2,048 bits)
and 12 top chains (3,072 bits), the four-state reset check at both levels, and the SLVT share was
0.72% in the partition and 11.18% at the top.

Power and drop at hand-off
--------------------------

Standard-cell power at the typical corner with extracted parasitics, from the netlist runs of the
three workloads (``make ci-target-power-ratio``); the SRAMs are left out of this table:

==========  ========  ========  ========  ========  ========  =========
Workload    Top       u_scan0   u_scan1   u_scan2   u_scan3   Cluster
==========  ========  ========  ========  ========  ========  =========
full_load   14.641    12.877    12.893    12.924    10.854    64.189
idle        1.519     0.057     0.057     0.057     0.057     1.745
partial     6.691     12.602    0.099     0.098     0.098     19.588
==========  ========  ========  ========  ========  ========  =========

Figures in mW. Idle is 2.72% and partial 30.52% of full load (limits 15% and 35%). The SRAMs
are counted at the requirements' figures, 2 mW for each 256 x 64, 3 mW for each 256 x 128, 5 mW
for the 256 x 256 and 4 mW for the 2048 x 39: 12 mW in each partition and 12 mW at the top,
60 mW for the cluster. The sign-off power check, on its own workload, read 30.2 mW for the
partition (22.9 mW of it SRAMs) and 147.4 mW for the top (138.6 mW of it SRAMs and partitions).

Static drop at 1.25 times full load (``make ci-target-ir-sum``), each partition copy drawing
its own cells and SRAMs (32.3 to 32.4 mW), the top fed at 48 bumps on the 50 um grid:

=====  ==========  =========  ===========  ===========
Rail   Partition   Top        Sum          Limit
=====  ==========  =========  ===========  ===========
VDD    3.13 mV     7.16 mV    1.47%        below 3%
VSS    3.39 mV     7.35 mV    1.53%        below 3%
=====  ==========  =========  ===========  ===========

.. image:: rxe_cluster_drop_vdd.png
   :width: 420

The picture is the top's VDD drop (``make drop-maps``), the worst in each 3 um tile from light
(no drop) to dark (7.16 mV). The partitions and SRAMs are outlines, since their own grids are
analysed apart, and the top's analysis hangs each one's current on a single point inside it; the
darkest tile is that point of ``u_scan1``. In the spine the drop is highest beside the flow table,
and the channel is darkest at its east end, farthest from the spine.

CI
--

``.ci/run`` on a clean clone of commit cdafdb1, which differs from 34b3235 only in documents,
with an empty HOME: 19 passed, 0 failed, in 14 min 43 s.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` then ran on the same build (``make signoff-release``
does the same), with nothing open::

    SIGNOFF PASS rxe_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs also compared the figures with ``runs/signoff.csv`` (``record``, 24 of 24 at the
top). No other DRC draw was run.
