Moorhen-DET release notes
=========================

Release 1.2.1
-------------

Release 1.2.1 has release 1.2's two blocks: no RTL, constraint, flow or
sign-off configuration changed. The testbench and the specification
change.

* The specification states that a drop ends the load of the sector's bank:
  a raised request falls and a queued load is not raised, so the loader is
  idle when an AXI reset in which the sector was dropped ends (*Moorhen-DET
  detector macro*, Coefficient banks and Resets). The blocks of 1.2 behave
  so.
* ``rst_axi`` reads ``ID`` in the first ``aclk`` cycle after each AXI reset
  that outlasts a drop and fails unless the read is accepted after as many
  edges as at the idle slave (``runs/23_drop_request.rst``). The LLR clip
  block's bench patch carries the new line numbers.

Both blocks are signed off with the new bench. Run 23, one ``make
signoff`` from a clean checkout at commit 76f443c with an empty build
folder, ends SIGNOFF PASS on the base block (28 checks) and on the LLR
clip block (29), both with the record compared, and every own script
passes on both. The recorded figures are unchanged, so the figures of 1.2
below stand for 1.2.1.

The other outcome of the drop's bank compare in ``det_coef_bank``, a drop
of a bank other than that of the last load request, is reached by no run; it is argued
unreachable in ``runs/23_drop_request.rst`` and not proved. The open items
of 1.2 below stand unchanged.

Release 1.2
-----------

Release 1.2 adds the programmable LLR clip level (*Moorhen-DET detector
macro*, LLR clip level) to release 1.1's block as a functional ECO on its
final database, fixes three findings on the hand-off of 1.1, mends three
faults at resets, and signs both modes off for an offset between the
``aclk`` and ``clk`` pins. Two blocks are built side by side by ``make
signoff``:

============== ============================================= ==========================================
Block          Made by                                       Sign-off configuration
============== ============================================= ==========================================
Base           the base flow and its ECO stage, with the     ``signoff/moorhen_det.toml``
               pin metal drawn in its own GDS
LLR clip       the LLR clip ECO on the base block's final    ``signoff/moorhen_det_llr_clip.toml``
               database (``make llr-clip-layout``)
============== ============================================= ==========================================

The LLR clip block is the one that integration receives. The base block
stays buildable and signed off, because it is the ECO's start and the
reference of its frozen checks.

Both blocks are signed off. Run 21 laid both out from an empty build
folder, and run 22, one ``make signoff`` from a clean checkout with an
empty build folder, rebuilt both with equal netlists, parasitics and GDS (but for
the dates) and signed them off. The
base block's ``signoff`` run ends SIGNOFF PASS with 28 checks passed, and
the LLR clip block's with 29, ``frozen`` among them. Every own
script passes on both blocks, the hand-off views of the clip block among
them: the GDS equal to the signed-off one, the SDC of each mode and corner,
four abutted instances and the pin order against the base block's
description. The open items below say what is still outstanding.

Changes since 1.1
~~~~~~~~~~~~~~~~~

``LLR_CLIP`` at 0x018 (read and write, ``LEVEL`` in bits 4:0, reset 0)
limits both extrinsic outputs to -``LEVEL`` .. +``LEVEL`` after the 6-bit
saturation. At ``LEVEL`` = 0 every output is as in 1.1. A window takes the
level that the register holds just before its first LLR is loaded and keeps
it to its end. ``rst_n`` keeps the register, and ``s_axi_aresetn`` clears
it. Ports, latency, throughput and the other registers are unchanged, and
0x018 no longer answers SLVERR.

Three reset faults of the first 1.2 RTL are mended in both blocks:

* A ``rst_n`` released inside a sector on lane 0 no longer starts a
  fragment or sets ``ERR_NOSTART``. Only a step sampled on the selected
  lane after the reset ends the framing's ``WAIT_LOW``. The specification
  gives the first step judged after the reset on each lane.
* A ``PRED`` write cut by ``s_axi_aresetn`` after its ready rose no longer
  writes the predictor SRAM.
* The window spacing assertion no longer fires after power-up, when
  ``capture_entry`` still holds its power-up value.

