Hummingbird-PDCCH integration notes
===================================

Hummingbird-PDCCH is delivered as a hard block, ``pdcch_top``, with an L-shaped
outline and nine SRAM macros inside. The modem places four instances, one per
downlink component carrier. Each instance takes the FFT output and subframe
timing of its carrier, shares the configuration ring with the other three, and
returns DCI grants and a sleep request for its receive front end.

These notes are for the engineer who places the four instances. Ports,
registers and the ring protocol are specified in the interface description.
They describe release 1.0, and the later sections give what release 1.1, the
three-engine derivative, releases 2.1, 1.2 and 2.2 and the speed grade change.
Figures name the run they come from. Run 07 is the last sign-off run, on the
layout of commit 8138a72, and "run 07 layout" marks figures that we read from
the hand-off reports and views of that layout. Since run 06 the block gates
the clocks of its SRAMs and of most registers (58 gates over 10,102 of the
12,332 register bits), and the last stage of the layout repairs hold on the
extracted wires. Power on the workload fell from 61.1 to 32.6 mW, and the worst
hold slack rose from +2.2 to +9.6 ps.


Hand-off set
------------

``make handoff`` builds the whole set from the final database that
``make layout`` leaves, into ``build/handoff/``. It needs about a minute on four
threads once the layout is done (run 07 layout).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``pdcch_top.gds``
     - Routed layout with the kit's cells merged. The SRAMs are empty cells
       named after the macro, because the kit has no layout for them.
   * - ``pdcch_top.lef``
     - Abstract with the L-shaped obstructions, the signal pins and the supply
       pins on M8 and M9
   * - ``pdcch_top_ss.lib``, ``pdcch_top_ff.lib``
     - Timing views of the ``func`` mode at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), each written in a session of its own
   * - ``pdcch_top.v``
     - Final netlist without fillers and taps, for chip-level timing and
       simulation
   * - ``pdcch_top_physical.v``
     - Final netlist with fillers, taps and supply connections, for LVS
   * - ``pdcch_top_ss.spef``, ``pdcch_top_ff.spef``
     - Parasitics. The kit has one set of extraction rules, so both are the
       same.
   * - ``pdcch_top_func.sdc``, ``pdcch_top_shift.sdc``
     - Constraints of each mode as sign-off reads them, with the clock tree
       built
   * - ``pdcch_top_scan_chains.txt``
     - Order and polarity of every flop in the nine scan chains
   * - ``reports/``
     - Timing for each mode at SS and FF: setup and hold by path group, clock
       latency and skew, the worst ``clk``, ``ring_clk`` and ``acs_loop``
       paths, and every port against its budget. The TT report gives leakage.
       ``pins.rpt`` and ``macros.rpt`` list the signal pins by edge and the
       macros with their orientation.
   * - ``MANIFEST.sha256``
     - Checksums of the files above

The abstract and both timing views are also committed under ``views/``.
Sign-off holds them equal to the ones just built, and the first line of each
names the script that wrote it. The views carry no clock uncertainty and were
written without the driving cells of the block's constraints, so the chip adds
its own uncertainty and drivers.

The reports time the flow's own extraction. On run 07 layout they read the
setup slack of ``clk`` at SS as +60.3 ps, where sign-off's extraction gives
+70.7 ps (run 07). Sign-off's figures are the ones in the results below.


Outline and keep-out
--------------------

The outline is an L. The northeast corner of the bounding box is cut out and
reserved for the front end's power sequencer. The block puts nothing in the
notch on any layer, and the abstract leaves it free.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure (run 02, frozen with the RTL)
   * - Bounding box
     - 272.970 x 181.980 um (49,675.1 um2)
   * - Notch, northeast
     - 90.990 x 90.990 um, from (181.980, 90.990) to the box corner
   * - Tall arm (west) and short arm (southeast)
     - 181.980 x 181.980 um and 90.990 x 90.990 um
   * - L area
     - 41,395.9 um2

The abstract obstructs M1 to M9, the device layers and the pad layer over both
rectangles of the L. The chip therefore routes nothing over the
block, and its wires pass around the L or through the notch. The supply pins
are the only shapes that the chip grid may touch.


Pins
----

Signal pins sit on the die edge, on M4 where they enter from the west or east
and on M5 where they enter from the south or north. Positions are along the
edge from the block origin (run 07 layout). The exact shapes are in the
abstract. The floorplan stage places the pins of each group anywhere in the
group's region, so positions can change from one layout to the next. Those of
``fft_*``, ``dci_*``, ``ring_*`` and the test ports moved between run 06 and
run 07, and the chip must take them from the abstract of the block it places.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 20

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``fft_*`` (143)
     - West, below the bank row
     - M4
     - y = 2.0 to 95.4
   * - ``sf_start``, ``sf_number``
     - East edge of the tall arm, facing the notch
     - M4
     - y = 107.5 to 165.5
   * - ``sleep_req``
     - North edge of the short arm, facing the notch
     - M5
     - x = 227.5
   * - ``clk``, ``rst_n``
     - South, beside the inside corner
     - M5
     - x = 184.0 to 184.1
   * - ``dci_*`` (82)
     - South, under the short arm
     - M5
     - x = 195.0 to 230.5
   * - ``ring_*`` (22, with ``ring_clk``)
     - South, west half
     - M5
     - x = 90.9 to 116.1
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - South, west half
     - M5
     - x = 2.0 to 126.0
   * - ``VDD``, ``VSS``
     - Straps over the L
     - M8, M9
     - see section Power


Macros
------

