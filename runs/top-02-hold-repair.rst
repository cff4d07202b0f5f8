.. ============================================================================
.. top-02-hold-repair.rst : hold repair, SLVT share and port references
.. ============================================================================

===================================================
Top 02: Hold Repair, SLVT Share and Port References
===================================================

1 Runs
======

Six further runs of the top's whole flow followed the first route, each
with ``make LEVEL=sgx_top stage-final`` on four threads (one on two) and
taking 73 to 134 s. Each changed one thing, as listed in the following table.

===  ======================================================================
Run  Change against the run before
===  ======================================================================
B    constraints read again behind estimated wires; hold bound on scan
     inputs; sizing keeps each cell's threshold voltage
C    hold margin 0 ps behind the tree and 4 ps at the global route
D    no hold repair behind the tree; hold margin 0 ps at the global route
E    the top's scan port buffers named without brackets; tile views of the
     tile's final database
F    hold margin 2 ps at the global route
G    margin back to 0 ps; a hold repair (1 ps margin) on extracted wires
     after detailed routing, with the touched nets routed again
===  ======================================================================

2 Results
=========

The flow's figures after extraction are given in the following table, with
setup at SS and hold at the worse corner, in ps. A dash marks a figure that
was not taken.

===  =========  ========  ======  =====  ============  =============================
Run  Setup WNS  Hold WNS  Cells   SLVT   Hold buffers  Sign-off slack
===  =========  ========  ======  =====  ============  =============================
A    +12.3      -1.6      46,131  21.8%  11,117        setup -12.6, shift hold -84.1
B    -3.1       +1.5      45,881  2.1%   11,529        not run
C    -1.7       +4.2      -       -      11,820        not run
D    +21.8      -3.4      42,667  2.1%   7,372         not run
E    -0.8       -0.7      42,473  1.5%   7,851         hold -0.8 at one endpoint
F    -8.3       -0.6      42,473  1.5%   7,832         not run
G    -1.0       +4.3      43,033  1.5%   8,411         pass: setup +20.0, hold +4.6
===  =========  ========  ======  =====  ============  =============================

Sign-off's slack check on run G (``--only slack,electrical``) gave::

    PASS  electrical   13 of 13 items passed, 221 s
    PASS  slack        36 of 36 items passed, 221 s
    figures: period_ns=0.937 setup_slack_ns=0.019978 hold_slack_ns=0.004626

3 Causes and Fixes
==================

Reading the constraints again once the wires were estimated moved the port
reference to sign-off's, and the PE control inputs met setup. Keeping each
cell's threshold voltage in sizing took the SLVT share from 21.8% to about
2%, with no loss of slack, because the repairs had swapped cells to SLVT
for area and not for paths that missed.

The hold buffers sit on port paths. Every input port of the top (stream,
activation, PE returns through the port strip) has a minimum delay of 0 from
the mean clock arrival, and the registers behind it are clocked about 520 ps
(SS) after the clock pin. The 5% derates on that tree take about 25 ps of
hold from each such path at FF, so about 2,500 port paths need delay cells.
Repaired behind the tree on placement wires, the hold fix was made twice,
first with the tree's wires underestimated and again at the global route
(run A to C, over 11,000 buffers). Repairing hold once, at the global route,
removed about 4,000 buffers (run D).

The global route's wires read hold about 10 ps worse than extraction. A
margin of 2 ps there (run F) put delay cells into merge compare paths and
cost 8 ps of setup, and no margin (run E) left one scan path 0.8 ps short at
sign-off. Run G repairs hold alone once more on the extracted wires after
detailed routing, which took 560 buffers and closed it. A repair of setup at
the same point was tried and dropped: it sized down some 12,000 cells for
area, and the broadcast missed by 100 ps once the touched nets were routed
again.

The power check could not read sign-off's parasitics on run D, because the
scan port buffers carried the port's brackets in their names (``net
scan_in\[64\]_buffer21515 not found``). Run E names them without brackets.

4 Clock Tree
============

The tree builder takes each tile's clock pin as a sink with the insertion
delay of the tile's model, so it reaches the tile pins earlier than the
spine's registers by about that delay. The balance on run G is given in the
following table, in ps, from the flow's extraction and the tile's own
sign-off run (mean arrival at the tile's registers).

======  ================  ===============  ================  ==========
Corner  Top mean arrival  Tile pins, mean  Tile's own tree   Difference
======  ================  ===============  ================  ==========
SS      487.5             273.6            212.5             -1.4
FF      294.7             172.0            127.8             +5.1
======  ================  ===============  ================  ==========

The tile's registers are therefore clocked within 5 ps of the spine's. The
clocks check (``--only slack,electrical,clocks``) passed on run E, whose
clock cells and places run G keeps::

    PASS  clocks       16 of 16 items passed, 1748 s
    port_skew/func/SS/clk: 0.01806 ns (at most 0.04685); 0 of 1397 port registers over

The figures were a latency of 501 ps at SS, a skew of 36 ps and a clock
slew of 34.6 ps at TT. Each clock buffer keeps two free sites on either
side in placement, so that leaves of the tree are spread along the spine's
flop rows.

5 Not Checked
=============

Crossings, the drop and the decks were not run on runs B to F. The flat
timing across the tile boundary is the project's own script and was not
run here. The SLVT share was taken from the flow's cell counts, not from
sign-off.
