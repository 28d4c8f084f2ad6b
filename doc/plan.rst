Design plan
===========

The inbound write accelerator (IWA) takes posted 64-byte writes from four
PCIe root-port stacks.
It sends each line straight to memory when no CPU cache can hold it, and on
the coherent path through the home agent otherwise.
Lines of one ingress port leave in the order in which they were accepted.
The server I/O hub carries two instances of the block.
It is built in ASAP7 for a 900 MHz clock (1.111 ns) at the SS corner
(0.63 V, 100 C), with hold also checked at FF (0.77 V, 0 C).
What is seen at the ports and registers is specified in Interface, and this
document does not repeat it.

Ingress splits each write.
Its two 256-bit beats go to the port's line buffer in the commit unit, and
its header goes through the header crossbar to one of four filter slices,
chosen by line-address bits A[7:6].
The slice looks the line up in its share of the snoop-filter copy, checks its
conflict table, memory-path tracker and pending notices, and registers a
decision.
The commit unit joins the decision with the data and sends the line on the
egress port that serves its ingress port.
The slices are interleaved by address behind registered crossbar ports, with
a fixed latency when nothing contends, as in the shared L1 banks of MinPool:
A 16-core NUMA-L1 Memory RISC-V Processor Cluster for Always-on Image
Processing in 65nm CMOS, section II (Architecture).

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Flops
     - Macros
   * - top
     - ``iwa``
     - 1
     - 12,061 outside the partitions
     - 4,349
     - none outside the partitions
   * - filter slice
     - ``iwa_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 16,277 each
     - 4,398 each
     - 2 fakeram_256x128
   * - commit unit
     - ``iwa_commit``
     - 1 (``u_commit``)
     - 32,887
     - 13,538
     - 16 fakeregfile_64x64

Cell and flop counts are from the first synthesis at SS (``make synth``)
with CT_ENTRIES = 48, the top counted with its partitions as black boxes.
The block holds 4 x 16,277 + 32,887 + 12,061 = 110,056 synthesized cells.
Each level is planned at its synthesized size, and section Partition sizes
explains where the counts differ from the estimates made before synthesis.
Macros are instantiated only through the wrappers ``iwa_sram_256x128`` and
``iwa_regfile_64x64``, clock gates through ``iwa_clock_gate``, and
synchronizers through ``iwa_sync`` and ``iwa_reset_sync``.

Units
-----

Ingress
~~~~~~~

Each port has pin registers, a beat counter and the split.
``igP_ready`` is driven from a register and is high only while the port holds
a free line slot in the commit unit and room in its header queue
(HDR_QUEUE_DEPTH = 4), so a beat in flight is never refused.
The beats go to the commit unit with their slot number, and the header goes
with its slot to the crossbar.
The ready register is cleared at the same edge at which the logic behind it
takes the registered copy of the core reset, so that copy also gates
``igP_ready`` (and ``upd_ready`` in the update router), and both are low
at that edge.
Port 3 sits above the commit unit and its data passes straight down into it.
The data of ports 0 to 2 runs east above the slices on M6, with repeaters in
the channels between partitions.
The merge of force_coherent for each port sits beside that port's header
register.

Header crossbar
~~~~~~~~~~~~~~~

Each slice has a round-robin arbiter over the four ports, placed in the north
channel above the slice.
Each port's header queue is served in order.
A head header is offered to its slice only while the arbiter holds two
credits for that slice.
The first is an admission credit, one of CT_ENTRIES shared by the four ports.
The second is an input credit for the slice's input FIFO.
The crossbar is registered at the port side and again at the slice's input
pin.

Filter slice
~~~~~~~~~~~~

A slice holds 256 sets by 8 ways.
A way is 32 bits (a 30-bit tag, valid and parity), so four ways fill one
128-bit macro word.
Ways 0 to 3 are in one fakeram_256x128 and ways 4 to 7 in the other, at the
same set address, so one read of both macros covers the set.
The overflow counts (256 sets of 3 bits) are in flops.

The macros have no write mask, so a notice is applied by read-modify-write.
The write follows its read in the next cycle, with data taken straight from
the macro outputs.
A notice therefore holds the SRAM port for two consecutive cycles, and no
lookup can read the set between them.
A notice stays in S3's bypass compare from the cycle it reaches the slice
until its write has been taken by the macros.

Lookups and read-modify-writes share the single SRAM port.
After each read-modify-write, waiting lookups get the next two port cycles.
Otherwise a waiting lookup goes first unless the notice queue holds more than
half of its NOTICE_DEPTH = 8 entries.
A lookup waits at most two port cycles, and a notice can wait without
bound while its queue is at most half full.

Admitted headers wait in the input FIFO (IN_FIFO_DEPTH = 8).
The conflict table holds CT_ENTRIES = 48 coherent writes in flight, and the
memory-path tracker holds MT_ENTRIES = 16 memory-path writes whose lines have
not left egress, and revoked writes until their completions.

Commit unit
~~~~~~~~~~~

Each port has four fakeregfile_64x64 used as one buffer of 64 words by 256
bits, two words a line and 32 lines (SLOTS).
Each port also has an order queue of 32 entries of about 73 bits: header
fields (line address and attributes, 63 bits), decision valid, coherent and
the tracker id.
Each queue entry is written through a clock gate, so the kit's flops need no
hold multiplexer.

Decisions from the four slices, up to four a cycle, are written by port and
slot.
A port's head retires only once it is decided and both of its data beats
have been written.
A revoke from a slice turns a memory-path write coherent if its line has not
started to leave.
When a memory-path line leaves, the commit unit returns a release with its
tracker id to the slice.
The two ports of an egress pair share it round robin.
A line starts to leave only at an edge at which its egress port holds a
credit, and it spends that credit at that edge.
It is then read as two words in consecutive cycles and sent as one 512-bit
transfer four edges after the start.
A slot is freed after its second read, so that no word is read and written
in the same cycle.

