# Ricaurte-HSC

Ricaurte-HSC is the harmonic spur canceller of one channel of a 4.5 GS/s
RF-sampling ADC, built as an ASAP7 macro on a 1.125 GHz compute clock. It takes
four 12-bit samples per cycle, synthesizes up to eight spurs from two tracked
tones in eight hardened harmonic tiles, subtracts their sum and returns four
corrected 16-bit samples per cycle. Each tile adapts its own complex
coefficient by LMS. A 1,024-point FFT with a peak search finds a new tone and
seeds one of the two tone trackers. Firmware reaches the block over a 32-bit
AHB-Lite port on a 400 MHz fabric clock.

![Placed top level](runs/top_place.png)

The design is **not signed off**. The RTL, model and testbench are complete
and pass bit-exactly, and both levels are placed within the setup bar. Clock
trees, routing, GDS and the full sign-off run are the next step.

## Targets and measured results

Bench figures come from `tests/bench/run.sh` and `signoff run --only
lock,design,bench,mutants` at commit 26c7984. Layout figures come from the
runs named, listed with their commits in `runs/README.rst`. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and the specification's
uncertainty, with an ideal clock after detailed placement.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 4 samples per cycle | 4.000 | bench `workload` |
| input to output latency | at most 4 cycles | 4 | bench `workload` |
| LMS loop | at most 16 cycles | 12 | bench `workload` |
| capture, transform and search | at most 7,000 cycles | 5,836 (to `irq`) | bench `workload` |
| output bit-exact with the model | every cycle of every run | 12 of 12 runs | bench |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off at the top |
| tile cells (estimate) | about 27,000 | 36,228 at `QW_DEPTH` 128 | run tile-02 |
| top's own cells (estimate) | about 19,000 | 33,147 | run top-02 |
| tile utilization at start | 58% | 58.5% | run tile-02 |
| top utilization at start | 52% | 50.9% | run top-02 |
| top aspect ratio | about 2 to 1 | 424.0 x 203.0 um, 2.09 to 1 | run top-02 |
| tile setup slack after placement | within about 44 ps of 888.89 ps | -0.2 ps | run tile-02 |
| top setup slack after placement | within about 44 ps of 888.89 ps | -41.2 ps | run top-02 |
| SLVT share | at most 28% | tile 14.2%, top 3.0% | runs tile-02, top-02 |
| bit-slice registers on their sites | within one row, in bit order | 1,252 of 1,252 after placement | run tile-01 |
| static IR drop | 1.0% tile, 2.0% top | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run whole yet | |

## Closed and open

Closed: specification, interface and review table (R1 to R17); the
bit-exact reference model with its own self-test; the full RTL at the
specification's size; the self-checking testbench with twelve runs, which
also catches the mutants that sign-off draws; the tile flow through placement
with bit-slice placement and four scan chains; the top floorplan with the
tiles in two rows either side of the spine and the SRAMs in the east column;
both levels placed within the setup bar before the clock tree; CI as
described below.

Open, each listed in `signoff/pending`:

* Clock trees, routing, GDS, hand-off views and the full sign-off run of both
  levels. The tile's back end (`make tile-cts tile-route tile-final
  tile-views`) has routed one tile with no violation at +5.4 ps setup and
  +6.1 ps hold (run tile-03, `runs/tile_route.png`), but on the RTL before
  commit 26c7984, and sign-off has not been run on it. The top has no clock
  tree or routing yet.
* Cell counts above the estimates. The tile is 36,228 cells at the smallest
  accepted table depth, because the multipliers, the 1,008-bit delay line that
  aligns sine and cosine with the residual, and the synchronous reset of every
  flop dominate the tile, not the table. The top's own logic is 33,147 cells,
  mostly the two trackers' carry-save error products, the FFT and the spine
  registers.
* Top utilization is 50.9% against the 52% start, because the die is set by
  the tile columns and the 28 um spine. A trial global route of the placed
  top still overflows in the spine beside tile column 2 (4,664 at 28 um,
  48,016 at 22 um); a 33 um spine routed clean but fell to 48.3%. See
  `runs/README.rst`, run top-02.
* The CI floorplan check covers utilization, pin sides, orientation,
  channels, keep-outs and routing layers. It does not trace scan chains,
  because CI stops the tile at global placement; `make tile-scan-check`
  traces them on the placed tile.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench` on both
levels with mutants at the top, the tile flow through global placement, the
top's synthesis, `signoff run --early` on the placed tile and on the top's
netlist, and the floorplan check of both levels at global placement. It takes
about 20 minutes on 15 cores. Other targets:

| target | result |
|---|---|
| `make tile` | tile from RTL to detailed placement in `build/hsc_tile/` |
| `make top` | top from RTL to detailed placement in `build/hsc_top/` |
| `tests/bench/run.sh` | the twelve testbench runs |
| `tests/model/run.sh` | the model's self-test |

`build/` is where every result goes. Point it at a cache folder by hand if you
want results to survive a fresh checkout.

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
