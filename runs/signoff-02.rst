Sign-off run signoff-02: spare cells, scan_en tree, metal revision
===================================================================

This run rebuilt the three revisions from a clean checkout and gave every
level its plain sign-off run with ``--record``, which renewed
``runs/signoff.csv`` for the design with spare cells, the ``scan_en`` tree
and the metal revision.
It is the first half of the release sign-off.
The release runs, which compare each level with that record, were not made
in it.

It ran as ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RUN=signoff-02`` with
``SIGNOFF_PARTS`` set to the plain runs, the checks and the moved shares, on
a clean clone of commit ``dca8471``, sign-off at four cores a run and a
memory budget of 44 GB.
It started at 09:45 on 21 December.

Two parts had to be run again
-----------------------------

The base slice's plain run failed at once.
The clone had served an earlier start of the same target, which was stopped
eight minutes in when the ECO stage failed on the slice (the new flop's SE
could not join a held net of the ``scan_en`` tree, ODB-0373; fixed in
``dca8471``).
The build folder was removed before the restart, but the stopped run's
workers wrote seven traceback files into ``build/signoff/iwa_slice`` after
that, and sign-off refused the folder.
The folder was removed again and the slice's plain run was made by its own
target in the same build.

The top levels were laid out again at commit ``402f6e0``.
While the commit unit's plain run stood, a check of the partitions' timing
views showed that they had no arc at ``scan_en``.
The flow cuts the paths from ``scan_en`` in its own constraints, and the
views' writer is meant to leave that line out, but ``write_sdc`` continues
it on a second line, which the filter missed.
The top then timed the partitions' ``scan_en`` pins as loads without a
check, which its placement check reports as five unconstrained endpoints.
The views' writer now joins continued lines first, and the partitions'
abstracts were written again from their routed databases, which did not
change.
The ``make signoff`` process was stopped while the commit unit's run went
on, and the top, the ECO top, the metal top and the ECO moved share were
built again by their own part targets; the top runs were started by their
part targets when the commit unit's run had passed.
The partitions' layouts and plain runs stand as made at ``dca8471``: the
commits between change no partition's layout, constraints or sign-off
configuration.
The memory reservation of a top's run was raised to 20 GB at ``44d4f99``,
so that two top runs stand side by side at most.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict, plain run with ``--record``
     - Setup SS / hold FF / shift setup SS (ps)
   * - ``iwa_slice``
     - SIGNOFF PASS, 28 checks (the run again)
     - +78.4 / +11.1 / +3,477
   * - ``iwa_commit``
     - SIGNOFF PASS, 28 checks
     - +54.5 / +6.0 / +3,206
   * - ``iwa_slice``, ECO
     - SIGNOFF PASS, 29 checks
     - +78.1 / +11.1 / +3,477
   * - ``iwa``, base
     - stopped unfinished, 25 checks passed
     - +63.6 / +4.8 / +191.1
   * - ``iwa``, metal
     - stopped unfinished, 26 checks passed
     - +63.5 / +5.4 / +109.1
   * - ``iwa``, ECO
     - not run
     -

The last lines of the partitions' runs and some of the metal top's::

    SIGNOFF PASS iwa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iwa_commit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iwa_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    iwa-metal:
    PASS  slack        42 of 42 items passed, 445 s
    PASS  frozen       7 of 7 items passed, 450 s
    PASS  rtl          6 of 6 items passed, 1743 s
    PASS  constrained  19 of 19 items passed, 2305 s
    PASS  equiv        6 of 6 items passed, 2439 s

