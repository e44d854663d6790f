Runs 12 to 14: the ECO stage as the flow's last stage
=====================================================

Run 11's block left two sign-off misses, one leaf's clock slew at TT and
one net's slew at SS. The ECO stage mended both on run 11's block, but the
GDS of its variant lacked 12 M2 shapes of its database, so that variant
failed ``drc`` and ``lvs`` (run 11, ECO row). These runs find that fault,
make the ECO stage a stamped stage of ``make signoff``, and sign off its
block.

All three runs start from run 11's routed block. The stages from synthesis to
finish read the same content as in run 11 (commit ebdff77): their stamps
were up to date in each new checkout, so they did not run again, and only
the ECO stage, the sign-off and the own scripts ran.

The GDS fault
-------------

The five named points of the fault lie at the ends of M2 segments. At each
of them the database of the ECO and the one of run 11 hold the same shapes:
a segment, and a segment of 3 nm with a zero extension at its end. Run
11's GDS has both (46.731 to 46.890 um and 46.737 to 46.749 um for the
first point). The ECO's GDS has one shape from 46.737 to 46.890 um: the
first segment ends 6 nm short. The DEF that the GDS is streamed from shows
why, for ``net20798``:

.. code-block:: text

   run 11, as the router wrote it
      NEW M2 ( 46740 30663 ) ( 46881 * )
      NEW M2 ( 46737 30663 0 ) ( 46740 * )

   ECO of run 11, after extraction in the ECO's session
      + ROUTED M1 ( 46881 31095 ) VIA12 VIA23 ( * 31005 ) ( * 30663 ) VIA23 ( 46740 * )
     ( 46737 * 0 )

Extraction orders every wire of the database again. It joined the two
collinear segments into one path whose last point keeps the zero
extension: the database still gives the first segment its half-width
extension at 46740, while the GDS stream ends the whole path at 46737.
The ECO extracted inside its own session, before the edits and after the
route, and wrote that database. The router's minimum-area patches, which
the same ordering drops, had been put back by the stage since run 10
(FLW-0977), which is why the patches were the first suspects; the cause
was the joined paths.

The ECO now extracts in a session of its own, from a copy of the database
(``flow/scripts/eco_extract.tcl``), and reads the SPEF back. Its database
keeps the router's wires, and the patch restore is gone (commit 703a2ea).

Run 12: ``make signoff`` with the ECO stage
-------------------------------------------

``make signoff NUM_CORES=12`` in run 11's checkout, moved on to commit
703a2ea. ``make signoff`` now runs ``make eco`` (a stage with its own
stamp, after ``finish``), then the whole ``signoff`` run on the ECO's block
(``variant = "eco"`` in ``signoff/moorhen_det.toml``), then the own scripts
on that block. The ECO took 36 minutes to its GDS, the sign-off 24.

.. code-block:: text

   Change                                Count
   cells added                               2
   cells resized                             1
   cells moved                               2
   nets rerouted                            49
   other nets changed by the router          0
   held nets routed again                   40

   Slack, extracted (ps)                  before      after
   setup WNS                                 6.6        6.6
   hold WNS                                 10.1        7.8

The two buffers and the resize are the slew repair of the long net, and
the moved cells are its resized gate and the far leaf driver
``max_length15645``. The route took two rounds and ended clean. The
sign-off's ``gds/wires`` item of ``drc`` and ``lvs`` passes: no shape of
the database is missing from the GDS.

``signoff`` ended SIGNOFF FAIL with 26 checks passed. Both failed checks,
``clocks`` and ``electrical``, failed only on their pending rows: nothing
failed under them any longer. Clock pin slew at TT is 49.8 ps on 6,393
pins (run 11: 81.3 ps), the worst signal slew at SS is 285.1 ps against
320 ps (run 11: 352.6 ps), setup at SS is +6.6 ps, hold +7.8 ps at FF. The
four rows were removed for the next run.

The own clock report still failed at SS: 61.6 ps on the inputs of 8 of the
16 leaf buffers of ``clknet_2_3_0_acq_clk_regs``. Its driver, a BUFx12f,
sits at the north end of the group, 44 um of path from the farthest
buffer. The same 8 pins were at 61.6 ps on run 11's block, under the 82.3
ps of the leaf that the ECO mends. At TT and FF the report passed.

Trial ``eco_b``: the larger driver and setup to 12 ps
-----------------------------------------------------

At four threads beside run 12, the ECO ran as variant ``eco_b`` with two
more edits: a driver of a clock net above the leaves whose sinks break 60
ps at SS takes the next larger buffer, and setup is repaired to 12 ps
(``ECO_SETUP_MARGIN``), since the block is to keep +10 ps of setup at SS.

.. code-block:: text

   [INFO FLW-0951] clknet_2_3_0_acq_clk_regs: 16 sinks at up to 61.7 ps,
                   clkbuf_2_3_0_acq_clk_regs from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   Slack, extracted (ps)                  before      after
   setup WNS                                 6.6       11.9
   hold WNS                                 10.1        7.8

Setup repair to 12 ps found two endpoints below it and mended them with
one upsize, one threshold swap and one pin swap. The route was clean after
two rounds (57 nets). The clock report at SS read 61.1 ps on 3 pins: the
larger buffer alone takes off half a picosecond, so the wire dominates.
The driver now also moves to the centre of its sinks (about 35 um of path
to the farthest).

Run 13: ``make signoff`` from a clean checkout
----------------------------------------------

``make signoff NUM_CORES=12`` in a fresh clone of commit a5966f2, with a
build folder that held only run 11's results of the flow stages (their
stamps matched, so synthesis to finish did not run). ``signoff/pending``
held only the own row of the clock tree targets. The ECO stage ran from
its empty variant:

.. code-block:: text

   [INFO FLW-0976] net15643: 20 sinks at up to 83.0 ps, max_length15645 moved to their centre
   [INFO FLW-0951] clknet_2_3_0_acq_clk_regs: 16 sinks at up to 61.7 ps,
                   clkbuf_2_3_0_acq_clk_regs from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L,
                   moved to their centre

   Change                                Count
   cells added                               2
   cells resized                             4
   cells moved                               4
   nets rerouted                           102
   other nets changed by the router          2
   held nets routed again                   88

   Route round                        violations nets freed
   1                                           2         67
   2                                           1         21
   3                                           0          0

   Slack, extracted (ps)                  before      after
   setup WNS                                 6.6       11.9
   hold WNS                                 10.1        7.8

With the moved clock buffer, 102 nets were routed again against 57 in
the trial, and the route needed all three of its rounds: the first left
two shorts on M2 against held wires, the second one. The stage took 37
minutes to its filled database and 46 to its GDS at 12 threads.

The sign-off, ``build/signoff_full`` of run 13, 23 minutes at 12 threads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS moorhen_det: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

================================ ============================== ==============================
Figure                           Run 11 (flow's block)          Run 13 (after the ECO stage)
================================ ============================== ==============================
Setup at SS, ``func``            +6.6 ps                        +11.9 ps
Hold, worst corner               +10.1 ps (FF)                  +7.8 ps (FF)
Clock pin slew at TT             81.3 ps on 20 pins             49.8 ps
Worst signal slew at SS          352.6 ps on 2 pins             285.1 ps (limit 320)
Clock skew (``signoff``)         38.4 ps                        38.4 ps
Port skew on ``clk``             22.2 ps                        25.1 ps (FF), limit 47.2
Cell area, utilization           11,329 um2, 56.9%              11,329 um2, 56.9%
Power at full load, TT           72.9 mW                        72.9 mW
Static IR drop                   2.75%                          2.75%
================================ ============================== ==============================

Hold lost 2.3 ps. The worst hold path is now the scan path from
``u_seq.phase_q`` into ``u_fwd_join.error_2[6][5]`` at every corner (run
11: other paths, none of them from ``u_seq.phase_q``). That register is on
the leaf ``net15643`` whose driver the ECO moved next to its sinks, which
changed its clock arrival. The ECO's hold repair, at 5 ps on the
extraction from before the edits, found no path under its margin, and the
block keeps +7.8 ps.

The own clock report after the ECO stage, 6,400 sinks and 7 SRAM clock
pins, extracted:

.. code-block:: text

   Clock tree at slow (SS)
   insertion   322.4 ps  over target 300 ps, within limit 350 ps
   skew         40.8 ps  meets target 60 ps
   slew         56.5 ps  within limit 60.0 ps, worst at u_alphas.alpha_q\[0\]\[37\]$_DFF_P_/CLK
   Result: PASS
   Clock tree at typical (TT)
   insertion   248.1 ps  meets target 300 ps
   skew         38.7 ps  meets target 60 ps
   slew         49.8 ps  within limit 60.0 ps, worst at u_lanes.valid_q\[0\]$_DFF_P_/CLK
   Result: PASS

The own scripts of run 13 passed the clock report at all three corners, the
scan chain trace and shift simulation (956 bits through each of the eight
chains), the Liberty views and their check (within 1.6 ps at SS, 1.1 ps at
TT and FF), the SDC comparison (692 port checks to 0.001 ps in each mode
and corner), the abutment of four instances (312 of 312 lane pins), the
two-instance report, the scan port timing and the SLVT share (27.4%). The
floorplan check failed twice, at the end of ``make handoff`` and on its
own: it reads the synthesis report of its flow variant, and the ECO variant
has none. It now takes the report of the variant that ran synthesis
(commit 4128efe). Run 13's own scripts were stopped after that, during the
idle power check, since run 14 runs them all again.

A second sign-off of run 13's block with ``--record`` wrote
``runs/signoff.csv`` (SIGNOFF PASS, 27 passed; ``record`` is not
applicable in the run that writes it), and a third with ``--release``
ended SIGNOFF PASS with 28 passed.

Run 14: the own scripts
-----------------------

``make signoff NUM_CORES=12`` in a fresh clone of commit 4128efe, with a
build folder that held run 13's results of the flow stages and of the ECO
stage. Every stage, the ECO stage too, was up to date by its stamp, so the
sign-off and the own scripts ran on run 13's block.

.. code-block:: text

   SIGNOFF PASS moorhen_det: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   clock report          PASS at SS, TT and FF (insertion 322.4 ps at SS over its target)
   check_scan: passed    891 to 892 flops on clk, 154 on aclk
   SCAN PASS: 956 bits through each chain, seed 1
   check_handoff_sdc     passed in both modes at SS, TT and FF, 692 port checks each
   check_abutment: passed, lane pins joined: 312 of 312 over 3 seams
   check_floorplan: passed
   check_liberty         PASS: 0 of 4024 values beyond 10 ps at SS, TT and FF
   pair_timing           PASS at SS and FF, views at most 0.7 ps optimistic
   scan port timing      SS 190.3 / 445.8 / 573.2 ps, TT 136.7 / 323.2 / 416.4, FF 113.2 / 251.7 / 329.7
   slvt_share: PASS, SLVT share 27.42% is within 32%
   idle_power: full load 41.303 mW, idle 3.554 mW, ratio 8.61%, limit 15%: PASS
   reset_xprop: PASS

Every own script passed and ``make signoff`` ended without error after 2 h
2 min, most of it the own scripts, which run one after another. The
figures of the views, the two-instance report and the scan port timing
equal those of run 13's own scripts, and the picture of the block is the
same file. The sign-off command took 27 minutes here while run 13's
release sign-off shared the machine.
