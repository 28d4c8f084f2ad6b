Integration notes
=================

The inbound write accelerator is a hard block of the server I/O hub, which
places it twice.
Each instance is the top level ``iwa``, a 455.184 x 227.928 um block in
ASAP7 that holds four filter slices (``iwa_slice``) and one commit unit
(``iwa_commit``) as hardened partitions, with 24 SRAM macros inside them.
It runs at 900 MHz (1.111 ns) at the SS corner.
Its ports and registers are specified in Interface, and its internal design,
floorplan and budgets in Design plan.
The block keeps one write per ingress port every two cycles while the hub's
neighbours meet the bounds of Interface, section Full-rate condition.

The figures in these notes come from run signoff-06, one ``make signoff``
on a clean checkout of release 1.2 (commit ``69ef965``) that rebuilt the
base, ECO and metal revisions and judged every level with ``--release``,
unless a row names another run.
Every level of the three revisions passed there, and the project's own
checks passed on each, so release 1.2 is signed off in all three.

Revisions
---------

The block is handed off in three revisions.
The base revision is built from ``rtl/``, the frozen RTL with the mends of
the ready outputs in a core reset and of the bridge's reset order.
The ECO revision adds two functional ECOs to it, kept as patches of the
frozen sources and specified in Interface, section ECO revision.
The metal revision changes the ECO revision's top in the metal layers only,
on spare cells that every level carries in its base layers, and is
specified in Interface, section Metal revision.

.. list-table::
   :header-rows: 1

   * - ECO
     - Level
     - Change seen by the hub
   * - set allocation rule
     - ``iwa_slice``
     - An allocation notice accepted at edge a also sends coherent every
       write of the same slice and set whose decision is registered at edge
       a + 4.
       No port or register changes.
   * - FORCE_COHERENT
     - ``iwa``
     - A new APB-side register at 0x804 holds one force bit per ingress port
       (bits 3:0).
       A set bit sends every write of its port coherent, as force_coherent in
       the header would.
       No port changes.

FORCE_COHERENT resets to 0 and is cleared only by ``apb_rst_n``.
A core reset keeps it.
With all four bits at 0 the ECO revision decides as the base revision does,
apart from the set allocation rule.
In the base revision 0x804 is not in the map, and an access to it ends with
PSLVERR.
The ID register reads 0x1A4A0100 in the base and ECO revisions, and
software can tell them apart by that PSLVERR.
In the metal revision ID reads 0x1A4A0101, and STATUS bit 1 (error_seen)
shows that an error counter has counted since the core reset.
The commit unit is the same in every revision, and the metal revision's
slice is the ECO revision's.

The three revisions have the same outline, signal pins and supply pins;
the metal revision's frozen check holds the ECO top's ports, pins, pin
order and outline.
Their abstracts agree shape for shape in everything but the obstructions,
and the pin table below holds for all three.
The hub selects a revision by integrating that revision's views, from
``REVISION/iwa`` of the hand-off (``base``, ``eco`` or ``metal``).
Its floorplan and its connections to the block stay the same for each.
Each level's sign-off verdict with ``--release`` is given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Base revision
     - ECO revision
     - Metal revision
   * - ``iwa_slice``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - the ECO slice
   * - ``iwa_commit``
     - SIGNOFF PASS
     - the base layout
     - the base layout
   * - ``iwa``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Placement
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 455.184 x 227.928 um, origin at the lower left corner
   * - class
     - BLOCK
   * - orientation
     - R0 only, since the abstract declares no symmetry
   * - signal layers
     - M1 to M7
   * - power layers
     - M8 and M9, with the core grid's rails and straps on M1, M2 and M7
   * - obstruction
     - M1 to M9 over the whole area, less a band 1 um wide along each edge

Inside the band the abstract carries the block's shapes as they are, cuts
included, and the hub's wires reach each pin there.
The rest of M1 to M9 is closed, and the hub cannot route over the block.
The pin sides below hold for R0 only.
No halo outside the outline has been set for the hub.

Pins
----

