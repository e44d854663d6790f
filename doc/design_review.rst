Moorhen-DET design review
=========================

The plan was reviewed before design work by reviewers who took no part in it.
They worked concrete cases through the plan and recomputed its budgets, and
reported only faults that they could show with a failing case. A second
review of the plan added cases 13 to 17. Every fix below is part of the
specification (*Moorhen-DET detector macro*). The last column names the test
or run that covers the case. Testbench runs are named by their ``+test``
argument, and model tests by their pytest name in ``tests/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Candidates entering one state differ by up to 254 + 127 = 381, and a
       9-bit modulo compare resolves only 255. A clean sequence that costs
       127 for three steps on one track picks the wrong survivor and flips
       LLR signs at good SNR.
     - High
     - The ACS compares the sign-extended 9-bit modulo difference of the two
       metrics plus the branch-metric difference in 10 bits, which is exact.
       Metrics stay 9-bit modulo.
     - Model test of the worst-case sequence against unbounded arithmetic.
       Assertion in ``det_acs`` that the metric spread stays within 254, in
       every run. ``highsnr``.
   * - 2
     - Sector A ends, the drive idles 20 to 100 cycles, and sector B starts
       in the middle of a 64-cycle slot. A shared slot timer either cuts A's
       last windows short or writes B across two window RAMs.
     - High
     - Every unit works on window w at a fixed offset from the window's own
       start, driven by a queue of window descriptors. Window starts are at
       least 64 cycles apart.
     - ``gaps``: sectors back to back with gaps of 1, 20, 63, 64, 100 and
       200 cycles, every LLR compared.
   * - 3
     - Every window RAM is busy in every cycle. A backward unit that read its
       priors about 9 cycles late met the first writes of window w + 4 in
       the same RAM.
     - High
     - All four window RAM streams run at the writer's phase, and the
       backward unit delays its priors in a 9-stage shift register. The
       backward unit reads the alpha RAM at the forward write phase.
     - Assertion in each SRAM wrapper that at most one stream accesses it in
       a cycle, in every run. ``workload``.
   * - 4
     - ``rst_n`` or ``FLUSH`` during a set load, then a new sector in the
       first cycle after the reset. The loader's old ``done`` is taken for
       the new request, and the sector runs on a partial bank.
     - High
     - Load requests carry set and bank and are held until a ``done`` with
       the same bank. ``rst_n`` and ``FLUSH`` clear the bank valid bits, and
       the loader aborts when the request falls. ``rst_n`` lasts at least 8
       ``clk`` cycles, which covers two ``aclk`` edges.
     - ``rst_core`` and ``flush``: the reset or flush in each cycle of a set
       load, then a sector compared with the model.
   * - 5
     - A one-cycle ``clk`` error pulse between ``aclk`` edges is never seen
       on ``aclk``. A one-cycle ``aclk`` W1C or ``FLUSH`` strobe is seen by
       two ``clk`` edges and acts twice.
     - Medium
     - Core status and counters live on ``clk`` and are read directly.
       ``aclk`` strobes act once in the core, qualified by a phase flop.
     - ``flush`` and ``protocol``: every status event and strobe at both
       ``clk`` phases, counters and sticky bits checked exactly.
   * - 6
     - ``valid`` drops mid-window and returns without ``wstart``, so stale
       steps reach the LLR output. ``rst_n`` released mid-sector starts a
       fragment. A ``LANE_SEL`` change waits for a sector start on the old
       lane.
     - Medium
     - The stored ``valid`` is qualified by the framing state. After reset
       the framing is in ``WAIT_LOW``, and only a step sampled on the
       selected lane after the reset can end it. ``CTRL`` fields act
       whenever no sector is being captured.
     - ``protocol`` (valid gap mid-window), ``rst_core`` (release at each
       step from 0 to 67 of a sector, the window start at 64 included, on
       each of the four lanes), ``lanes`` (lane change while the old lane is
       quiet and while it is busy).
   * - 7
     - At 16 contexts a set is 32 words, so 16 sets need 512 words of a
       256-word SRAM, and the load misses a 64-cycle deadline.
     - Medium
     - ``NCTX`` is 4 or 8. The acquisition of a sector's first window is
       skipped, so the bank is first needed 128 cycles after the start.
     - Trial synthesis at ``NCTX`` 4 and 8 in the run records. ``axi``: AXI
       traffic to the predictor SRAM delays a set load toward its deadline.
   * - 8
     - A sector of 64k + 20 steps: the backward unit read the short last
       window from step 63, so ``llr_valid`` had a 44-cycle gap inside the
       sector.
     - Medium
     - A short window is read from its last valid step, and its idle cycles
       come at the end of the unit's interval.
     - ``gaps`` with sector lengths 64k + 1, 64k + 20 and 64k + 63, checking
       the exact edge of every LLR.
   * - 9
     - The 40 um channel between the alpha RAMs (1,863 um2) had to hold the
       backward ACS, the LLR unit, about 2,600 hold buffers and 512 capture
       flops, about 2,000 um2 of cells.
     - Medium
     - The channel holds only the capture registers, hold buffers and LLR
       output stage, with soft blockages on its two pin bands. The backward
       ACS and LLR unit sit south of it.
     - Placement run with the channel's density and global-route overflow in
       the run records, and the layout picture.
   * - 10
     - M6 and M8 both run horizontally, so the M8/M9 mesh reached the lower
       grid only through stacked vias on thin M5 straps. The alpha RAM
       corners draw about 2 W/mm2, and a 50 um bump feed gave about 3.3%.
     - Medium
     - M7 straps join M6 to M8. An IR estimate is run at the floorplan.
     - Floorplan IR estimate in the run records, then the sign-off IR check
       with the bump-site feed.
   * - 11
     - The alpha RAM clock pins sat at the top of the die, 179 um from the
       root, and a root clock gate adds 45 to 60 ps. Gated branches reached
       the 350 ps limit and ungated port registers sat far from the mean.
     - Medium
     - Alpha RAMs in R180 and MX with their clock pins at the bottom, a
       placed trunk to the die centre, unit gates at its end, ungated
       branches padded by the gate's delay. Target 300 ps.
     - ``make clock-report`` (``clock_report.tcl``) after the clock tree at
       SS, TT and FF, flow run 08, and the sign-off clock check.
   * - 12
     - The ``aclk`` sinks sat near their root while the ``clk`` crossing
       registers sat at about 300 ps, so about 60 paths between the clocks
       needed about 120 ps of hold delay at FF.
     - Medium
     - The ``aclk`` tree is built to the ``clk`` tree's insertion delay at
       the crossing registers.
     - ``make clock-report``, which gives the mean latency of the launching
       and capturing registers in each direction, and sign-off hold at FF.
   * - 13
     - The plan built each track's table from its own track's bits and added
       the two, so every state metric was A0(s0) + A1(s1) and the 16-state
       trellis acted as two 4-state detectors. With means of plus and minus
       8, a cross tap of 0.5, y0 = 4 and y1 = 0, the four squared errors are
       0, 64, 256 and 64, which no sum of two single-track terms gives.
     - High
     - The BMU stores each track's own-track residual per context. The join
       applies the cross tap to the other track's residual of the branch's
       context and squares per branch. The alpha word carries the unsquared
       residuals, and the backward join reads the cross taps and offsets
       from the bank, which holds a bank about 270 cycles after its
       sector's last window start.
     - Model test of the example and of the separability. Every run compares
       LLRs with the joint model.
   * - 14
     - Sectors A, B and C use banks 0, 1 and 0. Bank 0's valid bit is still
       set from A when ``s_axi_aresetn`` cuts C's load short, so C is decoded
       with a mixture of two sets and no status bit.
     - High
     - Assigning a bank at a sector start clears its valid bit, and only the
       ``done`` of that bank's request sets it.
     - ``rst_axi``: the AXI reset about 12 cycles after C starts.
   * - 15
     - ``LANE_SEL`` moves to a lane that is in the middle of a sector. One
       cycle later the selected lane shows ``valid`` and ``wstart`` at an
       interior window start, which met the sector-start rule, and the
       remainder was decoded as a sector.
     - Medium
     - A change of the selected lane puts the framing into ``WAIT_LOW``,
       without an error, until the new lane shows ``valid`` low.
     - ``lanes``: a switch onto a lane in the middle of a sector, at an
       interior window start and at other phases.
   * - 16
     - A sector of 129 steps has a last window of one step. Its acquisition
       finished one cycle after the one before it and overwrote the boundary
       metric before the backward unit took it.
     - High
     - The boundary register is written only at the fixed edge t(w) + 140,
       whatever the window's length, and a short window's result waits in
       the acquisition ACS until then.
     - ``gaps`` and ``random`` with sectors of 129 and 130 steps. Model test
       of short last windows.
   * - 17
     - ``rst_n`` clears the sequencer, whose low enables close the unit clock
       gates, so the gated units see no edge and keep stale valid bits from
       power-up or scan. The first sector then releases false LLR pairs.
     - High
     - While ``rst_n`` is low every unit clock gate is held open, and the
       minimum reset length is derived with the clocks running.
     - Gate-level simulation from random and all-ones starts, and
       ``rst_both`` at the minimum reset length.

