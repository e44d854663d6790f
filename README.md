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

The routed block of flow run 11 (`flow/scripts/block_picture.py`, 0.3 um a
pixel): SRAMs in blue (alpha RAMs in the north corners, window RAMs on the
west edge, predictor RAM in the south-east), standard cells in grey, and one
line for each M8 and M9 supply strap (VDD red, VSS green). The clock network
of run 09's block is in `doc/images/routed_clock.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the integration notes are `doc/integration.rst` and the release notes
`doc/release_notes.rst`.

## Status

Release 1.2 has two blocks. The base block is release 1.1's block with the
pin metal drawn in its own GDS and `scan_en` timed in the shift mode. The
LLR clip block is the base block with the `LLR_CLIP` register, made by a
functional ECO on the base block's final database (`doc/eco_llr_clip.rst`).
It is the block that integration receives.

The base block is **signed off**. Run 16 rebuilt it from an empty build
folder, reproduced runs 11 and 13 stage by stage, and ended SIGNOFF PASS
with 28 checks passed. Its own scripts all pass on it, and
`runs/signoff.csv` is recorded from that run.

The LLR clip block is **signed off** as well: its own configuration
(`signoff/moorhen_det_llr_clip.toml`, the same limits, a `[frozen]` table on
the base block and goals on the ECO's size) ends SIGNOFF PASS with 29
checks passed, and its figures are recorded in `runs/signoff.csv`. Its
hand-off views are written and checked (`make handoff FLOW_VARIANT=llr_clip`
into `build/handoff_llr_clip`), and its own scripts pass as far as they had
run. `signoff run --release` on the clip block's configuration ends
SIGNOFF PASS with 30 checks passed, the record check among them. Release
1.2 is not yet closed: two own scripts of the clip block had not ended, and
no single `make signoff` from a clean checkout has built both blocks (see
Open). The runs are recorded in
`runs/16_base_block.rst` to `runs/20_llr_clip_eco.rst`.

The outline fixed at the RTL freeze is a die of 136.080 x 204.120 um
(27,777 um2, aspect 1.5) and a core of 133.920 x 199.800 um.

Figures of the LLR clip block are from run 20's second ECO run (ECO at
commit 4e7dd74, sign-off in `build/signoff_llr_clip`, own scripts by `make
own-checks` on the same block). Where the base block differs, its figure
from run 16 (commit 675cf28 for the flow, sign-off in `build/signoff_full`)
follows in brackets.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 2 bits per cycle, 2.12 Gb/s | 2.000 bits per cycle, 2.121 Gb/s at 943 ps | `signoff` bench, goals |
| LLRs against the model | bit-exact | every LLR of 12 runs equal, on RTL and both netlists, clip levels 0 to 31 | `signoff` bench, gatesim |
| West-to-east pass-through | at most 3 cycles, registered at both edges | 2 `clk` cycles, compared every cycle by the bench | `signoff` bench |
| Port budgets | lanes 330 ps, north 470 ps, AXI 945 ps | timed as port delays in both modes at SS, TT and FF, all met; port skew 25.1 ps on `clk` (FF) against 47.2 ps | `signoff` slack, clocks |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `signoff` mutants |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches (base: 99.7%, 98.8%) | `signoff` coverage |
| Cells | about 50,000, limit 100,000 | 82,650 synthesized, 78,337 routed as `signoff` counts logic cells (base: 81,399 and 77,176) | `signoff` size, placement |
| Setup at SS, 943 ps | 0 (+10 ps aimed at) | +0.3 ps, `LEVEL` into `llr_le1[5]` (base: +11.9 ps); +2.17 ns in shift | `signoff` slack |
| Hold at SS, TT and FF | 0 | +3.3 ps (FF), +6.0 ps (TT), +10.0 ps (SS) (base: +7.8, +10.0, +14.6 ps) | `signoff` slack |
| Signal slew | 320 ps | 285.1 ps at SS, every pin within | `signoff` electrical |
| Clock insertion | 300 ps target, 350 limit | 324.5 ps SS, over the target (base: 322.4 ps) | `make clock-report` |
| Clock skew | 60 ps target, 80 limit | 40.9 ps SS (base: 40.8 ps) | `make clock-report`, `signoff` clocks |
| Clock pin slew | 60 ps at every pin of the tree | 55.0 ps SS (base: 56.5 ps), 49.8 ps TT | `make clock-report`, `signoff` clocks |
| Utilization, aspect | 52% at start, 1.5 | 57.0% routed (base: 56.9%); 136.080 x 204.120 um | `signoff` placement |
| DRC, LVS, routing | clean | clean; the deck on 129 of 294 windows over three draws (release 1.1's GDS: 200 windows over eight seeds, clean) | `signoff` drc, lvs, routing |
| Static IR drop | 3% per rail | 2.75% (19.3 mV) at the bump sites | `signoff` ir |
| Power at full load | none | 73.0 mW at TT (base: 72.9 mW) | `signoff` power |
| ECO size | own goals | 747 cells added, 418 removed, none moved or resized, 1,708 nets rerouted | `signoff` frozen, goals |
| Scan chains | 7 on `clk` within 2%, 1 on `aclk` | 891 to 897 flops on `clk`, 159 on `aclk` (base: 891 to 892, 154); shift simulation passed | `make check-scan scan-sim` |
| SLVT share | at most 32% | 27.45% (base: 27.42%) | `make slvt` |
| Idle power | at most 15% of full load | base block 8.61%; clip block had not ended | `checks/idle_power.sh` |
| Liberty against extraction | within 10 ps | 0 of 4,040 values beyond 10 ps at SS, TT and FF (base: within 1.6 ps, `scan_en` within 0.4 ps) | `make check-liberty` |
| Two abutted instances | close setup and hold at SS and FF | views: setup 589.0 ps, hold 179.9 ps at SS; 761.5 and 81.5 ps at FF; flat within 0.7 ps (base: 589.9, 180.2, 762.0, 81.7 ps) | `make pair-timing` |
| Abutment of four instances | every lane pin joined | passes on both blocks, pin order unchanged against the base block's description | `make check-abutment`, `make check-floorplan` |
| Reset with X | no unknown control output | base block: none; clip block had not run | `make xprop` |

### Closed

- Specification, interface description and the review table of the plan,
  with the cases of the later reviews. The specification states what
  `NCTX` = 4 means for detection, the edges on which a coefficient load
  request is taken and a waiting transfer is accepted, and where a new LLR
  clip level takes effect.
- Bit-exact Python model with its tests and the test vectors, with a clip
  level for each window.
- Full-size RTL at `NCTX` = 4, chosen by trial synthesis at 4 and 8, and the
  LLR clip level as a patch series in `eco/llr_clip/` that make applies to a
  copy of the sources (`make llr-clip-sources`).
- Testbench of twelve runs, passing `signoff` bench, coverage and mutants on
  both blocks. The clip cases sit inside the `axi`, `highsnr` and `random`
  runs. Of the survivors of mutant seeds 1 to 3, eight are now killed by
  the bench and five are proved unable to change an output (`tests/formal`,
  in CI, `runs/17_mutant_survivors.rst`).
- A proof on the whole macro shows that every coefficient sample of a valid
  step comes from a valid bank. With the bank-level proof, the word write
  enable mutant cannot change an LLR (`tests/formal`, in CI). One step of
  that argument, that values of steps that are not valid never reach an
  LLR, is read from the RTL and not proved.
- Constraints of both modes and the flow to GDS on the designed floorplan.
  Stages are rebuilt when the content of their inputs changes. The shift
  mode times `scan_en` into every scan enable and clock gate test enable.
- Synthesis keeps the RTL name of every flop, and the `rtl` check proves
  every register of both blocks equal to its RTL.
- Own clock tree (`flow/scripts/clock_tree.tcl`): trunk to the die centre,
  unit gates at its end, SRAMs on the register tree, `aclk` built to the
  `clk` insertion delay, no leaf over 24 clock pins, clock wires cut at
  60 um, and double spacing on M5 and M6 for every clock net below the
  ports. Skew is 40.8 ps at SS.
- The ECO stage (`make eco`) is the base flow's last stage. A stamped pin
  stage after it draws every pin shape on its metal in the block's own GDS,
  so `drc` and `lvs` judge the GDS that is handed off, and `make handoff`
  fails if the two differ.
- The LLR clip ECO: cone diff of the patched synthesis against the base
  synthesis with a proof for every restructured cone, the new cones copied
  into the base database, dead gates swept, new scan flops on existing
  clock leaves and in chains of their clock, repair of the new logic only on
  placement estimates, start nets over new cells' metal routed again, and
  a route of the changed nets in rounds with every other wire held. No
  start cell moves, and the frozen check passes with the removed gates and
  new registers listed.
- Own scripts, run on the base block by run 16: clock report, scan chain
  trace and shift simulation, Liberty views at SS, TT and FF with their
  check (`scan_en` included), the two-instance report, the scan port timing
  of the views, floorplan and pin-order check, abutment of four instances,
  hand-off SDC of each mode and corner, SLVT share, idle power and the
  four-state reset simulation. All pass.
- The `drc` deck on 8 seeds of release 1.1's GDS: 200 of the 294 windows,
  no marker beyond those of stock blocks (`runs/19_drc_seeds.rst`).

### Open

- `make signoff` in one piece from a clean checkout for both
  configurations. Each block
  was built and signed off here by its stages and the sign-off command run
  one after the other from an empty build folder, not by one `make
  signoff`.
- The clip block's own scripts: clock report, scan trace and shift
  simulation, hand-off with its SDC, abutment and floorplan checks, Liberty
  check, two-instance and scan port reports and SLVT share pass on it.
  Idle power, the reset simulation and the picture had not ended when
  these figures were taken.
- Setup of the clip block is +0.3 ps at SS, short of the 10 ps aimed at.
  The clip's bound runs from `LEVEL` or the held level through a 7-bit sum
  and a 12-bit compare, about 20 gates, in one cycle. More margin needs the
  bound sum registered a cycle earlier, a change of the RTL and of the
  edge at which a new level takes effect.
- DRC on the clip block covers 129 of the 294 windows (seeds 1 and 2 and
  the default draw, all clean); more seeds were not run.
- Three mutants of seeds 1 and 2 still survive, two in `det_coef_bank` and
  one in `det_seq`; each is argued equivalent in
  `runs/17_mutant_survivors.rst` and none is proved. The five proofs stop
  at a property of the RTL, and the last step to the outputs is read from
  the RTL.
- A plain `verilator --binary` build (5.046) of the released clip patch
  sign-extended the clip bound; the patch now widens the bound itself, and
  that build passes, but no check in CI builds the RTL outside `signoff`.
- `tests/unit/det_llr_tb.sv` builds only against the released `det_llr`.
- Clock insertion is 322.4 ps at SS on the base block (324.5 ps on the clip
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
bank and reader proofs. A clean clone with an empty HOME took 31.5 minutes
at commit f1c8e74 while sign-off runs shared the machine.

`make signoff` is the whole run outside CI, for both blocks: the base flow
to GDS, its ECO and pin stages, every check of the command on that block
and its own scripts; then the clip block's patched sources, synthesis and
cone diff, its layout ECO, its own sign-off and its own scripts, into
folders of its own. A failure in the first half does not stop the second.
In run 16 at twelve threads, synthesis took 5 minutes, global placement 10,
global routing with its repair 35 and detailed routing 1 h 31 min, and the
ECO stage 20 minutes. The LLR clip ECO took 56 minutes at six threads, and
each sign-off 20 to 25 minutes at six to eight threads.
