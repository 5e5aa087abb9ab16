Hummingbird-PDCCH speed grade for 1105.92 MHz
==============================================

The speed grade ``pdcch_fast`` (top module and hand-off block
``pdcch_fast_top``) is the two-engine block of release 1.2 closed at
1105.92 MHz instead of 983.04 MHz. The modem's next chip clocks its baseband at
36 times the 30.72 Msps sample rate rather than 32 times. The block keeps the
function, ports, registers and pin plan of release 1.2, which are those of
release 1.1 with three faults mended, and its outputs are bit-exact against the
same reference model. The verdict takes one cycle more than in release 1.2, so it arrives about 11% sooner in time, and the front end
sleeps longer in each subframe. Only the internal pipelining of two units changes,
the SFBC combiner and the verdict.

The speed grade's own RTL is frozen at commit f09c5f1, and its outline is
sized from the synthesized netlist of the freeze and frozen with it (section
Outline). Since commit fcdbd63 it takes the units of release 1.2, whose three
mends (subframe start at the last result, pilot saturation, transfer load
enable) were made for failing tests. A later RTL change needs a reason from a
report, a review or a failing test.

This document states only what differs from the specification of release 1.2
(Hummingbird-PDCCH specification) and its interface description, which hold
for the speed grade wherever this one is silent.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Sign-off level
     - ``pdcch_fast``
   * - Top module, hand-off block name
     - ``pdcch_fast_top``
   * - ``clk``
     - 1105.92 MHz, 904.224 ps in the SDC (release 1.x: 983.04 MHz,
       1017.252 ps)
   * - ``ring_clk``
     - 125 MHz (8 ns), asynchronous to ``clk``, as in release 1.x
   * - Modes
     - ``func`` and ``shift`` (both clocks at 10 ns), as in release 1.x
   * - ``NUM_ENGINES``
     - 2
   * - Ports
     - Those of release 1.1, with the same names, widths and directions
   * - Identification register (0x0A)
     - 0x48, as in release 1.x
   * - ``SLEEP_CTRL``
     - Address 0x0B, as in release 1.1
   * - Macros
     - The nine ``fakeram_256x128`` of release 1.x, with the same instance
       names
   * - DCI queue
     - ``NUM_ENGINES + 1`` = 3 words, as in release 1.x


Sources
-------

Release 1.2 is the RTL of release 1.0 with the sleep-control patch and then
the patch of the three mends applied, which make builds as copies of the
project. The speed grade is built from release 1.2's copy. Its own folder holds
three whole files: the top, which is release 1.2's top under the new name, and
the retimed combiner and verdict. Every other unit
and the testbench come from the copy, and no unit exists twice. The design file
lists the copy's unchanged units and the three files, and passes the top module
to the testbench as a define. The speed grade has constraint files of its own
with the new period, and release 1.x's keep 1017.252 ps.


Function
--------

Everything that release 1.2's specification and interface description fix at
the ports holds for the speed grade, cycle for cycle where they give a cycle:

* every output is bit-exact against the reference model, with the same
  registers, defaults and write rules,
* the FFT port, the subframe timing, the sleep request and the DCI port keep
  their protocols, and the DCI port stays valid/ready with no skid word and an
  unregistered ``dci_ready``,
* the verdict comes within 13,000 cycles of the last control RE and the sleep
  request within 4 cycles of the final CRC result, and the 44 decodes of two
  engines finish within 6,000 cycles,
* the ring, its protocol and its timing, the ``shift`` mode and the effect of
  each reset are unchanged.

The one difference that the ports can show is the verdict latency, which grows
by one cycle (section Verdict latency). It stays within what the specification
leaves free.


Retimed units
-------------

SFBC combiner
~~~~~~~~~~~~~

