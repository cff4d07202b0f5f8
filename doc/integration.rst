.. ============================================================================
.. integration.rst : placing and connecting the block in the chip
.. ============================================================================

==========================
Salvia-SGX Integration
==========================

1 Outline and pins
==================

1.1 Outline
-----------

This document describes Release 1.3. Both levels are built by the flow from
RTL that holds the counter clear of Release 1.1 (Section 5): a write to a
tile's ``serialized_beats`` or ``pass_ends`` clears that counter. Release
1.2 changed the supply grids and the places of the clock cells of both
levels, to clear the drop hot spots that stood on the clock trees. Release
1.3 keeps the tile of Release 1.2 and gives the top a clock trunk that
reaches the eight tile clock pins together (Section 3.2). The
outline, the pins and their places are those of Release 1.1, which
``make pin-check`` compares with a manifest of the Release 1.1 layouts.

Salvia-SGX is delivered as one hardened block, the top ``sgx_top``. It holds
eight placements of the hardened tile ``sgx_tile`` in one row, unmirrored,
over a spine of the top's own logic, with a strip of port buffers along the
north edge. The outline is frozen. Its dimensions, set by the layout scripts
and read back from the final layouts of runs tile-32-release and
top-24-release (Runs, Section 1), are given in the following table. The
origin is the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Top die
     - 1,075.248 x 136.080 um
   * - Top core
     - 1,074.384 x 135.000 um, inset 0.432 um in x and 0.540 um in y
   * - Tile die
     - 124.416 x 83.430 um
   * - Tile core
     - 123.552 x 82.350 um, inset 0.432 um in x and 0.540 um in y
   * - Tile k origin
     - x = 5.184 + 134.352k um, y = 47.520 um, orientation N
   * - Tile pitch, channel
     - 134.352 um, 9.936 um between neighbouring tiles
   * - West and east margins
     - 5.184 um each
   * - Spine
     - y = 0.540 to 47.520 um, across the whole core
   * - Tile band
     - y = 47.520 to 130.950 um, without cell rows and under a placement
       blockage, so the channels hold no cells
   * - Empty rows
     - y = 47.250 to 47.520 um and 130.950 to 131.220 um, on either side of
       the tile band
   * - Port strip
     - y = 131.220 to 135.540 um, 16 rows of 0.270 um
   * - Signal routing
     - M1 to M6 in the tile, M1 to M7 in the top

Positions lie on the 0.432 um step of the sites and of the M3 and M5 pin
tracks, so the tile's pins sit on the top's tracks. The spine holds the
stream input register, both broadcast registers and the credit counters at
its centre, the top merge tree under the tile pairs, the register port, and
the two activation stages about 200 um in from each end. The port strip holds
7,680 buffers, each under its top PE pin and over its tile PE pin. The 3,328
outputs are driven by ``BUFx2_ASAP7_75t_L``, and each of the 4,352 inputs
passes a delay cell (``HB1xp67_ASAP7_75t_L``), which adds hold delay on the
way into the tile. The route stage grows a strip cell (up to
``HB4xp67_ASAP7_75t_L``) where its pin's hold at FF is short; in the
release layout 3,546 inputs and 18 outputs were grown. The Salvia-SGX
Specification derives these sizes in its Section 14.

1.2 Pins of the top
-------------------

Every signal pin of the top is a rectangle 0.400 um deep from the die edge,
on M3 (0.018 um wide) or M5 (0.024 um wide), except the activation pins on
M6. Within a row, neighbouring pins take the two layers in turn on a slot of
0.072 um, so pins of one layer stand 0.144 um apart. The top has no supply
pins (Section 2). The pin groups of the top are given in the following table,
as placed in the final layout of run top-24-release, equal to those of
Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 9 12 49

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``pe_dst_*``, ``pe_ret_*`` (7,680 pins)
     - north
     - M3, M5
     - Each straight above the tile pin that it serves, on the same layer,
       x = 6.972 to 1,068.309 um
   * - ``reg_*``, ``scan_in[71:64]``, ``scan_out[71:64]``, ``stream_*``,
       ``clk``, ``rst_n``, ``scan_en``, ``gather_*``
     - south
     - M3, M5
     - One row centred on the die, x = 518.460 to 556.764 um, in the order
       register port, top chains, stream lanes 0 to 7, ``clk``, ``rst_n``,
       ``scan_en``, stream lanes 8 to 15, ``stream_ready``, gather port
   * - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``
     - south
     - M3, M5
     - One row of 16 pins under tile k's own scan pins, near
       x = 75 + 134.352k um
   * - ``act_in_valid``, ``act_in_data``
     - west
     - M6
     - y = 6.864 to 39.632 um, within the spine
   * - ``act_out_valid``, ``act_out_data``
     - east
     - M6
     - y = 6.864 to 39.632 um, within the spine

