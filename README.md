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
carrier. Release 1.1 adds a sleep enable to the configuration (`SLEEP_CTRL`, address
0x0B), so that the modem's measurement software can keep the front end awake
through whole subframes without losing grants.

The block is hardened flat (top `pdcch_top`) in ASAP7 at 983.04 MHz in an
L-shaped outline with nine 256x128 SRAM macros.

A three-engine derivative, `pdcch3` (top and hand-off block `pdcch3_top`), is
built from release 1.1 for a modem that needs the shorter decode. It adds a
third Viterbi engine with its own de-rate-matcher and a 256x64 survivor SRAM,
so that the 44 blind decodes of a subframe finish within 4,000 cycles instead
of 6,000, with the same ports, clocks, modes and port budgets in a larger L.
Its specification is the document "Hummingbird-PDCCH three-engine derivative"
([doc/pdcch3.rst](doc/pdcch3.rst)). Its layout carries 850 spare gates for
later ECOs. It is released as 2.0 (see the releases and the derivative's
status below). Release 2.1 is the first metal-only change of the derivative,
made with eight of those spare gates: `CONTROL` also reads whether a host
apply waits to start and whether one has been taken since the last ring
reset, and `ID` reads 0x4A.

Releases 1.2 and 2.2 are releases 1.1 and 2.1 with three faults of the shared
RTL mended (a subframe started in the cycle of the previous verdict was lost,
a pilot received at -32768 gave an estimate of the wrong sign, and a ring
reset at the start of an apply could copy a mixed set). Each is a new layout
of its build in the same frozen outline with the same pin plan, so a chip can
take it in place of the release before (section Releases 1.2 and 2.2). They
replace releases 1.1 and 2.1, and a release run from a clean checkout
signed both off (run 25).

A speed grade of release 1.2, `pdcch_fast` (top `pdcch_fast_top`), runs the
two-engine block at 1105.92 MHz for a chip whose baseband runs at 36 times
the sample rate, with release 1.2's function and release 1.1's pin plan in a
slightly larger L. Its RTL and outline are frozen and its layout passed sign-off, but it is
not released (section Speed grade below).

![Release 1.2, routed layout, run 22](runs/release12_routed.png)

## Targets and measured results

Releases 1.2 and 2.2 were measured on the layouts that `make r12-layout` and
`make r22-layout` built in the working build from commits c3e452a and
4a42db1 (runs 22 and 23, final DEF `5718cd7e07a94060...` and
`09b083dd9eeacb1e...`), by their whole sign-off and own checks, or on the
mended RTL and benches. The release run (run 25) rebuilt both to the same
bytes and signed them off with `--release`. The speed grade's figures are in its own section.

