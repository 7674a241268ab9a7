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
