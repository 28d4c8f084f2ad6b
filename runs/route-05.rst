Top on the freeze outline
=========================

The top was placed and routed six times on the freeze outline, against the
partitions of route-04, while its scan ports, ingress budgets and the global
router's overflow at the north edge were worked on.
Each run went to a routed GDS, and router DRC was 0 in every one.
Sign-off figures are from ``signoff run signoff/iwa.toml --only
slack,electrical``, which times the partitions by their Liberty views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold, flow (ps)
     - Sign-off setup
     - Overflow edges
   * - a
     - none (route-02's scripts on the new outline)
     - -126.5 / +5.9
     - -143.8, ``scan_in[14]`` to the first flop of chain 14; -40.4,
       ``u_commit/scan_out[2]`` to ``scan_out[10]``
     - 106
   * - b
     - chains dealt round the die from the southwest corner
     - not routed
     - not run
     - 619, global route stopped
   * - c
     - each top chain starts on the flop nearest its ``scan_in``; each chain
       through a partition ends on the top flop nearest the partition's pin
     - +3.1 / +7.0
     - -6.8, ``ig3_valid`` to ``framing_error_q``
     - 106
   * - d
     - as c, with the ingress pin registers moved under their pins after
       global placement
     - +34.6 / +6.2
     - not run
     - 223
   * - e
     - as c, with a setup margin of 30 ps in repair
     - -24.5 / +7.4
     - not run
     - 111
   * - f
     - as e, with the partition tails taken nearest the top's ``scan_out``
       pin
     - +39.1 / +6.7
     - pass (42 of 42 items)
     - 105

Every scan pin of the top stands at the southwest corner, and the flow's
first chains were vertical strips of the top's flops, so the strip at the
east had one end 400 um from its pins.
Dealing the flops round the die to the chains in turn (run b) let each
chain start and end at the corner, but it wove the chains through the
vertical channels and the north channel alike, and global routing stopped.
Run c put a head flop beside each top chain's ``scan_in`` and a tail flop on
each chain through a partition.
The tail beside the partition's pin still left a 330 um wire from the tail
to ``scan_out``, which had only the 445 ps output budget (run e); with the
tail beside the top's pin (run f) that wire ends at a register and has the
whole cycle.

The ingress control paths (``igP_valid`` and ``igP_last`` into the ready,
framing and pointer registers) read about 10 ps worse at sign-off than in
the flow, and the flat check reads them 19 ps worse again, because flat the
port budgets count from the mean arrival over every level's registers.
Repair with a 30 ps margin left them at +40 ps or more in the flow.

Moving the pin registers under their pins (run d) gave the best timing but
doubled the overflow, and was not kept.
The remaining overflow lies in single gcells along the north edge over
ingress ports 1 and 2, at the via stacks of the M7 straps, and detailed
routing closed there with no violation.
Global routing then kept 90% of the horizontal layers' tracks instead of
75% (route-06).
