# Salvia-SGX

Salvia-SGX is the scatter-gather multicast crossbar of one compute cluster of a
sparse inference accelerator, in ASAP7 at 1.067 GHz. It takes 16 compressed
nonzeros per cycle from the stream buffer, multicasts each to at most one PE in
each of eight PE groups, and merges the results of the 128 PEs into one sorted
stream of two results per cycle. The tile `sgx_tile` (about 31,000 cells) is
placed eight times under the top `sgx_top`, whose spine carries the broadcast,
the merge tree, the register port and two stages of the 256-bit activation bus.

![Tile layout](runs/img/sgx_tile.png)

The design is **not signed off**. The RTL is not frozen.

## Targets and measured results

Each figure names the run that made it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, func | >= 0 | +59.7 ps | tile-10-signoff |
| Tile hold, worst corner | >= 0 | +9.0 ps (FF) | tile-10-signoff |
| Tile static IR drop at virus power | 0.8% | 0.35% VDD, 0.29% VSS | tile-10-signoff |
| Tile whole sign-off | SIGNOFF PASS | every check passed in tile-10 but the mutant bar (25 of 30); with the current bench 27 of 30 caught in tile-11 (bar 85%) | tile-10-signoff, tile-11-partial |
| Top setup / hold at SS | >= 0 | +20.0 ps / +4.6 ps (partial sign-off) | top-02 G |
| Top static IR drop, five bump alignments | 1.6% | 1.78% to 1.80% (miss) | IR alignment runs |
| SLVT share | <= 25% | tile 0.4%, top 2.1% | checks-02-flat-timing |
| Tile outline | 3:2 at 52% | core 123.552 x 82.350 um, 51.9% planned, 58.4% final | tile-10-signoff |
| Channels between tiles | <= 10 um | 9.936 um | checks-02-flat-timing |
| Latency without contention | <= 10 cycles | 7 | bench workload |
| Lane and port busy in the virus | >= 95% | 99.11% and 99.01% | bench workload |
| Gather rate | >= 1.9 per cycle | 1.984 | bench workload |
| Scan chains | 8 per tile, 72 at the top | all shift clean | checks-01-scan-xprop |

## Building and testing

Tools needed: the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, the ASAP7 platform, Verilator, KLayout, and the installed
sign-off command `signoff`, which judges the design. Make `build/` a link to a
cache folder before the first run.

- Test command (CI): `make ci`. It synthesizes and places the tile, checks
  equivalence, the floorplan and early sign-off of both levels, and runs the
  bench at both levels with coverage and mutants at the top.
- Flow: `make LEVEL=sgx_tile final gds views`, then `make LEVEL=sgx_top final gds`.
- Own checks: `make scan-sim xprop flat-timing level-figures ir-alignment`.

Documents: `doc/spec.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/signoff_scripts.rst`. Open items stand in `signoff/pending`.
