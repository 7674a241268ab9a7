==============================
Pinedale-RXE integration notes
==============================

The cluster ``rxe_cluster`` is delivered as one hard block, and the chip
places six of them for 400 Gb/s of inspected traffic (each scans 8 bytes a
cycle at 1.125 GHz, or 72 Gb/s). A cluster takes reassembled payload from
the reassembly block beside its west edge, sends match records from its
east edge to the policy engine across the die, and loads its tables over
AHB-Lite from the fabric. Its behaviour at the ports and registers is given
in the interface specification, and its floorplan and budgets are derived
in the plan. These notes give what the chip team needs to place, connect,
clock, power and test it.

Unless they name another run, the figures in these notes come from the
release 1.5 run (run record Release 1.5), which rebuilt both levels from a
clean checkout of commit c98072c and gave SIGNOFF PASS at both levels. The
port slacks come from flat timing of that layout (``make port-timing``), and
the clock arrivals from OpenROAD sessions on the same routed top at SS, TT
and FF (``make clock-arrivals``).

Outline
=======

The cluster is a rectangle of 407.16 x 307.80 um (125,324 um2). The rows
start 1.08 um inside the outline on every side. A spine on the west holds
the top's logic and its three SRAMs, and the four scan partitions sit east
of it in two rows with a routing channel between them.

=================================  ==================  ==================
Region                             x (um)              y (um)
=================================  ==================  ==================
Spine, flow table on its west      1.08 to 115.78      1.08 to 306.72
side, held-chunk buffer and gap
table on its east side
``u_scan0`` (R0)                   115.78 to 260.93    1.08 to 147.96
``u_scan1`` (R0)                   260.93 to 406.08    1.08 to 147.96
Channel                            115.78 to 406.08    147.96 to 159.84
``u_scan2`` (MX)                   115.78 to 260.93    159.84 to 306.72
``u_scan3`` (MX)                   260.93 to 406.08    159.84 to 306.72
=================================  ==================  ==================

The whole outline is a keep-out for the chip. The cluster routes signals
on M2 to M7, and its power grid uses M1, M2 and M5 to M9, so the chip
places no cell inside it and routes no signal across it. Chip wires reach
the signal pins from the west and east edges only. The north and south
edges carry no pins, and the M9 straps stop 1.07 um short of them.
Abutment of two clusters, or of a cluster and another block, has not been
checked with the DRC deck.

Pins
====

Every signal pin sits on the outline, on M4 and M6 in turn along each
group. An M4 pin is 0.084 x 0.024 um and an M6 pin 0.070 x 0.032 um. The
west edge has two groups of pins at 0.288 um, south and north of the flow
table, which stands against that edge between y = 70.6 and 237.2 um.

.. list-table::
   :header-rows: 1
   :widths: 18 38 8 18 18

   * - Interface
     - Ports, in order along the edge
     - Edge
     - y (um)
     - Pitch (um)
   * - Ingress (106 pins)
     - ``in_valid`` at the top, then ``in_ready``, ``in_first``,
       ``in_last``, ``in_bytes``, ``in_flow``, ``in_seq`` and ``in_data``
       downwards, bit 0 of each first
     - west
     - 35.66 to 65.92
     - 0.288
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
       upwards
     - west
     - 241.88 to 242.77
     - 0.288
   * - Test (25 pins)
     - ``scan_en``, ``scan_in``, ``scan_out`` upwards, bit 0 of each
       first
     - west
     - 243.04 to 249.95
     - 0.288
   * - AHB-Lite (92 pins)
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata`` upwards
     - west
     - 250.26 to 276.44
     - 0.288
   * - Egress (50 pins)
     - ``match_valid``, ``match_ready``, ``match_data`` upwards, bit 0
       first
     - east
     - 148.57 to 159.25
     - 0.218

The egress pins sit at the east end of the channel between the partition
rows, behind the register stage that drives them. The clock pins are on
M4 (``core_clk`` at y = 241.88 um, ``fabric_clk`` at 242.46 um).

Power
=====

