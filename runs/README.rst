Runs
====

Every run that decided something is in the table, failed ones too. Timing is
setup at SS (0.63 V, 100 C) with 5% derate and 27 ps of uncertainty, ideal
clock, from the flow's own report after the stage named. Utilization is the
project's definition, measured at global placement before repair. Hold,
overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - tile-00
     - 7d7dded
     - tile, ``QW_DEPTH`` 256, ABC speed script
     - detailed placement
     - -19.6
     - -557
     - not run
     - not run
     - not run
     - 38,517
     - 4,322
     - 57.6%
   * - tile-01
     - 7d7dded
     - tile, ``QW_DEPTH`` 256, Booth, ABC area script
     - detailed placement
     - +0.6
     - 0
     - not run
     - not run
     - not run
     - 37,864
     - 4,291
     - 58.4%
   * - tile-02
     - 45e1cc7
     - tile, ``QW_DEPTH`` 128
     - detailed placement
     - -0.2
     - -0.2
     - not run
     - not run
     - not run
     - 36,228
     - 4,133
     - 58.5%
   * - tile-03
     - RTL 45e1cc7, flow fe05316
     - tile, ``QW_DEPTH`` 128
     - routed, GDS and views
     - +5.4
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 39,282
     - 4,648
     - 62.9% after repair
   * - tile-04
     - 512c079
     - tile, hold margin 16 ps
     - routed, GDS and views
     - -24.8
     - -476
     - +11.9 (FF)
     - 0
     - 0
     - 39,928
     - 4,697
     - 62.4% after repair
   * - tile-05
     - 7ffa7a6
     - tile, clock gates aligned
     - routed, GDS and views
     - -0.6
     - -0.6
     - +11.6 (FF)
     - 0
     - 0
     - 40,270
     - 4,732
     - 62.8% after repair
   * - tile-06
     - ECO stage of this landing
     - tile-05 with the threshold-swap ECO
     - routed, GDS and views
     - +7.4
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 40,270
     - 4,732
     - 62.8% after repair
   * - top-00
     - 7d7dded
     - top, tiles as macros
     - detailed placement
     - -128.0
     - -7,463
     - not run
     - not run
     - not run
     - 29,662
     - 3,157
     - 51.4%
   * - top-01
     - 233a650
     - top, tile of tile-01's size
     - detailed placement
     - -1.0
     - -1.2
     - not run
     - not run
     - not run
     - 33,147
     - 4,213
     - 50.1%
   * - top-02
     - 233a650
     - top, tile of tile-02's size
     - detailed placement
     - -41.2
     - -67.6
     - not run
     - not run
     - not run
     - 33,147
     - 4,213
     - 50.9%

   * - top-03
     - 8729e52 (floorplan)
     - top, subtract registers at the centre
     - detailed placement
     - -0.0
     - -0.0
     - not run
     - not run
     - not run
     - 34,459 placed
     - 4,767 placed
     - 51.1%
   * - top-04
     - 8729e52
     - top, first clock tree trials
     - clock tree, stopped
     - -296 to -181
     - -20,498
     - -148 (SS)
     - not run
     - not run
     - 
     - 
     - 51.1%
   * - top-05
     - 4d4dc9b
     - top, gate reset registered, tile-04 views
     - clock tree
     - +5.0
     - 0
     - +9.9 (FF)
     - not run
     - not run
     - 
     - 
     - 51.1%
   * - top-06
     - 06cdbfa
     - top, tile-05 views
     - routed with 2 markers, GDS by hand
     - -111.6
     - -5,847
     - -4.7 (SS)
     - 0
     - 2
     - 33,286
     - 4,228
     - 50.3%
   * - top-07
     - 157e9b7
     - top trial on the tile's early abstract, no tile timing views
     - clock tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 33,286
     - 4,228
     - 50.3%
   * - top-08
     - 157e9b7
     - top on the tile of tile-06, rebuilt in this checkout
     - global route repair, stopped in hold repair
     - +4.8 (GRT)
     - 0 (GRT)
     - -39.2 (FF, GRT, before hold repair)
     - 0
     - not run
     - 33,286
     - 4,228
     - 50.3%
   * - top-09
     - 19eae27
     - top-08 from the tree on, SRAM clock buffers
     - global route repair, stopped in hold repair
     - -20.7 (GRT)
     - -36.1 (GRT)
     - -31.9 (FF, GRT, before hold repair)
     - 0
     - not run
     - 33,286
     - 4,228
     - 50.3%
   * - top-10
     - 6bdee20
     - top-08 from the tree on, 45 ps hold margin in the tree stage
     - clock tree (routed as top-11)
     - -40.5
     - -1,460
     - +18.4 (FF, estimate)
     - not run
     - not run
     - 33,286
     - 4,228
     - 50.3%
   * - top-11
     - 51abac0
     - top-10's tree, routed, ECO, final and views by make
     - GDS, views, sign-off
     - -111.0
     - -1,011
     - -1.9 (FF)
     - 0
     - 0
     - 33,286
     - 4,228
     - 50.3%
   * - top-12
     - 85cd470
     - top-11 with the reset registers at the spine centre
     - detailed route with 0 violations, not written (script changed during the run)
     - -8.4 (GRT)
     - -37.2 (GRT)
     - +14.9 (FF, GRT)
     - 0
     - 0 (not written)
     - 33,286
     - 4,228
     - 50.3%
   * - top-13
     - bcfb631
     - top-12 with the spine's outer rails joined, slew repair after setup repair, the feeders kept apart and the port registers' leaves retapped
     - routed, ECO, final and views by make
     - -137.5 (routed, after ECO)
     - -634.3
     - +15.2 (routed)
     - 0
     - 0
     - 33,417
     - 4,278
     - 50.3%
   * - top-14
     - 5e714bf
     - top-13 with the tracker's phase add split, no hold margin on the converter inputs and no port-leaf retap
     - global route, stopped (clock nets detoured)
     - -0.1 (tree), -1,146.3 (GRT)
     - -0.1 (tree)
     - +2.7 (FF, tree), -440.5 (GRT)
     - 0 after 27 rounds
     - not run
     - 33,735
     - 4,599
     - 50.4%