The block has 2,647 signal pins and the supply pins VDD and VSS.
Signal pins lie on the north, east and west edges, and none on the south
edge.
North pins are on M5 and 0.024 um wide, and east and west pins on M4 and
0.024 um tall.
Spans and pitches in the summary are measured between pin centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins (in, out)
     - Layer
     - Span along the edge (um)
     - Pitch (um)
   * - north
     - ``ig0_*``
     - 323 (322, 1)
     - M5
     - x 2.172 to 111.612
     - 0.336 to 0.384
   * - north
     - ``ig1_*``
     - 323 (322, 1)
     - M5
     - x 115.980 to 225.420
     - 0.336 to 0.384
   * - north
     - ``ig2_*``
     - 323 (322, 1)
     - M5
     - x 229.740 to 339.228
     - 0.336 to 0.384
   * - north
     - ``ig3_*``
     - 323 (322, 1)
     - M5
     - x 343.548 to 453.036
     - 0.336 to 0.384
   * - east
     - ``eg0_*``
     - 588 (1, 587)
     - M4
     - y 135.036 to 225.852
     - 0.144 to 0.192
   * - east
     - ``eg1_*``
     - 588 (1, 587)
     - M4
     - y 40.092 to 132.876
     - 0.144 to 0.192
   * - east
     - ``cpl_*``
     - 18 (18, 0)
     - M4
     - y 27.660 to 37.692
     - 0.576 to 0.624
   * - east
     - ``upd_*``
     - 43 (42, 1)
     - M4
     - y 2.316 to 27.084
     - 0.576 to 0.624
   * - west
     - ``clk``, ``rst_n``
     - 2 (2, 0)
     - M4
     - y 2.988 and 3.420
     - 0.432
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33 (17, 16)
     - M4
     - y 3.804 to 16.620
     - 0.384 to 0.432
   * - west
     - ``apb_clk``
     - 1 (1, 0)
     - M4
     - y 17.004
     -
   * - west
     - ``apb_p*``
     - 81 (47, 34)
     - M4
     - y 17.388 to 49.404
     - 0.384 to 0.432
   * - west
     - ``apb_rst_n``
     - 1 (1, 0)
     - M4
     - y 49.788
     -

``clk`` is 2.988 um from the southwest corner, the nearest pin to it.
The west pins run upward from the corner in the order ``clk``, ``rst_n``,
``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``apb_clk``, the APB
signals in name order and ``apb_rst_n``.

VDD and VSS are pins on every M9 strap of the top's grid, 1.6 um wide and
the full height of the block, 52 straps for VDD and 53 for VSS on an 8.64 um
pitch (section Power).
They also reach the west edge as the ends of the core grid's M1 and M2 rails
and M8 straps, and the north and south edges as the ends of its M7 straps.

Pin table
~~~~~~~~~

The table below is generated from the base revision's abstract by
``scripts/pin_table.py``, with ``make doc-pins``, and is not edited by
hand.
Coordinates are in um in the block's frame, R0, with the origin at the
lower left corner.
Each row gives the box around all of a pin's shapes.
For 647 pins that box is the bare pin, 0.084 um deep.
The others carry the block's wire that leaves the pin, which the abstract
joins to the pin, so their box reaches up to 1 um into the block and its
centre moves inward by half that depth.
Signal rows run along the north edge from west to east, then along the east
and west edges from south to north.
VDD and VSS close the table with their edges and layers and no box.

.. csv-table::
   :file: iwa_pins.csv
   :header-rows: 1

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
   * - ``clk``
     - west edge, y 2.988 um
     - 1.111 ns
     - 10 ns
   * - ``apb_clk``
     - west edge, y 17.004 um
     - 10 ns
     - 10 ns

The hub's clock spine must deliver ``clk`` to the pin at the southwest
corner of each instance.
The block was timed with a BUFx4_ASAP7_75t_R driving each input, the clock
pins included, and with 35 ps of setup and 8 ps of hold uncertainty on both
clocks in both modes.
Jitter and skew of the spine at the pin must fit within that uncertainty,
or the block's paths at the ports have to be timed again with its views.
``apb_clk`` needs no phase relation to ``clk``.
Crossings between them go through synchronizers or the dual-clock FIFOs
of the APB bridge.

The clock pins' load is the input capacitance of the base revision's
Liberty views, and the transition is the one at the pin in the top's
sign-off timing of run signoff-06, where that buffer drives it.
An edge at the pin slower than this adds to the insertion delay that the
views count.

.. list-table::
   :header-rows: 1

   * - Pin
     - Load, slow / typical / fast
     - Transition at the pin, SS / TT / FF
   * - ``clk``
     - 1.06 / 1.12 / 1.22 fF
     - 14.7 / 9.9 / 7.3 ps
   * - ``apb_clk``
     - 10.3 / 10.9 / 11.8 fF
     - 48.1 / 32.3 / 23.9 ps

