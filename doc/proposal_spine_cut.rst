Proposal: narrowing the spine's cut
===================================

The top's die height is two tile rows and the spine, and the spine is 28.08 um
because of the traffic across its busiest cut. Two data flows send that cut far
more bits than their consumers use. Every tile's 36-bit coefficient is copied
to the snapshot writer, both trackers and the register file, although each of
them uses one tile's coefficient at a time. Every tile's 12 configuration bits
travel on wires of their own. This proposal replaces both flows with narrow
paths that run along the spine through one registered stage per tile column:

* A tracker lane carries one 36-bit coefficient to the spine centre. Both
  trackers share it, tracker B sampling one cycle after tracker A.
* A read loop carries one 36-bit coefficient per cycle to the east end for
  the snapshot writer and for coefficient reads of the register file.
* A configuration bus of 17 bits (strobe, tile, data and apply) is decoded by
  each column stage for its own two tiles.

The tile, its ports and its hardened views do not change, nor do the top's
ports, the register map or any figure that the requirements fix. On the
architecture's count the busiest cut falls from 913 to 671 bits, which allows
a spine of 20.79 um and a die of 84,353 um2, inside the locked 84,800 um2.
Counted on today's placement with only these two flows replaced, the peak falls
from 1,268 to 1,079 nets, which needs 24.03 um and 85,749 um2. A trial
placement of the changed RTL decides between the two (see Open questions).

Column stages
-------------

Each tile column ``k`` (0 to 3) gets two units in the spine, placed beside the
pins of its south tile ``k`` and north tile ``k + 4``. The two tiles face each
other across the spine with their pins at the same x. Every wire from a tile to
its stage is therefore short and crosses no cut along the spine.

============  ======================  ======================
column        coefficient pins (um)   configuration pins (um)
============  ======================  ======================
0             56.2 to 66.3            43.8 to 47.0
1             153.0 to 163.1          140.6 to 143.8
2             249.7 to 259.8          237.3 to 240.5
3             346.5 to 356.6          334.1 to 337.3
============  ======================  ======================

The spine centre, where the trackers, the subtract registers and the reset
synchronizer sit, is at x = 192.7 um, between columns 1 and 2. Pin positions
are from the placed top of the present RTL, and each column is 96.768 um from
the next.

``hsc_coef_column`` holds one stage of the tracker lane and one of the read
loop. ``hsc_config_column`` holds the staged and active configuration of its
two tiles. Both replace units that sit across the spine today
(``hsc_coef_spine`` and the per-tile registers of ``hsc_config_spine``).

Tracker lane
------------

The lane has a head at each end of the spine (columns 0 and 3) and an inner
stage on each side of the centre (columns 1 and 2). A head registers the
selected tile's coefficient if the tile is in its column and zero otherwise,
together with the tile index. An inner stage registers its own tile's
coefficient if selected and the head's word otherwise. The two inner words
meet at the centre in an OR, since at most one of them is non-zero, and the
result feeds the ``coefficient`` input of both trackers.

The index comes from one 3-bit register in the register file, which holds
``TILE`` of tracker A in the cycle where ``COUNT`` mod 64 is 62 and ``TILE`` of
tracker B in all other cycles. Tracker A then samples in cycles ``u`` where
``COUNT`` mod 64 is 0, as today, and tracker B in cycles where it is 1. For
the sample of either tracker in its own cycle ``u``:

=========  ==================================  ==============================================
cycle      register                            contents
=========  ==================================  ==============================================
u - 3      active ``TRK_CFG``                  ``TILE`` of the sampling tracker
u - 2      lane index (register file)          that ``TILE``
u - 1      heads (columns 0 and 3)             coefficient register of cycle ``u - 2`` if the
                                               tile is in the head's column, otherwise zero
u          inner stages (columns 1 and 2)      coefficient register of cycle ``u - 1`` if the
                                               tile is in the stage's column, otherwise the
                                               head's word
end of u   tracker sample register             OR of the two inner stages
=========  ==================================  ==============================================

The sample is therefore the coefficient register of cycle ``u - 1`` for tiles
1, 2, 5 and 6 and of cycle ``u - 2`` for tiles 0, 3, 4 and 7, against
``u - 1`` for every tile today. ``TILE`` is the value active at ``u - 3``
rather than at ``u``. ``KP``, ``KI``, the enable and the load and seed rules
stay at ``u``, and the update is applied at ``u + 4`` of the tracker's own
sample as before.

