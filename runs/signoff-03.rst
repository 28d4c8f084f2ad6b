Sign-off run signoff-03: release runs of release 1.1
====================================================

This run rebuilt the three revisions from a clean clone on a new machine,
whose build folder was empty, renewed the tops' rows of
``runs/signoff.csv`` and gave every level of the three revisions its
sign-off run with ``--release``.
The partitions' rows stand as run signoff-02 recorded them, since their
layouts, constraints and sign-off configurations have not changed.

It started on 21 December at 13:14 on a clone of commit ``14adb09`` in a
build folder of its own, on 15 cores and 47 GB.
The layouts of every level and revision, synthesis included, were made by
the layout parts of ``make signoff`` and took 11 minutes.
The routed pictures of the three levels equal those of run signoff-02
pixel for pixel, and every partition's figures equal its row of
``runs/signoff.csv`` to the last digit.

How the run was made
--------------------

``make signoff SIGNOFF_RECORD="base-iwa eco-iwa metal-iwa"
SIGNOFF_RUN=signoff-03`` was started twice before it ran as intended.

* At ``d1ea303`` the tops' record runs made the bench alone (``SIGNOFF
  PARTIAL iwa: 1 passed``): the list of checks was expanded before make
  split the part's arguments at their commas.
  The make process was stopped after 21 minutes, when both slices' release
  runs had passed and the commit unit's was under way; the list is expanded
  inside the part since ``016c987``.
* At ``016c987`` the base top's record run, which stood beside the
  partitions' runs, recorded 19.9 mW of power against release 1.0's
  281.8 mW.
  Sign-off counts each partition's power from that partition's own run,
  and those were not finished, so the record would have failed every top's
  release run.
  The make processes were stopped 24 minutes in, when both slices' release
  runs had passed; the commit unit's release run went on and passed, and
  the three record runs of that start were set aside.
  Since ``6926870`` a top's record run waits for its partitions' runs.
* The remaining parts were then made by one ``make`` of the same parts at
  ``6926870`` in the same build, started when the commit unit's run ended:
  the three record runs, the three tops' release runs, the project's checks
  of each revision, and the views (made in the first start and unchanged).

So the verdicts below come from one build and the same committed sources,
but not from one uninterrupted ``make signoff``.
The commits between ``14adb09`` and ``6926870`` change the Makefile only,
which no stage reads.

Verdicts
--------

Every level of the three revisions gives SIGNOFF PASS with ``--release``,
the record check among them.
The project's own checks pass on each revision.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict, release run
     - Setup SS / hold FF / shift setup SS (ps)
     - ``scan_en`` paths, shift: setup SS / hold FF (ps)
     - IR drop, worst rail
     - Peak memory, minutes
   * - ``iwa_slice``
     - SIGNOFF PASS, 29 checks
     - +78.4 / +11.1 / +2,301
     - +3,477 / +94.5
     - 0.13%
     - 7.4 GB, 21
   * - ``iwa_slice``, ECO
     - SIGNOFF PASS, 30 checks
     - +78.1 / +11.1 / +2,301
     - +3,477 / +93.6
     - 0.13%
     - 8.2 GB, 22
   * - ``iwa_commit``
     - SIGNOFF PASS, 29 checks
     - +54.5 / +6.0 / +2,280
     - +3,206 / +139.5
     - 0.49%
     - 14.5 GB, 44
   * - ``iwa``
     - SIGNOFF PASS, 30 checks
     - +63.6 / +4.8 / +191.1
     - +4,573 / +161.3
     - 1.86%
     - 17.3 GB, 74
   * - ``iwa``, ECO
     - SIGNOFF PASS, 31 checks
     - +63.6 / +5.1 / +191.5
     - +4,572 / +160.9
     - 1.86%
     - 17.4 GB, 75
   * - ``iwa``, metal
     - SIGNOFF PASS, 31 checks
     - +63.5 / +5.4 / +109.1
     - +4,572 / +160.9
     - 1.86%
     - 17.7 GB, 77

The last lines of the tops' runs::

    SIGNOFF PASS iwa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS iwa-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS iwa-metal: 31 passed; not applicable: antenna, rebuilt, faults

The shift-mode figures of the third column are sign-off's worst paths in
that mode: the partitions' output ports, and at the top a crossing of the
APB bridge, which in the metal revision runs through STATUS bit 1.
The ``scan_en`` paths, read from the same timing tables, end at clock
gates' test enables in the partitions and keep far more.
Run signoff-02's record gave the ``scan_en`` figure of the partitions as
their shift-mode setup; sign-off's own figure is the port path's, as above.

