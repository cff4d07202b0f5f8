=========================
Salvia-SGX Specification
=========================

1 Function
==========

Salvia-SGX is the scatter-gather multicast crossbar of one compute cluster of a
sparse inference accelerator. It distributes a stream of compressed nonzeros
from the stream buffer to the cluster's 128 processing elements (PEs), which
form eight groups of sixteen, and it merges the results of the PEs into one
sorted output stream. The block is built in ASAP7 for a core clock of
1.067 GHz.

The stream carries 16 lanes per cycle. Each lane holds one nonzero, an FP8
value and a 16-bit coordinate, and the lanes of a beat are in coordinate order.
The top registers each beat and broadcasts it to eight tiles, one per PE group.
Each tile compares the coordinate of every lane with a table of 17 boundaries
that gives the coordinate range of each of its PEs. The ranges are contiguous
and disjoint, so a nonzero reaches at most one PE in each tile and at most
eight PEs in the cluster. A fixed-priority grant serves each PE port once per
cycle, and a lane that loses holds and retries. A 16-port network delivers the
granted nonzeros to the PEs over valid/ready links.

Each PE returns results, a BF16 partial sum with a 16-bit coordinate, in
coordinate order. A merge tree in each tile sorts the 16 PE streams into one
stream of one result per cycle, and a merge tree in the top sorts the eight
tile streams into the gather output of two results per cycle. Passes are kept
apart in both directions. An end-of-pass token reaches every PE behind the last
nonzero of a pass, and every PE answers with one end-of-pass marker after its
results.

The block also carries the 256-bit activation bus of the vector unit from west
to east through two register stages. The boundary tables are loaded through a
register port on a clock of its own.

2 Levels and units
==================

The design has two levels. The tile (``sgx_tile``) is one hardened partition
of about 28,000 cells, placed eight times in a row. The top (``sgx_top``)
holds the row of tiles over a spine of its own logic of about 16,000 cells.
Each level is signed off on its own. The units are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Unit
     - Level
     - Function
   * - ``sgx_stream_in``
     - top
     - Stream input register with a skid entry, registered ``stream_ready``
   * - ``sgx_bcast``
     - top
     - West and east broadcast registers, one credit counter per tile
   * - ``sgx_beat_fifo``
     - tile
     - Five beats of 16 lanes, read from a head register, credit return on
       ``bcast_retire``
   * - ``sgx_route``
     - tile
     - Route setup in two stages, the compare register and the route register
   * - ``sgx_grant``
     - tile
     - Per-port fixed-priority grant, lane hold and end-of-pass token
   * - ``sgx_benes``
     - tile
     - 16-port network of 7 stages of 2x2 switches
   * - ``sgx_port_out``
     - tile
     - One FIFO of 5 entries per PE port, with credit return
   * - ``sgx_merge_node``
     - both
     - Two-input merge node, 1 wide in the tile and 2 wide in the top
   * - ``sgx_merge_tree``
     - both
     - 15 nodes over 16 PE returns in the tile, 7 nodes over 8 tile streams
       in the top
   * - ``sgx_act_pipe``
     - top
     - The two activation bus stages
   * - ``sgx_regport``
     - top
     - Register front end, request and acknowledge crossing, table bus
   * - ``sgx_sync``, ``sgx_icg``, ``sgx_rst_sync``
     - both
     - Synchronizer, clock gate and reset synchronizer wrappers

The size parameter is ``MERGE_DEPTH``, the depth of every merge node input
buffer (Section 10). The top instantiates the tile without a parameter
override.

The RTL was frozen at commit 18c395b, which enabled the tile's assertions
only after the first reset. From then on an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in the continuous
integration. One change has followed, at commit a60a08e: the core side of the
register handshake launches an access only after it has seen the request
level low since its reset, because the ``reg_reset`` testbench run's sweep of
minimum register resets failed without it (Section 11).

3 Clocks, modes and resets
==========================

3.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other. They are given
in the following table. The tile has only ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 14 42

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Domain
   * - core
     - ``clk``
     - 0.937 ns (1.067 GHz)
     - 10 ns
     - Every register except the register front end
   * - register
     - ``reg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - Register front end of the top

The core frequency is the memory rate of 8,533 MT/s divided by eight. The
modes are functional (``func``) and scan shift (``shift``). In shift mode
``scan_en`` is high and both clocks run at 100 MHz. Setup uncertainty is
28 ps and hold uncertainty 8 ps in every mode. Setup is closed at SS (0.63 V,
100 C) with 5% OCV, and hold is closed at SS and at FF.

3.2 Core reset
--------------

``rst_n`` is an asynchronous, active-low input of the top. A two-flop reset
synchronizer (``sgx_rst_sync``) samples it in ``clk``, and from there it acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. The
synchronized reset passes through three more registers before it reaches the
core logic: one at the spine centre, one beside each tile, and one at the
south edge of each tile. The top's own core logic takes its reset from a
register at the same depth, so every core register of the top and the tiles
enters and leaves reset on the same edge. The handshake outputs of the ports
take the reset one edge earlier, so that no transfer takes place on an edge at
which the logic behind the port is being reset. The Salvia-SGX Interfaces
document gives the edges in its Section 8.

A core reset alone does the following:

* It clears every valid bit, pointer, counter and state register of the core,
  so every nonzero, token and result held in the block is discarded.
* It refills the broadcast credit counters of the top and the port credit
  counters of the tiles to 5.
* It clears the boundary tables to 0, so no nonzero is delivered until the
  tables are loaded, and it clears the tile counters.

Data registers are not reset. The two activation stages carry no reset, so the
activation bus passes through a core reset unchanged and drops no beat. The
PEs must be reset with the same ``rst_n``, because a core reset discards the
tokens in the port FIFOs and the markers in the merge trees. The pass in
progress is lost, and the stream source starts a new pass after the reset.