Review of the release 1.2 job
-----------------------------

The plan of release 1.2, three hand-off fixes of release 1.1 and then the
``LLR_CLIP`` register as a functional ECO on the released database, was read
against the requirements, the released design and the rules of the
sign-off tool. Cases 18 to 22 are its findings, fixed in the plan before
the work began.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - New bench runs for the clip level would make a thirteenth run, and
       the bench may hold twelve at most. An extra bench does not count at
       a release.
     - High
     - The new cases go inside existing runs. Each run's checks at level 0
       stay, and ``workload`` stays at level 0.
     - ``signoff`` design and bench on the ECO's configuration.
   * - 19
     - The ``axi`` run and the smoke bench probe 0x018 as unmapped and write
       all ones there, so mapping ``LLR_CLIP`` there fails them and leaves a
       level of 31 under a model at 0.
     - High
     - The patch moves those probes to 0x024 and changes no other check.
     - ``axi`` and the smoke bench on the patched sources.
   * - 20
     - The frozen synthesis gives every register with an enable its own
       clock gate. Copying only the D cones loses the enable, and copying
       the gate adds a clock tree cell that the frozen clock tree rejects.
     - Medium
     - The ECO builds each new enable as a hold mux in front of D, on an
       existing leaf. ``equiv`` proves a clock gate as an enable.
     - ``signoff`` equiv and frozen on the ECO's configuration.
   * - 21
     - A bound on rerouted nets from the patch's size alone fails, since
       held nets that later rounds free count too (88 of 102 in run 13).
     - Medium
     - The bound is set from a trial ECO run before the signed run.
     - ``signoff`` goals on the ECO's configuration.
   * - 22
     - From release 1.1 the ECO would lack the GDS pin drawing and any
       shift-mode repair of the fixes, and its GDS would again differ from
       the shipped one.
     - Medium
     - The ECO starts from the base block that the fixes sign off and
       streams its GDS with the same pin drawing.
     - ``make handoff`` on the ECO's block, comparing the two GDS files.

