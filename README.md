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

![Clock routing](doc/images/routed_clock.png)

Clock nets, clock tree cells, registers and SRAMs of the routed block of
flow run 09 (`make picture`, 0.3 um a pixel): alpha RAMs in the north
corners, window RAMs on the west edge, predictor RAM in the south-east.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the integration notes are `doc/integration.rst`.

## Status

The design is **not signed off**. The RTL is complete at full size and
passes its testbench bit-exactly against the reference model. The block has
been taken to GDS with its own clock tree and through the whole `signoff`
run in both modes at SS, TT and FF, which ends SIGNOFF OPEN. What still
fails is listed in `signoff/pending`.

The outline that the RTL freeze will fix is a die of 136.080 x 204.120 um
(27,777 um2, aspect 1.5), a core of 133.920 x 199.800 um, and 56.3%
utilization of the core by cells, taps and SRAMs after routing.

The figures below come from flow runs 08 and 09 on the RTL of commit
9281cae (the latest RTL), with the clock tree script of commit 9f59d6c, and
from the whole `signoff` run on that routed block (`build/signoff_full2`,
configuration and open items of commit 4e5533b), which ended SIGNOFF OPEN
with 24 checks passed and rtl, slack, clocks and electrical open. Own-script figures name their script.
Report excerpts are in `runs/09_route_and_signoff.rst`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 2 bits per cycle, 2.12 Gb/s | 2.000 bits per cycle, 2.121 Gb/s at 943 ps | `signoff` bench, goals |
| LLRs against the model | bit-exact | every LLR of 12 runs equal, on RTL and both netlists | `signoff` bench, gatesim |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff` mutants, commit 725adc2 |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.8% of branches | `signoff` coverage |
| Cells | about 50,000, limit 100,000 | 81,418 synthesized, 86,804 placed (taps and fill aside) | `signoff` size, placement |
| Setup at SS, 943 ps | 0 | -1.6 ps on 2 of 13,450 endpoints (func); +2.5 ns in shift | `signoff` slack, run 09 |
| Hold at SS and FF | 0 | -5.9 ps (SS), -4.4 ps (FF) on 2 and 3 scan endpoints | `signoff` slack, run 09 |
| Clock insertion | 300 ps target, 350 limit | 315.6 ps SS, 249.4 TT, 211.8 FF | `make clock-report`, run 09 |
| Clock skew | 60 ps target, 80 limit | 75.4 ps SS, 61.0 TT, 50.7 FF (`signoff`: 67.9 ps) | `make clock-report`, run 09 |
| Clock pin slew at TT | 60 ps | 100.7 ps on 165 of 6,393 pins | `signoff` clocks, run 09 |
| `aclk` against `clk` at crossings | equal insertion | 304.6 ps launch into 294.8 ps capture at SS | `make clock-report`, run 09 |
| Utilization, aspect | 52% at start, 1.5 | 56.3% routed, 136.080 x 204.120 um | `signoff` placement, `make check-floorplan` |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS passed | `signoff` drc, lvs, routing |
| Static IR drop | 3% per rail | 2.75% (19.3 mV) at the bump sites | `signoff` ir |
| Power at full load | none | 71.5 mW at TT, 30.7 mW of it SRAM | `signoff` power |
| SLVT share | at most 32% | 22.7% routed | `make slvt`, run 09 |
| Idle power | at most 15% of full load | 7.50% (3.0 mW idle against 39.9 mW, standard cells, routed netlist) | `checks/idle_power.sh`, run 09 |
| Liberty against extraction | within 10 ps | scan_out 10 to 22 ps early, every other port within 2 ps | `make check-liberty`, run 09 |
| Two abutted instances | views not optimistic by 10 ps | views minus flat: setup +2.5 ps, hold -4.5 ps at SS; +1.2 and -2.2 ps at FF | `make pair-timing`, run 09 |
| Scan chains | 7 on `clk` within 2%, 1 on `aclk` | 891 to 892 flops on `clk`, 154 on `aclk`; shift simulation passed | `make check-scan scan-sim`, run 09 |
| Reset with X | no unknown control output | none | `make xprop` |

### Closed

- Specification, interface description and the review table of the plan,
  with the five cases of the second review.
- Bit-exact Python model with its tests and the test vectors.
- Full-size RTL at `NCTX` = 4, chosen by trial synthesis at 4 and 8.
- Testbench of twelve runs, passing `signoff` bench, coverage (99.7% of
  lines, 98.8% of branches, in CI) and mutants (29 of 30, 18 of 20).
- Constraints of both modes, the flow to GDS on the designed floorplan, and
  an ECO stage on the routed block (`make eco`).
- Own clock tree (`flow/scripts/clock_tree.tcl`): trunk to the die centre,
  unit gates at its end, SRAMs on the register tree, `aclk` built to the
  `clk` insertion delay (run 08).
- Own scripts, each run on the routed block: clock report at every corner,
  scan chain trace and shift simulation through all eight chains, Liberty
  views at SS, TT and FF with their check and the two-instance report,
  floorplan and pin check, SLVT share, idle power and the four-state reset
  simulation.
- `make signoff` rebuilds the block from a clean checkout to GDS, runs the
  ECO, the command and the own scripts, and `make handoff` writes GDS, LEF,
  three Liberty views, netlist, SPEF and SDC.

### Open

- Setup and hold miss by 1.6 to 5.9 ps on five endpoints, six scan ports
  lack a buffer, and four wide clock leaves break the 60 ps slew at TT.
  The ECO stage (`make eco`) makes all of these edits, but its detailed
  route on the routed block did not converge (run 09), so it is not part
  of `make signoff` yet. Each miss is in `signoff/pending`.
- The `rtl` check of `signoff` finds 625 registers whose next states
  differ from its reading of the RTL, next to 328 unpartnered registers
  of unpacked arrays. Equivalence to the synthesized netlist and the bench
  on both netlists pass; the cause is not found.
- Clock insertion and skew are within their limits but over the targets at
  SS (and skew at TT). The clock nets have no double-width rule and are not
  held to M5 and M6, as the architecture plans.
- The Liberty views are 10 to 22 ps early on `scan_out`, which has no port
  buffer yet; the views cover the functional mode only.
- One mutant of the draw over all modules (the coefficient word write
  enable held at 1) and two of the control draw (the bank compare of the
  load `done`, and the phase of `aclk` strobes inside the coefficient
  banks) survive. No behaviour that the specification defines was found
  to show them: the extra writes fall on edges that clear both bank valid
  bits, `done` always carries the requested bank, and the specification
  gives no edge for a load request.
- At `NCTX` = 4 all four candidates of a state carry the same branch
  metric, so the wrap-around case of the first review finding cannot occur
  in this configuration. The model tests show it at `NCTX` = 8.
- The scan shift simulation takes about 13 minutes in Icarus, and the
  kit's flop models needed a 10 ps clock-to-output delay to shift
  correctly behind the clock tree (`tests/scan/scan_flop_delay.v`).
- In the flat two-instance run, 586 drivers had no parasitics from the
  joined boundary SPEF (a lane pin was not found in it), so the flat side
  of that comparison is partly unannotated.
- Stage staleness in the Makefile follows file dates, not content.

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
| `mk/` | make recipes of the scan, Liberty and two-instance checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and
the machine's `signoff` command, which is the sign-off of the project. Only
SIGNOFF PASS from `signoff run signoff/moorhen_det.toml` counts as signed off.

## Tests

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. It runs the model tests, the unit and smoke benches, `signoff run
signoff/moorhen_det.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database. It takes about 40 minutes at
eight threads.

`make signoff` is the whole run outside CI: the flow to GDS, the ECO, every
check of the command in both modes, and the own scripts (`make own-checks`).
It takes about four hours at eight threads, most of it in detailed routing.