Update router and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update pins are registered, and a notice is steered from that register
to its slice in the next cycle, by line-address bits 1:0.
``upd_ready`` is registered and is high only while every slice's notice queue
has room for all notices already accepted toward it, including those still
in the router's registers, so an accepted notice never waits outside a slice.
The completion pins are registered too.
Both completion lanes are steered by the slice field of the tracker id and
reach the slice three edges after the pins, and a slice takes two
completions in one cycle.

APB and registers
~~~~~~~~~~~~~~~~~

The APB slave runs on ``apb_clk``.
Requests and responses cross to ``clk`` through two dual-clock FIFOs with
Gray-coded pointers, following the dual-clock FIFO between asynchronous
domains in 3D-MMC: A Modular 3D Multi-Core Architecture with Efficient
Resource Pooling, section III-A (Architecture Description).
The register block is in the ``clk`` domain.
A FIFO's reader flushes onto the synchronized write pointer from its own
reset until both sides run.
Its write pointer keeps its value through a reset of the writing domain
alone and is cleared only while the reader is seen in reset (``core_ready``
on the APB side, ``apb_running`` in the core), so a jump of the pointer
always reaches a flushing reader, whichever of the pointer and the reader's
flag crosses first.
The slices report events as pulses and the counters stay in the top.
SCRATCH lives on the APB side, so that the second ECO finds an APB-side
decode to extend.

Pipeline
--------

Edges are counted from the edge at which ingress accepts the header.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registered at that edge
   * - 0
     - ingress
     - header at the ingress pins
   * - 1
     - crossbar
     - header in its port's crossbar register
   * - 2
     - S0
     - header in the slice's input FIFO, then port arbitration and set address
   * - 3
     - S1
     - set address in both macros, conflict-table match precomputed
   * - 4
     - S2
     - read data at the macro outputs, precomputed match
   * - 5
     - S3
     - decision and allocation, after parity, the 8-way tag compare, the
       overflow count, the notice bypass and the fix-up against the previous
       cycle's allocation
   * - 6
     - S4
     - decision at the slice's output pin

Header-to-decision latency runs from edge 0 to the S3 edge, which gives 5
cycles against the bound of 7 in Interface, and 6 cycles to the slice's
output register.
The latency check (``make check-latency``) measures the 6 cycles to the
output register, so one cycle is spare even counted there.
The spare cycles are kept for a repeater stage in the crossbar or a split of
S3, should placed timing need either.

The match precomputed in S1 is completed in S3 against the entry allocated in
the previous cycle, so back-to-back writes to one line see each other.
An entry freed between S1 and S3 still counts as a match, which can only send
a write coherent.

A memory decision can be overtaken by an allocation that arrives while its
line still waits in the commit unit.
Each allocation that reaches a slice is therefore compared with the
memory-path tracker, and a match sends a revoke to the commit unit.
Tracker ids carry a generation bit internally, so a revoke that crosses a
release is dropped.
Notice timing
~~~~~~~~~~~~~

Edges are counted from the edge a at which the update port takes an
allocation notice.

.. list-table::
   :header-rows: 1

   * - Edge
     - Allocation notice
   * - a
     - in the update pin register
   * - a + 1
     - in the update router's steering register
   * - a + 2
     - in the slice's input register
   * - a + 3
     - in the notice queue and S3's compare, and compared with the
       memory-path tracker
   * - a + 4
     - honoured by the decision registered at this edge, revoke registered in
       the commit unit
   * - a + 5
     - first line start that sees the revoke, so the line leaves coherent
   * - a + 7
     - ``egE_valid`` registered for the last memory-path line of that
       address started before the revoke
   * - a + 8
     - egress transfer of that line

A decision registered at a + 4 honours the allocation, which meets V_d = 4 of
the notice visibility contract in Interface with no cycle to spare.
A line is transferred on egress four edges after it starts, so a memory-path
line started at a + 4 is transferred at a + 8, and V = 9 holds with no cycle
to spare.
A register added anywhere on the update, revoke or line-start path breaks
the contract, so the revoke path must meet the window between partitions
without one.

Queue and credit sizes
----------------------

At full rate each port accepts a write every two cycles.
Over four ports that is 2 writes a cycle, 0.5 a cycle for each slice when
addresses spread evenly, and one line a cycle for each egress port.
Each resource below must hold its rate for the length of its loop.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Loop
     - Needed at full rate
   * - slice input FIFO
     - IN_FIFO_DEPTH = 8
     - 3 cycles from admission to the returned input credit
     - 7, which is 3 for the loop and up to 4 more while read-modify-writes
       hold the port
   * - admission credits per slice
     - CT_ENTRIES = 48
     - c + 20 cycles for a coherent write, where c is the completion's delay
       after egress
     - 0.5 (c + 20)
   * - memory-path tracker per slice
     - MT_ENTRIES = 16
     - 8 cycles from S3 to the release
     - 4, so lines can wait about 24 cycles more before writes fall back to
       the coherent path
   * - line slots per port
     - SLOTS = 32
     - 12 cycles from first beat to the next ready
     - 6, so egress can stall for 48 cycles at full rate
   * - egress credits per egress port
     - EG_CREDITS = 16
     - r + 6 cycles, where r is the receiver's return delay
     - r + 6

