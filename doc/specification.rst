Moorhen-DET detector macro
==========================

Moorhen-DET is the joint two-track max-log-MAP detector of a TDMR read path.
It takes equalized samples and LDPC a-priori LLRs for two adjacent tracks and
returns extrinsic LLRs for both tracks, one trellis step (two bits) in every
cycle of the 1.06 GHz core clock. The macro is built as one flat ASAP7 block,
``moorhen_det``, which the SoC places four times in a row, abutted west to
east. Each instance decodes one of four input lanes and passes all four lanes
on to its east neighbour.

This document is the specification of the block. The ports, registers and
transfers are specified in the interface description (*Moorhen-DET interface*),
and the review of the plan is kept in *Moorhen-DET design review*.

Detector
--------

Trellis
~~~~~~~

Each track t (0 or 1) carries bits b\ :sub:`t`\ [k]. The state of one track
before step k is s\ :sub:`t` = 2 b\ :sub:`t`\ [k-1] + b\ :sub:`t`\ [k-2], and
the joint state is S = s\ :sub:`0` + 4 s\ :sub:`1`, so the trellis has 16
states. A branch adds one bit to each track, so every state has four successors
and four predecessors, and one step has 64 branches.

The context of a track on a branch is built from its own bits only:

========= ========================================== ==================
``NCTX``  Context c\ :sub:`t`                        Contexts per track
========= ========================================== ==================
8         4 b\ :sub:`t`\ [k] + s\ :sub:`t`            8
4         2 b\ :sub:`t`\ [k] + b\ :sub:`t`\ [k-1]     4
========= ========================================== ==================

Branches are numbered g = (4 b\ :sub:`0` + s\ :sub:`0`) + 8 (4 b\ :sub:`1` +
s\ :sub:`1`), so bits 1:0 of g are s\ :sub:`0`, bit 2 is b\ :sub:`0`, bits 4:3
are s\ :sub:`1` and bit 5 is b\ :sub:`1`. Branch g leaves state S = s\ :sub:`0`
+ 4 s\ :sub:`1` and enters S' = s'\ :sub:`0` + 4 s'\ :sub:`1` with
s'\ :sub:`t` = 2 b\ :sub:`t` + (s\ :sub:`t` >> 1).

Branch metric
~~~~~~~~~~~~~

The branch metric uses two-dimensional pattern-dependent noise prediction.
Each track and context has a predictor word of five 6-bit two's-complement
fields: two own-track taps a1 and a2, one cross-track tap x, a mean m and a
pattern offset o. Taps have four fractional bits (8 stands for 0.5). All
arithmetic below is on integers, ``>>>`` is an arithmetic shift right (the
products are truncated toward minus infinity), and sat\ :sub:`n` clamps to the
n-bit two's-complement range.

The branch-metric unit (BMU) first whitens each track against its own past
samples, for every context c of that track:

.. code-block:: text

   r_t(c) = sat7( y_t[k] - m_t(c) - (a1_t(c) * y_t[k-1] >>> 4) - (a2_t(c) * y_t[k-2] >>> 4) )

Samples before the first step of a sector count as 0. The cross-track term is
then applied per branch, with the other track's residual of the context that
the branch gives it. This is what makes the metric joint: the error of track 0
depends on the bits hypothesised for track 1, and a sum of two single-track
tables cannot express it.

.. code-block:: text

   e_t      = r_t(c_t) - (x_t(c_t) * r_u(c_u) >>> 4)          u = 1 - t
   mag_t    = min(|e_t|, 22)
   q_t      = (mag_t * mag_t) >> 2                            0 to 121
   p_t      = max(la_t, 0)  if b_t = 1,   max(-la_t, 0)  if b_t = 0
   gamma(g) = clamp(q_0 + q_1 + o_0(c_0) + o_1(c_1) + p_0 + p_1, 0, 127)

A positive LLR favours bit 0 throughout. Branch metrics are costs, so the
recursions keep minima.