Review of the LLR clip level
----------------------------

Before its RTL, the LLR clip level of release 1.2 and its ECO plan
(*Moorhen-DET LLR clip level ECO*) were reviewed by one reviewer who saw only
the statement of work, the specification and the plan. Cases 23 to 32 are
its findings, and each fix is part of the specification or of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The held level loads at t(w) + 212, the edge that also loads the
       window's first LLR. Bounds taken from the held level alone clip that
       LLR at the previous window's level: with a write of 3 at ``aclk`` edge
       t(w) + 208 and a one-step window, its LLR of -20 leaves as -20. A flag
       one stage earlier instead misses a write at t(w) + 211.
     - High
     - The bound is ``first ? LEVEL : held``, and ``held`` loads ``LEVEL``
       on ``first``. Only the first LLR reads ``LEVEL``, over one ``clk``
       period.
     - ``random``: writes that take effect from t(w) + 208 to t(w) + 214
       for both parities of t(w), and a one-step window.
   * - 24
     - Cones copied down to registers take the 12-bit subtraction and the
       saturation of the last LLR stage with them, and the plan did not say
       how a changed cone is told from one that ABC only restructured.
       Every register would count as changed by structure alone.
     - High
     - A register counts as changed only where a proof with register and
       port cut points finds its function changed or cannot decide. The
       dry run gives the cells added and removed, which become goals.
     - The cone diff's own test, the ECO's change report, ``equiv`` and the
       frozen goals on the ECO's configuration, setup at SS on ``llr_le*``.
   * - 25
     - The nearest leaf may be the output of an enable clock gate, for
       example the one of ``CTRL`` byte 0. ``LEVEL`` would then load only on
       ``CTRL`` writes and read back 0.
     - Medium
     - New flops take only leaves that reach ``aclk`` or the backward
       unit's gate through buffers and inverters.
     - ``axi`` write and read back, ``equiv`` clocks.
   * - 26
     - The clip as planned compares after the subtraction's carry, on a
       stage with 85.6 ps of slack at SS, and the ECO cannot move start
       cells.
     - Medium
     - The compares take L = M1 - M0 against la plus and minus the bound in
       parallel with the subtraction, with one mux after the saturation.
       Synthesis of ``det_llr`` must show under 40 ps added.
     - ``det_llr`` synthesis before and after, ``signoff`` setup at SS.
   * - 27
     - Back-to-back sectors: a write meant for sector B at B's start also
       reaches the last three windows of sector A, whose first LLRs leave
       at t(B) + 20, + 84 and + 148. A bench that keys the level by sector
       fails a correct block.
     - Medium
     - The bench derives each window's level from the ``aclk`` edge that
       raises ``s_axi_bvalid`` and from t(w) + 212, and gives the model a
       level for each window.
     - ``random``: back-to-back sectors with writes near B's start.
   * - 28
     - The reset rules show only on ``llr_*`` with a window in flight, and
       the ``axi`` run decodes nothing. An RTL that also clears the held
       level on ``s_axi_aresetn`` would pass.
     - Medium
     - The reset cases run with traffic: ``s_axi_aresetn`` in mid-window at
       a level of 5, and a write during ``rst_n``.
     - ``random``, bit-exact against the model.
   * - 29
     - Ten new flops beside the ``llr_le*`` registers all take one leaf,
       which may go over 24 clock pins, and a ``LEVEL`` flop placed between
       its south and north loads stretches its ``aclk`` leaf.
     - Medium
     - Each flop goes next to a leaf of the right kind that stays at 24
       pins or fewer, and the data wire goes the distance.
     - Own clock report at every corner on the ECO's block.
   * - 30
     - The ECO's design file names patched sources that only make creates,
       so its checks fail on a clean checkout or are left out of CI.
     - Medium
     - A make target applies the series, and CI runs it before the ECO's
       design, bench, coverage and mutant checks.
     - CI on a clean checkout.
   * - 31
     - "Every other wire held" did not say how, and the router moves
       neighbours and clock trunks even when they are marked fixed. A goal
       on rerouted nets taken from a trial that disturbed a trunk would pass
       the same fault.
     - Low
     - Held nets become special nets, as in the base flow's ECO stage. The
       goal comes from the changed nets plus a stated margin, and the ECO
       fails if a clock net above the leaves is routed again.
     - ``nets_rerouted`` goal, own clock report on the ECO's block.
   * - 32
     - A blanket removal and refill of fill changes thousands of start
       cells, which the frozen placement counts.
     - Low
     - Only fill that overlaps a new cell's site is removed, and it is
       listed among the exceptions. The goals count cells without fill.
     - ``frozen`` placement and figures on the ECO's configuration.
