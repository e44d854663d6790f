Moorhen-DET interface
=====================

This is what an integrator and a testbench see of ``moorhen_det``: its ports,
its registers and the outcome of every transfer. Times are in rising edges of
``clk`` unless ``aclk`` is named.

Ports
-----

========================== ===== ==== ======= =============================================
Port                       Width Dir  Clock   Function
========================== ===== ==== ======= =============================================
``clk``                    1     in           core clock, 943 ps
``aclk``                   1     in           AXI clock, 1886 ps, rising with every other ``clk`` edge
``rst_n``                  1     in   clk     core reset, active low
``s_axi_aresetn``          1     in   aclk    AXI reset, active low
``lane_i_valid``           4     in   clk     one bit per lane
``lane_i_wstart``          4     in   clk     first step of a window
``lane_i_y0``              24    in   clk     track 0 samples, lane n in bits 6n+5..6n
``lane_i_y1``              24    in   clk     track 1 samples
``lane_i_la0``             24    in   clk     track 0 a-priori LLRs
``lane_i_la1``             24    in   clk     track 1 a-priori LLRs
``lane_o_valid``           4     out  clk     ``lane_i_valid`` two edges later
``lane_o_wstart``          4     out  clk     ``lane_i_wstart`` two edges later
``lane_o_y0``              24    out  clk     ``lane_i_y0`` two edges later
``lane_o_y1``              24    out  clk     ``lane_i_y1`` two edges later
``lane_o_la0``             24    out  clk     ``lane_i_la0`` two edges later
``lane_o_la1``             24    out  clk     ``lane_i_la1`` two edges later
``llr_valid``              1     out  clk     one LLR pair; there is no ready
``llr_le0``                6     out  clk     track 0 extrinsic LLR, 0 while ``llr_valid`` is low
``llr_le1``                6     out  clk     track 1 extrinsic LLR, 0 while ``llr_valid`` is low
``s_axi_awaddr``           12    in   aclk    write address
``s_axi_awvalid``          1     in   aclk
``s_axi_awready``          1     out  aclk
``s_axi_wdata``            32    in   aclk
``s_axi_wstrb``            4     in   aclk
``s_axi_wvalid``           1     in   aclk
``s_axi_wready``           1     out  aclk
``s_axi_bresp``            2     out  aclk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``           1     out  aclk
``s_axi_bready``           1     in   aclk
``s_axi_araddr``           12    in   aclk    read address
``s_axi_arvalid``          1     in   aclk
``s_axi_arready``          1     out  aclk
``s_axi_rdata``            32    out  aclk
``s_axi_rresp``            2     out  aclk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``           1     out  aclk
``s_axi_rready``           1     in   aclk
``scan_en``                1     in           scan shift enable and clock gate test enable
``scan_in``                8     in           chains 0 to 6 on ``clk``, chain 7 on ``aclk``
``scan_out``               8     out          chain outputs, the last flop of each chain
========================== ===== ==== ======= =============================================

``scan_en`` must be low in functional operation. ``scan_out`` is driven low
in the RTL. In the layout the chains are stitched, and each ``scan_out``
carries the last flop of its chain in every mode.

Lanes
-----

Every lane is copied to the east edge through two registers with no reset, in
every cycle, whatever the reset and control state: a value sampled on
``lane_i_*`` at edge E is driven on ``lane_o_*`` from edge E + 1 until
edge E + 2. The instance decodes the lane selected by ``CTRL.LANE_SEL``.

A lane carries one step per cycle: ``valid``, ``wstart`` and the four 6-bit
fields of lane n in bits 6n+5..6n. The framing rules and protocol errors are
those of the specification (*Moorhen-DET detector macro*, Sector framing).
``wstart`` and the samples are ignored while ``valid`` is low.

LLR output
----------

``llr_valid`` is high for one cycle for each decoded step, and ``llr_le0`` and
``llr_le1`` carry its extrinsic LLRs. A window with first step at edge t(w)
and n steps gives its LLRs from the output registers that load at edges
t(w) + 212 to t(w) + 211 + n, step n - 1 first and step 0 last. Windows come
out in order, and the windows of one sector follow each other with no gap. A
dropped or refused sector, a flushed window and any window in flight at a
core reset give no output.

Registers
---------

AXI4-Lite, 12-bit byte address, 32-bit data, no ``prot``. Address bits 1:0
are ignored.

