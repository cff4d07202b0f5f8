.. ============================================================================
.. signoff_scripts.rst : the project's own sign-off scripts and targets
.. ============================================================================

=============================
Salvia-SGX Sign-off Scripts
=============================

1 Scripts
=========

The sign-off command judges the tile and the top each by itself. It does not
time the two levels together, and it measures neither the SLVT share nor the
outline. The scripts in the following table cover that rest. Each prints its
figures as ``FIGURE name value`` lines and ends with a pass or fail line, and
each fails when an input is missing or a section of its report cannot be
made.

================================  ==========================  ======================================
Script                            Make target                 Reads
================================  ==========================  ======================================
``scripts/flat_timing.tcl``       ``make flat-timing``        netlist and SPEF of each routed level,
                                                              the top's SDC of each mode
``scripts/top_parasitics.tcl``    ``make flat-timing``        the top's last placed database, while
                                                              the top is not routed
``scripts/level_figures.tcl``     ``make level-figures``      DEF and SPEF of each routed level
``scripts/check_floorplan.py``    ``make floorplan-check``    floorplan and placed DEF of one level,
                                                              the level's layout scripts
================================  ==========================  ======================================

``make signoff-scripts`` runs the flat timing, the figures of both levels
and the floorplan check of the top. The tile's floorplan check also runs in
continuous integration. ``make signoff-scripts-fault`` runs each script on a
faulty copy of its input and passes only when each script fails for that
fault: the core clock tightened to 600 ps, the tile's SPEF without its first
net, the sign-off runs' SPEF asked of a build without them, the tile's
buffers swapped to SLVT and the last tile moved 3 um east.

2 Targets
=========

The targets of the requirements are covered as given in the following
table. Where the sign-off command measures a target, no script of the
project repeats it.

================================================  ===============================================
Target                                            Covered by
================================================  ===============================================
Core 1.067 GHz, register port 200 MHz, shift      sign-off command (clock limits, constraints)
100 MHz, modes func and shift
Full scan                                         ``check_floorplan.py`` (no flop without scan,
                                                  every scan flop on a chain), scan shift
                                                  simulation
Clock gating                                      ``level_figures.tcl`` (clock gates at each
                                                  level)
Setup at SS with OCV, hold at SS and FF,          sign-off command at each level,
uncertainty 28 ps and 8 ps                        ``flat_timing.tcl`` across the levels
Port delays                                       sign-off command at each level,
                                                  ``flat_timing.tcl`` for the tile's paths
                                                  behind the top's budgets
SLVT at most 25% of cells                         ``level_figures.tcl``, each level
Eight tiles in a row over the top's spine         ``check_floorplan.py``, top
Tile a 3:2 rectangle at 52% utilization           ``check_floorplan.py``, tile
Plain channels between tiles at most 10 um        ``check_floorplan.py``, top
Tiles route M1 to M6, the top up to M7            sign-off command (routing) on the routed
                                                  layout, ``check_floorplan.py`` on the flow's
                                                  layer settings and supply wires
Static drop at most 3% at 1.25 times the virus    sign-off command (ir) with each level's share,
power                                             the bump alignment run
Virus busy 95%, latency at most 10 cycles,        sign-off command (goals), top
two results per cycle
================================================  ===============================================

3 Flat Timing
=============

The top's final netlist and the tile's are linked as one design with the
eight tile instances kept in the hierarchy. The top's SPEF is read for the
top, and the tile's SPEF once under each ``g_tile[k].u_tile``. Both come from
the flow's extraction of each level's final database. Every driver that has
a load must carry parasitics. A driver without a load has no wire, so no SPEF
holds it, and the session lists it (one unused full-adder carry output in
each tile). The top's SDC of the mode is read with the clocks
propagated, so port budgets count from the mean arrival at all registers of
the flat design, tile registers included.

One session times one mode at one corner: func and shift, each at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C), with the Liberty files of both LVT and
SLVT. Each session prints the worst and total negative slack of setup and
hold, and the five worst setup and hold paths that pass a tile pin, one per
endpoint. These paths are written in full to ``build/flat_timing``. A
negative slack fails the session.

Until the top is routed, its wires are estimated from its last placed stage
(global route, clock tree or placement), and the output says so. A top
without a clock tree is timed with ideal clocks, because its clock port
would otherwise drive every register and tile unbuffered. These figures are
interim.

4 Level Figures
===============

Each level is read from its final DEF with its SPEF, in one session for SS
and one for FF. The figures are defined in the following table, where each
name begins with the name of the level.

====================================  =============================================================
Figure                                Definition
====================================  =============================================================
``cells``                             instances less taps, fill, decap and hardened blocks
``slvt_share_pct``                    cells of SLVT masters, as a share of ``cells``
``clock_gates``                       integrated clock gate cells
``utilization_pct``                   area of ``cells`` over the area of the rows
``CLOCK_insertion_mean_CORNER_ps``    mean arrival at the clock pins of the level's own flops
``CLOCK_insertion_max_CORNER_ps``     latest such arrival
``CLOCK_skew_CORNER_ps``              latest less earliest such arrival
====================================  =============================================================

Clock arrivals are taken with propagated clocks and without the 5% derates,
so that the skew is that of the tree alone. A share of SLVT over 25% or a
level without clock gates fails. The other figures are recorded without a
limit. The planned utilization of the tile is checked at the floorplan, as
given in the next section.

5 Floorplan Check
=================

The tile's core and die must have an aspect within 1% of 3:2. The width is a
multiple of 0.432 um and the height a whole number of 0.27 um rows, which
moves the core's aspect by up to 0.35%. The die adds 0.432 um a side in x
and 0.54 um in y, a further 0.6% at about 124 x 83 um. The tolerance admits
this rounding and no real change of shape. The planned utilization must lie
within one point of 52%.

At the top, exactly eight tile instances must stand in one row in
orientation N, tile k at position k from the west, with no overlap and no
channel wider than 10 um, over cell rows that span the whole row of tiles.
PE pins must lie on the north edge, activation inputs on the west,
activation outputs on the east and all other pins on the south edge. No
``set_routing_layers`` in a level's layout scripts may reach above M6 in the
tile or M7 in the top, and supply wires may reach M6 in the tile and M9 in
the top. The top's own chains 64 to 71 must hold every scan flop of the top.

6 Limits
========

The flat timing reads each level's final netlist as it is. Run alone, it
reads the SPEF that the flow's final stage wrote with the router's own
extraction; within ``make signoff`` and ``make release`` it reads the SPEF
of each level's sign-off run (``FLAT_PARASITICS=signoff``), and fails where
that is missing. On the Release 1.2 layouts the flow's SPEF read the worst
FF hold 3.4 ps better than sign-off's did. It does not compare the netlists
and parasitics with the tile's timing views, which the top's own
sign-off uses. The mean clock arrival that the port budgets count from is
that of all registers in the flat design, where the top's own sign-off
counts the top's registers only, so port paths can differ between the two
by the difference of these means. Chains 0 to 63 pass through the tiles and
are traced by the scan shift simulation, not by the floorplan check.