Cells and area are those of synthesis, buffers included. The top's figures are
its own logic.

tile-00 and tile-01: synthesis decides the tile's clock
--------------------------------------------------------

The first placed tile, mapped with ABC's speed script and Yosys's default
multipliers, missed by 19.6 ps after repair, on the LMS products behind the
lane multiplexer::

   Startpoint: res_lane_q[1]
   Endpoint: lms.product_re_q[13]
   -19.6   slack (VIOLATED)

Before placement the same netlist was 312 ps short. Booth multipliers with
ABC's area script, which maps for delay with sizing, left it 26 ps short
before placement, and repair then closed it at +0.6 ps with 15.1% SLVT and no
slew, capacitance or fanout violation. The flow keeps that recipe. The margin
is nothing, so the clock tree will need either the four spare LMS loop cycles
(a register after the lane multiplexer) or a second look at the one-cycle
18 x 14 spur products, which are now the worst paths.

tile-02: table depth
--------------------

The cell count sits far above the 27,000 estimate at every depth, so the
depth was set to the accepted value nearest it. Flow synthesis gives 36,228
cells at 128 against 37,864 at 256. The table is not what makes the tile
large. The eight 18 x 14 spur products, the two LMS products, the 1,008-bit
delay line that brings sine and cosine to the residual, and the synchronous
reset of every flop (about 2,300 AND gates) are. At 128 the tile is
89.9 x 86.4 um, and placement closed at -0.2 ps, the worst path again in a
spur product (``g_lane[2].spur_lane.product_re_q[30]``).

top-00: first placement of the top
----------------------------------

Eight tiles of 95.0 x 86.4 um stand in two rows either side of a 22.1 um
spine, with 6.9 um channels, and the SRAMs in the east column. The die is
449.9 x 197.1 um (2.28 to 1) for 51.4% utilization. Setup missed by 128 ps at
the input capture registers in a first pass and by 102 ps in the next one, on
the path from ``COUNT`` through the compare with ``APPLY_AT`` to every active
configuration register::

   u_ctrl.u_regs.snap_request/D   824.0  926.2 -102.3 (VIOLATED)

The apply decision now leaves a flop (commit 196a9bd), found one cycle early.

top-01 and top-02: the top within the bar
-----------------------------------------

With the apply registered, the input capture registers placed beside the
``adc_*`` pins and the spine widened to 28.1 um, placement of the top's own
logic came within 1.0 ps of 888.89 ps (top-01, die 444.7 x 203.0 um, 50.1%).
The tile of ``QW_DEPTH`` 128 is 5.2 um narrower, so top-02 has a die of
424.0 x 203.0 um (2.09 to 1) at 50.9%, and its worst path moved to the
subtract register at the spine centre::

   u_subtract.y_data[32]/D   780.9  822.1  -41.2 (VIOLATED)

A trial global route of the placed top, before any clock tree, still
overflows in the spine beside tile column 2: 4,664 overflows at the 28.1 um
spine, mostly on M2 and M4, against 48,016 at 22 um. A 33 um spine in a trial
through global placement routed without overflow but brought utilization to
48.3%, outside the 52% start by more than two points. The spine's width
therefore trades routability against the utilization target, and the next
run must settle it at global route before detailed routing.

The setup figure is within the 44 ps allowed before the clock tree, with 3.0% SLVT. The
subtractor takes the 19-bit spur total and the input sample from opposite
ends of the spine, so it is the first place to look once the tree is built.

tile-03: first routed tile
--------------------------

The tile of tile-02 was taken through its clock tree, routing, GDS and views.
The tree is LVT BUFx12 and BUFx8 with clock wires estimated on M5. Registers
behind the clock gates (LMS products and steps, coefficient, spur) get the
clock about 50 ps earlier than those on the main tree, and the builder did not
balance them, so the worst path, from ``res_data_q[15]`` on the main tree into
``lms.product_re_q[20]`` behind a gate, read -55.7 ps right after the tree.
Repair after the tree, with the SDC read again, bought it back with 382
buffers and 1,733 threshold swaps::

   slow   setup_wns 5.4  setup_tns 0.0  hold_wns 19.8
   fast   setup_wns 185.5  setup_tns 0.0  hold_wns 6.1
   slow   registers 2366  latency_min 168.5  latency_mean 191.3  latency_max 206.9  skew 38.4

Global route had no overflow (26.7% usage), and detailed routing on M1 to M6
ended with no violation. The bit-slice check passes on the routed database
(1,252 registers, none off its site) and the four scan chains trace. SLVT is
21.3%. Two route attempts failed first, on the fill cells (the placer needs
the SLVT fill cells too, DPL-0050) and on ``detailed_route
-top_routing_layer``, which this OpenROAD rejects (DRT-0510).