The cluster has one supply pair, VDD and VSS, with no power domains,
switches or level shifters. Its power pins are the vertical M9 straps
of its grid, which run the full height of the block.

======  ===========================  ===========  ==========
Layer   Use                          Width (um)   Pitch (um)
======  ===========================  ===========  ==========
M1, M2  rails along the rows         0.018        0.54
M5      straps, spine and channel    0.12         5.4
M6      straps, spine and channel    0.288        5.4
M7      straps over the whole die    0.544        5.4
M8      horizontal straps            1.8          6.25
M9      vertical straps, power pins  1.8          6.25
======  ===========================  ===========  ==========

On M8 and M9 each pitch holds a VSS strap and a VDD strap 2.8 um apart.
In the routed database the VSS straps of M9 are centred at
x = 6.98 + 6.25k um and the VDD straps at x = 9.78 + 6.25k um, for k = 0
to 63. Because 6.25 um divides the bump pitch, a bump column lands on a
strap of its own rail wherever the chip's grid puts it.

The cluster expects bumps on a 50 um pitch directly above it, VDD and VSS
alternating along rows and columns. The 407 x 308 um outline holds 8 x 6 =
48 sites, 24 for each rail. Sign-off fed the grid at exactly these sites:
columns i = 0 to 7 at about x = 32 + 50i um and rows j = 0 to 5 at
y = 25 + 50j um, with VDD where i + j is even. We centred the columns on
the die, because columns from x = 7 um gave 1.74% of drop at the far side
of the east partitions, against the top's share of 1.7%.

The partitions take VDD and VSS only. The top's M7 straps drop onto each
partition's M6 supply pins, and the top's M7 to M9 pass over the
partitions. The SRAMs join the M5 straps above them through their M4
supply bars.

The specification allows a static drop of 3% per rail at 1.25 times
full-load power. The drops of the two levels add, so the plan gives the
partition 0.6% and the top 1.7% at full load, 2.3% together, or 2.9% at
1.25 times.

================================  ========  ========  ===========
Static drop                       VDD       VSS       Limit
================================  ========  ========  ===========
Partition alone, full load        0.19%     0.19%     0.6%
Top, partitions as loads          1.26%     1.38%     1.7%
Sum of the two levels             1.45%     1.57%     2.3%
Sum at 1.25 x full load           1.81%     1.97%     below 3%
================================  ========  ========  ===========

The levels' figures come from their sign-off runs over the full-load
window. The project's own check (``make ci-target-ir-sum``), which gives
each partition copy its own cells' power and the specification's SRAM
figures and scales the load by 1.25, read 1.34% on VDD and 1.30% on VSS
for the sum on the same routed netlists. Sign-off counts the SRAMs'
Liberty power as well, so its figures are the ones above (run record
Release 1.3 compares the two). The drop in the package and the bumps belongs to the chip,
because none of these analyses counts bump or package resistance. Current
density was not judged.

Full load is every context scanning speculatively (``test=full_load``).
Standard-cell power at the typical corner, from the project's power
checks on the routed netlists, is 44.6 mW per cluster at full load,
15.4 mW with one partition busy (``test=partial``) and 1.72 mW at idle
(``test=idle``), or 34.63% and 3.85% of full load. The SRAMs add 64 mW per cluster as the
specification counts them. In the full-load window all 64 contexts are in
speculative passes in every cycle, but no beats come in, so the top's
ingress, downstream bus and egress are quiet (run record Full load: how
many contexts a window can hold).

Clocks
======

Both clocks enter undivided, and the cluster makes no clock of its own.
The two are asynchronous. Every path between them ends on a two-flop
synchronizer or on data held under the AHB request and acknowledge
handshake.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 34 26

   * - Port
     - Functional
     - Shift
     - Mean arrival at the top's registers (SS, TT, FF)
     - Port registers, late arrival at SS
   * - ``core_clk``
     - 888.889 ps
     - 10 ns
     - 492, 364, 290 ps
     - 186, from 480 to 540 ps
   * - ``fabric_clk``
     - 2.0 ns
     - 10 ns
     - 92, 64, 48 ps
     - 91, from 80 to 104 ps