The clock pins are ``clk`` on M5 at x = 537.324 um and ``reg_clk`` on M5 at
x = 518.460 um, both on the south edge. Every port meets a buffer of the top
before any tile pin.

1.3 Pins of the tile
--------------------

The tile's pins follow the data flow inside it. Port p of the PE edge and
lane i of the broadcast sit over the sixteenth of the width that holds that
port or lane. The pin groups of the tile are given in the following table,
from the abstract of run tile-32-release, equal to that of Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 9 12 49

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``pe_dst_*``, ``pe_ret_*`` (960 pins)
     - north
     - M3, M5
     - The 60 pins of port p in the sixteenth above port p, destination pins
       first, x = 1.776 to 122.652 um
   * - ``bcast_valid``, ``bcast_value``, ``bcast_coord``
     - south
     - M3, M5
     - The 25 pins of lane i centred at x = (i + 0.5) x 7.776 um
   * - ``res_*``, ``clk``
     - south
     - M3, M5
     - Centre, x = 60.984 to 63.432 um, ``clk`` on M5 at x = 62.208 um
   * - ``tbl_*``, ``bcast_retire``
     - south
     - M3, M5
     - One sixteenth west of the centre, x = 53.040 to 55.776 um
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M3, M5
     - One sixteenth east of the centre, x = 69.360 to 70.596 um
   * - ``VDD``, ``VSS``
     - across
     - M6
     - 10 straps each, 0.288 um wide, horizontal over the whole width, VDD
       and VSS alternating 4.05 um apart

2 Supply
========

2.1 Bump map
------------

The block is fed only from the package bumps. The sign-off assumes the
nominal bump map given in the following table, placed relative to the top's
die origin.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Bump
     - 16 um square, landing on the M9 straps
   * - Grid
     - 50 um in x and y, first bump centred at (25, 25) um
   * - Nets
     - VDD and VSS alternating as a checkerboard, VDD at the first bump
   * - Bumps over the die
     - 3 rows (y = 25, 75 and 125 um) of 22 columns (x = 25 to 1,075 um),
       33 of each net, the last column only partly over the die
   * - Feed points
     - Every M9 strap of the bump's net under the bump, one point every 4 um
       along it, 400 points of each net

The bump map is regenerated from the final layout of the top, and sign-off
compares it with the committed copy. The sign-off's drop analysis holds each
feed point at the ideal supply. The eight tiles, 134.352 um apart, see the
map at different x offsets. The drop was also computed with the map moved by
12.5, 25 and 37.5 um in y and by 12.5 um in x (Section 2.4). A bump map that
differs from these alignments in more than its offset has not been analysed.

2.2 Grid
--------

The top's grid is built from the cell rails up to the bump straps. Its layers
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Layer
     - Where
     - Straps
   * - M1, M2
     - spine, strip
     - Rails of 0.018 um on every cell row
   * - M5
     - spine, strip
     - 0.120 um, each net every 2.7 um
   * - M6
     - spine, strip
     - 0.288 um, VDD and VSS pairs every 10.8 um, one pair centred on the
       strip
   * - M7
     - whole die
     - 0.544 um at 0.072 um spacing, VDD and VSS pairs every 11.196 um (a
       twelfth of the tile pitch), one pair astride each tile's centre
   * - M8
     - whole die
     - 0.96 um at 0.52 um spacing, VDD and VSS alternating, each net every
       2.96 um
   * - M9
     - whole die
     - 1.6 um at 1.0 um spacing, VDD and VSS alternating, each net every
       5.2 um, the bump landing layer

M7 crosses every M6 supply strap of the tiles and drops onto it through vias
wherever they cross. M8 and M9 give each net 31% of each layer, the share
that the worst bump alignment calls for. M8 and M9 hold only the straps, and
chip wiring over the block on these layers has been neither planned nor
analysed. M7 carries both the top's straps and some of its signal wiring. The M6 to M7 vias use a cut pitch
of 0.078 um and the M8 to M9 vias one of 0.114 um.

