Hummingbird-PDCCH specification
===============================

Hummingbird-PDCCH (top module ``pdcch_top``) decodes the PDCCH control region of
one 20 MHz LTE downlink carrier, received on two antennas with two-port SFBC
transmit diversity. In each 1 ms subframe it either hands the DCI grants
addressed to its C-RNTI to the modem on an 80-bit valid/ready port, or, when
none is found, asks the receive front end to sleep for the rest of the subframe.
The modem carries one instance per downlink component carrier, four in all.

The block runs on ``clk`` at 983.04 MHz, which is 32 times the 30.72 Msps sample
rate, with a period of 1017.25 ps. Configuration arrives on an 8-bit daisy-chained
register ring clocked by ``ring_clk`` at 125 MHz, asynchronous to ``clk``. We
harden it in ASAP7 as one flat block (sign-off level ``pdcch``) with nine SRAM
macros. Synthesis gives 60,333 cells (run 01), and placement with scan and
repair 62,499 (run 02). The number of Viterbi engines is set by the parameter
``NUM_ENGINES``, which is 2 (section Units).

The RTL is frozen at commit 9a65b7b, and the outline is frozen with it (section
Floorplan). A later RTL change needs a reason from a report, a review or a
failing test.

All outputs are bit-exact against the team's reference model, which follows the
rules below. Where a rule refers to 3GPP it means TS 36.211, 36.212 and 36.213
of Release 8.

Ports, the configuration registers and the ring protocol are specified in the
interface description. Hand-off and chip-level use are in the integration notes.


Operation
---------

A subframe runs as follows once the ring has delivered a configuration.

* The modem pulses ``sf_start`` with the subframe number. The block takes it,
  makes a newly applied configuration active, and opens the subframe.
* The FFT streams the resource elements of the control symbols into the symbol
  buffer, one 128-bit word a cycle at most, in any word order within a symbol.
* When symbol 0 is complete the CRS estimator reads it back and fills the pilot
  table. The SFBC combiner then decodes PCFICH, which gives the CFI and so the
  length of the control region.
* The combiner equalizes every PDCCH REG of the control region, turns it into
  eight 4-bit LLRs and hands them to the REG deinterleaver, which writes them
  into the LLR store at their place in CCE order.
* After the last REG a descrambling pass rewrites the LLR store in address order
  and flips the LLR signs by the PDCCH scrambling sequence.
* The candidate scheduler lists up to 44 blind decodes over the common and
  UE-specific search spaces and hands them in pairs to the two engines. Each
  engine de-rate-matches its candidate, decodes it with a tail-biting Viterbi
  decoder and checks the CRC under the C-RNTI mask.
* The verdict releases the passing grants on the DCI port, the last one marked.
  If nothing passed, ``sleep_req`` rises within 4 cycles of the last CRC result
  and stays high until the next subframe is taken.

The specification bounds the verdict at 13,000 cycles after the last control
RE, and the sleep request at 4 cycles after the final CRC result. The first
bound is derived in section Cycle budgets.


Units
-----

Data flows from west to east through the FFT port, symbol buffer, estimator and
combiner, LLR store, descrambling pass, de-rate-matchers, engines and verdict.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``symbol_buffer``
     - Registers the FFT port, writes each word into one of six banks (three per
       symbol, two symbols in flight), counts the words of each symbol and serves
       reads to the estimator and combiner. Write pipeline registers and hold
       buffers stand in the bank channels, and a capture register sits at each
       bank read port.
   * - ``crs_estimator``
     - Reads symbol 0 back once it is complete, descrambles the pilots of both
       ports and antennas and writes the pilot table.
   * - ``gold_sequence``
     - Gold sequence generator with the 1600-step advance, 32 bits a cycle. It
       serves the CRS, PCFICH and the descrambling pass in turn, always in
       ascending order.
   * - ``sfbc_combiner``
     - PCFICH decoding, then for each PDCCH REG the pilot interpolation, the
       Alamouti combining over both antennas and the LLR rounding. It holds 10
       multipliers and takes 4 cycles a pair of REs.
   * - ``reg_deinterleaver``
     - Skips the PCFICH and PHICH REGs, numbers the others, applies the
       sub-block permutation and the cell-specific cyclic shift, and writes the
       32 LLR bits of each REG by read-modify-write with a forwarding register.
   * - ``llr_descrambler``
     - The descrambling pass over the LLR store, 2 cycles a word.
   * - ``candidate_scheduler``
     - Computes the search spaces and issues the candidates in schedule order.
   * - ``rate_dematcher``
     - One per engine. Reads the candidate LLRs, accumulates repetitions into a
       3 x 80 soft buffer of flip-flops and presents the clipped values. It fills
       the next candidate while its engine runs the traceback. The two share the
       LLR store read port on alternate cycles.
   * - ``viterbi_engine``
     - 64 ACS units (``acs_unit``) at one trellis step a cycle, survivor writes
       and traceback, then the CRC-16 check.
   * - ``verdict``
     - Holds the newest passing grant, queues grants for the DCI port, raises
       ``sleep_req`` and drives the DCI output register.
   * - ``config_ring``
     - Ring node in the ``ring_clk`` domain with the shadow registers and the
       read-back.
   * - ``config_sync``
     - Four-phase crossing of the configuration into the ``clk`` domain, with
       the pending and active sets and the ``configured`` flag.
   * - ``subframe_control``
     - Registers ``sf_start``, accepts it when a configuration is valid, makes
       the pending set active and starts the units with ``sf_go``. It keeps the
       subframe open until the verdict, and a new ``sf_start`` before then
       abandons the subframe.
   * - ``sram_256x128``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - Wrappers, one per macro or kit cell kind. ``sram_256x64`` is not
       instantiated by the two-engine top. The engine unit bench uses it for one
       engine's half of the survivor word.

The plan estimated 49,000 cells with two engines. Run 01 synthesized the block
to 60,333 cells, and the groups came out as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Plan
     - Run 01
   * - Front end (symbol buffer to descrambler)
     - 16,300
     - 23,200
   * - Decoder (scheduler, two de-rate-matchers, two engines, verdict)
     - 31,200
     - 37,300
   * - Control (ring, crossing, subframe control)
     - 1,600
     - 860
   * - Whole block, synthesized at once
     - 49,000
     - 60,333

The group figures come from syntheses of each group alone, so they do not add
up to the block's count. Most of the excess is in the de-rate-matchers, at
9,049 cells each against 4,500 planned, which is mostly the 1,440-bit soft
buffer and its load multiplexers, and in the symbol buffer's 774 read capture
flops, which the plan did not count (run 01).

``NUM_ENGINES`` is 2, and ``pdcch_top`` stops elaboration on any other value,
because the shared survivor word, the scheduler's round masks and the verdict's
result ports are written for the lockstep pair. The block is already 23% above
the planned size, and a third engine would add about 17,000 cells. The
three-engine configuration is not built: its 4,000-cycle budget below is the
plan's, and finding R12 of the design review is left for that derivative.

The front end
(buffer to descrambler) and the decoder (scheduler to verdict) are joined only
through the LLR store, ``fe_done`` and ``fe_n_cce``. The top multiplexes the LLR
store port between them, so that the front end owns it from the start of a
subframe until ``fe_done`` and the decoder from ``fe_done`` until the next
subframe starts.


Number formats
--------------

All numbers are two's complement. ``>>>`` is an arithmetic right shift (towards
minus infinity). Rounding follows the rule below wherever a value is scaled.