This layout is of the RTL before commit 26c7984, which aligned the LMS fields
and held the reset. It is not the landing's layout, and ``signoff run`` has
not been run on it. Hold at FF is 6.1 ps, less than the 10 ps aimed for, and
flat timing at the top can lose 4 to 6 ps of it, so the next run needs a
larger hold margin or balanced gated branches.

tile-04: gated branches ahead of the tree
-----------------------------------------

The tile was rebuilt on the current RTL with 16 ps of hold margin. It routed
with no violation and no overflow, bit slices and scan chains pass, and hold
is 11.9 ps at FF. Setup at SS after extraction is -24.8 ps (TNS -476 ps), and
every failing endpoint is an LMS product behind a clock gate::

   slow   setup_wns -24.8  setup_tns -476.3  hold_wns 27.8
   fast   setup_wns 153.4  setup_tns 0.0  hold_wns 11.9
   95.8         network latency coef_fraction_re_q[7]/CLK
          225.3 network latency phase_product.theta[27]/CLK

The tree builder puts clock gates on its macro tree and does not balance
their branches against the register tree, so the gated registers are clocked
about 125 ps ahead of the rest. Repair cannot buy that back on a path of
logic from the lane select into the products. ``scripts/clock_gates.tcl`` now
moves each gate to the free-running tree net whose arrival plus the gate's
branch delay meets the registers' mean arrival. Right after the tree the next
run reads +1.8 ps setup and 28.5 ps skew over all 2,366 registers, where
tile-04 read +2.2 ps with the gated branches hidden behind repair.

top-03 and top-04: the top's clock tree
---------------------------------------

With the subtract registers fixed at the spine centre the placed top met
setup (-0.0 ps, 2.0% SLVT), against -41.2 ps in top-02. Its first clock
trees failed in three steps:

=====================================  ==========  ===================================
tree                                   WNS (ps)    worst endpoint
=====================================  ==========  ===================================
builder alone                          -295.9      ``u_tracker_b.u_sample_gate.icg/ENA``
clock gates aligned                    -278.3      ``u_tracker_a.u_sample_gate.icg/ENA``
reset synchronizer at the centre       -180.8      ``u_tracker_a.u_sample_gate.icg/ENA``
=====================================  ==========  ===================================

The builder put the six clock gates on its macro tree with the tiles, which it
clocks about 220 ps early for the tiles' insertion delay. Aligning the gates
with ``scripts/clock_gates.tcl`` left them early only by their own branch
delay (118 to 194 ps), but the reset still reached the gates' enables through
up to 900 ps of buffered wire, since one reset net drives every register of
the top. Moving the synchronizer to the centre shortened that only to
-180.8 ps and made the west input registers miss by 59 ps at placement. The
clock-gate enables now take a registered copy of the reset (commit 1e0902b),
and the synchronizer stays at the west end. The builder's register tree is
seven buffers deep, with a mean arrival of about 500 ps at SS, because it
balances the register tree to the tiles' clock pins plus their 221 ps of
insertion delay.

tile-05: the tile after aligned gates
-------------------------------------

With the gates aligned, the routed tile reads -0.6 ps at SS, on one output
port against its 444 ps budget, and +7.4 ps on the worst register::

   slow   setup_wns -0.6  setup_tns -0.6  hold_wns 27.4
   fast   setup_wns 151.2  setup_tns 0.0  hold_wns 11.6
   slow   registers 2366  latency_min 198.0  latency_mean 205.2  latency_max 220.3  skew 22.3

Routing again ended with no overflow and no violation, the bit slices and
chains pass, and SLVT is 20.2% (22.1% in tile-04). This is the tile that the
top's runs from top-06 on read.

top-05: the top's tree with a registered gate reset
---------------------------------------------------

With the reset synchronizer back at the west end and the gates on the
registered reset, the placed top read +1.1 ps, and after the tree and repair
+5.0 ps setup at SS and +9.9 ps hold at FF, on the tile-04 views. The
register tree spreads its arrivals from 292 to 585 ps at SS, and the worst
path right after the tree ran from an FFT register behind its gate, 160 ps
late against a tracker register (-99.5 ps before repair). The FFT gate's
target arrival, 284 ps, has no tree net within 80 um of it, so its branch
ends about 65 ps late.

top-06: the top routed on the tile-05 views
-------------------------------------------

The top was rebuilt from synthesis on the hardened tile of tile-05
(91.6 x 86.4 um), so the die is 430.9 x 203.0 um (2.12 to 1) at 50.3%. After
placement it read +1.1 ps, and after the tree and repair +5.0 ps setup at SS
and +10.0 ps hold at FF, with 2.7% SLVT::

   clk   slow   registers 3609  latency_min 290.5  latency_mean 520.4  latency_max 607.9  skew 317.3
   hclk  slow   registers 114  latency_min 310.2  latency_mean 316.0  latency_max 330.9  skew 20.7

Global routing with the common 25% reserve on every layer had not cleared
the spine's overflow after 26 congestion iterations and 35 minutes, and was
stopped. A trial on the same database with 12% reserved routed without
overflow in two minutes (23.1% usage, M2 33%, M4 35%, M7 3%), and the flow
now reserves 12% at the top. Repair at global route left -13.9 ps setup
(TNS -16.9 ps) and +7.4 ps hold at FF, after 104 slew buffers, 31 setup
buffers, 568 resized cells and 280 hold buffers.

