Balanced scan chains
====================

The tester loads a pattern in as many shift cycles as the longest chain has flops. The top ran
chains 0 to 7 through the four partitions alone and put all of its own ``core_clk`` flops on
chains 8 to 10, so those three were a third longer than the rest. The baseline for this run is
``make THREADS=4 all`` on commit 24c1854, whose scan shift simulation (``make
ci-target-scan-shift-rxe_cluster``) traced::

  chain  0  core_clk   length  4592  same polarity  last stage u_scan2/\dn_aux_q[4]$_DFFE_PP_
  chain  7  core_clk   length  4572  same polarity  last stage u_scan2/\g_pipe[1].u_pipe.u_contexts.queued_last[33]$_DFFE_PP_
  chain  8  core_clk   length  6057  inverting      last stage \u_core.u_dispatch.u_table.group_table[732]$_DFFE_PP_
  chain 11  fabric_clk length    96  same polarity  last stage \u_ahb_slave.ahb_hrdata[27]$_DFFE_PP_
  longest chain 6057: 60.57 us to load one pattern at 100 MHz

The same build also left the two reset synchronizers (four flops) as plain flops on no chain, so
the resets had to stay released through scan test and the reset paths were not covered.

Fix
---

The partitions are hardened and placed four times, so their chains stay as they are, and the
top's ``core_clk`` flops are the only ones we can move between chains. The partition's stitch now
writes its chain lengths (``build/rxe_scan/scan_chains.txt``), and the top's stitch sizes its
stripes so that the eleven ``core_clk`` chains reach one length, partitions included. Chains 0 to
7 take the stripes on the spine's east side, nearest the partitions, and the last chain takes
what is left. Their stripes follow ``u_scan2``, because the RTL already joins ``scan_in[k]`` to
``u_scan0`` and each partition to the next. The partitions' scan pins therefore keep the
connections of the RTL, which the equivalence checks compare. The flops of a chain stay in one
clock domain, and within a stripe the order still comes from the placement.

Both reset synchronizers are now on the chains. Every reset is synchronous and scan is muxed, so a
shift resets nothing, and in capture each synchronized reset takes the value loaded into the second
flop. The stitch log of the routed top reads::

  Scan chain 8 on core_clk: 4990 flops
  Scan chain 0 on core_clk: 4592 flops in the partitions, then 398 here
  Scan chain 7 on core_clk: 4572 flops in the partitions, then 415 here
  Scan chain 11 on fabric_clk: 98 flops

and the scan shift simulation of the routed netlists::

  chain  7  core_clk   length  4987  inverting      last stage \u_core.u_dispatch.queue_data[905]$_DFFE_PP_
  chain  8  core_clk   length  4990  same polarity  last stage \u_core.u_dispatch.u_table.group_table[700]$_DFFE_PP_
  18269 scan flops at this level, 7 synchronizer first stages
  longest chain 4990: 49.90 us to load one pattern at 100 MHz
  SCAN SHIFT PASS: 12 chains, 3072 bits compared, 5246 cycles

The partition's routed netlist is byte for byte the one of the baseline build.

Results
-------

Both columns are routed builds of the full design (``make THREADS=4 all``). The shift time counts
one load at 100 MHz. Load and unload overlap, and a test program that adds one capture cycle and
one idle cycle on each side of it spends 3 cycles more per pattern.

===================================  ========================  ========================
Figure                               Before (24c1854)          After
===================================  ========================  ========================
Chains 0 to 6                        4,592                     4,990
Chain 7                              4,572                     4,987
Chains 8 and 9                       6,057                     4,990
Chain 10                             6,055                     4,990
Chain 11 (``fabric_clk``)            96                        98
Reset synchronizer flops on chains   0 of 4                    4 of 4
Chains delivered inverted            8, 9, 10                  7
Shift of one pattern                 6,057 x 10 ns = 60.57 us  4,990 x 10 ns = 49.90 us
Per pattern with 3 test cycles       60.60 us                  49.93 us
Top setup, func (SS)                 not run                   +33.8 ps
Top hold, func (FF)                  not run                   +9.6 ps
Top setup, shift (SS)                not run                   +478.3 ps
Top hold, shift (FF)                 not run                   +9.6 ps
===================================  ========================  ========================

The slack figures are from ``signoff run signoff/rxe_cluster.toml --only slack --out
build/so_slack -j 4`` (36 of 36 items passed). The release run had +32.8 ps of setup and
+10.5 ps of hold at the top. The top routed with an overflow of 8 tracks and no router
violation.

Checks
------

