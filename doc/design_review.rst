Hummingbird-PDCCH design review
===============================

The plan was reviewed before design work, on the customer's requirements and
the plan alone. The review worked concrete cases through the plan, recomputed
its budgets and kept only faults it could show with a failing case. Each
finding was fixed in the plan, and the specification carries the fixes. A
further general read found R1, R4, R5, R7 and R8 again, and two more cases that
the same fixes cover: a ring write to the shadow set while an apply is pending
(R5) and the sign flip of an LLR of -8 (R1).

High severity means the block would miss its function or a requirement in
ordinary use, medium that it would fail in a corner case or lose a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 100 RB, CFI 3, cell ID 0 (757 REGs, 24 x 32 interleaver) the first
       three PDCCH REGs of symbol 1 need ``c(176)``, ``c(688)`` and ``c(1200)``,
       but a forward-only generator in the combiner offers ``c(0)`` onward.
       About half the LLR signs are wrong and every grant is missed.
     - High
     - The combiner writes unscrambled LLRs, and a descrambling pass rewrites
       the LLR store in address order (about 400 cycles). LLRs saturate at 7 in
       magnitude, so the sign flip is exact.
     - ``ordinary`` (nonzero cell IDs, CFI 1 to 3, grants at high CCEs) and
       ``marginal`` (low-SNR subframes, where one wrong LLR sign changes a
       result)
   * - R2
     - An FFT in natural bin order sends words 300 to 599 first. An estimator
       that snoops the writes meets pilot 100 while its generator offers the
       bits of pilot 0, and a pilot-table word joins two FFT words.
     - High
     - The estimator reads symbol 0 back from banks 0 to 2 in address order
       once it is complete (200 cycles).
     - ``ordinary`` (shuffled and natural-bin word order)
   * - R3
     - At 100 RB, CFI 1, Ng 2 (``N_CCE`` 13) both level-8 candidates start at
       CCE 0 and one grant leaves more than once. At 15 RB, CFI 1, Ng 2
       (``N_CCE`` 1) the hashes take a modulo by zero.
     - High
     - Candidate ``m`` is scheduled only if ``m < min(M_L, floor(N_CCE / L))``,
       and a repeated first CCE, level and size is decoded once.
     - ``smallcce``, also in the four-state simulator
   * - R4
     - At 6 RB and CFI 1, dropping symbol 1 leaves 5 REGs instead of 23 and
       every candidate fails.
     - High
     - The control region is CFI + 1 symbols at 6 RB, and symbol 3 reuses
       banks 3 to 5.
     - ``rb6`` (CFI 1 and 3)
   * - R5
     - A ring reset while an apply waits for ``sf_start`` clears the request
       and the shadow together, while the ``clk`` side still sees the request
       and can copy a changing or default set. A ``clk`` reset after an apply
       leaves the block idle for good.
     - High
     - An unreset transfer register held from the request until the
       acknowledge falls, a pending set copied at once and made active at
       ``sf_start``, and a ``configured`` flag that makes the ring side
       re-apply.
     - ``resets`` (each reset alone in mid-traffic, an access in the first
       cycle after each)
   * - R6
     - A ring reset of one instance mid-frame cuts a frame addressed further
       down. The next instance completes it with bytes of the following frame
       and writes a wrong register.
     - Medium
     - ``ring_in_first`` and ``ring_out_first`` mark frame starts. A cut frame
       is discarded, and a node ignores input after a reset until the next
       frame start.
     - ``ring`` (the testbench models both neighbours)
   * - R7
     - Bank pins lie on one 84 um edge, and the 10 um channels planned for the
       write registers fall under the 14 um blockage rule, with about 400 nets
       leaving each channel mouth.
     - High
     - Three face-to-face pairs with shared 14 um channels (142.3 um in all),
       registers and hold buffers in the channels.
     - ``make floorplan-check`` (channel widths, blockages) and the congestion
       map of the placement run at the channel mouths
   * - R8
     - The short arm (about 7,440 um2) held the engines, soft buffers and
       verdict, 32,500 cells, 60% dense with two engines and 77% with three.
       The unit table summed to 51,100 cells.
     - High
     - The de-rate-matchers and soft buffers move beside the LLR store, a third
       engine and its SRAM go to the inside corner, and the table is corrected.
     - ``make floorplan-check`` (short-arm density) and the congestion map of
       the placement run
   * - R9
     - A grant that passes in round 3 and leaves at once cannot carry the
       last-grant flag when nothing passes later.
     - Medium
     - The verdict holds the newest grant until another passes or the last
       result is in, with a queue of ``NUM_ENGINES + 1`` words.
     - ``backpressure`` (one early grant, several grants, ``dci_ready`` held
       low)
   * - R10
     - Interpolating four channels adds 8 products to the 32 of the combining,
       so 8 multipliers need 5 cycles a pair.
     - Medium
     - 10 multipliers at 4 cycles a pair.
     - ``workload`` (symbols at the maximum rate, symbol 0 consumed before
       symbol 2 arrives)
   * - R11
     - With ``dci_ready`` registered, the output register reloads at the edge
       that takes a grant without knowing it was taken, so the grant is sent
       twice or lost.
     - High
     - ``dci_ready`` gates the load enable of the output register in the same
       cycle, within 477 ps.
     - ``backpressure`` (``dci_ready`` random every cycle) and the placed timing
       of the ``dci_ready`` path
   * - R12
     - Three engines in lockstep need 16 rounds, 4,160 cycles against 4,000.
     - High
     - The third engine runs its own sequencer (15 pair rounds and 14 single
       rounds, about 3,900 cycles), and the subframe starts with a level-1
       candidate.
     - Not exercised. Run 01 kept ``NUM_ENGINES`` at 2, and the top now stops
       elaboration on any other value, so the third engine is not built and the
       finding is left for a three-engine derivative. With two engines the
       decoder unit bench measures 5,565 cycles for 44 decodes at 64 bits.
   * - R13
     - The compared sums differ by up to 42c for a clip of c, not 36c, so clips
       of 13 and 14 would pass the plan's test and choose wrong survivors.
     - Medium
     - ``42c < 512``, so the decoder inputs are clipped to 12.
     - ACS assertion in ``acs_unit`` on the ``worst`` and ``marginal`` runs