Detailed routing converges slowly in the spine, on M2 to M4::

   Number of violations = 16712   (first pass)
   Number of violations = 4606    (first optimization pass)
   Number of violations = 3790    (second optimization pass)

Most markers were end-of-line keep-outs and spacing on M2 and M3, where the
spine holds about twice the cell density of a tile. The route stage ended
after 111 minutes with two markers, both M4 spacing between an SRAM's bottom pin
wire and the SRAM stacked below it::

   violation type: Metal Spacing
     srcs: inst:u_fft.u_bank_a0.u_macro net:u_fft.u_bank_a1.read_data\[0\]
     bbox = (412.4520, 43.1040) - (412.4760, 43.1520) on Layer M4

The stacked SRAMs abut, so the lowest pin of the upper one has no room for
its wire's end. The route stage stops on any marker, so make ends there. To
run sign-off on the whole top however dirty, ``flow/top/finish.tcl`` and
``flow/top/views.tcl`` were run by hand on the router's database
(``5_route_drc.odb``), which make does not do. The figures below come from
that final database, with its two markers::

   slow   setup_wns -111.6  setup_tns -5846.9  hold_wns -4.7
   fast   setup_wns 129.2  setup_tns 0.0  hold_wns -2.0
   clk   slow   registers 3609  latency_min 275.1  latency_mean 512.2  latency_max 587.9  skew 312.8

Timing after extraction is about 100 ps worse than at global route. The
worst paths are the register bus's read multiplexer into
``u_ctrl.u_bus.response_data`` and the subtract's overflow flags, with slews
of 150 to 220 ps on nets of 25 to 40 fF, so the detailed routes in the spine
run far longer than their global estimates. Flat timing with the eight
routed tiles reads -133.9 ps setup at SS and -5.2 ps hold at FF. The SLVT
share is 3.6% of the top's own cells and 18.4% of the whole block, and the
scan simulation shifts all nine chains of the routed top.

The next pass needs: a gap between stacked SRAMs; a clock trunk along the
spine instead of the builder's H-tree, whose register tree spreads over
313 ps; fewer cells per spine row, or a wider spine, so that detailed routes
follow their global routes; and the register bus's read path pipelined or
placed at the west end.

tile-06: threshold-swap ECO on the routed tile
----------------------------------------------

The last 0.7 ps of the tile was fixed on its routed database by
``flow/tile/eco.tcl``, a stage between routing and the final layout. It
times the tile with extracted parasitics and swaps the LVT cells of the worst
data path to SLVT, which share footprints and pins, so no cell moves and no
wire changes. Two cells were swapped::

   ECO: _49494_ BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
   ECO: coef_im_q\[0\] SDFHx4_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL
   slow   setup_wns 7.4  setup_tns 0.0  hold_wns 27.4
   fast   setup_wns 158.4  setup_tns 0.0  hold_wns 11.6

Two earlier ways failed. ``repair_timing`` with resizing and incremental
routing left the router with 946,604 markers in its first pass, whether the
refill used decap cells (whose M1 shapes short to the kept wiring) or plain
fill only. ``repair_timing -sequence vt_swap`` crashed (signal 11). The
first version of the stage wrote the session's database after extraction,
which drops the router's patches, and sign-off then found 3,900 routing
markers (corner spacing on M2 to M5) that the routed database did not have.
The stage now applies its swaps to a fresh copy of the routed database, and
``signoff run signoff/hsc_tile.toml`` on the result gives::

   SIGNOFF PASS hsc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.007363 hold_slack_ns=0.011703 power_mw=25.506

The top of run top-06 was built on the tile's views from before the ECO.

top-07: a trial of the top's clock tree
---------------------------------------

While the tile was rebuilt, the top was taken to its clock tree on the
tile's abstract from global placement (``TILE_LEF``), with no tile timing
views, so its timing is not judged. It tried the floorplan with a 0.96 um
gap between stacked SRAMs and the denser M7 to M9 grid (every cell and macro
reached the pins), and it showed why the top's register clock spread so far.
The gate alignment had moved the FFT's gate, whose 1,039 registers hang under
a branch about 195 ps deep, to a tap 136 ps off its target, since no tap
early enough lay within 80 um::

   Clock gates: u_fft.u_gate.icg from clknet_leaf_1_clk to clknet_4_15_0_clk_regs, branch 194.5 ps, target 244.9 ps, off by 135.9 ps

===================  ==========  ==========  ==========
registers            min (ps)    mean (ps)   max (ps)
===================  ==========  ==========  ==========
FFT, aligned         437.0       605.6       619.5
FFT, retapped        412.9       442.7       560.6
all, aligned         412.1       488.6       619.5
all, retapped        412.1       441.9       560.6
===================  ==========  ==========  ==========

The retap step now in ``flow/top/cts.tcl`` tries each gate that is still more
than 20 ps off on the twelve taps nearest its target at any distance, times
each with its wire, and keeps the best (2.0 ps off for the FFT). The
alignment's own mean counted 3,583 free-running registers where 1,988 are,
because register names differ in escaping between the database and the
timer. The retap step counts them correctly. The tile's alignment keeps the
weakness, since its tile passes sign-off as it is. ``-balance_levels`` on the
tree builder changed nothing.

