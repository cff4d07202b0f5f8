.. ============================================================================
.. eco-01-counter-clear.rst : functional ECO of the counter clear
.. ============================================================================

==============================
ECO 01: Counter Clear
==============================

1 Change and Start
==================

Release 1.1 makes a write to tile register 17 (``serialized_beats``) or 18
(``pass_ends``) clear that counter, so that software can clear the counts
between inference passes without a core reset (Salvia-SGX Specification,
Section 19.1). The change is a patch of ``sgx_tile_regs`` in
``eco/counter_clear``. The frozen RTL and layout scripts are unchanged and
still build the Release 1.0 databases, on which the ECO stage works.

In a clean clone at 5945c49, ``make signoff THREADS=14`` (runs
tile-19-eco and top-11-eco) first built both levels of Release 1.0 from the
committed files. The start check compared their DEF files with the hashes
that the Release 1.0 sign-off runs read::

    cd build && sha256sum --strict -c .../eco/counter_clear/start.sha256
    sgx_tile/final.def: OK
    sgx_top/final.def: OK

The tile's DEF is the one that runs tile-17-signoff and tile-18-release read
(sha256 f108429c...), and the top's the one of top-09-signoff and
top-10-release (bf2455ec...). ``make census`` on the rebuilt databases gave
reports equal to those of the Release 1.0 build line by line, apart from the
path of the database: 36,703 placed cells in the tile, 1,476 hold delay
cells and 126 clock buffers. Since the layouts are the same files, the
figures of those sign-off runs hold for them, and sign-off of the Release
1.0 configurations was not run again.

2 ECO Stage
===========

``make eco`` runs the stage in four steps:

1. The patches are applied to a copy of ``rtl/`` and ``tb/`` in
   ``build/eco/src``, and the copy is synthesized with the release's
   settings (30,730 cells against 30,752).
2. ``scripts/eco_cones.py`` takes the fan-in cones of the registers that
   ``eco/counter_clear/registers.txt`` names (the 32 counter flops) from the
   new netlist, back to registers and ports: 133 cells, 41 cone inputs, all
   register outputs.
3. ``flow/sgx_tile/eco.tcl`` opens the Release 1.0 tile, locks every start
   cell, cuts the counters' data inputs and sweeps the gates left without a
   load (124 cells), then builds the new cones, connected by register name.
   Each new cell starts at the mean place of its placed neighbours, and fill
   within 2 um and one row of it is removed. Legalization moved no cell by
   more than 2.5 um. The wires of the 342 nets whose pins changed are
   destroyed, and the router lays them again from new guides. Repair runs
   with every start cell held, then fill and decap go back into the open
   sites and the router checks the wires once more.
4. GDS, picture and the views of each corner, one session a corner.

The stage took 13 s and the whole ECO, synthesis included, about 25 s on 14
threads. Its report ``reports/eco/changes.txt`` lists every cell added and
removed.

The new cones came from synthesis without wires and missed setup after the
first route. Repair sized 9 of the new cells and swapped 3 of them to SLVT::

    ECO edit: worst slack max -56.28; worst slack min 10.05; tns max -812.45
    [INFO RSZ-0094] Found 30 endpoints with setup violations.
    [INFO RSZ-0051] Resized 9 instances: 6 up, 0 up match, 0 down, 3 VT
    ECO repair: worst slack max 71.20; worst slack min 10.05; tns max 0.00

The worst path of the edit ran from ``serialized_count[1]`` through the
increment's carry chain of minimum cells (NOR3xp33, NAND2xp33) and a 16-load
select (``OAI21xp5``, slew 225 ps) into ``serialized_count[10]``, 1,088 ps
against 1,050 ps required. After repair the worst slack of the tile, 71.20 ps
in the flow's extraction, is the Release 1.0 start's again.

A first trial used the layout tool's own edit command for placing and
routing, which took out every filler that was not locked (2,927 in a window
over the cones) and refilled them. The stage now removes fill only next to
the new cells.

3 Frozen Figures and Equivalence
================================