The loop still samples every 64 cycles and applies its update four cycles after
the sample, which leaves its difference equations as they are. The coefficient
of a tile in an outer column is one cycle older, which adds a lag of 360
degrees x f x 1 cycle. At the loop's Nyquist frequency of 1/128 per cycle that
is 360 / 128 = 2.8 degrees, and less at any crossover below it. Tracker B runs
one cycle behind tracker A, and each tracker alone behaves as it does today.

Read loop
---------

The loop serves requests from the east end. A request token (valid and tile,
4 bits) travels west through a register in columns 2, 1 and 0, turns at
column 0, and travels east through a register in columns 0, 1, 2 and 3. On the
eastbound pass the stage of the tile's column loads the coefficient into the
word (valid, tile and coefficient, 40 bits). For a request held in the
snapshot writer's request register in cycle ``a``:

=========  ===========================  =========================================
cycle      register                     contents
=========  ===========================  =========================================
a          request (snapshot writer)    valid, tile ``t``
a + 1      westbound, column 2          token
a + 2      westbound, column 1          token
a + 3      westbound, column 0          token
a + 4      eastbound, column 0          coefficient of cycle ``a + 3`` if ``t``
                                        is in column 0
a + 5      eastbound, column 1          cycle ``a + 4`` if in column 1
a + 6      eastbound, column 2          cycle ``a + 5`` if in column 2
a + 7      eastbound, column 3          cycle ``a + 6`` if in column 3, word
                                        used by its consumer in this cycle
=========  ===========================  =========================================

The word in cycle ``a + 7`` therefore holds the coefficient register of tile
``t`` in cycle ``a + 3 + (t mod 4)``. Every request takes exactly 7 cycles, so
a request in every cycle returns a word in every cycle without collision.

Snapshot writer
~~~~~~~~~~~~~~~

A trigger at ``c`` (timer or ``REQUEST``, as today) holds ``COUNT[24:0]`` in a
25-bit register and sends the requests for tiles 0 to 7 in cycles ``c + 1``
to ``c + 8``. The ring is written straight from the loop's column 3 word, with
the held count and the word's tile index, and the 64-bit entry register goes.

==================================  ===========================  ======================================
event                               today                        proposed
==================================  ===========================  ======================================
request for tile ``i``              none                         ``c + 1 + i``
write of tile ``i`` to the ring     ``c + 1 + i``                ``c + 8 + i``
coefficient in the entry            register of ``c + i - 1``    register of ``c + 4 + i + (i mod 4)``
``COUNT`` in the entry              ``c``                        ``c``
order of entries                    tile 0 to 7                  tile 0 to 7
``PTR`` new value                   from ``c + 9``               from ``c + 16``
``SNAP_WRAP`` raised                ``c + 9``                    ``c + 16``
triggers dropped                    ``c + 1`` to ``c + 8``       ``c + 1`` to ``c + 15``
control port's ring access waits    through ``c + 8``            through ``c + 15``
==================================  ===========================  ======================================

The writer stays busy for 15 cycles. The shortest timer period is 64 cycles,
so no timer trigger is lost, and only a ``REQUEST`` within 15 cycles of a
trigger is dropped. A ring access still waits until the eight writes end, and
a read therefore still returns the new entry.

Coefficient reads
~~~~~~~~~~~~~~~~~

A read of ``COEF_RE[t]`` or ``COEF_IM[t]`` is finished by the bus like a ring
read. The bus passes the tile to the snapshot writer, which sends it into the
loop in the first cycle that none of its own requests takes.

====================================  =======================================  =============================================
for an access performed in cycle x    today                                    proposed
====================================  =======================================  =============================================
request in the loop                   none                                     ``a = x + 1``, or ``c + 9`` if a trigger at
                                                                               ``c`` with ``x - 7 <= c <= x`` takes ``x + 1``
value returned                        copy register in ``x``, that is the      coefficient register of tile ``t`` in
                                      coefficient register of ``x - 1``        ``a + 3 + (t mod 4)``
bus finishes the access               ``x + 1``                                ``a + 7``, so ``x + 8`` to ``x + 16``
====================================  =======================================  =============================================

