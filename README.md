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

The routed block of flow run 09 (`flow/scripts/block_picture.py`, 0.3 um a
pixel): SRAMs in blue (alpha RAMs in the north corners, window RAMs on the
west edge, predictor RAM in the south-east), standard cells in grey, and one
line for each M8 and M9 supply strap (VDD red, VSS green). The clock network
of the same block is in `doc/images/routed_clock.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the integration notes are `doc/integration.rst`.

## Status

The design is **not signed off**. The RTL is complete at full size and
passes its testbench bit-exactly against the reference model. The block has
been taken to GDS with its own clock tree and through the whole `signoff`
run in both modes at SS, TT and FF twice. What still fails is listed in
`signoff/pending`. Release 1.0 has not been made.

The outline fixed at the RTL freeze is a die of 136.080 x 204.120 um
(27,777 um2, aspect 1.5) and a core of 133.920 x 199.800 um.

Two routed blocks have been signed off, and neither passes. Flow run 09 on
the RTL of commit 9281cae (`build/signoff_full2`, configuration of commit
4e5533b) ended SIGNOFF OPEN with 24 checks passed, and its routing, DRC and
LVS are clean. Run 10 carries the fixes of every class that run 09 left
open. Its block, with the scan port names mended by the names-only ECO
(`make eco-rename`, variant `names`), ended SIGNOFF FAIL with 21 checks
passed (`build/signoff_names`, configuration of commit 28534bb). Its hold,
port buffers, structure and parasitics pass, but the double-width clock
rule left 6 router markers and an M5 width fault, and leaf trimming left
-9.2 ps of setup (`runs/10_closure_run.rst`). The table gives both runs
where they differ. Figures of own scripts name their commit.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 2 bits per cycle, 2.12 Gb/s | 2.000 bits per cycle, 2.121 Gb/s at 943 ps | `signoff` bench, goals |
| LLRs against the model | bit-exact | every LLR of 12 runs equal, on RTL and both netlists | `signoff` bench, gatesim |
| West-to-east pass-through | at most 3 cycles, registered at both edges | 2 `clk` cycles, compared every cycle by the bench | `signoff` bench |
| Port budgets | lanes 330 ps, north 470 ps, AXI 945 ps | timed as port delays in both modes; no port path among the setup and hold misses below | `signoff` slack, run 09 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (commit 53a9a16) | `signoff` mutants |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.8% of branches | `signoff` coverage |
| Cells | about 50,000, limit 100,000 | run 09: 81,418 synthesized; run 10: 84,622 synthesized, 94,513 placed (taps and fill aside) | `signoff` size, placement |
| Setup at SS, 943 ps | 0 | run 09: -1.6 ps on 2 of 13,450 endpoints; run 10: -9.2 ps on 14 of 13,834 (func); +2.5 ns in shift | `signoff` slack |
| Hold at SS and FF | 0 | run 09: -5.9 ps (SS), -4.4 ps (FF) on scan endpoints; run 10: +1.7 ps | `signoff` slack |
| Clock insertion | 300 ps target, 350 limit | run 09: 315.6 ps SS, 249.4 TT, 211.8 FF; run 10: 319.3 ps SS, 235.5 TT, 207.9 FF | `make clock-report` |
| Clock skew | 60 ps target, 80 limit | run 09: 75.4 ps SS (`signoff`: 67.9 ps); run 10: 98.7 ps SS, 60.6 TT, 56.7 FF (`signoff`: 78.5 ps, port skew 55.6 ps against 47.2) | `make clock-report`, `signoff` clocks |
| Clock pin slew | 60 ps | run 09: 100.7 ps at TT on 165 pins; run 10: 141.9 ps at TT on 20 pins, up to 232.8 ps at the SRAM clock buffers (commit 6bed87e) | `signoff` clocks, `make clock-report` |
| `aclk` against `clk` at crossings | equal insertion | 304.6 ps launch into 294.8 ps capture at SS | `make clock-report`, run 09 |
| Utilization, aspect | 52% at start, 1.5 | run 09: 56.3%; run 10: 58.9% routed; 136.080 x 204.120 um | `signoff` placement, `make check-floorplan` |
| DRC, LVS, routing | clean | run 09: clean; run 10: LVS passed, 6 router markers (Rect_Only on M5) and 14 M5.W.3 markers from the clock rule | `signoff` drc, lvs, routing |
| Static IR drop | 3% per rail | 2.75% (19.3 mV) at the bump sites, runs 09 and 10 | `signoff` ir |
| Power at full load | none | run 09: 71.5 mW at TT; run 10: 74.4 mW, 30.7 mW of it SRAM | `signoff` power |
| SLVT share | at most 32% | run 09: 22.7%; run 10: 27.1% | `make slvt` |
| Idle power | at most 15% of full load | run 09: 7.50%; run 10: 7.94% (3.4 mW idle against 42.6 mW, standard cells) | `checks/idle_power.sh` |
| Liberty against extraction | within 10 ps | run 10: within 1.6 ps on every port at SS, TT and FF, arrivals and slews, scan ports within 1.1 ps (run 09: 10.9 ps on two unbuffered scan inputs) | `make check-liberty` |
| Two abutted instances | close setup and hold at SS and FF | run 10, views: setup 526.8 ps, hold 228.8 ps at SS; 743.7 and 88.3 ps at FF; flat within 0.7 ps | `make pair-timing` |
| Abutment of four instances | every lane pin joined, no short or spacing fault | 312 of 312 lane pins joined, rows and straps aligned, runs 09 and 10 | `make check-abutment` |
| Scan chains | 7 on `clk` within 2%, 1 on `aclk` | run 09: 891 to 892 flops on `clk`; run 10: 918 to 919; 154 on `aclk`; shift simulation passed on both | `make check-scan scan-sim` |
| Reset with X | no unknown control output | none | `make xprop` |

### Closed

- Specification, interface description and the review table of the plan,
  with the five cases of the second review. The specification states what
  `NCTX` = 4 means for detection and the edge on which a coefficient load
  request is taken.
- Bit-exact Python model with its tests and the test vectors.
- Full-size RTL at `NCTX` = 4, chosen by trial synthesis at 4 and 8.
- Testbench of twelve runs, passing `signoff` bench, coverage and mutants.
  The `aclk` strobe phase mutant is now caught, and the done-bank mutant is
  proved equivalent (`tests/formal`, in CI).
- Constraints of both modes and the flow to GDS on the designed floorplan.
  Stages are rebuilt when the content of their inputs changes, and each
  stage has its own settings file (`flow/config/`).
- Own clock tree (`flow/scripts/clock_tree.tcl`): trunk to the die centre,
  unit gates at its end, SRAMs on the register tree, `aclk` built to the
  `clk` insertion delay, no leaf over 24 clock pins, and the clock rule
  `clock_2w2s` (double width and spacing on M5 and M6) on every clock net.
- Scan port buffers are placed at the pins by the stitching script, and
  run 10 passes the port buffer check. With the names-only ECO
  (`make eco-rename`) its hold passes in both modes at SS, TT and FF.
- A proof on the whole macro shows that every coefficient sample of a valid
  step comes from a valid bank. With the bank-level proof, the word write
  enable mutant cannot change an LLR (`tests/formal`, in CI). One step of
  that argument, that values of steps that are not valid never reach an
  LLR, is read from the RTL and not proved.
- Own scripts, each run on the routed block: clock report with insertion,
  skew and clock pin slew at every corner, scan chain trace and shift
  simulation through all eight chains, Liberty views at SS, TT and FF with
  their check of arrivals and slews, the two-instance report, floorplan and
  pin-order check, abutment of four instances, SLVT share, idle power and
  the four-state reset simulation.
- `make handoff` writes GDS, LEF, three Liberty views (each with its own
  min view), netlist, SPEF and a stand-alone SDC for each mode and corner.

### Open

- Run 10's sign-off misses (`signoff/pending`): setup -9.2 ps and port
  skew at SS from leaf trimming, clock pin slew at TT on one long leaf, 6
  router markers and an M5 width fault from the double-width clock rule,
  and 336 registers in the `rtl` check. Synthesis keeps most array element
  names now, but not all.
- Seven clock tree trials on run 10's placement found a stage that meets
  60 ps of clock slew at SS on placement parasitics with no loss of
  insertion or skew (a 60 um wire cut after the SRAMs are joined, the
  gates' clock nets split at six, and a second cut). It is in the flow from
  commit 45c7180, together with the default routing rule on the clock port
  nets and scan port names without brackets, and none of it has been routed.
  The clock rule's M5 width still breaks M5.W.3, and the next run needs a
  width that is not an even multiple of the minimum, or none.
- The ECO stage (`make eco`) now edits only what a block needs, holds the
  wires of untouched nets while it routes, and frees only the held nets at
  the remaining markers for a further round. It routes clean on the flow's
  small example block (`gcd`). On run 09's block its one held-wire route
  left 7 markers, before the rounds existed, and the rounds have not run
  on our block yet. It is not part of `make signoff`.
- Clock insertion (319.3 ps) and skew (98.7 ps, over its 80 ps limit) at SS
  on run 10, against targets of 300 and 60 ps.
- The hand-off GDS draws each pin shape on its metal layer, which the
  flow's GDS leaves on the pin layer only. The GDS that `signoff` checks is
  the flow's.
- The flow SDC times `scan_en` into the clock gate test enables at the
  functional period, which neither sign-off mode does. It holds the worst
  setup slack of the flow's repair at about -20 ps on those pins.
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
empty HOME took 23.3 minutes at commit ebdff77 while a flow run shared the
machine.

`make signoff` is the whole run outside CI: the flow to GDS, every check of
the command in both modes, and the own scripts (`make own-checks`). In run
10, global placement took 29 minutes, global routing with its timing repair
86 minutes, and detailed routing more than an hour at eight threads.
