Top level on the retimed RTL
============================

The top was synthesized again after its timing changes (update and
completion pins registered before steering, pipelined counters and credit
returns, adders off the ingress pins, one reset register per partition) and
with scan chain 15 timed on ``apb_clk``, then placed and routed against the
partitions of route-01, whose netlists had not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - synthesized cells (own)
     - 12,061
     - new netlist, same flow
   * - placed setup WNS without scan paths (ps)
     - -157 with scan paths
     - +59.2
   * - placed setup WNS with scan paths (ps)
     - -157
     - -182.1
   * - final setup WNS / TNS, flow (ps)
     - -46.3 / -88.2
     - -1.1 / -1.1
   * - sign-off setup / hold, func and shift (ps)
     - -71 func, -3,500 shift
     - +2.8 / +5.9
   * - sign-off slack and electrical
     - fail, pass
     - pass, pass
   * - global-route overflow edges
     - 82
     - 86
   * - router DRC markers
     - 0
     - 0
   * - clock insertion at the top's registers, SS (ps)
     - 432 to 449
     - mean 419.7, latest 443.0

The worst placed paths are the scan feed-throughs from the top's
``scan_in`` pins to the partitions' chain inputs, which cross the die under
the 445 ps budget of an input with no function in functional mode; repair
after the tree closes them.
The functional logic paths keep 59 ps at placement, inside the 55 ps that
the first pass allows.

Still open: the 86 overflow edges in the north channel over ingress ports 1
and 2 (detailed routing finished with no marker), and every check beyond
slack and electrical.
