Moorhen-DET flow runs
=====================

These are the runs of the physical flow that decided something. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty. Up to run 07 clocks are ideal, parasitics are placement
estimates and hold is at the fast corner. From run 09 on, a sign-off row
gives the figures of the whole ``signoff`` run: extracted parasitics,
propagated clocks, and the worst hold of all corners. Overflow is that of
global routing.

===================================== =================== ========== ========== ========== ======== ======= ================
Run                                   Stage reached       WNS (ps)   TNS (ps)   Hold (ps)  Overflow DRC     Cell area
===================================== =================== ========== ========== ========== ======== ======= ================
01 Synthesis settings                 synthesis           +170 [1]_  0          n/a        n/a      n/a     10,080 um2
02 Pin bands as partial blockages     detailed placement  n/a        n/a        n/a        n/a      n/a     stand-in
03 Power grid (IR drop)               placement           n/a        n/a        n/a        n/a      n/a     n/a
04 Placement, revision 1              detailed placement  -53.2      -1,418     -12.0      0        n/a     10,598 um2
04 Setup repair added, revision 2     detailed placement  +0.8       0          -12.7      0        n/a     10,675 um2
04 Setup repair, revision 3 (latest)  detailed placement  +2.0       0          -11.9      0        n/a     10,654 um2
05 Alpha channel, revision 3          trial global route  +2.0       0          -11.9      0        n/a     10,654 um2
06 CI target and check faults         global placement    n/a        n/a        n/a        n/a      n/a     n/a
07 Stock clock tree                   global route        -229       -51,000    n/a        0        n/a     n/a
08 Own clock tree                     clock tree repair   -22 [2]_   n/a        +9.8       n/a      n/a     n/a
09 Routing, first whole sign-off      GDS, sign-off       -1.6       -1.7       -5.9       0        0       11,154 um2
09 ECO on the routed block            detailed route      n/a        n/a        n/a        n/a      n/a     stopped
10 Closure run, clean checkout        global route        -18.7 [3]_ -140       +20.0 [3]_ 0        n/a     15,752 um2 [4]_
10 Closure run, names-only ECO        GDS, sign-off       -9.2       -37.5      +1.7       0        6 [5]_  11,852 um2
10 ECO, untouched wires held          detailed route      n/a        n/a        n/a        n/a      7       stopped
10 ECO in rounds (``eco10``)          GDS                 +2.1 [6]_  0          +5.4 [6]_  0        0 [7]_  2 cells added
11 Release run, clean checkout        GDS, sign-off       +6.6       0          +10.1      0        0       11,329 um2
11 ECO (``eco``)                      GDS, sign-off       +6.8 [6]_  0          +7.8 [6]_  0        12 [8]_ 2 cells added
12 ECO in ``make signoff``            GDS, sign-off       +6.6       0          +7.8       0        0       2 cells added
12 Trial ``eco_b``, setup to 12 ps    GDS                 +11.9 [6]_ 0          +7.8 [6]_  0        0 [7]_  2 cells added
13 ``make signoff``, clean checkout   GDS, SIGNOFF PASS   +11.9      0          +7.8       0        0       11,329 um2 [9]_
14 ``make signoff``, own scripts      SIGNOFF PASS, own   +11.9      0          +7.8       0        0       run 13's block
15 Clean rebuild of v1.1              SIGNOFF PASS, own   +11.9      0          +7.8       0        0       11,329 um2
16 Base block, empty build folder     SIGNOFF PASS, own   +11.9      0          +7.8       0        0       11,329 um2
19 DRC, 8 seeds of v1.1's GDS         drc only            n/a        n/a        n/a        n/a      0 [10]_ 200 windows
20 LLR clip ECO, first run            GDS, trial sign-off -131.4     -1,210     +7.4       n/a      14 [*]_ 743 cells added
20 LLR clip ECO, second run           GDS, SIGNOFF PASS   +0.3       0          +3.3       n/a      0       11,363 um2
21 Base block, reset mends, offset    SIGNOFF PASS, own   +6.6       0          +4.4       0        0       11,391 um2
21 LLR clip ECO on run 21's base      SIGNOFF PASS, own   +5.6       0          +4.3       n/a      0       11,428 um2
22 Base block, one clean make         SIGNOFF PASS, own   +6.6       0          +4.4       0        0       11,391 um2
22 LLR clip block, same make          SIGNOFF PASS, own   +5.6       0          +4.3       n/a      0       11,428 um2
23 Base block, new bench, clean make  SIGNOFF PASS, own   +6.6       0          +4.4       0        0       11,391 um2
23 LLR clip block, same make          SIGNOFF PASS, own   +5.6       0          +4.3       n/a      0       11,428 um2
===================================== =================== ========== ========== ========== ======== ======= ================

.. [1] Without wires, before placement.
.. [2] Flow SDC with ``scan_en`` free; all of it on clock gate test enables.
.. [3] After repair at global routing, flow SDC; the setup figure is on clock gate
   test enables, a path that neither sign-off mode has.
.. [4] Design area after global routing, taps and SRAMs included (59% of the core).
.. [5] Router markers (Rect_Only on M5 at the clock pins); the sign-off deck also
   found 14 M5.W.3 markers of the clock rule's width.
.. [6] The ECO's own extracted figures with the flow SDC; no sign-off of ``eco10``.
.. [7] Router markers after the second round.
.. [8] Shapes of the database missing from the GDS (``gds/wires`` of ``drc`` and
   ``lvs``); the router left none.
.. [9] ``signoff`` cell area after the ECO stage, which added 2 buffers and
   resized 4 cells.
.. [10] Markers beyond the rules that stock blocks break, on 200 of the 294
   windows; the other windows were not checked.
.. [*] Shorts that ``lvs`` found between held start wires and the new flops'
   M2; the router reported none.

Run 02 failed in detailed placement (DPL-0033) and led to soft blockages.
Run 03 ended at a drop of 1.96% on VDD and 2.42% on VSS at the slow corner,
against 3%. Revisions 1 to 3 are the RTL as it stood at each run. Hold is
repaired only after the clock tree, so the negative hold figures are
expected at this stage.

The databases of the latest run are under
``build/flow/results/asap7/moorhen_det/base`` (the flow's stages) and
``.../eco`` (the ECO stage, the block that is signed off), the reports of
this page under ``build/flow/reports/asap7/moorhen_det/base``
(``3_place_timing.rpt``, ``timing_moorhen_det_func.rpt``, ``ir/`` and
``channel/``) and ``.../eco`` (``eco_changes.rpt``, the clock reports).

Runs 17 and 18 ran only the bench, coverage and mutant checks, and have no
row here. The LLR clip block's results are under ``.../llr_clip`` (its
change report ``eco_llr_clip_changes.rpt``), and the patched sources and the
cone diff under ``build/eco/llr_clip``.

``signoff.csv`` holds the main figures of the latest whole ``signoff`` run of
each block.
It is written by ``signoff run signoff/moorhen_det.toml --record``, and the
check ``record`` compares later runs with it.
