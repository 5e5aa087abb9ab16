# Hummingbird-PDCCH

Hummingbird-PDCCH is the PDCCH blind decoder and micro-sleep controller of an LTE
handset modem. For one 20 MHz downlink carrier received on two antennas with
two-port SFBC, it buffers the control symbols from the FFT, estimates the channel
from the cell-specific pilots, decodes PCFICH, combines and deinterleaves every
PDCCH resource-element group, and runs up to 44 blind decodes of two DCI sizes on
a pair of tail-biting Viterbi engines. Grants addressed to the configured C-RNTI
leave on an 80-bit valid/ready port; when none passes, the block asks the receive
front end to sleep for the rest of the subframe. Configuration arrives on an 8-bit
daisy-chained register ring. The modem carries four instances, one per component
carrier.

The block is hardened flat (top `pdcch_top`) in ASAP7 at 983.04 MHz in an
L-shaped outline with nine 256x128 SRAM macros.

![Placed layout](runs/placed.png)

## Targets and measured results

Figures come from the run named in the last column; runs are listed in
[runs/runs.rst](runs/runs.rst).

| target (the specification's) | bound | measured | run (commit) |
|---|---|---|---|
| clock `clk` | 983.04 MHz (1017.25 ps) | signed off at 1017.25 ps in `func` | run 05 (02e5cb8) |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +73.1 ps (`func`), +868.1 ps (`shift`, 10 ns) | run 05 (02e5cb8) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.4 ps (worst, FF) | run 05 (02e5cb8) |
| `acs_loop` path group | reported on its own | +187.5 ps placed, ideal clocks | run 02 (11caea9) |
| port budgets (FFT 405, sf 460, DCI 510, sleep 460 ps; ring 3.2 ns) | met | all port paths met; port-register skew 14.9 ps | run 05 (02e5cb8) |
| SLVT share of instances | <= 28% | 1.45% | run 05 (02e5cb8), flow report |
| static IR drop per rail, 2.5 mW per SRAM | <= 3% | VDD 1.69% | run 05 (02e5cb8) |
| verdict after the last control RE | <= 13,000 cycles | 8,401 cycles | bench run `worst` (bc22064) |
| sleep request after the final CRC result | <= 4 cycles | 2 cycles | verdict unit bench (33a4fdc) |
| 44 decodes with two engines | <= 6,000 cycles | 5,565 cycles | decoder unit bench (33a4fdc) |
| placed standard cells | about 49,000 (estimate) | 70,313 placed, 60,333 synthesized | run 05, run 01 |
| starting utilization over the L | 52% | 52.04% | run 02 (11caea9) |
| layers | signals M1 to M7, power M8 and M9 | 0 nets above M7 | run 05 (02e5cb8) |
| DRC and LVS | clean | 0 markers beyond stock blocks, LVS clean | run 05 (02e5cb8) |
| coverage, lines and branches | >= 90% | 99.9% and 99.8% | sign-off `coverage` (bc22064) |
| mutants, all and control | >= 85% and >= 70% | 86.7% (26 of 30) and 90% (18 of 20) | run 05 (02e5cb8) |
| power, workload at TT | not bounded | 61.4 mW, 47.5 mW of it in the SRAMs | run 05 (02e5cb8) |

All runs use the RTL as frozen at commit 9a65b7b. Run 05's figures are in
`runs/signoff.csv`.

## Status

The block is **not signed off**: no whole sign-off run has printed SIGNOFF PASS
yet. In the last whole run (run 05) every check of the command passed on the
design: bench, coverage, mutants, gate-level simulation from random starts,
equivalence with the synthesized netlist and with the RTL, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, slack in both modes, clocks, electrical rules, the SDC, constraints,
exceptions and the verdict-latency goal. Its verdict still read SIGNOFF FAIL,
only because the pending list held three rows for run 04's misses, which run 05
no longer had; the rows were removed, and the next whole run (`make signoff`)
judges the list as it stands.

The project's own checks run after the command in `make signoff`: scan shift
through all nine chains, four-state outputs after reset (also in the R3
configurations), SLVT share, clock skew and insertion with the SRAM clock pins,
the latency bounds, and the floorplan and scan check. On the run 05 layout the
clock-skew check passed, and the latency and floorplan checks pass in CI; scan
shift and the SLVT share were last run on the run 03 layout, where they passed.
[signoff/pending](signoff/pending) lists no miss at present.

The block is flat, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL is frozen at commit 9a65b7b. Later RTL changes need a
reason from a report, a review or a failing test. The outline was frozen with
it: a bounding box of 272.970 x 181.980 um (die area 49,675.1 um2) with the
northeast 90.990 x 90.990 um notch cut out, an L area of 41,395.9 um2, and a
starting utilization of 52.04% as the floorplan check measures it over the L
(run 02).

Open beyond the pending items: `NUM_ENGINES = 3` is not built, so the third
engine's sequencer (review finding R12) is not exercised; the SRAM views are
typical only and carry no layout, so timing, power and IR figures that touch
them are estimates; the equivalence check compares registers unpaired because
seven RTL reads can pass the end of an array.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pdcch_top` |
| `tb/` | top-level self-checking bench (`pdcch_tb`), SRAM models, unit benches |
| `model/` | bit-exact reference model, transmitter and channel, case generator |
| `tests/cases/` | generated bench stimuli and expected outputs (made by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their settings |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, SLVT share, clock skew, latency) |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools needed

- The sign-off command `signoff` (version 1.6d was used). Only its SIGNOFF PASS
  signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions.
- OpenROAD (pictures, own timing checks), KLayout (GDS merge), Verilator, Python 3
  (standard library only), GNU make, and the ASAP7 kit with the OpenROAD flow
  scripts' platform files (`$FLOW_HOME/platforms/asap7`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that continuous integration runs (see below) |
| `make cases-check` | regenerates the bench cases from the model and compares them with `tests/cases/` |
| `make sim` | every bench run on the RTL in Verilator |
| `make synth` | synthesis to `build/synth/pdcch_top.v` |
| `make place` | floorplan to detailed placement, with scan |
| `make layout` | everything from the netlist to the routed GDS and hand-off views |
| `make signoff` | a full build from a clean checkout, the whole sign-off run and the project's own checks |

`make ci` runs: the model's self-tests and case check; `signoff run --only
lock,design,bench,mutants`; the unit benches; synthesis and the flow through
global placement, which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence check
of that flow's netlist against the RTL; `signoff run --early` on the placed DEF;
and the floorplan and scan check. It ends with a line `N passed, N failed`.

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`); every result can be rebuilt from committed files.
