Ricaurte-HSC interface
======================

This document gives what you see at the ports and registers of ``hsc_top`` and
``hsc_tile``. The arithmetic and the cycle offsets behind each field are in the
specification (``doc/spec.rst``).

Top ports
---------

=================  ====  =====  ======================================================
port               dir   width  function
=================  ====  =====  ======================================================
``clk``            in    1      compute clock, 1.125 GHz
``rst_n``          in    1      ``clk`` domain reset, active low, asynchronous
``hclk``           in    1      AHB-Lite fabric clock, 400 MHz
``hresetn``        in    1      ``hclk`` domain reset, active low, asynchronous
``adc_valid``      in    1      group valid
``adc_data``       in    48     lane ``k`` in bits ``12k+11 .. 12k``, lane 0 earliest
``adc_ovr``        in    4      over-range flag of each lane
``dout_valid``     out   1      corrected group valid
``dout_data``      out   64     lane ``k`` in bits ``16k+15 .. 16k``, 4 fractional bits
``ahb_hsel``       in    1      AHB-Lite select
``ahb_haddr``      in    12     byte address
``ahb_htrans``     in    2      transfer type
``ahb_hwrite``     in    1      write
``ahb_hsize``      in    3      size, 2 (word) only
``ahb_hburst``     in    3      burst type, not used
``ahb_hprot``      in    4      protection, not used
``ahb_hwdata``     in    32     write data
``ahb_hready``     in    1      bus ready
``ahb_hreadyout``  out   1      slave ready
``ahb_hresp``      out   1      response, 1 for ERROR
``ahb_hrdata``     out   32     read data
``irq``            out   1      interrupt, level, ``hclk`` domain
``scan_en``        in    1      scan shift enable
``scan_in``        in    9      chains 0 to 7 on ``clk``, chain 8 on ``hclk``
``scan_out``       out   9      chain outputs
=================  ====  =====  ======================================================

Tile ports
----------

Every tile input and output is registered inside the tile. All pins are on the
north edge of the tile in R0.

==================  ====  =====  ===============================================
port                dir   width  function
==================  ====  =====  ===============================================
``clk``             in    1      compute clock
``rst_n``           in    1      synchronous reset, active low, already synchronized
``scan_en``         in    1      scan shift enable
``scan_in``         in    4      chain inputs
``scan_out``        out   4      chain outputs
``ph_a_phase``      in    32     tracker A, lane-0 phase ``P``
``ph_a_step``       in    32     tracker A, step ``F``
``ph_b_phase``      in    32     tracker B, lane-0 phase ``P``
``ph_b_step``       in    32     tracker B, step ``F``
``res_valid``       in    1      residual valid
``res_data``        in    16     residual sample ``e``
``res_lane``        in    2      lane of the residual
``res_freeze``      in    1      over-range flag of that sample
``cfg_enable``      in    1      tile enabled
``cfg_adapt``       in    1      LMS adaptation on
``cfg_order``       in    4      harmonic order ``N``
``cfg_tone``        in    1      0 for tracker A, 1 for tracker B
``cfg_shift``       in    4      LMS step ``2^-(13 + SHIFT)``
``cfg_clear``       in    1      one-cycle pulse, clears the coefficient
``coef_re``         out   18     coefficient, real part
``coef_im``         out   18     coefficient, imaginary part
``spur_data``       out   64     spur, lane order as ``dout_data``
==================  ====  =====  ===============================================

AHB-Lite slave
--------------

The slave takes single transfers of 32 bits. Burst types are accepted and each
beat is treated as a single transfer. ``ahb_hprot`` is ignored.

===========================================  ===========================================
transfer                                     response
===========================================  ===========================================
IDLE or BUSY, or ``ahb_hsel`` low            OKAY, no wait state
size other than word, or address not         ERROR
word-aligned
``hclk`` register (0x000 to 0x00C)           OKAY, no wait state
``clk``-domain address (0x010 and above,     ERROR
unmapped words included) while the ``clk``
domain is in reset (as seen by the slave)
twiddle window while the FFT is busy         ERROR, nothing written
other ``clk``-domain address                 OKAY after wait states for the crossing
===========================================  ===========================================

