Run 17: surviving mutants of the base bench
===========================================

The mutant check of the base block (``signoff run signoff/moorhen_det.toml
--only mutants --seed N``) passed its bars at seeds 1, 2 and 3, but left
seventeen survivors, sixteen of them different. Each was applied by hand
to a scratch copy of ``rtl/`` and run on the bench. Eight are now caught by
new checks in existing bench runs, five are shown by proofs under
``tests/formal`` (*Mutant proofs*) to change no output, and three still
survive. The bench keeps its twelve runs.

Where the tool reports a mutant inside a loop or a generate block, it sits in
one unrolled copy only. The hand copies follow that. The ``drop_bank``
mutant of the queue clear, for example, was tried on each of the five queue
entries, and the version that inverts all five at once is caught by the old
bench already.

Killed by the bench
-------------------

============================== ==== ==========================================
Mutant                         Seed Cause and new check
============================== ==== ==========================================
det_seq.sv:200, hold_wait      3    A first step seen in the cycle in which
stuck at 0 in ready_step            ``CTRL.EN`` falls starts a sector that is
(control)                           never captured. No run cleared EN next to
                                    a start. The protocol run now clears EN at
                                    17 offsets around a sector's first step,
                                    and each sector must be decoded in full or
                                    give nothing, with one change over the
                                    sweep.
det_coef_bank.sv:58, valid[1]  2    Every drop of the bench was on bank 0. The
stuck at 1 in drop (control)        AXI reset run now drops a four-window
                                    sector while another sector decodes, once
                                    on each bank.
det_seq.sv:377, drop_bank      2    No drop came while another sector was in
inverted in the queue clear of      flight, so the wrong entries were empty.
one entry (control)                 The same two drops catch it at every
                                    entry.
det_seq.sv:216, sector_start   2    Every dropped sector had one window. The
stuck at 1 in window_live           dropped sectors of the new check have
(control)                           four, and their later windows must not
                                    run.
det_seq.sv:558, drop_count[10] 3    ``DROP_COUNT`` never passed 1024. The AXI
stuck at 0 in the increment         reset run now drops 1030 sectors in all
                                    and reads the count.
det_axi_regs.sv:115, load_read 2    The loader restarts once and holds
inverted for loading (control)      ``loading`` until the request falls, so a
                                    waiting transfer is accepted three
                                    ``aclk`` edges late. The bench allowed 2 x
                                    ``NCTX`` + 8 edges. The specification now
                                    gives the exact edge, 2 x ``NCTX`` + 5
                                    after the one that takes the request, and
                                    the AXI run checks it.
moorhen_det.sv:459, bit 3 of   1    The start metric of state 15 of a one-step
branch 63 inverted in the           last window is picked from the wrong
acquisition's init compare          branch when branch 63 lies within 8 of the
                                    smallest. Only 2 of 400 random sectors of
                                    65 steps show it. The new ``boundary``
                                    vectors hold 32 sectors of 65 steps, two
                                    for each state, whose two smallest branch
                                    metrics lie at most 8 apart and whose
                                    first window changes when the larger one
                                    is taken. The gaps run sends them.
det_acs.sv:122, bit 0 of       3    A sum one above an even sum wins the
~sum[j] stuck at 0 (u_acq_acs,      compare. Only a short last window lets one
state 12, candidates 0 and 3)       acquisition step reach a boundary
                                    unchanged. The boundary vectors add 136
                                    sectors of 66 steps, one for each state
                                    and ordered pair of its branches whose
                                    sums are one apart (the smaller even) and
                                    the two smallest, and whose first window
                                    changes when the boundary takes the
                                    larger.
============================== ==== ==========================================

Before and after, on a hand-mutated copy. Before means all twelve runs of the
bench as it was, or the tool's verdict where marked, and after the run named:

