Run 09: routing and the first whole sign-off
=============================================

The clock tree database of run 08 went on through the flow's global route,
detailed route, fill and final report at eight threads (RTL of commit
9281cae, clock tree script of commit 9f59d6c, final report hook of commit c6c6fc1). Global route had no overflow
(21.8% of the resources) and its repair left -12.2 ps, all of it on clock
gate test enables. Detailed routing took five iterations (19,909, 2,381,
1,630, 49 and then 0 markers) and about 75 minutes, 19 GB at its peak. The
final report found 290 nets that shared their names with buffers from
``insert_buffer`` and renamed them, since Verilator refuses such a netlist.

``signoff run signoff/moorhen_det.toml -j 8 --record`` then ran every check
on ``6_final.odb`` and its GDS:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
         fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_out[0] ...
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.001567 ns, u_banks.words[0][134] to u_bwd_join.error_2[0][62]; 2 of 13450 endpoints
         fail hold/func/SS: -0.005871 ns, scan_in[6] to fwd_metrics[49]/SI; 2 endpoints
         fail hold/func/FF: -0.004426 ns, u_llr.quadrant_min_3[3][4] to lane_o_la1[17]/SI; 3 endpoints
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 100.68 ps (at most 60), lane_o_la1[23]/CLK; 165 of 6393 pins over
   FAIL  rtl          5 of 6 items passed
         fail registers: 625 of 6466 registers' next states differ from the RTL
   PASS  drc, lvs, routing, grid, ir (2.75%), power (71.5 mW), equiv, gatesim, crossings, ...
   SIGNOFF FAIL moorhen_det (not signed off): 23 passed

The structure misses are the interface's own definition: responses are
OKAY or SLVERR, so their bit 0 is always 0, and the word-addressed map
ignores address bits 1:0. They are now listed under ``[[allow]]`` with that
reason. The port buffer misses come from scan stitching, which joins scan
ports straight to their flops. The slew misses sit on four leaf nets of 46
to 96 registers that one BUFx16f from the tree builder's wire repair drove,
all of them on the free branch.

The routed ``scan_out`` wires also made the Liberty views 10 to 22 ps early
on those pins (``make check-liberty``), while every other port was within
2 ps. All of these go to the ECO stage (``flow/scripts/eco_repair.tcl``):
a buffer at each port that meets logic, one driver copy for each 24
registers of a wide leaf, and setup and hold repair with the extracted
parasitics.

The ``rtl`` miss is not understood yet. Equivalence of the final netlist
to the synthesized one passed, and the bench passed on both netlists from
three random starts and from all ones, with every LLR equal to the model.
The check found 328 netlist registers with no partner in its reading of the
RTL, all elements of unpacked arrays (``product1_2`` of the branch metric
units, ``error_2`` and ``base_2`` of the joins), and 553 registers fed by
them whose next states differ over random cycles. Nothing was changed for
it in this session.

Own checks on the same block: clock report 315.6 ps and 75.4 ps at SS,
249.4 ps and 61.0 ps at TT, 211.8 ps and 50.7 ps at FF (all within the
limits, SS and TT over the targets); scan chain trace and the shift
simulation of all eight chains passed; SLVT 22.7%; floorplan check passed
after it stopped counting fill (56.3%); the four-state reset simulation
passed; ``check-liberty`` failed on ``scan_out`` as above.

The ECO
-------

``make eco`` ran ``eco_repair.tcl`` on ``6_1_fill.odb`` at ten threads. With
both corners loaded and the block's own extraction it read -3.1 ps of setup
and -17.2 ps of hold (sign-off, one corner a session, read -1.6 and -5.9).
It added ten port buffers, split the four wide leaves over twelve drivers,
resized two cells for setup and added 84 hold buffers, and then destroyed
the wires of the 246 nets on new or moved cells. The incremental global
route was accepted, but the detailed route then routed the whole block
again on top of the old wires:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 951011 violations.
       elapsed time = 00:08:33, memory = 31694.57 (MB).

We stopped it there. A first attempt before it had also buffered the
unread address inputs and the tied response outputs, which switch nothing,
and was stopped too. The next attempt should keep the routed wires as they
are (the guides of the untouched nets, or a DEF-based patch of only the
changed nets), or make the same edits before the first detailed route.

Second whole run
----------------

With the two ``[[allow]]`` entries and the open items in
``signoff/pending`` (commit 4e5533b), the same block gave:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
   OPEN  slack        31 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  rtl          5 of 6 items passed
   SIGNOFF OPEN moorhen_det (not signed off): 24 passed; open: rtl, slack, clocks, electrical

``runs/signoff.csv`` holds its main figures, written by ``signoff run
--record``. The idle power check on the routed netlist gave 3.0 mW idle
against 39.9 mW at full load (7.50%, limit 15%), and the two-instance
report passed at SS and FF.
