# Salvia-SGX

Salvia-SGX is the scatter-gather multicast crossbar of one compute cluster of a
sparse inference accelerator, in ASAP7 at 1.067 GHz. It takes 16 compressed
nonzeros per cycle from the stream buffer, multicasts each to at most one PE in
each of eight PE groups, and merges the results of the 128 PEs into one sorted
stream of two results per cycle. The tile `sgx_tile` (30,730 cells synthesized,
36,635 placed with taps in run tile-31-signoff) is placed eight times under the top `sgx_top`, whose spine
carries the broadcast, the merge tree, the register port and two stages of the
256-bit activation bus.

![Tile layout](runs/img/sgx_tile.png)

![Top layout](runs/img/sgx_top.png)

![Top clock trunk alone](runs/img/sgx_top_trunk.png)

## Release 1.4

Release 1.4 keeps the layouts of Release 1.3 and mends three faults found
after it. The final DEF files of both levels are byte-equal to Release
1.3's, and both levels' netlists from synthesis are unchanged.

- The RTL's assertions of the beat FIFO, the grant, the network and the
  port outputs are off from `scan_en` high until the next core reset. In
  shift mode every clock gate passes its clock, so the gated data registers
  load what belongs to no beat, and a chip-level simulation that shifted
  with nonzeros inside the tiles was stopped by those assertions within five
  edges. A bench of its own, `tb/sgx_shift_tb.sv`, enters shift mode with
  nonzeros inside the block, resets both domains and runs checked traffic.
  `make bench-checks` runs it with the top's merge tree at depths 4 and 2,
  and `make bench-fault` shows it failing at both depths on the Release 1.3
  enables (`tests/cases/shift_mode`).
- The top's power and drop are taken over the workload's steady window, as
  the tile's always were. Release 1.3 and earlier averaged the whole run at
  the top, nine tenths of which is reset and table writes, so the top's own
  power read 15.40 mW where the window gives 42.42 mW.
- The hand-off's SDC is written by the timer from the final layout with the
  reference pin of every port budget named, and sources nothing. The
  project's constraints still place the budgets through the sign-off
  installation's procedure, and `make handoff` resolves it (Salvia-SGX
  Hand-off, Section 2). The read-back fails on an SDC that sources a file or
  has a budget without a reference, and `make handoff-fault` shows it.

Over the window the top's drop rose to 1.159% on VDD and 0.934% on VSS at
the worst of the five bump maps, within the top's 1.6%, and the sums at
1.25 times the virus power are 1.66% and 1.40% against 3%. The top's worst
point is now a buffer of the clock tree behind the east broadcast stage's
clock gate (`u_bcast.u_east_icg`), at the middle of the spine, at every map
and on both rails, 0.0003 to 0.062 pp above the worst other cell. Release
1.2 had cleared the clock cells from the top's worst points on the
whole-run average. This stands open in `signoff/pending`
(`top_clock_drop`), and Release 1.4 makes no layout change for it.

From a clean clone at 2fe4157, `make signoff THREADS=14` gave SIGNOFF PASS
for the tile (run tile-34-signoff) and the top (run top-26-signoff), and
every project check passed. `make release THREADS=14` at 12cdb87
then gave SIGNOFF PASS for both under the release bars (runs
tile-35-release and top-27-release), with every project check passing,
found the final DEF files equal to the hashes in `eco/start.sha256`, and
ended in `make release: PASS`; `make handoff` built and read back the
hand-off (record Release 07). A first `make signoff` at 656dc54 failed the
top's mutants check, whose build of the new bench stopped on a parameter
override that the design as synthesis reads it no longer has; the bench now
sets the depth by a define. To rebuild Release 1.4: make `build/` a link
to an empty cache folder, run `make signoff THREADS=14`, commit
`runs/signoff.csv` if it changed, then `make release THREADS=14` and `make
handoff THREADS=4`.

The figures that the window moved are given for Release 1.3 (runs
tile-32-release and top-24-release, the whole run at the top) and Release
1.4 (runs tile-35-release and top-27-release, and the IR alignment and drop
maps of the same `make release`) in the following table.

