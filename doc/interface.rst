Interface
=========

The inbound write accelerator (IWA) takes posted 64-byte writes from four
PCIe root-port stacks, decides for each line whether it can go straight to
memory or must take the coherent path through the home agent, and sends it
out on one of two egress ports.
Lines of one ingress port leave in the order in which they were accepted.
This document gives what is seen at the ports and registers, and is the
reference that the testbench checks against.

All core ports are sampled and driven on the rising edge of ``clk``.
The APB ports use ``apb_clk``.
Cycle numbers below count rising edges of ``clk``.
A transfer happens at an edge where both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``, may stop between APB
       accesses, and must run during a reset
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - ``igP_valid``
     - in
     - 1
     - ingress beat valid, port P = 0 to 3
   * - ``igP_ready``
     - out
     - 1
     - ingress ready, from a register
   * - ``igP_last``
     - in
     - 1
     - set on the second beat of a write
   * - ``igP_hdr``
     - in
     - 64
     - write header, taken with the first beat
   * - ``igP_data``
     - in
     - 256
     - beat data
   * - ``egE_valid``
     - out
     - 1
     - egress line valid, E = 0 or 1, high for one cycle per line
   * - ``egE_hdr``
     - out
     - 74
     - egress header
   * - ``egE_data``
     - out
     - 512
     - line data, first beat in bits 255:0
   * - ``egE_credit``
     - in
     - 1
     - returns one egress credit
   * - ``upd_valid``
     - in
     - 1
     - notice valid
   * - ``upd_ready``
     - out
     - 1
     - notice ready, from a register
   * - ``upd_alloc``
     - in
     - 1
     - 1 for an allocation, 0 for an eviction
   * - ``upd_addr``
     - in
     - 40
     - line address A[45:6] of the notice
   * - ``cpl_valid``
     - in
     - 2
     - completion valid, one bit per lane
   * - ``cpl_id``
     - in
     - 16
     - tracker id of lane L in bits 8L+7:8L
   * - ``apb_*``
     - in/out
     -
     - AMBA APB slave: ``paddr`` (12), ``psel``, ``penable``, ``pwrite``,
       ``pwdata`` (32), ``prdata`` (32), ``pready``, ``pslverr``
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

Ingress header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - line address A[45:6]
   * - 40
     - force_coherent
   * - 63:41
     - attributes, carried to egress unchanged

Address bits 1:0 of the line address select the filter slice.
Bits 9:2 are the set index and bits 39:10 the 30-bit tag.

Egress header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - line address
   * - 40
     - coherent: 1 for the coherent path, 0 for memory
   * - 48:41
     - tracker id {slice[1:0], entry[5:0]}
   * - 50:49
     - source ingress port
   * - 73:51
     - attributes

A coherent write carries the conflict-table entry that holds it
(0 to CT_ENTRIES-1).
A memory-path write carries its memory-path tracker entry as 48 + index
(48 to 63), and keeps that id if it is later revoked and sent coherent.

Ingress
-------

A write is exactly two beats, and the header is taken with the first.
``igP_last`` is 0 on the first beat and 1 on the second.
Beats of one write need not be in consecutive cycles.
``igP_valid`` may fall again before its beat is taken.

``igP_ready`` comes from a register.
Outside a core reset (section Resets), it is high only while filter
initialization is done and the port holds a free line slot and room in its
header queue.
Once a first beat has been accepted, ``igP_ready`` stays high until the
second beat of that write has been accepted, so no beat in flight is refused.
``igP_ready`` changes only between writes.

Each port has 32 line slots in the commit unit.
A slot is taken by the first beat and freed after the line has been read out
for egress, and a first beat can take it from the sixth edge after the line
starts to leave.

Framing errors:

* A beat with ``igP_last`` = 1 that does not follow a first beat is dropped
  and counted in INGRESS_ERRORS.
  This happens, for example, after a core reset of the block alone while the
  root-port stack still holds the second beat of a write.
* A beat that follows a first beat is taken as the second beat whatever
  ``igP_last`` holds.
  If ``igP_last`` is 0 there, INGRESS_ERRORS counts one.

Egress
------

Egress 0 carries ports 0 and 1, and egress 1 carries ports 2 and 3.
Each ingress port's lines leave in the order in which their first beats were
accepted.
Between the two ports of an egress pair the order is free; the pair is shared
round robin among ports whose oldest line is decided and whose data is
complete.