| target (the specification's) | bound | release 1.2 (run 22) | release 2.2 (run 23) |
|---|---|---|---|
| clock `clk` | 983.04 MHz (1017.25 ps) | signed off at 1017.25 ps in `func` | signed off at 1017.25 ps in `func` |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +68.1 ps (`func`), +863.4 ps (`shift`, 10 ns), TNS 0 | +63.1 ps (`func`), +819.7 ps (`shift`), TNS 0 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +23.8 ps (SS), +8.1 ps (FF), both modes | +28.5 ps (SS), +9.2 ps (FF), both modes |
| `acs_loop` path group | reported on its own | +158.2 ps at SS by the flow's extraction | +140.8 ps at SS by the flow's extraction (third engine) |
| port budgets (FFT 405, sf 460, DCI 510, sleep 460 ps; ring 3.2 ns) | met | all met; port-register skew 9.0 ps; Liberty arcs within budget | all met; port-register skew 8.8 ps; Liberty arcs within budget |
| outline (die area goal) and pins | frozen | 49,675.1 um2 (272.970 x 181.980 um), goal passed; every pin where release 1.1 has it | 56,687.0 um2 (291.600 x 194.400 um), goal passed; every pin where releases 2.0 and 2.1 have it |
| starting utilization over the L | 52% at the freeze | 51.31% with the mended RTL's netlist | 51.87% |
| SLVT share of instances | <= 28% | 1.77% | 0.71% |
| static IR drop per rail, 2.5 mW per SRAM | <= 3% | VDD 1.59%, VSS 0.90% (estimate) | VDD 1.22%, VSS 1.02% (estimate) |
| verdict after the last control RE | <= 13,000 cycles | 8,401 cycles (`make latency`) | 6,664 cycles |
| sleep request after the final CRC result | <= 4 cycles | 2 cycles | 1 cycle |
| 44 decodes | <= 6,000 cycles with two engines, 4,000 with three | 5,565 cycles (decoder unit bench, `make latency`) | 3,826 cycles |
| placed standard cells | about 49,000 (estimate) | 67,240 placed, 57,130 synthesized | 87,059 placed, 850 of them spare gates and 85 tie cells; 74,537 synthesized |
| DRC and LVS | clean | 0 markers beyond stock blocks (95,741 stock markers in 13 rules not judged, 107 of 532 windows), LVS clean | 0 markers beyond stock blocks (116,533 stock markers in 16 rules not judged, 120 of 600 windows), LVS clean |
| coverage, lines and branches | >= 90% | 99.87% and 98.94% | 99.69% and 98.84% |
| mutants, all and control | >= 85% and >= 70% | 96.7% (29 of 30) and 90% (18 of 20) | 96.7% (29 of 30) and 95% (19 of 20) |
| full scan and clock gating | throughout | 9 chains, 12,332 flops; 58 clock gates over 10,102 register bits | 9 chains, 15,829 flops; 68 clock gates over 12,858 register bits |
| power, workload at TT | not bounded | 32.7 mW, 24.4 mW of it in the SRAMs (estimate) | 36.6 mW, 27.0 mW of it in the SRAMs (estimate) |

### Releases 1.0 to 2.1

Release 1.0's figures were measured on the layout that `make layout` built
from a clean checkout of commit 8138a72 (run 07), or on the RTL and benches of
release 1.0. Release 1.1's were measured on the ECO of that layout, built from
a clean checkout of the release 1.1 commit (run 11), or on the patched RTL and
benches. Release 2.0's were measured on the layout with spare cells that
`make pdcch3-final` built from a clean checkout of commit 032116c, identical to
the working build's of run 15, by the release run (run 16) and run 15's
sign-off, or on the derivative's RTL and benches. Release 2.1's were measured
on the ECO of release 2.0's layout that a clean clone of commit 078b43b built
and signed off with `--release` (run 18), equal to the working build's of run
17, or on the patched RTL and benches. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| target (the specification's) | bound | release 1.0 (run 07) | release 1.1 (run 11) | release 2.0, derivative `pdcch3` (runs 15, 16) | release 2.1 (runs 17, 18) |
|---|---|---|---|---|---|
| clock `clk` | 983.04 MHz (1017.25 ps) | signed off at 1017.25 ps in `func` | the same | signed off at 1017.25 ps in `func` (run 16) | signed off at 1017.25 ps in `func` (run 18) |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +70.7 ps (`func`), +872.4 ps (`shift`, 10 ns), TNS 0 | +70.7 ps, +871.7 ps, TNS 0 | +74.3 ps, +817.6 ps, TNS 0 | +74.3 ps, +817.6 ps, TNS 0 (equal to 2.0); ring read paths +4,251.5 ps by the flow's extraction |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +25.6 ps (SS), +9.6 ps (FF), both modes | +25.6 ps, +9.5 ps | +25.4 ps (SS), +8.6 ps (FF), both modes | +25.4 ps (SS), +8.6 ps (FF), both modes; ring read paths +81.4 ps (SS), +40.5 ps (FF) by the flow's extraction |
| `acs_loop` path group | reported on its own | +176.7 ps at SS, routed, propagated clocks | +176.7 ps | +149.1 ps at SS (worst in the third engine); +145.3, +144.1 and +142.3 ps for engines 0, 1 and the third by the flow's extraction | +149.1 ps at SS (third engine) |
| port budgets (FFT 405, sf 460, DCI 510, sleep 460 ps; ring 3.2 ns) | met | all met; port-register skew 11.7 ps; Liberty arcs within budget (`make liberty-budgets`) | all met; 11.7 ps; within budget | all met; port-register skew 10.3 ps; Liberty arcs within budget (`make pdcch3-liberty-budgets`) | all met; LEF equal to 2.0's byte for byte; Liberty arcs within budget (`pdcch3-liberty-budgets` in `make pdcch3-eco-own-checks`) |
| outline (die area goal) | 49,675.0 to 49,675.2 um2 | 49,675.1 um2 (272.970 x 181.980 um, L of 41,395.9 um2) | the same, frozen | 56,687.0 um2 (291.600 x 194.400 um, L of 47,239.2 um2), frozen at the RTL freeze; goal 56,686.9 to 56,687.2 um2 passed | the same, frozen (die-area goal passed) |
| starting utilization over the L | 52% at the freeze | 52.04% at the freeze (run 02); 51.59% with the netlist of 1.0 | 51.33% with the resynthesized patched RTL | 51.87% at the freeze (run 13) and with the netlist of 2.0 | as 2.0 (no cell added or moved) |
| SLVT share of instances | <= 28% | 1.47% (`make slvt-share`) | 1.47% | 0.74% (`make pdcch3-own-checks`) | 0.74% |
| static IR drop per rail, 2.5 mW per SRAM | <= 3% | VDD 1.76%, VSS 1.06% (estimate, typical-only SRAM views) | VDD 1.76%, VSS 1.06% (estimate) | VDD 1.59%, VSS 1.02% with ten SRAMs (estimate) | VDD 1.59%, VSS 1.02% (estimate) |
| verdict after the last control RE | <= 13,000 cycles | 8,401 cycles (bench run `worst`, `make latency`) | 8,401 cycles | 6,664 cycles (bench run `worst`, `make pdcch3-latency`) | 6,664 cycles |
| sleep request after the final CRC result | <= 4 cycles | 2 cycles (verdict unit bench, `make latency`) | 2 cycles | 1 cycle (verdict unit bench, three engines) | 1 cycle |
| 44 decodes with two engines | <= 6,000 cycles | 5,565 cycles (decoder unit bench, `make latency`) | 5,565 cycles | not applicable | not applicable |
| 44 decodes with three engines | <= 4,000 cycles | not applicable | not applicable | 3,826 cycles (decoder unit bench, `make pdcch3-latency`) | 3,826 cycles |
| placed standard cells | about 49,000 (estimate) | 66,662 placed, 56,789 synthesized | 66,683 placed (21 added by the ECO, none moved); 56,920 when the patched RTL is synthesized | 87,036 placed, 935 of them spare gates and tie cells; 74,622 synthesized (plan 75,000) | 87,036 placed, none added, removed, moved or resized; 8 spare gates used, 842 free; 74,494 when the changed RTL is synthesized |
| layers | signals M1 to M7, power M8 and M9 | 0 signal wire above M7 | the same | 0 signal wire above M7 (floorplan check) | 0 signal wire above M7; masks M1 to M4 and V1 to V3 change, V4 and up equal to 2.0's |
| DRC and LVS | clean | 0 markers beyond stock blocks, LVS clean | 0 markers beyond stock blocks, LVS clean | 0 markers beyond stock blocks (114,919 stock markers in 16 rules not judged), LVS clean | 0 markers beyond stock blocks (114,919 stock markers not judged); 0 new markers in the 5 windows that the change crosses (flow deck); LVS clean |
| coverage, lines and branches | >= 90% | 99.9% and 99.1% | 99.9% and 99.1% | 99.7% and 99.0% | 99.7% and 99.0% (patched RTL) |
| mutants, all and control | >= 85% and >= 70% | 96.7% (29 of 30) and 90% (18 of 20) | 96.7% (29 of 30) and 90% (18 of 20) | 93.3% (28 of 30) and 95% (19 of 20); the survivors' kept proofs in `make pdcch3-proofs` | 93.3% (28 of 30) and 95% (19 of 20), no survivor in the ring node |
| full scan and clock gating | throughout | 9 chains, 12,328 flops; 58 clock gates over 10,102 of 12,332 register bits, the SRAM clocks included (`make scan-shift`, `make gated-reset`) | 9 chains, 12,332 flops; 58 gates over 10,102 of 12,336 bits | 9 chains, 15,829 flops; 68 clock gates over 12,858 register bits; no spare flops | as 2.0: 9 chains, 15,829 flops; 68 clock gates |
| power, workload at TT | not bounded | 32.6 mW, 24.4 mW of it in the SRAMs (estimate) | 32.6 mW, 24.4 mW in the SRAMs (estimate) | 36.7 mW, 27.0 mW of it in the SRAMs (estimate) | 36.7 mW, 27.0 mW of it in the SRAMs (estimate) |

The figures of both releases and of the derivative are in `runs/signoff.csv`. Release 1.0's record
is [runs/07_closure_signoff.rst](runs/07_closure_signoff.rst), and the ECO's
is [runs/09_sleep_ctrl_eco.rst](runs/09_sleep_ctrl_eco.rst).

## Releases

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | 045e895 | the block as frozen | run 07 (`make signoff` from a clean checkout, SIGNOFF PASS), run 08 (`--release`, SIGNOFF PASS) |
| 1.1 | b0d624b | 1.0 with `SLEEP_CTRL`, made as an ECO on the final database of 1.0 | run 11 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout: SIGNOFF PASS for both configurations) |
| 2.0 | 2717dc9 | the three-engine derivative `pdcch3` (top `pdcch3_top`) with spare cells, its views and hand-off set | run 15 (closure, figures recorded), run 16 (`make pdcch3-signoff PDCCH3_SIGNOFF_FLAGS=--release` from a clean checkout: SIGNOFF PASS, 30 checks, and own checks 8 of 8) |
| 2.1 | 83f521b | 2.0 with `CONTROL` bits 2 and 3 and ID 0x4A, made in metal (M1 to M4) with eight spare gates of 2.0; abstract equal to 2.0's | run 17 (ECO in the working build, figures recorded), run 18 (`make pdcch3-eco-signoff PDCCH3_ECO_SIGNOFF_FLAGS=--release` from a clean checkout: SIGNOFF PASS, 30 checks, frozen 17 of 17, goals 8 of 8, and own checks all passed) |
| 1.2 | 48f4155 (built from c94ecea) | 1.1 with the three mends, a new layout in 1.x's outline with 1.1's pin plan | run 22 (`make r12-signoff R12_SIGNOFF_FLAGS=--record` in the working build: SIGNOFF PASS, 28 checks), run 25 (`make signoff` with `--release` from a clean checkout of c94ecea: SIGNOFF PASS, 29 checks, record 17 of 17; own checks, unit benches, pin plan and equivalence passed) |
| 2.2 | 48f4155 (built from c94ecea) | 2.1 with the three mends, a new layout with spare cells in 2.x's outline with 2.0's pin plan | run 23 (`make r22-signoff R22_SIGNOFF_FLAGS=--record` in the working build: SIGNOFF PASS, 28 checks), run 25 (the same release run: SIGNOFF PASS, 29 checks, record 17 of 17; own checks, unit benches, pin plan and equivalence passed) |

Release 1.0 was signed off by run 07, in which `make signoff SIGNOFF_FLAGS=--record`
rebuilt every result to GDS from a clean checkout and ran the whole sign-off and
the project's own checks, and by run 08, which ran `--release` on the same build
with [signoff/pending](signoff/pending) empty. Its records are
[runs/07_closure_signoff.rst](runs/07_closure_signoff.rst) and
[runs/08_release.rst](runs/08_release.rst).

Release 1.1 keeps the RTL and scripts of 1.0, so `make` still rebuilds 1.0
exactly: in run 11 the final DEF and netlist of 1.0, rebuilt from a clean
checkout of b0d624b, equalled run 07's byte for byte. The floorplan scripts of
1.0 and 2.0 gained a branch for a pin plan that only releases 1.2 and 2.2
take (commit 4a42db1). After it, `make layout` and `make pdcch3-final` in the
working build of run 22 rebuilt the final DEF and netlist of 1.0
(`fc67beac316ddc8a...`, `777c6d76b09bcf88...`) and of 2.0 (the sha256 of
`eco/release20.sha256`) equal to runs 07 and 16.

The change to the RTL, model, benches and documents is the patch
[eco/sleep_ctrl.patch](eco/sleep_ctrl.patch), which make applies to a copy of
the project in `build/eco/tree`. The layout change is the stage
[eco/sleep_ctrl.tcl](eco/sleep_ctrl.tcl) on the final database of 1.0: 21
cells added in free sites, no cell moved, 57 nets rerouted. The ECO has its own
sign-off configuration, [signoff/pdcch_eco.toml](signoff/pdcch_eco.toml), with
the same limits, a frozen table that starts at the final DEF of 1.0, and goals
on the cells added and moved and the nets rerouted. Up to commit 721018b
`make signoff` built 1.0, signed it off, then built the ECO and signed it off,
and ran the own checks on both; `make eco-signoff` does the latter. The ECO's record is [runs/09_sleep_ctrl_eco.rst](runs/09_sleep_ctrl_eco.rst),
the release run's [runs/11_release.rst](runs/11_release.rst), and its
abstract and timing views are committed under `eco/views/`.

Release 2.1 is a metal-only change on release 2.0's final layout, on wafers
that could be held before metallization. Release 2.0's RTL, scripts and
design file stay as they are, so `make` still rebuilds 2.0 exactly. The change
to the RTL, model, cases, benches and interface description is the patch
[eco/control_readback.patch](eco/control_readback.patch), which make applies
on top of the release 1.1 copy, into `build/pdcch3-eco/tree`. The ECO stage
(`make pdcch3-eco-layout`, rules in [eco/pdcch3_eco.mk](eco/pdcch3_eco.mk))
stops unless the rebuilt 2.0 final DEF and netlist match the sha256 kept in
[eco/release20.sha256](eco/release20.sha256), wires the eight spare gates
that [eco/control_readback.eco](eco/control_readback.eco) lists, routes the
20 changed nets on M2 and M3 in a scratch DEF where every other net is fixed,
and splices their wiring into 2.0's DEF. The masks that change are M1, V1, M2,
V2, M3, V3 and M4 (M4 and V3 only lose the old segments of three rerouted
nets); V4 to M9, the base layers, the clock tree and the scan chains are
2.0's. Its sign-off configuration is
[signoff/pdcch3_eco.toml](signoff/pdcch3_eco.toml), with the derivative's
locked limits, a frozen table that holds V4 to M9 against 2.0's final DEF, and
goals of no cell added, removed, moved or resized and at most 20 nets
rerouted. The records are [runs/17_pdcch3_readback_eco.rst](runs/17_pdcch3_readback_eco.rst)
and [runs/18_readback_release.rst](runs/18_readback_release.rst).

Release 2.0 is the three-engine derivative, with its own sign-off
configuration ([signoff/pdcch3.toml](signoff/pdcch3.toml)) and locked limits,
which hold its frozen outline as the die-area goal. Its release commit is
2717dc9, which adds the record of the release run (run 16). That run
built the layout from a clean checkout of 032116c and ran the release sign-off
on 918b370. Later commits change only documents, proofs and run records, and no
input of the layout or the sign-off changed after 032116c apart from the
record of run 15.

## Releases 1.2 and 2.2

Releases 1.2 (`pdcch_top`) and 2.2 (`pdcch3_top`) are releases 1.1 and 2.1
with three faults of the shared RTL mended. Releases 1.0 to 2.1 have all three.

| fault | mend | test that failed before the mend |
|---|---|---|
| An `sf_start` taken one edge before the verdict takes the last result lost the new subframe: `verdict_done`, registered at the edge where `sf_go` rises, closed the subframe that `sf_go` had just opened, so the symbol buffer dropped every word of it and it never reached a verdict | `subframe_control` ignores `verdict_done` while `sf_go` is high. A reading of the units of all three tops found no other completion flag of the old subframe that acts on the new one | control unit bench, case "verdict at sf_go"; top bench, phase "sf_start at the last result" of the `early` run, which sweeps a second `sf_start` across the window with 36 grants and with none |
| A pilot received at -32768 on both parts gave an estimate of +32768, which the 16-bit table held as -32768 | the estimator and the model saturate that value to 32767, and the specification states the rule. No other scaled quantity of the data path overflows at -32768 | front-end unit bench, cases `pilot_overflow` and `all_minimum`, which the model writes beside its dumps |
| A ring reset asserted just before the edge that starts an apply could load part of a set into the transfer register, because the reset was in its load enable | the load enable comes from `ring_clk` flops only | `make transfer-enable`, a structural check of the elaborated RTL, which fails on releases 1.0 and 1.1 |

The mends, their tests and the documents that change with them are one patch,
[eco/mends.patch](eco/mends.patch), which make applies to the patched copy of
release 1.1 (release 1.2, `build/r12/tree`) and to that of release 2.1
(release 2.2, `build/r22/tree`); the rules are in
[eco/mends.mk](eco/mends.mk). Each release is laid out afresh by the flow of
its build in its frozen outline, with the pin plan of the release that it
replaces: every pin of release 1.2 stands where release 1.1 has it, and every
pin of release 2.2 where release 2.0 and 2.1 have it (`make r12-pin-plan`,
`make r22-pin-plan`, worst deviation 0.000 um), so a chip can take them in
place of 1.1 and 2.1. Their abstracts, timing views and, for 2.2, the spare
cell list are committed under `eco/views12/` and `eco/views22/`, and sign-off
holds them equal to the rebuild. Release 2.2 is a new layout, not a metal
change: its masks all differ from 2.1's.

The ECO stages of releases 1.1 and 2.1 (`eco/sleep_ctrl.tcl`, and
`eco/control_readback.eco` with `eco/readback_*`, `eco/check_masks.py`,
`eco/gds_layers.py` and `eco/release20.sha256`) are not needed by the new
layouts. They stay in the tree, outside `make signoff` and CI, and run at
commit 721018b (`make eco-signoff` and `make pdcch3-eco-signoff`, runs 11,
12 and 18).

**Status.** Both are **signed off**. In run 25 a clean clone of commit
c94ecea, placed beside the locked files, with an empty build folder, ran
`make signoff R12_SIGNOFF_FLAGS=--release R22_SIGNOFF_FLAGS=--release`
(4,933 s): `SIGNOFF PASS pdcch_r12: 29 passed` and `SIGNOFF PASS pdcch3_r22:
29 passed` (not applicable in both: lock inside the copy, frozen, antenna,
levels, faults; the lock passed from the project's root, and the record
compared 17 of 17 items), the own checks, unit benches, pin plans and
equivalence passed, and the make ended with exit status 0. Its final DEFs and
netlists equal the working build's by sha256 ([runs/25_release_run.rst](runs/25_release_run.rst),
excerpt [runs/25_release.txt](runs/25_release.txt)). Before it, in the working
build, release 1.2 (run 22):
`make r12-signoff R12_SIGNOFF_FLAGS=--record` ran the lock check from the
project root (PASS), `signoff run signoff/pdcch_r12.toml -j 8 --record` in the
copy (`SIGNOFF PASS pdcch_r12: 28 passed; not applicable: lock, frozen,
antenna, levels, faults, record`, 1,190 s), the own checks (9 of 9, with
`transfer-enable`), the unit benches (9 of 9), the pin plan and the
equivalence of the final netlist with the mended RTL (EQUIVALENT). Release 2.2
(run 23): the same with `make r22-signoff R22_SIGNOFF_FLAGS=--record`
(`SIGNOFF PASS pdcch3_r22: 28 passed`, same not applicable, 2,756 s), own
checks 9 of 9, unit benches 3 of 3, pin plan and equivalence. Their figures
are recorded in `runs/signoff.csv` as `pdcch_r12` and `pdcch3_r22`, and the
excerpts are [runs/22_signoff.txt](runs/22_signoff.txt) and
[runs/23_signoff.txt](runs/23_signoff.txt). The records are
[runs/22_release12.rst](runs/22_release12.rst) and
[runs/23_release22.rst](runs/23_release22.rst).
[signoff/pending](signoff/pending) lists no miss.