Each of the eight 16 x 16 products of the combining step now takes two cycles.
In the first, ``operand_h`` is multiplied by the signed high byte and by the
unsigned low byte of the RE value (``product_high``, ``product_low``). In the
second, the two are added as ``256 product_high + product_low``, which is
exactly the 32-bit product of release 1.1. Everything after the products moves
one cycle later:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pipeline position (cycles after a pair enters)
     - Release 1.1
     - Speed grade
   * - Combining products (``COMBINE_OP``)
     - 11 to 14, one stage
     - 11 to 14, over two stages
   * - Tag copy (``TAG_COPY``)
     - 16
     - 17
   * - LLR output (``LLR_OUT``)
     - 17 to 20
     - 18 to 21
   * - Token depth (``DEPTH``)
     - 21
     - 22

Pairs still enter at least four cycles apart, so each position holds at most
one pair, and the combiner still takes 4 cycles a pair. Throughput is
unchanged, and the LLRs of every REG leave one cycle later. The eight
interpolation products (positions 6 to 9) are unchanged.

The new registers (``product_high``, ``product_low`` and ``partial_step``) sit
behind the combiner's data clock gate. The token grows to 22 bits, so that
gate stays open one cycle longer after the last pair.

Verdict
~~~~~~~

In release 1.1 ``dci_ready`` formed the load of the DCI output register, the
pop of the queue and the next queue count in series. In the speed grade the
verdict forms each next value twice, once for each value of ``dci_ready``, from
registers and the pushes of the current cycle alone, and ``dci_ready`` only
selects between them:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Register
     - ``dci_ready`` high
     - ``dci_ready`` low
   * - ``queue_count``
     - count plus pushes, less 1 when ``queue_filled``
     - count plus pushes, less 1 when ``queue_filled`` and ``dci_valid`` is
       low
   * - ``queue_filled``
     - next count is not 0
     - next count is not 0
   * - ``queue_head``
     - advanced when ``queue_filled``
     - advanced when ``queue_filled`` and ``dci_valid`` is low
   * - ``dci_valid``
     - ``queue_filled``
     - ``dci_valid`` or ``queue_filled``
   * - ``dci_data``
     - word at the head
     - ``dci_data`` while ``dci_valid`` is high, else the word at the head

The candidates of the count, the filled flag and the head are kept as wires
in the RTL. Without that, synthesis shared one subtractor between the two
counts and moved the select ahead of it, so six gates followed the pin.

``queue_filled`` is a new register that equals ``queue_count != 0``, and it
replaces that compare on the path from ``dci_ready``. An assertion in the
verdict checks that the two agree in every cycle. The clock gate of the DCI
output register (``u_output_gate``) is enabled by ``queue_filled`` and no
longer by the pop, so its enable does not depend on ``dci_ready``. A word on
the port that is not taken is therefore loaded again with its own value, which
costs some clock power while ``dci_ready`` is held low.

The queue depth (3 words), the rule for taking results and the behaviour at the
port in every cycle are those of release 1.1.


Verdict latency
---------------

The combiner's extra stage delays the last REG of the control region, the
descrambling pass and ``fe_done`` by one cycle, and decoding, the verdict and
the sleep request follow with the cycle counts of release 1.1. The testbench's
``worst`` run measures 8,402 cycles on the speed grade's RTL (run 19), one more than release
1.1's 8,401, against the bound of 13,000. At 904.224 ps that is 7,597.3 ns,
against 8,545.9 ns for release 1.1 at 1017.252 ps.


Testbench
---------

The top-level testbench and its cases are those of release 1.2, not edited for
the speed grade. The only addition is the define that names the top
(``DUT_MODULE=pdcch_fast_top``). All twelve runs of release 1.2 are run
(``ordinary``, ``worst``, ``workload``, ``smallcce``, ``rb6``, ``sleep``,
``backpressure``, ``resets``, ``ring``, ``early``, ``extra`` and
``marginal``), at ``+period_ns=0.904224``. The testbench checks exact cycles
only where the specification fixes them, and its races between ``clk`` and
``ring_clk`` keep margins of tens of nanoseconds at both periods, so a correct
speed grade should pass every run. A run that fails at the new period is listed
as a miss with its cause, and the testbench is not changed to pass it. In run 19
all twelve runs passed.

