Ricaurte-HSC specification
==========================

Ricaurte-HSC removes the harmonic spurs of one converter channel of a 4.5 GS/s
RF-sampling ADC. It takes four 12-bit samples per cycle of the 1.125 GHz compute
clock, synthesizes up to eight spurs from two tracked tones, subtracts their sum
and returns four corrected 16-bit samples with 4 fractional bits. Each spur comes
from a harmonic tile that adapts its own complex coefficient by LMS on the
residual. A 1,024-point FFT with a peak search finds a new tone and seeds one of
the two tone trackers.

The block is an ASAP7 macro. Eight copies of one hardened tile (``hsc_tile``)
sit in two rows of four on either side of a central spine, and the top level
(``hsc_top``) holds everything else: input and output registers, feeders, the
spur adder tree and subtractor, the trackers, the FFT with its four data SRAMs
and twiddle SRAM, the snapshot ring and the AHB-Lite control port.

This document gives every bit width, rounding point and cycle offset that the
reference model and the RTL share. Ports and registers are in the interface
document (``doc/interface.rst``).

Conventions
-----------

Numbers are two's complement unless marked unsigned.

``rnd(x, k)``
   Round half up and drop ``k`` fractional bits: ``floor((x + 2^(k-1)) / 2^k)``
   for ``k`` of 1 or more, and ``x`` itself for ``k`` = 0.

``satN(x)``
   Clamp ``x`` to the range of an ``N``-bit signed number.

``wrap32(x)``
   ``x`` modulo 2^32.

Group ``n``
   The four samples on ``adc_data`` in the cycle in which the sample counter
   ``COUNT`` equals ``n``. Lane ``k`` of group ``n`` is converter sample
   ``4n + k``. Every time offset below is given in cycles of ``clk`` against
   ``COUNT``.

``A(c)``
   The value of an active configuration field in the cycle where ``COUNT`` is
   ``c`` (see configuration apply below).

Data path
---------

Input and output
~~~~~~~~~~~~~~~~

Group ``n`` is captured in the input register at the west edge, is corrected in
the subtract register at the spine centre, passes the transport register and
leaves from the output register at the east edge.

=====  =======================  ============================  ===========
cycle  register                 contents                      place
=====  =======================  ============================  ===========
n      ``adc_*`` pins           group ``n``                   west edge
n+1    input capture            ``x(n)``, valid, over-range   west edge
n+2    subtract and saturate    ``y(n)``                      spine centre
n+3    transport                ``y(n)``                      east spine
n+4    output                   ``dout_*``                    east edge
=====  =======================  ============================  ===========

The latency from input to output is exactly 4 cycles. ``adc_valid`` qualifies
the data only: phases advance every cycle, whatever the valid flag says.

``x_k(n)`` is lane ``k`` of ``adc_data`` when ``adc_valid`` is set, and zero
otherwise. ``ovr_k(n)`` is ``adc_ovr[k]`` when ``adc_valid`` is set, and zero
otherwise.

Corrected sample, for each lane ``k``::

   y_k(n) = sat16(16 * x_k(n) - S_k(n))

``S_k(n)`` is the spur sum (below). ``dout_data`` carries ``y(n)`` and
``dout_valid`` the valid flag of group ``n``, in every cycle, valid or not.

Spur sum
~~~~~~~~

Each tile ``t`` delivers a 16-bit spur ``s_t,k(n)`` per lane. The adder tree
sums exactly, so no stage of it can overflow:

=====  ============================  ======  =====================
cycle  register                      width   contents
=====  ============================  ======  =====================
n-2    tile spur register            16      ``s_t,k(n)``
n-1    column sum                    17      ``s_j + s_j+4``, j = 0..3
n      half sum                      18      columns 0+1 (west), 2+3 (east)
n+1    total                         19      ``S_k(n)``
=====  ============================  ======  =====================

Lane select for LMS
~~~~~~~~~~~~~~~~~~~

