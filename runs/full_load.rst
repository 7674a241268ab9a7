Full load: how many contexts a window can hold
===============================================

The requirements define full load as every context scanning speculatively, and ``test=full_load``
gives the activity for sign-off's power and drop and for the project's power ratios over its window
(``full_load_start_ns`` to ``full_load_end_ns``).

Release 1.1
-----------

A context scans one byte every 8 cycles, so a pass over a 256-byte chunk holds its context for at
least 255 x 8 + 1 = 2,041 cycles. Release 1.1 sends each of a held chunk's four speculative passes
down the one shared downstream bus on its own, 32 beats a pass, and the gap unit replays one pass
every 36.1 cycles (16 passes in 578 cycles). Within 2,041 cycles at most 2,041 / 36.1 = 56.5 passes
can have started before the first can end, so no window of release 1.1 holds more than 56.5 busy
contexts on average, whatever order the dispatcher picks free contexts in. Lowest index first puts
the shortfall in ``u_scan3``.

An earlier version of this record said that by the specification's rules such a window could last a
few tens of cycles at most in any design. That holds only for a design that sends each pass on its
own. A design that sends a speculative chunk down the bus once for all four of its passes, raising
the ``dn_valid`` bit of each partition together, sends sixteen held 256-byte chunks in 16 x 32 bus
cycles. All 64 contexts are then in speculative passes from the last FIRST until the first pass can
end, about 1,500 cycles. Release 1.2 makes that change.

The window
----------

Right after its tables are loaded, with speculation on, ``test=full_load`` gives sixteen flows an
8-byte gap each and sends each a 256-byte chunk behind it. The sixteen chunks fill the sixteen slots
of the held-chunk buffer, and nothing else is in flight. The sign-off bench sees only the cluster's
ports, so the window's edges count from first beats taken at the ingress:

=====================  ==========================================================
Edge                   Cycle
=====================  ==========================================================
full_load_start_ns     320 cycles after the first beat of the sixteenth held chunk
full_load_end_ns       2,040 cycles after the first beat of the first held chunk
=====================  ==========================================================

No pass can end before the window does. The start leaves time for the transfers, which lag behind
the ingress. In a traced run of release 1.1 the first FIRST followed the first chunk's first beat by 46 cycles, and
a 256-byte transfer held the bus for 36 cycles while the chunks came in 32 cycles apart, so sixteen
joint transfers at that rate would start their last about 106 cycles after the sixteenth chunk's
first beat, 214 cycles before the window opens. The script fails the run if an edge's cycle has
passed when the script reaches it. On the present RTL the window runs from 15,017.9 to 16,119.0 ns,
1,240 cycles. Fillers then close the sixteen gaps. The refill phase that gave the earlier window
(22,752 cycles, each held slot refilled as soon as its filler resolved it) follows with its records
and counters, but no longer marks the window. The closing phase that probed for a free context, and
its figures ``full_load_probe_after_held_cycles`` and ``full_load_probe_next_cycles``, are gone,
because the count below replaces it.

The check
---------

``make ci-full-load-busy`` runs ``test=full_load`` in the wrapper testbench that may look inside the
cluster (``tb/rxe_inside_tb.sv``). A monitor (``tb/rxe_busy_monitor.sv``) watches the ports of
``u_scan0`` to ``u_scan3``: a context is busy from the cycle of its FIRST or SINGLE (``dn_valid``,
``dn_op``, ``dn_slot``) to the cycle of its DONE (``up_valid``, ``up_data``). It follows the bench's
time marks, so it counts exactly the window that sign-off's power reads. It prints the mean busy
contexts over the window (``FIGURE full_load_busy_contexts``), the mean of each partition, the window
length and the least count in any cycle. The check fails if fewer than 64 contexts are busy in any
cycle of the window, if the window is missing, empty or shorter than 1,000 cycles, if a DONE comes
for a slot with no chunk, if the bench fails, or if a figure is missing. ``make
ci-full-load-busy-selftest`` sees it fail on a copy of the script with speculation off (0.00 busy)
and on one without the start mark (no window). The check is not in CI's steps, because it fails on
this RTL.