Open items and known weaknesses of releases 1.2 and 2.2:

- The hold slack at FF is +8.1 ps (1.2) and +9.2 ps (2.2), close to the
  flow's 8 ps margin, as in every earlier release. A chip-level timing that
  reads a block's hold a few picoseconds worse than the block alone leaves
  about that much.
- The saturating branch of the pilot estimate is reached by the front-end unit
  bench's cases only, so sign-off's coverage, which runs the top bench, lists
  it as not covered (`crs_estimator.sv`, branch at line 200).
- The top bench's new phase takes the expected words of the second subframe
  from the first subframe's undisturbed output, not from the model, because
  the cases are locked. It covers 100 RB with 36 grants and with none, not
  the 50 RB and single-grant variants.
- The transfer register's split cannot be shown in zero-delay simulation, so
  its mend rests on the structural check. After a ring reset at the starting
  edge, a host apply taken at that same edge can leave a mixture in the
  register one edge later, but no request carries it, because the first start
  after a ring reset is a host apply's, which reloads the register at the
  edge that raises the request (design review, R5).
- The combiner's all-minimum case catches a product register one bit
  narrower; the partial sums, total and rounder have a spare bit at these
  values, so a one-bit narrowing of those would pass it.
- Sign-off's RTL check rests 1,109 of 38,366 (1.2) and 1,424 of 48,933 (2.2)
  compare points on random cycles, and its DRC samples windows (107 of 532,
  120 of 600).