In the first cycle after a core reset the block is empty, with full credits
and zero tables. A beat accepted then is retired in every tile without
delivery, because no coordinate satisfies b0 <= c < b16 when both are 0. An
end-of-pass beat still delivers its token to every PE (Section 9).

3.3 Register reset
------------------

``reg_rst_n`` is the asynchronous, active-low reset of the register front end.
One reset synchronizer in ``reg_clk`` resets the front end, and a second in
``clk`` resets the core side of the register handshake. A register reset alone
returns the front end to idle with ``reg_ack`` low. It leaves the tables, the
counters and the traffic unchanged. A request that is high when the register
reset ends is served once after it. The core reset does not reset the core side
of the handshake (Section 11).

4 Pipeline and latency
======================

A nonzero accepted at the stream input on edge 0 moves through the registers in
the following table when it meets no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 68 24

   * - Edge
     - Register
     - Unit
   * - 0
     - Stream input
     - ``sgx_stream_in``
   * - 1
     - West or east broadcast
     - ``sgx_bcast``
   * - 2
     - Beat FIFO head, written directly when the FIFO is empty
     - ``sgx_beat_fifo``
   * - 3
     - Compare register, with the 17 flags c >= b\ :sub:`k` and the data
       of each lane
     - ``sgx_route``
   * - 4
     - Route register, with destination and hit of each lane,
       same-destination matrix, order flag and end-of-pass flag (the grant's
       hold register)
     - ``sgx_route``
   * - 5
     - Network input register
     - ``sgx_grant``
   * - 6
     - Network middle register, after switch stage 4
     - ``sgx_benes``
   * - 7
     - Port FIFO, drives ``pe_dst_*``
     - ``sgx_port_out``

The nonzero is at its PE port 7 cycles after it enters, against the limit of
10. The 3 spare cycles are kept for a spine or network register that placement
may call for. Section 8 gives the cost of such a register in credits.

Route setup takes two stages. In one stage the path would run through the
comparison of the 16 coordinates with the 17 boundaries (272 comparators of
16 bits, with a fanout of 17 on each coordinate and 16 on each boundary), the
15-bit population count that gives the destination, the same-destination
matrix of 120 lane pairs and the order check. That is an estimated 25 gate
levels. A cycle of 937 ps at SS, less 28 ps of uncertainty and about 80 ps of
flop delay and setup, holds about 17 levels at about 49 ps each. The compare
register therefore splits the path after the comparisons. The second stage
costs one cycle of latency and about 670 flops in each tile. It costs no
throughput, because the beat FIFO pops when its head moves into the compare
register, so the broadcast credit loop does not contain the second stage.

5 Route setup
=============

Each tile holds a table of 17 boundaries, b0 to b16. A lane with coordinate c
hits when b0 <= c < b16, and its destination is the number of boundaries b1 to
b15 that are at most c. For a sorted table this is the PE p whose range
b\ :sub:`p` <= c < b\ :sub:`p+1` holds c. For any table contents the
destination never decreases as c increases, because each flag c >= b\ :sub:`k`
is monotonic in c. A lane that does not hit is retired in that tile without
delivery.

The first stage registers the 17 flags of each lane with its value, coordinate
and valid bit. The second stage registers the destination and hit of each
lane and the following flags of the beat:

* The same-destination bit s[i][j] (i < j) is set when lanes i and j are both
  valid and hitting and have equal destinations.
* The order flag is set when the destinations of the valid hitting lanes are
  not nondecreasing in lane index. A beat in coordinate order never sets it,
  for any table contents.
* The end-of-pass flag is set when any valid lane carries 16'hFFFF
  (Section 9). Such a lane never hits, because c < b16 cannot hold.

A table write takes effect for the beats that enter the compare register after
the write. A beat in the compare register or later keeps the routing it was
given.

6 Grant loop
============

The route register is the grant's hold register. Every valid hitting lane of a
beat starts pending. In each cycle every port p that holds a credit is granted
to the lowest pending lane whose destination is p, and the granted lanes clear
their pending bits. The loop from the pending bits through the 16 port grants
and back into the pending bits closes in one cycle, with a fanout of 16 in both
directions, in about 15 gate levels.

The advance to the next beat is computed beside the grant, not from it. The
beat advances when no pending lane is blocked. Lane j is blocked when it is
pending and its port has no credit, or a lower pending lane i has s[i][j] set,
or the beat is serialized and a lower lane is pending. An end-of-pass beat
advances only with its token (Section 9). Deriving the advance from the grants
would put about 22 gate levels and four tile-wide wires into the loop, about
1.07 ns in LVT against 909 ps. The grant logic is placed at the centre of the
tile, and its few hundred cells may use SLVT.

A beat is held until all of its lanes are granted or retired. In a beat whose
order flag is clear, the lanes granted in one cycle go to strictly increasing
ports, because each port takes one lane and the destinations do not decrease
with lane index. A beat whose order flag is set is serialized. It is granted
one lane per cycle, lowest pending lane first, and counted in the tile's
``serialized_beats`` register (Salvia-SGX Interfaces, Section 7.2).
In both cases a PE receives the nonzeros of a beat in lane order and the beats
in stream order.

The rank of each granted lane, the number of granted lanes below it, is formed
from the grants and registered with the lane in the network input register.

7 Network
=========

The network (``sgx_benes``) has 16 ports and 7 stages of 2x2 switches, with a
register after stage 4. Each granted lane carries its rank r and its
destination d, and every switch sets itself from these tags. A switch passes a
lane straight when the lane's position already has the bit that the stage sets,
and exchanges it otherwise. The stages are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Stage
     - Lanes exchanged
     - Position bit set
     - Taken from
   * - 1
     - 1 apart
     - 0
     - rank bit 0
   * - 2
     - 2 apart
     - 1
     - rank bit 1
   * - 3
     - 4 apart
     - 2
     - rank bit 2
   * - 4
     - 8 apart
     - 3
     - destination bit 3
   * - 5
     - 4 apart
     - 2
     - destination bit 2
   * - 6
     - 2 apart
     - 1
     - destination bit 1
   * - 7
     - 1 apart
     - 0
     - destination bit 0

