033 Release 1.0
===============

``make -j 4 THREADS=4 release`` ran on commit 2921230 from a clean checkout
with an empty build and finished in 2 hours 5 minutes. It built both levels of
both revisions from RTL to GDS, ran the sign-off command on all four
configurations with the release bars, ran the project's own checks and the
checks across the hierarchy on each revision, and collected the hand-off views
of both revisions. Every step passed, and the make exited 0.

Every DEF and GDS came out byte for byte the same as those of run 032, so the
figures of the release runs equal the recorded ones. Commit 2921230 differs
from run 032's commits only in documents and run records.

Before it, the ECO revision's top, which run 032 left without a release run,
ran ``signoff run --release`` on run 032's build and passed with the same 31
checks and figures. It took 1 hour 40 minutes beside the clean release.

Release runs
------------

.. list-table:: Sign-off command with the release bars, run 033
   :header-rows: 1

   * - Figure
     - Base, partition
     - Base, top
     - ECO, partition
     - ECO, top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - not applicable
     - frozen, antenna, rebuilt, levels, faults
     - frozen, antenna, rebuilt, faults
     - antenna, rebuilt, levels, faults
     - antenna, rebuilt, faults
   * - period
     - 1,040 ps
     - 1,040 ps
     - 1,000 ps
     - 1,000 ps
   * - setup at SS, hold at FF
     - +40.5 ps, +14.9 ps
     - +47.1 ps, +14.6 ps
     - +7.7 ps, +15.0 ps
     - +22.1 ps, +14.6 ps
   * - power on the workload, TT
     - 39.0 mW
     - 180.6 mW with the partitions
     - 39.9 mW
     - 184.8 mW with the partitions

The partition runs took 35 minutes each and the top runs 75 minutes, which
the deck's 4,468 s decide. The report lines of the base top::

    PASS  drc          3 of 3 items passed, 4468 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prutah_sync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks
------------------------

.. list-table:: Checks of the same make
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - flat setup at SS, whole block
     - +32.88 ps, TNS 0
     - +5.36 ps, TNS 0
   * - flat hold at FF, whole block
     - +16.67 ps, TNS 0
     - +16.67 ps, TNS 0
   * - SLVT share, block
     - 2.62%
     - 2.65%
   * - static IR drop of both levels, VDD and VSS
     - 0.99%, 0.94%
     - 1.02%, 0.97%
   * - plain channels
     - 5.040, 9.960 and 5.000 um
     - the same
   * - routed partition utilization
     - 53.76%
     - the same

The scan shift of all 24 chains, the four-state runs on the RTL and the placed
netlist, the floorplan check and the ECO's change counts passed as well.

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` wrote ten views a level into
``build/handoff/base`` and ``build/handoff/eco``, each folder with a manifest
of SHA-256 checksums. The streams' checksums begin as follows.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``sync_chain.gds``
     - ``prutah_sync.gds``
   * - base
     - b5fab244a7585108
     - 13e26f7283695aac
   * - ECO
     - 954ad966506f356f
     - eb62315252a0fa0f

Further draws of the deck
-------------------------

The deck judges a random draw of windows in each run. After the release,
``signoff run --only drc --seed N`` drew other windows on the release build,
each run to its own folder. No draw found a marker outside the rules that
stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Draws, the release's and seeds
     - Windows a draw
     - Markers judged
     - Time a draw
   * - ``sync_chain``
     - release, 1, 2, 3
     - 46 of 228
     - 0
     - about 20 minutes on 2 cores
   * - ``sync_chain_eco``
     - release, 1
     - 46 of 228
     - 0
     - the same
   * - ``prutah_sync``
     - release, 1, 2
     - 216 of 1,080
     - 0
     - about 80 minutes on 3 cores
   * - ``prutah_sync_eco``
     - release, 1, 2
     - 216 of 1,080
     - 0
     - the same

The command does not say which windows it drew, so draws may overlap, and
part of each die was judged by none of them.

What the release leaves out
---------------------------

The deck judges a draw of windows in each run, 46 of the partition's 228 and
216 of the top's 1,080, and the further draws above leave part of each die
unjudged. The kit has no LVS deck, so the layout check traces
metal and vias to the cells' pins and extracts no device. Paths through the
SRAMs and the register file rest on typical-only timing views, and their power
and IR drop on the figures that the configurations give, so those figures are
estimates. The sign-off command's rtl check leaves 1,201 of the partition's 36,458
compare points and 281 of the top's 13,877 to 20,000 random cycles, and
compares with ``scan_en`` at 0. Run 034 then proved the same routed netlists
equal to the RTL with the equivalence checker. Glitch power is not counted, since the activity comes from a
run without cell delays.
