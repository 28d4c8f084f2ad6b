First routing of every level
============================

All three levels were taken from placement to a routed and filled GDS, with
the partitions' abstracts written from their routed databases.
Flow figures are from extracted parasitics, setup at SS and hold at FF.
The sign-off figures come from ``signoff run --only slack,electrical`` on the
same layouts.
The slice and the top were built from netlists synthesized before the top's
timing changes and the narrowing of the slice's address ports, so they are
one RTL revision behind.

.. list-table::
   :header-rows: 1

   * - Figure
     - iwa_slice
     - iwa_commit
     - iwa
   * - synthesized cells
     - 16,277
     - 32,887
     - 12,061
   * - setup WNS / TNS, flow (ps)
     - +57.6 / 0
     - +28.6 / 0
     - -46.3 / -88.2
   * - hold WNS, flow (ps)
     - +8.8
     - +4.6
     - +6.5
   * - setup / hold, sign-off (ps)
     - +63.8 / +8.7
     - +33.7 / +4.5
     - -71 func, -3,500 shift
   * - sign-off slack, electrical
     - pass, pass
     - pass, pass
     - fail, pass
   * - global-route overflow edges
     - 0
     - 0
     - 82
   * - router DRC markers
     - 0
     - 0
     - 0
   * - utilization
     - 44.1%
     - 44.7%
     - partitions counted as macros
   * - clock insertion at SS, spread (ps)
     - 188 to 212, 24
     - 275 to 341, 67
     - 432 to 449 at the top's registers
   * - hold buffers
     - 717
     - 5,047
     - 6,622

Commit unit congestion
----------------------

M6 is the only horizontal layer over the register-file columns.
The write data of ports 0 to 2 and the read data of port 0 cross the west
pair of columns, and all read data crosses the east pair.
The middle channel holds the logic of two ports and was placed at the 0.60
density target, against about 0.3 above and below the columns.
Register-file and SRAM pins also lay off their tracks, which stopped global
routing with DRT-0073 at every level.

The channel shares went from 0.31/0.38/0.31 to 0.30/0.40/0.30 (0.44 for the
middle overflowed the outer channels), placement density to 0.52, and the
M6 global-route derate in the commit unit from 0.25 to 0.10, since every
overflowing edge had free tracks.
Macros are now placed on track with 0.5 um between stacked macros, and the
commit unit's west pins moved to M6.
Overflow went from 74 edges to 126, 15, 7 and then 0.

Clock and hold
--------------

SRAM and register-file clock pins are taken off the macro tree and hung on
the register tree through a buffer each.
Clock buffers are SLVT with a skew bound of 30 ps, and clock wires are
estimated on M5.
The constraints are read again once the tree is built, so that port budgets
count from the mean clock arrival.
With the HB delay cells allowed, the commit unit's hold buffers fell from
about 12,600 to 5,047.

Top misses
----------

* Shift mode missed by 3.5 ns because ``scan_in[15]`` and ``scan_out[15]``
  belong to the ``apb_clk`` chain but were timed on ``clk`` and caught by the
  1 ns crossing bound.
  The constraints now time both on ``apb_clk``.
* Functional setup missed by 71 ps on the feed-through from ``scan_in[11]``
  to the commit unit's ``scan_in[3]``, about 320 um under a 445 ps budget.
* The 82 overflow edges lie in the north channel over ingress ports 1 and 2,
  where the pin registers of ``ig1_data`` and ``ig1_hdr`` were placed away
  from their pins and the crossbar's held address wires add to the demand.
  Detailed routing was started despite them and ended with no DRC marker.

Composed from the levels' own timing, whole-chip clock insertion at SS is
405 to 472 ps with a 67 ps spread, against 600 ps and 100 ps.
That figure is not from flat timing, which was not run.
IR drop, DRC, LVS and the whole sign-off were not run.