All nine macros are ``fakeram_256x128`` (16.72 x 84 um, pins on one long edge
on M4). Origins are lower-left corners in the block (run 07 layout). R0 leaves
the pins on the west edge of the macro and MY mirrors them to the east, so the
banks face each other in pairs and the south macros face east.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_symbol_buffer.u_bank[0]``
     - (0.540, 97.440)
     - MY
   * - ``u_symbol_buffer.u_bank[3]``
     - (31.300, 97.440)
     - R0
   * - ``u_symbol_buffer.u_bank[1]``
     - (48.020, 97.440)
     - MY
   * - ``u_symbol_buffer.u_bank[4]``
     - (78.780, 97.440)
     - R0
   * - ``u_symbol_buffer.u_bank[2]``
     - (95.500, 97.440)
     - MY
   * - ``u_symbol_buffer.u_bank[5]``
     - (126.260, 97.440)
     - R0
   * - ``u_pilot_table``
     - (39.660, 0.576)
     - MY
   * - ``u_llr_store``
     - (128.020, 0.576)
     - MY
   * - ``u_survivor``
     - (165.260, 0.576)
     - MY


Layers
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - Supply rails along the rows, and signals on M2
   * - M3 to M7
     - Signals, with clocks on M4 to M7
   * - M5
     - Supply straps over the macros' M4 supply pins
   * - M7
     - Supply straps 0.544 um wide every 10.8 um, which carry the rails up to M8
   * - M8
     - Horizontal supply straps 1.6 um wide, 21.6 um apart for each net
   * - M9
     - Vertical supply straps 1.6 um wide, 21.6 um apart for each net

The M7 straps stand at half the pitch of M8 because rails between the macros
reached a strap only every 21.6 um at first, and the static drop was 3.46%
(run 04). At 10.8 um every rail beside a macro reaches a strap within 11 um,
and the drop fell to 1.69% (run 05). M8 and M9 carry no signal.


Clocks
------

``clk`` runs at 983.04 MHz (1017.25 ps) and every port except the ring, the
resets and chain 8 of the scan is synchronous to it. ``ring_clk`` runs at
125 MHz (8 ns) and needs no phase or frequency relation to ``clk``. In the
``shift`` mode both run at 100 MHz. Both clocks must run while a reset is
asserted. ``ring_clk`` may stop outside a ring reset while ``CONTROL[0]`` reads
0. The ``clk`` domain goes on decoding.

Port budgets count from the mean clock arrival at the block's port registers.
The timing views carry the insertion delay, so chip-level timing closes the
ports against them and needs no latency figure of its own.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``clk``
     - ``ring_clk``
   * - Mean arrival at the registers, SS / FF (run 07 layout)
     - 295.8 / 180.5 ps
     - 69.5 / 39.7 ps
   * - Insertion in the timing views at SS, no input slew, shortest to longest
       (run 07 layout)
     - 255.9 to 294.2 ps
     - 48.6 to 52.6 ps
   * - Insertion in the timing views at FF, no input slew (run 07 layout)
     - 162.2 to 180.1 ps
     - 29.9 to 32.4 ps
   * - Register skew / latency, sign-off (run 07)
     - 25.3 / 296.7 ps
     -
   * - Spread of the port registers, sign-off (run 07)
     - 11.7 ps
     -
   * - Minimum period in the SS view (run 07 layout)
     - 956.9 ps
     - 666.8 ps


Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both assert asynchronously and are released through a two-stage reset
synchronizer in their own domain. Outputs take their reset values by the
second edge after the reset port falls. A DCI word presented when ``rst_n``
falls may still transfer at the first or second edge after the fall, and a ring
byte may still be forwarded until then. Words not taken by then are dropped.
After the port rises, the internal reset is released at the second edge and
inputs are first taken at the third.

We bring the modem up as follows.

#. Assert ``rst_n`` and ``ring_rst_n`` of all four instances with both clocks
   running.
#. Release them in any order.
#. Write the registers of each instance through the ring and apply them.
#. Start subframes. The first ``sf_start`` taken after the apply uses the new
   configuration.

Each domain may also be reset alone while the other runs. The full list of
effects is in the interface description, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Configuration
     - Shadow set kept. The instance re-applies the set of the last host apply
       by itself, if the host has applied one since the last ring reset.
     - Shadow set back to defaults. Decoding goes on with the active set until
       the host writes and applies again.
   * - Subframe
     - Abandoned, grants dropped, ``sleep_req`` and ``dci_valid`` low
     - Not affected
   * - ``sf_start``
     - Ignored until the re-applied set is pending, at the third ``clk`` edge
       after the release, or at most 28 ns after ``rst_n`` falls for a short
       pulse (interface description, section Release timing)
     - Not affected
   * - Ring
     - Forwards frames
     - Forwards nothing, so the instances behind it see the chain cut

We recommend resetting the ring domains of all four instances together. A host
that resets one alone must resend any frame that comes back short or not at
all.


Configuration ring
------------------

The four instances form one daisy chain. The host drives ``ring_in_*`` of
instance 0, each instance drives ``ring_in_*`` of the next, and instance 3
returns to the host. Each instance delays a byte by one ``ring_clk`` cycle.
The host addresses the instance ``n`` places down the chain with a hop count of
``n``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Hop count sent
     - Executed by
     - Header on return
   * - 0 to 3
     - Instance 0 to 3
     - Done set, hop count 0
   * - ``n`` of 4 or more
     - None
     - Done clear, hop count ``n - 4``

After the apply frame, the host must leave the shadow set of that instance
unchanged for 8 ``ring_clk`` cycles from the edge that takes byte 2 of the
frame, or until ``CONTROL[0]`` reads 0. While the ``clk`` domain of that
instance is in reset only the second rule holds (interface description,
section Apply handshake).

The ring ports are registered at both ends, so hold between neighbours sets
the ``ring_clk`` skew that the chip may allow. At FF the earliest clock-to-output
of ``ring_out_*`` is 77.2 ps and the largest hold requirement of the ring
inputs is 24.8 ps (timing views, run 07 layout), so the next instance's
``ring_clk`` may arrive at most about 52 ps after its neighbour's, less the
chip's hold uncertainty. Wire between the instances adds to that.


Ports
-----

