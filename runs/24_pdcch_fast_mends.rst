Run 24: speed grade on release 1.2's units
==========================================

The speed grade's own RTL (frozen at f09c5f1) with the units of release 1.2,
which carry the three mends (commit fcdbd63), laid out in the frozen outline
with release 1.1's pin plan, scaled (``make pdcch-fast-final``, 4 threads),
then the whole sign-off with ``--record`` and the own checks (``make
pdcch-fast-signoff FAST_SIGNOFF_FLAGS=--record``, sign-off 2,378 s). The faults and their tests
are those of run 22; the top bench's new phase, the front-end unit bench with
the retimed combiner (the case ``all_minimum`` among them) and the
transfer-enable check ran on ``pdcch_fast_top`` too.

The speed grade's front-end unit bench reads the cases that release 1.2's
model writes beside its dumps, but its dumps came from release 1.0's model,
and it failed with ``no case in .../pilot_overflow``. ``pdcch-fast-units``
now makes the dumps with the copy's model (commit 4a42db1).

Layout
------

.. list-table::
   :header-rows: 1

   * - Layout (4 threads)
     - WNS at the flow's extraction
     - ``dci_ready``
     - Outcome
   * - Mends 2 and 3 only (trial)
     - +31.4 ps (combiner product)
     - not read
     - met
   * - All three mends
     - +24.5 ps (``dci_ready`` to ``dci_data[58]``)
     - +24.5 ps, Liberty arc 11.4 ps over its share
     - own check failed
   * - Layout stages timed against the ``dci_ready`` aim
     - +30.1 ps (combiner interpolation)
     - +99.0 ps, Liberty arc 58.8 ps to spare
     - kept (commit 5b78e2f)

With all three mends the hold repair of the clock tree and global route stages
put three buffers on the ``dci_ready`` trunk and one on a branch. After
routing, the hold slack through them at FF was +31.0 ps, so the routed wires
no longer needed all of them, and ``dci_ready`` used 339.7 of its 364.2 ps.
The stages up to the ECO now read ``pdcch_fast/constraints/layout.sdc``,
which is the speed grade's constraints with ``dci_ready`` timed against its
aim of 310 ps. The hold repair does not break setup, so it pads ``dci_ready``
only within the aim. The final stage, the views, the hand-off and sign-off
read the budget. Global routing after repair left 30 tracks of overflow on 29
gcell edges, none short of tracks, and detailed routing only the 12 markers of
the notch-face ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (freeze, release 1.1's units)
     - Run 24 (release 1.2's units)
   * - Synthesized cells
     - 61,584 (9,022.6 um2)
     - 59,981 (8,905.1 um2)
   * - Placed cells
     - 70,870
     - 70,287
   * - Setup ``func`` / ``shift`` at SS
     - +75.9 / +748.3 ps
     - +37.7 / +743.8 ps
   * - Worst ``func`` path
     - ``dci_ready`` to ``dci_data[49]``
     - combiner ``token[7]`` to ``interp_product[0][12]``
   * - Hold SS / FF
     - +25.4 / +9.2 ps
     - +23.6 / +9.2 ps
   * - ``acs_loop`` (flow's extraction), engines 0 / 1
     - +75.0 / +82.0 ps
     - +64.3 / +79.9 ps
   * - ``dci_ready`` Liberty arc at SS, used of 364.2 ps
     - 323.7 ps
     - 305.4 ps
   * - SLVT share
     - 5.16%
     - 3.14%
   * - IR drop VDD / VSS (estimate)
     - 1.98 / 0.94%
     - 2.18 / 1.20%
   * - Power at TT (estimate)
     - 33.9 mW
     - 34.0 mW, 24.5 mW in the SRAMs
   * - Mutants all / control
     - 96.7 / 90%
     - 96.7 / 90%
   * - Coverage lines / branches
     - 99.87 / 99.07%
     - 99.87 / 98.96%

Final DEF ``f40fd050ab279924...``, final netlist ``d18fe8f9dabfeab3...``.

Sign-off
--------

Excerpt in ``runs/24_signoff.txt``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        48 of 48 items passed, 740 s
    SIGNOFF PASS pdcch_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed 10 of 10 (scan shift through 9 chains of 12,728 flops,
four-state outputs, SLVT 3.14%, clock skew, latency 8,402 / 2 / 5,565 cycles,
floorplan, gated reset over 10,496 bits, Liberty arcs, pin plan with a worst
deviation of 0.024 um, transfer enable), with the unit benches 3 of 3.
``--record`` renewed the speed grade's 15 figures in ``runs/signoff.csv``.

Not run or open
---------------

* The speed grade is not released, and its die-area goal is not yet in its
  limits.
* The worst ``func`` path now has +37.7 ps at sign-off, against +75.9 ps in
  run 21; the combiner's interpolation path lies in a unit that the mends do
  not touch, so the change comes from the new placement.
* Hold at FF +9.2 ps.
* Sign-off's RTL check rests 1,142 of 39,554 compare points on random cycles,
  and its DRC ran on 107 of 532 windows, with 92,185 markers in 14 stock rules
  not judged.
