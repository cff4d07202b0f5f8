.. ============================================================================
.. handoff.rst : hand-off of both levels to chip integration
.. ============================================================================

=========================
Salvia-SGX Hand-off
=========================

1 Contents
==========

The hand-off holds the tile ``sgx_tile`` and the top ``sgx_top`` each in a
folder of its own, ``BUILD/handoff/sgx_tile`` and ``BUILD/handoff/sgx_top``.
It is built by ``make handoff`` and is never committed. For Release 1.4 it
holds both levels as the flow builds them from the RTL, with the power and
drop of their sign-off runs. The files of each level are given in the following table, where
LEVEL stands for the level's name.

===============================  ===============================================  ======================
File                             Content                                          Written by
===============================  ===============================================  ======================
``LEVEL.odb``, ``LEVEL.def``     routed database and layout                       final stage
``LEVEL.gds``                    layout with the kit's cells; the top's holds     GDS stream
                                 the tile's layout under each instance
``LEVEL.lef``                    abstract for the level above                     views
``LEVEL_ss.lib``,                timing model at SS, FF and TT, one corner a      views
``LEVEL_ff.lib``,                session
``LEVEL_tt.lib``
``LEVEL.v``                      netlist without taps, fill and decap             final stage
``LEVEL_physical.v``             netlist with every cell                          hand-off
``LEVEL.spef``                   parasitics, for every corner                     final stage
``LEVEL_func.sdc``,              constraints of each mode, with the reference     hand-off
``LEVEL_shift.sdc``              pin of every port budget named
``power/``                       pin activity of the power virus, its run's log,  sign-off run
                                 power of each instance, ``POWER.txt``
``ir/``                          voltage and current of each rail                 sign-off run
``ir/alignment/`` (top)          the moved bump maps and each map's voltages      bump alignment runs
``IR_SUMMARY.txt``               worst drop per rail, sum of both levels          hand-off
``MANIFEST.tsv``                 every file above with its sha256, the commit     hand-off
                                 and the stage that wrote it
===============================  ===============================================  ======================

The commit in the manifest is that of the checkout that assembled the
hand-off, marked ``+dirty`` when its tracked files differ from it. The
folders ``work`` and ``logs`` beside the levels hold the sessions' own
outputs and logs and are not part of the hand-off.

2 Building
==========

``make handoff`` reads the final database, DEF, GDS, netlist and SPEF of
each level as the flow left them. It runs no flow stage and no sign-off,
and a missing input fails it. The router then writes the netlist with
physical cells from each final database, and the top's abstract and its
three timing models. These are written as the tile's are, from a copy of
the SDC without ``set_driving_cell`` and in one session per corner, because
with several corners loaded every model takes the slow clock-to-output. The
top's sessions read the tile's views from the build folder.

The tile's LEF and Liberty are copied from the tile's build folder. The top
was signed off with them, and the hand-off holds exactly these files: each
one's sha256 must equal the one that the top's sign-off report lists among
its inputs.

One SPEF serves every corner. The kit's extraction rules hold a single RC
corner, so no per-corner extraction exists, and the sign-off command also
extracts once and times SS, FF and TT on the same file.

The project's constraints place each port budget at the mean clock arrival
of the registers through a procedure of the sign-off installation, which no
integrator's timer has. The hand-off therefore holds no copy of them. For
each level and mode the timer reads the final database with its SPEF at SS
and FF, reads the mode's constraints as sign-off does, and writes them back
as ``LEVEL_MODE.sdc``. Every ``set_input_delay`` and ``set_output_delay`` of
the written file names its reference pin, the register clock pin whose
arrival lies nearest the mean at both corners, and the file sources nothing.
The clocks are written as propagated.

