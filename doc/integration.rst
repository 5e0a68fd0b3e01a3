Ricaurte-HSC integration
========================

Ricaurte-HSC (``hsc_top``) is a hard macro that removes the harmonic spurs of
one converter channel. The chip places four copies, one for each channel.
Each copy takes the channel's four 12-bit samples per cycle of the 1.125 GHz
compute clock on its west edge and returns four corrected 16-bit samples per
cycle on its east edge. Firmware reaches it over a 32-bit AHB-Lite port on the
400 MHz fabric clock. This guide gives what you need to place, clock, power
and time the copies. The ports and registers are described in the interface
document and the function in the specification.

Unless stated otherwise, a figure comes from a run listed in
the run records or from the script named beside it. A figure that no run
has measured is marked as such.

Hand-off files
--------------

``make top-views`` writes the abstract and the timing views from the final
layout. Each file is in ``build/hsc_top/``, except the SDC.

=================================  ================================================
file                               contents
=================================  ================================================
``hsc_top.lef``                    outline, pins and obstructions
``hsc_top_ss.lib``                 timing view at SS (0.63 V, 100 C)
``hsc_top_ff.lib``                 timing view at FF (0.77 V, 0 C)
``final.gds``                      layout, with the eight tiles merged
``final.v``                        netlist of the top, tiles as instances
``final.spef``                     parasitics of the top
``constraints/hsc_top_views.sdc``  constraints that the timing views were written
                                   with
=================================  ================================================

The corners are those of the ASAP7 libraries. No typical view of the top is
written. The top's own sign-off needs one for each hardened block to check
power and clock slew, so a chip sign-off of the same kind will ask for
``hsc_top_tt.lib`` (see Open items).

Outline and orientation
-----------------------

The die is 430.92 x 203.04 um (specification, RTL freeze). Eight tiles sit in
two rows with a 28.08 um spine between them, and the SRAMs fill the east
column. Every signal pin lies in the spine band, from y = 87.48 um to
115.56 um above the south edge, because the tile rows and the SRAMs block
the lower layers along the rest of both edges (``flow/top/floorplan.tcl``).
The band is centred on the die.

Place each copy in R0, with its origin on a grid of 1.728 um across and
8.64 um up. That grid is a whole number of sites, rows and M1 to M7 track
pitches of the ASAP7 platform, so every pin stays on the chip's tracks
(``flow/tile/floorplan.tcl`` derives the same grid for the tile). The other
orientations are worse:

=============  ===================================================================
orientation    effect
=============  ===================================================================
R0             pins on their edges and on the chip's tracks
MX             pins on their edges, in reverse order within the band. The die
               height is 4,230 M4 pitches but 3,172.5 M6 pitches, so no origin
               keeps both the M4 and the M6 pins on the chip's tracks
MY, R180       the converter input faces east and the corrected output west
=============  ===================================================================

Pin map
-------

The pins are placed by ``place_pins`` on M4 and M6 with at least two tracks
between them, inside the regions below (``flow/top/floorplan.tcl``).
``clk`` is placed by hand at the middle of the west band. The exact position
of each pin is in ``hsc_top.lef``. Heights are from the die's south edge.

============================================  =====  ====  =================  ========
ports                                         pins   edge  height (um)        layer
============================================  =====  ====  =================  ========
``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,  59     west  87.48 to 94.50     M4, M6
``ahb_hwrite``, ``ahb_hsize``,
``ahb_hburst``, ``ahb_hprot``,
``ahb_hwdata``, ``ahb_hready``
``adc_valid``, ``adc_data``, ``adc_ovr``,     56     west  94.50 to 108.54    M4, M6
``rst_n``, ``hclk``, ``hresetn``
``clk``                                       1      west  101.532            M4
``ahb_hreadyout``, ``ahb_hresp``,             44     west  108.54 to 115.56   M4, M6
``ahb_hrdata``, ``scan_in``, ``scan_en``
``irq``                                       1      east  87.48 to 91.69     M4, M6
``dout_valid``, ``dout_data``                 65     east  91.69 to 111.35    M4, M6
``scan_out``                                  9      east  111.35 to 115.56   M4, M6
``VDD``, ``VSS``                              mesh   face  whole die          M9
============================================  =====  ====  =================  ========

