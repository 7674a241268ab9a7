Standard-cell power recovery for release 1.3
============================================

Release 1.2 draws 60.73 mW of standard-cell power at full load, 20.19 mW in the partial case
(33.25%) and 1.85 mW at idle. Release 1.3 must draw at most 54.6 mW and 18.2 mW with the function
unchanged. This record gives the breakdown that chose the levers, each lever's saving in both
windows, and what was tried and dropped.

Breakdown of release 1.2
------------------------

``make power-breakdown`` runs ``flow/scripts/power_breakdown.tcl`` on the routed levels with the
dumps and windows of the power check, and ``scripts/power_breakdown.py`` sums the cells. A cell's
kind comes from a walk of the clock network from the clock ports: buffers and inverters on it are
clock buffers (with the switching of the nets they drive), gates on it are clock gates, and the
registers it reaches have their internal power split in two. The clock-pin share is the register's
internal power with the activity of all its other pins set to zero, and the rest is counted as
other sequential. A branch starts at each gate instantiated in the RTL, and gates that synthesis
inferred stay in their parent's branch. The run was made on the release 1.2 build of commit
6a26963 (typical corner, extracted parasitics, SRAMs left out), and the totals match the power
check's figures to the last digit.

=====================  ==========  =========  ======  ==========  =========  ======
Kind, mW               Top full    Partial    Idle    u_scan0     Partial    Idle
                                                      full
=====================  ==========  =========  ======  ==========  =========  ======
Clock buffers          7.545       3.835      0.737   3.840       3.812      0.039
Clock gates            1.191       0.595      0.033   0.918       0.855      0.001
Register clock pins    2.363       1.425      0.234   4.571       4.403      0.002
Other sequential       0.655       0.696      0.089   1.623       1.811      0.001
Combinational          0.548       0.817      0.314   1.091       1.430      0.000
Leakage                0.195       0.184      0.199   0.016       0.015      0.018
Total                  12.498      7.553      1.606   12.058      12.326     0.062
=====================  ==========  =========  ======  ==========  =========  ======

The clock network is 77% of a partition copy's power and 89% of the top's. By branch, the clock
buffers, gates and register clock pins of each branch (mW):

===================================  =========  =====  =========  =========  =====
Branch                               Registers  Gates  Full load  Partial    Idle
===================================  =========  =====  =========  =========  =====
Top: dispatcher                      5,859      676    3.151      3.213      0.000
Top: gap                             2,894      308    2.010      0.338      0.000
Top: record banks 1 to 3, each       2,080      320    1.12-1.14  0.000      0.000
Top: record bank 0                   2,080      320    1.105      1.098      0.000
Top: core_clk root                   492        48     1.053      1.052      0.931
Top: egress                          726        89     0.328      0.069      0.000
Partition: root gate                 9,179      792    9.271      9.013      0.000
===================================  =========  =====  =========  =========  =====

The register groups with the most clock-pin power are those whose flops are clocked in every cycle
of their branch, because each entry is narrower than the eight bits from which synthesis infers a
gate, so its enable is a feedback multiplexer:

==============================================  =====  ==============  ==============
Register group                                  Flops  Full load, mW   Partial, mW
==============================================  =====  ==============  ==============
Partition: byte-class map, both pipes           2,048  2.335 + 0.577   2.319 + 0.571
Top: due counts of the pick                     256    0.292 + 0.068   0.290 + 0.069
Top: unreleased counts                          128    0.147 + 0.036   0.146 + 0.033
Top: event words of the egress front            128    0.146 + 0.026   0.146 + 0.034
Top: halves of the pick                         64     0.073 + 0.018   0.072 + 0.016
==============================================  =====  ==============  ==============

(clock pins + other sequential). The byte-class map alone is 24% of a partition copy, in both
windows, although it is written only while tables are loaded. The flow-table write queue, named
as an example of a register that reloads in every cycle, is written anew in every cycle in the RTL,
but synthesis puts its 78 data flops behind inferred gates, and with its 22 address flops it draws
0.018 mW in either window, so it is not a lever.
The beat queue, pipe stages and match port load only with their valid, as expected.

