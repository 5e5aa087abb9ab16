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

A speed grade of release 1.1, `pdcch_fast` (top `pdcch_fast_top`), runs the
two-engine block at 1105.92 MHz for a chip whose baseband runs at 36 times
the sample rate, with release 1.1's function and pin plan in a slightly larger
L. Its RTL and outline are frozen and its layout passed sign-off, but it is
not released (section Speed grade below).

![Routed layout, run 07](runs/routed.png)

## Targets and measured results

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

Release 1.0 was signed off by run 07, in which `make signoff SIGNOFF_FLAGS=--record`
rebuilt every result to GDS from a clean checkout and ran the whole sign-off and
the project's own checks, and by run 08, which ran `--release` on the same build
with [signoff/pending](signoff/pending) empty. Its records are
[runs/07_closure_signoff.rst](runs/07_closure_signoff.rst) and
[runs/08_release.rst](runs/08_release.rst).

Release 1.1 keeps the RTL and scripts of 1.0, so `make` still rebuilds 1.0
exactly: in run 11 the final DEF and netlist of 1.0, rebuilt from a clean
checkout of b0d624b, equalled run 07's byte for byte. Commits after b0d624b
change only documents and run records.

The change to the RTL, model, benches and documents is the patch
[eco/sleep_ctrl.patch](eco/sleep_ctrl.patch), which make applies to a copy of
the project in `build/eco/tree`. The layout change is the stage
[eco/sleep_ctrl.tcl](eco/sleep_ctrl.tcl) on the final database of 1.0: 21
cells added in free sites, no cell moved, 57 nets rerouted. The ECO has its own
sign-off configuration, [signoff/pdcch_eco.toml](signoff/pdcch_eco.toml), with
the same limits, a frozen table that starts at the final DEF of 1.0, and goals
on the cells added and moved and the nets rerouted. `make signoff` builds 1.0,
signs it off, then builds the ECO and signs it off, and runs the own checks on
both. The ECO's record is [runs/09_sleep_ctrl_eco.rst](runs/09_sleep_ctrl_eco.rst),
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

## Status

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
release 1.1's two-engine block closed at 1105.92 MHz (904.224 ps), for a chip
whose baseband runs at 36 times the sample rate. Function, ports, registers,
`ID` (0x48) and pin plan are release 1.1's. Two units are retimed: each of the
combiner's eight products takes two stages, and the verdict forms its next
queue state for both values of `dci_ready`, which only selects. Its
specification is the document "Hummingbird-PDCCH speed grade for 1105.92 MHz"
([doc/pdcch_fast.rst](doc/pdcch_fast.rst)), its sign-off configuration
[signoff/pdcch_fast.toml](signoff/pdcch_fast.toml) with its locked limits,
and its make targets start with `pdcch-fast-` (`make pdcch-fast-signoff`
builds and signs it off; `make signoff` does not, and still builds the four
releases). It is not released and has no row in the release table.

![Speed grade, routed layout, run 21](runs/pdcch_fast_routed.png)

**RTL freeze.** The speed grade's RTL (its own `pdcch_fast/rtl/` with release
1.1's units) is frozen at commit f09c5f1. The outline was frozen with it: a
bounding box of 273.780 x 182.520 um (die area 49,970.3 um2) with the
northeast 91.260 x 91.260 um notch cut out, an L area of 41,641.9 um2, and a
starting utilization of 52.02% with the netlist of the freeze (9,022.6 um2 of
cells and 12,640.3 um2 of macros, run 21). Its pins are release 1.1's,
scaled by 1.00297 and rounded to the track (`make pdcch-fast-pin-plan`,
worst deviation 0.024 um).

