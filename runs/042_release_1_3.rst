042 Release 1.3
===============

``make -j 4 THREADS=4 release`` ran on commit 218e676 from a clean checkout
with an empty build in 3 hours 15 minutes (11,705 s). It built both levels of
both revisions from RTL to GDS, and every sign-off run passed with the release
bars. The project's own checks passed, and so did the checks across the
hierarchy of the ECO revision. In those of the base revision two targets, the
SLVT share and the channel widths, were never made, so the make ended with
exit 2 before the hand-off views. Commit d892572 mends the make and changes
nothing that a layout, a bench or a sign-off run reads. In the same build, the
make of d892572 then found every layout stage up to date, ran the checks
across the hierarchy of both revisions and collected the hand-off views of
both. Every step passed. Release 1.3 is commit d892572. A whole ``make
release`` of it from a clean checkout has not been run.

The machine ran other work beside the first hour of the make, the try below
and a CI run, so its time is longer than release 1.2's.

Release 1.3 carries the work of runs 039 to 041 and the sequencer bench's run
``hold_threshold``. Its layouts are those of run 041. The flow's reports of
the top and of both rounds gave run 041's figures to the tenth of a
picosecond and the cell, the sign-off's slack, power, coverage and mutant
figures below equal run 041's, and the crosstalk bound taken on the same
layouts equals run 041's in every row.

The failed hierarchy step
-------------------------

::

    mv: cannot stat 'build/prutah_sync/views/views.stamp.new': No such file or directory
    make[3]: *** [flow/top.mk:41: build/prutah_sync/views/views.stamp] Error 1
    make[3]: Target 'slvt-share' not remade because of errors.
    make[3]: Target 'channel-widths' not remade because of errors.

The flat timing and the hierarchy targets run side by side, the second in a
make of its own. Commit 83341ce had given the final netlists, parasitics and
DEFs a rule from the final databases (below), so both makes walked the layout
stamps, and both ran the stamp of the top's partition views at once. One of
them moved the new stamp into place before the other could. Commit d892572
takes those rules out again, and makes the flat timing that the top's round
reads in a make of its own once both final databases stand, as the flat
timing of the hierarchy step always was.

Tries before the release
------------------------

The first try, on commit f50d311, stopped within a minute::

    make[1]: *** No rule to make target 'build/flat_timing/SS/summary.txt', needed by 'build/flat_timing/flat_clock.rpt'.  Stop.

Since commit 92638a9 the top's 1.0 GHz round reads the base revision's flat
timing, which reads the final netlists and parasitics that the final stage
writes beside its database. Make had no rule for those files, so a build
without them could not reach the round. The development build of run 041 had
them from its earlier stages and never showed it. Commit 83341ce made the
final databases their makers, which led to the failure above.

The second try, on commit 83341ce, built every layout and reached the sign-off
runs of the partitions. It was stopped there, since the sequencer bench had
gained ``hold_threshold`` in the meantime (commit 218e676) and the release
should carry it. Its final DEF, GDS and netlist of both levels in both
revisions and the top's SPEF are byte for byte those of the release, and the crosstalk
bound was taken on them (``make crosstalk-bound``, ``make
crosstalk-bound-eco``). A first start on commit 218e676 was stopped by mistake
at the flat timing together with that try, and the release was started again
from an empty build.

.. list-table:: Crosstalk bound on the layouts of the second try, equal to run 041's
   :header-rows: 1

   * - Check
     - Partition
     - Top
     - Flat
   * - setup at SS, coupling doubled, base
     - +16.52 ps
     - +5.82 ps
     - +5.82 ps
   * - hold at FF, coupling removed, base
     - +3.53 ps
     - +2.72 ps
     - +2.72 ps
   * - setup at SS, coupling doubled, ECO at 1,000 ps
     - +3.03 ps
     - +4.70 ps
     - +3.03 ps
   * - hold at FF, coupling removed, ECO
     - +3.52 ps
     - +2.70 ps
     - +2.70 ps

The new bench run
-----------------

