Root clock gate test enable
===========================

The top's mutant draw leaves one survivor: the test enable (SE) of ``u_scan1``'s root clock gate
inverted, so that with ``scan_en`` low the partition's clock runs while it is idle. The sign-off
testbench may not reach inside the design, so we first looked for a difference at the ports. The
design was simulated with and without the mutant in every run and every port change compared.
``test=idle``, ``test=partial`` and ``test=tables`` gave identical traces. Elsewhere records moved
by about a cycle, because a partition whose clock keeps running also keeps advancing its turn
order, which changes only the order across flows and, in ``test=review``, how many cancellable
records come before a flush's lost record. The interface leaves both free, so only power and
timing show the mutant at the ports.

The check therefore looks inside the cluster. A wrapper testbench (``tb/rxe_inside_tb.sv``) binds
a counter into every ``rxe_clock_gate`` and counts each gate's output edges while its unit is idle
with ``scan_en`` low: every gate in ``test=idle``, and partitions 1 to 3 and their record banks in
``test=partial``. Counting starts 16 core cycles after the test's start mark, because the AHB
bridge's gate gives two edges while the last register access finishes its handshake.
``make ci-gates-idle`` runs it in CI, and ``make ci-gates-idle-selftest`` runs it on a copy of the
RTL with the mutant applied.

=============================================  ==================  =====================
Gate                                           ``test=idle``        ``test=partial``
=============================================  ==================  =====================
Dispatcher, gap, egress, AHB bridge, MBIST     0 edges             may run
``u_scan0``                                    0                   may run
``u_scan1`` to ``u_scan3``                     0                   0
``u_scan1`` with the mutant                    29,983 (fails)      16,381 (fails)
=============================================  ==================  =====================

Sign-off's draw still reports the mutant as a survivor, since its benches are the sign-off
testbench's runs, so the pending row stays and names the check that catches it.
