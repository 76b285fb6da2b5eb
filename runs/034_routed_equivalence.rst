034 Equivalence of the routed netlists
======================================

The sign-off command's rtl check compares each level's final netlist with the
RTL, but not as a full proof: in runs 032 and 033 it left 1,201 of the
partition's 36,458 compare points and 281 of the top's 13,877 to 20,000 random
cycles. The flow's own proof covered only the placed partition, before the
clock tree, the hold buffers and the ECO.

Four targets now prove the routed netlists of both levels and both revisions
against the RTL with the equivalence checker, with ``scan_en`` held at 0 and
the scan outputs taken off both sides. The partition runs the two jobs of the
placed proof on ``final.v``. The top runs one job, registers free, against a
reference of its RTL in which ``sync_chain`` is a black box, so the four
partitions are compared at their pins. Fill and tap cells are ignored, which
the placed netlist did not hold. ``make signoff`` runs all four with its own
checks from commit 64bc13a on.

They ran on commit 64bc13a in run 032's build, whose layouts are byte for byte
those of release 1.0 (run record 033), at four threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Jobs
     - Result
     - Boxes compared at their pins
     - Fill and tap cells ignored
   * - ``equiv-final-sync_chain``
     - base partition, ``final.v``
     - register by register 20 s, registers free 23 s
     - equivalent
     - 4 SRAMs and register files
     - 247,816
   * - ``equiv-eco-sync_chain``
     - ECO partition, ``final.v``
     - register by register 21 s, registers free 25 s
     - equivalent
     - 4
     - 247,815
   * - ``equiv-final-prutah_sync``
     - base top, ``final.v``
     - registers free 17 s
     - equivalent
     - 4 SRAMs and 4 partitions
     - 337,829
   * - ``equiv-eco-prutah_sync``
     - ECO top, ``final.v``
     - registers free 21 s
     - equivalent
     - 8
     - 337,829

Every job ended with exit 0. The top's jobs compared eight boxes at their pins
and left out only the 337,829 fill and tap cells. ``tools/README.rst``, section
Equivalence, gives the checker's verdict lines.

Each proof was seen to fail on a spoiled copy. With the first ``NAND2x1`` of
the routed partition made a ``NOR2x1`` (``u_coarse_derotator/_2181_``), the
register-by-register job ended with exit 2, naming the data of the register
``u_coarse_derotator.q_odd_3[0]`` as different. With the same spoil at the top
(``_23224_``), the top's job found the netlists different and ended with exit
1. Either fails the target, since only exit 0 passes. The spoiled copies were
made by ``awk`` in folders outside the repository and run with the jobs that
the targets write.

What these proofs leave out
---------------------------

The scan mode is not compared, since ``scan_en`` is held at 0; the scan shift
of all 24 chains in simulation covers it. At the top the control rule is off,
since the top has two clocks, so glitches that the netlist might add on clocks
and resets are not looked for there. The partitions' insides are proved by the
partition's own targets, and the SRAMs and register files are compared at
their pins only.
