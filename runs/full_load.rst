Full load: how many contexts a window can hold
===============================================

The requirements define full load as every context scanning speculatively, and ``test=full_load``
gives the activity for sign-off's power and drop and for the project's power ratios. Its window
(``full_load_start_ns`` to ``full_load_end_ns``, 22,752 cycles) refills each of the sixteen held
slots as soon as its filler resolves it. ``runs/power_partial.rst`` found 52.8 of the 64 contexts
busy in it on average, with ``u_scan3`` at 5.89 of 16. The aim was a window in which all 64
contexts run speculative passes throughout, such as sixteen held 256-byte chunks sent with no
filler, measured from the sixteenth chunk's last beat until the first pass can end. No such window
exists in this design, and by the specification's own rules it can last a few tens of cycles at
most in any design. The measured window therefore stays as it was.

What the specification allows
-----------------------------

A context scans one byte every 8 cycles, so a pass over a 256-byte chunk holds its context for at
least 255 x 8 + 1 = 2,041 cycles after the chunk's first beat. Its 32 beats go down the one shared
downstream bus, which carries one operation a cycle (``dn_op``, ``dn_slot`` and ``dn_data`` are
common to the four partitions). Sixteen held chunks ask for 64 passes and 2,048 bus cycles, so
even a top that lost no bus cycle would start its 64th pass 2,016 cycles after its first, 25 cycles
before the first can end. Kept up, 64 busy contexts consume 8 bytes a cycle, which is all the bus
carries, and a context stays busy across the end of its pass only if its next pass is already
queued behind it. The sixteen slots of four passes give exactly 64 passes and no spare, and a slot
is freed only after all four of its passes have ended, so every context waits between passes for
a new held chunk to be taken and replayed.

What the design does
--------------------

The gap unit replays one pass at a time. In the closing phase of ``test=full_load`` (below) a
pass's FIRST followed the one before by 36.1 cycles on average (16 passes in 578 cycles), 4.1
cycles more than its 32 beats. At that rate 54 passes had started 1,991 cycles after the first
held chunk, shortly before the first pass could end. Over a window no more than 2,041 / 36.1 = 56.5
contexts can be in passes on average, whatever order the dispatcher picks free contexts in. The
pick order decides only which partition takes the shortfall, and lowest index first puts it in
``u_scan3``. The current window reaches 93% of that bound.

These figures, and the busy contexts below, come from a monitor on the partitions' ports in an RTL
run (a context is busy from its FIRST or SINGLE to its DONE), which the project does not keep:

==========  =====================  =======================================
Partition   Busy contexts (of 16)  Cause of the shortfall
==========  =====================  =======================================
u_scan0     15.55                  slot turnover
u_scan1     15.57                  slot turnover
u_scan2     15.59                  slot turnover
u_scan3     5.86                   replay rate, lowest index picked first
Total       52.57                  bus busy in 81.6% of the window's cycles
==========  =====================  =======================================

The proposed window (sixteen held chunks, from the sixteenth chunk's last beat to the first
possible end) would start with about 13 passes running and end with about 55, averaging about 34
contexts, so it would have lowered the full-load power at which the drop is judged.

What the bench shows at its ports
---------------------------------

``test=full_load`` now ends with a third phase, after its window and counters, that shows the
shortfall at the ports. Sixteen new flows get held 256-byte chunks with speculation on, and nothing
else is in flight, so 64 passes are due. Two direct 24-byte chunks of two more flows follow, the
first offered 1,990 cycles after the first held chunk's first beat was taken. The bench prints::

    FIGURE full_load_probe_after_held_cycles 1991
    FIGURE full_load_probe_next_cycles 3

The first direct chunk was taken 1,991 cycles after the first held chunk, before any pass could
end. The second chunk's first beat followed after exactly the first one's three beats, so
``in_ready`` did not fall in front of it. The interface specification lists every reason for
``in_ready`` to fall. With no reset, sweep, MBIST or software access, chunks of 24 bytes or more,
no chunk ahead waiting for a credit and ``match_ready`` high, the only one left is that no context
was free for the chunk ahead. The first direct chunk therefore found a free context while all 64
passes were due and none could have ended, so at no time up to then were all 64 contexts in
passes. This argument needs no pick order. The phase comes after ``full_load_end_ns``, so the
window, its activity and the project's power figures are those of the release run.

Sign-off's window
-----------------

Sign-off's ``[power]`` table named the workload but no window, so sign-off's power and drop were
averaged over the whole ``test=full_load`` run, whose reset sweep and table load take 22,958 of its
53,376 cycles before the held chunks start. Both levels now set ``from_ns = "full_load_start_ns"``
and ``to_ns = "full_load_end_ns"`` in ``signoff/rxe_scan.toml`` and ``signoff/rxe_cluster.toml``, so
the drop is judged at full-load power.

Results
-------

The window and its activity are unchanged, and the build is a copy of the routed release-1.0
layout of both levels, so the project's checks (``make ci-target-power-ratio`` and ``make
ci-target-ir-sum``, typical corner, extracted parasitics, SRAMs left out of the power) give the
release figures again, digit for digit. Standard-cell power in mW:

==========  ========  ========  ========  ========  ========  =========
Workload    Top       u_scan0   u_scan1   u_scan2   u_scan3   Cluster
==========  ========  ========  ========  ========  ========  =========
full_load   14.641    12.877    12.893    12.924    10.854    64.189
idle        1.519     0.057     0.057     0.057     0.057     1.745
partial     6.691     12.602    0.099     0.098     0.098     19.588
==========  ========  ========  ========  ========  ========  =========