Every register that an ``adc_*`` or ``ahb_*`` input feeds, and every
register that drives a ``dout_*`` or ``ahb_*`` output, is found from its port
and fixed in the first free sites of the row at its pin
(``flow/top/floorplan.tcl``). The floorplan check holds each within 15 um of
its pin. The register that drives ``irq`` is fixed at the west end of the
same row, with the rest of the ``hclk`` domain, so that its clock comes from
the same branch of the tree, and ``irq`` is carried across the die to its
east pin. The floorplan check holds it within 30 um of the west core edge. Every data port has its own buffer at the pin
(``buffer_ports``), so each input loads your driver with one buffer input and
its wire, and each output is driven by a buffer. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_htrans[0]`` are not read, since each transfer is
answered on its own (``[[allow]]`` in ``signoff/hsc_top.toml``).

Clocks
------

=========  ==========  =======  ================================================
port       frequency   period   source
=========  ==========  =======  ================================================
``clk``    1.125 GHz   888.89   the converter's sample clock (4.5 GS/s) divided
                       ps       by four
``hclk``   400 MHz     2.5 ns   the fabric clock, asynchronous to ``clk``
both       100 MHz     10 ns    scan shift, driven by the tester on both pins
                                without a fixed phase
=========  ==========  =======  ================================================

You can give the block ``clk`` as the divided clock itself or as one phase of
it. The ``adc_*`` budget below counts from the edge that reaches the block's
registers, so pick the phase at which the converter's data, launched on that
edge, arrives within the budget and does not change before it.

Both clock trees are built inside the block. The port budgets count from the
mean arrival of the clock at the block's own registers, as ``signoff help
timing`` defines them, so your tree must clock each copy's ``clk`` pin early
by the block's insertion delay, as the top does for its tiles. The timing
views carry that delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
on the clock pins. Its value for the current layout is not recorded in
the run records. For scale, the worst path of run top-19 has its launch
clock at ``u_ctrl.u_bus.bus_address[0]`` 570.4 ps after the clock edge at SS,
with the sign-off's driver on ``clk``.

``clk`` and ``hclk`` meet only inside the block, through two-stage
synchronizers and a four-phase handshake (specification, Clocks and resets).
Time them as asynchronous at the chip.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a
two-stage synchronizer in its own domain, and every flop behind it resets
synchronously (specification, Clocks and resets).

============  ========  ============================================================
reset         domain    effect when asserted alone
============  ========  ============================================================
``rst_n``     ``clk``   From edge ``k + 3``, where ``k`` is the first edge that
                        samples it low, every register of the top returns to its
                        reset value, and the tiles' two edges later: tiles
                        disabled with zero coefficients, trackers disabled with
                        ``P`` and ``F`` zero,
                        the FFT idle, the ring pointer and ``COUNT`` at zero. The
                        SRAM contents are kept. Input samples are dropped while
                        the domain is in reset. ``dout_valid`` and ``dout_data``
                        are zero in reset and in ``COUNT`` 0 to 3 while the
                        pipeline fills, so that group 0 leaves in ``COUNT`` 4.
                        AHB-Lite accesses to ``clk``-domain addresses answer
                        ERROR.
``hresetn``   ``hclk``  The data path runs on unchanged. The interrupt status and
                        enable are cleared and ``irq`` is low. A request already
                        in the crossing completes with the values it was raised
                        with.
============  ========  ============================================================

After ``rst_n`` rises at edge ``j``, edge ``j + 4`` is the last reset edge and
group 0 is captured at edge ``j + 5``. ``hresetn`` ends its reset at edge
``j + 1`` of ``hclk``. An ``FFT_DONE`` or ``SNAP_WRAP`` event raised less than
three ``hclk`` cycles before the first reset edge (``k + 3``) of a ``clk``
reset can be lost.

I/O budgets
-----------

The block takes the share of each path inside it, and leaves the rest of the
period to the chip (``constraints/hsc_top_func.sdc``, bounds in
``signoff/hsc_top.limits.toml``). Every budget counts from the mean clock
arrival at the block's registers. On the last routed layout the registers
at the ``clk`` ports spread 66.3 ps from their mean at SS, against a bound of
44.4 ps, and the ``irq`` register, then fixed at its east pin, 224.1 ps from
the ``hclk`` mean, against 125 ps (run top-32, open). The present floorplan
places the ``irq`` register with the rest of its domain, but it has not yet
been routed, so allow for that spread in your budgets until it is closed.

==========================  =======  ==================  ==================
ports                       clock    outside, max (ps)   outside, min (ps)
==========================  =======  ==================  ==================
``adc_*``                   clk      578                 0
``dout_*``                  clk      400                 0
``ahb_*`` inputs            hclk     1,000               0
``ahb_*`` outputs, ``irq``  hclk     1,000               0
``scan_in``, ``scan_out``   chain's  177.8 (func),       0
                                     5,000 (shift)
``rst_n``, ``hresetn``      none     asynchronous        asynchronous
==========================  =======  ==================  ==================

