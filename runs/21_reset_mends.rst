Run 21: both blocks laid out again with the reset mends and the aclk offset
===========================================================================

Release 1.2 had three RTL faults at resets, none of which the bench saw,
and its sign-off left the offset between the ``clk`` and ``aclk`` pins and
the bump grid's alignment open. The mends change RTL and constraints, so
both blocks were laid out again: the base flow from synthesis, and the LLR
clip ECO on the new base block.

Changes
-------

=========================================== =====================================================
Fault                                       Mend
=========================================== =====================================================
``rst_n`` released inside a sector on lane  ``lane_hold`` leaves reset set, so the framing holds
0 started a fragment or set ``ERR_NOSTART`` ``WAIT_LOW`` in the first cycle after the reset, whose
                                            capture register holds no sampled step
A ``PRED`` write cut by ``s_axi_aresetn``   the SRAM request is gated by the AXI reset, as every
after its ready rose still wrote the SRAM   register write already was
The spacing assertion fired after power-up  it reads ``capture_entry`` only once a window start
(``capture_entry`` 5 to 7, no reset)        since the reset has set it (``entry_set``, a flop that
                                            only the assertion reads)
Paths between ``clk`` and ``aclk`` were     ``moorhen_det_common.sdc`` adds a 15 ps offset each
timed for aligned pins only                 way: 43 ps setup and 23 ps hold uncertainty between
                                            the clocks, in both modes
=========================================== =====================================================

Each fault has a case in the bench that fails on commit ec8a4a9 and passes
on the mended RTL, at ``NCTX`` = 4 and 8 (``tests/bench/run.sh``). In
``rst_core`` the reset is released at each step from 0 to 67 of an 80-step
sector on each lane. On the old RTL lane 0 went wrong at all 68 steps: step
0 and step 64 started a sector, and the other 66 set ``ERR_NOSTART``. In
``rst_axi`` reads and writes of four ``PRED`` words are cut from one edge
before the ready edge to one edge after the handshake. The old RTL wrote
every word whose cut came one edge after the ready edge:

.. code-block:: text

   read of 638 after a write cut by s_axi_aresetn from its ready edge + 1: 92ff7173 ..., expected 6d00008e

``rst_both`` now starts from random flops (``+verilator+rand+reset+2
+verilator+seed+44``) and sends the first sector since power-up on lane 3.
The old RTL stops there on the assertion
(``det_seq: window starts less than 64 cycles apart``). Only 5 of 200 seeds
show the fault, and 28 of 200 stop the run at the first clock edge on both
RTLs, on assertions in ``det_acs`` and the SRAM wrappers that the power-up
value of the core reset register lets through. Seed 44 avoids those.

The sign-off bench took 3.1 s for all twelve runs (2.1 s before), with
coverage unchanged at 99.7% of lines and 98.9% of branches. Mutants
catch 29 of 30 and 19 of 20 on both blocks.

Base block
----------

``make signoff NUM_CORES=12`` started at commit 6a45396 on a new machine
with an empty build folder. Synthesis took 4 minutes, global placement 9,
the clock tree 4, global routing with its repair 29 and detailed routing
1 h 20 min (30.3 GB peak), the final report 5 and the ECO stage 15.

==================================== ============================ ============================
Figure                               Run 16                       Run 21
==================================== ============================ ============================
Global route wire length             571,375 um                   573,034 um
Hold buffers                         3,779                        3,802
Detailed route markers               20,280 to 0                  20,471 to 0
ECO stage                            2 added, 4 resized, 4 moved  1 added, 4 resized, 3 moved
ECO nets routed again                102, 88 of them held nets    39, 31 of them held nets
Setup and hold before the ECO stage  not recorded                 +4.6 ps, +8.2 ps
Setup and hold after the ECO stage   +11.9 ps, +7.8 ps            +6.6 ps, +4.4 ps
==================================== ============================ ============================

