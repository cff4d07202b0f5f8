==========================
Salvia-SGX Design Review
==========================

1 Review of the architecture
============================

Before design work the architecture was given, with the requirements alone,
to reviewers who had no part in it. They worked concrete cases through it and
reported the faults that they could show. The findings and the fixes made in
the specification are given in the following table. Each serious finding is
tied to a testbench run or a flow run. None of these runs has been made yet,
and their run records will give the results.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Both credit loops were 4 cycles with 4 entries. The spare register that
       the architecture allowed in the spine or network makes a loop 5 cycles
       long, so 4 transfers in 5 cycles, 80% busy against the virus's 95%.
     - serious
     - 5 credits and 5 entries in the beat FIFO and the port FIFOs. Every
       register added inside a loop adds one of each.
     - ``workload``, lane and port busy at least 95%
   * - 2
     - The 2-wide top nodes buffered single results, so at a depth of 2 they
       drained and refilled in turn and the root gave one result per cycle,
       not two.
     - serious
     - Top buffers hold ``MERGE_DEPTH`` pairs, and ready means room for a
       pair. A depth of 1 is rejected. The fix meets 1.9 from a depth of 3
       (1.97), and a top at depth 2 gives about 1.83 when each PE returns
       one result a pass at a random distinct coordinate.
     - ``workload``, ``gather_per_cycle`` at least 1.9
   * - 3
     - Equal coordinates from the 16 PEs of one tile leave the root as runs of
       one tile, at most 1.6 results per cycle at a depth of 4.
     - serious
     - On equal coordinates a top node takes slot 0 from its lower input and
       slot 1 from its upper one. The gather order among equal coordinates is
       free.
     - ``equal_coords``, every PE returns every coordinate, rate and order
       checked
   * - 4
     - A PE that waits on ``pe_ret_ready`` before taking more nonzeros
       deadlocks with its tile's merge tree and the row-wide stall.
     - serious
     - Rule on ``pe_dst_ready``, narrowed by the second review (case 4).
     - ``pass_hold``, ``gather_backpressure``
   * - 5
     - A core reset alone during a register access raised ``reg_ack`` about
       4 ns after the core had entered reset, and a short reset repeated the
       access.
     - serious
     - The core side of the handshake is reset by ``reg_rst_n`` synchronized
       into ``clk``. No access or acknowledge starts during a core reset, and
       a request raised during it is served once after it.
     - ``reset_handshake``, a core reset at each phase of the handshake.
       ``core_reset`` and ``reg_reset``, an access in the first cycle after
       each reset
   * - 6
     - The activation bus has no ready, so a reset of its stages drops the
       beats sent during a core reset.
     - serious
     - The activation stages have no reset and pass through a core reset
       unchanged.
     - ``core_reset``, every activation beat checked across a core reset in
       mid-traffic
   * - 7
     - 16'hFFFF was both a legal coordinate and the end-of-pass marker, so
       passes could fall out of step for ever.
     - serious
     - 16'hFFFF is reserved on the stream and the returns. Exactly one marker
       per PE per pass. PEs are reset with ``rst_n``.
     - ``edges``, stream lanes at 16'hFFFF. ``core_reset``, a core reset in
       mid-pass
   * - 8
     - The spine was sized from its centre cut of about 770 wires, but about
       1,265 wires crossed 40.5 um of M4 and M6 between a quarter point and
       the centre.
     - serious
     - Both broadcast registers at the centre. The spine is sized from its
       busiest cut of about 865 wires, 45.9 um.
     - Top global route, overflow and congestion map
   * - 9
     - With the advance derived from the grants the grant loop was about 22
       gate levels and four tile-wide wires, 1.07 ns in LVT against 909 ps.
     - serious
     - The advance is computed beside the grant. The grant logic sits at the
       tile centre and may use SLVT.
     - Tile placement at SS
   * - 10
     - The outline assumed 0.08 um\ :sup:`2` per logic cell, below the
       smallest NAND2 of the kit (0.087 um\ :sup:`2`).
     - minor
     - Estimate at 0.11 um\ :sup:`2`, about 117 x 78 um, set by the trial
       synthesis.
     - Trial synthesis
   * - 11
     - Activation stages at a third and two thirds of the width left end
       spans of 331 um for 394 ps.
     - minor
     - Stages about 200 um in from each edge, end spans on M6.
     - Top placement at SS
   * - 12
     - The die is about 129 um tall, so at the worst y alignment only two bump
       rows land on it and a bump carries over 30 mA, not 26. The tiles sample
       only a few x offsets.
     - minor
     - At least 30% coverage per rail on M8 and M9. IR runs with the bump map
       moved by 12.5, 25 and 37.5 um in y and 12.5 um in x.
     - IR alignment runs of the top
   * - 13
     - The network routes the granted set without conflict in one order of
       exchange distances only.
     - minor
     - Distances 1, 2, 4 and 8, then 8, 4, 2 and 1.
     - ``random``, random grant patterns checked against the model
   * - 14
     - The slicing rule for PE vectors fitted only the 1-bit vectors.
     - minor
     - Slices given per field.
     - Every testbench run, wired from the Salvia-SGX Interfaces document
   * - 15
     - Sorted random coordinates over 16 equal ranges collide, about 3 lanes
       per port, so such a virus reaches only about 32% busy.
     - minor
     - In the virus lane i of every tile carries a coordinate in the range of
       PE i.
     - ``workload``
   * - 16
     - The PE-edge allowance of 25 ps was short of the port buffer's 30 to
       50 ps.
     - minor
     - Tile PE budgets tightened by about 50 ps.
     - Flat timing check across the hierarchy