The port budgets below count from this mean arrival, as the constraints
set them. The chip should therefore treat each clock pin as a sink with
this insertion delay when it balances the cluster against the reassembly
block and the policy engine (``core_clk``) and against the fabric
(``fabric_clk``).

The port registers are those with a path to or from a functional port,
and the clock gates whose enable comes from one (25 on ``core_clk``, 3 on
``fabric_clk``). The mean is taken over the clock pins of the top's own
registers (19,033 and 98), without the SRAMs, the partitions and the
clock gates. The match port's registers lie at the east end of the channel, at the far
end of the tree, and arrive latest.

Inside, the tree balances the top's registers against the partitions'
own insertion delay. Flat timing of the routed cluster gave 96.0 ps of
skew across the hierarchy at SS and 62.6 ps at FF, against 100 ps. For idle power each partition and each
top branch has its own root clock gate, while the trunk from the port to
those gates and the whole fabric side run all the time.

Resets
======

================  ==============  =====================================
Port              Domain          Minimum assertion
================  ==============  =====================================
``core_rst_n``    ``core_clk``    8 cycles, with ``core_clk`` running
``fabric_rst_n``  ``fabric_clk``  8 cycles, with ``fabric_clk`` running
================  ==============  =====================================

Both resets are active low and asynchronous at the pin. Each passes a
two-flop synchronizer in its own domain, and the flops behind it reset
synchronously, so a reset takes effect only while its clock runs. Either
reset may be asserted and released at any time and in any order, and the
interface specification says what a reset of one domain alone does. The
constraints bound each raw reset to one core period from the pin to its
synchronizer, with no hold check, so the chip routes them as asynchronous
nets.

After ``core_rst_n`` rises the cluster sweeps all 2048 flow-table rows
closed, one a cycle. ``in_ready`` stays low until the sweep ends, at most
2,100 core cycles later. The four-state reset check on the routed
netlists saw it rise 2,051 cycles after the release. STATUS reads
0x00000001 during the sweep and 0x00000008 after it, and an AHB access
in the first 4 ``fabric_clk`` cycles after the release may end with
ERROR. The tables are undefined after a core reset. A bring-up therefore
runs as follows:

1. Hold both resets low for at least 8 cycles of each clock, with both
   clocks running, and release them.
2. Poll STATUS until it reads 0x00000008.
3. Load the class maps, header banks and transition banks (the table
   broadcast of ``CTRL`` writes all eight pipes at once) and the group
   table.
4. Open flows by writing their FLOW rows, and set ``CTRL.spec_en`` if
   speculation is wanted.
5. Start traffic.

Only flow-table accesses wait for the sweep, so the partition tables and
the group table could be loaded during it, but no testbench run does so.

The testbench holds ``core_rst_n`` low for 16 core cycles and
``fabric_rst_n`` for 12 fabric cycles. The minimum of 8 is not exercised.

In scan test both synchronizers are on the chains. Every reset behind them
is synchronous and every flop is a muxed scan flop, so a shift never takes
a reset. In capture a synchronized reset takes the value that the pattern
loaded into the second flop of its synchronizer, so the test program
asserts a reset by loading 0 there (see Scan and MBIST).

Port timing
===========

