Run 15: derivative with spare cells, closed in the working build
================================================================

The derivative's layout gained a spare cell stage (``6_spares``) between
detailed placement and the clock tree, and its global route stage gained a
final full route after the repairs. The working build ran the derivative's
flow from detailed placement to GDS with the RTL of commit cf35c13 and the
outline of the freeze unchanged. The stages before the spares are those of
run 14. The layout was then repeated from the clock tree on, once with 8 and
once with the default 4 threads, and gave the same final DEF
(``f294c51e...``) and netlist (``9e31df28...``) each time. Sign-off ran on
that layout without the function checks, which wait for the bench changes of
the release (run 16).

Spare cells
-----------

.. code-block:: text

   spare cells avoid 10 macros, 4 macro channels and 12 blockages
   spare clusters: 85 on a grid of 18.36 x 18.36 um
   spare cells: 850 in 85 clusters, 85 tie cells, 46 clusters moved by legalization, worst 0.70 um

The first layout kept clusters clear of the macros' halo only at the grid
point. Legalization then moved two cells of one cluster up to 0.70 um into the
pilot table's halo, and the floorplan check failed::

    FAIL  spare places                 2 cells in a halo, channel or the notch, first spare_x062_y084_oai21x1

The stage now grows every area to avoid by 2.16 um (eight rows), which left 85
of the 88 clusters that the same pitch gave before. The check's other spare
rules were seen to fail on two edited copies of the final DEF: with one input
taken off its tie net (``spare_x007_y009_nand2x1/B not tied``) and with one
spare cell removed (``84 of 85 clusters``).

The floorplan check on the final DEF (``--spares``)::

    placed utilization         57.1% (cells 13634.7 and macros 13342.6 um2 over L 47239.2 um2; taps and fillers 18290.3 um2 more)
    PASS  starting utilization at the freeze 51.87% (24504.4 um2 with macros)
    PASS  starting utilization now     51.87% from the netlist (24504.4 um2 with macros)
    PASS  short arm density            32.2% (3039.6 um2 of cells)
    PASS  third unit density           48.4% (2916.3 um2 of cells), limit 50%
    PASS  spare clusters complete      85 of 85 clusters hold INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 AO22x1 and TIELOx1
    PASS  spare cell count             850 spare gates and 85 tie cells, 0.98% of 87036 placed cells, within 0.80% to 1.25%
    PASS  spare inputs tied, outputs open 0 faults
    PASS  spare places                 0 cells in a halo, channel or the notch
    PASS  spares in both arms          25 clusters in the short arm, 60 in the tall arm, 20 of them in the third unit's rows

Of the densities, the spares add 27.0 um2 in the short arm (0.3 points) and
21.6 um2 in the third unit (0.3 points). The third unit's density rose from
47.7% to 48.4%, of which 0.4 points come from more hold buffers.

The equivalence check of the final netlist (``make pdcch3-equivalence-final``,
scan held off and its outputs removed) ended EQUIVALENT in 63 s. It collected
1,622 compare points (92 outputs, 1,326 macro pins, 204 register inputs on
either side of the boxes) and dropped no instance. The spares feed no compare
point, because their inputs are constant and their outputs drive nothing, so
they are outside every cone that the proof covers.

Global route
------------

Run 14's global route ended with 7 edges over the derated capacity after its
first route and 41 after the repairs. The repairs on global routes (1,799 hold
buffers and 1,114 resized cells in run 14) are routed incrementally, which
reroutes only the nets that change and leaves the others where the new cells
crowd them. The stage now routes the repaired placement again in full.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 14
     - Run 15
   * - First route (edges over the derated capacity / short of tracks)
     - 7 / 0
     - 8 / 0
   * - After the repairs, incremental
     - 41 / 0
     - 35 / 0
   * - After the final full route
     - (not run)
     - 6 / 0

The six edges that remain each exceed the 25% derated capacity by one track,
and all have free tracks. All six lie in or beside a gcell that an M7 strap
crosses (straps at x = 116.64, 138.24, 240.84 and 251.64 um), where the
strap's via stacks down to the M2 rails take tracks on M3 to M6 at every rail.
On run 14's repaired placement, a full route with a derate of 0.22 or 0.20 in
place of 0.25 still left three such edges, so the cause is the power grid's
via stacks and not the repair settings. The grid is release 1.x's, and changing it
was not tried in this run, so detailed routing still starts with six edges
over the derated capacity (none short of tracks). It finished with no
violation beyond the 12 notch-edge port markers that release 1.0 also has.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (flow, SS)
     - Hold SS / FF
   * - Detailed placement
     - 76,935
     - +69.6 ps
     -
   * - Spare cells
     - 77,870
     - +69.6 ps
     -
   * - Clock tree (skew 12.4 ps)
     - 85,368
     - +71.9 ps
     - +10.1 / +8.0 ps
   * - Global route, after repair and the full route
     - 87,004
     - +62.2 ps
     - +23.9 / +8.3 ps
   * - Detailed route
     - 87,004
     - +67.1 ps
     - +19.8 / +5.9 ps
   * - Final, after 32 hold buffers
     - 87,036
     - +67.1 ps
     - +27.1 / +10.0 ps

