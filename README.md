# Ricaurte-HSC

Ricaurte-HSC is the harmonic spur canceller of one channel of a 4.5 GS/s
RF-sampling ADC, built as an ASAP7 macro on a 1.125 GHz compute clock. It takes
four 12-bit samples per cycle, synthesizes up to eight spurs from two tracked
tones in eight hardened harmonic tiles, subtracts their sum and returns four
corrected 16-bit samples per cycle. Each tile adapts its own complex
coefficient by LMS. A 1,024-point FFT with a peak search finds a new tone and
seeds one of the two tone trackers. Firmware reaches the block over a 32-bit
AHB-Lite port on a 400 MHz fabric clock.

![Routed top level, run top-31](runs/top_route.png)

The design is **not signed off**. The tile is hardened to GDS, LEF and
Liberty and its `signoff run` gives SIGNOFF PASS (run tile-06, rebuilt from
synthesis with the same figures on commits 93ea466, f4e2e16 and 5808b4a).
The top reaches GDS, netlist, SPEF, LEF and Liberty through make, but its
detailed routing does not yet end clean, so `make signoff` stops at the
top's routing repair stage. Run top-31 (commit 57a41b7), pictured above, is
the top's last whole sign-off: SIGNOFF FAIL, 20 checks passing. Routing, DRC
and LVS fail on the 274 markers of its main routing rounds (87 shorts),
setup misses by 238.2 ps at SS and 57.2 ps at TT, mostly behind the reset's
buffer tree that later RTL removes, eight pins break the slew limit, and the
die is 87,494 um2 against the locked 84,800 um2. Hold passes at every corner
(+10.6 ps at FF), every port register is within 29.7 ps of the mean clock
arrival (bound 44.4 ps), and static drop is 1.62% on VDD and 1.73% on VSS
(bound 2.0%).

