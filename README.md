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

![Routed layout, run 07](runs/routed.png)

## Targets and measured results

Every figure was measured on the layout that `make layout` built from a clean
checkout of commit 8138a72, or on the RTL and benches of the release commit
(tag `v1.0`). Later commits change only documents, run records, the committed
views and the bench's `marginal` case. Run 07 signed the build off, and the
release run 08 judged the same build again and gave the same figures. Runs are
listed in [runs/runs.rst](runs/runs.rst).

| target (the specification's) | bound | measured | run (commit) |
|---|---|---|---|
| clock `clk` | 983.04 MHz (1017.25 ps) | signed off at 1017.25 ps in `func` | run 07 (fd950c6) |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +70.7 ps (`func`), +872.4 ps (`shift`, 10 ns), TNS 0 | run 07 (fd950c6) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +25.6 ps (SS), +9.6 ps (FF), both modes | run 07 (fd950c6) |
| `acs_loop` path group | reported on its own | +176.7 ps at SS, routed, propagated clocks | run 07 (fd950c6), sign-off setup report |
| port budgets (FFT 405, sf 460, DCI 510, sleep 460 ps; ring 3.2 ns) | met | all port paths met; port-register skew 11.7 ps; Liberty arcs within budget | run 07 (fd950c6), `make liberty-budgets` |
| outline (die area goal) | 49,675.0 to 49,675.2 um2 | 49,675.1 um2 (272.970 x 181.980 um, L of 41,395.9 um2) | run 07 (fd950c6) |
| starting utilization over the L | 52% at the freeze | 52.04% at the freeze (run 02); 51.59% with this netlist | `make floorplan-check` on 8138a72 |
| SLVT share of instances | <= 28% | 1.47% | run 07 (fd950c6), `make slvt-share` |
| static IR drop per rail, 2.5 mW per SRAM | <= 3% | VDD 1.76%, VSS 1.06% (estimate, typical-only SRAM views) | run 07 (fd950c6) |
| verdict after the last control RE | <= 13,000 cycles | 8,401 cycles | bench run `worst`, `make latency` on the release commit |
| sleep request after the final CRC result | <= 4 cycles | 2 cycles | verdict unit bench, `make latency` on the release commit |
| 44 decodes with two engines | <= 6,000 cycles | 5,565 cycles | decoder unit bench, `make units` on the release commit |
| placed standard cells | about 49,000 (estimate) | 66,662 placed, 56,789 synthesized | run 07 (fd950c6) |
| layers | signals M1 to M7, power M8 and M9 | 0 signal wire above M7 | run 07 (fd950c6) |
| DRC and LVS | clean | 0 markers beyond stock blocks, LVS clean | run 07 (fd950c6) |
| coverage, lines and branches | >= 90% | 99.9% and 99.1% | run 07 (fd950c6) |
| mutants, all and control | >= 85% and >= 70% | 96.7% (29 of 30) and 90% (18 of 20) | run 07 (fd950c6) |
| full scan and clock gating | throughout | 9 chains, 12,328 flops; 58 clock gates over 10,102 of 12,332 register bits, the SRAM clocks included | run 07 (fd950c6), `make scan-shift`, `make gated-reset` |
| power, workload at TT | not bounded | 32.6 mW, 24.4 mW of it in the SRAMs (estimate); run 06 had 61.1 and 47.5 mW | run 07 (fd950c6) |

Run 07's figures are in `runs/signoff.csv`, and its record, with the figures
of run 06 beside them, is [runs/07_closure_signoff.rst](runs/07_closure_signoff.rst).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. From a clean checkout, `make signoff
SIGNOFF_FLAGS=--record` rebuilt every result to GDS with the hand-off set and
ran the whole sign-off (run 07, SIGNOFF PASS) and the project's own checks (8
passed). `signoff run signoff/pdcch.toml --release` then ran on that build
(run 08) and printed SIGNOFF PASS with 30 checks passed, the record against
run 07 among them, and [signoff/pending](signoff/pending) empty. Its lines are
in [runs/08_release.txt](runs/08_release.txt) and its record in
[runs/08_release.rst](runs/08_release.rst). The hand-off set comes from `make
handoff` (see the integration notes), and the abstract and timing views are
committed under `views/`.

## Status

