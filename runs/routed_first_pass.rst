Both levels routed and through sign-off
========================================

This is the first pass of both levels from placement to GDS, and the runs that took the top
from its first full sign-off to its last. The flow after placement is in
``flow/layout_stages.mk``: clock tree with the SRAM clock pins taken off and hung on buffers
beside leaves of the register tree, port budgets read again on the built tree, global route,
detailed route, a timing ECO on extracted wires, fill, the final report with its extraction,
and the GDS merge. The partition's LEF and timing views are then written from the routed and
extracted partition, one corner a session, and the top is placed and routed on them.

.. image:: rxe_scan_routed.png
   :width: 300

.. image:: rxe_cluster_routed.png
   :width: 360

The partition
-------------

The partition's tree has 275 buffers, a latency of 290 to 305 ps and 15 ps of skew, and the
route was clean after its fifth iteration. Two sign-off runs asked for changes. The first
found five ``scan_out`` ports fed straight from the chains' last flops, so each port now has a
buffer of its own. The second found 45 register clock pins at 87 ps of slew at TT (limit 60),
all on leaves that also drove an SRAM's 25 fF clock pin, so each SRAM now has a clock buffer of
its own beside the leaf. The full run on the routed partition then passed every check::

  SIGNOFF PASS rxe_scan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  setup_slack_ns=0.08329 hold_slack_ns=0.009726 power_mw=29.79 cell_area_um2=5667.2
  PASS  drc   3 of 3 items passed   (45 of the die's 225 windows, 18000 markers in rules that stock blocks break too)
  PASS  ir    2 of 2 items passed   (0.43% on VDD, 0.41% on VSS, limit 0.6%)

The top
-------

The top's tree builder balanced its registers against the partitions' insertion delay from
their views, so the top's registers come at 546 to 614 ps, the partition pins at about 215 ps,
and the partitions' registers some 290 ps behind their pins. Each sign-off run of the top found
something new:

================ ====================================================== =========================================
Run              Finding                                                Fix
================ ====================================================== =========================================
first route      28 router violations on M8 and M9 (VDD to VSS spacing) 1.0 um between the 1.6 um straps
first sign-off   five registers of ``core_dn_aux`` fed from a net whose the tie stays where it feeds other logic,
                 tie the scan stitching had removed (equiv, rtl)        then the five constant registers went
first sign-off   24 partition ``scan_in`` pins differ from synthesis    the partitions' chains run in series in
                                                                        the RTL, as the stitched layout has them
first sign-off   250 ``SE`` pins at 383 ps of slew (limit 320)          scan_en repaired after the tree
first sign-off   IR drop 4.41% on VDD (limit 1.7%), at ``u_scan1``      M8 and M9 as 1.8 um straps every 6.25 um
second and third 59, 137, then 19 ``SE`` pins over the slew limit       the tree is kept from later repairs and
                                                                        repaired for slew in the routing ECO
third            setup -5.8 ps, ``read_ptr[1]`` to ``in_ready``         routing ECO with 25 ps of margin
================ ====================================================== =========================================

The last full run of the top, with the bump columns centred on the die, passed every check
but two that stand open in ``tb/pending``: the size of the synthesized netlist and the in-order
throughput goal::

  SIGNOFF OPEN rxe_cluster (not signed off): 27 passed; open: size, goals
  setup_slack_ns=0.025871 hold_slack_ns=0.010219 power_mw=145.25 die_area_um2=1.2532e+05
  PASS  ir      2 of 2 items passed   (1.57% on VDD, 1.55% on VSS, limit 1.7%)
  PASS  drc     3 of 3 items passed
  PASS  levels  1 of 1 items passed
  PASS  mutants 2 of 2 items passed

The die is 407.16 x 307.8 um (125,320 um2), with the partitions at 53% utilization at the
floorplan, a spine of 114.7 um and a channel of 11.88 um.

Flat timing across the hierarchy (``make ci-target-flat-slow``) read the same ``in_ready`` path
11.6 ps short at SS, where the top alone on the partitions' views read it 5.8 ps short, and the
skew over every register and SRAM clock pin was 109.6 ps. The top's SRAMs were the latest sinks,
up to 593 ps, on leaf-sized buffers as small as ``BUFx2``. With ``BUFx8`` clock buffers for the
SRAMs and the ECO, the routed cluster reads:

===================================== ============ ============
Flat timing of the cluster            before       after
===================================== ============ ============
Setup WNS at SS                       -11.6 ps     +27.3 ps
Hold WNS at SS                        +11.5 ps     +18.0 ps
Setup WNS at FF                       +176.5 ps    +189.8 ps
Hold WNS at FF                        +3.4 ps      +9.9 ps
Skew across the hierarchy at SS       109.6 ps     58.5 ps
Skew across the hierarchy at FF       --           35.3 ps
===================================== ============ ============

The project's other checks on the final netlists (``build/targets-final``): SLVT share 1.09%
in the partition and 11.38% at the top, the scan shift through all 12 of the top's chains
(4,392 flops in each partition chain through the four copies, 5,911 to 5,912 in the top's core
chains, 95 in the fabric chain) and the partition's eight, and the four-state reset of both
levels all pass.

What stays open
---------------

The top's synthesized netlist has 53,589 cells against at most 48,000, so its size check is
open, and the top cannot reach SIGNOFF PASS while it is. Partial power is 56.75% of full load
against 35% (``runs/power_targets.rst``). The DRC deck runs on a sample of windows, as sign-off
chooses them; no other draw was run.
