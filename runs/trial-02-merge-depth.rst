.. ============================================================================
.. trial-02-merge-depth.rst : gather rate of the top at each merge depth
.. ============================================================================

=============================================
Run trial-02: gather rate and the merge depth
=============================================

1 What was run
==============

The top was simulated at RTL with ``MERGE_DEPTH`` 2, 3 and 4, the tile at
its own 2, in copies of ``rtl/`` that differ only in the default of
``sgx_top``. Two versions of the testbench's ``workload`` run were used,
with seed 1:

* The ``workload`` run as committed. Passes are 100 beats long, and each PE
  returns one result for each group of 50 nonzeros, at the lowest coordinate
  of the group, with the same ranges in every tile.
* A copy of the testbench whose ``workload`` run has passes of 41 beats, and
  in which each PE returns exactly one result a pass, at a random coordinate
  that is distinct from the other PEs' (random multiples of 128 plus the PE
  index). The copy was not committed. Its changes to the run are these:

  ::

      localparam int PASSES     = 100;
      localparam int PASS_BEATS = 41;
      ...
      agent[i].result_mode = RESULT_LIST;
      ...
      // at each marker taken by PE i, before the agent closes its pass
      agent[i].result_list.push_back(16'($urandom_range(510, 0) * 128 + i));

2 Results
=========

The rate is ``gather_per_cycle``, the mean results per cycle at the gather
output over the run's steady window. The rates are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Top depth
     - ``workload`` as committed
     - One result a PE and pass, distinct coordinates
   * - 2
     - 1.984
     - 1.826
   * - 3
     - 1.984
     - 1.970
   * - 4
     - 1.984
     - 1.970

Behind a registered ready, a two-entry input buffer loses a transfer each
time its input goes one cycle without being drained. Random distinct
coordinates make that happen often at the root, while the committed run's
equal ranges in every tile give the root runs of equal and nearby
coordinates from several tiles. A top at depth 2 therefore misses the 1.9
results per cycle of the specification's power virus when the PEs return
one result a pass at random distinct coordinates, and depths 3 and 4 meet
it. The delivered top has depth 4. The gather figure of the committed run
does not tell the depths apart, so it is not a test of the depth.