For example, take means of +8 and -8 for the two values of each track's newest
bit, track 0's cross tap at 0.5 (x = 8), all other taps 0, y\ :sub:`0` = 4 and
y\ :sub:`1` = 0. For the four combinations (+,+), (+,-), (-,+), (-,-) of the
two tracks' means, e\ :sub:`0` is 0, -8, 16 and 8, so the squared errors are
0, 64, 256 and 64. The model's tests carry this case.

At ``NCTX`` = 4 the context of a track holds b\ :sub:`t`\ [k] and
b\ :sub:`t`\ [k-1] only, so the branch metric never depends on
b\ :sub:`t`\ [k-2]. That bit still belongs to the state, and the trellis keeps
its 16 states. The four branches into a state S' carry the same
b\ :sub:`t`\ [k] and b\ :sub:`t`\ [k-1] on both tracks and differ only in
b\ :sub:`0`\ [k-2] and b\ :sub:`1`\ [k-2], the low bits of their source
states. They have the same contexts and the same priors, so the four
candidates into a state share one branch metric, and the forward choice among
them rests on the state metrics alone, which lie within 254 of each other (see
below). The four branches out of a state do carry different branch metrics,
but at this size a backward metric depends only on the newer bit of each
track's state. One step can move that pair of bits to any of its four values,
so the backward metrics lie within 127 of each other, and two backward
candidates again differ by at most 254. The wrap-around case of the first
finding in *Moorhen-DET design review*, where two candidates come 381 apart,
can therefore occur only at ``NCTX`` = 8. The ACS has the same 10-bit compare
at both sizes.

State metrics and add-compare-select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

State metrics are 9-bit and wrap modulo 512. The forward recursion is