The hclk side sees 7 to 15 more ``clk`` cycles of wait states, which is 2.5 to
5.3 ``hclk`` cycles. The interface already leaves the number of wait states
open. The coefficient registers are read-only, and reads and writes of
``TILE_CFG`` are not affected.

Configuration bus
-----------------

The register file keeps its staged ``TILE_CFG`` copies for read-back and loses
its 96 active tile registers. It drives a registered bus of 17 bits to the four
``hsc_config_column`` units:

* A ``TILE_CFG[t]`` write performed in cycle ``w`` appears as a bus write of
  tile ``t`` with the written bits 11 to 0 in cycle ``w + 1``.
* The bus apply bit is loaded on the same edge as today's active registers,
  so it is high in the apply cycle ``T`` of both an armed apply and a ``NOW``
  apply.

Each column unit decodes the bus for its tiles ``k`` and ``k + 4``. It merges a
write of the present beat into its staged copy, loads that merged value into
its active registers when the apply bit is set, clears the staged ``CLEAR`` at
the apply and drives ``cfg_clear`` for exactly one cycle. The active registers
drive the tile's ``cfg_*`` pins and take the place of today's spine
register.

================================  ===================================  ===================================
event                             today                                proposed
================================  ===================================  ===================================
write performed in ``w``          staged copy from ``w + 1``           register file copy from ``w + 1``,
                                                                       bus beat in ``w + 1``, column copy
                                                                       from ``w + 2``
apply at ``T``                    active registers from ``T``,         bus apply bit in ``T``, column
                                  spine register from ``T + 1``,       registers from ``T + 1``, tile
                                  tile input register in ``T + 2``     input register in ``T + 2``
write performed in ``T - 1``      included in the apply                included (same beat as the apply)
write performed in ``T``          not included                         not included
``CLEAR`` applied at ``T``        pulse in ``T + 1`` at the spine,     pulse in ``T + 1`` at the column,
                                  coefficient zero in ``T + 3``        coefficient zero in ``T + 3``
================================  ===================================  ===================================

The tile sees every configuration field in exactly the cycle it sees today, so
the tile pipeline, the offsets ``n - 12``, ``n - 5`` and ``r + 3`` of the
specification and the model's configuration history stay as they are. The
apply logic, ``ARM``, ``NOW`` and every row of Where requests meet that concerns
the apply are unchanged.

Ports
-----

The ports of ``hsc_top``, ``hsc_tile`` and ``hsc_tracker`` do not change. At
the top, tracker B's ``count_tick`` is tracker A's delayed by one register at
the centre, and both trackers' ``coefficient`` inputs take the lane's OR.

``hsc_coef_column`` is new, with four instances and the parameter ``COLUMN``.

=====================  ====  =====  ====================================================
port                   dir   width  function
=====================  ====  =====  ====================================================
``clk``, ``rst``       in    1      clock and synchronous reset
``south_coef``         in    36     ``{coef_im, coef_re}`` of tile ``COLUMN``
``north_coef``         in    36     ``{coef_im, coef_re}`` of tile ``COLUMN + 4``
``lane_tile_in``       in    3      index from the register file (heads) or from the
                                    head (inner stages)
``lane_in``            in    36     inner stages, from the head (tied to zero in heads)
``lane_tile_out``      out   3      heads, registered index
``lane_out``           out   36     registered lane word
``request_in``         in    4      westbound token, from the snapshot writer in
                                    column 2 and from the east neighbour in 1 and 0
``request_out``        out   4      registered token, columns 0 to 2
``read_in``            in    40     eastbound word from the west neighbour, columns 1
                                    to 3
``read_out``           out   40     registered word, column 3's to the snapshot writer
=====================  ====  =====  ====================================================

``hsc_config_column`` is new, with four instances and the parameter
``COLUMN``.

=====================  ====  =====  ====================================================
port                   dir   width  function
=====================  ====  =====  ====================================================
``clk``, ``rst``       in    1      clock and synchronous reset
``bus_write``          in    1      write of one tile's configuration
``bus_tile``           in    3      tile written
``bus_data``           in    12     ``TILE_CFG`` bits 11 to 0
``bus_apply``          in    1      apply
``south_cfg``          out   12     active fields of tile ``COLUMN`` in the
                                    ``TILE_CFG`` layout, bit 3 the ``CLEAR`` pulse
``north_cfg``          out   12     the same for tile ``COLUMN + 4``
=====================  ====  =====  ====================================================

