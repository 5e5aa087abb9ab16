Run 17: release 2.1, the read-back change in metal on release 2.0
===================================================================

The working build made release 2.1 on release 2.0's final layout: the ECO
stage ``12_readback`` with eight spare gates, the GDS, views, hand-off set and
the change's own checks, and a sign-off of the figures that the record holds
(``--record``), without the function checks that the patch's tests had already
run, DRC, LVS and the other slow checks, which the release run does (run 18).

Start
-----

``make`` rebuilt release 2.0 from its committed sources in the working build
before the stage, twice in the session, and both times the final DEF and
netlist matched the sha256 that the change keeps (``eco/release20.sha256``)::

    final.def: OK
    final.v: OK

With one wire end of the first net moved by 36 nm in a copy of the DEF, the
start step stopped (design review M3)::

    final.def: FAILED
    final.v: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    the start layout in /var/cache/pdcch-main/s8/bad20 is not release 2.0's

The change
----------

Release 2.0's netlist has the terms that the read selects need: the decodes
of the address (``_060886_``, not ``CONTROL``; ``_060887_``, not ``ID``),
``execute_read`` (``_024893_``), the released ring reset with its test-mode
bypass (``_060689_``), and ``apply_waiting`` and ``applied`` in true polarity
(``_035680_``, ``_030944_``). They were found by simulating the cones of the
ring registers with biased random states, and the equivalence checks below
prove the result. The clusters nearest the ring's output registers are
``spare_x117_y083`` (5.8 um from their centre) and ``spare_x136_y083``
(13.3 um). The first holds seven of the eight gates, and the second holds the
other ``AO22x1``, since each cluster has one.

.. code-block:: text

   20 nets change, 8 of them new; 94471 nets held as special wiring
   routable nets: 20
   20 nets spliced, 0 vias added
   12_readback 119 s exit 0

Routing
-------

The first layout routed the changed nets up to M4. The flow's own deck then
found four markers of M4.S.5 (parallel run of two M4 wires on adjacent
tracks under 44 nm) that release 2.0 does not have, in windows 12_08 and
14_08, next to the two clusters::

    12_08,116.64 77.76 126.36 87.48,17,no,37,39,2
    #   new in 12_08: M4.S.5 (120.664,83.4;120.665,83.4)
    14_08,136.08 77.76 145.80 87.48,6,no,41,43,2
    #   new in 14_08: M4.S.5 (137.845,83.496;137.846,83.496)

