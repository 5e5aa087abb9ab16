Run 21: speed grade at the RTL freeze
=====================================

The frozen RTL (commit f09c5f1, with the dci_ready candidates kept) in the
frozen outline (commit 716bdcf), from synthesis to GDS and views (``make
pdcch-fast-final``, 4 threads, 525 s), then the whole sign-off with
``--record`` (``signoff run signoff/pdcch_fast.toml -j 4 --record``, 5,530 s)
and the project's own checks (``make pdcch-fast-own-checks``, 1,022 s). The
synthesized netlist equals trial T3 of run 19 byte for byte. The same netlist
laid out with 6 threads beforehand (``build/pdcch_fast/flow_t4``) gave the
same placed and final DEF and final netlist by sha256, so the thread count
does not change the layout.

Outline
-------

The netlist of the freeze has 9,022.6 um2 of cells and 12,640.3 um2 of macros.
At 52% that needs an L of 41,659.4 um2, so ``H`` = 182.56 um or 338.07 row
pairs, rounded to 338:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Run 20 (release 1.x's outline)
   * - Bounding box
     - 273.780 x 182.520 um
     - 272.970 x 181.980 um
   * - Die area
     - 49,970.3 um2
     - 49,675.1 um2
   * - Notch
     - 91.260 x 91.260 um at (182.520, 91.260)
     - 90.990 x 90.990 um
   * - L area
     - 41,641.9 um2
     - 41,395.9 um2
   * - Starting utilization
     - 52.02%
     - 52.03%

The macros, the short arm's fence, the keep-outs and the power grid are
placed by release 1.x's scripts on the new outline, with the channels of
release 1.x (14.04 um between bank pairs, 20.52 um for the de-rate-matchers).
Nothing in the placed timing or the congestion called for a change. The pins
are release 1.1's scaled by 1.00297 (``make pdcch-fast-pin-plan``: 275 pins,
names, edges, layers and order kept, worst deviation 0.024 um).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS
     - TNS
     - Hold SS / FF
   * - Synthesis (ideal clocks)
     - 61,584
     - -102.7 ps
     -
     -
   * - Detailed placement (ideal clocks)
     - 63,515
     - +64.5 ps
     - 0
     -
   * - Clock tree
     - 69,540
     - +28.8 ps
     - 0
     - +21.1 / +8.0 ps
   * - Global route
     - 70,846
     - +65.1 ps
     - 0
     - +20.5 / +8.3 ps
   * - Final (flow extraction)
     - 70,870
     - +72.7 ps
     - 0
     - +26.1 / +10.0 ps

From the speed path reports::

    6_place_detail
    worst setup                      64.5 ps  u_sfbc_combiner.operand_r[5][11]$_DFF_P_/QN -> u_sfbc_combiner.product_high[5][22]$_DFF_P_/D
    acs_loop                         77.9 ps  (engine 0 +84.9, engine 1 +77.9)
    dci_ready to registers          196.1 ps  dci_ready -> u_verdict.dci_data[22]$_DFFE_PP_/D
    11_final
    worst setup                      72.7 ps  u_sfbc_combiner.product[0][0]$_DFF_P_/QN -> u_sfbc_combiner.partial_sum[0][32]$_DFF_P_/D
    acs_loop                         75.0 ps  (engine 0 +75.0, engine 1 +82.0)
    dci_ready to registers           78.4 ps  dci_ready -> u_verdict.dci_data[49]$_DFFE_PP_/D
    DCI outputs                     185.0 ps
    sleep_req                       224.6 ps
    FFT inputs                      244.0 ps
    subframe inputs                 170.8 ps

Global routing ended with 22 tracks of overflow on 22 gcell edges (none short
of tracks) after the incremental routes of the repairs, and detailed routing
resolved it. The router's only markers are the 12 on the ports of the notch
faces, which it takes as touching the notch obstruction, as in every release
1.x layout since run 03; sign-off's routing check and DRC do not see them.

Sign-off
--------