``hsc_coef_spine`` and ``hsc_config_spine`` go. The tiles' reset register
moves to the top unchanged. The remaining units change as follows.

=====================  ===================================================  ================================================
unit                   removed                                              added
=====================  ===================================================  ================================================
``hsc_ctrl_regs``      ``tile_enable``, ``tile_adapt``, ``tile_tone``,      ``cfg_bus_write`` 1, ``cfg_bus_tile`` 3,
                       ``tile_clear`` (8 each), ``tile_order``,             ``cfg_bus_data`` 12, ``cfg_bus_apply`` 1,
                       ``tile_shift`` (32 each), ``trk_tile`` 6,            ``lane_tile`` 3
                       ``coef`` 288
``hsc_ctrl_bus``                                                            ``coef_read_request`` 1 out, ``coef_read_tile``
                                                                            3 out, ``coef_read_grant`` 1 in,
                                                                            ``coef_read_valid`` 1 in, ``coef_read_data``
                                                                            36 in
``hsc_ctrl``           the removals of ``hsc_ctrl_regs``                    the additions of both units above
``hsc_snapshot``       ``coef`` 288                                         ``loop_request`` 4 out, ``loop_word`` 40 in,
                                                                            ``coef_read_request`` 1 in, ``coef_read_tile``
                                                                            3 in, ``coef_read_grant`` 1 out,
                                                                            ``coef_read_valid`` 1 out, ``coef_read_data``
                                                                            36 out
=====================  ===================================================  ================================================

The flop count barely moves. The copy (288), the spine's configuration
registers (96), the register file's active tile fields (96) and 39 bits of the
entry register (64 less a 25-bit count hold) go, 519 in all. The lane
(2 x 39 + 2 x 36 = 150), the loop (3 x 4 + 4 x 40 = 172), the column
configuration (4 x 48 = 192) and the bus, index, tick and request registers
(17 + 3 + 1 + 4 = 25) come in, 539 in all. The change in logic area was not
derived.

Figures the requirements fix
----------------------------

=================================  ===========  ========  ========  ============================================
figure                             bound        today     proposed  moved by
=================================  ===========  ========  ========  ============================================
latency                            <= 4         4         4         none, the sample path is not touched
LMS loop                           <= 16        12        12        none, the tile and its configuration timing
                                                                    are unchanged
samples per cycle                  >= 4         4.000     4.000     none
capture, transform and search      <= 7,000     5,836     5,836     none, the FFT and its seed are unchanged
=================================  ===========  ========  ========  ============================================

What moves is outside the requirements: snapshot writes and ``SNAP_WRAP``
(7 cycles later), the snapshot's busy window (8 to 15 cycles), coefficient
reads (7 to 15 cycles longer), tracker B's sample (one cycle later) and the
coefficient age at a tracker sample (one cycle more for the outer columns). The bench's ``FIGURE`` lines should read as today.

The busiest cut
---------------

Architecture count
~~~~~~~~~~~~~~~~~~

The cut is the line across the spine just east of the centre, between the
centre registers (192.7 um) and the coefficient pins of tiles 2 and 6
(249.7 um). Each unit is counted on the side where the present placement puts
most of its registers. That puts the register file, the bus, the AHB-Lite
slave, the snapshot writer, the FFT and the output stage east of the cut, and
the feeders, the subtractor and the reset synchronizer west of it. The
trackers are counted at the centre, where the floorplan intends them, although
tracker B's registers spread from 153 to 324 um. Clock nets are left out.

