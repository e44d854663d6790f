Moorhen-DET LLR clip level ECO
==============================

Release 1.2 adds the ``LLR_CLIP`` register (*Moorhen-DET detector macro*, LLR
clip level) to the signed-off block without a new flow run. The change is
made as a functional ECO on the base block's final database, so that every
cell, wire and clock branch that the change does not need stays where the
base block has it. The base block is release 1.1's block with the hand-off
fixes of release 1.2, and it stays buildable and signed off beside the ECO's
block.

Logic change
------------

The register sits in the AXI slave at word address 6 and adds one decode and
one read data input. The clip sits in the last stage of ``det_llr``, between
the saturation and the ``llr_le*`` output registers. A flag that marks a
window's first LLR travels down the LLR pipeline beside its valid bit, and on
that flag the output stage takes ``LEVEL`` into a held level register that
clips the rest of the window. We expect about 20 new flops:

======================== ===== ======= =============================================
Registers                Flops Clock   Change
======================== ===== ======= =============================================
``LLR_CLIP.LEVEL``       5     aclk    new, AXI write with strobe 0
window first flag        4 - 5 bwd_clk new, beside the LLR valid pipeline
held level               5     bwd_clk new, loads at the window's first LLR
``llr_le0``, ``llr_le1`` 12    bwd_clk D cone changed by the clip
``s_axi_rdata[4:0]``     5     aclk    D cone changed by the new read input
``s_axi_bresp``, rresp   2     aclk    D cone changed by the new listed address
======================== ===== ======= =============================================

The last stage of ``det_llr`` already carries the 12-bit subtraction and the
saturation, so the clip compares the 12-bit extrinsic value against bounds
taken from the held level, in parallel with the saturation compares. The
patch is checked for this path's depth at synthesis, before the ECO runs.

Sources and synthesis
---------------------

The RTL and testbench changes are a patch series in ``eco/llr_clip/``. make
copies the released sources to ``build/eco/llr_clip/src`` and applies the
series there, so the checkout's ``rtl/`` and ``tb/`` stay those of the base
block. The patched RTL is synthesized with the base flow's own synthesis
script and settings, which gives the ECO's reference netlist
(``files.synth`` of its sign-off configuration).

Cone copy
---------

Registers keep their RTL names in both netlists, while gate and net names
differ. A register is changed when its next-state cone in the patched
netlist differs from the base netlist's, and new when the base netlist lacks
it. For each changed or new register, the ECO script:

1. copies its D cone from the patched netlist into the database, down to
   register outputs and ports, whose nets it finds by register and port
   name (behind the port buffers of the base block);
2. connects the copy to the register's D pin;
3. removes the old cone's gates that then drive nothing, repeatedly, until
   no dead gate is left.

The frozen synthesis gives every register with an enable its own clock gate.
The ECO does not copy such a gate, since a new cell in the clock tree breaks
the frozen tree. It builds the enable as a hold mux in front of D instead,
and ``equiv`` proves a clock gate as an enable.

New flops are scan flops of the kinds that the base flow's scan swap uses.
Each one is clocked from the nearest existing leaf net of its own clock
(``aclk`` for the register, the backward unit's gated clock for the LLR
flops), takes ``scan_en`` on its scan enable, and is stitched into a chain
of its clock next to its nearest chain neighbour. The seven ``clk`` chains stay
within 2% of each other.

Placement, routing and stream
-----------------------------

Fill cells are removed, and each new cell is put at the centre of the cells
it connects to and legalized with every cell of the start database locked,
so no start cell moves. Timing is repaired on the new cells and nets only.
The changed nets are then routed in rounds as in the base flow's ECO stage,
with every other wire held, and the block is filled, extracted in a session
of its own and streamed. The GDS gets the same pin drawing as the base
block's, so that its hand-off GDS is its signed-off GDS.

Sign-off
--------

The ECO's configuration, ``signoff/moorhen_det_llr_clip.toml``, takes the
specification's limits unchanged, a design file for the patched sources, and
the resynthesized netlist as ``files.synth``. Its ``[frozen]`` table starts
from the base block's final database and keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement`` and ``clock_tree``. The removed
cone cells and the added flops are listed as exceptions, each with its
reason. Its own targets are goals on the frozen figures: cells added and
removed from the patch's size, no cell moved, and a bound on the rerouted
nets from a trial ECO run, because held nets that a later round frees count
as rerouted too.

``make signoff`` builds and signs off both blocks and runs the own scripts on
both.

Testbench
---------

The testbench keeps its twelve runs. The new cases go inside existing runs,
each compared bit for bit with the model at the level it applies:

========== ===========================================================
Run        Clip cases
========== ===========================================================
``axi``    reset value, write and read back, strobes, ``s_axi_aresetn``
           and ``rst_n`` behaviour; the unlisted address probe moves to
           0x024
``highsnr`` levels 1 and 31 on saturated LLRs
``random`` a random level for each sector, writes in mid-sector and in
           mid-window
========== ===========================================================

Every run keeps its checks at level 0, and ``workload`` stays at level 0.
The smoke bench's unlisted address probe moves to 0x024 too.