2.3 Drop budget
---------------

The requirements limit the static drop to 3% per rail at 1.25 times the
power-virus power, which is 2.4% at the virus power. The drops of the two
levels add, so the limit is shared out as given in the following table. The
budgets are the specification's and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - Level
     - Path
     - Share at the virus power
     - At 0.7 V
   * - Tile
     - From its M6 supply pins to its cells
     - 0.8%
     - 5.6 mV
   * - Top
     - From the bumps to the tile pins and the top's own cells
     - 1.6%
     - 11.2 mV
   * - Sum
     - Bump to tile cell
     - 2.4%
     - 16.8 mV

The chip's own drop from the package to the bumps is outside these shares.

2.4 Drop and power reached
--------------------------

The power is that of the power virus at TT over the workload's steady window.
The drop is static, with ideal supplies at the feed points of Section 2.1 for
the top and at the M6 pins for the tile. The figures reached are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Value
     - Limit
     - Run
   * - Tile power at the virus
     - 16.82 mW
     - none
     - tile-35-release
   * - Top power at the virus, tiles included
     - 176.96 mW
     - none
     - top-27-release
   * - Tile drop, VDD and VSS
     - 0.169%, 0.185%
     - 0.8%
     - tile-35-release
   * - Top drop at the nominal map, VDD and VSS
     - 1.103%, 0.914%
     - 1.6%
     - top-27-release
   * - Top drop, map moved 12.5 um in y, VDD and VSS
     - 1.155%, 0.934%
     - 1.6%
     - IR alignment of top-27-release
   * - Top drop, map moved 25 um in y, VDD and VSS
     - 1.146%, 0.854%
     - 1.6%
     - IR alignment of top-27-release
   * - Top drop, map moved 37.5 um in y, VDD and VSS
     - 1.159%, 0.825%
     - 1.6%
     - IR alignment of top-27-release
   * - Top drop, map moved 12.5 um in x, VDD and VSS
     - 1.087%, 0.927%
     - 1.6%
     - IR alignment of top-27-release
   * - Sum at 1.25 times the virus power, VDD and VSS
     - (0.169% + 1.159%) x 1.25 = 1.66%, (0.185% + 0.934%) x 1.25 = 1.40%
     - 3%
     - both levels

The top's power counts each tile at the 16.82 mW of the tile's own run, and
its own part is 42.42 mW. The IR alignment runs belong to the same ``make
release`` as the two runs. The rails' figures of the moved maps are those
of the drop maps of the same run, and the sums add the worst of each rail
over the five maps, as the hand-off's drop summary does (Salvia-SGX
Hand-off, Section 3). At every map and on both rails the top's worst point
is a buffer of the clock tree behind the east broadcast stage's clock gate,
at the middle of the spine. At 0.7 V the virus power draws about 253 mA
through each rail of the block.

3 Clocks
========

3.1 Clock pins
--------------

The block has two clocks, asynchronous to each other. They are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 16 38

   * - Pin
     - Position
     - Functional
     - Shift
     - Registers
   * - ``clk``
     - south, M5, x = 537.324 um
     - 0.937 ns (1.067 GHz)
     - 10 ns
     - Every register of the tiles and the top except the register front
       end
   * - ``reg_clk``
     - south, M5, x = 518.460 um
     - 5.0 ns (200 MHz)
     - 10 ns
     - Register front end of the top, 48 registers

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with
derates of 0.95 (early) and 1.05 (late). Inside the top, the tree of ``clk``
drives the clock pin of each tile, and each tile's own tree continues from
it. The trees of both levels are built of SLVT clock buffers alone. The
top's own registers receive ``clk`` 341.2 ps after the clock pin on average
at SS (Section 3.2). The input and output delays of the block are measured
with ``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on each output.

3.2 Latency and skew
--------------------

