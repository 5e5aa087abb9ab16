Run 20: speed grade first full pass and sign-off
================================================

The T2 netlist of run 19 (commit 4e9d706) in release 1.x's outline, through
scan stitching, clock tree, global and detailed routing, the ECO stage, final
stage, GDS and views (``make pdcch-fast-final``, 8 threads), then the whole
sign-off in both modes (``signoff run signoff/pdcch_fast.toml -j 4``,
4,755 s) and the project's own checks (``make pdcch-fast-own-checks``). The
macros, the short arm's fence, the keep-outs and the power grid are release
1.x's, placed by the same scripts; nothing in the placed timing or the
congestion called for a change. The pins come from release 1.1's abstract at
scale 1.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS
     - TNS
     - Hold SS / FF
   * - Detailed placement (ideal clocks)
     - 61,504
     - +60.2 ps
     - 0
     -
   * - Clock tree
     - 67,899
     - +35.4 ps
     - 0
     - +16.3 / +8.0 ps
   * - Global route
     - 69,593
     - +17.6 ps
     - 0
     -
   * - Final (flow extraction)
     - 69,617
     - +21.3 ps
     - 0
     - +25.0 / +10.1 ps

The flow took 6 minutes from floorplan to the final stage. Global routing
reported no overflow and detailed routing no violation.

Sign-off
--------

``SIGNOFF FAIL pdcch_fast: 28 passed; failed: record``. Every check of the
design passed. ``record`` fails because ``runs/signoff.csv`` has no row for
the level yet, which only a ``--record`` run writes (done in run 21 on the
frozen layout). The excerpt is ``runs/20_first_pass.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
   * - Setup, ``func`` SS / TT / FF
     - +24.3 / +122.5 / +171.2 ps, worst ``dci_ready`` to ``queue_count[1]``
   * - Setup, ``shift`` SS
     - +748.8 ps
   * - Hold SS / FF (both modes)
     - +24.5 / +9.3 ps
   * - Port register skew at SS, clock slew at TT
     - 11.7 ps (limit 45.2), 22.3 ps (limit 60)
   * - Static IR drop VDD / VSS
     - 2.11% / 1.24% (estimate, typical-only SRAM views)
   * - Power, workload at TT
     - 33.9 mW, 24.5 mW of it in the SRAMs (estimate)
   * - DRC, LVS
     - 0 markers beyond stock blocks (92,483 stock markers in 15 rules not
       judged, 107 of 532 windows), 0 opens of 76,068 nets, 0 shorts
   * - Coverage, mutants
     - 99.87% lines, 99.07% branches; 96.7% (29 of 30) all, 90% (18 of 20)
       control
   * - RTL check
     - 11,527 of 12,743 registers' next states proved, 1,216 of 39,554
       compare points on random cycles, no difference

The three surviving mutants are release 1.x's own, in units that the speed
grade does not change (``best_state`` ``!w12``, ``hash_y_complement``,
engine 1's ``address_valid``). The design review gives for each why no port
sequence shows it (section Surviving mutants). The bench is locked, so no
better test can be added for them here.

Own checks
----------

8 of 9 passed (scan shift through 9 chains and 12,728 flops, four-state
outputs in 4 cases, SLVT share 2.55%, clock skew, latency, floorplan and scan,
gated-register reset, pin plan). The Liberty arcs failed on one::

    dci_*: 82 ports on clk, period 904.2 ps, setup uncertainty 30.0 ps
      arc              corner   budget    share   Liberty  insertion     used   margin  worst port
      input setup      SS        510.0    364.2      63.2      306.4    369.7     -5.4  dci_ready
    MISS dci_ready at SS: input setup misses by 5.4 ps

Cause and fix
-------------

Sign-off timed the ``dci_ready`` path at +24.3 ps, and the flow's speed path
report of the final stage gives +21.3 ps, with 270 ps from the pin to
``queue_count[1]``. Two hold buffers stand on the input (55 ps), and the
synthesized logic has six gates after the pin: synthesis shared one
subtractor between the two candidate counts and moved the ``dci_ready``
select ahead of it, so the pin no longer only selects (F1). The Liberty arc,
read over table points up to 80 ps of slew, then exceeds the 364.2 ps share.

Commit f09c5f1 keeps the candidates of the count, the filled flag and the
head as wires, so that each is formed whole and the select comes last. A trial
layout of that netlist in this outline gave ``dci_ready`` +174.0 ps placed and
+52.9 ps routed, with the path through the input buffers, one AND gate, a
buffer tree and the AO22 select of the output register. That is the RTL
freeze. Its netlist adds 123.5 um2 at trial synthesis (T3 in run 19), so the
outline grows by one row pair (run 21).