An ERROR takes the two cycles that AHB-Lite requires. A transfer to a
``clk``-domain address waits until the crossing is idle, then for the
handshake. The number of wait states is not fixed, and the testbench must not
depend on it.

The ``clk`` side decodes the address in the cycle after it takes the request
and performs a register access in the cycle after that. A write takes effect on
the edge at the end of the access cycle, and a read returns the register as it
stands in that cycle, so a read of ``COUNT`` returns the ``COUNT`` of that
cycle. The read word is registered beside its source, and the acknowledge rises
one edge later. Twiddle and ring accesses are also decoded first, and are
performed once their SRAM port is granted.

Register map
------------

Reserved bits read as zero and ignore writes. Unmapped addresses below 0x400
read as zero and ignore writes. Staged fields are read back as staged, not as
active. Every field, staged or active, ``APPLY_AT`` and the ``RING_LO`` buffer
reset to zero.

hclk domain
~~~~~~~~~~~

=======  ==============  ====  ===================================================
offset   name            type  fields
=======  ==============  ====  ===================================================
0x000    ``ID``          RO    0x4853_4301
0x004    ``IRQ_STATUS``  W1C   [0] ``FFT_DONE``, [1] ``SNAP_WRAP``
0x008    ``IRQ_ENABLE``  RW    [0] ``FFT_DONE``, [1] ``SNAP_WRAP``
0x00C    ``IRQ_RAW``     RO    [1:0] ``IRQ_STATUS`` before masking (same value)
=======  ==============  ====  ===================================================

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, registered. Each status bit is set
by an event from the ``clk`` domain, which crosses as a toggle through a
two-stage synchronizer, so ``irq`` rises four to six ``hclk`` cycles after the
``clk`` side raises the event. A W1C write in the same cycle as a new event
leaves the bit set. A read of an ``hclk`` register returns it as it stands
after the edge that ends the read's address phase, so a write by the transfer
before it, and an event set on that edge, are included.

clk domain
~~~~~~~~~~

=============  ================  ======  ===================================================
offset         name              type    fields
=============  ================  ======  ===================================================
0x010          ``COUNT``         RO      sample counter, ``COUNT`` at the access
0x014          ``APPLY_AT``      RW      ``COUNT`` at which an armed apply acts
0x018          ``APPLY``         W, R    write: [0] ``ARM``, [1] ``NOW`` (0 disarms); read: [0] armed
0x01C          ``STATUS``        RO/W1C  [0] ``FFT_BUSY``, [1] ``FFT_OVERRUN`` (W1C),
                                         [2] ``FFT_VALID`` (last result valid)
0x020 + 4t     ``TILE_CFG[t]``   staged  [0] ``ENABLE``, [1] ``ADAPT``, [2] ``TONE``,
                                         [3] ``CLEAR``, [7:4] ``ORDER``, [11:8] ``SHIFT``
0x040 + 4a     ``TRK_CFG[a]``    staged  [0] ``ENABLE``, [3:1] ``TILE``, [12:8] ``KP``,
                                         [20:16] ``KI``; a = 0 for A, 1 for B
0x048 + 4a     ``TRK_FREQ[a]``   staged  write: ``F`` to load at the next apply;
                                         read: live ``F``
0x050          ``FFT_CTRL``      staged  [0] ``START``, [1] ``TARGET`` (0 A, 1 B),
                                         [2] ``SEED``, [13:8] ``WINDOW``
0x054          ``FFT_RESULT``    RO      [9:0] bin, [16] valid (a result exists)
0x058          ``FFT_PEAK``      RO      ``|X|^2`` of the peak bin
0x060          ``SNAP_CTRL``     staged  [0] ``TIMER_EN``, [1] ``REQUEST``, [11:8] ``PERIOD``
0x064          ``SNAP_PTR``      RO      [7:0] next entry
0x080 + 8t     ``COEF_RE[t]``    RO      ``c_re`` of tile ``t``'s coefficient register in the
                                         cycle before the access is performed, sign-extended
