Run 08: release 1.0
===================

The release run judged the build of run 07 unchanged: the layout that ``make
layout`` built from a clean checkout of commit 8138a72, with the hand-off set,
the whole sign-off and the project's own checks of ``make signoff`` (run 07).
After run 07's figures were committed to ``runs/signoff.csv`` (commit
571c981), the checkout moved to that commit, which changes no input of the
layout, and ``signoff run signoff/pdcch.toml --release -j 8`` ran on the same
build for 57 minutes. Its verdict is SIGNOFF PASS with 30 checks passed, the
record among them (17 of 17 figures within 2% of run 07's), and frozen,
antenna, levels and faults not applicable. ``signoff/pending`` was empty. The
summary lines are in ``runs/08_release.txt``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        48 of 48 items passed, 1030 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pdcch: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equalled run 07's: setup +70.7 ps (``func``) and +872.4 ps
(``shift``), hold +25.6 ps at SS and +9.6 ps at FF, 32.6 mW on the workload,
56,789 synthesized cells, 464,314 um of wire, mutants 96.7% and 90%. The
release commit is the one that adds this record. It changes only documents
and run records after 571c981, and the same build stands for it.

What the run did not judge is as in run 07: the DRC deck ran on 107 of the
die's 532 windows, 94,749 markers in 15 rules that stock blocks also break
were not judged, 1,020 of 38,354 compare points of the RTL check rest on
random cycles, and figures that touch the SRAMs are estimates.