Stages 1 to 3 concentrate the granted lanes by rank. Stage 4 completes the
concentration and begins the spreading, and stages 5 to 7 spread the lanes to
their destinations. Two lanes never need the same output of a switch, because
the granted set goes to strictly increasing ports. In stage 4 two lanes meet
only when their ranks differ by 8, and their destinations then differ by at
least 8, so bit 3 differs. With the exchange distances in the reverse order
two granted lanes can meet at one switch.

8 Port FIFOs and credit loops
=============================

Each PE port has a FIFO (``sgx_port_out``) whose head register drives
``pe_dst_valid``, ``pe_dst_value`` and ``pe_dst_coord``. An entry holds an
8-bit value and a 16-bit coordinate. A port is granted only while it holds a
credit, and the credit returns when the PE takes the head.

The two credit loops are given in the following table, with the edge of each
step when nothing stalls.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Step
     - Broadcast loop
     - Port loop
   * - Credit spent
     - 1, beat into the broadcast register
     - 5, lane into the network input register
   * - In flight
     - 2, beat FIFO head
     - 6, network middle register
   * - In flight
     - 3, head into the compare register, ``bcast_retire`` set
     - 7, port FIFO
   * - Credit returned
     - 4, top credit counter incremented
     - 8, PE takes the head, credit counter incremented
   * - Credit spent again
     - 5
     - 9

Each loop is 4 cycles long, so 4 credits sustain one transfer per cycle. The
design holds one credit more than the loop length, 5 credits per loop, and as
many entries as credits: 5 beats in the beat FIFO including its head, and 5
entries in each port FIFO. A FIFO never overflows, because the entries in it
and in flight towards it never exceed its credits. Without the spare credit, a
register added inside a loop at placement would make it 5 cycles long and
limit it to 4 transfers in 5 cycles, or 80%. Every register added inside a loop
adds one credit and one entry, so the spare credit is kept.

The top sends a beat to all eight tiles at once when every tile's credit
counter is above zero, so the slowest tile sets the pace of the row. A PE that
holds ``pe_dst_ready`` low fills its port FIFO, holds the beats of its tile and
in the end stalls the stream for every tile.

9 End-of-pass token
===================

A pass is the part of the stream up to and including its end-of-pass beat, a
beat in which any valid lane carries coordinate 16'hFFFF. Lanes at 16'hFFFF
hit no PE. The hitting lanes of the beat belong to the ending pass, whatever
their lane position.

In every tile, once all hitting lanes of an end-of-pass beat have been
granted, the tile sends one end-of-pass token to all 16 ports in one cycle in
which every port holds a credit. The token takes one credit of every port and
travels as a one-bit flag beside the network pipeline. Two edges after it
enters the network input register it is written into all 16 port FIFOs as an
entry with coordinate 16'hFFFF and value 8'h00, so it follows every earlier
nonzero of its port and precedes every later one. The beat advances in the
cycle in which the token is sent, and the tile counts it in its ``pass_ends``
register. A token is never sent in the same cycle as a lane
of its beat, so an end-of-pass beat with hitting lanes spends at least two
cycles in the grant.

The token lets every PE see the end of a pass in order with its nonzeros. No
signal outside the nonzero path could do this, because it would race nonzeros
still queued in a beat FIFO, and a lane at 16'hFFFF is retired inside the tile.
Every PE returns its results of the pass in coordinate order and then one
marker, which it sends only after it has taken the token of the pass.

Because the token needs a credit on every port, a PE that holds
``pe_dst_ready`` low delays the token of its whole tile. The rule on
``pe_dst_ready`` keeps this from closing a loop with the merge trees. A PE that
has not yet taken the token of the pass it is receiving never holds
``pe_dst_ready`` low waiting for ``pe_ret_ready``. The Salvia-SGX Interfaces
document states the rule in its Section 4, and the Salvia-SGX Design Review
works a case through it in its Section 3.

The credit loops, the grant, the token and the return path have been
model-checked at the smallest sizes at which their requests collide, and no
fault was found. The models keep every FIFO within its entries, grant every
hitting lane exactly once in lane order and always drain. A PE that returns
during its pass and waits on ``pe_ret_ready`` deadlocks the row, which
confirms the rule above. The Salvia-SGX Model Checking document gives the
models and the choices made in writing them in its Sections 2 to 4.

10 Merge trees
==============

Both trees are built from ``sgx_merge_node``. Each node input has a buffer of
``MERGE_DEPTH`` entries. Its ready is registered from the buffer occupancy and
means room for one transfer, and the node outputs are registers.

The tile tree has 15 one-wide nodes over the 16 PE returns. PE p is on leaf p,
and the first level pairs leaves 0 and 1, 2 and 3, and so on. A node emits the
smaller head of its two inputs, and the head of the lower input when the
coordinates are equal, so the tile's result stream is sorted by coordinate and
then by PE index. A marker head waits until the other input also shows a
marker, and two marker heads leave as one marker. The tile stream thus carries
exactly one marker per pass, after the results of the pass, at up to one
result per cycle.

The top tree has 7 two-wide nodes over the 8 tile streams, with tile k on leaf
k. Each input buffer holds ``MERGE_DEPTH`` pairs, and ready means room for a
pair. A node emits up to two results per cycle in coordinate order. On equal
coordinates slot 0 comes from the lower input and slot 1 from the upper one,
so a run of equal coordinates from one tile does not limit the rate. Two marker
heads leave as one marker, and a marker is always the last valid slot of its
pair, so a pair never spans two passes. The root drives ``gather_*`` at up to
two results per cycle, with exactly one marker per pass.