- The SRAM views are typical only, so figures that touch them are estimates.
- No chip-level flow has read the views. Only their Liberty port arcs were
  checked against the port budgets.
- Release 2.2's spare gates are new instances in new places: the spare list
  of release 2.1 does not apply to it.
- Global routing after repair leaves one track of overflow on each of 10
  gcell edges (1.2) and 8 (2.2), none short of tracks, and detailed routing
  then leaves only the 12 markers of the notch-face ports that every 1.x and
  2.x layout has (sign-off's routing check and DRC find none). The third
  unit's local density in 2.2 is 48.7% against the project's 50%.

## Status of releases 1.0 to 2.1

Releases 1.0 to 2.1 have the three faults that releases 1.2 and 2.2 mend.


Release 1.0 is **signed off**: the whole sign-off run 07 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout) printed SIGNOFF PASS, with 29
checks passed, the die-area goal among them, and frozen, antenna, levels,
faults and record not applicable. The project's own checks (`make
own-checks`) passed on the same layout: scan shift through all nine chains,
four-state outputs after reset (also in the R3 configurations), SLVT share,
clock skew and insertion with the SRAM clock pins, the latency bounds, the
floorplan and scan check, the gated-register reset check and the Liberty arcs
against the port budgets. [signoff/pending](signoff/pending) lists no miss.

Release 1.1 is **signed off** by run 11 (see the releases above): from a
clean checkout of its commit, `make signoff SIGNOFF_FLAGS=--release` printed
SIGNOFF PASS for release 1.0's configuration and for the ECO's, and the own
checks passed on both layouts. The ECO's own checks are the same set, run in
the patched copy on the ECO layout, with its unit benches and the proof of its
final netlist against the changed RTL (`make eco-equivalence`). The ECO
configuration runs in the patched copy, where the lock is out of reach, so
its lock check runs from the project's root (`make eco-signoff` does both).
Run 12 found that in run 11 the ECO's floorplan check and that proof had read
a fresh layout of the patched RTL, which the floorplan check's own make had
built over the ECO's final files. After the fix (commit 730677d) both passed
on the ECO's own files, and run 12 rebuilt release 1.0 and the ECO from a clean
checkout with final DEF and netlist equal to runs 07 and 10, SIGNOFF PASS for
both ([runs/12_release_rebuild.rst](runs/12_release_rebuild.rst)).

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

- Release 1.x builds two engines only (its top accepts only `NUM_ENGINES =
  2`). Review finding R12 and the 4,000-cycle budget of three engines are met
  by the derivative below.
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
- Release 1.1: sign-off takes at most 12 bench runs, so the sleep-enable tests
  are phases of the `sleep`, `resets` and `ring` runs rather than runs of
  their own. With the enable at 0 a subframe without a grant shows nothing at
  the ports, so the bench waits out the 13,000-cycle bound there. The ECO's
  hand-written gates rest on the equivalence proofs and the benches. Scan
  capture through the new flops was not simulated, only compared with
  `scan_en` held low.

### Three-engine derivative (release 2.0)

The derivative `pdcch3` is **signed off** as release 2.0. In run 16 a clean
clone of commit 032116c with an empty build folder built its layout with the
spare cells to GDS, views and hand-off set (`make eco-tree pdcch3-final
pdcch3-handoff`, 884 s), with final DEF, netlist, views and spare list equal
byte for byte to run 15's and to the committed views. On commit 918b370, which
adds only run 15's record, proofs and documents, `make pdcch3-signoff
PDCCH3_SIGNOFF_FLAGS=--release` ran the whole `signoff run
signoff/pdcch3.toml --release` and the derivative's own checks:
`SIGNOFF PASS pdcch3: 30 passed; not applicable: frozen, antenna, levels, faults`, with the die-area goal and the record (17 of 17 figures) among the checks passed, and the own checks passed, 8 of 8 with the unit benches. The figures in the table come from run 16 and from run 15's
sign-off on the same layout, whose figures are recorded in `runs/signoff.csv`.
[signoff/pending](signoff/pending) lists no miss. The records are
[runs/15_pdcch3_spares.rst](runs/15_pdcch3_spares.rst) and
[runs/16_pdcch3_release.rst](runs/16_pdcch3_release.rst). From the same clone,
release 1.0 and the ECO rebuilt to final DEF and netlist equal to runs 07 and
10 by sha256. Their sign-off was not run again and rests on those bytes and on
runs 11 and 12.

**RTL freeze.** The derivative's RTL was frozen at commit cf35c13 (its own
modules in `pdcch3/rtl/`, with release 1.1's units). No run called for a later
RTL change. The outline was frozen with it: a bounding box of 291.600 x
194.400 um (die area 56,687.0 um2) with the northeast 97.200 x 97.200 um notch
cut out, an L area of 47,239.2 um2, and a starting utilization of 51.87% with
the netlist of the freeze (run 13). The derivation is in the derivative's
specification, section Outline, which also gives the spare cells: 85 clusters
of ten gates (two inverters, two buffers, NAND2, NOR2, AOI21, OAI21, XOR2 and
AO22 in place of a mux) with a tie cell each, on an 18.36 um grid over both
arms, no flops because of full scan. The spare list, abstract and Liberty
views are committed under `pdcch3/views/`, and sign-off holds them equal to
the rebuild. The hand-off's gate netlist was committed with release 2.0 and
is no longer, since the project commits no netlists. Its sha256
(`2173e367...`) is in release 2.0's hand-off manifest, and it rebuilt equal in
run 18. The final stage's netlist from which it is written (`9e31df28...`) is
in run 16's record and is the start that release 2.1 checks.
`make pdcch3-handoff` gathers the hand-off set.

Open items and known weaknesses of the derivative:

- Global routing leaves six gcell edges one track over the 25% derated
  capacity (none short of tracks), all beside M7 straps whose via stacks to
  the rails take tracks on M3 to M6. The final full route removed the 35 that
  the incremental updates after hold repair left. The power grid is release
  1.x's and was not changed (run 15).
- The third unit's local density is 48.4% against the project's own bound of
  50%, and the netlist may grow by only about 0.5% of its area before the
  floorplan check's utilization bound fails.
- The worst hold slack at FF is +8.6 ps on the port path `sf_number[0]`, 0.6
  ps above the flow's 8 ps margin. A chip-level timing that reads a block's
  hold a few picoseconds worse than the block alone leaves about that much.
- The table gives the pair 15 rounds and the third engine 15, not the plan's
  15 and 14, because the size change after candidate 21 leaves the pair one
  round alone. 44 decodes take 3,826 cycles against 4,000.
- The sleep request is timed from the last result's turn in the table, so a
  last result that is ready before the other unit's earlier round waits for
  it.
- The bench's checker of internal states (design review D5) runs in `make
  pdcch3-sim` and in CI, not in sign-off, whose bench allows no bind and also
  runs on netlists. Its phases reach their states by port timing, which the
  checker confirms for the current cases and seeds.
- Three survivors of sign-off's draw and three of a second draw have kept
  proofs (`make pdcch3-proofs`, six proofs; the sequential ones start from
  all-zero registers with `scan_en` low, not from sign-off's all-ones start). One survivor of the second draw, the descrambler's
  `forward_valid` set in every cycle, has none and stays open: the coverage
  that its argument needs passes for all 49,152 configurations, but the miter
  of the REG path ends undecided (`make proof-forward-valid`, which fails).
  The hash mutant differs from the design only when a register without reset
  powers up at zero.
- Sign-off's RTL check rests 1,320 of 48,933 compare points on random cycles.
- Sign-off's DRC ran the deck on 120 of the die's 600 windows, and does not
  judge 114,919 markers in 16 rules that stock blocks also break.
- The SRAM views are typical only, so figures that touch them are estimates.
- No chip-level flow has read the views. Only their Liberty port arcs were
  checked, against the port budgets (`make pdcch3-liberty-budgets`).

### Release 2.1 (metal-only change on release 2.0)

Release 2.1 is **signed off**. Its release commit is 83f521b, which adds the
record of the release run (run 18). In that run a clean clone of commit
078b43b with an empty build folder, on a machine set up anew, rebuilt release
2.0 (`make eco-tree pdcch3-final pdcch3-handoff`, 943 s), with final DEF and
netlist equal to run 16's by sha256, and made the ECO with its hand-off set
and the changed RTL's synthesis (`make pdcch3-eco-layout pdcch3-eco-handoff
pdcch3-eco-synth`, 439 s), with final DEF `f6361452...` and netlist
`73fcbd46...` equal to the working build's of run 17, and the views, marked
spare list and picture equal to the committed ones. `make pdcch3-eco-signoff
PDCCH3_ECO_SIGNOFF_FLAGS=--release` then ran `--only lock` from the project
root (PASS), the whole `signoff run signoff/pdcch3_eco.toml --release` in the
patched copy (SIGNOFF PASS, 30 checks, frozen 17 of 17, goals 8 of 8, record
17 of 17, 5,646 s) and the own checks (all passed); the make ended with exit
status 0. Release 2.0's sign-off was not run again; it rests on the equal
bytes of its final DEF and netlist and on run 16. In the same clone, releases
1.0 and 1.1 rebuilt to final DEF and netlist equal to runs 07 and 10 by sha256
(`make layout eco-layout`, 894 s, beside release 2.0's rebuild). The table's
figures for 2.1 come from run 18, and those that the record holds also from
run 17. The record is [runs/18_readback_release.rst](runs/18_readback_release.rst),
with the report excerpt [runs/18_release.txt](runs/18_release.txt).

![Release 2.1: used spare gates (yellow) and rerouted nets (red) on M2 and M3, run 17](runs/pdcch3_readback.png)

Open items and known weaknesses of release 2.1:

- Those of release 2.0 above hold unchanged, since the layout is 2.0's but
  for the M1 to M4 wiring of 20 nets, and every slack is the same.
- Sign-off's RTL check rests 1,385 of 48,933 compare points on random cycles
  (run 18). The ECO's own equivalence check proves the final netlist against
  the changed RTL's synthesis in full.
- The change lies on spare gates of two clusters, 8 of 850. The remaining
  842 free gates and 85 tie cells are listed in the marked spare list.
- The masks M4 and V3 change only because three rerouted nets lose M4
  segments that release 2.0 had; the new wires lie on M2 and M3. A change
  that kept those nets' old wiring and added a branch would have left M4 and
  V3 as 2.0's, and was not tried.
- The net functions that the change reuses were found by simulating release
  2.0's netlist with biased random states. The equivalence checks, not that
  search, prove the result.
- The flow's DRC deck ran on the five windows that the changed nets cross, in
  both releases, with a margin of 1.5 um; sign-off's DRC sampled one of
  them (13_08) in run 18. No crossed window went unchecked by both.
- The lockstep bench runs in two-state simulation from an all-zero start,
  and compares no scan path. The ring node proof is RTL against RTL; the
  netlist rests on the equivalence checks.
- The model treats the apply handshake as events, not cycles, so the
  certainty of a read in the first ring cycle after a reset rests on the
  handshake taking at least four ring cycles, which the simulations show but
  no proof covers.
- As in release 2.0, the views have not been read by a chip-level flow.

## Speed grade for 1105.92 MHz (`pdcch_fast`, not released)

The speed grade `pdcch_fast` (top and hand-off block `pdcch_fast_top`) is
release 1.2's two-engine block closed at 1105.92 MHz (904.224 ps), for a chip
whose baseband runs at 36 times the sample rate. Function, ports, registers
and `ID` (0x48) are release 1.2's, and its pin plan is release 1.1's, scaled.
Two units are retimed: each of the combiner's eight products takes two stages,
and the verdict forms its next queue state for both values of `dci_ready`,
which only selects. Its specification is the document "Hummingbird-PDCCH speed
grade for 1105.92 MHz" ([doc/pdcch_fast.rst](doc/pdcch_fast.rst)), its
sign-off configuration [signoff/pdcch_fast.toml](signoff/pdcch_fast.toml) with
its locked limits, and its make targets start with `pdcch-fast-` (`make
pdcch-fast-signoff` builds and signs it off; `make signoff` does not). It is
not released and has no row in the release table.

![Speed grade, routed layout, run 24](runs/pdcch_fast_routed.png)

**RTL freeze.** The speed grade's own RTL (`pdcch_fast/rtl/`) is frozen at
commit f09c5f1, and since commit fcdbd63 it takes release 1.2's units with the
three mends. The outline was frozen with the RTL: a bounding box of 273.780 x
182.520 um (die area 49,970.3 um2) with the northeast 91.260 x 91.260 um notch
cut out, an L area of 41,641.9 um2, and a starting utilization of 52.02% with
the netlist of the freeze (9,022.6 um2 of cells and 12,640.3 um2 of macros,
run 21); the netlist on release 1.2's units starts at 51.74%. Its pins are
release 1.1's, scaled by 1.00297 and rounded to the track (`make
pdcch-fast-pin-plan`, worst deviation 0.024 um).

| target (the specification's) | bound | release 1.2 (run 22) | speed grade at the RTL freeze (run 21) | speed grade on release 1.2's units (run 24) |
|---|---|---|---|---|
| clock `clk` | 1105.92 MHz (904.224 ps) for the speed grade, 983.04 MHz for 1.2 | signed off at 1017.25 ps | signed off at 904.224 ps (SIGNOFF PASS) | signed off at 904.224 ps (SIGNOFF PASS) |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +68.1 ps (`func`), +863.4 ps (`shift`), TNS 0 | +75.9 ps (`func`, `dci_ready`), +748.3 ps (`shift`), TNS 0 | +37.7 ps (`func`, combiner interpolation), +743.8 ps (`shift`), TNS 0 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +23.8 ps (SS), +8.1 ps (FF) | +25.4 ps (SS), +9.2 ps (FF), both modes | +23.6 ps (SS), +9.2 ps (FF), both modes |
| `acs_loop` path group | reported on its own | +158.2 ps (flow extraction) | +75.0 ps (flow extraction; engines 0 / 1 +75.0 / +82.0 ps) | +64.3 ps (flow extraction; engines 0 / 1 +64.3 / +79.9 ps) |
| `dci_ready` path, aim about 310 ps of its 364.2 | slack >= 0 | not applicable | +75.9 ps at sign-off; Liberty arc 323.7 ps used, 40.5 ps to spare | +99.0 ps by the flow's extraction; Liberty arc 305.4 ps used, 58.8 ps to spare |
| port budgets (FFT 405, sf 460, DCI 510, sleep 460 ps; ring 3.2 ns) | met | all met; Liberty arcs within budget | all met; Liberty arcs within budget; port register skew 9.7 ps | all met; Liberty arcs within budget; port register skew 9.8 ps |
| outline (die area) | 52% at the RTL freeze | 49,675.1 um2 (272.970 x 181.980 um) | 49,970.3 um2 (273.780 x 182.520 um, L of 41,641.9 um2), 52.02% at the freeze | the same, 51.74% with this netlist |
| SLVT share of instances | <= 28% | 1.77% | 5.16% | 3.14% |
| static IR drop per rail, 2.5 mW per SRAM | <= 3% | VDD 1.59%, VSS 0.90% (estimate) | VDD 1.98%, VSS 0.94% (estimate) | VDD 2.18%, VSS 1.20% (estimate) |
| verdict after the last control RE | <= 13,000 cycles | 8,401 cycles, 8,545.9 ns | 8,402 cycles, 7,597.3 ns | 8,402 cycles, 7,597.3 ns |
| sleep request after the final CRC result | <= 4 cycles | 2 cycles | 2 cycles | 2 cycles |
| 44 decodes with two engines | <= 6,000 cycles | 5,565 cycles | 5,565 cycles | 5,565 cycles |
| cells | ceiling 140,000 for the speed grade | 57,130 synthesized, 67,240 placed | 61,584 synthesized, 70,870 placed | 59,981 synthesized, 70,287 placed |
| DRC and LVS | clean | 0 markers beyond stock blocks, LVS clean | 0 beyond stock blocks (91,425 stock markers not judged), LVS clean | 0 beyond stock blocks (92,185 stock markers in 14 rules not judged), LVS clean |
| coverage, lines and branches | >= 90% | 99.87% and 98.94% | 99.87% and 99.07% | 99.87% and 98.96% |
| mutants, all and control | >= 85% and >= 70% | 96.7% and 90% | 96.7% (29 of 30) and 90% (18 of 20) | 96.7% (29 of 30) and 90% (18 of 20); survivors are 1.x's own |
| full scan and clock gating | throughout | 9 chains, 12,332 flops | 9 chains, 12,728 flops; 58 clock gates over 10,496 flop bits | the same |
| power, workload at TT | not bounded | 32.7 mW, 24.4 mW in the SRAMs (estimate) | 33.9 mW, 24.5 mW in the SRAMs (estimate) | 34.0 mW, 24.5 mW in the SRAMs (estimate) |

The first pass (run 20) laid out the speed grade's first netlist in release
1.x's outline, where it fitted at 52.03%, and found the Liberty arc of
`dci_ready` 5.4 ps over its share; keeping the select's candidates as wires
(commit f09c5f1) was the last change of the speed grade's own RTL. Run 21
laid out the frozen RTL in the frozen outline and signed it off. Run 24 laid
it out on release 1.2's units: a first layout left the `dci_ready` arc 11.4
ps over its share, because the hold repair before routing had put three
buffers on its trunk that the routed wires no longer needed, so the layout
stages up to the ECO now time `dci_ready` against its 310 ps aim
(`pdcch_fast/constraints/layout.sdc`), while the final stage, the views, the
hand-off and sign-off read the budget. `make pdcch-fast-signoff
FAST_SIGNOFF_FLAGS=--record` then printed `SIGNOFF PASS pdcch_fast: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
(2,378 s), renewed the speed grade's figures in `runs/signoff.csv`, and the own
checks passed 10 of 10 with the transfer-enable check. The records are
[runs/19_pdcch_fast_placement.rst](runs/19_pdcch_fast_placement.rst),
[runs/20_pdcch_fast_first_pass.rst](runs/20_pdcch_fast_first_pass.rst),
[runs/21_pdcch_fast_freeze.rst](runs/21_pdcch_fast_freeze.rst) and
[runs/24_pdcch_fast_mends.rst](runs/24_pdcch_fast_mends.rst), with the
excerpts [runs/20_first_pass.txt](runs/20_first_pass.txt),
[runs/21_signoff.txt](runs/21_signoff.txt) and
[runs/24_signoff.txt](runs/24_signoff.txt). `acs_loop` figures are from the
flow's own extraction, since sign-off reports the group only inside the slack
check. [signoff/pending](signoff/pending) lists no miss of the speed grade.

