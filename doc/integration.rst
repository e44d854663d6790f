Moorhen-DET integration notes
=============================

The SoC places four ``moorhen_det`` instances in a row, abutted west to east.
Each instance's east lane pins meet the west lane pins of its neighbour at the
same offsets, so the lanes pass from instance to instance without routing in
the top. Each instance decodes the lane that its ``CTRL.LANE_SEL`` selects.
The lane pass-through is two registers deep, so a lane reaches the fourth
instance's east edge eight ``clk`` edges after it enters the first one.

The figures in these notes come from the base block of release 1.2 as run
21 laid it out (the flow and its ECO stage from commit 6a45396, sign-off and
own scripts of the same run), unless a section names another block. Run 22,
one ``make signoff`` from a clean checkout with an empty build folder,
built both blocks again with equal netlists, SPEF and GDS (but for the
dates), and its own scripts passed. Run 23, the same make at commit
76f443c with release 1.2.1's bench, signed both blocks off again with the
recorded figures unchanged. The base block is signed off (SIGNOFF PASS).
The one own target still open, the clock insertion delay, is listed in the
project README (*Moorhen-DET*, Status) and in the release notes.

Release 1.2's LLR clip block is an ECO on the base block. It keeps the
base block's outline, pins, pin order, power grid and clock tree, which its
sign-off checks as frozen, so the abutment and pin sections below hold for
it unchanged. Its new flops hang on existing clock leaves, and its clock
insertion at SS is 325.3 ps at the latest sink, with a skew of 54.3 ps. Its
setup margin at SS is +5.6 ps and its hold margin at FF +4.3 ps, against
+6.6 and +4.4 ps on the base block. Views of the LLR clip block are written
by ``make handoff FLOW_VARIANT=llr_clip HANDOFF=build/handoff_llr_clip
VIEWS=build/views_llr_clip``. Their Liberty views
agree with the extracted block within 1.6 ps at SS and 1.1 ps at TT and FF,
two abutted clip blocks close with 578.2 ps of setup and 203.0 ps of hold
at SS and 92.4 ps of hold at FF, and its scan port figures differ from
the base block's below by at most 1.3 ps. Its ``scan_en`` arcs against
``clk`` are within 0.4 ps of the base block's. Five new ``aclk`` flops
take ``scan_en``, so its arcs against ``aclk`` are setup 324.1, 237.4 and
198.7 ps and hold 45.0, 34.6 and 29.8 ps at SS, TT and FF.

Placement and abutment
----------------------

The die is 136.080 x 204.120 um. The four instances sit at a pitch of exactly
the die width, all in R0 and at the same y, so that instance k+1 starts where
instance k ends. The die width is a multiple of the site width (0.054 um), and
the rows of neighbouring instances have the same orientation at every y, so the
standard cell rows continue on one site grid across each seam.

=================== ============================================================
Edge                Contents
=================== ============================================================
West                ``lane_i_*`` on M4, one band below the window RAMs
East                ``lane_o_*`` on M4, each pin at the offset of its ``lane_i_*`` partner
North               ``llr_*`` on M5 toward the LDPC decoder
South               ``clk``, ``aclk`` at the middle, resets, ``s_axi_*``, ``scan_*``, all on M5
=================== ============================================================

A lane pin is 0.024 um wide and reaches 0.192 um into the die, so the two
pins of a lane bit meet end to end on the seam and form one 0.384 um wire.
Only the lanes join by abutment. No supply shape reaches the seam, because
the M1 and M2 rails stop at the core edge, 1.08 um inside the die, and the M6
and M8 straps end 1.1 to 5.2 um inside it. The rails and the M8 straps of two
neighbours face each other at the same y (2.16 um apart for the rails, 4.3 to
6.3 um for M8), so the top can bridge them, but it need not, because every
instance takes its supply through its own pins.

``make check-abutment`` places four copies of the hand-off GDS and LEF at that
pitch and checks each seam. It fails when a ``lane_o_*`` pin does not meet its
``lane_i_*`` partner, in the LEF and in drawn metal, when a pin meets a pin or
a blockage of another net, when any two other shapes across a seam come closer
than their layer's largest spacing rule, when a supply strap that reaches the
seam meets no strap of its net at the same offset, and when facing rows differ
in orientation or site grid. It also checks that the LEF pins and labels match
the GDS. On run 21 it passes with all 312 lane pins joined over the three
seams.

