Run 23: release 2.2, the three mends laid out afresh
====================================================

Release 2.1's RTL (the derivative's modules on release 1.1's units, with the
read-back change) with the three mends of ``eco/mends.patch``, laid out by the
derivative's flow with its spare cells in the frozen outline, with release
2.0's pin plan, which release 2.1 kept (commit 4a42db1), then the whole
sign-off with ``--record`` and the own checks (``make r22-signoff
R22_SIGNOFF_FLAGS=--record``). The faults, their tests and the check of the
data path's scaled quantities are those of run 22, since every mend lies in a
unit that both releases share; the top bench's new phase and the
transfer-enable check ran on ``pdcch3_top`` too. The layout takes 4 threads.

Layout
------

Release 2.1 is a metal change on release 2.0's layout. The saturation alone
touches eight 16-bit estimates, about 140 gates by our estimate, many of them
far from the spare clusters, so release 2.2 is a new layout of the
derivative's flow, spare cells included, and no metal change was tried. Its
masks all differ from release 2.1's.

.. list-table::
   :header-rows: 1

   * - Layout (4 threads)
     - WNS at the flow's extraction
     - Outcome
   * - Release 2.1's RTL, before the mends
     - +79.8 ps
     - the flow meets timing on a fresh layout
   * - Mends 2 and 3 only (trial)
     - +51.6 ps
     - met
   * - All three mends
     - +73.4 ps
     - pins placed by the placer, not release 2.0's
   * - With release 2.0's pin plan
     - +49.4 ps
     - kept; pins equal to release 2.0's (worst 0.000 um)

Global routing after repair left 8 tracks of overflow on 8 gcell edges, none
short of tracks, beside the M7 straps as in release 2.0 (six there), and
detailed routing only the 12 markers of the notch-face ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 18)
     - Release 2.2 (run 23)
   * - Synthesized cells
     - 74,494
     - 74,537
   * - Placed cells
     - 87,036
     - 87,059 (850 spare gates, 85 tie cells)
   * - Setup ``func`` / ``shift`` at SS
     - +74.3 / +817.6 ps
     - +63.1 / +819.7 ps
   * - Hold SS / FF
     - +25.4 / +8.6 ps
     - +28.5 / +9.2 ps
   * - ``acs_loop`` (flow's extraction)
     - +149.1 ps
     - +140.8 ps (third engine)
   * - Third unit density
     - 48.4%
     - 48.7% (limit 50%)
   * - IR drop VDD / VSS (estimate)
     - 1.59 / 1.02%
     - 1.22 / 1.02%
   * - Power at TT (estimate)
     - 36.7 mW
     - 36.6 mW, 27.0 mW in the SRAMs
   * - Mutants all / control
     - 93.3 / 95%
     - 96.7 / 95%
   * - Coverage lines / branches
     - 99.7 / 99.0%
     - 99.69 / 98.84%

Final DEF ``09b083dd9eeacb1e...``, final netlist ``6b4542c77f03753052...``.

Sign-off
--------

``make r22-signoff R22_SIGNOFF_FLAGS=--record`` (excerpt in
``runs/23_signoff.txt``)::

    PASS  lock         2 of 2 items passed, 0 s          (from the project root)
    PASS  slack        48 of 48 items passed, 564 s
    PASS  gatesim      24 of 24 items passed, 2063 s
    PASS  drc          3 of 3 items passed, 2501 s
    PASS  mutants      2 of 2 items passed, 2756 s
    SIGNOFF PASS pdcch3_r22: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks passed 9 of 9 (scan shift through 9 chains of 15,829 flops,
four-state outputs, SLVT 0.71%, clock skew, latency 6,664 / 1 / 3,826 cycles,
floorplan, gated reset over 12,858 bits, Liberty arcs, transfer enable), the
unit benches 3 of 3, the pin plan and the equivalence of the final netlist with
the mended RTL (EQUIVALENT). The record's 15 figures were overwritten in the
copy by its next synchronization and were taken into ``runs/signoff.csv`` from
``report.json``; ``r12-signoff`` and ``r22-signoff`` now copy them at once
(commit af25044).

Not run or open
---------------

* No release run from a clean checkout.
* The spare gates of release 2.2 are new instances in new places, listed in
  ``eco/views22/spare_cells.csv``.
* Sign-off's RTL check rests 1,424 of 48,933 compare points on random cycles;
  its DRC ran on 120 of 600 windows, with 116,533 markers in 16 stock rules not
  judged.
* The saturating branch is covered by the front-end unit bench only.