============= ================ ======== ===================================================
Offset        Name             Access   Fields
============= ================ ======== ===================================================
0x000         ``ID``           RO       0x4D44_5431
0x004         ``CONFIG``       RO       [4:0] ``NCTX``, [12:8] number of sets (16)
0x008         ``CTRL``         RW       [0] ``EN``, [5:4] ``LANE_SEL``, [11:8] ``SET_SEL``, [16] ``FLUSH`` (write 1, reads 0), other bits read 0 and ignore writes
0x00C         ``STATUS``       RO/W1C   see below
0x010         ``DROP_COUNT``   RO       [15:0] sectors dropped for an invalid bank, saturating
0x014         ``SECTOR_COUNT`` RO       [15:0] sectors accepted at their start, wrapping
0x018         ``LLR_CLIP``     RW       [4:0] ``LEVEL``, clip level of the extrinsic LLRs, 0 for none (release 1.2)
0x400-0x7FC   ``PRED[0:255]``  RW       predictor SRAM word (address - 0x400) / 4
============= ================ ======== ===================================================

``STATUS`` fields:

===== ================ ====== ==============================================================
Bit   Name             Access Set by
===== ================ ====== ==============================================================
0     ``CORE_RESET``   RO     ``rst_n`` low (live)
1     ``BUSY``         RO     a sector being captured or a window in flight, until t(last) + 276 (live)
8     ``ERR_WSTART``   W1C    ``wstart`` inside a window
9     ``ERR_NOSTART``  W1C    a valid step without a leading ``wstart``
10    ``ERR_SPACING``  W1C    a sector start less than 64 cycles after the last window start that was captured
11    ``ERR_BANKS``    W1C    a sector start while both banks are assigned
12    ``DROPPED``      W1C    a sector dropped because its bank was not valid at 128 cycles
===== ================ ====== ==============================================================

The sticky bits, ``DROP_COUNT`` and ``SECTOR_COUNT`` are in the ``clk``
domain and read 0 while the core is in reset. A W1C write acts once, at one
``clk`` edge. When a set event and a clear of the same bit meet in one cycle,
the bit ends set. Reset values are 0 for every field.

``LLR_CLIP`` exists in release 1.2 only. In release 1.1, 0x018 is an
unlisted address. ``LEVEL`` limits ``llr_le0`` and ``llr_le1`` to
-``LEVEL`` .. +``LEVEL`` after their saturation, and 0 leaves them as in
release 1.1. Each window is clipped at one level, the value that ``LEVEL``
holds just before the edge that loads the window's first LLR, t(w) + 212.
A write that takes effect at that edge or later applies from the next window
(*Moorhen-DET detector macro*, LLR clip level). ``LEVEL`` is reset to 0 by
``s_axi_aresetn`` and is kept through ``rst_n``. Bits 31:5 read as 0 and
ignore writes.

Writes
~~~~~~

A register write changes only the byte lanes whose ``s_axi_wstrb`` bit is set.
Writes to ``ID``, ``CONFIG``, ``DROP_COUNT`` and ``SECTOR_COUNT`` are ignored
and answer OKAY.

A write to ``PRED`` without all four strobes set, none included, answers
SLVERR and leaves the SRAM unchanged.

Any address that the table does not list answers SLVERR, with read data 0 and
no side effect.

Transfers
---------

The slave serves one transfer at a time. A transfer is accepted at the
``aclk`` edge that raises its ready, and the handshake follows at the next
``aclk`` edge.

* A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high: ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle.
  ``s_axi_bvalid`` rises on the next ``aclk`` edge and is held until
  ``s_axi_bready``.
* A write takes effect at the ``aclk`` edge that raises ``s_axi_bvalid``.
  If ``s_axi_aresetn`` is low at that edge, the write has no effect.
* A read is accepted with ``s_axi_arready`` for one cycle. ``s_axi_rvalid``
  rises one ``aclk`` edge later for a register and two edges later for
  ``PRED``, and is held until ``s_axi_rready``.
* No new transfer is accepted while a response waits.
* When a complete write and a read are pending in the same cycle, the write
  is served first, so a read of the same address returns the new data.
* The set loader has priority on the predictor SRAM. While a load runs, no
  transfer is accepted, whatever its address, so an access waits for at most
  one load. A load that is requested while a transfer is accepted starts once
  its SRAM access is done.
* During ``s_axi_aresetn`` all handshake outputs are low. The first transfer
  can be accepted in the first ``aclk`` cycle after the reset ends.
* During ``rst_n`` alone the AXI side keeps working. ``CTRL`` keeps its value.

Resets
------

========================= ========== ============================================================
Reset                     Minimum    Effect
========================= ========== ============================================================
``rst_n``                 8 ``clk``  core reset: no capture, no output, banks invalid, load aborted
``s_axi_aresetn``         4 ``aclk`` AXI slave, registers and loader; the sector in flight completes
========================= ========== ============================================================

Both resets may be applied together. After scan shift both must be applied.
