Partial-load power after branch gating and a true full load
===========================================================

``runs/power_targets.rst`` found partial standard-cell power at 56.75% of full load, against 35%,
for two reasons. The dispatcher, gap and egress root gates all took ``~dispatch_idle`` in their
enables, so one busy partition kept all three open, and ``test=full_load`` kept only 23.2 of the 64
contexts busy, so full load was understated. Both were fixed as proposed there.

Workload. ``test=full_load`` now refills each held slot as soon as its filler resolves it,
instead of waiting for the cluster to go idle after each wave of sixteen. Over the measured window
of 22,752 cycles the dispatcher's records hold, on average:

=========  =====================  =====================
Partition  Busy contexts (of 16)  Speculative contexts
=========  =====================  =====================
u_scan0    15.64                  15.34
u_scan1    15.65                  15.50
u_scan2    15.67                  15.61
u_scan3    5.89                   5.89
Total      52.8 (23.2 before)     52.3 (20.9 before)
=========  =====================  =====================

All 64 cannot be speculative at once: 16 held slots of four passes are exactly 64 contexts, and
while a slot's filler resolves and its next chunk streams in, its contexts have no pass. The free
context pick takes the lowest index first, so ``u_scan3`` is the least used. The figures come from
a monitor on the RTL run that is not part of the project.

Gating. The gap and egress root gates now follow their own work: the egress on its queues, the
upstream valid bits, the gap and the dispatcher's lost records a cycle ahead; the gap on its held
slots and a wake term that is high while the sort is in its wait or decision stage, the only
stages that can decide a hold. The dispatcher's context records are split into four banks by
partition, each behind its own ``rxe_clock_gate`` whose enable flop, on the free-running clock,
is set in reset, while the partition has records and from the cycle a record for it is decided
until it is written. The share of cycles each gate is open, from the RTL runs:

==================  =================  =================  ==========
Root gate           Partial, before    Partial, after     Full load
==================  =================  =================  ==========
Dispatcher          99.36%             99.36%             100%
Record bank 0       (dispatcher's)     99.32%             100%
Record banks 1-3    (dispatcher's)     0.00%              100%
Gap                 99.35%             13.93%             100%
Egress              99.35%             16.39%             100%
==================  =================  =================  ==========

Results. ``make ci-target-power-ratio`` and ``make ci-target-ir-sum`` on the routed levels of the
merged RTL (commit 34b3235), typical corner, extracted parasitics, SRAMs left out:

==========  =========  =========  =========  =========  =========  =========
Workload    Top (mW)   u_scan0    u_scan1    u_scan2    u_scan3    Cluster
==========  =========  =========  =========  =========  =========  =========
full_load   14.641     12.877     12.893     12.924     10.854     64.189
idle        1.519      0.057      0.057      0.057      0.057      1.745
partial     6.691      12.602     0.099      0.098      0.098      19.588
==========  =========  =========  =========  =========  =========  =========

====================  ============  ============  ==========
Ratio                 Before        After         Limit
====================  ============  ============  ==========
Idle / full load      4.41%         2.72%         15%
Partial / full load   56.75%        30.52%        35%
====================  ============  ============  ==========

Full load rose from 42.2 to 64.2 mW, close to the 60 mW that the earlier record expected, and the
top fell from 11.5 to 6.7 mW in ``test=partial``. Partition 0 draws 12.6 mW there with 15 busy
contexts, about what each busy partition draws at full load, so the partitions no longer dominate
the miss.

The drop at 1.25 times the new full load, each partition copy drawing its own cells and its SRAMs
at their figures (32.3 to 32.4 mW a copy), and the top at 160.2 mW with the SRAMs and the four
partitions' feeds:

=====  ==============  ========  =========  ===========
Rail   Partition (mV)  Top (mV)  Sum        Limit
=====  ==============  ========  =========  ===========
VDD    3.13 (0.45%)    7.16      1.47%      below 3%
VSS    3.39 (0.48%)    7.35      1.53%      below 3%
=====  ==============  ========  =========  ===========

The partition's own drop stays under its 0.6% at the new full load. ``make drop-maps`` draws the
top's drop map of each rail from the same analysis.

Late enables. The flat timing run at SS (``make ci-target-flat-slow``) reports each root gate's
enable slack and its clock arrival. The new enables have 395 to 439 ps of setup slack at their
gates (bank 2 the least), the gap gate 479 ps and the egress gate 492 ps, so they are far from
binding. The bank gates add a gate delay of 21 to 31 ps below the dispatcher's branch, and the skew
across the hierarchy at SS rose from 58.5 to 74.5 ps (limit 100 ps). Flat setup slack at SS is
+14.8 ps and hold +15.4 ps at SS and +9.7 ps at FF.

The top's clock tree. The earlier record found the top's 643 clock buffers drawing 6.86 of its
11.75 mW at full load. Of the 640 clock buffers in the routed top of the first pass, 73 drive a
single load; those are the delay that balances the top's registers to the partitions' insertion
(about 300 ps inside a partition at SS, and 490 to 564 ps at the sinks). The remaining buffers
fan out to the 13,000 registers and 2,400 inferred gates below the dispatcher and gap branches,
which the branch gates now stop. Shortening the partition's own tree was not tried: each trial
needs both levels rebuilt and the power runs repeated, and the ratio now passes.

Not checked: activity comes from a two-state netlist run from a random start. The drop counts no
package or bump resistance, and current density is not judged.
