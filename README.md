# Salvia-SGX

Salvia-SGX is the scatter-gather multicast crossbar of one compute cluster of a
sparse inference accelerator, in ASAP7 at 1.067 GHz. It takes 16 compressed
nonzeros per cycle from the stream buffer, multicasts each to at most one PE in
each of eight PE groups, and merges the results of the 128 PEs into one sorted
stream of two results per cycle. The tile `sgx_tile` (30,752 cells synthesized,
37,410 placed) is placed eight times under the top `sgx_top`, whose spine
carries the broadcast, the merge tree, the register port and two stages of the
256-bit activation bus.

![Tile layout](runs/img/sgx_tile.png)

Both levels give SIGNOFF PASS from one `make signoff` in a clean clone (runs
tile-16-signoff and top-08-signoff), and the project's own checks pass. The
RTL was frozen at commit 18c395b: from then on an RTL change needs a reason
from a report, a review or a failing test. One such change followed, at
commit a60a08e, for a register-reset fault that a testbench sweep showed.

## Targets and measured results

Each figure names the run that made it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup at SS, both modes | >= 0 | +59.7 ps | tile-16-signoff |
| Tile hold at SS and FF | >= 0 | +9.0 ps (FF) | tile-16-signoff |
| Top setup at SS, both modes | >= 0 | +7.8 ps | top-08-signoff |
| Top hold at SS and FF | >= 0 | +7.0 ps (FF, shift) | top-08-signoff |
| Flat timing, both levels' netlists, both modes | >= 0 | setup +7.39 ps (func SS), hold +5.42 ps (FF) | make signoff, flat timing |
| Tile static IR drop at virus power | 0.8% per rail | 0.35% | tile-16-signoff |
| Top static IR drop, nominal bump map | 1.6% per rail | 0.82% | top-08-signoff |
| Top static IR drop, five bump alignments | 1.6% per rail | 0.82% to 0.87% | make signoff, IR alignment |
| Total, at 1.25 times the virus power | 3% per rail | (0.35% + 0.87%) x 1.25 = 1.5% | both levels |
| SLVT share | <= 25% | tile 0.47%, top 1.79% | make signoff, level figures |
| Tile outline | 3:2 at 52% | die 124.416 x 83.430 um, core 123.552 x 82.350 um, 51.9% at floorplan, 58.4% routed | tile-16-signoff |
| Top outline | tiles in a row over the spine | die 1,075.248 x 136.080 um, 61.0% of the core covered | top-08-signoff |
| Channels between tiles | <= 10 um | 9.936 um | make signoff, floorplan check |
| Latency without contention | <= 10 cycles | 7 | bench workload |
| Lane and port busy in the virus | >= 95% | 99.11% and 99.01% | bench workload |
| Gather rate | >= 1.9 per cycle | 1.984 | bench workload |
| Coverage of lines and branches | >= 90% | 100% and 100% | top-08-signoff |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | tile-16, top-08 |
| Scan chains | 8 per tile, 72 at the top | all shift clean in simulation | make signoff, scan shift |

The placed total is 8 x 37,410 + 44,377 = 343,657 cells against a plan of
about 240,000. The tile synthesized to 30,752 cells against an estimate of
28,000, and hold repair adds 2,865 delay cells in each tile and 9,268 in
the top, on the PE return inputs, whose minimum delay of 0 counts from the
mean clock arrival of the top's port registers.

## Building and testing

Tools needed: the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, the ASAP7 platform, Verilator, KLayout, and the installed
sign-off command `signoff`, which judges the design. Make `build/` a link to a
cache folder before the first run; it is not tracked.

- Test command (CI): `make ci`. It synthesizes and places the tile, checks
  equivalence, the floorplan and early sign-off of both levels, runs the
  four-state reset check of the top, and runs the bench at both levels with
  coverage and mutants at the top.
- Full sign-off: `make signoff THREADS=10` builds both levels to GDS, runs
  `signoff run` on the tile and then the top, and then the project's checks
  (flat timing, level figures, floorplan, scan shift, four-state reset, IR
  alignment). It took 58 minutes on 14 threads.
- Flow alone: `make LEVEL=sgx_tile final views`, then `make LEVEL=sgx_top final`.
- Protocol models: `make model` (outside CI), with the Murphi model checker
  Rumur (Debian package `rumur`); `make model-fault` shows each model failing
  on a faulty copy.

Documents: `doc/spec.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/signoff_scripts.rst`, `doc/model_checking.rst`, `doc/integration.rst`. Open items would stand in `signoff/pending`, which
is empty.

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
- The bench's twelve runs took 41 s of simulation in the last CI check,
  just over the 40 s that the sign-off asks for; the minimum register-reset
  sweep in the `reg_reset` run takes about 6 s of it.