On the release 1.1 RTL (``make ci-full-load-busy``)::

    BUSY window full_load_start_ns to full_load_end_ns: 1240 cycles, from 15017.9 to 16119.0 ns
    BUSY 35 FIRST or SINGLE in the window, the last 2 cycles before its end
    BUSY first DONE after the window opened: 60 cycles after its end
    FIGURE full_load_busy_contexts 38.49
    FIGURE full_load_busy_least 21
    BUSY FAIL: fewer than 64 contexts busy in 1240 of 1240 cycles, from 15017.9 ns (least 21, mean 38.49)

The same monitor over the earlier window, on the same RTL, gives the figure that release 1.1 was
recorded with:

==========  ==============================  ==========================
Partition   Earlier window (22,752 cycles)  New window (1,240 cycles)
==========  ==============================  ==========================
u_scan0     14.31                           16.00
u_scan1     15.68                           14.37
u_scan2     15.73                           7.29
u_scan3     6.88                            0.83
Total       52.60 (least 51)                38.49 (least 21)
==========  ==============================  ==========================

The new window reads lower on release 1.1, because the passes are still starting in it: 21 are
running when it opens and 56 when it closes. Until the joint transfer lands, sign-off's full-load
power on release 1.1 is therefore lower on this window than it was on the earlier one.

Release 1.2
-----------

With the joint transfer, ``make ci-full-load-busy`` on the release 1.2 RTL (commit 905a4df) holds
every context busy in every cycle of the window. The last FIRST came 213 cycles before the window
opened, and the first DONE 60 cycles after it closed::

    BUSY window full_load_start_ns to full_load_end_ns: 1240 cycles, from 15017.9 to 16119.0 ns
    FIGURE full_load_busy_contexts 64.00
    FIGURE full_load_busy_contexts_u_scan0 16.00
    FIGURE full_load_busy_contexts_u_scan1 16.00
    FIGURE full_load_busy_contexts_u_scan2 16.00
    FIGURE full_load_busy_contexts_u_scan3 16.00
    FIGURE full_load_busy_least 64
    BUSY PASS: 64 contexts busy in every one of 1240 cycles

CI now runs the check and its self-test. The refill phase after the window had to wait 300 cycles
instead of 125 between a filler and the next held chunk: with every context in a pass, a filler
waits for a context to free, and one held chunk found no slot (FULL) at 125. Power and drop on this
window are in the release 1.2 run record.

Sign-off's window
-----------------

This section and the two after it were measured on the earlier window. Sign-off's ``[power]``
table named the workload but no window, so sign-off's power and drop were averaged over the whole ``test=full_load`` run, whose reset sweep and table load take 22,958 of its
53,376 cycles before the held chunks start. Both levels now set ``from_ns = "full_load_start_ns"``
and ``to_ns = "full_load_end_ns"`` in ``signoff/rxe_scan.toml`` and ``signoff/rxe_cluster.toml``, so
the drop is judged at full-load power.

Results
-------

The window and its activity were those of the release, and the build was a copy of the routed
release-1.0 layout of both levels, so the project's checks (``make ci-target-power-ratio`` and ``make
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

Neither sign-off's power and drop nor the project's ratios and summed drop have been run on the new
window, so the figures above and those of release 1.1 (partial load 31.90% of full load) stand for
the earlier window. The new window has no ingress, downstream or egress traffic at the top, so the
partial-load ratio is expected to rise toward 35% (design review, R15). The bench figures in
``runs/signoff.csv`` still hold the earlier window's edges and the two probe figures, so sign-off's
record check will fail until a whole run renews them. The top's mutant draw was not run again on the
new script. The drop counts no package or bump resistance, and current density is not judged.
