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
     - Cells, estimate
     - Macros
   * - top
     - ``iwa``
     - 1
     - 11,000 outside the partitions
     - none outside the partitions
   * - filter slice
     - ``iwa_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 22,000 each
     - 2 fakeram_256x128
   * - commit unit
     - ``iwa_commit``
     - 1 (``u_commit``)
     - 19,000
     - 16 fakeregfile_64x64

The cell counts are planning estimates.
They add up to 52,000 unique and 118,000 placed cells, and the first
synthesis counts replace them throughout this document.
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
Neither side can be starved.

Admitted headers wait in the input FIFO (IN_FIFO_DEPTH = 8).
The conflict table holds CT_ENTRIES coherent writes in flight, and the
memory-path tracker holds MT_ENTRIES = 16 memory-path writes whose lines have
not left egress.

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
A port's head retires only once it is decided.
A revoke from a slice turns a memory-path write coherent if its line has not
started to leave.
When a memory-path line leaves, the commit unit returns a release with its
tracker id to the slice.
The two ports of an egress pair share it round robin.
A line is read as two words in consecutive cycles and sent as one 512-bit
transfer while an egress credit is held.
A slot is freed after its second read, so that no word is read and written
in the same cycle.

Update router and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Notices are steered to slices by line-address bits 1:0.
``upd_ready`` is registered and is high only while every slice's notice queue
has room for all notices already accepted toward it, so an accepted notice
never waits outside a slice.
Both completion lanes are steered by the slice field of the tracker id, and a
slice takes two completions in one cycle.

APB and registers
~~~~~~~~~~~~~~~~~

The APB slave runs on ``apb_clk``.
Requests and responses cross to ``clk`` through two dual-clock FIFOs with
Gray-coded pointers, following the dual-clock FIFO between asynchronous
domains in 3D-MMC: A Modular 3D Multi-Core Architecture with Efficient
Resource Pooling, section III-A (Architecture Description).
The register block is in the ``clk`` domain.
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
cycles against the bound of 7 in Interface.
The two spare cycles are kept for a repeater stage in the crossbar or a split
of S3, should placed timing need either.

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
Note that the revoke path from a slice to the commit unit sets V in the
notice visibility contract of Interface.
It must meet the window between partitions without a register stage.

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
     - CT_ENTRIES = 32
     - c + 12 cycles for a coherent write, where c is the completion's delay
       after egress
     - 0.5 (c + 12)
   * - memory-path tracker per slice
     - MT_ENTRIES = 16
     - 8 cycles from S3 to the release
     - 4, so lines can wait about 24 cycles more before writes fall back to
       the coherent path
   * - line slots per port
     - SLOTS = 32
     - 12 cycles from first beat to the next ready
     - 6, so egress can stall for about 50 cycles
   * - egress credits per egress port
     - EG_CREDITS = 8
     - r + 4 cycles, where r is the receiver's return delay
     - r + 4

Two of these conditions do not hold with the values in Interface, section
Full-rate condition.
With all writes coherent and completions 64 cycles after egress, a slice
needs 0.5 x (64 + 12) = 38 admission credits, so CT_ENTRIES must be 40.
With CT_ENTRIES = 32 the full rate holds for completions within 52 cycles.
With egress credits returned 8 cycles after the transfer, each egress port
needs 12 credits for one line a cycle.
With EG_CREDITS = 8 it sends 8 lines in 12 cycles, and each port then gets a
write every 3.0 cycles against 2.0.
The full rate holds with 8 credits only for returns within 4 cycles.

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
     - 46% or less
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
     - 1
     - setup and hold of the shift paths at 100 MHz on both clocks

Floorplan
---------

Outline
~~~~~~~

The five partitions stand in one row, four slices from the west and the
commit unit at the east, all R0, with 12 um channels around and between them.

* Width: 12 + 4 x 65 + 4 x 12 + 116 + 12 = 448 um.
* Height: 12 + 200 + 12 = 224 um, which gives 2:1.

The floorplan scripts snap these sizes to the placement grid (0.054 um sites
and 0.27 um rows), so that a slice is 64.8 x 199.8 um, the commit unit
116.64 x 199.8 um and the die 447.84 x 223.8 um.
With the partitions 193 um tall, as first sized, the die was 448 x 217 um, a
ratio of 2.06.
The extra 7 um of height goes to the partitions and chiefly helps the slice,
whose area is the tighter of the two.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
   * - ``u_slice0``
     - 12, 12
     - 65 x 200
   * - ``u_slice1``
     - 89, 12
     - 65 x 200
   * - ``u_slice2``
     - 166, 12
     - 65 x 200
   * - ``u_slice3``
     - 243, 12
     - 65 x 200
   * - ``u_commit``
     - 320, 12
     - 116 x 200

