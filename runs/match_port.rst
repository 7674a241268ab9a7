Match port at its pins
======================

The match port (``u_core.u_match_port``) holds the output register and the skid buffer of the
egress: 98 registers (``match_data``, ``skid_data``, ``match_valid``, ``skid_valid``) and the
12 clock gates that synthesis gave them, each serving 8 data registers. In the release 1.0
layout they stood at the spine's east edge (x = 100 to 113.5 um), next to the egress logic
that feeds them, while their 50 pins sit at the east end of the channel, 290 um away. The
channel's blockage left its last 12 um open for them, but nothing kept them there, and the
placer drew them west towards their 98 data inputs. ``match_data`` then crossed the die
inside its 412 ps, and was the worst path of the flat timing and the top's worst output::

  Startpoint: u_core.u_match_port.match_data[18]$_DFFE_PP_
  Endpoint: match_data[18] (output port clocked by core_clk)
     534.79  592.69 v u_core.u_match_port.match_data[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
    (four BUFx3 along the channel, 229 ps)
     849.19 ^ match_data[18] (out)
      14.77   slack (MET)

The same crossing also fell inside the 450 ps budget of ``match_ready``, which steers these
registers.

Fix
---

The top's floorplan hook now makes a placement region over the open east end of the channel
(x = 395.16 to 406.08 um, y = 147.96 to 159.84 um) and a group in it, after the scan swap,
since the swap replaces every flop. The group takes every register of ``u_core.u_match_port``
and every clock gate that clocks only those registers, found from their clock nets; the hook
stops if a gate also clocks another register. The width of the open stretch is
``RXE_MATCH_STAGE`` (12 um) in the top's flow settings, which the channel's blockage reads
too. Neither the RTL nor the constraints changed. The placer keeps the group in the region,
and the placed DEF carries it::

  Match port: 98 registers and 12 clock gates, 38.9 um2, in x 395.16 to 406.08 and y 147.96 to 159.84 um (129.7 um2)

The record now travels the channel from the egress to these registers, inside one core
cycle, and the worst such path has 41 ps left in flat timing. Most of it is the gap
handling's compare chain in the spine (about 420 ps from the clock) and four buffers along the
channel (222 ps).

The floorplan check (``scripts/check_floorplan.py``) has a rule ``match port``: every
register of the port and every clock gate on their clock nets must lie east of the die edge
less ``RXE_MATCH_STAGE`` and between the partition rows. On the release 1.0 placed DEF it
fails, with all 110 cells in the spine, and two faulty cases in ``tests/cases/floorplan`` (a
register and a clock gate moved into the spine) fail in the self-test::

  FAIL match port: 98 registers and 12 clock gates, 0 of them east of x = 395.16 um between y = 147.96 and 159.84 um, ...
  ok   match port: 98 registers and 12 clock gates, 110 of them east of x = 395.16 um between y = 147.96 and 159.84 um

Results
-------

Both columns come from ``make THREADS=4 all`` from an empty build folder, first on the
release 1.0 RTL and scripts (commit 24c1854, whose figures equal the release run's), then
with the region, where only the top's stages from the floorplan on ran again. Sign-off figures
are from ``signoff run signoff/rxe_cluster.toml --only slack --out build/so_slack -j 4``, the
worst path of each group at SS (hold at the worse of SS and FF). Flat figures are from
``make ci-target-flat-slow`` and ``ci-target-flat-fast``. The flat port paths come from a
session on the same inputs as the flat check with ``report_checks -from/-to``, which is not
kept in the repository.

===========================================  ==================  ==================
Figure                                       Release 1.0 layout  Region
===========================================  ==================  ==================
``match_*`` outputs, setup, sign-off         +88.5 ps            +185.7 ps
``match_*`` outputs, setup, flat             +14.8 ps            +122.7 ps
``match_ready``, setup, sign-off             +65.6 ps            +38.8 ps
``match_ready``, setup, flat                 +90.1 ps            +42.8 ps
Core to port registers, setup, sign-off      +53.9 ps            +53.3 ps
Core to port registers, setup, flat          +48.4 ps            +41.1 ps
Port registers to the core, setup, flat      +186.9 ps           +136.4 ps
``match_*`` outputs, hold, sign-off          +117.9 ps (FF)      +66.8 ps (FF)
``match_ready``, hold, sign-off              +46.8 ps (FF)       +30.8 ps (FF)
Port registers' clock at SS, sign-off mean   482.9 to 502.9 ps,  468.1 to 483.0 ps,
                                             mean 494.3 ps       mean 484.9 ps
Top setup and hold, sign-off                 +32.8, +10.5 ps     +34.7, +9.7 ps
Flat setup WNS at SS and FF                  +14.8, +200.1 ps    +27.0, +200.8 ps
Flat hold WNS at SS and FF                   +15.4, +9.7 ps      +15.4, +9.7 ps
Skew across the hierarchy at SS and FF       74.5, 44.9 ps       86.1, 45.7 ps
Placed setup slack (estimate)                +29.5 ps            +33.4 ps
Global route usage, overflow (tracks)        21.37%, 31          22.63%, 60
Router violations                            0                   0
Routed area                                  106,029 um2         106,387 um2
===========================================  ==================  ==================

The worst flat path is now inside the dispatcher (``u_core.u_dispatch.read_ptr[0]`` to
``core_dn_data[27]``, +27.0 ps). The output side gained about 100 ps, but the input side lost
27 ps in sign-off and 47 ps flat, for two reasons. The tree now clocks the port registers up
to 17 ps before the mean arrival that the budgets count from (102 ps before it in flat timing,
where the partitions' later flops raise the mean), and the short path from ``match_ready``
now needs two hold buffers. ``match_ready`` reaches 62 endpoints (the data inputs of 50
registers and the enables of the 12 gates) through a buffer tree, so about 200 ps of its path
is logic either way. The clock check, which holds the registers of port paths near the mean,
passed (``signoff run signoff/rxe_cluster.toml --only clocks,electrical --out
build/so_clocks -j 4``: clocks 16 of 16, electrical 13 of 13). Skew across the hierarchy rose
by 11.6 ps, because the gap table's clock arrives later (577.0 against 564.0 ps), and it keeps
13.9 ps to the limit.

Scan chains
-----------

Chains are stitched by location after global placement, and the top's ``core_clk`` flops are
walked in vertical stripes ordered by y. The port's registers share their y range with the
spine's flops at the channel mouth, so chain 10 now runs from the spine to the east end and
back many times. At placement, 114 chain links join a port register with a flop in the spine,
against 116 before when both were in the spine, but each now spans the channel:

=================================  ============  ===========  ============================
Placement                          Scan wire     Links over   Global route at placement:
                                   (um)          100 um       usage, overflow, channel
=================================  ============  ===========  ============================
Release 1.0 layout                 86,207        2            19.92%, 4 tracks, 1 gcell
Region                             117,236       116          21.16%, 20 tracks, 8 gcells
Region, group kept together        80,284        4            20.11%, 11 tracks, 0 gcells
=================================  ============  ===========  ============================

The last row is a trial placement with a copy of the stitch script in which the flops of a
placement group follow each other where the walk first meets the group. It is not part of
this change, and its placed setup slack read +43.5 ps. With the stitching as it is, the long
links cost about one point of global route usage and all of the channel's congested gcells,
yet the router
finished with no violations and the scan shift simulation passed through all 12 chains
(``make ci-target-scan-shift-rxe_cluster``, 3,072 bits), as did the four-state reset check
(``make ci-target-reset-x-rxe_cluster``).

Not checked
-----------

The full sign-off of the top was not run in one piece. Its slack, clocks and electrical checks
passed as above, and ``signoff run signoff/rxe_cluster.toml --only
placement,macros,grid,routing,antenna,drc,lvs,equiv,gatesim,power,ir,structure -j 4 --out
build/so_layout`` passed placement, structure, equiv, grid, lvs, routing, power, macros, ir and
gatesim (antenna does not apply to the kit). Its drc check had not finished when this record
was written, so DRC of this layout rests on the router's count of 0 violations. ``signoff run --early`` on the placed DEF passed
lock, placement, constrained, exceptions and sdc. The testbench, coverage and mutants on the
RTL, the partition, the project's power ratios and drop sum, and the release bars were not run
again. Paths through the SRAMs rest on their typical views and are estimates. The trial of the
kept-together chain was taken only to placement.

After the merge of release 1.1
------------------------------

The release 1.1 merge put the region together with the balanced scan chains and the new
dispatcher RTL. Its flat timing failed at SS on three faults besides the port nets that
:doc:`scan_chains` describes::

  FAIL: hold WNS -2.0 ps, TNS -2.8 ps
  late latency 519.1 to 627.9 ps (u_scan2/g_pipe[1].u_pipe.s1_byte[4]$_DFFE_PP_/CLK to u_core.u_gap.u_held_buffer.u_macro/clk)
  FAIL: skew 108.8 ps over 100 ps

Chains kept together
~~~~~~~~~~~~~~~~~~~~

The stitch now keeps the flops of a placement group together on their chain, where the walk
first meets the group, as in the trial above. A chain keeps its flops, so the lengths and the
balance do not change (``make ci-floorplan-rxe_cluster``: ``chain balance: chains 0 to 10 of
5039 to 5039 flops, 0.0% apart``). We counted the links between scan flops of the top on the
stitched global placement, before and after, with a session that is not kept in the
repository. Links into or out of the match port group fell from 22 to 2, links over 100 um from
23 to 4, and the scan wire between flops from 70,604 to 64,889 um. These counts leave out the
links to ports and partitions, so they do not compare with the table above.

SRAM clocks
~~~~~~~~~~~

The held-buffer SRAM hung on ``clknet_leaf_83__019395_``, behind the gap gate, two leaf buffers
and its own BUFx8. The latency report gives its path at SS::

  clkbuf_leaf_29__019395_/Y (BUFx6f_ASAP7_75t_R)          552.0
  sram_clock_buffer_2/Y (BUFx8_ASAP7_75t_R)      27.5 fF   65.9   619.3
  u_core.u_gap.u_held_buffer.u_macro/clk                    8.6   627.9

A leaf driver of 64 flops takes about 40 ps there, and the BUFx8 into the SRAM's 25 fF clock pin
and 18 um of wire took 75 ps. All three SRAMs of the top therefore came 18 to 28 ps after the
latest register (600.4 ps). The top's flow now sets ``RXE_SRAM_CLOCK_UP``, and the buffer takes
its clock from the net above the leaf driver's, where that net is driven by a buffer. The
partitions' SRAMs stay where they were, since they are among the early sinks of the flat tree.

Hold of ``match_ready``
~~~~~~~~~~~~~~~~~~~~~~~

The port's registers sit beside ``match_ready``, so its hold path is short, and its budget
counts from the mean clock arrival. Flat timing takes that mean over the partitions' registers
too, and on the merge it was 513.8 ps at SS against 545.6 ps over the top's registers alone.
The top's own repair saw some 30 ps more hold slack than the flat check. The routing ECO now
repairs ``match_ready`` as if its hold budget were 35 ps shorter (``RXE_ECO_HOLD_INPUTS``,
``RXE_ECO_INPUT_HOLD_MARGIN``). The constraints keep the specification's budgets. A first
build that gave the same margin to every ingress input as well took the ingress inputs' worst
flat setup from +107.9 to +38.3 ps, and ``in_valid`` became the worst sign-off setup path
(+24.7 ps), so only ``match_ready`` keeps it.

Results after the merge
~~~~~~~~~~~~~~~~~~~~~~~

The first column is the merge as built (commit 6f145c4), the second a build with all three
changes and the port nets of :doc:`scan_chains` (``make THREADS=4 all``, which ran the top's
stages from placement on). Flat figures are from ``make ci-target-flat-slow`` and
``ci-target-flat-fast``, sign-off figures from ``signoff run signoff/rxe_cluster.toml --only
slack,clocks,electrical --out build/so_slack -j 3``.

===========================================  ==================  ==================
Figure                                       Merge               Fixed
===========================================  ==================  ==================
Flat setup WNS at SS and FF                  +27.3, +237.1 ps    +27.4, +200.6 ps
Flat hold WNS at SS and FF                   -2.0, +9.0 ps       +22.0, +8.6 ps
``match_ready`` hold, flat, SS and FF        -2.0, +14.2 ps      +63.0, +41.8 ps
``match_ready`` setup, flat, SS              +125.2 ps           +37.2 ps
Skew across the hierarchy at SS and FF       108.8, 61.1 ps      66.6, 57.4 ps
Late latency at SS                           519.1 to 627.9 ps   485.7 to 552.4 ps
Top SRAMs' clock at SS (late)                618.6 to 627.9 ps   499.3 to 520.3 ps
Top setup and hold, sign-off                 not run             +29.6, +8.8 ps
``match_ready`` setup, sign-off, SS          not run             +41.3 ps
Global route usage, overflow (tracks)        not recorded        21.83%, 47
Routed area                                  not recorded        106,564 um2
===========================================  ==================  ==================

Flat setup and hold now pass at both corners, and the skew keeps 33.4 ps to the limit. The
placement changed with the chains, and the whole top tree came out about 50 ps earlier, with
the partitions' first flops at 491.9 ps and the top's latest register at 542.5 ps. This build
does not tell how much of the skew each change gained. The SRAMs now sit among the registers
rather than after them. The ECO inserted 502 hold buffers for 28 endpoints of the match port,
and ``match_ready`` lost 88 ps of flat setup, which leaves it 37.2 ps at SS. The margin of
35 ps came from the merge's tree, and on this tree the two means differ by 5.5 ps, so it is
more than this layout needs. Sign-off passed slack (36 of 36) and electrical (13 of 13), and
its clocks check had not finished when this record was written. Its
worst setup path is inside the dispatcher (``read_ptr[1]`` to ``core_dn_data[56]``, SS), and its
worst hold path runs from ``scan_in[11]`` to ``u_ahb_slave.ahb_hrdata[30]`` (FF).

Not checked after the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full sign-off of the top and the partition's sign-off were not run on this build, and the
clocks check of sign-off has no result yet. The
partition's placement and tree were made again with the new stitch and came out byte for byte as
before, so its later stages did not run. The testbench, power, drop and the other steps of
``make targets`` were not run again. The scan shift and four-state reset checks and ``make ci-floorplan-rxe_cluster``
passed on the new build.