.. code-block:: text

   rnd(v, s), s >= 1:   v >= 0:  (v + 2^(s-1)) >>> s
                        v <  0:  -(((-v) + 2^(s-1)) >>> s)
   rnd(v, 0) = v
   sat7(x)  clamps to [-7, 7]
   sat31(x) clamps to [-31, 31]
   clip12(x) clamps to [-12, 12]

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Format
   * - FFT samples
     - 16-bit I and Q per subcarrier and antenna
   * - Pilot estimates, interpolated channel
     - 16-bit I and Q
   * - Combiner sums
     - 35-bit, exact (no rounding before the LLR)
   * - LLRs in the store
     - 4-bit, ``sat7(rnd(v, LLR_SHIFT))``, positive for bit 0. The value -8
       never occurs, so a sign flip is exact.
   * - Soft buffer entries
     - 6-bit, accumulated with ``sat31``
   * - Decoder inputs
     - ``clip12`` of the soft buffer entry
   * - Path metrics
     - 10-bit modulo 1024, larger is better

LLRs round to nearest with ties away from zero and saturate, as the customer's
requirements ask. We saturate at 7 rather than 8 because the descrambling
pass negates the stored LLRs after the fact.


Algorithms
----------

This section is the bit-exact definition of the data path. The model, the RTL
and the testbench follow it exactly. The configuration values named here
(``cell_id``, ``N_RB``, ``Ng``, ``RNTI``, the DCI sizes ``A`` and ``B`` and
``LLR_SHIFT``) are the active set, and ``sf`` is the subframe number taken with
``sf_start``.

Subcarriers
~~~~~~~~~~~

Subcarrier ``k`` runs from 0 to ``12 N_RB - 1``, with ``k = 0`` at the lowest
frequency and the DC carrier not counted. FFT word ``w`` carries subcarriers
``2w`` and ``2w + 1`` for both antennas (its bit layout is in the interface
description, section FFT word). A symbol therefore has ``6 N_RB`` words.

Symbol buffer
~~~~~~~~~~~~~

A word of symbol ``s`` and index ``w`` goes to bank ``3 (s mod 2) + (w mod 3)``
at address ``w div 3``, which uses 200 of the 256 addresses at 100 RB. Symbols
below 4 are always written, but symbols at or beyond the control region
length ``L_ctrl`` are never read. A symbol is complete once ``6 N_RB`` of its
words have been taken.

Gold sequence
~~~~~~~~~~~~~

The sequence ``c(n)`` is the one of 3GPP TS 36.211 section 7.2.

.. code-block:: text

   x1(0) = 1, x1(1..30) = 0,           x1(n+31) = x1(n+3) ^ x1(n)
   x2(i) = bit i of c_init, i = 0..30, x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)
   c(n)  = x1(n+1600) ^ x2(n+1600)

The generator jumps over the first 1600 steps with a fixed matrix and then
gives 32 bits a cycle. The CRS, PCFICH and the descrambling pass each restart
it with their ``c_init`` and read it forward from ``c(0)``.

Channel estimation
~~~~~~~~~~~~~~~~~~

With ``v_shift = cell_id mod 6``, the pilots of port 0 sit at ``k = 6m + v_0``
and those of port 1 at ``k = 6m + v_1``, where ``v_0 = v_shift``,
``v_1 = (v_shift + 3) mod 6`` and ``m = 0 .. 2 N_RB - 1``. Subcarriers ``6a`` to
``6a + 5`` are words ``3a`` to ``3a + 2``, which lie at address ``a`` of banks
0, 1 and 2. One read of that address in all three banks therefore yields pilot
``m = a`` of both ports for both antennas.

The estimator starts when symbol 0 is complete and reads addresses 0 to
``2 N_RB - 1`` in ascending order, whatever order the FFT used. For pilot ``m``
it takes two bits of the CRS sequence and removes them from the received
value ``y``:

.. code-block:: text

   c_init = 1024 (7 (2 sf + 1) + 1) (2 cell_id + 1) + 2 cell_id + 1
   m'     = m + 110 - N_RB
   s0     = 1 - 2 c(2 m'),   s1 = 1 - 2 c(2 m' + 1)
   hI     = (s0 yI + s1 yQ) >>> 1
   hQ     = (s0 yQ - s1 yI) >>> 1

The sums are 17 bits and the results fit 16 bits. Both ports use the same
sequence. Pilot-table word ``a`` holds the four estimates of pilot ``a``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content (I in the low 16 bits, Q in the high 16 bits of each field)
   * - [31:0]
     - port 0, antenna 0
   * - [63:32]
     - port 0, antenna 1
   * - [95:64]
     - port 1, antenna 0
   * - [127:96]
     - port 1, antenna 1

Interpolation
~~~~~~~~~~~~~

The combiner interpolates the pilot table ``P`` linearly in frequency as it
reads it, separately for each port ``p``, antenna and component (I, Q). For an
RE pair whose first RE is at subcarrier ``k``:

.. code-block:: text

   t = k - v_p
   t < 0:                 h = P[0]
   m = t div 6, d = t mod 6
   m >= 2 N_RB - 1:       h = P[2 N_RB - 1]
   otherwise:             h = P[m] + (((P[m+1] - P[m]) * WT[d]) >>> 12)
   WT = {0, 683, 1365, 2048, 2731, 3413}

The difference is 17 bits, the product is exact and the result fits 16 bits.

Resource element groups
~~~~~~~~~~~~~~~~~~~~~~~

In symbol 0, REG ``g`` covers ``k = 6g .. 6g + 5`` for ``g = 0 .. 2 N_RB - 1``.
Its data REs are the four whose ``k mod 6`` is neither ``v_0`` nor ``v_1``. In
symbols 1 to 3, REG ``g`` covers ``k = 4g .. 4g + 3`` for
``g = 0 .. 3 N_RB - 1``, all four being data. Taking the data REs in ascending
``k`` as ``k0 < k1 < k2 < k3``, a REG holds the SFBC pairs ``(k0, k1)`` and
``(k2, k3)``.

SFBC combining and LLRs
~~~~~~~~~~~~~~~~~~~~~~~

For a pair of REs ``a`` and ``b`` with received values ``ra`` and ``rb`` on
antenna ``r``, and the channels ``h0`` (port 0) and ``h1`` (port 1) of that
antenna interpolated at the subcarrier of RE ``a``, the combiner forms two
exact integer sums over both antennas:

.. code-block:: text

   x0 = sum_r conj(h0) ra + h1 conj(rb)
   x1 = sum_r conj(h0) rb - h1 conj(ra)

   Re x0 = sum_r  h0I raI + h0Q raQ + h1I rbI + h1Q rbQ
   Im x0 = sum_r  h0I raQ - h0Q raI + h1Q rbI - h1I rbQ
   Re x1 = sum_r  h0I rbI + h0Q rbQ - h1I raI - h1Q raQ
   Im x1 = sum_r  h0I rbQ - h0Q rbI - h1Q raI + h1I raQ

That is 32 products a pair. With the 8 products of the interpolation it is 40,
which 10 multipliers cover in 4 cycles. Each of ``Re`` and ``Im`` gives one LLR
``sat7(rnd(v, LLR_SHIFT))``, positive for bit 0.

The pair ``(k0, k1)`` gives QPSK symbols 0 (``x0``) and 1 (``x1``), and the
pair ``(k2, k3)`` gives symbols 2 and 3. Symbol ``i`` gives bit ``2i`` from its
real part and bit ``2i + 1`` from its imaginary part, so a REG yields eight
LLRs, ``j = 0 .. 7``.