Each cycle one residual sample is sent to the tiles. Its lane comes from a
23-bit linear feedback shift register, so that every lane is equally likely and
no fixed pattern of lanes can correlate with a tone::

   L(0)   = 23'h000001
   L(n+1) = { L(n)[21:0], L(n)[22] ^ L(n)[17] }
   lane(n) = L(n)[1:0]

``L(0)`` belongs to group 0, the first group after the ``clk`` domain's reset.
The polynomial x^23 + x^18 + 1 is maximal, so the sequence repeats every
2^23 - 1 groups.

The residual of group ``n`` is ``e(n) = y_lane(n)(n)``, sent with the lane, the
over-range flag ``ovr_lane(n)(n)`` as ``res_freeze`` and the valid flag as
``res_valid``.

Harmonic tile
-------------

Lane phases
~~~~~~~~~~~

Each tracker broadcasts the lane-0 phase ``P(n)`` and the per-sample step
``F(n)`` that belong to group ``n`` (see trackers). For tile ``t`` with order
``N`` (``cfg_order``, 2 to 9) and tone ``T`` (``cfg_tone``, 0 for tracker A,
1 for tracker B)::

   theta_k(n) = wrap32(N * wrap32(P_T(n) + k * F_T(n)))      k = 0..3

The tone and order used for group ``n`` are those active at ``COUNT`` =
``n - 12``. Harmonics above the Nyquist rate fold through the wrap of
``theta``, so no extra logic is needed for aliased spurs.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The table holds a quarter wave of ``D`` = ``QW_DEPTH`` entries (128 in the
delivered block, 128 to 512 accepted). With ``A = log2(4 D)`` address bits::

   Q[i] = round(8191 * sin(pi * (2 i + 1) / (4 D)))        i = 0..D-1

``Q`` is unsigned, 13 bits, and is placed half a step off zero so that no sign
or end case is needed. The address is the top ``A`` bits of ``theta``: the
quadrant ``q`` is ``theta[31:30]`` and the index ``i`` is
``theta[29:32-A]``.

===  =============  =============
q    sine           cosine
===  =============  =============
0    ``Q[i]``       ``Q[D-1-i]``
1    ``Q[D-1-i]``   ``-Q[i]``
2    ``-Q[i]``      ``-Q[D-1-i]``
3    ``-Q[D-1-i]``  ``Q[i]``
===  =============  =============

Both results are 14-bit signed numbers, ``sin_k(n)`` and ``cos_k(n)``.

Spur synthesis
~~~~~~~~~~~~~~

The coefficient ``c = c_re + j c_im`` has two 18-bit parts. A coefficient of
2^17 is a spur of full input scale. For each lane::

   s_k(n) = sat16(rnd(c_re * cos_k(n) - c_im * sin_k(n), 15))    if enabled
   s_k(n) = 0                                                     if disabled

The coefficient used for group ``n`` is the coefficient register in cycle
``n - 5``, which holds every update from the residuals of groups ``n - 12`` and
earlier. A tile is enabled for group ``n`` when its ``ENABLE`` field is set at
``COUNT`` = ``n - 5``.

LMS update
~~~~~~~~~~

The tile correlates the residual ``e(r)`` of group ``r`` against the cosine and
sine of the same sample (lane ``lane(r)`` of group ``r``, from the tile's own
table). The coefficient is the upper 18 bits of a 31-bit accumulator, whose 13
lower bits keep the fraction of small steps::

   d_re = rnd(e(r) * cos_lane(r)(r), SHIFT)
   d_im = rnd(e(r) * sin_lane(r)(r), SHIFT)
   acc_re <= sat31(acc_re + d_re)
   acc_im <= sat31(acc_im - d_im)
   c_re = acc_re[30:13]
   c_im = acc_im[30:13]

The update is skipped when ``res_valid`` is clear, when ``res_freeze`` is set,
or when ``ENABLE`` or ``ADAPT`` is clear. ``SHIFT`` is the 4-bit step field,
so the step is 2^-(13 + ``SHIFT``) in units of the coefficient. Since the output
is ``16 x - s``, the signs above descend the gradient of the squared residual.