The port budgets of the block count from the mean clock arrival at the
block's registers, not from its clock pin. The mean arrival and the largest
offset of a port register from it, as the sign-off's clock check measured
them, are given in the following table in ps. Arrivals count from the edge at
the block's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 10 10 22

   * - Clock
     - Figure
     - SS
     - TT
     - FF
     - Run
   * - tile ``clk``
     - Mean arrival at the registers
     - 146.6
     - 113.4
     - 96.3
     - tile-32-release
   * - tile ``clk``
     - Largest offset of the 3,752 port registers
     - 9.3
     - 8.6
     - 8.4
     - tile-32-release
   * - top ``clk``
     - Mean arrival at the top's registers
     - 346.6
     - 278.3
     - 242.9
     - top-24-release
   * - top ``clk``
     - Largest offset of the 1,397 port registers
     - 8.1
     - 6.5
     - 7.6
     - top-24-release
   * - top ``reg_clk``
     - Mean arrival at the registers
     - 75.7
     - 57.4
     - 47.5
     - top-24-release
   * - top ``reg_clk``
     - Largest offset of the 44 port registers
     - 2.6
     - 2.0
     - 2.0
     - top-24-release

The project's level figures give the tree alone, without derates, over each
level's own registers. They are given in the following table in ps, from the
``make release`` of runs tile-32-release and top-24-release (Salvia-SGX
Sign-off Scripts, Section 4).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Mean at SS
     - Latest at SS
     - Skew at SS
     - Mean at FF
     - Skew at FF
   * - tile ``clk``
     - 154.1
     - 161.9
     - 19.9
     - 100.5
     - 18.6
   * - top ``clk``
     - 341.2
     - 353.0
     - 25.1
     - 236.4
     - 20.6
   * - top ``reg_clk``
     - 78.7
     - 81.7
     - 5.9
     - 49.0
     - 3.7

Inside the top, ``clk`` reaches the eight tile clock pins through a trunk
with the same cells and lengths to each (Salvia-SGX Specification, Section
13.1). The arrivals at the tile pins, late rising and without derates, on
the sign-off run's parasitics, as ``make trunk-arrivals`` read them in the
``make signoff`` before the release runs (the same layouts), are given in
the following table in ps. They are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tile
     - Pin at SS
     - Slew at SS
     - Pin at FF
     - Slew at FF
   * - ``g_tile[0]``
     - 212.1
     - 19.4
     - 153.9
     - 14.5
   * - ``g_tile[1]``
     - 211.1
     - 19.2
     - 152.9
     - 14.1
   * - ``g_tile[2]``
     - 213.3
     - 19.8
     - 155.0
     - 14.8
   * - ``g_tile[3]``
     - 212.8
     - 19.3
     - 154.4
     - 14.2
   * - ``g_tile[4]``
     - 209.6
     - 19.1
     - 152.2
     - 14.1
   * - ``g_tile[5]``
     - 209.6
     - 19.2
     - 152.2
     - 14.1
   * - ``g_tile[6]``
     - 209.9
     - 19.1
     - 152.5
     - 14.0
   * - ``g_tile[7]``
     - 209.1
     - 18.8
     - 151.7
     - 13.9
   * - Mean, spread
     - 210.9, 4.2
     -
     - 153.1, 3.3
     -

The block's insertion delay from its ``clk`` pin is thus about 211 ps to
the tile pins and, with the tile's own mean of the first table, about
357 ps at SS (153 + 96 = 249 ps at FF) to the tiles' registers, against
346.6 ps at SS (242.9 ps at FF) to the top's own. A top built on other tile
views moved the pins by up to 3.3 ps on sign-off's parasitics (record
Clock 03, build bt), so the pin figures hold to a few ps for this layout
only.

The sign-off of the top counts the mean arrival over the top's own registers
only. The flat timing of both levels counts it over all registers of the
flat design, tile registers included, so the two can differ by the
difference of these means. At FF in the first release runs of Release 1.2
(at d21358e) the register that flat timing takes as its reference arrived
6.5 ps (early arrival) before the top's, so a port's hold read that much
worse there.

3.3 Clocking of the registers outside
-------------------------------------

The port budgets take the outside register at each interface to be clocked
at the block's mean arrival of Section 3.2, at every corner. The chip's clock
tree must therefore clock the launching and capturing registers of the
following units at that arrival, within the window given below:

* the PEs, for ``pe_dst_*`` and ``pe_ret_*``,
* the stream buffer, for ``stream_*``,
* the gather consumer, for ``gather_*``,
* the vector unit, for ``act_in_*`` on the west edge and ``act_out_*`` on the
  east edge,