``MERGE_DEPTH`` is 2 to 4. With a registered ready, a depth of 1 halves the
rate of a node, because the input sees free room one cycle late, so 1 is
rejected at elaboration. The depth is set for each level from the trial
synthesis, as the value whose cell count lies nearest the planned size. The
tile keeps 2, with 30,779 cells against the planned 28,000, since every step
of depth moves it further away. The top takes 4, with 14,783 cells of its own
against the planned 16,000, where 2 and 3 gave 11,404 and 12,413. At the top
a depth of 2 gives about 1.83 results per cycle in the power virus when each
PE returns one result a pass at a random coordinate distinct from the other
PEs', below the 1.9 of Section 16, so a top at depth 2 misses that section.
Depths 3 and 4 give 1.97. The trial synthesis run record gives the counts,
and the run record of the gather rate and the merge depth gives the rates. The tile instantiates its tree with its own
default, because the top sets no parameter of the tile. The depth moves the size more
than any other parameter. Each step of depth adds 960 flops to each tile
(15 nodes x 2 inputs x 32 bits) and 896 flops to the top (7 x 2 x 64 bits).
At 0.36 um\ :sup:`2` a flop, that is about 350 um\ :sup:`2` of cells in each
tile, or about 670 um\ :sup:`2` of core at 52% utilization, 7% of the tile.

A PE that never sends its marker stops both merge trees, because every node
waits for a head on each input.

11 Register port and table bus
==============================

The register port is a four-phase request and acknowledge interface on
``reg_clk``. The front end (``sgx_regport``) captures the request and passes
its level through a synchronizer into ``clk``. The core side performs the
access on the table bus of the addressed tile, or reads a top register, and
returns an acknowledge level through a second synchronizer into ``reg_clk``.
Address and data cross as held data qualified by the two levels, because the
host holds them while ``reg_req`` is high. The Salvia-SGX Interfaces document
gives the handshake, the address map and the registers in its Section 7.

Each tile has its own table bus (``tbl_we``, ``tbl_addr``, ``tbl_wdata`` and
``tbl_rdata``). The tile registers the bus at its south edge in every cycle and
performs a write one edge later. ``tbl_rdata`` is a register that holds the
tile register addressed by the registered ``tbl_addr``. The core side waits a
fixed number of cycles for the read data and raises its acknowledge only after
the access has taken place in the tile.

A table write takes effect for the beats that enter the compare register after
it. A beat accepted earlier can still wait in a beat FIFO after the stream has
gone idle, behind a stalled PE. The top status register therefore holds a
stream-busy bit, set while the stream input or skid register holds a beat or
any tile's broadcast credit counter is below 5. When it is clear, every
accepted nonzero has passed its compare register. Software that needs defined
routing reads the bit clear before it writes a table.

The core side of the handshake is reset by ``reg_rst_n`` synchronized into
``clk``, not by the core reset, and it keeps its state through a core reset. It
starts no access while the core reset is active. An access that has started
but is not yet acknowledged when the core reset begins is performed again in
full after the reset, and only then acknowledged, so a write is never cleared
by a reset that began before its acknowledge.

The core side leaves a register reset one or two ``clk`` cycles after
``reg_rst_n`` rises, but the front end leaves it only two ``reg_clk`` edges
later. After a reset of the minimum two ``reg_clk`` cycles, the synchronized
request level of an access that the front end abandoned can therefore still
be high when the core side leaves reset. The core side holds an armed bit,
cleared by its reset and set while the request level is low, and launches only
when it is set. Without it the abandoned access was launched again and its
result answered the next request (``reg_reset`` testbench run, offsets of 3.85
to 4.60 ns after a ``reg_clk`` edge). A model of the handshake with both
resets, at the clocks' ratio of 5 to 6 ``clk`` edges per ``reg_clk`` cycle,
finds the same fault without the armed bit and none with it (Salvia-SGX Model
Checking, Section 7).

12 Timing budgets
=================

The port budgets of the top are set by this specification, and those of the
tile follow from them. Each interface's delay
applies to its ports in both directions, and the minimum delay is 0. Every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. The
budgets are given in the following table, with the time left inside the top,
which is the period less the delay and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 10 18 14 30

   * - Ports
     - Mode
     - Input and output delay
     - Clock
     - Left inside the top
   * - ``stream_*``, ``gather_*``
     - func
     - 375 ps
     - ``clk``
     - 534 ps
   * - ``pe_dst_*``
     - func
     - 420 ps
     - ``clk``
     - 489 ps
   * - ``pe_ret_*``
     - func
     - 470 ps
     - ``clk``
     - 439 ps
   * - ``act_*``
     - func
     - 515 ps
     - ``clk``
     - 394 ps
   * - ``reg_*``
     - func
     - 2.0 ns
     - ``reg_clk``
     - 2.97 ns
   * - every port
     - shift
     - 3.0 ns
     - its own clock
     - 6.97 ns

Every top port meets a buffer of the top before any tile pin, because a tile
pin at a top port is not accepted. The budgets of the tile are set from those
of the top in the tile's constraints. At the PE edge each is tightened by about
50 ps for the top's port buffer and wire, and at the south edge each is set
from the spine's wire to the tile. The constraints give the exact figures, and
a flat timing check across the hierarchy holds the sum to the top's budget.

13 Scan and clock gating
========================

Scan is full. Each tile has 8 chains of about 1,000 flops on ``scan_in[7:0]``
and ``scan_out[7:0]``. The top brings every tile chain out at its own ports,
chain 8k+c being chain c of tile k, and adds 8 chains of its own on ports 64
to 71. Chain 71 holds the ``reg_clk`` flops alone, and chains 64 to 70 hold
the ``clk`` flops of the top. No chain crosses a tile boundary or a clock. The
RTL ties ``scan_out`` low, and the chains are stitched in layout.