The block allows the ``aclk`` pin 15 ps early or late against ``clk`` at
every corner, and its SDC adds that offset to the uncertainty of every path
between the two clocks in both modes. The integration notes give the
offset, its derivation, and the bump sites that every instance needs for
the 3% drop limit.

The GDS that ``signoff`` checks is the hand-off GDS. A stamped stage after
the ECO stage draws each pin shape on its metal in the block's own stream,
and ``make handoff`` copies that file, compares the copy and fails when a
pin shape lacks its metal.

``scan_en`` is timed in the shift mode under its 2.0 ns budget, into every
scan enable and clock gate test enable, with the capture cycles at 5 ns. The
Liberty views carry its setup and hold arcs, held to 10 ps by ``make
check-liberty`` like every other port (within 0.4 ps at SS, TT and FF on
the base block).

The testbench kills eight mutants that survived three seeds of the mutant
check, and five more are proved unable to change an output. The unit
proofs of those five stop one step short of the outputs, and three
mutants still survive (``runs/17_mutant_survivors.rst``).

ECO changes
~~~~~~~~~~~

The LLR clip ECO of run 21 changed the base block as follows. Every other
cell keeps its place, size and name, and every other net its wires.

======================================== ========
Change                                   Count
======================================== ========
Cells added                              779
  patch gates and flops                  775
  hold and slew buffers                  4
Cells removed (dead gates of old cones)  439
Start cells resized                      0
Start cells moved                        0
Nets rerouted (as ``signoff`` counts)    1,780
Nets routed by the ECO                   1,403
  held nets freed by a later round       401
  start nets over new cells' metal       21
Fill cells removed under new cells       792
Fill cells added in the gaps             969
======================================== ========

Figures of both blocks
~~~~~~~~~~~~~~~~~~~~~~

================================ ====================== ======================
Figure                           Base block (run 21)    LLR clip block (run 21)
================================ ====================== ======================
Setup at SS, func                +6.6 ps                +5.6 ps
Setup at SS, shift               +2.128 ns              +2.130 ns
Hold, worst corner (FF)          +4.4 ps                +4.3 ps
Clock insertion and skew at SS   324.9 ps, 54.2 ps      325.3 ps, 54.3 ps
Clock pin slew at SS             59.7 ps                59.7 ps
Signal slew at SS                287.7 ps               287.7 ps
Cells synthesized, routed        81,597, 77,404         82,685, 78,380
Utilization                      57.1%                  57.3%
Power at full load, TT           72.6 mW                72.7 mW
Static IR drop                   2.75%                  2.75%
Scan chains on ``clk``           891 to 892 flops       891 to 898 flops
Mutants, all and control         29 of 30, 19 of 20     29 of 30, 19 of 20
================================ ====================== ======================

Open items of 1.2
~~~~~~~~~~~~~~~~~

=================================== ==============================================================
Item                                State
=================================== ==============================================================
Bump sites                          the 3% drop limit holds only with each instance's own bump
                                    sites; a uniform 50 um grid reaches 3.82% on ``VDD``
Setup margin                        +5.6 ps (LLR clip) and +6.6 ps (base) at SS, short of the
                                    +10 ps aimed at
Random power-up in the bench        28 of 200 seeds stop at the first clock edge on assertions
                                    that the core reset register's power-up value lets through
DRC coverage of run 21's blocks     the default draw of 59 of 294 windows on each, clean
Clock insertion (own report)        324.9 ps (base) and 325.3 ps (LLR clip) at SS against the
                                    300 ps target, within the 350 ps limit
Surviving mutants                   three, argued equivalent and not proved
=================================== ==============================================================

Release 1.1
-----------

Release 1.1 of ``moorhen_det`` is the joint two-track max-log-MAP detector
as an ASAP7 hard macro of 136.080 x 204.120 um, for four instances abutted
west to east, at 943 ps on ``clk`` and 1886 ps on ``aclk``. Its block is the
ECO stage's database of flow run 13: one ``make signoff`` from a clean
checkout of commit a5966f2 took run 11's routed block (its flow stages up
to date by their stamps) through the ECO stage and the whole ``signoff``
run. Run 14, the same ``make signoff`` from a clean checkout of commit
4128efe, found every stage up to date and ran the sign-off and the own
scripts on that block again.

