Run 11: release 1.1
===================

Release 1.1 was built and signed off from a clean checkout of its commit
(b0d624b) with ``make signoff SIGNOFF_FLAGS=--release``, on an otherwise
idle machine but for short checks. The one command rebuilt release 1.0 to GDS
with its hand-off set, ran release 1.0's whole sign-off with the release bars
and its own checks, then applied the sleep-control patch to a copy of the
project, ran the ECO stage on release 1.0's final database, built release
1.1's GDS, views and hand-off set, and ran the ECO configuration's lock check
from the project root, its whole sign-off with the release bars in the copy,
its own checks and unit benches, and the proof of its final netlist against
the changed RTL.

Both configurations printed SIGNOFF PASS with the release bars and their
pending lists empty. Release 1.0's run passed 30 checks, the record among them
(17 of 17 figures within 2% of run 07's), with frozen, antenna, levels and
faults not applicable. The ECO configuration's lock check from the project
root passed (1 of 1), and its run in the copy passed 30 checks: frozen (7 of
7, the four new registers excepted from the clock tree), goals (6 of 6: die
area, verdict cycles, 21 cells added, 0 moved, 57 nets rerouted) and record
(17 of 17 against run 10's rows), with lock, antenna, levels and faults not
applicable. The summary lines of both are in ``runs/11_release.txt``.

.. code-block:: text

   SIGNOFF PASS pdcch: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 591 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdcch_eco: 30 passed; not applicable: lock, antenna, levels, faults

The own checks passed on both layouts, 8 of 8 each: scan shift (9 chains,
12,328 flops for release 1.0 and 12,332 for the ECO), four-state outputs, SLVT
share (1.47%), clock skew, the latency bounds (8,401 and 2 cycles), the
floorplan and scan check, the gated-register reset check (10,102 bits behind
58 gates) and the Liberty arcs against the port budgets, on ``views/`` and on
``eco/views/``. The ECO's unit benches passed 9 of 9, and the equivalence check
proved the ECO's final netlist equal to the changed RTL (EQUIVALENT, 41 s).
``make signoff`` ended with exit status 0 after 154 minutes: 6 for release
1.0's layout, about 60 for each sign-off, and the rest for the ECO stage,
views, hand-off sets and own checks.

Every figure of both runs equalled the earlier ones: release 1.0's those of
run 07, and the ECO's those of run 10 (setup +70.7 ps, hold +25.6 ps at SS and
+9.5 ps at FF, 32.592 mW, 464,603 um of wire, 56,920 cells when the patched RTL
is synthesized). The ECO stage built the same layout as in runs 09 and 10: its
final DEF equals the one of run 10 byte for byte.

What the runs did not judge is as before: the DRC deck ran on 107 of the die's
532 windows, the markers in the 15 rules that stock blocks also break were not
judged (94,749 for release 1.0, 94,753 for the ECO), 1,049 of 38,366 compare
points of the ECO's RTL check rest on random cycles, and figures that touch
the SRAMs are estimates.

Release 1.0 rebuilt exactly: the final DEF and netlist of the clean checkout
equal those of run 07 byte for byte.

Later finding
-------------

Run 12 found that the ECO's own floorplan check, running in a make of its own
without the ``-o`` that marks the ECO's final database as built, laid the
patched RTL out afresh and wrote over the copy's ``final.def`` and ``final.v``
(this run's build holds ``188f066a...`` where the ECO wrote ``a2623101...``).
In this run the floorplan check and ``make eco-equivalence`` therefore read
that fresh layout, not the ECO's. The sign-off run and the checks before the
floorplan check read the ECO's files, and the sign-off reports of runs 10 and
11 list the same final DEF (``a2623101...``). Run 12 repeated the
floorplan check and the proof on the ECO's own files after the fix: both
passed (record 12).