::

    idle / full load: 2.72% (limit 15.0%) pass
    partial / full load: 30.52% (limit 35.0%) pass
    VDD: partition 3.13 mV + top 7.16 mV = 10.29 mV, 1.47% of VDD (limit below 3.0%) pass
    VSS: partition 3.39 mV + top 7.35 mV = 10.73 mV, 1.53% of VDD (limit below 3.0%) pass

Sign-off's power and drop moved with its window. The partition's figures come from ``signoff run
signoff/rxe_scan.toml --only ir --out build/so_ir_scan -j 2`` and the same command with
``--only power,ir`` and ``--only power --record``. At the top, ``signoff run signoff/rxe_cluster.toml --only ir --out build/so_ir -j 2`` read
0.699% on VDD and 0.696% on VSS, but with the four partitions at 0 mW. Sign-off takes a hardened
block's power from that block's own run, and a run made with ``--only`` does not serve, so the same
happened with ``--only power,ir`` (36.25 mW for the whole top, against 147.41 mW in the release
run). The top was therefore run once more from a copy of its configuration in the build folder
that adds ``macro_mw.rxe_scan = 41.394``, the partition's own figure::

    FAIL  ir           0 of 2 items passed, 847 s
            fail drop/VDD: 2.1797 % (at most 1.7), 15.3 mV at u_scan3 (333.504, 234.543)
            fail drop/VSS: 2.15 % (at most 1.7), 15 mV at u_scan1 (333.504, 72.873)

=============================  ====================  ====================  ==========
Figure                         Release 1.0           Full-load window      Limit
=============================  ====================  ====================  ==========
Partition power                30.20 mW              41.39 mW
Partition drop, VDD            0.23%                 0.295% (2.07 mV)      0.6%
Partition drop, VSS            not recorded          0.272% (1.90 mV)      0.6%
Top power                      147.41 mW             36.25 + 4 x 41.39 mW
Top drop, VDD                  1.59%                 2.18% (15.3 mV)       1.7%
Top drop, VSS                  not recorded          2.15% (15.0 mV)       1.7%
=============================  ====================  ====================  ==========

The partition's worst point on both rails is at the header bank of pipe 0
(``g_pipe[0].u_pipe.u_header.u_macro``, at 9.44, 108.29 um). The top's worst points lie at the
far east edge of the east partitions, at x = 333.5 um, in ``u_scan3`` on VDD and ``u_scan1`` on
VSS. The configuration's note already
gave 1.74% there for an earlier bump placement at the release power. The top's drop was then above
its 1.7% share; the grid was to be fixed, not the workload (next section). Added to the partition's 0.30%, it gives 2.47% at full load and 3.09% at 1.25 times, above
the requirements' 3%. The project's own sum (1.47% and 1.53% above) counts each SRAM at its
figure, 13 mW a partition, where sign-off's partition power holds 28.9 mW of SRAMs, and the two
analyses differ in their feeds. ``runs/signoff.csv`` holds the partition's new power (``--record``). The top's figure there
stays at 147.41 mW, because only a full run of both levels can renew it, so the record check of
the next full run of the top should fail on it. That run was not made.

The grid at the partitions' feed points
---------------------------------------

The top's analysis hangs each partition's current on the partition's M6 supply pins along one line
through the middle of the block (x = 188.35 um in the west partitions and 333.50 um in the east
ones), and the current CSV showed where it went from there: about 1.6 mA along each M6 pin, 5.0 um
to the nearest via up to an M7 strap, then up to M9 and into the bump beside it. The M6 pins are
0.288 um wide at 0.38 ohm a square, so 5 um of pin is 6.6 ohm, and at 1.6 mA those few microns
of M6 held about 10 of the 15.3 mV. The M7 straps stood 10.8 um apart on each rail, so a feed point could be 5.4 um from a via.

The M7 straps now stand every 5.4 um on each rail over the whole die
(``flow/scripts/rxe_cluster_pdn.tcl``), so no point of a partition's M6 pins is more than 2.7 um
from a via. M7 is the top's highest signal layer, and the straps now take 20% of it instead of 10%;
in the trial build the top routed with 17 tracks of global-route overflow left to the detailed
router, and with no router violations. We judged the change with the sign-off command's own grid solver script, run again on
the new layout with the same power list (partitions at 41.394 mW each), before the full run:

=====  ======================  ======================  ==========
Rail   M7 every 10.8 um        M7 every 5.4 um         Limit
=====  ======================  ======================  ==========
VDD    2.18% (15.3 mV)         1.41% (9.9 mV)          1.7%
VSS    2.15% (15.0 mV)         1.55% (10.8 mV)         1.7%
=====  ======================  ======================  ==========

The worst points stay at the partitions' feed lines, now in the west partitions (``u_scan0`` on
VDD, ``u_scan2`` on VSS). With the partition's own 0.30% and 0.27%, the sum is 1.71% on VDD and
1.82% on VSS at full load, or 2.13% and 2.28% at 1.25 times, under the requirements' 3%. The
release 1.1 run (``runs/release_1_1.rst``) gives the sign-off figures on the final layout.

Not checked
-----------

The busy-context figures come from a monitor that is not part of the project. The project's
power and drop ran on the release layout only, because neither the RTL nor the window changed.
The top's mutant draw was not run again. The drop counts no package or bump resistance, and current density is not judged.