| target (the specification's) | bound | release 1.1 (run 11) | speed grade, first pass (run 20) | speed grade at the RTL freeze (run 21) |
|---|---|---|---|---|
| clock `clk` | 1105.92 MHz (904.224 ps) for the speed grade, 983.04 MHz for 1.1 | signed off at 1017.25 ps | timed at 904.224 ps (sign-off failed on `record` alone) | signed off at 904.224 ps (SIGNOFF PASS) |
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +70.7 ps (`func`), +871.7 ps (`shift`), TNS 0 | +24.3 ps (`func`, `dci_ready`), +748.8 ps (`shift`), TNS 0 | +75.9 ps (`func`, `dci_ready`), +748.3 ps (`shift`), TNS 0 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +25.6 ps (SS), +9.5 ps (FF) | +24.5 ps (SS), +9.3 ps (FF) | +25.4 ps (SS), +9.2 ps (FF), both modes |
| `acs_loop` path group | reported on its own | +176.7 ps at SS | +71.2 ps (flow extraction; engines 0 / 1 +79.5 / +71.2 ps) | +75.0 ps (flow extraction; engines 0 / 1 +75.0 / +82.0 ps) |
| `dci_ready` path, aim about 310 ps of its 364.2 | slack >= 0 | 82.6 ps to spare (release 1.0, run 07) | +24.3 ps at sign-off; Liberty arc 5.4 ps short | +75.9 ps at sign-off (worst path of the block); Liberty arc 323.7 ps used, 40.5 ps to spare |
| port budgets (FFT 405, sf 460, DCI 510, sleep 460 ps; ring 3.2 ns) | met | all met; Liberty arcs within budget | all met at sign-off; Liberty arc of `dci_ready` 5.4 ps short | all met at sign-off; Liberty arcs within budget; port register skew 9.7 ps |
| outline (die area) | 52% at the RTL freeze | 49,675.1 um2 (272.970 x 181.980 um) | 49,675.1 um2 (1.x's outline, 52.03% with its netlist) | 49,970.3 um2 (273.780 x 182.520 um, L of 41,641.9 um2), 52.02% at the freeze |
| SLVT share of instances | <= 28% | 1.47% | 2.55% | 5.16% |
| static IR drop per rail, 2.5 mW per SRAM | <= 3% | VDD 1.76%, VSS 1.06% (estimate) | VDD 2.11%, VSS 1.24% (estimate) | VDD 1.98%, VSS 0.94% (estimate) |
| verdict after the last control RE | <= 13,000 cycles | 8,401 cycles, 8,545.9 ns | 8,402 cycles, 7,597.3 ns (run 19) | 8,402 cycles, 7,597.3 ns |
| sleep request after the final CRC result | <= 4 cycles | 2 cycles | 2 cycles (speed grade's verdict unit bench) | 2 cycles |
| 44 decodes with two engines | <= 6,000 cycles | 5,565 cycles | 5,565 cycles (speed grade's decoder unit bench) | 5,565 cycles |
| cells | ceiling 140,000 for the speed grade | 56,920 synthesized, 66,683 placed | 59,793 synthesized, 69,617 placed | 61,584 synthesized, 70,870 placed |
| DRC and LVS | clean | 0 markers beyond stock blocks, LVS clean | 0 beyond stock blocks (92,483 stock markers not judged), LVS clean | 0 beyond stock blocks (91,425 stock markers not judged), LVS clean |
| coverage, lines and branches | >= 90% | 99.9% and 99.1% | 99.87% and 99.07% | 99.87% and 99.07% |
| mutants, all and control | >= 85% and >= 70% | 96.7% and 90% | 96.7% (29 of 30) and 90% (18 of 20) | 96.7% (29 of 30) and 90% (18 of 20); survivors are 1.x's own |
| full scan and clock gating | throughout | 9 chains, 12,332 flops | 9 chains, 12,728 flops | 9 chains, 12,728 flops; 58 clock gates over 10,496 flop bits |
| power, workload at TT | not bounded | 32.6 mW, 24.4 mW in the SRAMs (estimate) | 33.9 mW, 24.5 mW in the SRAMs (estimate) | 33.9 mW, 24.5 mW in the SRAMs (estimate) |

Release 1.1's figures come from run 11 and the table above. The first pass
(run 20) laid out the speed grade's first netlist in release 1.x's outline,
where it fitted at 52.03%, and its whole sign-off failed only on `record`,
since the level had no recorded figures yet. Its own checks found the Liberty
arc of `dci_ready` 5.4 ps over its share: synthesis had shared one subtractor
between the two candidate counts and moved the select ahead of it. Keeping
the candidates as wires (commit f09c5f1) was the last RTL change. Run 21 laid
out the frozen RTL in the frozen outline (`make pdcch-fast-final`, 525 s) and
signed it off: `SIGNOFF PASS pdcch_fast: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, with `--record`, which wrote its
figures to `runs/signoff.csv`; the own checks passed, 9 of 9. The records are
[runs/19_pdcch_fast_placement.rst](runs/19_pdcch_fast_placement.rst) (trial
syntheses, the cost of each RTL change, first placement),
[runs/20_pdcch_fast_first_pass.rst](runs/20_pdcch_fast_first_pass.rst) and
[runs/21_pdcch_fast_freeze.rst](runs/21_pdcch_fast_freeze.rst), with the
excerpts [runs/20_first_pass.txt](runs/20_first_pass.txt) and
[runs/21_signoff.txt](runs/21_signoff.txt). `acs_loop` figures are from the
flow's own extraction, since sign-off reports the group only inside the slack
check. [signoff/pending](signoff/pending) lists no miss of the speed grade.

Open items and known weaknesses of the speed grade:

- It is not released. The die-area goal of its frozen outline is not yet in
  its limits, so sign-off has not judged it, and no `--release` run was made.
- The hand-off set (`make pdcch-fast-handoff`) was gathered from run 21's
  layout, but no chip-level flow has read its views; only their Liberty port
  arcs were checked against the port budgets.
- The three surviving mutants are release 1.x's own, in units that the speed
  grade does not change, and rest on the design review's reasoning (section
  Surviving mutants). The bench is locked, so no test can be added for them.
- Sign-off's RTL check rests 1,298 of 39,554 compare points on random cycles.
  Its DRC ran the deck on 107 of the die's 532 windows.
- The verdict comes one cycle later than in release 1.1 (8,402 cycles in the
  `worst` run), from the combiner's extra stage.
- The output register's clock gate now opens in every cycle with a queued
  word, also while `dci_ready` is held low, which costs some clock power.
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
| `flow/` | layout scripts, one per stage, and their settings |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, SLVT share, clock skew, latency, gated-register reset, Liberty arcs against port budgets) |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `views/` | committed abstract and timing views of the routed block, rebuilt by `make layout` and held equal by sign-off |
| `eco/` | release 1.1: the sleep-control patch, its layout ECO stage, make targets, picture script and committed views; release 2.1: the read-back patch, the change list, release 2.0's sha256, the DEF edit and splice, routing and final scripts, layer, DRC and spare list scripts, lockstep bench and committed views (`eco/readback_views/`) |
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
| `make signoff` | a full build from a clean checkout, the hand-off set, the whole sign-off run and the project's own checks, for release 1.0, then for the ECO, then for the derivative, then for release 2.1 (`SIGNOFF_FLAGS=--record` renews the record of 1.0 and the ECO, `--release` applies the release bars; `PDCCH3_SIGNOFF_FLAGS` and `PDCCH3_ECO_SIGNOFF_FLAGS` do the same for the derivative and release 2.1) |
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
| `make pdcch3-signoff` | the derivative's layout, hand-off set, whole sign-off run and own checks (also part of `make signoff`) |
| `make pdcch3-eco-layout` | release 2.1: the patched copy in `build/pdcch3-eco/tree`, the check of the start against release 2.0's sha256, the ECO stage, GDS, views, marked spare list, picture and the list of GDS layers that differ from 2.0 |
| `make pdcch3-eco-handoff` | release 2.1's hand-off set with the marked spare list and the layer list (`pdcch3_top_masks.csv`) |
| `make pdcch3-eco-bench` | the release 2.1 configuration's `--only lock,design,bench` in the patched copy |
| `make pdcch3-eco-own-checks` | release 2.0's own checks on release 2.1's files, the mask check, DRC of the windows that the change crosses against 2.0 (`make pdcch3-eco-drc`), equivalence with the changed RTL, the lockstep bench and the ring node proof |
| `make pdcch3-eco-signoff` | release 2.1's layout, hand-off set, whole sign-off run and own checks (the last part of `make signoff`; `PDCCH3_ECO_SIGNOFF_FLAGS=--release` applies the release bars) |
| `make pdcch-fast-sim`, `pdcch-fast-units`, `pdcch-fast-latency` | the speed grade's twelve bench runs in Verilator at 0.904224 ns, its unit benches on the retimed units, and its verdict, sleep-request and 44-decode bounds |
| `make pdcch-fast-function` | the speed grade's `signoff run --only lock,design,bench,coverage,mutants` |
| `make pdcch-fast-synth`, `pdcch-fast-place-global`, `pdcch-fast-final` | the speed grade's synthesis, flow through global placement, and layout to GDS with views and picture |
| `make pdcch-fast-paths` | the worst paths of a saved stage (`FAST_STAGE=...`), with each engine's ACS loop and the port paths, `dci_ready` among them |
| `make pdcch-fast-own-checks`, `pdcch-fast-pin-plan` | the own checks on the speed grade's layout, among them the abstract's pins against release 1.1's names, edges, layers, order and scaled places |
| `make pdcch-fast-handoff` | the speed grade's hand-off set (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, timing reports by mode and corner, scan chains) into `build/pdcch_fast/handoff/` |
| `make pdcch-fast-signoff` | the speed grade's layout, hand-off set, whole sign-off run and own checks (not part of `make signoff`) |

`make ci` first makes the release 1.1 and 2.1 copies, then runs ten lanes side by side,
each with its own build folders and a pinned thread count. The first runs
`signoff run --only lock,design,bench,coverage,mutants` for release 1.0 (6
jobs). The second runs synthesis and the flow through global placement, which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, and then, side by side, the
equivalence check of that flow's netlist against the RTL, `signoff run
--early` on the placed DEF and the floorplan and scan check. The third runs the
model's self-tests and case check, the bench in Verilator, the unit benches,
the latency bounds, the gated-register reset check and the Liberty arcs against
the port budgets. The fourth runs the ECO configuration's `--only
lock,design,bench` and the unit benches in the patched copy, the
derivative's unit benches and its bench runs with the checker of internal
states. The fifth runs the derivative's `--only
lock,design,bench,coverage,mutants`, the sixth the derivative's synthesis
and flow through global placement with the same three checks as the second,
the seventh release 2.1's `--only lock,design,bench` on the changed RTL. The
eighth runs the speed grade's `--only lock,design,bench,coverage,mutants`, the
ninth its synthesis and flow through global placement with the same three
checks as the second, and the tenth its unit benches and latency bounds.
It ends with a line `N passed, N failed`. A clean clone of c8a000c, the first
commit with the speed grade's lanes, with an empty HOME ran `bash .ci/run` in
20 min 54 s (1,254 s; the lanes 1,245 s, 31 passed, 0 failed) while the speed
grade's sign-off (run 21) shared the machine; the last lane to end was the
speed grade's flow lane, with its early sign-off (796 s) ending at 1,245 s,
and the speed grade's function lane took 1,154 s. A clean clone of 06cc027,
which adds the speed grade's documents, ran it on an idle machine in 15 min
36 s (936 s; the lanes 927 s, 31 passed, 0 failed); the slowest lane was the
derivative's function lane (927 s), the speed grade's function lane took
881 s and its flow lane ended at 901 s. A clean clone of 5134fdd, which adds
the speed grade's hand-off target, ran it on an idle machine in 16 min 45 s
(1,005 s; the lanes 997 s, 31 passed, 0 failed), with the derivative's
early sign-off ending last (997 s) and the speed grade's function lane at
921 s.

With the seven lanes of before, a clean clone of 078b43b, the commit from which release 2.1 was built (run 18), with an empty HOME ran `bash .ci/run` in 12 min 11 s (731 s, 24 passed, 0 failed) while release 2.1's sign-off shared the machine; the slowest lane was the derivative's function lane (726 s), and release 2.1's bench lane took 102 s. A clean clone of 6427eff, which names the release, ran it in 12 min 3 s (723 s, 24 passed, 0 failed) on an idle machine, with the same slowest lane (719 s) and the bench lane of 2.1 at 90 s. A clean clone of the release commit 2717dc9 with an empty HOME ran `bash .ci/run` in 15 min 25 s on an idle machine (23 passed, 0 failed), and one of 918b370 in 16 min 51 s while the release run shared the machine. The lanes that set the time then were the two function lanes (13 and 15 minutes on the idle machine).

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`); every result can be rebuilt from committed files.
