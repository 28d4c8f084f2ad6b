Top routing and DRC at sign-off
===============================

Run route-06 left the top with two failing checks, routing and drc, while
the slice and the commit unit passed.
This run finds the cause of each class of marker and fixes it at that
cause.
The commit unit and the top were rebuilt, and both took a whole sign-off
run; the slice's layout did not change.

DRC
---

Run route-06's top DRC (212 of 1,058 windows) read:

.. code-block:: text

   fail rule/M4.W.3: 868 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm'
   fail rule/V6.S.1-2-3: 34216 of 'Min. spacing between V6 : 45nm'

V6.S.1-2-3 lay in the core grid's M2 to M7 via stacks in the channels,
whose V6 cuts pdngen put 34 nm apart.
That connection now has a cut pitch of 78 nm, as the partitions' M6 to M7
connections already had.

Every M4.W.3 marker lay over a register file of the commit unit.
The commit unit's M4 to M5 vias on the files' supply pins had M4 pads of
the pin's full height, 0.096 um, which is four times the minimum width and
so forbidden for a shape narrower than 0.48 um.
In the commit unit's own run the file's pins are drawn from its LEF and
merge with the pads, but in the top the files lie inside the commit unit's
GDS, where no pin metal is drawn, and the pads stand alone.
The commit unit's own GDS held 6,380 such edges by a probe of the same
rule; its own run had not drawn a window over them.
A hook after the grid (``flow/scripts/pdn_vias_commit.tcl``) now swaps
those 3,190 vias for copies whose M4 pad has the cut's height.

The two V4.S.1-2-3 markers lay in the commit unit's east pins, where the
top's router had put a V4 cut 24 nm from the commit unit's own.
The partition abstracts had obstructions on metal layers only.
They now also carry every cut of the block within 0.3 um of its edge.

Routing
-------

Sign-off's router check read Lef58EolKeepOut markers where the top's
wires end on partition pins (614 on M4 and 352 on M6 at the commit unit's
west pins, 1,294 on M5 at the slices' south pins), each naming the wire's
net and the partition instance.
The abstract writer repeats each pin's own metal near the edge as an
obstruction: a copy of the pin and the block's wire that leaves it, which
ends 8 to 23 nm inside the block.
The check then reads the top's wire end as meeting another net's metal.
Dropping only the exact copies left 422, 236 and 364 markers at the wire
stubs (run x_top_routing, a routing-only run).
Metal on a pin's layer that overlaps or abuts the pin can only be that
pin's net, so the abstract now writes those shapes as further shapes of
the pin (4,241 in the commit unit, 1,032 in the slice).

Probes of the rebuilt top's GDS, not sign-off, found no pair of V6 cuts
under 45 nm, no V3 or V4 cut of the top within its spacing of a partition's
cut, and no M4.W.3 edge.

Ingress header pin registers
----------------------------

The rebuilt top then passed every sign-off check but for the two pending
rows, which sign-off fails once nothing fails under them; its setup slack
was +11.2 ps, down from +53.9 ps in route-06, and the flat timing check
failed by 5.9 ps on the same path:

.. code-block:: text

   flat timing: setup slack -5.9 ps, TNS -5.9 ps over 1 endpoints, worst from ig0_hdr[34] to g_port[0].u_ingress.pin_addr_q[34]$_DFF_P_/D

The placer had left port 0's address pin registers at x = 276 to 291 um,
beside the commit unit, 185 um east of their pins at x = 100 um, behind
ten repeaters (380 ps).
The script that puts each ingress pin register under its pin followed only
a pin whose buffers lead to one register, and a header pin also feeds the
four entries of the port's header queue.
It now searches all the loads behind a header pin's buffers for its pin
register (``u_ingress.pin_addr_q`` or ``pin_attr_q``) and moves that
register alone, 160 more registers in all.

Cuts deeper in the band
-----------------------

With the pin registers moved, the top's whole run passed every check but
DRC:

.. code-block:: text

   fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (261.28, 12.28) in iwa, (385.36, 215.41) in iwa; stock blocks have none

Both pairs lay on a partition's pin wire, now part of its pin, where the
top's router had reached the far end of the wire 0.36 um inside the slice
and 0.6 um inside the commit unit and dropped a V4 cut 24 nm from the
block's own.
The abstracts had carried cuts within 0.3 um of the edge, while the top may
route anywhere in the 1 um band of exact shapes.
They now carry every cut in that band.
A flattened probe of the final top GDS finds no pair of V4 or V5 cuts under
33 nm.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - iwa_commit
     - iwa
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup, func, SS (ps)
     - +42.4 (route-06: +53.9)
     - +33.9 (route-06: +53.9)
   * - hold, func, FF (ps)
     - +3.8 (+0.9)
     - +6.3 (+6.8)
   * - setup, shift, SS (ps)
     - +2,274
     - +238.3
   * - static IR drop, worst rail
     - 0.58% (0.43%)
     - 1.67% (1.75%)
   * - power at TT, workload run (mW)
     - 159.4
     - 275.5
   * - DRC markers beyond the stock classes
     - 0
     - 0 (route-06: 35,086)
   * - router check markers
     - 0
     - 0 (route-06: 2,260)
   * - global-route overflow
     - 6
     - 60

The commit unit's hold and IR figures moved with its rebuilt layout; each is
within its limit.
The project's checks on these layouts: flat timing (``make
check-flat-timing``) +29.3 ps setup and +3.9 ps hold in the functional mode,
+229.4 ps and +3.9 ps in shift; clock insertion 408.7 to 465.6 ps and skew
56.9 ps over every register and macro clock pin of all levels; IR drop
summed with the commit unit 2.21% on VDD and 2.24% on VSS; scan shift
through all 16 chains; four-state and latency checks pass.
The slice was not rebuilt and keeps its run of route-06.
The testbench gained checks after these runs (revokes from every tracker
entry, waiting allocations in every notice-queue entry), so their bench and
mutant checks were made with the testbench before that change.
