# Ricaurte-HSC

Ricaurte-HSC is the harmonic spur canceller of one channel of a 4.5 GS/s
RF-sampling ADC, built as an ASAP7 macro on a 1.125 GHz compute clock. It takes
four 12-bit samples per cycle, synthesizes up to eight spurs from two tracked
tones in eight hardened harmonic tiles, subtracts their sum and returns four
corrected 16-bit samples per cycle. Each tile adapts its own complex
coefficient by LMS. A 1,024-point FFT with a peak search finds a new tone and
seeds one of the two tone trackers. Firmware reaches the block over a 32-bit
AHB-Lite port on a 400 MHz fabric clock.

![Routed top level, run top-19](runs/top_route.png)

The design is **not signed off**. The tile is hardened to GDS, LEF and
Liberty and its `signoff run` gives SIGNOFF PASS (run tile-06, rebuilt from
synthesis on commits 93ea466 and f4e2e16 with the same figures). The top reaches GDS,
netlist, SPEF, LEF and Liberty through make. Its last whole sign-off is that
of run top-19 (commit d501443), pictured above, routed with no violation:
SIGNOFF OPEN, with 25 checks passing (DRC, LVS, routing, equivalence,
crossings, gate-level simulation, power and mutants among them) and four
open, each with its row in `signoff/pending`: setup at SS (-116.1 ps, 103
endpoints), 12 slew pins, one output register's clock skew (47.2 ps against
44.4 ps) and static drop on VDD (2.08% against 2.0%). Since then the RTL has
two changes after freeze with top-19's report as their reason (commits
2b8875d and 93ea466), the power grid gives the spine's outer rails their
via stacks (commit a7f2a5b), and run top-20 rebuilt the top to global route
(-81.7 ps at SS on long unbuffered wires) and through its main routing
rounds, which measured the gap between global route and routed timing. With
the layer capacitance fitted to that extraction and the die margins closed
to global route (runs top-21 to top-24), repair at global route leaves
about -100 ps at SS, near the routed figure, so the remaining miss is the
top's own timing across the spine rather than the estimate. Its worst paths were
placement: the spur adder tree had drifted 200 um west of its columns, and it
is now held along the spine as the architecture plans (run top-26, tree
-2.3 ps at SS, -205.0 ps after repair at global route). Run top-27
(commit f4e2e16) rebuilt the top with every port register fixed beside its
pin. Its global route looped on the clock tree's non-default rules until
commit cf2f11a took them off before routing (run top-28, -320.4 ps after
repair); resistance-aware layer assignment then brought the same database
to -185.8 ps with +10.4 ps of hold at FF (run top-28-resistance). Run
top-29 (commit cf2f11a, with the AHB-Lite slave's registers fixed at their
pins and the reset pins' bound corrected) reads -0.2 ps after the tree;
its first global route read -747.1 ps before repair (top-28-resistance:
-391.1 ps) with 735 overflows. Run top-30 finished top-29's global route at -121.1 ps. Run top-31 routed
top-28-resistance's global route: 40 router markers remained after the repair
stage, a second repair pass was running at this landing, and its sign-off is
not yet run. Commit 3189ba8 gives each unit of the top its own registered
copy of the reset (the domain's reset edges one later, bench 15 of 15 passing);
rebuilt with it, run top-32 has no reset path among its worst at global route
and reads -277.2 ps after repair, led by the register bus read data and
tracker B, with the clock spread from the tree to global route now the main
cause. The locked limits now also hold each level's outline: the
tile meets its 7,913 um2, the top misses 84,800 um2 at 87,494 um2.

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
| output bit-exact with the model | every cycle of every run | 15 of 15 bench runs on the RTL of commit 93ea466, 12 of 12 in sign-off on the tile's netlists (gatesim) | `tests/bench/run.sh`, tile sign-off |
| coverage | 90% of lines and branches | top 99.4% and 98.9%, tile 100% and 96.9% | sign-off, commit ede1dc5 |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 18 of 20, tile 28 of 30 and 20 of 20 | sign-off, commit 2fa3f72 |
| tile cells (estimate) | about 27,000 | 36,453 synthesized, 40,270 placed | tile sign-off, run tile-05 |
| top's own cells (estimate) | about 19,000 | 33,286 synthesized, 33,417 with the feeders kept apart | runs top-11, top-13 |
| tile utilization at start | 58% | 57.7% | run tile-05 |
| top utilization at start | 52% | 50.4% | runs top-06, top-20 |
| top aspect ratio | about 2 to 1 | 430.9 x 203.0 um, 2.12 to 1 | run top-06 |
| tile outline (locked goal) | at most 7,913 um2 | 7,912.9 um2 | tile sign-off, run tile-06 rebuilt |
| top outline (locked goal) | at most 84,800 um2 | 87,494 um2, open | run top-19 |
| tile setup at SS, 888.89 ps | slack at least 0 | +7.4 ps after a two-cell threshold-swap ECO (-0.7 ps before it) | tile sign-off, run tile-06 |
| tile hold at SS and FF | slack at least 0 | +11.6 ps | tile sign-off, run tile-06 |
| top setup and hold | slack at least 0 | -116.1 ps setup at SS (103 of 9,456 endpoints: FFT butterfly, register bus read data, subtract and input registers), +6.6 ps hold at FF; flat with the tiles -116.1 ps setup and +5.3 ps hold at FF. Since the RTL changes, global route repair reads -185.8 ps at SS and +10.4 ps hold at FF on the fitted estimate (top-28-resistance, not routed) | top sign-off and flat timing, run top-19 (commit d501443); global route stage, run top-28-resistance |
| top register clock spread | port registers within 44 ps of the mean, clock pin slew at most 60 ps at TT | `dout_valid` register 47.2 ps from the mean at SS (1 of 126), TT and FF pass; clock pin slew 30.9 ps at TT (top-19). With the register fixed beside its pin, every port register within 15.2 ps (top-27) and 21.7 ps (top-29) of the mean at SS after the tree, on the placement estimate; spread over 66.9 ps at global route (top-28-resistance); not signed off | top sign-off, run top-19; tree and global route stages, runs top-27 to top-29 |
| tile routing | no violation | 0 markers, 0 overflow | tile sign-off, run tile-05 |
| top routing | no violation | 0 markers, 0 overflow, DRC and LVS pass | top sign-off, runs top-13 and top-19 |
| SLVT share | at most 28% | tile 20.2%, top's own 8.5%, whole block 18.6% | SLVT share script, runs tile-06, top-19 |
| bit-slice registers on their sites | within one row, in bit order | 1,252 of 1,252 on the routed tile | run tile-05 |
| static IR drop | 1.0% tile, 2.0% top | tile within 1.0%; top 2.08% on VDD and 1.72% on VSS with bumps every 50 um and the mesh stage | sign-off of each level, run top-19 |
| sign-off | SIGNOFF PASS at both levels | tile **SIGNOFF PASS** (28 checks, tile-06, run again from the checkout of commit d501443 with the same figures); top **SIGNOFF OPEN** on top-19: 25 checks pass, DRC, LVS and routing among them, open on setup, slew, one port register's skew and VDD drop | sign-off runs, figures in `runs/signoff.csv` |

## Closed and open

Closed: specification, interface and review table (R1 to R17); the
bit-exact reference model with its own self-test; the full RTL, frozen from
commit 1e0902b, with two changes after freeze whose reason is run top-19's
report; the self-checking testbench with fifteen runs (twelve in sign-off), which catches
all but five of the mutants that sign-off draws (listed below); the hardened tile from RTL to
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

* The top does not close. Run top-19's `signoff run` fails on setup at SS
  (-116.1 ps, 103 endpoints), where global route read -4.8 ps on the same
  paths. Its two worst groups, the register bus's read data and the FFT
  butterfly behind the reset's buffer tree, are removed in the RTL since
  (commits 2b8875d and 93ea466). The rebuilt top-20 read -81.7 ps at global
  route on long unbuffered wires (267 um to `scan_out[4]`, 113 um in a
  tracker); a 100 um wire bound filled the spine with repeaters and made
  global route far worse (-1,117.6 ps before repair), so it was withdrawn.
  Top-20's main routing rounds, extracted, read -138.6 ps: the data paths
  that cross the spine are 50 to 143 ps slower than at global route,
  because the spine's M4 and M6 buses carry 16% and 33% more capacitance
  per um than the platform's values, as a fit to the extraction shows. The
  top's stages estimate with the fitted values (commit 6c90b8a). With
  them and the die margins closed to global route (the outer gcells had
  sent 44 spine nets around the tiles), repair at global route reaches
  -101.2 ps (run top-24, worst in the spur adder tree's half sums and the
  trackers' loop arithmetic), and the stage does not yet end cleanly:
  repair in the crowded spine is slow and leaves a few wire buffers that
  the legalizer cannot place (DPL-0036). Threshold swaps on the routed
  database recovered 52 ps (top-19), and a resizing ECO on the routed
  database now works on the tile (run tile-07, +7.4 to +16.7 ps, no
  marker); it is an optional top stage (`make top-resize`), not yet run
  on the top.
  Twelve pins at SS and one at TT were over the
  320 ps slew limit (worst 408 ps), and the `dout_valid` register's clock
  arrived 47.2 ps after the port registers' mean at SS, against 44.4 ps,
  because the floorplan had not fixed it beside its pin. It is fixed there
  from commit f4e2e16, and the floorplan check holds every port register at
  its pin; run top-27's tree puts each within 15.2 ps of the mean at SS and
  top-29's within 21.7 ps, but the clock spreads again at global route
  (66.9 ps for the port registers in top-28-resistance, on the fitted
  capacitance, which routed clock nets have not shown), and no new layout is
  routed or signed off. Flat timing
  with the tiles agrees on setup and passes hold (+5.3 ps at FF).
* At global route the whole clock tree is slower and wider than the tree
  stage built it: the mean arrival rose from 552 to 672 ps at SS and the
  trackers' spread from 48.3 to 144.6 ps (run top-28). The tree stage
  estimates every clock wire on M6 with the platform's capacitance, while
  global route takes M4 and M5 for most clock wire and the fitted values;
  about half of the added latency is that capacitance, the rest comes with
  the routes. Holding the clock to M6 and M7 at global route crowded those
  layers and did not narrow the spread. Global route also takes the tree's
  double-spacing rules off its 35 root and gate nets (commit cf2f11a), since
  the router otherwise loops on them; the routed clock then has no
  non-default rule.
* Static drop on VDD was 2.08% beside the SRAM column at the spine's north
  edge, and 1.72% on VSS (run top-19). The SRAM grid's 1.08 um halo had
  stopped the M5 straps short of the outermost rails there, which had 7 and
  10 via stacks; with a halo of three rows they have 21, like the rails
  around them (commit a7f2a5b). The drop has not been measured since.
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
  test in this testbench can show it. The four-state reset simulation shows
  it (`dout_data` unknown from cycle 588), as a case of its self-test.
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