Open items and known weaknesses of the speed grade:

- It is not released. The die-area goal of its frozen outline is not yet in
  its limits, so sign-off has not judged it, and no `--release` run was made.
- The worst `func` path at sign-off has +37.7 ps (run 24) against +75.9 ps in
  run 21. It lies in the combiner's interpolation, which the mends do not
  touch, so the change comes from the new placement.
- The hand-off set (`make pdcch-fast-handoff`) was gathered from run 24's
  layout, but no chip-level flow has read its views; only their Liberty port
  arcs were checked against the port budgets.
- The three surviving mutants are release 1.x's own, in units that the speed
  grade does not change, and rest on the design review's reasoning (section
  Surviving mutants).
- Sign-off's RTL check rests 1,142 of 39,554 compare points on random cycles.
  Its DRC ran the deck on 107 of the die's 532 windows.
- The verdict comes one cycle later than in release 1.2 (8,402 cycles in the
  `worst` run), from the combiner's extra stage.
- The output register's clock gate opens in every cycle with a queued word,
  also while `dci_ready` is held low, which costs some clock power.
- The worst hold slack at FF is +9.2 ps, close to the flow's 8 ps margin, as
  in release 1.x.
- The router leaves 12 markers on the ports of the notch faces, which it
  takes as touching the notch obstruction, as in every release 1.x layout;
  sign-off's routing check and DRC find none.