Sign-off of the ECO'd tile (configuration ``sgx_tile_eco``) compares the
final layout with the Release 1.0 DEF under its [frozen] table, which keeps
pins, pin order, outline, placement and the clock tree. The exceptions are
the 124 swept gates, listed by name::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 124 changes

The figures of the frozen check are given in the following table.

==================  =====
Figure              Value
==================  =====
Cells added         133
Cells removed       124
Cells resized       0
Cells moved         0
Nets rerouted       342
==================  =====

Fill and decap are not counted by the check. The stage removed 385 of them
next to the new cells and placed 373, so the tile has 12 fill and decap
cells fewer (39,367 against 39,379).

equiv proved the patched layout against the resynthesized netlist, and rtl
against the changed RTL::

    equiv: 466 of 466 outputs, 9541 of 9541 registers' next states proved equal to the synthesised netlist
    rtl:   466 of 466 outputs, 9525 of 9541 registers' next states proved equal to the RTL
           note: not a full proof: 16 of 29089 compare points rest on 20000 random cycles
           0 differences from the RTL in 64 random runs of 20000 cycles

The 16 points resting on random runs are route destination registers, as in
Release 1.0. The equivalence tool's own proof of the final netlist against
the changed RTL (``make eco-equiv``) ended undecided after 12 minutes (exit
2), with the clock gate copies that the tree builder adds
(``u_cell_part1``) left without a partner. It is a listed miss, and it was
not run on the Release 1.0 final netlist either, since CI proves the placed
netlist, ahead of the tree.

4 Tile Before and After
=======================

The tile's figures at sign-off are given in the following table, Release
1.0 from run tile-17-signoff and the ECO from run tile-19-eco.

===========================================  ==============  ==============
Figure                                       Release 1.0     ECO
===========================================  ==============  ==============
Setup at SS, both modes                      +75.6 ps        +75.7 ps
Hold at FF                                   +6.6 ps         +7.4 ps
Hold at SS                                   +12.4 ps        +12.0 ps
Clock latency at SS, mean                    148.7 ps        148.8 ps
Clock skew at SS                             20.4 ps         20.4 ps
Port register offset                         9.9 ps          9.9 ps
Clock slew                                   33.3 ps         33.3 ps
Power at the virus                           16.984 mW       16.988 mW
Drop, worse rail                             0.302%          0.302%
Placed cells (sign-off count)                35,479          35,488
Placed cells with taps (census)              36,703          36,712
Cell area                                    5,852.0 um2     5,853.1 um2
Utilization                                  57.87%          57.88%
SLVT cells and share (level figures)         616, 1.74%      619, 1.74%
Wire length                                  244,581 um      245,188 um
===========================================  ==============  ==============

Hold at SS fell by 0.4 ps, on a path that the ECO does not touch, since
rerouted neighbours moved a few wires. It is not the tile's worst hold,
which is at FF and rose by 0.8 ps. The mutants drawn at the tile hit the
counter's increment in the changed block but neither clear line. The
faulty copies of ``make eco-bench-fault`` stand in for them there.

5 Top With the Changed Tile
===========================

The top's own layout is that of Release 1.0. Its sign-off (configuration
``sgx_top_eco``) reads the final DEF of Release 1.0, a GDS merged again with
the changed tile, and the tile's new abstract and timing models. Its
[frozen] table starts from the Release 1.0 netlist of the top and keeps the
netlist, the clock tree, the ports and the logic, with no change found::

    PASS  frozen       4 of 4 items passed
    netlist: 0 changes; clock_tree: 0 changes; ports: 0 changes; logic: 0 changes

Sign-off refuses a start DEF that equals the final DEF byte for byte
("frozen.start is the final layout itself"), which the top's does. Its
placement, base layers, pins and outline are therefore held to Release 1.0
by the start check of Section 1, which found the DEF equal to the one that
the Release 1.0 sign-off read.

The top's figures before and after are given in the following table,
Release 1.0 from run top-09-signoff and the ECO from run top-11-eco. The
flat timing, the level figures, the scan shift, the four-state reset check
and the IR alignment ran again in the same ``make signoff`` on the ECO's
build folder, and all passed.

