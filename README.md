# Ricaurte-HSC

Ricaurte-HSC is the harmonic spur canceller of one channel of a 4.5 GS/s
RF-sampling ADC, built as an ASAP7 macro on a 1.125 GHz compute clock. It takes
four 12-bit samples per cycle, synthesizes up to eight spurs from two tracked
tones in eight hardened harmonic tiles, subtracts their sum and returns four
corrected 16-bit samples per cycle. Each tile adapts its own complex
coefficient by LMS. A 1,024-point FFT with a peak search finds a new tone and
seeds one of the two tone trackers. Firmware reaches the block over a 32-bit
AHB-Lite port on a 400 MHz fabric clock.

![Routed top level, run top-13](runs/top_route.png)

The design is **not signed off**. The tile is hardened to GDS, LEF and
Liberty and its `signoff run` gives SIGNOFF PASS (run tile-06, rebuilt and
passed again from commit 157e9b7 with byte-identical views). The top reaches
GDS, netlist, SPEF, LEF and Liberty through make. Run top-13 (commit
bcfb631), pictured above, is routed with no violation and, after its ECO,
misses setup only on eight phase registers of the two trackers (-137.5 ps
at SS), the path that commit 5e714bf takes out of the phase add. Its
`signoff run`, run whole from its own checkout, passes 23 checks, clocks and
DRC among them, and fails on setup (the trackers' phase), 27 slew pins,
static drop on VSS (2.08% against 2.0%) and stale pending and record
entries. Run top-16 (commits 454231f and acf69ef) carries the split phase
add, a buffer at each tile's clock pin and a 5% global-routing reserve, and
met global route at +22.6 ps setup and +15.3 ps hold with no overflow. Its
detailed routing was stopped with 31 violations after round 16 (4.5 hours),
and run top-17, with more global-routing reserve on M2 and M3, was stopped
at 29 after round 18. Run top-18 (commits b67fd30 and a067439) spreads the
spine's cells over tile column 2 in global placement and met global route
at -4.8 ps setup and +15.1 ps hold with no overflow. Its detailed routing
converges faster (17 violations after its 11 main rounds, against 71 in
top-17), but a first pass that rerouted the nets in those markers was at
65 after five rounds when these figures were taken, so no top with the
split phase add is routed to the end or signed off yet. The markers left
lie beside the via stacks of the spine's M5 straps. The mesh stage of
commit fa95be4 brings the static drop on top-13's database to 1.60% on VDD and
1.72% on VSS (`signoff run --only ir`). What still fails is listed
in `signoff/pending` and below. The RTL is frozen from commit 1e0902b.

## Targets and measured results

Figures come from the runs named, listed with their commits in
`runs/README.rst`, and from `signoff run` where the source says so. Timing is
setup at SS (0.63 V, 100 C) and hold at FF, with 5% derate and the
specification's uncertainty, on extracted parasitics after routing.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 4 samples per cycle | 4.000 | bench `workload`, sign-off of the tile |
| input to output latency | at most 4 cycles | 4 | bench `workload` |
| LMS loop | at most 16 cycles | 12 | bench `workload` |
| capture, transform and search | at most 7,000 cycles | 5,836 (to `irq`) | bench `workload` |
| output bit-exact with the model | every cycle of every run | 12 of 12 runs | bench, on RTL and on the tile's netlists (gatesim) |
| coverage | 90% of lines and branches | top 99.4% and 98.9%, tile 100% and 96.9% | sign-off, commit ede1dc5 |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 18 of 20, tile 28 of 30 and 20 of 20 | sign-off, commit 2fa3f72 |
| tile cells (estimate) | about 27,000 | 36,453 synthesized, 40,270 placed | tile sign-off, run tile-05 |
| top's own cells (estimate) | about 19,000 | 33,286 synthesized, 33,417 with the feeders kept apart | runs top-11, top-13 |
| tile utilization at start | 58% | 57.7% | run tile-05 |
| top utilization at start | 52% | 50.3% | run top-06 |
| top aspect ratio | about 2 to 1 | 430.9 x 203.0 um, 2.12 to 1 | run top-06 |
| tile setup at SS, 888.89 ps | slack at least 0 | +7.4 ps after a two-cell threshold-swap ECO (-0.7 ps before it) | tile sign-off, run tile-06 |
| tile hold at SS and FF | slack at least 0 | +11.6 ps | tile sign-off, run tile-06 |
| top setup and hold | slack at least 0 | -137.5 ps setup at SS (21 of 9,456 endpoints, all phase bits of the trackers), hold passes; flat with the tiles -136.5 ps setup and -10.3 ps hold at FF | top sign-off and flat timing, run top-13 (commit bcfb631) |
| top register clock spread | port registers within 44 ps of the mean, clock pin slew at most 60 ps at TT | both pass; mean arrival 489.7 ps at SS | top sign-off, run top-13 |
| tile routing | no violation | 0 markers, 0 overflow | tile sign-off, run tile-05 |
| top routing | no violation | 0 markers, 0 overflow, DRC and LVS pass | runs top-11 and top-13 |
| SLVT share | at most 28% | tile 20.2%, top's own 7.6%, whole block 18.5% | SLVT share script, runs tile-06, top-13 |
| bit-slice registers on their sites | within one row, in bit order | 1,252 of 1,252 on the routed tile | run tile-05 |
| static IR drop | 1.0% tile, 2.0% top | tile within 1.0%; top 1.92% on VDD and 2.08% on VSS with bumps every 50 um (run top-13); 1.60% and 1.72% on top-13's database with the mesh stage of commit fa95be4 | sign-off of each level; `signoff run --only ir` for the mesh stage |
| sign-off | SIGNOFF PASS at both levels | tile **SIGNOFF PASS** (28 checks, tile-06 rebuilt at commit 157e9b7); top FAIL: run whole on top-13, 23 checks pass, DRC, LVS and clocks among them, open on IR, slack and electrical | sign-off runs, figures in `runs/signoff.csv` |

## Closed and open

Closed: specification, interface and review table (R1 to R17); the
bit-exact reference model with its own self-test; the full RTL, frozen from
commit 1e0902b; the self-checking testbench with twelve runs, which catches
all but five of the mutants that sign-off draws (listed below); the hardened tile from RTL to
GDS, LEF and Liberty at SS, FF and TT, with a threshold-swap ECO stage and its
own sign-off run giving SIGNOFF PASS (28 checks, among them DRC, LVS, IR,
equivalence, crossings, gate-level simulation, power and mutants), rebuilt
from a fresh checkout with byte-identical views; the bit-slice rule on the routed tile; the top routed without a
marker and taken to GDS, netlist, SPEF, LEF and Liberty by make, and signed
off whole, however dirty (run top-11); a threshold-swap ECO stage at both
levels; the project's own checks (scan shift
through every chain, four-state reset simulation, flat timing with the clock
arrival across the tile ports, SLVT share, floorplan and scan targets), each
seen to fail once on a broken input; `make signoff`; CI with coverage.

