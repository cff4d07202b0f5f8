.. ============================================================================
.. tile-08-signoff.rst : power window and sign-off of the tile
.. ============================================================================

==================================================
Run tile-08: Power Window and Sign-off of the Tile
==================================================

1 What was run
==============

Once the testbench could be built, power, static drop and the testbench's
checks were run alone on the layout of run tile-04 (run tile-06, with
``--only design,bench,power,ir``). The RTL then changed (commit b460cf2,
``bcast_retire`` held low from the first core reset edge), and the tile was
built again from synthesis with ``make LEVEL=sgx_tile THREADS=6 final views``
(run tile-07). Synthesis gave 30,752 cells against 30,908 before, and the
outline came out unchanged at 124.416 x 83.430 um.

The whole sign-off then ran once on that layout with ``--record`` (run
tile-08, 20 minutes). The groups that failed were run again with ``--only``
(run tile-09), and the whole sign-off once more with the testbench of the
working tree (run tile-10, 16 minutes).

2 Power window
==============

Run tile-06 measured 3.85 mW. The check averaged the activity over the
whole workload run of 9,284 ns, which includes reset and the table load,
while the testbench keeps every lane and port busy only in its steady
window. The report's figures showed the window::

    bench_window_start_ns=7054.2 bench_window_end_ns=7998.7 ... power_mw=3.8537

The configuration now takes power and drop over that window, from the two
figures that the testbench prints (``[power] from_ns`` and ``to_ns``). The
figures before and after the change are given in the following table,
beside the flow's own vectorless estimate, in which every input toggles in
half of the cycles.

=================  =======================  =============  =============
Run                Activity                 Power (mW)     Drop VDD, VSS
=================  =======================  =============  =============
tile-06            whole run, 9,284 ns      3.85           0.156%, 0.179%
tile-08            steady window, 944.5 ns  16.42          0.352%, 0.285%
flow of tile-07    vectorless, TT           59.3           0.65%, 0.63%
=================  =======================  =============  =============

The drop of 2.46 mV on VDD, at ``clkbuf_0__09650_`` near the centre, is
44% of the tile's share of 0.8%. The grid is fed over the tile's ten M6
supply pins. The vectorless estimate also stays under the limit.

3 Results
=========

Run tile-08 failed only where the pending list still held rows for the
testbench's checks, which then passed, and on mutants, of which the
testbench caught 25 of 30 (at least 85% are needed). The rows were
removed, mutants was listed with its figure, and run tile-09 gave::

    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        13 of 13 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  gatesim      20 of 20 items passed, 382 s
    PASS  power        3 of 3 items passed, 447 s
    OPEN  mutants      1 of 2 items passed, 476 s
    PASS  ir           2 of 2 items passed, 502 s

In run tile-10 the testbench of the working tree, with an eleventh run,
caught 27 of 30 mutants, and every check passed but the pending row::

    FAIL  mutants      2 of 3 items passed, 894 s
            fail pending/all: nothing fails under the pending row sgx_tile:mutants:all: remove the row
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL sgx_tile (not signed off): 26 passed; failed: mutants; not applicable: ...

The row was removed, and mutants was run again alone (run tile-11), which
passed (2 of 2 items). The pending list of the tile is empty since.

The slack of the layout is given in the following table, in ps, from run
tile-08. Shift mode has the same hold paths as the functional mode.

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      +59.7   +23.5
func    TT      +160.8  +14.6
func    FF      +216.2  +9.0
shift   SS      +6,039  +23.5
shift   TT      +6,164  +14.6
shift   FF      +6,232  +9.0
======  ======  ======  ======

The other figures of the layout are given in the following table.

========================  ==============================================
Figure                    Value
========================  ==============================================
Die, core (um)            124.416 x 83.430, 123.552 x 82.350
Placed cells              37,410 (30,752 synthesized)
Cell area                 5,910.7 um2, utilization 58.4%
Wire length               247,091 um on M2 to M6
Router violations         0
DRC                       0 (26,305 markers in 11 stock rules not judged)
LVS                       7 of 7 items, 0 opens and 0 shorts
Antenna                   N/A, the kit has no antenna rules
Clock skew, port skew     27.6 ps, 18.7 ps
Power                     16.42 mW (clock 4.61, leakage 0.05)
========================  ==============================================

4 Not checked
=============

The DRC deck ran on 36 of the die's 117 windows. The LVS of the kit traces
metal and vias to the cells' pins and extracts no device. Run tile-10 used
testbench files that were not yet committed. Flat timing of the top was
not run on this layout.