The testbench has twelve runs: ``ordinary``, ``worst``, ``workload``,
``smallcce``, ``rb6``, ``sleep``, ``backpressure``, ``resets``, ``ring``,
``early``, ``extra`` and ``marginal``. The ``worst``, ``early``, ``sleep`` and
``extra`` runs cover the latency bound, an early ``sf_start``, the sleep request
and a dropped symbol, which no finding named. The ``marginal`` run keeps
decodes close to the decoding limit, so a single wrong soft value, path metric
or LLR changes a result, which no high-SNR case shows.


Second review
-------------

A second reading of the plan against the requirements found five more cases,
R14 to R18. Each held for the plan as written. Two were faults of the design as
built and are fixed in the RTL, and three were already handled by it. Each now
has a directed test or check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R14
     - Set A is active and the host has written a new cell ID to the shadow
       but not yet its C-RNTI or the apply. A reset of the ``clk`` domain
       alone clears ``configured``, the ring side re-applies from the shadow,
       and the next subframe decodes with the mixed set, finds nothing and
       requests sleep.
     - High
     - Fixed. The re-apply re-sends the transfer register as the last host
       apply left it, without reloading it from the shadow. After both resets
       nothing is applied until the host applies, which the design already
       did.
     - ``resets`` run (half-written shadow, then ``rst_n`` alone; unconfigured
       block after both resets) and the control unit bench
   * - R15
     - With ``dci_ready`` low and a stall only when the queue is full, two
       passes in one round with one free word lose a grant. Several passes in
       a subframe are normal, since a level-8 grant also passes at levels 4
       and 2 from the same first CCE.
     - High
     - Already handled. The verdict takes one result at a time and only when
       the queue has a word for each word the result queues. The engine keeps
       its result until then, and no round starts before every engine is idle.
     - ``backpressure`` run (a subframe of six level-1 grants, three rounds of
       two passes, ``dci_ready`` held low) and the verdict unit bench
   * - R16
     - The asynchronous reset reaches ``subframe_control`` before an edge and
       a distant engine after it. The engine's gate enable drops at that edge,
       so registers behind the gate get no edge during the reset and keep a
       stale step count or busy state.
     - High
     - Already handled. All control state is on the free-running clock, which
       takes the reset one edge later at the latest. No register behind a
       clock gate has a reset or depends on the internal reset, and each is
       loaded before it is read.
     - ``make gated-reset`` (every register behind each gate, traced to its
       inputs in the RTL)
   * - R17
     - An ``sf_start`` abandons a subframe while its held grant waits for a
       later pass or the last result. Cleared, the grant is lost and the
       subframe never sends a flagged word. Kept, it leaves in the next
       subframe without the flag.
     - Medium
     - Fixed. The held grant is queued with the last-grant flag as soon as a
       queue word is free, ahead of every result of the new subframe. Queued
       and presented words still leave, and untaken results of the abandoned
       subframe are dropped.
     - ``early`` run (abort with five words waiting and ``dci_ready`` low, and
       abort with ``dci_ready`` high after the first word) and the verdict unit
       bench (queue empty, queue full, abort with the last result, a second
       abort while the release waits)
   * - R18
     - After a ``clk`` reset the automatic re-apply is in flight when the
       host's apply for set B arrives. An apply taken only when idle is lost,
       and one that reloads the transfer register can let the ``clk`` side copy
       a mixture.
     - Medium
     - Already handled. An apply during a busy handshake is remembered and
       starts once the acknowledge has fallen. The interface description now
       gives how long the host must leave the shadow unchanged after an apply.
     - ``resets`` run (apply of B while the re-apply waits for the release)
       and the control unit bench (apply offsets swept across the handshake)


