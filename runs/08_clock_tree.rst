Run 08: own clock tree
======================

The stock tree of run 07 left ``aclk`` registers 230 to 300 ps ahead of
the ``clk`` registers they talk to. Measured with our own report on that
database, it also missed both limits of the architecture on its own:

.. code-block:: text

   Clock tree at slow (SS), placement estimate, 4_cts.odb   (run 07, stock tree)
   clk      6245     420.4     480.4     596.6     176.1
   aclk      155     201.9     213.1     220.5      18.6
   insertion   596.6 ps  FAILS limit 350 ps
   skew        394.6 ps  FAILS limit 80 ps

``flow/scripts/clock_tree.tcl`` now builds the tree as the architecture
describes it. A two-stage BUFx12f trunk runs from the south pin to the die
centre. The five unit gates sit at its end, sized up to ICGx5 because each
drives a thousand registers or more from there. The ungated registers hang
off a pad buffer beside them. The tree builder then makes one tree below
each root (the free branch, every gate output and ``aclk``), and our script
finishes the job: SRAM clock pins go back on the register tree through a
buffer of their own, each root gets a delay chain so that its latest
sinks land on a common target, and leaf groups still early by more than
10 ps get a short chain of their driver's size. ``aclk`` is held to the
same target, which puts its registers on the ``clk`` insertion delay.

Three trials on the placed database came before the version that landed.

=========================================== ============= ============== =========
Trial (SS, placement parasitics)            clk (ps)      aclk (ps)      Buffers
=========================================== ============= ============== =========
Tree builder alone, three-stage trunk       173 to 560    103 to 211     n/a
Leaf chains to the latest leaf              316 to 632    549 to 593     3,900
Root chains, gates on the free branch       304 to 401    363 to 478     218
Root chains, free gates on their own tree   266 to 333    309 to 321     302
=========================================== ============= ============== =========

The first trial showed three causes. The tree builder moves a clock gate to
the centre of the registers it drives (the unit gate of the acquisition
unit ended 30 um from the trunk), and its ICGx2 then drove 44 um of wire,
86 ps of delay. Holding the gates FIRM during the tree build kept them at
the trunk end. Second, the target was the latest single leaf group, an SRAM
that shared one net with four others, so every other group was padded up
to it. Each SRAM now has its own buffer, and the target is the latest root
with 16 sinks or more. Third, the 22 gates on the free branch were sinks of
the free branch's macro tree, so their registers came 100 ps after the
rest. They now sit on a tree of their own from the trunk end.

Leaf chains per group converged too slowly (eight rounds, 486 groups each
round) and cost 20 minutes; the root chains settle in one pass.

After the tree, the flow's repair (both corners, 10 ps hold margin) added
1,674 hold buffers and left setup at -22.2 ps, all of it on the test
enable pins of clock gates. The flow leaves ``scan_en`` free so that shift
paths get their hold repair, and those pins are constant in the functional
mode that sign-off times. Clock gating checks on the gate enables were
180 ps short before repair and were met by it.

Global route reported no overflow (21.8% of the resources used), and the
repair there ended at -12.2 ps, again on test enable pins only.

What was not done: the clock nets have no double-width rule, and the tree
is not restricted to M5 and M6, as the architecture plans. The stage delays
of the chains are fixed per cell from the slow corner, so the target holds
at the fast corner only as far as the cells scale alike.