The router's rules do not hold M4.S.5, which is one of the rules that stock
blocks break (2,261 markers of it in release 2.0's sampled windows). The
changed nets span at most 21 um, so the second layout routes them on M2 and
M3 alone, with pin access on M1. The router left no marker of its own::

    Total wire length on LAYER M2 = 146 um.
    Total wire length on LAYER M3 = 71 um.

The 12 markers that the router reports at the end lie between held nets'
ports and the notch, as in release 2.0, and no changed net is among them.
Three rerouted nets had M4 segments in 2.0 (``_024893_``, ``_060887_``,
``_078313_``), which go with their old wiring. The layer list against release
2.0's GDS::

    layer,datatype,name,shapes_only_first,shapes_only_second
    19,0,M1,29,38
    20,0,M2,93,295
    21,0,V1,29,38
    25,0,V2,20,148
    30,0,M3,51,233
    35,0,V3,6,0
    40,0,M4,9,0
    # instances that differ, by cell: VIA_VIA12 29/38 VIA_VIA23 20/148 VIA_VIA34 6/0
    # cells only in one: none

M1 differs only in the pads of the moved VIA12 cells. Nothing from V4 up
differs. The stage run again later in the session gave the same final DEF
(``f6361452...``) and netlist (``73fcbd46...``).

Abstract
--------

The first views differed from release 2.0's abstract in the order of the
pins: the DEF lists the supply ports first, and the abstract follows the
database's order, in which release 2.0 made them last. The final session now
makes both supply ports again, with their pins, after reading the DEF. The
abstract is then byte for byte release 2.0's.

Timing
------

By the flow's own extraction, the block's worst slacks are those of release
2.0 (setup +67.1 ps at SS, hold +27.1 ps at SS and +10.0 ps at FF, both
modes). The worst paths through the change::

    ss        setup   4251.5 ps  ring_in_data[2] -> u_config_ring.ring_out_data[3]$_SDFFE_PP0P_/D
    ss        hold      81.4 ps  ring_in_data[0] -> u_config_ring.ring_out_data[0]$_SDFFE_PP0P_/D
    ff        setup   4497.1 ps  ring_in_data[2] -> u_config_ring.ring_out_data[3]$_SDFFE_PP0P_/D
    ff        hold      40.5 ps  ring_in_data[0] -> u_config_ring.ring_out_data[0]$_SDFFE_PP0P_/D
    shift_ff  hold      40.5 ps  ring_in_data[0] -> u_config_ring.ring_out_data[0]$_SDFFE_PP0P_/D

Sign-off of the recorded figures
--------------------------------

In the patched copy, ``signoff run signoff/pdcch3_eco.toml --only
design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals,rebuilt,equiv
--record -j 4`` took 45 minutes. Every check passed but ``rebuilt``, which
found no committed release 2.1 views because the copy was made before they
were committed. The release run checks them (run 18), and a clean clone
rebuilt them equal::

    PASS  frozen       17 of 17 items passed, 565 s
    PASS  equiv        6 of 6 items passed, 752 s
    PASS  slack        48 of 48 items passed, 1332 s
    PASS  routing      6 of 6 items passed, 2042 s
    PASS  power        4 of 4 items passed, 2638 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The frozen check found no change in ports, pins, pin order, outline,
placement, base layers, clock tree, or any of V4 to M9. The goals read 0 cells
added, removed, moved and resized and 20 nets rerouted (at most 20). Every
slack equals run 16's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (release 2.0)
     - Run 17 (release 2.1)
   * - Setup, SS, ``func`` / ``shift``
     - +74.3 / +817.6 ps
     - +74.3 / +817.6 ps
   * - Setup, FF, ``func`` / ``shift``
     - +274.0 / +915.7 ps
     - +274.0 / +915.7 ps
   * - Hold, SS / FF, both modes
     - +25.4 / +8.6 ps
     - +25.4 / +8.6 ps
   * - Power, workload at TT
     - 36.7 mW
     - 36.7 mW (27.0 mW in the SRAMs)
   * - Wire length
     - 580,524 um
     - 580,711 um
   * - Cells of the synthesis
     - 74,622
     - 74,494 (the changed RTL, only for equivalence)

Own checks
----------

``make pdcch3-eco-own-checks`` on the working build (26 minutes):

.. code-block:: text

   PASS config_ring_tb, decoder_tb (FIGURE decode_cycles_44 3826), verdict_tb
   PASS scan-shift (9 chains, 15829 flops)
   PASS xcheck (4 cases)
   PASS slvt-share 0.74% (limit 28%)
   PASS clock-skew
   PASS latency (verdict 6664 cycles, sleep 1 cycles, 44 decodes 3826 cycles)
   FAIL pdcch3-floorplan-check
   PASS gated-reset (12858 gated flop bits behind 68 clock gates, 28 s)
   PASS pdcch3-liberty-budgets
   PASS pdcch3-eco-masks
   PASS pdcch3-eco-drc
   PASS pdcch3-eco-equivalence
   PASS pdcch3-eco-lockstep
   PASS proof-readback-ring

The floorplan check failed as it should on release 2.0's spare rule, since
the eight used gates are no longer tied (``29 faults, first
spare_x117_y083_ao22x1/A1 not tied``). The check now takes the change list:
a used gate must have every input on a driven net other than the tie net and
drive a load, and the others stay tied and open. It passed on release 2.1
(``0 faults, 8 spare gates wired by the ECO``) and was seen to fail on a copy
of the DEF with one used input taken off its net (``spare_x136_y083_ao22x1/B2
of the ECO not driven``) and on release 2.0's DEF with the change list.

The mask check fails on a layer list when a layer outside M1 to M4 and V1 to
V3 differs (seen with M4 left out of the allowed set). The equivalence check
of the ECO netlist against the changed RTL's synthesis ended EQUIVALENT in
72 s. The DRC of the crossed windows, with no sign-off folder read yet::

    12_08,116.64 77.76 126.36 87.48,17,not read,37,37,0
    12_09,116.64 87.48 126.36 97.20,4,not read,49,49,0
    13_08,126.36 77.76 136.08 87.48,10,not read,45,45,0
    13_09,126.36 87.48 136.08 97.20,1,not read,45,45,0
    14_08,136.08 77.76 145.80 87.48,6,not read,41,41,0
    # 5 windows crossed, 0 of them sampled by sign-off, 0 markers only in release 2.1

The lockstep bench compared 1,770,441 ``clk`` cycles and 225,282 ring cycles
over the twelve runs, with 246 answers to ``CONTROL`` and 10 to ``ID``
exempted, and found no other difference. It fails with a ring node whose
``CONTROL`` answer sets bit 4, with ``dci_size_a`` and ``dci_size_b`` swapped
in the shadow set (a ``clk``-domain change), and with release 2.0's node in
place of 2.1's. The ring node proof passed by k-induction in 3 s, and fails
on one-line mutants of the new terms and of ``reapply_start``.

The patch's own tests (design review M1): ``make pdcch3-sim`` 12 of 12 with
the state checker, the three unit benches, the model's self-test and the
case check, and sign-off's ``--only design,bench,coverage,mutants`` on the
patched copy: coverage 99.7% of lines and 99.0% of branches, mutants 93.3%
(28 of 30) and 95% (19 of 20), no survivor in the ring node. Each new check of
the bench was seen to fail on a mutated model or RTL.

Picture
-------

``runs/pdcch3_readback.png``: M2 and M3 around the change, with the eight used
spare gates in yellow and the 20 rerouted nets in red.