The power and drop reports are taken from the sign-off folder
(``SIGNOFF_DIR``, default ``BUILD/signoff``), from the runs of
``sgx_tile`` and ``sgx_top``, and from the bump alignment folder
(``BUILD/sgx_top/ir``). Each sign-off report
lists the sha256 of the DEF that it read. A run of another layout, or a
missing run, report or figure, fails the target, and the level's summary
names the run. The GDS is not compared this way, because a new stream of
the same DEF differs in its time stamps.

3 Power Virus and Drop
======================

The power virus is the testbench's ``workload`` run. Sign-off simulates it
on each level's final netlist and annotates every pin with its toggle rate
and the fraction of time it is high over the steady window, which the
testbench prints. This annotation is handed off as
``power/LEVEL_activity.tcl``. At the top, each tile instance counts with the
power of the tile's own sign-off run.

The top's drop analysis takes each tile's whole current in at one node in
the tile's centre column, 90.585 um up on VDD and 86.535 um on VSS. The
tile's analysis feeds every one of its M6 pins at the full supply. How a
tile spreads its current over its pins, and the top's drop between a tile's
centre and its edges, are therefore not analysed, and the two levels'
drops are added rather than solved together. Every tile takes the activity
of the same workload run.

``IR_SUMMARY.txt`` gives the worst drop of each rail and its node, at the
top also for each moved bump map and at each tile's feed node. It then adds
the tile's worst drop and the top's worst over all maps, rail by rail, and
compares 1.25 times the sum with the specification's 3%. The level shares
are the specification's 0.8% for the tile and 1.6% for the top at the virus
power.

The figures of runs tile-35-release and top-27-release, and of the bump
alignment runs of the same ``make release``, are given in the following
table. The sums are those of the top's ``IR_SUMMARY.txt`` in the hand-off
that ``make handoff`` built from the release, rail by rail.

=====================================  =================================
Figure                                 Drop
=====================================  =================================
Tile, worst drop at the virus power    0.169% (VDD), 0.185% (VSS)
Top, nominal bump map                  1.103% (VDD), 0.914% (VSS)
Top, worst of five bump maps           1.159% (VDD, map moved 37.5 um in y),
                                       0.934% (VSS, map moved 12.5 um in y)
Sum at 1.25 times the virus power      1.659% (VDD), 1.398% (VSS)
=====================================  =================================

The power at the virus was 16.82 mW for the tile and 176.96 mW for the top
with its eight tiles, of which 42.42 mW is the top's own (3.33 mW of it in
its clock tree and trunk). Both levels' power and activity are taken over
the same steady window of the workload run.

4 Read-back
===========

The read-back runs at the end of ``make handoff``. A KLayout script checks
every file against its manifest checksum and the list of required views,
and opens each GDS: its only top cell must carry the level's name, and the
level's cell (and at the top, the tile's) must hold shapes. The timer then
reads each level in one session: the kit's LEF and Liberty at SS and FF,
the tile's handed-off LEF and Liberty at the top, both netlists (the one
with physical cells must hold more instances), the SDC of both modes, the
SPEF, and one setup path per mode at SS. Before it reads an SDC it checks
that the file sources nothing, calls no procedure of the sign-off
installation and names a reference pin in every port budget, and after
reading both it checks that no such procedure was loaded. It reads the level's own LEF and
checks that its macro has one signal pin per port, and each of the three
timing models, which must hold the level's cell. A missing or unreadable
view fails the target.

``make handoff-fault`` makes two copies of the hand-off and runs the
read-back on each: one without the tile's LEF, and one in which the first
input budget of the top's functional SDC has lost its reference pin. It
passes only when the top's session fails for that file and for that
budget.

5 Limits
========

The read-back shows that the views can be read and linked and that a path
is timed. It is not a timing sign-off: the slack it prints is not compared
with the sign-off report. The timing models leave out path exceptions given
with ``-to`` or ``-through``, which the router warns of when it writes them.
The netlist with physical cells is linked but not compared cell by cell with
the layout. The IR sum adds worst drops found at different places and
assumes the tile's drop the same under each of the eight tiles.