The budgets are the external delays of the interface description, section
Ports. The Liberty figure is the worst of the group in the timing views: setup
before, or clock-to-output after, the clock edge at the block's clock pin, at
transitions up to 80 ps and a 5 fF load. The margin is what
``make liberty-budgets`` finds. It gives the block the period less the budget
and the 30 ps setup uncertainty, and refers the Liberty figure to the port
registers by the end of the views' insertion range that costs the port. The
hold slack is the block's own timing at FF in the ``func`` mode, from the
hand-off port reports. All figures are from run 07 layout. The margins hold
while the chip keeps the transitions at the block's pins within 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 10 11 11 11 11 10 10

   * - Ports
     - Budget (ps)
     - Liberty SS (ps)
     - Liberty FF (ps)
     - Margin SS (ps)
     - Margin FF (ps)
     - Hold FF (ps)
     - Hold FF at
   * - ``fft_*``, setup
     - 405
     - -50.0
     - -48.7
     - 320.5
     - 440.7
     - 17.4
     - ``fft_data[12]``
   * - ``sf_*``, setup
     - 460
     - -85.3
     - -62.2
     - 300.8
     - 399.1
     - 20.2
     - ``sf_number[0]``
   * - ``dci_ready``, setup
     - 510
     - 82.9
     - 22.9
     - 82.6
     - 264.1
     - 25.8
     - ``dci_ready``
   * - ``dci_valid``, ``dci_data``, clock-to-output
     - 510
     - 435.7
     - 251.6
     - 297.5
     - 387.8
     - 27.7
     - ``dci_data[65]``
   * - ``sleep_req``, clock-to-output
     - 460
     - 431.6
     - 252.5
     - 351.6
     - 436.9
     - 50.0
     - ``sleep_req``
   * - ``ring_in_*``, ``ring_rst_n``, setup
     - 3,200
     - 505.5
     - 269.8
     - 4,194.4
     - 4,457.4
     - 11.2
     - ``ring_in_data[7]``
   * - ``ring_out_*``, clock-to-output
     - 3,200
     - 176.2
     - 94.7
     - 4,642.5
     - 4,705.2
     - 34.3
     - ``ring_out_first``
   * - ``scan_in[7:0]``, setup
     - 406.9
     - -90.0
     - -65.6
     - 358.6
     - 455.6
     - 22.6
     - ``scan_in[4]``
   * - ``scan_out[7:0]``, clock-to-output
     - 406.9
     - 462.5
     - 267.8
     - 373.8
     - 474.7
     - 31.3
     - ``scan_out[3]``

Chain 8 (``scan_in[8]``, ``scan_out[8]``) has 40% of the ``ring_clk`` period,
3,200 ps. ``rst_n`` has no budget and is bounded to one ``clk`` period from the
port to its synchronizer. ``scan_en`` and ``test_mode`` are held low in the
``func`` mode and have no arc in the views.

``dci_ready`` runs combinationally into the load enable of the DCI output
register, so the consumer must present it at the pin within 510 ps of the
``clk`` edge. A ``dci_ready`` that depends on ``dci_valid`` forms no loop, but
that path must be timed at chip level against the views. The chip must also
keep to sign-off's drive and load: inputs driven at least as strongly as
``BUFx2_ASAP7_75t_R`` and outputs loaded with no more than 5 fF.


Test
----

The block has nine scan chains, stitched by location after placement. Chains 0
to 7 hold the ``clk`` flops and chain 8 the ``ring_clk`` flops. Only the four
flops of the two reset synchronizers are on no chain. The chains invert,
because the scan flop has only an inverted output, so the pattern tools must
take the polarity of each flop from ``pdcch_top_scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Ports
     - Flops (run 07 layout)
   * - 0 to 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,525 each
   * - 7
     - ``clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,526
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 127

The chains hold 12,328 flops in all. They shift at 100 MHz on both clocks, and
all nine shifted correctly in the project's own scan check (run 07).

* ``scan_en`` is high during shift. It also opens every clock gate, so that the
  gated flops shift.
* ``test_mode`` is high for the whole test. The reset ports then drive the
  internal resets directly, past the synchronizers.
* Capture runs with ``scan_en`` low. Only the ``shift`` mode is timed for test.
* In functional use both are held low.

The worst hold slack of the block is +9.6 ps at FF in both modes (run 07). It
lies inside chain 2, from ``u_reg_deinterleaver.start_position[2][4]`` to the
next flop, ``u_config_sync.active[36]``. At the scan ports the least is
+17.4 ps at FF, from ``scan_in[8]`` to the first flop of chain 8 (run 07).


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. The chip
grid joins it at the M8 and M9 straps, which are the supply pins of the
abstract.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power per instance, workload at TT
     - 32.6 mW, 24.4 mW of it in the SRAMs (run 07)
   * - Four instances
     - 130.4 mW (run 07)
   * - Leakage at TT
     - 1.25 mW, 1.16 mW of it in the SRAMs (run 07 layout)
   * - Leakage at SS
     - 1.96 mW, 1.16 mW of it in the SRAMs (run 07 layout)
   * - Static IR drop on ``VDD``
     - 1.76% of the 3% limit, 12.3 mV (run 07)
   * - Left for the chip grid up to the block's pins
     - 1.24%, 8.7 mV at 0.7 V
   * - Static IR drop on ``VSS``
     - 1.06% of the 3% limit (run 07)
   * - Supply pins on M9
     - 12 ``VDD`` and 13 ``VSS`` straps, 1.6 um wide, 21.6 um apart for each
       net and 10.8 um between neighbours. The first ``VSS`` strap is centred
       at x = 5.94 um and the first ``VDD`` strap at x = 16.74 um.
   * - Supply pins on M8
     - 10 ``VDD`` and 9 ``VSS`` straps, 1.6 um wide, on the same pitch in y

Sign-off feeds the block at its M9 straps, so the 1.76% is the block's own drop
below them. The chip's drop to those straps adds to it and must stay within
what is left. The chip's M9 straps must land on the block's, on the same pitch
and offset.


Caveats
-------

* The SRAM views are typical only and have no layout. The GDS holds empty cells
  for them, sign-off derates their timing by 10% at every corner, and their
  power is counted as 2.5 mW each plus their Liberty. Timing, power, leakage
  and IR figures that touch them are estimates, and their leakage is the
  typical view's at every corner.