Pin order
---------

``doc/pin_order.txt`` lists every signal port with its edge, its order along
the edge, the offset of its centre from the die origin, its layer, its width
along the edge and its depth into the die. It is written from the database by
``make pin-order``. Pin placement itself follows ``flow/pin_order.txt``, which
gives each group of pins a band on its edge. ``check_floorplan.py`` fails when
the list differs from the pins of the database by any entry, or from the
hand-off LEF when ``make handoff`` runs it, and when a ``lane_o_*`` entry is
not at the offset and on the layer of its ``lane_i_*`` partner.

Clocks
------

``clk`` runs at 943 ps and ``aclk`` at 1886 ps. ``aclk`` must rise with every
other rising edge of ``clk`` and come from the same source, because the paths
between them are timed as synchronous.

At each instance the ``aclk`` pin may rise up to 15 ps before or after the
``clk`` pin's matching edge, at every corner and with the top's own on-chip
variation included. The paths between the clocks lie inside the block, from
``CTRL``, the W1C and ``FLUSH`` strobes, the bank words, the load handshake
and ``LLR_CLIP.LEVEL`` into the core, and from the core's status, counters
and load request to the AXI side. Neither the Liberty views nor a
two-instance report shows them to the top. The block's SDC adds the offset
to the uncertainty of those paths in both directions and both modes: 43 ps
for setup and 23 ps for hold, against 28 ps and 8 ps within one clock. A
late ``aclk`` costs setup into ``clk`` and hold into ``aclk``, and an early
one the reverse. With the offset, these paths keep at least 17.2 ps of
setup at SS (``LEVEL`` into ``llr_le1``) and 8.7 ps of hold at FF on the
LLR clip block, and 25.9 and 10.5 ps on the base block. The 15 ps
covers branches of up to 150 ps that the top's ``clk`` and ``aclk`` trees do
not share before the two pins, at the 5% on-chip variation of sign-off (one
branch 7.5 ps late, the other 7.5 ps early). A top whose trees part earlier
must match the branches closer than that.

The top must balance its tree to the
``clk`` and ``aclk`` pins of all four instances, and treat each of those pins
as a sink whose insertion delay is given below. The table gives the delay
from the clock pin to the register and SRAM clock pins of run 21 (``make
clock-report``, extracted parasitics).

======= ====== =========== ============ ===========
Clock   Corner Minimum     Mean         Maximum
======= ====== =========== ============ ===========
clk     SS     270.7 ps    296.7 ps     324.9 ps
clk     TT     205.2 ps    221.9 ps     245.2 ps
clk     FF     167.8 ps    179.8 ps     200.3 ps
aclk    SS     304.2 ps    308.3 ps     320.4 ps
aclk    TT     223.2 ps    226.9 ps     236.4 ps
aclk    FF     176.7 ps    180.0 ps     187.9 ps
======= ====== =========== ============ ===========

In scan shift both clocks run at 5 ns.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the registers, so the
top must balance its clock to each instance's insertion delay.

=================== ========== ==================================================
Ports               Budget     Meaning
=================== ========== ==================================================
``lane_i_*``        330 ps     input delay the neighbour's ``lane_o_*`` may use
``lane_o_*``        330 ps     output delay left for the neighbour's ``lane_i_*``
``llr_*``           470 ps     output delay toward the decoder
``s_axi_*``         945 ps     against ``aclk``
``rst_n``, scan     470 ps     in functional mode, ``scan_in[7]`` and ``scan_out[7]`` against ``aclk``
every port          2.0 ns     in scan shift at 5 ns
=================== ========== ==================================================

Each budget is a maximum, and every port's minimum delay is 0, so an input
may change at the mean clock arrival and an output must hold until it. Two
abutted instances close timing when the clock reaches both at their insertion
delay within the skew target (60 ps, limit 80 ps).

