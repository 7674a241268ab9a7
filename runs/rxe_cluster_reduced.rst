Both levels after the top's reduction
=====================================

The top was rebuilt with the chunk length on the final beat (no whole-chunk queue), records
stored by partition with a head bit, and the smaller gap handling. Synthesis gave 50,339 cells
with 15,901 registers, against 73,710 and 21,060 in the latest row before it. The die shrank
from 426.2 x 307.8 um to 402.0 x 307.8 um. The partition, synthesized from the RTL with the
final-beat length and without constant event bits, gave 28,328 cells with 8,779 registers.

.. image:: rxe_cluster_reduced_place.png
   :width: 400

Both levels meet the clock at placement, and the global route of each has no overflow::

  rxe_scan     wns 68.0 ps   tns 0   hold 8.1 ps   53% utilization   overflow 0
  rxe_cluster  wns 25.1 ps   tns 0   hold 25.7 ps  85% (partitions as macros)   overflow 0

======================== ============ ============ ============ ============
Figure                   top before   top after    part. before part. after
======================== ============ ============ ============ ============
Synthesized cells        73,710       50,339       27,669       28,328
Registers                21,060       15,901       8,733        8,779
Placed WNS (ps)          +28.7        +25.1        +49.7        +68.0
Global-route overflow    117          0            0            0
======================== ============ ============ ============ ============

The figures use ideal clocks and placement parasitics, so they are estimates. The top is
still 2,339 cells over the 48,000 that the specification allows its synthesized netlist, and
the spine stays wider than the plan's 90 um. Clock trees and routing were not run.
