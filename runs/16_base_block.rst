Run 16: the base block of release 1.2, rebuilt and signed off
=============================================================

The base block is release 1.1's block with the two hand-off fixes of
release 1.2: the pin metal drawn into the block's own GDS by a stamped stage
after the ECO stage, and ``scan_en`` left free in the shift mode, so that
sign-off times it. Neither fix touches a flow stage up to the ECO stage, so
the block's cells and wires must come out as those of runs 11 and 13.

The run started from an empty build folder on a newly set up machine, at
commit 675cf28 with 12 threads (``make eco NUM_CORES=12``). Twelve minutes
into detailed routing the kernel stopped the router for want of memory
(``Out of memory: Killed process ... (openroad.bin)``), because two trial
sessions of the clip ECO on the clock tree database were still routing
beside it. They were stopped and ``make eco`` started again at the route
stage, whose stamp had not been written. The router peaks at 30 GB, so
nothing else that routes may share the machine with it.

==================================== ============================ ============================
Figure                               Runs 11 and 13               Run 16
==================================== ============================ ============================
Global route wire length             571,375 um                   571,375 um
Hold buffers                         3,779                        3,779
Detailed route markers               20,280 to 0                  20,280 to 0
ECO stage                            2 added, 4 resized, 4 moved  2 added, 4 resized, 4 moved
ECO nets routed again                102, 88 of them held nets    102, 88 of them held nets
ECO route rounds (markers)           2, 1, 0                      2, 1, 0
==================================== ============================ ============================

Synthesis took 5 minutes, global placement 10, global routing with its
repair 35 and detailed routing 1 h 31 min, the final report 6, and the ECO
stage 20 minutes to its GDS. The pin stage then drew 348 of the 382 pin
shapes on their metal and left only the drawn pin at the four unread
address bits, which have no wire:

.. code-block:: text

   draw_pins: 348 of 382 pin shapes drawn onto their metal
   draw_pins: no wire at 4 pins: M5 s_axi_araddr[0]; M5 s_axi_araddr[1]; M5 s_axi_awaddr[0]; M5 s_axi_awaddr[1]
   draw_pins: wrote .../eco/6_final.gds, every pin shape drawn

Sign-off
--------

``signoff run signoff/moorhen_det.toml --record -j 6`` on the pinned GDS
ended SIGNOFF PASS in 25 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 338 s
   PASS  drc          3 of 3 items passed, 1384 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 1514 s
   SIGNOFF PASS moorhen_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

So ``drc`` and ``lvs`` now judge the GDS that goes to integration. With
``scan_en`` free in shift, sign-off times 33,691 endpoints against 27,228,
and the shift mode's setup is 2.167 ns at SS on ``scan_en`` into a scan
enable (2.347 ns at TT and 2.447 ns at FF into a clock gate test enable).
Shift hold is unchanged, so the ECO stage needed no repair for it. The
record changes only in those two lines, the other 16 figures are those of
release 1.1:

=============================== =========== ===========
Figure                          Release 1.1 Run 16
=============================== =========== ===========
Setup at SS (func)              +11.9 ps    +11.9 ps
Hold, worst corner (FF)         +7.8 ps     +7.8 ps
Timed endpoints                 27,228      33,691
Exceptions                      2           1
Power at TT                     72.9 mW     72.9 mW
Cells synthesized               81,399      81,399
=============================== =========== ===========

The exception count fell with the shift mode's case analysis on ``scan_en``,
the only constraint that the fix removed.

Not run here: ``make own-checks`` in one piece, since the Liberty scripts
were changing beside this run. Its checks were run one by one, as the
README's table gives.
