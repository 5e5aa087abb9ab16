Run 12: release 1.0 and 1.1 rebuilt beside the derivative
=========================================================

The derivative must leave release 1.0 and its ECO exactly as released. A clean
clone of commit 8d647f2 (release 1.1's sources with the derivative's locked
limits added) ran ``make signoff`` with no flags: release 1.0's layout and
hand-off set, its whole sign-off and own checks, then the ECO stage, its
whole sign-off, own checks, unit benches and equivalence proof. The make
ended with exit status 0 after 8,888 s (148 minutes). No file that release 1.0
or the ECO reads (``rtl/``, ``flow/*.tcl``, ``constraints/``,
``tools/synth.tcl``, ``eco/sleep_ctrl.patch``, ``eco/sleep_ctrl.tcl``) changed
between release 1.1's commit b0d624b and 8d647f2, nor after 8d647f2 up to the
commit of this record.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - Run 12 (sha256)
     - Reference
   * - Release 1.0 ``final.def``
     - ``fc67beac316ddc8a...``
     - equal to run 07's, which run 10's sign-off also lists as the release
       it starts from
   * - Release 1.0 ``final.v``
     - ``777c6d76b09bcf88...``
     - equal to run 07's
   * - ECO ``final.def``
     - ``a2623101180690e7...``
     - equal to the input that the sign-off reports of runs 10 and 11 list
   * - ECO ``final.v``
     - ``5501fd47d3545753...``
     - equal to the ECO stage's netlist kept from run 10's build

The GDS files differ from run to run only in the stream's time stamps, so they
are not compared.

Results
-------

- Release 1.0: ``SIGNOFF PASS pdcch: 30 passed; not applicable: frozen,
  antenna, levels, faults``, record 17 of 17. Own checks 8 of 8 (scan shift
  through 9 chains of 12,328 flops, four-state outputs, SLVT 1.47%, clock skew,
  latency 8,401 and 2 cycles, floorplan, gated reset, Liberty arcs).
- ECO: lock check from the project's root PASS, then ``SIGNOFF PASS pdcch_eco:
  30 passed; not applicable: lock, antenna, levels, faults``, record 17 of 17,
  goals 6 of 6. Setup +70.7 ps, hold +9.5 ps (FF), 32.592 mW, 66,683 placed
  cells, as in run 10.

Finding: the ECO's own floorplan check laid the patched RTL out again
----------------------------------------------------------------------

The ECO's own checks run in the patched copy with make told (``-o``) that the
copy's final database is built. Each check runs in a make of its own, and make
does not pass ``-o`` on to a sub-make. The floorplan check depends on the final
DEF, so its make rebuilt the copy's whole flow from the patched RTL's netlist
(1_floorplan to 11_final, about six minutes) and wrote a new ``final.def`` and
``final.v`` over the ECO's. In this run the copy's ``final.def`` changed from
``a2623101...`` to ``188f066a...``. The same happened in run 11, whose build
still held ``188f066a...`` and a ``1_floorplan.odb`` written after its ECO
sign-off. So in runs 11 and 12 the ECO's floorplan check read a fresh layout
of the patched RTL and ``make eco-equivalence`` proved that layout's netlist,
not the ECO's. Run 10's build shows the same rebuild after its sign-off, and
then the ECO stage run again, so which netlist its proof read is not known. The whole sign-off of the ECO, which runs before the own
checks, read the ECO's files (its report lists ``a2623101...``), and so did the
scan shift, four-state, SLVT, clock skew and latency checks, which run before
the floorplan check.

Fix (commit 730677d): the own checks pass ``OWN_CHECKS_FLAGS`` to each check's
make, and the ECO's own checks set it to ``-o build/flow/11_final.odb``. After
the fix, in the same clone, the ECO stage was run again, then ``make
eco-own-checks`` and ``make eco-equivalence``:

- the ECO stage wrote ``final.def`` ``a2623101...`` and ``final.v``
  ``5501fd47...`` again,
- own checks 8 of 8 and unit benches 9 of 9 on the ECO's layout,
- ``make eco-equivalence``: EQUIVALENT in 48 s on the ECO's final netlist,
- both checksums unchanged after the checks.

From run 12's log::

    SIGNOFF PASS pdcch: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pdcch_eco: 30 passed; not applicable: lock, antenna, levels, faults
    exit 0 after 8888 s

Not judged, as in runs 07 and 11: the DRC deck ran on 107 of the die's 532
windows, the markers in the 15 rules that stock blocks also break (94,749 for
release 1.0, 94,753 for the ECO), and figures that touch the SRAMs are
estimates.
