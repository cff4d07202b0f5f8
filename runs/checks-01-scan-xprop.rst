.. ============================================================================
.. checks-01-scan-xprop.rst : scan shift and four-state reset simulations
.. ============================================================================

==========================================
Checks 01: Scan Shift and Reset Simulation
==========================================

1 Runs
======

The scan shift simulation and the four-state reset simulation were run with
the targets in the following table. The wall times are those of one run on
the build machine.

=========================  ==============================  =========
Target                     Input                           Wall time
=========================  ==============================  =========
``make scan-sim``          tile and top netlists           27 s
``make scan-sim-fault``    tile netlist                    15 s
``make xprop``             RTL, tile netlist               15 s
``make xprop-fault``       RTL with one modified copy      5 s
=========================  ==============================  =========

The netlists are the ``final.v`` files that the flow left in ``build/`` at
the time of the run, identified in the following table by the first digits
of their SHA-256 sum. The RTL is that of commit 40ad4b4.

=====  ==============================  ============
Level  Netlist                         SHA-256
=====  ==============================  ============
tile   ``build/sgx_tile/final.v``      ca0e6c1e6e66
top    ``build/sgx_top/final.v``       8f5d2641ecda
=====  ==============================  ============

The simulator runs in four states from unknown, with zero delay and without
specify blocks. The kit ships Verilog models of its RVT cells only, so
``scripts/cell_models.py`` writes models of the LVT and SLVT cells into
``build/sim`` from the functions in the slow Liberty files at each run. The
clock gate is modelled as a latch that is open while the clock is low.

2 Scan Shift
============

``scripts/scan_chains.py`` traces each chain from ``scan_in[c]`` through the
SI and QN pins, buffers and inverters to ``scan_out[c]``, and into the tile
netlist at each tile instance of the top. It fails on a fork, a loop, a chain
that ends elsewhere, a scan flop on no chain and a netlist that it cannot
read. The lengths and inversion counts go into a package that the bench reads.
With ``scan_en`` high and the clocks at 10 ns, the bench shifts length + 64
bits into every chain, 16 alternating bits followed by random ones, and
compares each bit on ``scan_out`` after exactly the chain length, inverted
once for each QN and each inverter on the path. An output that is known
before the first bit can arrive also fails.

The tile has 9,541 scan flops and no flop without scan. Its chains gave the
results in the following table.

=====  ======  ==========  ====  ======
Chain  Length  Inversions  Bits  Result
=====  ======  ==========  ====  ======
0      1192    1192        1256  pass
1      1193    1193        1257  pass
2      1192    1192        1256  pass
3      1193    1193        1257  pass
4      1193    1193        1257  pass
5      1192    1192        1256  pass
6      1193    1193        1257  pass
7      1193    1193        1257  pass
=====  ======  ==========  ====  ======

The top was simulated with the tile netlist under each of its eight tile
instances, 81,752 scan flops in all. Chain 8k+c has the length and inversion
count of tile chain c for every k, and all 64 of these chains passed. The
top's own chains gave the results in the following table. Their inverters
come in pairs, so no chain's parity differs from its flop count.

=====  ======  ==========  ====  ======
Chain  Length  Inversions  Bits  Result
=====  ======  ==========  ====  ======
64     768     782         832   pass
65     768     770         832   pass
66     768     854         832   pass
67     768     778         832   pass
68     768     820         832   pass
69     768     770         832   pass
70     768     772         832   pass
71     48      48          112   pass
=====  ======  ==========  ====  ======

3 Control Outputs after Reset
=============================

Each bench starts from unknown with every input at a known value, holds the
reset low from time 0 with the clocks running, releases it and then drives
traffic: stream beats ending with an end-of-pass beat, a token to every PE,
a marker back from every PE, and at the top three register accesses. The
control outputs are sampled after every rising edge and must not be X or Z
from the edge given in Sections 6, 7.5, 8 and 10.4 of Salvia-SGX Interfaces.
At the top, rst_n is released after clk edge 24 and reg_rst_n after reg_clk
edge 4. The tile's rst_n is released after edge 8. Edge A (top) and edge T
(tile) are clk edge 1, and edge B is reg_clk edge 1.

The results are given in the following table. An output is checked after
every edge from the one in the column From, and the last unknown edge is the
last edge after which it was still unknown. The tile's RTL and netlist gave
the same figures.

====================  ====================================  =====  ============  ======
Run                   Outputs                               From   Last unknown  Result
====================  ====================================  =====  ============  ======
top RTL               ``stream_ready``, ``gather_valid``    A+4    4             pass
top RTL               ``pe_dst_valid``, ``pe_ret_ready``    A+4    4             pass
top RTL               ``act_out_valid``                     2      1             pass
top RTL               ``reg_ack``, by reg_clk edges         B+2    2             pass
tile RTL and netlist  ``res_valid``, ``pe_ret_ready``       T      none          pass
tile RTL and netlist  ``pe_dst_valid``                      T      none          pass
tile RTL and netlist  ``bcast_retire``                      T      1             fail
====================  ====================================  =====  ============  ======

The top's run also read the identification register as 16'h5347 and passed
128 tokens and one gather marker, so the outputs were checked with traffic on
them.

``bcast_retire`` is a miss, and ``make xprop`` fails on it. The register is
reset by the tile's registered copy of rst_n, so it takes its reset value at
edge T+1, not after edge T as Section 10.4 of Salvia-SGX Interfaces states.
In the top the difference is hidden, because the credit counters that read
``bcast_retire`` are themselves in reset at edge A+5. The document or the
RTL must change, for example by resetting ``bcast_retire`` from rst_n at the
pin like the port handshakes. The check was left at edge T.

4 Faults
========

Each fault check makes a copy in ``build/sim`` and must fail for the stated
reason. All three did, with the following lines.

Two scan inputs exchanged in tile chain 0 (positions 100 and 110) leave ten
flops in a loop:

.. code-block:: text

   SCAN CHAINS FAIL: sgx_tile: 10 scan flops on no chain, such as u_port_out.g_port[0].g_entry[3].coord[10]$_DFF_P_

The scan enable of the flop at position 100 of tile chain 0 tied low is seen
by the simulation alone, since the chain's connections are intact:

.. code-block:: text

   chain 0 length 1192 inversions 1192 bits 1256 mismatches 1057 first at edge 1192 known before edge 1192: 0 FAIL
   SCAN FAIL: 1 of 8 chains

A copy of the stream input without the reset of its skid flag, run in the top
RTL in place of the original:

.. code-block:: text

   27000: stream_ready unknown after edge 29
   39000: pe_dst_valid unknown after edge 42
   stream_ready last unknown after edge 399, checked from edge 5: FAIL
   pe_dst_valid last unknown after edge 399, checked from edge 5: FAIL

5 Not Checked
=============

* Shift timing. The runs have zero delay, so hold on the chains and the
  clock tree are left to the timing sign-off.
* Capture. No capture cycle or test pattern was run.
* The cell models were written from Liberty functions and were not compared
  with the kit's RVT models. Their sum-of-products form can give X where a
  real cell would not, which did not happen in these runs.
* The top netlist was not run from reset, only its RTL, and only with both
  resets asserted together from power-up. A reset of one clock domain alone
  and a reset in mid-traffic are left to the testbench.
* Data outputs, which are not reset, were not checked.
* One seed was run. The fault checks were run on the tile netlist and the
  top RTL only.
