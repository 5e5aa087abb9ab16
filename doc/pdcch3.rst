Hummingbird-PDCCH three-engine derivative
=========================================

The derivative ``pdcch3`` (top module and hand-off block ``pdcch3_top``) is
release 1.1 of Hummingbird-PDCCH with a third Viterbi engine, built for a modem
that needs the shorter decode. It keeps every port, clock, mode, reset, pin
edge and port budget of release 1.1, the sleep enable of ``SLEEP_CTRL``
included, and its outputs are bit-exact against the same reference model. What
it adds is the third engine with its own de-rate-matcher and its own survivor
SRAM (``u_survivor_third``, a ``fakeram_256x64``), so that the 44 blind decodes
of a subframe finish within 4,000 cycles, which the specification asks of three
engines, instead of 6,000.

The derivative's RTL is frozen at commit cf35c13, and its outline is frozen
with it (section Outline). A later RTL change needs a reason from a report, a
review or a failing test.

This document states only what differs from the specification of release 1.1
(Hummingbird-PDCCH specification) and its interface description, which hold
for the derivative wherever this one is silent.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Sign-off level
     - ``pdcch3``
   * - Top module, hand-off block name
     - ``pdcch3_top``
   * - ``NUM_ENGINES``
     - 3
   * - Identification register (0x0A)
     - 0x49, and 0x4A in release 2.1 (release 1.x reads 0x48)
   * - Macros
     - ten: the nine ``fakeram_256x128`` of release 1.1 and ``u_survivor_third``
   * - DCI queue
     - ``NUM_ENGINES + 1`` = 4 words


Sources
-------

Release 1.1 is the RTL of release 1.0 with the sleep-control patch applied,
which make builds as a copy of the project. The derivative is built from that
copy. Its own folder holds only the modules that it changes, each as a whole
file: the top, the candidate scheduler, the verdict and the configuration ring,
whose identification register changes. Every other unit, the testbench and the
cases are those of release 1.1. The derivative's design file lists the copy's
unchanged units and its own four files, and passes the engine count and the top
module to the testbench as defines.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Function
   * - ``g_engine[0..1]``
     - The lockstep pair of release 1.x with its two de-rate-matchers and the
       shared survivor SRAM ``u_survivor``
   * - ``u_dematcher_third``
     - De-rate-matcher of the third engine (``rate_dematcher``)
   * - ``u_engine_third``
     - Third Viterbi engine (``viterbi_engine``), decoding single candidates
   * - ``u_survivor_third``
     - ``sram_256x64`` around ``fakeram_256x64``, one word of 64 decisions per
       trellis step of the third engine
   * - ``u_candidate_scheduler``
     - Builds the candidate table and runs one sequencer for the pair and one
       for the third engine
   * - ``u_verdict``
     - Takes the three engines' results in table order

The third engine's registers, its de-rate-matcher and its survivor SRAM clock
sit behind clock gates of their own, as the pair's do. The engine and the
de-rate-matcher gate their own registers by their own enables, and the SRAM
wrapper gates the macro clock with its access enable.


Candidate table
---------------

The schedule, the list of candidates in their order, is that of release 1.x
(specification, section Candidates). At the start of decoding the scheduler
cuts it into rounds and gives each round to one of two units, the pair or the
third engine:

* rounds alternate between the units, and the first round goes to the pair,
* a pair round takes the next candidate of the schedule and, when the one after
  it has the same DCI size, that one too, on engine 0 and engine 1 in schedule
  order,
* a round of the third engine takes the next candidate.

The table depends only on the schedule, which depends only on the active
configuration, the subframe number and ``N_CCE``. Stalls never change it. Table
order equals schedule order, so the DCI words of a subframe leave in schedule
order, exactly as with two engines.

With 22 candidates of each size at 100 RB, the pair takes candidates 0 and 1,
the third engine 2, the pair 3 and 4, and so on. Candidate 21 is the last of
size ``A`` and candidate 22 has size ``B``, so the pair takes 21 alone and the
third engine takes 22. The pair then runs 15 rounds and the third engine 15.

