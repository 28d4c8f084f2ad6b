ECO stage: clock leaves of the new flops
========================================

Run eco-01 left the top's ECO revision failing sign-off's clocks check:
three pins of the new synchronizer flops read 61.5 ps of clock slew at the
typical corner, against 60 ps.
The stage script had put each new flop on the clock leaf of the base flop
nearest to it, and three first stages had joined ``clknet_leaf_148_clk``.
This run changes how the ECO stage places the new flops and picks their
leaves, on the routed databases of run route-08 (top) and route-06 (slice).
The clock tree stays as it is.

Cause
-----

The first stage of each synchronizer stood far from any flop of its clock.
The stage placed every new cell at the centre of the cells that it is wired
to.
A synchronizer's first flop is wired to the APB-side flop that feeds it, at
the southwest corner, and through its reset gate to ``core_rst_n``, a net
that spans the die, so it landed between the partitions, 67 to 90 um from
the nearest flop of ``clk``.
On placement estimates its leaf read 141 ps at the slow corner.

Fix
---

``flow/scripts/eco_apply.tcl`` now

* places a new cell among the base cells that it is wired to, leaving out
  nets of more than 16 pins and flops of another clock, and follows new cells
  only when it has no base neighbour;
* puts each new flop beside the flop of its clock nearest to where its logic
  puts it, and a synchronizer's first flop, with its gate, beside its second;
* tries the leaves of the flops nearest to each new flop (up to 12 leaves),
  times each with the flop on it, and takes the leaf with the lowest slew;
  the stage fails if no leaf stays under ``ECO_CLOCK_SLEW`` (60 ps on the
  slow-corner estimate, which reads higher than sign-off's typical
  extraction);
* lifts a port buffer's hold for the rewiring that the patch asks for.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-01
     - eco-02
   * - slowest leaf of a new flop, slow-corner estimate
     - 141 ps (``clknet_leaf_148_clk``)
     - 38.1 ps
   * - farthest new flop from its leaf's nearest flop
     - 90.4 um
     - 13.4 um
   * - setup through the new cells after repair, estimate
     - +14.3 ps
     - +114.9 ps
   * - top: base cells moved, removed, cells added
     - 0, 7, 154
     - 0, 7, 121
   * - slice: base cells moved, cells added
     - 0, 23
     - 0, 23

The moved share is 0.01% of the top's 48,719 instances and 0.00% of the
slice's 20,185.
The stage's netlist comparison leaves out the partitions' scan inputs.
That was needed while the top drove them through head flops (run
route-08), which were taken out again; those inputs are not compared since.
