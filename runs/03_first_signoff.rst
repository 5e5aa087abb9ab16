Run 03: first routed layout and the first whole sign-off run
============================================================

The first pass of every stage after placement: clock tree, global and detailed
routing, the ECO stage (no round needed), the final DEF and netlist, the GDS
merged with the kit's cells, and the hand-off views, followed by one whole
``signoff run`` in both modes (``func`` and ``shift``) on that layout. The RTL is
the frozen one (commit 9a65b7b).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS at SS
     - Hold SS / FF
     - Cells
     - SLVT
   * - Detailed placement
     - +71.9 / 0 ps
     - not timed
     - 62,499
     - 1.93%
   * - Clock tree and repair
     - +48.0 / 0 ps
     - +19.4 / +8.0 ps
     - 67,790
     - 1.79%
   * - Global route and repair
     - +25.3 / 0 ps
     - +22.1 / +8.1 ps
     - 69,314
     - 1.75%
   * - Detailed route (extracted)
     - +41.7 / 0 ps
     - +20.0 / +8.3 ps
     - 69,314
     - 1.75%

- ``clk`` insertion 334 to 347 ps at SS with 13.3 ps of tree skew; ``ring_clk``
  70 ps with 0.6 ps. The SRAM clock pins hang on the register tree.
- Global route: no gcell edge short of tracks. The router left 12 markers, all on
  ports on the notch edges, which the router takes as an obstruction; sign-off's
  own routing check found none (``router_violations`` 0).
- About 5,800 hold buffers come from the 8 ps hold margin at FF, scan paths
  included.

Sign-off
--------

``signoff run signoff/pdcch.toml -j 8``, 46 minutes: 23 checks passed and the
verdict was SIGNOFF FAIL on six.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 54 crossings with no [[crossing]] entry
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 12 ports meet logic with no buffer or pad between: dci_ready, fft_valid, ...
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 122.87 ps (at most 60), ...u_rate_dematcher.write_old[4]$_DFF_P_/CLK; 73 of 12331 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 7 of 'Max. vertical width of M6 : 640nm' at (177.06, 5.94) ...
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF FAIL pdcch (not signed off): 23 passed; failed: mutants, crossings, drc, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
   * - Setup slack, SS (``func`` / ``shift``)
     - +49.2 / +856.0 ps
   * - Hold slack, FF
     - +3.7 ps
   * - Clock skew / latency
     - 72.6 / 300.1 ps
   * - Port skew
     - 35.1 ps
   * - Power (workload, TT)
     - 61.1 mW, 47.5 of it in the SRAMs at 2.5 mW each plus Liberty
   * - Static IR drop
     - 2.64% (18.5 mV)
   * - Placed cells / synthesized cells
     - 70,837 / 60,333
   * - Die (bounding box) area
     - 49,675.1 um2
   * - Wire length
     - 481,513 um
   * - DRC markers (beyond stock)
     - 7

Diagnosis and fixes
-------------------

- Crossings: the configuration handshake, the transfer register and both resets
  had no entries. Entries with their schemes and reasons were added.
- Port buffers: ``dci_ready``, ``fft_valid`` and the ring inputs went straight into
  gates. The clock-tree stage now places a buffer at each such input.
- Clock slew at TT: each SRAM clock pin loads 25 fF, and two of them hung on one
  BUFx4 leaf. Leaves that drive a macro are now upsized.
- Mutants: every case saturated the LLRs, so single wrong soft values never
  changed a result. The ``marginal`` case and bench run were added; the check then
  caught 26 of 30 over all modules and 18 of 20 in control logic.
- DRC M6.W.2: the power grid joins the macro straps on M5 to M8 with via arrays
  that leave 1.6 um tall M6 pads. Open at the time of this record.
- Record: ``runs/signoff.csv`` had no row yet.

A partial run (``--only timing,crossings``) after the first three fixes passed
all nine checks, with setup +53.0 ps and hold +7.5 ps. DRC, LVS and the other
layout checks were not run again on that layout.
