Top: post-placement timing repair
=================================

With the default settings, the top's post-placement repair stopped early. It judged the
worst path out of reach and took fewer steps, although the die had room::

  [INFO RSZ-9933] Room was not short (18741 um^2 free, 125.2 % of the cells): further steps
                  gained less than they cost (rows marked x). At this slack 1 % of the period
                  is worth 1.1 % of area.
  [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps
                  over 10 % of the period would stay missed.
      final |    3147 |       0 |     1319 |      0 |     0 |    -0.1% | -209.705 |   -15602.8 |    516 | u_core.u_gap.walk\[0\]$_DFFE_PP_/D

The repair now prices one percent of the period at 20% of area and closes the endpoints
that are within reach even where the worst one is not. On the same netlist (74,504 cells):

========================== ========== ========= ================== ==========
Repair                     WNS (ps)   TNS (ps)  Failing endpoints  SLVT share
========================== ========== ========= ================== ==========
Default                    -181.6     -11430    252                12.7%
Priced and closing         -61.8      -1911     39                 10.0%
========================== ========== ========= ================== ==========

The 39 endpoints left were in seven registers of ``u_core``. The worst was the dispatcher's
free-context search, a chain of 24 cells from ``u_regs.cfg_part_enable`` through OA332 and
AO332 cells to ``u_core.u_dispatch.u_records.free_context``, then
``u_core.u_gap.slot_aging`` (-60.6 ps) and ``u_core.u_dispatch.done_flow`` (-57.8 ps).
The RTL of the flow core changed in the following runs and the top then met the clock at
placement (see the table of runs).

One run at the layout tool's high effort gave +24.5 ps, but the top's netlist changed
between that run and the next one at the default effort (+28.8 ps), so the two were not
compared on one netlist. The effort stays at its default.
