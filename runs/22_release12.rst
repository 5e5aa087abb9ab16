Run 22: release 1.2, the three mends laid out afresh
====================================================

Release 1.1's RTL with the three mends of ``eco/mends.patch`` (commit
fcdbd63), laid out by release 1.0's flow in the frozen outline with release
1.1's pin plan (commit 4a42db1) and a setup repair margin of 20 ps (commit
c3e452a), then the whole sign-off with ``--record`` and the own checks
(``make r12-signoff R12_SIGNOFF_FLAGS=--record``). The layout takes 4 threads.

Faults and tests
----------------

* ``sf_start`` at the last result. ``verdict_done``, registered at the edge
  where ``sf_go`` rises, cleared ``sf_open`` one edge later, so the symbol
  buffer dropped every word of the new subframe. ``subframe_control`` now
  ignores ``verdict_done`` while ``sf_go`` is high. A reading of the
  estimator, combiner, deinterleaver, descrambler, scheduler, engines and the
  three verdicts found no other completion flag that the old subframe can
  register at that edge and that acts on the new subframe: each resets on
  ``sf_go`` with priority, or is reloaded before use. Before the mend the new
  control unit bench case failed (``verdict_done 0 cycles after sf_go: sf_open
  0, expected 1``, 8 errors) and so did the top bench's new phase on all three
  tops (for ``pdcch_top``: ``36 DCI words still missing 13000 cycles after the
  last symbol`` and ``sleep_req still low``, with B's ``sf_start`` at A + 5393);
  after it both pass. The window is 4 cycles before A's flagged word appears
  and 2 before its sleep request, and the phase finds it from the ports.
* Pilot at -32768. The descrambled sums reach +65536 only for two samples at
  -32768, and half of it did not fit the 16-bit table. The estimator and the
  model saturate it to 32767. Before the mend the front-end unit bench failed
  on the case ``pilot_overflow`` with 335 mismatches (pilot word 0: got
  ``80000000...``, expected ``7fff0000...``, and CFI 3 against 2); after it,
  9 of 9 unit benches pass. The case ``all_minimum`` (every sample -32768,
  ``LLR_SHIFT`` 31) drives the combiner's products to 2^30 and its sums to
  2^32, and fails with 346 mismatches on a product register one bit narrower
  in either combiner copy. No other scaled quantity overflows at -32768:

  .. list-table::
     :header-rows: 1

     * - Quantity
       - Widths
       - Extreme
     * - Pilot estimate
       - 18-bit sum, halved into 16 bits
       - +65536, now saturated
     * - Interpolation difference and product
       - 17 bits, and 30 bits keeping bits 27 to 12
       - 65,535 and 223,670,955
     * - Combining product (both copies)
       - 32 bits
       - 2^30
     * - Sums per antenna and total
       - 34 and 35 bits
       - 2^32 and 2^33
     * - LLR rounding and clip
       - 35 bits, clipped to -7..7
       - 2^33 + 2^30
     * - PCFICH correlation, deinterleaver, LLR descrambler
       - 9 bits, moves only, negation of -7..7
       - 224, none, 7

* Transfer load enable. The ring reset asserts asynchronously and was a term
  of the transfer register's load enable, so at the edge that starts an apply
  some bits could load the new set and others keep the old one while the
  request rose. The enable now comes from ``ring_clk`` flops only.
  ``make transfer-enable`` elaborates the RTL, walks the enable and data cones
  of ``u_config_sync.transfer`` and fails on a reset, a port or a flop of
  another clock. On the unmended RTL it failed for all three tops (``EN
  reaches top input ring_rst_n``); it passes on the mended ones (50 bits load
  from ``ring_clk`` flops only), and it failed on four other bad inputs
  (enable or data with a reset or a flop of the other clock, a missing
  register, a missing tool). Zero-delay simulation cannot show the split, so
  the control unit bench's new case checks only that a reset at the starting
  edge leaves a whole set.

Latency check
-------------

``make latency`` now also holds the decoder unit bench's figure for 44
decodes to 6,000 cycles (commit 7ed67ae). Release 1.0 and the release 1.1 copy
measure 5,565 cycles, and the check failed with the bound set to 5,000.
Release 1.2 measures the same: verdict 8,401 cycles, sleep request 2 cycles,
44 decodes 5,565 cycles.

Layout
------

Release 1.0's flow lays out the mended RTL afresh in release 1.x's frozen
outline. Release 1.1's own layout was an ECO on 1.0's, and a new layout is
the simpler and more certain way to a netlist that equals the mended RTL.

.. list-table::
   :header-rows: 1

   * - Layout (4 threads)
     - WNS at the flow's extraction
     - Sign-off slack (``--only slack``)
     - Outcome
   * - Release 1.1's RTL, before the mends
     - +42.0 ps
     - not run
     - the flow meets timing on a fresh layout
   * - Mends 2 and 3 only (trial)
     - +51.0 ps
     - not run
     - saturation costs no timing
   * - All three mends
     - +37.5 ps (combiner product)
     - not run
     - 230 of 277 pins moved, worst 48.3 um (``make r12-pin-plan`` failed)
   * - With release 1.1's pin plan
     - +9.4 ps (combiner to deinterleaver, 62 ps negative skew)
     - +17.6 ps, hold +8.1 ps
     - met, with little margin
   * - Setup repair margin 20 ps
     - +54.1 ps
     - +68.1 ps, hold +8.1 ps
     - kept (commit c3e452a)

The pin placer of release 1.0's floorplan chose places within each edge
region, so a new layout moved the pins; a chip that holds release 1.1 could not
take the block in its place. The speed grade's pin plan code now stands in
``flow/pin_plan.tcl``, and release 1.2's settings name release 1.1's abstract.
The setup repairs of release 1.x's flow worked to a margin of 0, which left
+9.4 ps where sign-off read +17.6 ps; a margin of 20 ps gave +54.1 ps and
359 fewer cells. Global routing after repair left 10 tracks of overflow on 10
gcell edges, none short of tracks, and detailed routing only the 12 markers of
the notch-face ports that every release 1.x layout has.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 11)
     - Release 1.2 (run 22)
   * - Synthesized cells
     - 56,920 (patched RTL)
     - 57,130 (8,599.5 um2)
   * - Placed cells
     - 66,683
     - 67,240
   * - Starting utilization
     - 51.33%
     - 51.31%
   * - Setup ``func`` / ``shift`` at SS
     - +70.7 / +871.7 ps
     - +68.1 / +863.4 ps
   * - Hold SS / FF
     - +25.6 / +9.5 ps
     - +23.8 / +8.1 ps
   * - ``acs_loop`` (flow's extraction)
     - +176.7 ps
     - +158.2 ps
   * - IR drop VDD / VSS (estimate)
     - 1.76 / 1.06%
     - 1.59 / 0.90%
   * - Power at TT (estimate)
     - 32.6 mW
     - 32.7 mW, 24.4 mW in the SRAMs
   * - Mutants all / control
     - 96.7 / 90%
     - 96.7 / 90%
   * - Coverage lines / branches
     - 99.9 / 99.1%
     - 99.87 / 98.94%

Final DEF ``5718cd7e07a94060...``, final netlist ``5367d69e51d02561...``.

Sign-off
--------

``make r12-signoff R12_SIGNOFF_FLAGS=--record`` (excerpt in
``runs/22_signoff.txt``)::

    PASS  lock         2 of 2 items passed, 0 s          (from the project root)
    PASS  slack        48 of 48 items passed, 200 s
    PASS  gatesim      24 of 24 items passed, 885 s
    PASS  drc          3 of 3 items passed, 1035 s
    PASS  mutants      2 of 2 items passed, 1190 s
    SIGNOFF PASS pdcch_r12: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks passed 9 of 9 (scan shift through 9 chains of 12,332 flops,
four-state outputs, SLVT 1.77%, clock skew, latency, floorplan, gated reset
over 10,102 bits, Liberty arcs, transfer enable), the unit benches 9 of 9,
the pin plan (275 pins, worst deviation 0.000 um) and the equivalence of the
final netlist with the mended RTL (EQUIVALENT, scan held off). The 15 figures
went into the copy's record, which the copy's next synchronization overwrote
before the make rule that copies them existed, so they were taken into
``runs/signoff.csv`` from the run's ``report.json``.

Not run or open
---------------

* No release run from a clean checkout (``make signoff`` with ``--release``).
* Hold at FF +8.1 ps, on a write data path into a bank macro.
* The saturating branch of the estimate is covered by the unit bench only;
  sign-off's coverage lists ``crs_estimator.sv`` line 200.
* Sign-off's RTL check rests 1,109 of 38,366 compare points on random cycles,
  and its DRC ran on 107 of 532 windows, with 95,741 markers in 13 stock rules
  not judged.