- Timing, power and IR that touch the SRAMs rest on their typical-only views
  and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pdcch_top` |
| `tb/` | top-level self-checking bench (`pdcch_tb`), SRAM models, unit benches |
| `model/` | bit-exact reference model, transmitter and channel, case generator |
| `tests/cases/` | generated bench stimuli and expected outputs (made by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, their settings, and the pin plan script that releases 1.2, 2.2 and the speed grade source |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, SLVT share, clock skew, latency, gated-register reset, Liberty arcs against port budgets, pin plan, transfer register load enable) |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `views/` | committed abstract and timing views of the routed block, rebuilt by `make layout` and held equal by sign-off |
| `eco/` | releases 1.2 and 2.2: the patch of the three mends, their make rules and committed views (`eco/views12/`, `eco/views22/`); release 1.1: the sleep-control patch, its layout ECO stage, make targets, picture script and committed views; release 2.1: the read-back patch, the change list, release 2.0's sha256, the DEF edit and splice, routing and final scripts, layer, DRC and spare list scripts, lockstep bench and committed views (`eco/readback_views/`) |
| `pdcch3/` | the three-engine derivative: its design file, its own RTL modules (top, scheduler, verdict, ring), unit bench lists, layout settings and the scripts that differ from release 1.0's (among them the spare cell stage), its committed views and spare cell list (`pdcch3/views/`), and its make targets |
| `pdcch_fast/` | the speed grade for 1105.92 MHz: its design file, its own RTL modules (top, retimed combiner and verdict), SDC by mode at 904.224 ps, unit bench lists, layout settings and the scripts that differ from release 1.0's (floorplan with the pin plan of release 1.1, speed path report, views), and its make targets |
| `proofs/` | kept proofs of the derivative's surviving mutants, each building its mutant from the RTL by a scripted edit, and the proof of release 2.1's ring node against 2.0's |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools needed

- The sign-off command `signoff` (version 1.6d was used). Only its SIGNOFF PASS
  signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions.
- OpenROAD (pictures, own timing checks), KLayout and its Python module (GDS
  merge, the derivative's routed picture), Verilator, Yosys (gated-register and
  scan checks, mutant proofs), SymbiYosys with its solvers (mutant proofs),
  Python 3 (standard library only), GNU make,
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
| `make signoff` | releases 1.2 and 2.2 from a clean checkout: each layout, its hand-off set, whole sign-off run, own checks, pin plan and equivalence (`R12_SIGNOFF_FLAGS` and `R22_SIGNOFF_FLAGS` take `--record` or `--release`) |
| `make r12-tree`, `r22-tree` | the patched copies of releases 1.2 and 2.2 (`build/r12/tree`, `build/r22/tree`) |
| `make r12-layout`, `r12-handoff`, `r12-signoff` | release 1.2's layout to GDS with views, its hand-off set, and its sign-off with own checks |
| `make r22-layout`, `r22-handoff`, `r22-signoff` | the same for release 2.2, with spare cells and their list |
| `make r12-function`, `r12-flow`, `r12-bench`; `r22-function`, `r22-flow`, `r22-bench` | the continuous integration lanes of each release (see below) |
| `make r12-pin-plan`, `r22-pin-plan` | the built abstract's pins against release 1.1's and release 2.0's |
| `make transfer-enable` | the structural check of the transfer register's load enable on a design file (`TRANSFER_DESIGN=`) |
| `make r12-views`, `r22-views` | copy the last layout's views into `eco/views12/` or `eco/views22/` |
| `make eco-layout` | the patched copy in `build/eco/tree` and the ECO stage on the final database of release 1.0, with GDS, views and a picture of the new cells |
| `make eco-handoff` | the hand-off set of release 1.1 into `build/eco/tree/build/handoff/` |
| `make eco-signoff` | the ECO's whole sign-off, own checks, unit benches and equivalence proof |
| `make eco-bench` | the ECO configuration's `--only lock,design,bench` on the patched copy |
| `make pdcch3-function` | the derivative's `signoff run --only lock,design,bench,coverage,mutants` |
| `make pdcch3-units` | the derivative's decoder and verdict unit benches with three engines |
| `make pdcch3-latency` | the derivative's verdict, sleep-request and 44-decode bounds |
| `make pdcch3-synth`, `pdcch3-place-global`, `pdcch3-final` | the derivative's synthesis, flow through global placement, and layout to GDS with spare cells, views, spare cell list and picture |
| `make pdcch3-floorplan-check` | the floorplan and scan check on the derivative's placed DEF |
| `make pdcch3-sim` | the derivative's bench runs in Verilator with the checker of internal states |
| `make pdcch3-equivalence-final` | the derivative's final netlist, spare cells included, against its RTL |
| `make pdcch3-handoff` | the derivative's hand-off set (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, timing reports, scan chains, spare cells) into `build/pdcch3/handoff/` |
| `make pdcch3-proofs` | the kept proofs of the derivative's surviving mutants |
| `make pdcch3-signoff` | release 2.0's layout, hand-off set, whole sign-off run and own checks |
| `make pdcch3-eco-layout` | release 2.1: the patched copy in `build/pdcch3-eco/tree`, the check of the start against release 2.0's sha256, the ECO stage, GDS, views, marked spare list, picture and the list of GDS layers that differ from 2.0 |
| `make pdcch3-eco-handoff` | release 2.1's hand-off set with the marked spare list and the layer list (`pdcch3_top_masks.csv`) |
| `make pdcch3-eco-bench` | the release 2.1 configuration's `--only lock,design,bench` in the patched copy |
| `make pdcch3-eco-own-checks` | release 2.0's own checks on release 2.1's files, the mask check, DRC of the windows that the change crosses against 2.0 (`make pdcch3-eco-drc`), equivalence with the changed RTL, the lockstep bench and the ring node proof |
| `make pdcch3-eco-signoff` | release 2.1's layout, hand-off set, whole sign-off run and own checks (`PDCCH3_ECO_SIGNOFF_FLAGS=--release` applies the release bars) |
| `make pdcch-fast-sim`, `pdcch-fast-units`, `pdcch-fast-latency` | the speed grade's twelve bench runs in Verilator at 0.904224 ns, its unit benches on the retimed units, and its verdict, sleep-request and 44-decode bounds |
| `make pdcch-fast-function` | the speed grade's `signoff run --only lock,design,bench,coverage,mutants` |
| `make pdcch-fast-synth`, `pdcch-fast-place-global`, `pdcch-fast-final` | the speed grade's synthesis, flow through global placement, and layout to GDS with views and picture |
| `make pdcch-fast-paths` | the worst paths of a saved stage (`FAST_STAGE=...`), with each engine's ACS loop and the port paths, `dci_ready` among them |
| `make pdcch-fast-own-checks`, `pdcch-fast-pin-plan` | the own checks on the speed grade's layout, among them the abstract's pins against release 1.1's names, edges, layers, order and scaled places |
| `make pdcch-fast-handoff` | the speed grade's hand-off set (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, timing reports by mode and corner, scan chains) into `build/pdcch_fast/handoff/` |
| `make pdcch-fast-signoff` | the speed grade's layout, hand-off set, whole sign-off run and own checks (not part of `make signoff`) |

`make ci` first makes the patched copies of releases 1.2 and 2.2 (and the
copies of 1.1 and 2.1 that they start from), then runs nine lanes side by side,
each with its own build folders and a pinned thread count, three for each
current build. For release 1.2 and for release 2.2 in their copies, and for
the speed grade: `signoff run --only lock,design,bench,coverage,mutants` (6
jobs; in a copy the lock is out of reach and not applicable, so the speed
grade's lane, which runs from the project's root, holds the lock); synthesis
and the flow through global placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and then the equivalence check of that flow's netlist
against the RTL, `signoff run --early` on the placed DEF and the floorplan and
scan check; and the benches: for release 1.2 the model's self-tests and case
check, the bench in Verilator, the unit benches, the latency bounds, the
gated-register reset check and the transfer-enable check, for release 2.2 its
unit benches, its bench runs with the checker of internal states, the latency
bounds and the transfer-enable check, and for the speed grade its unit
benches, latency bounds and transfer-enable check. It ends with a line `N
passed, N failed`. A clean clone of fc1182e with an empty HOME ran `bash
.ci/run` in 10 min 35 s (the lanes 632 s, 14 passed, 0 failed) while the
speed grade's sign-off (run 24) shared the machine; release 2.2's function
lane ended last. A clean clone of ebc4f3e, the commit after the release
record, ran it on an idle machine in 9 min 45 s (the lanes 581 s, 14 passed,
0 failed).

Releases 1.0 to 2.1 left CI with commit fcdbd63. Their last CI run was that of
721018b (16 min 45 s for a clean clone of 5134fdd on an idle machine, 31
passed).

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`); every result can be rebuilt from committed files.