.. list-table::
   :header-rows: 1
   :widths: 30 38 8 8 8

   * - interface
     - bits
     - today
     - proposed
     - towards
   * - phase broadcast, east feeder to tiles 2, 3, 6 and 7
     - ``P`` and ``F`` of both trackers, 4 x 32
     - 128
     - 128
     - east
   * - residual, east feeder to the same tiles
     - data 16, lane 2, valid 1, freeze 1
     - 20
     - 20
     - east
   * - corrected data to the transport register and the capture
     - 64 + valid
     - 65
     - 65
     - east
   * - east spur half sum
     - 4 lanes x 18
     - 72
     - 72
     - west
   * - AHB-Lite port, west pins to the slave
     - inputs read 51 (``hsel``, ``haddr`` 12, ``htrans[1]``, ``hwrite``,
       ``hsize`` 3, ``hwdata`` 32, ``hready``), outputs 34, ``hresetn``
     - 86
     - 86
     - both
   * - tracker seed
     - load 1, target 1, value 32
     - 34
     - 34
     - west
   * - tracker configuration and load
     - ``ENABLE`` 2, ``TILE`` 6, ``KP`` 10, ``KI`` 10, load 2, load value 64,
       less ``TILE`` in the proposal
     - 94
     - 88
     - west
   * - ``COUNT`` tick to the trackers
     - 1
     - 1
     - 1
     - west
   * - tracker frequencies to the FFT window and ``TRK_FREQ``
     - 2 x 32
     - 64
     - 64
     - east
   * - coefficients
     - today 8 x 36. Proposed lane 36 and its index 3, loop token 4 and
       word 40
     - 288
     - 83
     - both
   * - tile configuration
     - today tiles 0, 1, 4 and 5, 4 x 12. Proposed bus 1 + 3 + 12 + 1
     - 48
     - 17
     - west
   * - resets and scan enable
     - ``rst``, ``rst_gate``, ``tile_rst_n``, ``scan_en``
     - 4
     - 4
     - east
   * - scan chains
     - chains 0 to 8, once each
     - 9
     - 9
     - both
   * - total
     -
     - 913
     - 671
     -

The design review (R10) put the cut at 460 to 620 bits. The RTL exceeds that
because it sends all 288 coefficient bits across, since tiles on both sides
feed consumers on both sides, and because the tracker configuration, the
frequencies sent to the FFT and the tile configuration cross as well. In the
placement the register bus (76 bits) stays east with the slave, and the
AHB-Lite port crosses instead.

Placed count
~~~~~~~~~~~~

The placed count was taken on the top flow's placed database of the present
RTL (stage ``3_place``) for this proposal, with a script that is not in the
repository. It counts every signal net whose pins (cell pins, tile and SRAM
pins, die pins) lie on both sides of a vertical line, and names each net's
interface by tracing it back through logic to the registers or pins that drive
it and forward to those it reaches. Sampled every 5 um from 150 to 325 um and
every 10 um elsewhere, the peak is 1,268 nets at x = 225 um. After the two flows are replaced by the proposal's 100 bits (83 of
coefficients and 17 of configuration, all of which cross every cut between
column 0 and column 3), the peak moves east to x = 285 um, where tracker B's
own logic is spread across the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - interface
     - x = 225 today
     - x = 225 proposed
     - x = 285 today
     - x = 285 proposed
   * - coefficients
     - 269
     - 83
     - 133
     - 83
   * - tile configuration
     - 61
     - 17
     - 88
     - 17
   * - trackers' own nets
     - 136
     - 136
     - 259
     - 259
   * - phase broadcast, feeders to tiles
     - 116
     - 116
     - 129
     - 129
   * - phase broadcast, trackers to feeders
     - 53
     - 53
     - 29
     - 29
   * - residual and corrected data
     - 108
     - 108
     - 107
     - 107
   * - spur sum
     - 90
     - 90
     - 85
     - 85
   * - AHB-Lite port and register bus
     - 138
     - 138
     - 144
     - 144
   * - tracker configuration, load, seed and frequencies
     - 128
     - 128
     - 109
     - 109
   * - scan chains
     - 75
     - 75
     - 70
     - 70
   * - resets
     - 50
     - 50
     - 35
     - 35
   * - other
     - 44
     - 44
     - 12
     - 12
   * - total
     - 1,268
     - 1,038
     - 1,200
     - 1,079

The proposed columns keep every other net as it is placed today, and they keep
the six ``TILE`` nets that the trackers no longer need. Both make them err
high. The
placed count exceeds the architecture count by 355 nets at the peak, mostly
because tracker B is spread from 153 to 324 um, the lane select sits at 310 um
so that the residual crosses the cut on its way back to the feeders, and the
scan chains are stitched in strips.

Spine width and die area
------------------------

The die is 430.92 um wide, set by four tile columns, three tile channels and
two SRAM columns with their channels (``flow/top/floorplan.tcl``), and that
width does not change. Its height is two tile rows, the spine and 1.08 um of
core margin on each side, 2 x 86.4 + spine + 2.16 um. The spine is a whole
number of 0.27 um rows.

