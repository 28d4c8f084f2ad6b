Sign-off run signoff-05: the ready and bridge reset mends, and the top's routing reserve
======================================================================================

This run is one ``make signoff SIGNOFF_RUN=signoff-05 SIGNOFF_MEMORY_GB=56
SIGNOFF_RECORD="base-iwa eco-iwa metal-iwa"`` on a clean clone of commit
``18f5efe``, started on 22 December at 02:01 with no build folder, on 15
cores and 47 GB with 24 GB of swap.
It ended after 124 minutes with every part passed but the ECO top's release
run, whose frozen check failed, and the ECO checks, which wait for that run.

The commit changes the top level only:

* ``igP_ready`` and ``upd_ready`` are gated by the registered core reset
  that clears their ready registers, so they are low from the second
  ``clk`` edge after ``rst_n`` falls.
  Before, both were still high at that edge, at which the ingress ports and
  the update router already took their reset, so a beat or notice
  transferred there was lost.
* Each bridge FIFO's write pointer keeps its value through a reset of its
  own domain and is cleared only while its reader is seen in reset.
  Before, an APB reset alone could replay a core register write, and a core
  reset alone could answer a waiting read with an old response, whenever
  the pointer's reset crossed before the reader's flag.
* The top's global routing keeps 90% of the horizontal and 75% of the
  vertical tracks (``route-09.rst``).

The slice and the commit unit were rebuilt from unchanged sources and give
the same figures as run signoff-04.
The three tops' record runs renewed their rows of ``runs/signoff.csv``
before their release runs, because the top's slack moved with the new
layout.

Verdicts
--------

::

    make signoff of 18f5efe, 124 minutes
    release-base-iwa PASS: SIGNOFF PASS iwa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release-eco-iwa FAIL: SIGNOFF FAIL iwa-eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    release-metal-iwa PASS: SIGNOFF PASS iwa-metal: 31 passed; not applicable: antenna, rebuilt, faults
    release-base-iwa_commit PASS: SIGNOFF PASS iwa_commit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-base-iwa_slice PASS: SIGNOFF PASS iwa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-eco-iwa_slice PASS: SIGNOFF PASS iwa_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO top's frozen check::

    FAIL  frozen       5 of 7 items passed, 148 s
            fail placement: 4 changes: _14289_ (removed), _14293_ (removed), _14297_ (removed), _14302_ (removed)
            fail listed: 4 frozen.except names that match no change: _14282_, _14286_, _14290_, _14294_

The ECO removes the seven gates of the base top that fed ``prdata_q[3:0]``
and ``pslverr_q``, and ``signoff/iwa.eco.toml`` allows exactly those by
name.
The base top was synthesized again from the mended RTL, and four of the
seven gates have new names, so the list no longer matched them.
Commit ``1262fca`` names them as the new netlist does, and the frozen check
alone then passed on this run's ECO layout (7 of 7 items).
Every other check of the ECO top passed, and the record runs, the base and
metal releases, the layouts, the moved shares, the project's checks of the
base and metal revisions and the views passed.
Run signoff-06 (``runs/signoff-06.rst``) is the whole target again on the
corrected commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS
     - Hold FF
     - Shift setup SS
     - ``scan_en``, shift setup SS and hold FF
     - IR drop, VSS and VDD
     - Power
   * - base
     - +48.8
     - +7.7
     - +235.8
     - +4,598, +137.4
     - 1.86%, 1.82%
     - 282.6 mW
   * - ECO
     - +47.7
     - +7.9
     - +234.2
     - +4,592, +137.5
     - 1.86%, 1.83%
     - 282.6 mW
   * - metal
     - +47.1
     - +7.9
     - +209.7
     - +4,592, +137.5
     - 1.86%, 1.83%
     - 282.4 mW

Slack in ps, in the functional mode unless named.
The ``scan_en`` figures are the worst slack of the paths that start at
``scan_en`` in the sign-off's shift-mode timing tables.
Against signoff-04 the top lost 14.8 ps of setup (+63.6 ps) on its worst
path, ``scan_in[10]`` into the commit unit in the functional mode, which
the new placement lengthened, and gained 2.9 ps of hold.
The new gate puts ``upd_ready`` behind ``core_rst_n`` at +92.5 ps.

The project's checks (base revision; metal in brackets): flat setup +46.3
ps (+49.9), flat hold +4.7 ps (+4.1), flat shift setup +235.5 ps (+209.3);
``clk`` insertion 384.6 to 440.8 ps with a skew of 56.2 ps over 35,713
sinks (384.7 to 440.9 ps, 56.2 ps); summed IR drop 2.29% on VSS and 2.31%
on VDD (the same); SLVT 7.2% at the top and 3.2% over the block; scan shift
through 16 chains with 35,479 flops (35,527); latency 6 cycles; no unknown
control output after reset.
The top's spare cells are 43 clusters of 860 cells (2.14% of the cells,
2.41% of the cell area), with every register within 20.3 um of one.
The metal change took its 19 gates and one flop from clusters 00, 14, 23
and 33 and routed 45 nets anew, with 0 cells added, removed, moved or
resized.
The ECO top adds 123 cells and removes 7, with none moved (0.01% of
50,337).
Mutants: 30 of 30 and 20 of 20 in control at every top; coverage 100%.

Memory and time
---------------

The record runs took 12 to 13 minutes and 9.6 to 10.6 GB, the tops'
release runs 68 to 71 minutes and 15.9 to 18.4 GB side by side, the
commit unit's 37 minutes and 14.5 GB, and the slices' 17 minutes and 7.8
and 8.1 GB.
The ECO top's release run peaked 0.4 GB above its reservation of 18 GB.
CI (``env -i PATH=$PATH HOME= bash .ci/run``) on a clean clone of the same
commit passed 7 of 7 steps in 698 s beside this run's layouts and partition
runs.