===========================================  ==============  ==============
Figure                                       Release 1.0     ECO
===========================================  ==============  ==============
Setup at SS, both modes                      +25.3 ps        +25.3 ps
Hold at FF                                   +2.7 ps         +2.7 ps
Hold at SS                                   +27.9 ps        +27.9 ps
Flat timing, func SS setup                   +22.79 ps       +26.68 ps
Flat timing, func SS hold                    +21.84 ps       +25.77 ps
Flat timing, FF hold                         +10.05 ps       +10.05 ps
Power at the virus, tiles included           150.83 mW       150.86 mW
Drop at the nominal map, VDD and VSS         0.878%, 1.047%  0.878%, 1.047%
Drop, worst of five maps                     1.100%          1.100%
Sum at 1.25 times the virus, worse rails     1.75%           1.75%
Clock latency at SS, mean (level figures)    358.4 ps        358.4 ps
===========================================  ==============  ==============

Flat timing's worst setup path is the same in both (``pe_ret_valid[14]``
into a merge node's count in tile 0), 3.9 ps better after the ECO. Flat
timing reads the tile's parasitics from the flow's own extraction, which
the ECO stage ran again. The path lies outside the changed cones, and the
cause of the difference was not traced further. No slack fell.

6 Bench
=======

The bench runs of the clear are extra benches of the ECO configurations,
since the design's bench is held to twelve runs and may not reach inside
the design (Salvia-SGX Design Review, Section 4). Two use the top's bench
through the register port (``clear_idle``, ``clear_reset``), four test the
review's findings there (``clear_window``, ``clear_procedure``,
``clear_decode``, ``clear_reset_phases``), and two use a bench of the tile
alone, which sees the counter on ``tbl_rdata`` after every edge
(``clear_traffic``, ``clear_saturated``). ``clear_traffic`` checks by
assertion that a clear and a counted beat at one edge leave 1. The twelve
runs of the design's bench are unchanged in stimulus and pass with the
updated model.

``make eco-bench-fault`` runs them on faulty copies and passed; each line
gives the first message of a run that failed as it must::

    release-1.0 clear_idle: register 011 read 001f, expected 0000
    release-1.0 clear_traffic: clear at a counted beat: register 17 reads 0007 after the clear edge, expected 0001
    release-1.0 clear_saturated: clear of a saturated counter at a counted beat: register 18 reads ffff after the clear edge, expected 0001
    lost-beat clear_traffic: clear at a counted beat: register 17 reads 0000 after the clear edge, expected 0001
    lost-beat clear_window: sgx_counter_check: pass_ends 0000, expected 0001
    strobe-twice clear_window: write of 032: tbl_we of tile 1 high at a second edge with no reset between

All eight runs fail on the Release 1.0 RTL. A clear that loses the beat at
its edge is found by the two runs of the tile bench, and by the counter
checker in ``clear_window``. The other five runs of the register port do not
find it: they cannot place a clear at a counted beat through the port, or
clear with the stream idle. A doubled strobe leaves every count that the
host rules allow, so the runs of the port find it only through the table bus
checker, in the four runs of the review; ``clear_idle`` and ``clear_reset``
were not run on that copy. These are listed misses. ``make
eco-bench-checks`` binds both checkers into every run of the simulator's
bench, where all twenty runs passed on the Release 1.1 RTL. Sign-off refuses a bench that reaches inside the design,
so the checkers are not part of its runs.

Sign-off's bench check ran the design's twelve runs in 39.5 s in run
tile-19-eco. The eight runs of the clear add roughly 15 s to each pass of
coverage and mutants. Coverage
is 100% of lines and branches from the design's own bench alone, as at a
release. Mutants were 30 of 30 and 20 of 20 at both levels.

7 Not Checked
=============

No run takes ``serialized_beats`` to saturation, since it counts at most
every second edge. No clear meets a count of ``serialized_beats`` at the
same edge through the register port. The checkers do not run in sign-off,
and they drop out of netlist runs. The equivalence tool's proof of the final
netlist was undecided, as Section 3 says.