The block is signed off: ``signoff`` ends SIGNOFF PASS with 28 checks
passed and six not applicable (``lock``, ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``), and a run with ``--release`` on the
same block also ends SIGNOFF PASS.
``runs/signoff.csv`` is recorded from run 13's block.

Changes since 1.0
~~~~~~~~~~~~~~~~~

The RTL, constraints and flow stages up to the routed block are those of
1.0. The ECO stage is now the flow's last stage, and ``make signoff`` judges
its block:

- It extracts in a session of its own, so its database keeps the router's
  wires. Extraction inside the ECO's session had joined collinear segments
  into paths whose zero extension the GDS honours and the database does
  not, and the GDS of 1.0's ECO variant lacked 12 M2 shapes.
- It moves the leaf driver of the 20 status registers next to them: clock
  pin slew at TT went from 81.3 to 49.8 ps.
- It repairs slew on the extracted block: the worst signal slew at SS went
  from 352.6 to 285.1 ps, against 320 ps.
- It moves and upsizes a clock buffer above 16 leaf buffers: the worst
  clock pin slew at SS went from 82.3 ps (61.6 ps above the leaves) to 56.5
  ps, against 60 ps.
- It repairs setup to 12 ps: setup at SS went from +6.6 to +11.9 ps. Hold
  at FF went from +10.1 to +7.8 ps.

In all, 2 buffers were added, 4 cells resized, 4 moved and 14 nets changed;
102 nets were routed again, the others kept their wires.

Open items
~~~~~~~~~~

=================================== ==============================================================
Item                                State on the released block
=================================== ==============================================================
Clock insertion (own report)        322.4 ps at SS against the 300 ps target, within the 350 ps
                                    limit; 248.1 ps at TT. Skew is 40.8 ps against a 60 ps target.
DRC coverage                        The ``signoff`` DRC deck ran on 59 of the die's 294 windows.
Hand-off GDS                        Pin shapes are copied onto their metal's drawing layer; the
                                    GDS that ``signoff`` checks is the flow's, without the copies.
=================================== ==============================================================

Contents
~~~~~~~~

=============================== ================================================================
Item                            Where
=============================== ================================================================
RTL                             ``rtl/``, 16 SystemVerilog files listed in ``design.json``
Testbench and SRAM models       ``tb/``
Reference model and vectors     ``model/``, ``tests/cases/``
Constraints                     ``constraints/``: functional and scan shift modes, flow SDC
Flow and sign-off               ``flow/``, ``mk/``, ``Makefile``, ``signoff/``
Hand-off views                  ``make handoff FLOW_VARIANT=eco``: GDS, LEF, Liberty at SS, TT
                                and FF with a min view each, netlist, SPEF, SDC of each mode
                                and corner
Pin order                       ``doc/pin_order.txt``
Documents                       specification, interface, integration notes, design review
Run records                     ``runs/``, with ``runs/signoff.csv`` from run 13's block
=============================== ================================================================

The views are built, not committed. ``make signoff`` from a clean checkout
rebuilds the block, and writes every view into ``build/handoff`` among its
own scripts.

Main figures
~~~~~~~~~~~~

================================ ====================================================
Figure                           Run 13 (own scripts: run 14, same block)
================================ ====================================================
Setup, hold                      +11.9 ps at SS, +7.8 ps at FF (worst of all corners)
Clock insertion and skew at SS   322.4 ps and 40.8 ps
Clock pin slew                   56.5 ps at SS, 49.8 ps at TT, against 60 ps
Signal slew                      285.1 ps at SS against 320 ps
Port skew on ``clk``             25.1 ps (FF) against 47.2 ps
Cells                            81,399 synthesized, 77,176 logic cells routed
Utilization                      56.9% of the core
Power at full load, TT           72.9 mW, 30.7 mW of it SRAM
Static IR drop                   2.75% on the worse rail
SLVT share                       27.4%
Liberty against extraction       within 1.6 ps at SS and 1.1 ps at TT and FF
Two abutted instances, views     SS setup 589.9 ps, hold 180.2 ps; FF 762.0 and 81.7 ps
                                 (flat within 0.7 ps)