A trap was also met: a floorplan check run with another thread count rebuilt
the tile's floorplan and placement stamps. Each level's thread count is now
pinned in the Makefile.

top-08: the SRAM clocks
-----------------------

The tile was rebuilt from this checkout and reproduced tile-06 exactly: the
same two threshold swaps, byte-identical LEF, Liberty and GDS, and
``signoff run signoff/hsc_tile.toml`` gave::

   SIGNOFF PASS hsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top was then built on it. Placement met setup (+0.4 ps). After the tree
the registers of the top spread over 482 to 588 ps at SS, against 290 to
608 ps in top-06, and the FFT's gate was retapped from 108.5 ps to -5.2 ps
off the mean. Setup read -39.1 ps after the tree, on the synchronous reset
into the input registers: the reset synchronizer had been placed at
x = 348 um, and the reset's buffer tree ran east and west four times on its
way to the west edge. Repair at global route took setup to +4.8 ps with 52
endpoints inside the 40 ps margin, and no layer overflowed (M2 34%, M4 36%,
M7 5.4%).

Hold repair then met 2,330 endpoints inside its 20 ps margin, worst
-39.2 ps at ``u_snapshot.u_ring.u_macro/wd_in[38]``. Its rounds added 10 to
60 buffers and legalized each time, 4.5 minutes a round, so the run was
stopped after 35 minutes. The SRAM clocks were the cause::

   GROUP u_fft.u_butterfly   n  825 min 511.7 mean 518.1 max 533.1
   u_fft.u_bank_a0.u_macro/clk 681.5   u_fft.u_bank_b0.u_macro/clk 684.7
   u_fft.u_twiddle.u_macro/clk 665.2   u_snapshot.u_ring.u_macro/clk 615.1

Each SRAM hung on the nearest register leaf, whose drivers stood 66 to 90 um
from the pins, and the wire made its clock 100 to 165 ps later than the
registers that write it. No tree net in the timing window lay nearer: a
trial of each leaf within 80 um gave 625 to 642 ps, and the earlier nets
were 160 to 200 um away. The tree stage now puts a BUFx4 in the channel
beside each SRAM's clock pin and feeds it from the tree net, among the eight
nearest with an arrival 30 to 200 ps ahead of the mean, that brings the
SRAM's clock nearest the registers' mean. Hold repair keeps 15 ps of margin.
The reset synchronizer's place is left to the next pass.

top-09: hold at global route
----------------------------

With a buffer beside each SRAM clock pin, the tree stage put all six SRAMs
within -6.1 to +9.0 ps of the registers' mean at SS, and the register clock
spread 483 to 595 ps at SS. After the tree setup read -41.6 ps, again on the
reset into the input registers. Repair at global route left -20.7 ps
(``u_spur_sum.half[1][52]``, 36 endpoints inside the 40 ps margin). Hold
repair then met 1,174 endpoints inside 15 ps, and its rounds added 4 to 6
buffers in 4.5 minutes each, so the run was stopped after 12 minutes.

A session on the tree's database, routed globally as the route stage does,
shows where hold moved::

   PLACEMENT hold 9.9 setup -41.6
   GRT hold -31.1 setup -108.7
   HOLD_ENDPOINTS total 1069 si 742 d 127 other 200

Of the 1,069 endpoints inside 15 ps at global route, 742 are scan inputs
and 200 are SRAM inputs, whose views ask 50 ps of hold. The worst is a
snapshot register into the ring's write data, -31.1 ps at FF: the SRAM's own
buffer took 95.6 ps at FF into a 25.7 fF load, against 16 to 38 ps for the
tree's BUFx12 stages, so the SRAM was late at FF although it was aligned at
SS. The placement estimate saw none of this (+9.9 ps), and the global-route
estimate of the clock nets moved neighbouring leaves apart by up to 40 ps.

A second session on the same database tried that repair in the tree
stage, on placement estimates, with 45 ps of margin. It took 632 s and
reached +17.6 ps there, and at global route it left 223 endpoints inside
15 ps (145 below zero, worst -52.2 ps) instead of 1,069, while setup read
-134.1 ps instead of -108.7 ps::

   HOLDREPAIR seconds 632 hold 17.57383134931563 setup -40.59519403532678
   GRT hold -52.15902730584866 setup -134.08729735719214
   HOLD_ENDPOINTS_15 223
   HOLD_ENDPOINTS_0 145

The next pass therefore repairs hold in the tree stage, on placement
estimates and without incremental global routing, with a margin that covers
the 41 ps move, drives the SRAMs with a stronger
buffer placed at the pin, anchors the reset synchronizer near the spine
centre, and only then routes. The top's ECO stage (``flow/top/eco.tcl``) has
not run yet, since no top of this checkout reached detailed routing.

top-10: hold repaired in the tree stage
---------------------------------------

With commit 6bdee20 the tree stage weighs both corners for the SRAM taps (all
six within -7.7 to +9.0 ps of the mean) and repairs hold with 45 ps of
margin. It met 4,875 hold endpoints and ended at +18.4 ps at FF on placement
estimates. The worst setup stayed about where it was (-40.5 ps against
-41.6 ps), but the total went from -274 ps to -1,460 ps::

   slow   setup_wns -40.5  setup_tns -1460.1  hold_wns 51.2
   fast   setup_wns 106.6  setup_tns 0.0  hold_wns 18.4

The stage took 2,384 s. Its route stage was left running when the session
ended, so whether hold repair at global route now finishes in time is not
known.