The project's SDC finds the mean arrival at run time with a helper of the
sign-off tool, which the top does not have. The hand-off SDC therefore gives
the same budgets as plain port delays against the clock ports, one file for
each mode and corner. The flow SDC refers each budget to the register nearest
the mean, and the timer takes that register's late arrival for ``-max`` and
its early arrival for ``-min``. Those arrivals are added to input delays and
subtracted from output delays. For ``lane_i_*`` at SS that gives 330 + 298.7 =
628.7 ps (``-max``) and 250.8 ps (``-min``). The arrivals of run 21:

======= ====== =========================== ==========================
Mode    Corner ``clk`` early, late         ``aclk`` early, late
======= ====== =========================== ==========================
func    SS     250.8 ps, 298.7 ps          263.9 ps, 308.2 ps
func    TT     188.8 ps, 223.0 ps          195.1 ps, 226.6 ps
func    FF     155.0 ps, 179.5 ps          155.8 ps, 180.0 ps
shift   SS     250.8 ps, 298.7 ps          263.9 ps, 308.2 ps
shift   TT     188.8 ps, 223.0 ps          195.1 ps, 226.6 ps
shift   FF     155.0 ps, 179.5 ps          155.8 ps, 180.0 ps
======= ====== =========================== ==========================

Each file names its reference registers in its header. ``make handoff`` reads
every file in sta on the hand-off netlist and SPEF and compares the worst
setup and hold slack at each of the 346 data ports, over every path group,
and the case analysis of each of the 180 data inputs with the flow SDC in
openroad on the routed database. On the base block, variant eco, all 872
checks agree to 0.001 ps in both modes at SS, TT and FF.

Resets
------

Both resets are synchronous and active low, and no flop has an asynchronous
pin.

================== ======= ===============================================
Reset              Clock   Minimum length
================== ======= ===============================================
``rst_n``          clk     8 ``clk`` cycles
``s_axi_aresetn``  aclk    4 ``aclk`` cycles
================== ======= ===============================================

After scan shift both resets must be applied before functional operation.

Scan
----

``scan_en`` selects shift and opens every clock gate. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Every flop is an SDFH, whose only output is
QN, so the data is inverted once at each flop, and a chain with an odd length
returns its input inverted. Chain lengths of run 21 (``make check-scan``):

======== ======= ============
Chains   Clock   Flops each
======== ======= ============
0 to 6   clk     891 (chains 3 and 6: 892)
7        aclk    154
======== ======= ============

In shift the top drives ``scan_in`` and samples ``scan_out`` against the port
clock of the chain at 5 ns. ``scan_in`` may arrive up to 2.0 ns after the mean
clock arrival at the registers and must not change before it, and ``scan_out``
leaves at most 3.0 ns after it (5.0 ns less the 2.0 ns output budget) and
holds until it. The shift SDC of each corner gives these as plain port
delays. At SS, for example, ``scan_in[0]`` gets an input delay of 2298.7 ps
(``-max``) and 250.8 ps (``-min``) against the ``clk`` port, and
``scan_out[0]`` an output delay of 1701.3 ps and -250.8 ps.

Functional mode holds ``scan_en`` at 0. In shift it is timed like every other
input, against ``clk`` with the 2.0 ns budget, so it gets the same delays as
``scan_in[0]``. The shift SDC times it into every scan enable and clock gate
test enable, and times the capture cycles between shifts at 5 ns as well. Its
setup and hold arcs are in the Liberty views (see Views). Inside the block the
flow times ``scan_en`` against ``clk`` as arriving at the mean clock arrival,
which leaves its buffer tree the rest of the cycle.
In functional mode ``scan_out`` carries the last flop of its chain, because
the ties of the RTL are removed when the chains are stitched, so the top must
not rely on it being low.

Power
-----

``VDD`` and ``VSS`` are pins on M8 and M9. The M9 straps run north-south over
the whole core, 1.8 um wide on an 8 um pitch, with ``VSS`` at x = 1.18 + 8k um
and ``VDD`` at x = 5.18 + 8k um (left edges, k = 0 to 16). The M8 straps run
east-west, 1.8 um wide, with ``VSS`` at y = 2.26 + 8k um and ``VDD`` at
y = 6.26 + 8k um (lower edges, k = 0 to 24). Because the pitch of the row
(136.080 um) is not a multiple of 8 um, each instance's straps sit 0.08 um
further east on the 8 um grid than those of its west neighbour.

