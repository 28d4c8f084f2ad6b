First placement of every level
===============================

The first synthesized netlists (CT_ENTRIES 48) were floorplanned and placed
at every level, with the partitions' abstracts written from their placement
feeding the top.
Timing is the functional mode at SS with the SDC's derates and 35 ps of
setup uncertainty, hold at FF, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow edges
   * - iwa_slice
     - 64.8 x 207.63
     - 43.3%
     - -23.8
     - -23.8
     - +6.4
     - 0
   * - iwa_commit
     - 131.328 x 207.63
     - 42.8%
     - +8.9
     - 0
     - +0.8
     - 74
   * - iwa
     - 462.528 x 231.63
     - not judged
     - -139.0
     - -2,141
     - +5.3
     - 138

Causes
------

At the top the worst path ran from ``upd_addr[0]`` into the update router's
credit counters: 550 ps of input budget, about 180 ps of wire across the die,
then an adder chain.
Next came a 32-bit status counter (-70 ps), the crossbar's admission credit
counter (-68 ps) and the head-target register of ingress port 3 (-46 ps),
which also left the ingress header register short of its 100 ps reserve.
In the slice the decision output register drove a long wire to its pin.

The commit unit overflowed on M6 in its middle channel, where the power
straps and the eastbound egress buses meet.
The top overflowed near the commit unit's west pins on M2 to M6.

Sixteen partition pins of the top were unconstrained endpoints: the slice
ignores the two address bits that select it.

Fixes that followed
-------------------

* The update pins are registered before the notices are steered, the
  counter increments and credit returns are pipelined, and the slice's
  header and notice address ports are narrowed to bits 39:2.
* The commit unit's M6 strap pitch was widened to 8.64 um (74 overflow edges
  from 111), and its west pins were moved to M6.

What was not checked: clock tree, routing and hold repair were not run.
