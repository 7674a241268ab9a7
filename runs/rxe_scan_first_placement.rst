Partition: first placement
==========================

The first partition RTL gave 28,652 cells with 8,929 registers, 10% over the estimate of
26,000. The floorplan script sized the die to 146.88 x 146.88 um at 52% utilization
(4,630 um2 of cells, 651 um2 of scan flop growth and 5,618 um2 of SRAMs). The first
placement missed the clock by 38.9 ps.

.. image:: rxe_scan_place.png
   :width: 400

Worst paths
-----------

Two kinds of path failed. The first is logic in the pipe, 14 cells deep::

  Startpoint: g_pipe[0].u_pipe.u_contexts.position[48]$_DFFE_PP_
  Endpoint:   g_pipe[0].u_pipe.s1_byte[4]$_DFFE_PP_
    102.49 ^ .../QN (SDFHx1_ASAP7_75t_R)
    664.28 ^ _44971_/Y (AND5x1_ASAP7_75t_L)
    876.44 v .../D (SDFHx1_ASAP7_75t_L)
                                -38.85   slack (VIOLATED)

The second ran from ``scan_en`` to the SE pins of the scan flops. In the functional
constraints ``scan_en`` had the partition's 533 ps input budget, and SE has 78 to 92 ps of
setup at SS, which left about 200 ps for a tree to 9,700 pins::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint:   u_chunk_buffer.u_buffer.check_expected[121]$_DFF_P_ (SE)
    533.33  input external delay
    822.48  .../SE (SDFHx1_ASAP7_75t_R)
    -77.46  library setup time

Fixes
-----

``scan_en`` is held low by case analysis in the functional mode, which is how the
partition runs; the shift mode times it high at 10 ns. The SI hold checks of SDFH do not
depend on SE, so hold repair still covers the shift paths. The flow's repair still gives
``scan_en`` a buffer tree by its load: 9,907 pins, 12 levels deep, at most 80 pins a net.

The placement stage now ends with the flow's post-placement timing repair. It also bars
the platform's dont-use cells in every step that sizes cells, since the floorplan and the
post-placement repair steps had used ``HB1xp67`` and ``NOR2xp33``.

======================== ========== ======== ========
Run                      WNS (ps)   TNS (ps) Hold (ps)
======================== ========== ======== ========
First placement          -38.9      -3409    -7.5
After both fixes         +60.0      0        +14.0
Latest RTL, pins 0.288   +107.4     0        +16.0
======================== ========== ======== ========

The latest worst path is the registered output ``up_data[14]``, which meets its 533 ps
output budget with 107 ps to spare. Global routing on M2 to M6 has no overflow. SLVT cells
are 2.1% of the 30,042 placed cells.

Open
----

The latest netlist keeps 17 registers whose data input is constant: bits 17 to 24 and 29
of ``event_second`` in both pipes, which no event kind sets. The register policy keeps
them, so their D pins are unconstrained endpoints, and the CI placement check fails on
them::

  Warning: There are 17 unconstrained endpoints.
    g_pipe[0].u_pipe.event_second[17]$_DFFE_PP_/D
    ...
    g_pipe[1].u_pipe.event_second[24]$_DFFE_PP_/D

Not checked
-----------

The clock tree is not built, so skew, hold at FF and the port budgets against the real
mean clock arrival are open. The SRAM timing is the typical view with a 10% derate.
