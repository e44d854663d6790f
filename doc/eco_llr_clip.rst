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
window's first LLR travels down the LLR pipeline beside its valid bit. The
output stage clips with the bound ``first ? LEVEL : held``, and ``held``
loads ``LEVEL`` when ``first`` is set, at t(w) + 212. So only the first LLR
of a window reads ``LEVEL`` directly, over one ``clk`` period from the
``aclk`` register, and the rest of the window reads ``held``. We expect
about 20 new flops:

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
saturation, and the base block has 85.6 ps of setup slack at SS on its
worst output register (``llr_le0[3]``, 140 ps on the best). A compare of the
extrinsic value against a variable bound would follow the subtraction's
carry. The clip therefore compares L = M1 - M0 against la + bound and
la - bound, which come from registers in parallel with the subtraction, and
one mux level after the saturation selects +bound, -bound or the saturated
value. Synthesis of ``det_llr`` alone at SS must show less than 40 ps added
to this stage before the ECO runs.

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
differ. A register is new when the base netlist lacks it. Flat ABC mapping
can restructure cones that the patch did not touch, so a structural
difference alone does not make a register changed. A register whose cone
differs is compared with the base netlist's by a proof, with register
outputs and ports as cut points, and it counts as changed only where the
two functions differ or the proof is undecided. For each changed or new
register, the ECO script:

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
Each one is clocked from an existing leaf net of its own clock: a leaf that
reaches the ``aclk`` port (for ``LEVEL``) or the backward unit's clock gate
(for the LLR flops) through buffers and inverters alone, never the output
of an enable clock gate, and one that stays at 24 clock pins or fewer with
the new flop. The flop is placed next to that leaf's sinks, and the data
wire rather than the clock wire goes the distance. It takes ``scan_en`` on
its scan enable and is stitched into a chain of its clock next to its
nearest chain neighbour. The seven ``clk`` chains stay within 2% of each
other: even ten new flops in one chain give 902 against 891 (1.2%).

Placement, routing and stream
-----------------------------

Only the fill cells that overlap the sites chosen for new cells are
removed, and they are listed with the other exceptions. Each new gate is put
next to its loads, each new flop next to its clock leaf, and both are
legalized with every cell of the start database locked, so no start cell
moves. Timing is repaired on the new cells and nets only. The changed nets
are then routed in rounds as in the base flow's ECO stage, with every other
wire held as a special net, and the gaps are filled, the block extracted in
a session of its own and streamed. The ECO fails if a clock net above the
leaves is routed again. The GDS gets the same pin drawing as the base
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
removed from the patch's size (fill aside), no cell moved, and a bound on
the rerouted nets from the count of changed nets in a trial ECO run plus a
stated margin, because held nets that a later round frees count as rerouted
too.

The patched sources exist only after make applies the series, so CI makes
them before it runs the design, bench, coverage and mutant checks of the
ECO's configuration.

``make signoff`` builds and signs off both blocks and runs the own scripts on
both.

Testbench
---------

The testbench keeps its twelve runs. The new cases go inside existing runs,
each compared bit for bit with the model at the level it applies:

=========== ===========================================================
Run         Clip cases
=========== ===========================================================
``axi``     reset value, write and read back, strobes, the unlisted
            address probe moved to 0x024
``highsnr`` levels 1 and 31 on saturated LLRs
``random``  a random level for each window, writes in mid-sector and in
            mid-window, writes that take effect from t(w) + 208 to
            t(w) + 214 for both parities of t(w), a one-step window,
            back-to-back sectors, ``s_axi_aresetn`` in mid-window and a
            write during ``rst_n``
=========== ===========================================================

The bench takes the ``aclk`` edge at which ``s_axi_bvalid`` rises as the
moment a write takes effect, and derives the level of each window from it
and t(w) + 212, since a write meant for a new sector can also reach the last
windows of the sector before it. The reset cases need windows in flight, so
they run with traffic. Every run keeps its checks at level 0, and
``workload`` stays at level 0. The smoke bench's unlisted address probe
moves to 0x024 too.
