Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan added cases
R11 to R15, and a review of the per-unit reset copies added R18 to R22. Each
row gives the failing case, its severity, the fix now in the specification or
the reason for none, and the testbench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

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
   * - R18
     - The ``clk`` domain's reset reaches every register of the top from one
       synchronizer on one net. At global route the trackers' and feeders'
       phase registers and the configuration spine miss setup at SS by up to
       185.8 ps, through about 15 buffers along the spine (run
       top-28-resistance).
     - serious
     - Each unit of the top registers its own copy of the reset, kept apart in
       synthesis, so the domain's reset edges move one later (``k + 3`` to
       ``j + 4``).
     - ``reset_clk``, ``reset_pulse``, ``reset_first``, ``reset_fft``; run
       top-32 (global route)
   * - R19
     - If the crossing's synchronizer stages were reset, a one-cycle ``rst_n``
       pulse during an open transfer would let the ``clk`` side see the
       request low from the reset value, and then perform the request left
       over from before the reset.
     - moderate
     - The synchronizer stages have no reset. The specification now says so.
     - ``reset_pulse``
   * - R20
     - Read as the gates' copy registered once more alone, the FFT's gate
       enable leaves the gate shut on edge ``k + 4``, the first edge of the
       FFT's local reset.
     - minor
     - The enable takes the gates' copy and its registered copy, as the RTL
       does, and the specification says so.
     - ``reset_fft``
   * - R21
     - A twiddle write that is open when the ``clk`` domain enters reset can
       reach the twiddle store while its transfer ends with ERROR, because its
       acknowledge lasts one ``clk`` cycle.
     - minor
     - None in the design. The specification gives the outcome and asks for
       the twiddle store to be written again after a ``clk`` reset.
     - not covered by a test
   * - R22
     - The gates' copy is still one register whose loads are clock-gate
       enables across the die, and the FFT's local copy was added for the
       single reset net. Their reasons rest on figures measured before the
       unit copies.
     - minor
     - None yet. The next global route of the top measures both; a copy whose
       path then has margin can be dropped.
     - run top-32 (global route)

Review of the spine cut proposal
--------------------------------

