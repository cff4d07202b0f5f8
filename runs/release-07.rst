.. ============================================================================
.. release-07.rst : release 1.4, shift mode, the top's window and its SDC
.. ============================================================================

=====================================================================
Release 07: Release 1.4, Shift Mode, the Top's Power Window, Hand-off
=====================================================================

1 Faults and Fixes
==================

Release 1.4 keeps the layouts of Release 1.3 and mends three faults.

Assertions in shift mode. A simulation of the top that entered shift mode
with nonzeros still inside the tiles stopped within five ``clk`` edges on
the design's own assertions, at both top merge depths:

::

    ERROR: .../sgx_benes.sv:180: network switch conflict in stage 7
    ERROR: .../sgx_benes.sv:201: network delivered to port 1 by mistake
    ERROR: .../sgx_port_out.sv:40: network output differs from the granted ports

With ``scan_en`` high every clock gate passes its clock, so the route,
compare and network registers behind the gates load on every edge, while
the ungated pending and valid registers keep their own enables, and the
checks then judge data that belongs to no beat. The assertion enable of the
beat FIFO, the grant, the network and the port outputs now clears while
``scan_en`` is high and sets again at the next core reset. Synthesis
removes the enable, and both levels' netlists from synthesis were found
byte-equal to Release 1.3's. The new bench ``sgx_shift_tb`` writes sorted
tables to all eight tiles, sends 50 sorted random beats at full rate to PEs
with short random stalls, enters shift mode with 557 nonzeros inside the
block and every other input held, shifts for 40 edges at 10 ns, resets both
domains, reads the cleared tables and counters, and runs 150 checked beats
to the last pass (14,326 deliveries and 4,121 gather slots checked, seed 1).
On the Release 1.3 enables it fails as above (``make bench-fault``, copy
``checks-in-shift``), at merge depths 4 and 2.

The top's power window. The tile's sign-off took power and activity over
the workload's steady window, and the top's over the whole run, of which
the window (7,054.2 to 7,998.7 ns) is about a tenth. The top's
configuration now gives the same window, and sign-off's power check
reported ``activity is counted from 7054.2 to 7998.7 ns of the run's
9284.21``.

The hand-off's SDC. The constraints source the sign-off installation's
procedure file to place each port budget at the register nearest the mean
clock arrival, and the hand-off copied them unchanged, so a timer without
that file applied none of the budgets. ``make handoff`` now writes each
level's functional and shift SDC from the final database with its SPEF at
SS and FF, with every reference pin named. The read-back refuses an SDC
that sources a file, calls the procedures or has a budget without a
reference pin. Before, the read-back read the constraints ahead of the
SPEF, so its reference was picked on bare clock nets. With the written
copies the tile's functional setup at SS in the read-back is 83.83 ps
against 82.62 ps before, and the top's 253.20 ps both ways (dev build on
the Release 1.3 layouts).

2 Runs
======

The runs were made in clean clones with the project's shared folder beside
them and empty build folders, on 14 threads, in the following order:

1. ``make signoff THREADS=14`` at 656dc54 (runs tile-33-signoff and
   top-25-signoff) gave SIGNOFF PASS for the tile and SIGNOFF FAIL for the
   top, on its mutants check alone:

   ::

       ERROR mutants      0 of 1 items passed, 426 s
               error run: the bench does not build: %Error-PINNOTFOUND: tb/sgx_shift_tb.sv:89:6: Parameter not found: 'MERGE_DEPTH'

   The mutants are drawn on the design as synthesis reads it, where
   ``sgx_top`` keeps no ``MERGE_DEPTH`` parameter, and the new bench set it
   on its instance. The bench now sets the depth only under a define, which
   ``make bench-checks`` gives for the run at depth 2 (2fe4157). Every
   other check of that run passed.
2. ``make signoff THREADS=14`` at 2fe4157 (runs tile-34-signoff and
   top-26-signoff) built both levels, signed them off with ``--record``
   (SIGNOFF PASS at both) and ran the project's checks, all passing, in 51
   minutes. Its record changed only the top's power, from 149.943 to
   176.964 mW, and went into ``runs/signoff.csv`` at 12cdb87.
3. ``make release THREADS=14`` at 12cdb87 (runs tile-35-release and
   top-27-release) in the same clone found every stage up to date, signed
   both levels off under the release bars, ran every project check again
   and checked the final DEF files against ``eco/start.sha256``.
4. ``make handoff THREADS=4`` and ``make handoff-fault`` at 12cdb87 built
   and read back the hand-off.

3 Verdicts
==========

The verdict lines of the release run were::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sgx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sgx_top: 31 passed; not applicable: frozen, antenna, faults
    FLAT TIMING PASS func ss
    FLAT TIMING PASS func ff
    FLAT TIMING PASS shift ss
    FLAT TIMING PASS shift ff
    TRUNK ARRIVALS PASS func ss
    TRUNK ARRIVALS PASS func ff
    TRUNK ARRIVALS PASS shift ss
    TRUNK ARRIVALS PASS shift ff
    worst drop 1.159% against 1.6%: PASS
    make signoff --release: PASS
    sgx_tile/final.def: OK
    sgx_top/final.def: OK
    make release: PASS