The block is **signed off**: the whole sign-off run 07 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout) printed SIGNOFF PASS, with 29
checks passed, the die-area goal among them, and frozen, antenna, levels,
faults and record not applicable. The project's own checks (`make
own-checks`) passed on the same layout: scan shift through all nine chains,
four-state outputs after reset (also in the R3 configurations), SLVT share,
clock skew and insertion with the SRAM clock pins, the latency bounds, the
floorplan and scan check, the gated-register reset check and the Liberty arcs
against the port budgets. [signoff/pending](signoff/pending) lists no miss.

The block is flat, so flat timing across a hierarchy does not apply.

**RTL freeze.** The RTL was frozen at commit 9a65b7b. Later RTL changes carry
their reason in the commit message and in the run record: commit 1eb52c7 for
review cases R14 and R17 (run 06), and commits 9745859, da56e2c and 3eed8bb for
the SRAM and data clock gates, the two-engine-only top and the bounded array
reads (run 07). The outline was frozen with the RTL: a bounding box of 272.970
x 181.980 um (die area 49,675.1 um2) with the northeast 90.990 x 90.990 um
notch cut out, an L area of 41,395.9 um2, and a starting utilization of 52.04%
as the floorplan check measures it over the L with the netlist of the freeze
(run 02).

Open items and known weaknesses:

- The three-engine configuration is not built. The top accepts only
  `NUM_ENGINES = 2`, so review finding R12 and the plan's 4,000-cycle budget are
  left for a three-engine derivative.
- The SRAM views are typical only and carry no layout, so timing, power and IR
  figures that touch them are estimates.
- Sign-off's RTL check rests 1,020 of 38,354 compare points on random cycles.
  Bounding the seven array reads did not change that, so those reads were not
  the cause. The project's equivalence check proves the synthesized netlist
  equal to the RTL without freedom for x, but with registers free: paired one
  to one it ended INCONCLUSIVE on 256 reference words without a partner.
- The worst hold slack at FF is +9.6 ps, above the flow's 8 ps margin. A
  chip-level timing that reads a block's hold a few picoseconds worse than the
  block alone leaves about that much.
- Sign-off's DRC ran the deck on 107 of the die's 532 windows, and does not judge
  94,749 markers in 15 rules that stock blocks also break.
- The hand-off views were read back by OpenROAD but not used by a chip-level
  flow.
- In the bench, two passes per round are counted from the model's schedule and
  not observed at the ports, and the timing of an apply that lands while the
  re-apply is still in flight depends on the bench's clock phases (the control
  unit bench sweeps those offsets).
- Three mutants survive sign-off's draw. The design review (section Surviving
  mutants) gives for each why no port sequence shows it. One of them differs
  only when a register without reset powers up at zero.
- The gated-reset check reads the RTL, not the netlist.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pdcch_top` |
| `tb/` | top-level self-checking bench (`pdcch_tb`), SRAM models, unit benches |
| `model/` | bit-exact reference model, transmitter and channel, case generator |
| `tests/cases/` | generated bench stimuli and expected outputs (made by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their settings |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, SLVT share, clock skew, latency, gated-register reset, Liberty arcs against port budgets) |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `views/` | committed abstract and timing views of the routed block, rebuilt by `make layout` and held equal by sign-off |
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
| `make handoff` | the hand-off set (GDS, LEF, Liberty, netlists, SPEF, SDC, timing reports) from the last layout into `build/handoff/` |
| `make liberty-budgets` | the committed timing views' port arcs against the port budgets |
| `make signoff` | a full build from a clean checkout, the hand-off set, the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews the record) |

`make ci` runs three lanes side by side, each with its own build folders and a
pinned thread count. The first runs `signoff run --only
lock,design,bench,coverage,mutants` (6 jobs). The second runs synthesis and the
flow through global placement, which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply, and
then, side by side, the equivalence check of that flow's netlist against the
RTL, `signoff run --early` on the placed DEF and the floorplan and scan check.
The third runs the model's self-tests and case check, the bench in Verilator,
the unit benches, the latency bounds, the gated-register reset check and the
Liberty arcs against the port budgets. It ends with a line `N passed, N
failed`. A clean clone of commit 2d9c4ba with an empty HOME ran `bash .ci/run`
in 12 min 30 s (13 passed, 0 failed), while a whole sign-off run shared the
machine.

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`); every result can be rebuilt from committed files.
