.. ============================================================================
.. top-01-first-route.rst : first route of the top on the tile's views
.. ============================================================================

=====================================================
Top 01: First Route of the Top on the Tile's Views
=====================================================

1 Run
=====

The top was taken from its netlist to the final database with
``make LEVEL=sgx_top stage-final`` on four threads, with the tile's LEF and
its SS and FF timing models from the tile's final database. The stages were
floorplan, place, cts, global_route, route and final, and the whole flow took
82 s. The clock tree was built for ``clk`` and ``reg_clk`` in one call, with
cures against crosstalk turned off for every stage. Sign-off was then run on
the final DEF with ``--only slack,electrical,clocks``.

2 Results
=========

The flow's own figures are given in the following table. Slacks are in ps,
setup at SS and hold at the worse of SS and FF.

============  ==========  =========  ======  =======  =======  ===========
Stage         Setup WNS   Hold WNS   Cells   SLVT     Hold     Overflow
                                                      buffers
============  ==========  =========  ======  =======  =======  ===========
place         +64.3       +5.0       33,613  16.6%    0        
cts           +7.8        +6.2       36,874  17.6%    2,871
global_route  -15.7       +6.1       46,131  21.8%    11,117   139 tracks
final         +12.3       -1.6       46,131  21.8%    11,117
============  ==========  =========  ======  =======  =======  ===========

The router left no violation. Sign-off passed the electrical check and
failed slack with these lines::

    fail setup/func/SS: -0.01255 ns (at least 0), pe_dst_ready[69] to
         g_tile[4].u_tile/pe_dst_ready[5]; 29 of 18729 endpoints miss
    fail hold/shift/SS: -0.084139 ns (at least 0), scan_in[67] to
         u_stream_in.skid_coord[146]$_DFF_P_/SI; 5 of 18683 endpoints miss

The clocks check had not ended after 20 minutes in its port audit and was
stopped, so it was not judged in this run.

3 Causes
========

The port budgets count from a register whose clock arrives near the mean,
which the constraints pick as they are read. Each stage read them before its
wires were estimated, and the flow's reference came out 37 ps earlier at SS
than sign-off's. The flow therefore saw the PE inputs about 30 ps early. It
padded them for hold with up to 99 ps of delay cells at SS, and sign-off then
found 29 PE control inputs (``pe_dst_ready``, ``pe_ret_valid``) late.

The scan inputs carry data in shift mode only. The functional constraints,
which are all that layout reads, bound them by a maximum delay and give them
no hold, so the first flop of each of the top's chains was never repaired.

The repairs sized cells for area as well as slack, and took 21.8% of all
cells to SLVT, close to the limit of 25%.

4 Fixes
=======

The following changes went into the next runs:

- Behind the tree each stage reads the constraints again once its wires are
  estimated or extracted, and estimates or reads the wires once more.
- The same step adds a hold bound of 0 from the mean arrival to every scan
  input, as shift mode has.
- Sizing keeps each cell's threshold voltage (``set_opt_config
  -keep_sizing_vt 1``), so SLVT cells come only from swaps on failing paths.

5 Not Checked
=============

The clocks, crossings, power and drop checks were not run on this layout,
and no GDS was streamed.