Clock gates are instances of ``sgx_icg``, which wraps ``ICGx2_ASAP7_75t_L``.
They gate the wide register banks that are written only on an enable: beat
FIFO entries, port FIFO entries, merge buffer entries and the activation
stages. The test enable of every gate is ``scan_en``, so every gate passes the
clock in shift mode. The gated registers then load data that belongs to no
beat, so the RTL's assertions in the beat FIFO, the grant, the network and
the port outputs are off from ``scan_en`` high until the next core reset.

In the tile's layout, a gate whose registers span more than 60 um is copied,
one copy for each part of its registers, with the same enable, test enable
and clock, so that each gate drives its registers without a buffer level
behind it. The copies are named after the gate with a ``_part`` suffix, and
the clock tree may then size every gate (mostly to ``ICGx8DC`` in SLVT). The
tile has 429 gates after layout against 323 in the netlist from synthesis,
and equivalence is proved on the result.

13.1 Clock trunk of the top
---------------------------

The top's ``clk`` reaches the eight tile clock pins through a trunk that the
layout script builds from the floorplan, a mirrored binary tree about the
spine's centre. The tile pins lie on one line, the spine's north edge at
y = 47.52 um, at x = 67.4 + 134.352k um, and the ``clk`` pin lies at the
south edge at x = 537.3 um. Every node of the trunk stands at the middle of
the pins that it serves, so every path from the pin to a tile has the same
cells and the same lengths: 470.4 um along the spine and 45.6 um up to the
tile. The levels are given in the following table; the figures are the
cells' centres.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 12 34

   * - Level
     - Cell (SLVT)
     - x (um)
     - y (um)
     - Drives
   * - root
     - ``BUFx16f``
     - 537.6
     - 0.7
     - two branches of 134.4 um
   * - repeater
     - ``BUFx12f``
     - 403.3, 672.0
     - 0.9
     - 134.4 um to a quarter point
   * - quarter point
     - ``BUFx12f``
     - 268.9, 806.4
     - 0.9
     - two branches of 134.4 um
   * - eighth point
     - ``BUFx12f``
     - 134.6, 403.3, 672.0, 940.7
     - 16
     - two tile taps and two spine taps, 67.2 um away
   * - tile tap
     - ``BUFx12f``
     - under each tile pin
     - 31
     - the tile's ``clk`` pin alone, 15 um above

The root's branches and the quarter points run in the spine's bottom rows,
the quarter points' branches 15 um higher and the eighth points' branches
halfway up the spine, so that no two levels of the trunk run side by side
along the spine, and the rise to the tiles is shared out among them at no
extra length. With the quarter points' branches in the bottom rows too, the
inner branch lay beside the repeater's wire, and sign-off's extraction,
which keeps coupling, read the inner tiles 7 ps after the outer ones. With
the tile taps at the pins, the eighth points' branches ran along the
spine's top edge among the PE ports' wires and detoured round them, and
their delay varied by 6 ps from tap to tap at sign-off; from taps halfway
up, each tap reaches its pin by one straight wire (record Clock 03). The
script finds the pins by query, places each cell on the free site nearest
its point and fixes it there, and the placer's cells are then legalized
around the trunk. The trunk's nets have a non-default rule of four times
the least spacing, which leaves two free tracks on each side, and single
width: the kit's M6 and M7 allow no width between 0.032 and 0.16 um, and
double-width nets read more coupling and the same resistance at sign-off.
The router keeps the nets on M6 and M7, with the nets of one level matched
in length to 1 um.

The spine's own ``clk`` sinks, the flops and clock gates of the stream
input, the broadcast stages, the merge tree, the activation stages and the
reset pipeline, join the tile whose pin lies nearest in x. Each merge node,
and the stream input with the broadcast stages at the centre, goes whole to
one tile by its mean x, so that no unit's own paths part at the trunk. The
spine's registers lie between x = 134 and 940 um, and tiles 0 and 7, whose
pins lie outside that span, take none. A tile with sinks gets a spine tap
buffer (``BUFx12f``) beside its tile tap, fed from the same eighth point,
and tiles 0 and 7 get one that drives nothing, so that every tile tap sees
the same load. The tree builder grows the trees behind the spine's clock
gates first and then the trees behind each spine tap, which count the time
behind the gates. Last, a delay line of ``BUFx12f`` at the head of each
spine tap's tree brings its registers' mean arrival at SS to within half a
buffer of the tile's registers: the tile pin's arrival plus the insertion
delay that the tile's timing model gives at the pin's slew (its
``max_clock_tree_path``, about 149.5 ps at SS). The stage stops where a tap
ends more than 8 ps from its tile. The register front end on ``reg_clk``
keeps a tree of its own from its pin.

The trunk's cells and wires are the same on every path, and ``scan_en``
changes no cell of it, so it is balanced at every corner and in both modes.
The spine's trees are balanced to the tiles at SS; at FF the delay line,
which is cell delay alone, scales with the tiles' own trees. The expected
arrival at the tile pins follows from the stage delays on the flow's
extracted wires at SS: about 28 ps for the root, 50 to 55 ps for each of the
three stages of 134 um and about 25 ps for the tile tap, some 205 ps, and so
about 355 ps at the registers of the tiles and of the spine. Build b13 of
record Clock 03, the layout of this flow, read the pins at 197.5 to
199.2 ps on the flow's extraction and the top's registers at 341.2 ps on
the mean; sign-off's extraction reads the pins about 12 ps later. The
``make trunk-arrivals`` check reads the eight pins' arrivals in both modes
at SS and at FF, on sign-off's parasitics in a full sign-off, and fails
where they lie more than 5 ps apart. In the sign-off of Release 1.3 they
lay 209.1 to 213.3 ps at SS and 151.7 to 155.0 ps at FF, 4.2 and 3.3 ps
apart (Salvia-SGX Integration, Section 3.2).