Design as built
---------------

The fixes stand in the design as reviewed, with these outcomes.

* R7. The bank channels are 14.04 um wide (260 sites), and the floorplan stage
  blocks every gap under 14 um (specification, section Floorplan).
* R8. The short arm holds 17,395 cells at 34.8% local density after detailed
  placement (run 02), under the 40% bound. The de-rate-matchers, at about
  18,000 cells together, overfilled the placement guide beside the LLR store
  (101%), so the guide was removed and the placer places them in the tall arm
  (run 02).
* R12. Two engines decode 44 candidates at 64 bits in 5,565 cycles against the
  6,000 allowed (decoder unit bench), and a third engine would add about
  17,000 cells to a block already above its planned size (run 01). The third
  engine and its sequencer are therefore not built, and the unfinished
  third-engine memory was removed from the top, which now accepts only two
  engines.
* R13. The decoder inputs are clipped to 12, and the assertion in ``acs_unit``
  checks every trellis step in every run of the testbench.
* The latency bound holds with 8,401 cycles in the ``worst`` run, and the
  sleep request rises at most 2 cycles after the last result in the verdict
  unit bench.


Surviving mutants
-----------------

After the clock gates were added, sign-off's mutation check caught 27 of 30
mutants over all modules and 18 of 20 in control logic. One survivor, bit 70
of bank 5's read data stuck at 1, shows at the ports only with weak input,
because every case drove samples of 275 LSB or more and an error of 64 never
turned a decode. Four subframes of the ``marginal`` case (32 to 35: 6 RB, CFI
3, level-1 grants of 52 and 53 bits, samples of about 25 LSB with LLR shift 8)
now fail on that mutant and pass on the RTL. With them the check caught 29 of
30 and 18 of 20 on the RTL of commit 40c92fc. The other survivors change no
port under any legal input sequence.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port sequence shows it
   * - ``best_state``, ``!w12`` stuck at 1
     - The term decides only when the modulo compare is inconsistent. The
       metrics of one trellis step lie within 6 x 72 = 432 (soft values are
       clipped to 12), and the compare is consistent within 511. A SAT proof
       of the four-way search finds no difference up to a spread of 511.
   * - ``u_reg_deinterleaver.search_entry`` inverted
     - The inverted output also feeds its own hold path, and the column search
       always holds it for exactly five edges, so the quadruplet stage still
       takes the right entry.
   * - ``hash_y_complement`` loaded in every add cycle
     - In the first add of a round the sum is 0, so any nonzero complement
       gives the same result, and a written complement is never 0. The mutant
       differs only when this register, which has no reset, powers up at 0.
       No port sets that value, and from a zero start the ``worst`` and
       ``workload`` runs do fail on it. The mutation runs start from all ones.
   * - ``address_valid`` of engine 1's de-rate-matcher reset to 1
     - One extra soft-value strobe reaches the idle engine after each reset
       and subframe start. The next decode start clears everything that it
       touched before it is read.


Sleep-control ECO
-----------------