DRC, LVS, routing                clean (DRC deck on 59 of 294 windows)
================================ ====================================================

Release 1.0
-----------

Release 1.0 of ``moorhen_det`` is the joint two-track max-log-MAP detector
as an ASAP7 hard macro of 136.080 x 204.120 um, for four instances abutted
west to east, at 943 ps on ``clk`` and 1886 ps on ``aclk``. Its block is the
routed database of flow run 11, built from a clean checkout of commit
ebdff77 by one ``make signoff``.

The block is not signed off. Its ``signoff`` run ends SIGNOFF OPEN: every
check passes except the two items below, which stand in ``signoff/pending``.

Open items of 1.0
~~~~~~~~~~~~~~~~~

=================================== ==============================================================
Item                                State on the released block
=================================== ==============================================================
``clocks`` slew at TT, both modes   81.3 ps against 60 ps on the 20 clock pins of one leaf of
                                    status registers, whose driver sits 40 um away. Every other
                                    clock pin is within 60 ps.
``electrical`` slew at SS, both     352.6 and 341.9 ps against 320 ps on two pins of one long
modes                               signal net (``_125214_`` to ``place12943``).
Clock insertion (own report)        322.4 ps at SS against the 300 ps target, within the 350 ps
                                    limit. Skew is 40.8 ps against a 60 ps target.
Clock slew at SS (own report)       82.3 ps on the same leaf, against 60 ps.
Setup margin                        +6.6 ps at SS, short of the +10 ps aimed at.
=================================== ==============================================================

The ECO stage mends both ``signoff`` items on this block (53.4 ps of clock
slew at TT, no slew over the limit), but the GDS of that variant lacks 12
M2 shapes of its database, so it fails ``drc`` and ``lvs`` and is not part
of the release. Until the cause is found, the released block is the one
that the flow built.

Contents
~~~~~~~~

=============================== ================================================================
Item                            Where
=============================== ================================================================
RTL                             ``rtl/``, 16 SystemVerilog files listed in ``design.json``
Testbench and SRAM models       ``tb/``
Reference model and vectors     ``model/``, ``tests/cases/``
Constraints                     ``constraints/``: functional and scan shift modes, flow SDC
Flow and sign-off               ``flow/``, ``mk/``, ``Makefile``, ``signoff/``
Hand-off views                  ``make handoff``: GDS, LEF, Liberty at SS, TT and FF with a
                                min view each, netlist, SPEF, SDC of each mode and corner
Pin order                       ``doc/pin_order.txt``
Documents                       specification, interface, integration notes, design review
Run records                     ``runs/``, with ``runs/signoff.csv`` from the release sign-off
=============================== ================================================================

The views are built, not committed. ``make signoff`` from a clean checkout
rebuilds the block, and ``make handoff`` then writes every view into
``build/handoff``.

Main figures of 1.0
~~~~~~~~~~~~~~~~~~~

================================ ====================================================
Figure                           Run 11
================================ ====================================================
Setup, hold                      +6.6 ps at SS, +10.1 ps at FF (worst of all corners)
Clock insertion and skew at SS   322.4 ps and 40.8 ps
Port skew on ``clk``             22.2 ps against 47.2 ps
Cells                            81,399 synthesized
Utilization                      56.9% of the core
Power at full load, TT           72.9 mW, 30.7 mW of it SRAM
Static IR drop                   2.75% on the worse rail
Liberty against extraction       within 1.6 ps at SS and 1.1 ps at TT and FF
Two abutted instances, views     SS setup 589.9 ps, hold 179.5 ps; FF 762.0 and 81.4 ps
DRC, LVS, routing                clean (DRC deck on 59 of 294 windows)
================================ ====================================================

Changes since run 10
~~~~~~~~~~~~~~~~~~~~

Synthesis keeps every flop's RTL name, so the ``rtl`` check proves all
6,466 registers. The clock rule keeps minimum width and doubles the spacing
on M5 and M6, which the ASAP7 deck allows, and the clock port nets keep the
default rule. The clock tree cuts its wires at 60 um, and skew at SS fell
from 98.7 to 40.8 ps. The flow budgets ``scan_en`` at the clock edge, so its
repair no longer chases paths that no sign-off mode times.