* the register host, for ``reg_*``, against the mean arrival of ``reg_clk``.

The specification's window is 5% of the clock period on either side of the
mean arrival. This is the bound to which sign-off holds the block's own port
registers at every corner. The windows are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock
     - Mode
     - Period
     - Window about the mean arrival
   * - ``clk``
     - func
     - 0.937 ns
     - 46.85 ps
   * - ``reg_clk``
     - func
     - 5.0 ns
     - 250 ps
   * - ``clk``, ``reg_clk``
     - shift
     - 10 ns
     - 500 ps

An outside register clocked later or earlier than the mean arrival, within
the window, takes the difference from the outside part of its budget. The
minimum delay of every port is 0 from the mean arrival, so an outside
register that launches earlier than the mean arrival must add at least that
difference of minimum delay (clock-to-output and wire) before the block's
pin. The block's hold repair sits mostly on the PE return and stream inputs,
whose minimum delay of 0 counts from the mean arrival of the top's port
registers.

The port budgets of the top are given in the following table. The time left
outside is the input or output delay itself.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Ports
     - Mode
     - Input and output delay
     - Reference
   * - ``stream_*``, ``gather_*``
     - func
     - 375 ps
     - mean arrival of ``clk``
   * - ``pe_dst_*``
     - func
     - 420 ps
     - mean arrival of ``clk``
   * - ``pe_ret_*``
     - func
     - 470 ps
     - mean arrival of ``clk``
   * - ``act_*``
     - func
     - 515 ps
     - mean arrival of ``clk``
   * - ``reg_*``
     - func
     - 2.0 ns
     - mean arrival of ``reg_clk``
   * - every port
     - shift
     - 3.0 ns
     - mean arrival of the port's clock

``rst_n`` and ``reg_rst_n`` enter reset synchronizers only. They are bounded
to one core period to the first stage and have no hold check. ``scan_in`` and
``scan_out`` carry a bound of one core period in functional mode, and
``scan_en`` is held at 0 there by case analysis.

The project's constraints take the reference of the mean arrival from a
procedure of the sign-off installation, which places it on a register's
clock pin once the tree is built. The hand-off's SDC of each level and mode
is written by the timer from the final layout with that pin already named
(``-reference_pin``) in every ``set_input_delay`` and ``set_output_delay``,
and it sources no file, so it can be read in any timer. The pin is the
register clock pin whose arrival lies nearest the mean at SS and at FF
together. The sign-off command, which times one corner a run, picks the one
nearest the mean at that corner.

4 Resets
========

4.1 Core reset
--------------

``rst_n`` is the asynchronous, active-low reset of the ``clk`` domain. It is
held low for at least two ``clk`` cycles. Let edge A be the first rising edge
of ``clk`` at which ``rst_n`` is sampled low and edge R the first at which it
is sampled high again. The sequence is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - A to A+4
     - A transfer is still taken normally and then discarded at A+5.
   * - After A+4
     - ``stream_ready``, ``gather_valid``, ``pe_dst_valid`` and
       ``pe_ret_ready`` are low, so no transfer takes place at edges A+5 to
       R+4.
   * - A+5 to R+4
     - Every core register of the top and the tiles takes its reset value.
   * - R+4
     - ``stream_ready`` and ``pe_ret_ready`` rise.
   * - R+5
     - First edge at which a transfer can take place.

After a core reset the boundary tables, the counters and ``status`` read 0,
and the broadcast and port credits are full. Every nonzero, token and result
inside the block at edge A+5 is discarded, so the pass in progress is lost
and the stream source starts a new pass. The PEs must be reset by the same
``rst_n``. With the tables at 0 no nonzero is delivered until the tables are
loaded, but an end-of-pass beat still delivers its token to every PE. The
activation bus has no reset and passes every beat through a core reset. The
Salvia-SGX Interfaces document gives the full rules in its Section 8.

4.2 Register reset
------------------

``reg_rst_n`` is the asynchronous, active-low reset of the register front end
and of the core side of the register handshake. It is held low for at least
two ``reg_clk`` cycles. Let edge B be the first rising edge of ``reg_clk`` at
which it is sampled low and edge S the first at which it is sampled high
again. The front end is in reset at edges B+2 to S+1, and ``reg_ack`` is low
after edge B+2. The core side leaves reset through a second synchronizer in
``clk``, before the front end.

