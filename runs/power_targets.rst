Power ratios and summed drop on the first routed levels
=======================================================

``make ci-target-power-ratio`` and ``make ci-target-ir-sum`` ran on the final DEF, netlist and
SPEF of both levels as the layout flow wrote them at 19:50 (``rxe_scan``) and 20:18
(``rxe_cluster``). Each workload ran once on the RTL for its window and once on both netlists,
which passed the bench with the RTL's window in all three tests (idle 111 s, partial 123 s,
full load 297 s). Every standard-cell pin of both levels took its activity from the dump. The power is typical-corner standard-cell
power with extracted parasitics. The SRAMs and, at the top, the partitions are left out.

==========  ======  =======  =======  =======  =======  ========
Workload    Top     u_scan0  u_scan1  u_scan2  u_scan3  Cluster
            (mW)    (mW)     (mW)     (mW)     (mW)     (mW)
==========  ======  =======  =======  =======  =======  ========
full_load   11.747  10.800   6.702    6.779    6.198    42.227
idle        1.586   0.068    0.067    0.067    0.068    1.856
partial     11.548  12.111   0.102    0.102    0.102    23.965
==========  ======  =======  =======  =======  =======  ========

Idle comes to 4.40% of full load, within the 15% limit. Partial load comes to 56.75%, against
35%, so the check fails. Two things add up to that miss. The top draws 98% of its full-load
power with one partition busy (switching 5.51 against 5.71 mW), so its branches do not gate at a
quarter of the traffic as the plan expects. And partition 0 draws more in ``test=partial``
(12.1 mW) than any partition does in ``test=full_load`` (6.2 to 10.8 mW), so the full-load run
keeps the partitions less busy than one partition at its own rate. The partitions alone would
still give 41%.

The static drop at 1.25 times full load, with each partition copy drawing its own standard
cells and its SRAMs at their figures (19.2 to 23.8 mW), is:

=====  ==============  ========  ======  ==========
Rail   Partition (mV)  Top (mV)  Sum     Limit
=====  ==============  ========  ======  ==========
VDD    6.59            5.86      1.78%   below 3%
VSS    6.31            6.06      1.77%   below 3%
=====  ==============  ========  ======  ==========

The partition is fed where the top's M7 straps cross its M6 supply pins, and the top at 48
bumps on the 50 um grid (72 feed points a net). The worst partition copy is ``u_scan0``.