| Figure | Release 1.3 | Release 1.4 | Limit |
|---|---|---|---|
| Top power at the virus, tiles included | 149.94 mW | 176.96 mW | - |
| Top's own power, clock tree and trunk | 15.40 mW, 2.37 mW | 42.42 mW, 3.33 mW | - |
| Top drop at the nominal map, VDD, VSS | 0.742%, 0.803% | 1.103%, 0.914% | 1.6% |
| Top drop, worst of five maps, VDD, VSS | 0.843%, 0.824% | 1.159%, 0.934% | 1.6% |
| Sum at 1.25 times the virus, VDD, VSS | 1.26%, 1.26% | 1.66%, 1.40% | 3% |
| Top's worst point | tile feed nodes | east broadcast clock buffers | - |
| Tile power, drop VDD, VSS | 16.82 mW, 0.169%, 0.185% | the same | 0.8% |

Every other figure of Release 1.3's table below is unchanged, since the
layouts, the tile's sign-off and the top's timing are the same. The drop
maps `runs/img/drop-1.4-top-*` (nominal map and the worst map of each rail)
are those that `make drop-maps` wrote in the `make signoff` at 2fe4157, and
the layout pictures equal those of Release 1.3 byte for byte.

## Release 1.3

Release 1.3 gives the top a clock trunk designed from the floorplan. The
top's flow builds the `clk` tree from the pin to the eight tile pins as a
mirrored binary tree of BUFx12f stages with the same cells and lengths to
every tile (Specification, Section 13.1; record Clock 03), where Release
1.2 left it to the tree builder, which reached the tile pins 20 to 30 ps
apart and put its latency where each build's placement led it. The spine's
own registers hang on a spine tap beside each tile's tap, behind trees
that the builder grows and a delay line that brings each tap's registers
to the tile's. The tile taps stand halfway up the spine, so that each
reaches its pin by one straight wire, and the trunk's nets keep four times
the least spacing. The tile, the RTL, the bench, the outlines, ports and
pin places are those of Release 1.2.

The compensations for the spread were judged again (record Clock 03,
Section 3). The trim of the repair's cells after routing made no cell
smaller in any trunk build and is removed. The strip cell growth and the
tile's hold budget on its PE return valid inputs stay, for the PE return
inputs: without both (build b18) the top met +8.7 ps of hold at FF but
took 1,133 single delay cells on `pe_ret_*` inputs and 2,388 in all,
against 1,182, and the tile without its budget read setup +59.9 ps against
+83.8 ps. The hold pads at SS stay, for the scan links of the activation
stage (+27.8 ps at SS without them, build b17).

From a clean clone at 4705a37, `make signoff THREADS=14` gave SIGNOFF PASS
for the tile (run tile-31-signoff) and the top (run top-23-signoff), and
flat timing and every project check passed, `make trunk-arrivals` among
them. `make release THREADS=14` at 541fe4f then gave SIGNOFF PASS for both
under the release bars (runs tile-32-release and top-24-release), with
every project check passing, found the final DEF files equal to the hashes
in `eco/start.sha256`, and ended in `make release: PASS`; `make handoff`
built and read back the hand-off (record Release 06). Six figures of the
release's targets miss and stay open in `signoff/pending`. The tile's final DEF is byte-equal to
Release 1.2's. To rebuild Release 1.3: make `build/` a link to an empty
cache folder, run `make signoff THREADS=14`, commit `runs/signoff.csv` if
it changed, then `make release THREADS=14` and `make handoff THREADS=4`.
Release 1.2 stays buildable from 9c6d5e9 the same way.

The placed total is 8 x 36,635 + 39,271 = 332,351 cells with taps, or
318,032 without (Release 1.2: 332,234 and 317,915).

The top's pictures in `runs/img` (`sgx_top.png`, the trunk alone in
`sgx_top_trunk.png` and the congestion map `sgx_top_congestion.png`) are
the ones that `make final` wrote, and the drop maps `drop-1.3-top-*` the
ones that `make drop-maps` wrote, in the `make signoff` at 4705a37; the
tile's picture and drop maps are those of Release 1.2, whose tile this
release keeps unchanged.

The figures of the release's targets for Release 1.2 (runs tile-30-release
and top-22-release) and Release 1.3 (runs tile-31-signoff and
top-23-signoff, and the flat timing, trunk arrivals, IR alignment and level
figures of the same `make signoff`, with `make census` on its layouts, and
builds b18 and bt of record Clock 03 where named) are given in the
following table. Times are in ps. The top's power and drop in it average
the whole workload run, as both releases took them; Release 1.4 gives them
over the steady window.

