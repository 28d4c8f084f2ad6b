Design review
=============

The plan was reviewed before design work started, by reviewers who had no
part in writing it and worked from the statement of work and the plan alone.
Between them they covered ordinary operation, limits, errors and mode
changes, and the budgets.
They worked concrete cases through the plan step by step, recomputed its
budgets against the floorplan and the kit's views, and kept only faults that
they could show with a failing case.
The plan was then corrected, and no requirement was relaxed.
A later change to the architecture is reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With filtering disabled after reset, all writes are coherent.
       Two arrive a cycle while one completion lane frees one entry a cycle,
       so the 128 conflict-table entries fill in about 128 cycles.
       Each port then gets a write every 4 cycles against 2.
     - serious
     - A second completion lane (``cpl_valid[1:0]``, ``cpl_id[15:0]``).
       Each slice frees two entries a cycle.
     - Run filter_off: filtering disabled, all four ports at full rate,
       slowest port's write interval at most 2.0 cycles, and both completion
       lanes used in one cycle.
   * - 2
     - With the conflict table split by port, one port writing a single hot
       line stops at its ninth write while 24 entries are free.
       At full rate it would need each completion within about 16 cycles.
       This contradicts the rule that a slice holds CT_ENTRIES coherent
       writes before it back-pressures.
     - serious
     - One pool of CT_ENTRIES admission credits per slice, shared by the
       ports, with in-order admission per port and work-conserving egress.
     - Message model: freedom from deadlock with the shared admission pool,
       and the admission credit invariant.
       Run ct_pool: one port into one slice, all coherent, with completions
       held and then 150 to 200 cycles late, back-pressures at exactly
       CT_ENTRIES in flight while another port keeps its rate.
   * - 3
     - A run of notices to one slice keeps its queue above half full.
       Each notice takes two port cycles and wins every arbitration, so all
       four ports stop behind headers for that slice.
     - serious
     - After each read-modify-write, waiting lookups get the next two port
       cycles.
       The full rate is stated for notices up to one every two cycles over
       the block.
     - Pipeline model: bounded lookup wait (the head of the input FIFO waits
       at most 2 cycles for the port).
       Run workload, with notices at that rate.
       Run sram_port: notice bursts to one slice with all four ports
       writing, at least 0.45 lookups a cycle, every port at least a fifth of
       them, and a bound on the longest lookup wait.
   * - 4
     - A notice reads its set at r and writes it at r + 2, leaving the bypass
       early.
       A lookup that reads the set at r + 1 misses the notice and goes to
       memory, and a second notice that reads at r + 1 writes back without
       the first notice's way.
     - serious
     - The write follows its read in the next cycle, so a notice holds the
       port for two consecutive cycles.
       A notice stays in S3's compare until its write has been taken.
     - Pipeline model: a decision never misses a notice it must honour
       (V_d = 4), with the read-modify-write slot as built.
       Run notice_order: a lookup and an allocation to one set at offsets of
       -8 to +8 cycles, and two notices to one set back to back.
   * - 5
     - S0 is a single register and admission credits count only table
       entries.
       A header that loses the SRAM port is overwritten by the next one, and
       its port hangs.
     - serious
     - A slice input FIFO with its own credits in the crossbar, sized for the
       credit loop and the longest wait for the port.
     - Pipeline model: no lost lookup (admission credit invariant).
       Run sram_port streams headers into a slice under a notice burst, and
       the scoreboard fails on a lost or repeated write.
       The bench has no assertion on the input FIFO itself.
   * - 6
     - A write decided for memory at t waits tens of cycles behind older
       lines or egress credits.
       An allocation for its line arrives at t + 1, the CPU fills the line
       from memory, and the write then lands, so the cached copy is stale.
     - serious
     - A memory-path tracker in each slice holds the write until its line
       leaves egress.
       An allocation that matches it revokes the decision in the commit
       unit, and V in the notice visibility contract is counted to the
       egress edge.
     - Message model: no write reaches memory while the line can be cached.
       Pipeline model: stale memory decisions are revoked by a+4.
       Run stale_memory: a memory decision, then an allocation for its line
       during an egress credit stall, at offsets of -2 to 40 cycles, from
       every port into every slice, and with the tracker full.
   * - 7
     - With one free entry in a notice queue, two notices to that slice are
       accepted in consecutive cycles.
       The second waits about five cycles in the update router, and a write
       to its line goes to memory meanwhile.
     - serious
     - ``upd_ready`` is high only while each slice's queue has room for all
       notices already accepted toward it.
     - Pipeline model: no lost notice, with an assertion that an accepted
       notice always finds room in its queue, including one held in the
       update router's registers.
       Run notice_order, queue-near-full case, whose writes are decided at
       the visibility bound after each accepted notice.
       The bench does not time a notice from the pins to its queue.
   * - 8
     - A core reset alone arrives after the first beat of a write.
       The root-port stack holds the second beat through the reset, the beat
       counter pairs it with the next write's first beat, and all later
       writes on that port are built from halves.
     - serious
     - ``igP_last`` marks the second beat.
       A second beat without a first one after reset is dropped and counted
       in INGRESS_ERRORS.
     - Run core_reset: a core reset alone in mid-traffic with a write split
       across it, and a second one with ports between the two beats, with
       the traffic after each checked.
   * - 9
     - The commit unit does not fit its first outline of 73 x 180 um.
       Its order queues alone hold about 9,300 flops (3,400 um2 at
       0.3645 um2), so at 46% it needs 17,000 to 22,000 um2, and the die
       drifts to 2.2:1.
     - serious
     - Partitions sized from flop counts, with queue entries clock-gated
       instead of held by multiplexers.
       At freeze the outline is 455.184 x 227.928 um (Design plan, section
       Floorplan).
     - First synthesis: 13,538 flops and 32,887 cells in the commit unit.
       Run route-03 routed the first outline to 45.1%, and the freeze
       outline sized from it routed to 45.5% (run route-04, floorplan
       check), with the die at 1.997:1.
   * - 10
     - With slice supply pins on M6 and an abstract that blocks whole
       layers, about 1,000 eastbound wires must pass through the 12 um north
       channel, which has about 770 horizontal tracks.
     - serious, minor with an exact abstract
     - Slice supply pins on M5, abstracts written with the exact shapes of
       pins and straps, and M6 over the slices left to the top.
     - Met.
       The eastbound data crosses the slices on M6 and every top run routed
       with no DRC marker.
       Run route-08 took the top's global-route overflow from 60 edges to
       1, by placing each port's channel stage beside its commit unit pins
       and by narrowing the slice grid's M6 straps to a fifth of the
       tracks (``route-08.rst``).
       With 10% of the horizontal and 25% of the vertical tracks reserved,
       the top's global route ends with no overflowing edge in the router's
       final congestion report (``route-09.rst``).
   * - 11
     - The top's 2.0% of IR drop needs a fine feed over the commit unit,
       where the regfiles alone give about 4.9 W/mm2.
       At a 50 um bump pitch the top's drop there is about 4%.
     - minor
     - Bump sites on M9 at a stated pitch, 35 um or finer over the commit
       unit.
       The pitch is 30 um over the whole die (Design plan, section Bump
       pitch).
     - The top's sign-off run in run signoff-06, with the bump sites of
       Design plan, section Bump pitch, as sources: 1.82% on VDD and 1.86%
       on VSS, within the top's 2.0%, and 2.31% and 2.29% with the commit
       unit's 0.49% and 0.43% added.
       ``make check-ir-sum`` adds the levels.