Interface, section Full-rate condition, bounds the neighbours so that every
row holds.
With each completion within 32 cycles of its line's egress transfer, a slice
needs 0.5 x (32 + 20) = 26 admission credits, and CT_ENTRIES = 48 keeps the
full rate for completions within 76 cycles.
With each egress credit returned within 8 cycles, the credit loop is 14
cycles, and 16 credits keep one line a cycle for returns within 10 cycles.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - write interval on the slowest port, all ports at full rate
     - 2.0 cycles or less
     - testbench workload run, ``FIGURE write_interval_cycles``
   * - header-to-decision latency without contention
     - 7 cycles or less
     - testbench
   * - partition utilization on the routed database
     - 46%, held to 45 to 47%
     - project floorplan script
   * - top channel width
     - 12 um or less
     - project floorplan script
   * - outline
     - 2:1
     - project floorplan script
   * - clock insertion from the ``clk`` pin, all levels
     - 600 ps or less
     - project clock script, flat
   * - clock skew over all registers and macro clock pins, all levels
     - 100 ps or less
     - project clock script, flat
   * - static IR drop per rail, levels added
     - 3.0% or less (partition 1.0%, top 2.0%)
     - sign-off per level, project script for the sum
   * - SLVT share of standard cells, per level
     - 35% or less
     - project script on the routed netlist
   * - ECO setup reserves at SS, base revision
     - see ECO reserves
     - project timing script
   * - instances moved by an ECO
     - 2% of the level's instances or less
     - project ECO script
   * - scan shift through all chains
     - each chain flushes
     - project shift simulation
   * - control outputs after reset
     - none unknown
     - project four-state simulation

The SLVT share counts standard cells whose master is an SLVT cell, over all
standard cells of the level, with taps, fill and decap left out.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything but the APB slave
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB slave, APB-side registers, APB half of the bridge

The clocks are asynchronous to each other.
Uncertainty is 35 ps for setup and 8 ps for hold in both modes.
Timing uses a 5% OCV derate on cells and nets, and 10% on the macros, whose
views are typical only.
Figures that rest on the macro views are estimates for that reason.

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each passes through ``iwa_reset_sync`` in its own domain, which asserts at
once and releases after two edges.
The result is used as a synchronous reset, because the kit's scan flop has
no asynchronous reset.
The synchronized core reset is registered once more in the top and enters
each partition as its ``rst_n``.
The synchronizer flops stay off the scan chains, and the synchronized reset
is held inactive while ``scan_en`` is high.
Each reset is also carried into the other domain for the bridge.
What a reset of one domain alone does is specified in Interface, section
Resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Checked
   * - func
     - 0
     - setup at SS, hold at SS and FF, port budgets
   * - shift
     - 1 while the chains shift, 0 for each capture
     - setup and hold of the shift paths and of ``scan_en`` at 100 MHz on
       both clocks

In shift ``scan_en`` is timed as an input with the port budget of its
level, at the top against both clocks, because it also enables the
``apb_clk`` chain and releases the APB reset.
Section Scan enable describes its buffer tree.

Floorplan
---------

Outline
~~~~~~~

The five partitions stand in one row, four slices from the west and the
commit unit at the east, all R0.
The channels between the partitions and at the east and west edges are
12 um wide, and those at the north and south edges 11.904 um, so that the
partition pins land on the top's tracks.

* Width: 12 + 4 x 63.072 + 4 x 12 + 130.896 + 12 = 455.184 um.
* Height: 11.904 + 204.12 + 11.904 = 227.928 um.

Die and core of the top are 455.184 x 227.928 um, which gives 1.997:1.
Every partition width is a whole number of placement sites (0.054 um) and of
M5 tracks (0.048 um), so a multiple of 0.432 um, and every partition height a
whole number of rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
   * - ``u_slice0``
     - 12, 11.904
     - 63.072 x 204.12
   * - ``u_slice1``
     - 87.072, 11.904
     - 63.072 x 204.12
   * - ``u_slice2``
     - 162.144, 11.904
     - 63.072 x 204.12
   * - ``u_slice3``
     - 237.216, 11.904
     - 63.072 x 204.12
   * - ``u_commit``
     - 312.288, 11.904
     - 130.896 x 204.12

.. list-table::
   :header-rows: 1

   * - Channel
     - Place (um)
     - Contents
   * - north
     - y 216.024 to 227.928
     - ingress pin registers, header queues, crossbar arbiters above their
       slices
   * - south
     - y 0 to 11.904
     - clock trunk, notice, completion, release, decision and revoke wiring
   * - west
     - x 0 to 12
     - APB slave, bridge and reset synchronizers at the south end
   * - between partitions
     - x 75.072 to 87.072, 150.144 to 162.144, 225.216 to 237.216, 300.288 to
       312.288
     - repeaters for the eastbound data, clock branch to the north channel in
       the channel at x 225.216 to 237.216
   * - east
     - x 443.184 to 455.184
     - egress, update and completion port buffers, update router at the south
       end

Partition sizes
~~~~~~~~~~~~~~~

The partitions were first sized before layout as

   core area = (placed cell area x 1.12 + macro area) / 0.46

where the factor 1.12 allowed for the clock tree, hold buffers and repair
added after placement.
That gave 64.8 x 207.63 um slices and a 131.328 x 207.63 um commit unit, which
run route-03 routed to 44.1% and 45.1%.
At RTL freeze the outline is sized again from what was routed there, so that
the routed utilization meets 46%:

   core area = routed cells, taps and macros / 0.46

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iwa_slice``
     - ``iwa_commit``
   * - cells, taps and macros, route-03 (um2)
     - 0.441 x 13,314 = 5,871
     - 0.451 x 26,984 = 12,170
   * - core area for 46% (um2)
     - 12,764
     - 26,457

