Top global-routing reserve
==========================

The top's flow settings said that global routing keeps 90% of the
horizontal layers' tracks instead of 75%, but the setting was
``M2 0.05 M3 0.10 M4 0.05 M5 0.10 M6 0.05 M7 0.10`` over the 0.25 that
``fastroute.tcl`` sets on every layer.
The kit's M2, M4 and M6 are horizontal and M3, M5 and M7 vertical, so the
horizontal layers kept 95% and the vertical layers 90%, and the overflow of
2 gcell edges listed open since run signoff-02 was measured against that
smaller reserve.
This run sets the reserve that the comment states and measures the
overflow that results.
The top was laid out from commit ``f0fda01`` (the ready and bridge reset
mends), whose RTL changes the top only; the slice and the commit unit were
rebuilt unchanged.

How the figure is read
----------------------

The router prints the overflow after each of its congestion passes, and a
final congestion report when it stops.
A pass that removes the last overflowing edge prints no line of its own, so
the last pass line can show edges that the final report no longer has.
In every build below, the final report is the figure, and the last pass
line is given beside it.
The incremental routes of the repairs that follow report only the overflow
that they start from (GRT-0752), not where they end.

Trials
------

Each trial is a global route alone (30 congestion passes, no repair) of one
database of the build with the old setting, once with each reserve.
The placed tree database is the one that the stage routes; the database
after the stage also holds the repair's buffers.

.. list-table::
   :header-rows: 1

   * - Database
     - Reserve, horizontal and vertical
     - Final report
     - Last pass line
   * - placed tree (``4_cts``)
     - 5% and 10% (old setting)
     - 0
     - 2
   * - placed tree (``4_cts``)
     - 10% and 25%
     - 3 (M6)
     - 3
   * - after global routing (``5_1_grt``)
     - 5% and 10% (old setting)
     - 1
     - 1
   * - after global routing (``5_1_grt``)
     - 10% and 25%
     - 0
     - 1

Between 0 and 3 edges remain with either reserve, and which one leaves
more depends on the database, so the difference is within what the router
varies by from one netlist to the next.
The reserve that the comment states is larger on every layer, and it was
kept.

Result
------

.. list-table::
   :header-rows: 1

   * - Build
     - Overflow, final report (last pass line)
     - Router DRC
     - Flow setup, hold (ps)
     - Sign-off slack, setup and hold (ps)
   * - old setting, commit ``f0fda01``
     - 0 (2)
     - 0
     - +28.7, +6.6
     - not run
   * - new setting, commit ``ad9c8a7``
     - 0 (5)
     - 0
     - +55.5, +7.9
     - +48.8, +7.7 (``--only slack,electrical``)

The flow's worst setup path with the new setting is ``core_rst_n`` to
``upd_ready``, through the new gate that holds the ready output low in a
core reset (+92.5 ps at sign-off); the sign-off's worst is ``scan_in[10]``
into the commit unit in the functional mode, as in earlier runs.
The top's global route now ends with no overflowing edge, which meets the
plan's 0, and the pending row is closed.
Run signoff-05 rebuilt this layout from a clean checkout.
