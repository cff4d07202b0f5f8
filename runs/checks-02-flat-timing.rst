.. ============================================================================
.. checks-02-flat-timing.rst : flat timing, level figures and outline checks
.. ============================================================================

=====================================================
Checks 02: Flat Timing, Level Figures and the Outline
=====================================================

1 Runs
======

The project's own sign-off scripts were run with the targets in the
following table, each with two threads. The wall times are those of one run
on the build machine.

====================================  ==========================================  =========
Target                                Input                                       Wall time
====================================  ==========================================  =========
``make flat-timing``                  final netlists and SPEF of both levels      66 s
``make level-figures``                final DEF and SPEF of both levels           11 s
``make floorplan-check``, each level  floorplan and placed DEF                    2 s
``make signoff-scripts-fault``        faulty copies of the inputs above           21 s
====================================  ==========================================  =========

The databases are those that the flow left in ``build/`` at the time of the
run, identified in the following table by the first digits of their SHA-256
sum. The scripts are those of the working tree on commit 40ad4b4.

=====  ==============================  ============
Level  File                            SHA-256
=====  ==============================  ============
tile   ``build/sgx_tile/final.v``      ca0e6c1e6e66
tile   ``build/sgx_tile/final.spef``   005d53a4164b
tile   ``build/sgx_tile/final.def``    af088ad9614f
top    ``build/sgx_top/final.v``       784b109d4b2f
top    ``build/sgx_top/final.spef``    8cf0f5765f59
top    ``build/sgx_top/final.def``     80d2f003bee8
top    ``build/sgx_top/place.def``     0db41e22ffc8
=====  ==============================  ============

2 Flat Timing
=============

The flat design holds about 344,000 cells, the top's and eight tiles'. Every
driver carried parasitics. The results are given in the following table, in
ps, with the worst path that passes a tile pin.

=====  ======  ==========  =========  =========  =========  ===================================
Mode   Corner  Setup WNS   Setup TNS  Hold WNS   Hold TNS   Worst setup path across a tile pin
=====  ======  ==========  =========  =========  =========  ===================================
func   SS      12.58       0          13.85      0          ``pe_dst_ready[98]`` to tile 6
func   FF      203.25      0          5.15       0          tile 4 to ``pe_ret_ready[76]``
shift  SS      427.07      0          4.12       0          ``pe_dst_ready[98]`` to tile 6
shift  FF      655.97      0          3.82       0          ``pe_dst_ready[107]`` to tile 6
=====  ======  ==========  =========  =========  =========  ===================================

All four sessions passed. The worst functional paths across the boundary are
the PE inputs into tile 6, for example::

    PATH setup     12.58  pe_dst_ready[98] -> g_tile[6].u_tile/u_port_out.g_port[2].g_entry[3].u_entry_gate.u_cell/ENA
    PATH setup     13.15  pe_ret_valid[97] -> g_tile[6].u_tile/u_merge_tree.g_node[8].g_leaf.u_node.g_input[1].count[1]$_DFF_P_/D

An earlier run on the top's previous final database (built about seven
minutes before the one above, with the same tile) failed. The top was
rebuilt by the layout flow between the two runs, and this record does not
cover its changes. The figures of both runs are compared in the following
table, in ps.

==========================  ===================  ==============
Figure                      Previous top         Current top
==========================  ===================  ==============
setup WNS, func, SS         -5.01                12.58
setup TNS, func, SS         -13.96               0
hold WNS, shift, SS         -80.80               4.12
hold WNS, shift, FF         -53.13               3.82
SLVT share of the top       21.84%               2.10%
==========================  ===================  ==============

The setup misses were PE return inputs into the leaf merge nodes of tiles 4
and 6 (``pe_ret_valid[96]`` to ``g_node[8]`` of tile 6 at -5.01 ps). The hold
misses in shift mode were scan inputs into the top's own chain heads
(``scan_in[67]`` to ``u_stream_in.skid_coord[146]``). Both are port paths, and
both launch at the mean clock arrival of the flat design. That reference was
a tile register at 551 ps (func, SS) and 480 ps (shift, SS), while the
failing hold capture in the top was clocked at 577 ps. The top's own sign-off
counts its budgets from the mean of the top's registers alone, so it can
pass where the flat run fails. Whether the budgets should count from the
mean of all registers is for the specification to state.