The spine cut proposal (Proposal: narrowing the spine's cut) changes the
architecture, so it was reviewed in the same way before any of its RTL was
written. The findings below stand against the proposal as written. It is not
implemented, and S1 to S4 must be fixed in the proposal first.


The proposal (Proposal: narrowing the spine's cut) replaces the 288 coefficient
copies and the 96 per-tile configuration wires with a tracker lane, a read loop
and a 17-bit configuration bus. Its goal is to narrow the spine from 104 rows to
somewhere between 77 and 89 rows and bring the top inside the locked 84,800 um2.
The cases below use the proposal's own figures, today's floorplan report of the
top (own cells 4,646.8 um2 at scan size, tiles 4,347.5 um2 each, SRAMs
3,862.3 um2), the global routes of run top-18 and the present RTL. Four faults
are serious, because each one either defeats the area goal or changes what the
block does. Two are minor.

.. list-table::
   :header-rows: 1
   :widths: 6 74 20

   * - id
     - finding
     - severity
   * - S1
     - Below a 21.95 um spine the floorplan script widens the die, so no spine
       width reaches 84,800 um2 with today's content.
     - serious
   * - S2
     - By the proposal's own premise, M2 overflows at every spine width it
       offers, 24.03 um included.
     - serious
   * - S3
     - A tracker that is enabled on a new ``TILE`` can pair the old tile's
       sample with the new one's and make a false update.
     - serious
   * - S4
     - Nothing tells a coefficient read's loop word from a snapshot word, so
       reads write the ring and can return another tile.
     - serious
   * - S5
     - The proposed cut at x = 285 um is 1,082 nets, not 1,079.
     - minor
   * - S6
     - Test 5 needs eight writes in consecutive cycles, which the crossing
       cannot perform.
     - minor

S1: the die widens below a 21.95 um spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Failing case
   The floorplan script does not keep the width fixed. It sizes the core to
   (own cells + eight tiles + SRAMs) / 52%. Any width beyond the smallest core
   (427.464 um) becomes a west band in steps of 1.728 um. Today's content is
   43,289 um2, so the script wants 83,248 um2 of core. At the smallest width,
   that needs a core height of 194.75 um, which is a spine of 21.95 um. A
   narrower spine adds width:

   ====  ==========  ============  =========  ===============  ==========
   rows  spine (um)  width wanted  west band  die (um)         area (um2)
   ====  ==========  ============  =========  ===============  ==========
   82    22.14       427.05        0          430.92 x 197.10  84,934
   81    21.87       427.64        1.728      432.65 x 196.83  85,158
   80    21.60       428.23        1.728      432.65 x 196.56  85,041
   77    20.79       430.02        3.456      434.38 x 195.75  85,029
   ====  ==========  ============  =========  ===============  ==========

   None of these rows is inside 84,800 um2. At a width of 430.92 um, a die of
   84,800 um2 holds 52.03% of its core in cells, and a die at exactly 52% is at
   least 84,853 um2. For the script to leave the width alone, the own cell area
   must fall by 78 um2 at 80 rows or by 258 um2 at 77 rows. The proposal did
   not derive the change in logic area.

Fix
   Add the west band rule of ``flow/top/floorplan.tcl`` to the proposal's
   changes. The script should add width only where utilization would exceed
   the target by more than its tolerance, or it should size the die to the
   locked area. State the starting utilization that results. With today's
   content this is 52.1% at 80 rows and 52.3% at 77 rows, which the floorplan
   check accepts (52% +- 2). ``spine_width`` in ``flow/top/settings.tcl`` must
   change together with ``spine_min``.

Test
   Check the trial's floorplan report (die, west band and utilization), the
   floorplan check in CI and the ``die_area_um2`` goal of the top's sign-off
   limits.

S2: M2 sets the spine width, not M4 and M6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Failing case
   The proposal derives the spine width from M4 and M6 only. It leaves M2 as a
   risk that "could become the limit below 24 um". Yet the proposal also says
   that the M2 load follows the cell density and that the cells do not leave.
   Under that premise, top-18's M2 guides stay in their columns: 6,498 um at
   x = 250 um (650 tracks) and 6,974 um at x = 270 um (697 tracks). With
   7 tracks per row, the load becomes:

   ====  =========  ==========  ==========
   rows  M2 tracks  x = 250 um  x = 270 um
   ====  =========  ==========  ==========
   104   728        89%         96%
   89    623        104%        112%
   80    560        116%        124%
   77    539        121%        129%
   ====  =========  ==========  ==========

   M2 exceeds its track count at every width offered, including the placed
   count's 24.03 um. At today's 89% to 96%, top-18's detailed routing already
   ended with 13 markers on M2 to M4 between x = 253 um and x = 286 um, and
   global routing holds back 12% of M2. To stay at top-18's 89%, the M2 load
   in these columns must fall by 14% to 20% at 89 rows, 23% to 28% at 80 rows
   and 26% to 31% at 77 rows. Only cells that leave the spine can give that,
   such as the coefficient selects of the snapshot writer, the trackers and the
   register file. Their share of M2 was not derived.

Fix
   Derive the spine from the larger of two needs: the M4 and M6 need, and the
   M2 need with no 10 um column above top-18's 89%. Take the trial of the
   changed RTL through global routing, not only global placement, so that it
   measures M2. Until it does, nothing supports a spine below 104 rows.

Test
   The trial's global route gives the M2, M4 and M6 guide lengths in 10 um
   columns from 220 um to 290 um and must end with no overflow. Detailed
   routing of the spine follows.

S3: a tracker enabled on a new tile pairs it with the old one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Failing case
   Tiles 0 and 5 adapt, with c0 = 40,000 + j0 and c5 = 0 + j40,000. Tracker B
   is disabled with ``TILE`` 0. Firmware stages ``TRK_CFG[1]`` with ``ENABLE``,
   ``TILE`` 5, ``KP`` 12 and ``KI`` 20, and applies it at ``T`` where
   ``COUNT`` mod 64 is 0, one cycle before tracker B's sample at
   ``u = T + 1``. The enable is taken at ``u``, but the tile is taken at
   ``u - 3 = T - 2``, where it is still 0. The first sample therefore records
   c0 as the previous sample. The sample at ``u + 64`` takes c5, so
   err = 40,000 x 40,000 - 0 = 1.6 x 10^9. At ``u + 68`` the tracker applies
   dF = rnd(err, 20) = 1,526 and dP = rnd(err, 12) = 390,625. F jumps by
   1.6 kHz (102 kHz at ``KI`` 14) on a tracker that had no rotation to follow.
   Today the first sample already takes tile 5, and the first update comes from
   two samples of tile 5.

   An apply at ``u - 2`` or ``u`` fails in the same way. So does a retarget
   with a ``TRK_FREQ`` load applied at ``u - 2`` or ``u - 1``, because the
   load clears the previous sample before the stale one is taken. That is 2 to
   3 of every 64 apply cycles for each tracker. The model would follow the new
   rule, so the proposal's test 4 passes.

Fix
   After an apply at ``T`` that changes a tracker's ``TILE``, the register
   file drops the enable that goes to that tracker in cycle ``T + 2``. This
   takes two flops per tracker and no new wire across the spine. The tracker
   treats that cycle as disabled, so it forgets the stale samples of ``T`` to
   ``T + 2``, and its first pair comes from the new tile. The specification
   states this rule under Loop filter, and the model follows it.

Test
   Add a new bench run (``tracker_tile``). It applies ``ENABLE`` with a new
   ``TILE`` at each of ``u - 4`` to ``u + 1`` on both trackers, with and
   without a ``TRK_FREQ`` load. It compares F with the model bit for bit and
   checks that the first update after each apply comes from two samples of
   the new tile.

S4: loop words carry no owner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Failing case
   A snapshot request and a coefficient read use the same token (valid and
   tile) and the same word (valid, tile and coefficient). The Reset risk takes
   the ring's write enable from the column 3 word. Take a case with snapshots
   off and ``SNAP_PTR`` at 0x40. A read of ``COEF_RE[7]`` performed in ``x``
   sends tile 7 into the loop at ``x + 1``, and its word reaches column 3 in
   ``x + 8``. The writer then writes that word into entry 0x47, which belongs
   to the oldest snapshot, together with the count held from the newest
   trigger.

   The reverse case also fails. A trigger at ``c`` defers a read to ``c + 9``,
   so the read's word returns in ``c + 16``. The snapshot's words for tiles 1
   to 7 pass in ``c + 9`` to ``c + 15``. A bus that waits for the next valid
   word therefore returns tile 1's coefficient.

Fix
   The writer keeps its own write phase, ``c + 8`` to ``c + 15``, derived from
   its request count. It writes the ring only for a valid word inside that
   phase, and it reports a valid word outside the phase as the coefficient
   read's answer. The proposal's timing tables already place every read word
   outside the phase and every snapshot word inside it, so no bit is added to
   the loop. The reset argument still holds, because the word is cleared at
   edge ``k + 2``.

Test
   Extend ``collisions`` with reads of ``COEF_RE`` and ``COEF_IM`` for all
   eight tiles, once with snapshots off and once around a ``REQUEST`` as in
   the proposal's test 3. Compare all 256 ring entries and ``SNAP_PTR`` with
   the model, and check each returned value exactly.

S5: the proposed cut at x = 285 um is 1,082 nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Failing case
   The proposal adds its 100 new bits unchanged at x = 285 um, on the claim
   that they cross every cut between columns 0 and 3. The lane does not. At
   285 um it crosses twice: as the column 3 head's word and index going to
   column 2 (39 bits), and as the index going from the register file (about
   337 um) to the column 0 head (3 bits). That is 42 bits, against 39 at
   225 um. The coefficients therefore count 86 and the peak is 1,082 nets.
   Tracks in use become 796 x 1,082 / 1,268 = 679, which needs 873 tracks.
   That is still 89 rows.

Fix
   Correct the count. The row result stands. Write the trial's run record so
   that it says how each net is assigned to an interface. The proposal took
   its count with a script outside the repository, so without that record the
   trial cannot count "the same way".

Test
   The trial's placed count, sampled every 5 um from 150 um to 325 um.

S6: test 5 cannot be run
~~~~~~~~~~~~~~~~~~~~~~~~

Failing case
   Test 5 performs eight ``TILE_CFG`` writes in ``T - 8`` to ``T - 1``.
   Every ``clk``-domain access is a four-phase handshake through two-stage
   synchronizers in both directions. Two performed accesses are therefore at
   least 4 ``clk`` plus 4 ``hclk`` cycles apart, which is 13.6 ns or more than
   15 ``clk`` cycles. At most one of the eight writes can fall in that window.
   The case that matters is a write in ``T - 1`` that the column unit merges
   in the apply beat, and this test leaves that case to chance.

Fix
   Stage seven of the writes before ``T``. Use the bench's access-phase timing
   to place the eighth write's access at ``T - 1`` and another write's access
   at ``T``, as the ``sram_rewrite`` and ``collisions`` runs time their
   accesses. Keep ``CLEAR`` on tiles 0 and 7.

Test
   Put the rewritten test 5 in ``collisions``, and see it fail once with the
   bus apply bit one cycle late.

Claims checked and found correct
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These claims were recomputed from the specification, the interface, the RTL,
the floorplan report, the tile LEF and run top-18.

* The architecture count at the cut east of the centre is 913 bits today and
  671 proposed. The coefficients fall from 288 to 83 bits (lane 36, index 3,
  token 4, word 40). The tile configuration falls from 48 to 17 bits, and the
  tracker configuration from 94 to 88.
* The placed sums are 1,268 and 1,038 nets at x = 225 um, and 1,200 and 1,079
  nets at x = 285 um if the proposal's 100 bits are taken as given (see S5).
* The track arithmetic holds. The 28.08 um spine offers 585 + 438 = 1,023
  tracks, and top-18 uses 468 + 328 = 796 of them (77.8%). The two counts
  need 585 and 677 tracks in use, so 752 and 871 tracks in all, which is 77
  and 89 rows. At 80 rows the spine offers 787 tracks, of which 612 are
  usable, so the largest cut is 702 bits or 975 nets. The two-lane option's
  710 bits need 81 rows.
* At a width of 430.92 um, the die heights and areas are 87,494, 85,749,
  84,702 and 84,353 um2, and the 84,800 um2 limit allows 21.83 um of spine
  (80 rows). At 81 rows the area is 84,818 um2 rather than 84,819, so the
  two-lane option misses by 18 um2. The width itself does not hold (S1).
* The spine's cell density is 33.6% today, 45.4% at 77 rows and 39.2% at
  89 rows. The flop counts are 519 removed and 539 added.
* The column pitch of 96.768 um is 91.584 + 5.184 um, and the centre is at
  192.67 um. The tile LEF puts column 0's coefficient pins at 56.2 to
  66.3 um and its configuration pins at 43.8 to 47.0 um.
* The read loop works as stated. The word in ``a + 7`` holds the coefficient
  register of cycle ``a + 3 + (t mod 4)``, and a request in every cycle never
  collides.
* The snapshot table holds. Writes fall in ``c + 8 + i``. The coefficients
  come from ``c + 4 + i + (i mod 4)``. ``PTR`` and ``SNAP_WRAP`` change at
  ``c + 16``. Triggers in ``c + 1`` to ``c + 15`` are dropped, and ring
  accesses wait through ``c + 15``. No timer trigger is lost, since 64 > 15.
* Coefficient reads behave as stated. The request goes at ``x + 1``, or at
  ``c + 9`` for ``x - 7 <= c <= x``. The access finishes in ``x + 8`` to
  ``x + 16``, which is 2.5 to 5.3 ``hclk`` cycles more. The returned value
  lies within the transfer, so the read watch accepts it.
* The configuration bus gives the tile every field in today's cycle. A write
  in ``T - 1`` is included and a write in ``T`` is not. The column register
  loads in ``T + 1``, the tile input register in ``T + 2``, and ``CLEAR``
  zeroes the coefficient in ``T + 3``. The same holds for a ``NOW`` apply.
  Both staged copies clear ``CLEAR`` at the apply and reset on the same
  edges.
* The lane works as stated. The sample is the coefficient register of
  ``u - 1`` for tiles 1, 2, 5 and 6 and of ``u - 2`` for tiles 0, 3, 4 and 7,
  with ``TILE`` taken at ``u - 3``. One extra cycle costs 2.8 degrees at the
  loop's Nyquist frequency of 1/128 per cycle.
* The reset plan holds. The new registers clear at ``k + 2``, and ``COUNT``
  and the tiles' reset are unchanged.
* Scan gains 20 flops. The claim that each column joins its own tiles' chains
  is not exact. The stitcher splits the top's flops into eight groups of equal
  count by location, so a column's units can land in a neighbouring column's
  chain. The chains still balance to within one flop.
* Flat timing already checks hold at both SS and FF, not only at FF as the
  hold risk puts it.