The partitions share one core height h, and the die must be 2:1.
With the four channels of 12 um between and beside the partitions, two more
at the east and west edges, the 11.904 um channels to the north and south,
and the 1.08 um strips above and below each partition's core:

   4 x 12,764 / h + 26,457 / h + 72 = 2 x (h + 2.16 + 23.808)

which gives h = 201.95 um, so 748 rows (201.96 um).
The widths are then rounded to multiples of 0.432 um: 12,764 / 201.96 =
63.2 um gives 63.072 um for the slice (146 x 0.432), and 26,457 / 201.96 =
131.0 um gives 130.896 um for the commit unit (303 x 0.432).
Each partition is 204.12 um tall, and its core runs from y 1.08 to 203.04,
four rows short of the north and south edges, so that the M5 straps stay
clear of the M5 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iwa_slice``
     - ``iwa_commit``
     - ``iwa``
   * - cells, first synthesis
     - 16,277
     - 32,887
     - 12,061
   * - flops, first synthesis
     - 4,398
     - 13,538
     - 4,349
   * - cell area, first synthesis
     - 2,502 um2
     - 6,034 um2
     - 1,851 um2
   * - macro area
     - 2,752 um2
     - 3,669 um2
     - none outside the partitions
   * - SLVT share, first synthesis
     - 1.5%
     - 0.2%
     - 0.0%
   * - die
     - 63.072 x 204.12 um
     - 130.896 x 204.12 um
     - 455.184 x 227.928 um
   * - core
     - 63.072 x 201.96 = 12,738 um2
     - 130.896 x 201.96 = 26,436 um2
     - 455.184 x 227.928 um
   * - expected utilization from route-03's area
     - 46.1%
     - 46.0%
     - partitions counted as macros
   * - utilization, run route-04
     - 46.1%
     - 45.5%
     - partitions counted as macros

Utilization counts cells, taps and macros over the core.

The slice came out under its estimate of 22,000 cells because its size is
set mostly by the conflict table, at about 115 cells an entry.
In the slice's own trial synthesis CT_ENTRIES = 16 gave 11,774 cells, 32 gave
13,597 and 48 gave 15,449.
About 105 entries would be needed for 22,000 cells.
CT_ENTRIES = 48 is the largest value that the requirements accept (16 to
48), and so the nearest to the estimate.
The tracker's entries follow the conflict table's in the 6-bit entry field
from MT_BASE = 48, so no larger table would fit that field either.

The size check of sign-off holds each level to a planned cell count of
twice its estimate (44,000 for the slice, 38,000 for the commit unit and
22,000 for the top's own cells).
The requirements give the sizes as estimates and set no ceiling, and
synthesis settings alone move a count by half, so that count is a bound
against a runaway synthesis rather than a target.

The commit unit came out at 32,887 cells against an estimate of 19,000.
Its order queues need about 9,900 flops, and the 32-to-1 selection of each
port's head header takes about 5,600 cells.
The kit's flops have only an inverted output, which adds about 4,260
inverters.

Macros
~~~~~~

In each slice the two fakeram_256x128 are stacked against the west edge,
ways 0 to 3 below ways 4 to 7 and 0.5 um apart.
They are mirrored (MY) so that their pins, which lie on the west side of the
macro, face east toward the logic.
They take 168 um of the core height, which leaves about 37 um of rows above
and below them.
Each macro has a keep-out of 1.5 um at its sides and 0.54 um at its top and
bottom.
A soft band 4 um wide on the pin side is kept free of logic for the hold
buffers on the macro inputs, and the legalizer can still place buffers in it.

In the commit unit the sixteen fakeregfile_64x64 form four columns of four,
one column per port from west to east, with 0.5 um between the macros of a
column.
The columns stand as two back-to-back pairs, the west column of a pair R0 and
the east one MY, so that each column faces a logic channel.
The width beside the columns is shared 0.30, 0.40 and 0.30 among the west,
middle and east channels (about 29, 39 and 29 um).
The middle channel holds the logic of ports 1 and 2, and each outer channel
one port with its input or egress registers.
The order queues and the decision logic fill the areas above and below the
columns.
The columns have the same keep-out and 4 um hold band as the slice's macros.
The shares were 0.31, 0.38 and 0.31 until run route-01, and the congestion
that moved them is described in First routing of every level, section
Commit unit congestion.

The macros' views give 50 ps of hold on each input, 55 ps with the derate,
and the hold uncertainty adds 8 ps.
Room was kept for about five hold buffers on each macro input, about 1,400
in a slice (276 inputs) and 6,200 in the commit unit (1,248 inputs, since the
write mask is tied high).
Run route-01, with delay cells allowed, inserted 717 hold buffers in the
slice, 5,047 in the commit unit and 6,622 in the top.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Signals
     - Pins
     - Edge length
     - Pitch
   * - top, north
     - ingress ports 0 to 3 in order from the west, 323 each
     - 1,292
     - 455.2 um
     - 0.35 um
   * - top, east
     - egress 0 and 1 (588 each), update (43) and completion (18) at the
       south end
     - 1,237
     - 227.9 um
     - 0.18 um
   * - top, southwest corner
     - clocks and resets (4), scan (33), APB (81)
     - 118
     - about 60 um of each edge
     - 1.0 um
   * - slice, north
     - admitted header (47), input and admission credits (3)
     - 50
     - 63.1 um
     - 1.26 um
   * - slice, south
     - clock, reset, scan, configuration, notices, completions, releases,
       decisions, revokes and events
     - 112
     - 63.1 um
     - 0.56 um
   * - commit, north
     - data, header and slot release of port 3
     - 333
     - 130.9 um
     - 0.39 um
   * - commit, west
     - data, header and slot release of ports 0 to 2
     - 999
     - 204.1 um
     - 0.20 um
   * - commit, south
     - clock, reset, scan, decisions, revokes and releases
     - 143
     - 130.9 um
     - 0.92 um
   * - commit, east
     - egress 0 and 1
     - 1,176
     - 204.1 um
     - 0.17 um

The top has 2,647 pins, a slice 162 and the commit unit 2,651.
The slice's header and notice addresses carry bits 39:2 only, because bits
1:0 select the slice.
Pins on a north or south edge are on M5 (0.048 um pitch), those on an east
edge on M4 (0.048 um), and the commit unit's west pins on M6 (0.064 um).
The densest edge, the commit unit's east edge, puts a pin every 0.17 um,
about 3.6 M4 tracks apart.

Layers and channels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply pins
   * - ``iwa_slice``
     - M1 to M5
     - M5
   * - ``iwa_commit``
     - M1 to M6
     - M6
   * - ``iwa``
     - M1 to M7, with M8 and M9 for power
     - M9 bump sites

The top crosses the slices on M6 and M7 and reaches their M5 supply pins with
via stacks.
It crosses the commit unit on M7.
Partition abstracts carry the exact shapes of pins and straps, with no layer
blocked whole, so the top keeps the free tracks above them.
Within 1 um of a partition's edge they carry every shape exactly, its cuts
included, and the block's own metal that overlaps or abuts a pin is part of
that pin, so that the top's wires may end anywhere on it.

About 1,000 eastbound wires (the data and headers of ports 0 to 2, 3 x 333)
run on M6 over the slices, where 204.1 um holds about 3,190 M6 tracks, so
they take about a third of them.
A 12 um channel holds about 770 horizontal tracks (333 on M2, 250 on M4 and
187 on M6).
The south channel carries about 390 east-west wires where it passes the
commit unit's west edge (notices 172, completions 56, releases 48, decisions
64, revokes 52), against about 434 tracks on M4 and M6.
Part of this wiring therefore runs on M6 over the south strip of the slices.