Run same_line has no finding of its own.
It checks that of several writes to one line in flight at most one takes the
memory path, and that order is kept per port.

The reviewers also recomputed the following and found that they hold: the
edge pin counts, the port budgets, the window between partitions (about
390 ps for about 330 um), the clock insertion, S3 with the SRAM clock-to-output
counted in S2, the header-to-decision latency of 5 cycles, notice visibility
at the decision, the slot reuse rule and the address split.
Their pin counts (1,288 on the north edge and 1,228 on the east) predate the
``igP_last`` pins of finding 8 and the second completion lane of finding 1.
The edges now carry 1,292 and 1,237 pins.

Since then the header-to-decision latency has been measured at 6 cycles to
the slice's output register (``make check-latency``), and clock insertion
measured flat over all levels at run signoff-06 at 384.6 to 440.8 ps with a
skew of 56.2 ps (``make check-clock-tree``).
The protocol models later showed two behaviours that Interface now states.
Cross-port order on one line is free (case
``tests/cases/cross_port_line_order.txt``), and a notice can wait while
lookups take every port cycle with its queue at most half full (case
``tests/cases/notice_starved_by_lookups.txt``).
Run notice_order drives evictions under lookup load in one slice, and no run
checks cross-port order on one line.

Later reading of the plan
-------------------------

A later reading of the plan raised three more cases.
In each the plan's text allowed a failure that the design does not have, so
the plan was made explicit and a directed run now shows each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A port sends the first beat of a write and its second beat 30 cycles
       later.
       The header is decided within about 7 cycles, and a head that retires
       once it is decided would leave with half its data and free a slot
       that the second beat still writes.
     - serious
     - The plan retires a head only once it is decided and both of its data
       beats have been written.
       An order-queue entry is ready only with its header, both beats and
       its decision (``iwa_commit_entry``).
     - Run counterexamples, case ``tests/cases/late_second_beat.txt``, for a
       memory-path and a coherent line with the other port of the pair idle
       and streaming, and with the port's 32 slots filled behind the late
       line.
       Fault ``review_ready_without_second_beat.patch``.
   * - 13
     - Egress 0 holds no credit when a memory-path write to line L is
       decided.
       An allocation for L is accepted 20 cycles later and a credit returns
       60 cycles after the write.
       If the line could start before its credit returned, the revoke would
       miss it and the line would reach memory long after a + V.
     - serious
     - Interface and the plan state that a line starts to leave only at an
       edge at which its egress port holds a credit, spends the credit
       there, and is transferred exactly four edges later.
       The egress starts a line only while its credit count is not zero, so
       the revoke still finds the line waiting and it leaves coherent.
     - Run counterexamples, case ``tests/cases/credit_stall_allocation.txt``,
       in every slice.
       Fault ``review_revoke_hit_dropped.patch``.
   * - 14
     - An eviction under parity_inject leaves a way with valid 0 and bad
       parity.
       If a later allocation took that way as free it would store good
       parity, and writes to the set would go to memory although the set
       had held a bad way.
     - serious
     - Interface keeps the rule that a way with bad parity is never matched,
       never chosen as free, and is written back unchanged by a notice.
       The filter takes a way as free only with good parity
       (``iwa_slice_filter``), so the set goes coherent until the next core
       reset.
     - Run counterexamples, case ``tests/cases/bad_parity_way_free.txt``, with
       the testbench's filter copy checked way by way against the rule.
       Fault ``review_free_way_ignores_parity.patch``.

The counterexamples run ends with these three cases, since sign-off takes at
most twelve runs.
``make review-faults`` runs them alone (test review_cases) on each patched
copy of the RTL and fails unless every fault fails the run.
