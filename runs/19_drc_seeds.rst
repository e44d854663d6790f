Run 19: the DRC deck on more of the die
=======================================

``signoff``'s ``drc`` check runs the kit's deck on a draw of the die's 10 um
windows: 59 of the 294 windows of this die (a grid of 14 by 21 windows of
9.72 um), chosen by ``--seed``. Each seed below ran on its own, with its own
output folder:

.. code-block:: text

   signoff run signoff/moorhen_det.toml -D variant=release11 --only drc --seed N -j 3 --out .../drc11_seedN
   signoff run signoff/moorhen_det_llr_clip.toml --only drc --seed N -j 3 --out .../drc12_seedN

The variant ``release11`` points ``files.odb`` at the base block's database and
``files.gds`` at its stream before the pin stage (``6_1_merged.gds``), which is
release 1.1's GDS: run 16 rebuilt release 1.1's block stage by stage, and the
pin stage is the only step after it. ``flow/scripts/drc_windows.py`` finds
the window of each clip that the check wrote and counts the windows that the
seeds drew together. It fails when a folder holds no window or when two
clips fall in one window.

Release 1.1's block
-------------------

Eight seeds drew 200 different windows of the 294 (68.0%), and the deck
found no marker beyond the rules that stock blocks break, in any of them:

==== ======= ======= ================================= ===========
Seed Windows Result  Markers of stock rules (rules)    Minutes
==== ======= ======= ================================= ===========
1    59      PASS    68,700 (15)                       22
2    59      PASS    69,130 (16)                       17
3    59      PASS    68,264 (17)                       19
4    59      PASS    69,022 (15)                       20
5    59      PASS    69,280 (14)                       22
6    59      PASS    69,840 (15)                       22
7    59      PASS    69,718 (16)                       18
8    59      PASS    68,533 (17)                       18
==== ======= ======= ================================= ===========

.. code-block:: text

   $ flow/scripts/drc_windows.py 136.08 204.12 .../drc11_seed1 ... .../drc11_seed8
   union: 200 of 294 windows (68.0%), grid 14 x 21

Each seed ran at three threads beside the ECO run, which is why a seed took
18 to 22 minutes. The 94 windows that no seed drew were not checked.

Release 1.2's block
-------------------

On the LLR clip block of run 20 (its pinned GDS), seeds 1 and 2 ran beside
its sign-off, whose own draw without a seed adds a third set:

==================== ======= ======= ================================= ===========
Draw                 Windows Result  Markers of stock rules (rules)    Minutes
==================== ======= ======= ================================= ===========
seed 1               59      PASS    68,818 (16)                       41
seed 2               59      PASS    69,697 (16)                       41
sign-off, no seed    59      PASS    69,914 (16)                       20
==================== ======= ======= ================================= ===========

.. code-block:: text

   union: 129 of 294 windows (43.9%), grid 14 x 21

The three draws cover 129 windows (43.9%), all clean. More seeds of this
block were not run before these records were written, so less than half of
its die has been through the deck. The seeds ran at two threads on a loaded
machine, hence their 41 minutes.