Port budgets between partitions
-------------------------------

All partition ports are registered inside the partition.
A partition output leaves by 0.25T (278 ps) and an input arrives by 0.60T
(667 ps), both counted from the mean clock arrival at the registers.
The top gets the 0.35T between them (389 ps) for channel wires and
repeaters.
The shift mode uses the same shares of its 10 ns period.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - input delay at a partition input
     - 0.60 x 1,111, rounded up
     - 667 ps
   * - output delay at a partition output
     - 0.75 x 1,111, rounded up
     - 834 ps
   * - pin to first register inside the partition
     - 1,111 - 667 - 35
     - 409 ps, less setup
   * - last register to pin inside the partition
     - 1,111 - 834 - 35
     - 242 ps
   * - top wiring between partitions
     - 0.35 x 1,111
     - 389 ps
   * - minimum input and output delay
     -
     - 0 ps

Each partition's check subtracts the 35 ps setup uncertainty on its side, so
a flat path keeps one such allowance beyond the split.
The longest paths between partitions are the decisions from ``u_slice0`` to
``u_commit`` and the revokes and releases back, about 330 um along the south
channel, which get the 389 ps with repeaters.
A minimum delay of 0 ps makes each partition keep its port paths hold-safe
by itself.
Flat timing across the hierarchy is the final check of these paths.

Clock tree
----------

``clk`` enters at the southwest corner.
A trunk with a non-default rule (double width and spacing) runs along the
south channel to a tap in the channel between ``u_slice2`` and ``u_slice3``
(x = 236.4 um), 5 um east of the die centre.
From there balanced branches reach each partition's clock pin at the middle
of its south edge, and a branch climbs that channel to the north channel,
where it splits to the ingress clusters.
The west and east channel clusters take branches from the south channel.
The SRAM clock pins are taken off the macro tree and hung on the register
tree, so that the macros and their registers share leaves.
New flops of an ECO join existing leaf nets.

.. list-table::
   :header-rows: 1

   * - Path
     - Length (um)
   * - ``clk`` pin to the tap
     - 236
   * - tap to the ``u_slice0`` clock pin, the farthest partition pin
     - 198
   * - tap to the ``u_commit`` clock pin
     - 154
   * - tap to the far end of the north channel
     - 444
   * - slice clock pin to its farthest leaf
     - 239
   * - commit clock pin to its farthest leaf
     - 271

The longest path from the pin to a leaf is therefore about 680 um.

.. list-table::
   :header-rows: 1

   * - Insertion, ``clk`` pin to leaf
     - Budget
   * - trunk to the tap
     - 120 ps
   * - tap to the partition clock pins, balanced
     - 130 ps
   * - partition clock pin to leaf
     - 150 ps
   * - tap to the top's own leaves
     - 280 ps, matched to the two rows above
   * - margin to the limit of 600 ps
     - 200 ps

.. list-table::
   :header-rows: 1

   * - Skew over all levels
     - Budget
   * - leaf to leaf inside a partition
     - 40 ps
   * - balance of the top's branches against each partition's latency
     - 40 ps
   * - partition latency in its timing view against the routed partition
     - 20 ps
   * - total
     - 100 ps

The top balances its branches against the latency that each partition's
timing view gives from its clock pin, so the views are written from the
routed partitions.
Port budgets count from the mean arrival, so the registers on partition ports
are kept near the mean.

Each level's tree is built with SLVT clock buffers and a 30 ps skew bound.
The figures below are measured flat over the routed levels of the base
revision in run signoff-06 at SS, from the ``clk`` pin to every register
and macro clock pin of the top and of the five partition copies (``make
check-clock-tree``).