The metal top's frozen check keeps ports, pins, pin order, outline, clock
tree, placement and base layers (7 of 7 items, 0 changes each); its figures
are 0 cells added, removed, moved or resized and 45 nets rerouted.
The ECO top adds 129 cells and removes 7, and the ECO slice adds 23, with
none moved or resized.
Mutants: 30 of 30 and 20 of 20 in control logic at the tops and the
slices, 28 of 30 and 20 of 20 at the commit unit; coverage 100% of lines and
branches at every level.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Metal
   * - flat timing, func: setup SS / hold FF (ps)
     - +69.1 / +4.7
     - +65.8 / +5.0
     - +65.8 / +5.3
   * - flat timing, shift: setup SS / hold FF (ps)
     - +190.6 / +4.7
     - +191.1 / +5.0
     - +108.6 / +5.3
   * - flat clock insertion and skew, ``clk``
     - 369.5 to 425.7 ps, 56.2 ps
     - 369.5 to 425.7 ps, 56.2 ps
     - 369.5 to 425.7 ps, 56.2 ps
   * - summed IR drop, VDD / VSS
     - 2.31% / 2.29%
     - 2.32% / 2.29%
     - 2.32% / 2.29%
   * - SLVT share, top and whole block
     - 6.9%, 3.1%
     - 6.9%, 3.1%
     - 6.9%, 3.1%
   * - scan shift, 16 chains
     - 35,479 flops
     - 35,527 flops
     - 35,527 flops
   * - spare cells in use
     - none
     - none
     - the 20 of the metal stage

The four-state check (0 unknowns after reset) and the latency check (6
cycles to the slice's output register) ran with the base checks, and the
ECO moved shares are 0.00% for the slice (0 of 20,276) and 0.01% for the
top (7 of 50,023, all removed).
The spare check gives the same counts as in run signoff-02 at every level.

Figures that moved
------------------

The partitions' figures equal run signoff-02's, and the tops' setup and
hold equal the figures read from signoff-02's unfinished runs.
Against release 1.0 (signoff-01), the tops' rows of ``runs/signoff.csv``
moved by more than the record check's 2%:

.. list-table::
   :header-rows: 1

   * - Figure, base top
     - signoff-01
     - signoff-03
   * - setup slack, SS
     - +44.1 ps
     - +63.6 ps
   * - hold slack, FF
     - +8.6 ps
     - +4.8 ps
   * - timed endpoints
     - 23,700
     - 28,242
   * - ``excepted_endpoints``, ``exceptions``, ``max_delays_ns``
     - 470, 7, 1
     - 13,720, 9, 11
   * - cell area
     - 4,536 um2
     - 4,651 um2

The endpoints and exceptions grew with the shift mode's two bounds on
``scan_en`` (from one clock through ``scan_en`` to the other) and the
``scan_en`` arcs that the partitions' views now carry, and the cell area
with the 880 spare cells and the ``scan_en`` tree.
Power (282.4 mW) and wire length stayed within 2%.

Memory and time
---------------

The three top runs stood side by side for about 75 minutes, with peaks of
17.3 to 17.7 GB each, on a machine that had 24 GB of swap added before the
run; about 1.1 GB was paged out in that time (296,541 pages of 4 KB).
The reservations held 14 GB for a top, so the committed Makefile now holds
18 GB, and two tops stand side by side at most.
With that, one uninterrupted ``make signoff`` is expected to take about
3.5 hours: 11 minutes of layouts, 44 for the commit unit's run, 15 for the
record runs where they are asked for, and two waves of top runs of about 75
minutes each.

.. list-table::
   :header-rows: 1

   * - Part
     - Peak memory
     - Minutes
   * - layouts of every level and revision, from an empty build
     - below 1.5 GB
     - 11
   * - record runs of the three tops
     - 9.5, 9.4, 9.5 GB
     - 14, 15, 15
   * - project's checks, base, ECO, metal
     - 1.0 GB each
     - 2, 1, 2
   * - views
     - 0.8 GB
     - 2

The remaining parts took 137 minutes from the second start.

Views
-----

``runs/signoff-03-views.csv`` is the views' manifest of this run, written
by ``scripts/views_manifest.py``.
Its rows name commit ``016c987`` and mark the work tree as changed
(``git_dirty`` yes): when the views were written, the first record run had
rewritten ``runs/signoff.csv``, which no view reads.

Not run or not passed
---------------------

* One uninterrupted ``make signoff`` on a clean checkout: this run was
  started twice and finished by its parts, as described above (run
  signoff-04 made one).
* The plan's ECO reserves, read by ``make eco-reserves`` on this run's
  layouts: slice S3 +117.4 ps (reserve 60), APB decode +181.0 ps (100),
  and the ingress header registers +93.4 ps against 100, short by 6.6 ps
  on the path from ``ig1_hdr[0]`` to the crossbar target register.
* The floorplan check is no part of ``make signoff``.
  It was run after the run on each level's placed and routed DEF and passes
  at every level: routed utilization 46.5% in the slice (46.1% without the
  spares) and 45.5% in the commit unit (45.1%), top channels 11.90 to
  12.00 um.
* The top's global routing ends with two gcell edges over capacity, as in
  run signoff-02 (``signoff/pending``).