* ``signoff run signoff/rxe_cluster.toml --only lock,design,bench,crossings,structure,rtl --out
  build/so_x -j 4``: lock, design, bench (16 of 16), structure and rtl (7 of 7, 6 of 55,792
  compare points on 20,000 random cycles) passed. Crossings failed once, on the shift-mode reset
  entry alone: with every flop a scan flop, sign-off no longer searches that mode ("mode shift
  only shifts scan chains, and was not searched"), so the entry matched nothing. We removed it,
  and ``--only crossings --out build/so_cross`` then passed 9 of 9, with the two reset crossings
  now named by their second flops (``u_core_reset_sync.second_stage``).
* ``--only electrical,clocks --out build/so_elec``: 13 of 13 and 16 of 16 passed.
  ``--early build/rxe_cluster/place.def --out build/so_early``: lock, placement, constrained,
  exceptions and sdc passed.
* ``make ci-target-scan-capture-rxe_cluster``, a new check: the load puts 0 into both
  synchronizers' second flops (stage 4,393 of chain 9 and stage 48 of chain 11) and 1 into the
  flops behind ``in_ready`` and ``ahb_hresp``, every other flop unknown, and one capture edge
  must clear both ports. It passed (``SCAN CAPTURE PASS: 4990 load cycles``). Its self-test
  loads 1 into the synchronizers and failed as it must (``in_ready shows x after the capture``,
  the same for ``ahb_hresp``). On the baseline netlist the trace stops (``u_core_reset_sync: 0
  scan flops named second_stage``).
* ``make ci-target-reset-x-rxe_cluster``: RESET X PASS, 2,649 core and 1,172 fabric cycles, and
  ``in_ready`` high 2,051 cycles after ``core_rst_n`` rose.
* ``signoff run signoff/rxe_cluster.toml --only equiv --out build/so_equiv -j 3``: 6 of 6, with
  ``scan_en`` at 0 and the 12 ``scan_out`` ports not compared.
* The steps of ``make targets``, run in waves through ``scripts/run_steps.sh`` to stay within four
  threads: 10 passed, 0 failed. Scan shift and four-state reset passed at both levels, SLVT
  9.94% at the top, idle and partial power 3.08% and 30.81% of full load, summed drop 1.47% on
  VDD and 1.53% on VSS, and flat timing +27.7 ps of setup at SS and +9.6 ps of hold at FF with
  80.6 and 44.5 ps of skew across the hierarchy.
* The self-tests of the netlist checks (``selftest-scan-shift``, ``selftest-reset-x`` at both
  levels and ``selftest-scan-capture-rxe_cluster``): 5 passed, every faulty copy failed as
  expected.
* ``make clean`` and ``make THREADS=4 all`` again (4 min 40 s): both routed netlists and the top's
  DEF came out byte for byte as in the build that the checks above ran on, and the five netlist
  checks and ``make check-floorplan`` passed on it once more.
* ``make ci-floorplan-rxe_cluster`` now passes ``--partition-def`` and holds every flop to scan
  and the core chains within 2% of each other: 34 rules met, chains 0 to 10 of 4,987 to 4,990
  flops (0.1% apart). ``ci-floorplan-rxe_scan`` met 26, 1,143 to 1,148 flops (0.4%). The earlier
  good case of the self-test, whose reset synchronizer flop was plain and whose chains were of
  1 to 4 flops, failed both new rules (``FAIL scan flops``, ``FAIL chain balance: ... 75.0%
  apart``). The self-test now has a balanced good case and two bad ones, one for each rule, and
  gave 17 cases as expected.

Port nets after the merge
-------------------------

On the release 1.1 merge, flat timing stopped at both corners on three port buffers::

  FAIL: driver output335/Y has no parasitics
  FAIL: 280 SPEF pins, nodes or nets that the netlists lack, the first:
  [WARNING STA-1647] build/rxe_cluster/final.spef: net scan_out[4] has no pin output335:Y.

Placement buffers every output port before the stitch, so ``scan_out[k]`` of chains 0 to 7 was
driven by a port buffer behind ``u_scan2``. When the stitch took the port over with its own
buffer, the old net kept the name ``scan_out[k]`` without the port. The netlist writer renamed
it (``net_scan_out_4_``) and the SPEF did not. In the final netlist that net fed the first top
flop of chain 4. A session on the stitched placement of that build found all eight such nets,
``scan_out[0]`` to ``scan_out[7]``, although only three of them reached the final files.

The stitch now removes a tie or port buffer that is left driving nothing, together with its
net, and renames an old port net that still has loads (``scan_out_old_k``). A partition's
``scan_out`` net that loses its port takes the name ``u_scan2_scan_out_k``. Last, the stitch
stops if any net is named after a port that it does not carry. The same test, run in a
separate session on the stitched placement of the merge, reports ``scan_out[0]`` to
``scan_out[7]``. It was not seen to stop a flow run. On the new build (``make THREADS=4
all``, the second column of the last table in :doc:`match_port`) the flat checks read::

  drivers without parasitics: 0 with loads, 89 without
  flat timing slow: passed

with no SPEF fault at either corner, and ``make ci-target-scan-shift-rxe_cluster`` passed
(``SCAN SHIFT PASS: 12 chains, 3072 bits compared, 5295 cycles``).

Not checked
-----------

No ATPG was run, so the coverage of the reset paths in capture is not measured. The capture
check watches one port of each domain, not every flop behind the resets. The changes of
``scan_en`` are not timed in either mode, because both hold it constant. The partition's sign-off
was not run again, since its netlist did not change. The top's full sign-off was not run on this
build, so sign-off's layout, power, drop, DRC and LVS checks were not run on it.

The synchronizer's output without ``scan_en``
---------------------------------------------

The first version ORed ``scan_en`` into each synchronizer's output, to hold the resets released
while shifting. The release 1.1 run then failed the top's size check, at 60,222 cells against the
specification's 60,000 (buffers and ties aside). The synthesized netlist of the scan change alone
had 56,580 cells against 54,994 for the same RTL without it: with a port in every synchronous reset,
synthesis mapped the reset terms of the whole top differently (1,042 more inverters, 871 more
AO32, 81 fewer clock gates). The OR served nothing, because every reset acts on the D input of a
muxed scan flop, which ``scan_en`` deselects, so the output is now the second flop itself. The
synthesized top then has 57,941 cells (57,879 counted), and the capture check, which asserts both
resets from the chains, still applies unchanged.
