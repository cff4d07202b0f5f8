======================
Salvia-SGX Interfaces
======================

1 Ports of the top
==================

The top (``sgx_top``) takes the stream and delivers the gather output and the
register port at its south edge. It connects the 128 PEs at its north edge and
passes the activation bus from its west edge to its east edge. Its ports are
given in the following table. Lane, slot or PE n of a packed vector occupies
bits [W*n+W-1 : W*n], where W is 1 for valid and ready bits, 8 for values and
16 for coordinates and partial sums. PE n = 16k + p is port p of tile k.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Width
     - Dir.
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, period 0.937 ns in functional mode and 10 ns in shift mode
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low (Section 8)
   * - ``stream_valid``
     - 16
     - in
     - ``clk``
     - Lane valid bits
   * - ``stream_value``
     - 128
     - in
     - ``clk``
     - FP8 value of each lane
   * - ``stream_coord``
     - 256
     - in
     - ``clk``
     - Coordinate of each lane
   * - ``stream_ready``
     - 1
     - out
     - ``clk``
     - The top takes a beat, driven from a register
   * - ``gather_valid``
     - 2
     - out
     - ``clk``
     - Slot valid bits
   * - ``gather_psum``
     - 32
     - out
     - ``clk``
     - BF16 partial sum of each slot
   * - ``gather_coord``
     - 32
     - out
     - ``clk``
     - Coordinate of each slot
   * - ``gather_ready``
     - 1
     - in
     - ``clk``
     - The consumer takes the valid slots
   * - ``pe_dst_valid``
     - 128
     - out
     - ``clk``
     - A nonzero or token is offered to each PE
   * - ``pe_dst_value``
     - 1024
     - out
     - ``clk``
     - FP8 value for each PE
   * - ``pe_dst_coord``
     - 2048
     - out
     - ``clk``
     - Coordinate for each PE
   * - ``pe_dst_ready``
     - 128
     - in
     - ``clk``
     - Each PE takes its nonzero or token
   * - ``pe_ret_valid``
     - 128
     - in
     - ``clk``
     - A result or marker is offered by each PE
   * - ``pe_ret_psum``
     - 2048
     - in
     - ``clk``
     - BF16 partial sum from each PE
   * - ``pe_ret_coord``
     - 2048
     - in
     - ``clk``
     - Coordinate from each PE
   * - ``pe_ret_ready``
     - 128
     - out
     - ``clk``
     - The top takes each PE's result, driven from a register
   * - ``act_in_valid``
     - 1
     - in
     - ``clk``
     - Activation beat valid, west edge
   * - ``act_in_data``
     - 256
     - in
     - ``clk``
     - Activation data, west edge
   * - ``act_out_valid``
     - 1
     - out
     - ``clk``
     - Activation beat valid, east edge
   * - ``act_out_data``
     - 256
     - out
     - ``clk``
     - Activation data, east edge
   * - ``reg_clk``
     - 1
     - in
     -
     - Register clock, period 5.0 ns in functional mode and 10 ns in shift
       mode, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - Register reset, active low (Section 7.5)
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - Request level of the four-phase handshake
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 9
     - in
     - ``reg_clk``
     - Register address
   * - ``reg_wdata``
     - 16
     - in
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - Acknowledge level, driven from a register
   * - ``reg_rdata``
     - 16
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - 1
     - in
     -
     - Shift enable and test enable of every clock gate (Section 9)
   * - ``scan_in``
     - 72
     - in
     - chain clock
     - Scan chain inputs
   * - ``scan_out``
     - 72
     - out
     - chain clock
     - Scan chain outputs

A valid/ready transfer takes place at a rising edge of ``clk`` at which valid
and ready are both high. Every valid and ready output of the block is driven
from a register, and the block holds an offered output until it is taken. The
block does not interpret values or partial sums, and it passes them unchanged.

2 Stream input
==============

The stream buffer sends beats of 16 lanes. A beat transfers at an edge at
which ``stream_ready`` and at least one bit of ``stream_valid`` are high. A
skid entry absorbs the beat in flight when ``stream_ready`` falls, so a beat
offered while ``stream_ready`` is high is always taken. A beat that has not
transferred may be changed or withdrawn.

