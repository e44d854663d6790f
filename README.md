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

Release 1.1 is **signed off**. Its block is that of flow run 13: run 11's
routed block after the ECO stage. `make signoff` from a clean checkout of
commit a5966f2 ran the ECO stage (the flow's stages found run 11's results
up to date by their stamps) and the `signoff` run, which ends SIGNOFF PASS
with 28 checks passed and six not applicable. Run 14, the same `make
signoff` from a clean checkout of commit 4128efe, found every stage up to
date, signed the block off again (SIGNOFF PASS) and ran the own scripts,
which all pass.
One own target is open: clock insertion delay is 322.4 ps at SS against the
300 ps target, within the 350 ps limit (`signoff/pending`). The release
notes are `doc/release_notes.rst`, and the runs are recorded in
`runs/12_eco_closure.rst` and `runs/11_release_run.rst`.

The outline fixed at the RTL freeze is a die of 136.080 x 204.120 um
(27,777 um2, aspect 1.5) and a core of 133.920 x 199.800 um.

Figures are from run 13's block (commit a5966f2; `make signoff`, sign-off
in `build/signoff_full`) unless the table names another source. The own
scripts ran on the same block in run 14, the same `make signoff` from a
clean checkout of commit 4128efe.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 2 bits per cycle, 2.12 Gb/s | 2.000 bits per cycle, 2.121 Gb/s at 943 ps | `signoff` bench, goals |
| LLRs against the model | bit-exact | every LLR of 12 runs equal, on RTL and both netlists | `signoff` bench, gatesim |
| West-to-east pass-through | at most 3 cycles, registered at both edges | 2 `clk` cycles, compared every cycle by the bench | `signoff` bench |
| Port budgets | lanes 330 ps, north 470 ps, AXI 945 ps | timed as port delays in both modes at SS, TT and FF, all met; port skew 25.1 ps on `clk` (FF) against 47.2 ps | `signoff` slack, clocks |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `signoff` mutants |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.8% of branches | `signoff` coverage |
| Cells | about 50,000, limit 100,000 | 81,399 synthesized, 77,176 routed as `signoff` counts logic cells | `signoff` size, placement |
| Setup at SS, 943 ps | 0 (+10 ps aimed at) | +11.9 ps (func); +2.5 ns in shift | `signoff` slack |
| Hold at SS, TT and FF | 0 | +7.8 ps (FF), +10.0 ps (TT), +14.6 ps (SS) | `signoff` slack |
| Signal slew | 320 ps | 285.1 ps at SS, every pin within | `signoff` electrical |
| Clock insertion | 300 ps target, 350 limit | 322.4 ps SS (over the target, pending), 248.1 TT, 208.4 FF | `make clock-report` |
| Clock skew | 60 ps target, 80 limit | 40.8 ps SS, 38.7 TT, 40.6 FF (`signoff`: 38.4 ps) | `make clock-report`, `signoff` clocks |
| Clock pin slew | 60 ps at every pin of the tree | 56.5 ps SS, 49.8 ps TT, 50.7 ps FF (`signoff`, TT: 49.8 ps) | `make clock-report`, `signoff` clocks |
| `aclk` against `clk` at crossings | equal insertion | 310.9 ps launch into 296.4 ps capture at SS | `make clock-report` |
| Utilization, aspect | 52% at start, 1.5 | 56.9% routed; 136.080 x 204.120 um | `signoff` placement, `make check-floorplan` |
| DRC, LVS, routing | clean | clean (the deck on 59 of 294 windows) | `signoff` drc, lvs, routing |
| Static IR drop | 3% per rail | 2.75% (19.3 mV) at the bump sites | `signoff` ir |
| Power at full load | none | 72.9 mW at TT, 30.7 mW of it SRAM | `signoff` power |
| SLVT share | at most 32% | 27.4% | `make slvt` |
| Idle power | at most 15% of full load | 8.61% (3.55 mW idle against 41.30 mW, standard cells) | `checks/idle_power.sh` |
| Liberty against extraction | within 10 ps | within 1.6 ps at SS and 1.1 ps at TT and FF on every port | `make check-liberty` |
| Two abutted instances | close setup and hold at SS and FF | views: setup 589.9 ps, hold 180.2 ps at SS; 762.0 and 81.7 ps at FF; flat within 0.7 ps | `make pair-timing` |
| Abutment of four instances | every lane pin joined, no short or spacing fault | 312 of 312 lane pins joined, rows and straps aligned | `make check-abutment` |
| Scan chains | 7 on `clk` within 2%, 1 on `aclk` | 891 to 892 flops on `clk`, 154 on `aclk`; shift simulation passed | `make check-scan scan-sim` |
| Reset with X | no unknown control output | none | `make xprop` |

### Closed

- Specification, interface description and the review table of the plan,
  with the five cases of the second review. The specification states what
  `NCTX` = 4 means for detection and the edge on which a coefficient load
  request is taken.
