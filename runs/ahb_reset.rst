AHB ready after fabric reset
============================

From an all-unknown start with ``ahb_hready`` left free, a netlist run of the routed top kept
``ahb_hreadyout`` unknown. The four-state reset check tied ``ahb_hready`` to 1, so it did not see
this. We changed the check to drive the AHB side as a single-slave bus does, with ``ahb_hready``
taken from ``ahb_hreadyout`` in the harness (``tb/netlist/reset_x_tb.sv``).

Probing the flops of the routed top showed the cause. ``u_ahb_slave.reset_pending`` records an
address phase taken during the fabric reset, and in reset it was loaded only while ``ahb_hready``
was high, while ``ahb_hreadyout`` was set from it while ``ahb_hready`` was low. On a single-slave
bus the two flops then held each other through the whole reset. After the release the unknown flag
made the slave's state unknown, ``cross_req`` went unknown, and the unknown access reached the core
side, where ``match_valid`` and ``in_ready`` followed. On silicon the same loop would hold the bus
low from a power-up or scan-load value of 1 and 0, and then run an access that no master made.

In reset the slave now shifts the address phase through two flops with no feedback
(``reset_taken``, then ``reset_pending``) and drives ``ahb_hreadyout`` from them, so every start
value is gone after two fabric cycles of reset. The change adds one register (design review N1).

=========================================  ===================================================
Netlist                                    ``make ci-target-reset-x-rxe_cluster``
=========================================  ===================================================
Routed top before the fix                  FAIL, 3,731 unknown samples, ``ahb_hreadyout``
                                           unknown from fabric cycle 8
Synthesized top of the fixed RTL           PASS, 2,649 core and 1,172 fabric cycles checked
Routed top of the fixed RTL                PASS, 2,649 core and 1,172 fabric cycles checked
=========================================  ===================================================

The check's self-test still fails on both cut ports with the new netlist. ``test=resets`` now
starts accesses 0, 1 and 2 fabric cycles after a release. A hand mutation that drops the clear of
``reset_taken`` outside reset fails it with two errors, where the earlier runs passed it.

Not covered: a master that drives its first address phase in the very cycle the reset rises can
have it end OKAY without effect, if the synchronizer's first flop sees the rise a cycle late. No
run produces that timing, and the integration notes list it.