On the placed databases the same checks gave 3.2% idle and 55.7% partial with placement
parasitics, and a drop of 48% of VDD. That drop came from the root clock gates, which drive
every register of their branch before the clock tree is built (1.75 mW in one ICGx1 of the
partition, 2.5 mW in the dispatcher's gate at the top), so placed figures say nothing about
the drop.

``make ci-selftest-power-ratio`` (593 s) and ``make ci-selftest-ir-sum`` (15 s, on the reports
above) passed, each case failing as it should:

==========================================  =============================================
Bad input                                   Check's verdict
==========================================  =============================================
idle reads the full-load dump               idle at 100.00% of full load
copy 0 read under the bench scope           0.0% of 139,972 pins annotated
no partition power report                   no report
top fed at its first bump of each net       VDD 43.93% and VSS 35.15% of VDD
no partition drop report                    no report
==========================================  =============================================

Not checked: the drop counts no package or bump resistance, and current density is not
judged. The activity comes from a two-state netlist run from a random start, because from X
the placed top kept ``ahb_hreadyout`` unknown.

Why the partial ratio fails
---------------------------

The figures below come from the same final files (the top's layout of 20:18) and the same three
dumps and windows as the table above. A router session read them as ``checks/power.mk`` does and
took every standard cell's internal, switching and leakage power with ``sta::instance_power``, so
its totals equal the check's to the last digit (11.747, 11.548 and 1.586 mW). A second pass set
every flop pin other than ``CLK`` to zero activity, which leaves the share of each flop's internal
power that its clock pin alone draws. Clock buffers are the cells that drive a net of type CLOCK.
Synthesis names its combinational cells without hierarchy, so each of them is counted in the module
of the nearest register or macro that it feeds. The same session on the top's next layout (21:03),
with the dumps that the check made for it, moved no branch figure below by more than 0.02 mW. The
session's script and the RTL monitor below were run from a scratch folder and are not part of the
project.

The top by kind, in mW:

=====================  =========  =======  =====
Kind                   full_load  partial  idle
=====================  =========  =======  =====
Clock buffers (643)    6.857      6.862    0.578
ICGs (2,415)           1.190      1.150    0.025
Flop clock pins        1.882      1.822    0.253
Sequential, the rest   0.449      0.599    0.060
Combinational          1.216      0.957    0.499
Leakage                0.154      0.158    0.171
Total                  11.747     11.548   1.586
=====================  =========  =======  =====

The clock network is 85% of the top both at full load and in ``test=partial``, and it hardly
changes between the two. The module view says the same. The clock buffers are listed apart,
and each inferred ICG is counted in the module whose flops it clocks:

===========================  =========  =======  =====
Module                       full_load  partial  idle
===========================  =========  =======  =====
Clock buffers                6.857      6.862    0.578
``u_core.u_dispatch``        2.290      2.514    0.115
``u_core.u_gap``             1.060      1.136    0.024
``u_core.u_ingress``         0.567      0.264    0.538
Output port logic            0.327      0.183    0.010
``u_core.u_egress_front``    0.190      0.196    0.194
``u_downstream``             0.162      0.114    0.023
``u_core.u_egress``          0.120      0.125    0.013
Five root gates              0.055      0.053    0.005
Other modules                0.119      0.101    0.086
===========================  =========  =======  =====

Grouped by the root of each clock branch (clock buffers, ICGs and flops below it), the dispatcher
and gap branches carry 9.0 of the 9.96 mW between idle and partial:

==================  ======  ==========  =========  =======  =====
Branch              Flops   Enable on   full_load  partial  idle
                            in partial  (mW)       (mW)     (mW)
==================  ======  ==========  =========  =======  =====
Dispatcher gate     13,252  99.4%       6.900      7.079    0.002
Gap gate            2,739   99.4%       1.982      1.915    0.001
Egress gate         726     99.4%       0.393      0.399    0.001
``core_clk``        486     always      0.942      0.937    0.825
AHB bridge gate     460                 0.071      0.017    0.001
``fabric_clk``      97      always      0.088      0.085    0.085
MBIST gate          74                  0.001      0.001    0.001
==================  ======  ==========  =========  =======  =====

The three branch enables in ``rtl/rxe_flow_core.sv`` all take ``~dispatch_idle``, and the
dispatcher is not idle while any context of any partition holds a record (``part_busy`` in
``rtl/rxe_dispatch_records.sv``). One busy partition therefore keeps all three root gates open.
A simulator run of the RTL with a monitor bound into ``rxe_flow_core`` counted, over the
partial window, the dispatcher, gap and egress enables high in 99.35% of cycles, while
``gap_busy`` was never high and ``egress_busy`` was high in 7.8%. Below the dispatcher's gate,
synthesis inferred about 1,900 ICGs on the register enables, and about 340 clock buffers drive
their clock pins and the ungated flops. Most record registers sit behind these ICGs, but the tree
above them and their own clock pins run whenever the root gate is open. Split by the
register groups that each buffer reaches (a buffer shared by the clock pins below it), the
dispatcher branch in ``test=partial`` is:

=============================================  =====  ============
Register group                                 mW     Written in
                                                      partial
=============================================  =====  ============
Records of partition 0 (``u_records``)         1.185  yes
Records of partitions 1, 2 and 3               3.556  no
Beat queue and chunk registers                 1.295  yes
Flow table registers (``u_table``)             0.544  yes
Other dispatcher and shared record registers   0.480  yes
=============================================  =====  ============

So 3.56 mW of the top goes to clocking the records of the three disabled partitions, and
1.92 mW to the gap branch, which had no work in the whole window.

The full-load workload
----------------------

``test=full_load`` does not keep every context scanning. It sends four waves of 16 held chunks,
each replayed in four speculative passes of 256 bytes, and waits for the cluster to go idle
before the next wave. A pass occupies a context for about 2,048 cycles, the passes start one after
another as the replay streams them out, and a wave lasts about 6,320 cycles. The dispatcher's
records in the full-load dump, averaged over the window, give:

=========  ===========================  ============  =================
Partition  Busy contexts (of 16)        Speculative   Standard cells
           full_load / partial          full_load     full_load (mW)
=========  ===========================  ============  =================
u_scan0    9.64 / 14.97                 8.50          10.800
u_scan1    6.40 / 0                     5.23          6.702
u_scan2    5.23 / 0                     5.23          6.779
u_scan3    1.96 / 0                     1.96          6.198
=========  ===========================  ============  =================

That is 23.2 of the 64 contexts on average (36%), 20.9 of them speculative, and the monitored
RTL run never saw all 64 contexts speculative in the same cycle. The root gates of partitions 1 to
3 were open 60 to 64% of the cycles. In ``test=partial`` partition 0 holds 15 of its 16 contexts
busy, which is why it draws more than any partition at full load. The RTL run and the dump agree
within 0.15 contexts a partition.

Proposed change
---------------

Two things are needed, and neither one alone is enough.

1. ``test=full_load`` should keep all 64 contexts scanning speculatively for the whole window.
   The next wave's held chunks can be sent while the previous wave's passes run, instead of
   waiting for idle. From partition 0 in ``test=partial`` (12.1 mW with 15 busy contexts), a true
   full load is about 4 x 12.1 mW of partitions plus at least the present 11.7 mW of the top, so
   at least 60 mW. With today's RTL that still gives 23.97 / 60.2 = 40%.
2. The top's branches must follow the busy partitions. The gap and egress enables should drop
   ``~dispatch_idle`` and take their own busy terms, together with a wake flop that the
   dispatcher sets from its decision stage a cycle before it hands a chunk to gap handling. The
   dispatcher's context records (``credit`` to ``stale``, ``seq`` to ``candidate`` in
   ``rxe_dispatch_records``) should be split into four banks, each behind an ``rxe_clock_gate``
   whose enable flop on the free-running clock is set in reset, while ``part_busy[p]`` is high,
   and one cycle ahead of a record write, done or credit event for partition ``p``. The sort
   only reads these banks, which needs no clock.

The estimate for the change below assumes the removed branches fall to their idle figures, with
about 0.06 mW for four new root gates. The egress branch (0.40 mW) is kept as it is, because the
duty of ``up_valid`` was not measured.

=====================================  ========  ==========  ======================
Case                                   Partial   Full load   Ratio
                                       (mW)      (mW)
=====================================  ========  ==========  ======================
Measured                               23.97     42.23       56.75%
Branch gating only                     18.56     42.23       44% (estimate)
True full load only                    23.97     60.2        40% (estimate)
Branch gating and true full load       18.56     60.2        31% (estimate)
=====================================  ========  ==========  ======================

With the present ``test=full_load``, the top would have to fall to 2.4 mW in ``test=partial``,
close to its idle 1.6 mW, for the ratio to reach 35%, so the target depends on the workload as much
as on the gating. None of this is implemented, and the partition figure for a true full load is
scaled from ``test=partial`` rather than measured.
