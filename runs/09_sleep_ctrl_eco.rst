Runs 09 and 10: the sleep-control ECO
=====================================

Release 1.1 adds ``SLEEP_CTRL`` (0x0B), whose bit 0 lets the host hold
``sleep_req`` low. The change to the RTL, model, benches and documents is
``eco/sleep_ctrl.patch``. The layout change is ``eco/sleep_ctrl.tcl``, a
stage that opens the final database of release 1.0 (run 07's layout, from a
clean checkout of 8138a72) and writes the ECO's final database, DEF, netlist,
SPEF and GDS into the patched copy of the project (``make eco-layout``).

The stage runs in about 45 s on four threads. It removes the fillers, adds the
new cells and connects them to the nets of the release netlist that carry the
terms they need, places each new cell on its neighbour, and legalizes the new
cells with every release cell locked. The wires of the nets that the new cells
join are destroyed and routed again incrementally, the fillers go back, and
hold is checked on extracted wires at SS and FF in both modes against the
flow's 10 ps. No endpoint was short, so no hold buffer was added.

Run 09 was the trial: the ECO stage and ``signoff run
signoff/pdcch_eco.toml`` with the layout, logic and timing checks
(``--only`` without the function checks, DRC and LVS). Run 10 was the whole
ECO sign-off with ``--record`` (``make eco-signoff ECO_SIGNOFF_FLAGS=--record``)
on the layout of the final patch, which equals the trial layout.


What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Cells
     - Type
     - Place (um)
     - Clock leaf, scan
   * - ``u_config_ring.sleep_enable``
     - SDFHx1
     - 84.5, 7.0
     - ``clknet_leaf_1_ring_clk``; chain 8, position 124
   * - ``u_config_sync.transfer[49]``
     - SDFHx1
     - 82.6, 8.1
     - ``clknet_leaf_1_ring_clk``; chain 8, position 123
   * - ``u_config_sync.pending[49]``
     - SDFHx1
     - 83.1, 10.3
     - ``clknet_leaf_114_clk``; chain 2, position 49
   * - ``u_config_sync.active[49]``
     - SDFHx1
     - 85.6, 30.2
     - ``clknet_leaf_112_clk``; chain 2, position 50
   * - address decode, write enable, next state and read-back of
       ``SLEEP_CTRL``
     - AND5, AND3, NOR2, AOI22, 2 INV, OR5, AND4, OR2
     - 84 to 89, 0.5 to 6.5
     - beside ``ring_out_data[0]`` and ``llr_shift[4]``
   * - next state of ``transfer[49]``, ``pending[49]`` and ``active[49]``
     - 3 AO22, 3 INV
     - 82 to 86, 7.5 to 30
     - beside bit 48 of each register
   * - gate of the sleep request
     - OA21, INV
     - 189.6, 9.5
     - beside ``u_verdict.sleep_req``

The 21 cells take 3.0 um2. Each register pair went into its chain behind bit
48 of the transfer and pending registers, so both chains keep their polarity
and end cells. Chain 2 now holds 1,527 flops and chain 8 holds 129. Sign-off's
frozen check passed with ports, pins, pin order, outline, the placement of
every release cell and the clock tree kept, the four registers being the only
new clock sinks.

The goals of the ECO configuration held: 21 cells added (at most 21), 0 moved,
0 removed and 0 resized, and 57 nets rerouted (at most 60). The new cells join
52 nets, and the router moved the wires of 5 more.


Timing, power and IR drop
-------------------------

By sign-off's extraction (run 07 for release 1.0, run 10 for the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Setup, ``func``, SS / FF
     - +70.7 / +281.5 ps
     - +70.7 / +281.0 ps
   * - Setup, ``shift``, SS / FF
     - +872.4 / +941.7 ps
     - +871.7 / +941.4 ps
   * - Hold, both modes, SS / FF
     - +25.6 / +9.6 ps
     - +25.6 / +9.5 ps
   * - Power on the workload, TT
     - 32.589 mW
     - 32.592 mW
   * - Static IR drop, ``VDD``
     - 1.762%
     - 1.762%
   * - Placed cells, cell area
     - 66,662, 10,499.3 um2
     - 66,683, 10,502.2 um2
   * - Wire, vias
     - 464,314 um, 666,158
     - 464,603 um, 666,439

The worst paths through the new cells, by the flow's extraction at SS:

.. code-block:: text

   clk:      g_engine[1].u_viterbi_engine.result_valid -> ... -> _092042_/Y (NOR2x1)
             -> sleep_ctrl_req_next_cell/Y (OA21x2) -> u_verdict.sleep_req/D     375.10 slack (MET)
   crossing: u_config_sync.transfer[49] -> pending[49] (1 clk period, max delay) 877.36 slack (MET)
   ring_clk: ring_in_valid -> ... -> u_config_ring.ring_out_data[0]/D         4365.21 slack (MET)

and the closest hold paths through them at FF: ``u_verdict.sleep_req`` to
itself through the new gate, +49.9 ps, and ``ring_in_data[0]`` to
``u_config_ring.sleep_enable``, +22.1 ps.

The worst hold slack at FF fell by 0.04 ps, to +9.5 ps. Setup at FF and in the
``shift`` mode moved by under 1 ps. Both come from wires that the router laid
again next to the new cells.


Checks of the stage
-------------------

The stage stops when a net that the change names is missing from the release
netlist, when the scan-chain report does not hold both predecessors, when a
release cell has moved, or when an endpoint is left under the hold margin.
Each was seen to fail: a changed net name (``no net _999994_``), a chain
report without ``transfer[48]`` (``the chain report places 1 of the 2
predecessors``), a trial that ran the general hold repair (1 cell moved, 691
resized and 2,114 added, after which that repair was taken out), and a trial
that read the crossing constraints before the new registers existed
(``pending[49]/D`` 173.6 ps under the margin, after which the constraints are
read again once the cells are in).

The project's equivalence check proved the ECO's final netlist equal to the
changed RTL (``make eco-equivalence`` on the final netlist, EQUIVALENT, 48 s), and sign-off's equiv
and rtl checks compared it with the resynthesized netlist and the changed RTL.
In rtl, 1,049 of 38,366 compare points rest on random cycles, against 1,020
of 38,354 for release 1.0, in the same de-rate-matcher and branch-metric
registers.

.. image:: eco_sleep_ctrl.png
   :width: 100%

The picture shows M3 to M7 of the ECO layout with the 21 cells marked in red:
the ring node's group and the crossing registers at the south edge between
the pilot table and the LLR store, the active-set bit above them, and the
sleep gate in the short arm next to ``sleep_req``'s register.