A cut across the east-west spine is carried by the horizontal layers. The
ASAP7 technology LEF gives M4 a pitch of 0.048 um and M6 a pitch of 0.064 um,
both horizontal, and the platform's tracks use the same pitches. The 28.08 um
spine therefore holds 28.08 / 0.048 = 585 tracks on M4 and
floor(28.08 / 0.064) = 438 on M6, 1,023 in all. In run top-18's global route
(run records, section top-18), the 10 um column at x = 250 um holds 4,679 um of
M4 guides and 3,283 um of M6 guides, which is 468 + 328 = 796 tracks in use,
or 796 / 1,023 = 77.8%.

At that utilization the spine must offer (used tracks) / 0.778, where the used
tracks scale with the cut. That gives:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - step
     - architecture count
     - placed count
     - locked area
   * - cut today
     - 913 bits
     - 1,268 nets
     -
   * - cut proposed
     - 671 bits
     - 1,079 nets
     -
   * - M4 and M6 tracks in use
     - 796 x 671 / 913 = 585
     - 796 x 1,079 / 1,268 = 677
     - 787 x 0.778 = 612
   * - tracks needed at 77.8%
     - 585 / 0.778 = 752
     - 677 / 0.778 = 871
     - 787 offered
   * - rows, spine
     - 77 rows, 20.79 um
     - 89 rows, 24.03 um
     - 80 rows, 21.60 um
   * - largest cut allowed
     -
     -
     - 913 x 612 / 796 = 702 bits, or 1,268 x 612 / 796 = 975 nets

=====  ==========  ==================  ==================  =======  ===========  ==========
rows   spine (um)  M4 (spine / 0.048)  M6 (spine / 0.064)  M4 + M6  height (um)  area (um2)
=====  ==========  ==================  ==================  =======  ===========  ==========
104    28.08       585                 438                 1,023    203.04       87,494
89     24.03       500                 375                 875      198.99       85,749
81     21.87       455                 341                 796      196.83       84,819
80     21.60       450                 337                 787      196.56       84,702
77     20.79       433                 324                 757      195.75       84,353
=====  ==========  ==================  ==================  =======  ===========  ==========

Area is 430.92 um times the height. The locked 84,800 um2 allows at most
84,800 / 430.92 = 196.79 um of height, so at most 196.79 - 174.96 = 21.83 um
of spine, which is 80 rows. Note that the limit's own derivation
(``signoff/hsc_top.limits.toml``) kept the 203.04 um height and took a
narrower die, which the tile columns do not allow. Only the spine can give
the area.

On the architecture count, the locked area becomes reachable with three rows
to spare. On the placed count it does not, and the die lands about 950 um2 over
it. Which one holds depends on whether the placement-driven nets shrink with
the data flow. Tracker B's spread in particular follows today's 8-to-1
coefficient selects, whose inputs, the coefficient copies, sit near the tiles'
pins, and a tracker fed from a single 36-bit word at the centre may well
gather there. That could not be derived without placing the changed RTL.

The spine's cell density rises as it narrows. Today 4,031 um2 of the top's
placed cells, tap cells aside, lie in the spine band, 33.6% of its
427.46 x 28.08 = 12,003 um2. At 77 rows that becomes
4,031 / (427.46 x 20.79) = 45.4%, and at 89 rows 39.2%.

Changes to the documents and the model
--------------------------------------

Specification (``doc/spec.rst``):

* Tone trackers, Loop filter. Tracker A samples where ``COUNT`` mod 64 is 0
  and tracker B where it is 1. The sample is the coefficient register of
  cycle ``u - 1`` for tiles 1, 2, 5 and 6 and ``u - 2`` for tiles 0, 3, 4 and
  7. ``TILE`` is taken at ``u - 3``.
* Snapshot ring. The timing of the table in the Snapshot writer section above.
* Configuration apply and Tile pipeline and LMS loop. No change. The sentence
  on the spine register stays true of the column register.
* Clocks and resets. The new registers are listed with those that return to
  their reset value.
* Clock gating and scan. The snapshot writer's gate stays open for its 15
  busy cycles. The column units have no clock gate.
* Floorplan. The column units beside each tile column, the new cut and the
  spine width from the trial, and whether the partial blockage over tile
  column 2 stays.

Interface (``doc/interface.rst``):

