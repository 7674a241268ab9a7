Runs
====

Placement figures are at SS (0.63 V, 100 C) with ideal clocks and placement parasitics, so
they are estimates. Routed figures are from sign-off's own extraction and timing of the routed
level, in every mode and corner (the worst setup and hold slack of any of them). The SRAMs have a
typical view only. The top is timed on the partition's views, and its area counts the four
partitions as macros. Overflow is the global router's overflow in tracks, and DRC the detailed
router's violation count at the end.

=================================== ============ ========== ========= ========= ======= ========== ====== ========================
Run                                 Level        Stage      WNS (ps)  TNS (ps)  Hold    Overflow   DRC    Area (um2, utilization)
=================================== ============ ========== ========= ========= ======= ========== ====== ========================
:doc:`rxe_scan_first_placement`     ``rxe_scan`` placed     -38.9     -3409     -7.5    not run    --     not recorded
:doc:`rxe_scan_first_placement`     ``rxe_scan`` placed     +60.0     0         +14.0   not run    --     11092 (53%)
:doc:`rxe_scan_first_placement`     ``rxe_scan`` placed     +107.4    0         +16.0   0          --     11149 (53%)
:doc:`rxe_cluster_channel`          top          placed     -249.9    -33154    +19.7   160875     --     106153 (85%)
:doc:`rxe_cluster_channel`          top          placed     -208.2    -13239    +19.0   1897       --     not recorded
:doc:`rxe_cluster_channel`          top          placed     +26.8     0         +19.0   47         --     108647 (83%)
:doc:`rxe_cluster_repair`           top          placed     -181.6    -11430    +19.6   375        --     not recorded
:doc:`rxe_cluster_repair`           top          placed     -61.8     -1911     +21.5   38         --     not recorded
earlier                             ``rxe_scan`` placed     +49.7     0         +13.3   0          --     10944 (53%)
earlier                             top          placed     +28.7     0         +20.6   117        --     107538 (83%)
:doc:`rxe_cluster_reduced`          ``rxe_scan`` placed     +68.0     0         +8.1    0          --     11014 (53%)
:doc:`rxe_cluster_reduced`          top          placed     +25.1     0         +25.7   0          --     103407 (85%)
:doc:`routed_first_pass`            ``rxe_scan`` routed     +83.3     0         +9.7    0          0      11358 (55%)
:doc:`routed_first_pass`            top          routed     +25.9     0         +10.2   6          0      105316 (85%)
:doc:`release_1_0`                  ``rxe_scan`` routed     +67.4     0         +10.0   2          0      11539 (56%)
:doc:`release_1_0`                  top          routed     +32.8     0         +10.5   31         0      106029 (86%)
:doc:`scan_chains`                  top          routed     +33.8     0         +9.6    8          0      not recorded
:doc:`inorder_throughput`           top          placed     -223.0    -29400    --      not run    --     105271 (85%)
:doc:`inorder_throughput`           top          placed     +38.1     0         +25.9   not run    --     105056 (85%)
:doc:`match_port`                   top          placed     +33.4     0         +20.6   20         --     104702 (85%)
:doc:`match_port`                   top          routed     +34.7     0         +9.7    60         0      106387 (86%)
:doc:`match_port`                   top          routed     +29.6     0         +8.8    47         0      106564 (86%)
:doc:`release_1_1`                  ``rxe_scan`` routed     +38.4     0         +10.1   0          0      11553 (56%)
:doc:`release_1_1`                  top          routed     -16.7     -38.3     +1.9    24         0      106503 (86%)
:doc:`release_1_1`                  top          routed     +8.7      0         +7.5    24         0      106512 (86%)
:doc:`release_1_1`                  ``rxe_scan`` routed     +38.4     0         +10.1   0          0      11553 (56%)
:doc:`release_1_1`                  top          routed     +8.7      0         +7.5    24         0      106512 (86%)
:doc:`pick_restructure`             top          placed     +41.2     0         +19.8   0          --     105215 (85%)
:doc:`pick_restructure`             top          routed     +40.2     0         +8.2    8          0      106632 (86%)
:doc:`release_1_2` (905a4df)        ``rxe_scan`` routed     +69.2     0         +12.8   0          0      not recorded
:doc:`release_1_2` (905a4df)        top          routed     +34.1     0         +10.3   12         0      not recorded
:doc:`release_1_2` (6a26963)        ``rxe_scan`` routed     +69.2     0         +12.8   0          0      not recorded
:doc:`release_1_2` (6a26963)        top          routed     +35.8     0         +9.6    5          0      not recorded
:doc:`power_recovery` (e3fc41a)     ``rxe_scan`` routed     +31.2     0         +9.3    not rec.   0      not recorded
:doc:`power_recovery` (e3fc41a)     top          routed     +12.1     0         +10.4   not rec.   0      not recorded
:doc:`release_1_3` (b842382)        ``rxe_scan`` routed     +31.2     0         +9.3    not rec.   0      not recorded
:doc:`release_1_3` (b842382)        top          routed     +4.9      0         +8.4    not rec.   0      not recorded
:doc:`release_1_4` (1e7efb9)        ``rxe_scan`` routed     +88.2     0         +5.9    not rec.   0      not recorded
:doc:`release_1_4` (1e7efb9)        top          routed     +35.1     0         +10.7   not rec.   0      not recorded
:doc:`release_1_5` (c98072c)        ``rxe_scan`` routed     +88.2     0         +5.9    4          0      11652 (56%)
:doc:`release_1_5` (c98072c)        top          routed     +30.2     0         +10.5   24         0      107211 (87%)
=================================== ============ ========== ========= ========= ======= ========== ====== ========================

First cell counts
-----------------

=============== ============ ========================= ===================
Level           Estimate     First synthesis           Registers
=============== ============ ========================= ===================
``rxe_scan``    26,000       28,652                    8,929
``rxe_cluster`` 16,000       62,119                    16,086
=============== ============ ========================= ===================

The partition came out 10% over its estimate. The top came out at almost four times its
estimate, and the latest top netlist has 73,710 cells (21,060 registers), which widened the
spine from the planned 90 um to 133.7 um and the die to 426.2 x 307.8 um. The latest
partition netlist has 27,669 cells (8,733 registers) on a die of 145.2 x 146.9 um.

The RTL of both levels changed between most of these runs, so a row compares with the one
before it only where its record says so. In the latest runs the channel has no overflow,
and all 117 tracks of the top's overflow lie in the spine.

Early sign-off
--------------

``signoff run --early`` on the latest placed DEFs passes ``lock``, ``placement``, ``sdc``
and ``exceptions`` at both levels, in both modes and all three corners. ``constrained``
fails on registers whose data input is constant, which the register policy keeps: 17 bits
of ``event_second`` in the partition's pipes, and ``u_core.u_dispatch.core_dn_op[2]`` at
the top.
