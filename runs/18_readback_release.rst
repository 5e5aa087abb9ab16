Run 18: release 2.1, the read-back change in metal, from a clean clone
======================================================================

A clean clone of commit 078b43b with an empty build folder made release 2.1
from committed files alone, after the machine had been replaced: release
2.0, then the ECO on its final layout, then the whole sign-off with
``--release`` and the change's own checks. Releases 1.0 and 1.1 were rebuilt
in the same clone. The full report excerpt is ``runs/18_release.txt``.

Rebuild of release 2.0
----------------------

``make eco-tree`` made the release 1.1 copy (4 s), and ``make pdcch3-final
pdcch3-handoff`` built release 2.0 from it to GDS, views, spare list and
hand-off set in 939 s on 4 threads, while releases 1.0 and 1.1 were rebuilt
beside it (below). The final DEF and netlist match the sha256 that the ECO
keeps (``eco/release20.sha256``), so they equal run 16's::

    final.def: OK
    final.v: OK

Release 2.0's hand-off netlist, which was committed as
``pdcch3/views/pdcch3_top.v`` until release 2.1, rebuilt with sha256
``2173e367a2b1b54e...``, equal to the committed file that run 16 held equal
to its rebuild.

The ECO
-------

``make pdcch3-eco-layout pdcch3-eco-handoff pdcch3-eco-synth`` took 439 s:
the patched copy, the start check, the stage ``12_readback`` (80 s), the
GDS, views, marked spare list, picture, layer list, hand-off set and the
changed RTL's synthesis (74,494 cells by sign-off's count). The results equal
the working build's of run 17:

.. list-table::
   :header-rows: 1

   * - File
     - Run 18
     - Reference
   * - ``final.def``
     - ``f6361452a0e31497...``
     - run 17
   * - ``final.v``
     - ``73fcbd46c7b7995e...``
     - run 17
   * - ``final.gds``
     - ``2ec68166c334aea0...``
     - (first recorded here)
   * - Abstract
     - equal byte for byte to ``pdcch3/views/pdcch3_top.lef``
     - release 2.0
   * - Liberty views, marked spare list
     - equal to ``eco/readback_views/``
     - run 17
   * - Picture
     - equal to ``runs/pdcch3_readback.png``
     - run 17

The marked spare list holds 8 used gates, all from the two clusters nearest
the ring node's output registers: in ``spare_x117_y083`` the NAND2, NOR2,
AOI21, OAI21, INVx2, XOR2 and AO22, and in ``spare_x136_y083`` the AO22. The
other 842 spare gates and the 85 tie cells are as in release 2.0. The layer
list against release 2.0's GDS names M1, V1, M2, V2, M3, V3 and M4; nothing
from V4 up differs.

Sign-off
--------

In the same clone, ``make pdcch3-eco-signoff
PDCCH3_ECO_SIGNOFF_FLAGS=--release`` ran ``--only lock`` from the project
root (PASS, the lock compared), then the whole ``signoff run
signoff/pdcch3_eco.toml -j 4 --release`` in the patched copy, in 5,646 s
(1 h 34 min), while CI ran on the machine for its first 9 minutes::

    PASS  frozen       17 of 17 items passed, 488 s
    PASS  equiv        6 of 6 items passed, 493 s
    PASS  lvs          7 of 7 items passed, 677 s
    PASS  slack        48 of 48 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 2983 s
    PASS  gatesim      24 of 24 items passed, 4375 s
    PASS  drc          3 of 3 items passed, 5321 s
    PASS  mutants      2 of 2 items passed, 5646 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdcch3_eco: 30 passed; not applicable: lock, antenna, levels, faults