In the ECO and metal revisions ``apb_clk`` also drives the FORCE_COHERENT
register and its load is 10.4 / 11.0 / 11.9 fF.

Inside the block a single tree runs from the ``clk`` pin to the registers
and macro clock pins of the top and its partitions.
The Liberty views are timed with propagated clocks, so their arcs count
that insertion from the pin.

.. list-table::
   :header-rows: 1

   * - Figure, flat over all levels, SS
     - Limit
     - Measured
     - Run
   * - insertion from the ``clk`` pin
     - 600 ps
     - 384.6 to 440.9 ps, three revisions
     - ``make check-clock-tree``
   * - skew over all registers and macro clock pins
     - 100 ps
     - 56.2 ps, three revisions
     - ``make check-clock-tree``
   * - insertion from the ``apb_clk`` pin
     - none
     - 52.0 to 54.1 ps (ECO and metal revisions 52.4 to 54.7 ps)
     - ``make check-clock-tree``

Port timing
-----------

Each budget is the part of the period that the hub uses outside the block,
counted from the mean clock arrival at the block's registers, not from the
``clk`` pin.
The block's share is what is left after the 35 ps setup uncertainty.
For an input it is the time from the pin to the first register, and for an
output the time after the edge by which the pin is valid.
Inputs are timed as driven by a BUFx4_ASAP7_75t_R and outputs into a 10 fF
load.
A hub wire that loads an output beyond 10 fF, or that is too long to be
driven like that, needs a buffer next to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, functional mode
     - Block's share
   * - ``igP_*``
     - ``clk``
     - 600 ps
     - 476 ps
   * - ``upd_*``, ``cpl_*``
     - ``clk``
     - 550 ps
     - 526 ps
   * - ``egE_*``
     - ``clk``
     - 450 ps
     - 626 ps
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 40% of the period (445 ps)
     - 631 ps
   * - ``apb_p*``, ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 4 ns
     - 5.965 ns

In the shift mode the ports of both clocks have 40% of the 10 ns period,
4 ns, which leaves 5.965 ns to the block.
Minimum input and output delays are 0 ps in both modes.
The block keeps its input paths hold-safe for an input that changes at the
edge, and an output may change from the edge on.

``rst_n`` and ``apb_rst_n`` have no budget against a clock.
Each reaches only the clear pins of the reset synchronizer in its domain,
and the constraints bound that path at 1 ns with no hold check.

.. list-table::
   :header-rows: 1

   * - Slack with these budgets
     - Functional mode
     - Shift mode
     - Run
   * - setup at SS, top timed with the partitions' views
     - +48.8 ps
     - +235.8 ps
     - sign-off
   * - hold at FF, top timed with the partitions' views
     - +7.7 ps
     - +7.7 ps
     - sign-off
   * - setup at SS, flat over all levels
     - +46.3 ps
     - +235.5 ps
     - ``make check-flat-timing``
   * - hold at FF, flat over all levels
     - +4.7 ps
     - +4.7 ps
     - ``make check-flat-timing``
   * - setup at SS, ECO revision, top timed with the partitions' views
     - +47.7 ps
     - +234.2 ps
     - sign-off
   * - hold at FF, ECO revision, top timed with the partitions' views
     - +7.9 ps
     - +7.9 ps
     - sign-off
   * - setup at SS, ECO revision, flat over all levels
     - +51.0 ps
     - +233.8 ps
     - ``make checks-eco``
   * - setup at SS, metal revision, top timed with the partitions' views
     - +47.1 ps
     - +209.7 ps
     - sign-off
   * - hold at FF, metal revision, top timed with the partitions' views
     - +7.9 ps
     - +7.9 ps
     - sign-off
   * - setup at SS, metal revision, flat over all levels
     - +49.9 ps
     - +209.3 ps
     - ``make checks-metal``

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the APB side.
Both are active low and asynchronous at the pins.
Both must be asserted at power-up, and each must stay asserted for at least
two rising edges of its clock, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears all ``clk`` state, drops the writes and notices in flight and
       holds ``igP_ready`` and ``upd_ready`` low from the second ``clk``
       edge after ``rst_n`` falls.
       After release each slice initializes its filter copy in 256 cycles,
       and core registers answer with PSLVERR until that is done.
       APB-side registers (SCRATCH, and FORCE_COHERENT in the ECO revision)
       keep their values.
   * - ``apb_rst_n``
     - Clears the APB-side registers and flushes the bridge on both sides.
       Core traffic and core registers carry on.