.. code-block:: text

   alpha_{k+1}(S') = min over the four branches g into S' of ( alpha_k(S) + gamma_k(g) )

and the backward recursion is

.. code-block:: text

   beta_k(S) = min over the four branches g out of S of ( gamma_k(g) + beta_{k+1}(S') )

Because every branch metric lies in 0 to 127 and any state reaches any other in
two steps, the metrics of one recursion never spread by more than 254. The two
candidates i and j into one state can still differ by 254 + 127 = 381, which a
9-bit modulo compare cannot resolve. The add-compare-select unit (ACS)
therefore compares

.. code-block:: text

   d = sext10( sat9wrap( metric_i - metric_j ) ) + ( gamma_i - gamma_j )

in 10 bits, where sat9wrap reads the 9-bit modulo difference as a signed
number. Candidate i is kept when d is negative or zero. The result is exact,
so the wrapped metrics equal the unbounded minima modulo 512, and ties do not
change any metric.

LLR
~~~

For step k the LLR unit re-references both metric sets to state 0 by modulo
difference, alpha'(S) = sext9(alpha\ :sub:`k`\ (S) - alpha\ :sub:`k`\ (0)) and
beta'(S') = sext9(beta\ :sub:`k+1`\ (S') - beta\ :sub:`k+1`\ (0)), and forms
the 64 sums

.. code-block:: text

   M(g) = alpha'(S) + gamma_k(g) + beta'(S')          11-bit two's complement

The a-posteriori LLR and the extrinsic output of track t are

.. code-block:: text

   L_t  = min over g with b_t = 1 of M(g)  -  min over g with b_t = 0 of M(g)
   le_t = sat6( L_t - la_t )

There is no correction term.

Sliding windows
~~~~~~~~~~~~~~~

A sector of N steps is cut into windows of 64 steps, the last of which holds
n = N - 64 (J - 1) steps, 1 to 64, where J is the number of windows.

* The forward recursion runs over the whole sector and starts from all-zero
  metrics at the sector's first step.
* The backward recursion of window w starts at the window's end from a
  boundary metric. For the sector's last window it starts from all-zero
  metrics after step n - 1. For any other window the boundary is the result
  of an acquisition recursion, a backward recursion over window w + 1 that
  starts from all-zero metrics after the last step of window w + 1.
* The acquisition of a sector's first window would serve no window and is not
  run. The acquisition never reads past the end of its sector.

The reference model in ``model/`` defines every rounding and saturation, and
the RTL matches it bit for bit.

Numbers and words
-----------------

=============================== ========= =====================================
Quantity                        Bits      Format
=============================== ========= =====================================
Sample y, prior la              6         two's complement
Predictor field                 6         two's complement, taps with 4 fraction bits
Residual r                      7         two's complement, saturated
Branch metric gamma             7         unsigned, saturated
State metric alpha, beta        9         unsigned, modulo 512
Compare difference d            10        two's complement, exact
LLR sum M                       11        two's complement, exact
Extrinsic output le             6         two's complement, saturated
=============================== ========= =====================================

Window RAM word (28 bits): ``{2'b00, wstart, valid, la1, la0, y1, y0}``, with
y0 in bits 5:0.

Alpha RAM word (256 bits): the 16 forward metrics alpha\ :sub:`k`\ (S) of the
step in bits 9S+8 to 9S, then the residuals r\ :sub:`t`\ (c) of the same step,
entry i = t x ``NCTX`` + c in bits 144+7i+6 to 144+7i. Unused bits are written
as 0. The backward unit rebuilds the branch metrics from these residuals, the
coefficients and the priors, so it needs no BMU of its own.

Predictor word (32 bits): a1 in bits 5:0, a2 in 11:6, x in 17:12, m in 23:18,
o in 29:24, bits 31:30 ignored. Set s holds 2 x ``NCTX`` words, and the word of
track t and context c is at SRAM address s x 2 x ``NCTX`` + t x ``NCTX`` + c.
Up to 16 sets are used.

Data flow and schedule
----------------------

Sector framing
~~~~~~~~~~~~~~

A sector is a run of consecutive valid steps on the selected lane. It starts
with a step that has ``valid`` and ``wstart`` set, after at least one cycle of
``valid`` low. ``wstart`` marks the first step of every window, so within a
sector it comes on every 64th step, and the sector ends at the first step with
``valid`` low. Window starts must be at least 64 cycles apart, across sectors
too.

The framing judges the step sampled at edge E at edge E + 2, with ``CTRL`` as
it stands after edge E + 1.

The framing logic is in one of three states:

============= =================================================================
State         Meaning
============= =================================================================
``WAIT_LOW``  treated as inside a sector, waiting for ``valid`` low
``READY``     ``valid`` was low, the next ``valid`` with ``wstart`` starts a sector
``CAPTURE``   a sector is being captured
============= =================================================================

Reset, ``FLUSH``, a change of the selected lane and ``CTRL.EN`` low put the
framing into ``WAIT_LOW`` without an error, so a sector is never picked up in
its middle. The protocol errors are:

=============== ===============================================================
Error           Case
=============== ===============================================================
``ERR_WSTART``  ``wstart`` on a step that is not the 65th of a window (a window has not ended)
``ERR_NOSTART`` a valid step in ``READY`` without ``wstart``, or the 65th step of a window without ``wstart``
``ERR_SPACING`` a sector start less than 64 cycles after the last window start that was captured
``ERR_BANKS``   a sector start while both coefficient banks are assigned
=============== ===============================================================

An error during ``CAPTURE`` ends the sector at the last good step, which is
decoded as the sector's last step. An error at a sector start refuses the
sector. In both cases the framing goes to ``WAIT_LOW``, and the pass-through
is never disturbed.

Schedule
~~~~~~~~

Each window w gets a start time t(w), the clock edge at which its first step
is sampled into the lane input registers. Every unit works on the window at a
fixed offset from t(w), so sectors may start at any phase relative to each
other. The window RAM phase is d = 2 and the alpha RAM phase is f = 11.

======================= ============================= ========= ==========================================
Unit                    Edges                         Order     Access
======================= ============================= ========= ==========================================
Input stage             t(w) + 2 + j                  0..63     writes window RAM w mod 4, all 64 edges
Acquisition (window w)  t(w) + 66 + j                 n-1..0    reads window RAM w mod 4
Forward                 t(w) + 130 + j                0..63     reads window RAM w mod 4
Forward write           t(w) + 139 + j                0..n-1    writes alpha RAM w mod 2
Backward                t(w) + 203 + j                n-1..0    reads alpha RAM w mod 2
Backward priors         t(w) + 194 + j                n-1..0    reads window RAM w mod 4
LLR output              t(w) + 212 + j                n-1..0    ``llr_*`` output registers
======================= ============================= ========= ==========================================

j counts 0 to 63 in each interval, and "order" gives the step read at j. Every
window RAM is therefore touched by one stream at a time, always at phase 2, and
the backward unit reads each alpha RAM exactly at the forward write phase,
which leaves no spare cycle in either RAM. The window RAM of window w is free
again at t(w) + 258, and t(w + 4) is at least t(w) + 256, so the RAM write of
window w + 4 starts at t(w) + 258 at the earliest.

The pipelines behind these edges are:

=================== ===================================================================== ===============
Path                Registers after the RAM read edge                                     Depth
=================== ===================================================================== ===============
Forward             RAM output, BMU (3), branch metrics (3), ACS                          8
Acquisition         RAM output, two-step look-ahead (2), BMU (3), branch metrics (3), ACS 10
Backward            RAM output, branch metrics (3), ACS                                   5
LLR                 LLR unit (5), the last being the output registers                     9 from the read
=================== ===================================================================== ===============

The acquisition reads its window backwards, so the samples y[k-1] and y[k-2]
of step k arrive one and two reads later. It waits for them, which makes its
path two registers longer than the forward one. For steps 0 and 1 of a window,
the two samples come from a history register that the input stage fills with
steps 62 and 63 of the window before (zero for a sector's first window).

The acquisition of window w makes its last update at t(w) + 139. Its result is
copied into the boundary register at the fixed edge t(w) + 140, whatever the
window's length, and the backward ACS of window w - 1 loads it at
t(w - 1) + 207 = t(w) + 143. The register is written again no earlier than
t(w) + 204. Copying at a fixed edge keeps a short last window from
overwriting the boundary of the window before it.

The forward write at t(w) + 139 + j stores alpha\ :sub:`j`, the metrics before
step j, with the residuals of step j. The priors of the backward step are read
from the window RAM at phase 2 and delayed by nine registers to meet the alpha
word.

A step of a window with n steps leaves the north edge at t(w) + 212 + (n - 1 -
i) for step i. LLRs come out window by window, each window from its last step
to its first, and a sector's output has no gap.

LLR clip level
~~~~~~~~~~~~~~

Release 1.2 adds a programmable clip level for the decoder, which may want
smaller extrinsic values than the detector's full 6-bit range. ``LLR_CLIP.LEVEL``
(5 bits, reset 0, in the ``aclk`` domain) limits both extrinsic outputs after
the 6-bit saturation:

================ =================================================
``LEVEL``        ``llr_le0`` and ``llr_le1``
================ =================================================
0                saturated to -32 .. +31, as in release 1.1
1 to 31          saturated, then limited to -``LEVEL`` .. +``LEVEL``
================ =================================================

For example, at ``LEVEL`` = 3 an LLR of -20 leaves as -3 and an LLR of 2
leaves as 2. At ``LEVEL`` = 31 the only change is that -32 leaves as -31.

A window is never clipped at two levels. The level of window w is the value
that ``LLR_CLIP.LEVEL`` holds just before edge t(w) + 212, the edge that loads
the window's first LLR (step n - 1) into the output registers. The core
latches that value with the first LLR and keeps it for the rest of the
window. A write takes effect at an ``aclk`` edge, which is also a ``clk``
edge, so a write that takes effect at edge t(w) + 211 or earlier applies to
window w, and one that takes effect at t(w) + 212 or later applies from the
next window whose first LLR comes after it. With t(w) + 212 = 1000, a write
at ``aclk`` edge 998 clips window w, and a write at edge 1000 does not.

The two clocks come from one source and rise together, so the level crosses
from ``aclk`` to ``clk`` as a timed synchronous path with no synchronizer,
like ``CTRL``. Its flops launch on ``aclk`` and are sampled on the ``clk`` edge
of the first LLR, within one ``clk`` period.

``rst_n`` does not change ``LLR_CLIP``, and a write during ``rst_n`` takes
effect as usual, because the AXI side keeps working. No window is in flight
after a core reset, so the first window after it takes the register's value
at its first LLR. ``s_axi_aresetn`` returns ``LEVEL`` to 0. A window whose
first LLR left before the AXI reset keeps its level to its end, and the next
window is clipped at the value at its own first LLR.

Throughput
~~~~~~~~~~

One step of two bits is decoded per cycle. The testbench prints
``FIGURE llr_bits_per_cycle`` as 2 x LLR pairs / (cycles from a long sector's
first to last LLR pair + 1), which is 2.0 for a sector with no gap.

Coefficient banks
-----------------

The core holds two coefficient banks, each with 2 x ``NCTX`` predictor words.
A window carries its bank bit down the pipeline, so two sectors with different
sets can be in flight at once.

* At a sector start the framing assigns a free bank to the sector, clears that
  bank's valid bit, and queues a load of the set chosen by ``CTRL.SET_SEL``.
* The core raises a load request carrying the set and the bank, and holds it
  until the loader answers ``done`` with the same bank. Only that ``done``
  sets the bank's valid bit.
* The loader, in the ``aclk`` domain, copies the set from the predictor SRAM,
  one word per ``aclk`` cycle, and holds ``done`` until the request falls. It
  aborts when the request falls before the last word.
* The valid bit is sampled at t(s) + 128, where s is the sector's first
  window. A sector whose bank is not valid then is dropped whole: it gives no
  LLRs, ``DROP_COUNT`` increments and ``STATUS.DROPPED`` is set. The drop
  ends the load of the sector's bank: a raised request falls, and a queued
  load is not raised. A dropped sector is still captured to its end, so its
  protocol errors set their ``STATUS`` bits, and ``STATUS.BUSY`` stays high
  while it is captured.
* A bank stays assigned until the backward unit's last use of its cross taps
  and offsets in the sector's last window, or until the sector is dropped. A
  sector whose t(s) is t(last) + 271 or later can take the bank. The window
  leaves the queue at t(last) + 276, when
  ``STATUS.BUSY`` falls if no other window is in flight.

The backward unit needs the cross taps and offsets, so a bank is held about
270 cycles after its sector's last window starts. Back-to-back sectors of two
or three windows therefore refuse every third sector with ``ERR_BANKS``, and
one-window sectors three of every five.

The load takes 2 x ``NCTX`` + 4 ``aclk`` cycles. An AXI access waits for
at most one load, and a load for at most one AXI access, so the load ends well
before the check at 128 cycles.

Outside an AXI reset the core raises a request only at a ``clk`` edge that is
also an ``aclk`` edge, so the loader sees the request low between two loads.
An idle loader out of reset takes the request of a sector at the first
``aclk`` edge that is at least five ``clk`` edges after t(s), which is
t(s) + 5 or t(s) + 6. A transfer presented to the idle slave at an earlier
``aclk`` edge is accepted at that edge, and one first presented at that edge
or later waits until the load has ended. It is accepted at the
(2 x ``NCTX`` + 4)th ``aclk`` edge after the one that took the request. For
example, when ``aclk`` rises with the odd ``clk`` edges, a sector with t(s) =
100 has its request taken at edge 105, and one with t(s) = 101 at edge 107.
At ``NCTX`` = 4, a read presented to the slave at edge 105 or 107 while the
request of the first sector is taken at edge 105 is accepted at edge 129.

A load cut by ``FLUSH`` or ``rst_n`` loses its request. The loader is idle
again, and an idle slave accepts a transfer, by the third ``aclk`` edge after
the edge at which the ``FLUSH`` write takes effect or the first ``clk`` edge
that samples ``rst_n`` low. Within those edges the slave may or may not
accept a transfer, and a request raised just before the cut may start a load,
which is aborted the same way. A load cut by ``s_axi_aresetn`` keeps its
request, so it starts again from its first word at the first ``aclk`` edge
after the reset, and a transfer waits for it as for any load. When the
sector is dropped while the reset lasts, the request falls at the check, and
the loader is idle when the reset ends.

Control, errors and mode changes
--------------------------------

``CTRL.EN``, ``CTRL.LANE_SEL`` and ``CTRL.SET_SEL`` are copied into the core
in every cycle in which no sector is being captured. A write that takes
effect at t(s) + 1 or earlier acts on the sector that starts at t(s), and a
later one acts on the next sector. After a ``LANE_SEL`` change that takes
effect at edge C, a sector start on the new lane sampled at C + 2 or later
can be taken, and one sampled at C + 1 is not.

``CTRL.FLUSH`` stops every unit at once, empties the window queue, drops the
load request, clears both bank valid bits, keeps ``llr_valid`` low until the
next sector's output and puts the framing into ``WAIT_LOW``. When the write
takes effect at ``aclk`` edge H, the units clear at ``clk`` edge H + 2, and an
LLR loaded into the output registers at H + 1 or earlier still leaves.

Signals between the clocks follow one rule. The clocks are synchronous (the
rising edges of ``aclk`` coincide with every other rising edge of ``clk``), so
paths between them are timed and no synchronizer is used. A core event that
the AXI side must see is a level held until acknowledged, or a counter read
directly. An ``aclk`` strobe (``FLUSH``, a W1C write, a bank word write) is
qualified in the core by a phase flop that follows an ``aclk`` toggle register,
so it acts at exactly one ``clk`` edge. Core status bits and counters live in
the ``clk`` domain and are cleared by ``rst_n``.

Resets
~~~~~~

Both resets are synchronous and active low. No flop has an asynchronous pin.

``rst_n`` alone resets the core domain: framing, window queue, units, banks,
status bits and counters. The pass-through keeps running, nothing is captured
from the lane, and ``llr_valid`` stays low. The framing leaves reset in
``WAIT_LOW``, so a reset that ends in the middle of a sector starts no
fragment. Counting from R, the first ``clk`` edge that samples ``rst_n`` high,
the framing judges on lane 0 the steps sampled from R on, so a start sampled at
R + 1 after a valid-low step at R is decoded. The reset returns the core's lane
selection to lane 0 while ``CTRL.LANE_SEL`` keeps its value, so on
lanes 1 to 3 the change of lane holds the framing one cycle longer, and it
judges the steps sampled from R + 1 on. An earlier start is not taken, and
gives no error. The load request falls, so the loader aborts. AXI stays usable, shows
the core reset in ``STATUS.CORE_RESET`` and can reach the predictor SRAM. While
``rst_n`` is low every unit clock gate is held open, because the units reset
synchronously and a closed gate would keep stale valid bits in their
pipelines.

``rst_n`` must be held low for at least 8 ``clk`` cycles. The reset reaches
the flops through one register, every pipeline is cleared by one edge with
its clock open, and 8 cycles cover the gate enable latch, that register and
two ``aclk`` edges for the loader to see the request fall.

``s_axi_aresetn`` alone resets the AXI slave, the registers and the loader.
The handshake outputs stay low during the reset. ``CTRL.EN`` is cleared, so
the core finishes the sector in flight and starts no new one. A load that was
cut short is started again from its first word once the reset ends, because
the request is still high, unless its sector was dropped meanwhile.
``s_axi_aresetn`` must be held low for at least 4 ``aclk`` cycles.

After scan shift both resets must be applied before functional operation.

Units
-----

==================== ===== ===================================================
Module               Count Function
==================== ===== ===================================================
``det_lane_io``      1     two-stage pass-through of all four lanes, lane select, capture register
``det_win_buf``      1     four 64x28 window RAMs, sample history, read ports of three units
``det_seq``          1     framing, window queue, protocol errors, bank assignment, unit enables and clock gates
``det_bmu``          2     acquisition and forward residuals r\ :sub:`t`\ (c)
``det_bm_join``      3     joint branch metrics of the 64 branches
``det_acs``          3     16 states, four candidates, direction by parameter
``det_alpha_buf``    1     two 64x256 alpha RAMs, ping-pong by window
``det_llr``          1     re-referencing, max-log marginalization, extrinsic
``det_coef_bank``    1     two coefficient banks and their valid bits
``det_axi_regs``     1     AXI4-Lite slave, registers, predictor SRAM and loader
==================== ===== ===================================================

The SRAMs, the unit clock gates and the single-port collision assertion sit in
wrappers (``det_sram_64x28``, ``det_sram_64x256``, ``det_sram_256x32``,
``det_clock_gate``).

Clocking, gating, scan and power
--------------------------------

``clk`` runs at 943 ps and ``aclk`` at 1886 ps, with aligned rising edges. In
scan shift both run at 5 ns. Unit clock gates sit near the root of the clock
tree for the acquisition, forward and backward/LLR units, the window RAM write
path and the coefficient banks. Synthesis adds gates from register enables.
Every gate takes ``scan_en`` as its test enable. The pass-through, the
framing and the AXI slave are not gated. SRAM chip enables are low while their
unit is idle.

The clock enters at the middle of the south edge and runs up a two-stage
trunk to the die centre, where the unit gates sit. From there the tree is
balanced towards 300 ps of insertion delay (limit 350 ps) and 60 ps of skew
(limit 80 ps) at SS. No leaf driver takes more than 24 clock pins, so that
every pin of the clock network stays within 60 ps of slew at SS. Every clock
net below the ports carries the routing rule ``clock_1w2s``, minimum width
and double spacing on M5 and M6, so that its neighbours couple less to it.
The width stays at the minimum because the ASAP7 deck allows M5 and M6 only
at odd multiples of their minimum width (M5.W.3) and wants every V4 and V5
exactly as wide as the wire it lands on. Run 10 routed the clock nets at
double width and got M5.W.3 markers on them and 6 rect-only markers where
the wide wire met the narrow ``clk`` and ``aclk`` pins. Its insertion delay
at SS was 319.3 ps, against 315.6 ps in run 09 without the rule, so the wider
wire gained nothing that the other tree changes of that run did not hide.
The port nets
keep the default rule. Below M5 the default rule stays, because the leaves
reach their pins on M1 to M4 and 6,400 leaf pins at double spacing would take
tracks that the signals need there.

Every flop is a scan flop, stitched into seven chains on ``clk`` balanced
within 2% and one chain on ``aclk``, ending on ``scan_out[7:0]``. Each scan
port has a buffer at its pin.

Idle means the own lane's ``valid`` low with every unit drained, while the
other three lanes carry random traffic at full rate. Idle standard-cell power
must stay under 15% of the full-load workload's.

Floorplan
---------

The die is a rectangle 1.5 times as tall as wide, sized from the first
synthesis at 52% utilization. The input lanes enter on the west edge and leave
on the east edge at the same offsets, the LLRs leave on the north edge, and
the AXI port, clocks, resets and scan pins are on the south edge. The two
alpha RAMs sit in the north corners with their pins facing the middle, the
window RAMs stand against the west edge below them, and the predictor RAM
sits in the south-east corner. Signals use M2 to M7, and M8 and M9 carry only
power.