Each unit runs its own sequencer. A unit's next round is issued to its
de-rate-matchers once they are empty and every earlier round of the table has
been issued, and it is launched once its de-rate-matchers are full and its
engines idle. The units therefore run their rounds side by side, one round of
each at a time, and a unit can be at most one round ahead of the other.

LLR store port
~~~~~~~~~~~~~~

The three de-rate-matchers share the LLR store's read port in turn: cycle ``t``
belongs to de-rate-matcher ``t mod 3`` (engine 0, engine 1, the third), counted
from the clk-domain reset, whether or not that de-rate-matcher reads. Each gets
one word of 32 LLRs every third cycle, 10.7 LLRs a cycle against the 8 that it
takes. A level-8 fill (18 words) holds the port for 54 of its cycles, and the
whole fill takes up to 92 cycles at ``K = 80`` (81 with a turn every second
cycle), within the traceback and hand-over of ``K + 20 = 100`` cycles.


Verdict
-------

The verdict takes results in table order, one a cycle: the pair's round (engine
0, then engine 1 when the round holds two candidates), then the third engine's
round, and so on. The two engines of a pair round finish in the same cycle. An
engine whose result is ready before its turn keeps it and starts nothing new,
and so does an engine whose turn has come while the queue has no free word for
each word that its result queues (two at most). The grant hold, the last-grant
flag, the sleep request and the release of an abandoned subframe's held grant
are those of release 1.1.

Queue rule. The queue holds 4 words. A result is taken only when the queue has
room for all that it queues, and until then the result stays in its engine,
which stalls its unit. A unit's sequencer launches a round only when the unit's
engines are idle, that is, when their last results have been taken. No engine
therefore starts a candidate while a result of its own waits, and no passing
result can overflow the queue, whatever ``dci_ready`` does. With ``dci_ready``
held low a subframe stalls once the queue is full and a passing result waits,
and failing results of the other unit are still taken up to that result, since
they queue nothing.

Because the table is fixed and results are taken in its order, a stall on
``dci_ready`` delays the next candidate of a unit but never hands a candidate to
the other unit. The order of DCI words is therefore the schedule order, with
``dci_ready`` high, random or held low.

Early subframe start
~~~~~~~~~~~~~~~~~~~~

An accepted ``sf_start`` restarts all three engines, all three de-rate-matchers
and both sequencers, wherever each unit is in its round, and drops every result
not yet taken. The held grant of the abandoned subframe leaves with the
last-grant flag ahead of the new subframe's words, as in release 1.1.

Resets
~~~~~~

A reset of either domain alone does what it does in release 1.1 (interface
description, section Resets). A ``clk`` reset stops all three engines wherever
they are, empties the queue and clears ``dci_valid``, and the LLR store port's
turn starts again at engine 0. A ``ring_clk`` reset touches no engine.


Cycle budgets
-------------

The worst case has both DCI sizes at 64 bits (``K = 80``) and 44 candidates.
A round costs about ``3K + 13 = 253`` cycles, as measured in release 1.0, and
the two units run their rounds side by side. With 15 rounds on each unit the
decoding takes about 15 x 253 = 3,795 cycles plus the first fill of a level-1
candidate, under the 4,000 cycles of the specification. The plan's figure of 14
single rounds assumed that the pair never takes a round alone, but the size
change after candidate 21 gives it one, and the third engine then takes 15.
Both units finish within a round of each other either way. The decoder unit
bench measures 3,826 cycles from ``fe_done`` for 44 decodes at 64 and 64 bits
(``make pdcch3-units``), against 5,565 with two engines.

The verdict latency of release 1.x (specification, section Verdict latency)
falls by the decode time saved, about 1,700 cycles. The testbench's ``worst``
run measures 6,664 cycles against the 13,000 cycles of the specification
(8,401 with two engines), and the sleep request rises 1 cycle after the final
CRC result in the verdict unit bench (``make pdcch3-latency``, run 16). The
bench's phase offset of the LLR port turn (design review, D4) moved the
``worst`` run from 6,663 cycles in run 14 by one cycle.


Test
----