* Tile ports and top ports. No change.
* Register map. ``COEF_RE`` and ``COEF_IM`` return the coefficient of cycle
  ``a + 3 + (t mod 4)`` rather than the live value.
* The paragraph on the ``clk`` side's register access names coefficient reads
  with the twiddle and ring accesses as finishing later.
* Where requests meet. A coefficient read during the snapshot writer's eight
  requests waits for them. A trigger while a snapshot is being written is
  dropped through ``c + 15``, and the ring access waits through ``c + 15``.
  A ``rst_n`` before a coefficient read's word returns gives ERROR.

Model (``model/hsc_model_pkg.sv``):

* Tracker sampling, with tracker B one cycle later, the sample slot
  ``c - 1`` or ``c - 2`` by the tile's column, and ``TILE`` from the
  configuration of ``c - 3``.
* Snapshot writes at ``trigger + 8 + i`` with the coefficient of
  ``trigger + 4 + i + (i mod 4)``, the pointer and wrap at ``trigger + 16``,
  and ring accesses held through ``trigger + 15``.
* Coefficient reads can keep returning the live value, which the bench's
  read watch accepts as long as the returned cycle lies within the open
  transfer. A function that returns a tile's coefficient of a given cycle, from
  the history the model already keeps, serves the exact check in Tests.

Design review: R10's minimum of 22 um gives way to the minimum derived from
the new count, and ``spine_min`` in ``flow/top/settings.tcl``, which the
floorplan check in CI enforces, must follow it. A spine of 77 to 80 rows fails
today's check.

Risks
-----

Hold and clock at the tile pins
   The column units put top registers beside the tile pins. The wires from a
   tile's coefficient register to a lane or loop stage, and from a column's
   active register to the tile's input register, are then a few um long.
   Because these registers exchange data with a tile, they fall under the rule
   that their clock lies within 88.9 ps of the tile's mean register arrival.
   Flat timing found 10.3 ps of hold missing from today's configuration spine
   into tile 3 before each tile got its own clock buffer (runs top-13 and
   top-16). Expect hold buffers
   at the pins and check flat timing at FF.

Broadcast timing
   The 17-bit bus and the 3-bit lane index cross from the register file
   (about 337 um) to column 0 (about 45 to 61 um) in one cycle, as today's
   active registers do to the configuration spine, but now with a 3-bit
   compare and a 2-to-1 select in front of the column registers. If that
   misses, one more bus register costs a cycle, the tiles then see each field
   at ``T + 3``, and every configuration offset of the specification moves by
   one. You can instead place the register file nearer the centre.

Local density at the column stages
   Column 2's units sit where today's hot window is (240 to 260 um), with 72
   coefficient pins, 24 configuration pins and the lane and loop passing. The
   cut there falls, but the cells do not leave. Keep the partial blockage in
   the first trial, and anchor each column's units to their tiles by script,
   as the subtract registers are, so that the placer does not pull them
   together.

Reset
   Every new register is an ungated top register with the synchronous reset,
   so it is reset on edges ``k + 3`` to ``j + 4`` like the rest of the top, and
   ``COUNT`` is 0 after the same edge as today. A token or word in the loop
   is cleared, and no ring write happens after edge ``k + 3``, since the write
   enable now comes from the column 3 word. The column outputs are zero from
   the cycle after edge ``k + 3``, as the configuration spine's are today,
   and the tiles still enter and leave reset two cycles later. A coefficient
   read whose word has not returned by the first reset edge is not performed
   and ends with ERROR through the reset status.

Scan
   The new flops are ordinary top ``clk`` flops, about 20 more than today.
   The stitcher splits the top's flops into strips that follow the tile grid,
   so each column's units join the chains of that column's tiles and stay
   local. No clock gate is added. The tile's four chains are unchanged.

The hardened tile
   The tile is not touched. It needs no new hardening, and its sign-off
   (run tile-06) and views stand.

The narrower spine
   M2, which carries the cells' local wiring, held 6,498 um of guides in the
   column at 250 um in top-18, 650 of its 104 x 7 = 728 tracks (89%). Its
   load follows the cell density rather than the cut, and it could become the
   limit below 24 um. The spine's rails and straps change too, and the top's IR
   analysis must run again. Both are estimates to be checked by the trial.

The RTL freeze
   An RTL change needs a reason in its commit. This proposal and runs top-17
   and top-18 give it.

Tests
-----