top-11: the first top routed by make
------------------------------------

The route stage ran on top-10's tree database. At global route setup read
-92.0 ps and hold -2.6 ps before repair. Repair took setup to -14.9 ps and
met the 74 hold endpoints inside 15 ps with 94 buffers in one round, so the
hold margin moved into the tree stage did what top-09 asked of it. After the
incremental global route setup read -36.6 ps (TNS -105 ps) and hold +6.8 ps
at FF. Detailed routing took 101 minutes on 12 threads and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   router_violations 0

The gap of 0.96 um between stacked SRAMs removed both M4 markers of top-06.
The ECO stage read -111.2 ps (TNS -2,365 ps) on the extracted top and made
273 threshold swaps, which took TNS to -1,036 ps and moved the worst path
by 0.2 ps, to -111.0 ps. Final database, GDS,
netlist, SPEF, LEF and both Liberty views then came from make, the first
time for the top.

``signoff run signoff/hsc_top.toml`` ran whole. Against top-06:

=============================  ===============================  ===============================
check                          top-06                           top-11
=============================  ===============================  ===============================
routing                        2 markers                        0 markers (pending row obsolete)
setup at SS                    -111.6 ps, 189 endpoints         -111.0 ps, 34 endpoints
hold at FF                     -2.0 ps                          -1.9 ps, 3 endpoints
slew at SS                     315 pins                         37 pins, worst 404 ps
clock pin slew at TT           44 pins, worst 248 ps            20 pins, worst 210 ps
port registers at SS           3 of 126 over 44 ps              33 of 126 over 44 ps
static drop, VDD / VSS         6.3% / 8.5%                      1.9% / 8.0%
=============================  ===============================  ===============================

Every other check passed, DRC, LVS, equivalence, crossings, gate-level
simulation, power and mutants among them. The causes, read from the
reports:

* Setup. The worst 34 endpoints are the west input registers, reached by
  the synchronous reset from ``rst_hold[0]``. The reset synchronizer sat at
  x = 348 um, and the reset's synthesis buffers, each placed at the centre
  of its own loads, crossed the spine four times on the way west. Top-12
  moves the registers to the spine centre and rebuilds that tree from the
  placement.
* Static drop on VSS. The 724 nodes over 2% lie on two M1 rails, at
  y = 88.56 um and 114.48 um, the outer rows of the spine. The tile grid's
  1.08 um halo ended the M5 straps exactly there, so those rails had 23 via
  stacks against 159 on each inner rail. VDD, whose rails are all inside,
  passes at 1.9%. Top-13 narrows the halo above and below the tiles to
  0.81 um, which gives the outer rails 159 via stacks as well.
* Slew. The worst pins are loads of synthesis BUFx2 cells that drive ten
  or eleven gates each (``_49833_`` into ``_50874_/A``, 404 ps). The same
  nine pins already missed at global route after repair (361 ps), because
  setup repair ran after slew repair and nothing repaired slew after it.
  The residual broadcast into the tiles read 1,356 ps there too, from one
  INVx5 driving all eight tiles. Top-13 repairs slew again after setup
  repair.
* Port registers. The 64 output registers at the east edge are clocked
  576 to 583 ps at SS against a mean of 534 ps, 29 of them over the 44 ps
  bound, and two chain ends in the control block are 71 ps late. Not yet
  addressed.
* Clock pin slew at TT. The worst leaves are under the trackers' clock
  gates, for example one BUFx12 driving 9 registers over 88 um. The tree
  stage's estimate saw no slew miss there. Not yet addressed.

The own checks on top-11: scan shift through all nine chains passed,
the four-state reset simulation of the netlists passed, and the SLVT share
is 20.2% in the tile, 6.0% in the top's own cells and 18.3% for the block.
Flat timing read -111.0 ps setup at SS and -1.9 ps hold at FF, and the
worst top-to-tile path is the phase broadcast into tile 0 (-104.8 ps).

top-12: the reset registers at the spine centre
-----------------------------------------------

The reset synchronizer, its two hold stages and the reset gate are fixed
beside the subtract registers at the spine centre, and the 363 synthesis
buffers behind them are removed before repair, so that repair builds the
reset's tree from the placement. With the registers at the centre alone,
placement read -45.5 ps, because the synthesis chain still ran east and
west::

   rst_gate                          192.7     98.3
   _48465_                           310.2     99.6
   _48825_                           383.1    101.0
   _48826_                           123.4     98.3
   _52778_                           384.8    101.5
   rebuffer1554                      119.3    102.1
   _46855_                             9.3     99.1

With the buffers removed as well:

================================  ================  ================
stage                             top-10/11         top-12
================================  ================  ================
placement, setup at SS            +0.4 ps           -0.7 ps
tree, setup at SS                 -40.5 ps          +1.6 ps
tree, setup TNS                   -1,460 ps         0 ps
tree, hold at FF                  +18.4 ps          -15.5 ps (4 endpoints)
global route, setup after repair  -36.6 ps          -8.4 ps
global route, hold at FF          +6.8 ps           +14.9 ps
global route, slew misses         9                 0
================================  ================  ================

Hold repair in the tree stage stopped early (RSZ-0064) with four endpoints
below zero, and global-route repair met the 85 endpoints inside 15 ps with
13 buffers.