The transmitter of the reference model, which makes the test cases, maps bit
``b`` to the component ``(1 - 2b) A``. Port 0 sends ``x0`` on RE ``a`` and
``x1`` on RE ``b``, and port 1 sends ``-conj(x1)`` on RE ``a`` and ``conj(x0)``
on RE ``b``.

PCFICH
~~~~~~

PCFICH occupies four REGs of symbol 0. Quadruplet ``i`` (``i = 0 .. 3``) sits in
REG

.. code-block:: text

   r_i = ((cell_id mod 2 N_RB) + floor(i N_RB / 2)) mod 2 N_RB

and carries bits ``n = 8i + j``. The combiner decodes these REGs first and
descrambles them inline with ``c_init = (sf + 1)(2 cell_id + 1) 512 + cell_id``.
With ``l'(n) = -LLR(n)`` where ``c(n) = 1`` and ``l'(n) = LLR(n)`` elsewhere,
it correlates against the three codewords, each a 3-bit pattern repeated over
``n = 0 .. 31``:

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - CFI
     - Codeword bits from ``n = 0``
   * - 1
     - 0, 1, 1, 0, 1, 1, ...
   * - 2
     - 1, 0, 1, 1, 0, 1, ...
   * - 3
     - 1, 1, 0, 1, 1, 0, ...

The score of a CFI is ``sum_n l'(n) (1 - 2 cw(n))``. The largest score wins,
and a tie goes to the smaller CFI. CFI 4 is never chosen. The control region
length ``L_ctrl`` is the CFI above 10 RB and CFI + 1 at 6 RB.

PHICH
~~~~~

PHICH uses the normal duration, so all its REGs lie in symbol 0. The number of
groups is ``N_group = ceil(Ng N_RB / 8)``, which is ``ceil(N_RB / 48)``,
``ceil(N_RB / 16)``, ``ceil(N_RB / 8)`` and ``ceil(N_RB / 4)`` for ``Ng`` of 1/6,
1/2, 1 and 2. The ``n0 = 2 N_RB - 4`` REGs of symbol 0 not used by PCFICH are
numbered 0 to ``n0 - 1`` in ascending ``g``. Group ``m`` takes, for
``i = 0 .. 2``, the REG numbered ``(cell_id + m + floor(i n0 / 3)) mod n0`` in
that list.

REG numbering
~~~~~~~~~~~~~

The deinterleaver numbers the REGs that carry PDCCH in frequency-first order.
For ``k' = 0 .. 12 N_RB - 1`` and, inside that, ``l' = 0 .. L_ctrl - 1``, a REG
that starts at ``(k', l')`` gets the next number ``m'`` unless it is a PCFICH or
PHICH REG. A REG starts at ``k'`` when ``k' mod 6 = 0`` in symbol 0 and when
``k' mod 4 = 0`` in the other symbols. The count is ``M_quad``, and
``N_CCE = floor(M_quad / 9)``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - 100 RB, CFI 3
     - ``M_quad``
     - ``N_CCE``
     - Store words
   * - Ng 1/6
     - 787
     - 87
     - 197
   * - Ng 1
     - 757
     - 84
     - 190
   * - Ng 2
     - 721
     - 80
     - 181

The first row is the largest case, so ``N_CCE`` fits 7 bits and the store uses
at most 197 of its 256 words.

Interleaver
~~~~~~~~~~~

The quadruplet interleaver is the sub-block interleaver of 3GPP TS 36.212
section 5.1.4.2.1 applied to quadruplets, followed by the cyclic shift of
TS 36.211 section 6.8.5.

.. code-block:: text

   R   = ceil(M_quad / 32),  N_D = 32 R - M_quad
   y(i) = NULL for i < N_D,  y(N_D + q) = quadruplet q
   fill an R x 32 matrix row by row with y
   read columns in the order P, top to bottom, skipping NULLs: wbar(0 .. M_quad-1)
   P = [1,17,9,25,5,21,13,29,3,19,11,27,7,23,15,31,
        0,16,8,24,4,20,12,28,2,18,10,26,6,22,14,30]
   REG number m' carries quadruplet q = wbar((m' + cell_id) mod M_quad)

LLR store
~~~~~~~~~

The LLR of bit ``n = 8q + j`` (quadruplet ``q``, ``j = 0 .. 7``) is stored in
word ``n div 32`` at bits ``[4 (n mod 32) + 3 : 4 (n mod 32)]``. A word holds
four quadruplets, and each REG write is a 32-bit read-modify-write of one word.
Bits of the last word beyond LLR ``8 M_quad - 1`` keep whatever they held
before. No consumer uses them, and in four-state simulation they stay unknown,
so a reader must select only the LLRs it needs.

Descrambling pass
~~~~~~~~~~~~~~~~~

PDCCH scrambling runs over the bits in CCE order, which is the store order, so
we descramble after the deinterleaver rather than in the combiner. Once the
last REG is written, the pass rewrites words 0 to ``ceil(M_quad / 4) - 1`` in
address order with ``c_init = 512 sf + cell_id``. Each LLR ``n < 8 M_quad`` is
negated where ``c(n) = 1``. At the end the front end pulses ``fe_done``, which
hands the store to the decoder.

Candidates
~~~~~~~~~~

The C-RNTI hash follows 3GPP TS 36.213 section 9.1.1:

.. code-block:: text

   Y(-1) = RNTI,  Y(k) = (39827 Y(k-1)) mod 65537 for k = 0 .. sf,  Y = Y(sf)
   F_L   = floor(N_CCE / L)
   UE-specific, L = 1, 2, 4, 8, M_L = 6, 6, 2, 2:  first CCE = L ((Y + m) mod F_L)
   common,      L = 4, 8,       M_L = 4, 2:        first CCE = L (m mod F_L)
   candidate m is scheduled only if m < min(M_L, F_L)

The schedule lists size ``A`` and then size ``B``. For each size the order is
UE-specific level 1 (``m`` ascending), UE-specific level 2, common level 4,
common level 8, UE-specific level 4 and UE-specific level 8. A UE-specific
candidate at level 4 or 8 whose first CCE equals that of a scheduled common
candidate of the same level and size is dropped, so it is decoded once and
reported as common. The bound on ``m`` keeps two candidates of one space from
starting at the same CCE and avoids a modulo by zero when ``F_L = 0``. There are
at most 22 candidates per size and 44 in all.

Candidate LLRs
~~~~~~~~~~~~~~

A candidate at level ``L`` with first CCE ``f`` reads ``E = 72 L`` descrambled
LLRs, ``e(k) = LLR(72 f + k)`` for ``k = 0 .. E - 1``. A level-1 candidate spans
3 store words, and the levels 2, 4 and 8 span 5, 9 and 18.

De-rate-matching
~~~~~~~~~~~~~~~~

With ``K = size + 16`` coded bits per stream, the rate matching of 3GPP TS 36.212
section 5.1.4.2 is undone as follows.

.. code-block:: text

   R = ceil(K / 32),  KP = 32 R,  N_D = KP - K
   for s = 0..2, k = 0..KP-1:  c = k div R,  r = k mod R,  y = 32 r + P[c]
                               v_s(k) = NULL if y < N_D, else d_s(y - N_D)
   w = v_0 ++ v_1 ++ v_2                      (length 3 KP)
   e(j) = the j-th non-NULL entry of w, read circularly from index 0

   soft[s][i] = 0
   for k = 0..E-1: if e(k) is d_s(i): soft[s][i] = sat31(soft[s][i] + e(k))
   x_s(i) = clip12(soft[s][i])