Levers
------

The breakdown points at the clock network. Three RTL levers put register groups that were clocked
in every cycle under gates of their own, each opened by the enable that already selected the
load, and one layout lever relaxes the top's leaf slew aim:

- The byte-class map of each scan pipe (1,024 flops) shares one gate, open while the map is
  written, that is while tables are loaded (``rtl/rxe_scan_class_map.sv``).
- The dispatcher's due counts (one gate per partition, open with that partition's credit, or with
  a tick while one of its counts is above zero), the pick's halves (open with a length) and the
  unreleased counts (one gate per partition, open with a start or release there).
- The egress front's event word of each partition, open with that partition's ``up_valid``.
- The top's clock tree aims at 70 ps on register clock pins at SS instead of the builder's own
  37.5 ps. Sign-off's limit is 60 ps at typical, and the built tree gave 49.1 ps there.

The first three change only how the registers are clocked. Each register loaded only with its
enable before, and the gate opens exactly then, so nothing reads a value that is no longer
loaded. All gates are built from the clock-gate wrapper, whose test enable the scan step joins
to ``scan_en``, and the root gates' enables are unchanged.

Savings
-------

Each row is a routed build measured by ``make ci-target-power-ratio`` with the windows of release
1.2, seven layout threads. Cluster figures are the top plus the four copies (mW):

==========================================  ========  ========  =========  =========  =======
Build                                       Top full  Copy      Full load  Partial    Ratio
                                                      full
==========================================  ========  ========  =========  =========  =======
Release 1.2 (6a26963)                       12.498    12.058    60.73      20.19      33.25%
Class map and dispatcher gates (c85b713)    12.477    7.968     44.35      15.77      35.56%
Both, leaf aim 60 ps at both levels         11.83     8.15      44.41      15.62      35.18%
Event-word gates, top leaf aim 60 ps        12.342    7.968     44.21      15.65      35.39%
Event-word gates, top leaf aim 70 ps        11.952    7.968     43.82      15.16      34.58%
  (e3fc41a)
Due-count gates shut at zero counts         10.494    7.968     42.36      14.64      34.55%
  (b842382, the release 1.3 layout)
==========================================  ========  ========  =========  =========  =======

By lever, the saving of each against the build before it (mW, cluster):

=============================================  =========  =======  ===========================
Lever                                          Full load  Partial  Note
=============================================  =========  =======  ===========================
Class map gate, partition (four copies)        16.36      4.05     each copy 4.09 and 4.05
Dispatcher count and half gates, top           0.02       0.37     top clock buffers rose
Event-word gates and top leaf aim 70 ps        0.53       0.62     against c85b713
Due-count gates shut at zero counts            1.46       0.52     mostly the new tree
=============================================  =========  =======  ===========================

The class-map gate alone brings both targets within reach, but it lowers the full-load figure
four times as much as the partial one, so the ratio rose from 33.25% to 35.56%, over the
specification's 35%. Only savings in the top's own clock, which runs in both windows, bring it
back. The dispatcher's gates saved 0.37 mW partial, while the top's tree of that build came out
with 813 buffers against 632 in release 1.2 and took the full-load saving. The same settings give
top figures up to 0.5 mW apart from one layout to the next (the two 60 ps rows), which is as large
as most of the top's levers, so each row is one layout and not an average. The last change was made
for the idle gate check (``make ci-gates-idle``), which found the due-count gates of the three
disabled partitions opening at every tick in ``test=partial``. A tick leaves a zero count as it is,
so those gates now stay shut. The four gates' branches drew 0.016 mW in all before, and the new
layout's tree took most of the saving: 358 clock buffers and 51.7 mm of clock wire at the top,
against 790 and 57.1 mm in e3fc41a's.

Tried and dropped
-----------------

