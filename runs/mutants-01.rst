Second draw of mutants on the metal revision
============================================

This run repeats the second draw of mutants on the metal revision's RTL
(``--seed 2``, not a sign-off setting) on the build of run signoff-06, at
commit ``69ef965`` (release 1.2).
It is ``signoff run signoff/iwa.toml -D revision=metal --only mutants
--seed 2 -j 4``, which took 564 s.
The first draw with this seed, made before commit ``77ae9bd`` (release
1.1), had left 5 of 30 alive, and the testbench's run mutant_cases and its
egress check at the transfer edge were written for four of them.

Result
------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 564 s
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survived
   * - sources before ``77ae9bd``
     - 25 of 30
     - 5
   * - release 1.2's sources (this run)
     - 28 of 30
     - 2

The draw differs from the first in a few mutants, because the RTL of the
ready outputs and of the bridge changed in release 1.2.
The line slot address bit (``line_onehot[1]`` stuck at 0) is drawn again
and is now caught by the testbench's runs.

Survivors
---------

* ``iwa_commit_entry.sv`` line 51, the ``header_seen`` term stuck at 1 in
  port 2's slot 23.
  The ingress writes a slot's header and its first beat in the same cycle,
  so ``header_seen`` and ``first_seen`` never differ at an edge, and the
  ready term that they form is the same.
  This is the survivor of the first draw.
* ``iwa_clock_gate.sv`` line 9, the clock inverted at the clock gate of the
  decision fields (``tracker`` and ``gen``) of port 1's slot 14 in the
  commit unit.
  The gate then captures the fields at the falling edge before the rising
  edge at which it would capture them, from the same inputs.
  The entry's revoke match reads them only with ``decided`` set, which is
  registered on the ungated clock at that rising edge.
  The port's head copies (``head_slice``, ``head_mt_index``, ``head_gen``)
  sample them at every edge, but the copy taken at that edge is replaced
  before ``head_ready``, which lags ``decided`` by one cycle, lets the line
  start, so no port sees the half cycle.

Both survivors are argued from the RTL, and no equivalence proof was run on
either.
No test was added for them.
