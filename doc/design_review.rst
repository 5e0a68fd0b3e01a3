Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan added cases
R11 to R15. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the testbench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tone A at bin 100 (-1 dBFS) is tracked and tone B at bin 301 (-20 dBFS)
       is to be captured. The search over bins 1 to 511 returns bin 100 and
       seeds tracker B with tone A.
     - serious
     - The search skips ``WINDOW`` bins around the bin of each enabled tracker,
       taken from its ``F`` at the start of the capture.
     - ``weak_tone``
   * - R2
     - The kit's SRAM models OR a write into the old word, and the 256x32
       model is an empty stub, so a rewritten word reads back wrong.
     - serious
     - Each wrapper has the project's own model of its macro (one-cycle read,
       overwrite on write), named in the sign-off configuration.
     - ``sram_rewrite``
   * - R3
     - A tile adapts with a spur of +1,536. ``rst_n`` clears ``cfg_enable``,
       the clock gate closes, and the spur register is never reset, so the
       spur stays in the sum and gated flops stay unknown.
     - serious
     - Every gate's enable includes the synchronous reset (and ``cfg_clear``
       in the tile), and a disabled tile clears its spur register before its
       gate closes.
     - ``reset_clk``, four-state reset simulation
   * - R4
     - ``hresetn`` resets the held address and data while the ``clk`` side
       samples them, so a write lands half old and half zero.
     - serious
     - The held address, data and direction registers have no reset and load
       only while the handshake is idle.
     - ``reset_ahb``
   * - R5
     - A 562.5 MHz tone with order 2 puts a spur at 1,125 MHz, which lane 0
       sees at one phase every cycle, so LMS on lane 0 cannot cancel it.
     - serious
     - LMS takes one residual per cycle from a changing lane, carried on
       ``res_lane`` (see R11 for how the lane is chosen).
     - ``fold_fs4``, ``orders23``
   * - R6
     - With two-stage synchronizers, reset effects stated at the pins are two
       cycles off, so an access in the first cycle after ``hresetn`` rises is
       lost.
     - serious
     - Reset effects are stated in cycles after the synchronizer, and the
       testbench drives each reset pin on its own clock.
     - ``reset_clk``, ``reset_ahb``
   * - R7
     - Cells and SRAMs come to 34,562 um2 against a 395 x 186 um core (47%),
       and a 52% die of that height cannot hold the tile columns.
     - serious
     - Channels of 6 um, tiles of about 70 x 86 um, a 46 um east column and a
       die of about 344 x 194 um, recomputed from the first synthesis.
     - floorplan check in CI
   * - R8
     - The ``hclk`` domain has about 100 flops against several hundred on each
       tile chain, so one balance rule over all chains cannot hold.
     - minor
     - The 10% balance rule applies to the ``clk`` chains only.
     - scan check in CI
   * - R9
     - cos(0) = 1.0 does not fit Q1.15.
     - minor
     - 1.0 is stored as 0x7FFF and every twiddle is multiplied as stored, in
       the model and the RTL.
     - ``workload`` (bit-exact FFT result)
   * - R10
     - The spine cut just east of the centre carries 460 to 620 bits, not 400.
     - minor
     - The spine stays at 22 um or more (about 800 tracks on M4 and M6).
     - congestion map at the top's global route
   * - R11
     - With the lane fixed at ``m mod 4``, the correlated samples repeat as 0,
       5, 10, 15 modulo 16. A clean tone at fs/16 then correlates with an
       order-2 tile's cosine on that subset (mean 0.48A), so LMS builds a
       false spur as large as the tone.
     - serious
     - The lane comes from a 23-bit maximal LFSR (x^23 + x^18 + 1), so all
       lanes are equally likely and no short pattern exists. The model uses
       the same sequence.
     - ``clean_tone``
   * - R12
     - After ``hresetn`` alone, a write still in progress in the ``clk``
       domain has not acknowledged yet, the slave takes the handshake as idle,
       loads a new access over the held registers and takes the old
       acknowledge as its own.
     - serious
     - A pending request stays set through ``hresetn`` until its acknowledge
       arrives, and new accesses wait until request and acknowledge are both
       low.
     - ``reset_ahb``
   * - R13
     - The top's IR analysis draws no current for the eight tiles, which hold
       92% of the cells, so the M7 to M9 mesh is never checked under load.
     - serious
     - The tile's power from its own sign-off run under the sustained workload
       is drawn at its M6 supply pins in the top's IR analysis.
     - top IR analysis (not run yet)
   * - R14
     - A one-cycle ``rst_n`` during an AHB-Lite access clears the acknowledge
       while the request is still high, so the write is repeated after reset,
       or the bus hangs.
     - serious
     - The ``clk`` domain holds its reset status until the ``hclk`` side has
       seen it. The slave ends the open transfer with ERROR, and the ``clk``
       side acts on no request until it has seen the request low.
     - ``reset_pulse``
   * - R15
     - With ``adc_valid`` alternating, a capture of valid groups only puts a
       bin-100 tone at bin 200 and seeds the wrong frequency.
     - serious
     - A capture takes exactly 256 consecutive groups and writes zeros for a
       group whose valid flag is clear.
     - ``weak_tone`` (capture with ``adc_valid`` alternating)
   * - R16
     - A one-cycle ``rst_n`` while all tiles adapt. The tiles see the reset
       two cycles after the top, so the adder tree leaves reset while the
       tiles' spur registers still hold the old spurs, and groups 2 and 3
       after the reset are corrected with them. Found by the directed test
       for R14.
     - serious
     - The ``clk`` domain's reset is held two edges longer than the pin, so
       the tiles' spur registers are cleared before the adder tree leaves
       reset.
     - ``reset_pulse``
   * - R17
     - An apply that enables a tile and sets its step reads ``SHIFT`` one
       residual before ``ENABLE`` and ``ADAPT``, so the first update uses the
       old step (0 after reset) and throws the coefficient to about a fifth
       of full scale.
     - minor
     - ``SHIFT``, ``ADAPT`` and ``ENABLE`` are read together, at the active
       value of ``r + 3``.
     - ``clean_tone``, ``workload``