Every instance needs supply bumps of its own at the sites below, in the
block's coordinates. Each bump sits on the centre of an M9 strap of its rail
and feeds it over the 16 um of its pad. These are the sites of the drop
check of ``signoff``, and with them the static drop of run 21 is within the
3% limit on both rails:

======= ============================ ====================== ======================
Rail    Bump x (um)                  Bump y (um)            Static drop, run 21
======= ============================ ====================== ======================
VDD     6.08, 54.08, 102.08          25, 75, 125, 175       2.01% (14.1 mV)
VSS     26.08, 82.08, 130.08         50, 100, 150, 200      2.75% (19.3 mV)
======= ============================ ====================== ======================

The sites repeat with the instance pitch of 136.080 um, so the top places
each instance's bumps on them rather than one uniform grid across the row.
Between neighbours, the ``VSS`` bumps of one instance at x = 130.08 um and
the ``VDD`` bumps of the next at x = 6.08 um in its own coordinates are
12.08 um apart in x and 25 um apart in y.

A uniform 50 um grid is not enough. The four instances would see it at x
offsets 13.92 um apart, and at some offsets a rail gets two bump columns
instead of three, with none over the west edge where the window RAMs sit.
``make ir-sweep`` runs the same check with the grid moved along x over one
50 um period (``VSS`` 25 um east of ``VDD``, rows as above):

=================== ==================== ====================
VDD bump x (um)     VDD drop             VSS drop
=================== ==================== ====================
5.00 (analysed)     2.01% (14.1 mV)      2.75% (19.3 mV)
11.96               2.16% (15.1 mV)      3.22% (22.5 mV)
18.92               2.55% (17.8 mV)      3.63% (25.4 mV)
25.88               2.56% (18.0 mV)      2.16% (15.1 mV)
32.84               2.96% (20.7 mV)      2.08% (14.6 mV)
39.80               3.38% (23.7 mV)      2.35% (16.4 mV)
46.76               3.82% (26.7 mV)      2.36% (16.6 mV)
=================== ==================== ====================

With the grid of the analysis over the first instance, the other three get
the offsets 18.92, 32.84 and 46.76 um, and the second and fourth miss the
limit. The worst drop lies at the west window RAMs in every case.

The analysis takes the standard cells at their power at full load and each
SRAM at a fixed power: 3.0 mW for each alpha RAM (64x256) and 1.0 mW for each
window RAM (64x28) and the predictor RAM (256x32), 11 mW in all. Note that
the power check of the same run puts the SRAMs at 30.7 mW of 72.6 mW at TT,
so the drop figure holds only while the SRAMs stay near the assumed power.

Views
-----

``make handoff`` writes every view into ``build/handoff``. It ends with the
abutment check (report ``moorhen_det_abutment.rpt``), the SDC comparison and
the floorplan check against the new LEF, and fails when any of them fails.

========================== ============================================ ==================================
View                       Covers                                       Leaves out
========================== ============================================ ==================================
``moorhen_det.gds``        the routed block, each port's shape also on  metal fill
                           the drawing layer of its metal
``moorhen_det.lef``        size, signal pins on M4 and M5, supply pins  the supply straps below M8
                           on M8 and M9, blockages on M1 to M7
``moorhen_det_*.lib``      both modes at SS, TT and FF, with a          power
                           ``_min`` companion of each for hold
``moorhen_det.v``          the routed netlist, flat                     taps, fill, supply connections
``moorhen_det.spef``       extracted parasitics, for every corner       RC variation between corners
``moorhen_det_*_*.sdc``    functional and shift modes at SS, TT and FF  the reference registers (resolved)
========================== ============================================ ==================================

