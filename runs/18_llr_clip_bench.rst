Run 18: the LLR clip block's bench, coverage and mutants
=========================================================

The LLR clip block is signed off from the patched copy of the sources that
``make llr-clip-sources`` builds under ``build/eco/llr_clip/src``. This run
takes its function checks, the ones that need no layout, and looks into a
bench mismatch of a plain Verilator build of the patched RTL.

.. code-block:: text

   make llr-clip-sources
   nice -n 10 signoff run signoff/moorhen_det_llr_clip.toml --only lock,design,bench -j 2 --out /var/cache/s16/clip_bench
   nice -n 10 signoff run signoff/moorhen_det_llr_clip.toml --only coverage -j 2 --out /var/cache/s16/clip_coverage
   nice -n 10 signoff run signoff/moorhen_det_llr_clip.toml --only mutants -j 2 --out /var/cache/s16/clip_mutants
   nice -n 10 signoff run signoff/moorhen_det_llr_clip.toml --only gatesim -j 2 --out /var/cache/s16/clip_gatesim

The first pass ran at commit 675cf28, with the testbench patch of commit
b0d7ccc. The last ran at commit 401cb62, whose testbench patch has the new
boundary writes below and is rebased on the base testbench of commit 386d74a
(boundary vectors in gaps, the EN sweep in protocol, drops in rst_axi).

Results
-------

============================== ========================= =========================
Check                          675cf28                   401cb62
============================== ========================= =========================
lock, design                   pass                      pass
bench                          12 of 12 runs pass, 32 s  12 of 12 runs pass, 44 s
coverage, lines                636 of 638 (99.69%)       636 of 638 (99.69%)
coverage, branches             265 of 268 (98.88%)       265 of 268 (98.88%)
mutants, all (bar 26 of 30)    29 of 30, 2 equivalent    29 of 30, 2 equivalent
mutants, control (bar 14)      19 of 20                  19 of 20
gatesim, synthesized netlist   48 of 48 runs             48 of 48 runs
gatesim, final netlist         no netlist                no netlist
============================== ========================= =========================

The lines and branches that no run reaches belong to the base block: the
``default`` arms of the AXI slave's and the sequencer's state machines, and
one ``else`` of the bank drop in ``det_coef_bank``. Every line and branch of
the clip is reached. The gate runs pass on the synthesized netlist of the
patched RTL (``llr_clip_synth``) from three random starts and from all ones,
so synthesis reads the clip compares as the RTL simulation does.

Boundary writes
---------------

The random run wrote one level per sector next to a window's first LLR, at
t(w) + 210 and t(w) + 212 in turn. It now takes t(w) + 208 to t(w) + 214,
with 210 and 212 first in the order, because rounded up to an ``aclk`` edge
those two land just before and at or just after the first LLR for either
parity of t(w). The run prints where the level changes landed, from 4 edges
before to 3 edges after a first LLR:

.. code-block:: text

   random edge 42261: LLR_CLIP writes: 74 at their planned edge, 8 later
   random edge 42261: level changes 4 edges before to 3 after a first LLR: 2 3 4 2 4 2 5 2
   LLR_CLIP: 81 windows clipped, 52 level changes in mid-window, 6 just before a first LLR, 6 at or just after one

The random run passes with seeds 1 to 8 on the new bench, and with 2 to 7
on the old one.

Plain Verilator build
---------------------

A plain ``verilator --binary --timing`` build of the bench and the patched
RTL fails highsnr (3 LLRs) and random (373 LLRs), while the sign-off's build
passes. Every wrong LLR is in a window at a level of 16 or more, and it
leaves as +LEVEL or -LEVEL although it lies well inside the bound:

.. code-block:: text

   highsnr FAIL at edge 4323: sector 9 step 1: LLR -31/-31, expected -31/-7 at clip level 31
   random FAIL at edge 34922: sector 146 step 54: LLR 30/30, expected 0/-1 at clip level 30

The cause is Verilator 5.046's inlining of C++ functions. The bound of the
compares is ``positive_bound = signed'({1'b0, bound})``, six bits wide with a
zero sign bit. Verilator folds it into the five-bit ``bound``. Its own
function for the output stage sign-extends that from six bits, which is
right, but the copy that it inlines into ``_eval_nba`` extends it from five:

