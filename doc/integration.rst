Hummingbird-PDCCH integration notes
===================================

Hummingbird-PDCCH is delivered as a hard block, ``pdcch_top``, with an L-shaped
outline and nine SRAM macros inside. The modem places four instances, one per
downlink component carrier. Each instance takes the FFT output of its carrier,
the subframe timing and the configuration ring, and returns DCI grants and a
sleep request for its receive front end.

The ports, registers and ring protocol are specified in the interface
description. Sizes, budgets and the floorplan are derived in the specification.


Hand-off views
--------------

``make layout`` builds the views from a clean checkout, through synthesis and
the layout flow, into ``build/flow/`` and ``build/flow/views/``. No run record
gives figures from them yet. Timing, power and IR drop will come from the
sign-off runs, which are recorded with the other runs.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - View
     - Content
     - File under ``build/flow/``
   * - Routed GDS
     - Full layout with the kit's cells merged. The kit has no GDS for the SRAM
       macros, so they stand as empty cells (black boxes) named after the macro.
     - ``final.gds``
   * - Abstract LEF
     - Bounding box, pins, and obstructions over the two rectangles of the L on
       every layer, with the notch left free
     - ``views/pdcch_top.lef``
   * - Liberty
     - Timing model at SS (0.63 V, 100 C) and at FF, in the ``func`` mode. Each
       corner is written in a session of its own, because with both corners
       loaded the FF view takes the SS clock-to-output and would hide hold
       problems at the next level.
     - ``views/pdcch_top_ss.lib``, ``views/pdcch_top_ff.lib``
   * - Final netlist
     - Verilog after scan stitching and repair, without tap and filler cells,
       for chip-level simulation and timing
     - ``views/pdcch_top.v``
   * - SPEF
     - Parasitics of the routed block. The kit has one set of extraction rules,
       so the two corners' files are the same.
     - ``views/pdcch_top_ss.spef``, ``views/pdcch_top_ff.spef``
   * - SDC
     - The ``func`` mode as the flow ends, without the ``set_driving_cell``
       lines, because the chip's own drivers take their place. The ``shift``
       mode stays with the project's constraints.
     - ``views/pdcch_top.sdc``
   * - Timing reports
     - Setup at SS and hold at SS and FF from the final stage, with the
       ``acs_loop`` group on its own
     - ``reports/``

The SRAM Liberty is typical only and is derated by 10% at all corners. Figures
that rest on it are estimates.


Outline and pins
----------------

The outline is an L whose bounding box has a width of 1.5 times its height, with
the northeast third of the width and half of the height cut out. The bounding
box is 272.970 x 181.980 um (49,675.1 um2), the notch 90.99 x 90.99 um, and the
L 41,395.9 um2 (run 02). The outline is frozen with the RTL at commit 9a65b7b.
The plan had estimated a bounding box of 258.7 x 172.5 um from a smaller cell
area (specification, section Floorplan).

The notch is reserved for the front end's power sequencer. The block puts
nothing in it on any layer, and the abstract LEF leaves it free. Outside the
notch the block uses M1 to M9, so chip-level routing cannot cross it.

The edge of each port group is listed in the specification, section Floorplan.
The subframe timing pins and ``sleep_req`` sit on the two edges that face the
notch, so the power sequencer reaches them with short wires. Pin coordinates
come with the abstract LEF.


Clocks
------

``clk`` runs at 983.04 MHz, 32 times the 30.72 Msps sample rate, and all ports
except the ring and the resets are synchronous to it. ``ring_clk`` runs at
125 MHz and needs no phase or frequency relation to ``clk``. In the ``shift``
mode both clocks run at 100 MHz.

Port budgets count from the mean clock arrival at the block's port registers.
Chip-level timing must therefore use the block's Liberty, which carries the
clock tree latency. No run record gives the latency yet.

The chip must keep to the drive and load that sign-off assumes. Inputs are
driven at least as strongly as ``BUFx2_ASAP7_75t_R``, and outputs are loaded
with no more than 5 fF.


Reset sequencing
----------------

Both resets assert asynchronously and are released inside the block in step
with their clock. Both clocks must run while a reset is active.

#. Assert ``rst_n`` and ``ring_rst_n`` with both clocks running.
#. Release them in any order.
#. Write the registers of each instance through the ring and apply them.
#. Start subframes. The first ``sf_start`` taken after the apply uses the new
   configuration.

A reset of one domain alone has the effects listed in the interface
description, section Resets. For integration two of them matter.

* After ``rst_n`` alone the instance re-applies its configuration by itself.
  The set is pending again at the first edge that takes ``sf_start`` after a
  long reset, and about 28 ns after ``rst_n`` falls at the latest after a short
  one (interface description, section Release timing). An ``sf_start`` before
  then is ignored, and that subframe is lost.
* After ``ring_rst_n`` alone the host must write and apply that instance again.
  Until then the instance decodes with its old configuration.


