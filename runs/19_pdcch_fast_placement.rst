Run 19: speed grade trial synthesis and first placement
=======================================================

The speed grade ``pdcch_fast`` at 904.224 ps, from release 1.1's RTL in the
patched copy with the retimed combiner and verdict of commit 4e9d706. Trial
synthesis of each RTL step (synthesis script of the speed grade, 904.224 ps
with the synthesis derate, in ``build/pdcch_fast/trials``), then the flow from
floorplan to detailed placement with repair (``make pdcch-fast-place``) at SS
with 5% OCV, 30 ps uncertainty, scan flops and clock gates, ideal clocks,
and the speed path report (``make pdcch-fast-paths``). The outline at this run
was the one that the trial netlist gives by the rule: 8,899.1 um2 of cells and
12,640.3 um2 of macros need an L of 41,421.9 um2 at 52%, so ``H`` is 337.1
row pairs, rounded to 337, which is release 1.x's own outline (272.970 x
181.980 um) at 52.03%.

Bench
-----

Release 1.1's bench, as release 1.1's patch makes it, with the DUT define of
the design file, in Verilator at ``+period_ns=0.904224`` (``make
pdcch-fast-sim``): all twelve runs passed. The worst verdict is 8,402 cycles
(run ``worst``), one more than release 1.1's 8,401, from the combiner's extra
stage. The unit benches on the retimed units passed (``make
pdcch-fast-units``: decoder, front end, verdict), 44 decodes in 5,565 cycles.

Cost of each RTL change
-----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Cells
     - Flip-flops
     - Cell area
     - Change
     - Worst slack (synthesis)
     - ``acs_loop``
     - ``dci_ready``
   * - T0
     - release 1.1 at 904.224 ps
     - 59,025
     - 12,336
     - 8,729.9 um2
     -
     - -32.0 ps
     - +22.4 ps
     - +46.0 ps
   * - T1
     - T0 with the combiner's products over two stages
     - 59,849
     - 12,731
     - 8,888.4 um2
     - +158.5 um2
     - -55.6 ps
     - +46.7 ps
     - +38.1 ps
   * - T2
     - T1 with the verdict's ``dci_ready`` select (commit 4e9d706)
     - 59,793
     - 12,732
     - 8,899.1 um2
     - +10.7 um2
     - -92.5 ps
     - +39.4 ps
     - -92.5 ps
   * - T3
     - T2 with the select's candidates kept (commit f09c5f1, laid out in run 21)
     - 61,584
     - 12,732
     - 9,022.6 um2
     - +123.5 um2
     - -102.7 ps
     - +23.2 ps
     - -65.5 ps

Release 1.1 synthesized at its own period gave 8,608 um2, so the shorter
period alone costs 121.9 um2. Synthesis slacks are with ideal clocks and
wires by fan-out. Its worst ``dci_ready`` figures of T2 and T3 are the
unbuffered fan-out of 82 from the pin to the output register's load select
(350 ps of slew), which placement buffers. Between trials the synthesis
estimate moves by tens of picoseconds on paths that the RTL step does not
touch (``acs_loop`` from +22.4 to +46.7 ps, the combiner's rounding in T3),
so only the area column is read as the cost of a change. The T3 area grows
more than its three kept wires explain, from the same spread.

First placement
---------------

.. list-table::
   :header-rows: 1

   * - Stage (T2 netlist)
     - Cells
     - Cell area
     - WNS
     - TNS
   * - Synthesis
     - 59,793
     - 8,899.1 um2
     - -92.5 ps
     -
   * - Detailed placement and repair
     - 61,504
     - 10,069.1 um2
     - +60.2 ps
     - 0

From the speed path report of ``6_place_detail``::

    worst setup                      60.2 ps  u_sfbc_combiner.product[4][0]$_DFF_P_/QN -> u_sfbc_combiner.partial_sum[1][13]$_DFF_P_/D
    acs_loop                         63.3 ps  g_engine[0]...g_acs[46].u_acs.pm[0]$_DFF_P_/QN -> g_engine[0]...g_acs[23].u_acs.pm[0]$_DFF_P_/D
      g_engine[1].u_viterbi_engine     64.3 ps
    dci_ready to registers          111.7 ps  dci_ready -> u_verdict.queue_count[1]$_SDFF_PP0_/D
    DCI outputs                     247.2 ps  u_verdict.dci_valid$_SDFF_PP0_/QN -> dci_valid
    sleep_req                       203.6 ps  u_verdict.sleep_req$_SDFFE_PP0P_/QN -> sleep_req
    FFT inputs                      339.5 ps  fft_word[7] -> u_symbol_buffer.port_word[7]$_DFF_P_/D
    subframe inputs                 213.9 ps  sf_start -> u_subframe_control.sf_start_port$_SDFF_PP0_/D

- Placed timing met the period with +60.2 ps, so no path went back to the RTL
  beyond the two known changes. The worst paths are the combiner's sum of
  products, one stage behind the split multiplier, and the ACS loops.
- The ``dci_ready`` path used 252.5 ps of its 364.2 (228.7 ps from the pin to
  ``queue_count[1]`` and 23.8 ps of setup), inside the aim of about 310 ps.
  Synthesis had moved the select ahead of a shared subtractor, so six gates
  follow the pin. Run 20 shows what that costs after the tree and routing.
- The floorplan and scan check passed on the placed DEF (starting
  utilization 52.03%, 9 chains, 12,728 flops, short arm density 34.9%).

Checks seen failing
-------------------

- Latency (F3): the speed grade's verdict list run with a copy of the
  retimed verdict whose sleep request waits three more cycles. The check
  reads that run and fails::

      PASS verdict after the last control RE: 8402 cycles (limit 13000)
      FAIL sleep after the final CRC result: 5 cycles (limit 4)
      PASS 44 decodes after fe_done: 5565 cycles (limit 6000)
      FAIL latency (1 of 3 bounds)

  With the decode bound set to 5,000 it fails on 5,565 cycles as well.
- Pin plan: the abstract of run 20's first pass with the places of
  ``dci_data[3]`` and ``dci_data[40]`` swapped::

      FAIL  pin order      3 of 4 edges in order, first out of order on the south edge dci_data[40] at 199.980 um now comes before dci_data[3] at 215.628 um
      FAIL  pin positions  pins off their scaled place by more than 0.050 um: 2, worst 15.648 um (dci_data[40])
      FAIL pin-plan (pin order, pin positions)

  The unchanged abstract passes (275 pins, worst deviation 0.000 um).
