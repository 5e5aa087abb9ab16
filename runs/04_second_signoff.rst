Run 04: second whole sign-off run
=================================

The layout of run 03 with its three fixes (crossing entries, input-port buffers,
upsized clock leaves at the macros), a power grid whose M5 to M8 joins over the
macros no longer leave wide M6 pads, and the outline frozen at RTL freeze.
``signoff run signoff/pdcch.toml -j 8 --record``; the figures went to
``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          deck: ran 258 rules; drc_violations 0
   PASS  mutants      all 86.667 % (26 of 30), control 90 % (18 of 20)
   FAIL  ir           drop/VDD 3.4644 % (at most 3), 24.3 mV at clkbuf_5_4__f_clk (58.104, 27.27)
   FAIL  slack        removal/shift/TT -0.006555 ns, rst_n to u_reset_sync.first_stage$_DFF_PN0_/RESETN
   FAIL  clocks       slew/func/TT 67.126 ps (at most 60), u_symbol_buffer.u_bank[2].read_taken$_DFF_P_/CLK; 1 of 12331 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Setup slack, SS, ``func``
     - +49.2 ps
     - +56.4 ps
   * - Hold slack, worst mode and corner
     - +3.7 ps
     - -6.6 ps (removal, ``shift``, TT)
   * - Clock skew / latency
     - 72.6 / 300.1 ps
     - 21.3 / 267.7 ps
   * - Worst clock-pin slew at TT
     - 122.9 ps
     - 67.1 ps
   * - Static IR drop, VDD
     - 2.64%
     - 3.46%
   * - DRC markers beyond stock blocks
     - 7
     - 0
   * - Placed cells
     - 70,837
     - 70,125
   * - Power, workload at TT
     - 61.1 mW
     - 61.0 mW
   * - Wire length
     - 481,513 um
     - 473,727 um

Diagnosis and fixes
-------------------

- Removal in ``shift``: the flow repaired hold with the ``func`` constraints only,
  and ``rst_n`` has its budget only in ``shift``. The shift constraints are now
  loaded beside ``func`` for repair.
- Clock-pin slew: a single pin of the symbol buffer's read path was over. On the
  next layout the worst pin was at 54.2 ps; which of the changes below moved it
  was not isolated.
- IR drop on VDD: the worst point lies just east of the pilot table in the south
  half, where the rails between macros reach an M7 strap only every 21.6 um. The
  M7 straps are now at half that pitch.

A partial run (``--only slack,clocks,electrical``) on the layout with these fixes
passed all three checks: setup +73.1 ps, hold +6.4 ps, worst clock-pin slew
54.2 ps. IR drop was not run on it; the next whole run (run 05) judges it.
