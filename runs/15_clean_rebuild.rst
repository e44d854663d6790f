Run 15: release 1.1 rebuilt from an empty build folder
======================================================

``make signoff NUM_CORES=12`` from a clean clone of commit ea4321b (tag
v1.1), with an empty build folder and nothing else on the machine's 15 cores.
Every stage ran from synthesis, because no stamp existed.

The run reproduced run 11 stage by stage and the ECO stage of run 13:

========================================= ============================ ============================
Figure                                    Run 11 and run 13            Run 15
========================================= ============================ ============================
Clock tree target at SS                   322.5 ps                     322.5 ps
Global route wire length                  571,375 um                   571,375 um
Hold buffers                              3,779                        3,779
Detailed route markers                    20,280 to 0                  20,280 to 0
ECO stage                                 2 added, 4 resized, 4 moved  2 added, 4 resized, 4 moved
ECO nets routed again                     102 in 3 rounds              102 in 3 rounds
========================================= ============================ ============================

The sign-off ended SIGNOFF PASS with 28 checks passed and the figures of
``runs/signoff.csv`` (setup +11.9 ps, hold +7.8 ps, 72.9 mW, 81,399 cells).
Every own script passed with the figures of the README: clock insertion
322.4 ps and skew 40.8 ps at SS, 0 of 4,024 Liberty values beyond 10 ps,
idle power 8.61%, SLVT 27.42%, and 956 bits shifted through each chain.
``make`` exited 0, and the routed picture was byte for byte equal to
``doc/images/routed_block.png``. The whole run took 3 h 44 min.

So a fixed thread count gives the same block from the committed files
alone, and the stamps of runs 11 and 13 stood for a real rebuild. The logs
of this run were not kept with the project, and its build folder is not
the one that later runs start from.
