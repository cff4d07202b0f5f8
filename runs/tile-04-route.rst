.. ============================================================================
.. tile-04-route.rst : hold margin of the tile's repair
.. ============================================================================

=============================================
Run tile-04: Hold Margin of the Tile's Repair
=============================================

1 Cause
=======

Run tile-02 signed the tile off with 5.2 ps of hold slack at FF, on a scan
shift path from a flop's QN output straight to the next flop's scan input.
Flat timing at the top is known to read hold inside a block 4 to 6 ps worse
than the block alone, and the project's flat timing of the same layout read
3.8 ps in shift mode at FF. The flow's repair kept 6 ps of hold in hand,
and the routed tile ended about 1 ps under that margin.

2 Fix
=====

The hold margin of ``repair_timing`` was raised in both repair steps, behind
the clock tree (``cts.tcl``) and on the global route (``route.tcl``). Run
tile-03 tried 10 ps and run tile-04 12 ps, each with
``make LEVEL=sgx_tile THREADS=6 final`` from the clock tree onwards (31 s
and 34 s). The flow's figures after extraction are given in the following
table, in ps, with hold at the worse of SS and FF.

=======  ======  =========  ========  ============  ======  ==========  ==========
Run      Margin  Setup WNS  Hold WNS  Hold buffers  Cells   Area (um2)  Power (mW)
=======  ======  =========  ========  ============  ======  ==========  ==========
tile-01  6       +64.8      +5.2      2,731         37,310  5,955       58.2
tile-03  10      +70.9      +7.8      2,915         37,494  5,969       58.3
tile-04  12      +81.0      +9.6      3,102         37,681  5,980       58.4
=======  ======  =========  ========  ============  ======  ==========  ==========

Power is the flow's vectorless estimate at TT. The margin of 12 ps costs
371 hold buffers (1% of the cells) and 25 um2 of area. Setup did not suffer,
and the first global route overflowed on fewer edges (30 against 37), so
12 ps was kept.

3 Sign-off
==========

The whole sign-off of this layout (run tile-05, 14 minutes, with
``--record``) gave the figures in the following table, in ps.

============  =======  =======
Figure        tile-02  tile-05
============  =======  =======
Setup, SS     +62.6    +75.7
Hold, SS      +13.1    +22.3
Hold, TT      +8.7     +14.6
Hold, FF      +5.2     +8.5
============  =======  =======

The worst hold path at FF is again a direct scan shift path::

    hold/func/FF pass 0.00849 ns (at least 0),
      u_port_out.g_port[13].body_count[1]$_DFF_P_/QN to u_grant.g_net[13].coord_register[13]$_DFF_P_/SI

Sign-off read hold about 1 ps worse than the flow, which times all three
corners in one session. The run wrote the tile's figures into
``runs/signoff.csv``, and its failures were those of run tile-02 without the
record.

4 Not checked
=============

Flat timing of the top was not run again on this layout.