The present RTL and flow have reached global route, not routing. The RTL of
commit 5808b4a decodes register bus accesses a cycle ahead and gives each
tile column its own feeder, which removes the paths that led run top-32
(-294.9 ps at SS, routed). Its global route, run top-35, reads -279.9 ps at
SS after repair with a quarter of top-32's total negative slack, led by the
coefficient read word, which commit 1f08907 now selects in each half of the
spine (not yet run through the flow), and by tracker B's gated clock, which
spreads from 66.3 ps after the tree to 192.8 ps at global route. Commit
a4f04d2 aligns the port registers' clock leaves and places the `irq`
register with the rest of its domain: in run top-36 the tree puts all 114
`hclk` registers within 2.5 ps (224.1 ps off on top-32's routed layout).
At global route after repair, top-36 reads -389.0 ps at SS and +11.6 ps hold
at FF, led by tracker B's loop filter: both trackers are stretched about
130 um either side of the spine centre, where the plan puts them, and nothing
in the floorplan holds them there yet.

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
| output bit-exact with the model | every cycle of every run | 15 of 15 bench runs on the RTL of commit 1f08907, 12 of 12 in sign-off on the tile's netlists (gatesim) | `tests/bench/run.sh`, tile sign-off |
| coverage | 90% of lines and branches | top 99.4% and 99.0%, tile 100% and 96.9% | sign-off, commits 1f08907 (top) and ede1dc5 (tile) |
| mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, tile 28 of 30 and 20 of 20 | sign-off, commit 1f08907 (top) and run tile-06 (commit 2fa3f72) |
| tile cells (estimate) | about 27,000 | 36,453 synthesized, 40,270 placed | tile sign-off, run tile-05 |
| top's own cells (estimate) | about 19,000 | 36,129 synthesized, with per-unit reset copies, four column feeders and the register bus decode stage | run top-35 |
| tile utilization at start | 58% | 57.7% | run tile-05 |
| top utilization at start | 52% | 50.4% | runs top-06, top-20 |
| top aspect ratio | about 2 to 1 | 430.9 x 203.0 um, 2.12 to 1 | run top-06 |
| tile outline (locked goal) | at most 7,913 um2 | 7,912.9 um2 | tile sign-off, run tile-06 rebuilt |
| top outline (locked goal) | at most 84,800 um2 | 87,494 um2, open | top sign-off, run top-31 |
| tile setup at SS, 888.89 ps | slack at least 0 | +7.4 ps after a two-cell threshold-swap ECO (-0.7 ps before it) | tile sign-off, run tile-06 |
| tile hold at SS and FF | slack at least 0 | +11.6 ps | tile sign-off, run tile-06 |
| top setup and hold | slack at least 0 | -238.2 ps setup at SS and -57.2 ps at TT, +10.6 ps hold at FF; 100 of the 106 endpoints missing at SS lie behind the reset's buffer tree, which the RTL of commit 3189ba8 removes, and the other six miss by up to 67.9 ps (register bus read data, snapshot writer, east feeder into tiles 7 and 3). With the reset copies, -294.9 ps at SS and -10.9 ps hold at FF on the routed main rounds, extracted in the flow's report (top-32, not signed off). Present RTL at global route after repair: -279.9 ps at SS, -8.5 ps hold at FF (top-35) | top sign-off, run top-31 (commit 57a41b7, main routing rounds); final stage, run top-32; global route, run top-35 |
| top register clock spread | port registers within 44 ps of the mean, clock pin slew at most 60 ps at TT | present RTL: `clk` port registers 66.3 ps from the mean at SS (68 of 125 over) and 47.6 ps at TT, the `hclk` `irq` register 224.1 ps, its clock pin slew 88.1 ps at TT (top-32). Older RTL and floorplan: every port register within 29.7 ps at SS, clock pin slew 49.5 ps at TT (top-31). Present flow after the tree, not routed: every `hclk` register within 2.5 ps, the `clk` input and output registers 25.3 ps apart at SS (top-36) | top sign-off, runs top-31 (whole) and top-32 (slack, clocks and electrical only); tree stage, run top-36 |
| tile routing | no violation | 0 markers, 0 overflow | tile sign-off, run tile-05 |
| top routing | no violation | 274 router markers after the main rounds and 40 after the repair stage (top-31); DRC and LVS fail on them at sign-off (87 shorts). Clean with DRC and LVS passing on the RTL of commit d501443 (top-19) | routing stages and top sign-off, runs top-19 and top-31 |
| SLVT share | at most 28% | tile 20.2%, top's own 8.5%, whole block 18.6% | SLVT share script, runs tile-06, top-19 |
| bit-slice registers on their sites | within one row, in bit order | 1,252 of 1,252 on the routed tile | run tile-05 |
| static IR drop | 1.0% tile, 2.0% top | tile within 1.0%; top 1.62% on VDD and 1.73% on VSS with bumps every 50 um and the mesh stage | sign-off of each level, runs tile-06 and top-31 |
| sign-off | SIGNOFF PASS at both levels | tile **SIGNOFF PASS** (28 checks, tile-06, run again from the checkouts of commit d501443 and of commit 5808b4a, the latter one comment apart in the top's RTL, with the same figures); top **SIGNOFF FAIL** on top-31's main routing rounds: 20 checks pass; routing, DRC and LVS fail on the router's markers, setup fails, slew and the die area stay open, and the recorded figures, which had moved since top-19, were recorded anew | sign-off runs, figures in `runs/signoff.csv` |

## Closed and open

Closed: specification, interface and review table (R1 to R17); the
bit-exact reference model with its own self-test; the full RTL, frozen from
commit 1e0902b, with changes after freeze whose reasons are the reports of
runs top-19, top-28-resistance, top-31, top-32 and top-35; the self-checking testbench
with fifteen runs (twelve in sign-off), which catches all but four of the
mutants that sign-off draws (listed below); the hardened tile from RTL to
GDS, LEF and Liberty at SS, FF and TT, with a threshold-swap ECO stage and its
own sign-off run giving SIGNOFF PASS (28 checks, among them DRC, LVS, IR,
equivalence, crossings, gate-level simulation, power and mutants), rebuilt
from a fresh checkout with byte-identical views; the bit-slice rule on the routed tile; the top routed without a
marker and taken to GDS, netlist, SPEF, LEF and Liberty by make, and signed
off whole, however dirty (runs top-11, top-13 and top-19); a threshold-swap ECO stage at both
levels; the project's own checks (scan shift
through every chain, four-state reset simulation, flat timing with the clock
arrival across the tile ports, SLVT share, floorplan and scan targets), each
seen to fail once on a broken input; `make signoff`; CI with coverage.

Open, each listed in `signoff/pending`:

* The top does not close setup. On top-31's routed main rounds, sign-off
  finds -238.2 ps at SS and -57.2 ps at TT. The synchronous reset's buffer
  tree accounts for 100 of the 106 endpoints that miss at SS and for every
  one at TT, and the per-unit reset copies of commit 3189ba8 remove those
  paths (no reset path among the 150 worst of top-32 at global route). The
  other six are the register bus read data (-67.9 ps), the snapshot
  writer's entry (-65.6 ps) and the east feeder's phase into tiles 7 and 3
  (-61.3 ps). With the reset copies, the routed main rounds of top-32 read
  -294.9 ps at SS in the flow's extracted report (global route: -277.2 ps).
  The register bus's read data and its write decode into the staged
  frequency words cross the spine in one cycle and lead at -294.9 and
  -180.4 ps, and tracker B's partial sums (-189.6 ps) are captured by a
  gated branch that the tree stage left 105 ps ahead of the other; the tree
  stage realigns that branch from commit 11479db (top-34). Hold misses by
  10.9 ps at FF into tile 7's step inputs and by 9.0 ps at SS on two
  `adc_*` input registers, and four pins break the slew limit, the worst
  tile 7's clock buffer input at 609 ps (top-32, timing checks of sign-off). Eight pins at SS and
  one at TT and FF are over the 320 ps slew limit (worst 347 ps). Flat
  timing with the tiles reads -245.3 ps at SS on the east feeder's phase
  into tile 7, whose one inverter drives four tiles over 107 fF (728 ps of
  wire), where sign-off with the tile views reads -61.3 ps on that path. Its
  only hold misses are on the `adc_*` inputs (-36.9 ps at SS, -17.8 ps at
  FF), because it counts their budget from the mean arrival over the tiles'
  registers as well (run top-31). Commit 5808b4a decodes register bus
  accesses a cycle ahead and gives each tile column its own feeder; at
  global route after repair run top-35 reads -279.9 ps at SS with a quarter
  of top-32's total negative slack, led by the coefficient read word, which
  commit 1f08907 splits by half of the spine (not yet run), and by tracker
  B's step registers, whose launching gated branch comes 206 ps after their
  own clock there.
* The top's detailed routing does not end clean. Top-31 left 274 markers
  after the main rounds and 40 after the repair stage, all in the spine's
  centre (x = 199 to 253 um), so `make signoff` stops at that stage. Top-19
  routed clean on the RTL of commit d501443.
* The clock is later and wider at global route than the tree stage built
  it, and the routed clock lies between the two. For top-27's tree, routed
  as top-31, the registers' mean arrival at SS is 552 ps after the tree,
  669 ps at global route and 641 ps extracted, and the trackers' spread
  48, 120 and 97 ps. The tree stage estimates clock wire on M6 with the
  platform's capacitance, while the router puts most of it on M4 and M5.
  Global route takes the tree's double-spacing rules off its 35 root and
  gate nets (commit cf2f11a), since the router otherwise loops on them, so
  the routed clock has no non-default rule.
* The tile's Liberty views, written by OpenSTA's `write_timing_model`, leave
  out the 5% derates and take the minimum clock-to-output from the maximum
  table, so `make views-check` finds them optimistic at sign-off conditions
  by up to 48.7 ps in setup, 13.2 ps in hold and 26.6 ps in minimum
  clock-to-output at SS.
* The top's die is 87,494 um2 against the locked 84,800 um2. A proposal to
  narrow the spine's cut at its cause, and its review with four serious
  findings, are in `doc/proposal_spine_cut.rst` and `doc/design_review.rst`.
* Routing the split phase add took five runs. Its spine needed more global
  routing rounds (top-15), a 12% reserve on M2 and M3 (top-17), a partial
  placement blockage over tile column 2 (top-18, commit b67fd30) and a
  repair stage after the main routing rounds (top-19, commit d501443): the
  router clears its last markers only in its rounds for stuck markers,
  which come after rounds without progress.
* Two drawn mutants survive the testbench at the top on the RTL of commit
  1f08907 (25 and 97 below), three on the RTL before commit 5808b4a (23 as
  well), and two in the tile, above the sign-off's bound. A fourth at the top, the twiddle request reset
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
  lane select's shift (23) is a real fault: it moves the index out of range,
  which is unknown in four-state simulation and in synthesis, but the
  two-state simulator that the mutant check uses keeps only the six index
  bits that a 64-bit vector needs, so it computes the original values and no
  test in this testbench can show it. The four-state reset simulation shows
  it (`dout_data` unknown from cycle 588), as a case of its self-test.
* Two testbench bounds are not those of the specification. After a `clk`
  reset shorter than 16 cycles, the specification accepts `clk`-domain
  access again within seven `hclk` and four `clk` cycles of the last reset
  edge, and the `reset_pulse` and `reset_first` runs expect it within seven
  `hclk` and two `clk` cycles, so they are stricter than the specification.
  The `reset_pulse` run also fails a transfer open at a one-cycle reset that
  takes more than 12 wait states, a number that the specification does not
  state.
* Cell counts are above the estimates. The tile is 36,453 cells at the
  smallest accepted table depth, because the multipliers, the 1,008-bit delay
  line that aligns sine and cosine with the residual, and the synchronous
  reset of every flop dominate it, not the table. The top's own logic is
  33,286 cells (33,417 with the feeders kept apart), mostly the two trackers' carry-save error products, the FFT
  and the spine registers. Placed, the block comes to about 360,000 cells
  against the 235,000 estimated.
* Top utilization is 50.4% against the 52% start, because the die is set by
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
| `make top-resize` | resizing and buffering ECO on the routed top from its own extraction, every signal wire routed again; the threshold-swap stage takes its result with `TOP_RESIZE_ECO=1` |
| `make floorplan-check` | utilization, pin sides, port registers beside their pins, orientation, channels, keep-outs and layers of both levels, and the top's scan chains |
| `make tile-bitslice-final` | bit-slice rule on the routed tile |
| `make scan-sim` | scan shift through every chain of the routed tile and top |
| `make reset-x`, `make reset-x-netlist`, `make reset-x-final` | four-state reset simulation in Icarus: RTL, synthesized and routed netlists |
| `make flat-timing` | flat timing of the top with all tiles expanded, and clock arrival across the tile ports |
| `make slvt-share` | SLVT share of each level and of the whole block |
| `make views-check` | each level's Liberty views against its layout at the ports, at every corner |
| `tests/bench/run.sh` | the fifteen testbench runs (sign-off runs the first twelve) |
| `tests/model/run.sh` | the model's self-test |
| `tests/routed_eco/run.sh` | the resizing ECO on the routed tile, measured by a fresh extraction before and after (`selftest` cuts a wire and expects the check to fail) |

Each own check has a self-test that shows it failing on a broken input
(`make scan-sim-selftest`, `make top-scan-selftest`, `make reset-x-selftest`,
`make flat-selftest`, `make tile-bitslice-selftest`, `make views-check-selftest`, and
`HSC_SLVT_LIMIT=1` for the SLVT share).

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
* `doc/integration.rst`: placing the block in the chip, with its pins,
  clocks, resets, budgets, supply, scan chains and hand-off views.
* `doc/design_review.rst`: the review table.
* `runs/README.rst`: the table of runs and a record of each run that decided
  something.