.. list-table::
   :header-rows: 1

   * - Channel
     - Place (um)
     - Contents
   * - north
     - y 212 to 224
     - ingress pin registers, header queues, crossbar arbiters above their
       slices
   * - south
     - y 0 to 12
     - clock trunk, notice, completion, release, decision and revoke wiring
   * - west
     - x 0 to 12
     - APB slave, bridge and reset synchronizers at the south end
   * - between partitions
     - x 77 to 89, 154 to 166, 231 to 243, 308 to 320
     - repeaters for the eastbound data, clock branch to the north channel in
       the channel at x 231 to 243
   * - east
     - x 436 to 448
     - egress, update and completion port buffers, update router at the south
       end

Partition sizes
~~~~~~~~~~~~~~~

Each partition is sized for 46% utilization, counting cells, taps and macros
over the core, from its flop count at 0.3645 um2 for a scan flop (SDFHx1) plus
its macros.

The slice's flops are estimated from its tables: the conflict table
(32 x 39 bits), the tracker (16 x 48), the overflow counts (256 x 3), the
notice queue (8 x 41), the input FIFO (8 x 48) and about 300 bits of pipeline
and control, about 3,800 in all.
The commit unit's come from its order queues (4 x 32 x 73 = 9,344), its data
input registers (4 x 256 = 1,024) and its egress data registers
(2 x 512 = 1,024), about 11,400 in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iwa_slice``
     - ``iwa_commit``
   * - core area
     - 65 x 200 = 13,000 um2
     - 116 x 200 = 23,200 um2
   * - 46% of it
     - 5,980 um2
     - 10,672 um2
   * - macros
     - 2 x 16.72 x 84.0 = 2,809 um2
     - 16 x 8.36 x 28.0 = 3,745 um2
   * - flops, estimate
     - 3,800, 1,385 um2
     - 11,400, 4,155 um2
   * - left for other cells and taps
     - 1,786 um2
     - 2,772 um2
   * - other cells, estimate
     - 18,200
     - 7,600
   * - mean area per other cell
     - 0.098 um2
     - 0.365 um2

The slice leaves about one NAND2x1 (0.0875 um2) for each cell other than a
flop, so the slice is the level to watch at first synthesis.
The commit unit's 7,600 cells other than flops are fewer than its
order-queue read selection alone needs (4 ports x 73 bits of 32-to-1
selection at 31 two-input stages a bit, about 9,000 cells).
With the hold buffers at its macros on top, its count is expected to rise.
Both outlines are recomputed from the first synthesis counts, keeping the
height, the channels and the 2:1 outline.

Macros
~~~~~~

In each slice the two fakeram_256x128 are stacked against the west edge,
ways 0 to 3 below ways 4 to 7, and mirrored (MY) so that their pins, which
lie on the west side of the macro, face the logic.
They take 168 um of the height and are centred in it.
Each strip above and below them is then about 16 um tall, enough for its
rows to get well taps.

In the commit unit the sixteen fakeregfile_64x64 form four columns of four
(4 x 28 = 112 um tall), one column per port from west to east, centred in
height.
The columns stand as two back-to-back pairs, the west column of a pair R0 and
the east one MY, so that each column faces a logic channel.
The channels are about 26 um wide at the west and east edges and 31 um in
the middle, where the data inputs, the write and read paths and the egress
registers are placed.
The order queues and the decision logic fill the areas above and below the
columns.

The macros' views give 50 ps of hold on each input, 55 ps with the derate,
and the hold uncertainty adds 8 ps.
Room is kept for about five hold buffers on each macro input.
That is about 1,400 buffers in a slice (276 inputs) and about 6,200 in the
commit unit (1,248 inputs, since the write mask is tied high), which the
cell estimates above do not include.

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
     - 448 um
     - 0.35 um
   * - top, east
     - egress 0 and 1 (588 each), update (43) and completion (18) at the
       south end
     - 1,237
     - 224 um
     - 0.18 um
   * - top, southwest corner
     - clocks and resets (4), scan (33), APB (81)
     - 118
     - about 60 um of each edge
     - 1.0 um
   * - slice, north
     - admitted header (49), input and admission credits (3)
     - 52
     - 65 um
     - 1.25 um
   * - slice, south
     - clock, reset, scan, configuration, notices, completions, releases,
       decisions, revokes and events
     - 114
     - 65 um
     - 0.57 um
   * - commit, north
     - data, header and slot release of port 3
     - 333
     - 116 um
     - 0.35 um
   * - commit, west
     - data, header and slot release of ports 0 to 2
     - 999
     - 200 um
     - 0.20 um
   * - commit, south
     - clock, reset, scan, decisions, revokes and releases
     - 143
     - 116 um
     - 0.81 um
   * - commit, east
     - egress 0 and 1
     - 1,176
     - 200 um
     - 0.17 um