``SIGNOFF PASS pdcch_fast: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The ``--record`` run wrote the level's 15
figures to ``runs/signoff.csv``, so ``record`` compares from the next run on.
The die-area goal is not yet among the limits, so only the verdict goal was
judged (8,402 cycles against 13,000). The excerpt is ``runs/21_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (first pass)
     - Run 21 (freeze)
   * - Setup, ``func`` SS / TT / FF
     - +24.3 / +122.5 / +171.2 ps
     - +75.9 / +158.2 / +201.2 ps
   * - Worst ``func`` path at SS
     - ``dci_ready`` to ``queue_count[1]``
     - ``dci_ready`` to ``dci_data[49]``
   * - Setup, ``shift`` SS
     - +748.8 ps
     - +748.3 ps
   * - Hold SS / FF (both modes)
     - +24.5 / +9.3 ps
     - +25.4 / +9.2 ps
   * - ``dci_ready`` Liberty arc at SS (share 364.2 ps)
     - 369.7 ps used, 5.4 ps short
     - 323.7 ps used, 40.5 ps to spare
   * - Clock insertion at SS, tree skew, port register skew
     - 288 ps mean, 24.5 ps, 11.7 ps
     - 311 ps mean, 23.7 ps, 9.7 ps
   * - Static IR drop VDD / VSS
     - 2.11% / 1.24%
     - 1.98% / 0.94% (estimate)
   * - Power, workload at TT
     - 33.9 mW (24.5 mW SRAMs)
     - 33.9 mW (24.5 mW SRAMs, 1.29 mW leakage; estimate)
   * - Placed cells, cell area, SLVT share
     - 69,617, 10,840.0 um2, 2.55%
     - 70,870, 10,930.8 um2, 5.16%
   * - Wire length
     - 469,173 um
     - 484,423 um
   * - DRC, LVS
     - 0 beyond stock blocks (92,483 stock markers), clean
     - 0 beyond stock blocks (91,425 stock markers in 15 rules, 107 of 532
       windows), 0 opens of 77,175 nets, 0 shorts
   * - Coverage, mutants
     - 99.87% / 99.07%; 96.7% / 90%
     - 99.87% / 99.07%; 96.7% (29 of 30) / 90% (18 of 20)
   * - RTL check, compare points on random cycles
     - 1,216 of 39,554
     - 1,298 of 39,554

The three survivors are again release 1.x's own in unchanged units, with the
reasons in the design review (section Surviving mutants).

Own checks
----------

``make pdcch-fast-own-checks``: 9 of 9 passed, with the unit benches (3 of 3)
first::

    PASS scan-shift (9 chains, 12728 flops)
    PASS xcheck (4 cases)
    PASS slvt-share 5.16% (limit 28%)
    PASS clock-skew
    PASS latency (verdict 8402 cycles, sleep 2 cycles, 44 decodes 5565 cycles)
    PASS pdcch-fast-floorplan-check
    PASS gated-reset (10496 gated flop bits behind 58 clock gates, 27 s)
    PASS pdcch-fast-liberty-budgets
    PASS pdcch-fast-pin-plan

From the Liberty arcs and the clock skew check::

    input setup      SS        510.0    364.2      -4.9      328.6    323.7     40.5  dci_ready
    clk: 12601 registers, insertion min 317.8 ps max 342.4 ps mean 330.2 ps, skew 24.7 ps (limit 101.7)

The latency in time: the verdict of the ``worst`` run comes 8,402 cycles after
the last control RE, 7,597.3 ns at 904.224 ps, against 8,401 cycles or
8,545.9 ns for release 1.1, so 948.6 ns (11.1%) sooner.

Not checked
-----------

- The views were written and their Liberty arcs checked, and ``make
  pdcch-fast-handoff`` gathered the hand-off set from this layout afterwards
  (its timing sessions read ``func`` SS +72.7 ps, ``acs_loop`` +75.0 ps and
  hold +26.1 ps with the flow's extraction), but no chip-level flow read them.
- Sign-off's DRC sampled 107 of 532 windows. Its RTL check rests 1,298
  compare points on random cycles. Timing, power and IR that touch the SRAMs
  are estimates from their typical-only views.