Viterbi decoding
~~~~~~~~~~~~~~~~

The code is the tail-biting rate-1/3 code of constraint length 7 from 3GPP TS
36.212 section 5.1.3.1. The encoder register starts with the last six
payload-and-CRC bits.

.. code-block:: text

   d0 = u(t) ^ u(t-2) ^ u(t-3) ^ u(t-5) ^ u(t-6)     (133)
   d1 = u(t) ^ u(t-1) ^ u(t-2) ^ u(t-3) ^ u(t-6)     (171)
   d2 = u(t) ^ u(t-1) ^ u(t-2) ^ u(t-4) ^ u(t-6)     (165)

The decoder state ``S`` has bit 5 = ``u(t-1)`` down to bit 0 = ``u(t-6)``.

.. code-block:: text

   next state       S' = (u << 5) | (S >> 1)
   predecessors     P0 = 2 (S' mod 32)  (upper),  P1 = P0 + 1  (lower),  u = S' >> 5
   branch metric    BM(S, u) = sum_s (d_s = 1 ? -x_s(i) : x_s(i))
   candidates       M0 = PM[P0] + BM(P0, u),  M1 = PM[P1] + BM(P1, u)   (mod 1024)
   decision         lower (dec = 1) only if (M1 - M0) mod 1024 is in 1..511
                    otherwise upper (dec = 0), so ties take the upper branch
   new metric       PM'[S'] = the chosen sum mod 1024

All metrics start at 0. Pass 1 runs steps ``i = 0 .. K - 1`` and discards its
decisions. Pass 2 runs the same steps again from the metrics that pass 1 left
and stores the 64 decisions of step ``i`` as survivor word ``i``. The best state
after pass 2 starts at 0 and moves to ``S = 1 .. 63`` in turn whenever
``PM[S]`` beats the current best strictly under the modulo rule. The traceback
then runs from that state:

.. code-block:: text

   S = best
   for i = K-1 down to 0:  c(i) = S[5],  S = 2 (S mod 32) + dec[i][S]

Note that ``P0`` and ``P1`` differ only in ``u(t-6)``, which every generator
taps, so the two branches into a state carry complementary code bits and
``BM(P1, u) = -BM(P0, u)``. The ACS unit uses this to form the compare from the
metric difference in parallel with the adds (section Timing plan).

CRC
~~~

The CRC is ``gCRC16 = D^16 + D^12 + D^5 + 1`` over the payload bits
``a(0 .. size-1) = c(0 .. size-1)``, masked by the C-RNTI.

.. code-block:: text

   r = 0
   for each a(k):  f = a(k) ^ r[15],  r = ((r << 1) & 0xFFFF) ^ (f ? 0x1021 : 0)
   p(k) = r[15 - k]
   pass when c(size + k) = p(k) ^ RNTI[15 - k] for k = 0..15

Verdict
~~~~~~~

Results are taken in schedule order. A passing candidate becomes the held
grant, and the grant held before it, if any, is queued with the last-grant flag
at 0. When the result of the last scheduled candidate is in, the held grant is
queued with the flag at 1. If no candidate passed, ``sleep_req`` rises within 4
cycles of that result instead. With no candidate scheduled at all
(``N_CCE = 0``), the end of the descrambling pass stands for the last result.

The queue holds ``NUM_ENGINES + 1`` words, and decoding stalls while a further
result could overflow it. Holding the newest grant until the next one passes is
what lets a single early grant still leave with the flag set.

The verdict takes one result a cycle, lowest engine first, and only when the
queue has a free word for each word that the result queues (two at most). An
engine keeps its result until it is taken, and the scheduler starts a round only
when every engine is idle. Two passes in one round, with ``dci_ready`` low,
therefore hold the second engine's result in the engine rather than overflowing
the queue.

An ``sf_start`` that abandons a subframe keeps its held grant. The grant is
queued with the last-grant flag at 1 as soon as the queue has a free word. The
verdict takes no passing result of the new subframe until it is queued, so the
abandoned subframe's words end with a flagged one and leave ahead of the new
subframe's. Failing results are still taken, because they queue nothing, so the
sleep request keeps its bound. Results of the abandoned subframe not yet taken
are dropped, since the engines restart. The release waits only while
``dci_ready`` keeps the queue full.


Memories
--------

All macros are ``fakeram_256x128`` (16.72 x 84 um, pins on one long edge, M4),
reached through the ``sram_256x128`` wrapper.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Contents
   * - ``u_symbol_buffer.u_bank[0..5]``
     - Two symbols in flight, 600 words of two subcarriers by two antennas,
       200 words a bank at 100 RB
   * - ``u_pilot_table``
     - Pilot estimates of symbol 0, one pilot index a word, up to 200 words
   * - ``u_llr_store``
     - 4-bit LLRs in CCE order, 32 a word, up to 197 words
   * - ``u_survivor``
     - One word per trellis step, ``{engine 1, engine 0}`` decisions of 64 bits
       each, up to 80 words

The macros are single-port with one write enable and no bit mask, so a
partial write is a read-modify-write. The wrapper registers the macro output,
and data read at edge ``t`` is on the wrapper's ``rdata`` after edge ``t + 2``.
No logic sits between a macro output and that capture register.

The wrapper gates the macro clock with ``ce``, so a macro sees a clock edge
only in a cycle with an access, and gates the capture register with the
registered read flag. Both gates are open while ``scan_en`` is high. The macro
view charges its read or write energy on every clock edge, whether or not
``ce`` is high, so the gate removes the idle edges from the block's power.

The Liberty views of the macros are typical only. Sign-off derates them by 10%,
so we count a macro clock-to-output of 240 ps at all corners and 50 ps of hold
on its inputs. The hold buffers this takes are part of the cell count.


Clock gating
------------

The block is idle for most of each subframe, so every data register group
that one condition loads sits behind a clock gate of its own. A gate is a
``clock_gate`` (``ICGx1_ASAP7_75t_L``) whose enable is exactly the load
condition of the registers behind it, or the union of their conditions where
a group shares a gate, so that no register loads at a different edge than it
would with an enable. Every test enable is ``scan_en``, so all gates are open
in scan shift. A register stays on the free-running clock when it holds
control state that must see a reset (section Clocks and resets), when it loads
in every active cycle, or when its group has fewer than about 16 bits, where
the gate and its clock branch cost about what they save.

The table lists every register group with its bits and its clock. Bits are for
one instance, and ``rate_dematcher`` and ``viterbi_engine`` are built twice.
The ``gated-reset`` check counts 58 gates with 10,102 of the 12,332 flip-flop
bits behind them (commit 40c92fc), against 7 gates and 6,111 bits before.