- Leaf aim 60 ps in the partition too. Each copy rose by 0.18 mW at full load and 0.19 partial
  (8.15 and 8.47 mW), which also raises the ratio. The partition keeps the builder's own aim.
- Leaf aim 60 ps at the top alone, with the event-word gates: 35.39%, over 35%.
- Gating the record banks 1 to 3 more finely, the gap unit's slot flags and the commit queue:
  these run almost only at full load (the gap branch draws 1.89 mW at full load against 0.32
  partial), so each would raise the ratio.
- The flow-table write queue, named as a register that reloads every cycle: synthesis already
  puts its data flops behind inferred gates and the queue draws 0.018 mW (R27).

Release 1.3 layout
------------------

The breakdown of the release 1.3 layout, from ``make power-breakdown`` in the release 1.3 run (mW):

=====================  ==========  =========  ======  ==========  =========  ======
Kind                   Top full    Partial    Idle    u_scan0     Partial    Idle
                                                      full
=====================  ==========  =========  ======  ==========  =========  ======
Clock buffers          6.288       3.077      0.570   2.696       2.676      0.040
Clock gates            1.147       0.596      0.032   0.889       0.843      0.001
Register clock pins    1.708       0.777      0.089   2.234       2.081      0.003
Other sequential       0.509       0.544      0.053   1.040       1.226      0.001
Combinational          0.659       0.889      0.437   1.097       1.439      0.000
Leakage                0.182       0.170      0.186   0.012       0.012      0.013
Total                  10.494      6.052      1.368   7.968       8.277      0.058
=====================  ==========  =========  ======  ==========  =========  ======

The register groups of the levers, clock pins and other sequential together (mW):

==============================================  ==============  ==============  ==============
Register group                                  Release 1.2     Release 1.3     Release 1.3
                                                full, partial   full            partial
==============================================  ==============  ==============  ==============
Partition: byte-class map, both pipes           2.912, 2.890    0.000           0.000
Top: due counts, halves, unreleased counts      0.634, 0.626    under 0.02      under 0.02
Top: event words of the egress front            0.172, 0.180    under 0.01      under 0.01
==============================================  ==============  ==============  ==============

In the partial window the top's clock network is now 2.24 mW in the dispatcher branch, 1.01 mW in
record bank 0 (the only bank written there) and 0.76 mW at the root. These run in every cycle
that one partition is busy, and what is left of them is tree wire to the dispatcher's 685
inferred gates and bank 0's 320, not registers clocked without need.

Gate enables and skew
---------------------

``make gate-enables`` times the enable of every gate of the RTL on the routed files of each level
in the release 1.3 run (slack in ps, worst of each group):

==========================================  ==========  =========  ==========  =========
Gate                                        Setup, SS   Hold, SS   Setup, FF   Hold, FF
==========================================  ==========  =========  ==========  =========
Partition root gate                         423.7       329.9      654.0       153.3
Partition class-map gates                   458.2       249.7      659.0       128.0
Top root gates (dispatcher, gap, egress)    344.9       222.0      602.2       96.5
Record banks                                303.3       382.2      597.3       184.4
Due counts                                  95.8        213.3      481.5       108.0
Halves                                      203.9       261.5      481.0       137.7
Unreleased counts                           48.5        223.2      408.1       115.3
Event words                                 229.9       274.8      559.9       132.8
AHB bridge and MBIST                        482.4       236.5      679.2       110.5
==========================================  ==========  =========  ==========  =========

The unreleased and due counts' enables are the tightest, since they decode a start or a release
in their partition from the send stage and the partitions' credits, or search a partition's counts. Flat timing of the whole cluster on the same build
(``make ci-target-flat-slow``, ``-fast``) gave setup +29.6 ps at SS and hold +9.8 ps at FF, with
skew across the hierarchy of 61.6 ps at SS and 52.1 ps at FF against 100 ps (64.3 and 45.3 ps in
release 1.2). Sign-off's clock check on the top read 49.1 ps of clock-pin slew at typical, the
worst of 18,924 pins, against its 60 ps.
