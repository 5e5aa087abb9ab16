Run 25: release run of releases 1.2 and 2.2
===========================================

A clean clone of commit c94ecea, placed beside the locked files, with an empty
build folder, ran ``make signoff R12_SIGNOFF_FLAGS=--release
R22_SIGNOFF_FLAGS=--release`` (4,933 s). It made the copies of releases 1.1,
1.2, 2.1 and 2.2, laid out release 1.2 and then release 2.2 from their
synthesis, gathered their hand-off sets, and for each ran the lock check from
the project's root, the whole sign-off with the release bars in the copy, the
own checks, the unit benches, the pin plan and the equivalence of the final
netlist with the mended RTL. The make ended with exit status 0. The excerpt is
``runs/25_release.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.2
   * - Lock (from the project's root)
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - Sign-off with ``--release``
     - SIGNOFF PASS pdcch_r12: 29 passed (record 17 of 17)
     - SIGNOFF PASS pdcch3_r22: 29 passed (record 17 of 17)
   * - Sign-off time
     - 1,204 s
     - 2,816 s
   * - Own checks
     - 9 of 9
     - 9 of 9
   * - Unit benches
     - 9 of 9
     - 3 of 3
   * - Pin plan
     - 275 pins, worst 0.000 um from release 1.1's
     - 275 pins, worst 0.000 um from release 2.0's
   * - Final netlist against the mended RTL
     - EQUIVALENT
     - EQUIVALENT
   * - Final DEF, netlist
     - ``5718cd7e07a94060...``, ``5367d69e51d02561...``
     - ``09b083dd9eeacb1e...``, ``6b4542c77f037530...``

Both final DEFs and netlists equal the working build's of runs 22 and 23 by
sha256, so the figures of those runs hold for the released layouts, and the
record check compared all 15 recorded figures of each. Not applicable in both:
lock inside the copy (the lock is out of its reach and was checked from the
root), frozen, antenna, levels, faults. ``signoff/pending`` lists no row.

Not run: the speed grade, which ``make signoff`` does not build, and releases
1.0 to 2.1.