Scan keeps the nine chains of release 1.x, because the scan ports are
unchanged: eight chains in the ``clk`` domain and the ``ring_clk`` chain. The
ring chain holds only the ring domain's 129 flops, so it cannot take a share of
the new ones. The plan's figure of about 1,840 flops a ``clk`` chain assumed
about 14,850 flops. Synthesis gives 15,833, so the flow stitches eight chains of
1,962 or 1,963 flops (15,700 in all) and the ring chain of 129, which with the
four reset synchronizer flops outside the chains accounts for every flop.
Everything else (scan swap, stitching by location after global placement, no
chain ending on a synchronizer's first stage) is as in release 1.x.

The testbench takes ``sf_start`` on each phase of the LLR store port's turn,
chosen per subframe from the run's seed, and a run with three or more
subframes in its sequence fails when it misses a phase. In the derivative's
make build a checker bound into the top fails a run whose phase does not reach
the internal state that it sets up through the ports, such as a full queue
with a passing result waiting in its engine.


Floorplan
---------

Outline
~~~~~~~

The outline follows the rule of release 1.x (specification, section Outline):
an L whose bounding box has ``W = 1.5 H``, with the northeast ``W/3`` by ``H/2``
cut out, an area of ``1.25 H^2``, and ``H`` a whole number of row pairs of
0.54 um. Utilization counts standard cells plus macros over the L area and
starts at 52%. The outline was sized from the synthesized netlist of the RTL
freeze and is frozen with it.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Plan
     - Frozen
   * - Macros, 9 x 16.72 x 84 um and 16.72 x 42 um
     - 13,342.5 um2
     - 13,342.6 um2
   * - Standard cells (74,622 synthesized)
     - 11,500 um2
     - 11,161.9 um2
   * - L area needed at 52%
     - 47,700 um2
     - 47,123.8 um2, so ``H`` = 194.16 um
   * - ``H``
     - 195 um
     - 194.400 um (360 row pairs)
   * - ``W``
     - 293 um
     - 291.600 um
   * - Bounding box area (die area)
     -
     - 56,687.0 um2
   * - L area
     -
     - 47,239.2 um2
   * - Starting utilization
     - 52%
     - 51.87%
   * - Tall arm (west), 2W/3 by H
     -
     - 194.40 x 194.40 um
   * - Short arm (southeast), W/3 by H/2
     -
     - 97.20 x 97.20 um
   * - Notch (northeast), W/3 by H/2
     -
     - 97.20 x 97.20 um

Rounding ``H`` up to whole row pairs leaves the starting utilization just under
52%. The notch, its routing obstructions and the pin edges are those of
release 1.x.

Macros
~~~~~~

The six banks stand along the north edge of the tall arm as in release 1.x.
The south row stands flush with the south edge of the core, from west to east:

* the pilot table, under the join of the first two bank pairs, as in 1.x,
* the LLR store (x from 72.96 to 89.68 um), pins facing east,
* 71.28 um of rows (1,320 sites) for the third unit,
* ``u_survivor_third`` (x from 160.96 to 177.68 um), upright, pins facing west
  into the third unit,
* the survivor, back to back with the third survivor and flush with the inside
  corner, pins facing east toward the pair in the short arm.

The third unit thus lies between two macro pin edges: the LLR store, which
feeds its de-rate-matcher, and its own survivor SRAM. The third survivor is
half the height of the others, so the rows above it (16.72 by 42 um) stay
open to placement. Every gap narrower than 14 um is blocked, as in 1.x.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Region
     - Contents
     - Bound
     - Local density
   * - Short arm
     - The pair's engines, the survivor's read register, the verdict and the
       logic that drives only ``dci_*`` and ``sleep_req``, in an exclusive
       fence
     - 40%
     - 32.2%
   * - Third unit
     - ``u_engine_third``, ``u_dematcher_third`` and the third survivor's read
       register
     - 50%
     - 48.4%

The short arm keeps release 1.x's bound of 40%. A third ACS array there would
raise it to about 50%, which is why the third engine sits in the tall arm. The
third unit is a fence through global placement only. The router's placer
treats every region kind as a fence and puts repair buffers in no group, so
the fence is removed after global placement, and the floorplan check then
bounds the unit's local density and requires every one of its registers inside
its rows. Its bound of 50% is the project's own, chosen for routability of a
full ACS array. The densities above are those of the final layout with spare
cells (run 15), against 31.8% and 47.7% in the first full pass (run 14).

Spare cells
~~~~~~~~~~~

The derivative is the block that later ECOs will land on, so its layout
carries spare gates. Release 1.x has none. A stage of the flow after detailed
placement puts clusters of spare gates on a square grid over the rows of both
arms, the third unit's rows included:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Cluster
     - ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``,
       ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1`` and one ``TIELOx1``,
       all LVT, 4.0 um of one row (1.08 um2)
   * - Grid pitch
     - 18.36 um in both directions (340 sites, 68 rows)
   * - Clusters
     - 85, so 850 spare gates and 85 tie cells
   * - Share of the placed cells
     - about 1% (the floorplan check bounds it to 0.8% to 1.25%)
   * - Area
     - 91.7 um2, 0.19% of the L area
   * - Kept out of
     - the notch, every macro and its 1.08 um halo, every channel under 20 um
       between facing macros, and the placement blockages, each grown by
       2.16 um

We chose the amount and the kinds as follows:

* About 1% of the cells is the usual reserve for logic ECOs. At a pitch of
  18.36 um, every point of the rows lies within 13 um of a cluster. At SS such
  a wire costs a few picoseconds, so a patched path keeps most of its slack.
* The kinds cover what a logic fix usually needs: an inversion, a buffer of two
  drives, NAND and NOR, the two complex gates, a compare and a select. The
  library has no two-input mux, so ``AO22x1`` with the cluster's inverter on
  the select stands in for one.
* The clusters hold no flops. The specification asks for full scan, so every
  flop must sit on a chain and on the clock tree. A spare flop would either
  break full scan or load a chain and the tree with a register that serves no
  function. Also, a clock-tree builder stops at a ``dont_touch`` flop, and a
  flop left free would be removed as unused.
* Each cluster has its own tie cell, so tie nets stay short and no tie cell
  spans the die. Every spare input is tied low and every output is left open.
  Cells and tie nets are ``dont_touch``, which keeps them from repair, resizing
  and buffer removal in later stages.

The outline, macro places and regions are unchanged, and the starting
utilization from the netlist stays at the freeze's 51.87%. The floorplan check
counts the spares, checks that every cluster is complete, tied and clear of
the areas above, and states the utilization and the local densities of the
short arm and the third unit with the spares in. Each spare sits in no compare
point's cone, since its inputs are constant and its outputs drive nothing. The
equivalence check of the final netlist therefore proves the netlist equal to the
RTL with the spares in (``make pdcch3-equivalence-final``). The flow writes
the list of spare cells (instance, kind, place) from the final DEF. A copy is
committed with the derivative's views, and the routed picture marks every
cluster.

Release 2.1
-----------

Release 2.1 is the first metal-only change of the derivative, made on
release 2.0's final layout with its spare gates, as it would be on wafers held
before metallization. Software could not tell whether an apply that it asked
for was still waiting behind a busy handshake, nor whether a ring reset had
dropped the record of its last apply, after which a ``clk`` reset is no longer
re-applied. Release 2.1 reads both from registers that the ring node already
has:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Release 2.1
   * - ``CONTROL`` (0x09)
     - Read [0] apply in progress and [1] configured, as in 2.0. [2] reads 1
       while a host apply waits to start (``apply_waiting``), [3] reads 1 once
       a host apply has been taken since the last ring reset (``applied``).
       [7:4] read 0. Writes are unchanged.
   * - ``ID`` (0x0A)
     - 0x4A, the derivative's first metal revision (0x49 in 2.0)

Nothing else changes. Every ``clk``-domain port, and the ring for every access
other than a read of ``CONTROL`` or ``ID``, behave cycle for cycle as in 2.0,
and every requirement and figure of release 2.0 still holds. The change lies in
the read-back, which no requirement fixes. The interface description gives the
use of the two bits (section Apply handshake).

The derivative's RTL stays frozen at 2.0. The change to the ring node, the
model, the cases, the benches and the interface description is a patch that
make applies on top of the release 1.1 copy from which 2.0 is built. The
changed RTL is synthesized only to give equivalence its reference, and that
netlist is never laid out.

Layout of the change
~~~~~~~~~~~~~~~~~~~~

The change is eight spare gates of the two clusters nearest the ring's read
logic, wired in metal into the next state of ``ring_out_data[3:0]``. The
read selects reuse release 2.0's decode of the address (``address`` is not
``CONTROL``, is not ``ID``), its ``execute_read`` and the released ring reset:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Spare gate
     - Kind
     - Function
   * - ``spare_x117_y083_nand2x1``
     - NAND2
     - ``select_n`` = not (``execute_read`` and ring reset released)
   * - ``spare_x117_y083_nor2x1``
     - NOR2
     - ``control`` = ``CONTROL`` read taken
   * - ``spare_x117_y083_aoi21x1``
     - AOI21
     - ``id`` = ``ID`` read taken (both A inputs on one net)
   * - ``spare_x117_y083_oai21x1``, ``spare_x117_y083_invx2``
     - OAI21, INV
     - bit 0 cleared when ``id``
   * - ``spare_x117_y083_xor2x1``
     - XOR2
     - bit 1 set when ``id``. Release 2.0 reads 0 there whenever ``id`` is
       high, so the exclusive OR sets it.
   * - ``spare_x117_y083_ao22x1``
     - AO22
     - bit 2 or'd with ``control`` and ``apply_waiting``
   * - ``spare_x136_y083_ao22x1``
     - AO22
     - bit 3 or'd with ``control`` and ``applied``