14 Floorplan
============

14.1 Tile
---------

The tile is a 3:2 rectangle at 52% utilization, a low figure because the
crossbar is bound by its wiring. The estimate starts from 7,000 scan flops at
0.36 um\ :sup:`2` and 21,000 other cells at 0.11 um\ :sup:`2`, about
4,800 um\ :sup:`2` of cells. At 52% the core is about 9,200 um\ :sup:`2`, which
at 3:2 is about 117 x 78 um.

The trial synthesis gave about 5,200 um\ :sup:`2` of cells with scan, so the
outline grew to a die of 124.416 x 83.430 um (10,380 um\ :sup:`2`) with a
core of 123.552 x 82.350 um (10,175 um\ :sup:`2`), 51.9% utilized at the
floorplan. The clock tree and the hold repair bring the routed tile to
57.3%. These are the frozen outline's figures, measured by the tile's whole
sign-off in run tile-31-signoff (Runs, Section 1) of Release 1.3, whose tile
is that of Release 1.2, and whose outline and pins equal those of Release
1.0 and 1.1.

The forward path runs from south to north in bands. The beat FIFO and route
setup lie along the south edge under the ``bcast_*`` pins, followed by the
grant band, the network, and the port FIFOs along the north edge under their
PE pins. Lane i and port i sit at x = (i + 0.5) W/16 for a tile width W, so
the longest exchange of the network, 8 lanes apart, spans half the width. The
merge tree runs the other way. Its leaves sit in the north band beside their
return pins, and its levels step down to the ``res_*`` pins at the south
centre. ``clk`` enters at the south centre. The tile routes on M1 to M6.

The pins of each edge are counted in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Groups
     - Signal pins
   * - north
     - PE destination (416), PE return (544)
     - 960
   * - south
     - broadcast (401), result (34), table bus (38), clock, reset and scan (19)
     - 492

The 60 pins of port p (26 destination and 34 return) lie in the sixteenth of
the north edge above port p, destination pins first, on M3 and M5. At a width
of 117 um that sixteenth is 7.3 um wide and offers about 200 M3 tracks at
36 nm and 150 M5 tracks at 48 nm for its 60 pins.

14.2 Top
--------

The top was planned at about 1,016 x 129 um, from a tile of 117 x 78 um.
From south to north it holds the spine, the row of tiles and a port strip.
Eight tiles at a pitch of the tile width plus a channel of at most 10 um, the
most that the requirements allow, and about 5 um at each end set the width.
With the frozen tile, positions on the 0.432 um site step give a pitch of
134.352 um, channels of 9.936 um and tile k at x = 5.184 + 134.352k um. The
die is 1,075.248 x 136.080 um (146,320 um\ :sup:`2`): the spine's 47.52 um,
the tile band, one spare row and the strip's 16 rows (4.32 um). Run
top-13-signoff (Runs, Section 1) measured these figures, with 60.6% of the
core covered by the tiles and the top's own cells.

The spine height is set by its busiest cut, between a quarter point and the
centre, which about 865 horizontal wires cross: 400 of the broadcast, 257 of
the activation bus, about 170 of the merge tree and about 40 of control. They
run on M4 and M6, because M2 is too slow for spans of hundreds of microns and
the top has only M7 over the tiles. The spine is 170 rows of 0.27 um, or
45.9 um, which gives 956 M4 tracks at 48 nm and 717 M6 tracks at 64 nm. The
865 wires take about 52% of these 1,673 tracks, and the rest is left to the
power straps, the spine's own cells and detours. The first global route of the
top checks this figure.

The stream input register, both broadcast registers and the credit counters
sit together at the spine centre behind the ``stream_*`` pins, so each
broadcast half runs once to its four tiles, about 490 um at most. The first
level of the top merge tree sits under each tile pair, the second at a quarter
and three quarters of the width, and the root at the centre behind the
``gather_*`` pins. The activation stages sit about 200 um in from the west and
east edges, so each end span of about 200 um fits the 394 ps left after the
port budget, and the end spans run on M6. The middle span between the stages
is about 616 um long and has a full cycle.

The port strip is 16 rows (4.32 um) along the north edge. It holds the 7,680
PE port buffers, each under its top pin and over its tile pin. The buffers
of tile inputs are delay cells. Ahead of the top's hold repair, each buffer
whose hold at FF is short grows one size while its paths keep the repair's
setup, so the tiles that the clock tree reaches late need no second cell.
The top routes on M1 to M7.

15 Power
========

The supply is 0.7 V at the typical corner. Supply comes only from the package
bumps, which lie on a 50 um grid with VDD and VSS alternating as a
checkerboard, so each rail has one bump per 5,000 um\ :sup:`2`. Each bump is a
16 um square landing on M9.

The requirements limit the static drop to 3% per rail at 1.25 times the
power-virus power. The drop is linear in the current, so this is
3% / 1.25 = 2.4% at the virus power. The drops of the two levels add, and the
limit is shared as 0.8% for the tile (from its pins to its cells) and 1.6% for
the top (from the bumps to the tile pins and its own cells) on each rail,
5.6 mV and 11.2 mV at 0.7 V.

At an estimated 3.6 W/mm\ :sup:`2` at 1.25 times the virus power, a bump
drains 3.6 W/mm\ :sup:`2` x 5,000 um\ :sup:`2` = 18 mW, or about 26 mA at
0.7 V. The die is only about 129 um tall, so at the worst alignment in y only
two bump rows land on it. Each row holds 10 or 11 bumps of each rail across
1,016 um, so 20 to 22 bumps carry the die's 0.67 A
(3.6 W/mm\ :sup:`2` x 0.131 mm\ :sup:`2` / 0.7 V), about 31 to 34 mA each.
M8 and M9 therefore give each rail at least 30% coverage.