The top's mutant check on the estimator of commit dd718b0 left mutant 25 of
the whole draw alive. It forces bit 5 of the estimator's sampled idle energy
to 1, which raises the payload hold's background by up to 32 and its end level
by up to 24, and no bench brought a payload's energy that close to the end
level. The sequencer bench's run ``hold_threshold`` drives seven noiseless
packets whose energy the bench computes exactly, with payloads a few units
above and below the end level, and fails on that mutant (``tb/README.rst``,
section Sequencer bench). The run found the specification silent on how a
negative component and the two quotients are rounded. Commit 1b81e1b states
what the design has always done, and the bench judges it.

Release runs
------------

.. list-table:: Sign-off command with the release bars, run 042
   :header-rows: 1

   * - Figure
     - Base, partition
     - Base, top
     - ECO, partition
     - ECO, top
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - period
     - 1,040 ps
     - 1,040 ps
     - 1,000 ps
     - 1,000 ps
   * - setup at SS, hold at FF
     - +20.8 ps, +5.1 ps
     - +38.1 ps, +6.8 ps
     - +9.2 ps, +5.0 ps
     - +16.7 ps, +7.2 ps
   * - clock network power, workload at TT
     - 3.26 mW
     - 1.91 mW
     - 3.38 mW
     - 1.99 mW
   * - power on the workload, TT
     - 38.32 mW
     - 177.72 mW with the partitions
     - 39.21 mW
     - 181.95 mW with the partitions
   * - coverage, lines and branches
     - 100%, 100%
     - 99.88%, 99.85%
     - 100%, 100%
     - 99.88%, 99.85%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20

At a release the mutant check counts the design's own bench alone. Its
survivors at the top are 11, 12, 25 and 28 of the whole draw and 93 and 99 of
the control draw. The sequencer bench, an extra bench, catches 25, and the
check of ``make ci`` counted 27 of 30 with it (``tb/README.rst``, section
Mutants). The deck judged 46 of the partition's 228 windows and 216 of the
top's 1,080 in each run and found nothing outside the rules that stock blocks
break too. It took 2,694 and 2,826 s at the partitions and 6,131 and 6,219 s
at the tops. ::

    SIGNOFF PASS sync_chain: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sync_chain_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS prutah_sync: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS prutah_sync_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own checks
------------------------

.. list-table:: Checks of the release make, and of the hierarchy step made again with d892572
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - flat setup at SS, whole block
     - +16.36 ps, TNS 0
     - +4.54 ps, TNS 0
   * - flat hold at FF, whole block
     - +6.23 ps, TNS 0
     - +6.21 ps, TNS 0
   * - SLVT share, partition, top and block
     - 2.76%, 2.74%, 2.75%
     - 2.91%, 2.94%, 2.91%
   * - static IR drop of both levels, VDD and VSS
     - 1.30%, 1.59%
     - 1.35%, 1.64%
   * - plain channels, routed utilization
     - 7.536, 9.966, 7.500 um; 54.07%
     - the same
   * - ECO round's changes, partition and top
     -
     - 202 (0.45%) and 6 moved; 341 (1.08%) and 46 moved
   * - scan shift, 4 chains of the partition and 20 of the top
     - pass
     - the placed netlists, which the rounds keep
   * - four-state runs on the RTL and the placed netlist, 6,114 cycles
     - pass
     -
   * - routed netlists against the RTL, pins against the tables
     - pass
     - pass

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` wrote ten views a level into
``build/handoff/base`` and ``build/handoff/eco``, each with a manifest of
SHA-256 checksums. ``runs/releases.csv`` holds the streams' checksums.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``sync_chain.gds``
     - ``prutah_sync.gds``
   * - base
     - 79e1700c3fdec2ef
     - 194ae79a9a95472e
   * - ECO
     - 5287dd0ef6ebe14e
     - 935efe870d19f25a

Failed or unchecked
-------------------

The make of d892572 was not run whole from a clean checkout, so its order of
work in a clean build stands unchecked. The DRC deck judged only its random
draw of windows in each run, so part of each die is judged by none. The crosstalk bound is the project's analysis,
taken on the layouts of the second try, not a sign-off check, and did not run
in this make. The power between packets, the hold losses and the coupling
report were not taken again on these layouts.