Detailed routing then reached zero violations and no antenna violation, in
2 hours 10 minutes on 12 threads shared with other runs. The stage failed
after that::

   router_violations 0
   Error: route.tcl, 101 invalid command name "Keep"

OpenROAD reads a stage's script as it goes, and ``flow/top/route.tcl`` had
been changed in the same checkout during the run (commit 11a3f2e adds four
lines ahead of that point), so the interpreter resumed in the middle of a
comment and the routed database was never written. Trial runs now start
from a checkout of their own.

top-13: the grid, the feeders and the port registers' leaves
------------------------------------------------------------

Top-13 joins four changes on top-12: the tile grid's halo of 0.81 um above
and below the tiles, slew repair after setup repair at global route, the
two feeders kept apart in synthesis (3,709 to 3,859 flops), and a retap of
the port registers' clock leaves in the tree stage. It runs from the
floorplan in a build folder of its own.

The grid was tried on top-13's floorplan first. A halo of 0.54 um gave the
outer rails their via stacks but left the M6 strap along the die's north
edge over the four north tiles, which the floorplan check failed::

   FAIL grid_keep_outs: 4 supply shapes over a macro's obstruction {VDD M6 over u_tile4} ...

With 0.81 um both outer rails have 159 via stacks and no strap lies over a
tile. The placement stage's own drop estimate, which counts only the top's
cells, went from 1.30% to 1.04% on VSS (0.99% on VDD). Placement met setup
within 3.4 ps (TNS -4.2 ps), on two output registers. In the tree stage the
retap kept every output leaf where it was: the output registers came 28 to
29 ps after the mean, and none of the twelve nets tried for each leaf
brought them nearer. The retap took about two minutes a leaf, 20 minutes in
all.

The tree stage ended at -41.0 ps setup at SS (TNS -1,337 ps) and +28.7 ps
hold at FF, against +1.6 ps and -15.5 ps for top-12. The worst endpoints
are ``u_tracker_b.phase[31]`` and again the input registers (-32 to
-37 ps), and the registers' mean arrival fell from 534 to 487 ps. The
route stage was started on this database and stopped at global route.

The paths, read from the tree database:

* Input registers. The reset is no longer on them. Each converter input
  carries four or five hold buffers (``hold3462``, ``hold8375``,
  ``hold13663``, ``hold13917`` on ``adc_valid``), about 90 ps at SS, put
  there by the stage's 45 ps hold margin. The input path itself needs
  about 17 ps at FF, because the input registers are clocked after the
  mean reference there. Top-14 repairs the inputs to their plain hold
  requirement in the tree stage and keeps the margin for every other
  endpoint.
* Tracker phase. ``u_fft.u_search.seed_load`` selects the phase step, and
  so ran through the whole three-input add of the phase accumulator, 816 ps
  of logic already in SLVT. Top-14 forms both sums and selects last
  (bit-exact, twelve bench runs pass).
* Global route, before repair (-148.2 ps, TNS -60,093 ps). The worst
  endpoints are the FFT's bank registers and the south column sums, both
  reached from ``rst_hold[0]`` at the centre through the reset's buffer
  tree, which repair has not yet rebuilt on the routes' parasitics::

     load_slew526/Y (BUFx24_ASAP7_75t_SL)   111.1   856.9
     load_slew473/Y (BUFx24_ASAP7_75t_SL)   138.6  1054.4
     wire467/Y (BUFx24_ASAP7_75t_SL)        103.4  1260.5
     -148.2   slack (VIOLATED)

  Top-12 had the same structure and reached -8.4 ps after repair.

top-14: the tree closes, global route detours the clock
-------------------------------------------------------

Top-14 is top-13 with three changes: the tracker's phase accumulator forms
both sums and selects the step last, the tree stage repairs the converter
inputs to their plain hold requirement and gives the 45 ps margin to every
other endpoint, and the port-leaf retap is gone. The two extra adders add
318 cells (33,735). Placement met setup within 0.2 ps.

================================  ================  ================
tree stage                        top-13            top-14
================================  ================  ================
setup at SS                       -41.0 ps          -0.1 ps
setup TNS                         -1,337 ps         -0.1 ps
hold at FF                        +28.7 ps          +2.7 ps (inputs)
registers' mean arrival at SS     486.8 ps          473.0 ps
stage time                        3,392 s           2,329 s
================================  ================  ================

The worst input register is ``x_data[36]`` at +0.7 ps, and the tracker's
phase is no longer among the worst endpoints. Global route then read
-1,146.3 ps setup and -440.5 ps hold before repair, and the stage was
stopped. Two clock nets explain it::

   clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)       70.0 fF    41.5   211.6
   clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)       91.7 fF   359.5   571.1
   u_fft.u_gate.icg/GCLK (ICGx1_ASAP7_75t_L)                55.8   626.9
   clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)  65.0 fF    41.7   315.3
   clkbuf_1_1_1_clk_regs/Y (BUFx12_ASAP7_75t_L)             301.3   616.6

* The FFT's gate was retapped onto ``clknet_leaf_1_clk``, whose driver
  stands 86 um west of the gate and whose pins, tile 6's clock among them,
  span 204 um.
  The tree stage's estimate put the FFT registers 5.5 ps off the mean.
  Global route gave the net 511 um of guides and the FFT registers' clock
  came about 320 ps late (816 ps at ``t_sum_5[0][12]``), so every path
  between the FFT and the rest failed.
  The retap now reaches a far tap through a repeater every 60 um.
