# Salvia-SGX

Salvia-SGX is the scatter-gather multicast crossbar of one compute cluster of a
sparse inference accelerator, in ASAP7 at 1.067 GHz. It takes 16 compressed
nonzeros per cycle from the stream buffer, multicasts each to at most one PE in
each of eight PE groups, and merges the results of the 128 PEs into one sorted
stream of two results per cycle. The tile `sgx_tile` (30,752 cells synthesized,
36,703 placed) is placed eight times under the top `sgx_top`, whose spine
carries the broadcast, the merge tree, the register port and two stages of the
256-bit activation bus.

![Tile layout](runs/img/sgx_tile.png)

![Top layout](runs/img/sgx_top.png)

## Release 1.0

Release 1.0 is commit 2ea11fa. From a clean clone at that commit, `make
release THREADS=14` built both levels to GDS and gave SIGNOFF PASS for the
tile and the top under the release bars (runs tile-18-release and
top-10-release), and every project check passed. Its layouts equal those of
the `make signoff` at cdf8f48 (runs tile-17-signoff and top-09-signoff),
whose figures are in `runs/signoff.csv`; the release's record check compared
them. `make handoff` then built and read back the hand-off of both levels
(record Release 01 in `runs/`, with the verdicts, the drop of each rail at
each bump map and what was not checked). Nothing stands open in
`signoff/pending`.

To rebuild: make `build/` a link to a cache folder, run `make signoff
THREADS=14` to write the record, commit `runs/signoff.csv`, then `make release
THREADS=14` and `make handoff THREADS=4`. The hand-off lands in
`build/handoff/LEVEL/` with a manifest; `doc/handoff.rst` lists its files and
`doc/integration.rst` is the datasheet for the chip team.

The RTL was frozen at commit 18c395b: from then on an RTL change needs a
reason from a report, a review or a failing test. One such change followed,
at commit a60a08e, for a register-reset fault that a testbench sweep showed.

## Targets and measured results

Each figure names the run that made it (records in `runs/`). The runs
tile-17-signoff and top-09-signoff have the release's layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, both modes | >= 0 | +75.6 ps | tile-17-signoff |
| Tile hold at SS and FF | >= 0 | +6.6 ps (FF) | tile-17-signoff |
| Top setup at SS, both modes | >= 0 | +25.3 ps | top-09-signoff |
| Top hold at SS and FF | >= 0 | +2.7 ps (FF) | top-09-signoff |
| Flat timing, both levels' netlists, both modes | >= 0 | setup +22.79 ps (func SS), hold +10.05 ps (FF) | make signoff at cdf8f48, flat timing |
| Tile static IR drop at virus power | 0.8% per rail | 0.30% | tile-17-signoff |
| Top static IR drop, nominal bump map | 1.6% per rail | 1.05% | top-09-signoff |
| Top static IR drop, five bump alignments | 1.6% per rail | VDD 0.88% to 0.93%, VSS 0.99% to 1.10% | release, IR alignment |
| Total, at 1.25 times the virus power | 3% per rail | (0.30% + 1.10%) x 1.25 = 1.75% | both levels |
| Power at the virus | - | tile 16.98 mW, top 150.83 mW with the tiles | tile-17, top-09 |
| Clock latency, mean at SS | - | tile 156.5 ps, top 358.4 ps | make signoff at cdf8f48, level figures |
| Clock skew at SS, own registers | - | tile 22.6 ps, top 38.4 ps | level figures |
| SLVT share | <= 25% | tile 1.74%, top 3.45% | level figures |
| Tile outline | 3:2 at 52%, die <= 10,400 um2 | die 124.416 x 83.430 um (10,380 um2), core 123.552 x 82.350 um, 51.9% at floorplan, 57.5% routed | tile-17-signoff |
| Top outline | die <= 146,400 um2 | die 1,075.248 x 136.080 um (146,320 um2), 60.6% of the core covered | top-09-signoff |
| Channels between tiles | <= 10 um | 9.936 um | floorplan check |
| Latency without contention | <= 10 cycles | 7 | bench workload |
| Lane and port busy in the virus | >= 95% | 99.11% and 99.01% | bench workload |
| Gather rate | >= 1.9 per cycle | 1.984 | bench workload |
| Coverage of lines and branches | >= 90% | 100% and 100% | top-09-signoff |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | tile-17, top-09 |
| Scan chains | 8 per tile, 72 at the top | all shift clean in simulation | scan shift |

