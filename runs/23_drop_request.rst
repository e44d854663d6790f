Run 23: the load request at a drop
==================================

Purpose
-------

A drop at a sector's check ends the load of its bank (``det_coef_bank``,
the bank compare in the drop branch). With that compare inverted,

.. code-block:: text

   old: if (load_bank == drop_bank)
   new: if (!(load_bank == drop_bank))

every run of the bench passed at commit cd602ab. This run adds the check
that the fault breaks, shows it failing on a copy of the RTL with the
change, and signs both blocks off again with the new bench. No RTL
changed.

What the fault does at the ports
--------------------------------

Every drop in the bench is made by an AXI reset that lasts past the check
at t(s) + 128, and at each of them the loader holds the request of the
dropped bank. With the compare inverted the request stays up, so when the
reset ends the loader copies the dropped sector's set into the freed bank.
The core starts no sector until ``CTRL.EN`` is written again, and that
write waits for the load, so the next sector's start clears the bank's
valid bit after the load and decodes with its own set: no LLR, status bit
or counter changes. What does change is the slave's answer: a transfer
presented in the first ``aclk`` cycle after the reset waits for the whole
load, 2 x ``NCTX`` + 4 ``aclk`` edges more than at the idle slave.

The compare's other outcome, a drop of a bank other than ``load_bank``
(the bank of the last request, held after the request falls), is reached
by no run: it is the one unreached ``else`` of ``det_coef_bank`` in the
coverage check of both blocks. A sector is dropped only when its bank's set
has not arrived by its check, so its load is then raised or still queued.
Raised, ``load_bank`` is its bank. Queued, the load waits behind a request
of the other bank that was up when the sector started (a queued load is
raised a few cycles after the request falls), so the other bank's sector
started earlier, at least 64 cycles earlier by the start spacing, and its
check came first and ended that request, by a done or by its drop; the
queued load is then raised, and ``load_bank`` is the dropped sector's bank
long before its own check. This is an argument from the RTL, not a proof,
and no test shows the outcome.

The check
---------

``read_after_drop`` in ``rst_axi`` reads ``ID`` in the first ``aclk`` cycle
after each AXI reset that outlasts a drop and fails unless the read is
accepted after as many edges as at the idle slave. It runs after the lone
sector dropped by a 100-edge reset and after the drops beside a decoding
sector on each bank (``drop_beside``). The specification now states that a
drop ends its bank's load, and that the loader is idle when an AXI reset
in which the sector was dropped ends (*Moorhen-DET detector macro*,
Coefficient banks and Resets).

.. code-block:: text

   bash tests/bench/run.sh                                   # released RTL
   RTL_DIR=<copy with the change> bash tests/bench/run.sh    # the fault
   NCTX=8 bash tests/bench/run.sh rst_axi                    # both, NCTX = 8

============== ========================== ===========================================
RTL            ``NCTX`` = 4               ``NCTX`` = 8
============== ========================== ===========================================
released       12 of 12 runs pass         ``rst_axi`` passes
with the fault ``rst_axi`` fails 3 times: ``rst_axi`` fails 3 times (21 edges against
               read accepted after 13     1), then its watchdog expires
               aclk edges against 1
============== ========================== ===========================================

The other eleven runs pass with the fault. The three failures are the lone
sector and the two drops beside a decoding sector:

.. code-block:: text

   rst_axi FAIL at edge 5735: read right after s_axi_aresetn past a drop of a lone sector accepted after 13 aclk edges, 1 when idle
   rst_axi FAIL at edge 6951: read right after s_axi_aresetn past a drop beside a decoding sector accepted after 13 aclk edges, 1 when idle
   rst_axi FAIL at edge 8265: read right after s_axi_aresetn past a drop beside a decoding sector, other bank accepted after 13 aclk edges, 1 when idle

The LLR clip block's bench patch takes the new line numbers of the base
bench and applies without offset or fuzz.

``signoff run --only lock,design,bench,coverage,mutants`` at commit 76f443c,
three threads, on each block:

============== ============================= =============================
Check          Base block                    LLR clip block
============== ============================= =============================
lock, design   pass                          pass
bench          16 of 16 items, 64 s          16 of 16 items, 66 s
coverage       pass, 99.68% of lines,        pass
               98.85% of branches
