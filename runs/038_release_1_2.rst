038 Release 1.2
===============

``make -j 4 THREADS=4 release`` ran on commit df458e5 from a clean checkout
with an empty build and finished in 2 hours 9 minutes (7,744 s) with exit 0. It built both
levels of both revisions from RTL to GDS, ran the sign-off command on all four
configurations with the release bars, ran the project's own checks and the
checks across the hierarchy on each revision, and collected the hand-off views
of both revisions. Every step passed.

Every DEF and GDS came out byte for byte as in the development build of run
037, whose sign-off runs wrote ``runs/signoff.csv`` and on which the crosstalk
bound, the coupling, the hold losses and the power between packets were taken
(run record 037).

Release runs
------------

.. list-table:: Sign-off command with the release bars, run 038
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
   * - period
     - 1,040 ps
     - 1,040 ps
     - 1,000 ps
     - 1,000 ps
   * - setup at SS, hold at FF
     - +29.0 ps, +6.6 ps
     - +67.8 ps, +6.1 ps
     - +9.6 ps, +6.6 ps
     - +27.6 ps, +7.3 ps
   * - clock network power, workload at TT
     - 3.30 mW
     - 1.86 mW
     - 3.43 mW
     - 1.93 mW
   * - power on the workload, TT
     - 38.32 mW
     - 177.57 mW with the partitions
     - 39.20 mW
     - 181.78 mW with the partitions
   * - coverage, lines and branches
     - 100%, 100%
     - 99.9%, 99.8%
     - 100%, 100%
     - 99.9%, 99.8%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 17 of 20

The deck judged 46 of the partition's 228 windows and 216 of the top's 1,080 in
each run and found nothing outside the rules that stock blocks break too. The
deck took 1,719 and 1,776 s at the partitions and 4,106 and 4,194 s at the
tops. ::

    SIGNOFF PASS sync_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sync_chain_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prutah_sync: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS prutah_sync_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks
------------------------

.. list-table:: Checks of the same make
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - flat setup at SS, whole block
     - +23.08 ps, TNS 0
     - +5.26 ps, TNS 0
   * - flat hold at FF, whole block
     - +5.29 ps, TNS 0
     - +7.09 ps, TNS 0
   * - SLVT share, partition, top and block
     - 3.38%, 6.21%, 3.80%
     - 3.49%, 6.22%, 3.89%
   * - static IR drop of both levels, VDD and VSS
     - 1.42%, 1.54%
     - 1.47%, 1.59%
   * - plain channels, routed utilization
     - 7.536, 9.966, 7.500 um; 53.82%
     - the same
   * - ECO round's changes, partition and top
     -
     - 110 (0.25%) and 8 moved; 20 (0.07%) and 2 moved
   * - scan shift, four-state runs, routed netlists against the RTL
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
     - b171f0422e616680
     - 6264056e34317cdd
   * - ECO
     - 1c9528e7d8d579d3
     - a6b54470d95aa5d0

Failed or unchecked
-------------------

The DRC deck judged only its random draw of windows in each run, so part of
each die is judged by none. The crosstalk bound, the coupling report, the hold
losses and the power between packets are the project's analyses, taken on run
037's build, whose layouts this run repeats; they are not sign-off checks and
did not run in this make.
