Spare cells and the first metal change
======================================

This run is the trial of the spare cells at every level and of the metal
stage, on a copy of the project at commit ``8714ad6`` with the spare-cell
script, the metal stage and the metal revision's sources added, and without
the scan_en tree, which came later.
It rebuilt all three levels with spares, the ECO revision on them and the
metal revision on the ECO top, and ran sign-off on each level (plain runs,
four cores each, side by side with other work on the machine).

Spares
------

``flow/scripts/spare_cells.tcl`` ran after global placement at each level.
Its placement report and the routed check (``make check-spares``) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of cells, of area
     - Farthest register, placed / routed
   * - iwa_slice
     - 18
     - 360
     - 1.94%, 1.55%
     - 22.3 / 21.7 um
   * - iwa_commit
     - 42
     - 840
     - 1.78%, 1.35%
     - 23.6 / 23.3 um
   * - iwa
     - 45
     - 900
     - 2.20%, 2.51%
     - 19.7 / 19.6 um

Routed utilization rose by 0.4 points in the slice (46.5% with the spares,
46.1% without) and in the commit unit (45.7% and 45.3%).

Two faults showed on the way.
Global placement's own check failed at first with 36 unconstrained endpoints
(the spare flops' QN, clocked and unloaded) and 648 supply pins on no net.
Each spare flop's QN now feeds its own SI, which its tied SE never selects,
and the script runs ``global_connect`` after it creates the cells.
The ECO stage then stopped on the slice (ODB-0373): the patch had taken a
spare flop as a new flop's chain neighbour and tied the new flop's SE to the
spare's tie net.
``scripts/eco_cones.py`` now leaves spare flops out of the neighbours.

Layout figures, from the flow's final reports against the routed databases
of release 1.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps), 1.0 / spares
     - Hold (ps), 1.0 / spares
     - Global-route overflow
   * - iwa_slice
     - +60.6 / +81.0
     - +10.5 / +10.9
     - 0
   * - iwa_commit
     - +18.1 / +30.5
     - +4.6 / +0.1
     - 0
   * - iwa
     - +41.8 / +5.3
     - +8.1 / +8.2
     - 1 / 2 edges

The top's worst path is the scan feed from ``scan_in[10]`` to the commit
unit's ``scan_in[2]`` in the functional mode, through ten buffers along the
south channel, as in release 1.0, where it kept 44.1 ps at sign-off.

ECO revision on the spares
--------------------------

The ECO stage ran unchanged apart from the neighbour fix.
The slice's ECO added 23 cells and moved none of 20,492; the top's added
123 cells after repair and removed 7 gates of 50,963 base cells, none moved.
Every spare stayed unconnected (``make check-spares`` on the ECO top: 0 in
use).

Metal stage
-----------

``scripts/metal_nets.py`` found the change's signals by function in the ECO
top's routed netlist.
Address bits 9:6 of the head request exist only as their OR, so the change
reads that net, and STATUS bit 0 reads as 1 in the read data, since
synthesis folded init_done_q into the response FIFO's write enable.
The change took 19 gates (4 inverters, 3 NAND2, 5 NAND3, 5 NOR2, 1 NOR3,
1 OAI21) and one flop from clusters 00, 22 and 39, and routed 44 nets anew
with no router marker, in under two minutes.

::

    [INFO FLW-0997] 19 gates and 1 flops taken from the spares, 44 nets routed anew, 139066 cells as they were
    PASS  frozen       7 of 7 items passed, 186 s

Sign-off of the metal top's frozen table (ports, pins, pin order, outline,
clock tree, placement, base layers) passed: no cell was added, removed,
moved or resized.
Its equivalence and RTL checks proved the routed netlist equal to the metal
revision's RTL.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - Minutes, peak memory
   * - iwa_slice
     - FAIL on record only
     - +90.1 / (not read)
     - 39, 7.0 GB
   * - iwa_commit
     - FAIL on record only
     - +66.9 / +3.1
     - 73, 14.3 GB
   * - iwa_slice, ECO
     - PASS
     - within 2% of the record
     - 40, 8.1 GB
   * - iwa, metal
     - stopped in drc, 26 checks passed
     - +0.5 / +7.3
     - 130 before it was stopped

The record check compares a run's main figures with ``runs/signoff.csv``,
within 2%, and both base partitions now keep more setup slack than release
1.0 recorded (+90.1 against +67.5 ps in the slice, +66.9 against +42.4 ps
in the commit unit), so they fail it until a plain run with ``--record``
renews the file.
The commit unit's hold at FF fell from +3.8 to +3.1 ps, on the same input
path from ``beat_data[46]``.
The metal top's setup slack of +0.5 ps is on the scan feed above.
The run did not find why the rebuilt top kept so much less there than
release 1.0; the buffers of the feed moved with the new placement.

The metal top's run passed 26 checks, among them frozen, equiv, rtl, bench,
coverage, gatesim, mutants (2 of 2 draws), lvs, ir and slack, and was
stopped in drc after 130 minutes, so that the release candidate's runs had
the memory; the machine's used memory fell by 19 GB when it stopped.

What this run did not show: the base and ECO tops' sign-off, the timing of
``scan_en`` (its tree came after this run), and whether the scan feed keeps
its slack once the tree is in.
Run signoff-02 answers those on the committed flow.