Chains 0 to 7 of the scan ports belong to ``clk`` and chain 8 to ``hclk``.
In mission mode the scan ports are idle, and ``scan_en`` must be held low.

The block's sign-off assumes, at every port:

* a driver no weaker than ``BUFx2_ASAP7_75t_L``, clocks included, and a load
  of 10 fF on every output (``[[timing.port]]`` in ``signoff/hsc_top.toml``),
* 27 ps of setup and 8 ps of hold uncertainty on each clock, and 5% derate
  early and late on cells and nets,
* data that changes no earlier than the clock edge at the registers, since
  every minimum outside delay is zero. Your hold margin must cover the
  difference between your clock and the block's registers.

Inside the block each reset pin reaches only the first stage of its
synchronizer, within one period of its domain, and has no hold check.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are
the M9 straps of the mesh, which run north to south over the whole die, 2 um
wide, one ``VDD`` and ``VSS`` pair every 6.08 um. Below them, M8 straps of
1.74 um run east to west, one pair every 5.556 um (``flow/top/mesh.tcl``).

Static drop is at most 3% per rail from the bump to a cell, shared as 1.0%
inside the tiles and 2.0% in the top, because the two add (specification,
Power and IR drop). The top's analysis feeds each rail from a bump every
50 um in both directions, on the M9 straps, at these points from the block's
origin (``scripts/bump_sources.tcl``, ``signoff/hsc_top_power.toml``):

======  =========================  ==========================  =====
rail    x (um)                     y (um)                      bumps
======  =========================  ==========================  =====
VDD     25 + 50 i, on the nearest  25, 75, 125, 175            36
        VDD strap, i = 0 to 8
VSS     50 + 50 i, on the nearest  50, 100, 150, 200           32
        VSS strap, i = 0 to 7
======  =========================  ==========================  =====

The M8 mesh puts every bump row of a rail on a strap of that rail, so each
bump lands on a crossing of its own rail (the run records, The mesh in
line with the bumps). Your bump array must reach each copy at these points,
which move with the copy's origin and orientation. Elsewhere the drop figures
below do not apply.

=====================  ===========  ===========  ===================================
figure                 limit        measured     source
=====================  ===========  ===========  ===================================
static drop, tile      1.0%         within 1.0%  tile sign-off, run tile-06
static drop, top VDD   2.0%         1.62%        top sign-off, run top-31
static drop, top VSS   2.0%         1.73%        top sign-off, run top-31
power of one copy      none         260.31 mW    top sign-off, run top-31
power of one tile      none         25.51 mW     tile sign-off, run tile-06
=====================  ===========  ===========  ===================================

The power is that of the testbench's sustained workload at the signed-off
period, and it counts 3 mW for each SRAM (``signoff/hsc_top.limits.toml``).

Keep-outs and routing layers
----------------------------

The top routes its signals and clocks on M1 to M7. M8 and M9 carry only the
supply mesh (``flow/top/settings.tcl``, checked by ``make floorplan-check``).
The abstract is written with ``-bloat_occupied_layers``, which obstructs
every layer that the block uses over its core, so no routing layer is left to
the chip over the block. Route to the pins from the west and east edges on
M4 and M6. Your bumps, on the other hand, must land on the block (see
Power), and your own supply must reach the block only through its M9 pins.
This project sets no halo around the block.

The tile's abstract shows the pattern one level down: it obstructs M1 to M6
from its core edge, 1.08 um inside its outline, up to its pin edge, and has
its supply pins on M6. The top's abstract of the current layout has not been
inspected.

Scan
----

Every flop is a scan flop. The block has nine chains, shifted at 100 MHz with
``scan_en`` high. The scan cells are ``SDFH`` flops with only a ``QN``
output, so every stage inverts, and a pattern comes out complemented after an
odd number of flops (``scripts/scan_stitch.tcl``). No chain ends on the first
stage of a synchronizer.

=======  ==========================  ========  ======================================
chain    ports                       clock     contents
=======  ==========================  ========  ======================================
0 to 7   ``scan_in[j]``,             ``clk``   the four chains of tile ``j`` (2,366
         ``scan_out[j]``                       flops, 591 or 592 a chain), then an
                                               eighth of the top's ``clk`` flops
8        ``scan_in[8]``,             ``hclk``  every ``hclk`` flop of the top
         ``scan_out[8]``
=======  ==========================  ========  ======================================

The tile's chain lengths come from ``scripts/scan_stitch.tcl``, which splits
the tile's 2,366 flops (run tile-03) evenly over four chains. The top adds 472
or 473 of its own ``clk`` flops to each of chains 0 to 7, so each of these
holds 2,838 or 2,839 flops, and chain 8 holds the 114 ``hclk`` flops (run
top-20, ``build/hsc_top/reports/scan_chains.txt`` at global placement).
``make scan-sim`` shifts a pattern through every chain of the routed block
(run top-19).

