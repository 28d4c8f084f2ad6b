Sign-off run signoff-06: one make signoff of release 1.2
========================================================

This run is one ``make signoff SIGNOFF_RUN=signoff-06
SIGNOFF_MEMORY_GB=56`` on a clean clone of commit ``69ef965``, started on
22 December at 04:14 with no build folder, on 15 cores and 47 GB with 24 GB
of swap.
It ran to its end with no part run again by hand.
The commit holds the design of run signoff-05 (``runs/signoff-05.rst``):
the top's ready outputs gated in a core reset, the bridge FIFOs' write
pointers cleared only while their readers are seen in reset, and the top's
routing reserve of ``runs/route-09.rst``.
It adds the ECO top's frozen exceptions under the names of the new base
netlist, and the tops' rows of ``runs/signoff.csv`` that signoff-05's
record runs renewed, so no record run was asked for and every level's
release run compared its figures with the committed file.

Verdicts
--------

Every part passed, and the target ended after 114 minutes::

    make signoff of 69ef965, 114 minutes
    release-base-iwa PASS: SIGNOFF PASS iwa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release-eco-iwa PASS: SIGNOFF PASS iwa-eco: 31 passed; not applicable: antenna, rebuilt, faults
    release-metal-iwa PASS: SIGNOFF PASS iwa-metal: 31 passed; not applicable: antenna, rebuilt, faults
    release-base-iwa_commit PASS: SIGNOFF PASS iwa_commit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-base-iwa_slice PASS: SIGNOFF PASS iwa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-eco-iwa_slice PASS: SIGNOFF PASS iwa_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO top's frozen check passed its 7 items.
The checks of the three revisions, the ECO moved shares (slice 0.00%, 0 of
20,276; top 0.01%, 7 of 50,337 removed and none moved), the layouts and
the views passed too.
Every figure of every level's report is equal to signoff-05's but the
simulators' run time, and so are the project's checks of the base and
metal revisions, so the figures of ``runs/signoff-05.rst`` stand for this
run.
The ECO revision's checks, which signoff-05 did not reach, give flat setup
+51.0 ps and hold +4.9 ps, flat shift setup +233.8 ps, ``clk`` insertion
384.7 to 440.9 ps with a skew of 56.2 ps, a summed IR drop of 2.29% on VSS
and 2.32% on VDD, SLVT 7.2% at the top, and scan shift through 16 chains
with 35,527 flops.
The top's global route ends with no overflowing gcell edge in the router's
final congestion report (the last pass line reads 5), and detailed routing
with no violation, as in run route-09.

Memory and time
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Peak memory
     - Minutes
   * - layouts: slice, commit unit, top, ECO slice, ECO top, metal top
     - 0.7, 1.2, 1.6 GB and less
     - 1 to 3 each
   * - release runs, slice and ECO slice
     - 8.2, 8.1 GB
     - 16, 17
   * - release run, commit unit
     - 13.3 GB
     - 34
   * - release runs, base, ECO and metal tops, side by side
     - 16.7, 15.4, 14.9 GB
     - 75, 75, 77
   * - project's checks of each revision, views
     - 1.0 GB, 0.8 GB
     - 2 each, 3

Views
-----

``runs/signoff-06-views.csv`` is the views' manifest of this run, written
by ``scripts/views_manifest.py``; every row names commit ``69ef965`` with
an unchanged work tree.

Not run or not passed
---------------------

* ``make signoff`` with the default memory budget of 44 GB, under which two
  tops run side by side.
* The floorplan check is not a part of the target; the partitions are
  unchanged since run signoff-03, whose figures stand.
  The ECO reserves, also outside the target, were measured with ``make
  eco-reserves`` on layouts equal to this run's (the same DEF files): the
  ingress header keeps 88.5 ps against 100 (open).
* The testbench's new checks of the ready outputs ran on netlists inside
  sign-off's gate-level simulation; the bridge's crossing cases run on the
  RTL only (``make bench-crossing``, in CI).