Release 1.1 adds ``SLEEP_CTRL`` as an ECO on the release 1.0 layout. The
change was reviewed against the specification on the requirements, the
patch, the ECO script and the reports of its trial layout, by a review that
had no part in it: ordinary operation, applies and mode changes (each reset
alone, both resets, the re-apply, scan), the hand-written gates against the
nets they join, and the cost against the frozen layout. The review traced the
function of every release net that the ECO script names, and ran its own
benches on the changed RTL and, at zero delay, on the ECO's final netlist: an
apply that clears the enable while ``sleep_req`` is high, applies within a
subframe and behind a busy handshake, each reset alone, and the workload with
the enable at 0 and at 1, which matched on every port cycle for cycle apart
from ``sleep_req`` and the read of 0x0B. It found no fault in the RTL or in
the ECO netlist. Its findings are in the benches, the records and the
documents, and each is fixed in the patch, the ECO script or the documents of
release 1.1. The review read a snapshot of the patch that predated the last
bench commits, so E1 to E3 were found on benches that were still being
written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - On the patched copy the verdict and decoder unit benches left the new
       ``sleep_enable`` input unconnected, so ``sleep_req`` never rose (991
       and 11 errors), and the ring node bench still read 0x0B as 0. The
       latency check then found no sleep figure, so release 1.1 had no
       measure of the 4-cycle bound.
     - High
     - The verdict bench drives the enable: the old checks hold it at 1, and
       300 random subframes run with it at 0, one of them ending a request
       by the ``sf_go`` that brings the enable to 0. The decoder bench ties it
       to 1, and the ring node bench models ``SLEEP_CTRL``.
     - ``make eco-units`` in CI and in ``make eco-signoff``, and ``make
       latency`` on the patched copy (2 cycles)
   * - E2
     - No run of the top bench had the active enable at 0, so the gating, an
       apply that clears it while ``sleep_req`` is high, an apply within a
       subframe and the resets with the new bit were not tested by the
       project.
     - Medium
     - Sign-off takes at most 12 runs, so the checks are phases of existing
       runs. ``sleep`` runs the workload subframes with the enable at 1 and
       at 0 and compares every DCI word's cycle, then applies that clear or
       set the enable before the verdict, within a subframe and while the
       request is high. ``resets`` resets each domain alone with the enable
       at 0 and accesses 0x0B in the first ring cycle after. ``ring`` checks
       the write rule. Every run now requires a request that is high at an
       accepted ``sf_start`` to end at edge ``t + 2``.
     - Bench runs ``sleep``, ``resets`` and ``ring`` (sign-off bench, CI)
   * - E3
     - The crossing's unit bench built ``config_sync`` 49 bits wide, so the
       enable never crossed the handshake there.
     - Low
     - 50 bits, with ``SLEEP_CTRL`` in the random sets
     - Control unit bench
   * - E4
     - The only equivalence result of the ECO was for a trial netlist whose
       new cells had other names.
     - Low
     - The check is run on the final netlist of every ECO build.
     - ``make eco-equivalence``
   * - E5
     - The specification did not say which chains the new flops join. Chain
       2 grows to 1,527 flops and becomes the longest, so a pattern needs
       one more shift cycle.
     - Low
     - Section Test gives the chains and the extra cycle. A pair keeps the
       chain's polarity, so the pairs stay together.
     - ``make scan-shift`` on the ECO layout
   * - E6
     - The interface description did not say whether a copy that lands at
       the edge that takes ``sf_start`` is part of the new active set. It is.
     - Low
     - The set pending after that edge becomes active at the next edge.
     - Bench run ``sleep`` (applies against the subframe start)
   * - E7
     - README and integration notes gave only release 1.0 figures, such as
       ``sleep_req``'s clock-to-output of 431.6 ps at SS where release 1.1
       has 434.6 ps, and no record of the ECO stage existed.
     - Low
     - Release 1.1 sections with their own figures, and the ECO's run record
     - ``make liberty-budgets`` on the release 1.1 views, ECO sign-off record
   * - E8
     - The ECO script said that only the nets of the new cells are routed
       again, but the router also moved the wires of 5 release nets that no
       edit touched, while it repaired spacing.
     - Low
     - The comment says so, and the stage lists every net whose wire changed.
       Sign-off counts 57 rerouted nets, against a goal of 60.
     - ECO stage report, sign-off's frozen figures
   * - E9
     - The stage reported neither power nor ``shift`` setup nor the slews of
       the new nets. The longest, ``sleep_ctrl_active`` (about 105 um from
       ``active[49]`` to the sleep gate), has 194 ps of slew at SS, within the
       library's 320 ps.
     - Low
     - The stage writes power, setup and hold of all four scenes before and
       after, the limit violators and the slew of every new net.
     - ECO stage reports

Three-engine derivative
-----------------------

