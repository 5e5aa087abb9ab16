Run 05: third whole sign-off run
================================

The layout of commit 02e5cb8 (run 04's fixes: the shift constraints in repair,
M7 straps at half the pitch, the width check on the grid's pads) with the frozen
RTL (9a65b7b). ``signoff run signoff/pdcch.toml -j 8 --record``, 46 minutes; the
figures are in ``runs/signoff.csv``.

Every check of the command passed on the design. The verdict still read
SIGNOFF FAIL, because ``signoff/pending`` held three rows for the run 04 misses
while the run was going, and the command fails a pending row under which
nothing fails:

.. code-block:: text

   ir      pending/drop/VDD: nothing fails under the pending row pdcch:ir:drop/VDD: remove the row
   slack   pending/removal/shift/*: nothing fails under the pending row pdcch:slack:removal/shift/*: remove the row
   clocks  pending/slew/*/TT: nothing fails under the pending row pdcch:clocks:slew/*/TT: remove the row

The three rows were removed. No whole run has yet been made with the pending
list as it now stands, so the design has no SIGNOFF PASS verdict yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup slack, SS, ``func`` / ``shift``
     - +56.4 / +859.8 ps
     - +73.1 / +868.1 ps
   * - Hold and removal slack, worst
     - -6.6 ps (removal, ``shift``, TT)
     - +6.4 ps (FF)
   * - Clock skew / latency
     - 21.3 / 267.7 ps
     - 30.4 / 294.1 ps
   * - Port-register skew
     - 10.2 ps
     - 14.9 ps
   * - Worst clock-pin slew at TT
     - 67.1 ps
     - 54.2 ps
   * - Static IR drop, VDD
     - 3.46%
     - 1.69%
   * - DRC markers beyond stock blocks / router markers
     - 0 / 0
     - 0 / 0
   * - Placed cells
     - 70,125
     - 70,313
   * - Power, workload at TT (SRAMs)
     - 61.0 mW (47.5)
     - 61.4 mW (47.5)
   * - Wire length
     - 473,727 um
     - 474,770 um
   * - Mutants, all / control
     - 86.7% / 90%
     - 86.7% / 90%

The project's own clock-skew check passed on this layout: ``clk`` skew 31.6 ps
at SS and 19.3 ps at FF, SRAM clock pins within +17.4 ps of the register mean
(bound 50 ps), where run 03 had missed that bound by 12.8 ps. The other own
checks were not run on this layout: scan shift and SLVT share were last run on
the run 03 layout, and the latency bounds and the floorplan check run in CI. The SRAM views are typical only and have no
layout, so the power, IR and timing figures that touch them are estimates.

.. image:: routed.png