Open, each listed in `signoff/pending`:

* The top does not close. Its `signoff run` ran whole on run top-13
  (commit bcfb631) and fails on setup (-137.5 ps at SS, 21 endpoints, all
  phase bits of the two trackers behind the FFT's seed select), 27 slew pins
  at SS (worst 386 ps), static drop on VSS (2.08% at the SRAM column's
  south-east corner; VDD 1.92%) and on pending and record entries that
  top-11's figures left behind. Clocks, hold, DRC, LVS, equivalence,
  crossings, gate-level simulation, power and mutants pass. Flat timing adds
  -10.3 ps of hold at FF from the configuration spine into tile 3, where
  the tile's clock pin had 332 ps of slew at SS. The own scan shift,
  four-state reset and SLVT share checks pass on top-13.
* Commit 5e714bf selects the tracker's phase step after the add. Its
  placement needed 28 congestion rounds at global route with the old 12%
  reserve (run top-15, -1,216.8 ps before repair). With a 5% reserve, the
  clock from M4 again rather than M6 and M7 only, and a buffer beside each
  tile's clock pin, run top-16 met global route at +22.6 ps setup and
  +15.3 ps hold. Its detailed routing was stopped with 31 violations on
  the pin-access layers M2 to M4 after round 16, where top-13 reached none
  after round 9 with a 12% reserve everywhere. From commit 9abe220 M2 and
  M3 keep 12%: run top-17 met global route at +5.5 ps setup and +14.9 ps
  hold with it. Its detailed routing converged almost as slowly as
  top-16's and was stopped at 29 violations after round 18 (about 5 hours,
  M2 and M3 shorts, spacing and end-of-line keep-outs), so the reserve is
  not the cause. The early rounds' markers crowd the spine just east of its
  centre, over the middle of tiles 2 and 6, where their pins and clock
  buffers stand (`runs/README.rst`). Commit b67fd30 gives global placement
  a 50% partial blockage there, which takes a seventh to a third of the
  global routes off M2 and M3 in that part of the spine, and commit a067439
  bounds the main routing at 11 rounds and then reroutes the nets left in
  markers. Run top-18, built this way, ended its main rounds at 17
  violations (top-17: 71 after the same 11 rounds), twelve of its 13 in the
  spine within 0.33 um of a VDD strap on M5, whose via stacks to the M2
  rails stand every 0.54 um. Its first reroute pass was at 65 after five
  rounds when these figures were taken, so top-18 has not reached the ECO, mesh
  and sign-off stages. Thinning those via stacks in the spine's busiest
  columns, or holding back M2 to M4 there at global route, come next.
