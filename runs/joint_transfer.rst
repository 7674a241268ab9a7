Joint transfer: testbench cases for release 1.2
================================================

From release 1.2 a speculative chunk of more than 8 bytes goes down the bus once for the passes of
every enabled partition, and partition k scans it from the sent state plus its ``dn_index``. Two
testbench runs cover the change, ``test=joint`` and ``test=joint_modes``, both written from the
interface specification (Partition interface, Joint transfers, Speculation, The walk, and the rows
of Requests that meet that name them). Their scripts come from ``model/make_cases.py``, and the
testbench checks every flow's match records against the model, the counters and the flow rows.
The design's bench already holds its twelve runs, so the two stand as sign-off extra benches of
both levels and in ``make ci-bench-extra``.

The match port alone cannot show how a chunk went down the bus, so ``make ci-joint-ports`` runs
the same scripts in ``rxe_joint_tb``, which adds a monitor of the four partitions' ports
(``tb/rxe_port_monitor.sv``). It checks every cycle that each ``dn_index`` reads its partition,
that a FIRST or SINGLE goes to a slot only while the top holds that slot's credit (FIRSTs minus
CREDITs per slot and partition), that beats 28 to 31 wait for the RELEASE ahead, that every chunk
is framed as the specification gives it, that a FIRST to several partitions is marked and its
beats go to the same partitions, and that BIST comes only with every slot done. The script opens
windows in which it says what the bus must carry, and the monitor judges each window when the
next one opens. A run passes with ``BENCH PASS`` and ``PORTS PASS``.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What is checked
     - Port window
   * - ``test=joint``: held chunks of 1 to 8 bytes behind gaps that close on each of the four
       candidates (32 cases, one partition enabled at a time so that passes land in all four)
     - Records, SPEC_HIT of every case, flow rows. At the ports each pass is an unmarked SINGLE to
       one partition, from S to S + 3, each candidate once
     - short
   * - Direct chunks of 1 to 8 bytes in each partition alone, with data whose scan from the state
       plus 1 to 3 differs
     - Records, flow rows. Every chunk is unmarked and goes to that partition
     - direct
   * - Joint transfers of 9, 16, 17, 64, 100, 129, 200, 255 and four of 256 bytes, the gap closing
       on each candidate while the passes run
     - Records, counters, flow rows. One marked FIRST to all four partitions from S, one slot, its
       beats sent together and the final beat's index L - 1
     - joint
   * - A miss after a joint transfer of 64 and of 256 bytes
     - Records, RESCAN, flow rows. The gap's chunk and exactly one unmarked rescan from R
     - joint, rescan
   * - Joint transfers with one, two and three partitions masked off (enables 1110, 0111, 1011,
       1010, 0101, 0110, 0100, 0001, 1000)
     - Records, rows. One marked FIRST to the enabled partitions, and each disabled partition's
       candidate as an unmarked pass to an enabled one
     - joint
   * - A direct 8-byte chunk that takes the only slot open for a joint transfer, in each partition
       (enables 1111, 1110, 1100, and 1001 with partition 0 kept busy), sent at six one-cycle steps
       after a round that measures the joint transfer alone
     - Records, rows, counters. No FIRST without credit. At each step either the direct chunk or
       the joint transfer has the slot, never both
     - collide
   * - ``test=joint_modes``: age-out and FLUSH of a flow while its 256-byte joint passes run
     - The lost record, the closed row, and the slot kept until the last pass: fifteen held chunks
       then fill the buffer and a sixteenth gets FULL, while after the passes one more is held
     - mode
   * - FULL of a flow while its joint passes run
     - Lost record, closed row, counters
     - mode
   * - Core reset while the joint chunk's beats are on the bus, a chunk offered as the reset ends
       and the CTRL read right after it, then tables again and two joint transfers
     - The bench's reset checks, records, rows. The monitor sees the reset cut a joint chunk
     - cut
   * - MBIST started while joint passes run
     - The held flow's lost record, BIST pass, the monitor's BIST-only-when-done rule
     - mode

Commands, from the worktree root, with the joint RTL copied into the build folder (branch
``joint`` at d1c686e, ``git archive d1c686e rtl``)::

    python3 model/make_cases.py joint joint_modes
    make ci-joint-ports JOINT_RTL=build/joint-d1c686e/rtl JOINT=build/joint-d1c
    make -f tools/sim.mk sim SIM_DIR=build/verif-joint SIM_TESTS="joint joint_modes" \
      SIM_RTL="build/joint-d1c686e/rtl/rxe_pkg.sv <the other files of that folder>"
    make -f tools/sim.mk sim SIM_DIR=build/verif SIM_TESTS="joint joint_modes"

Results
-------

=================  ==============  ============  ===========================================
Run                RTL             Length        Result
=================  ==============  ============  ===========================================
test=joint         joint d1c686e   72 us, 1.5 s  BENCH PASS, PORTS PASS: 934 chunk starts,
                                                 23 joint transfers, 176 windows
