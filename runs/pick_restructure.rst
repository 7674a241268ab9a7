Free-context pick without a late clock
======================================

The release 1.1 top met setup at SS (+8.7 ps) only because the routing ECO put a buffer ahead of
the six clock pins of the pick register (``free_context``), so that its capture came later. The
pick searched all 64 records in two cycles, and the second cycle still read the records' valid and
credit bits, narrowed the 64 contexts on the low two count bits and priority-encoded them. That
path ran through 30 cells (806 ps at SS with ideal clocks), and it starts at registers behind the
records' bank gates, which the clock tree reaches about 90 ps after the dispatcher's gate that
clocks the pick register. The buffer raised the skew across the hierarchy from 63.4 to 87.1 ps.

Fix
---

Each cycle of the search now covers one partition's worth of contexts at most. The first cycle
narrows each partition's 16 contexts to the idle ones, if any, and to the lowest top two count
bits, and registers them (``front_set``) with that rank (``front_upper``). The second cycle reads
no record bits. A registered context can only have closed since by taking the record written in
the last cycle, which ``taken_context`` names, or by its partition being disabled, so it drops
those, narrows each partition on the low two count bits, and takes the partition of the best rank,
the lower one on a tie, with its lowest context. That is the order of one search over all 64, and
``free_valid`` voids a pick against the records of the last two cycles and a disabled partition as
before. ``test=inorder`` still takes 13,918 cycles for 111,288 bytes and the 64-byte phase 7,680
cycles for 61,440 bytes, both 8.00 bytes per cycle.

A version that registered the full rank in the first cycle, with the count searched bit by bit,
left the first cycle at 24 cells and +36 ps with ideal clocks, which the 90 ps of the bank clocks
would have turned into a miss. Searching each level of the rank over the 16 contexts at once
fixed that but brought synthesis to 62,474 cells, against 58,296 for release 1.1. The version
committed gives 59,687 cells (18,868 registers).

The ECO script ``rxe_cluster_eco_pick_skew.tcl`` and its entry in ``RXE_ECO_PRE_TCL`` are gone,
and so is ``RXE_ECO_NARROW_MISS``, which let the repair move clocks of late registers for the
pick. The routed netlist has no ``pick_clock`` buffer, and the pick register is clocked from the
dispatcher's gate at 449 ps (479.7 ps behind the buffer before).

Results
-------

The partition was not rebuilt. Its release 1.1 build was copied in and the top was rebuilt from
synthesis to GDS with ``make THREADS=6 final-cluster``. Pick slack below is from sign-off's timing
of the routed top. Cell counts are those of the worst pick path after its launching register, from
a session of the layout tool on the final database and SPEF at SS with propagated clocks.

================================================  ===================  ===================
Figure                                            Release 1.1          This change
================================================  ===================  ===================
Pick, worst path at placement (ideal clocks)      +37.3 ps, 30 cells   +74.6 ps, 16 cells
Top after the clock tree (``cts.rpt``)            -47.6 ps             -8.9 ps
Top after global route repair (``grt.rpt``)       -47.2 ps (pick)      +0.0 ps (scan input)
Top after the routing ECO (``route.rpt``)         +1.3 / +5.9 ps       +26.8 / +8.1 ps
Pick from the records, routed                     +29.6 ps, 29 cells   +121.0 ps, 15 cells
Pick's second cycle, routed                       (one path above)     +107.0 ps, 21 cells
Top setup at SS, sign-off                         +8.7 ps              +40.2 ps
Top hold at SS, sign-off                          +21.8 ps             +17.6 ps
Top setup at FF, sign-off                         +213.6 ps            +222.1 ps
Top hold at FF, sign-off                          +7.5 ps              +8.2 ps
Flat setup / hold at SS                           +17.7 / +7.8 ps      +23.4 / +13.4 ps
Flat setup / hold at FF                           +211.0 / +7.3 ps     +211.2 / +7.9 ps
Skew across the hierarchy, SS / FF                87.1 / 61.6 ps       65.0 / 45.9 ps
Cells after synthesis (registers)                 58,296 (18,856)      59,687 (18,868)
Routed area                                       106,512 um2 (86%)    106,632 um2 (86%)
================================================  ===================  ===================

Before, the pick path read 30 cells from ``bank[1].bank_credit[12]`` to ``free_context[0]`` at
placement and 29 cells from ``bank[0].bank_valid[29]`` after routing, where the pick register's
clock went through ``pick_clock24989``. After, the first cycle runs from ``bank[2].bank_credit[0]``
to ``front_set[37]`` and the second from ``taken_context[3]`` to ``free_context[1]``, both clocked
from the dispatcher's gate. The worst placed path is now in the gap unit (``class_at`` to
``class_stale``, +41.2 ps). Sign-off's slack check (``signoff run signoff/rxe_cluster.toml
--only slack``, 36 of 36 items) read::

    setup/func/SS pass 0.040202 ns (at least 0), u_core.u_dispatch.u_records.bank[3].bank_head[2]$_DFFE_PP_/QN to u_core.u_dispatch.u_records.found_end[21]$_DFFE_PP_/D
    hold/func/SS pass 0.017569 ns (at least 0), in_data[53] to u_core.u_ingress.beat_data[53]$_DFFE_PP_/D
    setup/func/FF pass 0.22209 ns (at least 0), match_ready to u_core.u_match_port.match_data[25]$_DFFE_PP_/D
    hold/func/FF pass 0.008151 ns (at least 0), scan_in[11] to u_ahb_slave.ahb_hrdata[30]$_DFFE_PP_/SI

and flat timing (``make ci-target-flat-slow ci-target-flat-fast``)::

    setup WNS 23.4 ps, TNS 0.0 ps (extracted)
    hold WNS 13.4 ps, TNS 0.0 ps (extracted)
    skew across the hierarchy 65.0 ps, limit 100 ps (extracted)
    setup WNS 211.2 ps, TNS 0.0 ps (extracted)
    hold WNS 7.9 ps, TNS 0.0 ps (extracted)
    skew across the hierarchy 45.9 ps, limit 100 ps (extracted)

Without the clock-moving rounds, ``match_ready`` still meets setup (+47.1 ps at SS) and hold at
every corner. The layout tool's own session on the same files reads the pick a little tighter
than sign-off, +106.1 ps into ``front_set`` and +98.6 ps into ``free_context``.

Testbench and mutants
---------------------

``signoff run --only lock,design,bench`` passed at both levels (16 of 16 and 15 of 15 items), with
every bench figure equal to release 1.1's. The top's mutant draw (``--only mutants``) caught 30 of
30, and 20 of 20 in control logic. The draw of the changed file no longer holds the pick count's
wrap on one context, so its row in ``tb/pending`` went. The same change made by hand on context 22
alone still leaves ``test=inorder`` at 13,918 cycles, and ``make inorder-rate-selftest``, which
makes it on all 64 contexts, still fails the run at 7.99 as it should. The four-state reset check
of the routed top (``make ci-target-reset-x-rxe_cluster``) and sign-off's equivalence check of the
top's netlist passed.

Not run
-------

The full ``make signoff`` was not run. Of the top's sign-off only lock, design, bench, mutants,
equiv and slack ran, so coverage, power and drop, DRC and LVS, the clock and electrical checks
and the release bars are open on this build, as are ``make targets`` apart from flat timing and
the reset check. The partition was not rebuilt, since its RTL and scripts did not change.
