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

![Routed layout, run 06](runs/routed.png)

## Targets and measured results

Figures come from the run named in the last column; runs are listed in
[runs/runs.rst](runs/runs.rst).

| target (the specification's) | bound | measured | run (commit) |
|---|---|---|---|
| clock `clk` | 983.04 MHz (1017.25 ps) | signed off at 1017.25 ps in `func` | run 06 (b671b99) |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +85.4 ps (`func`), +853.5 ps (`shift`, 10 ns) | run 06 (b671b99) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +2.2 ps (worst, FF) | run 06 (b671b99) |
| `acs_loop` path group | reported on its own | +176.9 ps at SS, routed, propagated clocks | run 06 (b671b99), sign-off setup report |
| port budgets (FFT 405, sf 460, DCI 510, sleep 460 ps; ring 3.2 ns) | met | all port paths met; port-register skew 15.7 ps | run 06 (b671b99) |
| SLVT share of instances | <= 28% | 3.91% | run 06 (b671b99), `make slvt-share` |
| static IR drop per rail, 2.5 mW per SRAM | <= 3% | VDD 1.57% (estimate, typical-only SRAM views) | run 06 (b671b99) |
| verdict after the last control RE | <= 13,000 cycles | 8,401 cycles | bench run `worst`, run 06 (b671b99) |
| sleep request after the final CRC result | <= 4 cycles | 2 cycles | verdict unit bench, `make latency` on b671b99 |
| 44 decodes with two engines | <= 6,000 cycles | 5,565 cycles | decoder unit bench (33a4fdc) |
| placed standard cells | about 49,000 (estimate) | 69,173 placed, 60,391 synthesized | run 06 (b671b99) |
| starting utilization over the L | 52% | 52.04% | run 02 (11caea9) |
| layers | signals M1 to M7, power M8 and M9 | 0 signal wire above M7 | run 06 (b671b99) |
| DRC and LVS | clean | 0 markers beyond stock blocks, LVS clean | run 06 (b671b99) |
| coverage, lines and branches | >= 90% | 99.9% and 99.8% | run 06 (b671b99) |
| mutants, all and control | >= 85% and >= 70% | 86.7% (26 of 30) and 90% (18 of 20) | run 06 (b671b99) |
| power, workload at TT | not bounded | 61.1 mW, 47.5 mW of it in the SRAMs (estimate) | run 06 (b671b99) |

Run 06's figures are in `runs/signoff.csv`, and its record is
[runs/06_fourth_signoff.rst](runs/06_fourth_signoff.rst).

## Status

The block is **signed off**: the whole sign-off run 06 (`signoff run
signoff/pdcch.toml -j 8 --record` on the layout that `make layout` built from
commit b671b99) printed SIGNOFF PASS, with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable. The project's own
checks (`make own-checks`) passed on the same layout: scan shift through all
nine chains, four-state outputs after reset (also in the R3 configurations),
SLVT share, clock skew and insertion with the SRAM clock pins, the latency
bounds, the floorplan and scan check, and the gated-register reset check.
[signoff/pending](signoff/pending) lists no miss.

The block is flat, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL was frozen at commit 9a65b7b. Commit 1eb52c7 changed it
for two faults found by the second review of the plan (R14, the re-apply after a
`clk` reset, and R17, the held grant of an abandoned subframe), each with the
tests that show it. Later RTL changes need a reason from a report, a review or a
failing test. The outline was frozen with the RTL: a bounding box of 272.970 x
181.980 um (die area 49,675.1 um2) with the northeast 90.990 x 90.990 um notch cut
out, an L area of 41,395.9 um2, and a starting utilization of 52.04% as the
floorplan check measures it over the L (run 02).

Open items and known weaknesses:

- `NUM_ENGINES = 3` is not built, so the third engine's sequencer (review
  finding R12) is not exercised.
- The SRAM views are typical only and carry no layout, so timing, power and IR
  figures that touch them are estimates.
- The equivalence check of the placed netlist compares registers unpaired,
  because seven RTL reads can pass the end of an array. Sign-off's own RTL check
  rests 1,001 of 38,345 compare points on random cycles.
- The worst hold slack is +2.2 ps (a scan input port at FF), little room for a
  chip-level timing that reads a block's hold a few picoseconds worse.
- Sign-off's DRC ran the deck on 107 of the die's 532 windows, and does not judge
  91,292 markers in 17 rules that stock blocks also break.
- The hand-off views are built but were not read by a chip-level consumer.
- In the bench, two passes per round are counted from the model's schedule and
  not observed at the ports, and the timing of an apply that lands while the
  re-apply is still in flight depends on the bench's clock phases (the control
  unit bench sweeps those offsets).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pdcch_top` |
| `tb/` | top-level self-checking bench (`pdcch_tb`), SRAM models, unit benches |
| `model/` | bit-exact reference model, transmitter and channel, case generator |
| `tests/cases/` | generated bench stimuli and expected outputs (made by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their settings |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, SLVT share, clock skew, latency, gated-register reset) |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools needed

- The sign-off command `signoff` (version 1.6d was used). Only its SIGNOFF PASS
  signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions.
- OpenROAD (pictures, own timing checks), KLayout (GDS merge), Verilator, Yosys
  (gated-register and scan checks), Python 3 (standard library only), GNU make,
  and the ASAP7 kit with the OpenROAD flow scripts' platform files
  (`$FLOW_HOME/platforms/asap7`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that continuous integration runs (see below) |
| `make cases-check` | regenerates the bench cases from the model and compares them with `tests/cases/` |
| `make sim` | every bench run on the RTL in Verilator |
| `make units` | every unit bench in the four-state simulator |
| `make own-checks` | the project's own checks on the last build |
| `make synth` | synthesis to `build/synth/pdcch_top.v` |
| `make place` | floorplan to detailed placement, with scan |
| `make layout` | everything from the netlist to the routed GDS and hand-off views |
| `make signoff` | a full build from a clean checkout, the whole sign-off run and the project's own checks |

`make ci` runs: the model's self-tests and case check; `signoff run --only
lock,design,bench,coverage,mutants`; the bench in Verilator; the unit benches;
the latency bounds; the gated-register reset check; synthesis and the flow through
global placement, which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply; the equivalence check
of that flow's netlist against the RTL; `signoff run --early` on the placed DEF;
and the floorplan and scan check. It ends with a line `N passed, N failed`.

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`); every result can be rebuilt from committed files.
