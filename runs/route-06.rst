Whole sign-off of every level
=============================

This is the layout that was taken through a whole sign-off run at each
level: the slice with 0.312 um supply straps, the commit unit with its
register-file grid, and the top with its pin registers, scan heads and
tails and the grid described below.

Top layout
----------

The top of route-05f passed sign-off's slack, but its ingress header pins
then read +4.4 ps in the flow and -7.1 ps at sign-off
(``ig2_hdr[20]`` to its pin register), because the placer had pulled that
register 150 um down the channel between slice 3 and the commit unit.
After global placement, each ingress pin register now goes under its pin,
spread over the rows of the north channel, each port's control registers
go beside its valid and last pins, and the register behind ``upd_ready``
beside that pin; the rest of the placement then makes room around them.
A first version of that script lost some control registers when global
placement moved them back, so their places are set again after it.

The top's first IR run with the bump sites as sources read 4.9% on VDD and
82% on VSS:

.. code-block:: text

   fail drop/VDD: 4.9367 % (at most 2), 34.6 mV at u_slice1 (141.048, 113.964)
   fail drop/VSS: 82.089 % (at most 2), 575 mV at load_slew15732 (31.59, 227.88)

The VSS figure came from the north row, whose VSS rail lies on the die edge,
where pdngen put no via to the M7 straps, so those cells were fed along the
rail from its far end.
The core now stops one row short of the north and south edges.
The slices' figure came from their feed: each slice's power enters at its
M5 supply straps, and the top reaches those through M6 straps over the
slice.

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD drop
     - VSS drop
   * - M6 over slices at 8.64 um, M8 and M9 at 17.28 um, core to the die edge
     - 4.94%
     - 82.1%
   * - M6 over slices at 4.32 um, M7 to the die edge
     - 2.93%
     - 9.57%
   * - M6 over slices at 2.16 um, M8 and M9 at 8.64 um, core one row in
     - 2.37%
     - 2.39%
   * - as above, slice supply straps 0.312 um wide instead of 0.12 um
     - 2.72%, at the commit unit
     - 3.24%, at the commit unit
   * - as above, M7 straps at 2.16 um over the commit unit
     - 1.64%
     - 1.75%

With the third grid every node of the top but the partitions' feed points
was at 10 mV or less.
Sign-off's top run puts each partition's power on the centres of its supply
pin shapes, so the rest of the drop was in the slices' thin straps and
their single cuts to the M6 straps, and then in the commit unit's M6 pins
between the core's M7 straps, 8.64 um apart.
The slice's straps were widened, and the commit unit got M7 straps of its
own.
Note that the top's IR figure depends on the partitions' own power runs:
a top run made while a partition's whole run was rewriting its folder read
almost no drop at that partition, so every figure here is from a top run
made after both partitions' runs had finished.

The top's first whole run then failed lvs on the merged GDS:

.. code-block:: text

   fail gds/cells: 2 cells differ between the GDS and the database:
   iwa_slice is not drawn as in its library, iwa_commit is not drawn as in its library

The merge reads each partition's GDS into the top's layout, and a via that
the slice, the commit unit and the top define apart under one name
(``VIA_VIA45_1_5_58_58``) came out as the union of them.
``scripts/gds_partitions.py`` now gives each partition a copy with its own
shapes after the merge; flattened, both partitions then match their own GDS
on every layer.

Commit unit
-----------

The commit unit's first whole run read 2.21% (VDD) and 1.68% (VSS) against
its 1.0% share, at the register files of port 3:

.. code-block:: text

   fail drop/VDD: 2.2086 % (at most 1), 15.5 mV at g_port[3].u_port.g_buffer[3].u_regfile.u_macro (97.479, 144.48)

One 0.12 um core M5 strap crossed each file, so its 4 mW ran along up to
4.3 um of that strap to the next M6 strap.
Each file now has its own M5 stripes (0.408 um at a 1.44 um pitch), joined
to its M4 pins and to the M6 straps, and the drop is 0.43%.

Its whole run then passed every check but mutants: the top's testbench
caught 18 of the 30 mutants drawn in the commit unit.
The survivors are per-slot bookkeeping (one slot's seen flags, a slot
compare bit, one slot's revoke match, the head's tracker select), which
shows only when that exact slot meets the case.
With the commit unit's own testbench as a second bench (``tb/iwa_commit_tb.sv``),
28 of the 30 are caught.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - iwa_slice
     - iwa_commit
     - iwa
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL: routing and drc fail, 27 checks pass
   * - setup, func, SS (ps)
     - +67.5
     - +53.9
     - +53.9
   * - hold, func, FF (ps)
     - +10.4
     - +0.9
     - +6.8
   * - setup / hold, shift, SS / FF (ps)
     - +2,310 / +10.4
     - +2,277 / +0.9
     - +168.6 / +6.8
   * - static IR drop, worst rail
     - 0.13%
     - 0.43%
     - 1.75%
   * - power at TT, workload run (mW)
     - 24.1
     - 159.7
     - 275.9 (19.9 in its own cells)
   * - DRC and LVS
     - pass, 0 markers beyond the stock classes
     - pass
     - LVS pass; DRC fails (V6.S.1-2-3 34,216, M4.W.3 868, V4.S.1-2-3 2)
   * - mutants caught (all, control)
     - 26 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - routed utilization (floorplan check)
     - 46.0%
     - 45.5%
     - partitions counted as macros
   * - router DRC, global-route overflow
     - 0, 0
     - 0, 6
     - 0, 66

The flat checks on these layouts (``make check-flat-timing``,
``make check-clock-tree``) read setup +33.9 ps and hold +5.1 ps in the
functional mode, +158.5 ps and +5.1 ps in shift, and clock insertion of
463.8 to 511.8 ps with 48.0 ps of skew over every register and macro clock
pin of all levels.

The top's DRC (212 of its 1,058 windows) failed on three rules that stock
blocks do not break:

.. code-block:: text

   fail rule/M4.W.3: 868 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm'
   fail rule/V6.S.1-2-3: 34216 of 'Min. spacing between V6 : 45nm'

The V6 markers lie in the grid's via arrays, where the core grid's M2 to M7
stacks were built without the wider cut pitch that the partitions' M6 to M7
connections have. None of these was rerun.