.. list-table::
   :header-rows: 1
   :widths: 20 46 8 26

   * - Module
     - Registers
     - Bits
     - Clock
   * - ``symbol_buffer``
     - ``port_data``, ``port_symbol``, ``port_word``
     - 142
     - free-running, port register, loads every cycle
   * -
     - ``port_valid``
     - 1
     - free-running, control state, needs reset
   * -
     - ``word_count``, ``symbol_done``
     - 44
     - free-running, control state, needs reset
   * -
     - ``bank_ce``, ``bank_we``
     - 12
     - free-running, macro controls, need reset
   * -
     - ``bank_addr[0..5]``
     - 48
     - ``u_address_gate``
   * -
     - ``g_channel[j].data`` (channel write data)
     - 3 x 128
     - ``u_channel_gate[j]``
   * -
     - ``read_pending``
     - 3
     - free-running, control state, needs reset
   * -
     - ``read_odd``
     - 3
     - free-running, loads every cycle, too small
   * -
     - ``buf_rdata``
     - 384
     - ``u_read_gate``
   * - ``crs_estimator``
     - ``state``, ``est_rd_en``, ``returning``, ``write_valid``, ``pt_ce``, ``pt_we``
     - 12
     - free-running, control state, needs reset
   * -
     - ``offset_port0``
     - 3
     - free-running, loads every cycle, too small
   * -
     - ``read_addr``, ``est_rd_addr``
     - 16
     - free-running, load every cycle
   * -
     - ``pt_addr``
     - 8
     - free-running, too small, also loads for the combiner's table reads
   * -
     - ``scramble``, ``pilot_count``, ``write_count``
     - 44
     - ``u_count_gate``
   * -
     - ``pilot_port0``, ``pilot_port1``, ``pilot_bits``
     - 130
     - ``u_data_gate``
   * -
     - ``pt_wdata``
     - 128
     - ``u_write_gate``
   * - ``gold_sequence``
     - ``state``
     - 3
     - free-running, control state, needs reset
   * -
     - ``mode``, ``seed_factor``, ``c_init``
     - 38
     - ``u_seed_gate``
   * -
     - ``x1``, ``x2``, ``skip_words``, ``skip_pairs``
     - 69
     - ``u_lfsr_gate``
   * - ``sfbc_combiner``
     - ``state``, ``issue_wait``, ``token``, ``comb_pt_ce``, ``comb_rd_en``, ``reg_valid``
     - 32
     - free-running, control state, needs reset
   * -
     - ``pcfich_bit``, ``pcfich_phase``, ``correlation``, ``correlated``
     - 35
     - free-running, PCFICH correlator, needs reset
   * -
     - ``cfi_valid``, ``fe_cfi``, ``last_symbol``
     - 5
     - free-running, control state, needs reset
   * -
     - ``cell_offset``
     - 3
     - free-running, loads every cycle, too small
   * -
     - ``comb_pt_addr``, ``comb_rd_addr``, ``comb_rd_odd``
     - 17
     - free-running, load every cycle
   * -
     - ``u_cell_remainder.count``, ``u_cell_remainder.done``
     - 5
     - free-running, control state, needs reset
   * -
     - ``u_cell_remainder.remainder``, ``.shift``, ``.held_divisor``
     - 23
     - ``u_cell_remainder.u_data_gate``
   * -
     - ``pcfich_reg``
     - 32
     - ``u_pcfich_gate``
   * -
     - ``pair_index``, ``pcfich_count``, ``reg_count``, ``symbol``, ``word_quotient``, ``word_residue``, ``pcfich_scramble``
     - 56
     - ``u_sequence_gate``
   * -
     - ``tag[0..4]``, ``fetch[0..1]``, ``pilot_addr``, ``re_a[0..2]``, ``re_b[0..2]``
     - 156
     - ``u_descriptor_gate``
   * -
     - ``interp_*``, ``channel_next``, ``re_data``, ``operand_*``, ``product``, ``product_step``, ``partial_sum``, ``total``, ``rounded``, ``rounded_negative``, ``llr``, ``llr_tag``, ``reg_llr``, ``reg_symbol``, ``reg_index``, ``reg_last``
     - 1,309
     - ``u_data_gate``
   * - ``reg_deinterleaver``
     - ``state``, ``fe_m_quad``, ``fe_n_cce``
     - 20
     - free-running, control state, needs reset
   * -
     - ``stage_a_valid``, ``next_entry``, ``stage_b_valid``, ``stage_c_valid``, ``search_busy``, ``search_done``, ``quad_valid``, ``rmw_wait``, ``last_done``, ``forward_valid``
     - 12
     - free-running, pipeline control, needs reset
   * -
     - ``fe_llr_ce``, ``fe_llr_we``
     - 2
     - free-running, store controls, need reset
   * -
     - ``u_remainder.count``, ``u_remainder.done``
     - 5
     - free-running, control state, needs reset
   * -
     - ``bandwidth``
     - 6
     - free-running, loads every cycle, too small
   * -
     - ``walk``
     - 40
     - free-running, loads every cycle outside ``READY``
   * -
     - ``fe_llr_addr``
     - 8
     - free-running, too small, loads on every store request
   * -
     - ``u_remainder.remainder``, ``.shift``, ``.held_divisor``
     - 28
     - ``u_remainder.u_data_gate``
   * -
     - ``quad_rows``, ``quad_nulls``, ``cell_shift``, ``start_position``
     - 43
     - ``u_setup_gate``
   * -
     - ``stage_a_*``, ``held_llr``, ``stage_b_*``, ``stage_c_*``, ``search_*`` data, ``quad_*`` data, ``rmw_word``, ``rmw_slot``, ``rmw_entry``, ``rmw_last``, ``forward_word``
     - 171
     - ``u_pipe_gate``
   * -
     - ``fe_llr_wdata``
     - 128
     - ``u_write_gate``
   * - ``llr_descrambler``
     - ``state``, ``returning``, ``fe_done``, ``fe_busy``
     - 9
     - free-running, control state, needs reset
   * -
     - ``read_word``, ``read_turn``
     - 9
     - free-running, load every cycle
   * -
     - ``data_word``
     - 8
     - free-running, loads every cycle outside the pass
   * - ``candidate_scheduler``
     - ``hash_y``, ``hash_sum``, ``hash_y_complement``, ``hash_bit``, ``hash_add``, ``hash_rounds``
     - 61
     - ``u_hash_gate``
   * -
     - ``remainder``, ``divide_bit``
     - 33
     - ``u_divide_gate``
   * -
     - ``walk_size``, ``walk_group``, ``walk_m``, ``walk_index``, ``walk_level``, ``walk_spread``, ``walk_limit``
     - 30
     - ``u_walk_gate``
   * -
     - ``queue_entry``
     - 44
     - ``u_queue_gate``
   * -
     - ``fill_cce``, ``fill_level``, ``fill_k``, ``round_mask``, ``round_tag``
     - 51
     - ``u_issue_gate``
   * -
     - ``decode_k``, ``decode_tag``
     - 31
     - ``u_launch_gate``
   * -
     - ``hash_load``, ``hash_busy``, ``hash_ready``, ``fe_seen``, ``schedule_empty``, ``divide_busy``, ``divide_ready``, ``walk_busy``, ``walk_done``, ``queue_head``, ``queue_tail``, ``queue_count``, ``fill_start``, ``round_pending``, ``decode_start``, ``dec_busy``, ``port_turn``, ``dec_llr_ce``
     - 24
     - free-running, control state with reset
   * -
     - ``sf_value``, ``n_cce``
     - 4 + 7
     - free-running, too small
   * -
     - ``dec_llr_addr``
     - 8
     - free-running, loads every cycle
   * - ``verdict``
     - ``held_word``
     - 79
     - ``u_held_gate``
   * -
     - ``queue_word``
     - 240
     - ``u_queue_gate``
   * -
     - ``dci_data``
     - 80
     - ``u_output_gate``
   * -
     - ``held_valid``, ``held_release``, ``sleep_req``, ``verdict_done``, ``queue_count``, ``queue_head``, ``queue_tail``, ``dci_valid``
     - 11
     - free-running, control state with reset
   * -
     - ``sf_value``
     - 4
     - free-running, too small
   * - ``rate_dematcher``
     - ``soft_buffer``
     - 1,440
     - ``u_buffer_gate``
   * -
     - ``word_queue``
     - 256
     - ``u_word_gate``
   * -
     - ``chunk_select``, ``chunks_left``, ``position``, ``stream``, ``lane_start``
     - 22
     - ``u_chunk_gate``
   * -
     - ``state``, ``in_flight``, ``queue_head``, ``queue_count``, ``clearing``, ``rotate_valid``, ``rotate_last``, ``slot_last``, ``write_active``, ``write_last``, ``address_valid``, ``address_last``, ``rank_valid``, ``rank_last``, ``select_valid``, ``select_last``, ``soft_valid``
     - 28
     - free-running, control state with reset
   * -
     - ``k_bits``, ``rows``, ``dummies``
     - 14
     - free-running, too small
   * -
     - ``fetch_address``, ``fetch_left``
     - 13
     - free-running, too small
   * -
     - ``null_column``
     - 32
     - free-running, loads every cycle
   * -
     - ``rotate_chunk``, ``rotate_position``, ``rotate_lane_start``, ``rotate_count``
     - 47
     - free-running, loads every cycle
   * -
     - ``slot_active``, ``slot_group``, ``slot_value``
     - 80
     - free-running, loads every cycle
   * -
     - ``write_old``, ``write_group``, ``write_value``
     - 120
     - free-running, loads every cycle
   * -
     - ``address_column``, ``address_row``, ``rank_nulls``, ``rank_base``, ``select_rank``
     - 26
     - free-running, loads every cycle
   * -
     - ``soft_x0``, ``soft_x1``, ``soft_x2``
     - 15
     - free-running, loads every cycle
   * - ``viterbi_engine``
     - ``pm`` (64 ``acs_unit`` instances of 10 bits), ``decision_reg``
     - 640 + 64
     - ``u_array_gate``
   * -
     - ``trace_index``, ``parity_left``, ``parity``, ``remainder``, ``weight``, ``result_payload``
     - 124
     - ``u_check_gate``
   * -
     - ``k_last``, ``result_tag``
     - 19
     - ``u_start_gate``
   * -
     - ``state``, ``soft_read``, ``soft_index``, ``read_pass``, ``bm_valid``, ``step_index``, ``step_pass``, ``pm_clear``, ``search_delay``, ``trace_reading``, ``trace_address``, ``survivor_ce``, ``survivor_we``, ``read_delay``, ``result_valid``
     - 38
     - free-running, control state with reset
   * -
     - ``bm``
     - 56
     - free-running, loads every cycle
   * -
     - ``survivor_addr``
     - 8
     - free-running, loads every cycle
   * -
     - ``trace_state``, ``result_pass``
     - 6 + 1
     - free-running, too small
   * - ``best_state``
     - ``first_metric``, ``first_index``
     - 192
     - free-running, loads every cycle
   * -
     - ``second_metric``, ``second_index``
     - 56
     - free-running, loads every cycle
   * - ``subframe_control``
     - ``sf_start_port``, ``sf_go``, ``sf_num``, ``sf_open``
     - 7
     - free-running, control state with reset
   * -
     - ``sf_number_port``
     - 4
     - free-running, loads every cycle
   * - ``config_ring``
     - ``cell_id``, ``bandwidth``, ``phich_ng``, ``rnti``, ``dci_size_a``, ``dci_size_b``, ``llr_shift`` (shadow set)
     - 49
     - ``ring_clk``, control state with reset values
   * -
     - ``frame_open``, ``byte_count``, ``apply_waiting``, ``applied``, ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - 15
     - ``ring_clk``, control state with reset
   * -
     - ``addressed``, ``write_frame``, ``address``
     - 9
     - ``ring_clk``, too small
   * - ``config_sync``
     - ``transfer``
     - 49
     - ``ring_clk``, control state whose load reads the ring reset
   * -
     - ``pending``
     - 49
     - free-running, control state whose load reads the reset
   * -
     - ``active``
     - 49
     - free-running, control state with reset
   * -
     - ``req`` (``ring_clk``), ``ack``, ``configured``, ``pending_valid``, ``active_valid``
     - 5
     - free-running, control state with reset
   * -
     - ``sync_cell`` stages of ``u_ack_sync``, ``u_configured_sync`` (``ring_clk``) and ``u_req_sync``
     - 6
     - free-running, synchronizers
   * - ``sram_256x128`` (each of 9)
     - ``rdata`` (capture register)
     - 128
     - ``u_capture_gate``
   * -
     - ``read_taken``
     - 1
     - free-running, too small
   * -
     - macro clock pin
     - 
     - ``u_macro_gate``
   * - ``pdcch_top``
     - ``llr_decoder_owns``
     - 1
     - free-running, control state with reset
   * - ``reset_sync`` (each of 2)
     - ``first_stage``, ``second_stage``
     - 2
     - free-running, reset synchronizer