In the copy the lock check is not applicable, since the copy has no locked
files beside it; the run from the root compared them. ``signoff/pending``
holds no row. The frozen check found no change in ports, pins, pin order,
outline, placement, base layers, clock tree or any layer from V4 to M9 against
release 2.0's final DEF, and the goals read 0 cells added, removed, moved and
resized and 20 nets rerouted (at most 20). Every recorded figure equals run
17's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (release 2.0)
     - Run 18 (release 2.1)
   * - Setup, SS, ``func`` / ``shift``
     - +74.3 / +817.6 ps
     - +74.3 / +817.6 ps
   * - Setup, FF, ``func`` / ``shift``
     - +274.0 / +915.7 ps
     - +274.0 / +915.7 ps
   * - Hold, SS / FF, both modes
     - +25.4 / +8.6 ps
     - +25.4 / +8.6 ps
   * - ``acs_loop``, SS
     - +149.1 ps
     - +149.1 ps
   * - Power at TT, workload
     - 36.70 mW, 27.04 mW in the SRAMs
     - 36.70 mW, 27.04 mW in the SRAMs (estimate)
   * - Static IR drop, VDD / VSS
     - 1.59% / 1.02%
     - 1.59% / 1.02% (estimate)
   * - Wire length
     - 580,524 um
     - 580,711 um
   * - DRC, stock markers in 16 rules not judged
     - 0, 114,919
     - 0, 114,919
   * - LVS
     - clean
     - clean (0 of 94,493 nets open, 0 shorts)
   * - Coverage, lines and branches
     - 99.69%, 98.95%
     - 99.69% (1,607 of 1,612), 98.95% (851 of 860)
   * - Mutants, all and control
     - 93.3% (28 of 30), 95% (19 of 20)
     - 93.3% (28 of 30, 2 more proved equivalent, 1 set aside), 95% (19 of 20)

No slack moved. The survivors of the mutation check are release 2.0's three
(``best_state``'s ``!w12``, the remainder's data gate enable, the hash
complement), none of them in the ring node. Sign-off's RTL check rests 1,385
of 48,933 compare points on random cycles (1,320 in run 16); the ECO's own
equivalence check below proves the final netlist against the changed RTL's
synthesis in full.

The ring read paths through the change, by the flow's extraction
(``reports/readback_paths.txt``), are those of run 17: setup +4,251.5 ps at
SS and +4,497.1 ps at FF, hold +81.4 ps at SS and +40.5 ps at FF in
``func``, and the same hold in ``shift``.

DRC of the changed nets (design review M4)
------------------------------------------

The changed nets cross five windows of sign-off's 9.72 um grid. Sign-off's
DRC sampled one of them (``13_08``, its window 98). The flow's own deck ran on
all five, in both releases, with a margin of 1.5 um, and found no marker in
release 2.1 that release 2.0 lacks::

    window,box_um,nets,signoff_sample,markers_2_0,markers_2_1,new_markers
    12_08,116.64 77.76 126.36 87.48,17,no,37,37,0
    12_09,116.64 87.48 126.36 97.20,4,no,49,49,0
    13_08,126.36 77.76 136.08 87.48,10,window98.gds,45,45,0
    13_09,126.36 87.48 136.08 97.20,1,no,45,45,0
    14_08,136.08 77.76 145.80 87.48,6,no,41,41,0

No crossed window was left unchecked by both. The markers that both releases
share are of the rules that stock blocks break.

Own checks
----------

The same make then ran the change's own checks on the clone's layout, every
one passing: the three unit benches, release 2.0's eight own checks with the
floorplan check reading the change list, the mask check (M1, M2, V1, V2, M3,
V3 and M4 differ, all allowed), the DRC of the crossed windows above, the
equivalence check of the ECO netlist against the changed RTL's synthesis
(EQUIVALENT in 40 s), the lockstep bench against release 2.0 and the ring
node proof (1 s). The make ended with exit status 0 after 6,779 s.

Releases 1.0 and 1.1 from the same clone
----------------------------------------

``make layout eco-layout`` rebuilt release 1.0 and the sleep-control ECO in
894 s, beside release 2.0's rebuild. The final files equal those of runs 07
and 10 by sha256: release 1.0 ``final.def`` ``fc67beac316ddc8a...`` and
``final.v`` ``777c6d76b09bcf88...``, the ECO's ``final.def``
``a2623101180690e7...`` and ``final.v`` ``5501fd47d3545753...``.

What was not run again
----------------------

Release 2.0's sign-off was not run again. It rests on the equal bytes of its
final DEF and netlist and on run 16. Neither was release 1.0's or 1.1's,
which rest on their equal bytes and on runs 11 and 12.