The reviewers also checked the following and found them to hold. The
destination count never decreases with the coordinate for any table,
including unsorted and all-zero ones. A sorted beat is granted to strictly
increasing ports. An enumeration routed every granted set through each half of
the network in the stated order without conflict. The tile merge tree at a
depth of 2 sustains one result per cycle. Back-pressure from the PEs and the
gather output fills the buffers without overflow. The scan chains cross
neither a tile nor a clock. The pin counts of every edge fit the M3, M4 and M5
tracks. The IR split of 0.8% and 1.6% equals 3% at 1.25 times the virus power.

2 Second review
===============

A second review worked five further cases through the architecture. All five
were accepted and fixed in the specification, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A PE had no way to know that a pass had ended. No ``pe_dst`` signal
       marked it, a lane at 16'hFFFF was retired inside the tile, and a signal
       outside the stream would race nonzeros still in a beat FIFO. The
       marker protocol hung or lost nonzeros.
     - serious
     - End-of-pass token to all 16 ports of every tile behind every earlier
       nonzero.
     - ``edges``, ``workload``, ``pass_hold``
   * - 2
     - Loading a table while the stream was idle could misroute accepted
       nonzeros. A stalled PE leaves beats queued before route setup, software
       changes a boundary, and a queued nonzero is routed by the new table.
     - serious
     - Status bit ``stream_busy``. Software reads it clear before writing a
       table.
     - ``registers``
   * - 3
     - The gather output could carry one end-of-pass marker per pass or eight.
     - minor
     - A top node combines two marker heads into one, so the gather output
       carries exactly one marker per pass.
     - ``workload``, ``equal_coords``, ``gather_backpressure``
   * - 4
     - No PE with finite storage could obey the rule on ``pe_dst_ready``.
       With ``gather_ready`` held low a PE finishes two passes and a third
       arrives.
     - serious
     - The rule covers only the pass being received. A PE that has taken a
       token may hold off the first nonzero of the next pass until its
       earlier results are returned.
     - ``pass_hold``, ``gather_backpressure``
   * - 5
     - A register access in progress when a core reset began could be
       acknowledged without taking effect, because the reset cleared the
       table after the write.
     - serious
     - An access not yet acknowledged when the core reset begins is performed
       again in full after the reset, then acknowledged.
     - ``reset_handshake``, ``registers``

3 Review of later changes
=========================

Three later changes alter the architecture. Each was worked through with
concrete cases, as follows.

3.1 Route setup in two stages
-----------------------------

Route setup was split into a compare register and a route register because its
comparisons, population count, same-destination matrix and order check do not
fit one cycle. The latency without contention becomes 7 cycles against the
limit of 10, with 3 cycles to spare.

The broadcast credit loop is unchanged. The beat FIFO pops when its head moves
into the compare register, at edge 3, so the credit spent at edge 1 returns at
edge 4 and is spent again at edge 5, a loop of 4 cycles as before. When the
route register holds a beat, the compare register holds the next one and the
FIFO head holds the one after it, so no beat is lost and the FIFO never holds
more than its 5 credits. The port credit loop begins at the grant, after route
setup, and is also unchanged. ``stream_busy`` stays correct, because a full
credit counter means that every beat has passed its compare register and so
has its routing. The cost is about 670 flops per tile. No fault was found.

3.2 End-of-pass token
---------------------

A tile sends the token to all 16 ports at once, so it needs a credit on every
port. The following case tests whether this can deadlock.

*Case.* ``gather_ready`` is held low for a time. In tile 2, PE 5 has taken
the token of pass n and, as the rule allows, holds ``pe_dst_ready`` low until
its results of pass n have been returned. Pass n+1 is short, and its
end-of-pass beat reaches the route register of tile 2. Its token needs a
credit on port 5, which does not come, so tile 2 holds the beat. Its beat FIFO
fills, the top's credit counter for tile 2 reaches 0 and ``stream_ready``
falls. Tile 6 is still delivering pass n.

In this case pass n is the oldest pass that has not yet fully left the gather
output. Under the rule a PE holds ``pe_dst_ready`` low only after
taking a token, and only until it has returned its results of the passes up to
that token. Every pass older than n has left the gather output, so a PE that
has not taken the token of pass n has already returned everything it could
wait for, and it keeps ``pe_dst_ready`` free of ``pe_ret_ready``. The case
then proceeds in these steps:

1. Tile 6 holds the end-of-pass beat of pass n, because the top sends every
   beat to all tiles at once and tile 2 has already passed it.
2. No PE of tile 6 has taken the token of pass n, because tile 6 has not sent
   it. None of them holds ``pe_dst_ready`` low, so every port of tile 6
   returns its credits. Tile 6 grants the rest of pass n and sends its token.
3. Every PE has now taken the token of pass n and returns its results and
   marker of pass n. The merge trees need only the results and markers of
   pass n to emit pass n. Once ``gather_ready`` rises they drain it, and the
   leaf buffer of PE 5 in tile 2 empties, so its ``pe_ret_ready`` rises.
4. PE 5 of tile 2 has returned pass n. It raises ``pe_dst_ready`` and takes
   the nonzeros of pass n+1, the token of pass n+1 is sent, and the stream
   resumes.

No step waits on a later one, so the case does not deadlock. The wait that
the rule forbids would close the loop. If a PE of tile 6 that had not taken
the token of pass n held ``pe_dst_ready`` low until its ``pe_ret_ready`` rose,
the token of tile 6 would wait for that PE, the merge trees would wait for the
markers of tile 6, and the PE's returns would wait for the merge trees.

The token costs one cycle per pass. The virus therefore uses passes of at
least 40 beats, which keeps the loss to about 2.4%. After a core reset the
tables are 0, so no nonzero is delivered, but the token of an end-of-pass beat
still is. The Salvia-SGX Interfaces document states this in its Section 8.

3.3 Order flag on destinations
------------------------------

The order flag is set when the destinations of a beat's valid hitting lanes
are not nondecreasing in lane index, and no longer when their coordinates are
out of order. The network needs only that the lanes granted in one cycle go to
strictly increasing ports. Lanes with equal destinations are already kept
apart by the same-destination matrix, so only a destination that decreases
with lane index breaks the routing, and the flag serializes exactly those
beats. It compares 4-bit destinations instead of 16-bit coordinates. A beat in
coordinate order never sets it, for any table contents, because the
destination never decreases with the coordinate.

A beat out of coordinate order whose destinations stay in order in a tile is
now delivered at full rate there and is not counted, so ``serialized_beats``
counts the beats that a tile had to serialize, not every beat out of
coordinate order. The Salvia-SGX Interfaces document defines the register
this way in its Section 7.2. In both cases a PE receives the nonzeros of a
beat in lane order. No fault was found.

4 Review of the counter clear (Release 1.1)
===========================================

In Release 1.1 a write to tile register 17 (``serialized_beats``) or 18
(``pass_ends``) clears that counter, and the written data is ignored. A beat
counted at the edge of the clear is counted after it, so the counter then
reads 1. Before the change was laid out, it was worked through the rules of
the register port from the Salvia-SGX Interfaces document alone, without the
RTL. The cases were a clear in mid-traffic with reads
around it, a clear at each phase of a core reset and of a register reset, a
clear in the first cycle after each reset, a clear of a saturated counter, a
clear of one counter while the other counts, and writes to the reserved
addresses.

Every fault was in the documents. None needed a change of the RTL patch. The
findings, the fixes made in the Salvia-SGX Interfaces document, the
Salvia-SGX Specification and the Salvia-SGX Integration document, and the
runs and checkers that test them are given in the following table. The runs
named ``clear_*`` are extra benches of the sign-off configurations, since
the design's bench holds twelve runs. The two checkers,
``sgx_counter_check`` and ``sgx_table_bus_check``, are bound into the tile's
register block and the top's register port, and run in every run of the
simulator's bench (``make bench-checks``), because sign-off refuses a
bench that reaches inside the design.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A serialized beat stays in the route register for several edges, and
       the counter counted "by the time the beat leaves the route register".
       A clear during its stay could read 0 or 1 afterwards.
     - serious
     - A counter counts a beat at the edge after the one at which the beat
       leaves the route register (Interfaces, Section 7.2).
     - ``sgx_counter_check`` at every edge of every run, ``clear_traffic``
   * - 2
     - The outcome of a clear was given only at the tile's edge, which the
       host cannot see.
     - serious
     - Every beat accepted after ``reg_ack`` of the clear rises is in the new
       count. One accepted earlier and not yet counted may fall either side
       (Interfaces, Section 7.6).
     - ``clear_window``, the count between the two bounds, exact against
       ``sgx_counter_check``
   * - 3
     - A read and a clear are two accesses, so a beat counted between them is
       in neither value. With a PE that holds ``pe_dst_ready`` low after a
       token, an end-of-pass beat waits in the route register while
       ``stream_busy`` reads 0, and it is counted after the clear.
     - serious
     - The loss and the procedure for exact counts per pass are stated: stop
       after the end-of-pass beat, wait for the pass's marker at the gather
       output, then read and clear (Interfaces, Section 7.6).
     - ``clear_procedure``, the stalled case and the procedure
   * - 4
     - A clear overlapping a core reset was said to act on counters that the
       reset had cleared, but an end-of-pass beat accepted after the reset can
       be counted before the repeated clear.
     - minor
     - The counter holds the beats counted from one edge between U+1 and the
       rise of ``reg_ack``, and ``serialized_beats`` reads 0 until the
       boundaries are loaded (Interfaces, Section 7.6).
     - ``clear_reset_phases``, core reset at 13 offsets of a clear,
       ``clear_reset``
   * - 5
     - A clear that a register reset leaves without effect was said to leave
       the counter at 0 or at the beats since, not at the earlier count and
       the beats since. The repeat of a request still high at S+2 was missing.
     - minor
     - Both outcomes and the repeat are stated (Interfaces, Section 7.6).
     - ``clear_reset_phases``, register reset at 4 offsets with the request
       dropped and held, ``clear_reset``
   * - 6
     - No document said for how many edges the top raises ``tbl_we`` for one
       write. A strobe over two edges clears twice and erases the beat
       counted at the first clear.
     - serious
     - Each performance of a write to 32k + r raises ``tbl_we`` of tile k alone
       at one sample edge, and a write to 0x100 to 0x1FF raises none
       (Interfaces, Section 10.3).
     - ``sgx_table_bus_check`` in every run, ``clear_decode``
   * - 7
     - The Salvia-SGX Integration document still listed both counters as read
       only.
     - minor
     - Access given as read and write clears, with the procedure
       (Integration, Section 5).
     - ``clear_decode``, writes and read-backs of registers 17 to 31
   * - 8
     - A read one cycle after a clear was said to return "the cleared count",
       which reads as 0, while a beat at the edge of the clear leaves 1.
     - minor
     - The value is given as 0, or 1 with a beat at that edge, and the read
       register takes the value ahead of a count at its edge (Specification,
       Section 19.1, and Interfaces, Section 10.3).
     - ``sgx_counter_check``, ``tbl_rdata`` after each read, and
       ``clear_traffic``