Cycle budgets
-------------

The figures below are at 100 RB, the largest case, with the FFT rules of the
interface description (section FFT port). Symbols start at least 4,096 cycles
apart, come in ascending order, and a symbol's words are all sent before the
next symbol begins.

Symbol 0 and bank reuse
~~~~~~~~~~~~~~~~~~~~~~~

Symbol 2 writes the banks of symbol 0, so symbol 0 must be consumed first. Its
consumption after completion is:

* estimator read-back, 200 cycles (one address a cycle),
* PCFICH, 4 REGs or 8 pairs, 32 cycles,
* PDCCH REGs of symbol 0, at most 200 - 4 - 9 = 187 REGs or 374 pairs, 1,496
  cycles.

That is about 1,730 cycles plus pipeline latency. The first word of symbol 2
comes at least 8,192 cycles after the first word of symbol 0 and at least 4,096
after its last word, so the margin is at least 2,360 cycles even when symbol 0
is spread over its whole slot.

Symbol 3 writes the banks of symbol 1 even when it lies outside the control
region. Symbol 1 holds 300 REGs or 600 pairs, 2,400 cycles of combining, and
may wait up to about 1,130 cycles for symbol 0 to finish. Its reads end at
least 1,690 cycles before the first word of symbol 3.

Decoding
~~~~~~~~

A round of the lockstep pair decodes two candidates of one size and costs about
``3K + 20`` cycles. Pass 1, pass 2 and the traceback take ``K`` steps each, and
20 cycles cover the best-state search, the survivor read latency, the CRC and
the hand-over. The worst case has both DCI sizes at 64 bits, so ``K = 80`` and a
round takes 260 cycles. With 22 candidates per size there are 11 rounds per
size, 22 in all. A size with an odd count costs one round with a single
candidate, which never raises the total above 22. The rounds take 5,720 cycles
of the 6,000 that the specification allows, and the remaining 280 cycles hold
the first fill.

The de-rate-matchers fill the next pair during the traceback and the 20
overhead cycles, ``K + 20 = 100`` cycles at ``K = 80``. A level-8 candidate is
18 store words and 576 LLRs, so the shared read port carries 36 reads in that
window and each de-rate-matcher must absorb at least six LLRs a cycle. Only the
first fill of a subframe is exposed, which is why the schedule begins with a
level-1 candidate (3 words).

As built, the two de-rate-matchers take the read port on alternate cycles,
whatever the other one does. A granted read returns its word three cycles
later. A de-rate-matcher takes one chunk of 8 LLRs a cycle, so a word lasts it
four cycles, and one read every second cycle keeps it supplied at 8 LLRs a
cycle. A chunk that crosses the end of a stream takes two cycles.

The decoder unit bench measures 5,565 cycles for 44 decodes at 64 and 64 bits,
counted from ``fe_done``, against the 6,000 budgeted.

