Run 06: fourth whole sign-off run
=================================

The RTL changed for review cases R14 and R17 (commit 1eb52c7): the re-apply
after a ``clk`` reset re-sends the last applied set, and an abandoned subframe
releases its held grant with the last-grant flag. The design was synthesized
and laid out again from commit b671b99 with ``make layout`` (six router
threads), and ``signoff run signoff/pdcch.toml -j 8 --record`` then ran on that
layout for 50.5 minutes. Its verdict is SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable. The summary
and the worst hold path are in ``runs/06_signoff.txt``, and the figures in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 920 s
   PASS  drc          3 of 3 items passed, 2913 s
   PASS  mutants      2 of 2 items passed, 3010 s
   SIGNOFF PASS pdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first form of the verdict change stopped every result of the next subframe
while the held grant waited for a free queue word. Its layout passed the 19
layout, logic and timing checks in a partial run (``--only``, without the
function checks, DRC and LVS), but the verdict unit bench then showed the sleep
request up to 172 cycles late behind such a wait with ``dci_ready`` low. The
verdict now takes failing results during the wait, and the layout above was
built from that RTL.

The project's own checks (``make own-checks``) passed on the same layout: scan
shift through all 9 chains (12,328 flops), four-state outputs in 4 cases, SLVT
share 3.91%, clock skew and insertion with the SRAM clock pins, the latency
bounds (8,401 and 2 cycles), the floorplan and scan check, and the new
gated-reset check (6,111 register bits behind 7 clock gates).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Verdict
     - SIGNOFF FAIL (stale pending rows)
     - SIGNOFF PASS
   * - Setup slack, SS, ``func`` / ``shift``
     - +73.1 / +868.1 ps
     - +85.4 / +853.5 ps
   * - Hold slack, worst
     - +6.4 ps (FF)
     - +2.2 ps (FF, ``scan_in[2]`` to the first flop of its chain)
   * - Clock skew / latency
     - 30.4 / 294.1 ps
     - 24.0 / 312.3 ps
   * - Port-register skew
     - 14.9 ps
     - 15.7 ps
   * - Static IR drop, VDD
     - 1.69%
     - 1.57%
   * - DRC markers beyond stock blocks / router markers
     - 0 / 0
     - 0 / 0
   * - Synthesized / placed cells
     - 60,333 / 70,313
     - 60,391 / 69,173
   * - Power, workload at TT (SRAMs)
     - 61.4 mW (47.5)
     - 61.1 mW (47.5)
   * - Wire length
     - 474,770 um
     - 457,094 um
   * - Mutants, all / control
     - 86.7% / 90%
     - 86.7% / 90%

Global routing ended with 3 tracks of overflow on 3 gcell edges, and the
repair after it left 35, which detailed routing resolved with no violation
(router markers 0, sign-off routing check passed).

What the run did not judge, in its own notes: the DRC deck ran on 107 of the
die's 532 windows, and 91,292 markers in 17 rules that stock blocks also break
were not judged. 1,001 of 38,345 compare points of the RTL check rest on 20,000
random cycles rather than a proof. The SRAM views are typical only and have no
layout, so timing, power and IR figures that touch them are estimates. The
worst hold slack is a ``func``-mode path from a scan input port, 2.2 ps above
zero, which leaves little room for a chip-level timing that reads a block's
hold a few picoseconds worse than the block alone.

``runs/routed.png`` is the routed picture of this layout (``make final``),
scaled to 900 pixels wide with ImageMagick.

.. image:: routed.png