Invalid lanes may be anywhere in a beat. The coordinates of the valid lanes
are nondecreasing in lane index. Coordinate 16'hFFFF is reserved for the end
of a pass. A beat in which any valid lane carries 16'hFFFF is an end-of-pass
beat, and its other valid lanes belong to the pass that it ends. A beat ends
at most one pass, whatever the number of its lanes at 16'hFFFF. A pass may be
empty.

In each tile a valid lane with coordinate c hits when b0 <= c < b16, with
unsigned comparisons against the tile's boundaries (Section 7.2). It then goes
to PE p of the tile, where p is the number of boundaries b1 to b15 that are at
most c. A nonzero is delivered once to that PE in every tile where it hits, so
to at most eight PEs, and to no PE of a tile where it misses. A lane at
16'hFFFF never hits. The tables need not be sorted, and for any contents a
nonzero reaches at most one PE per tile.

With no contention a nonzero transferred at edge 0 is at the head of its port
FIFO after edge 7, where ``pe_dst_valid`` rises. The limit is 10 cycles.

A beat whose valid lanes are out of coordinate order is delivered by the same
rule. A tile in which the destinations of the beat's hitting lanes are not
nondecreasing in lane index serializes the beat and counts it in
``serialized_beats`` (Section 7.2). Its PEs receive the beat's nonzeros in
lane order.

3 Gather output
===============

Slot s occupies ``gather_valid[s]``, ``gather_psum[16s+15:16s]`` and
``gather_coord[16s+15:16s]``. A transfer takes place at an edge at which
``gather_ready`` and ``gather_valid[0]`` are high, and it carries every valid
slot. ``gather_valid[1]`` is high only with ``gather_valid[0]``, and the
coordinate in slot 0 is at most the one in slot 1. ``gather_ready`` may be
held low for any time.

For every pass the output carries the results of all 128 PEs in
nondecreasing coordinate order, followed by exactly one marker with coordinate
16'hFFFF and partial sum 16'h0000. The marker is the last valid slot of its
transfer. It is either in slot 1 after a result of the same pass, or in slot 0
with slot 1 invalid. The results of the next pass follow it. The order among
results with equal coordinates is free, so a checker compares them as a
multiset for each coordinate. The output can sustain two results per cycle.

4 PE destination
================

PE n receives nonzeros on ``pe_dst_valid[n]``, ``pe_dst_value[8n+7:8n]`` and
``pe_dst_coord[16n+15:16n]`` and takes each with ``pe_dst_ready[n]``. The
outputs come from the head register of the port FIFO.

Each port delivers the nonzeros of different beats in stream order and those
of one beat in lane order, one per cycle. Lanes of one beat that go to one PE
therefore arrive lowest lane first.

After the last nonzero of every pass, every port of every tile delivers
exactly one token, an entry with coordinate 16'hFFFF and value 8'h00. A PE
that received no nonzero of the pass still receives the token. The token
follows every nonzero of its pass and precedes every nonzero of the next pass.
Coordinate 16'hFFFF reaches a PE only as a token.

A PE must keep to the following rule on ``pe_dst_ready``. While it has not yet
taken the token of the pass it is receiving, it must never hold
``pe_dst_ready`` low waiting for ``pe_ret_ready``. After it has taken a token
it may hold ``pe_dst_ready`` low, and so hold off the first nonzero of the next
pass, until its results of the earlier passes have been returned. For any
other reason it may hold ``pe_dst_ready`` low only for a bounded time. Note
that a PE that holds ``pe_dst_ready`` low in the end stalls the stream for
every tile, and that the token of a tile waits until every port of the tile
has room.

5 PE return
===========

PE n returns results on ``pe_ret_valid[n]``, ``pe_ret_psum[16n+15:16n]`` and
``pe_ret_coord[16n+15:16n]``. ``pe_ret_ready[n]`` means room for one result.
The block takes a result only at the edge at which both are high. A result
that has not been taken may be changed or withdrawn.

For every pass a PE returns its results in nondecreasing coordinate order,
with coordinates below 16'hFFFF, and then exactly one marker with coordinate
16'hFFFF and partial sum 16'h0000. It sends the marker only after it has taken
the token of the pass. A PE with no result in a pass sends the marker alone.
Its results of the next pass follow the marker.

A PE that never sends its marker for a pass stops both merge trees. No marker
of that pass and no result of a later pass then leaves the gather output, and
``pe_ret_ready`` falls for the other PEs as the merge buffers fill.

6 Activation bus
================

