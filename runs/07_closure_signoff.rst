Run 07: closure in the frozen outline
=====================================

The RTL changed after the freeze, each change with its reason in its commit:

* Every SRAM wrapper gates the macro clock with ``ce`` and the capture register
  with the registered read flag (commit 9745859). The macro view charges its
  energy on every clock edge, so the nine SRAMs took 47.5 of run 06's 61.1 mW.
* 49 more gates clock the data groups that one condition loads in the front
  end, the scheduler, the de-rate-matchers, the engines and the verdict
  (commits da56e2c and 3eed8bb), for the requirements' clock gating
  throughout. The specification's section Clock gating lists every group.
* The unfinished third-engine memory is gone and the top stops elaboration on
  any ``NUM_ENGINES`` other than 2 (commit 9745859).
* The seven reads that could pass the end of an array give 0 there (commits
  da56e2c and 3eed8bb). None of the values can reach a port.

The flow changed too (commit ce47485). The clock tree stage leaves the SRAM
clock pins on their gates and lets the tree builder balance the gated
branches. The ECO stage now runs whenever hold is under 10 ps at SS or FF in
either mode on the extracted wires (the flow's 8 ps margin and 2 ps for
sign-off's own extraction), and puts a delay buffer in front of each short
endpoint that has setup slack to spare.

The layout was built from a clean checkout of commit 8138a72 with ``make
layout handoff``. After the views of that build were committed (e5c217b) and
the ``marginal`` case gained four weak-input subframes (fd950c6), ``make
signoff SIGNOFF_FLAGS=--record`` ran on the same build from commit fd950c6.
Its sign-off run took 62 minutes and printed SIGNOFF PASS with 29 checks passed
and frozen, antenna, levels, faults and record not applicable. The die-area
goal of the specification's limits passed at 49,675.1 um2. The summary lines
and the worst paths are in ``runs/07_signoff.txt``, and the figures in
``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        48 of 48 items passed, 1274 s
   PASS  rtl          7 of 7 items passed, 2334 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pdcch: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks (``make own-checks``, run by the same target) passed
on that layout: scan shift through all 9 chains (12,328 flops), four-state
outputs in 4 cases, SLVT share 1.47%, clock skew and insertion with the SRAM
clock pins, the latency bounds, the floorplan and scan check, gated-reset
(58 gates, 10,102 register bits) and the Liberty arcs against the port budgets.


Before and after
----------------

Run 06's figures are from its record, and those that it did not keep (hold per
scene, power by group) from ``signoff run --only slack,power`` on the same
layout, rebuilt at commit 99b3554, which gave identical figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (b671b99)
     - Run 07 (fd950c6)
   * - Setup WNS at SS, ``func`` / ``shift``
     - +85.4 / +853.5 ps
     - +70.7 / +872.4 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold at SS, ``func`` / ``shift``
     - +17.1 / +17.1 ps
     - +25.6 / +25.6 ps
   * - Hold at FF, ``func`` / ``shift``
     - +2.2 / +2.2 ps
     - +9.6 / +9.6 ps
   * - ``acs_loop`` at SS
     - +176.9 ps
     - +176.7 ps
   * - Clock skew / latency, port-register skew
     - 24.0 / 312.3 ps, 15.7 ps
     - 25.3 / 296.7 ps, 11.7 ps
   * - Synthesized / placed cells
     - 60,391 / 69,173
     - 56,789 / 66,662
   * - Standard-cell area
     - 10,625.8 um2
     - 10,499.3 um2
   * - SLVT share (own check)
     - 3.91%
     - 1.47%
   * - Clock gates, register bits behind them
     - 7, 6,111
     - 58, 10,102
   * - Power, workload at TT (SRAMs, clock, sequential)
     - 61.1 mW (47.5, 4.3, 7.9)
     - 32.6 mW (24.4, 3.3, 3.4)
   * - Static IR drop, VDD / VSS
     - 1.57% / not kept
     - 1.76% / 1.06%
   * - Wire length
     - 457,094 um
     - 464,314 um
   * - RTL check compare points, on random cycles
     - 38,345, 1,001
     - 38,354, 1,020
   * - Mutants, all / control
     - 86.7% / 90%
     - 96.7% / 90%
   * - Coverage, lines / branches
     - 99.9% / 99.8%
     - 99.9% / 99.1%

Power fell by 28.5 mW, 23.1 mW of it in the SRAMs, whose view is typical only,
so both figures are estimates. Power is not bounded by the specification, and
no timing margin was traded for it. Setup at SS lost 14.7 ps on the combiner's
multiplier path (operand to product register, the worst path in run 06 too),
which the changes did not touch. In this layout its launch clock arrives 46 ps
after its capture clock, and the reconvergence credit returns 40 ps of that.
We did not trace the difference to run 06 further.

The ECO stage added 24 delay buffers (1.75 um2) at the short endpoints in one
round of 20 s, and the flow's power at SS with default activity rose from
147.452 to 147.461 mW. Its own extraction read hold at 25.9 ps (SS) and 10.0 ps
(FF) after the round, and sign-off read 25.6 and 9.6 ps, so the 8 ps margin
holds at every port and register. No endpoint was left short.


Cause and fix of the hold margin
--------------------------------

Run 06's worst hold path ran from ``scan_in[2]`` to the first flop of chain 2
at FF, at +2.2 ps. The clock tree stage repaired hold to 8 ps on estimated
wires, global routing repaired it again, and the ECO stage ran only when
timing failed, so detailed routing and extraction took the margin. The ECO
stage now repairs on the extracted wires whenever any scene is under its
target, and the target sits 2 ps above the margin because sign-off's
extraction read a routed path 0.3 ps slower than the flow's in a trial layout.


What did not improve
--------------------

The RTL check still rests 1,020 of its 38,354 compare points on 20,000 random
cycles (the de-rate-matchers' rank and soft-value registers and the engines'
branch metrics, among others). Bounding the reads did not change that, so the
undecided points were not caused by them. The project's own equivalence check
proves the synthesized netlist equal to the RTL, now without freedom for x,
but with registers free rather than paired: paired one to one it ended
INCONCLUSIVE on 256 reference words without a partner by name.

Global routing ended with 1 track of overflow on 1 gcell edge, the repair
after it left 31, and detailed routing resolved them with no violation (router
markers 0, sign-off routing check passed).

What the run did not judge, in its own notes: the DRC deck ran on 107 of the
die's 532 windows, and 94,749 markers in 15 rules that stock blocks also break
were not judged. The SRAM views are typical only and have no layout, so
timing, power and IR figures that touch them are estimates.

``runs/routed.png`` is the routed picture of this layout (``make final``),
scaled to 900 pixels wide with ImageMagick.

.. image:: routed.png
