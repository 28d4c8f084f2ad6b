Placement on the current netlists
=================================

These are the placement-stage figures of the layouts in route-01 (slice and
commit unit) and route-02 (top), from each level's own placement report in
the functional mode at SS, with ideal clocks.
Paths from and to the scan ports are left out of the first column, since
those ports have no function in this mode; the second column counts them.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS / TNS without scan paths (ps)
     - WNS with scan paths (ps)
     - Worst path
   * - iwa_slice
     - +13.8 / 0
     - +13.8
     - ``ev_completion_error`` register to its output pin
   * - iwa_commit
     - -9.0 / -15.7
     - -12.0
     - ``g_egress[0].u_egress.eg_hdr[45]`` register to ``eg0_hdr[45]``
   * - iwa
     - +59.2 / 0
     - -182.1
     - scan feed-through from ``scan_in`` to a partition's chain input

Every level is inside the 55 ps (5% of the period) that the first pass
allows for its functional paths.
The commit unit's worst paths are egress outputs against their 25% output
budget; repair after the tree closes them (route-01 ends at +28.6 ps).

Excerpt of the commit unit's report::

    Startpoint: g_egress[0].u_egress.eg_hdr[45]$_DFF_P_
    Endpoint: eg0_hdr[45] (output port clocked by clk)
                                 251.0   data arrival time
                                 242.0   data required time
                                  -9.0   slack (VIOLATED)