The plan of the three-engine derivative ``pdcch3`` was reviewed in the same way,
on the requirements and the plan alone, before its specification was written.
The review worked the candidate order under ``dci_ready`` stalls, the sources
that the derivative is built from, and the scan chain lengths. It found three
faults, D1 to D3, each fixed in the plan and carried by the derivative's
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With candidates handed to whichever unit is idle first and results
       taken in issue order, ``dci_ready`` held low after two passes leaves
       two queue words full, so only one unit may start each round and the
       pair takes candidates that the third engine would have taken. At
       100 RB with 44 candidates and passes on b4 and a5, a run with
       ``dci_ready`` high sends a5 first and a run with it low sends b4 first,
       so neither the model nor the interface can state the order.
     - High
     - At the start of decoding the scheduler fixes a table that gives each
       candidate to the pair or the third engine and alternates their rounds.
       Results are taken in table order, which is schedule order, an engine
       ahead of its turn keeps its result, and a stall only delays.
     - Bench run ``worst`` on the derivative: case ``stalls`` subframe 0 (16
       passes on both units, b4 then a5 among them) with ``dci_ready`` high,
       random and held low, and subframe 2, where the third engine finishes
       ahead of the pair, high and random, each giving the model's words in
       its order. Run ``backpressure``: the full queue drained one word in 32
       cycles. Verdict unit bench in its three-engine mode.
   * - D2
     - Taking the derivative's unchanged modules from release 1.0's sources
       builds it without ``SLEEP_CTRL`` outside the overlaid files, puts the
       sleep-enable logic in two places, and moving release 1.1's bench phases
       into the project's bench would run them against release 1.0's RTL and
       fail its sign-off.
     - Medium
     - The derivative is built from the release 1.1 copy that make applies the
       patch to, and overlays only its top, scheduler, verdict and ring, whole
       files each. The engine count and the top reach the bench through the
       design file's defines. Release 1.0's RTL and scripts are unchanged.
     - Bench runs ``sleep``, ``resets`` and ``ring`` on the derivative (the
       release 1.1 phases, identification 0x49), ``resets`` with each reset
       alone at three points of the engines' rounds; run 12, in which ``make
       signoff`` rebuilt release 1.0 and 1.1 with final DEF and netlist equal
       to runs 07 and 10
   * - D3
     - Nine chains of 1,650 flops hold about 14,850 flops, but the ring-domain
       chain holds only the ring's flops (129), so the eight ``clk`` chains
       carry more than the plan said.
     - Low
     - The specification states eight ``clk`` chains and the ring chain of
       129. With the derivative's 15,833 flops the ``clk`` chains hold 1,962
       or 1,963 each.
     - ``make pdcch3-own-checks`` (scan shift through all nine chains, 15,829
       flops) and the floorplan and scan check on the derivative's final DEF
   * - D4
     - The bench took every ``sf_start`` of the derivative on the same phase
       of the LLR store port's three-cycle turn, so a fault that shows only
       when ``sf_go`` meets another de-rate-matcher's turn could fail no run.
     - Medium
     - The edge that takes ``sf_start`` falls on phase (seed + subframe +
       case loads + ``dci_ready`` mode) mod 3, counted from the last ``rst_n``
       release. A subframe started again in the same case and mode keeps its
       phase, which the sleep-enable comparison needs. Each run prints the
       phases that it met and fails when one is missing, except ``smallcce``,
       ``rb6`` and ``ring``, whose sequences hold fewer than three subframes.
       In the make build the counts must also match the port turn that the
       bound checker reads at each ``sf_go``.
     - ``make pdcch3-sim``, nine runs on all three phases (``marginal`` 14
       starts on each). With ``+turn_phase=0`` the ``worst`` and
       ``marginal`` runs fail on phases 1 and 2.
   * - D5
     - The derivative's phases with engines at different points (D1 order,
       aborts and resets while the engines decode) and with a full queue
       reached their states only through port timing, and no run showed that
       they did. A bound checker found three that did not: with four queue
       words the held-low subframes of ``backpressure`` (six words at most)
       never make a result wait, the abort after round a5 met both units
       between rounds, and the first reset found both units at step 0 of the
       same pass, not at different steps.
     - Medium
     - The make build binds a checker into ``pdcch3_top`` that fails the run
       when a phase misses the state that it names (table below). Sign-off
       runs the bench without it, because it also runs the bench on netlists
       and allows no bind. ``backpressure`` gains a phase that lets seven
       words of case ``stalls`` subframe 0 leave, so that engine 1's result
       of round a13 meets the full queue. The abort waits 120 cycles for the
       fills, and the reset points claim both units busy.
     - ``make pdcch3-sim`` and ``make pdcch3-sim-fourstate`` (runs
       ``worst``, ``backpressure``, ``early`` and ``resets``). Each state
       failed once on a bad input: a stall of 200 cycles, no fill wait,
       resets after the last word, a claim ended before the symbols and one
       word too many before the engine 1 stall.

The checker judges each state only in the cycles in which a phase names it.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - State
     - Condition in the design
     - Phases
   * - ``queue stall``
     - Queue at 4 words, and the result at its turn passes and is not taken
     - ``worst`` held low, ``backpressure`` full queue, ``early`` abort with
       a full queue
   * - ``engine 1 waits``
     - As ``queue stall``, with engine 1 at its turn
     - ``backpressure`` second result at the full queue
   * - ``third ahead``
     - The third engine holds a result while the turn is the pair's
     - ``worst``, case ``stalls`` subframes 0 and 2 with ``dci_ready`` high
       and random
   * - ``abort busy``
     - ``sf_go`` while engine 0 and the third engine decode or trace back
     - ``early`` abort with ``dci_ready`` high
   * - ``abort full``
     - ``sf_go`` with the queue at 4 words, a grant held and a word presented
     - ``early`` abort with a full queue
   * - ``reset busy``
     - ``rst_n`` falls while engine 0 and the third engine decode or trace
       back
     - ``resets``, each of the three ``rst_n`` points