mutants        29 of 30 and 19 of 20,        29 of 30 and 19 of 20,
               the same two survivors        the same two survivors
============== ============================= =============================

The survivors are two of those that the README lists as open, both in
``det_coef_bank``: ``word_write`` stuck at 1 and ``load_done_bank ==
load_bank`` stuck at 1.

The bench runs above were repeated on the released RTL and on the copy with
the fault at commit 76f443c with the same results and the same three
failure lines at both sizes.

Whole sign-off
--------------

One ``make signoff NUM_CORES=12`` from a fresh clone at commit 76f443c, its
``build`` a link to a new, empty folder, with nothing run before it and
nothing stopped, adopted or run by hand while it ran:

.. code-block:: text

   git clone <repository> clean          # commit 76f443c
   ln -s <empty folder> clean/build
   cd clean && make signoff NUM_CORES=12

Started 19:24 UTC; the make's last line was written at 00:11:37, 17,229 s
(4 h 47 min) later, and the make exited 0 with both halves passed:

.. code-block:: text

   signoff-base: exit 0 after 5240 s, passed
   signoff-llr-clip: exit 0 after 8954 s, passed

==================================== ============ =====================================
Stage                                Elapsed      Note
==================================== ============ =====================================
Synthesis                            3 min 49 s
Floorplan                            32 s
Global placement                     7 min 47 s
Global routing with repair           20 min 44 s
Detailed routing                     1 h 15 min   30.0 GB peak (the router's figure)
Final report                         3 min 58 s
ECO stage and pin drawing            done 21:42   base block's signed-off database
Base half (sign-off, own scripts)    5,240 s      sign-off ended 22:03
Clip half                            8,954 s      patched synthesis and cone diff by
                                                  21:50, layout ECO by 22:41, sign-off
                                                  ended 23:13, own scripts by 00:11
==================================== ============ =====================================

Base block (``build/signoff_full``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 411 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS moorhen_det: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

LLR clip block (``build/signoff_llr_clip``), after ``llr_clip_except.py
--check`` found its frozen except list equal to the ECO's change report:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 282 s
   PASS  frozen       7 of 7 items passed, 421 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS moorhen_det_llr_clip: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone's folder, which has no locked
limits beside it. In the project's checkout at commit a2d47c2, ``signoff
run ... --only lock`` gave ``PASS lock 2 of 2 items passed`` on each
configuration, and ``signoff lock`` gave LOCK PASS.

============== ============================= =============================
Figure         Base block                    LLR clip block
============== ============================= =============================
coverage       99.68% of lines, 98.85% of    99.69% of lines, 98.89% of
               branches                      branches
unreached      the ``default`` arms of       the same three
branches       ``det_axi_regs`` and
               ``det_seq``, the ``else`` of
               the drop's bank compare
mutants        29 of 30, 19 of 20            29 of 30, 19 of 20
============== ============================= =============================

Every own script passed on both blocks, and no ``own check ... failed`` line
is in either half's log: clock report at SS, TT and FF, scan chain trace
and shift simulation, Liberty views with 0 of 4,040 values beyond 10 ps at
each corner, the two-instance report, hand-off SDC of both modes at three
corners, abutment of four instances, floorplan and pin order, SLVT share
(23.91% and 23.99%), idle power (8.56% on each) and the
four-state reset simulation.

The build folders of runs 21 and 22 are not on the machine of this run, so
the layouts were compared only with what the repository and run 22's record
hold:

- The ``record`` check compared the 20 recorded figures of each block with
  ``runs/signoff.csv`` and passed.
- Both signed-off GDS have as many records as in run 22 (12,123,077 on the
  base block, 12,233,222 on the clip block).
- The clip ECO's change report gives run 21's counts: 779 cells added, 439
  removed, none resized or moved, 1,403 nets routed in two rounds (58
  markers, then 0), setup +6.6 to +5.6 ps and hold +4.4 to +4.3 ps.
- ``make picture`` in the clip half drew the clip block's picture byte for
  byte equal to ``doc/images/routed_block.png``.

The figures of run 21 in the README, the integration notes and the release
notes therefore stand for this run too.

Not run
-------

No proof covers the unreached outcome of the compare; the argument above is
read from the RTL. The bench has no run at ``NCTX`` = 8 inside ``signoff``.
