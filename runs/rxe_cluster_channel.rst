Top: the channel between the partition rows
===========================================

The top's first netlist had 62,119 cells with 16,086 registers, against an estimate of
16,000 cells. The spine grew to 116 um and the die to 412 x 308 um. The first placement
filled the 11.88 um channel between the partition rows with the top's logic: 5,018 cells
(813 um2) stood in the channel, most of them from ``u_core.u_egress``,
``u_core.u_egress_front``, ``u_downstream`` and ``u_core.u_match_port``. Their own nets
then ran along the channel beside the buses. Global routing overflowed on almost every gcell
of the channel::

  Total          6457393       2232320           34.57%            16 / 10 / 160875
  [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill,
                     up to 321% near (213.2, 160.7) um.

A count of the nets that cross a vertical line at x = 200 um (over the west partitions)
found 1,055, against about 250 in the plan. Of the 11,218 congested gcells, 7,981 lay in
the channel.

.. image:: rxe_cluster_place.png
   :width: 500

Fix
---

A soft placement blockage now covers the channel from the spine to 12 um short of the east
edge. Global placement keeps logic out of it, while repair may still put repeaters there.
The open stretch at the east end takes the match register stage. The partition pins were
also spread from 0.192 to 0.288 um.

=============================== ============ =============== ============= ==========
Run                             Cells in     Nets crossing   Overflow      Channel
                                channel      x = 200 um      (tracks)      overflow
=============================== ============ =============== ============= ==========
First placement                 5,018        1,055           160,875       7,981 gcells
Soft blockage                   1,206        303             1,897         2 gcells
Pins at 0.288 um, latest RTL    --           --              47            0
=============================== ============ =============== ============= ==========

The 47 tracks of overflow left are all in the spine, at most 2 tracks a gcell edge, where
the top's logic stands at 53% utilization.

Timing
------

The first two placements missed the clock by 250 and 208 ps in ``u_core``. The worst path
was the free-context search of the dispatcher, 44 cells deep, a chain of OA331 cells::

  Startpoint: u_core.u_dispatch.d1_context[4]$_DFFE_PP_
  Endpoint:   u_core.u_dispatch.u_records.free_context[0]$_DFF_P_
    1086.38  data arrival time
    -249.85  slack (VIOLATED)

The gap handling (``u_core.u_gap.slot_aging``, ``class_stale``, ``class_cover``, 90 to
134 ps short) and the egress (``u_core.u_egress.b_record``, 85 ps short) followed. With the
RTL of the latest run the top meets the clock at placement with 26.8 ps to spare; its worst
path runs from ``u_core.u_gap.slot_seq`` to ``u_core.u_gap.class_stale`` through 26 cells.
SLVT cells are 12.1% of the 81,268 placed cells.

Not checked
-----------

The top is timed on the partition's views from placement, with ideal clocks on both
levels. The clock tree, the balance of the top's tree against the partitions' insertion
delay, flat timing and routing are not done.