A register reset alone leaves the tables, the counters, ``status`` and all
traffic unchanged. An access in progress is abandoned without an acknowledge,
and a write in progress may or may not take effect. A request that is high at
edge S+2 is served once. After a reset of exactly two cycles ``reg_ack`` of an
earlier access can still be high in the first cycle after ``reg_rst_n``
rises, so the host raises its next request only once ``reg_ack`` is low. The
Salvia-SGX Interfaces document gives the rules in its Section 7.5.

4.3 Both domains
----------------

The two resets are independent, and either may be applied alone. A core reset
does not reset the core side of the register handshake. It starts no access
during the core reset, repeats in full an access that it had started but not
acknowledged, and serves once a request raised during the core reset
(Salvia-SGX Interfaces, Section 7.4). A boundary write whose ``reg_ack`` rises
close to a core reset may or may not survive it, so tables are loaded after
the core reset has ended.

At power-up the following sequence brings the block into service:

1. Run ``clk`` and ``reg_clk`` and hold ``rst_n`` and ``reg_rst_n`` low, each
   for at least two cycles of its clock. The PEs take the same ``rst_n``.
2. Release both resets. The order is free.
3. Wait until ``reg_ack`` is low, then load the boundary tables through the
   register port (Section 5).
4. Start the stream once the tables are loaded and ``stream_ready`` is high.

The activation bus is defined once ``act_in_valid`` has been sampled at two
edges after power-up, whatever the resets.

5 Register port and table loading
=================================

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
only while ``reg_ack`` is low. The block performs the access and raises
``reg_ack``, with ``reg_rdata`` valid while ``reg_ack`` is high after a read.
The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host
holds the address and data until it lowers ``reg_req``. The number of cycles
to ``reg_ack`` depends on the phase of the two clocks, so the host always
waits for ``reg_ack``. Requests are served one at a time.

The address map is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Contents
   * - 0x000 to 0x0FF
     - Tile k at 32k + r, with tile register r
   * - 0x100
     - ``identification``, read only, 16'h5347
   * - 0x101
     - ``status``, read only, bit 0 is ``stream_busy``
   * - 0x102 to 0x1FF
     - Reserved, reads return 0 and writes are ignored

The registers of each tile are given in the following table. Their values
after a core reset are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 46

   * - r
     - Name
     - Access
     - Meaning
   * - 0 to 16
     - ``boundary0`` to ``boundary16``
     - read, write
     - Boundaries b0 to b16. A lane with coordinate c hits when
       b0 <= c < b16, and goes to PE p, the count of b1 to b15 at most c.
   * - 17
     - ``serialized_beats``
     - read, write clears
     - Beats serialized because their destinations were out of lane order
   * - 18
     - ``pass_ends``
     - read, write clears
     - End-of-pass beats
   * - 19 to 31
     - reserved
     - read only
     - Reads return 0 and writes are ignored

A write to either counter clears it, whatever the data, and leaves the other
counter. This is the one change of Release 1.1. A beat counted at the edge of
the clear is counted after it. A read and a clear are two accesses, so for
exact counts per pass software stops the stream after the end-of-pass beat,
waits for the pass's marker at the gather output, and then reads and clears
the counters (Salvia-SGX Interfaces, Section 7.6).

There is no broadcast address, so a full load takes 17 writes for each tile,
136 in all. ``stream_busy`` is high while the stream input or skid register
holds a beat or the broadcast credit counter of any tile is below 5, that is,
while an accepted nonzero may not yet have been routed. A table write applies
to every beat accepted after its ``reg_ack`` has risen. A beat accepted
earlier and still waiting is routed with either the old or the new boundary,
and which one is free. Software that needs defined routing loads the tables
as follows:

1. Stop the stream.
2. Read ``status`` until ``stream_busy`` is 0.
3. Write the boundaries of every tile that changes.
4. Resume the stream.

A beat still reaches at most one PE of each tile whatever the table contents,
sorted or not. The Salvia-SGX Interfaces document gives the port in its
Section 7.

6 PE contract
=============

