First outline rebuilt, partitions signed off by slack
=====================================================

The whole flow was run again from synthesis on the first outline (slices
64.8 x 207.63 um, commit unit 131.328 x 207.63 um), on the RTL of the notice
visibility change, to measure the routed utilization for the freeze outline
and to take the slice through a whole sign-off run for the first time.

.. list-table::
   :header-rows: 1

   * - Figure
     - iwa_slice
     - iwa_commit
   * - setup / hold, flow (ps)
     - +69.0 / +8.3
     - +18.1 / +5.6
   * - setup / hold, sign-off (ps)
     - +89.4 / +8.2
     - not run
   * - routed utilization, floorplan check
     - 44.1%
     - 45.1%
   * - router DRC markers
     - 0
     - 0

The slice's whole run passed every physical check (placement, grid,
routing, DRC, LVS, slack, clocks, electrical, parasitics, corners) and
failed bench, coverage, mutants, gatesim, power and IR, all because the
configuration gave no model for the commit unit's register files, which the
top's testbench needs around the slice.
Both macro models were then named in both partitions' configurations.

Both partitions came out under the 46% target, so the outline was sized
again from these areas (Design plan, section Partition sizes).

A second finding of this run was in the build: make deleted the synthesis
stamps as intermediate files, so the next call synthesized again and the
new netlist date wiped the level's layout.
The stamps are now kept, and a level restarts only when the content of its
netlist or constraints changes.