Each egress transfer spends one credit.
Each egress port holds EG_CREDITS = 16 credits after a core reset.
A cycle with ``egE_credit`` high returns one credit.
A credit returned at edge r can start a line at edge r + 2 or later.
The receiver never returns more credits than it has been sent lines.
A return sampled at edge r is ignored when 16 credits are held once the line
start at edge r, if any, is counted.

A line is sent with ``egE_valid`` high for one cycle.
``egE_hdr`` and ``egE_data`` are defined only while ``egE_valid`` is high.
There is no ready: a credit stands for room at the receiver.
Each egress port can send one line every cycle.

Decision rule
-------------

A write goes coherent if any of these holds, and to memory otherwise:

* force_coherent is set in its header;
* filtering is disabled for its slice (CONTROL.filter_enable);
* a valid way of its set, with good parity, holds its tag;
* any way of its set fails parity;
* the overflow count of its set is not zero;
* an allocation notice for its line has reached the slice and has not yet
  been written into the filter;
* the slice's conflict table holds its line (a coherent write in flight);
* the slice's memory-path tracker holds its line (a memory-path write whose
  line has not left egress, or a revoked write until its completion);
* the memory-path tracker has no free entry.

A coherent write holds a conflict-table entry until its completion arrives.
A memory-path write holds a memory-path tracker entry until its line leaves
egress.
It matches its line in decisions registered up to two edges after its
transfer, and a revoked write holds its entry until its completion.

Each slice has CT_ENTRIES = 48 conflict-table entries and 16 memory-path
tracker entries.
A slice holds CT_ENTRIES coherent writes in flight before ingress
back-pressures for lines of that slice.

Writes to one line from one port take effect in acceptance order.
Between ports the order in which they take effect is free.
A write that is decided while an earlier write to the same line is in
flight in that slice always goes coherent.
This holds also for back-to-back writes decided in consecutive cycles.

Header-to-decision latency, from the edge at which ingress accepts the first
beat to the edge at which the slice registers its decision, is at most 7
cycles when nothing else contends for the slice.
Nothing else contends when no other header or notice of that slice is
waiting or in its pipeline, no earlier header of the write's port is
waiting, and the slice has an admission credit free.

Notices
-------

A notice is taken at an edge with ``upd_valid`` and ``upd_ready`` high.
``upd_ready`` comes from a register.
Outside a core reset, it is high only while initialization is done and every
slice's notice queue has room for all notices already accepted toward it.
Notices are steered to slices by address bits 1:0.

A notice is applied to the filter copy by read-modify-write:

* An allocation whose tag is already valid in the set is a duplicate.
  It changes nothing and counts in NOTICE_ERRORS.
* Otherwise an allocation writes its tag, with valid and good parity, into
  the lowest-numbered way that is not valid and has good parity.
* An allocation that finds no such way adds one to the set's overflow count
  and counts in OVERFLOW_EVENTS.
  The line is not tracked.
* An eviction that matches a valid way with good parity clears that way
  (tag, valid and parity all 0).
* An eviction that matches no way subtracts one from the overflow count if
  it is not zero, and counts in NOTICE_ERRORS if it is zero.

A notice stays in the decision compare while it waits in its slice's queue.
When the queue is more than half full, notices win the SRAM port.

The overflow count is 3 bits and saturates at 7.
Once at 7 it stays there, and the set goes coherent, until the next core
reset; an unmatched eviction then changes nothing and is no error.

A way with bad parity is never matched, never chosen as free, and is written
back unchanged by a notice.

Notice visibility contract
~~~~~~~~~~~~~~~~~~~~~~~~~~

An allocation notice accepted at edge a is honoured by every decision
registered at edge a + V_d or later, with V_d = 4.
Until an eviction has been written, the way that it clears still holds its
line, so a write to that line goes coherent.
The time until it is written is free: it waits without bound while lookups
take the SRAM port and its queue is at most half full.
No memory-path line whose address equals that of an allocation notice
accepted at edge a is transferred on egress at edge a + V or later, with
V = 9.
The egress transfer of a line is the edge at which the receiver samples
``egE_valid`` high, one edge after the block registers it.
A line starts to leave only at an edge at which its egress port holds a
credit.
The credit is spent at that edge, and the line is transferred exactly four
edges later.
A memory-path write whose line starts to leave at edge a + 5 or later leaves
coherent, and one that started earlier is transferred by edge a + 8.

Full-rate condition
~~~~~~~~~~~~~~~~~~~