The following cases were worked and found to hold. A clear that meets a count
at its edge reads 1 afterwards, and a clear of a saturated counter reads 0, or
1 with a beat at that edge. The clear's own read register load holds the count
before the clear and is not returned to the host. A clear of one counter
leaves the other counter and every other tile. A clear cannot meet a boundary
write or a read at one edge, since the table bus carries one address per edge
and accesses are served one at a time. A clear at a tile reset edge gives 0. A
clear raised in the first cycle after ``reg_rst_n`` rises is served once, and
the register reset leaves the counters. Writes to tile registers 19 to 31 and
to 0x102 to 0x1FF are ignored. The register port model of the Salvia-SGX Model
Checking document holds no counters, so it does not cover the clear.

5 Review of the drop fixes (Release 1.2)
========================================

Release 1.2 moves no register, port or pin. It changes the supply grids of
both levels, the clock cells' places and the top's hold repair, to clear
the drop hot spots that stood on the clock trees. A reader who had no part
in the fixes was given the Specification (Sections 15 and 16), record IR 01
and the changes to the layout scripts, with the trial layouts, and looked
for a hot spot moved rather than cleared, a bump alignment or rail left out,
timing given back at a corner or mode, and a fix that only one level or one
tile position gets. The findings, their fixes and the runs that test them
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The top had only been timed with the Release 1.1 tile. With the
       trial tile's FF view (repair keeping 55 and 75 ps of setup) on the
       trial top, hold at FF failed by 4.5 ps at ``pe_ret_psum[98]`` of
       tile 3, 25 endpoints on tiles 3 and 4. The tile's hold requirement
       at those pins rose from about -5 to +31 ps.
     - serious
     - The tile's repair keeps Release 1.1's setup bounds, and the top is
       built on that tile's own views (record IR 01, Section 3, run t2).
     - runs tile-21-signoff and top-13-signoff, flat timing
   * - 2
     - Record IR 01 listed the tile's repair bounds of 55 and 75 ps as a
       fix, and quoted the tile's drop of a trial built with them.
     - minor
     - The record gives the bounds as tried and withdrawn, names the trial,
       and takes the release's figures from its own runs.
     - record IR 01, record Release 03
   * - 3
     - The top's grid comment said that each tile's current comes in on its
       centre M7 pair. In the layout 11 M7 pairs cross every tile's M6
       pins, so the finer M8 pitch lowers the sign-off model's feed-point
       figure more than any real path's drop. The comment also gave the
       kit's wide-metal spacing as 0.52 um, where the rule is 0.50 um.
     - minor
     - The comment names the sign-off model, and gives 0.52 um as chosen
       above the rule. The model's limit stands in the README's known
       limits.
     - the top's drop check at the five bump maps

6 Review of the top's hold cell steps (Release 1.2)
===================================================

