Top global-route overflow
=========================

Run route-07 left the top's global route with 60 overflowing gcell edges
after its first pass (M6 34, M2 9, M3 7, M4 7, M5 3) and 28 after the
repair's incremental passes, although detailed routing closed with no
violation.
This run finds the overflow at its cause and removes most of it.
Only the top was rebuilt; the slice keeps route-06 and the commit unit
route-07.

Cause
-----

Every overflowing edge of route-07 lay in the north channel between x = 200
and 228 um, above the east end of slice 2 and the channel between slices 2
and 3, and half of them in the column of the M7 straps at x = 220.3 um,
whose via stacks down to the M2 rails take horizontal tracks on M3 to M6.
The global route guides had 404 nets crossing x = 220 um in the channel:

.. list-table::
   :header-rows: 1

   * - Driver, through its buffers
     - Nets
   * - ``pin_data_q`` of ports 0 and 1
     - 131
   * - ``u_header_crossbar.held_addr_q``
     - 119
   * - ``pin_addr_q``
     - 65
   * - ``ig1_hdr`` pins, to their pin registers
     - 31
   * - others
     - 58

The placer had put the channel stage (``channel_*_q``) of port 1, and part
of port 0's, at the top of the channel between slices 2 and 3, so that
about 330 data wires ran east along the north channel to that corner
before they turned down over slice 3 to the commit unit's west pins.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Overflow, first pass
     - Overflow, end of global routing
   * - route-07
     - none
     - 60
     - 28
   * - 1
     - each channel stage register of ports 0 to 2 placed in the channel
       east of the slice under its port's pins, level with the commit unit
       pin that it drives (``pin_registers_top.tcl``)
     - 0, then 4 to 13 in later builds with unrelated changes
     - 0, then 1 to 7
   * - 2
     - the slice grid's M6 straps 0.160 um wide instead of 0.288 um, at the
       same 2.16 um pitch, so that they take a fifth of the M6 tracks over
       the slices instead of a third (``pdn_top.tcl``)
     - 2
     - 4
   * - 3
     - the channel stage registers of neighbouring pins spread over the
       channel's width, and the repair's setup margin 50 ps
     - 1
     - 1

After the first attempt the north-channel corner was clear, and the edges
that remained from build to build lay over slice 3, where the data of three
ports crosses to the commit unit on M6, in gcell rows that hold one of the
slice grid's M6 straps (capacity 1 to 3 tracks against about 8 in the rows
between).
The second attempt widened those rows, and the remaining edges moved to the
channel between slices 1 and 2, where port 1's stage registers stood packed
against the channel's west side; the third spread them.
The remaining edge lies in the north channel at x = 212 um, in the column of
the M7 straps at x = 211.7 um.
Three attempts left one edge, so the figure is listed open.

The global route's demand moved by up to 10% between builds whose changes
touched a few cells, and the overflow of the first attempt went from 0 to
13 with it, so a single build's zero was not taken as the result.

Side effects
------------

The slice grid's narrower straps raise the top's IR drop from 1.64% (VDD)
and 1.67% (VSS) to 1.82% and 1.86% at the same sources (a power and IR run
on the second attempt's layout), within the top's 2.0%.

Sign-off's slack check of the first attempt's layout failed in the
functional mode by 6.6 ps, from ``scan_in[9]`` to the commit unit's
``scan_in[1]``: the port's 445 ps budget leaves about 330 ps for 330 um of
buffered wire, and the flow had left the path at +12.8 ps against a margin
of 30 ps.
A top flop at the head of each chain through a partition closed the path,
but sign-off's equivalence check then read the partitions' scan inputs as
changed macro inputs (12 of 1,933), and its ``[[inserted]]`` table takes
top-level ports only, so the head flops were taken out again.
The repair's setup margin of 50 ps keeps the path at +41.8 ps in the flow.

The incremental placement's repair had taken out the buffer of
``ig0_last``, which sign-off's electrical check found; every signal port's
buffer is now held, and a port left without one gets one back.

The M9 straps are now the top's supply pins (``define_pdn_grid -pins M9``),
so that the abstract for the hub has supply pins at the bump sites.