All four ingress ports run at one write every two cycles while notices
arrive at up to one every two cycles over the block, with the writes' slices
taken in turn or uniformly at random, and the notices' in turn.
This holds while each egress credit is returned within 8 cycles of its
transfer and each completion arrives within 32 cycles of its line's egress
transfer.
The egress credit loop is then at most 14 cycles, which 16 credits cover at
one line a cycle.
A slice then holds at most about 0.5 x (32 + 20) = 26 coherent writes at
once, within its CT_ENTRIES.
The same holds with filtering disabled and every write coherent.

Completions
-----------

``cpl_valid[L]`` with ``cpl_id[8L+7:8L]`` = {slice, entry} frees the
tracker entry of a coherent write.
Both lanes are always accepted, also in one cycle and to one slice.
An entry below CT_ENTRIES frees a conflict-table entry.
An entry 48 + i frees memory-path tracker entry i of a revoked write.
A completion that names an entry that holds no coherent write is ignored and
counts in CPL_ERRORS.
If both lanes name one entry in one cycle, lane 0 frees it and lane 1 counts
as a completion to an entry that holds no coherent write.

Registers
---------

APB addresses are byte addresses of 32-bit registers.
Addresses below 0x800 are core registers in the ``clk`` domain, reached
through the clock-domain bridge.
Addresses from 0x800 are APB-side registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x1A4A0100
     - block identification
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bits 3:0 filter_enable per slice, bits 7:4 parity_inject per slice,
       and bits 31:8 reserved, read as 0
   * - 0x008
     - STATUS
     - RO
     -
     - bit 0 init_done
   * - 0x010
     - MEM_WRITES
     - RO
     - 0
     - writes decided to memory, revoked ones included
   * - 0x014
     - COH_WRITES
     - RO
     - 0
     - writes decided coherent
   * - 0x018
     - OVERFLOW_EVENTS
     - RO
     - 0
     - allocations that found no free way
   * - 0x01C
     - PARITY_ERRORS
     - RO
     - 0
     - lookups and notice reads that found a way with bad parity.
       Every write is looked up, also one that is forced coherent or whose
       slice has filtering disabled.
   * - 0x020
     - NOTICE_ERRORS
     - RO
     - 0
     - duplicate allocations and unmatched evictions
   * - 0x024
     - INGRESS_ERRORS
     - RO
     - 0
     - framing errors on the ingress ports
   * - 0x028
     - CPL_ERRORS
     - RO
     - 0
     - one for each slice in each cycle in which it took at least one
       completion to an entry that holds no coherent write
   * - 0x800
     - SCRATCH
     - RW
     - 0
     - APB-side register, cleared only by the APB reset
   * - 0x804
     - FORCE_COHERENT
     - RW
     - 0
     - APB-side register of the ECO revision only, cleared only by the APB
       reset, with one bit per ingress port in bits 3:0

Counters are 32 bits, wrap, and are cleared by the core reset.
Writes to read-only registers are ignored without an error.
While parity_inject of a slice is set, every notice write in that slice
stores the way that it changes with inverted parity.

An address whose bits 1:0 are not zero is not in the map.
An access gets PSLVERR, with PRDATA 0, when its address is not in the map,
or it is to a core register while the core is in reset or filter
initialization is not done, or a core reset arrives while it waits.
APB-side registers answer with one wait state.
So does an access that is not in the map because its address is from 0x800
or its bits 1:0 are not zero.
Any other address below 0x800 answers after the bridge round trip, and a
core access refused during a core reset or initialization answers after four
wait states.
An access that starts within three ``apb_clk`` cycles after ``apb_rst_n``
rises can take more than one wait state.
An access to a core register that starts less than three ``apb_clk`` cycles
before initialization is done may complete normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two writes to one line from one port
     - They leave in ingress order.
       The later one goes coherent if the earlier one is still in flight in
       the slice (in its conflict table or memory-path tracker) when the later
       one is decided, also when they are decided in consecutive cycles.
   * - Writes to one line from several ports
     - Their order at egress, and the order in which they take effect, is
       free.
       Each is decided in the slice in admission order, and every write
       decided while an earlier one to the line is in flight goes coherent.
       A memory-path write and a later coherent write to the same line from
       another port can therefore reach memory in either order.
   * - A notice and a lookup to one set
     - A lookup decided at edge a + V_d or later honours an allocation
       notice accepted at edge a.
       A lookup decided earlier may or may not honour it.
       A memory-path write that misses the notice is revoked, so that no
       memory-path line leaves at edge a + V or later.
   * - Two notices to one set
     - Both are applied, in the order in which they were accepted.
   * - A completion and an allocation of a conflict-table entry
     - A completion reaches its slice three edges after it is taken at the
       pins, and the entry that it frees is free from the next cycle.
       For a completion taken at edge c, a write decided at edge c + 4 or
       earlier may still count the freed entry as a match, and then goes
       coherent.
       One decided at c + 5 or later does not.
   * - A revoke and a release of one tracker entry
     - If the line has started to leave, the revoke is dropped and the
       release frees the entry.
       A revoke that arrives for an entry that has already been released and
       reused is dropped, because tracker ids carry a generation bit.
   * - Two completions to one slice in one cycle
     - Both are taken.
   * - An APB access and a core reset
     - An access to a core register that is waiting when the core reset
       arrives, or that starts during reset or initialization, ends with
       PSLVERR.
       Accesses to APB-side registers are not affected.
   * - An APB access and an APB reset
     - The access in progress is abandoned, and the bridge is flushed on both
       sides.
       An access to a core register that is in the bridge is carried out once
       or dropped, and never repeated.