The flow's ``acs_loop`` slack on the final layout is +145.3, +144.1 and
+142.3 ps for engines 0, 1 and the third (run 14: +147.7, +146.7, +146.9 ps).
The layout took about 7 minutes on 8 threads from the spare stage on.

Sign-off on the working build
-----------------------------

Two partial sign-off runs on this layout took every check but the function
checks (``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``), whose
bench was being changed: ``--only slack,electrical,placement,routing`` and
then, with ``--record``, the remaining layout, timing and equivalence checks.
Every check passed. The goal on the measured verdict latency reported an error
because the bench did not run, and the die-area goal passed::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  slack        48 of 48 items passed, 1665 s
    PASS  ir           2 of 2 items passed, 2848 s
    PASS  drc          3 of 3 items passed, 4349 s
    ERROR goals        2 of 3 items passed, 0 s
            error bench_max_verdict_cycles: this run measured no figure bench_max_verdict_cycles; ...
    SIGNOFF FAIL pdcch3 (not signed off): 22 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record; not run: design, bench, coverage, mutants, gatesim, routing

A third partial run, ``--only routing --record``, added the wire length to
the record. The record in ``runs/signoff.csv`` now holds these runs' figures,
and the bench's figures of run 14, which the changed bench reproduces
(``make pdcch3-function`` after the bench changes: 5,267 cycles on the
workload, two double-pass rounds).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup, SS, ``func`` / ``shift``
     - +64.1 / +806.8 ps
     - +74.3 / +817.6 ps
   * - Hold, SS, ``func`` / ``shift``
     - +24.6 / +24.6 ps
     - +25.4 / +25.4 ps
   * - Hold, FF, ``func`` / ``shift``
     - +9.4 / +9.4 ps
     - +8.6 / +8.6 ps
   * - ``acs_loop``, SS
     - +152.0 ps
     - +149.1 ps (third engine)
   * - Clock skew, port-register skew
     - 21.0 / 8.2 ps
     - 21.5 / 10.3 ps
   * - Power at TT, workload
     - 36.52 mW
     - 36.70 mW, 27.04 mW of it in the SRAMs (estimate)
   * - Static IR drop, VDD / VSS
     - 1.08% / 1.20%
     - 1.59% / 1.02% (estimate)
   * - Placed cells
     - 85,645
     - 87,036, with 850 spare gates and 85 tie cells
   * - Cell area
     - 13,499.3 um2
     - 13,634.7 um2
   * - Die area (goal 56,686.9 to 56,687.2 um2)
     - 56,687.0 um2 (no goal yet)
     - 56,687.0 um2, goal passed
   * - DRC, stock markers in 16 rules
     - 0, 115,362
     - 0, 114,919

No slack fell by more than 10 ps. The worst hold at FF moved from a scan
input to the port path ``sf_number[0]`` into ``u_subframe_control``, 0.8 ps
lower, and the worst setup path at SS is now in the SFBC combiner
(``operand_r`` to ``product``), 10.2 ps better than run 14's. The VDD drop
rose to 1.59%, with its worst point at a hold buffer (``hold11300``) at x =
0.9 um, y = 105.6 um, on the west edge below the first bank, where run 14's
layout had no such cell. It stays under the 3% bound.

Stock DRC rules
---------------

The derivative's markers fall in the same 16 rules as in run 14. Against
release 1.0's 15 (run 12), the two lists differ by three rules, not one: the
derivative has ``LIG.SDT.S.8`` (2 markers) and ``V1.S.4`` (6 markers), and no
``GATE.S.1``, where release 1.0 had 22.

.. list-table::
   :header-rows: 1

   * - Rule
     - Derivative
     - Release 1.0
     - Where and what draws them
   * - ``LIG.SDT.S.8``
     - 2
     - 0
     - Inside the two flops of ``u_reset_sync`` (window 49), drawn by the
       kit's own layout of ``DFFASRHQNx1``
   * - ``V1.S.4``
     - 6
     - 0
     - Two in each ``u_reset_sync`` flop and one in each ``u_ring_reset_sync``
       flop (window 99), the cell's own V1 shapes
   * - ``GATE.S.1``
     - 0
     - 22
     - In release 1.0, at the left edges of an ``AO332x1`` and an ``OA332x1``
       where they abut a buffer and a tap cell

The four reset synchronizer flops are the only ``DFFASRHQNx1`` cells, and the
deck gives one ``LIG.SDT.S.8`` and two ``V1.S.4`` markers on a lone instance
of the cell, upright or mirrored. Release 1.0 holds the same four flops, but
none of its 107 sampled windows covered them. A clip of its final GDS around
them gives the same 4 and 8 markers as the same clip of the derivative. So the
rule that the derivative adds comes from which windows the check samples, not
from a change of layout. Where the other 14 rules' markers lie, and whether the
derivative has a ``GATE.S.1`` abutment outside its sampled windows, was not
checked.

Not judged
----------

- The function checks did not run on this layout here. They run in the
  release run (run 16).
- The DRC deck ran on 120 of the die's 600 windows, and the 114,919 stock
  markers were not judged.
- Six gcell edges stay over the derated capacity after global routing (see
  above).
- The SRAM views are typical only, so power, IR drop and paths that touch the
  SRAMs are estimates.

.. image:: pdcch3_release.png