=========================== ======================= ====================================
Mutant                      Bench before            New bench
=========================== ======================= ====================================
``hold_wait``               passes                  protocol fails (LLR -32/1 for 31/31)
``valid[1]``                passes                  rst_axi fails (unexpected LLRs)
``drop_bank``, entries 0-4  passes (tool)           rst_axi fails at every entry
``sector_start``            passes                  rst_axi fails (unexpected LLRs)
``drop_count[10]``          passes                  rst_axi fails (DROP_COUNT 6, not 0x406)
``load_read``               passes                  axi fails (accepted at edge 2631, not 2625)
acquisition init compare    passes                  gaps fails (3 sectors, step 63)
acquisition ACS compare     passes (tool)           gaps fails (1 sector, step 63)
=========================== ======================= ====================================

Proved unable to change an output
---------------------------------

============================== ==== ==========================================
Mutant                         Seed Property the reader proof proves
============================== ==== ==========================================
det_seq.sv:216, drop_bank ==   1    A drop check never meets the start of the
capture_bank stuck at 1             next window of a live sector, the only
(control)                           cycle in which the two differ.
det_seq.sv:352,                3    While a first window is at age 75 no
!queue_window[i].first stuck        acquisition lies between its init and its
at 1 in hit_acq_init                boundary copy.
det_clock_gate.sv:9, test_en   2    The acquisition holds no valid bit and has
of the acquisition gate stuck       no read, init or boundary copy while its
at 1                                gate is closed.
det_win_buf.sv:119, bit 2 of   2    The first acquisition edge after a unit
the reset value of acq_held         reset is at age 65, so the stale step
                                    reaches the ACS at age 71, before the
                                    window's init at 75.
det_alpha_buf.sv:46, wr_req    1    After FLUSH the stale request writes one
without its reset                   alpha address until the forward gate opens
                                    at age 129, before any window's forward
                                    writes and with no alpha read.
============================== ==== ==========================================

All five are properties of the RTL that the reader proof now proves by
k-induction with its queue lemmas (44 s), and the last step from each
property to the outputs is read from the RTL. Each of the five properties was
run once on a sequencer that breaks it, and none of those runs passed.

Still surviving
---------------

``det_coef_bank.sv:69``, ``rst || flush`` stuck at 0 for ``load_bank`` (seeds
1 and 2), lets the load bank change during a reset or FLUSH. Every request
sets it again and the loader reads it only from a request, with one
exception. A drop in the cycle that raises the first request after a FLUSH
compares the drop bank with the old load bank to cancel the request. The
real sequencer never meets that cycle, because a started sector's request
rises within a few cycles and its drop check comes 127 cycles after the
start. A bank proof beside the others fails without that rule, as it
should. With the rule as an assumption it passed once in under a minute,
but later runs of the same proof ran 15 and 25 minutes without a verdict,
so it is not kept.

``det_seq.sv:279``, the value after ``if (window_start)`` inverted for
``capture_bank`` (seed 2, control), makes ``capture_bank`` toggle in every
cycle outside a unit reset. It holds the right bank at each window start and
at the drop check of the sector being captured, so it can differ only when a
sector is dropped while a later sector is captured. That needs a second
sector to start while the first one's load is held past its check, and only
an AXI reset holds a load that long. The reset clears ``CTRL.EN``, and the
write that sets it again is accepted only after the load, so the later sector
cannot start in time. No proof was written, because the argument runs through
the AXI slave and the loader over 128 cycles, which the reader proof cuts
out.

``det_coef_bank.sv:109``, ``word_we`` stuck at 1 in ``word_write`` (seed
2), writes the loader's word registers into the banks in every ``aclk``
cycle. Outside a load these repeat the word that the loader wrote last, and
after a new load has started they put stale data into the bank being loaded,
whose valid bit is low until the load has written every word again. So we
expect it to change no LLR, as for the word_write proof. A bank proof of it
did not close. With the free sequencer ``abc pdr`` found runs that the real
sequencer never makes (a start on a bank whose load still runs, a release
before the load ends), and with those ruled out by assumptions it ran 30
minutes without a verdict, so no proof of it is kept.