CI's floorplan check traces every chain of the placed top
(``scripts/scan_check.tcl``) and holds the chain count, each flop on exactly
one chain, the scan enables, the clock of each chain, the 10% balance of the
``clk`` chains and the last flop of each chain, with every tile chain counted
at its length in the tile's placed database. Shifting a pattern through the
routed chains, with the inversion it picks up, is left to ``make scan-sim``,
which CI does not run.

Timing views
------------

Each view is written by OpenSTA's ``write_timing_model`` from the final
layout and parasitics, in a session with one corner (``flow/top/views.tcl``)
and the hand-off SDC, which sets no driving cell on a clock. Setup and hold
are scalar, taken at a sharp input edge, and clock-to-output is a table over
the output load.

The SRAMs have typical views only, which the flow reads at every corner with
10% derate early and late. Every figure of the top that involves an SRAM is
therefore an estimate: the top's timing on paths to and from the SRAMs, the
power and the static drop. The converter and output arcs of
``hsc_top_*.lib`` begin or end at the input and output registers
(specification, Input and output), so they pass no SRAM. Whether an AHB-Lite
arc does has not been checked on a view of the current top. The tile holds
no SRAM, so its views are not affected.

``make views-check`` times each level's layout at its ports, with the
sign-off's derates, drivers and loads, and compares it with the view at each
corner. It fails on a difference above 3 ps. On the tile rebuilt from commit
dd5016e, the views match the layout to 0.0 ps in setup, hold and maximum
clock-to-output when both are timed without derates, drivers or loads, which
are the conditions that ``write_timing_model`` works in. Under the sign-off's
conditions they differ as follows, view less layout, over both edges of the
166 inputs and 104 outputs at each corner (``scripts/views_check.tcl``):

======  ==================  ================  ====================  =====================
corner  setup (ps)          hold (ps)         clock-to-output, max  clock-to-output, min
======  ==================  ================  ====================  =====================
SS      -14.9 to -48.7      -6.0 to -13.2     +0.2 to +2.4          +11.1 to +26.6
FF      -8.5 to -33.8       -5.6 to -7.9      +0.1 to +1.1          +6.1 to +17.1
TT      -11.0 to -38.9      -6.1 to -9.7      +0.1 to +1.6          +7.9 to +19.8
======  ==================  ================  ====================  =====================

Every difference but those of the maximum clock-to-output makes the view
optimistic, for three reasons:

* ``write_timing_model`` leaves the SDC's 5% derates out of the view, so the
  setup and hold arcs miss the derate of the block's own clock and data paths.
  The level above derates only the output arcs again.
* The view gives the minimum clock-to-output the table of the maximum. On
  the tile the minimum path of the same register is up to 27 ps shorter at
  SS.
* Setup and hold are taken at a sharp input edge, so they do not see the
  slew of a real driver.

The largest setup difference is on ``scan_en``, whose path to every flop is
long, so the derate counts most there. The views also give the supply pins
``VDD`` and ``VSS`` as plain signal inputs. The top's views are written the
same way, so expect the same kind of difference at its ports. They have not
been measured. Until they are, time the boundary with margin for it, or
flat with the block's netlist and parasitics.

Open items
----------

Each item but the typical view and the top's views stands in
``signoff/pending`` and the README. Timing and clock figures are those of
the present RTL's routed main rounds (run top-32, timing checks only), the
rest those of the last whole sign-off (run top-31, older RTL).

==============================  =============================================================
item                            state
==============================  =============================================================
setup                           -294.9 ps at SS on 111 endpoints inside the block (register
                                bus read data, tracker B, staged frequency words), -112.9 ps
                                at TT, -11.2 ps at FF
hold                            -9.0 ps at SS on two ``adc_*`` input registers, -10.9 ps at FF
                                into tile 7's step inputs
slew                            4 pins over 320 ps at SS, worst 609 ps at tile 7's clock
                                buffer input
port register clock skew        ``clk`` port registers 66.3 ps from their mean at SS, the
                                ``irq`` register 224.1 ps from the ``hclk`` mean, its clock
                                pin slew 88.1 ps at TT
die area                        87,494 um2 against 84,800 um2
top utilization                 50.3% against the 52% start (run top-06)
typical view of the top         not written by ``make top-views``
tile views against its layout   optimistic under sign-off conditions at every corner (see
                                Timing views), so ``make views-check`` fails
top views against its layout    not measured
==============================  =============================================================
