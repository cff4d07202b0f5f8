.. ============================================================================
.. release-06.rst : release 1.3, the top's clock trunk, and its hand-off
.. ============================================================================

==========================================
Release 06: Release 1.3, the Clock Trunk
==========================================

1 Runs
======

Release 1.3 builds the top's ``clk`` tree from the pin to the eight tile
pins as the trunk of record Clock 03 (build b13), with the tile taps
halfway up the spine and four times the least spacing on the trunk's nets,
and removes the trim of the repair's cells after routing. The tile's flow
is that of Release 1.2. The runs were made in a clean clone with the
project's shared folder beside it and an empty build folder, on 14 threads,
in the following order:

1. ``make signoff THREADS=14`` at 4705a37 (runs tile-31-signoff and
   top-23-signoff) built both levels, signed them off with ``--record``
   (SIGNOFF PASS at both) and ran the project's checks, all passing, in 71
   minutes, with other runs beside it on the machine. The tile's final DEF
   is byte-equal to Release 1.2's. A first attempt at the same commit
   stopped when the machine's disk filled, and was started again from an
   empty build folder. The figures went into ``runs/signoff.csv`` at
   541fe4f, and the final DEF hashes into ``eco/start.sha256`` at 80eced2.
2. ``make release THREADS=14`` at 541fe4f (runs tile-32-release and
   top-24-release) found every stage up to date, signed both levels off
   under the release bars, ran every project check again and checked the
   final DEF files against ``eco/start.sha256``, in 57 minutes.
3. ``make handoff THREADS=4`` and ``make handoff-fault`` at 541fe4f built
   and read back the hand-off.

2 Verdicts
==========

The verdict lines of the release run were::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sgx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sgx_top: 31 passed; not applicable: frozen, antenna, faults
    FLAT TIMING PASS func ss
    FLAT TIMING PASS func ff
    FLAT TIMING PASS shift ss
    FLAT TIMING PASS shift ff
    TRUNK ARRIVALS PASS func ss
    TRUNK ARRIVALS PASS func ff
    TRUNK ARRIVALS PASS shift ss
    TRUNK ARRIVALS PASS shift ff
    worst drop 0.843% against 1.6%: PASS
    make signoff --release: PASS
    sgx_tile/final.def: OK
    sgx_top/final.def: OK
    make release: PASS

The project's checks in the same run gave the following: flat timing
passed in both modes at both corners, with setup +34.61 ps at SS on
``pe_dst_ready[46]`` into tile 2 and hold +8.17 ps at FF in shift mode on
``pe_ret_coord[1836]`` into tile 7; the trunk arrivals passed in both modes
at SS and FF (tile pins 4.2 ps apart at SS, 3.3 ps at FF); the level
figures, the floorplan check, the scan shift through all 8 + 72 chains, the
four-state reset check of both levels, the IR alignment at five bump maps
(worst 0.843% against 1.6%), the drop maps, the bench with its bound
checkers and the pin check against Release 1.1 passed. The hand-off gave::

    HANDOFF ASSEMBLY PASS
    HANDOFF CHECK PASS sgx_tile
    HANDOFF CHECK PASS sgx_top
    HANDOFF READBACK PASS sgx_tile
    HANDOFF READBACK PASS sgx_top
    HANDOFF PASS build/handoff

Its drop summary gives the sums at 1.25 times the virus power rail by rail:
1.25 x (0.169% + 0.843%) = 1.265% for VDD and 1.25 x (0.185% + 0.824%) =
1.261% for VSS, against 3%. The manifest names commit 541fe4f. ``make
handoff-fault`` showed the read-back failing without the tile's LEF
(``HANDOFF READBACK FAIL sgx_top: missing view``).

3 Figures
=========

The release's figures equal those of runs tile-31-signoff and
top-23-signoff, which the release's record check compared. They are given
against Release 1.2 (record Release 05) in the following table. Latency and
skew are the level figures of the release run, the hold delay cells ``make
census`` on its layouts, and the pins ``make trunk-arrivals`` on the
sign-off runs' parasitics. Times are in ps.

==============================================  =================  =================  ========
Figure                                          Release 1.2        Release 1.3        Met
==============================================  =================  =================  ========
Tile pins apart at SS, FF (sign-off)            20 to 30           4.2, 3.3           yes
Tile pins moved by other tile views             -                  up to 3.3          no (2)
Top mean latency at SS                          390.0              341.2              yes
Top skew at SS                                  30.4               25.1               yes
Tile setup SS, hold SS, hold FF                 +89.1, +25.2,      the same layout    yes
                                                +8.1
Top setup SS, hold SS, hold FF                  +30.3, +30.1,      +32.9, +30.0,      SS hold
                                                +10.2              +10.5              no
Top hold FF without budget and grown cells      +3.2               +8.7 (b18)         yes
Flat setup SS                                   +40.57             +34.61             no
Flat hold FF                                    +8.62              +8.17              no
Hold delay cells in all                         13,626             13,614             yes
Top repair cells, grown strip cells             1,194, 3,564       1,182, 3,634       -
SLVT share, tile, top                           1.70%, 4.41%       1.70%, 4.39%       yes
Top drop, worst of five maps, VDD, VSS          0.843%, 0.824%     0.843%, 0.824%     yes
Top worst point at every map                    tile feed points   tile feed points   yes
Power at the virus, top                         149.93 mW          149.94 mW          no
Top clock power                                 2.26 mW            2.37 mW            -
==============================================  =================  =================  ========

The top's worst drop points at the nominal map and at each of the four
moved maps are tile feed points on both rails, as the drop maps
``runs/img/drop-1.3-*`` show, so no trunk cell is a rail's worst point.
The top's setup is set by ``stream_valid[4]`` into the stream input's clock
gate, its hold at FF by scan links of the activation stage
(``u_act_pipe.west_data[78]`` to ``west_data[89]``, +10.5 ps) and its hold
at SS by ``reg_addr[3]`` and ``reg_wdata[2]`` into the register front end
(+30.0 ps). The route stage's log gave the steps' counts:

::

    strip cells: 7680, grown 3634, left to the repair 0
    hold pads at SS: 47

The trunk's cells are 28 BUFx12f and one BUFx16f, and the delay lines 11
BUFx12f: two, one, one, three, one and three on the spine taps of tiles 1
to 6 (the clock tree stage's log).

4 Open and Not Checked
======================

The pins' movement with other tile views, flat hold at FF, flat setup, the
top's hold at SS, the top's power and the tile's VSS gap stand open in
``signoff/pending``. The taps' delay lines are set on placement estimates
and not measured again after routing. The ECO stage's first hold pass has
not run, since no late change is pending. The drc check ran on a sample of
windows in each level, and ASAP7 has no LVS deck. The known limits of the
README apply.
