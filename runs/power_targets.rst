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
copy 0 read under the bench scope          0.0% of 139,972 pins annotated
no partition power report                   no report
top fed at its first bump of each net       VDD 43.93% and VSS 35.15% of VDD
no partition drop report                    no report
==========================================  =============================================

Not checked: the drop counts no package or bump resistance, and current density is not
judged. The activity comes from a two-state netlist run from a random start, because from X
the placed top kept ``ahb_hreadyout`` unknown.