* Static drop on VSS read 2.08% on top-13. Most of it was the few microns
  of M9 strap between each bump and the first M8 crossing of its rail. From
  commit fa95be4 a mesh stage redraws M8 and M9 on the routed database so
  that every bump sits on a crossing of its own rail (`runs/README.rst`).
  On top-13's database with this stage, `signoff run --only ir` reads
  1.60% on VDD and 1.72% on VSS, both within the 2.0% share, but no routed
  top has been signed off whole with it yet.
* Three drawn mutants survive the testbench at the top and two in the tile,
  above the sign-off's bound. A fourth at the top, the twiddle request reset
  to 1 (110), is caught by the twiddle check that ends the `sram_rewrite`
  run, from commit 5f10c09. Four
  of the survivors cannot be seen at the ports, as read from the RTL: the
  inverted last stage of the second interrupt toggle synchronizer (25) only
  complements a toggle that is compared with its own delayed copy, and
  neither is reset; `u_tracker_b.apply` reset to 1 (97) adds the step
  registers, which are reset to zero in the same cycles; and the held-off
  resets of the tile's `phase_product.low_sum_q` (24) and
  `lms.step_valid_q` (29) are overwritten with zero or idle values before
  the tile's reset of at least three cycles ends. Bit 6 of the residual
  lane select's shift (22) is a real fault: it moves the index out of range,
  which is unknown in four-state simulation and in synthesis, but the
  two-state simulator that the mutant check uses keeps only the six index
  bits that a 64-bit vector needs, so it computes the original values and no
  test in this testbench can show it.
* Cell counts are above the estimates. The tile is 36,453 cells at the
  smallest accepted table depth, because the multipliers, the 1,008-bit delay
  line that aligns sine and cosine with the residual, and the synchronous
  reset of every flop dominate it, not the table. The top's own logic is
  33,286 cells (33,417 with the feeders kept apart), mostly the two trackers' carry-save error products, the FFT
  and the spine registers. Placed, the block comes to about 360,000 cells
  against the 235,000 estimated.
* Top utilization is 50.3% against the 52% start, because the die is set by
  the tile columns and the 28.1 um spine, which global routing needs (a
  22 um spine overflowed by 48,016).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage`
on both levels with mutants at the top, the tile flow through global
placement, the top's synthesis, `signoff run --early` on the placed tile and on
the top's netlist, and the floorplan check of both levels at global placement.
It takes about 20 minutes on 15 cores. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels to GDS and views, then `signoff run` of each level and every own check below (several hours) |
| `make tile tile-cts tile-route tile-final tile-views` | tile from RTL to GDS, LEF and Liberty at SS and FF in `build/hsc_tile/` |
| `make top top-cts top-grt top-route top-final top-views` | top from RTL to GDS, netlist, SPEF, LEF and Liberty in `build/hsc_top/` (needs the tile's views), global routing saved apart from detailed routing |
| `make floorplan-check` | utilization, pin sides, orientation, channels, keep-outs and layers of both levels |
| `make tile-bitslice-final` | bit-slice rule on the routed tile |
| `make scan-sim` | scan shift through every chain of the routed tile and top |
| `make reset-x`, `make reset-x-netlist` | four-state reset simulation in Icarus, RTL and netlists |
| `make flat-timing` | flat timing of the top with all tiles expanded, and clock arrival across the tile ports |
| `make slvt-share` | SLVT share of each level and of the whole block |
| `tests/bench/run.sh` | the twelve testbench runs |
| `tests/model/run.sh` | the model's self-test |

Each own check has a self-test that shows it failing on a broken input
(`make scan-sim-selftest`, `make reset-x-selftest`, `make flat-selftest`,
`make tile-bitslice-selftest`, and `HSC_SLVT_LIMIT=1` for the SLVT share).

`build/` is where every result goes. Point it at a cache folder by hand if you
want results to survive a fresh checkout. The tile's stages run on 8 threads
and the top's on 12 (`TILE_THREADS`, `TOP_THREADS`), because placement and
routing repeat exactly only at one thread count, and the count is part of
each stage's inputs. `THREADS` sets the threads of the checks.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

* `doc/spec.rst`: the specification, with the floorplan and clocking.
* `doc/interface.rst`: ports and registers, and the outcome wherever requests
  meet.
* `doc/design_review.rst`: the review table.
* `runs/README.rst`: the table of runs and a record of each run that decided
  something.