The budgets are the outside share of the period, counted from the mean
clock arrival at the port registers. Minimum delays are 0, every input is
driven by a ``BUFx4_ASAP7_75t_R``, and the slack columns are the worst
path of each group in flat timing of the routed cluster with all four
partition copies, extracted wires and 5% OCV (``make port-timing`` on the
release 1.5 build). Hold is the worse of SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 8 13 13 12

   * - Ports (functional mode)
     - Clock
     - Input delay
     - Output delay
     - Load
     - Setup slack at SS
     - Hold slack, worse of SS and FF
     - Reason
   * - ``in_*`` inputs
     - ``core_clk``
     - 400 ps
     -
     -
     - 89.1 ps
     - 5.4 ps
     - reassembly block adjacent
   * - ``in_ready``
     - ``core_clk``
     -
     - 400 ps
     - 5 fF
     - 115.9 ps
     - 86.3 ps
     - reassembly block adjacent
   * - ``match_ready``
     - ``core_clk``
     - 450 ps
     -
     -
     - 59.9 ps
     - 27.0 ps
     - policy engine across the die
   * - ``match_valid``, ``match_data``
     - ``core_clk``
     -
     - 450 ps
     - 10 fF
     - 96.7 ps
     - 35.9 ps
     - policy engine across the die
   * - ``ahb_*`` inputs
     - ``fabric_clk``
     - 1.0 ns
     -
     -
     - 474.3 ps
     - 13.0 ps
     - fabric
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fabric_clk``
     -
     - 0.9 ns
     - 5 fF
     - 846.7 ps
     - 50.9 ps
     - fabric
   * - ``scan_in[0:10]``, ``scan_out[0:10]``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 5 fF
     - 68.2 ps
     - 23.1 ps
     - as the ingress beside them
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``fabric_clk``
     - 1.0 ns
     - 0.9 ns
     - 5 fF
     - 858.4 ps
     - 12.7 ps
     - as the AHB port beside them

In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` is high, and
every port has 3.0 ns of input and output delay with a 5 fF load. The
worst shift-mode setup slack at a port is 6.47 ns (the ``ahb_*`` inputs).
The worst shift-mode hold at a port is 5.4 ps at FF, on the ``in_*``
inputs, as in the functional mode.

``in_ready``, ``match_valid``, ``match_data``, ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` come straight from flops. The ingress
inputs go to the west-edge ingress register, and ``in_valid`` also to the
enable flop of the dispatcher's clock gate. ``match_ready`` steers the
output and skid registers of the match port through their clock-gate
enables and data selects. These registers and their clock gates are
placed at the east end of the channel, within 12 um of the egress pins,
so neither budget of the port carries a die crossing. The input side
still has the least slack of the port, because ``match_ready`` reaches
62 endpoints through a buffer tree (the data inputs of 50 registers and
the enables of the 12 clock gates), so its 450 ps budget has no room to
give. The chip may add a pipeline stage on any of these
paths only with a matching change of the handshake.

Scan and MBIST
==============

Scan is full and muxed, with ``scan_en`` as the shift enable and the test
enable of every clock gate. Every flop of both levels is on a chain, the
four flops of the two reset synchronizers included. ``scan_en`` must be low
in functional mode, and shift runs at 100 MHz on both clocks. Chain k uses
``scan_in[k]`` and ``scan_out[k]``.

Chains 0 to 7 run from ``scan_in[k]`` through chain k of the four
partitions in series, in the order ``u_scan0``, ``u_scan1``, ``u_scan3``,
``u_scan2``, and then through a stripe of the top's own ``core_clk`` flops
on the east side of the spine to ``scan_out[k]``. Chains 8 to 10 hold the
rest of the top's ``core_clk`` flops. The layout flow sizes the stripes so
that the eleven ``core_clk`` chains come out equal, because the longest
chain sets the shift time.

.. list-table::
   :header-rows: 1
   :widths: 12 16 48 12 12

   * - Chain
     - Clock
     - Flops
     - Length
     - Output
   * - 0 to 6
     - ``core_clk``
     - chain k of each partition (4 x 1,150), then 476 of the top's
     - 5,076
     - true
   * - 7
     - ``core_clk``
     - chain 7 of each partition (4 x 1,150), then 473 of the top's
     - 5,073
     - inverted
   * - 8 to 10
     - ``core_clk``
     - top logic
     - 5,076
     - true
   * - 11
     - ``fabric_clk``
     - AHB slave and the fabric side
     - 98
     - true

These lengths and polarities come from the scan shift simulation of the
routed netlists, which shifted a pattern through all 12 chains. Chain 7
delivers the bits shifted in inverted and every other chain with their own
polarity. The polarity follows the stitch of each build, so the test
program must take it from the netlist it tests. Loading one pattern takes
5,076 shift cycles, or 50.76 us at 100 MHz. The test program adds its own
cycles for capture and for the changes of ``scan_en`` to this. The routed
top has 492.2 ps of shift-mode setup slack at SS and 10.5 ps of hold at
FF.