A third engine would run its own sequencer rather than join the lockstep,
giving 15 pair rounds and 14 single rounds, about 3,900 cycles with the first
fill against the 4,000 allowed. Three engines in lockstep would need 16 rounds
of 260 cycles, 4,160 cycles, and are ruled out.

Verdict latency
~~~~~~~~~~~~~~~

We count from the edge that takes the last FFT word of the last control symbol,
with ``dci_ready`` held high.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Words at full rate
     - Slowest FFT
   * - Backlog from the previous symbol
     - 0
     - 1,800
   * - Combining of the last symbol (600 pairs)
     - 2,400
     - 2,400
   * - Descrambling pass (197 words)
     - 394
     - 394
   * - Decoding (budget)
     - 6,000
     - 6,000
   * - Sleep request or last word
     - 4
     - 4
   * - Total, against 13,000
     - 8,798
     - 10,598

The backlog arises when the previous symbol completes just before the last one
starts and the last one then arrives at full rate. The previous symbol's 2,400
cycles of combining then overlap only the 600 cycles of arrival. Pipeline
latencies add tens of cycles. The testbench runs report the largest figure
they saw as ``verdict_cycles``, and sign-off holds the largest value to 13,000.
The ``worst`` run (100 RB, CFI 3, all 44 candidates at 64 bits, the grant on the
last one) measures 8,401 cycles.

Path metric width
~~~~~~~~~~~~~~~~~

With decoder inputs clipped to ``c``, a branch metric lies in ``[-3c, 3c]``, a
spread of ``6c``. Any state reaches any other in six steps, so the metrics of
all states stay within ``6 x 6c = 36c`` of each other. The two sums that an ACS
unit compares add one more branch spread, so they differ by at most ``42c``. A
10-bit modulo compare is exact while ``42c < 512``, which allows ``c = 12`` at
most (504). An assertion in ``acs_unit`` checks on every compare that the
signed 10-bit value of ``M1 - M0`` has a magnitude of at most 504.


Clocks and resets
-----------------

``clk`` clocks all units except the ring. ``ring_clk`` clocks ``config_ring``
and the ring half of ``config_sync``. The only crossings are the request and
acknowledge of the four-phase handshake, the ``configured`` flag, and the
transfer register, whose contents the handshake qualifies. The request, the
acknowledge and the flag each pass a two-stage ``sync_cell``.

Each domain has one ``reset_sync`` with two flip-flops, asynchronous assertion
and synchronous release. All other flip-flops reset synchronously from its
output or have no reset, because no ASAP7 scan flip-flop has an asynchronous
reset. With ``test_mode`` high the ``reset_sync`` output follows its reset port
directly.

The internal reset asserts asynchronously, so it can reach a distant unit just
after a clock edge at which a nearer unit already took it. A free-running
flip-flop then takes it one edge later, because the internal reset stays low
until the second edge after the release. A flip-flop behind a clock gate might
see no further edge, since its enable comes from control state that has just
been cleared. Therefore no flip-flop behind a clock gate has a reset or depends
on the internal reset. Such flip-flops hold data and sequencer counts that are
set before they are read (section Clock gating), and each unit loads them
before it reads them. The project's ``gated-reset`` check holds the RTL to this
rule, and holds every gate's test enable to ``scan_en``. What a reset of one
domain does and when the ports respond again is part of the interface
description (section Resets).

The configuration moves in three sets. The shadow set in the ring domain takes
register writes. An apply loads the unreset transfer register from the shadow
and raises the request, the ``clk`` side copies the transfer register into the
pending set and raises the acknowledge, and the pending set becomes active at
the next accepted ``sf_start``. The active set therefore never changes inside a
subframe.

Subframe start
~~~~~~~~~~~~~~

The port register takes ``sf_start`` at edge ``t``. Acceptance is decided from
that register in the next cycle. At edge ``t + 1`` a pending set becomes active
and ``sf_go``, which restarts every unit, rises. The verdict clears
``sleep_req`` at edge ``t + 2``. The FFT port register runs in step with the
``sf_start`` register, so a word taken at edge ``t`` is still judged against the
old subframe, and the first word of the new one can be taken at edge ``t + 1``.