Sign-off's mutation check on the derivative caught 28 of 30 mutants over all
modules and 18 of 20 in control logic on the first bench. One survivor, the
slot-0 write enable of the third de-rate-matcher's soft buffer inverted,
erases one soft value (entry 40 of stream 1), which the decoder corrects on
every strong signal. The ``erasures`` case holds six weak-signal subframes
whose grants on the third engine fail when a single soft value is erased, and
the ``marginal`` run now fails on that mutant. The check then caught 28 of 30
and 19 of 20. The other survivors change no port under any legal input
sequence. Each reason has a proof kept in the project (Proofs of the
derivative's surviving mutants, section Proofs), which builds its mutant from
the RTL by a one-line scripted edit. ``make pdcch3-proofs`` runs them and
fails on any other verdict, on an undecided proof and on a time-out. The
verdicts below are those of ``make pdcch3-proofs`` on the RTL of commit
1842006.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Mutant
     - Why no port sequence shows it
     - Proof and verdict
   * - ``best_state``, ``!w12`` stuck at 1
     - As for release 1.x: the term decides only when the modulo compare is
       inconsistent, which needs a spread above 511, and the metrics of one
       step lie within 432. The proof covers the search function, so it holds
       in every stage and engine. The bound of 432 is the one derived in
       ``best_state.sv`` and is not proved.
     - ``proof-best-state`` finds no difference by SAT at spreads of 432
       and 511, and a counterexample at 512
   * - ``serial_remainder`` clock gate enable held high in the combiner's
       cell-ID divider
     - The divider keeps stepping after ``done``, but its only reader, the
       PCFICH capture, loads once in the ``done`` cycle, when both hold the
       same remainder, and every ``sf_go`` reloads the divider. Only test mode
       opens the capture's gate with ``scan_en``.
     - ``proof-serial-remainder`` holds by k-induction (depth 8) with
       ``scan_en`` low, and BMC finds a difference at step 3 with ``scan_en``
       free
   * - ``hash_y_complement`` loaded in every add cycle
     - As for release 1.x: a written complement is never 0, and in the first
       add of a round any nonzero complement gives the same product. The
       complement has no reset, so the first hash after a power-up with the
       complement at 0 is wrong, and every other hash is right.
     - In ``proof-hash-complement`` the cycle model gives Y for all 65,536
       RNTIs in subframes 0 to 9 from complements 1, 2, 65536, 65537 and
       131071, and is wrong for 65,535 RNTIs from 0

The hash mutant is therefore a real difference from one power-up state, which
sign-off's mutant runs never start from, because they set every register to
ones. The cycle model is written from the RTL and is not proved equal to it.

A second draw (``--seed 2``, the earlier run ``mut-function-seed2`` on the same
RTL) caught 28 of 30 and 18 of 20. Its four survivors are listed here in full.
It was not repeated for this review, because the bench was being changed at the
time.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Mutant
     - Analysis
     - Proof and verdict
   * - Engine 1's ``read_pass`` without its ``rst_n`` term
       (``viterbi_engine``)
     - ``read_pass`` is read only while ``soft_read`` is high, and the start
       that raises ``soft_read`` clears it. ``sf_go`` still clears it too.
     - ``proof-read-pass`` finds the whole engine equal to its mutant from an
       all-zero start with every input free (no register is left after
       signal correspondence)
   * - ``write_valid`` of ``crs_estimator`` without its ``rst_n`` term
     - The mutant copies ``pilot_valid`` during reset. The top's reset
       synchronizer holds the estimator in reset for at least two edges, so
       ``pilot_valid`` is 0 before the reset ends. The pilot table's address
       and write data may differ while the table is idle, and the write
       counter is cleared before it is used again.
     - ``proof-crs-write-valid`` finds the two equal behind ``reset_sync``
       with ``test_mode`` low. With the reset pin wired directly it fails, so
       the proof depends on the synchronizer.
   * - Engine 0's ``step_pass`` stuck at 1
     - Engine 0 drives the pair's survivor port, so the mutant also writes
       the first pass's decisions and starts a traceback after it. The
       dematcher's valid stages cannot stall, so the second pass writes in
       the K cycles that follow. Writes take the port ahead of the
       traceback, which therefore issues no read, and the final step
       restarts it. The traceback reads only addresses that the second pass
       wrote, in both halves of the word.
     - ``proof-step-pass`` proves a miter of the pair with its dematchers
       and a tracked word of the survivor store by k-induction, with
       invariants that tie the two copies together and the decision
       datapath cut to values shared by both. Its covers show both copies
       ending a decode. A mutant that never ends a decode fails it.
   * - ``forward_valid`` of ``reg_deinterleaver`` set in every cycle
       outside reset
     - The flag is set from the cycle after ``sf_go`` instead of from the
       first REG write, and a descrambler write no longer clears it. Only the
       first REG write of a subframe can differ. When it hits the word of the
       last REG write before, its other three slots come from the last word
       of the descrambling pass before. Each of them is either rewritten by
       its own REG write later in the subframe or lies at or above M_quad in
       the last word, which the descrambling pass writes as 0. The store is
       then the same at ``fe_done``, when the decoder takes it.
     - No proof and no test. ``proof-forward-valid`` (outside the proof
       list) shows by simulation that every quadruplet below M_quad is
       written in all 49,152 configurations. Its miter of the deinterleaver,
       the descrambler and a kept store word, which assumes that coverage,
       ends undecided.

The ``step_pass`` mutant is settled by its proof, which ``make
pdcch3-proofs`` runs with the others. The ``forward_valid`` mutant stays a
survivor of the second draw and an open weakness of the sign-off. We expect it
not to reach a port, so a bench case cannot settle it, and it needs a proof.
The reasoning and the runs are in the proofs' notes (Proofs of the
derivative's surviving mutants, sections Proofs and Survivors without a
proof).