It took 51 minutes. Flat timing gave setup +34.61 ps at SS and hold +8.17
ps at FF in shift mode, as in Release 1.3, and the bench with its checkers
passed 22 of 22 runs, the run of shift mode at depths 4 and 2 among them.
Coverage by the design's bench alone, which binds at a release, was 97.9%
of lines and 97.6% of branches in the tile and 98.4% and 98.1% at the top.
The lines not reached are the arm that clears the assertion enable while
``scan_en`` is high, which no run of the design's bench enters.

The hand-off gave::

    HANDOFF ASSEMBLY PASS
    HANDOFF CHECK PASS sgx_tile
    HANDOFF CHECK PASS sgx_top
    NOTE sgx_tile: sgx_tile_func.sdc: 2902 port budgets, each with a reference pin, no file sourced
    NOTE sgx_tile: sgx_tile_shift.sdc: 2902 port budgets, each with a reference pin, no file sourced
    HANDOFF READBACK PASS sgx_tile
    NOTE sgx_top: sgx_top_func.sdc: 17413 port budgets, each with a reference pin, no file sourced
    NOTE sgx_top: sgx_top_shift.sdc: 17702 port budgets, each with a reference pin, no file sourced
    HANDOFF READBACK PASS sgx_top
    HANDOFF PASS build/handoff

Its drop summary gave::

    VDD    1.25 x (0.169% tile + 1.159% top) = 1.659% against 3.0%: PASS
    VSS    1.25 x (0.185% tile + 0.934% top) = 1.398% against 3.0%: PASS

``make handoff-fault`` showed both faults found::

    HANDOFF READBACK FAIL sgx_top: missing view build/handoff-fault/sgx_tile/sgx_tile.lef
    HANDOFF READBACK FAIL sgx_top: sgx_top_func.sdc has a budget without a reference: set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {act_in_data[0]}]

The read-back of the written SDC read the top's functional setup at SS as
253.20 ps and the shift setup as 348.89 ps.

4 Figures
=========

The final DEF files of both levels equal Release 1.3's, so timing, the
trunk, the cells and the pictures are those of record Release 06. The
figures that the window moved are given in the following table, against
runs tile-32-release and top-24-release of Release 1.3.

==========================================  ===================  ===================
Figure                                      Release 1.3          Release 1.4
==========================================  ===================  ===================
Top power at the virus, tiles included      149.94 mW            176.96 mW
Top's own power                             15.40 mW             42.42 mW
Top's clock tree and trunk                  2.37 mW              3.33 mW
Top drop, nominal map, VDD, VSS             0.742%, 0.803%       1.103%, 0.914%
Top drop, worst of five maps, VDD           0.843% (25 um in y)  1.159% (37.5 um in y)
Top drop, worst of five maps, VSS           0.824% (12.5 in x)   0.934% (12.5 in y)
Sum at 1.25 times the virus, VDD, VSS       1.265%, 1.261%       1.659%, 1.398%
Top's worst point                           tile feed nodes      east broadcast clock buffers
==========================================  ===================  ===================

The drop maps of the release run (``runs/img/drop-1.4-top-*``) put the top's
worst point at every map and on both rails on the tree of
``u_bcast.u_east_icg`` at the middle of the spine, a BUFx16f and eleven
BUFx12f in SLVT:

::

    build/maps/sgx_top_VDD.png: 237717 points, worst clkbuf_leaf_2__05828_ 1.1026% at (545.940, 43.470)
    build/maps/sgx_top_x0_y37.5_VDD.png: 237717 points, worst clkbuf_leaf_2__05828_ 1.1587% at (545.940, 43.470)
    build/maps/sgx_top_x0_y12.5_VSS.png: 237717 points, worst clkbuf_leaf_1__05828_ 0.9340% at (534.006, 43.200)

The worst cell other than a clock cell lies 0.0003 to 0.062 pp below it,
depending on the map and rail (the voltage files of the five maps). The
broadcast registers load in every cycle of the window and in few of the
rest of the run, which the spread of the top's clock cells in Release 1.2
was judged on. The row ``top_clock_drop`` of ``signoff/pending`` holds it.

5 Open and Not Checked
======================

The top's clock cells as its worst drop point, the pins' movement with
other tile views, flat hold at FF, flat setup, the top's hold at SS, the
top's power against Release 1.2 and the tile's VSS gap stand open in
``signoff/pending``. The shift bench is an extra bench, so it does not
count at a release, and sign-off's mutants run it on the design without its
assertions. Its run at depth 2 simulates the top at a depth that
the layout does not have. The hand-off's SDC names one reference pin for
both corners, where sign-off picks one at each corner. The known limits of
the README apply.