- Bit-exact Python model with its tests and the test vectors.
- Full-size RTL at `NCTX` = 4, chosen by trial synthesis at 4 and 8.
- Testbench of twelve runs, passing `signoff` bench, coverage and mutants.
  The `aclk` strobe phase mutant is caught, and the done-bank mutant is
  proved equivalent (`tests/formal`, in CI).
- A proof on the whole macro shows that every coefficient sample of a valid
  step comes from a valid bank. With the bank-level proof, the word write
  enable mutant cannot change an LLR (`tests/formal`, in CI). One step of
  that argument, that values of steps that are not valid never reach an
  LLR, is read from the RTL and not proved.
- Constraints of both modes and the flow to GDS on the designed floorplan.
  Stages are rebuilt when the content of their inputs changes, and each
  stage has its own settings file (`flow/config/`).
- Synthesis keeps the RTL name of every flop, and the `rtl` check proves
  all 6,466 registers of run 11 equal to the RTL (run 10: 336 differed).
- Own clock tree (`flow/scripts/clock_tree.tcl`): trunk to the die centre,
  unit gates at its end, SRAMs on the register tree, `aclk` built to the
  `clk` insertion delay, no leaf over 24 clock pins, clock wires cut at
  60 um, and the rule `clock_1w2s` (double spacing on M5 and M6) on every
  clock net below the ports. Skew is 40.8 ps at SS (run 10: 98.7 ps).
- Sign-off: `make signoff` from a clean checkout ends SIGNOFF PASS (runs 13
  and 14), and `signoff run --release` passes on the same block. Run 15,
  `make signoff NUM_CORES=12` from a clean clone of ea4321b with an empty
  build folder, rebuilt every stage, reproduced runs 11 and 13 figure for
  figure and ended SIGNOFF PASS with every own script passing
  (`runs/15_clean_rebuild.rst`). Setup at SS is
  +11.9 ps, hold +7.8 ps at FF, and clock and signal slew, port skew, port
  buffers, routing, DRC and LVS pass.
- The ECO stage (`make eco`) is the flow's last stage and has its own
  stamp. It changes only what a block needs, keeps the wires of untouched
  nets, routes in rounds and extracts in a session of its own. On run 11's
  block it moved the driver of one clock leaf next to its registers, moved
  and upsized one clock buffer above 16 leaves, repaired one long net's
  slew and setup to 12 ps, and routed clean (102 nets).
- Own scripts, each run on the signed-off block by `make signoff`: clock
  report with insertion, skew and the slew of every clock tree pin at every
  corner, scan chain trace and shift simulation through all eight chains,
  Liberty views at SS, TT and FF with their check of arrivals and slews, the
  two-instance report, the scan port timing of the views, floorplan and
  pin-order check, abutment of four instances, SLVT share, idle power and
  the four-state reset simulation.
- `make handoff FLOW_VARIANT=eco` writes GDS, LEF, three Liberty views
  (each with its own min view), netlist, SPEF and a stand-alone SDC for
  each mode and corner of the signed-off block.

### Open

- Clock insertion is 322.4 ps at SS against the 300 ps target, within the
  350 ps limit (`signoff/pending`). The tree balances every sink to the
  latest of its roots, a gated branch fed from the die centre; a shorter
  tree needs a new clock tree stage and a whole flow run.
- The hand-off GDS draws each pin shape on its metal layer, which the
  flow's GDS leaves on the pin layer only. The GDS that `signoff` checks is
  the flow's.
- The DRC deck of `signoff` ran on 59 of the die's 294 windows.
- The scan shift simulation takes about 13 minutes in Icarus, and the
  kit's flop models needed a 10 ps clock-to-output delay to shift
  correctly behind the clock tree (`tests/scan/scan_flop_delay.v`).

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
SIGNOFF PASS from `signoff run signoff/moorhen_det.toml` counts as signed off.

## Tests

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. Side by side, it runs the flow through global placement with its
constraint, floorplan and placement checks and then `signoff run --early` on
the placed database; `signoff run signoff/moorhen_det.toml --only
lock,design,bench,coverage,mutants`; and the model tests, the unit and smoke
benches, the stage stamp test and the bank proofs. A clean clone with an
empty HOME took 24.1 minutes at commit 4a17220 while sign-off runs shared
the machine.

`make signoff` is the whole run outside CI: the flow to GDS, the ECO stage,
every check of the command in both modes on the ECO's block, and the own
scripts on that block (`make own-checks FLOW_VARIANT=eco`). In run 11 at
twelve threads, synthesis took 11 minutes, global placement 19, the clock
tree 7, global routing with its timing repair 54 and detailed routing
2 h 40 min. In run 13 the ECO stage took 46 minutes to its GDS and the
sign-off command 23 minutes at twelve threads.