The partitions' worst shift-mode setup paths are the ``scan_en`` paths to
clock gates' test enables.
The top's worst shift-mode path is a crossing of the APB bridge, bounded at
1 ns, and in the metal revision it runs through STATUS bit 1's new read
data; its ``scan_en`` paths keep +4,573 ps of setup at SS and +161.3 ps of
hold at FF.
The top's figures are the worst of its timing tables, since the unfinished
runs wrote no report.
Both top runs had passed lock, placement, size, design, structure, equiv,
crossings, parasitics, electrical, slack, corners, rtl, grid, bench, power,
macros, coverage, gatesim, clocks, exceptions, constrained, sdc, ir and
routing, and the metal top also frozen (7 of 7 items) and lvs, when they
were stopped in drc and mutants.

Beside the make target, the base slice's release run was made by hand
(``signoff run signoff/iwa_slice.toml --release --out
build/signoff-release/iwa_slice``) while the tops ran: SIGNOFF PASS, 29
checks, the record check among them against the slice's renewed rows (33
minutes, 7.3 GB).

The project's own checks were run by their targets on the layouts of this
run: scan shift through every chain (2, 4 and 16 chains, 35,479 scan flops
through the base top and 35,527 through the metal top), the SLVT share
(slice 1.5%, commit unit 2.5%, top 6.9%, block 3.1%), the spare check at
every level of the three revisions and the floorplan check at every base
level; all passed.

Figures that moved against signoff-01
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - signoff-02
   * - slice setup, SS
     - +67.5 ps
     - +78.4 ps
   * - commit unit setup, SS / hold, FF
     - +42.4 / +3.8 ps
     - +54.5 / +6.0 ps
   * - commit unit IR drop
     - 0.60%
     - 0.49%
   * - top hold, FF
     - +8.6 ps
     - +4.8 ps
   * - top setup, SS
     - +44.1 ps
     - +63.6 ps
   * - top global-route overflow
     - 1 edge
     - 2 edges

Every level was placed anew around its spare clusters and the ``scan_en``
tree, so each worst path now lies elsewhere or on a shorter route; no
single cause was traced for the setup gains, which the record check reads
as more than 2% and which ``--record`` renewed.
The top's hold at FF is set by the APB input path from ``apb_pwdata[15]``
to the scratch register, which keeps +4.8 ps with the 8 ps of hold
uncertainty counted; its cause was not traced.
The top's worst setup path is still the functional-mode scan feed from
``scan_in[8]`` into the commit unit.
Slice power (24.1 mW) and IR drop (0.13%) did not move.

Memory and time
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Peak memory
     - Minutes
   * - layouts: slice, commit unit, top (again), ECO slice, ECO top (again), metal top (again)
     - 0.8, 1.3, 1.6, 0.8, 1.5, 1.1 GB
     - 3, 4, 7, 2, 4, 3
   * - plain run, slice (again)
     - 6.7 GB
     - 34
   * - plain run, ECO slice
     - 8.0 GB
     - 33
   * - plain run, commit unit
     - 13.1 GB
     - 84
   * - plain runs, base and metal tops, stopped unfinished
     - 9.3 and 8.6 GB sampled after 89 minutes (no peak recorded)
     - over 90
   * - release run, slice (by hand)
     - 7.3 GB
     - 33

Peak memory is the sum of the resident memory of the part's processes,
sampled every three seconds (``scripts/peak_run.py``).
The top runs' wrapper was started with SIGINT ignored, as a shell starts
background jobs, so it could not be stopped with its peak written; it now
takes SIGINT and SIGTERM and writes the peak so far.
Their figures above were sampled from outside at one moment.

Not run or not passed
---------------------

* The release runs of every level of the three revisions, the ECO top's
  plain run, the end of the base and metal tops' plain runs, the project's
  flat timing, clock-tree and summed IR checks, the ECO revision's own
  checks and the views with their manifest.
  The next run must be one ``make signoff`` on a clean checkout, with
  ``SIGNOFF_RECORD=1`` for the tops' rows.
* The whole run will not fit a working session with a plain and a release
  run of every top: the tops' plain runs took over 90 minutes each, two at a
  time, after the commit unit's 84.
  Three top runs at once were not tried, since in run signoff-01 two top
  runs beside the commit unit's overran the machine's memory.
