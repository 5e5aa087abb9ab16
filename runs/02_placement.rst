Run 02: first placement on the L floorplan
==========================================

The flow from the run 01 netlist through floorplan, power grid, scan swap,
timing-driven global placement, chain stitching and detailed placement with
repair, at SS with 5% OCV, 30 ps uncertainty, scan flops and clock gates, and
ideal clocks.

Outline
-------

The L was sized from the netlist at 52% utilization, cells plus macros over the
L area: a bounding box of 272.970 x 181.980 um (W = 1.5 H), an L area of
41,395.9 um2, 8,901.7 um2 of cells and 12,640.3 um2 of macros (52.04%).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS
     - TNS
     - ``acs_loop``
     - SLVT
   * - Global placement
     - 62,410
     - +71.0 ps
     - 0
     - +192.0 ps
     - 1.87%
   * - After stitching
     -
     - +54.2 ps
     - 0
     -
     - 1.87%
   * - Detailed placement and repair
     - 62,499
     - +71.9 ps
     - 0
     - +187.5 ps
     - 1.93%

- A trial global route showed no overflow at 11.8% usage. The tightest gcell, at
  (177, 2) um by the south edge of the short arm, was 116% full.
- The short arm holds 17,395 cells (engines, verdict, DCI and sleep ports) at
  34.8% local density, under the 40% bound.
- Eight ``clk`` chains of 1,525 flops and one ``ring_clk`` chain of 127; no chain
  ends on a synchronizer's first stage (52 first stages found).
- The de-rate-matchers, at about 18,000 cells together, overfilled a placement
  guide beside the LLR store (101%), so the guide was removed and the placer
  was left to place them. Engine 0's de-rate-matcher sits in the northeast of
  the tall arm.

The placed WNS of +71.9 ps (timing excerpt in 02_placement_timing.txt) meets the specification's bound for this stage
(no worse than -51 ps). Hold, the shift mode and the clock tree are not judged at
this stage.

.. image:: placed.png
