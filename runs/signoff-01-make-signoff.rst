.. ============================================================================
.. signoff-01-make-signoff.rst : full sign-off of both levels from a clean clone
.. ============================================================================

==================================================
Sign-off 01: Both Levels from a Clean Clone
==================================================

1 Runs
======

``make signoff`` was run four times, each time in a fresh clone of the
repository with its own empty build folder. It builds the tile to GDS and
its views, signs it off, builds the top, signs it off, and then runs the
project's own checks. The runs are given in the following table.

==========  ========  ==============================  ===============================================
Runs        Commit    Sign-off                        Own checks
==========  ========  ==============================  ===============================================
tile-13,    83db9a4   tile PASS (26 checks), top      flat timing FAIL in all four sessions; the
top-05                PASS (30 checks)                rest PASS; 53.5 minutes in all
tile-14,    23d5f09   tile PASS (26 checks), top      every check PASS; 51.4 minutes on 10 threads
top-06                PASS (30 checks)
tile-15,    a60a08e   tile PASS (26 checks), top      stopped after the top's slack and electrical
top-07                slack and electrical FAIL       checks, for the fix below
tile-16,    6ba0e4b   see Section 5                   see Section 5
top-08
==========  ========  ==============================  ===============================================

The first two commits differ only in the flat timing script and its fault
case, so those runs built the same layouts and gave the same sign-off
figures. Commit a60a08e adds the register port's armed bit
(Specification, Section 11), which moved the top's layout. The first two
runs used 10 threads, the third 12 and the fourth 14.

2 Flat Timing Failure
=====================

The first run's flat timing stopped before timing::

    FLAT TIMING FAIL func ss: 8 drivers without parasitics and 0 in part

The eight drivers were one pin in each tile, the carry output of one full
adder whose net has no load::

    g_tile\[0\].u_tile/_36565_/CON

A net without a load has no wire, so neither SPEF holds it. The script now
lists such drivers and fails only on a driver with a load and without
parasitics. Its fault run drops the first net of the tile's SPEF and sees::

    FLAT TIMING FAIL func ss: 8 loaded drivers without parasitics and 0 in part

3 Results
=========

The figures below are those of runs tile-16 and top-08 (Section 5). The
tile's figures were the same in all four runs, and the top's in the first
two. The sign-off reports of the top in run top-06 gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 400 points of power.sources; ...
    PASS  mutants      2 of 2 items passed
            note: all: set aside by rule, without proof, and redrawn: 9. ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 303 of the die's 1512 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS sgx_top: 30 passed; not applicable: frozen, antenna, faults, record

The figures of both levels are given in the following table.

================================  ===================  ====================
Figure                            Tile                 Top
================================  ===================  ====================
Setup slack at SS                 +59.7 ps             +7.8 ps
Hold slack (worst corner)         +9.0 ps (FF)         +7.0 ps (FF)
Static drop, nominal map          0.35%                0.82% (VSS), 0.77% (VDD)
Power at the virus                16.42 mW             145.99 mW (tiles included)
Die                               124.416 x 83.430 um  1,075.248 x 136.080 um
Core area                         10,175 um2           145,042 um2
Utilization                       58.4%                61.0% with the tiles
Placed cells                      37,410               44,377
Clock latency, skew at SS         201 ps, 28 ps        536 ps, 28 ps
Coverage, lines and branches      100%, 100%           100%, 100%
Mutants, all and control          30/30, 20/20         30/30, 20/20
================================  ===================  ====================

The project's checks gave the following:

* Flat timing: func SS setup +7.39 ps, func FF hold +5.42 ps, shift SS
  hold +20.75 ps, shift FF hold +5.42 ps (top-06: func SS setup +21.95 ps,
  hold +6.51 ps).
* Level figures: SLVT share 0.47% in the tile and 1.79% at the top. Tile
  clock insertion 207 ps mean and 218 ps most at SS, skew 31 ps.
* Floorplan check of the top: 8 tiles in one row, channels of 9.936 um,
  routing up to M7, 8 chains over all 5,424 scan flops of the top.
* Scan shift: 8 chains in the tile and 72 at the top shift clean.
* Four-state reset check: no control output unknown after reset, in the
  top's RTL and in the tile's RTL and netlist.
* IR alignment: 0.818%, 0.866%, 0.837%, 0.816% and 0.830% for the nominal
  map and the maps moved by 12.5, 25 and 37.5 um in y and 12.5 um in x,
  against 1.6% (top-06: 0.848% to 0.937%).

4 Top Slew after the Armed Bit
==============================

Run top-07 failed two checks on one activation input::

    fail slew/func/SS: 2 pins over; worst u_act_pipe.west_data[138]$_DFF_P_/D 0.4233 ns
         (at most 0.32), hold42044/Y 0.4204 ns (at most 0.32)
    fail setup/func/SS: -0.023112 ns (at least 0), act_in_data[138] to
         u_act_pipe.west_data[138]$_DFF_P_/D; 1 of 18731 endpoints miss

The last hold repair had put a delay cell (HB1xp67) at the driver end of the
200 um wire from the west activation port to its first stage, and it drove
22.5 fF. A ``repair_design`` after that hold repair resized the cell. A side
build then passed slack and electrical (setup +7.8 ps, hold +7.0 ps), and run
top-08 is the whole check.

5 Fourth Run
============

Run tile-16 and top-08 (commit 6ba0e4b, 14 threads, 58 minutes) ended::

    SIGNOFF PASS sgx_tile: 26 passed; not applicable: frozen, macros, antenna, ...
    SIGNOFF PASS sgx_top: 30 passed; not applicable: frozen, antenna, faults, record
    worst drop 0.866% against 1.6%: PASS
    make signoff: PASS

Every project check passed, with the figures of Section 3. The top has
9,268 hold delay cells, against 11,016 in top-06.

6 Not Checked
=============

The drc check reads a random sample of windows, and ASAP7 has no LVS deck.
The virus power comes from simulation without cell delays. Hold at the top
is timed on the tile's Liberty views, and inside the tiles only by flat
timing.