Resets
------

A core reset (``rst_n``) clears all ``clk`` state, drops writes and notices
in flight, and answers APB accesses to core registers with PSLVERR until
initialization is done.
``igP_ready`` and ``upd_ready`` are low from the second rising edge of
``clk`` after ``rst_n`` falls, and a transfer at the first edge is dropped
with the writes in flight.
The home agent and the egress receivers are reset with the block; the
root-port stacks need not be.
After the reset ends, each slice writes zeros with good parity to all 256
sets, which takes 256 cycles, and then the ready outputs may rise.
APB-side registers keep their values.

An APB reset (``apb_rst_n``) clears the APB-side registers and flushes the
bridge on both sides.
Core traffic and core registers carry on.
An access to a core register in the first cycles after an APB reset waits
until the bridge has left reset (a few ``apb_clk`` cycles) and then completes
normally.

Each reset is synchronized into the other domain for the bridge.
Both resets must be asserted at power-up.
Each reset must stay asserted for at least two rising edges of its own clock,
with both clocks running.

ECO revision
------------

Two functional ECOs change the block after the RTL freeze.
They are kept as patches of the sources in ``eco/``, and both revisions
are built: the base revision from ``rtl/``, and the ECO revision from a
copy with every patch applied (``make eco-sources``).
The base revision has neither change, and the sections above describe it
except where this section says otherwise.
The testbench checks the ECO revision with every run (``make eco-bench``),
and its counterexamples run ends with the ECO cases, which the run eco_cases
also takes alone.
``make eco-bench-faults`` runs eco_cases with each ECO left out, where it
must fail.

Set allocation rule
~~~~~~~~~~~~~~~~~~~

In the ECO revision an allocation notice accepted at edge a also sends
coherent every write of the same slice and set whose decision is registered
at exactly edge a + 4, whatever its tag.
Decisions registered at a + 3 or earlier, or at a + 5 or later, are not
affected by it, apart from the notice visibility contract for the notice's
own line.
Evictions, and allocations to other sets or slices, have no such effect.
A write to an idle slice is decided five edges after its first beat is
accepted, so the rule takes the write accepted at a - 1.
Run eco_cases moves the write from a - 4 to a + 2 in every slice and finds
it coherent at a - 1 only.

Later stepping of the home agent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The home agent's next stepping shows each notice on the update port one
cycle later than the current stepping, in the same order and with the same
handshake.
An allocation that the home agent makes at edge a is then taken at edge
a + 1.
For such an allocation the ECO revision guarantees that every decision
registered at edge a + 4 or later honours it for its own line, and that
every write of the same slice and set decided at exactly edge a + 5 goes
coherent.
No memory-path line of the allocated address is transferred at edge a + 10
or later, because V is counted from the edge at which the notice is taken.
Note that V = 9 does not hold from edge a in either revision, since a
memory-path write of the line decided at edge a is transferred at a + 9.

The ECO revision's counterexamples run ends with this stepping
(``+late_stepping``), and ``make eco-bench`` also runs it alone as
late_stepping.
Its bench model takes each allocation into the filter copy at its true
time, edge a, and judges the set rule and V from the edge at which the
notice is taken.
In every slice it makes an allocation at a and checks writes of the same
line decided from a to a + 6, writes of another line of the same set decided
from a + 1 to a + 7, and at a + 5 an allocation to the next set, one to the
same set of the next slice and an eviction, which must leave the write on
the memory path.
Its traffic then makes 600 writes to 16 sets per slice with allocations from
one edge before to five edges after each decision.