Release 1.x's unit bench file lists name release 1.x's units, and they stay as
they are. The speed grade runs the same unit benches on its retimed units
through file lists of its own: the decoder and verdict benches with the retimed
verdict, and the front end bench with the retimed combiner. The latency check
reads those runs with the two-engine bound of 6,000 cycles for 44 decodes and
the bound of 4 cycles for the sleep request.


Floorplan
---------

Outline
~~~~~~~

The outline follows the rule of release 1.x (Hummingbird-PDCCH specification, section Outline).
It is an L whose bounding box has ``W = 1.5 H``, with the northeast ``W/3`` by
``H/2`` cut out, an area of ``1.25 H^2``. Utilization counts standard cells
plus macros over the L area and starts at 52% with the synthesized netlist at
the speed grade's RTL freeze. ``H`` is rounded to the nearest whole number of
row pairs (0.54 um), as in release 1.0. The outline is then frozen as a
die-area goal among the limits of the speed grade, and a later netlist is
placed in it at whatever utilization it gives.

The speed grade adds cells, so its L is larger than release 1.x's. The
synthesized netlist of the RTL freeze (commit f09c5f1) has 9,022.6 um2 of
cells beside 12,640.3 um2 of macros (LEF areas). At 52% that needs an L of
41,659.4 um2, so ``H`` is 182.56 um or 338.07 row pairs, which rounds to 338:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Speed grade (frozen)
     - Release 1.x
   * - Bounding box ``W x H``
     - 273.780 x 182.520 um
     - 272.970 x 181.980 um
   * - Die area (bounding box)
     - 49,970.3 um2
     - 49,675.1 um2
   * - Notch, northeast
     - 91.260 x 91.260 um
     - 90.990 x 90.990 um
   * - L area
     - 41,641.9 um2
     - 41,395.9 um2
   * - Starting utilization at the freeze
     - 52.02%
     - 52.04%

The notch's west face stands at ``x`` = 182.520 um, on the site grid with the
core margin of 0.54 um. The first netlist of the speed grade (commit 4e9d706)
rounded to release 1.x's own outline at 52.03%, and the change that followed
it added 123.5 um2 at trial synthesis, which is one row pair more.

Pins
~~~~

Every pin keeps the name, edge, order and layer that it has in release 1.1's
abstract, so the chip's routing plan for the four instances carries over.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Ports
     - Edge
     - Layer
   * - ``fft_*``
     - West, below the bank row
     - M4
   * - ``sf_start``, ``sf_number``
     - East edge of the tall arm, the west face of the notch
     - M4
   * - ``sleep_req``
     - North edge of the short arm, the south face of the notch
     - M5
   * - ``clk``, ``rst_n``
     - South, beside the inside corner
     - M5
   * - ``dci_*``
     - South, under the short arm
     - M5
   * - ``ring_*``, ``scan_*``, ``test_mode``
     - South, west half
     - M5

The floorplan reads each pin from that abstract and scales its place along the
edge with the outline, by ``W / 272.970`` on the south edge and the north face
of the short arm and by ``H / 181.980`` on the west edge and the east face of
the tall arm. The centre is then rounded to the nearest track of its layer
(0.048 um pitch, 0.012 um offset on M4 and M5), which keeps the order. A pin on
a face of the notch stays on that face. With release 1.x's outline both scales
are 1 and every pin keeps its place.

Macros, regions and power
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro placement, the short arm's exclusive fence with its 40% bound, the
keep-outs, the notch's obstructions and the power grid start as release 1.x's
(Hummingbird-PDCCH specification, sections Macros, Short arm and Layers and
power), placed by the same rules on the speed grade's outline. They change only for a cause seen in
the placed timing or the congestion map. IR drop is analysed with 2.5 mW in
each SRAM against the specification's limit of 3% per rail.