Re-apply after a ``clk`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``clk`` edge of a reset clears ``configured``, marks the pending set
invalid and clears the active set to zero, also marked invalid. No
``sf_start`` is accepted until a copy lands. If a host apply has happened since
the last ring reset and the handshake is idle, the ring side sees the flag low
after two ``ring_clk`` edges and raises a request at the third. This re-apply
sends the transfer register as the last host apply left it and does not reload
it from the shadow set, because the host may have written part of a new set
there without applying it. After both resets no host apply has happened, so
nothing is applied and the block stays unconfigured. The request passes two ``clk`` stages, but the copy also waits for the
internal reset, which is released at the second ``clk`` edge after ``rst_n``
rises. The set is therefore pending at the third ``clk`` edge after the later of
the request and the release:

* after a reset longer than about three ``ring_clk`` cycles, at the third
  ``clk`` edge after ``rst_n`` rises, which is the first edge that takes an
  input,
* after a shorter pulse, no later than three ``ring_clk`` cycles plus four
  ``clk`` cycles after ``rst_n`` falls (28 ns).

An ``sf_start`` taken at the edge at which the set becomes pending is accepted.
An apply that is in flight when the reset falls either completes after the
release or is sent again by the re-apply with the same values, within the same
bound. A host apply that arrives while the re-apply is in flight is remembered
and follows it when the handshake is idle.

Apply against a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The request register resets with the ring domain, but the transfer register
does not. A request is high for at least one ``ring_clk`` cycle (8 ns), and the
``clk`` side copies it at the third ``clk`` edge after it rises (3 ns), so a ring
reset never drops an apply whose request has risen, and the pending set takes
the values loaded when it rose. An apply whose request has not risen yet, for
example one remembered while the handshake was busy, is dropped with the rest
of the ring domain's state.


Test
----

The block has full scan and clock gating throughout.

* There are eight scan chains in the ``clk`` domain and one in the
  ``ring_clk`` domain, on ``scan_in[8:0]`` and ``scan_out[8:0]``. The flow
  stitches them by location after global placement, and no chain ends on the
  first stage of a synchronizer. The RTL leaves ``scan_in`` unused and ties
  ``scan_out`` to 0.
* Run 02 stitched eight ``clk`` chains of 1,525 flops and one ``ring_clk`` chain
  of 127, which is 12,327 of the 12,331 flip-flops of run 01. The other four
  are the two ``reset_sync`` pairs, whose cell has no scan twin. They stay out
  of the chains, and ``test_mode`` bypasses them in test.
* In the ``shift`` mode both clocks run at 10 ns (100 MHz) with ``scan_en``
  high.
* ``clock_gate`` wraps ``ICGx1_ASAP7_75t_L`` with its test enable on
  ``scan_en``. The section Clock gating lists every gate and the registers
  behind it.
* With ``test_mode`` high the reset ports drive the internal resets directly.


Floorplan
---------

Outline
~~~~~~~

The outline is an L. Its bounding box has ``W = 1.5 H``, and the northeast
``W/3`` by ``H/2`` is cut out for the front end's power sequencer, so the L has
an area of ``5/6 W H = 1.25 H^2``. Utilization counts standard cells plus
macros over the L area and starts at 52%. ``H`` is a whole number of row pairs
(0.54 um), which puts the notch on a row boundary.

The plan sized the outline from an estimate of 6,700 um2 of cells. Run 02 sized
it from the 8,901.7 um2 of run 01's netlist, and the outline is frozen with the
RTL. A later netlist is placed in the frozen outline at whatever utilization it
gives. The frozen figures come from the flow's outline report and the floorplan
check.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Plan
     - Frozen (run 02)
   * - Macros, 9 x 16.72 x 84 um
     - 12,640 um2
     - 12,640.3 um2
   * - Standard cells
     - 6,700 um2
     - 8,901.7 um2
   * - L area
     - 37,200 um2
     - 41,395.9 um2
   * - Starting utilization
     - 52%
     - 52.04%
   * - H
     - 172.5 um
     - 181.980 um (337 row pairs)
   * - W
     - 258.7 um
     - 272.970 um
   * - Bounding box area
     -
     - 49,675.1 um2
   * - Tall arm (west), 2W/3 by H
     - 172.5 x 172.5 um
     - 181.98 x 181.98 um
   * - Short arm (southeast), W/3 by H/2
     - 86.2 x 86.2 um, 7,440 um2
     - 90.99 x 90.99 um, 8,279 um2
   * - Notch (northeast), W/3 by H/2
     - 86.2 x 86.2 um
     - 90.99 x 90.99 um

The notch holds no row, cell, pin, wire, via or power strap on any layer. The
die is the L polygon itself. Routing obstructions over the notch on M1 to M9 and
V1 to V8 also keep it free for tools that read only the bounding box. They
stand 0.2 um back from the inner edges so that the pins there keep their
spacing.

Macros
~~~~~~

The six banks stand upright along the north edge of the tall arm as three
face-to-face pairs, starting at the west edge. The pins of a pair meet in a
shared 14.04 um channel (260 sites), and the pairs abut back to back, which
takes ``6 x 16.72 + 3 x 14.04 = 142.44`` um of the 181.98 um arm and leaves
38.46 um of rows east of the bank row. The write pipeline registers, hold
buffers and read capture registers are placed in the channels, so the 128-bit
read buses drop straight south into the combiner and never turn the inside
corner.

The south macros sit flush with the south edge of the core. The pilot table
stands under the back-to-back join of the first two pairs, clear of the channel
mouths. The LLR store and the survivor SRAM stand at the inside corner with
their pins facing east, the survivor against the short arm and the LLR store
20.52 um (380 sites) west of it, which leaves a channel for the LLR store's pins.
The banks' south edges lie at 97.44 um and the south macros reach 84.58 um, so
the 12.86 um gap under a bank is blocked wherever a south macro
lies below one (the pilot table and the LLR store).

Any gap narrower than 14 um between a macro and another macro or the edge of
the rows gets a hard placement blockage, because such rows cannot hold tap
cells. The floorplan stage finds these gaps and blocks them.

The plan put the de-rate-matchers and their soft buffers beside the LLR store.
At about 18,000 cells together they overfilled that placement guide (101%,
run 02), so the guide was removed and the placer places them. Engine 0's
de-rate-matcher sits in the northeast of the tall arm (run 02). Only three soft
values a step cross into the short arm either way.

Short arm
~~~~~~~~~

The short arm is 90.99 um tall, within a few microns of the 84 um macro edge. A
macro there would leave only blocked gaps around it, so the arm holds no macro.
An exclusive fence holds the engines, the survivor's read register, the verdict
and the logic that drives only ``dci_*`` and ``sleep_req``. After detailed
placement it holds 17,395 cells at 34.8% local density (run 02), under the 40%
that the floorplan check allows. The plan estimated 20,700 cells at 38%. The
plan would have put a third engine and its 256x64 SRAM at the inside corner of
the tall arm. Apart from this fence the flow gives the placer no region or
guide.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Edge
   * - ``fft_*``
     - West, below the bank row
   * - ``sf_start``, ``sf_number``
     - East edge of the tall arm, facing the notch
   * - ``sleep_req``
     - North edge of the short arm at its middle, facing the notch
   * - ``clk``, ``rst_n``
     - South, within 4 um east of the inside corner
   * - ``dci_*``
     - South, under the short arm, east of ``clk`` and ``rst_n``
   * - ``ring_*``, ``scan_*``, ``test_mode``
     - South, west half

Pins stay 2 um clear of any macro that touches an edge, because the macros
block M1 to M4 there. Horizontal pins are on M4 and vertical pins on M5.

Layers and power
~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7, and clocks on M4 to M7. Power uses the M1 and
M2 rails, M7 straps that carry the rails up, and M8 and M9 straps over the
whole L. The macros get M5 straps over their M4 pins, with short via stacks to
M8. M8 and M9 carry no signal.


Timing plan
-----------

Two modes are timed, ``func`` (the main mode) and ``shift``. Setup is signed
off at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and hold at SS and
FF with 8 ps. The port budgets are in the interface description (section
Ports).

The ports are registered at the edge of the block, with the port registers
placed near their pins. The one exception is ``dci_ready``, which must reach the
enable of the DCI output register's clock gate in the same cycle. A registered ready
would reload the output register at the edge that transfers a word without
knowing it was taken, and so send the word twice or lose it. The path gets what
the external budget and the uncertainty leave:

.. code-block:: text

   1017 - 510 - 30 = 477 ps, less 5% OCV

It covers the input buffer, the enable logic, and the fanout to the output
register's clock gate and to the read side of the grant queue. The gate takes
its clock ahead of the flip-flops behind it, so the path has a little less
than this.

Hold is repaired to 8 ps on estimated wires after the clock tree and again
after global routing. The routed block is then extracted, and the ECO stage
repairs every scene under 10 ps at SS and FF in both modes, since sign-off's
extraction read a routed path 0.3 ps slower than the flow's. Run 07 ended at
+25.6 ps at SS and +9.6 ps at FF.

The ACS loop sets the frequency. It runs from a path metric register through the
add, the modulo compare and the select, and back through the perfect shuffle.
A serial add followed by a ripple compare takes about 1,150 ps at SS and fails,
so the compare works on the metric difference and the branch-metric
difference in parallel with the adds. The loop is reported as a separate
path group, ``acs_loop``. Its slack is +123.2 ps after synthesis (run 01) and
+187.5 ps after detailed placement (run 02), both with ideal clocks.

We use LVT cells, with SLVT only on paths that need it. SLVT is held to 28% of
instances for standby leakage, and the project measures the share with a
script. The share is 7.8% of cells after synthesis (run 01) and 1.93% after
placement and repair (run 02).

Long paths are fixed in the RTL at trial synthesis until the placed timing at
SS, with scan, clock gates, OCV and uncertainty, is within 5% of the period
(a WNS of -51 ps). The worst paths of run 01 (-190.8 ps with ideal clocks and
fan-out wires) ran from an engine's ``result_valid`` into the verdict queue and
from ``dci_ready`` into the queue count. They were left to placement repair,
and the placed WNS is +71.9 ps at SS with ideal clocks (run 02), so the RTL
needed no change for timing.


Scope
-----

The customer's requirements decide where the plan went further or said less.

* The requirements list only the PHICH resource among the configuration, so the
  block supports the normal PHICH duration only and has no duration register.
* The requirements list cell ID, bandwidth, PHICH resource, C-RNTI and DCI
  sizes as the configuration. ``LLR_SHIFT`` is an addition, because the combiner
  sums scale with the channel and receive gain, and the register sets the point
  at which they are rounded to 4 bits. ``CONTROL`` and ``ID`` are
  additions for the apply handshake and for identification.
* The engine count is 2. Two engines meet the decode budget (decoder unit
  bench) and the block is already above its planned size (run 01), so the
  third engine's budgets above stay the plan's and are not measured.
