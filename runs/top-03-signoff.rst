.. ============================================================================
.. top-03-signoff.rst : first whole sign-off of the top
.. ============================================================================

=========================================
Top 03: First Whole Sign-off of the Top
=========================================

1 Runs
======

Both levels were rebuilt from commit 6974e84 on eight threads (tile 2 min,
top 4 min to GDS). The tile's whole sign-off (run tile-12) came first, then
the top's (run top-03), each with ``signoff run signoff/LEVEL.toml``. The tile
passed every check in 15 minutes with the bench's order run half written in
the working tree::

    PASS  ir           2 of 2 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 887 s
            note: survivor 5 (all): rtl/sgx_beat_fifo.sv:49: ... stuck at 1 in '!rst_n'
    SIGNOFF PASS sgx_tile: 27 passed; not applicable: frozen, macros, antenna, ...

The top took 48 minutes on six threads, most of it in drc, and ended::

    OPEN  ir           0 of 2 items passed, 965 s
            fail drop/VDD: 1.7046 % (at most 1.6), 11.9 mV at g_tile[3].u_tile (470.464, 90.585)
            fail drop/VSS: 1.7799 % (at most 1.6), 12.5 mV at g_tile[4].u_tile (604.8, 86.535)
    FAIL  gatesim      0 of 22 items passed, 975 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
            sgx_benes.sv:187: Assertion failed in ...u_tile.u_benes.g_output[1]
    FAIL  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sgx_top (not signed off): 27 passed; failed: gatesim, levels, record; open: ir

Timing, clocks, crossings, electrical, routing, drc, lvs, bench, coverage
(100% of lines and branches) and mutants (30 of 30, 20 of 20) passed. Setup
was +9.6 ps at SS and hold +1.4 ps at FF.

2 Failures and Fixes
====================

The failing checks fall into four classes, as given in the following table.

========  ==========================================  ==========================================
Check     Diagnosis                                   Fix
========  ==========================================  ==========================================
gatesim   The top's netlist starts from random        The assertions of the four tile modules
          states, and its reset pipeline drives the   that have them are enabled by a register
          tile's ``rst_n`` high at time 0. The        set at the first sampled reset. It has no
          tile RTL's network assertion then judged    load, and the synthesized netlist is
          registers that had never been reset.        unchanged (commit 18c395b).
levels    The RTL changed while the top's run went    The next whole run of both levels, tile
          on, so the tile's PASS no longer covered    first, from one commit.
          the top's RTL.
record    No row of the top in the run table file.    ``make signoff`` runs both with
                                                      ``--record``.
ir        Sign-off feeds each tile's current at the   A VDD and VSS pair of M7 straps astride
          tile's centre, one point on each M6 pin     every tile's centre, on a pitch of a
          strap. Up to 2.2 um of 0.288 um M6 lay      twelfth of the tile pitch (commit
          between that point and its M7 strap, and    e2e46ef).
          3.1 mA crossed it.
========  ==========================================  ==========================================

The current file of the drop check showed the cause. Its largest currents
were on M6 segments from each tile's centre to the nearest M7 via::

    M6,335.2320,118.9350,M6,336.1120,118.9350,3.116e-03
    M6,335.2320,118.9350,M7,335.2320,118.9300,2.899e-03

At 1.32 ohm a micron for a 0.288 um M6 strap, 0.9 um of it drops 3.6 mV,
about a third of the worst drop, and the tiles with their centre farthest
from a strap read the worst drops.

3 Side Runs on the Grid and the Hold Repair
===========================================

The fixes were judged on side builds of the top (run top-04 A to F), with
the drop and power checks alone (``--only power,ir``) and the timing checks
alone (``--only slack,electrical``), each tile counted at its own run's
16.42 mW. The results are given in the following table. Drops are in percent
of 0.7 V at the nominal bump map unless stated, and slacks in ps, from
sign-off where marked (s) and from the flow's final report otherwise.

======  ==================================================  =============  =========  ========  ============
Run     Change                                              Drop VDD/VSS   Setup      Hold      Hold buffers
======  ==================================================  =============  =========  ========  ============
top-03  M7 every 10.8 um, hold repair on estimates           1.70 / 1.78   +9.6 (s)   +1.4 (s)  7,970
A       M7 pairs every 11.196 um, VDD 0.04 um off centre    0.78 / 1.02    +11.2      +6.4      7,908
B       pairs centred, 0.308 um each side                   0.83 to 0.92   +17.5 (s)  -1.8 (s)  -
                                                            at 5 maps
C       as B, hold margin 8 ps on placement estimates       -              +12.7      -2.0      8,286
D       hold repair on extracted wires read back, 4 ps      -              +11.9 (s)  +7.2 (s)  11,963
E       as D with a 2 ps margin                             -              +12.7      +7.3      11,417
F       as D with a 0.5 ps margin                           -              +12.2 (s)  +6.2 (s)  11,016
======  ==================================================  =============  =========  ========  ============

Run B's five bump maps (nominal, moved 12.5, 25 and 37.5 um in y and
12.5 um in x) read 0.868%, 0.920%, 0.851%, 0.832% and 0.869%, against 1.6%.

Run B missed hold at four PE return inputs::

    fail hold/func/FF: -0.001805 ns (at least 0), pe_ret_coord[283] to
    g_tile[1].u_tile/pe_ret_coord[27]; 4 of 18611 endpoints miss

A larger margin did not reach them (run C). The hold repair after detailed
routing had run on placement estimates: the router's extraction reaches
timing only through a SPEF that is read back, and the repair's log warned
that it estimated the wires from the placement. With the SPEF read back
(run D), the flow's hold (+7.26 ps) matched sign-off's (+7.19 ps). The
repair then also fixes some 3,000 PE return and scan paths that the
placement estimates had left just above zero, whatever the margin (runs D
to F), so the margin is 0.5 ps. The hold buffers sit on the PE return inputs,
whose minimum delay of 0 counts from the mean clock arrival of the top's
port registers, about 80 ps after the tiles' clock pins.

4 Not Checked
=============

Runs A to E are partial and on side builds. The whole sign-off of both
levels after these fixes is run top-05 with tile-13, from ``make signoff``
in a clean clone.