No instance is added, removed, moved or resized, fill stays, and no register
is added, so the base layers, the clock tree and the scan chains are those of
2.0. Used spares keep their names. The other inputs of both clusters stay on
their tie cells, and no input of a used gate floats. Twenty nets are routed
again: the eight new ones, the ten release 2.0 nets that gain a pin of the
change or hand a register input over to it, and the tie nets of the two
clusters.

The changed nets are routed in a scratch copy of release 2.0's DEF, in which
every other net is fixed special wiring, and their wiring is spliced back into
release 2.0's DEF, whose other lines stay as they were. New wires lie on M2
and M3, with pin access on M1. Three of the rerouted nets had M4 segments in
2.0, which go, so the masks that change are M1, V1, M2, V2, M3, V3 and M4.
Every wire and via from V4 up is release 2.0's, and sign-off's frozen check
holds them so. The first try routed up to M4 and gave four markers of the M4
rule on the parallel run of wires on adjacent tracks (M4.S.5) near the two
clusters, which the router does not know. The second keeps new wiring off M4.

The start of the change is release 2.0's final DEF and netlist, rebuilt by
make from the committed sources. The stage stops unless both equal release
2.0's by sha256, which the change keeps as text. The abstract of 2.1 equals
2.0's byte for byte, and the timing views keep every arc within its port
budget.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

* Sign-off runs with a configuration of its own, with the derivative's limits,
  a frozen table that keeps ports, pins, pin order, outline, placement, base
  layers and clock tree and holds V4 to M9, and the change's own goals: no cell
  added, removed, moved or resized, and at most 20 nets rerouted.
* Equivalence compares the ECO's netlist with the synthesis of the changed RTL,
  and sign-off's ``rtl`` check with the changed RTL.
* A lockstep bench binds release 2.0's design beside 2.1's top and compares
  every output port in every cycle of its clock over the twelve bench runs.
  Only a byte that answers a read of ``CONTROL`` or ``ID`` may differ, in
  bits [3:2] or [1:0]. A proof on the ring node shows the same for every input
  sequence.
* Sign-off's DRC samples windows of the die, so the flow's own deck also runs
  on every 10 um window that a changed net crosses, in 2.0's layout and in
  2.1's, and fails on a marker that only 2.1 has.
* The list of GDS layers that differ from 2.0 is written with the hand-off set
  and must name only M1 to M4 and the vias between them.