The activation bus passes from the west edge to the east edge through exactly
two register stages. A beat sampled on ``act_in_valid`` and ``act_in_data`` at
edge n is driven on ``act_out_valid`` and ``act_out_data`` after edge n+1 and
is sampled by the receiver at edge n+2. The valid bit moves every cycle. The
data stages load only when their valid bit is high, so while
``act_out_valid`` is low ``act_out_data`` holds the data of the last valid
beat.

The bus has no ready and no reset. It passes every beat through a core reset
and in the first cycle after it, and a register reset has no effect on it.
After power-up ``act_out_valid`` is defined once ``act_in_valid`` has been
sampled at two edges.

7 Register port
===============

7.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. An access takes
the following steps:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. It does so only while ``reg_ack`` is low.
2. The block performs the access and raises ``reg_ack``. After a read
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``. It holds ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` until then.
4. The block lowers ``reg_ack``. The host may raise the next request once
   ``reg_ack`` is low.

``reg_clk`` may be stopped while ``reg_req`` and ``reg_ack`` are both low. The
port serves the next access normally once the clock runs again.

Requests are served one at a time, so no two accesses meet. The host must not
rely on a count of cycles between ``reg_req`` and ``reg_ack``, which is set by
the following path. The front end samples the request on ``reg_clk``, the
request level crosses two synchronizer stages into ``clk``,
the core side performs the access in a fixed number of ``clk`` cycles, the
acknowledge level crosses two synchronizer stages into ``reg_clk``, and
``reg_ack`` rises from a register. The fall of ``reg_ack`` follows the fall of
``reg_req`` along the same path without the access. Each crossing can take
one cycle more, depending on the phase of the two clocks. The host therefore
waits for ``reg_ack``. The run record of the ``registers`` testbench run gives
the measured range.

7.2 Address map and registers
-----------------------------

The address map of ``reg_addr[8:0]`` is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Address
     - Contents
   * - 0x000 to 0x0FF
     - Tile space. Tile k = ``reg_addr[7:5]``, tile register
       r = ``reg_addr[4:0]``, so the address is 32k + r.
   * - 0x100
     - Identification register of the top
   * - 0x101
     - Status register of the top
   * - 0x102 to 0x1FF
     - Reserved. Reads return 0 and writes are ignored.

The registers of each tile are given in the following table. The reset values
are those after a core reset. A register reset does not change them.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 12 36

   * - r
     - Name
     - Access
     - Reset
     - Meaning
   * - 0 to 16
     - ``boundary0`` to ``boundary16``
     - read, write
     - 16'h0000
     - Boundaries b0 to b16 of the route setup
   * - 17
     - ``serialized_beats``
     - read, write clears
     - 16'h0000
     - Beats that the tile serialized because the destinations of their
       hitting lanes were out of lane order
   * - 18
     - ``pass_ends``
     - read, write clears
     - 16'h0000
     - End-of-pass beats
   * - 19 to 31
     - reserved
     - read only
     - 16'h0000
     - Reads return 0 and writes are ignored

The two counters count each beat once, and saturate at 16'hFFFF. A counter
counts a beat at the edge after the one at which the beat leaves the route
register, that is, the edge after its last lane or its end-of-pass token
enters the network input register. A core reset clears both. A write to
either counter clears that counter and leaves the other, whatever the written
data, so that software can clear the counts between inference passes without
a core reset, which would also clear the boundaries. A register reset leaves
both counters unchanged. A read during traffic returns the count at one edge
during the access. The clear was added in Release 1.1 (Section 7.6).

The registers of the top are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 12 42

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x100
     - ``identification``
     - read only
     - 16'h5347
     - Constant
   * - 0x101
     - ``status``
     - read only
     - 16'h0000
     - Bit 0 is ``stream_busy`` (Section 7.3). Bits 15 to 1 read 0.

Every access is acknowledged. A write to a read-only or reserved address is
ignored, and a write to a counter clears it.

7.3 Stream busy and table writes
--------------------------------

``stream_busy`` is high while the stream input or skid register of the top
holds a beat or the broadcast credit counter of any tile is below 5. While it
is high, accepted nonzeros may not yet have been routed. A read of ``status``
samples the bit once during the access.

A table write takes effect for every beat accepted on the stream after
``reg_ack`` of the write has risen. A beat accepted earlier, and not yet past
its compare register when the write takes place, is routed in each tile with
either the old or the new value of the written boundary, and which one is
free. It still reaches at most one PE of each tile. Software that needs
defined routing stops the stream, reads ``status`` until ``stream_busy`` is
0, writes the tables and then resumes the stream.

7.4 Core reset and register accesses
------------------------------------

The core side of the handshake keeps its state through a core reset, which
occupies edges A+5 to R+4 of Section 8. It follows these rules:

* It starts no access while the core reset is active.
* An access that it has started but not yet acknowledged when the core reset
  begins is performed again in full after the reset, and only then
  acknowledged. Such a write holds its value after the reset, and such a read
  returns the value after the reset.
* An acknowledge that it gave before the core reset stays until the request
  falls, with ``reg_rdata`` unchanged.
* A request raised during the core reset is served exactly once after it.

The acknowledge takes up to four ``reg_clk`` cycles to cross, so ``reg_ack``
of an access acknowledged just before the core reset can rise after ``rst_n``
has fallen. For the host the outcome of a boundary write is therefore as
follows. A write whose ``reg_ack`` rises before ``rst_n`` falls is cleared by
the reset. A write whose ``reg_ack`` rises later than four ``reg_clk`` cycles
after edge R+4 holds its value. For a write whose ``reg_ack`` rises between
these two points either outcome is allowed, and a read in that window returns
the value from before or after the reset.

7.5 Register reset
------------------

``reg_rst_n`` is sampled by a reset synchronizer in ``reg_clk``. Let edge B be
the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is sampled low and
edge S the first at which it is sampled high again. The front end takes its
reset at edges B+2 to S+1, and ``reg_ack`` is low after edge B+2. The core
side of the handshake is reset by ``reg_rst_n`` through a second synchronizer
in ``clk``, and it leaves reset before the front end. It then launches an
access only after it has seen the request level low, so an access that the
front end abandoned or acknowledged before the reset is not performed again.

A register reset alone has the following outcome:

* The tables, the counters, the status and all traffic are unchanged.
* ``reg_ack`` can still rise at edge B or B+1, and an access whose
  ``reg_ack`` has not risen by edge B+1 is abandoned without an acknowledge.
  A write in progress may or may not take effect.
* During a register reset the host may lower ``reg_req`` at any time, whether
  or not ``reg_ack`` has risen. A host that has seen ``reg_ack`` lowers
  ``reg_req`` during the reset.
* A request that is high at edge S+2 is served once, whether or not it was
  acknowledged before the reset. A request raised in the first cycle after
  ``reg_rst_n`` rises is served once.

``reg_rst_n`` is held low for at least two ``reg_clk`` cycles. After a reset
of exactly two cycles, edge B+2 is edge S, so ``reg_ack`` of an access made
before the reset can still be high in the first cycle after ``reg_rst_n``
rises. As in Section 7.1, the host raises its next request only once
``reg_ack`` is low.

7.6 Counter clear
-----------------

A write to ``serialized_beats`` or ``pass_ends`` raises ``tbl_we`` of its tile
at exactly one sample edge, as every write to a tile register does (Section
10.3). The counter is cleared at the edge at which the tile performs the
write, and a beat that the counter counts at that same edge is counted after
the clear. The counter then reads 1, so no beat counted at or after the edge
of the clear is lost. A clear of a saturated counter leaves 16'h0000, or
16'h0001 with a beat at the same edge. A clear leaves the other counter and
the other tiles unchanged.

For the host the clear takes place at one edge after the request is sampled
and before ``reg_ack`` rises. Every beat accepted on the stream after
``reg_ack`` of the clear has risen is counted in the new value. A beat
accepted earlier that has not been counted when ``reg_req`` rises may be
counted before or after the clear, and which one is free.

A read and a clear are two accesses, and a beat counted between the edges
of the two is in neither value. ``stream_busy`` low does not mean that every
beat is counted, because a beat that has passed its compare register can
still wait in the route register behind a stalled PE. Software that needs
the exact count of each pass therefore stops the stream after the
end-of-pass beat of the pass, and waits until the marker of that pass has
left the gather output. Every beat of the pass has then been counted in every
tile, since a PE returns its marker only after it has taken the token, and
the token is counted one edge after it leaves the route register. Software
then reads the counters, clears them and resumes the stream.

A clear whose handshake overlaps a core reset follows Section 7.4. The core
side starts no access while the core reset is active, and an access that it
started is performed again after the reset. The counter then holds the beats
counted at or after one edge between edge U+1 of Section 10.4 and the rise of
``reg_ack``. ``serialized_beats`` reads 0 until the boundaries are loaded
again, because no lane hits with the boundaries at 0. An end-of-pass beat
accepted after the core reset and before ``reg_ack`` rises may or may not be
counted in ``pass_ends``. A clear whose ``reg_ack`` rises before ``rst_n``
falls is overtaken by the reset, which gives the same value. The same holds
for a clear raised in the first cycle after ``rst_n`` rises.

A register reset does not change the counters. A clear in progress when it
begins either took place, and the counter holds the beats counted since the
edge of the clear, or did not, and the counter holds its earlier count and
the beats since. A clear whose request is still high at edge S+2 of Section
7.5 is performed once after the reset, possibly for the second time, and the
counter then holds the beats counted since that clear. Software that needs
the clear repeats it after the reset.

The clear is a late change, made in Release 1.1 on the routed tile of Release
1.0. Before it, the tile ignored a write to either counter, and only a core
reset cleared them.

8 Core reset
============

``rst_n`` is sampled by a reset synchronizer in ``clk`` and reaches the core
through a pipeline of fixed depth. Let edge A be the first rising edge of
``clk`` at which ``rst_n`` is sampled low and edge R the first at which it is
sampled high again. When ``rst_n`` changes close to an edge, A or R can fall
one edge later. ``rst_n`` is held low for at least two ``clk`` cycles. The
timing is as follows:

* Every core register of the top and the tiles takes its reset value at edges
  A+5 to R+4.
* ``stream_ready``, ``gather_valid``, ``pe_dst_valid`` and ``pe_ret_ready``
  are low after edge A+4, so no transfer takes place at edges A+5 to R+4.
* ``stream_ready`` and ``pe_ret_ready`` rise at edge R+4, so the first transfer
  can take place at edge R+5.

A transfer at edge A+4 or earlier is taken normally. A core reset alone then
has the following outcome:

* Every nonzero, token and result still inside the block at edge A+5 is
  discarded. The pass in progress is lost, and the stream source starts a new
  pass after the reset.
* The boundary tables, the counters and ``status`` read 0. The broadcast and
  port credits are full.
* The activation bus is not affected (Section 6).
* Register accesses follow Section 7.4.

A reset held low for two cycles can be sampled low at a single edge, when A
falls one edge later and R does not. R is then A+1, every core register takes
its reset at edge A+5 alone, and the outcome is the same as for a longer reset.

The PEs must be reset with the same ``rst_n``, because the tokens and markers
held in the block are discarded.

The reset reaches the core four edges after it is sampled, so a transfer at
an edge up to A+4 is taken and then discarded at A+5, even when ``rst_n`` has
already risen. This happens to a transfer in the first cycle after ``rst_n``
rises when ``rst_n`` was sampled low at fewer than four edges. After a longer
reset, a beat offered on the stream in that cycle is taken at the first edge
at which ``stream_ready`` is high, R+5 at the earliest, and a result or marker
offered by a PE is taken at edge R+5 at the earliest. With the tables at 0 no
nonzero hits, so no nonzero is delivered until the tables are loaded. An
end-of-pass beat still delivers its token to every PE. A register request
raised in the first cycle after ``rst_n`` rises is served once, after the core
reset.

9 Scan
======

In shift mode ``scan_en`` is high and both clocks run with a period of 10 ns.
Chain c of tile k runs from ``scan_in[8k+c]`` to ``scan_out[8k+c]``. Chains 64
to 70 hold the ``clk`` flops of the top, and chain 71 holds the ``reg_clk``
flops alone. Every other chain is clocked by ``clk``. ``scan_en`` is also the
test enable of every clock gate, so every gate passes its clock in shift mode.
In functional mode ``scan_en`` is low and ``scan_in`` is ignored. The run
record of the scan insertion gives the chain lengths.

Shifting loads every register, so the traffic inside the block is lost.
After shift mode the block works again once ``rst_n`` and ``reg_rst_n`` have
both been applied (Sections 7.5 and 8), and its outputs are not defined
before that.

10 Ports of the tile
====================

The tile (``sgx_tile``) has the ports given in the following table. Its PE
ports are those of PEs 16k to 16k+15 of the top for tile k, with p in place
of n in Sections 4 and 5, and they follow the same rules.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir.
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, from the reset pipeline of the top
   * - ``scan_en``
     - 1
     - in
     - Shift enable and test enable of the clock gates
   * - ``scan_in``
     - 8
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - Scan chain outputs
   * - ``bcast_valid``
     - 16
     - in
     - Lane valid bits of the broadcast beat
   * - ``bcast_value``
     - 128
     - in
     - FP8 value of each lane
   * - ``bcast_coord``
     - 256
     - in
     - Coordinate of each lane
   * - ``bcast_retire``
     - 1
     - out
     - One broadcast credit returned, driven from a register
   * - ``tbl_we``
     - 1
     - in
     - Table write enable
   * - ``tbl_addr``
     - 5
     - in
     - Tile register address r
   * - ``tbl_wdata``
     - 16
     - in
     - Table write data
   * - ``tbl_rdata``
     - 16
     - out
     - Table read data, driven from a register
   * - ``res_valid``
     - 1
     - out
     - A result or marker is offered to the top
   * - ``res_psum``
     - 16
     - out
     - BF16 partial sum
   * - ``res_coord``
     - 16
     - out
     - Coordinate
   * - ``res_ready``
     - 1
     - in
     - The top takes the result
   * - ``pe_dst_valid``, ``pe_dst_value``, ``pe_dst_coord``, ``pe_dst_ready``
     - 16, 128, 256, 16
     - out, out, out, in
     - PE destination ports 0 to 15
   * - ``pe_ret_valid``, ``pe_ret_psum``, ``pe_ret_coord``, ``pe_ret_ready``
     - 16, 256, 256, 16
     - in, in, in, out
     - PE return ports 0 to 15

10.1 Broadcast
--------------

The top presents each beat on ``bcast_valid``, ``bcast_value`` and
``bcast_coord`` for exactly one cycle, with the lane layout of the stream. A
cycle in which no bit of ``bcast_valid`` is high carries no beat. The link has
no ready. The top holds one credit counter per tile, set to 5 by a core reset,
and sends a beat only while the counter of every tile is above zero, so at
most 5 beats are outstanding at a tile. The tile raises ``bcast_retire`` for
one cycle for every beat whose head moves into its compare register, and the
top returns one credit for each such cycle.

10.2 Result
-----------

``res_valid``, ``res_psum`` and ``res_coord`` come from the root registers of
the tile merge tree, and the top takes them with ``res_ready``, a register of
the top. For every pass the stream carries the results of the 16 PEs in
nondecreasing coordinate order, with results of equal coordinates in PE index
order, and then exactly one marker with coordinate 16'hFFFF and partial sum
16'h0000.

10.3 Table bus
--------------

The tile samples ``tbl_we``, ``tbl_addr`` and ``tbl_wdata`` at its south edge
at every edge. If ``tbl_we`` was sampled high at edge n and ``tbl_addr`` was 0
to 16, the addressed boundary takes ``tbl_wdata`` at edge n+1. If
``tbl_addr`` was 17 or 18, that counter is cleared at edge n+1 instead and
``tbl_wdata`` is ignored. A beat counted at edge n+1 is counted after the
clear, so the counter reads 1 after that edge. At edge n+1 ``tbl_rdata`` also
loads the register addressed at edge n, with its value before any write,
clear or count at the same edge. A read that follows a write to the same
register by one cycle therefore returns the new value, and one that follows a
clear returns 0, or 1 when a beat was counted at the edge of the clear.

The top raises ``tbl_we`` of tile k for exactly one sample edge each time it
performs a write to a tile register 32k + r, for every r from 0 to 31, with
``tbl_we`` of every other tile low. A write to 0x100 to 0x1FF raises no
``tbl_we``. A write that is performed again after a core reset (Section 7.4)
raises it once more. Each edge that samples
``tbl_we`` high writes once. The registers and their reset values are those of
Section 7.2.

10.4 Tile reset
---------------

The tile samples ``rst_n`` at its south edge. Let edge T be the first edge that
samples it low and edge U the first that samples it high again. The tile's
registers take their reset values at edges T+1 to U. ``pe_dst_valid``,
``pe_ret_ready``, ``res_valid`` and ``bcast_retire`` are low after edge T, and
``pe_ret_ready`` rises at edge U, so no transfer takes place at edges T+1 to
U. Within the top, T is edge A+4 and U is edge R+4 of Section 8, and
``res_ready`` follows the same timing as ``pe_ret_ready``.