* Global routing needed 27 rounds to clear its overflow, against 11 for
  top-13, and rerouted clock nets among others. The level-1 net
  ``clknet_1_1_0_clk_regs`` joins two buffers 46 um apart on one row of the
  spine, but its guides reach up to the die's north edge (118 guides
  against 14 for its twin in the west half). The spine between x = 240 and
  260 um, where the pins of tiles 2 and 6 meet it, carried 2,739 M4 guides
  against 1,620 in top-13.

Both fixes were tried on top-14's tree database at global route, on 3
threads beside the routing of top-13. The FFT's gate moved to
``delaynet_14_clk`` through three repeaters, 5.1 ps off the mean at the
estimate. With the clock still on M4 to M7, global route read -1,043.3 ps,
led by a coefficient register whose detoured net carried 90 fF at a slew
of 1,138 ps. With the clock on M6 and M7 only, no clock net took more than
3.4 times its bounding box in guides, and the worst setup before repair
was -457.2 ps (hold -2.5 ps), now on signal nets into the tiles
(``u_tile4/rst_n``, ``ph_a_step``, ``res_data``). Those are left to
global-route repair, but top-14's placement is clearly more congested in
the spine than top-13's. The tree stage routes the clock on M6 and M7 from
commit ccb9e19 onwards, and neither change has been routed to the end.

While top-14 was diagnosed, top-13's tree database was routed to the end
(below).

top-13 routed: only the tracker's phase misses
-----------------------------------------------

Top-13's tree database was routed by make from its own checkout of commit
bcfb631. Global route cleared its overflow in 10 rounds (599,904 um), and
its repair took setup from -148.2 to -122.1 ps (TNS -566.4 ps), with hold at
+11.9 ps at FF and four slew misses left (379 ps worst). The reset's tree
repaired well this time: every endpoint left below zero is a phase
register of a tracker, behind the seed select that commit 5e714bf takes out
of the add::

   u_tracker_b.phase[31]/D   1318.7  1440.9  -122.1 (VIOLATED)
   u_tracker_b.phase[30]/D   1357.7  1444.6   -86.9 (VIOLATED)
   u_tracker_a.phase[31]/D   1331.2  1398.3   -67.1 (VIOLATED)

Detailed routing reached zero violations after nine rounds, in 3 hours 7
minutes on 12 threads, the first hour shared with 3-thread trials. On the
extracted routes the top read -141.2 ps (TNS -2,292 ps) and +15.2 ps hold.
The ECO swapped 384 cells to SLVT and took TNS to -634.3 ps, but the worst
path stayed at -137.5 ps, since the tracker's phase path is SLVT already.
Eight endpoints fail, all of them phase bits 27 to 31 of the two trackers.
In the table, SO is the sign-off run and ECO the ECO stage's own timing.

================================  ================  ================
routed top                        top-11            top-13
================================  ================  ================
setup at SS after ECO             -111.0 ps         -137.5 ps
failing endpoints                 34 (reset)        8 (tracker phase)
setup TNS after ECO               -1,036 ps         -634.3 ps
hold                              -1.9 ps (FF, SO)  +15.2 ps (ECO)
router violations                 0                 0
================================  ================  ================

top-13's sign-off
-----------------

``signoff run signoff/hsc_top.toml -j 11`` ran whole on top-13 from the
checkout of commit bcfb631, in 46 minutes, beside the own checks::

   SIGNOFF FAIL hsc_top (not signed off): 23 passed; failed: routing, clocks,
   levels, record; open: ir, slack, electrical

Routing, clocks and levels fail only because that checkout's pending rows
still named top-11's misses, which top-13 no longer has. Record fails
because its figures differ from those recorded for top-11.

=============================  ===============================  ===============================
check                          top-11                           top-13
=============================  ===============================  ===============================
setup at SS                    -111.0 ps, 34 endpoints          -137.5 ps, 21 endpoints
hold at SS and FF              -1.9 ps, 3 endpoints             passes (+15.2 ps)
slew at SS                     37 pins, worst 404 ps            27 pins, worst 386 ps
clock pin slew at TT           20 pins, worst 210 ps            passes
port registers at SS           33 of 126 over 44 ps             pass
static drop, VDD / VSS         1.9% / 8.0%                      1.92% / 2.08%
DRC, LVS                       pass                             pass
=============================  ===============================  ===============================

The outer spine rails now carry their via stacks, and the worst VSS node
moved to the SRAM column's south-east corner (u_fft.u_bank_a0). The own
checks on top-13: scan shift through all nine chains passes, the
four-state reset simulation of the netlists passes, and the SLVT share is
20.2% in the tile, 7.6% in the top's own cells and 18.5% for the block.
Flat timing reads -136.5 ps setup at SS on the trackers' phase and -10.3 ps
hold at FF from ``u_config_spine.cfg_shift[12]`` into tile 3, in func and
shift. The worst top-to-tile setup path is now -53.6 ps
(``u_feeder_west.res_lane[0]`` into tile 0, -104.8 ps in top-11).

Not checked yet
---------------

No top with the tracker's split phase add (5e714bf) has been routed. The
clock on M6 and M7, the repeaters to far gate taps and the split of long
clock leaves are measured only at the tree stage or at global route on
top-14's database. Top-14's congestion in the spine between x = 240 and
300 um is not yet explained. The sign-off figures of top-13 stand in
``signoff/pending``.