The flow streams each port's shape onto the pin layer only (40/251 for M4),
and the router's wire stops 0.16 to 0.19 um short of the die edge. The kit's
DRC deck and any merge at the top read only the drawing layer, so the flow's
last step draws every pin shape onto the drawing layer of its metal
(``draw_pins.py``, a stamped stage after the ECO) in the block's own GDS. It
fails when another shape comes within the minimum spacing of a pin. The GDS
that ``signoff`` checks is therefore the hand-off GDS: ``make handoff``
copies it, compares the copy byte for byte, and fails when any pin shape
lacks its drawn metal. The four unread address bits (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]``) have a pin but no wire, and get only the drawn pin.

The LEF blocks M1 to M7 over the whole die, except for a window over each
signal pin that reaches one spacing beyond it along its edge, so that an
abutted pin is never under a blockage. M8 and M9 are left open between the
supply straps, where the top may route.

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
The per-corner SPEF files of the ``signoff`` run are identical to it apart
from their date line.

Each corner has two Liberty views, ``moorhen_det_<corner>.lib`` for max and
``moorhen_det_<corner>_min.lib`` for min analysis. They leave ``scan_en``
free, so it has setup and hold arcs against ``clk`` and ``aclk``, taken
through its buffer tree to every scan enable and clock gate test enable.
Every other arc is the same whatever ``scan_en`` is, because nothing on
``scan_en`` selects the chain ends that the ``scan_in`` and ``scan_out`` arcs
belong to. The top therefore times both modes with these views and its own
SDC of each mode, with a case analysis of 0 on ``scan_en`` in functional
mode as the block's own SDC has. Every port table is measured on the
extracted block:
setup and hold against input slew from 1 to 160 ps, and arrival and slew
against load from 0.5 to 64 fF, so an output pin has no capacitance of its
own. The views take an ideal edge at the block's clock pin. On run 21's
block, with every port as its ideal input and loaded output and again behind
a BUFx4 and 24 fF (``make check-liberty``, ``make pair-timing``):

======== ======================== ============================== ==============================
Corner   Largest error of a view  Two instances, worst setup     Two instances, worst hold
======== ======================== ============================== ==============================
SS       1.6 ps                   578.6 ps (flat 578.7 ps)       202.9 ps (flat 202.2 ps)
TT       1.1 ps                   not run at TT                  not run at TT
FF       1.1 ps                   758.6 ps (flat 758.7 ps)       92.3 ps (flat 92.0 ps)
======== ======================== ============================== ==============================

In shift, scan timing relative to the edge at the block's clock pin, on the
views of run 21's block (``make scan-port-timing``, any input slew from 1 to
160 ps, ``scan_out`` at 10 fF):

======== ======================== ====================== ======================
Corner   ``scan_in`` hold, up to  ``scan_out`` earliest  ``scan_out`` latest
======== ======================== ====================== ======================
SS       201.5 ps                 453.9 ps               601.8 ps
TT       144.8 ps                 338.4 ps               442.5 ps
FF       116.0 ps                 264.0 ps               348.8 ps
======== ======================== ====================== ======================

A ``scan_out`` wired straight to the next instance's ``scan_in`` leaves about
148 ps of hold at FF (264.0 less 116.0 ps), before the top's own wire and
skew.

The ``scan_en`` arcs below were measured on the same block. Each figure is the
view's value at an ideal input edge, the worse of rise and fall, relative to
the edge at the block's clock pin. The last column is the largest difference
between view and flat block over the 16 ``scan_en`` values of the corner
(``make check-liberty``), which compares 4,040 values at each corner and
fails when one is more than 10 ps off or missing, or when the flat block has
no ``scan_en`` setup or hold at all.

======== ============ =========== ============ ============ ================
Corner   Setup, clk   Hold, clk   Setup, aclk  Hold, aclk   Largest error
======== ============ =========== ============ ============ ================
SS       526.5 ps     136.5 ps    329.1 ps     35.5 ps      0.4 ps
TT       403.1 ps     112.1 ps    242.9 ps     26.9 ps      0.3 ps
FF       332.9 ps     96.4 ps     203.9 ps     23.6 ps      0.2 ps
======== ============ =========== ============ ============ ================

The hold figures are positive, so the top must keep ``scan_en`` steady for up
to 128 ps after the ``clk`` edge at the pin.