The ``erasures`` case comes from a search that is kept as
``model/erasure_search.py``. It draws 600 weak subframes, erases each soft
buffer cell of every pass of the third engine in turn, and picks the two
subframes in which cell 120 turns a pass with the most cells, then four more by
the number of new cells (168 of 240 cells). Run with ``--check``, it repeated
the committed pick exactly, and the cells that it found in all 599 usable draws
were those of the earlier search.

Metal-only ECO on release 2.0
-----------------------------

The plan of release 2.1, a metal-only change on release 2.0 with its spare
gates, was reviewed in the same way. The plan then under review kept the front
end awake in subframes 0 and 5. The review found four faults, M1 to M4, and
estimated that the planned gates fit the spare clusters and the period, and
that holding V4 and up is plausible only for nets that need no upper-layer
wire.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A configured block with the sleep enable set accepts a subframe
       numbered 0 in which no candidate passes. The specification asks for a
       sleep request for the rest of that subframe within 4 cycles of the
       final CRC result, and the planned block never raises it, in one
       subframe in five. No spare register could make the change optional.
     - High
     - The change moves to the ring's read-back, which no requirement fixes.
       ``CONTROL[2]`` reads the waiting host apply, ``CONTROL[3]`` that a host
       apply has been taken since the last ring reset, and ``ID`` reads 0x4A.
     - Bench run ``ring`` on 2.1: a register script from the model's ring
       node (26 reads with the model's values) with reads of ``CONTROL``
       while an apply waits behind a busy handshake, just after it starts,
       after a ring reset alone (bit 3 clear, no re-apply after a following
       ``clk`` reset), after a ``clk`` reset alone with its re-apply, in the
       first ring cycle after each reset, and reads of ``ID``. Every
       ``CONTROL`` read of the twelve runs is checked against the bench's
       reference of the two bits. Ring node unit bench with a held handshake.
       Passed in run 17 and in run 18's sign-off bench (16 of 16).
   * - M2
     - With subframe 4's last failing result taken in the cycle in which
       ``activate`` is high, the planned set term passes while ``sf_num``
       still holds 4, so ``sleep_req`` is high for the first cycle of
       subframe 5.
     - Medium
     - None needed after M1, since the change no longer touches the ``clk``
       domain. Release 2.0's ``sleep_req`` is high in that same cycle in every
       subframe that slept, which the interface states (low from edge
       t + 2).
     - The bench case of ``sf_start`` in the cycle of the last result stays
       in 2.1's bench. ``make pdcch3-eco-lockstep``: release 2.0 bound beside
       2.1 in all twelve runs, every output compared in every cycle, only
       answers to reads of ``CONTROL`` and ``ID`` exempt.
       ``make proof-readback-ring``: the two ring nodes by k-induction. Both
       passed in runs 17 and 18.
   * - M3
     - The rebuilt 2.0 layout was accepted because its views equal the
       committed ones, but the abstract, the Liberty files and the netlist
       record no cell place or wire. A rebuild that routed one net
       differently on V4 passes ``frozen`` against itself, and the new lower
       masks would then not meet 2.0's upper ones.
     - High
     - The sha256 of release 2.0's final DEF and netlist are kept as text
       with the change, and the change's first step stops unless the rebuild
       matches them. Sign-off's decks hold each GDS to its DEF.
     - The start step seen to fail on a changed DEF (run 17). The release
       run's log of the match (run 18: ``final.def: OK``, ``final.v: OK``).
   * - M4
     - Sign-off's DRC checks a fifth of the die's 10 um windows (120 of 600
       in 2.0), so a spacing error on new M2 or M3 wiring in an unsampled
       window would pass.
     - High
     - The record lists the windows that the changed nets cross and which
       sign-off sampled. The flow's own deck runs on each of those windows in
       2.0's and 2.1's layout and fails on a marker that only 2.1 has.
     - ``make pdcch3-eco-drc`` in the release run, with sign-off's DRC
       folder (run 18: five windows crossed, one sampled by sign-off, no
       marker only in 2.1).

Faster speed grade
------------------

The plan of the speed grade ``pdcch_fast``, release 1.1's block at
1105.92 MHz, was reviewed in the same way, with release 1.x's run records for
figures. The plan then under review kept release 1.x's outline and pin places.
The review found three faults, F1 to F3, each fixed in the plan and carried by
the speed grade's specification. It estimated that release 1.1's testbench
should pass a correct retimed design at the new period, that ``acs_loop`` keeps
about +63 ps and the other port paths more than 180 ps, and that the IR drop
(about 2%) and the SLVT share stay well inside their limits.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In release 1.0 the path from ``dci_ready`` to the verdict's queue count
       and the load of the DCI output register used 394.7 ps of its
       1017.25 - 510 - 30 = 477.25 ps (82.6 ps to spare in run 07, and 29.8 ps
       on the derivative's run 14 layout). At 904.224 ps it gets 364.2 ps, about 30 ps too
       few before anything else changes. The port budget, the period and the
       protocol are fixed, and a registered ready or a skid word would break
       the specification and the testbench.
     - High
     - The verdict forms its next queue count, head, ``dci_valid`` and output
       word for both values of ``dci_ready`` from registers and the pushes,
       and ``dci_ready`` only selects. A registered ``queue_filled`` replaces
       the compare and enables the output register's clock gate. Queue depth
       and port cycles are those of release 1.1. The path aims at about
       310 ps.
     - The ``dci_ready`` path's slack at the first placement and at sign-off,
       and its Liberty arc against the 510 ps budget
       (``make pdcch-fast-liberty-budgets``). Run 19: +111.7 ps placed
       (252.5 ps used). Run 20: +24.3 ps at sign-off, and the Liberty arc
       5.4 ps short, because synthesis had moved the select ahead of a shared
       subtractor. The candidates are kept as wires since (commit f09c5f1).
       Run 21: +196.1 ps placed, +75.9 ps at sign-off, and the Liberty
       arc within its share with 40.5 ps to spare (323.7 of 364.2 ps).
   * - F2
     - Release 1.1's synthesized netlist fills 51.33% of release 1.x's L
       (8,608 um2 of cells beside 12,640 um2 of macros), and starting
       utilization is fixed at 52%, so the same outline leaves about 345 um2
       for whatever the faster clock adds. Splitting the combiner's
       multipliers alone adds 480 to 640 flip-flops (140 to 190 um2), before
       resizing and the spread of synthesis at the shorter period.
     - High
     - The speed grade gets an L of its own by release 1.x's rule, sized for
       52% with its netlist at its RTL freeze and then frozen as a die-area
       goal. Pins keep release 1.1's names, edges, order and layers, and their
       positions scale with the outline. Each RTL change is costed in cell
       area at trial synthesis.
     - The floorplan check's starting utilization at the RTL freeze and the
       die-area goal at the release run. The cell area of each RTL change at
       trial synthesis (run 19's table: +121.9 um2 for the period, +158.5 um2
       for the products, +10.7 um2 for the select and +123.5 um2 with its
       kept candidates). At the freeze the L grows by one row pair to
       41,641.9 um2 (273.780 x 182.520 um), at 52.02% (run 21). The die-area
       goal awaits the limits.
   * - F3
     - Release 1.x's unit bench file lists name its own verdict and Viterbi
       engine, so the unit benches that the latency checks read (sleep
       request within 4 cycles, 44 decodes within 6,000) would test release
       1.x's units, and a stage added to a retimed unit would never be held
       to those bounds.
     - Medium
     - The speed grade has unit file lists of its own that name its retimed
       files, and its latency check reads those runs with the two-engine
       bound of 6,000 cycles.
     - The speed grade's unit file lists (``pdcch_fast/unit``) and its latency
       check (``make pdcch-fast-latency``), in CI. Seen failing in run 19 on a
       copy of the retimed verdict whose sleep request waits three more
       cycles (5 cycles against 4), and with the decode bound set to 5,000
       (5,565 cycles). Passed on the frozen RTL: sleep 2 cycles, 44 decodes
       in 5,565 cycles (run 21).