The hand copies of these three and of the five proved mutants pass all
twelve runs of the new bench, as they should.

Checks and figures
------------------

The three seeds were run again on the final bench (commit 432d109, ``signoff
run signoff/moorhen_det.toml --only mutants --seed N -j 2`` in a clean clone).
The tool knows nothing of the proofs, so it still lists the five proved
mutants beside the three that survive:

==== ============================ ============================ ==============================
Seed All, before and after        Control, before and after    Survivors after
==== ============================ ============================ ==============================
1    27 to 28 of 30 (90 to 93%)   19 to 19 of 20 (95%)         coef_bank:69, alpha_buf:46
                                                               (proved), seq:216 (proved)
2    26 to 26 of 30 (86.7%)       15 to 19 of 20 (75 to 95%)   coef_bank:109, win_buf:119
                                                               (proved), clock_gate:9
                                                               (proved), coef_bank:69,
                                                               seq:279
3    27 to 29 of 30 (90 to 97%)   19 to 20 of 20 (95 to 100%)  seq:352 (proved)
==== ============================ ============================ ==============================

The tool's lines of the final runs:

.. code-block:: text

   seed 1 all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   seed 1 control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   survivor 1 (all): rtl/det_coef_bank.sv:69: 'rst || flush' stuck at 0 as the condition of 'if (rst || flush) begin', in the logic of u_banks.load_bank
   survivor 9 (all): rtl/det_alpha_buf.sv:46: u_alphas.g_ram[0].u_ram.rst stuck at 0 as the condition of 'wr_req <= 1'b0;', in the logic of u_alphas.wr_req
   survivor 105 (control): rtl/det_seq.sv:216: 'drop_bank == capture_bank' stuck at 1, in the logic of u_seq.window_live
   seed 2 all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   seed 2 control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   survivor 5 (all): rtl/det_coef_bank.sv:109: u_axi.word_we stuck at 1 in 'word_we && aclk_first', in the logic of u_banks.word_write
   survivor 7 (all): rtl/det_win_buf.sv:119: bit 2 of a constant inverted in 'if (rst) begin', in the logic of u_windows.acq_held (Yosys's $mux, pin B, bit 2 of 3)
   survivor 10 (all): rtl/det_clock_gate.sv:9: u_gate_acq.test_en stuck at 1 at pin SE of u_gate_acq.u_icg
   survivor 17 (all): rtl/det_coef_bank.sv:69: 'rst || flush' stuck at 0 as the condition of 'if (rst || flush) begin', in the logic of u_banks.load_bank
   survivor 103 (control): rtl/det_seq.sv:279: the value after 'if (window_start) begin' inverted in 'if (unit_rst) begin', in the logic of u_seq.capture_bank
   seed 3 all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   seed 3 control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   survivor 15 (all): rtl/det_seq.sv:352: '!queue_window[i].first' stuck at 1, in the logic of u_seq.hit_acq_init

Each run's bars are 85% of all and 70% of control mutants, and each run also
counts one mutant that the tool proves equivalent. Seed 2's all-mutant score
stays at 26 because its four kills were all control mutants. The
whole bench passes (``signoff run ... --only
lock,design,bench -j 2``: lock, design and bench PASS, 12 of 12 runs). The
runs take 47 s at two cores on the loaded machine, about 4 s of simulation
in all, where the AXI reset run grew from 11,031 to 172,033 cycles (the 1,030
drops), protocol from 6,439 to 13,911 and gaps from 27,695 to 56,487.
``bench_cycles`` (workload) is unchanged at 3,627. ``bash tests/formal/run.sh``
gives every proof its expected verdict.

The LLR clip patches still apply without fuzz (``make llr-clip-sources``).
The testbench patch first applied with offsets in
``tb/moorhen_det_tb_tests.svh`` and has since been rebased, and it now applies
without them. With the current patches the clip block's bench passes all
twelve runs, new checks included. An earlier patch set failed highsnr and
random at clip levels 31 and 21, with the old testbench as well.