Each reset enters ``iwa_reset_sync`` in its domain, which asserts at
once and releases after two edges.
The result is used as a synchronous reset, because the kit's scan flop has
no asynchronous reset.
The synchronized core reset is registered once more in the top before it
enters each partition.
Each reset is also carried into the other domain for the bridge.
The synchronizer flops are not on the scan chains, and the synchronized
resets are held inactive while ``scan_en`` is high.
Interface, section Resets, specifies the behaviour at the ports in full.

The home agent and the egress receivers must be reset with the block's core
reset, because the egress credits and the notice and completion state
restart from their reset values.
The root-port stacks need not be.
After a core reset CONTROL.filter_enable is 0 and all writes go
coherent.
Software should set it only once the home agent has replayed its
allocations into the empty filter copy.

Scan
----

The top has 16 scan chains, with the ports ``scan_in[15:0]``,
``scan_out[15:0]`` and ``scan_en``.
``scan_en`` is 1 while the chains shift, with both clocks at 10 ns
(100 MHz), and must be held at 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - Chain bits
     - Flops
     - Clock
   * - 1:0, 3:2, 5:4, 7:6
     - ``u_slice0`` to ``u_slice3``, two chains each
     - ``clk``
   * - 11:8
     - ``u_commit``, four chains
     - ``clk``
   * - 14:12
     - the top
     - ``clk``
   * - 15
     - the top
     - ``apb_clk``

No chain mixes the two clocks, so chain 15 shifts on ``apb_clk``.
The spare flops of every level (Design plan, section Spare cells) are on no
chain.
In the metal revision one of them holds STATUS.error_seen, so that register
and the gates in front of it are not covered by scan; its clock pin was on
the tree from the start, as a leaf sink of the main clock net.
ASAP7's scan flop has only an inverted output, so a chain can invert, and
the test program must take each chain's inversion from the stitched
netlist.
The clock gates' test enable is driven by ``scan_en``, so the gated queue
entries shift.

In the shift mode ``scan_en`` is timed as an input with the budget of the
other scan pins, against ``clk`` and also against ``apb_clk``, because it
enables chain 15 and releases the APB reset.
Inside the block it drives a buffer tree to every scan flop, clock gate and
partition (Design plan, section Scan enable).
The hub must meet the following at the pin.

.. list-table::
   :header-rows: 1

   * - Requirement at the ``scan_en`` pin, shift mode
     - Value
   * - latest change after a rising edge of ``clk``, counted from the mean
       clock arrival at the block's registers
     - 4 ns (40% of the period)
   * - earliest change after that edge
     - 0 ps
   * - the same window after a rising edge of ``apb_clk``
     - 0 ps to 4 ns
   * - level from the last shift edge of a load until the capture edge has
       passed
     - 0

Both clocks must therefore run in step in the shift mode.
For a capture ``scan_en`` falls within the window after the last shift
edge, and it must hold at 0 until the capture edge has passed.
It may rise again from that edge on, within the window.
The block times ``scan_en`` at the shift period only, so the capture edge
must come at least one shift period after the last shift edge.

.. list-table::
   :header-rows: 1

   * - Slack of the ``scan_en`` paths, shift mode
     - Value
     - Run
   * - setup at SS, top with the partitions' views
     - +4.598 ns (ECO and metal revisions +4.592 ns)
     - sign-off
   * - hold at FF, top with the partitions' views
     - +137.4 ps (ECO and metal revisions +137.5 ps)
     - sign-off

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - scan flops on the 16 chains, base revision
     - 35,479
     - ``make check-scan``
   * - scan flops on the 16 chains, ECO and metal revisions
     - 35,527
     - ``make checks-eco``, ``make checks-metal``
   * - longest chain
     - 3,386 flops (chains 8 to 10, through the commit unit), 33.9 us a
       load at 100 MHz
     - ``make check-scan``

Power
-----

The block has one supply, VDD and VSS, at 0.63 V in the SS corner, 0.70 V in
TT and 0.77 V in FF.
The top's grid runs M8 and M9 straps 1.6 um wide on an 8.64 um pitch over
the whole die, above M7 straps on the same pitch.
It reaches the slices' supply pins through M6 straps over them, and the
commit unit's through M7 straps at 2.16 um.
It is fed at bump sites on M9.
Each site is a 16 um square pad over the M9 straps of its rail, and each
rail's sites stand on a 30 um pitch, with each VSS site at the centre of a
square of VDD sites.
Design plan, section Bump pitch, derives that pitch.