Configuration ring
------------------

The four instances form one daisy chain. The host drives ``ring_in_*`` of
instance 0, each instance drives ``ring_in_*`` of the next, and instance 3
returns to the host. Each instance delays a byte by one ``ring_clk`` cycle, so
a frame comes back four cycles after it left, plus the host's registers.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Hop count sent
     - Executed by
     - Header on return
   * - 0
     - Instance 0
     - Done set, hop count 0
   * - 1
     - Instance 1
     - Done set, hop count 0
   * - 2
     - Instance 2
     - Done set, hop count 0
   * - 3
     - Instance 3
     - Done set, hop count 0
   * - ``n`` of 4 or more
     - None
     - Done clear, hop count ``n - 4``

The ring ports are registered on both sides, so the timing between neighbours
is closed at chip level with the block's Liberty. To keep hold between
neighbours, the ``ring_clk`` skew between two instances must stay below the
shortest clock-to-output of ``ring_out_*``. The FF Liberty view carries it, and
no run record gives it yet.

An instance in ring reset forwards nothing, which interrupts the chain for all
instances behind it. We recommend resetting the ring domains of the four
instances together. A host that resets one alone must resend any frame that
comes back short or not at all.


DCI port
--------

The grant consumer must present ``dci_ready`` at the pin within 510 ps of the
``clk`` edge, counted from the mean clock arrival at the block's port registers.
Inside the block ``dci_ready`` runs combinationally into the load enable of the
DCI output register, and it gets the 477 ps derived in the specification,
section Timing plan. A ``dci_ready`` that depends combinationally on
``dci_valid`` creates no loop, but the budgets leave no room for that path, so
it must be timed at chip level against the block's Liberty. Driving
``dci_ready`` from a register avoids the question.


Sleep request
-------------

``sleep_req`` is a registered level with the 460 ps output budget of the
interface description, section Ports. It rises within 4 cycles of the last CRC
result of a subframe with no grant, and at most 13,000 cycles after the last
control RE (specification, section Cycle budgets), early enough for the front
end to power down during the fourth symbol. The measured figures are in section
Results.

The request only says that the rest of the current subframe can be skipped. It
falls at the second edge after the edge that takes the next accepted
``sf_start``, so the power sequencer must wake the front end for the next
subframe by its own timing.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - ``scan_en``
     - High during shift. It is also the test enable of the clock gates.
   * - ``test_mode``
     - High during test, so that the reset ports drive the internal resets
       directly.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - Nine chains, eight in the ``clk`` domain and one in the ``ring_clk``
       domain
   * - ``clk``, ``ring_clk``
     - 100 MHz during shift

Capture runs with ``scan_en`` low, and only the shift mode is timed for test.
The chains are stitched by location after placement, so their order is read
from the final netlist. Run 02 stitched eight ``clk`` chains of 1,525 flops on
``scan_in[7:0]`` and one ``ring_clk`` chain of 127 flops on ``scan_in[8]``.


Power
-----

The block has one supply pair. Its grid runs on the M1 and M2 rails, M7 straps,
M5 straps over the macros, and M8 and M9 straps over the whole L, and the chip
grid connects to the M8 and M9 straps. IR analysis assumes 2.5 mW per SRAM.

The block holds its static drop to the specification's limit in section
Results. The drops of the block and of the chip grid add, so the chip must keep
its drop at the block's straps within what the rail budget leaves after the
block's share. The power of the block comes from the sustained workload run of
the testbench. Neither figure is measured yet.


What the integrator provides
----------------------------

* ``clk`` at 983.04 MHz and ``ring_clk`` at 125 MHz, both running during reset.
* ``rst_n`` and ``ring_rst_n`` for each instance.
* A ring host at the head and tail of the chain.
* An FFT stream that keeps the rules of the interface description, section FFT
  port.
* ``sf_start`` and ``sf_number`` for each subframe.
* ``dci_ready`` within 510 ps of the clock edge.
* The power sequencer in the notch, with its own wake-up timing.
* Power to the M8 and M9 straps, with the chip drop within its share.
* ``scan_en`` and ``test_mode`` low in functional use.


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Specification's limit
     - Measured
   * - Setup slack, ``func``, SS
     - 0 ps or more
     - +71.9 ps placed with ideal clocks (run 02). Routed figure not yet
       recorded.
   * - Hold slack, SS and FF
     - 0 ps or more
     - Not yet recorded
   * - SLVT share of instances
     - 28% at most
     - 1.93% placed (run 02)
   * - Static IR drop per rail
     - 3% at most
     - Not yet measured
   * - Verdict after the last control RE
     - 13,000 cycles at most
     - 8,401 cycles (run ``worst``)
   * - Sleep request after the last CRC result
     - 4 cycles at most
     - 2 cycles (verdict unit bench)
   * - Synthesized cells
     - 147,000 at most
     - 60,333 (run 01)
   * - Power
     -
     - Not yet measured