test=joint_modes   joint d1c686e   63 us, 1.4 s  BENCH PASS, PORTS PASS: 244 chunk starts,
                                                 2 joint transfers, 14 windows
test=joint         main f913710    1.5 s         BENCH PASS (records do not show the bus)
test=joint_modes   main f913710    0.8 s         BENCH PASS
make ci-joint-ports  main f913710  none          does not build: ``rxe_scan`` has no ``dn_index``
=================  ==============  ============  ===========================================

On the joint RTL the collision setups give the same picture in every partition::

    REACHED partition 0: slot taken at each step by 1: joint 2: joint 3:direct 4:direct 5:direct 6:direct
    REACHED partition 0: direct records one and two cycles before the joint pick at steps 3 and 4
    REACHED partition 3: slot taken at each step by 1: joint 2: joint 3:direct 4:direct 5:direct 6:direct

Each step sends the direct chunk one cycle earlier. At step 2 the joint transfer still takes the
slot, so at step 3 the direct chunk's record is written one cycle before the joint pick and at step
4 two cycles before it, and in both the joint pick was voided and the passes went one at a time.
The monitor fails a run in which no partition shows that boundary. The joint transfer starts 16
cycles after the first beat of the 16-byte held chunk (15 in partition 3's setup), and 46 cycles
after the first beat of a 256-byte one.

Both runs are about 71,000 and 80,000 core cycles, longer than the few tens of thousands aimed
at. The table load alone takes 13,000 cycles, and the collision setups 24 rounds of about 1,100.

Checks seen to fail
-------------------

Each check was run once on a changed copy of the RTL in the build folder (from d1c686e) or on a
changed copy of a script, with the joint RTL otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - ``rxe_scan.sv``: ``first_mark`` also on SINGLE (``(dn_op_q == OP_FIRST || dn_op_q ==
       OP_SINGLE) && dn_aux_q[8]``), the R13 fault
     - test=joint BENCH FAIL (20 errors, from the short held chunks: ``record flow 538 rule 3255
       offset 0xe1b3b3, expected ... 0xe1b3b2``; from the direct chunks: flow rows read state 0x00
       for 0xb8) and PORTS FAIL (short windows: passes from state 0). test=joint_modes BENCH FAIL
   * - ``rxe_dispatch_records.sv``: ``joint_valid`` without its two void terms, the R14 fault
       (``make ci-joint-ports-selftest`` applies it)
     - test=joint PORTS FAIL, 24 errors: ``FIRST to slot 15 of partitions 1111 ... marked:
       partition 0's credit of slot 15 is not held`` and ``the joint transfer took slot 15 of
       partitions 0001, which the direct chunk had taken``. BENCH PASS, see below. ``make
       ci-joint-ports-selftest SIM_RTL=<the joint copy>`` printed ``failed as expected: a FIRST
       without its slot's credit``
   * - ``rxe_cluster.sv``: ``u_scan2.dn_index`` tied to 1
     - test=joint BENCH FAIL (20 errors) and PORTS FAIL (``u_scan2.dn_index reads 01``).
       test=joint_modes BENCH PASS, PORTS FAIL
   * - joint.hex copy: the first short window's S raised by 1; the first joint window's partitions
       1111 changed to 0111; the first rescan window's R raised by 1; the first direct window's
       partition 0 changed to 1
     - PORTS FAIL on each: ``a pass starts from state 150, outside the candidates 151 to 154``;
       ``joint transfer FIRST to slot 0 of partitions 1111 ... expected FIRST to partitions
       0111``; ``2 chunks started, expected the gap's chunk and one rescan from 25``; ``expected
       an unmarked chunk to partition 1``
   * - joint.hex generated with steps 3 to 6 only
     - PORTS FAIL: ``no direct chunk kept the slot one and two cycles before the joint pick``
   * - joint_modes.hex generated with the reset 150 cycles after the held chunk (after its
       transfer); the first mode window's partitions changed to 1110
     - PORTS FAIL: ``the core reset did not come during a joint transfer``; ``no joint transfer
       to partitions 1110``
   * - joint_modes.hex generated with the passes taken to end 1,100 cycles after the transfer
       (the late chunk is held while the closed flow's slot is still taken)
     - BENCH FAIL: ``lost record not expected: flow 1841``, ``counter FULL reads 2, expected 1``,
       in the age-out and the FLUSH phase

What is open
------------

The record checks of the sign-off bench do not catch the R14 fault: the joint chunk that lands in
a slot without its credit goes into the ring behind the 8-byte direct chunk, whose rows are read
by then, so every record is still right. Only the credit count of ``make ci-joint-ports`` fails
it. A longer direct chunk would put the joint chunk's rows over unread ones, but it also holds the
bus for its beats and moves the collision. On main the port runs do not build, so
``ci-joint-ports`` in CI needs the joint RTL merged with these tests. Coverage and mutants of the
sign-off configurations were not run with the new extra benches. A single partition enabled still
takes its candidate with a marked FIRST on the joint RTL, as the specification's list of passes
sent alone implies, and the window check requires it.
