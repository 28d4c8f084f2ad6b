Integration notes
=================

The inbound write accelerator is a hard block of the server I/O hub, which
places it twice.
Each instance is a 455.184 x 227.928 um rectangle with its own power grid up
to M9.
It takes ``clk`` at its southwest corner, where the hub's clock spine taps,
and its ingress ports on the north edge.
Its ports and registers are specified in Interface, and its internal design,
floorplan and budgets in Design plan.

Placement and pins
------------------

The block uses all layers over its area (M1 to M7 for signals, M8 and M9 for
power), so the hub routes around it.
The pin sides below are for R0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Order
   * - ingress ``igP_*`` (P = 0 to 3)
     - north
     - port 0 westmost, each port on about 116 um of the edge, port 3 above
       the commit unit
   * - egress ``egE_*`` (E = 0, 1)
     - east
     - egress 0 to the north of egress 1
   * - ``upd_*``, ``cpl_*``
     - east
     - south end, below egress 1
   * - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``
     - southwest corner
     - ``clk`` nearest the corner
   * - ``apb_*``
     - southwest corner
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - southwest corner
     -

Pins on the north edge are on M5 and pins on the east edge on M4.
The pin counts and spacing of each edge are derived in Design plan, section
Pins.
Pin coordinates are not fixed yet.
They come from the LEF of the first top-level floorplan of the base revision.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Relation
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - from the hub's spine at the southwest corner
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

Inside the block, insertion from the ``clk`` pin to any register or macro
clock pin is at most 600 ps, and skew over all levels at most 100 ps.
Composed from the levels' own timing at run route-01, insertion at SS is 405
to 472 ps with a spread of 67 ps.
Flat timing was not run, and the flat clock report on the routed top of the
base revision will replace this figure.
The block's Liberty views carry the insertion.
``apb_clk`` needs no phase relation to ``clk``, since all crossings go
through synchronizers or the dual-clock FIFOs of the APB bridge.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, not from
the ``clk`` pin.
The outside budget is the part of the period that the hub uses.
The block's share is what is left after the 35 ps setup uncertainty, as time
from the pin to the first register for an input, and as the time after the
edge by which an output is valid.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget
     - Block's share
   * - ``igP_*`` (in and out)
     - 600 ps
     - 476 ps
   * - ``upd_*``, ``cpl_*`` (in and out)
     - 550 ps
     - 526 ps
   * - ``egE_*`` (in and out)
     - 450 ps
     - 626 ps
   * - ``apb_*``, against ``apb_clk``
     - 4 ns
     - 5.965 ns
   * - scan ports
     - 40% of the period
     - 5.965 ns in shift mode

Minimum input and output delays are 0 ps.
The block's input paths are hold-safe for an input that changes at the edge,
and an output may change from the edge on.
Inputs are timed as driven by a BUFx4_ASAP7_75t_R and outputs into a 10 fF
load.
A longer wire in the hub needs a buffer next to the pin.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the APB side.
Both are active low and asynchronous at the pins, and both are released
through synchronizers inside the block.
The logic behind them resets synchronously, and each reset is also carried
into the other clock domain for the bridge.
Each reset must therefore stay asserted for at least two rising edges of
``clk`` and two of ``apb_clk``, with both clocks running.

The home agent and the egress receivers must be reset with the block's core
reset, because the egress credits and the notice and completion state
restart from reset values.
The root-port stacks need not be.
What each reset does at the ports, and the 256-cycle filter initialization
that follows a core reset, are specified in Interface, section Resets.

After a core reset the filter copy is empty while CPUs may still hold lines.
Software must set CONTROL.filter_enable only after the home agent has
replayed its allocations.
Until then all writes go coherent.

``scan_en`` must be held low in functional operation.
While it is high, the synchronized resets are held inactive.

Neighbours and full rate
------------------------

The stated throughput of one write per port every two cycles depends on the
neighbours' response times.
Each egress receiver must return a credit within 8 cycles of its transfer,
and the home agent must complete each coherent write within 32 cycles of its
line's egress transfer.
Each egress port holds 16 credits, which keep one line a cycle for returns
within 12 cycles, and each slice holds 48 coherent writes, which keep the
full rate for completions within 84 cycles.
These figures are derived in Design plan, section Queue and credit sizes.
Notices must follow the notice visibility contract in Interface.

Power
-----

The block has one supply (VDD and VSS), at 0.63 V in the SS corner, 0.70 V
in TT and 0.77 V in FF.
It is fed at bump sites on M9, one 16 um pad each, on a 30 um pitch per rail
with VSS sites centred between VDD sites.
The site coordinates are given in Design plan, section Bump pitch.
The block's static IR-drop limit of 3.0% per rail counts from those sites
(2.0% in the top grid, 1.0% inside a partition).
Drop in the bumps and the package is outside it.

The macros draw 128 mW at the figures used for IR analysis (8 mW for each
fakeram_256x128, 4 mW for each fakeregfile_64x64).
With the activity of the testbench workload at TT, sign-off's power runs on
the routed netlists give 24.1 mW for each slice, 159.7 mW for the commit
unit and 275.9 mW for the whole block (19.9 mW in the top's own cells), macros
included.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - LEF
     - outline, signal pins with their exact shapes, VDD and VSS pins at the
       bump sites, obstructions on M1 to M9
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each
       written in a session with that corner alone, from the functional
       constraints without driving cells, with the clock latency included
   * - netlist
     - final Verilog of the top and each partition
   * - SPEF
     - each level, as extracted for sign-off
   * - SDC
     - one file for each mode (func and shift)
   * - GDS
     - the merged layout of the top and its partitions

The kit's SRAM macros (fakeram_256x128, fakeregfile_64x64) have no layout and
only a typical timing view.
The GDS holds them as empty cells, and every timing figure that passes
through them is an estimate.

Hand-off
--------

The hand-off is built by the Makefile from the routed databases.
It contains the views above for two revisions, the base revision and the
revision with both ECOs.
For every level of each revision it also contains the sign-off record, and
for each ECO its measured share of moved instances.
A level whose sign-off has not passed is listed as such, with its open
items.

.. list-table::
   :header-rows: 1

   * - Figure measured so far
     - Value
     - Run
   * - synthesized cells of the block
     - 110,056 (4 x 16,277 + 32,887 + 12,061)
     - first synthesis, ``make synth``
   * - outline
     - 455.184 x 227.928 um, 1.997:1
     - route-04 and route-06
   * - partition utilization, routed
     - slice 46.0%, commit unit 45.5%
     - route-06
   * - clock insertion and skew at SS, flat over all levels
     - 463.8 to 511.8 ps, 48.0 ps
     - route-06, ``make check-clock-tree``
   * - write interval, four ports at full rate
     - 2.000 cycles
     - testbench workload run

The pin coordinates are those of the routed top's DEF, which
``make final-iwa`` writes to ``build/flow/iwa/final.def``.