The hierarchical annotation was checked once by hand on the boundary net
into ``g_tile[6].u_tile/input3305``. Its load at the top's driver read
0.68 fF with the top's SPEF alone and 1.03 fF with the tile's SPEF added
under the instance, so the two levels' wires are joined at the tile pin.

The interim path, for a top that is not yet routed, was run on a copy of the
top's placed database in a scratch build folder. It estimated the top's
wires, timed the clocks ideal and printed these notes::

    top parasitics estimated from its place stage
    NOTE clocks ideal: the top has no clock tree yet
    NOTE interim figures: the top is not routed, its wires are estimated
    FLAT func  ss setup wns     58.62 ps  tns        0.00 ps
    FLAT func  ss hold  wns     22.59 ps  tns        0.00 ps

3 Level Figures
===============

Both levels passed at both corners with the figures in the following table.
Times are late arrivals at the clock pins of each level's own flops, without
derates.

===========================  ==========  ==========
Figure                       Tile        Top
===========================  ==========  ==========
cells                        37,310      45,873
SLVT cells                   145         963
SLVT share                   0.39%       2.10%
clock gates                  323         73
utilization of the rows      58.18%      10.18%
clk insertion, mean, SS      219.1 ps    525.5 ps
clk insertion, max, SS       233.1 ps    544.6 ps
clk skew, SS                 32.9 ps     38.8 ps
clk insertion, mean, FF      130.6 ps    316.9 ps
clk skew, FF                 20.6 ps     29.0 ps
reg_clk skew, SS             no reg_clk  1.1 ps
===========================  ==========  ==========

The top's rows cover the spine and the port strip, whose height is set by
wires, so its utilization is low by design.

4 Floorplan Check
=================

Both levels passed. The tile's core is 123.552 x 82.350 um (aspect 1.500,
die 1.491) at 51.9% planned utilization. The top's placed DEF gave these
lines::

    tiles 8 of 124.416 x 83.430 um in one row at y 47.520 um, channels 9.936 to 9.936 um, spine 46.980 um of 1075.248 um
    routing layer settings up to M7
    chains 8, 5424 of 5424 scan flops, lengths 48 to 768, 0 flops without scan
    FLOORPLAN CHECK PASS: sgx_top

5 Faults
========

Each script was run on a faulty copy of its input by
``make signoff-scripts-fault``, which passed. The faults and the lines that the
scripts printed are given in the following table.

==============================================  ===============================================================
Fault                                           Failure seen
==============================================  ===============================================================
``clk`` period 600 ps in a copy of the top's    ``FLAT TIMING FAIL func ss: setup slack -324.42 ps``
functional SDC
Tile's final DEF with every buffer and          ``LEVEL FIGURES FAIL sgx_tile ss: SLVT share 30.79% over 25%``
inverter swapped to SLVT (11,486 cells)
Top's placed DEF with tile 7 moved 3 um east    ``FLOORPLAN CHECK FAIL: channel of 12.936 um, over 10.0 um``
==============================================  ===============================================================

A missing input was tried by hand with an empty build folder. The flat
timing stopped with ``FLAT TIMING FAIL: missing input, the top has no placed
database``, and the level figures with ``missing input, no routed DEF and
SPEF`` for each level and corner, both with a non-zero exit.

6 Not Checked
=============

The flat run was not compared with the top's own sign-off run, and the tile's
timing views were not compared with its netlist. The estimate from the top's
global route stage was tried on the tile's database only. The SPEF files of
the sign-off command's own extraction are not read by these scripts, only
the flow's. The shift mode was not checked for registers left untimed behind
clock gates whose enable is held at 1, although a gated flop of tile 0 was
seen timed in one interim run. Chains 0 to 63 of the top are left to the scan
shift simulation.