Timing plan
-----------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty,
and hold at SS and FF with 8 ps, as in release 1.x. The period is 113.0 ps
shorter. In release 1.0 the worst ``func`` path at SS was the combiner's
multiplier from operand to product register at +70.7 ps (run 07), which the
shorter period would leave about 42 ps short, so the products take two stages.
The ``dci_ready`` path had 82.6 ps to spare (run 07 layout) and would miss by
about 30 ps, so the verdict selects precomputed values. ``acs_loop`` had
+176.7 ps, which leaves about +64 ps with the same layout. Paths that the first
placement at 904.224 ps shows short, with scan, clock gates, OCV and
uncertainty, are fixed in the RTL until placed timing at SS is within about 5%
of the period (a WNS of -45 ps).

The port budgets are the specification's in picoseconds, so the logic behind
each port gets less time than in release 1.x. What is left inside the block is
the period less the external budget and the 30 ps setup uncertainty, and the
paths inside are timed with 5% OCV on top:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Period (ps)
     - Budget (ps)
     - Inside (ps)
   * - ``fft_*`` to the port registers
     - 904.2
     - 405
     - 469.2
   * - ``sf_start``, ``sf_number`` to the port registers
     - 904.2
     - 460
     - 414.2
   * - ``dci_ready`` to the verdict's registers
     - 904.2
     - 510
     - 364.2
   * - Clock to ``dci_valid``, ``dci_data``
     - 904.2
     - 510
     - 364.2
   * - Clock to ``sleep_req``
     - 904.2
     - 460
     - 414.2
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` in
       ``func``, at 40% of the period
     - 904.2
     - 361.7
     - 512.5
   * - ``ring_*``, ``scan_in[8]``, ``scan_out[8]`` against ``ring_clk``
     - 8,000
     - 3,200
     - 4,770
   * - Register to register, ``acs_loop`` included
     - 904.2
     -
     - 874.2

The ``dci_ready`` path now covers the input buffer, its fanout and one select
into the 86 flip-flops of ``queue_count``, ``queue_filled``, ``queue_head``,
``dci_valid`` and ``dci_data``. We aim at about 310 ps for it, to allow for
layout spread, and check it at the first placement and in the Liberty arcs.
The layout stages up to the ECO read constraints with the aim in place of the
budget (``pdcch_fast/constraints/layout.sdc``), so that their repairs, the hold
buffers on ``dci_ready`` among them, keep within it. The final stage, the views,
the hand-off and sign-off read the budget. In
the ``shift`` mode every port keeps 40% of 10 ns.

A macro read takes about 240 ps (derated, since the macros carry a 10% derate
as typical-only views) to its capture register, which leaves about 634 ps of
the period for the wire and the setup. The hold buffers on the macro inputs now
cost setup time on the write and address paths in the bank channels. The SLVT
cap of 28% of instances stands, and the share is reported. Hold targets and
uncertainties do not change.


Checks
------

* ``make pdcch-fast-sim`` runs the twelve testbench runs at 0.904224 ns, and
  ``make pdcch-fast-units`` the unit benches on the retimed units.
  ``make pdcch-fast-latency`` holds their figures to the cycle bounds above.
* ``make pdcch-fast-synth`` synthesizes the speed grade, ``make
  pdcch-fast-place`` lays it out through detailed placement and ``make
  pdcch-fast-final`` to GDS and views. ``make pdcch-fast-paths`` reports the
  worst paths of a saved stage, with each engine's ACS loop and the
  ``dci_ready`` path.
* Sign-off runs with the configuration ``signoff/pdcch_fast.toml`` and the
  speed grade's limits, and the project's own checks run as for release 1.x
  (scan shift, four-state outputs after reset, SLVT share, port-register skew,
  latency, floorplan and scan, gated-register reset, and the Liberty arcs
  against the port budgets with ``make pdcch-fast-liberty-budgets``).
* ``make pdcch-fast-pin-plan`` holds the abstract's pins to release 1.1's
  names, edges, order and layers, and to their scaled places within 0.05 um.
  The verdict latency is reported in nanoseconds beside release 1.1's.
* ``make pdcch-fast-handoff`` gathers the hand-off set in the form of release
  1.x's, with the speed grade's block name.
* ``make pdcch-fast-signoff`` builds the layout and hand-off set, runs the
  whole sign-off and the own checks. ``make signoff`` leaves the speed grade out until it is
  released.
