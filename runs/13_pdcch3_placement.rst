Run 13: derivative synthesis and first placement
================================================

The three-engine derivative ``pdcch3`` from its RTL at commit cf35c13 through
synthesis (``make pdcch3-synth``), floorplan, power grid, scan swap,
timing-driven global placement, chain stitching and detailed placement with
repair (``make pdcch3-place``), at SS with 5% OCV, 30 ps uncertainty, scan flops
and clock gates, and ideal clocks. The stage scripts are release 1.0's, with
the derivative's settings, floorplan and global placement scripts.

Synthesis
---------

Synthesis gives 74,622 standard cells against the plan's 75,000, with 15,833
flip-flops and 11,161.9 um2 of cells (release 1.0: 56,789 cells, 12,332 flops).
The worst slack of the synthesis report, with ideal clocks and wires by
fan-out, is -50.9 ps in the SFBC combiner, which the derivative does not change,
and the synthesis estimate of the layout meets the clock by 2 ps::

    Note: [FLOW-040] 74632 cells, 15833 of them registers, area 24233.3; the clock of 1017 ps is
    met with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Outline
-------

The L was sized from this netlist at 52% utilization: 11,161.9 um2 of cells and
13,342.6 um2 of macros need an L of 47,123.8 um2, so ``H`` = 194.16 um, rounded
up to 360 row pairs. The bounding box is 291.600 x 194.400 um (56,687.0 um2),
the L area 47,239.2 um2 and the starting utilization 51.87%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS
     - TNS
     - ``acs_loop`` (engine 0 / 1 / third)
   * - Synthesis (ideal clocks, fan-out wires)
     - 74,622
     - -50.9 ps
     -
     - +104.5 / +112.0 / +106.0 ps
   * - Global placement
     -
     - +64.5 ps
     - 0
     -
   * - After stitching
     -
     - +55.0 ps
     - 0
     -
   * - Detailed placement and repair
     - 76,935
     - +69.6 ps
     - 0
     - +156.7 / +151.0 / +153.6 ps

- The placed WNS of +69.6 ps meets the specification's bound for this stage (no
  worse than -51 ps, 5% of the period). No long path had to go back to the RTL.
  The worst paths are in the combiner and the deinterleaver, as in release 1.0.
- A trial global route after detailed placement ended with 1 track of overflow
  on 1 gcell edge.
- The floorplan and scan check passed on the placed DEF (``make
  pdcch3-floorplan-check``). From its report::

      PASS  starting utilization at the freeze 51.87% (24504.4 um2 with macros)
      PASS  third survivor by survivor   east edge 177.680, survivor west edge 177.680, bottom gap 0.576 um, N, pins west
      PASS  keep-outs                    12 gaps under 14 um, 0 with open rows, 0 fixed cells and 0 movable cells over blockages
      PASS  short arm density            30.7% (2900.7 um2 of cells)
      PASS  third unit density           45.6% (2746.1 um2 of cells), limit 50%
      PASS  third unit in its rows       3370 of 3370 registers (100.0%)
      PASS  chain 0                      clk, 1962 flops, true end to end
      PASS  chain 8                      ring_clk, 129 flops, true end to end
      PASS  every scan flop chained      15829 of 15829

- The check failed, as it should, on a settings file with the third unit's
  density bound at 40% (``third unit density``), on a DEF with
  ``u_survivor_third`` flipped so that its pins face east (``third survivor by
  survivor``), and on a settings file without the third unit's cell patterns
  (exit 2, settings unreadable).
- The flow through global placement stopped, as it should, on each of an SDC
  query that matches nothing, an unconstrained endpoint (``sleep_req`` without
  its delays), overlapping macros and a disconnected VDD pin.
- The equivalence checker proved the synthesized netlist (69 s) and the placed,
  scan-stitched netlist (about 60 s) equal to the RTL, and reported
  NOT-EQUIVALENT for a netlist with the inverter on ``ring_out_data[3]``
  replaced by a buffer.
- ``signoff run signoff/pdcch3.toml --early`` on the placed DEF: SIGNOFF
  PARTIAL, lock, taps, exceptions, constrained and sdc passed.

Two findings shaped the settings. Tcl drops the backslash when it reads a list,
so release 1.0's region pattern ``^u_survivor\.`` also matches ``u_survivor_``;
this is harmless in release 1.0, which has no such instance, but it pulled the
third survivor's read register into the short arm, so the derivative's patterns
write the dot as ``[.]``. The router's placer treats every region kind as a
fence and gives repair buffers no group, so the third unit's fence guides
global placement only and is removed after it, and the floorplan check then
bounds the unit's density and holds its registers in its rows.

Not judged at this stage: hold, the shift mode and the clock tree.

.. image:: pdcch3_placed.png
