# Moorhen-DET

Moorhen-DET is the joint two-track max-log-MAP detector of a TDMR read
channel, built as an ASAP7 hard macro (`moorhen_det`) that the SoC places
four times in a row, abutted west to east. Each instance decodes one of four
input lanes at one trellis step (two bits) per 943 ps cycle, passes all four
lanes on to its east neighbour, and returns extrinsic LLRs for both tracks on
its north edge. The branch metric is joint: a 16-state trellis with
two-dimensional pattern-dependent noise prediction, four contexts per track
(`NCTX` = 4), 64 branches per step, sliding windows of 64 steps, and seven
SRAMs (four 64x28 window RAMs, two 64x256 alpha RAMs, one 256x32 predictor
RAM).

![Routed block](doc/images/routed_block.png)

The routed LLR clip block of run 21 (`flow/scripts/block_picture.py`, 0.3 um
a pixel, written by `make picture`): SRAMs in blue (alpha RAMs in the north
corners, window RAMs on the west edge, predictor RAM in the south-east),
standard cells in grey, and one line for each M8 and M9 supply strap (VDD
red, VSS green). The clock network of run 09's block is in
`doc/images/routed_clock.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the integration notes are `doc/integration.rst` and the release notes
`doc/release_notes.rst`.

## Status

Release 1.2 has two blocks. The base block is release 1.1's design with the
pin metal drawn in its own GDS, `scan_en` timed in the shift mode, three
reset faults mended (a `rst_n` release inside a sector on lane 0, a `PRED`
write cut by `s_axi_aresetn`, and the window spacing assertion after
power-up), and both modes signed off for an `aclk` pin up to 15 ps early or
late against `clk`. The LLR clip block is the base block with the
`LLR_CLIP` register, made by a functional ECO on the base block's final
database (`doc/eco_llr_clip.rst`). It is the block that integration
receives.

Release 1.2.1 has the same two blocks; its bench adds a check that a drop
ends its bank's load, and its specification says so.

Both blocks are **signed off**. Run 23 is one `make signoff NUM_CORES=12`
from a fresh clone at commit 76f443c, which has that bench, with an empty
build folder and nothing stopped or run by hand: 4 h 47 min to the end of
both halves. The base block ends SIGNOFF PASS with 28 checks passed, the
clip block (`signoff/moorhen_det_llr_clip.toml`, the same limits, a
`[frozen]` table on the base block and goals on the ECO's size) with 29,
both with the record compared, and every own script passes on both blocks.
Run 21 laid the blocks out first with the reset mends and wrote
`runs/signoff.csv`; run 22 (commit 607b655) rebuilt them with equal
netlists, DEF, SPEF and GDS but for their dates, and run 23's GDS have the
same record counts and its clip block picture is byte for byte run 21's.
The static drop meets 3% only with the bump sites that the integration
notes give for every instance (see Open). The runs are recorded in
`runs/23_drop_request.rst`, `runs/22_clean_signoff.rst` and
`runs/21_reset_mends.rst`.

The outline fixed at the RTL freeze is a die of 136.080 x 204.120 um
(27,777 um2, aspect 1.5) and a core of 133.920 x 199.800 um.

Figures of the LLR clip block are from run 21 (sign-off with `--record` in
`build/signoff_llr_clip` at commit 13c32e5, own scripts by `make
own-checks` on the same block). Where the base block differs, its figure
from the same run (sign-off in `build/signoff_full` at commit b2dfb81)
follows in brackets. Run 22's `make signoff` at commit 607b655 rebuilt the
same layouts (netlists, DEF, SPEF and GDS equal but for their dates), and
in it and in run 23's at commit 76f443c the `record` check found the
recorded figures unchanged and the own scripts all passed.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 2 bits per cycle, 2.12 Gb/s | 2.000 bits per cycle, 2.121 Gb/s at 943 ps | `signoff` bench, goals |
| LLRs against the model | bit-exact | every LLR of 12 runs equal, on RTL and both netlists, clip levels 0 to 31 | `signoff` bench, gatesim |
| West-to-east pass-through | at most 3 cycles, registered at both edges | 2 `clk` cycles, compared every cycle by the bench | `signoff` bench |
| Port budgets | lanes 330 ps, north 470 ps, AXI 945 ps | timed as port delays in both modes at SS, TT and FF, all met; port skew 22.3 ps on `clk` (SS) against 47.2 ps (base: 22.2 ps) | `signoff` slack, clocks |
| `aclk` against `clk` | none stated | 15 ps early or late allowed at every corner; paths between the clocks +17.2 ps setup at SS (`LEVEL` into `llr_le1[2]`) and +8.7 ps hold at FF beyond it (base: +25.9 and +10.5 ps) | SDC, `signoff` slack |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (base: the same) | `signoff` mutants |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches (base: the same) | `signoff` coverage |
| Cells | about 50,000, limit 100,000 | 82,685 synthesized, 78,380 routed as `signoff` counts logic cells (base: 81,597 and 77,404) | `signoff` size, placement |
| Setup at SS, 943 ps | 0 (+10 ps aimed at) | +5.6 ps, `u_seq.queue_valid[0]` into `bwd_metrics[69]` (base: +6.6 ps); +2.13 ns in shift | `signoff` slack |
| Hold at SS, TT and FF | 0 | +4.3 ps (FF), +15.0 ps (TT), +13.9 ps (SS) (base: +4.4, +14.5, +10.5 ps) | `signoff` slack |
| Signal slew | 320 ps | 287.7 ps at SS, every pin within | `signoff` electrical |
| Clock insertion | 300 ps target, 350 limit | 325.3 ps SS, over the target (base: 324.9 ps) | `make clock-report` |
| Clock skew | 60 ps target, 80 limit | 54.3 ps SS (base: 54.2 ps) | `make clock-report`, `signoff` clocks |
| Clock pin slew | 60 ps at every pin of the tree | 59.7 ps SS (base: 59.7 ps), 49.0 ps TT | `make clock-report`, `signoff` clocks |
| Utilization, aspect | 52% at start, 1.5 | 57.3% routed (base: 57.1%); 136.080 x 204.120 um | `signoff` placement |
| DRC, LVS, routing | clean | clean; the deck on the default draw of 59 of 294 windows on each block (release 1.1's GDS: 200 windows over eight seeds, clean) | `signoff` drc, lvs, routing |
| Static IR drop | 3% per rail | 2.75% (19.3 mV) at the bump sites of the integration notes; 3.82% (26.7 mV, on `VDD`) with a 50 um bump grid at its worst offset | `signoff` ir, `make ir-sweep` |
| Power at full load | none | 72.7 mW at TT (base: 72.6 mW) | `signoff` power |
| ECO size | own goals | 779 cells added, 439 removed, none moved or resized, 1,780 nets rerouted | `signoff` frozen, goals |
| Scan chains | 7 on `clk` within 2%, 1 on `aclk` | 891 to 898 flops on `clk`, 159 on `aclk` (base: 891 to 892, 154); shift simulation passed | `make check-scan scan-sim` |
| SLVT share | at most 32% | 23.99% (base: 23.91%) | `make slvt` |
| Idle power | at most 15% of full load | 8.56% (base: 8.56%) | `checks/idle_power.sh` |
| Liberty against extraction | within 10 ps | 0 of 4,040 values beyond 10 ps at SS, TT and FF (base: within 1.6 ps, `scan_en` within 0.4 ps) | `make check-liberty` |
| Two abutted instances | close setup and hold at SS and FF | views: setup 578.2 ps, hold 203.0 ps at SS; 758.6 and 92.4 ps at FF; flat within 0.7 ps (base: setup 578.6 ps, hold 202.9 ps at SS; 758.6 and 92.3 ps at FF; flat within 0.7 ps) | `make pair-timing` |
| Abutment of four instances | every lane pin joined | passes on both blocks, pin order unchanged against the base block's description | `make check-abutment`, `make check-floorplan` |
| Reset with X | no unknown control output | none on either block | `make xprop` |

### Closed

- Specification, interface description and the review table of the plan,
  with the cases of the later reviews. The specification states what
  `NCTX` = 4 means for detection, the edges on which the framing judges a
  step and `CTRL` acts, the first step judged after `rst_n`, the edges of
  `FLUSH` and of a cut load, when a waiting transfer is accepted, and where
  a new LLR clip level takes effect.
- Bit-exact Python model with its tests and the test vectors, with a clip
  level for each window.
- Full-size RTL at `NCTX` = 4, chosen by trial synthesis at 4 and 8, and the
  LLR clip level as a patch series in `eco/llr_clip/` that make applies to a
  copy of the sources (`make llr-clip-sources`).
- Resets: only a step sampled on the selected lane after `rst_n` ends the
  framing's `WAIT_LOW`, a transfer cut by `s_axi_aresetn` leaves the
  predictor SRAM as it was, and the window spacing assertion reads only a
  queue entry written since the reset. Each has a bench case that fails on
  the RTL before the mend (`rst_core`: release at every step 0 to 67 of a
  sector on every lane; `rst_axi`: cuts around the ready edge; `rst_both`:
  random power-up), on both blocks.
- A drop ends the load of its bank, so the loader is idle when an AXI reset
  in which a sector was dropped ends. `rst_axi` reads `ID` in the first
  `aclk` cycle after each such reset (a lone sector, and a drop beside a
  decoding sector on each bank) and fails unless the read is accepted after
  as many edges as at the idle slave. With the bank compare of the drop in
  `det_coef_bank` inverted it fails three times at `NCTX` = 4 and 8
  (`runs/23_drop_request.rst`).
- Testbench of twelve runs, passing `signoff` bench, coverage and mutants on
  both blocks. The clip cases sit inside the `axi`, `highsnr` and `random`
  runs. Of the survivors of mutant seeds 1 to 3, eight are killed by the
  bench and five are proved unable to change an output (`tests/formal`, in
  CI, `runs/17_mutant_survivors.rst`).
- A proof on the whole macro shows that every coefficient sample of a valid
  step comes from a valid bank. With the bank-level proof, the word write
  enable mutant cannot change an LLR (`tests/formal`, in CI). One step of
  that argument, that values of steps that are not valid never reach an
  LLR, is read from the RTL and not proved.
- Constraints of both modes and the flow to GDS on the designed floorplan.
  The paths between `clk` and `aclk` carry the 15 ps pin offset that the
  integration notes allow, on top of the core clock's uncertainty. The
  shift mode times `scan_en` into every scan enable and clock gate test
  enable. Stages are rebuilt when the content of their inputs changes, and
  the bench's part of `design.json` is no input of the flow.
- Synthesis keeps the RTL name of every flop, and the `rtl` check proves
  every register of both blocks equal to its RTL.
- Own clock tree (`flow/scripts/clock_tree.tcl`): trunk to the die centre,
  unit gates at its end, SRAMs on the register tree, `aclk` built to the
  `clk` insertion delay, no leaf over 24 clock pins, clock wires cut at
  60 um, and double spacing on M5 and M6 for every clock net below the
  ports.
- The ECO stage (`make eco`) is the base flow's last stage. A stamped pin
  stage after it draws every pin shape on its metal in the block's own GDS,
  so `drc` and `lvs` judge the GDS that is handed off, and `make handoff`
  fails if the two differ.
- The LLR clip ECO: cone diff of the patched synthesis against the base
  synthesis with a proof for every restructured cone, the new cones copied
  into the base database, dead gates swept, new scan flops on existing
  clock leaves and in chains of their clock, repair of the new logic only on
  placement estimates (to 30 ps), start nets over new cells' metal routed
  again, and a route of the changed nets in rounds with every other wire
  held. No start cell moves, and the frozen check passes with the removed
  gates and new registers listed. `make signoff-llr-clip` compares that
  list with the ECO's change report before the sign-off reads it.
- `make signoff` signs off both blocks and runs every own script on each,
  and fails unless both sign-off runs end SIGNOFF PASS. Runs 22 and 23 ran
  it in one piece from a clean checkout with an empty build folder: both
  SIGNOFF PASS, every own script passing (`runs/22_clean_signoff.rst`,
  `runs/23_drop_request.rst`).
- Own scripts on both blocks in run 21: clock report, scan chain trace and
  shift simulation, Liberty views at SS, TT and FF with their check
  (`scan_en` included), the two-instance report, the scan port timing of
  the views, floorplan and pin-order check, abutment of four instances,
  hand-off SDC of each mode and corner, SLVT share, idle power and the
  four-state reset simulation. All pass.
- The drop check at eight offsets of a 50 um bump grid over one period
  (`make ir-sweep`), and the bump sites that every instance needs in the
  integration notes.
- The `drc` deck on 8 seeds of release 1.1's GDS: 200 of the 294 windows,
  no marker beyond those of stock blocks (`runs/19_drc_seeds.rst`).

### Open

- The clip stages' stamps name absolute paths, so a second checkout in
  another folder that shares a build folder builds the clip ECO again. An
  empty build folder, as in run 22, is not affected.
- The static drop is within 3% only with the bump sites of the integration
  notes at every instance. A 50 um bump grid laid across the four
  instances leaves some of them with two columns of a rail instead of
  three, and the drop then reaches 3.82% (26.7 mV) on `VDD`, so `make
  ir-sweep` fails. A denser M8 and M9 mesh, within the deck's 2 um width and 1 um spacing
  for wide straps, took the floorplan's estimate at the worst offset only
  from 3.49% to 2.85%, which was judged too little to carry through sign-off.
- Setup at SS is +5.6 ps on the clip block and +6.6 ps on the base block,
  short of the 10 ps aimed at. Both worst paths lie inside `clk` in logic
  that the mends did not touch.
- Random power-up: in 28 of 200 Verilator seeds the bench stops at the
  first clock edge, on both blocks, on assertions in `det_acs` and the SRAM
  wrappers that the power-up value of the core reset register lets through.
  `rst_both` runs seed 44, which avoids them, and which is one of only 5 of
  200 seeds that show the spacing assertion's old fault, so a rename or a
  new Verilator can turn that case into one that passes on the old RTL.
  Whether the seed plusarg of `rst_both` replaces the power-up starts of
  the netlist simulation (`gatesim`) for that run was not checked.
- The bench runs at `NCTX` = 8 only in `tests/bench/run.sh`, which builds a
  copy of the RTL with the other default, never in `signoff`.
- Three mutants of seeds 1 and 2 still survive, two in `det_coef_bank` and
  one in `det_seq`; each is argued equivalent in
  `runs/17_mutant_survivors.rst` and none is proved. The five proofs stop
  at a property of the RTL, and the last step to the outputs is read from
  the RTL.
- DRC on the blocks of run 21 ran on the default draw only (59 of 294
  windows each); the seed runs of `runs/19_drc_seeds.rst` are on older
  GDS.
- A plain `verilator --binary` build (5.046) of the released clip patch
  sign-extended the clip bound; the patch now widens the bound itself, and
  that build passes, but no check in CI builds the RTL outside `signoff`.
- `tests/unit/det_llr_tb.sv` builds only against the released `det_llr`.
- The other outcome of the drop's bank compare in `det_coef_bank`, a drop
  of a bank other than that of the last load request, is reached by no run
  and is the one unreached branch of the coverage check outside the
  default arms of `det_axi_regs` and `det_seq`. It is argued unreachable
  from the RTL and the 64-cycle start spacing in `runs/23_drop_request.rst`,
  not proved, so no test shows what that branch does.
- Clock insertion is 324.9 ps at SS on the base block (325.3 ps on the clip
  block) against the 300 ps target, within the 350 ps limit
  (`signoff/pending`). A shorter tree needs a new clock tree stage and a
  whole flow run.
- The scan shift simulation takes about 13 minutes in Icarus, and the
  kit's flop models needed a 10 ps clock-to-output delay to shift
  correctly behind the clock tree (`tests/scan/scan_flop_delay.v`).
- The comment on `scan_en` in `constraints/moorhen_det_flow.sdc` still says
  that sign-off holds it in both modes. The file is a synthesis input, so
  it stays as the released flow has it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the macro, one module per file |
| `tb/` | self-checking testbench of the top and the behavioural SRAM models |
| `model/` | bit-exact Python reference model and channel generator |
| `tests/` | model tests, unit and smoke benches, generated test vectors in `tests/cases/` |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's own Tcl and Python hooks |
| `checks/` | the project's own checks of targets that the sign-off tool does not measure |
| `mk/` | make recipes of the stage stamps, scan, Liberty, two-instance, hand-off and ECO targets |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and
the machine's `signoff` command, which is the sign-off of the project. Only
SIGNOFF PASS from `signoff run` on a block's configuration in `signoff/` counts as signed off.

## Tests

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. Side by side, it runs the flow through global placement with its
constraint, floorplan and placement checks and then `signoff run --early` on
the placed database; `signoff run signoff/moorhen_det.toml --only
lock,design,bench,coverage,mutants`; the same checks of the LLR clip block
on its patched sources (`make signoff-bench-llr-clip`); and the model and
cone diff tests, the unit and smoke benches, the stage stamp test and the
bank and reader proofs. A clean clone with an empty HOME took 13.0 minutes
(777 s) at commit d42ffe7.

`make signoff` is the whole run outside CI, for both blocks. It builds the
base flow to GDS with its ECO and pin stages, then runs two halves side by
side: every check of the command on the base block and its own scripts;
and the clip block's patched sources, synthesis and cone diff, its layout
ECO, the check of its frozen except list, its own sign-off and its own
scripts, into folders of its own. A failure in one half does not stop the
other, and the own scripts run after a failed sign-off too, but the target
fails unless both sign-off runs end SIGNOFF PASS. `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`. In run 21 at twelve threads (`make signoff
NUM_CORES=12`), synthesis took 4 minutes, global placement 9, global
routing with its repair 29 and detailed routing 1 h 20 min (30 GB), and the
ECO stage 15 minutes. The LLR clip ECO took 42 minutes at six threads,
each sign-off 23 to 25 minutes at eight threads, and the own scripts about
40 minutes on each block. The whole `make signoff` from an empty build
folder at the same setting took 4 h 04 min in run 22 and 4 h 47 min in run
23.