The base revision is built for the current stepping, and late_stepping is
in the ECO revision's list only.
Run on the base RTL with the same testbench it fails four checks, one in
each slice, all on the set rule.
Every check of the allocated line passes there too, because a notice taken
at edge t is already compared with the decision registered at t + 3, which
uses up that spare edge.
The first failure is at edge 1136 in slice 0: a write to another line of
the allocated set, accepted at 1100 and decided at 1105 with the allocation
made at 1100 and taken at 1101, leaves on the memory path where it must go
coherent.

FORCE_COHERENT
~~~~~~~~~~~~~~

FORCE_COHERENT (0x804) is an APB-side register.
In the base revision 0x804 is not in the map.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 3:0
     - force_coherent
     - RW
     - 0
     - bit P sends every write of ingress port P coherent, as force_coherent
       in its header would
   * - 31:4
     -
     - RO
     - 0
     - reserved, read as 0

Each bit passes a two-flop synchronizer into ``clk`` and is taken with the
header of each write, at the edge at which the first beat is accepted.
Let k be the last rising edge of ``clk`` before the rising edge of
``apb_clk`` at which the register is written, one before the edge that
completes the transfer.
A write accepted at edge k + 3 or later takes the new value of its port's
bit, and one accepted at k + 2 or earlier the old value.
This is 2 to 3 cycles after the register write, and with an idle slice the
first forced decision is registered at k + 8.
Run eco_cases measured the change at k + 3 for every bit that it set or
cleared.

The core reset keeps FORCE_COHERENT.
It clears the synchronizer, which takes the register's value again two
edges after the reset, long before initialization is done.
The APB reset clears FORCE_COHERENT.
Writes of FORCE_COHERENT leave SCRATCH unchanged.

Metal revision
--------------

The metal revision is built from the ECO revision and changes the top level
only.
It is made in the layout by reconnecting spare cells in the metal layers,
with every cell kept in place, so its change is limited to the ID value and
one bit of STATUS.
Its patches are kept in ``eco/metal/`` and are applied after every patch of
``eco/`` (``make metal-sources``).
The base and ECO revisions keep STATUS bit 1 reserved, as the Registers
section gives it.

In the metal revision ID reads 0x1A4A0101.
Its low byte is the revision field, one higher than in the ECO revision.
STATUS holds two bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - init_done
     - RO
     - 0
     - initialization of all four slices is done
   * - 1
     - error_seen
     - RO
     - 0
     - PARITY_ERRORS, NOTICE_ERRORS, INGRESS_ERRORS or CPL_ERRORS has counted
       since the core reset
   * - 31:2
     -
     - RO
     - 0
     - reserved, read as 0

The core reset clears error_seen.
It is set at the first rising edge of ``clk`` at which one of PARITY_ERRORS,
NOTICE_ERRORS, INGRESS_ERRORS and CPL_ERRORS counts, and then stays set until
the next core reset.
A read of STATUS therefore shows error_seen set exactly when a read of those
counters that sampled the core at the same edge would show one of them
non-zero.
MEM_WRITES, COH_WRITES and OVERFLOW_EVENTS do not set it.
Writes to STATUS are ignored, as in the other revisions.

The testbench checks error_seen in every STATUS read of the metal revision.
Its model expects the bit set once an error that the testbench has caused is
eight edges old when the read starts, or once a counter read has shown an
error.
It expects the bit clear while no error has been caused and parity_inject has
not been set since the core reset, and leaves it open otherwise, since a
parity error is known to the model only as a range.

Run error_seen takes each source alone after a core reset: a lookup of a set
that holds a way written under parity_inject, an unmatched eviction, an
orphan second beat and a completion to a free conflict-table entry.
After one error, error_seen must be set and must stay set through later
traffic, reads of the registers and writes of STATUS.
The first read after the next core reset must show it clear, and so must
reads after memory writes, coherent writes and overflow events alone.

Two APB reads never sample the core at the same edge, so the run checks the
exact edge by the offset of the error from each read.
A read samples the core a fixed number of edges after the last ``clk`` edge
before the first rising edge of ``apb_clk`` at which PSEL and PENABLE are
sampled high, where it enters the bridge, and the offset is counted from that
``clk`` edge.
The run moves one error an edge at a time against reads of its counter, and
finds the last offset at which the read shows the error.
It then reads STATUS with the first error after a core reset at that offset
and at the next, and error_seen must be set at the first and clear at the
second.
With error_seen taken from the counters' registers, one edge late, the run
fails at the first offset for all four sources.

The metal revision's counterexamples run ends with error_seen
(``+error_seen``), after the later stepping.
``make metal-bench`` runs the ECO revision's list and error_seen alone on the
metal sources, and ``make metal-bench-faults`` requires error_seen to fail on
each planted fault of ``tests/cases/metal_*.patch``.
