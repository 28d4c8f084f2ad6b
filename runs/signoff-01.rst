Release run of both revisions
=============================

Run signoff-01 is ``make signoff SIGNOFF_RECORD=1`` on a clean clone of
commit ``df7a751``, with an empty build folder, on the machine's 15 cores at
the pinned thread counts (eight for each layout flow).
It rebuilt every level of both revisions from the RTL, ran the plain and the
release sign-off of each, the project's own checks of each revision and the
ECOs' moved shares.
It started at 21:23 and its last part ended at 02:07 the next morning,
4 hours 44 minutes with the rerun of three parts (``make signoff`` itself
ended after 252 minutes, with the base top's release run still to come).

One part had to be run again.
The out-of-memory killer stopped the base top's plain sign-off run eight
minutes in, while that run, the ECO top's plain run and the commit unit's
release run stood side by side.
Its dependent parts had started on the failure: the base top's release run
was stopped by hand, and the base checks failed only on the summed IR drop,
which needs the top's report (the other base checks passed in that pass and
again in the rerun).
The three parts were run again by their own make targets in the same build
folder (``make build/signoff-runs/base-iwa`` and so on), one top run at a
time beside the other revision's.
Nothing else was rebuilt, and the layouts are those of the first pass.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Plain run
     - Release run
     - Minutes, plain and release
   * - iwa_slice
     - base
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - 28, 21
   * - iwa_commit
     - both
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - 70, 64
   * - iwa
     - base
     - SIGNOFF PASS, 28 checks (run again, see above)
     - SIGNOFF PASS, 29 checks
     - 82 (run again), 79
   * - iwa_slice
     - ECO
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 29, 19
   * - iwa
     - ECO
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 90, 85

The layouts took 2 minutes (slice), 6 (commit unit), 15 (top), 3 (slice's
ECO stage) and 8 (top's ECO stage).
The project's checks took about 2 minutes for each revision, and the moved
shares less than a minute.
The plain runs recorded their figures in ``runs/signoff.csv``, against which
each release run checked its own.

Figures
-------

Setup at SS and hold at FF are sign-off's, in picoseconds, with 5% OCV and
35 ps of setup and 8 ps of hold uncertainty; the top is timed with the
partitions' Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure
     - iwa_slice
     - iwa_commit
     - iwa
     - iwa_slice, ECO
     - iwa, ECO
   * - setup, func, SS / TT / FF
     - +67.5 / +138.2 / +163.4
     - +42.4 / +108.0 / +139.0
     - +44.1 / +219.5 / +282.1
     - +67.5 / +138.2 / +162.5
     - +45.1 / +218.9 / +282.1
   * - hold, func, SS / TT / FF
     - +31.1 / +21.3 / +10.4
     - +25.5 / +14.5 / +3.8
     - +35.8 / +18.3 / +8.6
     - +31.1 / +21.3 / +10.4
     - +34.6 / +17.7 / +7.7
   * - setup / hold, shift, SS
     - +2,310.4 / +31.1
     - +2,273.7 / +25.5
     - +175.8 / +35.8
     - +2,309.1 / +31.1
     - +175.7 / +34.6
   * - static IR drop, worst rail
     - 0.127%
     - 0.596%
     - 1.856%
     - 0.127%
     - 1.858%
   * - power at TT, workload run (mW)
     - 24.1
     - 165.5
     - 281.8
     - 24.1
     - 281.9
   * - DRC markers beyond the stock classes
     - 0
     - 0
     - 0
     - 0
     - 0
   * - router check markers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - global-route overflow, end of global routing
     - 0
     - 0
     - 1
     - not routed globally again
     - not routed globally again
   * - utilization, routed
     - 46.0%
     - 45.4%
     - partitions counted as macros
     - 46.1%
     - partitions counted as macros
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20, own testbench
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The commit unit's row of run route-07 gave 6 overflow edges, read from the
last iteration line of the global route's log; its final congestion report,
one iteration later, and the end of the repair's incremental routing show
none, on the same layout as in this run.
The top's worst setup path at SS is still ``scan_in[9]`` to the commit
unit's ``scan_in[1]`` (+44.1 ps), which the repair's setup margin of 50 ps
now keeps.

The commit unit's power is that of its own testbench's workload run,
165.5 mW against the 159.4 mW of the top's workload, and the top counts the
commit unit's own figure, so the top's power is about 6 mW above the
275.5 mW of run route-07.

Project's checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECO revision
   * - flat setup / hold, func, SS
     - +36.5 / +25.6 ps
     - +34.1 / +25.6 ps
   * - flat setup / hold, func, FF
     - +270.8 / +3.9 ps
     - +270.8 / +3.9 ps
   * - flat setup / hold, shift, SS
     - +175.4 / +25.6 ps
     - +175.2 / +25.6 ps
   * - flat setup / hold, shift, FF
     - +595.2 / +3.9 ps
     - +595.1 / +3.9 ps
   * - clk insertion and skew, all levels
     - 408.4 to 471.6 ps, 63.1 ps (35,399 sinks)
     - 408.4 to 471.6 ps, 63.1 ps (35,443 sinks)
   * - apb_clk insertion
     - 50.8 to 53.3 ps
     - 51.6 to 54.8 ps
   * - summed IR drop, VDD / VSS
     - 2.417% / 2.452%
     - 2.418% / 2.453%
   * - scan shift
     - 2, 4 and 16 chains, 35,479 scan flops through the top
     - 2, 4 and 16 chains, 35,527 scan flops through the top
   * - SLVT share: slice, commit unit, top
     - 1.9%, 2.5%, 8.0% (3.6% over the block)
     - 1.9%, 2.5%, 8.1%
   * - four-state after reset, latency
     - 0 unknowns, 6 cycles
     - not run on the ECO revision
   * - moved share
     - none
     - slice 0.00% (0 of 20,185), top 0.01% (7 removed of 48,719, none moved)

What was not run: the four-state and latency checks read the RTL and run on
the base revision only; the planted-fault targets (``make bench-faults``,
``make review-faults``, ``make eco-bench-faults`` and the checks' ``-fails``
targets) are not part of ``make signoff``.
