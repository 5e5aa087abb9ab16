Run 16: release 2.0 of the derivative
=====================================

A clean clone of commit 032116c with an empty build folder ran ``make eco-tree
pdcch3-final pdcch3-handoff``: the release 1.1 copy, the derivative's
synthesis and layout to GDS with the spare cells, views, picture, spare cell
list and hand-off set, in 884 s on 4 threads. Its final DEF (``f294c51e...``)
and netlist (``9e31df28...``) equal run 15's, and so do the four views and the
spare cell list that are committed under ``pdcch3/views/``. The clone then
moved to commit 918b370, which adds run 15's record, proofs and documents and
changes no input of the layout (``make -n pdcch3-final`` had nothing to do),
and ran ``make pdcch3-signoff PDCCH3_SIGNOFF_FLAGS=--release``: the whole
``signoff run signoff/pdcch3.toml --release -j 4`` and the derivative's own
checks.

Sign-off
--------

The whole run took 8,808 s (2 h 27 min) with 4 jobs, while CI and the
survivor proofs shared the machine::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        16 of 16 items passed, 1005 s
    PASS  lvs          7 of 7 items passed, 1537 s
    PASS  slack        48 of 48 items passed, 1802 s
    PASS  coverage     3 of 3 items passed, 1989 s
    PASS  gatesim      24 of 24 items passed, 7330 s
    PASS  drc          3 of 3 items passed, 8428 s
    PASS  mutants      2 of 2 items passed, 8808 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdcch3: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars allow no open item, and ``signoff/pending`` holds no row.
Every recorded figure equalled run 15's record. The goals are the die area of
the frozen outline (56,687.0 um2 within 56,686.9 to 56,687.2) and the largest
verdict latency of the bench (6,664 cycles against 13,000). The committed
views and spare cell list equal the rebuilt ones, and the Liberty views have no
entry that differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
   * - Setup, SS, ``func`` / ``shift``
     - +74.3 / +817.6 ps, TNS 0
   * - Hold, SS / FF, both modes
     - +25.4 / +8.6 ps
   * - ``acs_loop``, SS
     - +149.1 ps (third engine)
   * - Clock skew, port-register skew
     - 21.5 / 10.3 ps
   * - Power at TT, workload
     - 36.70 mW, 27.04 mW of it in the SRAMs (estimate)
   * - Static IR drop, VDD / VSS
     - 1.59% / 1.02% (estimate)
   * - Placed cells, synthesized cells
     - 87,036 (850 spare gates and 85 tie cells among them), 74,622
   * - Die area
     - 56,687.0 um2
   * - Wire length
     - 580,524 um
   * - DRC, stock markers in 16 rules not judged
     - 0, 114,919
   * - Coverage, lines and branches
     - 99.69% (1,607 of 1,612), 98.95% (851 of 860)
   * - Mutants, all and control
     - 93.3% (28 of 30, 2 more proved equivalent by the check itself, 1 set
       aside), 95% (19 of 20)
   * - Bench verdict latency, workload / largest
     - 5,267 / 6,664 cycles

Gate-level simulation passed every run on the synthesized and the final
netlist. The mutation check left the three survivors that run 14 left beside
the one that the ``erasures`` case now catches: ``best_state``'s ``!w12``
stuck at 1, the divider's clock gate enable held high, and the hash
complement loaded in every add cycle. Their reasons are the first three kept
proofs of ``make pdcch3-proofs`` (six proofs, 264 s on the working build).

Own checks
----------

After the sign-off, the same make ran the derivative's unit benches and own
checks on the clone's layout::

    PASS decoder_tb 2536 ms FIGURE decode_cycles_44 3826
    PASS verdict_tb 433 ms
    PASS scan-shift (9 chains, 15829 flops)
    PASS xcheck (4 cases)
    PASS slvt-share 0.74% (limit 28%)
    PASS clock-skew
    PASS latency (verdict 6664 cycles, sleep 1 cycles, 44 decodes 3826 cycles)
    PASS pdcch3-floorplan-check
    PASS gated-reset (12858 gated flop bits behind 68 clock gates, 18 s)
    PASS pdcch3-liberty-budgets
    8 passed, 0 failed

The make ended with exit status 0 after 9,340 s, and the final DEF and netlist
were unchanged after the own checks. The floorplan check ran on the final DEF
with its spare rules (``--spares``), with the figures of run 15.

Releases 1.0 and 1.1 from the same clone
----------------------------------------

In the same clone at 032116c, ``make layout eco-layout`` rebuilt release 1.0
and the sleep-control ECO in 754 s. The final files equal those of runs 07 and
10 by sha256:

.. list-table::
   :header-rows: 1

   * - File
     - Run 16 (sha256)
     - Reference
   * - Release 1.0 ``final.def``
     - ``fc67beac316ddc8a...``
     - run 07
   * - Release 1.0 ``final.v``
     - ``777c6d76b09bcf88...``
     - run 07
   * - ECO ``final.def``
     - ``a2623101180690e7...``
     - run 10's sign-off input
   * - ECO ``final.v``
     - ``5501fd47d3545753...``
     - run 10

Their sign-off was not run again. It rests on these equal bytes and on runs
11 and 12, which signed off the same files. Since release 1.1's commit
b0d624b, no RTL, constraint, layout script, synthesis script, patch or ECO
stage of release 1.x has changed. Only ``eco/eco.mk`` has, in the rules of the
ECO's own checks and of the copy's staging (run 12).
