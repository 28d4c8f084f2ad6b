Sign-off run signoff-04: one make signoff of release 1.1
========================================================

This run is one ``make signoff SIGNOFF_RUN=signoff-04
SIGNOFF_MEMORY_GB=56`` on a clean clone of commit ``77ae9bd``, started on
21 December at 16:14 with no build folder, on 15 cores and 47 GB with 24 GB
of swap.
It ran to its end with no part run again by hand.
The commit holds the design of run signoff-03 (``runs/signoff-03.rst``),
the record that signoff-03 renewed, and the testbench with its mutant cases.
No record run was asked for, so every level's release run compared its
figures with the committed ``runs/signoff.csv``.

The memory budget was raised from the default 44 GB to 56 GB on the command
line, so that the three top runs stood side by side (18 GB each); the swap
was added to the machine for that.
With the default, two stand side by side and the third follows.

Verdicts
--------

Every part passed, and the target ended after 115 minutes::

    make signoff of 77ae9bd, 115 minutes
    release-base-iwa PASS: SIGNOFF PASS iwa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release-eco-iwa PASS: SIGNOFF PASS iwa-eco: 31 passed; not applicable: antenna, rebuilt, faults
    release-metal-iwa PASS: SIGNOFF PASS iwa-metal: 31 passed; not applicable: antenna, rebuilt, faults
    release-base-iwa_commit PASS: SIGNOFF PASS iwa_commit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-base-iwa_slice PASS: SIGNOFF PASS iwa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-eco-iwa_slice PASS: SIGNOFF PASS iwa_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks of the three revisions, the ECO moved shares, the layouts and
the views passed too.
Every figure of every level's report that run signoff-03's tables give
(slack in each mode and corner, IR drop, power, areas, cells, wire length,
the frozen figures, utilization) is equal to signoff-03's to the last digit,
and so are the project's checks: flat timing, flat clock insertion and
skew, the summed IR drop, the SLVT share, scan shift through every chain,
and the spare cells.
The figures of ``runs/signoff-03.rst`` therefore stand for this run, and
the README's tables give them.
With the extended testbench the tops and slices still catch 30 of 30
mutants and 20 of 20 in control logic, and coverage stays at 100% of lines
and branches at every level.

Memory and time
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Peak memory
     - Minutes
   * - layouts: slice, commit unit, top, ECO slice, ECO top, metal top
     - 0.7, 1.3, 1.6, 0.8, 1.4 GB and less
     - 2, 3, 3, 1, 2, under 1
   * - release runs, slice and ECO slice
     - 7.0, 9.1 GB
     - 18, 19
   * - release run, commit unit
     - 14.5 GB
     - 33
   * - release runs, base, ECO and metal tops, side by side
     - 14.9, 14.8, 16.1 GB
     - 75, 75, 78
   * - project's checks of each revision, views
     - 1.0 GB, 0.8 GB
     - 1 each, 4

The three tops ran side by side from minute 36 to minute 114.
About 70 MB were paged out in the run (18,133 pages of 4 KB).
The CI run of the same commit stood beside the layouts and the partitions'
runs in the first 12 minutes.

Views
-----

``runs/signoff-04-views.csv`` is the views' manifest of this run, written
by ``scripts/views_manifest.py``; every row names commit ``77ae9bd`` with
an unchanged work tree.

Not run or not passed
---------------------

* ``make signoff`` with the default memory budget of 44 GB, under which two
  tops run side by side.
* The floorplan check and the ECO reserves are not parts of the target;
  their figures are run signoff-03's, on layouts whose reports are equal.
* The top's global routing ends with two gcell edges over capacity
  (``signoff/pending``).