The bench compares the output, the ring and the register reads with the
model, and the model's new rules carry most of the checking. These changes are
needed:

1. Update the waits that assume the old snapshot timing. The collisions run
   reads ``SNAP_PTR`` at ``at + 12`` and must read it at ``at + 20``. The
   model's self-test checks entries against the coefficient of ``c + i - 1``
   and waits for ``arm_count + 9``, and both must follow the new rule.
2. Triggers 15 and 16 cycles apart. The second is dropped at 15 and taken at
   16, and a ring read issued at ``c + 1`` returns the new entry.
3. Coefficient reads during a snapshot. Place a read's access at each of
   ``c - 1`` to ``c + 8`` around a ``REQUEST`` trigger at ``c`` and read one
   tile of each column while all tiles adapt. The read watch accepts any
   value the model held during the transfer, which is not exact enough here,
   so the bench must find the request cycle ``a`` from the bus and compare
   with the model's coefficient of ``a + 3 + (t mod 4)``.
4. ``TILE`` around a sample. Apply a new ``TILE`` at ``u - 4``, ``u - 3`` and
   ``u - 2`` of a sample, for a tile in an outer and an inner column, on both
   trackers, and compare ``F`` with the model bit for bit.
5. Eight ``TILE_CFG`` writes performed in ``T - 8`` to ``T - 1`` with an armed
   apply at ``T``, ``CLEAR`` on tiles 0 and 7 and one more write in ``T``. All
   eight tiles must change at ``T``, the two coefficients must be zero in
   ``T + 3``, and the write in ``T`` must stay staged.
6. ``rst_n`` during a snapshot's request phase, during its write phase and
   during a coefficient read. No ring write may follow the reset, the pointer
   returns to zero, no ``SNAP_WRAP`` is raised, and the read ends with ERROR.
7. The existing project checks on the new netlist: scan shift through all nine
   chains, the four-state reset simulation of the netlists, flat timing with
   hold at the tile pins, coverage and mutants. The mutant pool must draw from
   the new units.

Each new check must be seen to fail once on a broken RTL, for example a loop
stage that captures one column off or a bus apply bit one cycle late.

Options not taken
-----------------

Two tracker lanes, one for each tracker, keep both trackers sampling at the
same ``u``. They add 39 bits at every cut between the heads and 150 flops, and
the architecture count of 710 bits then needs 81 rows, 19 um2 over the locked
area.

Decoding in the tile, with the tile index on pins, gives the same cut, since
the column units sit beside the tile pins. It replaces the tile's 12 ``cfg_*``
pins with ``cfg_write`` 1, ``cfg_tile`` 3, ``cfg_data`` 12, ``cfg_apply`` 1 and
``tile_index`` 3, 20 pins in all, with ``tile_index`` tied to the instance
number by tie cells at the top. The tile gains 12 staged flops and must be
hardened and signed off again. Faults on the tied pins and on the compare
behind them cannot be tested by scan.

A single lane for all consumers, trackers included, saves little at this cut,
because the trackers sit west of it and the snapshot writer and register file
east of it, so a word must still cross in each direction. It would also need
arbitration, since timer snapshots start on multiples of 64 cycles exactly
where the trackers sample.

An 18-bit loop word saves 18 bits at every cut, but each ring entry then needs
two requests and the snapshot's request phase doubles to 16 cycles.

Open questions
--------------

1. The architecture count and the placed count disagree on the locked area.
   A trial of the changed RTL through synthesis, floorplan and global
   placement, counted the same way, settles it before the limit is relied on.
   Whether detailed routing of the spine gets shorter than run top-18's
   4 hours 12 minutes of main rounds was not derived either.
2. Tracker B sampling one cycle after tracker A saves 39 bits at every cut.
   Firmware that assumes both trackers update on the same edge would notice.
   Is that acceptable?
3. What spine minimum replaces 22 um, and how many rows of margin should the
   floorplan keep above it?
4. The AHB-Lite pins are on the west edge while the slave and register file
   are placed east, and 86 bits cross the whole spine. Moving those pins to the
   east edge is an integration change that removes them from every cut.
5. The trackers' own nets are 136 of the 1,268 at today's peak and 259 of the
   1,079 at the proposed one. Should the trackers be anchored by script, and
   where?
6. The lane and loop registers run freely. Their power against today's copy
   register was not derived.
