Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C) with 5%
OCV and 30 ps setup uncertainty; hold is the worst of SS and FF. Records are in
this folder under the run's number. Runs 01 to 08 belong to release 1.0, runs 09
to 11 to release 1.1, the sleep-control ECO on the final database of release 1.0.
Run 12 rebuilt both releases beside the derivative, runs 13 to 16 belong to
the three-engine derivative ``pdcch3`` (release 2.0), runs 17 and 18 to
release 2.1, the read-back change in metal on release 2.0's final layout,
runs 19 to 21 to the speed grade ``pdcch_fast`` at 904.224 ps, which is not
released, run 22 to release 1.2 and run 23 to release 2.2, the three mends laid
out afresh, run 24 to the speed grade on release 1.2's units, and run 25 to the
release run of releases 1.2 and 2.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Outcome
   * - 01
     - synthesis
     - -190.8 ps (ideal clocks)
     - -54,036 ps (synthesis report)
     - not timed
     - n/a
     - n/a
     - 8,901.7 um2 cells, 60,333 cells
     - ``NUM_ENGINES`` stays 2; outline sized from this area
   * - 02
     - detailed placement
     - +71.9 ps (ideal clocks)
     - 0
     - not timed
     - 0 (trial global route)
     - not run
     - 10,045.5 um2 cells, 62,499 cells
     - placed timing within the stage's bound
   * - 03
     - routed GDS, whole sign-off
     - +49.2 ps
     - 0
     - +3.7 ps
     - 0
     - 7 (M6.W.2)
     - 49,675.1 um2 die, 70,837 placed cells
     - SIGNOFF FAIL: crossings, electrical, clocks, drc, mutants, record
   * - 04
     - routed GDS, whole sign-off
     - +56.4 ps
     - 0
     - -6.6 ps (removal, shift)
     - 0
     - 0
     - 49,675.1 um2 die, 70,125 placed cells
     - SIGNOFF FAIL: ir (3.46%), slack (removal in shift), clocks (one pin's slew)
   * - 05
     - routed GDS, whole sign-off (commit 02e5cb8)
     - +73.1 ps
     - 0
     - +6.4 ps
     - 0
     - 0
     - 49,675.1 um2 die, 70,313 placed cells
     - every check passed; verdict FAIL only on three stale pending rows, since removed
   * - 06
     - routed GDS, whole sign-off (commit b671b99)
     - +85.4 ps
     - 0
     - +2.2 ps
     - 3 tracks at global route, 35 after its repair; detailed route clean
     - 0
     - 49,675.1 um2 die, 69,173 placed cells
     - SIGNOFF PASS, own checks passed
   * - 07
     - routed GDS, whole sign-off (layout from a clean checkout of 8138a72, run from fd950c6)
     - +70.7 ps
     - 0
     - +9.6 ps (FF), +25.6 ps (SS)
     - 1 track at global route, 31 after its repair; detailed route clean
     - 0
     - 49,675.1 um2 die, 66,662 placed cells
     - SIGNOFF PASS with the die-area goal, own checks passed; 32.6 mW
   * - 08
     - release run (``--release``) on run 07's build, checkout at 571c981
     - +70.7 ps
     - 0
     - +9.6 ps (FF), +25.6 ps (SS)
     - as run 07
     - 0
     - 49,675.1 um2 die, 66,662 placed cells
     - SIGNOFF PASS, 30 checks with the record; release 1.0
   * - 09
     - ECO stage on run 07's final database, and sign-off of the ECO without the function checks, DRC and LVS
     - +70.7 ps
     - 0
     - +9.5 ps (FF), +25.6 ps (SS)
     - incremental route of the new cells' nets
     - not run
     - 49,675.1 um2 die, 66,683 placed cells (21 added, 0 moved)
     - 20 checks passed; trial of release 1.1's layout
   * - 10
     - whole sign-off of the ECO (``make eco-signoff ECO_SIGNOFF_FLAGS=--record``) on the same layout
     - +70.7 ps
     - 0
     - +9.5 ps (FF), +25.6 ps (SS)
     - as run 09
     - 0
     - 49,675.1 um2 die, 66,683 placed cells
     - SIGNOFF PASS, 29 checks; own checks passed; figures recorded
   * - 11
     - release run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of b0d624b, release 1.0 then the ECO
     - +70.7 ps (both)
     - 0
     - +9.6 ps (1.0), +9.5 ps (ECO) at FF; +25.6 ps at SS
     - as runs 07 and 09
     - 0
     - 49,675.1 um2 die, 66,662 (1.0) and 66,683 (ECO) placed cells
     - SIGNOFF PASS for both configurations, 30 checks each with the record; release 1.1
   * - 12
     - ``make signoff`` from a clean checkout of 8d647f2, release 1.0 then the ECO; ECO own checks and proof again after the fix of 730677d
     - +70.7 ps (both)
     - 0
     - +9.6 ps (1.0), +9.5 ps (ECO) at FF; +25.6 ps at SS
     - as runs 07 and 09
     - 0
     - 49,675.1 um2 die, 66,662 (1.0) and 66,683 (ECO) placed cells
     - SIGNOFF PASS for both; final DEF and netlist of both equal to runs 07 and 10; found the ECO's floorplan check re-laying out the patched RTL
   * - 13
     - derivative: synthesis and detailed placement (RTL cf35c13)
     - +69.6 ps (ideal clocks)
     - 0
     - not timed
     - 1 track on 1 gcell edge (trial global route)
     - not run
     - 56,687.0 um2 die (291.600 x 194.400 um), 74,622 synthesized and 76,935 placed cells
     - placed timing within the bound; outline sized at 51.87%
   * - 14
     - derivative: routed GDS from a clean checkout of 913ba91, whole sign-off (``--record``) and own checks
     - +64.1 ps (``func``), +806.8 ps (``shift``)
     - 0
     - +9.4 ps (FF), +24.6 ps (SS)
     - 7 tracks at global route, 42 after its repair; detailed route clean
     - 0
     - 56,687.0 um2 die, 85,645 placed cells
     - SIGNOFF PASS, 28 checks (no die-area goal yet); own checks 8 of 8; 36.5 mW
   * - 15
     - derivative with 850 spare gates: layout in the working build, sign-off without the function checks (``--record``)
     - +74.3 ps (``func``), +817.6 ps (``shift``)
     - 0
     - +8.6 ps (FF), +25.4 ps (SS)
     - 8 edges at global route, 35 after its repair, 6 after the final full route (each by one track, none short of tracks); detailed route clean
     - 0
     - 56,687.0 um2 die (goal passed), 87,036 placed cells
     - every layout, timing and equivalence check passed; same final DEF on 4 and 8 threads; figures recorded
   * - 16
     - release 2.0: derivative from a clean checkout of 032116c, whole sign-off with ``--release`` on 918b370, own checks; releases 1.0 and 1.1 rebuilt in the same clone
     - +74.3 ps (``func``), +817.6 ps (``shift``)
     - 0
     - +8.6 ps (FF), +25.4 ps (SS)
     - as run 15 (same final DEF)
     - 0
     - 56,687.0 um2 die, 87,036 placed cells
     - SIGNOFF PASS, 30 checks, record 17 of 17, goals 3 of 3; 1.0 and ECO final DEF and netlist equal to runs 07 and 10
   * - 17
     - release 2.1: read-back change with eight spare gates on release 2.0's final DEF in the working build, changed nets on M2 and M3, sign-off of the recorded figures (``--record``) and own checks
     - +74.3 ps (``func``), +817.6 ps (``shift``)
     - 0
     - +8.6 ps (FF), +25.4 ps (SS)
     - 20 nets rerouted in a scratch DEF, no router marker on them
     - 0 markers new against release 2.0 in the 5 crossed windows (flow deck); 4 of M4.S.5 in the first attempt on M4
     - 56,687.0 um2 die, 87,036 placed cells (none added, removed, moved or resized)
     - frozen 17 of 17, goals 8 of 8, slacks equal to run 16; own checks passed after the floorplan check learned the change list; figures recorded
   * - 18
     - release 2.1: release 2.0 and the ECO from a clean clone of 078b43b, whole sign-off with ``--release``, own checks; releases 1.0 and 1.1 rebuilt in the same clone
     - +74.3 ps (``func``), +817.6 ps (``shift``)
     - 0
     - +8.6 ps (FF), +25.4 ps (SS)
     - as run 17 (same final DEF)
     - 0 beyond stock blocks; flow deck on the 5 crossed windows, 0 new markers (sign-off sampled 1 of them)
     - 56,687.0 um2 die, 87,036 placed cells (none added, removed, moved or resized)
     - SIGNOFF PASS, 30 checks, frozen 17 of 17, goals 8 of 8, record 17 of 17; own checks passed; 2.0, 1.0 and ECO final DEF and netlist equal to runs 16, 07 and 10
   * - 19
     - speed grade: trial syntheses T0 to T3 and detailed placement of T2 (RTL 4e9d706) in release 1.x's outline
     - +60.2 ps (ideal clocks), ``dci_ready`` +111.7 ps
     - 0
     - not timed
     - not run
     - not run
     - 49,675.1 um2 die (272.970 x 181.980 um), 59,793 synthesized and 61,504 placed cells
     - placed timing met; cost of each RTL change in cell area; latency and pin plan checks seen failing
   * - 20
     - speed grade: first full pass of T2 to GDS, whole sign-off and own checks
     - +24.3 ps (``func``), +748.8 ps (``shift``), worst ``dci_ready``
     - 0
     - +9.3 ps (FF), +24.5 ps (SS)
     - 3 tracks on 3 gcell edges after repair; detailed route left only the 12 notch pin markers
     - 0 beyond stock blocks
     - 49,675.1 um2 die, 69,617 placed cells
     - SIGNOFF FAIL on ``record`` only (28 passed); own checks 8 of 9, ``dci_ready`` Liberty arc 5.4 ps short; RTL change f09c5f1
   * - 21
     - speed grade at the RTL freeze (f09c5f1) in the frozen outline: layout to GDS, whole sign-off (``--record``) and own checks
     - +75.9 ps (``func``, worst ``dci_ready``), +748.3 ps (``shift``)
     - 0
     - +9.2 ps (FF), +25.4 ps (SS)
     - 22 tracks on 22 gcell edges after repair; detailed route left only the 12 notch pin markers
     - 0 beyond stock blocks
     - 49,970.3 um2 die (273.780 x 182.520 um), 61,584 synthesized and 70,870 placed cells
     - SIGNOFF PASS, 28 checks, figures recorded; own checks 9 of 9; 33.9 mW; same DEF on 4 and 6 threads
   * - 22
     - release 1.2: the mended RTL laid out afresh with release 1.1's pin plan, whole sign-off (``--record``) and own checks
     - +68.1 ps (``func``), +863.4 ps (``shift``)
     - 0
     - +8.1 ps (FF), +23.8 ps (SS)
     - 10 tracks on 10 gcell edges after repair; detailed route left only the 12 notch pin markers
     - 0 beyond stock blocks
     - 49,675.1 um2 die, 57,130 synthesized and 67,240 placed cells
     - SIGNOFF PASS, 28 checks, figures recorded; own checks 9 of 9, pin plan, equivalence; earlier layouts of the run moved the pins (before the pin plan) and had +17.6 ps (before the 20 ps repair margin)
   * - 23
     - release 2.2: the mended RTL laid out afresh with spare cells and release 2.0's pin plan, whole sign-off (``--record``) and own checks
     - +63.1 ps (``func``), +819.7 ps (``shift``)
     - 0
     - +9.2 ps (FF), +28.5 ps (SS)
     - 8 tracks on 8 gcell edges after repair; detailed route left only the 12 notch pin markers
     - 0 beyond stock blocks
     - 56,687.0 um2 die, 74,537 synthesized and 87,059 placed cells
     - SIGNOFF PASS, 28 checks, figures recorded; own checks 9 of 9, pin plan, equivalence
   * - 24
     - speed grade on release 1.2's units: layout with the ``dci_ready`` aim, whole sign-off (``--record``) and own checks
     - +37.7 ps (``func``, combiner interpolation), +743.8 ps (``shift``)
     - 0
     - +9.2 ps (FF), +23.6 ps (SS)
     - 30 tracks on 29 gcell edges after repair; detailed route left only the 12 notch pin markers
     - 0 beyond stock blocks
     - 49,970.3 um2 die, 59,981 synthesized and 70,287 placed cells
     - SIGNOFF PASS, 28 checks, figures recorded; own checks 10 of 10; the layout without the aim had left the ``dci_ready`` Liberty arc 11.4 ps over its share
   * - 25
     - release run of releases 1.2 and 2.2: ``make signoff`` with ``--release`` from a clean clone of c94ecea
     - as runs 22 and 23
     - 0
     - as runs 22 and 23
     - as runs 22 and 23
     - 0 beyond stock blocks
     - final DEF and netlist of both equal to runs 22 and 23
     - SIGNOFF PASS for both (29 checks each, record 17 of 17), own checks, unit benches, pin plans and equivalence passed; make exit 0