PE n = 16k + p is port p of tile k. It receives nonzeros on
``pe_dst_valid[n]``, ``pe_dst_value[8n+7:8n]`` and
``pe_dst_coord[16n+15:16n]``, taken with ``pe_dst_ready[n]``, and returns
results on ``pe_ret_valid[n]``, ``pe_ret_psum[16n+15:16n]`` and
``pe_ret_coord[16n+15:16n]``, taken with ``pe_ret_ready[n]``. A transfer takes
place at a rising edge of ``clk`` at which valid and ready are both high.
``pe_dst_valid``, ``pe_dst_value``, ``pe_dst_coord`` and ``pe_ret_ready`` come
from registers of the block.

A port delivers the nonzeros of one beat in lane order and those of
different beats in stream order. After the last nonzero of every pass, every
port delivers exactly one end-of-pass token, an entry with coordinate 16'hFFFF
and value 8'h00, even to a PE that received no nonzero in the pass.
Coordinate 16'hFFFF reaches a PE only as a token.

For every pass a PE returns its results in nondecreasing coordinate order,
with coordinates below 16'hFFFF, and then exactly one marker with coordinate
16'hFFFF and partial sum 16'h0000. It sends the marker only after it has taken
the token of the pass. A PE with no result sends the marker alone.

A PE must keep to the following rule on ``pe_dst_ready``. While it has not yet
taken the token of the pass that it is receiving, it must not hold
``pe_dst_ready`` low waiting for ``pe_ret_ready``. After it has taken the
token it may hold ``pe_dst_ready`` low until its results of earlier passes
have been returned. For any other reason it may hold it low only for a
bounded time. A PE that breaks the rule can deadlock the row, because the
token of a tile waits for room on every port of the tile and the merge trees
wait for a head from every PE. A PE that never sends its marker stops both
merge trees. A PE that holds ``pe_dst_ready`` low in the end stalls the
stream for every tile. The Salvia-SGX Interfaces document states the contract
in its Sections 4 and 5.

7 Scan
======

Scan is full, and every clock gate passes its clock while ``scan_en`` is
high. In shift mode ``scan_en`` is high and both clocks run at 100 MHz. The
top has 72 chains. Chain 8k + c, from ``scan_in[8k+c]`` to
``scan_out[8k+c]``, is chain c of tile k. Chains 64 to 70 hold the top's
``clk`` flops, and chain 71 holds the ``reg_clk`` flops alone. No chain
crosses a tile or a clock. The chains are stitched by location after
placement. The scan flop (``SDFHx1_ASAP7_75t_L``) has only an inverted
output, so the data is inverted at every flop of a chain.

The chain lengths are given in the following table. They come from tracing
the final netlists in the scan shift check of the ``make release`` of runs
tile-32-release and top-24-release, which shifted every chain clean.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flops each
     - Flops in all
   * - 8k + 0, 8k + 2, 8k + 5, for k = 0 to 7
     - ``clk``
     - 1,192
     - 28,608
   * - 8k + 1, 3, 4, 6, 7, for k = 0 to 7
     - ``clk``
     - 1,193
     - 47,720
   * - 64 to 69
     - ``clk``
     - 768
     - 4,608
   * - 70
     - ``clk``
     - 769
     - 769
   * - 71
     - ``reg_clk``
     - 48
     - 48
   * - All 72
     -
     -
     - 81,753

A full load at 100 MHz takes 1,193 shift cycles, 11.93 us. The same check
writes the order of the flops in every chain, from scan input to scan output,
and the number of inversions along it.

8 Views and corners handed over
===============================

8.1 Corners and modes
---------------------

Timing is signed off in two modes, functional (``func``) and scan shift
(``shift``), at the corners given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Corner
     - Voltage
     - Temperature
     - Parasitics
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - max RC
     - Setup with 5% OCV, and hold
   * - FF
     - 0.77 V
     - 0 C
     - min RC
     - Hold
   * - TT
     - 0.70 V
     - 25 C
     - nominal RC
     - Power of the virus, clock slew

ASAP7 has one set of extraction rules, so the parasitics of the three
corners are equal.

8.2 Hand-off folder
-------------------

