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
and pass bit-exactly, and both levels are placed. Clock trees, routing, GDS and
the full sign-off run are the next step.

## Targets and measured results

Figures come from the runs named in `runs/README.rst`, at the commit given
there. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derate and the
specification's uncertainty, before clock tree synthesis.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 4 samples per cycle | 4.000 | bench `workload` |
| input to output latency | at most 4 cycles | 4 | bench `workload` |
| LMS loop | at most 16 cycles | 12 | bench `workload` |
| capture, transform and search | at most 7,000 cycles | 5,836 (to `irq`) | bench `workload` |
| bit-exact output against the model | every cycle, all runs | 10 of 10 runs | `tests/bench/run.sh` |
| tile cells (estimate) | about 27,000 | 36,228 at `QW_DEPTH` 128 | run tile-02 |
| top's own cells (estimate) | about 19,000 | see runs | run top-01 |
| tile utilization at start | 58% | 58.5% | run tile-02 |
| top utilization at start | 52% | 51.4% | run top-01 |
| tile setup slack after placement | 888.89 ps, within 44 ps before the tree | see runs | run tile-02 |
| top setup slack after placement | 888.89 ps, within 44 ps before the tree | see runs | run top-01 |
| SLVT share | at most 28% | tile 15.1% (run tile-01) | flow reports |
| static IR drop | 1.0% tile, 2.0% top | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run whole yet | |

## Closed and open

Closed: specification, interface and review table; bit-exact reference model
with its own self-test; full RTL at the specification's size; the
self-checking testbench with ten runs; tile flow through placement with
bit-slice placement and four scan chains; top floorplan with the tiles in two
rows either side of the spine and the SRAMs in the east column.

Open, each listed in `signoff/pending` with its figure:

* Clock trees, routing, GDS, hand-off views and the full sign-off run of both
  levels.
* Mutants at the top: 25 of 30 caught, one short of the bar.
* Cell counts above the estimates. The tile is 36,228 cells at the smallest
  accepted table depth, because the multipliers, the 1,008-bit delay line that
  aligns sine and cosine with the residual, and the synchronous reset of every
  flop dominate the tile, not the table.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench` on both
levels with mutants at the top, the tile flow through global placement, the
top's synthesis and placement, `signoff run --early` on both levels, and the
floorplan and scan check. Other targets:

| target | result |
|---|---|
| `make tile` | tile from RTL to detailed placement in `build/hsc_tile/` |
| `make top` | top from RTL to detailed placement in `build/hsc_top/` |
| `tests/bench/run.sh` | the ten testbench runs |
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