The second build of Release 1.2 adds two steps to the top's route stage.
Ends under 30 ps of hold at SS get a delay cell after the hold repair, and
after the route the layout is extracted again and the repair's delay cells
on ends short of setup are made smaller. A reader who had no part in the
steps was given the Specification (Sections 15 and 16), record IR 01, the
changed scripts and the development build's logs and sign-off reports. The
reader looked for timing given back at a corner or mode, a hold check that
passes in the flow and fails at sign-off or in flat timing, a broken chain
or fill, and comments that overstate what was done. The findings, their
fixes and the runs that test them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ECO start hashes were taken from the development build before
       the new layouts had a full sign-off, so the released layouts of
       record Release 03 no longer passed the start check.
     - serious
     - The hashes stand for the layouts that ``make signoff`` and ``make
       release`` then built and signed off, and the release's start check
       compares them.
     - record Release 04
   * - 2
     - The trim made a cell smaller as long as hold allowed, without
       looking at the end's setup again. ``hold32065`` on
       ``pe_ret_valid[0]`` of tile 0 went from HB3xp67 to HB1xp67 and kept
       64.8 ps of setup against the 30 ps asked, with 20.6 ps of hold at FF
       left on an input that limits flat timing.
     - minor
     - Each step is followed by the end's setup, and the trim stops once
       the end keeps 30 ps. The cell now ends at HB2xp67 with 26.8 ps of
       hold at FF.
     - the route stage's log in top-19-signoff
   * - 3
     - The trim kept 20 ps of hold at SS, below the 30 ps that the pads
       restore at SS, so a later layout could trim an SS path back below
       Release 1.1's figure.
     - minor
     - The trim keeps 30 ps at SS and 20 ps at FF.
     - top-20-release
   * - 4
     - The slack lookup returned a large number where it found no path, so
       a cell could be trimmed or a pad put in unchecked, and it took the
       first path without sorting.
     - minor
     - The lookup sorts by slack and stops the stage where it finds no
       path.
     - every build of the route stage
   * - 5
     - The comments gave the SS hold's cause as a gated capture clock, where
       both flops of the path hang on ``clkbuf_leaf_33_clk`` with no gate.
       They called the Release 03 top the first layout of Release 1.2, said
       the repair's new nets were timed on estimates, and said hold was
       repaired once.
     - minor
     - The comments give the cause found (shift paths without logic on one
       clock leaf), name record Release 03, say that the repair's new nets
       are not routed when it times them, and drop "once". The extraction
       script names both users of its SPEF.
     - reading of the route stage
   * - 6
     - Nothing timed the layout after the last route, so the floors could
       not be seen on the final wires.
     - minor
     - The final wires are extracted once more and the stage writes the
       worst setup and hold at each corner into its reports.
     - top-19-signoff (router's timer +10.18 ps at FF against sign-off's
       +10.21 ps)
   * - 7
     - Two procedures were each called once.
     - minor
     - The steps stand in the route stage itself; only the extraction and
       the slack lookup, used several times, are procedures.
     - reading of the route stage
   * - 8
     - The change had no record, and the pending list still gave the old
       setup and SS hold. Flat hold at FF fell by 0.2 ps on
       ``pe_ret_valid[127]`` without a word.
     - minor
     - Record IR 01 (Section 3, Setup behind the top's hold cells) and
       record Release 04 give the steps and their figures, and the pending
       list was written again. The 0.2 ps was not traced further, and the
       record says so.
     - record IR 01, record Release 04

The reader found the following to hold: the figures in the commit against
the development build's reports, the fill of the gaps a smaller cell
leaves, every scan chain whole, the hold cell count by name, the changed
nets routed with no violation, both sign-off modes covered by the flow's
timing with ``scan_en`` free, and ports left alone. The flat hold of the
three trimmed paths, repeatability over thread counts, and DRC, LVS, drop
and equivalence of the new layout were not checked by the reader; the
release runs checked the last four.


7 Review of the route steps of the third build (Release 1.2)
============================================================

The third build of Release 1.2 runs the tile's hold repair in two passes,
gives the tile's late clock gates their SLVT cells, and grows the top's
strip cells ahead of the top's hold repair (record IR 01, Release 1.2,
third build). A reader who had no part in the steps was given the
Specification (Sections 12, 15 and 16), record IR 01, record Release 04,
the changed scripts, and the trial builds with their sign-off runs. The
reader ran short probes on those builds, and looked for a fix that holds
for one tile position, corner or mode alone, timing given back, a query
that can silently do nothing, a grown cell that breaks legality or a limit,
and comments that overstate. The findings, their fixes and the runs that
test them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The strip step took the driver of each tile input's net as its strip
       cell. Thirty nets already had a delay cell of the earlier repairs
       there, and five of those (``hold29489`` to ``hold29491`` into tile
       7, ``hold33675`` and ``hold33676`` into tile 3) were grown and set
       dont_touch, while the strip cells behind them were never looked at.
       A driver of another kind would have been skipped without a word.
     - medium
     - The step walks from each tile PE pin through the repair's cells to
       the fixed strip cell, outputs too, and stops the stage where a pin
       has none.
     - the route stage's log (7,680 strip cells found) in top-21-signoff
   * - 2
     - The step stopped at the repair's margin. The repair still padded
       cells that read 10.00 ps, and the reroute took up to 1.07 ps, so the
       top's hold at FF fell from +10.21 to +9.27 ps at sign-off behind a
       grown cell.
     - medium
     - A size is kept only where it leaves 12 ps, and the step grows
       towards the flat-timing floor of finding 4.
     - top-22-release, hold at FF
   * - 3
     - With the late gates in SLVT the tile's hold at FF at sign-off fell
       from +9.40 to +8.03 ps on an input whose delays hardly changed.
       Sign-off picks the budgets' reference at each corner in a session of
       its own, and its pick at FF moved to a register 2.3 ps earlier.
     - medium
     - Not fixed. The goal of +7.4 ps is met; record IR 01 gives the cause,
       and the README's known limits name it.
     - tile-30-release, hold at FF
   * - 4
     - The step grew to the repair's 10 ps alone, although flat timing
       reads the PE inputs 4.4 to 7.1 ps worse than the top, and the trim
       of the same stage keeps 20 ps at FF for that reason.
     - medium
     - Inputs grow towards 18 ps and outputs towards 24 ps (flat timing
       read a PE output 13.3 ps worse than the top, trial I), with the
       repair's 30 ps of setup kept.
     - flat timing in make release
   * - 5
     - The gate check counted only the registers on a gate's own net, and
       14 of 385 gates reach theirs through the tree's buffers, among them
       the gate whose registers now set the tile's skew.
     - low
     - The check follows the tree's buffers and stops the stage on a gate
       that reaches no register. The 20 ps bound is derived beside it.
     - the tile's route stage log in tile-29-signoff
   * - 6
     - No record, document or pending row gave the steps, the floorplan's
       comment still said that the strip cells are kept as they are, and
       the comments on the new steps claimed more than the trials showed
       (the second pass of the tile's repair found nothing to pad in trial
       A, and the late tiles are not the end tiles in every tree).
     - minor
     - Record IR 01, record Release 05, the README, the Specification and
       the pending list give the steps and their figures, and the comments
       were written again.
     - records IR 01 and Release 05
   * - 7
     - The ECO start hashes were taken from a trial build, and the ECO
       stage's new first pass has not run.
     - minor
     - The hashes stand for the release's layouts and the start check of
       ``make release`` compares them. The ECO stage has no late change to
       run on, and the README lists its new pass as not run.
     - top-22-release (start check)
   * - 8
     - Grown strip cells stayed movable after legalization, and a PE pin
       without a driver stopped the stage with an unclear message.
     - low
     - Grown cells are fixed again after legalization, and a pin without a
       strip cell stops the stage by name.
     - the route stage's log in top-21-signoff