``make handoff`` collects the views of each level into
``build/handoff/sgx_tile`` and ``build/handoff/sgx_top``. Each folder holds
the items given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Contents
   * - Database, DEF
     - The final routed layout of the level
   * - GDS
     - The level's layout, the top's with the tile's layout merged in
   * - LEF
     - Abstract of the level's outline, pins and obstructions
   * - Liberty
     - Timing model at SS, FF and TT, each written in a session of its own
       from the functional constraints without an input driving cell
   * - Netlist
     - With the physical cells, such as taps and fill, for layout
       comparison, and without them for simulation and timing
   * - SPEF
     - Parasitics of the final layout for the corners of Section 8.1, which
       are equal because ASAP7 has one set of extraction rules
   * - SDC
     - Constraints of each mode, ``func`` and ``shift``
   * - Manifest
     - The list of the files in the folder

8.3 Figures of the handed-over layouts
--------------------------------------

The timing of the layouts is given in the following table in ps. The flat
figures come from timing both levels' netlists and the sign-off runs'
parasitics together in the ``make signoff`` before the release runs, on the
same layouts. The flat hold at FF is +8.17 ps in shift mode (+9.66 ps in
functional mode), on a PE return input (``pe_ret_coord[1836]`` into tile 7),
which flat timing reads about 5 ps worse than the top's sign-off with the
tile's views. The top's strip cells grow towards the hold that flat timing
needs at the PE pins, and the tile takes a hold budget 10 ps before its
mean arrival at its 16 ``pe_ret_valid`` inputs; without both, the top's
repair put 1,133 delay cells on the PE return inputs (record Clock 03,
build b18). The flat setup, +34.61 ps, is on ``pe_dst_ready[46]`` into
tile 2 behind its strip cell grown to HB4xp67, which the top's sign-off
reads at +43.1 ps; the top's own worst setup, +32.9 ps, is on
``stream_valid[4]`` into the stream input's clock gate. At the PE pins each picosecond
of delay added at the top costs more setup at SS than it gives hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Run
   * - Tile
     - +89.1
     - +25.2
     - +8.1
     - tile-32-release
   * - Top
     - +32.9
     - +30.0
     - +10.5
     - top-24-release
   * - Flat, both levels
     - +34.61
     - +25.16
     - +8.17
     - flat timing of make signoff at 4705a37

The cell counts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tile
     - Top, own cells
     - Run
   * - Cells after synthesis
     - 30,730
     - 14,897
     - tile-32-release, top-24-release
   * - Placed cells
     - 35,411
     - 34,744
     - tile-32-release, top-24-release
   * - Hold delay cells
     - 1,554
     - 1,182
     - tile-32-release, top-24-release
   * - SLVT share
     - 1.70%
     - 4.39%
     - level figures of tile-32-release and top-24-release

Placed cells leave out taps, fill and decap, and at the top the tile
instances. The hold delay cells are those that the hold repair added. The
4,369 delay cells (HB1xp67 to HB4xp67) of the top's port strip (Section
1.1) are counted as placed cells but not as hold delay cells.

9 Not checked
=============

The following were not checked, or were checked only in part:

* The drc check runs the deck on a random sample of windows, 36 of 117 in the
  tile and 303 of 1,512 at the top. Markers in the rules that stock blocks
  also break are not judged.
* ASAP7 has no LVS deck. The metal of the GDS is traced to the cells' pins,
  and no device is extracted. The top's trace stops at the tile's pins.
* The kit has no antenna rules and no current-density limits, so neither
  antennas nor electromigration are checked.
* The power of the virus comes from a simulation without cell delays over a
  window of about 1,000 cycles of the workload run (944.5 ns), so glitch
  power is left out.
* The drop is static. No dynamic drop is analysed.
* The top's drop analysis takes each tile's current in at the tile's centre
  column, one point on each of its M6 straps. The tile's own drop is checked
  separately over its whole M6 grid.
* The bump map is analysed at five alignments (Section 2.1) and no others.
* Hold at the top is timed on the tile's Liberty model, and inside the tiles
  only by the flat timing. The flat timing reads the tile's netlist and
  parasitics and does not compare them with the tile's timing models.
* The tile's timing models are written from the router's own extraction,
  not from sign-off's extractor. Written from sign-off's SPEF, the FF model
  asked 1.2 ps more hold at the inputs on the mean (-3.3 to +3.9 ps), and
  1.7 ps more at ``pe_ret_valid[4]``, on the layouts of the first release
  runs of Release 1.2 (at d21358e), and -1.6 to +4.0 ps on the tile of
  trial C of record IR 01.
* The clocking of the registers outside the block within the window of
  Section 3.3 is the chip's to check. The block's sign-off checks only its
  own registers.
