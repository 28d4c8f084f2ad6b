Freeze outline, partitions
==========================

The partitions were placed and routed on the outline sized for 46% (slices
63.072 x 204.12 um, commit unit 130.896 x 204.12 um), then each went through
a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - iwa_slice
     - iwa_commit
   * - setup / hold, flow (ps)
     - +73.4 / +11.1
     - +31.5 / +6.0
   * - setup / hold, sign-off (ps)
     - +94.1 / +9.7
     - SIGNOFF_COMMIT
   * - routed utilization, floorplan check
     - 46.1%
     - 45.5%
   * - global-route overflow at the end
     - 0
     - 0
   * - router DRC markers
     - 0
     - 0
   * - clock insertion at SS, flow (ps)
     - 187.0 to 217.1
     - 286.7 to 346.3

Setup improved against route-03 in both partitions, although the core
area fell by 4.3% and 2.0%.

The slice's whole run (``signoff run signoff/iwa_slice.toml``) passed 25
checks and failed three:

* gatesim: every run stops at the first clock edge on an RTL assertion of the
  top (``iwa_ingress.sv`` line 238), because sign-off starts the netlist
  runs from random and all-ones states, and a reset that passes through a
  register is still random at that edge. The RTL runs start from zeros and
  pass.
* mutants: 25 of 30 caught in the slice's draw (85 needed); the survivors
  are in the memory-path tracker (a stored slot bit, a stored line bit, a
  stored port bit, and the allocation term of the revoke match) and the
  notice queue's lookup compare.
* record: ``runs/signoff.csv`` has no row yet.