The top has 2,647 pins, a slice 166 and the commit unit 2,651.
Pins on a north or south edge are on M5 (0.048 um pitch) and those on an east
or west edge on M4 (0.048 um).
The densest edge, the commit unit's east edge, puts a pin every 0.17 um,
about 3.5 M4 tracks apart.
M6 (0.064 um) can take half of them if pin access needs it.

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

About 1,000 eastbound wires (the data and headers of ports 0 to 2, 3 x 333)
run on M6 over the slices, where 200 um holds 3,125 M6 tracks, so they take
about a third of them.
A 12 um channel holds about 770 horizontal tracks (333 on M2, 250 on M4 and
187 on M6).
The south channel carries about 390 east-west wires where it passes the
commit unit's west edge (notices 172, completions 56, releases 48, decisions
64, revokes 52), against 437 tracks on M4 and M6.
Part of this wiring therefore runs on M6 over the south strip of the slices.

Port budgets between partitions
-------------------------------

All partition ports are registered inside the partition.
A partition input arrives by 60% of the period and an output leaves by 25%,
both counted from the mean clock arrival at the registers.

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
     - 667 - (1,111 - 834)
     - 390 ps
   * - minimum input and output delay
     -
     - 0 ps

Each partition's check subtracts the 35 ps setup uncertainty on its side, so
a flat path keeps one such allowance beyond the split.
The longest paths between partitions are the decisions from ``u_slice0`` to
``u_commit`` and the revokes and releases back, about 330 um along the south
channel, which get the 390 ps with repeaters.
A minimum delay of 0 ps makes each partition keep its port paths hold-safe
by itself.
Flat timing across the hierarchy is the final check of these paths.

Clock tree
----------

``clk`` enters at the southwest corner.
A trunk with a non-default rule (double width and spacing) runs along the
south channel to a tap in the channel between ``u_slice2`` and ``u_slice3``
(x = 237 um), 13 um east of the die centre.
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
     - 237
   * - tap to the ``u_slice0`` clock pin, the farthest partition pin
     - 199
   * - tap to the ``u_commit`` clock pin
     - 147
   * - tap to the far end of the north channel
     - 443
   * - slice clock pin to its farthest leaf
     - 233
   * - commit clock pin to its farthest leaf
     - 258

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

Bump pitch
~~~~~~~~~~

The regfile columns of the commit unit span a band of 116 x 112 um and draw
64 mW in it, which is 4.9 W/mm2.
The starting point is a reference drop of 1.3% for 1.6 W/mm2, with each
rail's bumps 50 um apart and fed under 16 um pads, on an ASAP7 mesh of M8 and
M9 straps.
That figure is from outside this project and is replaced by the top-level IR
run.
In such a mesh the drop grows with the power density and with the square of
the pitch.

* At 50 um over the regfiles: 1.3% x 4.9 / 1.6 = 4.0%.
* For the top's 2.0%: 50 x sqrt(2.0 / 4.0) = 35 um, with nothing left for
  logic current.
* At 30 um: 4.0% x (30 / 50)^2 = 1.4%, which leaves 0.6% for the commit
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

An ECO may move at most 2% of the existing instances of the level it touches.
With the estimates above that is about 440 instances in a slice and 220 in
the top, and the routed counts replace both figures.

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
     - Flops per chain, estimate
   * - 1:0
     - ``u_slice0``
     - 1,900
   * - 3:2
     - ``u_slice1``
     - 1,900
   * - 5:4
     - ``u_slice2``
     - 1,900
   * - 7:6
     - ``u_slice3``
     - 1,900
   * - 11:8
     - ``u_commit``
     - 2,850
   * - 14:12
     - top, ``clk``
     - 1,000
   * - 15
     - top, ``apb_clk``
     - 250

The top's estimate counts the ingress pin registers (4 x 322), the header
queues (4 x 4 x 46), the crossbar registers, the register block and the
bridge.
The commit unit's chains are the longest, so a load takes about 2,850 shift
cycles, 28.5 us at 100 MHz.
No chain mixes ``clk`` and ``apb_clk`` flops.
The clock gates' test enable is driven by ``scan_en``, so that gated queue
entries shift.
ASAP7's scan flop has only an inverted output, so a chain can invert, and the
shift simulation takes each chain's inversion from the stitched netlist.
The ECOs' new flops join the nearest existing chain, except the synchronizer
flops, which stay off the chains.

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
No model result is recorded yet.
