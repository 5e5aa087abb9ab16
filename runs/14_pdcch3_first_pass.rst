Run 14: derivative first full pass
==================================

A clean clone of commit 913ba91 ran ``make eco-tree pdcch3-final`` (the
release 1.1 copy, the derivative's synthesis and layout to GDS, picture and
views, 764 s) and then ``make pdcch3-signoff PDCCH3_SIGNOFF_FLAGS=--record``:
the whole ``signoff run signoff/pdcch3.toml -j 4 --record`` and the
derivative's own checks. The derivative's RTL is that of commit cf35c13. The
layout's final DEF and netlist equal those that the working build made from
the same commit, byte for byte.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (flow, SS)
     - Hold SS / FF
     - ``acs_loop`` (engine 0 / 1 / third)
   * - Detailed placement
     - 76,935
     - +69.6 ps
     -
     - +156.7 / +151.0 / +153.6 ps
   * - Clock tree (skew 15.1 ps)
     -
     - +84.6 ps
     - +13.1 / +8.0 ps
     - +144.9 / +144.5 / +142.7 ps
   * - Global route
     -
     - +55.2 ps
     -
     -
   * - Detailed route
     -
     - +64.5 ps
     -
     -
   * - Final, after 35 hold buffers
     - 85,645
     - +64.5 ps
     - +24.7 / +10.0 ps
     - +147.7 / +146.7 / +146.9 ps

- Global route ended with 7 tracks of overflow on 7 gcell edges before its
  repair and 42 on 41 edges after it, each edge with free tracks beside it.
  Detailed routing left no violation beyond the 12 notch-edge port markers
  that release 1.0 also has.
- Scan: eight ``clk`` chains of 1,962 or 1,963 flops and the ring chain of
  129, 15,829 flops.
- Local density of the final layout: short arm 31.8% (bound 40%), third unit
  47.7% (bound 50%).
- The layout took 764 s on 4 threads, about 10 minutes like release 1.0's.

Sign-off
--------

The whole run took about 2 hours 15 minutes with 4 jobs, while CI and other
runs shared the machine::

    SIGNOFF PASS pdcch3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's locked limits do not hold the outline yet, so no die-area
goal was judged, and with ``--record`` the main figures were written to
``runs/signoff.csv`` rather than compared. Nothing failed, so
``signoff/pending`` holds no row of the derivative.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
   * - Setup, SS, ``func`` / ``shift``
     - +64.1 ps / +806.8 ps
   * - Hold, SS, ``func`` / ``shift``
     - +24.6 ps / +24.6 ps
   * - Hold, FF, ``func`` / ``shift``
     - +9.4 ps / +9.4 ps
   * - Clock skew, port-register skew
     - 21.0 ps / 8.2 ps
   * - Power at TT, workload
     - 36.52 mW, of it 27.04 mW in the SRAMs (estimate)
   * - Static IR drop, VDD (VSS), 2.5 mW in each of ten SRAMs
     - 1.08% (1.20%)
   * - Placed cells, synthesized cells
     - 85,645, 74,622
   * - Die area
     - 56,687.0 um2
   * - Wire length
     - 579,883 um
   * - DRC, stock markers not judged
     - 0, 115,362
   * - Coverage, lines and branches
     - 99.69%, 98.95%
   * - Mutants, all and control
     - 93.3 (28 of 30)%, 90 (18 of 20)%
   * - Bench, largest verdict latency
     - 6,663 cycles

Sign-off's ``acs_loop`` group has +152.0 ps at SS, with the worst path in the
third engine (``u_engine_third.g_acs[46]``). The ``rtl`` check rests 1,320
of 48,933 compare points on 20,000 random cycles, most of them the
de-rate-matchers' ``rank_nulls`` registers (release 1.x: 1,020 of 38,354).
Gate-level simulation passed every run on the synthesized and the final
netlist from random and all-ones starts.

Own checks
----------

``make pdcch3-own-checks`` on the same layout passed all checks::

    PASS decoder_tb 1637 ms FIGURE decode_cycles_44 3826
    PASS verdict_tb 533 ms
    PASS scan-shift (9 chains, 15829 flops)
    PASS xcheck (4 cases)
    PASS slvt-share 0.80% (limit 28%)
    PASS clock-skew
    PASS latency (verdict 6663 cycles, sleep 1 cycles, 44 decodes 3826 cycles)
    PASS pdcch3-floorplan-check
    PASS gated-reset (12858 gated flop bits behind 68 clock gates, 23 s)
    PASS pdcch3-liberty-budgets
    8 passed, 0 failed

The clock check measured 15,702 ``clk`` registers with an insertion of 324.9
to 349.8 ps at SS, 24.9 ps of skew against a bound of 101.7 ps.

Not judged
----------

- The DRC deck ran on 120 of the die's 600 windows, and 115,362 markers in 16
  rules that stock blocks also break were not judged (release 1.0: 15 rules).
- The SRAM views are typical only, so power, IR drop and paths that touch the
  SRAMs are estimates.
- The mutation check ran on the bench of commit 913ba91. The ``erasures``
  case, added after it, catches survivor 107 (control logic 19 of 20 in a
  later function run); the other three survivors are explained in the design
  review.
- The derivative has no committed views and no hand-off set yet, so
  ``rebuilt`` is not applicable.

.. image:: pdcch3_routed.png
