Run 20: the LLR clip ECO on the base block
==========================================

The clip level goes into run 16's signed-off base block as a functional
ECO (``make llr-clip``, then ``make llr-clip-layout``). The cone diff of the
patched RTL's synthesis against the base synthesis finds 19 changed and 15
new registers and leaves no proof undecided:

.. code-block:: text

   Registers compared: 6393, changed: 19, new: 15, removed: 0
   Proofs: structural 3346, simulation 10, sat_equal 3930, sat_different 9, undecided 0
   Cells added: 727 gates and 15 flops, dead in the base netlist: 426

The changed registers are the twelve ``llr_le*`` outputs, ``s_axi_rdata[4:0]``
and the SLVERR bits of ``s_axi_bresp`` and ``s_axi_rresp``. The new ones are
``LEVEL`` (5 flops on ``aclk``), the window-first flag with its four
pipeline copies, and the held level (5 flops), all ten on the backward
unit's gated clock. The layout ECO ran twice to its end.

First attempt
-------------

The ECO placed 742 cells, swept 418 dead gates, put each new flop on the
nearest clock leaf of its branch with room (at most 23 sinks after) and
stitched it behind its nearest chain neighbour (``clk`` chains 891 to 897
flops, 0.7% apart). It routed 1,285 nets in two rounds (37 markers, then 0)
with 338 held nets freed, and moved no start cell. Its own extraction and
a trial sign-off of its block then showed two faults:

.. code-block:: text

   setup WNS                                11.9     -131.4
   fail setup/func/SS: -0.13137 ns (at least 0), clip_level[1]$_SDFFE_PN0P_/QN to llr_le1[5]$_SDFF_PP0_/D; 12 of 13480 endpoints miss, by 1.21 ns in all
   fail shorts: 14 shorts: net15541 to net18225, _005774_ to the inside of u_llr.held_level[0]$_DFF_P_, ...

The twelve ``llr_le*`` registers missed setup by 53 to 131 ps. Their new
cones run from the bound select (``first_4``, ``LEVEL`` and the held level)
through the 7-bit sum la + bound + 1 and a 12-bit compare, about 20 gates.
The resizer had judged them before any of their nets had a wire
(``EST-0027 no estimated parasitics``), and saw them meet the 12 ps margin.
From ``first_4`` the path missed by 65 ps, and from ``LEVEL`` by 131 ps,
because the flops sit next to their ``aclk`` leaf, 32 to 57 um from their
logic, and drove it with a 184 to 240 ps slew.

The shorts were start wires on M2 and V2 running over the new flops, whose
scan flop has metal of its own on M2 (``_005774_`` crossed
``u_llr.held_level[0]`` on M2 and M3). The router keeps held wires as they
are and reported no marker, so only ``lvs`` found them.

Other checks of that trial sign-off passed: ``equiv`` (the clip block's
netlist against the patched synthesis), ``placement``, ``structure``,
``crossings``, ``electrical``, ``clocks``, ``sdc``, ``bench`` and
``coverage``. ``frozen`` failed only on the empty except list, and printed
the 418 removed gates and the 15 new registers, and no fill cell, since the
start fill comes back under its own names wherever no new cell sits (107,037
cells, 739 removed under new cells, 991 new).

Fixes
-----

- Setup is repaired on placement estimates of every net. On the same
  placement this took the worst clip path from -163.6 ps (estimates) to
  +19.6 ps with 43 cells resized, 31 of them to a faster Vt, and 4 buffers.
  Hold repair runs first, on the start's own extraction, because the
  estimates of start nets show hold misses that the block does not have,
  and the resizer then stopped on a driver whose loads were all locked
  (RSZ-3009).
- Every start net with an M1 or M2 wire or via on a new cell's metal or
  within its 18 nm spacing is routed again: 23 nets, none of them a clock
  net above the leaves, which would stop the run.

Second run
----------

With both fixes the ECO ran to its GDS in 56 minutes at six threads, with
every start cell locked and none moved:

.. code-block:: text

   LLR clip: 747 cells added, 418 removed, 0 resized, 0 moved, 1334 nets rerouted, 360 held nets freed
   Fill: 107032 start fill cells restored, 744 overlapped by new cells, 996 new

============================== ============== ==============
Figure                         First run      Second run
============================== ============== ==============
Cells added                    743            747
Cells removed (dead gates)     418            418
Start cells resized or moved   0              0
Start nets on new cell metal   not looked for 23
Nets routed                    1,285          1,334
Held nets freed (rounds)       338 (2)        360 (2)
Route markers by round         37, 0          40, 0
Setup at SS, extracted         -131.4 ps      +0.3 ps
Hold, extracted                +7.4 ps        +3.3 ps
============================== ============== ==============

The added cells are the patch's 742, one hold buffer and four buffers of
slew repair. The new flops sit on leaves of 16 to 24 sinks, whose worst
clock pin slew is 36.0 ps in the ECO's own extraction. Setup comes out at
+0.3 ps on the flow SDC, against +11.9 ps on the base block. The clip cones
close, but short of the 10 ps that the base block keeps.

Sign-off
--------

``signoff run signoff/moorhen_det_llr_clip.toml --record -j 8`` on that
block passed 28 checks and failed one of the project's own goals:

.. code-block:: text

   fail nets_rerouted: 1708 (at most 1480)
   SIGNOFF FAIL moorhen_det_llr_clip (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The bound had been taken from the ECO script's own count of the first run
(1,285 nets, plus 15%). ``signoff`` counts every net whose wires changed,
and on the first run's block it had counted 1,662. The goal now takes that
figure, the trial's as sign-off counts it, plus the same 15% (at most
1,910), and the configuration was run again with ``--record``:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS moorhen_det_llr_clip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================== ================== ==================
Figure                         Base block         LLR clip block
============================== ================== ==================
Setup at SS (func)             +11.9 ps           +0.3 ps
Setup at SS (shift)            +2.167 ns          +2.166 ns
Hold, worst corner (FF)        +7.8 ps            +3.3 ps
Cells synthesized              81,399             82,650
Logic cells routed             77,176             78,337
Cell area                      11,329 um2         11,363 um2
Utilization                    56.9%              57.0%
Wire length                    449,319 um         453,870 um
Power at TT                    72.9 mW            73.0 mW
Timed endpoints                33,691             33,766
============================== ================== ==================

The worst setup path of the clip block starts at ``LEVEL`` on ``aclk`` and
ends at ``llr_le1[5]``, and its worst hold at FF runs from ``LEVEL[0]``
into the scan input of its chain neighbour ``load_done_bank``. ``equiv``
proves the block's netlist equal to the patched synthesis, ``rtl`` proves
it against the patched RTL, and ``frozen`` passes with the 418 swept gates
and the 15 new registers as its only exceptions.

``signoff run signoff/moorhen_det_llr_clip.toml --release -j 8`` on the same
block then ended ``SIGNOFF PASS moorhen_det_llr_clip: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, the record check comparing
it with the figures just recorded.