A shift resets nothing whatever the reset pins do, because the resets act
only through the flops' functional inputs, which ``scan_en`` deselects. In
capture each synchronized reset
follows the value shifted into the second flop of its synchronizer, and
the first flop takes the reset pin. A pattern that loads 0 there asserts
that domain's reset for the capture cycle, which is how the test program
reaches the synchronous reset of every flop behind it, the partitions'
included. For all other patterns it loads 1 there and holds
``core_rst_n`` and ``fabric_rst_n`` high. ``scan_en`` is held constant in
both timing modes, so its own changes are not timed, and the test program
therefore leaves at least one idle shift period between a change of
``scan_en`` and the next clock edge.

The capture check of the routed top (``make
ci-target-scan-capture-rxe_cluster``) loads 0 into both synchronizers from
an otherwise unknown state, and one capture edge clears ``in_ready`` and
``ahb_hresp``. The SRAMs are not on the chains. They are covered by MBIST.

The MBIST controller has no tester pins. It is started and read over AHB
(``BIST_CTRL``, ``BIST_STATUS`` and ``BIST_FAIL`` in the interface
specification), and it runs March C- over all 23 macros in about 20,500
core cycles, plus the drain before it and the flow-table sweep after it.
A run stops the ingress at the next chunk boundary, closes every flow and
leaves the tables to be loaded again, so the chip runs it at test or
bring-up rather than in service. It starts only once every record has
been taken at the east edge, so ``match_ready`` must not be held low.

Known limitations
=================

* The in-order throughput falls below 8 bytes a cycle for some draws of
  chunk lengths and flow order. ``test=inorder`` prints 8.00 (7.996),
  but 33 of 60 other draws of the same workload print less, the lowest
  7.956 (``make inorder-draws``, ``runs/inorder_draws.rst``). Each lost
  cycle is ``in_ready`` low for queue room at a first beat.
* The full-load window holds all 64 contexts in speculative passes but
  carries no ingress or egress traffic, so a workload that keeps every
  context busy while chunks stream in would draw more at the top than the
  full-load figure.
* The kit's SRAMs have a typical view only, so every timing figure
  through a macro is an estimate, with a 10% derate on the macros.
* The merge walk takes N + 4 cycles for a chain of N held chunks. Its
  rate with records to commit is bound by one record a cycle and was not
  measured.
* One flow is scanned at most one byte every 8 core cycles, and an
  in-order burst of one flow holds up the ingress for all flows at that
  rate.
* The AHB slave holds an address phase across the end of a fabric reset
  only when it falls in the last two cycles of the synchronized reset. A
  master with registered outputs always meets this. A master that drives
  its first address phase in the same cycle as ``fabric_rst_n`` rises,
  as the testbench does, can have it end OKAY without effect if the
  synchronizer's first flop misses the rise by one cycle. No run covers
  that case.
* A beat or a record can still be transferred at the first three
  ``core_clk`` edges after ``core_rst_n`` falls, before the synchronized
  reset takes effect. The chunk of such a beat gives no records.
* The DRC deck ran on the windows that sign-off draws, and no other draw
  was run. Abutment was not checked.
* No ATPG has been run, so the scan coverage of the reset paths is not
  measured. The capture check of the routed top asserts each synchronized
  reset from the chains and sees only one port of each domain cleared.

Hand-off views
==============

``make handoff`` writes the views of both levels from their routed and extracted databases,
the partition's into ``build/handoff/rxe_scan`` and the cluster's into
``build/handoff/rxe_cluster``. Each folder holds a ``manifest.txt`` with the size and SHA-256
sum of every file. The target builds the layout first where it is missing, reads every LEF and
Liberty view back with OpenROAD and compares their pins, and fails when a view is missing or
empty. The views listed here were written from the databases of the release 1.5 run (run
record Release 1.5).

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