.. list-table::
   :header-rows: 1

   * - Clock insertion at SS, run signoff-06
     - Range (ps)
     - Spread (ps)
   * - ``iwa``, its own registers
     - 418.1 to 432.5
     - 14.4
   * - ``iwa_slice`` copies
     - 390.9 to 424.4
     - 33.5
   * - ``iwa_commit``
     - 384.6 to 440.8
     - 56.2
   * - whole block
     - 384.6 to 440.8
     - 56.2

Both whole-block figures are within the limits of 600 ps and 100 ps.

Power grid and IR drop
----------------------

The block has one supply, VDD and VSS.
Static IR drop is judged at TT (0.70 V) with 8 mW for each fakeram_256x128
and 4 mW for each fakeregfile_64x64, and logic power from the testbench
workload.
The macros alone draw 16 mW in a slice, 64 mW in the commit unit and 128 mW
in the block.
The drops of the levels add, so the limit is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share per rail
     - At 0.70 V
     - Fed from
   * - each partition
     - 1.0%
     - 7 mV
     - its supply pins
   * - top
     - 2.0%
     - 14 mV
     - bump sites on M9
   * - sum
     - 3.0%
     - 21 mV
     -

Inside a partition, the SRAM supply pins on M4 are crossed by M5 straps.
The top's grid uses M8 and M9 over the whole die and joins the partitions'
supply pins through M7 and M6 straps in macro grids.
Over the slices the M6 straps stand at 2.16 um, because the slices' 0.12 um
M5 pins carry their current only between two straps (at 4.32 um the top's
drop was 2.9%).
They are 0.160 um wide, so that each pair takes a fifth of the M6 tracks,
which the data of ports 0 to 2 needs over the last slice.
The M9 straps are the block's supply pins.

Bump pitch
~~~~~~~~~~

The regfile columns of the commit unit span a band of 131.3 x 113.5 um and
draw 64 mW in it, which is 4.3 W/mm2.
The starting point is a reference drop of 1.3% for 1.6 W/mm2, with each
rail's bumps 50 um apart and fed under 16 um pads, on an ASAP7 mesh of M8 and
M9 straps.
That figure is from outside this project and is replaced by the top-level IR
run.
In such a mesh the drop grows with the power density and with the square of
the pitch.

* At 50 um over the regfiles: 1.3% x 4.3 / 1.6 = 3.5%.
* For the top's 2.0%: 50 x sqrt(2.0 / 3.5) = 38 um, with nothing left for
  logic current.
* At 30 um: 3.5% x (30 / 50)^2 = 1.3%, which leaves 0.7% for the commit
  unit's logic under the band.

Each rail's bump sites are therefore placed at a 30 um pitch over the whole
die.
Over a slice's macro column the macros give 16 mW in a strip 30 um wide and
168 um long, 3.2 W/mm2, which comes to about 0.9% at this pitch.

.. list-table::
   :header-rows: 1

   * - Rail
     - Site centres (um)
     - Sites
   * - VDD
     - x = 14 + 30i (i = 0 to 14), y = 14 + 30j (j = 0 to 6)
     - 105
   * - VSS
     - x = 29 + 30i (i = 0 to 13), y = 29 + 30j (j = 0 to 6)
     - 98

Each site is a 16 um square pad on M9, and the M9 straps under it are its
source points.
A VSS site lies at the centre of each square of VDD sites, 21 um from its
nearest VDD neighbours.

ECO reserves
------------

Two changes after netlist freeze are designed in.
The first adds a same-set check to the slice.
A filter miss goes coherent when an allocation to the same set arrived in
the previous cycle, which takes 9 flops (the set and a valid) and about 40
gates on S3's path.
The second changes the top only.
It adds four APB-side bits, a two-flop ``iwa_sync`` for each into ``clk``,
and an OR into each port's force_coherent.
Each ECO is a script on the routed database of its level, with its RTL change
as a patch.
Macros, partition pins, the power grid and the clock tree stay as they are.

.. list-table::
   :header-rows: 1

   * - Place
     - Setup slack at SS, base revision
     - Held for
   * - slice S3 (decision and allocation)
     - 60 ps or more
     - the same-set term of the first ECO
   * - ingress header register of each port
     - 100 ps or more
     - the force_coherent OR of the second ECO
   * - APB decode
     - 100 ps or more
     - the decode of the new APB-side bits

S3 starts at the macro clock-to-output of 218 ps in the typical view, 240 ps
with the derate.
With the reserve and the uncertainty, 1,111 - 35 - 60 - 240 = 776 ps are
left for parity, the tag compare, the bypass and the fix-up, less the setup.
The same-set compare itself starts from registers, in parallel with the tag
compare, and its reserve covers the extra input on the decision OR and its
placement in the free area.

The reserves were measured with ``make eco-reserves`` on the routed
databases of run signoff-06 (base and ECO revisions of the slice and the
top), at SS in the functional mode with the committed constraints.
Parasitics come from the router's own extraction, which placed single paths
up to 8 ps below and 20 ps above sign-off's timing of the same database.
The cost of an ECO is taken at the endpoint of its worst path.

.. list-table::
   :header-rows: 1

   * - Place
     - Reserve (ps)
     - Base revision (ps)
     - ECO revision (ps)
     - ECO cost (ps)
     - Reserve
   * - slice S3, decision and allocation
     - 60
     - 117.4
     - 118.1
     - -0.8
     - met
   * - ingress header registers, paths in
     - 100
     - 88.5
     - 88.3
     - 0.2
     - short by 11.5 ps
   * - ingress header registers, paths out
     - 100
     - 165.9
     - 165.9
     - 0.0
     - met
   * - APB decode, APB side
     - 100
     - 775.4
     - 771.9
     - 8.9
     - met
   * - APB decode, core side
     - 100
     - 217.8
     - 217.6
     - 0.2
     - met