* In run 07 the DRC deck ran on 107 of the die's 532 windows, and 94,749
  markers in 15 rules that the kit's stock blocks also break were not judged.
* The worst hold slack (+9.6 ps at FF, run 07) is above the flow's 8 ps
  margin, but a chip-level timing that reads the block's hold about 10 ps
  worse than the block alone leaves none. The ring inputs are the closest
  ports, at +11.0 ps (``ring_in_data[7]``, run 07).


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Specification's limit
     - Measured (run 07)
   * - Setup slack, ``func`` / ``shift``, SS
     - 0 ps or more
     - +70.7 / +872.4 ps
   * - Hold slack, worst of SS and FF
     - 0 ps or more
     - +9.6 ps (FF)
   * - Static IR drop, ``VDD``
     - 3% at most
     - 1.76%
   * - SLVT share of instances
     - 28% at most
     - 1.47%
   * - Verdict after the last control RE
     - 13,000 cycles at most
     - 8,401 cycles
   * - Sleep request after the last CRC result
     - 4 cycles at most
     - 2 cycles (verdict unit bench, ``make latency`` in run 07's own checks)
   * - Synthesized / placed cells
     -
     - 56,789 / 66,662


Release 1.1: sleep control
--------------------------

Release 1.1 adds one configuration register, ``SLEEP_CTRL`` at address
``0x0B``. Its bit 0 is the sleep enable, 1 after a ring reset. The measurement
software writes it to 0 and applies the set to keep the front end awake through
whole subframes, for example while neighbour cells are measured. The enable
takes effect at the next accepted ``sf_start``, like every other field of the
set. With it at 0, ``sleep_req`` stays low and every other port behaves exactly
as with it at 1. The interface description gives the register, its resets and
the rule for an apply that lands while ``sleep_req`` is high.

The change was made as an ECO on the routed database of release 1.0, so the
chip sees the same block with 21 more cells:

* Pins, their order and shapes, the outline and the abstract are unchanged.
  The LEF of release 1.1 equals that of release 1.0 byte for byte.
* The Liberty views have the same pins and arcs. Most values differ by less
  than 1 ps. The larger differences come from the new loads on the ring inputs
  and on the sleep request's register: the setup and hold tables of
  ``ring_in_data[0]`` move by up to 14.0 ps at SS (7.1 ps at FF), those of
  ``ring_in_valid`` and ``ring_in_first`` by up to 11.0 ps (3.2 ps), and the
  clock-to-output of ``sleep_req`` grows by about 2.5 ps at SS. Every port
  stays within its budget (``make liberty-budgets`` on the release 1.1 views:
  PASS, ``sleep_req`` margin 348.6 ps at SS).
* Timing, power and IR drop are those of release 1.0 within a picosecond and
  a few microwatts (run 10, the ECO's whole sign-off):

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Figure
       - Release 1.0 (run 07)
       - Release 1.1 (run 10)
     * - Setup slack, ``func`` / ``shift``, SS
       - +70.7 / +872.4 ps
       - +70.7 / +871.7 ps
     * - Hold slack, SS / FF, both modes
       - +25.6 / +9.6 ps
       - +25.6 / +9.5 ps
     * - Power on the workload, TT
       - 32.589 mW
       - 32.592 mW
     * - Static IR drop, ``VDD`` / ``VSS``
       - 1.76% / 1.06%
       - 1.76% / 1.06%
     * - Placed cells
       - 66,662
       - 66,683
* Scan: the four new flops sit in chains 2 (1,527 flops) and 8 (129 flops),
  and both chains still pass data uninverted. ``pdcch_top_scan_chains.txt`` of
  the release 1.1 hand-off set gives the new order.

``make eco-handoff`` builds the hand-off set of release 1.1 into
``build/eco/tree/build/handoff/``, in the same form as release 1.0's. The
abstract and timing views of release 1.1 are committed under ``eco/views/``,
where ``make eco-views`` copies them from the patched copy's ``make views``,
and the ECO's sign-off holds them equal to the ones just built.

Three-engine derivative
-----------------------

The derivative is a block of its own, ``pdcch3_top``, which adds a third
Viterbi engine with its own de-rate-matcher and survivor SRAM to release 1.1
(the derivative's specification). Its views carry that name so that they cannot
be mistaken for release 1.x's. Ports, clocks, modes, resets, the ring protocol
and the bring-up sequence are those of release 1.1, and the sections above hold
for the derivative wherever this one is silent. Figures that depend on the
layout are read from the files of run 15, the derivative's layout with spare
cells, and are marked "run 15 layout". Figures from run 15's sign-off are
marked "run 15". That sign-off left out the function checks, so the bench
figures and the scan check come from the release run and its own checks, and
are marked "run 16".

Hand-off set
~~~~~~~~~~~~

``make pdcch3-handoff`` gathers the set from the derivative's final database
into ``build/pdcch3/handoff/``. It has the files of release 1.0's set with
``pdcch3_top`` in place of ``pdcch_top``, and one more, the spare cell list.
The timing reports are written by release 1.0's hand-off script, run on the
derivative's database with the derivative's settings. On run 15 layout the five
timing sessions took about a minute on four threads.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``pdcch3_top.gds``
     - Routed layout with the kit's cells merged and the ten SRAMs as empty
       cells
   * - ``pdcch3_top.lef``
     - Abstract with the L-shaped obstructions, the signal pins and the supply
       pins on M8 and M9
   * - ``pdcch3_top_ss.lib``, ``pdcch3_top_ff.lib``
     - Timing views of the ``func`` mode (see Timing views)
   * - ``pdcch3_top.v``
     - Final netlist without fillers and taps
   * - ``pdcch3_top_physical.v``
     - Final netlist with fillers, taps and supply connections, for LVS, as in
       release 1.0
   * - ``pdcch3_top_ss.spef``, ``pdcch3_top_ff.spef``
     - Parasitics. The kit has one set of extraction rules, so both are the
       same.
   * - ``pdcch3_top_func.sdc``, ``pdcch3_top_shift.sdc``
     - Constraints of each mode with the clock tree built
   * - ``pdcch3_top_scan_chains.txt``
     - Order and polarity of every flop in the nine scan chains
   * - ``pdcch3_top_spare_cells.csv``
     - Every spare cell and its tie cell, one a line (see Spare cells)
   * - ``reports/``
     - Timing for each mode at SS and FF and leakage at TT, as for release
       1.0, with ``pins.rpt`` and ``macros.rpt``
   * - ``MANIFEST.sha256``
     - Checksums of the files above

The views are built by ``make pdcch3-final`` under ``build/pdcch3/flow/views``.
The abstract, both timing views and the spare cell list are also committed
under ``pdcch3/views/``, the list as ``spare_cells.csv``. Sign-off holds each of
them equal to the one just rebuilt, and the first line of each names the script
that wrote it. The gate netlist ``pdcch3_top.v`` is no longer committed, as the
project commits no netlists. Its sha256 in release 2.0 is
2173e367a2b1b54ea2dc127e9924ff911b09f4630aeb04365878f9ffe20fea80, which the
hand-off manifest lists (rebuilt equal in run 18). It is written from the final
stage's netlist, whose sha256 is
9e31df28c777582e3736b65cba83af5a7e3663b6c3b39c9d0cb6764b0fa07ce9 (run 16) and
which release 2.1 checks before its change. None of the views has yet been
read by a chip-level flow.

The reports time the flow's own extraction. On run 15 layout they read the
setup slack of ``clk`` at SS as +67.1 ps and the hold slack at FF as +10.0 ps,
where sign-off gives +74.3 ps and +8.6 ps (run 15).

Outline
~~~~~~~

The outline follows the rule of release 1.x, an L with the northeast quarter
of the bounding box cut out, sized for the derivative's netlist. Nothing of
the block lies in the notch on any layer, and the abstract obstructs M1 to M9,
the device layers and the pad layer over both rectangles of the L, as in
release 1.x.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure (frozen with the RTL)
   * - Bounding box
     - 291.600 x 194.400 um (56,687.0 um2)
   * - Notch, northeast
     - 97.200 x 97.200 um, from (194.400, 97.200) to the box corner
   * - Tall arm (west) and short arm (southeast)
     - 194.400 x 194.400 um and 97.200 x 97.200 um
   * - L area
     - 47,239.2 um2
   * - Starting utilization
     - 51.87%, 11,161.9 um2 of cells and 13,342.6 um2 of macros

Pins
~~~~

Signal pins keep the edges of release 1.x: M4 on the west and east edges, M5
on the south and north. Positions are pin centres along the edge from the block
origin (run 15 layout, from the final DEF). The floorplan stage places the pins
of each group anywhere in the group's region, so the chip must take them from
the abstract of the block it places.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 20

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``fft_*`` (143)
     - West, below the bank row
     - M4
     - y = 80.7 to 107.8
   * - ``sf_start``, ``sf_number`` (5)
     - East edge of the tall arm, facing the notch
     - M4
     - y = 114.7 to 176.9
   * - ``sleep_req``
     - North edge of the short arm, facing the notch
     - M5
     - x = 243.0
   * - ``clk``, ``rst_n``
     - South, beside the inside corner
     - M5
     - x = 196.4 to 196.5
   * - ``dci_*`` (82)
     - South, under the short arm
     - M5
     - x = 198.9 to 229.5
   * - ``ring_*`` (22, with ``ring_clk``)
     - South, west half
     - M5
     - x = 125.4 to 145.7
   * - ``scan_in`` (9)
     - South, west end
     - M5
     - x = 2.0 to 2.8
   * - ``scan_en``
     - South, west half
     - M5
     - x = 95.7
   * - ``scan_out`` (9), ``test_mode``
     - South, among the ring pins
     - M5
     - x = 144.8 to 145.6
   * - ``VDD``, ``VSS``
     - Straps over the L
     - M8, M9
     - see Supply

Macros
~~~~~~

The nine ``fakeram_256x128`` (16.72 x 84 um) stand as in release 1.x, the six
banks along the north edge of the tall arm and three macros in the south row.
The tenth, ``u_survivor_third``, is a ``fakeram_256x64`` (16.72 x 42 um) in the
south row, back to back with ``u_survivor``. Both kinds have their pins on one
long edge on M4. R0 leaves them on the west edge and MY mirrors them to the
east. Origins are lower-left corners in the block (run 15 layout).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_symbol_buffer.u_bank[0]``
     - 256x128
     - (0.540, 109.824)
     - MY
   * - ``u_symbol_buffer.u_bank[3]``
     - 256x128
     - (31.300, 109.824)
     - R0
   * - ``u_symbol_buffer.u_bank[1]``
     - 256x128
     - (48.020, 109.824)
     - MY
   * - ``u_symbol_buffer.u_bank[4]``
     - 256x128
     - (78.780, 109.824)
     - R0
   * - ``u_symbol_buffer.u_bank[2]``
     - 256x128
     - (95.500, 109.824)
     - MY
   * - ``u_symbol_buffer.u_bank[5]``
     - 256x128
     - (126.260, 109.824)
     - R0
   * - ``u_pilot_table``
     - 256x128
     - (39.660, 0.576)
     - MY
   * - ``u_llr_store``
     - 256x128
     - (72.960, 0.576)
     - MY
   * - ``u_survivor_third``
     - 256x64
     - (160.960, 0.576)
     - R0
   * - ``u_survivor``
     - 256x128
     - (177.680, 0.576)
     - MY

Supply
~~~~~~

The grid is that of release 1.x on the larger outline, with one supply pair,
``VDD`` and ``VSS``, at 0.7 V nominal.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - Rails along the rows, 0.018 um wide
   * - M5
     - Straps 0.12 um wide every 5.4 um over the macros' M4 supply pins, with
       stacks of at most seven rows of cuts up to M8
   * - M7
     - Straps 0.544 um wide every 10.8 um, which carry the rails up to M8
   * - M8
     - 9 ``VDD`` and 9 ``VSS`` straps, 1.6 um wide, 21.6 um apart for each
       net. The first ``VSS`` strap is centred at y = 5.94 um and the first
       ``VDD`` strap at y = 16.74 um (run 15 layout).
   * - M9
     - 13 ``VDD`` and 14 ``VSS`` straps, 1.6 um wide, 21.6 um apart for each
       net and 10.8 um between neighbours. The first ``VSS`` strap is centred
       at x = 5.94 um and the first ``VDD`` strap at x = 16.74 um. Those over
       the short arm end at y = 96.2 um, below the notch (run 15 layout).

The M8 and M9 straps are the supply pins of the abstract and carry no signal.
The chip's M9 straps must land on the block's, on the same pitch and offset.
The static IR drop below the M9 straps is 1.59% on ``VDD`` and 1.02% on
``VSS`` with 2.5 mW in each of the ten SRAMs (run 15), against the limit of
3%. The worst ``VDD`` point is a hold buffer at the west edge below the first
bank.

Timing views
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - View
     - Corner
     - Content
   * - ``pdcch3_top_ss.lib``
     - SS, 0.63 V, 100 C
     - ``func`` mode, setup and hold arcs of every timed port
   * - ``pdcch3_top_ff.lib``
     - FF, 0.77 V, 0 C
     - ``func`` mode, as at SS
   * - ``pdcch3_top_ss.spef``, ``pdcch3_top_ff.spef``
     - SS, FF
     - The same parasitics
   * - ``pdcch3_top_func.sdc``, ``pdcch3_top_shift.sdc``
     - Both
     - Clocks, budgets, drivers and loads of each mode

Each Liberty view is written in a session of its own, and the abstract in the
SS one. As for release 1.x, the views carry no clock uncertainty and were
written without the driving cells of the block's constraints, so the chip adds
its own uncertainty and drivers.

Port budgets
~~~~~~~~~~~~

The budgets are those of release 1.1 (the derivative's sign-off limits). The
Liberty figure, margin and hold slack are defined as in section Ports above.
Liberty and margins are from the check of ``make pdcch3-liberty-budgets`` on
the views of run 15 layout, and the hold slack at FF from the hand-off port
reports of run 15 layout.

.. list-table::
   :header-rows: 1
   :widths: 26 10 11 11 11 11 10 10

   * - Ports
     - Budget (ps)
     - Liberty SS (ps)
     - Liberty FF (ps)
     - Margin SS (ps)
     - Margin FF (ps)
     - Hold FF (ps)
     - Hold FF at
   * - ``fft_*``, setup
     - 405
     - -26.6
     - -39.7
     - 302.9
     - 429.7
     - 27.2
     - ``fft_word[0]``
   * - ``sf_*``, setup
     - 460
     - -77.2
     - -58.7
     - 298.6
     - 393.7
     - 11.7
     - ``sf_number[0]``
   * - ``dci_ready``, setup
     - 510
     - 88.1
     - 34.2
     - 83.3
     - 250.8
     - 29.7
     - ``dci_ready``
   * - ``dci_valid``, ``dci_data``, clock-to-output
     - 510
     - 432.1
     - 252.2
     - 297.9
     - 384.2
     - 18.9
     - ``dci_data[29]``
   * - ``sleep_req``, clock-to-output
     - 460
     - 431.4
     - 252.5
     - 348.6
     - 433.8
     - 32.1
     - ``sleep_req``
   * - ``ring_in_*``, ``ring_rst_n``, setup
     - 3,200
     - 501.1
     - 265.4
     - 4,158.2
     - 4,434.9
     - 13.5
     - ``ring_rst_n``
   * - ``ring_out_*``, clock-to-output
     - 3,200
     - 256.5
     - 144.3
     - 4,600.3
     - 4,680.8
     - 55.1
     - ``ring_out_data[1]``
   * - ``scan_in[7:0]``, setup
     - 406.9
     - -76.4
     - -58.5
     - 350.8
     - 446.6
     - 13.6
     - ``scan_in[7]``
   * - ``scan_out[7:0]``, clock-to-output
     - 406.9
     - 451.8
     - 264.9
     - 381.3
     - 474.6
     - 22.5
     - ``scan_out[4]``

``dci_ready`` keeps the least margin, 83.3 ps at SS against 82.6 ps in release
1.0 (run 07 layout). Its setup in the SS view is 88.1 ps against 82.9 ps, and
its worst path in the block runs to the queue count of the verdict
(``u_verdict.queue_count[2]``, hand-off reports of run 15 layout). The margin
moves with the layout. On run 14 layout it was 29.8 ps, with a setup of
110.3 ps and an insertion of 337.2 ps at SS, against 305.9 ps now. A consumer
that derives ``dci_ready`` from ``dci_valid`` must time that path against the
views of the block it places, not release 1.x's. The rules for chain 8,
``rst_n``, ``scan_en``, ``test_mode``, drive and load are those of section
Ports.

Spare cells
~~~~~~~~~~~

The layout holds 850 spare gates for metal-only fixes, in 85 clusters of ten
on a grid of 18.36 um over the rows of both arms (25 clusters in the short arm,
60 in the tall arm, 20 of them in the third unit's rows). Each cluster's inputs
are tied low by its own ``TIELOx1``, and its outputs are open. Spares and tie
nets are ``dont_touch``. None stands in the notch, a macro's halo or a channel
between macros. There are no spare flops, because the specification asks for
full scan. The kinds, one of each in every cluster, all LVT:

* ``INVx2``, ``INVx4``
* ``BUFx2``, ``BUFx4``
* ``NAND2``, ``NOR2``, ``AOI21``, ``OAI21``, ``XOR2``
* ``AO22``, which stands in for a two-input mux because the library has none

``pdcch3_top_spare_cells.csv`` lists every spare and tie cell of the hand-off
layout with its instance name, kind and lower-left corner in um (columns
``instance``, ``kind``, ``x_um``, ``y_um``).

Scan chains
~~~~~~~~~~~

The derivative keeps the nine chains and the scan ports of release 1.x. The
ring chain holds only the ring domain's flops, so the new flops all go to the
eight ``clk`` chains. The four flops of the two reset synchronizers are on no
chain. Shift, capture, polarity and the use of ``scan_en`` and ``test_mode``
are as in section Test, with ``pdcch3_top_scan_chains.txt`` in place of
release 1.0's list.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Ports
     - Flops (run 15 layout)
   * - 0, 2, 4, 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,962 each
   * - 1, 3, 5, 7
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,963 each
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 129

The chains hold 15,829 flops in all (run 15 layout). The project's own
scan check shifted all nine correctly on the final netlist with spare cells,
and every chain passed data uninverted from ``scan_in`` to ``scan_out`` (run
16).

Differences from release 1.x
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The identification register (0x0A) reads 0x49, 0x4A in release 2.1, where
  release 1.x reads 0x48, so that software can tell the blocks apart.
* The DCI queue holds four words instead of three.
* DCI words still leave in schedule order. The candidate table fixes which
  engine decodes each candidate from the configuration and ``N_CCE`` alone,
  and results are taken in table order, so ``dci_ready`` can delay words but
  never reorder them. For the same subframe and configuration both blocks send
  the same words in the same order (interface description, section Three-engine
  derivative).
* Decoding is shorter, so the verdict and the sleep request come earlier.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.x
     - Derivative
   * - 44 decodes at 64 and 64 bits, decoder unit bench
     - 5,565 cycles
     - 3,826 cycles (run 16)
   * - Verdict after the last control RE, testbench ``worst`` run
     - 8,401 cycles (run 07)
     - 6,664 cycles (run 16)
   * - Bounding box
     - 272.970 x 181.980 um
     - 291.600 x 194.400 um
   * - L area
     - 41,395.9 um2
     - 47,239.2 um2
   * - Macros
     - 9
     - 10
   * - Placed cells
     - 66,683 (run 10)
     - 87,036, 935 of them spare and tie cells (run 15)
   * - Power on the workload, TT
     - 32.6 mW (run 10)
     - 36.7 mW, 27.0 mW of it in the SRAMs (run 15)
   * - Leakage at TT
     - 1.25 mW (run 07 layout)
     - 1.40 mW, 1.29 mW of it in the SRAMs (run 15 layout)
   * - Worst hold slack, FF
     - +9.5 ps (run 10)
     - +8.6 ps (run 15)

Caveats
~~~~~~~

* The SRAM caveat of release 1.x holds for all ten macros.
* In run 15 the DRC deck ran on 120 of the die's 600 windows, and 114,919
  markers in 16 rules that the kit's stock blocks also break were not judged.
  The two rules that release 1.0's list lacks (``LIG.SDT.S.8`` and
  ``V1.S.4``) are drawn inside the kit's ``DFFASRHQNx1`` cell of the reset
  synchronizers. Release 1.0 has the same four cells, but none of its sampled
  windows covered them.
* The worst hold slack, +8.6 ps at FF (run 15), is only just above the flow's
  8 ps margin, and as for release 1.0 a chip-level timing that reads the
  block's hold about 10 ps worse leaves none. Its path starts at the port
  ``sf_number[0]``. In the hand-off port reports the closest ports are
  ``sf_number[0]`` at +11.7 ps, ``ring_rst_n`` at +13.5 ps and ``scan_in[7]``
  at +13.6 ps (run 15 layout).

Release 2.1: apply state in CONTROL
-----------------------------------

Release 2.1 is a metal-only change of release 2.0. It is the same block with
the same name, ports, pins, abstract, outline, cells, clock tree and scan
chains, and only the masks M1, V1, M2, V2, M3, V3 and M4 differ. A chip that
holds release 2.0 takes release 2.1 by swapping the GDS, the timing views, the
netlist and the parasitics. The abstract is byte for byte release 2.0's.

Software
~~~~~~~~

Software tells the releases apart by the identification register (0x0A):
0x48 for release 1.x, 0x49 for release 2.0 and 0x4A for release 2.1. Only
with 0x4A may it read meaning into bits 2 and 3 of ``CONTROL``, which release
2.0 reads as 0.

* ``CONTROL[2]`` reads 1 from byte 2 of a host apply until that apply starts.
  Once it reads 0, the set has gone to the transfer register, so the host may
  write the shadow set for the next apply without waiting for ``CONTROL[0]``.
  This also holds while the ``clk`` domain is in reset, where ``CONTROL[0]``
  stays 1.
* ``CONTROL[3]`` reads 1 from byte 2 of a host apply until the next ring
  reset. While it reads 1, a ``clk`` reset is followed by the automatic
  re-apply of the last host apply. After a ring reset it reads 0, and a
  ``clk`` reset then leaves the block unconfigured until the host writes and
  applies its set again.

Writes, every other register and every ``clk``-domain port behave as in
release 2.0, cycle for cycle. The interface description gives the details
(section Apply handshake).

Hand-off set
~~~~~~~~~~~~

``make pdcch3-eco-handoff`` writes release 2.0's set from the release 2.1
layout into ``build/pdcch3-eco/tree/build/pdcch3/handoff``, with two
differences:

* ``pdcch3_top_spare_cells.csv`` has a fifth column, ``state``, which reads
  ``used`` for the eight spare gates of the change, ``tie`` for the 85 tie
  cells and ``free`` for the 842 spare gates that later changes may use. The
  used gates are ``spare_x117_y083_nand2x1``, ``nor2x1``, ``aoi21x1``,
  ``oai21x1``, ``invx2``, ``xor2x1`` and ``ao22x1``, and
  ``spare_x136_y083_ao22x1``.
* ``pdcch3_top_masks.csv`` lists the GDS layers that differ from release
  2.0, with the shapes that each release holds alone. A via is a cell of its
  own in the GDS, so its layers count through the via cells that moved.

The timing views and the marked spare list are committed under
``eco/readback_views/``, and sign-off holds them and release 2.0's abstract
equal to the ones just built. The netlist is not committed.

Timing
~~~~~~

The change adds two gate levels to the ring's read-back into
``ring_out_data[3:0]``, inside the ring domain, whose 8 ns period leaves
several nanoseconds of setup slack there. The worst paths of the change read
+4,251.5 ps of setup at SS and +40.5 ps of hold at FF by the flow's own
extraction (runs 17 and 18). No other path of the block changes, and its
worst slacks are those of release 2.0: sign-off of release 2.1 (run 18) reads
setup +74.3 ps at SS and hold +8.6 ps at FF, as run 16.

Releases 1.2 and 2.2: three mends
---------------------------------

Releases 1.2 and 2.2 are releases 1.1 and 2.1 with three faults of the RTL
mended. Each is a new layout of the same block (``pdcch_top``,
``pdcch3_top``) in the same outline, and every pin stands where release 1.1
(for 1.2) or releases 2.0 and 2.1 (for 2.2) have it, on the same layer and
with the same size. The abstracts differ from the earlier ones only inside the
outline (obstructions), so a chip takes the new release by swapping the GDS,
LEF, timing views, netlist and parasitics, and by closing its timing again.
The committed views are in ``eco/views12/`` and ``eco/views22/``, and
``make r12-handoff`` and ``make r22-handoff`` write the hand-off sets into the
copies' build folders. Every cell, the clock tree and the scan chain order
are new, and release 2.2's spare gates stand in other places than release
2.1's.

At the ports the releases differ from 1.1 and 2.1 only where those failed:

* A subframe whose ``sf_start`` is taken in the cycle before the verdict takes
  the last result of the previous subframe now takes its words and reaches
  its own verdict. Before, its grants and its sleep request were lost.
* A pilot received at -32768 on both parts now gives an estimate of +32767,
  not -32768, so the grants of such a subframe match the model.
* A ring reset that falls as an apply starts now leaves the transfer register
  with one whole set, never a mixture of two.

The identification register reads 0x48 in release 1.2 and 0x4A in release
2.2, as in releases 1.1 and 2.1, so software cannot tell the mended releases
from the earlier ones by it. Sign-off of release 1.2 (run 22) reads setup
+68.1 ps at SS and hold +8.1 ps at FF, and of release 2.2 (run 23) +63.1 ps
and +9.2 ps.

Speed grade for 1105.92 MHz
---------------------------

The speed grade is a block of its own, ``pdcch_fast_top``, with the function
of release 1.2 and the ports, registers and pin plan of release 1.1, closed at
1105.92 MHz for a chip
whose baseband runs at 36 times the sample rate (the speed grade's
specification). Its views carry that name so that they cannot be mistaken for
release 1.x's. Modes, resets, the ring protocol and the bring-up sequence are
those of release 1.1, and the sections above hold for the speed grade wherever
this one is silent. Its identification register reads 0x48, as in release 1.x,
so software sees release 1.1.

Pins
~~~~

The pins keep the names, edges, order and layers of release 1.1 (section Pins
above), so the chip's routing plan for the four instances carries over. The
outline is sized for the speed grade's own netlist at its RTL freeze, a
bounding box of 273.780 x 182.520 um with a 91.260 um notch, one row pair
larger than release 1.x's. The pin positions are release 1.1's scaled by
1.00297 in both directions and rounded to the nearest track, within 0.024 um
of the scaled place (run 21). The chip must take the positions from the
speed grade's own abstract.

Clocks
~~~~~~

``clk`` runs at 1105.92 MHz (904.224 ps). ``ring_clk`` stays at 125 MHz (8 ns),
and both clocks run at 100 MHz in the ``shift`` mode, as in release 1.x.
On the frozen layout (run 21) the ``clk`` insertion is 317.8 to 342.4 ps at SS
(mean 330.2 ps, 24.7 ps of skew) and 193.1 to 207.1 ps at FF, and the
``ring_clk`` insertion 73.0 ps at SS and 41.9 ps at FF (the project's clock
skew check).

The external budgets of the ports are release 1.1's in picoseconds, so the
consumer must still present ``dci_ready`` at the pin within 510 ps of the
``clk`` edge, and the block now has 364.2 ps behind it. The test ports of the
``clk`` chains have 40% of the period in the ``func`` mode, 361.7 ps instead of
406.9 ps. A bound that the interface description gives in cycles holds in
cycles at the new period. The bound for a short ``rst_n`` pulse in section
Resets above, three ``ring_clk`` cycles plus four ``clk`` cycles, is 27.6 ns
instead of 28 ns.

Latency
~~~~~~~

The verdict takes one cycle more than in release 1.1, because the combiner
gained a pipeline stage, and arrives 948.6 ns, or 11.1%, sooner in time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Speed grade
   * - ``clk`` period
     - 1017.252 ps
     - 904.224 ps
   * - Verdict after the last control RE, testbench ``worst`` run
     - 8,401 cycles, 8,545.9 ns
     - 8,402 cycles, 7,597.3 ns (runs 19 to 21)
   * - Verdict bound
     - 13,000 cycles, 13,224.3 ns
     - 13,000 cycles, 11,754.9 ns
   * - Sleep request after the final CRC result, bound
     - 4 cycles
     - 4 cycles
   * - 44 decodes with two engines, bound
     - 6,000 cycles
     - 6,000 cycles

Power
~~~~~

The layout on release 1.2's units (run 24) draws 34.0 mW on the testbench's
workload at TT, 24.5 mW of it in the SRAMs and 1.27 mW of leakage, against
32.7 mW and 24.4 mW for release 1.2 at its own clock. The logic's share rises with the
clock, and the SRAM share rests on the typical-only views and the fixed
2.5 mW each, so both are estimates. Static IR drop is 2.18% on VDD and 1.20%
on VSS, against the limit of 3% per rail, with 2.5 mW in each SRAM
(estimate).

Status
~~~~~~

The speed grade is not released. Its RTL and outline are frozen (commit
f09c5f1, with release 1.2's units since fcdbd63), its layout passed sign-off
(run 24, SIGNOFF PASS with 28 checks), and its
outline joins its limits as a die-area goal before closure and release 3.0.
Until then the chip can plan with this outline, the pin plan above and the
budgets of release 1.1. The views have not been read by a chip-level flow.