The tile grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are
its supply pins. The top grid has the same rails and straps in the spine and
the port strip, M7 straps over the whole die that cross every tile M6 strap,
and M8 and M9 straps under the bumps. Hot spots over the network and where
clock buffers crowd the flop rows are cleared with straps, vias and spread
clock buffers, never at the cost of timing.

In the tile the M5 straps stand in VDD and VSS pairs 0.072 um apart, each
0.216 um wide, on a pitch of 2.7 um, and the stacks from the M2 rails up to
them are arrays of plain cuts (6, 4 and 3 cuts in V2, V3 and V4). After the
clock tree is built, every clock buffer and clock gate is moved along its
row until it stands across a strap pair, so that both of its rails meet a
stack beside it. A clock buffer draws several times its neighbours'
current on every edge, and in Release 1.1 the 18 nm rail from such a buffer
to the nearest stack held about a third of the tile's worst drop.

In the top's spine and port strip the M5 straps repeat every 2.7 um for each
rail, as in the tile, in place of 10.8 um. The M8 straps are 0.96 um wide
on a 2.96 um pitch, which gives each rail 32% of the layer and brings a
strap of each rail within 1.5 um of every point of an M7 strap. The M9
straps stay 1.6 um wide on a 5.2 um pitch. Each clock gate of the top is
placed at the centre of its registers before the tree is built, so that it
stands at the root of its subtree. Record IR 01 gives the diagnosis that
led to these choices, and the README gives the drops that they reach at
each bump map.

The top's M7 straps come in VDD and VSS pairs of 0.544 um at the least
spacing of 0.072 um, on a pitch of 11.196 um, a twelfth of the tile pitch.
Every tile therefore has one pair astride its centre, where the grant logic
sits and where the sign-off's drop analysis feeds in the tile's current, one
point on each M6 pin strap. With the former 10.8 um pitch up to 2.2 um of
M6 lay between such a point and its M7 strap, and the top read 1.70% (VDD)
and 1.78% (VSS). The run record of the top's first whole sign-off gives the
figures before and after.

The sign-off run feeds the top at the bump points of a nominal bump map. The
bumps of one rail repeat every 100 um along a row, and tile k starts at
5.184 + 134.352k um, so the eight tiles see the map at x offsets of 5, 8, 11,
40, 43, 46, 74 and 77 um, with gaps of up to 28 um. The project's IR script
repeats the top's drop check for the map moved by 12.5, 25 and 37.5 um in y,
which covers the 50 um row pitch in quarter steps, and by 12.5 um in x, which
brings the largest gap between sampled x offsets down to 16 um. The tile must hold its
0.8% at the worst of these alignments. The run records of these alignment runs
give the drops.

16 Power virus
==============

The power virus is the testbench's ``workload`` run, and its activity is the
load of the IR-drop sign-off. It is defined as follows:

* Every lane and every PE destination port transfers in at least 95% of the
  cycles of the steady window.
* Values and coordinates are random. In every tile, lane i carries a
  coordinate inside the range of PE i, so no beat collides. Sorted random
  coordinates over 16 equal ranges would put about 3 lanes on one port and
  reach only about 32% busy.
* Passes are at least 40 beats long. Each pass costs one cycle for its token,
  1 in 41 cycles or 2.4%.
* ``pe_dst_ready`` and ``gather_ready`` stay high, and the PE returns keep the
  gather output at two results per cycle. Every PE returns at least one result
  a pass, at random coordinates.
* Every bit of the activation bus toggles in every cycle.

The run prints the figures in the following table, and its run record gives
their values.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Meaning
     - Limit
   * - ``lane_busy_min_pct``
     - Transfer share of the worst lane over the steady window
     - at least 95
   * - ``port_busy_min_pct``
     - Transfer share of the worst PE destination port
     - at least 95
   * - ``dst_latency_max_cycles``
     - Longest latency from the stream input to a PE port
     - at most 10
   * - ``gather_per_cycle``
     - Mean gather results per cycle over the steady window
     - at least 1.9

17 Budgets and risks
====================

The budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Budget
   * - Tile cells
     - About 30,800 synthesized and 36,700 placed (Section 17.1); the
       plan's estimate was 28,000, against a limit of 56,000
   * - Top cells of its own
     - About 14,900 synthesized and 39,300 placed (Section 17.1); the plan's
       estimate was 16,000, against a limit of 32,000
   * - Core period at SS
     - 937 ps with 28 ps uncertainty and 5% OCV
   * - Latency without contention
     - 7 cycles, against a limit of 10
   * - Grant loop
     - One cycle, about 15 gate levels with a fanout of 16 both ways
   * - Broadcast span
     - About 490 um from the centre registers to the farthest tile
   * - Credit loops
     - 4 cycles, with 5 credits and 5 entries
   * - ``MERGE_DEPTH``
     - 2 in the tile and 4 in the top, within 2 to 4
   * - SLVT share
     - At most 25% of the cells of each level
   * - IR drop at the virus power
     - Tile 0.8%, top 1.6%, per rail
   * - Tile outline
     - About 117 x 78 um, set by the trial synthesis

The estimate of 7,000 flops per tile is below the registers that this
specification names. A count of them at a ``MERGE_DEPTH`` of 2 is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Registers
     - Arithmetic
     - Flops
   * - Beat FIFO
     - 5 x 400
     - 2,000
   * - Compare register
     - 16 x 42
     - 672
   * - Route register
     - 16 x 30 + 120 + flags
     - about 600
   * - Network input and middle registers
     - 16 x 33 + 16 x 28
     - about 980
   * - Port FIFOs
     - 16 x 5 x 24
     - 1,920
   * - Merge buffers and node outputs
     - 15 x 2 x 2 x 32 + 15 x 33
     - about 2,420
   * - Tables, counters, table bus, credits and control
     - 272 + 32 + 38 + others
     - about 600
   * - Total
     -
     - about 9,200

