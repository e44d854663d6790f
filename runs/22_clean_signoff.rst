Run 22: make signoff in one piece from a clean checkout
=======================================================

Purpose
-------

Run 21 built both blocks from an empty build folder, but in pieces: the
make was stopped once on a stamp change, and the LLR clip block's first
sign-off ran by hand (``runs/21_reset_mends.rst``). Run 22 is the one
``make signoff`` that the statement of work names as the sign-off gate: a
fresh clone of the repository at commit 607b655 in a folder of its own, its
``build`` a link to a new, empty folder, and nothing run before it.

.. code-block:: text

   git clone <repository> clean          # commit 607b655, no untracked files but the build link
   ln -s <empty folder> clean/build
   cd clean && make signoff NUM_CORES=12

Nothing was stopped, adopted or run by hand, and no file of the checkout
was edited while it ran.

Timeline
--------

Started 21:18:57 UTC; the make's last line was written at 01:22:55, 4 h 04 min
later, and the log holds no error line from make.

==================================== ============ =====================================
Stage                                Elapsed      Note
==================================== ============ =====================================
Synthesis                            4 min 32 s
Floorplan                            34 s
Global placement                     7 min 51 s
Global routing with repair           29 min 30 s
Detailed routing                     1 h 17 min   31.0 GB peak
Final report                         3 min 45 s
ECO stage and pin drawing            done 23:46   base block's signed-off database
Base half (sign-off, own scripts)    2,869 s      sign-off ended at 00:00
Clip half                            5,775 s      patched synthesis and cone diff by
                                                  23:52, layout ECO by 00:26, sign-off
                                                  ended 00:45, own scripts by 01:23
==================================== ============ =====================================

The two halves ran side by side after the ECO stage, each sign-off at eight
threads.

Results
-------

The make ends with both halves passed:

.. code-block:: text

   signoff-base: exit 0 after 2869 s, passed
   signoff-llr-clip: exit 0 after 5775 s, passed

Base block (``build/signoff_full``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 142 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS moorhen_det: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

LLR clip block (``build/signoff_llr_clip``), after ``llr_clip_except.py
--check`` found its frozen except list equal to the ECO's change report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 226 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS moorhen_det_llr_clip: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone's folder, which has no locked
limits beside it. In the project's checkout at the same commit, ``signoff
run signoff/moorhen_det.toml --only lock`` and the same for the clip
configuration each gave ``PASS lock 2 of 2 items passed``, and ``signoff
lock`` gave LOCK PASS.

Every own script passed on both blocks: clock report at SS, TT and FF,
scan chain trace and shift simulation (956 bits through each chain on the
base block, 962 on the clip block), Liberty views with 0 of 4,040 values
beyond 10 ps at each corner, the two-instance report, hand-off SDC of both
modes at three corners, abutment of four instances, floorplan and pin
order, SLVT share (23.91% and 23.99%), idle power and the four-state reset
simulation.

Reproduction of run 21
----------------------

At twelve threads every stage came out as in run 21. Compared with run 21's
build folder:

- ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb``
  have equal sha256 sums, and the global route guides are equal.
- The base flow's ``6_final.v``, the ECO stage's ``6_final.v``, DEF and
  SPEF, and the LLR clip block's ``6_final.v``, DEF and SPEF are equal
  with their date lines left out.
- Both signed-off GDS have the same records as run 21's (12,123,077 on the
  base block, 12,233,222 on the clip block); only the dates in the library
  and structure headers differ.
- The ECO stage's and the clip ECO's change reports are equal but for the
  paths of their start databases. The clip ECO's: 779 cells added, 439
  removed, none resized or moved, 1,403 nets routed in two rounds (58
  markers, then 0), setup +6.6 to +5.6 ps and hold +4.4 to +4.3 ps.
- ``make picture`` drew the clip block's picture byte for byte equal to
  ``doc/images/routed_block.png``.
- The ``record`` check compared the 20 recorded figures of each block with
  ``runs/signoff.csv`` and passed.

The figures of run 21 in the README, the integration notes and the release
notes therefore stand for this run too: setup +6.6 ps (base) and +5.6 ps
(clip) at SS, hold +4.4 and +4.3 ps at FF, 72.57 and 72.69 mW, clock
insertion 324.9 and 325.3 ps at SS, static drop 2.75% at the integration
notes' bump sites.

Not run
-------

- The clip stages' stamps still name absolute paths. In an empty build
  folder that makes no difference, but a second checkout in another folder
  on the same build folder builds the clip ECO again.
- ``make ir-sweep`` is not part of ``make signoff`` and was not run on this
  build; its figures are those of run 21 on the same layout.