S3's worst path does not start at the macro, as derived above, but at the
conflict table's valid bits and runs through the free-entry select into
``s3_entry``.
The macro path ends at ``s2_coherent`` one stage earlier, and the first ECO's
term on the decision OR costs less than its reserve.
The ingress header keeps 88.5 ps on the head target's select from
``ig1_valid``, which the second ECO does not touch, and its OR on
``force_coherent`` costs 0.2 ps there.
The header reserve is 11.5 ps short in the base revision, and it is listed
as open.

An ECO may move at most 2% of the existing instances of the level it touches.
With the routed counts, which include the clock tree and the hold buffers,
that is 405 of 20,276 instances in a slice and 1,006 of 50,337 in the top
(run signoff-06).
Both ECOs move none.

Spare cells
-----------

Every level carries spare cells in its base layers, so that a later change
can be made in metal alone.
They are placed in clusters after global placement, with every input tied
low through the cluster's own TIELOx1 and every output left open.
The gates and ties are dont_touch, so that repair neither sizes nor removes
them.
The spare flops are left free, because the tree builder refuses a
dont_touch sink, and their clock pins join the level's main clock net before
the tree is built, so that each is a balanced sink of the tree from the
start.
A spare flop's QN feeds its own SI and its SE is tied low, because a clocked
output with no load would be an unconstrained endpoint.
The scan stitcher runs before the spares exist, so no spare flop is on a
chain.
A metal change that takes a spare flop therefore adds an unscanned register,
which is a test-coverage loss that the change must list.

Each cluster holds the cells below, all in LVT, the Vt of the level's flops.
The kit has no 2:1 mux cell, so AO22x1 with one of the inverters on the
select stands in for one.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - NAND2x1, NOR2x1
     - 2 each
     - two-input logic and the AND and OR of two terms
   * - NAND3x1, NOR3x1
     - 2 each
     - wider terms, such as a decode or the OR of a small counter
   * - INVx1, INVx3
     - 2 and 1
     - polarity, and a stronger drive for a net with many loads
   * - BUFx2, BUFx4
     - 1 each
     - a repeater for a long new net
   * - AOI21x1, OAI21x1
     - 1 each
     - an AND-OR in one stage, such as a set-and-hold term
   * - XOR2x1
     - 1
     - a compare or a parity bit
   * - AO22x1
     - 1
     - a 2:1 mux
   * - SDFHx1
     - 2
     - a new register, on the clock tree but off the chains
   * - TIELOx1
     - 1
     - the tie of the cluster's inputs

A cluster is placed on a register, so never on a macro, a partition or in a
keep-out.
The first cluster goes on any register, and each further one on the
register farthest from all clusters so far, until every register of the
level lies within SPARE_RADIUS = 25 um (Manhattan) of one.
Three rounds then move each cluster to the register nearest the mean of the
registers that it serves, and the cover is completed again.
The plan's limit is 30 um, measured on the routed layout from each register
to the mean place of the nearest cluster's cells, which legalization moves by
a few microns (``make check-spares``).

The distance follows from the ECO reserves above.
A change through one spare gate adds at most twice the distance in wire, 60
um, which is about 9 fF and 2.2 kOhm on M3, or about 10 ps of RC and the
time that an x1 gate needs to drive 9 fF more at SS.
One gate level taken from a cluster at the limit therefore fits inside the
100 ps reserves of the ingress header and the APB decode, and inside the
60 ps of S3 only when the new term enters near the end of the path.
A tighter radius would multiply the clusters, since they grow with the area
that they cover.

The counts below are those of the placement reports of run signoff-06.
The routed figures stand in the README.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Clusters
     - Spare cells
     - Farthest register at placement
   * - iwa_slice
     - 4,479
     - 18
     - 360
     - 22.3 um
   * - iwa_commit
     - 13,804
     - 42
     - 840
     - 23.6 um
   * - iwa (top)
     - 4,353
     - 43
     - 860
     - 20.6 um

Repair, resizing, the scan stitcher and the ECO stage leave the spares in
place and unconnected, and the ECO revision's frozen check holds their
places with every other cell's.
A metal change connects spares only: it adds, removes, moves and resizes no
instance, and routes only the nets whose pins it changed.

Scan
----

Each level declares ``scan_en``, ``scan_in`` and ``scan_out`` in its RTL,
with outputs tied low until insertion.
The partitions' chains run to the top's pins, so the top has TOP_CHAINS = 16
chains.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Flops per chain, first synthesis
   * - 1:0
     - ``u_slice0``
     - about 2,200 (4,398 over 2)
   * - 3:2
     - ``u_slice1``
     - about 2,200
   * - 5:4
     - ``u_slice2``
     - about 2,200
   * - 7:6
     - ``u_slice3``
     - about 2,200
   * - 11:8
     - ``u_commit``
     - about 3,390 (13,538 over 4)
   * - 14:12
     - top, ``clk``
     - 4,349 top flops over bits 15:12 together, less the synchronizers
   * - 15
     - top, ``apb_clk``
     - included in the row above

The split of the top's flops between its ``clk`` and ``apb_clk`` chains is
taken from the stitched netlist.
The commit unit's chains are the longest, so a load takes about 3,390 shift
cycles, 33.9 us at 100 MHz.
No chain mixes ``clk`` and ``apb_clk`` flops.
The clock gates' test enable is driven by ``scan_en``, so that gated queue
entries shift.
ASAP7's scan flop has only an inverted output, so a chain can invert, and the
shift simulation takes each chain's inversion from the stitched netlist.
The ECOs' new flops join the nearest existing chain, except the synchronizer
flops, which stay off the chains.

Scan enable
~~~~~~~~~~~

``scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate.
At the top it also drives the five partitions' ``scan_en`` pins and, through
one inverter, the logic that holds both synchronized resets inactive.
Each level builds a buffer tree for it after global placement, in place of
the buffers that repair put on the net, and holds every cell and net of the
tree (dont_touch), so that later repair leaves it as built.
Detailed placement then legalizes its cells.

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Cell
     - Rule
   * - leaf
     - BUFx6f_ASAP7_75t_R
     - at most 32 loads within 60 um (half-perimeter), grouped by halving the
       longer side of their box
   * - mid
     - BUFx12f_ASAP7_75t_R
     - the fewest levels whose even fanout is 8 or less, up to a single
       buffer
   * - repeater
     - BUFx12f_ASAP7_75t_R
     - spaced evenly on any branch longer than 150 um, and on the trunk from
       the port to the single mid buffer
   * - root
     - BUFx12f_ASAP7_75t_R
     - the port's own buffer

Each leaf and mid buffer stands on the load nearest the centroid of what it
drives, and each repeater on the load nearest its point on the way, so that
none lands on a macro or a partition.
RVT cells meet the 10 ns shift clock with room and keep the tree out of the
SLVT share.

The limits follow from the loads.
An SE pin takes about 1.0 fF, so a leaf drives at most 33 fF of pins, and
the routed leaf nets come to 59 fF at most, a third of what a BUFx6f may
drive.
The span bound matters at the top, where the flops stand in the channels
and 32 of them could otherwise stretch along one.
150 um of wire at the flow's 32 ohm/um and 0.17 fF/um has an RC delay of
about 60 ps, so repeaters at that spacing keep the slew at the far end of a
long branch near that of a leaf.
The fanout of 8 keeps the single mid buffer to a few branches.
A first trial of the top with a fanout of 16 and no branch repeaters gave
that buffer 14 branches across the die, with up to 1.27 ns of slew at their
ends.

.. list-table::
   :header-rows: 1

   * - Level
     - Loads
     - Leaves
     - Mid levels (fanout)
     - Repeaters
     - Cells
   * - ``iwa_slice``
     - 4,479: 4,398 scan flops, 81 clock gates
     - 140
     - 3 (6, 5, 5)
     - none
     - 171
   * - ``iwa_commit``
     - 13,804: 13,538 scan flops, 266 clock gates
     - 433
     - 3 (8, 8, 7)
     - 1 on the trunk
     - 498
   * - ``iwa``
     - 4,355: 4,349 scan flops, 5 partition pins, 1 inverter
     - 187
     - 3 (6, 6, 6)
     - 2 on the trunk, 10 on branches
     - 239

A partition takes ``scan_en`` by 60% of the 10 ns shift period, so its tree
has the 4 ns left, less the 35 ps uncertainty and the setup time of an SE
pin (about 0.1 ns).
The top takes it by 40% and must deliver it to the partition pins by their
60%, which leaves its own tree 2 ns.
For hold, the tree's delay to a load must exceed the time by which that
load's clock arrives after the mean, plus its hold time and the 8 ps
uncertainty.
The clock tree of each level is built to a 30 ps skew bound, and each
``scan_en`` tree takes more than 100 ps even at FF.
The figures below were measured by sign-off in the shift mode on trial
layouts of all three levels at commit 8714ad6, the top with partition views
that keep their timing arcs at ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Shift mode, trial layouts at 8714ad6
     - ``iwa_slice``
     - ``iwa_commit``
     - ``iwa``
   * - delay from the root's input to the loads, SS
     - 221 to 300 ps
     - 307 to 506 ps
     - 337 to 612 ps
   * - delay from the root's input to the loads, FF
     - 124 to 180 ps
     - 181 to 332 ps
     - 196 to 387 ps
   * - worst slew in the tree, SS
     - 130 ps
     - 208 ps
     - 135 ps
   * - setup slack of the ``scan_en`` paths, SS
     - +3,477 ps
     - +3,206 ps
     - +4,573 ps
   * - hold slack of the ``scan_en`` paths, FF
     - +94.5 ps
     - +139.5 ps
     - +161.3 ps

At the top the partition pins keep at least +4,665 ps of setup slack at SS
and +331 ps of hold slack at FF.
On the routed top of run signoff-06 the ``scan_en`` paths keep +4,598 ps of
setup slack at SS and +137.4 ps of hold slack at FF.
In the partitions the worst slews are at clock gates, which the clock tree
step moves after the tree is built, so that a few leaves reach them over
longer wires.
In the commit unit 7 of the 433 leaf nets exceed 150 ps at SS.

Protocol models
---------------

The slice protocol is model-checked before the slice RTL is written, in two
models at the smallest size at which requests collide.
The message model holds the home agent, one line, two ports, a slice, the
commit order and memory, and treats a message that a state does not expect as
an error.
The pipeline model follows the slice cycle by cycle with its conflict table,
tracker, notice queue and read-modify-write, and only the stalls and bypasses
stated above.
Both check that no write reaches memory while the line can be cached under
the notice visibility contract, that writes to one line keep their order,
that every notice is applied once, and that the shared admission pool cannot
deadlock.
Each counterexample becomes a testbench test.

Both models ran with the update path of three edges and found no error.
The message model reached 4,695,311 states in 197 s and the pipeline model
589,605 states in 95 s, as recorded in Protocol models, section Results.
They also showed two behaviours that Interface states:

* Cross-port order on one line is free.
  A memory-path write and a later coherent write to its line from another
  port can reach memory in either order.
* A notice can wait while lookups take every port cycle, as long as its
  queue is at most half full.
  It stays in S3's compare meanwhile, so no decision is wrong, but an
  eviction keeps its line coherent until it is applied.
