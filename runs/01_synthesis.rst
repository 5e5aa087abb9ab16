Run 01: first synthesis of the whole block
==========================================

The first synthesis of the full RTL at SS (0.63 V, 100 C), LVT with SLVT allowed,
registers kept, with ``NUM_ENGINES = 2``. It sets the engine count and the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 01
   * - Standard cells
     - 49,000
     - 60,333 (60,232 without buffers and ties)
   * - Flip-flops
     -
     - 12,331
   * - Standard-cell area
     - 6,700 um2
     - 8,901.7 um2
   * - SLVT share of cells
     - at most 28%
     - 7.8%
   * - ``acs_loop`` slack (ideal clocks, fan-out wires)
     -
     - +123.2 ps
   * - Worst slack (ideal clocks, fan-out wires)
     -
     - -190.8 ps in ``u_verdict``

Synthesis estimates the clock met by 2 ps once wires, the tree and port buffers
are counted. The worst plain paths run from an engine's ``result_valid`` into the
verdict queue and from ``dci_ready`` into the queue count, and were left to
placement repair, which closed them (run 02).

Unit counts against the plan, from the unit syntheses:

.. list-table::
   :header-rows: 1

   * - Group
     - Plan
     - Synthesized
   * - Front end (buffer, estimator, Gold, combiner, deinterleaver, descrambler)
     - 16,300
     - 23,200
   * - Decoder (scheduler, two de-rate-matchers, two engines, verdict)
     - 31,200
     - 37,300
   * - Control (ring, crossing, subframe control)
     - 1,600
     - 860

The de-rate-matchers are twice the plan (9,049 cells each), mostly the 1,440-bit
soft buffer with its load multiplexers, and the symbol buffer holds 774 read
capture flops that the plan did not count.

Decision
--------

The block is 23% over the planned 49,000 cells with two engines, and a third
engine would add about 17,000 more, so ``NUM_ENGINES`` stays at 2. Nothing was cut
or padded to move the count. The outline follows from this cell area at 52%
utilization (run 02).
