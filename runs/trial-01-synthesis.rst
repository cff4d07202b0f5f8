==========================================
Run trial-01: first synthesis of both levels
==========================================

1 What was run
==============

Both levels were synthesized at full size from the first complete RTL, with
the ASAP7 SS LVT libraries, the functional constraints and every register
kept. The top was synthesized with the tile as a black box, once for each
merge depth of 2, 3 and 4. The tile was synthesized at depth 2 and, for the
split by unit, once more with its hierarchy kept.

2 Results
=========

The cell counts are given in the following table, against the planned sizes
of the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Level and depth
     - Cells
     - Registers
     - Area (um2)
     - Planned cells
   * - Tile, ``MERGE_DEPTH`` 2
     - 30,779
     - 9,533
     - 4,574
     - 28,000
   * - Top, ``MERGE_DEPTH`` 2
     - 11,404
     - 4,090
     - 1,699
     - 16,000
   * - Top, ``MERGE_DEPTH`` 3
     - 12,413
     -
     -
     - 16,000
   * - Top, ``MERGE_DEPTH`` 4
     - 14,783
     -
     -
     - 16,000

The tile splits by unit as follows in the hierarchical run: route setup
9,677 cells, network 5,390, port FIFOs 4,916, beat FIFO 3,749, grant 2,193,
tables and counters 978, and about 6,000 for the merge tree. Its 323 clock
gates are counted among its cells. The synthesis tool's layout estimate met
937 ps on the tile with 3 ps to spare and missed it by 7 ps on a later RTL
(0.7%), with the latest path from a merge node's output valid to
``res_valid``.

3 Decision
==========

``MERGE_DEPTH`` stays 2 in the tile, whose count lies above the plan and moves
further away with each step. The top takes 4, the depth whose count lies
nearest its planned 16,000 cells of its own. A unit simulation of the top tree
with random distinct coordinates gave 1.91 results per cycle at the root at
depth 2 and 1.99 at depth 4, so depth 4 also clears the review's 1.9 with
margin. The tile outline follows its count: the core is 123.6 x 82.4 um at 52%
planned utilization, against the plan's estimate of 117 x 78 um.

4 Not checked here
==================

The counts of the top at depths 3 and 4 came from a scratch constraints file,
not the project's. The 7,680 port buffers and the repeaters of the top are
added in layout and are not in these counts.