The difference of about 2,200 flops is about 790 um\ :sup:`2` of cells, or
about 1,500 um\ :sup:`2` of core at 52%, some 16% of the estimated tile. The
trial synthesis decides the outline.

17.1 Placed cells
-----------------

The plan estimated 28,000 cells for the tile and 16,000 for the top's own
logic, about 240,000 placed cells in all. The layouts of Release 1.3 (record
Release 06; the tile is that of Release 1.2) hold the cells in the following table, counted by ``make census``
on each level's final database, without fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Kind
     - Tile
     - Top
     - All levels
   * - Logic from synthesis
     - 20,470
     - 8,591
     - 172,351
   * - Scan flops
     - 9,541
     - 5,425
     - 81,753
   * - Clock gates
     - 385
     - 73
     - 3,153
   * - Port buffers
     - 1,451
     - 8,853
     - 20,461
   * - Tap cells
     - 1,224
     - 4,527
     - 14,319
   * - Tie cells
     - 7
     - 0
     - 56
   * - Clock buffers
     - 121
     - 333
     - 1,301
   * - Hold delay cells
     - 1,554
     - 1,182
     - 13,614
   * - Repair buffers and rebuilt logic
     - 1,882
     - 10,287
     - 25,343
   * - Placed cells
     - 36,635
     - 39,271
     - 332,351
   * - Placed cells without taps
     - 35,411
     - 34,744
     - 318,032
   * - Cells from synthesis
     - 30,730
     - 14,905
     - 260,745

The tile synthesizes to 10% more cells than the estimate, because it holds
9,541 flops against the estimate's 7,000 (Section 17 counts the registers
that this specification names). Layout adds one port buffer for each of its
1,452 signal pins, taps every 25 um along each row, and about 1,900 repair
cells. The clock tree adds 121 buffers and copies clock gates (Section 13).
Hold repair adds 1,554 delay cells, mostly on the broadcast, PE return and
scan shift paths, since every port path starts at the mean clock arrival
and the 5% derates act on the whole clock path.

The top synthesizes to 7% fewer cells than the estimate. Its layout adds
the 7,680 buffers of the port strip, one for each PE pin of the tiles, and
1,173 more at its own ports. Its rows span 1,074 um, and their taps are
4,527 cells. The broadcast, the merge tree and the activation bus run up to
490 um along the spine, and repair buffers them with about 10,300 cells,
which is most of the difference. The clock trunk and the spine's trees are
333 buffers (Section 13.1). The hold steps add 1,182 delay cells, most of
them on the stream inputs, whose paths start at the mean clock arrival.
The PE buffers of the strip are themselves delay cells, grown where needed
(Section 14), so the PE paths need no second cell.

The planned size of the design is therefore about 36,600 placed cells in
each tile and about 39,300 in the top, or about 332,000 placed cells in all
(318,000 without taps). Neither level was padded or cut to meet the earlier
estimate.

The risks are listed in the following table with the run that judges each.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Risk
     - Judged by
   * - Grant loop in one cycle with a fanout of 16 both ways
     - Tile placement at SS
   * - Second route stage, with fanouts of 16 and 17 on the comparator inputs
     - Tile placement at SS
   * - Exchange wiring of the network, up to half the tile width
     - Tile placement at SS
   * - 960 signal pins on the PE edge of each tile
     - Tile placement at SS
   * - Merge compare-and-select paths
     - Tile placement at SS, top placement at SS
   * - 400-bit broadcast across the row
     - Top global route, top placement at SS
   * - Tile flop count above the estimate
     - Trial synthesis
   * - IR drop at the worst bump alignment
     - IR alignment runs of the top

18 RTL status
=============

The RTL is frozen (Section 2), and the outline of each level is one of the
sign-off limits. Figures in this specification that depend on layout name
the run that measured them, and the records of those runs give the detail.
The one late change, the counter clear of Section 19.1, was made in Release
1.1 as an ECO and is folded into the RTL and the testbench from Release
1.2, whose layouts the flow builds from that RTL. A later change is made as
patches that the build applies to a copy, with the ECO stage on the
release's routed tile, whose final DEF files the build checks against
their hashes first.

19 Late changes
===============

19.1 Counter clear (Release 1.1)
--------------------------------

Release 1.0 cleared the tile counters ``serialized_beats`` and ``pass_ends``
only by a core reset, which also clears the boundary tables. Software clears
the counts between inference passes, so in Release 1.1 a write to either
counter clears that counter, whatever the written data. The other counter,
the boundaries, the address map, the ports, the pins and the clocks are
unchanged, and no register is added. Saturation at 16'hFFFF, the clear by a
core reset and the register reset that leaves both counters are kept.

The tile performs the clear at the edge at which it would perform a boundary
write, one edge after it samples ``tbl_we``. A beat counted at that same edge
is counted after the clear, so the counter reads 1 and no beat is lost. The
read register keeps its rule of taking the value ahead of a write on the same
edge, so a read one cycle after the clear returns 0, or 1 when a beat was
counted at the edge of the clear. A counter counts a beat one edge after the
beat leaves the route register. The Salvia-SGX Interfaces document gives the
outcome for the host, the procedure for exact counts per pass and the
outcome with the resets in its Sections 7.2, 7.6 and 10.3.

Release 1.1 made the change as an ECO on the routed tile of Release 1.0,
and Release 1.2 folds it into the RTL and the testbench. In Release 1.1 the
frozen RTL and layout scripts stayed as they were, so that the build still
made the Release 1.0 databases. The change to the RTL and to the testbench is a patch
that the build applies to a copy, and the ECO stage takes the resynthesized
logic of the two counters into the routed tile. The top's own layout is not
changed, and it is signed off with the views of the changed tile.
