Run 11: release run from a clean checkout
=========================================

The flow ran once with ``make signoff NUM_CORES=12`` in a fresh clone at
commit ebdff77, from an empty build folder, followed by the whole sign-off
and the own scripts. Every stage read the same commit. Against run 10 it
carries the clock tree stage of the seven trials (a 60 um wire cut once the
SRAMs are joined, the gates' clock nets split at six, the port nets on the
default rule) and three changes aimed at the misses that run 10 left:

=============================== ==================================================================
Change                          Aimed at
=============================== ==================================================================
``synth -nordff``               ``rtl``: ``memory_dff`` had pulled the low bits of ``error_2`` into
                                the read port of the square table, and ``memory_map`` rebuilt
                                them as 672 unnamed data flops behind the table
Clock rule ``clock_1w2s``       M5.W.3 and the rect-only markers: minimum width, double spacing
``scan_en`` at the clock edge   setup: at 470 ps its paths into the clock gate test enables missed
in the flow SDC                 by up to 32 ps, and repair at global routing chased them for
                                2,600 iterations instead of the real paths
=============================== ==================================================================

Synthesis
---------

With ``-nordff`` every flop keeps its RTL name: 6,393 flops and none with a
generated name, against 6,585 and 672 in run 10. The square tables are now
logic after the ``error_2`` flops, where the RTL puts them, and the netlist
is smaller (81,406 cells and 13,754 um2, against 84,622 and 14,131 um2).

Clock tree
----------

.. code-block:: text

   [INFO FLW-0962] Target sink arrival 322.5 ps
   [INFO FLW-0964] Root padding: 39 buffers of BUFx4_ASAP7_75t_L
   [INFO FLW-0965] Leaf trimming: 416 buffers
   after legalisation, clk: 6245 sinks, late 297.9 to 337.3 ps, early 154.1 to 186.3 ps
   after legalisation, aclk: 155 sinks, late 307.5 to 326.4 ps, early 155.4 to 169.4 ps

These are placement estimates at SS. The spread of the late arrivals at the
``clk`` sinks is 39.4 ps, against 79.0 ps in run 10. On run 10's routed
block the same estimate was 20.3 ps later than the extracted arrival on
average over its 476 leaves, with a spread of 4.8 ps, so the estimate ranks
the leaves well and its offset is common to all of them. Repair after the
tree ended at +1.5 ps of setup and +9.9 ps of hold with 3,081 hold buffers
(run 10: 3,938). The stage took 7 minutes (run 10: 36).

Global route
------------

The clock rule went on 1,167 nets. Global routing had no overflow at 21.6%
of the resources and 571 mm of wire (run 10: 22.6% and 598 mm). Repair to
15 and 20 ps took 41 minutes (run 10: 70): setup reached +15.2 ps in its
own pass and hold +20.0 ps with 3,779 more buffers. The report after the
incremental route gives +12.7 ps of setup.

ECO stage on run 10's block
---------------------------

While run 11 was placing and routing, ``make eco`` ran on run 10's routed
block with mended names (variant ``names``, results as variant ``eco10``)
at three threads. The first attempt stopped in the incremental global route
(GRT-0116): the router counts the wires of the routed block as blockages,
so the two nets of two new hold buffers made an overflow of 1 on one M2
tile. The route now allows that overflow and prints it, since its guides
only lead the detailed route, whose markers decide. The second attempt
routed clean, but its database had lost 148,000 of the router's
minimum-area patches: extraction orders every wire again and drops them.
``extracted_parasitics`` now takes the patches before extraction and puts
back those that are missing (FLW-0977). The third attempt, with both fixes
(commit 94b8bf8), ran through:

.. code-block:: text

   Slack, extracted (ps)                  before      after
   setup WNS                                -9.2        2.1
   setup TNS                               -37.5        0.0
   hold WNS                                  1.7        5.4

   Route round                        violations nets freed
   1                                           1         19
   2                                           0          0

It added two hold buffers, swapped two cells to SLVT and sized one buffer
up, and routed 28 nets again (the 9 it edited and 19 held nets that round 1
freed around its last marker). Each round took about 20 minutes at 8 to
12 GB. The router also changed 14 nets with no edit, and the change report
lists 13 of them, because it compares wire length and the count of wire
entries, which stayed the same on ``net25180``. The ECO edits no clock net, so the
clock rule's wires of run 10 are still in ``eco10``.

Detailed route, finish and sign-off
-----------------------------------

Detailed routing took 2 h 40 min at twelve threads. Markers went 20,280,
2,439, 1,432, 39, 2, 2 and 0 in the seventh iteration (run 10: 22,055 to 6,
which never cleared). The flow's final report gave +6.6 ps of setup. Once
the finish stage was done, ``make signoff`` was stopped as it started the
sign-off command, and the command and ``make own-checks`` were started by
hand side by side with the same arguments (``-j 10`` and two threads), so
that they ran in 28 minutes instead of one after the other.

``signoff run`` on this block (``build/signoff_full``) ended SIGNOFF FAIL
with 21 checks passed. The rows of ``signoff/pending`` for setup, port
skew, the rect-only markers, M5.W.3 and the ``rtl`` registers had nothing
left under them. The misses that remain:

.. code-block:: text

   clocks slew/func/TT fail 81.303 ps (at most 60), drop_count[1]$_SDFFE_PP0P_/CLK; 20 of 6393 pins over
   electrical slew/func/SS fail 2 pins over; worst place12943/A 0.3526 ns (at most 0.32), _125214_/Y 0.3419 ns (at most 0.32)
   record cell_area_um2 fail 11329, recorded as 11852 (within 237)

The slew miss is one leaf of 20 status registers (``drop_count``,
``sector_count``, ``core_errors`` and the bank flags) in the south-east,
driven by a long-wire buffer of the tree builder 40 um away. The two
electrical pins are on one long signal net that the flow repaired on
estimated wires. ``record`` fails on five figures that moved with the
smaller netlist, which a ``--record`` run renews.

=================================== ===================== =====================
Figure (SS unless named)            Run 10 (``names``)    Run 11
=================================== ===================== =====================
Setup, func                         -9.2 ps, 14 endpoints +6.6 ps
Hold, worst of SS, TT and FF        +1.7 ps               +10.1 ps (FF)
Clock skew (``signoff``)            78.5 ps               38.4 ps
Port skew, ``clk``                  55.6 ps (limit 47.2)  22.2 ps
Clock pin slew, TT                  141.9 ps on 20 pins   81.3 ps on 20 pins
``rtl`` registers that differ       336 of 5,986          0 of 6,466
Router markers, DRC markers         6, 14 (M5.W.3)        0, 0
Cell area                           11,852 um2            11,329 um2
Power at TT                         74.4 mW               72.9 mW
Static drop, worst rail             2.75%                 2.75%
=================================== ===================== =====================

The own clock report (extracted) gives 322.4 ps of insertion and 40.8 ps of
skew at SS, 248.1 and 38.7 ps at TT, and 208.4 and 40.6 ps at FF. Its slew
check fails at every corner on the same leaf (82.3 ps at SS).

ECO on run 11's block
---------------------

``make eco`` ran on the routed block at six threads (variant ``eco``) with
two additions, each tried first on this block: a leaf whose register clock
pins break 60 ps of slew at the slow corner gets its buffer moved to the
centre of its sinks, and ``repair_design`` mends slew and capacitance on the
extracted block before timing repair. A first try stopped in legalisation
(DPL-0033), because the moved buffer was locked with the unchanged cells;
only cells still in place are locked now.

.. code-block:: text

   [INFO FLW-0976] net15643: 20 sinks at up to 83.0 ps, max_length15645 moved to their centre
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO FLW-0985] ECO: 2 cells added, 0 removed, 1 resized, 2 moved, 49 nets rerouted, 0 other nets changed by the router
   [INFO FLW-0980] after, extracted: setup 6.8 ps (TNS 0.0), hold 7.8 ps (TNS 0.0)

Round 1 left one marker and freed 40 held nets, and round 2 routed clean.
The clock report of the variant gives 53.4 ps of clock slew at TT (PASS)
and 61.6 ps at SS on 8 pins at the input of one leaf buffer, with the same
insertion and skew. Its ``signoff`` run (``build/signoff_eco``) passed 25
checks, among them ``clocks`` and ``electrical``, and failed ``drc`` and
``lvs`` on one item:

.. code-block:: text

   fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS:
        on M2 at 46.734 30.663 um, on M2 at 108.876 57.285 um, on M2 at 80.934 89.523 um, ...

The base block's GDS has none of these. The cause was not found in this
run. The ECO's extraction step puts back 141,536 minimum-area patches as
paths of their own, and that is the first place to look. The variant is
therefore not released, and the two misses it mends stay open on the base
block.

Release sign-off
----------------

With the open items of the base block in ``signoff/pending``, the command
ran once more on it with ``--record`` (``build/signoff_release``, -j 10),
which wrote ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 506 s
           fail slew/func/SS: 2 pins over; worst place12943/A 0.3526 ns (at most 0.32), _125214_/Y 0.3419 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed, 1068 s
           fail slew/func/TT: 81.303 ps (at most 60), drop_count[1]$_SDFFE_PP0P_/CLK; 20 of 6393 pins over
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN moorhen_det (not signed off): 25 passed; open: clocks, electrical

``--release`` was not run, because the block is not signed off.

Own scripts
-----------

On the base block: the clock report (above) fails its slew limit at every
corner on the one leaf, and meets the skew target at every corner. Scan
trace and shift simulation pass (chains of 891 to 892 flops on ``clk`` and
154 on ``aclk``, 956 bits through each). The hand-off SDC agrees with the
flow's to 0.001 ps at all 692 port checks in both modes at SS, TT and FF,
the abutment check joins 312 of 312 lane pins, and the floorplan check
passes. The Liberty views are within 1.6 ps at SS and 1.1 ps at TT and FF
of the extracted block on every port (0 of 4,024 values beyond 10 ps). Two
abutted instances through the views: setup 589.9 ps and hold 179.5 ps at
SS, 762.0 and 81.4 ps at FF, within 0.7 ps of flat timing. SLVT share is
27.4%. Idle power is 8.61% of full load (3.55 against 41.30 mW), and the
four-state reset simulation passes.

Not run or not checked
----------------------

- ``--release``, since the block is not signed off.
- The own scripts on the ECO variant, apart from its clock report.
- The shift timing table of the integration notes, which still gives run
  09's views.
- The DRC deck ran on 59 of 294 windows, in every run.