Without the fraction bits, a step rounded to the coefficient's last bit stalls
at large ``SHIFT``. With a strong tone in the residual, which acts as gradient
noise, large ``SHIFT`` values are the useful ones, and the stalled coefficient
left the spur larger than without cancellation.

Tile pipeline and LMS loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are given for the spur of group ``n`` and for the residual of group
``r``.

==========  =======================================================
cycle       event
==========  =======================================================
n-12        tracker phase register ``P``, ``F`` for group ``n``
n-11        feeder register in each tile column of the spine
n-10        tile input register (T0), tone and order latched
n-9 .. n-6  lane phases, order product, table read, sign
n-5         sine and cosine register; coefficient register read
n-4         products ``c x cos``, ``c x sin``
n-3         difference
n-2         rounded and saturated spur register
r+2         residual in the subtract register (loop cycle 0)
r+3         feeder register (loop cycle 1)
r+4         tile input register (loop cycle 2)
r+5         products ``e x cos``, ``e x sin`` (loop cycle 3); SHIFT,
            ADAPT and ENABLE read
r+6         rounded and shifted steps (loop cycle 4)
r+7         accumulator and coefficient updated (loop cycle 5)
==========  =======================================================

The residual of group ``r`` therefore first changes the spur of group
``r + 12``, which reaches the subtract register in cycle ``r + 14``: the LMS
loop is 12 cycles, against the bound of 16.

