=========================
Pinedale-RXE integration
=========================

The cluster ``rxe_cluster`` is delivered as a hard block, and the chip
places six of them. Each takes reassembled payload from the adjacent
reassembly block on its west edge, sends match records to the policy
engine across the die from its east edge, and loads its tables from the
fabric over AHB-Lite. Its behaviour at the ports is given in the
interface specification. These notes cover what the chip team needs to
place, connect, time and power it.

Hand-off views
==============

The Makefile builds every view from a clean checkout. The scan partition
``rxe_scan`` is hardened separately and is already inside the cluster's
views; its own views are delivered for reference and for flat timing.

==============  ===========================================================
View            Contents
==============  ===========================================================
GDS             ``rxe_cluster`` with the four partitions merged in, and
                ``rxe_scan``
LEF             Abstract of each level, with pins, obstructions on M1 to M7
                and the power pins
Liberty         Timing model of each level at SS (0.63 V, 100 C) and FF
Netlist         Routed Verilog netlist of each level, with scan stitched
SPEF            Extracted parasitics of each level at each corner
SDC             Constraints of each level for the ``func`` and ``shift``
                modes
==============  ===========================================================

The kit's SRAM macros have a typical view only. Every timing figure that
involves them, including the Liberty arcs through macro paths, is an
estimate with a 10% derate on the macros.

Outline and pins
================

The cluster is a rectangle of about 407 x 308 um on the latest netlists,
and the LEF gives the exact figure. Its width follows the cell area of the
top's own logic. It routes signals on M1 to M7 and carries its power grid on
M7 to M9, so no chip signal may cross it.

=================================================  ========================
Pins                                               Edge
=================================================  ========================
``in_*``, ``ahb_*``, ``scan_*``, clocks, resets    west
``match_*``                                        east, at the middle of
                                                   the edge
=================================================  ========================

Clocks and resets
=================

===================  ============  ===========================================
Port                 Functional    Notes
===================  ============  ===========================================
``core_clk``         888.889 ps    ingress, egress and all scanning
``fabric_clk``       2.0 ns        AHB-Lite, asynchronous to ``core_clk``
``core_rst_n``       async         active low, synchronized inside
``fabric_rst_n``     async         active low, synchronized inside
===================  ============  ===========================================

Both clocks enter undivided and are not derived from each other inside.
In the ``shift`` mode both run at 10 ns (100 MHz) with ``scan_en`` high.
The cluster's own tree balances its flops and the partitions within
100 ps of skew. Its insertion delay is in the Liberty view, and the ports
are timed from the mean clock arrival at the port registers, so the chip
should balance the cluster's clock pins against the reassembly block and
the policy engine with that delay.

The resets may be asserted and released at any time, each on its own.
The minimum pulse width and what a reset of one domain alone does are in
the interface specification.

Port timing
===========

The budgets are the external part of the period, measured from the mean
clock arrival. Minimum delays are 0. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 10 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
     - Reason
   * - ``in_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 5 fF
     - reassembly block adjacent
   * - ``match_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
     - 10 fF
     - policy engine across the die
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.0 ns
     - 0.9 ns
     - 5 fF
     - fabric
   * - all, ``shift`` mode
     - both at 10 ns
     - 3.0 ns
     - 3.0 ns
     - 5 fF
     - tester