.. code-block:: text

   nba_comb__TOP__0  VL_EXTENDS_II(7,6, ...u_llr__DOT__bound)
   _eval_nba         VL_EXTENDS_II(7,5, __Vinline__nba_comb__TOP__0_...u_llr__DOT__bound)

So a level from 16 to 31 enters ``la + bound + 1`` and ``la - bound`` as
LEVEL - 32, and both compares fire on small LLRs. The same build with
``--inline-cfuncs 0`` passes every run, and so does the plain build of a
copy whose compares take ``signed'((LA_W+1)'(bound))`` in place of
``(LA_W+1)'(positive_bound)``. The sign-off's bench and mutant builds hold
no five-bit extension, and the netlist runs agree with the RTL, so the RTL
is right and its patch stays as it is. A build of the patched RTL outside
the sign-off tool must use ``--inline-cfuncs 0`` until the compares are
reworded. The bench caught the fault, which also shows that its clip checks
fail on wrong LLRs.

Checks that must fail
---------------------

Copies of the patched RTL with one change each were run against the new
bench (axi, highsnr, random with seed 1). Each is caught:

====================================================== ===============================
Change                                                 Failing runs (failures)
====================================================== ===============================
``la + bound - 1`` in place of ``la + bound + 1``      axi (8), random (31)
clip on at level 0                                     axi, highsnr, random (60 each)
held level loaded one edge before the first LLR        random (60)
first LLR clipped at the held level                    axi (4), highsnr (3), random (58)
``~positive_bound`` as the lower bound                 axi, highsnr, random (60 each)
LEVEL written with strobe bit 1                        axi, highsnr, random (60 each)
0x018 unlisted                                         axi (32), highsnr (9), random (60)
LEVEL not cleared by ``s_axi_aresetn``                 axi (60)
read-back bit 0 lost                                   axi (9)
first flag one edge early (``bwd_init``)               axi (1), random (60)
level sampled one edge late, held with it              random (60)
bound always ``LEVEL``, no held level                  axi (37), highsnr (60), random (60)
====================================================== ===============================

The last two ran against the old bench.

Surviving mutants
-----------------

Both survivors sit in ``det_coef_bank``, which the patch does not touch, and
they are the ``done_bank`` and ``word_write`` mutants of the coefficient bank
proofs (mutant 12 writes word 6 of bank 0, as there). The proofs and their
controls were run again on the patched sources, through
``tests/formal/run.sh`` of commit 401cb62 in a folder whose ``rtl``, ``tb``
and ``tests/smoke`` are the patched copy, since the reader proof takes the whole
macro with the new ``det_llr``:

============== ======== ======
Proof          Verdict  Time
============== ======== ======
done_bank      PASS     115 s
word_write     PASS     105 s
control        FAIL     41 s
reader         PASS     49 s
reader_control FAIL     10 s
============== ======== ======

Every verdict is the expected one, so neither mutant can change an LLR of
the patched block.

A draw with ``--seed 2`` catches 26 of 30 and 19 of 20. It puts no mutant
in the clip logic, and its five survivors lie in the base block
(``det_coef_bank``, ``det_win_buf``, ``det_seq`` and an ICG test enable).

Not checked
-----------

- ``gatesim`` on the final netlist, and every layout check, wait for the
  layout ECO.
- CI runs the unit testbenches and the smoke bench on the released sources
  only. ``tests/unit/det_llr_tb.sv`` connects its unit with ``.*`` and does
  not build against the patched ``det_llr`` (no ``in_first`` or
  ``clip_level``), so the patch series leaves it alone. The patched smoke
  bench passes for both ``NCTX`` values when run by hand.
- The bank proofs on the patched sources were run by hand and are not part
  of CI.

After this run the RTL patch widens the bound from its own five bits in
the two compares (commit 45cd31b). The plain Verilator build of that patch
passes highsnr and random, and the sign-off bench still passes its twelve
runs. The cone diff found the same 19 changed and 15 new registers.