When the side-by-side part of ``make signoff`` started, the stamp of the
synthesis stage had changed: ``design.json`` was a synthesis input as a
whole, and the new ``rst_both`` plusarg had changed it after synthesis had
run. The make was stopped once synthesis had cleared its own results. The
stamp compared the rest of the inputs unchanged (the old stamp with only
``design.json``'s hash put back has the hash that the floorplan stamp
records), synthesis was run again by hand, and ``1_synth.odb`` came out
byte for byte equal to the one that the floorplan was built from (sha256
cc7996d1...). The stamps now hash ``design.json`` without its bench part
(``mk/stage.sh``, with a case in the stamp test), and the stamps of the
existing results were written again by ``make eco ADOPT=1``, which ran
nothing but the pin drawing.

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` then signed the base
block off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 196 s
   PASS  ir           2 of 2 items passed, 584 s
   PASS  drc          3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 894 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moorhen_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is inside ``clk`` (``fwd_join_bank`` to
``u_fwd_join.error_2[0][17]``, +6.6 ps), short of the 10 ps aim where run
16 had +11.9 ps. The worst hold is +4.4 ps at FF. The paths between the
clocks, timed with the offset, close with room (openroad on the final
database and SPEF):

======================== ============ ============ ============ ============
Paths                    Setup, SS    Hold, SS     Setup, FF    Hold, FF
======================== ============ ============ ============ ============
``aclk`` to ``clk``      +25.9 ps     +67.6 ps     +386.2 ps    +22.2 ps
``clk`` to ``aclk``      +245.8 ps    +29.1 ps     +496.7 ps    +10.5 ps
======================== ============ ============ ============ ============

Clock report (``make clock-report``): insertion 324.9 ps at SS (322.4 ps in
run 16), skew 54.2 ps (40.8 ps), clock pin slew 59.7 ps against the 60 ps
target. The ``aclk`` registers that launch into ``clk`` see their clock at
308.5 ps at SS, and the 690 ``clk`` registers that capture from them at
295.9 ps.

LLR clip block
--------------

The clip patch applied unchanged to the mended sources. On the new base
synthesis the cone diff found the same 19 changed and 15 new registers,
but a larger cone:

.. code-block:: text

   Registers compared: 6393, changed: 19, new: 15, removed: 0
   Proofs: structural 3395, simulation 15, sat_equal 3881, sat_different 4, undecided 0
   Cells added: 760 gates and 15 flops, dead in the base netlist: 447

The ECO repaired setup on placement estimates to 30 ps instead of 12,
since run 20's clip paths came out of extraction 19 ps below their
estimates and now also carry the 15 ps offset. It took 42 minutes at six
threads and routed 1,403 nets in two rounds (58 markers, then 0), 21 of
them start nets over new cells' metal and 401 held nets freed by the first
round. No start cell moved or changed size. Its own extraction reads setup
+5.6 ps and hold +4.3 ps, and the clip paths (``LEVEL`` into ``llr_le*``,
the worst path from ``aclk`` into ``clk``) keep +17.2 ps beyond the offset,
where run 20 had +0.3 ps without it.

The frozen except list names removed gates of the synthesis, so it was
written again from the change report (``llr_clip_except.py``), and the
size goals by the configuration's own rule from the new cone diff: at most
814 cells added (775 and 5%) and 447 removed. The first ``make signoff``
stopped the clip half at ``llr_clip_except.py --check``, as it should, and
ran the clip block's own scripts. The sign-off then ran with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 262 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS moorhen_det_llr_clip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================== ============================ ============================
Figure                   Run 20                       Run 21
======================== ============================ ============================
Cells added, removed     747, 418                     779, 439
Nets rerouted (signoff)  1,708                        1,780
Setup at SS              +0.3 ps (clip path)          +5.6 ps (start path), clip paths +17.2 ps
Hold at FF               +3.3 ps                      +4.3 ps
Clock insertion, skew    324.5 ps, 40.9 ps            325.3 ps, 54.3 ps
======================== ============================ ============================

Bump grid
---------

The drop check feeds each rail at bump sites 50 um apart, placed for the
first instance. The other instances of the row see that grid at other x
offsets, since the instance pitch of 136.08 um is not a multiple of 50 um.
On the floorplan of this run, ``make ir BUMP_X=46.76`` (the fourth
instance's offset) read 3.49% on VDD at SS against 1.93% at the analysed
offset. A denser M8 and M9 mesh was tried on copies of the floorplan before
placement went on: straps of 3 um are refused by pdngen (2 um at most),
straps 0.4 or 0.6 um apart break the deck's 1 um spacing between wide
straps (M8.S.8, M9.S.8), and 2 um straps 1.04 um apart took the worst
offset only to 2.85% in the estimate, about 3.3% once scaled by the ratio
between sign-off and estimate at the analysed offset. The grid was left as
it was, and the integration notes now give the bump sites that each
instance needs.

``make ir-sweep`` then ran the sign-off's drop check on the routed base
block with the grid moved along x over one period (``bump_sites.py``
writes each configuration, VSS 25 um east of VDD, rows unchanged):

.. code-block:: text

    VDD bump x (um)   VDD %  VDD mV   VSS %  VSS mV
               5.00    2.01    14.1    2.75    19.3
              11.96    2.16    15.1    3.22    22.5
              18.92    2.55    17.8    3.63    25.4
              25.88    2.56    18.0    2.16    15.1
              32.84    2.96    20.7    2.08    14.6
              39.80    3.38    23.7    2.35    16.4
              46.76    3.82    26.7    2.36    16.6
              53.72    2.01    14.1    2.75    19.3
   worst: 3.82% (26.7 mV) on VDD with VDD bumps at x = 46.76 um, limit 3.0%

At 53.72 um (3.72 um in the period) every bump lands on the same straps as
at 5 um. Every worst point lies at the west window RAMs.

The runs of ``make signoff``
----------------------------

=========================================== ============= ======================================================
Run                                         Commit        Result
=========================================== ============= ======================================================
``make signoff NUM_CORES=12``               6a45396       base flow and ECO stage built; stopped when the
                                                          synthesis stamp changed (above)
``make signoff NUM_CORES=12``               b2dfb81       base block SIGNOFF PASS (28 checks, recorded), own
``SIGNOFF_FLAGS=--record``                                scripts pass; clip ECO built, its half stopped at the
                                                          except check as it should, clip own scripts pass
``signoff run ... --record`` (clip)         13c32e5       SIGNOFF PASS (29 checks, recorded)
``make signoff NUM_CORES=12``, clean tree   7889b03       base block SIGNOFF PASS (29 checks, record compared),
                                                          own scripts pass, exit 0 after 3,109 s; clip half
                                                          stopped after the ECO (below)
``make signoff-llr-clip`` (12 threads)      33b9a1b       SIGNOFF PASS (30 checks, record compared), own
                                                          scripts pass, exit 0 after 52 minutes
=========================================== ============= ======================================================

The clip half of the third run built the clip ECO again, because a ``make
-n`` from a second checkout on the same build folder had run the cone diff
for real (``mk/stage.sh`` ran any command that was not a make, now mended)
and rewritten ``patch.json`` with that checkout's paths. The ECO came out as
before: 779 cells added, 439 removed, 1,403 nets routed, setup +5.6 ps and
hold +4.3 ps. ``mk/stage.sh`` had been edited while the ECO ran, and the
shell that waited on it went on reading the edited file and stopped with a
syntax error before it wrote the stage's stamp. The stamp was written for
the finished results (``MOORHEN_ADOPT=1 make llr-clip-layout``, which also
drew the pins again), and the clip half ran once more on its own.

Not run: ``make signoff`` in one piece from a clean checkout with an empty
build folder. Its first half was run here (the first two rows), and its
stages reproduce from their stamps, but the clip stages' stamps name
absolute paths, so a checkout in another folder builds the clip ECO again.