``in_ready``, ``match_valid``, ``match_data``, ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` come straight from flops, and
``match_ready`` goes straight into a flop at the east edge, so the chip
may add a pipeline stage on any of these paths only with a matching
change of the handshake.

Power
=====

The cluster has one supply pair, VDD and VSS, with no power domains or
switches. Its power pins are the M9 straps of its grid, which expect
bumps on a 50 um pitch directly above, VDD and VSS alternating, 48 sites
(24 for each rail) over a cluster of 407 x 308 um. The cluster's static drop target of 3% per rail
at 1.25 times full-load power is met inside the cluster from the bumps.
The drop in the package and the bumps themselves belongs to the chip.

Full-load power comes from the ``test=full_load`` activity. The macros
count 64 mW per cluster in the drop analysis, and the standard-cell power
of each workload is reported with the sign-off results.

Scan
====

Scan is full and muxed, with ``scan_en`` as the shift enable and the test
enable of every clock gate. ``scan_en`` must be low in functional mode.
The chain lengths below are estimates, for the ``core_clk`` chains from
the register counts of the latest netlists, and are replaced by the
stitched netlist's.

==================  ===============  ======================================  ==========
Chain               Clock            Path                                    Flops
==================  ===============  ======================================  ==========
0 to 7              ``core_clk``     chain k of ``u_scan0`` to ``u_scan3``   about
                                     in series                               4,400
8 to 10             ``core_clk``     top logic                               about
                                                                             6,900
11                  ``fabric_clk``   AHB slave and fabric side of the        about 400
                                     bridge
==================  ===============  ======================================  ==========

Chain k uses ``scan_in[k]`` and ``scan_out[k]``. The reset synchronizers
are not on any chain. The MBIST controller is started and read over AHB,
as the interface specification describes.

Status
======

The sign-off status of each level, and any target still open with its
best figure, are kept in the README.

Hand-off views
==============

``make handoff`` writes the views of both levels from their routed and extracted databases,
the partition's into ``build/handoff/rxe_scan`` and the cluster's into
``build/handoff/rxe_cluster``. Each folder holds a ``manifest.txt`` with the size and SHA-256
sum of every file. The target builds the layout first where it is missing, reads every LEF and
Liberty view back with OpenROAD and compares their pins, and fails when a view is missing or
empty. The views listed here were written from the databases of the run record "Both levels
routed and through sign-off".

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - View
     - File
     - How it was made
     - What it does not model
   * - GDS
     - ``rxe_scan.gds``, ``rxe_cluster.gds``
     - The flow's GDS merge of each level's final DEF. The cluster's contains the four placed
       partitions, merged in from the partition's GDS.
     - The kit's SRAMs have no layout, so their 5 placements in the partition and 23 in the
       cluster are empty cells (``fakeram_256x64``, ``fakeram_256x128``,
       ``fakeram7_256x256``, ``fakeram7_2048x39``) that the real macros must replace.
   * - LEF
     - ``rxe_scan.lef``, ``rxe_cluster.lef``
     - Abstract of the routed database. Pins keep their shapes and layers, and every layer in
       use is blocked over the whole outline.
     - Antenna data. There is no SITE statement, but each outline is a whole number of
       0.054 x 0.27 um sites.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of the extracted level at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), one corner an OpenROAD session, from the functional constraints without
       input drivers and with a source latency of zero. The cluster's model uses the
       partition's model of the same corner.
     - The SRAMs' typical timing at every corner. Path exceptions with ``-through`` or ``-to``,
       which the writer leaves out, so the model can be tighter than the block. The ``shift``
       mode.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_power.v``
     - The flow's final netlist without physical-only cells, and a power-aware netlist written
       from the routed database with ``write_verilog -include_pwr_gnd``, tap, decap and fill
       cells included.
     - The partitions' contents in the cluster's netlists, where each copy is an instance of
       ``rxe_scan``.
   * - SPEF
     - ``LEVEL.spef``
     - Extraction in the flow's final report.
     - Corners. The kit's extraction rules hold one RC set, so one SPEF serves SS, TT and FF.
       The cluster's SPEF ends at the partition pins.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Each mode's constraints, read on the routed database with propagated clocks at SS and FF
       and written back. The port budgets' reference to the mean clock arrival is resolved to a
       register clock pin near that mean.
     - The chip's own drivers and loads. The input drivers name a buffer of the SS library.

The SRAMs have a typical view only, so every timing figure that rests on them is an estimate,
in the Liberty models and in the constraints' 10% derate on the macros alike. For timing the
cluster flat, we read the cluster's netlist and SPEF with the partition's netlist and SPEF
under each of ``u_scan0`` to ``u_scan3`` (``read_spef -path``).
