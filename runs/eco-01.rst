ECO revision, first build
=========================

Both functional ECOs were built as scripted stages on the routed databases
of route-07: the slice's same-set check on the slice of route-06, and the
top's per-port force bits on the top of route-07.
The patched RTL was synthesized with the base script and settings, and
``scripts/eco_cones.py`` compared the base and ECO netlists register by
register to find the logic to add.

.. list-table::
   :header-rows: 1

   * - Figure
     - iwa_slice-eco
     - iwa-eco
   * - flops added
     - 9 (``recent_alloc``, ``recent_set[7:0]``)
     - 12 (``force_q[3:0]`` on apb_clk, ``u_force_sync`` on clk)
   * - gates added, removed
     - 14, 0
     - 49, 7 (the read-back of 0x804 drives ``prdata_q[3:0]`` and
       ``pslverr_q`` anew)
   * - buffers and resizes of the repair
     - 0
     - 93
   * - base instances moved or removed
     - 0 of 20,185 (0.00%)
     - 7 of 51,466 (0.01%)
   * - setup, func, SS (ps)
     - +65.5 (base +67.5)
     - +8.9 (base +30.9), partial run on the first top of route-07

Every new flop is a scan flop on an existing leaf net of its clock and in
the nearest chain of that clock.
A first slice patch moved a scan input along with the other loads of
``s2_coherent`` and broke chain 0; the scan shift check caught it, and the
stage now leaves SI and SE pins on their nets.
The top's ECO costs 22 ps on its worst path, from ``ig1_hdr[40]`` through
the new OR to the header queue's ``entry_force``.

The slice's whole run with ``-D revision=eco`` passed 24 checks (frozen,
equiv, rtl, routing, drc, lvs and slack among them) and failed four:

.. code-block:: text

   FAIL  parasitics   SS: 33 of 18650 loaded nets have no or partial parasitics (unrouted or open?)
   ERROR power        the parasitics do not fit the layout (instance recent_set\[0\]$_DFF_P_:SI not found)
   ERROR ir           the parasitics do not fit the layout (instance recent_set\[0\]$_DFF_P_:SI not found)
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The ECO stage named its new instances without the escaped brackets that
the base database stores, so the layout, the netlist and the parasitics
disagreed on them.
The mutants drawn for the ECO revision differ from the base's draw, and
five survive in the tracker's per-entry fields, its revoke match and one
bit of the notice queue's lookup compare, all of them base logic.
The top's ECO revision had no whole run.

Fixes and second build
----------------------

The stage now stores every new cell and net under the database's escaped
form of its name, and stops if one is not.
Both ECO levels were rebuilt, the top on the final base top of route-07.
The testbench gained revokes from every tracker entry over every slot bit,
port and line bit, and waiting allocations in every notice-queue entry; each
of the five surviving mutants, written by hand, then fails a run on both
revisions.

Partial runs on the second build (``--only`` with the checks named):

.. list-table::
   :header-rows: 1

   * - Check
     - iwa_slice-eco
     - iwa-eco
   * - parasitics
     - pass, 0 of 18,650 nets without
     - pass, 0 of 44,367 nets without
   * - power
     - pass, 24.1 mW
     - pass, 179.1 mW, without the four slices (see below)
   * - ir
     - pass, 0.127%
     - pass, 1.55% (VSS), 1.40% (VDD), without the slices' current
   * - frozen
     - pass, 23 added, 0 moved
     - pass, 154 added, 7 removed, 0 moved
   * - equiv, routing
     - pass
     - pass
   * - slack
     - not in this run
     - pass, setup +8.6 ps, hold +6.7 ps

The scan shift check passes through both ECO levels (2 chains and 4,407
flops in the slice, 16 chains and 35,527 flops through the top).

The top's ECO figures for power and IR drop leave the slices out: sign-off
takes each hardened block's power from its own run, and the slice's ECO
run that stood then had no power figure (276 - 4 x 24.1 = 179 mW).
They are not a result until the slice's ECO revision has a whole run with
power.

The slice's second whole run
----------------------------

On the second build and the extended testbench, the slice's ECO revision
passes its whole run (``signoff run signoff/iwa_slice.toml -D
revision=eco``): SIGNOFF PASS, 28 checks, setup +64.9 ps, hold +10.4 ps,
shift setup +2,311 ps, IR 0.13%, 24.1 mW, mutants 30 of 30 and 20 of 20 in
control, 23 cells added and none moved, no DRC marker beyond the stock
classes.

The top's partial run
---------------------

The top's ECO revision then had every check but antenna, drc and lvs
(``--only``, with the slice's ECO run standing): 27 pass and clocks fails.

.. code-block:: text

   fail slew/func/TT: 61.507 ps (at most 60), u_force_sync.stage1[2]$_SDFF_PP0_/CLK; 3 of 4365 pins over

The stage put the synchronizer's new flops on the nearest leaf net of the
clock tree, and the added load takes that leaf's slew 1.5 ps over the limit
at three pins.
The next build must spread them over leaves with room, or take a leaf with
less load, since the tree itself stays frozen.
Power (275.5 mW) and IR drop (1.64%) in this run count the slices with
their ECO run's power.
DRC and LVS were not run on the top's ECO revision.