.. list-table::
   :header-rows: 1

   * - Rail
     - Site centres (um)
     - Sites
     - M9 feed points under the pads
   * - VDD
     - x = 14 + 30i (i = 0 to 14), y = 14 + 30j (j = 0 to 6)
     - 105
     - 217
   * - VSS
     - x = 29 + 30i (i = 0 to 13), y = 29 + 30j (j = 0 to 6)
     - 98
     - 203

The M9 straps are the block's supply pins, in the DEF and in the abstract,
whose obstruction on M9 leaves them free.
The IR figures below hold for pads at the coordinates above, over those
straps.

Static IR drop is judged at TT with the activity of the testbench workload,
8 mW for each fakeram_256x128 and 4 mW for each fakeregfile_64x64.
The drops of the levels add and are counted from the bump sites, so the
drop in the bumps and the package is the hub's.
The top's share of the 3.0% budget per rail is 2.0%, and each partition's
is 1.0%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share per rail
     - Measured
     - Run
   * - ``iwa_slice``
     - 1.0%
     - 0.13%
     - sign-off
   * - ``iwa_commit``
     - 1.0%
     - 0.49% on VDD, 0.43% on VSS
     - sign-off
   * - ``iwa``, the top's grid
     - 2.0%
     - 1.86% on VSS, 1.82% on VDD
     - sign-off
   * - sum over the levels
     - 3.0%
     - 2.29% on VSS, 2.31% on VDD
     - ``make check-ir-sum``
   * - ``iwa``, ECO and metal revisions
     - 2.0%
     - 1.86% on VSS, 1.83% on VDD
     - sign-off
   * - sum over the levels, ECO and metal revisions
     - 3.0%
     - 2.29% on VSS, 2.32% (ECO) and 2.31% (metal) on VDD
     - ``make checks-eco``, ``make checks-metal``

.. list-table::
   :header-rows: 1

   * - Power at TT, workload activity, macros included
     - Value
     - Run
   * - ``iwa_slice``, each
     - 24.1 mW
     - sign-off, the top's workload
   * - ``iwa_commit``
     - 166.0 mW
     - sign-off, the commit unit's own workload run
   * - the block with its partitions, base revision
     - 282.6 mW
     - sign-off
   * - the block with its partitions, ECO revision
     - 282.6 mW
     - sign-off
   * - the block with its partitions, metal revision
     - 282.4 mW
     - sign-off

Views
-----

``make views`` writes the hand-off into one folder per revision and level,
``REVISION/LEVEL``, from each level's final routed database, with a
manifest that records the source and checksum of each file.
The hub integrates the top, ``iwa``.
The partitions' views are there for flat analysis of the block.
The ECO revision's commit unit folder holds the base views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - LEF
     - ``LEVEL.lef``
     - abstract for placement as a block, exact shapes within 1 um of the
       edge
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - extracted parasitics of the level's wires
   * - netlist
     - ``LEVEL.v``
     - final netlist
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the two modes, in ps and fF
   * - GDS
     - ``LEVEL.gds``
     - final layout, the top with its partitions merged in

Each Liberty model is written in a session with its corner alone, from
the final constraints without their driving cells, on the extracted
parasitics and with propagated clocks.
The kit's extraction rules hold one corner, so the three SPEF files of a
level rest on the same rules.

The top's views rest on its partitions' views and on the SRAM models.

* The top's Liberty models time each partition through the partition's
  Liberty model, as the top's layout run read it.
  The base top rests on the base partitions, and the ECO top on the ECO
  slice and the base commit unit.
* The SRAM macros have typical timing views only.
  Their slow and fast timing is the typical tables widened by the derates of
  the constraints (0.90 early, 1.10 late), so figures through an SRAM
  are estimates.
* The top's Liberty models leave out the path exceptions between ``clk`` and
  ``apb_clk``, so they can be tighter than the top's sign-off timing.
* The top's SPEF holds the top's wires alone.
  Flat analysis reads the partitions' SPEF files with it.
* The SRAM macros have no layout in the kit, and the GDS holds them as empty
  cells.

Open items
----------

* No halo or keep-out around the block in the hub has been set or checked.
* Timing figures through an SRAM, at the block and in its views, rest on
  typical-only macro models.