Configuration fields reach the tile two cycles after they become active (one
spine register and the tile's input register). The offsets in the table are
the result. ``SHIFT``, ``ADAPT`` and ``ENABLE`` for the residual of group
``r`` are the values active at ``r + 3``. They are read together, so an apply
that enables a tile and sets its step never makes an update with the old
step.
``CLEAR`` applied at ``COUNT`` = ``T`` sets the coefficient register to zero
in cycle ``T + 3`` (the whole accumulator). The update from residual ``T - 4``,
which would have been written then, is lost, and updates from residual
``T - 3`` on add to zero.

Tone trackers
-------------

Each tracker (A and B) has a 32-bit phase register ``P`` and a 32-bit frequency
word ``F``, the phase step per converter sample in units of 2^-32 of a cycle.
In every cycle::

   P(c+1) = wrap32(P(c) + 4 F(c) + dP(c))

The values in the tracker registers in cycle ``c`` belong to group ``c + 12``.

Loop filter
~~~~~~~~~~~

When a tracker is enabled, it samples the coefficient of its steering tile
(field ``TILE``) in each cycle ``u`` where ``COUNT`` is a multiple of 64. The
sample is the coefficient register of cycle ``u - 1``, which holds the updates
from residuals ``u - 8`` and earlier. With the previous sample ``p`` and the
new one ``c``, the rotation is::

   err = c_im * p_re - c_re * p_im                 (37 bits)
   dF  = wrap32(rnd(err, KI))
   dP  = wrap32(rnd(err, KP))

A spur that runs ahead of the synthesized one turns the coefficient
anticlockwise, so ``err`` is positive and ``F`` grows. The results are applied
in cycle ``u + 4``: ``F(u+5) = wrap32(F(u+4) + dF)`` and ``dP(u+4) = dP``.
``dP`` is zero in every other cycle. ``KP`` and ``KI`` are 5-bit shift fields.

The sample has no previous one after reset, after any cycle in which the
tracker is disabled, and after a load or seed of ``F``. It is then only
recorded and gives no update. A sample taken in the cycle of a load or seed
counts as taken before it. An update already computed is applied on its own
edge, even after a load or while the tracker is disabled. ``TILE``, ``KP`` and
``KI`` are the values active at ``u``.

Writing and seeding the frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frequency written over the control port and applied at ``COUNT`` = ``T``
is loaded on the edge at the end of cycle ``T`` and holds in ``F`` from cycle
``T + 1``. An FFT seed holds in ``F`` from the seed cycle below. Both leave
``P`` to advance by the old ``F`` on that edge. If a load or seed falls on the
same edge as a loop-filter update (the edge at the end of ``u + 4``), the load
or seed wins and the update (both ``dF`` and ``dP``) is dropped. If a load and a seed fall on
one edge, the seed wins.

FFT and peak search
-------------------

A capture applied at ``COUNT`` = ``T`` records the corrected samples of groups
``T`` to ``T + 255`` (exactly 256 consecutive cycles). Point ``4 m + k`` is
lane ``k`` of group ``T + m``, with the real part ``y_k`` and a zero imaginary
part. A group whose valid flag is clear is captured as four zeros, so the time
base stays exact.

Transform
~~~~~~~~~

The transform has ten radix-2 stages of constant geometry. The input vector
``v`` holds point ``m`` at position ``bitrev10(m)``. Stage ``s`` (0 to 9) forms
a new vector ``w`` from ``v``, for ``i`` = 0 to 511::

   a = v[2i]          b = v[2i+1]
   e = (i >> (9 - s)) << (9 - s)
   t = b * W(e)                    exact complex product
   w[i]       = sat16(rnd(a * 2^15 + t, 16))      each part
   w[i + 512] = sat16(rnd(a * 2^15 - t, 16))      each part

After stage 9, ``w[k]`` is bin ``k`` of the DFT divided by 1,024, with the
sign convention ``X[k] = sum x[m] exp(-2 pi j k m / 1024)``.

The twiddle store holds 256 words. Word ``e`` is ``{SIN[e], COS[e]}``, two
signed Q1.15 numbers, which firmware writes as ``round(32768 cos(2 pi e / 1024))``
and ``round(32768 sin(2 pi e / 1024))`` clamped to 32767. The value 1.0 is stored
as 0x7FFF, and every twiddle is multiplied as stored::

   W(e) = COS[e] - j SIN[e]               e = 0..255
   W(e) = -SIN[e-256] - j COS[e-256]      e = 256..511

Peak search
~~~~~~~~~~~

Bins 1 to 511 are searched for the largest ``|X|^2 = re^2 + im^2`` (32 bits,
unsigned). Ties go to the lowest bin. A bin is skipped when it lies within
``WINDOW`` bins of the bin of an enabled tracker. A tracker's bin is
``b = rnd(F, 22) mod 1024``, folded to ``1024 - b`` when above 512, taken from
``F`` and the tracker's enable at ``COUNT`` = ``T``. A bin ``k`` is skipped when
``|k - b| <= WINDOW``. ``WINDOW``, ``SEED`` and ``TARGET`` are also taken at
``T``. Since two windows skip at most 254 bins, some bin always remains, so a
result is always valid.

Timing and seeding
~~~~~~~~~~~~~~~~~~

The whole capture, transform and peak search takes exactly 5,824 cycles. The
result registers change, ``FFT_DONE`` is raised and, when ``SEED`` is set and
the result is valid, the target tracker's ``F`` holds ``bin << 22`` from cycle
``T + 5824``.

==================  =====================================  ==============
span (from ``T``)   work                                   cycles
==================  =====================================  ==============
0 .. 259            capture, 256 groups, and pipeline      260
260 .. 5539         10 stages, each 512 butterflies and    5,280
                    16 cycles of drain
5540 .. 5823        search, 256 reads, pipeline and pad    284
==================  =====================================  ==============

The FFT is busy from ``T`` to ``T + 5823``. A start applied while it is busy
is ignored and sets ``STATUS.FFT_OVERRUN``, so the next start is accepted at
``T + 5824``.

Memory organization
~~~~~~~~~~~~~~~~~~~

The data banks form two pairs, A (banks 0 and 1) and B (banks 2 and 3). Each
64-bit word holds two complex points, the lower position in bits 31:0, each
point as ``{im[15:0], re[15:0]}``. Stage 0 reads pair A, and the stages then
alternate, so stage 9 writes pair A.

======================  ==============================================
layout                  position ``p`` is in
======================  ==============================================
capture (pair A)        bank ``m[1] ^ m[9]``, address ``m[9:2]``
computed vectors        bank ``p[9]`` of the pair, address ``p[8:1]``
======================  ==============================================

In the capture layout, the capture index ``m`` places the point rather than
its position ``bitrev10(m)``: the four points of one group go to two banks, one word each,
so that one group is written per cycle. Stage 0 reads both banks of pair A in
every cycle to find ``v[2i]`` and ``v[2i+1]``, which are points ``m`` and
``m + 512`` with ``m = bitrev9(i)`` and therefore in different banks. Later
stages read one word of one bank per butterfly and write one word to each bank
of the other pair every second cycle. The search reads bank 0 of pair A. The
banks need no write mask.

Snapshot ring
-------------

A snapshot writes the coefficients of all eight tiles into the 256-entry ring,
one entry per tile. It is triggered by the timer, when ``TIMER_EN`` is set and
``COUNT`` is a multiple of 2^(6 + ``PERIOD``), or by a ``REQUEST`` applied at
``COUNT`` = ``c``. A trigger at ``c`` writes tile ``i`` into entry
``(PTR + i) mod 256`` in cycle ``c + 1 + i``. The entry holds the coefficient
register of tile ``i`` in cycle ``c + i - 1`` and ``COUNT`` = ``c``:

=======  ==================
bits     field
=======  ==================
17:0     ``c_re``
35:18    ``c_im``
38:36    tile index
63:39    ``c[24:0]``
=======  ==================

``PTR`` then advances by 8 and holds the new value from ``c + 9``. When it
wraps past 255, ``SNAP_WRAP`` is raised in cycle ``c + 9``. A trigger at
``c + 1`` to ``c + 8`` is dropped.

Configuration apply
-------------------

Configuration is written over the control port into staged registers and
becomes active all at once, either when ``COUNT`` equals ``APPLY_AT`` (an armed
apply) or in the cycle after an ``APPLY`` write with ``NOW`` is performed in the
``clk`` domain. An armed apply compares ``COUNT`` with the present
``APPLY_AT`` in every cycle, so rewriting ``APPLY_AT`` while armed moves it. A
write with both ``ARM`` and ``NOW`` applies at once and leaves the block
disarmed. A field applied at ``T`` holds its new value in ``A(c)`` for
``c >= T``. ``CLEAR``, ``START``, ``REQUEST`` and a frequency load are pulses
in cycle ``T``, and the staged bits of the first three are cleared by the
apply. A tracker's ``F`` is loaded only if
``TRK_FREQ`` was written since the previous apply. Armed applies let firmware
change several tiles on one sample, and let the testbench predict every cycle.

Clocks and resets
-----------------

``clk`` (888.89 ps) drives the data path, the tiles, the trackers, the FFT and
every SRAM. ``hclk`` (2.5 ns) is asynchronous to it and drives only the
AHB-Lite slave, its half of the crossing, the interrupt status and ``irq``.

Each reset pin is asynchronous and passes a two-stage synchronizer in its own
domain. Every flop behind it resets synchronously, because ASAP7 scan flops
have no asynchronous reset. In the ``clk`` domain the synchronizer's output is
held for two more edges. The reset from one synchronizer could not reach every
register of the top in one cycle (-185.8 ps at SS, run top-28-resistance,
global route), so each unit of the top registers its own copy, placed beside
the unit's registers, and the domain's reset is one edge later.

If ``rst_n`` is low at ``clk`` edge ``k``, the top's units are reset at edges
``k + 3`` and later. If ``rst_n`` is first high at edge ``j``, edge ``j + 4``
is the last reset edge, ``COUNT`` is 0 in the cycle after it, and group 0 is
captured at edge ``j + 5``. ``hresetn`` has neither the hold nor the copies, so
if it is low at ``hclk`` edge ``k`` and first high at edge ``j``, the ``hclk``
domain is reset at edges ``k + 2`` to ``j + 1``. The ``clk`` domain runs, and
leaves reset, with ``hclk`` stopped.

The tiles take ``tile_rst_n``, which the configuration spine registers from
its own copy, and register it again, so they enter and leave reset two cycles
after the top's units (edges ``k + 5`` to ``j + 6``). The two edges of the hold
make sure that the tiles' spur registers are cleared before the adder tree
leaves reset, even for a pulse of one cycle. After reset every tile is disabled
and its coefficient is zero, so the later end of the tiles' reset has no
visible effect.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ``clk`` domain is in reset, ``dout_valid`` and ``dout_data`` are
zero, input samples are dropped, and an AHB-Lite access to a ``clk``-domain
address gets an ERROR response. After the reset, ``dout_valid`` and
``dout_data`` stay zero in ``COUNT`` 0 to 3 while the pipeline fills, so that
group 0 leaves in ``COUNT`` 4. The contents of the SRAMs are kept. An SRAM
write in the cycle that ends on the first reset edge still takes place, and a
running transform writes its data banks up to edge ``k + 4`` (Clock gating and
scan). A twiddle write that is open when the domain enters reset can reach the
twiddle store and still end with ERROR, so write the twiddle store again after
a ``clk`` reset. Every
register of the domain returns to its reset value: tiles disabled,
coefficients zero, trackers disabled with ``P`` and ``F`` zero, the FFT idle,
the ring pointer at zero and ``COUNT`` at zero.

While the ``hclk`` domain is in reset, the data path runs on with its
registers unchanged. The interrupt status and enable are cleared and ``irq`` is
low. An event is lost when the ``hclk`` edge that would set its bit, three to
five ``hclk`` cycles after the event, is a reset edge of the ``hclk`` domain.

The crossing is a four-phase request and acknowledge. Its address, data and
direction registers have no reset and load only while both request and
acknowledge are low. The synchronizer stages of the crossing have no reset
either, so after its reset each side sees the other's true request or
acknowledge from its first edge out of reset. The rules below keep each transfer whole when one side is
reset alone:

* A request that is pending when ``hresetn`` is asserted stays set until its
  acknowledge arrives, and is then dropped. The slave accepts no new transfer
  to a ``clk``-domain address until request and acknowledge are both low.
* The ``clk`` domain raises a reset status while it is in reset and keeps it
  until the ``hclk`` side has seen it. The slave then ends any open transfer
  with ERROR and drops its request. After its reset the ``clk`` side acts on no
  request until it has seen the request low, so a request left over from
  before the reset is never performed.
* The ``clk`` side clears its status once it has left reset, has seen the
  ``hclk`` side's acknowledge of the status and has seen the request low.
  Access to ``clk``-domain addresses is accepted again at most three ``hclk``
  cycles after that. After a reset of 16 ``clk`` cycles or more, which outlasts
  the round trip of the status, that is at most three ``hclk`` cycles plus two
  ``clk`` cycles after the last reset edge (``j + 4``). A shorter reset adds at
  most four ``hclk`` cycles and two ``clk`` cycles. The first access accepted
  completes normally.
* An ``FFT_DONE`` or ``SNAP_WRAP`` event raised less than three ``hclk`` cycles
  before the first reset edge (``k + 3``) of a ``clk`` reset can be lost,
  because the event crossing is masked from then on so that the reset itself
  raises no event.

Clock trees
~~~~~~~~~~~

Each level's tree is built by OpenROAD's tree builder from LVT buffers
(BUFx4, BUFx8 and BUFx12), with clock wires estimated on M5. Three steps follow
the builder:

* The SRAM clock pins are taken off the clock before the tree is built,
  since the builder would put them on its macro tree ahead of the registers.
  Afterwards each is driven by a BUFx4 in the channel beside its pin, whose
  input takes the tree net that brings the SRAM's clock nearest the
  free-running registers' mean at the slow corner. Register leaves near the
  SRAMs stand 66 to 90 um from their pins, too far to hang the pins on.
* Each clock gate is moved to the free-running tree net, within 80 um of it,
  whose arrival plus the gate's own branch delay comes nearest the registers'
  mean arrival at the slow corner. The builder treats gates as macro sinks and
  does not balance their branches against the register tree.
* At the top, a gate whose registers still arrive more than 20 ps from the
  free-running registers' mean is tried on the twelve tree nets, at any
  distance, whose arrival comes nearest its target, and stays on the one that
  brings its registers' mean nearest, with the wire to it timed. The FFT's
  gate, with 1,039 registers under a branch about 195 ps deep, needs this.
  Long clock wires are then buffered.
* At the top the tiles stay on the tree as macro sinks. Their timing views
  carry the tiles' internal insertion delay, so the builder clocks each tile
  pin early by that delay, and the tiles' registers line up with the top's.

The top's registers that exchange data with a tile must be clocked within 10%
of the period (88.9 ps) of the mean arrival at that tile's own registers.
Flat timing across both levels checks this, together with setup and hold.

Clock gating and scan
---------------------

Clock gates are ICGx1 cells behind the wrapper ``hsc_clock_gate``, with the
test enable on ``scan_en``. They sit on the FFT, the trackers, the snapshot
writer and each tile's LMS and spur registers. Every gate's enable includes the
domain's synchronous reset, and in the tile ``cfg_clear``, so that gated flops
are reset. A tile that is disabled clears its spur register before its gate
closes.

The top's gates take their own registered copy of the reset, made from the
two hold stages, which is high from the second reset edge of the top's units
to the last (``k + 4`` to ``j + 4``). A gate's clock arrives early by the delay
of the branch behind it, and a reset that takes a whole cycle to reach its
registers missed the tracker gates' enables by 180 to 296 ps after trial clock
trees. The gated registers of the top are therefore reset from edge ``k + 3``
or ``k + 4``, which no output shows, since the domain's outputs are held in
reset over the whole window. The window covers at least two edges and passes
no edge after the last reset edge.

The FFT's registers behind its gate take a local copy, which registers the
FFT's copy once more beside the butterfly, because the butterfly's registers
missed setup by up to 54 ps through the top's reset tree (run top-19). The
local copy is high on edges ``k + 4`` to ``j + 5``. The FFT's gate enable takes
the gates' copy and the same copy registered once more, so the gate is open on
edges ``k + 4`` to ``j + 5`` and on none after them. The FFT therefore enters and leaves reset one edge
after the rest of the top.
A transform that is running when the reset comes takes one more step on edge
``k + 3``, so its data-bank and twiddle reads and its data-bank writes can go
on to edge ``k + 4``. A done pulse or seed from that step falls inside the
reset of the control port and the trackers, which drops it, so it raises no
interrupt and loads no frequency. The twiddle port's grant and the overrun flag
stay on the FFT's copy, which has the edges of the other units, so no port
access reaches the twiddle store during the reset. On edge ``j + 5`` the FFT is
already idle with its reset values, so the later end has no visible effect:
``FFT_BUSY`` reads 0 and no SRAM is accessed after the reset.

Every flop is a scan flop. Each tile has four chains. The top threads the tile
chains in its RTL, tile ``j``'s four chains into top chain ``j``, and adds its
own ``clk`` flops to chains 0 to 7 so that these are balanced within 10%.
Chain 8 holds the whole ``hclk`` domain. No chain ends on the first stage of a
synchronizer.

Measured figures
----------------

The sustained-workload run of the testbench prints these lines.

=============================  ==========================================  =========
line                           measured as                                 bound
=============================  ==========================================  =========
``FIGURE samples_per_cycle``   corrected samples over cycles from the      >= 4
                               first to the last valid output
``FIGURE latency_cycles``      cycles from a group on ``adc_*`` to its     <= 4
                               corrected samples on ``dout_*``
``FIGURE lms_loop_cycles``     cycles from the ``dout`` cycle of a lone    <= 16
                               residual impulse, with one tile adapting
                               from a zero coefficient and zero input
                               elsewhere, to the first cycle whose
                               ``dout`` the updated coefficient changes
``FIGURE fft_cycles``          cycles from the capture's apply to          <= 7,000
                               ``irq`` for ``FFT_DONE``
=============================  ==========================================  =========

RTL freeze
----------

The RTL is frozen from commit 1e0902b. From there on, an RTL change needs a
reason from a report, a review or a failing test, given in its commit. The
outlines are goals of sign-off: 84,800 um2 for the top, the outline at 52%
starting utilization of the content at the freeze, and 7,913 um2 for the tile
(91.584 x 86.4 um), its die at the freeze.

Floorplan
---------

The floorplan follows the data flow. Samples enter at the west end of the spine
and leave at the east end. Phases and residuals are broadcast from the spine
centre, between tile columns 1 and 2, out to each half. Spur sums flow back to
the centre. The FFT and its SRAMs sit in the east column. The input capture
registers are placed beside the ``adc_*`` pins and the output registers beside
the ``dout_*`` pins. The AHB-Lite slave's registers at its ports stand beside
the ``ahb_*`` pins at the west end of the spine. The interrupt register stands
there too, with the rest of the ``hclk`` domain, in the row of the ``irq``
pin, and ``irq`` crosses the die to its pin on the east edge.

The outlines come from the measured cell areas of synthesis at ``QW_DEPTH``
128, with flops counted at their scan size.

====================  ==============================================
item                  derivation
====================  ==============================================
tile cell area        4,347 um2
tile core             4,347 / 0.58 = 7,495 um2, at least 84.2 um high
                      for two SRAMs beside each row, so 89.4 x 84.2 um
tile outline          91.6 x 86.4 um with the core margin
top cell area         4,516 um2 own, 8 x 4,347 um2 in the tiles
SRAM area             5 x 702.2 + 351.1 = 3,862 um2
top core              (4,516 + 34,780 + 3,862) / 0.52 = 83,000 um2
                      wanted; 427.5 x 200.9 um placed
rows and spine        two tile rows of 86.4 um and a 28.1 um spine
columns               four tile columns with 5.2 um channels and a
                      47 um east column of two SRAM columns
====================  ==============================================

The die is 430.9 x 203.0 um (2.12 to 1). Its height is set by the tile rows
and the spine, and its width by the tile columns and the SRAMs, so utilization
comes to 50.3% rather than 52%. The spine is 28.1 um rather than the 22 um
minimum, because the first placements crowded its cut of 460 to 620 bits. At
22 um a trial global route overflowed by 48,016. At 28.1 um the top's global
route after the clock tree ends without overflow (run top-06). Global routing
holds back 12% of the tracks on M2 and M3 and 5% on M4 to M7 for detailed
routing (run top-17). Detailed routing stops after its twelfth round, and a
repair stage calls the router again over the kept wires, so that it reaches
its rounds for stuck markers (run top-19).

The subtract registers are placed by script in the middle rows of the spine
at the centre, and the input and output registers beside their pins. Over the
middle of tile column 2, from 10 um west to 30 um east of the tile's centre,
global placement sees a partial blockage of 50%, so that the cells of the
snapshot writer's coefficient select spread out of the spine's busiest cut
(run top-18). The two
SRAMs stacked beside each tile row stand 0.96 um apart, because the lowest
pin of the upper one needs room for its wire's end.

Power and IR drop
-----------------

The tile's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top adds M7 straps that reach the tiles' M6 pins, and an M8 and
M9 mesh. Static drop is at most 3% per rail in total, shared as 1.0% inside
the tile and 2.0% at the top, because the two drops add. The top's analysis
feeds each rail at points on the M9 straps every 50 um in each direction, which
model the chip's bump array, and draws each tile's power from the tile's own
sign-off run under the sustained workload at its M6 supply pins, with 3 mW for
each SRAM.

The top's M7 straps run in pairs every 5.4 um, so that each of the tiles' M6
pins is reached every 5.4 um. The M8 and M9 mesh is drawn in line with the
bump array once the top is routed. M8 has 1.74 um straps, one pair every
50/9 um, so that each rail's bump rows lie on its own straps and every bump
sits on a crossing of its rail. M9 has 2 um straps, one pair every 6.08 um.
All of a bump's current runs along its M9 strap to the first crossing before
it spreads, so the crossing under the bump matters more than the width of
the straps. Straps longer than 1 um need 1 um between them, and the deck
allows at most 2 um of width. With one pair every 21.6 um the top dropped
6.3% on VDD and 8.5% on VSS (run top-06).