0x084 + 8t     ``COEF_IM[t]``    RO      ``c_im`` of tile ``t``'s coefficient register in the
                                         cycle before the access is performed, sign-extended
0x400 + 4e     ``TWIDDLE[e]``    RW      [15:0] ``COS[e]``, [31:16] ``SIN[e]``, e = 0..255
0x800 + 8e     ``RING_LO[e]``    RW      bits 31:0 of ring entry ``e``
0x804 + 8e     ``RING_HI[e]``    RW      bits 63:32 of ring entry ``e``
=============  ================  ======  ===================================================

A write to ``RING_LO`` is held in a buffer, and a write to ``RING_HI`` writes
the whole entry from the buffer and the new high word. Firmware writes the low
word first. The buffer belongs to no entry, so a ``RING_HI`` write to another
entry takes the last low word written.

``COUNT`` is the number of ``clk`` cycles since the domain's reset ended, as
defined in the specification. It wraps at 2^32.

Staged registers and apply
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a staged register changes only the staged copy. The staged copies
move to the active registers together, at an armed apply or at a write of
``APPLY`` with ``NOW`` set. The active value holds from the apply cycle ``T``
on. ``CLEAR``, ``START`` and ``REQUEST`` act once in cycle ``T`` and are cleared
in the staged copy. A tracker's frequency is loaded only if its ``TRK_FREQ`` was
written since the previous apply.

Where requests meet
-------------------

===========================================  ===================================================
case                                         outcome
===========================================  ===================================================
``NOW`` while armed, or with ``ARM``         applies at once and disarms
``ARM`` while armed                          re-arms with the present ``APPLY_AT``
staged write while armed                     the value present at ``T`` is applied, so a write
                                             performed in cycle ``T - 1`` is included
staged write performed in the apply cycle    applied at the next apply, with its ``CLEAR``,
``T``                                        ``START``, ``REQUEST`` or frequency load
``APPLY_AT`` already passed when armed       applies when ``COUNT`` next equals it (after a wrap)
``START`` applied while the FFT is busy      ignored, sets ``FFT_OVERRUN``
W1C of ``FFT_OVERRUN`` and an ignored        a ``START`` ignored at ``T'`` sets the bit on the
``START``                                    edge that ends ``T' + 1``, and a W1C performed in
                                             that cycle leaves it set
FFT seed and a frequency load on one edge    the seed wins
(load applied at ``T + 5823``), same
tracker
FFT seed or frequency load on the edge of a  the load wins, the update is dropped
loop-filter update (the edge that ends
``u + 4``)
AHB access to the twiddle window while the   ERROR, nothing written, FFT unaffected
FFT is busy
AHB access to the ring while the snapshot    waits until the snapshot's eight writes end, then
writer is writing                            is performed, so a read returns the new entry
timer trigger and ``REQUEST`` in one cycle   one snapshot
trigger while a snapshot is being written    dropped
W1C of ``IRQ_STATUS`` and a new event in     the bit stays set
one ``hclk`` cycle
access during ``clk`` reset                  ERROR for ``clk``-domain addresses; ``hclk``
                                             registers answer normally
access during ``hclk`` reset                 ``ahb_hreadyout`` is high and the transfer is
                                             ignored, response OKAY
``hresetn`` while a ``clk``-domain request   the request completes in the ``clk`` domain with
is pending                                   the values it was raised with; the slave waits
                                             for the handshake to go idle before the next one
``rst_n`` while a transfer is open           ERROR if the ``clk`` side has not yet performed
                                             it; a transfer already performed may complete
                                             with OKAY, and a register that it wrote is reset
===========================================  ===================================================

The data banks of the FFT are not mapped on the control port.