The reader found the following to hold: the grown cells legalized with no
displacement, with no slew or capacitance violation, the SLVT gates have
the footprints of the LVT ones, the derates are restored before the
budgets' reference is picked, the tile's drop points were neither moved
nor cleared by the gate swap, every tile position is covered, and both
modes give the same hold. DRC, LVS, equivalence and the top's drop of the
new layouts were not checked by the reader; the release runs checked them.


8 Review of the clock trunk (Release 1.3)
=========================================

Release 1.3 replaces the tree builder's tree from ``clk`` to the tile pins
by a trunk that the layout script builds, with the spine's own sinks on a
spine tap beside each tile and a delay line at the head of each spine tap's
tree (Specification, Section 13.1). The plan was taken with the
Specification (Sections 3, 12, 13 and 14), records Clock 02 and IR 01, the
new trunk script, the changed clock tree stage, the route stage, the
router settings, the new trunk arrival check, the top's constraints and the
placement estimates of a first trial build. It was searched for a repeat of
the failure of record Clock 02, Section 3 (run E), a tile position, corner
or mode balanced apart from the others, the extraction gap, new drop
points, a moving budget reference and faults in the scripts. The findings,
their fixes and the checks that test them are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The delay line only adds delay, and ``balance_spine_taps`` adds a
       buffer only while a tap's mean lies more than half a step (7.5 ps
       at first) before its target. In the first trial build the taps'
       means came to 386.7 to 408.7 ps against targets of 394.5 to
       396.3 ps, and one tap got a buffer. A tap up to 7.5 ps early and
       the tap at 408.7 ps, some 12 ps after its tile, pass without a
       message, so the registers of one tap can lie about 21 ps from
       another's. This is the failure of record Clock 02, Section 3 (run
       E) on a smaller scale. A tile's results into a first-level merge
       node behind a late tap, and scan links between two taps, lose that
       time in hold.
     - serious
     - Each spine tap is fed from the eighth point that feeds its tile
       tap, so that its tree starts a stage early and the line has delay
       to add, and the stage stops, naming the tap, where a tap's mean
       ends more than 8 ps from its target either way. Not done: a smaller
       cell for the last step, so a tap may end up to half a BUFx12f
       (about 7.5 ps) from its target.
     - the clock tree stage's log, and make census with the spine's
       latency given per tap
   * - 2
     - Sinks join the tile whose pin is nearest in x, and the boundaries
       of that rule fall at x = 134.6, 268.9, 403.3, 537.6, 672.0, 806.3
       and 940.7 um. The placement boxes of merge nodes 4 to 7 are centred
       on the channels between tile pairs (134.6, 403.3, 672.0 and
       940.7 um), those of nodes 2 and 3 at a quarter and three quarters
       of the width (268.8 and 806.4 um), and the stream input, broadcast
       registers, credit counters and merge root are drawn to the centre.
       Each merge node and the centre group thus straddles two taps. Their
       internal paths carry the offset between the two taps (finding 1)
       and the 5% derate on the clock path that the taps do not share,
       about 0.1 x 365 ps, or 36 ps at SS, between taps 3 and 4, which
       part at the root, and about 20 ps where taps part at an eighth
       point.
     - serious
     - Sinks are grouped by unit. Each merge node, and the stream input
       with the broadcast stages, goes whole to the tap nearest its mean
       x. Not done: a report of the paths between taps at the clock tree
       stage.
     - sign-off's slack check at SS and FF (paths inside the merge nodes
       and from the stream input to the broadcast registers)
   * - 3
     - The target is the tile pin's arrival plus the model's
       ``max_clock_tree_path``, which is the tile's latest register. At an
       18 ps pin slew the tile's SS model gives 117.1 ps for its earliest
       register and 149.5 ps for its latest, so the spine's mean is set up
       to 16 ps after the middle of the tile's registers. The top's budget
       reference, a spine register near that mean, then stays later than
       flat timing's, the mean over every register with the tiles', which
       is the gap that limits flat hold at FF in the pending list
       (``act_in_data[105]``). The target is also taken at SS alone. The
       FF model gives 77.6 to 103.0 ps (0.66 to 0.69 of SS), the tile pins
       of the builder's tree scaled by 0.73 to 0.76 from SS to FF (record
       IR 01, Section 3), and the delay line is cell delay only, so each
       tap's offset at FF differs from its offset at SS and no step
       measures it. "Balanced at every corner and in both modes" holds for
       the trunk alone.
     - medium
     - Not changed. The target stays the model's maximum path, the
       builder's own measure of a block in Release 1.2, and the taps are
       measured at SS alone. Flat timing and sign-off's slack check at FF
       judge the result, and the record gives their figures.
     - flat timing at FF in make signoff, make census at SS and FF
   * - 4
     - The line is set once, at the clock tree stage, on placement
       estimates in which every clock net is taken on M6 and M7. The
       router settings hold the trunk on M6 and M7, but not the spine
       taps' trees, and in the census of the Release 1.2 top 68% of the
       clock wire behind the gates lay on M2 to M5. The tile's tree is
       fixed in its view, written from the flow's own extraction.
       Sign-off's extraction, which keeps coupling, read the top's clock
       pins up to 14 ps later than the flow (record Clock 02, Section 3),
       and the double spacing rule covers the trunk and the tap nets but
       not the delay line or the trees below the taps. After routing the
       spine thus moves against the tiles by an amount for each tap that
       no stage reports, and the hold repair pays for it in delay cells.
       The new trunk arrival check bounds the eight tile pins alone. The
       router settings are read in the clock tree stage before the trunk
       exists, and the trunk's routed layers are not checked.
     - medium
     - The router keeps the trunk's nets on M6 and M7 with each level's
       lengths matched, and the ``make trunk-arrivals`` check reads the
       tile pins on sign-off's parasitics in both modes at SS and FF. Not
       done: the taps' means are not measured again after routing.
     - the route stage's log, make trunk-arrivals with each tap's mean
       against its tile, sign-off's slack check at FF
   * - 5
     - Under each tile pin the tile tap, the spine tap (a dummy on tiles 0
       and 7) 1.08 um below it and the delay line one row below that stand
       in one column of BUFx12f in the spine's top 10 um, which has no M6
       VDD strap (record IR 01, Section 2). The repeater of each half
       stands two rows above the eighth point of tiles 2 and 3 (of tiles 4
       and 5 in the east) at the same x, 403.3 and 672.0 um. The spreading
       step leaves out the trunk's 25 fixed cells, so none keeps free
       sites beside it. Record IR 01, Section 1 found about 60% of a clock
       buffer's worst drop in the tile local to its own rail segment.
     - medium
     - Not changed. The trunk's cells keep the points that balance it,
       and sign-off's drop check at the five bump maps judges them; the
       record gives the worst cell of each rail.
     - sign-off's drop check at the five bump maps (worst clock cell of
       each rail)
   * - 6
     - The budgets' reference is the top's register nearest the mean of
       the top's own registers at both corners. With the spine in six
       trees whose means spread by about 21 ps and whose offsets differ by
       corner (findings 1 and 3), the register picked can lie in any tap.
       Every port's budget then moves with it between builds, and between
       the flow, which picks one register for both corners, and sign-off,
       which picks one for each (record IR 01, Section 3). The Release 1.2
       reference was a register of merge node 7, whose box straddles taps
       6 and 7.
     - medium
     - The taps are held within 8 ps of their targets at SS (finding 1),
       and the census prints the reference register at SS and FF. Not
       done: its tap and offset are not printed.
     - make census (mean-arrival reference at SS and FF), sign-off's
       slack check at FF on the PE ports
   * - 7
     - Merge node 4's box spans x = 119.6 to 149.6 um and node 7's 925.7
       to 955.7 um, across the boundaries at 134.6 and 940.7 um, so "tiles
       0 and 7 have none" rests on where the placer leaves those cells. A
       sink on the far side gives tile 0 or 7 a spine tap of a few sinks,
       whose tree is one or two buffers deep and some 100 ps short of its
       target. ``balance_spine_taps`` then stacks BUFx12f of 10 to 15 ps
       each at one point under the tile pin, or stops the stage at 12
       buffers.
     - medium
     - A tile whose pin lies outside the span of the spine's sinks takes
       none, so nodes 4 and 7 go to tiles 1 and 6 whole. A tap with too
       few sinks still stops the stage only at 12 delay buffers.
     - the clock tree stage's log (sinks per tap)
   * - 8
     - Section 13.1 puts the tile pins at about 245 ps and the registers at
       about 395 ps, and calls this the floor of the die. Record Clock 02,
       Section 3 gives about 40 ps for a 130 um stage of SLVT BUFx24 and
       about 210 ps to the pins as that floor, while every trunk stage but
       the root is a BUFx12f, the weakest of the builder's three cells, at
       52 to 57 ps, and no trial put BUFx16f or BUFx24 there. The top's
       mean latency, in the pending list at 390.0 ps against 358.4 ps,
       rises to about 395 ps at the targets and more behind a late tap,
       and the section does not say so.
     - low
     - Trials on placement wires put BUFx16f or BUFx24 stages at 262 to
       267 ps against 256 to 259 ps for BUFx12f, and inverters at 259 to
       263 ps. The Specification gives the arrival and latency from the
       routed trunk, which reaches the pins in about 205 ps on the flow's
       extraction.
     - make census (the top's mean latency at SS), make trunk-arrivals
   * - 9
     - Section 13.1 and the trunk script's comments differ from the code.
       The text routes the trunk on M4 to M7 as every clock net, where the
       router settings hold all levels but the taps on M6 and M7 with
       matched lengths. It gives the eighth points at 403.0, 671.8 and
       940.0 um, where the script puts them at 403.3, 672.0 and 940.7 um,
       and puts the repeaters in the bottom row, where they stand two rows
       up. The spine tap stands 1.08 um below the tile tap, not beside it,
       the dummy spine taps and the arrival check are not described, and
       the line raises a tap's mean to the tile's latest register but
       never lowers it. The script's opening comment says that the tree
       builder balances the spine's sinks against the tile's registers
       because it counts the tile's delay at its pin, but the builder runs
       only on the tap nets and never sees a tile pin.
     - minor
     - Section 13.1 and the comments are written again from the code,
       with the fixes above.
     - the clock tree stage's log against the table of Section 13.1
   * - 10
     - The ECO start hashes name the Release 1.2 top's final DEF, so the
       ECO start check fails on the first build with the trunk. An ECO
       changes the tile and keeps the top's layout, so a tile ECO that
       moves the tile's clock tree paths leaves every delay line set for
       the old view, and no step compares them.
     - minor
     - The hashes are written again from the trunk build. Not done: the
       ECO stage does not compare a new tile view with the one that the
       delay lines were set for.
     - the ECO start check in make release, the ECO stage's log

The following were found to hold. Every path from the root to a tile has
the same cells and, as placed at their points, the same lengths (470.2 um
along the spine and 45.1 um up). The root stands 0.3 um from the ``clk``
pin, so the pin's place reaches both halves alike. Every tile tap carries
the same load once the dummy spine taps are in, and the idle-buffer removal
runs before them and deletes no trunk cell, since each then drives a load.
The model reader matches the ``clk`` tables of the tile's SS view and gives
149.5 ps at 18 ps. The scan reorder and the chain check run after the trunk
as before, ``scan_en`` changes no cell of the trunk, and the ``reg_clk``
tree is built apart with its crossings timed as before. No layout, timing
or drop run was made for this review. The balance at FF, the routed and
extracted figures, the trunk's drop, the trunk cells' moves from their
points, and what the tree builder does with an empty net list were not
checked, and the derate figures of finding 2 are estimates from the
trial's stage delays.

The builds that followed the review changed two points of the plan that
it took as given (record Clock 03, Sections 2 and 3). The tile taps stand
halfway up the spine, 15 um below their pins, since the eighth points'
branches along the spine's top edge detoured among the PE ports' wires;
finding 5's column of cells under each tile pin therefore now stands at
y = 31 um, out of the spine's top 10 um that the finding names, and the
release's drop check judges it. The trunk's nets keep four times the least
spacing, not two. The trim of the repair's cells after routing, which made
no cell smaller in any trunk build, is removed. Finding 4 stands: the taps'
means are still not measured again after routing.