The placed total is 8 x 36,703 + 40,607 = 334,231 cells with taps, or
319,912 without. The plan estimated about 240,000; the Specification,
Section 17.1, gives the count by kind and the reason for each difference,
and restates the planned size as about 36,700 cells a tile and 40,600 for
the top. Hold delay cells are 14,701 of them, against 32,188 before the
clock trees were rebuilt (records Clock 01 and Clock 02).

The clock trees were rebuilt to cut the latency and the hold cells that it
costs. The top's mean latency at SS fell from 532.7 to 358.4 ps and the
hold delay cells by 54%, and setup slack and flat timing improved at both
levels. Other figures moved the other way, as the following list gives:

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
  equivalence, the floorplan and early sign-off of both levels, runs the
  four-state reset check of the top, and runs the bench at both levels with
  coverage and mutants at the top.
- Full sign-off: `make signoff THREADS=14` builds both levels to GDS, runs
  `signoff run --record` on the tile and then the top, and then the
  project's checks (flat timing, level figures, floorplan, scan shift,
  four-state reset, IR alignment). The flow takes about 12 minutes on 14
  threads and the sign-off about 51 (cdf8f48).
- Release: `make release THREADS=14` is the same run under the release bars,
  compared with the committed record. `make handoff` builds the hand-off from
  the final databases and the release's sign-off folders, and reads every
  view back; `make handoff-fault` shows the read-back failing on a missing
  view.
- Cell census: `make census` counts each level's cells by kind, its hold
  delay cells by endpoint class and its clock trees, at SS and FF.
- Flow alone: `make LEVEL=sgx_tile final views`, then `make LEVEL=sgx_top final`.
- Protocol models: `make model` (outside CI), with the Murphi model checker
  Rumur (Debian package `rumur`); `make model-fault` shows each model failing
  on a faulty copy.

Documents: `doc/spec.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/signoff_scripts.rst`, `doc/model_checking.rst`, `doc/integration.rst`,
`doc/handoff.rst`. Open items would stand in `signoff/pending`, which is
empty.

## Known limits

- The sign-off's drc check reads a sample of windows (36 of 117 in the tile,
  303 of 1,512 at the top), and ASAP7 has no LVS deck, so lvs traces metal to
  the cells' pins without extracting devices.
- The power of the virus is taken over a window of about 1,000 cycles of the
  workload run, from simulation without cell delays, so glitch power is left
  out.
- The top's drop analysis takes each tile's current in at the tile's centre
  column. The top's M7 straps are placed for that, and the tile's own drop is
  checked separately over its whole M6 grid.
- Sign-off extracts the clock trees with their coupling to neighbouring
  wires, which the flow's extraction lumps to ground, and reads hold up to
  9 ps worse at FF where two registers' clocks part near the root. The
  flow's hold margins (10 ps in the tile, 12 ps at the top) cover this, and
  the flow's own flat timing uses the flow's extraction.
- The top's tree is built by the layout tool's clock tree builder, which
  parts the stream input and the west broadcast near the root although both
  sit at the spine's centre. A trunk built by script reached the tile pins
  within 8 ps but no sooner, and the builder did not then balance the spine
  against it (record Clock 02).
- The bench's twelve runs took 41 s of simulation in the last CI check,
  just over the 40 s that the sign-off asks for; the minimum register-reset
  sweep in the `reg_reset` run takes about 6 s of it.