| Figure | Release 1.2 | Release 1.3 | Met |
|---|---|---|---|
| Tile clock pins apart at SS, FF, sign-off parasitics | 20 to 30 | 4.2, 3.3 | yes (5) |
| Tile pins moved by other tile views (build bt) | - | up to 3.3 at SS, 1.5 on the flow's extraction | no (2) |
| Top mean latency at SS | 390.0 | 341.2 | yes (390.0; goal 358.4 met) |
| Flat hold at FF, func and shift | +8.62 | +9.66, +8.17 | no (10.05) |
| Top hold at FF without the tile's budget and grown strip cells | +3.2 (record IR 01) | +8.7 (build b18) | yes (5) |
| Hold delay cells in all (top's repair, grown strip cells) | 13,626 (1,194, 3,564) | 13,614 (1,182, 3,634) | yes |
| Tile setup, hold at SS and FF | +89.1, +25.2, +8.1 | the same layout | yes |
| Top setup, hold at SS and FF | +30.3, +30.1, +10.2 | +32.9, +30.0, +10.5 | hold at SS no (0.1) |
| Flat setup at SS | +40.57 | +34.61 | no |
| Top skew at SS | 30.4 | 25.1 | yes |
| SLVT share, tile, top | 1.70%, 4.41% | 1.70%, 4.39% | yes (25%) |
| Top drop, worst of five maps, VDD, VSS | 0.843%, 0.824% | 0.843%, 0.824% | yes |
| Clock cell as the top's worst point | none | none | yes |
| Top power at the virus | 149.93 mW | 149.94 mW | no (by 0.015 mW) |
| Top clock power | 2.26 mW | 2.37 mW | - |

The pins' spread of 4.2 ps is set by the root's west half, which sign-off's
extraction reads 2 to 3 ps slower than its east half over the same length;
a top built on other tile views moved the pins by up to 3.3 ps there, with
other neighbouring wires. Flat hold at FF is set by the PE return inputs
(`pe_ret_coord[1836]` into tile 7), which flat timing reads about 5 ps worse
than the top's sign-off with the tile's views, and flat setup by
`pe_dst_ready[46]` into tile 2 behind its strip cell grown to HB4xp67. The
top's hold at SS is set by `reg_addr[3]` on `reg_clk`, which the trunk does
not reach. The trunk's cells added 0.11 mW of clock power, and the rest of
the top fell by 0.10 mW. These misses stand in `signoff/pending`.

## Release 1.2

Release 1.2 clears the drop hot spots that stood on the clock trees of both
levels. The counter clear of Release 1.1 is folded into `rtl/` and `tb/`,
and both levels are built from it by the ordinary flow. The fixes are
denser and paired M5 straps with via arrays in the tile and its clock cells
placed across the strap pairs, M5 straps every 2.7 um in the top's spine and
strip, finer M8 straps, the top's clock gates placed at their registers, and
the top's hold repair timed on the open extractor's parasitics (record IR 01,
drop maps `runs/img/drop-1.1-*` and `drop-1.2-*`). After that repair the
top's route stage puts a delay cell on each end under 30 ps of hold at SS,
and once routed it extracts the layout again and makes the repair's delay
cells smaller on ends left under 30 ps of setup. The tile's 16 PE return
valid inputs take a hold budget 10 ps before its mean clock arrival, since
the top reaches some tiles' clock pins last and flat timing counts from an
earlier reference than the top's sign-off.

The third build adds four route steps, each found from a cause in the
layouts of the second (record IR 01, Release 1.2, third build). The tile's
hold repair runs twice, first keeping 80 ps of setup, so that a pad it would
put at an input port ahead of all the port's paths goes on the failing
branch instead; this took the tile's setup from +64.6 to +89.1 ps. A clock
gate of the tile whose registers arrive more than 20 ps after the tile's
earliest takes the SLVT cell of its size, which took the tile's skew from
23.8 to 19.9 ps, and each register path under 11 ps of hold at FF gets a
delay cell. At the top, each PE pin's strip cell grows ahead of the hold
repair, towards the hold that flat timing needs, so the tiles that the tree
reaches late need no second cell; the top's repair cells fell from 2,461 to
1,194. The tile's new views gave the top a different tree: its mean latency
rose from 372.6 to 390.0 ps and its skew fell from 44.8 to 30.4 ps.

From a clean clone at b5e667e, `make signoff THREADS=14` gave SIGNOFF PASS
for the tile (run tile-29-signoff) and the top (run top-21-signoff), and
flat timing and every project check passed. `make release THREADS=14` at
9c6d5e9 then gave SIGNOFF PASS for both under the release bars (runs
tile-30-release and top-22-release), with every project check passing,
found the final DEF files equal to the hashes in `eco/start.sha256`, and
ended in `make release: PASS`. `make handoff` built and read back the
hand-off (record Release 05). Four items of the release's goals miss and
stay open in `signoff/pending`.

The second build of Release 1.2, at 7351bf4 (runs tile-28-release and
top-20-release, record Release 04), had the tile's setup at +64.6 ps, its
skew at 23.8 ps and the top's skew at 44.8 ps. The first build, at
7c859d0 (runs tile-26-release and top-18-release, record Release 03),
signed off with the top's setup at +13.7 ps behind an over-sized delay
cell and its hold at SS at +27.0 ps. An earlier pair of release runs at
d21358e (tile-23-release and top-15-release), without the valid inputs'
budget, ended in FAIL on flat timing. Release 1.1 stays buildable
from 0561862 and Release 1.0 from 2ea11fa, each with `make signoff` and
then `make release` at its own commit. To rebuild Release 1.2: make
`build/` a link to an empty cache folder, run `make signoff THREADS=14`,
commit `runs/signoff.csv` if it changed, then `make release THREADS=14`
and `make handoff THREADS=4`. The stages are keyed by their thread count
among their inputs, so both runs must use the same.

The placed total is 8 x 36,635 + 39,154 = 332,234 cells with taps, or
317,915 without (second build: 333,995 and 319,676; Release 1.1: 334,303
and 319,984).

The figures of Release 1.1 (runs tile-20-release and top-12-release) and of
Release 1.2 (runs tile-30-release and top-22-release, and the flat timing,
IR alignment and level figures of the same `make release`, with `make
census` on its layouts) are given in the following table.

| Figure | Release 1.1 | Release 1.2 | Goal met |
|---|---|---|---|
| Clock cell as a rail's worst point | every level and map | tile both rails (0.002 and 0.015 pp above other cells); top none | top yes; tile VDD yes, VSS no (0.01 pp) |
| Tile drop VDD, VSS | 0.284%, 0.302% | 0.169%, 0.185% | yes (0.30%) |
| Top drop, worst of five maps, VDD, VSS | 0.925%, 1.100% | 0.843%, 0.824% | yes (0.87%) |
| Sum at 1.25 times the virus, VDD, VSS | 1.51%, 1.75% | 1.26%, 1.26% | yes (3%) |
| Tile setup SS, hold SS, hold FF | +75.7, +12.0, +7.4 ps | +89.1, +25.2, +8.1 ps | yes |
| Top setup SS, hold SS, hold FF | +25.3, +27.9, +2.7 ps | +30.3, +30.1, +10.2 ps | yes |
| Top hold FF, asked +5 ps | +2.7 ps | +10.2 ps | figure yes, not at the cause asked |
| Flat timing setup at SS, hold at FF | +26.68, +10.05 ps | +40.57, +8.62 ps (sign-off parasitics) | hold no |
| Mean clock latency at SS, tile, top | 156.5, 358.4 ps | 154.1, 390.0 ps | top no |
| Skew at SS, tile, top | 22.6, 38.4 ps | 19.9, 30.4 ps | yes |
| Hold delay cells in all | 14,701 | 13,626 | yes |
| SLVT share, tile, top | 1.74%, 3.45% | 1.70%, 4.41% | yes (25%) |
| Power at the virus, tile, top | 16.99, 150.86 mW | 16.82, 149.93 mW | yes |
| Tile clock power | 5.31 mW | 5.07 mW | - |

Release 1.1's flat timing read the flow's own parasitics; Release 1.2's
reads the sign-off runs'. The top's setup is set by `pe_dst_ready[126]`
into tile 7. The top's hold repair is timed on sign-off's extractor, and
the PE return window that had held its hold at FF at +3.2 ps was opened by
the tile's hold budget and delay cells, which the goal rules out. Flat hold
at FF is set by `act_in_data[105]` into the west activation register, a top
port path that flat timing counts from an earlier reference than the top's
sign-off (Known limits). The top's mean latency follows the tree that the
tile's views give the top's timing-driven placement, from 372.6 ps in the
second build to 390.0 ps in the third. The misses and the attempts made at
each are given in record IR 01 and in `signoff/pending`.

## Release 1.1

Release 1.1 is commit 0561862. It makes one late change, asked for by
software: a write to tile register 17 (`serialized_beats`) or 18
(`pass_ends`) clears that counter, whatever the data, and a beat counted at
the edge of the clear counts after it, so the counter then reads 1. Before,
only a core reset cleared the counters, and it also clears the boundary
tables. The Interfaces document gives the outcome for the host, with the
resets, and the procedure for exact counts per pass (Salvia-SGX Interfaces,
Section 7.6). Nothing else changes: no register, port, pin or clock.

The change is a functional ECO on the routed tile of Release 1.0. The frozen
RTL and layout scripts are unchanged and still build the Release 1.0
databases. The RTL and testbench changes are patches in `eco/counter_clear/`
that make applies to a copy. The ECO stage (`flow/sgx_tile/eco.tcl`) takes
the resynthesized cones of the 32 counter flops into the routed tile, sweeps
the old cones and routes the changed nets, and the top's own layout is not
touched. A later change supplies its patches and, in `registers.txt`, the
names of the registers that it changes. Record ECO 01 in `runs/` gives the
frozen figures, the equivalence verdicts and the figures before and after.

From a clean clone at 5945c49, `make signoff THREADS=14` rebuilt both
Release 1.0 levels, found their DEF files equal to those that the Release
1.0 sign-off read, ran the ECO (133 cells added, 124 removed, none moved or
resized, 342 nets rerouted) and gave SIGNOFF PASS for the ECO'd tile and for
the top with it (runs tile-19-eco and top-11-eco), and every project check
passed. `make release THREADS=14` at 0561862 then gave SIGNOFF PASS for
both under the release bars (runs tile-20-release and top-12-release), and
`make handoff` built the hand-off from the ECO'd databases. The figures in
the Release 1.1 columns of this README come from those runs, at which nothing
stood open.

To rebuild Release 1.1: check out 0561862, make `build/` a link to a cache folder, run `make
signoff THREADS=14`, commit `runs/signoff.csv`, then `make release
THREADS=14` and `make handoff THREADS=4`. Release 1.0 stays buildable from
its own commit: check out 2ea11fa and run `make release THREADS=14`, which
compares with the record committed there.

The RTL was frozen at commit 18c395b. One change followed at commit a60a08e
for a register-reset fault that a testbench sweep showed, and the counter
clear of Release 1.1 is the one late change since, made as a patch.

## Targets and measured results

Each figure names the run that made it (records in `runs/`). The release
runs tile-35-release and top-27-release gave the same figures as runs
tile-34-signoff and top-26-signoff of the `make signoff` before them, with
the same layouts. The project's checks name the `make signoff` at 2fe4157
that ran them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, both modes | >= 0 | +89.1 ps | tile-34-signoff |
| Tile hold at SS and FF | >= 0 | +8.1 ps (FF) | tile-34-signoff |
| Top setup at SS, both modes | >= 0 | +32.9 ps | top-26-signoff |
| Top hold at SS and FF | >= 0 | +10.5 ps (FF) | top-26-signoff |
| Flat timing, both levels' netlists, both modes | >= 0 | setup +34.61 ps (func SS), hold +8.17 ps (shift FF) | make signoff at 2fe4157, flat timing |
| Tile clock pins of the top, both modes, SS and FF | 5 ps apart | 4.2 ps (SS), 3.3 ps (FF) | make signoff at 2fe4157, trunk arrivals |
| Tile static IR drop at virus power | 0.8% per rail | VDD 0.17%, VSS 0.18% | tile-34-signoff |
| Top static IR drop, nominal bump map | 1.6% per rail | VDD 1.10%, VSS 0.91% | top-26-signoff |
| Top static IR drop, five bump alignments | 1.6% per rail | VDD 1.09% to 1.16%, VSS 0.82% to 0.93% | make signoff at 2fe4157, IR alignment and drop maps |
| Total, at 1.25 times the virus power | 3% per rail | VDD (0.169% + 1.159%) x 1.25 = 1.66%, VSS (0.185% + 0.934%) x 1.25 = 1.40% | both levels |
| Power at the virus, steady window | - | tile 16.82 mW, top 176.96 mW with the tiles | tile-34-signoff, top-26-signoff |
| Clock latency, mean at SS | - | tile 154.1 ps, top 341.2 ps | make signoff at 2fe4157, level figures |
| Clock skew at SS, own registers | - | tile 19.9 ps, top 25.1 ps | level figures |
| SLVT share | <= 25% | tile 1.70%, top 4.39% | level figures |
| Tile outline | 3:2 at 52%, die <= 10,400 um2 | die 124.416 x 83.430 um (10,380 um2), core 123.552 x 82.350 um, 51.9% at floorplan, 57.3% routed; outline and pins equal to Release 1.1 | tile-34-signoff, pin check |
| Top outline | die <= 146,400 um2 | die 1,075.248 x 136.080 um (146,320 um2); outline, ports and pin places equal to Release 1.1 | top-26-signoff, pin check |
| Channels between tiles | <= 10 um | 9.936 um | floorplan check |
| Latency without contention | <= 10 cycles | 7 | bench workload |
| Lane and port busy in the virus | >= 95% | 99.11% and 99.01% | bench workload |
| Gather rate | >= 1.9 per cycle | 1.984 | bench workload |
| Coverage of lines and branches, the design's bench alone | >= 90% | tile 97.9% and 97.6%, top 98.4% and 98.1% | tile-35-release, top-27-release |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 (100%) | tile-34-signoff, top-26-signoff |
| Scan chains | 8 per tile, 72 at the top | all shift clean in simulation | scan shift |

### Release 1.0 against 1.1

The ECO moved the tile's figures little, as the following table gives
against Release 1.0 (runs tile-17-signoff and top-09-signoff) and 1.1
(runs tile-20-release and top-12-release). Hold at SS in
the tile fell by 0.4 ps on a path that the ECO does not touch, where rerouted
neighbours moved a few wires. It is not the tile's worst hold, which rose.
Flat timing's worst setup path is the same as in Release 1.0
(`pe_ret_valid[14]` into a merge node's count in tile 0), 3.9 ps better. Flat
timing reads the tile's parasitics from the flow's own extraction, which the
ECO stage ran again; that path lies outside the changed cones, and the cause
of the difference was not traced further.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Tile setup at SS, hold at FF, hold at SS | +75.6, +6.6, +12.4 ps | +75.7, +7.4, +12.0 ps |
| Top setup at SS, hold at FF | +25.3, +2.7 ps | +25.3, +2.7 ps |
| Flat timing, func SS setup, FF hold | +22.79, +10.05 ps | +26.68, +10.05 ps |
| Tile power, drop | 16.98 mW, 0.30% | 16.99 mW, 0.30% |
| Top power, drop at nominal map | 150.83 mW, 1.05% | 150.86 mW, 1.05% |
| Tile placed cells with taps, SLVT cells | 36,703, 616 | 36,712, 619 |

The placed total is 8 x 36,712 + 40,607 = 334,303 cells with taps, or
319,984 without (Release 1.0: 334,231 and 319,912). The plan estimated
about 240,000; the Specification, Section 17.1, gives the count by kind for
Release 1.0 and the reason for each difference, and restates the planned
size as about 36,700 cells a tile and 40,600 for the top. Hold delay cells
are 14,701 of them, against 32,188 before the clock trees were rebuilt
(records Clock 01 and Clock 02); the ECO added none.

Release 1.0 rebuilt the clock trees to cut the latency and the hold cells
that it costs. The top's mean latency at SS fell from 532.7 to 358.4 ps and
the hold delay cells by 54%, and setup slack and flat timing improved at
both levels. Other figures of Release 1.0 moved the other way against the
layouts before it, as the following list gives:

- Hold slack at sign-off is +6.6 ps in the tile and +2.7 ps at the top,
  against +9.0 and +7.0. The earlier figures came from delay cells that the
  repair no longer puts on paths that already meet hold; a top margin that
  kept +8.1 ps cost 2,160 more cells (record Clock 02, Section 3).
- The top's drop rose from 0.82% to 1.05% at the nominal bump map and from
  0.87% to 1.10% at the worst alignment. The worst point is a leaf clock
  buffer of the west activation stage, where the SLVT tree's strong buffers
  switch every cycle beside the stage's flops.
- The top's skew over its own flops rose from 31.2 to 38.4 ps at SS, the
  tile's fell from 30.8 to 22.6 ps. Both stay inside sign-off's port register
  window of 46.85 ps (top 17.1 ps, tile 9.9 ps).
- The SLVT share rose from 0.47% to 1.74% in the tile and from 1.79% to
  3.45% at the top, since both trees are built of SLVT buffers.
- The tile's clock slew at TT rose from 30.1 to 33.3 ps, against 60 ps.
- Power at the virus rose from 16.42 to 16.98 mW in the tile and from 145.99
  to 150.83 mW at the top, mostly in the clock trees.

## Building and testing

Tools needed: the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, the ASAP7 platform, Verilator, KLayout, and the installed
sign-off command `signoff`, which judges the design. Make `build/` a link to a
cache folder before the first run; it is not tracked.

- Test command (CI): `make ci`. It synthesizes and places the tile, checks
  equivalence, the floorplan and early sign-off of both levels, synthesizes
  the top and runs its four-state reset check, and runs the bench at both
  levels, with coverage and mutants at the top.
- Full sign-off: `make signoff THREADS=14` builds both levels to GDS from
  `rtl/`, writes the tile's views, runs `signoff run --record` on the tile
  and then on the top with it, and then the project's checks on the built
  levels: flat timing on the sign-off runs' parasitics, level figures,
  floorplan, scan shift, four-state reset, IR alignment at five bump maps,
  drop maps, the bench with its bound checkers and the run of shift mode at
  two merge depths, and the pin check against Release 1.1. It took
  51 minutes on 14 threads at 2fe4157 from an empty build folder.
- Release: `make release THREADS=14` is the same run under the release bars,
  compared with the committed record, and then checks the final DEF files
  against `eco/start.sha256`. `make handoff` builds the hand-off from the
  final databases and the release's sign-off folders, with each mode's SDC
  written with its reference pins resolved, and reads every view back;
  `make handoff-fault` shows the read-back failing on a missing view and on
  a port budget without a reference pin.
- A later change as an ECO: `make eco ECO=NAME` applies the patches in
  `eco/NAME/` to a copy of the sources and takes the resynthesized cones of
  the registers named in `eco/NAME/registers.txt` into the released tile;
  `make eco-start-check` and `make eco-start-check-fault` check the start
  databases against `eco/start.sha256`, and `make eco-start-hashes` writes it.
- Faults: `make bench-fault`, `make pin-check-fault`, `make
  signoff-scripts-fault`, `make scan-sim-fault`, `make scan-chain-fault`,
  `make xprop-fault` and `make model-fault` show each own check failing on a
  faulty copy.
- Cell census: `make census` counts each level's cells by kind, its hold
  delay cells by endpoint class and its clock trees, at SS and FF.
- Clock trunk of the top: `make trunk-arrivals` (part of `make signoff`)
  reads the eight tile pins' arrivals and fails over 5 ps apart, and `make
  trunk-arrivals-fault` shows it failing on a weakened tap; `make
  trunk-cells` gives each trunk cell's arrivals on sign-off's parasitics,
  and `make final LEVEL=sgx_top` draws the trunk alone in
  `build/sgx_top/trunk.png`.
- Flow alone: `make LEVEL=sgx_tile final views`, then `make LEVEL=sgx_top final`.
- Protocol models: `make model` (outside CI), with the Murphi model checker
  Rumur (Debian package `rumur`); `make model-fault` shows each model failing
  on a faulty copy.

Documents: `doc/spec.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/signoff_scripts.rst`, `doc/model_checking.rst`, `doc/integration.rst`,
`doc/handoff.rst`. Open items stand in `signoff/pending`.

## Known limits

- The sign-off's drc check reads a sample of windows (36 of 117 in the tile,
  303 of 1,512 at the top), and ASAP7 has no LVS deck, so lvs traces metal to
  the cells' pins without extracting devices.
- The power of the virus is taken over a window of about 1,000 cycles of the
  workload run, from simulation without cell delays, so glitch power is left
  out.
- Over the virus window the top's worst drop point, at every bump map and
  on both rails, is a buffer of the clock tree behind the east broadcast
  stage's clock gate at the middle of the spine (`clkbuf_leaf_2__05828_`,
  1.159% on VDD at the map moved 37.5 um in y), up to 0.062 pp above the
  worst other cell. The broadcast's registers load every cycle in the
  window and idle in the rest of the run, whose average Release 1.2 judged
  when it spread the top's clock cells.
- The top's drop analysis takes each tile's current in at the tile's centre
  column. The top's M7 straps are placed for that, and the tile's own drop is
  checked separately over its whole M6 grid.
- The flow's final SPEF of each level comes from the router's own
  extraction, which reads clock wires faster than sign-off's extractor. The
  top's hold repair is timed on the open extractor's SPEF instead, and flat
  timing in `make signoff` reads the sign-off runs' SPEF files (record IR
  01). The tile's timing views are still written from the router's SPEF:
  written from sign-off's, they ask 1.2 ps more hold at the tile's inputs on
  the mean, and 1.7 ps more at `pe_ret_valid[4]`, which limited flat timing
  in the release runs at d21358e.
- Flat timing counts the port budgets from the mean clock arrival over every
  register, the tiles' included, and the top's sign-off from the mean over
  the top's own registers, since the tiles are blocks there. In Release 1.2
  the first was 6.5 ps earlier at FF, and flat hold at FF was set by
  `act_in_data[105]` into the west activation register (+8.62 ps). With
  the trunk, whose delay lines bring the spine's registers to the tiles',
  flat hold at FF is set by the PE return inputs instead (+8.17 ps on
  `pe_ret_coord[1836]` into tile 7 in shift mode, make signoff at
  4705a37).
- The PE pins have a narrow window, since flat timing reads the PE inputs
  about 4 to 7 ps and the PE outputs up to 13 ps worse than the top with
  the tile's views. The top's route stage grows each PE pin's strip cell
  towards 18 ps (input) or 24 ps (output) of hold at FF while its paths keep
  30 ps of setup, and the tile's 16 PE return valid inputs keep a hold
  budget 10 ps before its mean clock arrival. Without both, on the trunk of
  Release 1.3, the top's repair put 1,133 delay cells on the PE return
  inputs (build b18 of record Clock 03). The grown cells cost flat setup:
  `pe_dst_ready[46]` into tile 2, behind its strip cell grown to HB4xp67,
  sets flat setup at +34.61 ps. Delay added at the top costs more setup at
  SS than it gives hold at FF (record IR 01).
- Sign-off picks the reference register of the port budgets at each corner
  in a session of its own, and the flow picks one register for both
  corners, so the tile's hold at FF at sign-off can differ from the flow's
  by a few ps on an input. With the SLVT cells of the late clock gates it
  read +8.13 ps against the flow's +9.02 ps (`bcast_coord[243]`), above
  Release 1.1's +7.4 ps (record IR 01).
- The ECO stage's first hold pass, which keeps 80 ps of setup as the route
  stage's does, has not run, since no late change is pending.
- The project's scan chain trace once passed BUF, HB and INV cells only. A
  scan input that the placement stage's setup repair had put behind a
  CKINVDC cell, which synthesis uses as an inverter, and a new inverter
  then ended the trace of chain 64 in trial t5 of record IR 01, and the
  reorder behind the clock tree cut the chain. Sign-off's equivalence check
  holds `scan_en` at 0 and does not see scan wiring; the scan shift and the
  floorplan check found it after layout. The trace now passes every buffer
  and inverter of the library, and the placement, clock tree and route
  stages of both levels stop unless every scan input is driven by its
  predecessor through an even number of inverters and the chains hold every
  scan flop once (`check_scan_chains` in `flow/common/scan.tcl`; `make
  scan-chain-fault` shows it failing on a forked chain).
- The top's clock trunk reaches the eight tile pins through the same cells
  and lengths, but their arrivals on sign-off's parasitics still move with
  the neighbouring wires: the root's west half reads 2 to 3 ps slower than
  its east half, and a top built on other tile views moved the pins by up
  to 3.3 ps (record Clock 03, build bt). The taps' delay lines are set on
  placement estimates at the clock tree stage and not measured again after
  routing (design review, Section 8, finding 4).
- The bench's twelve runs took 39.5 s of simulation in run tile-19-eco,
  against the 40 s that the sign-off asks for, and 41 s in an earlier CI
  check; the figure moves with the machine's load. The minimum
  register-reset sweep in the `reg_reset` run takes about 6 s of it.
- The runs of the counter clear and of shift mode are extra benches, since
  the design's bench holds twelve runs, and so do not count at a release.
  The design's bench never raises `scan_en`, so the arm that clears the
  assertion enable in the beat FIFO, the grant, the network and the port
  outputs is the coverage that the release misses at both levels (8 lines
  and 4 branches at the top).
  Sign-off's coverage and mutants take them, and `make bench-checks` runs
  them with the design's assertions on. The counter and table
  bus checkers that catch a lost beat at the clear or a doubled strobe
  through the register port are bound into the design, which sign-off's
  bench refuses, so they run in `make bench-checks` only.
- In Release 1.1, the equivalence tool's proof of the ECO'd tile's final
  netlist against the changed RTL ended undecided (exit 2), on the clock gate
  copies of the tree; sign-off's equiv and rtl checks proved the layout.
  Release 1.2 builds the tile from the folded RTL by the ordinary flow, and
  sign-off's equiv and rtl checks prove it.
