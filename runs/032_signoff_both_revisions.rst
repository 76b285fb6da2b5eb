032 Both revisions signed off from a clean checkout
===================================================

``make -j 4 release`` started on commit b1c43ab from a clean checkout and an
empty build, and made every layout of both revisions: the base revision's two
levels, the ECO round of each level, the ECO's final stages, views and GDS.
Every DEF and GDS came out byte for byte the same as those of run 031 and of
the ECO rounds made on that build. The release's sign-off runs then stopped at
once, since a release compares its figures with ``runs/signoff.csv`` and cannot
write it, while the top's figures had moved (run record 031) and the ECO
revision had none.

``make signoff`` with ``SIGNOFF_RECORD`` naming the three configurations whose
figures were new then ran on that build from commit 6a4af4b, whose changes
after b1c43ab touch no layout input, so no stage ran again. The two partitions
ran side by side, then the two tops, each after its partition, whose passing
run on the same GDS its levels check reads.

A first try at the release had also shown two faults of the make files, mended
before: the ECO's change counts ran in a make of their own, which built the
flow beside the parent's in the same folders, and in a parallel build the
partition's views were written before the routed partition existed.

Sign-off
--------

.. list-table:: Sign-off command, run 032
   :header-rows: 1

   * - Figure
     - Base, partition
     - Base, top
     - ECO, partition
     - ECO, top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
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
   * - clock skew at the level's registers
     - 23.9 ps
     - 37.2 ps
     - 23.9 ps
     - 37.2 ps
   * - power on the workload
     - 39.0 mW
     - 180.6 mW with the four partitions
     - 39.9 mW
     - 184.8 mW with the four partitions
   * - static IR drop, worst rail
     - 0.28%
     - 0.73%
     - 0.29%
     - 0.75%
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
   * - frozen against the base's routed DEF
     - not applicable
     - not applicable
     - 6 of 6 kept; 46 cells resized, 5 moved, 0 added, 104 nets routed again
     - 6 of 6 kept; 4 cells swapped, 0 moved, 0 added, 14 nets routed again

ECO round
---------

The ECO's rounds (run record 030) repeated exactly. Counted by
``scripts/eco_changes.py`` against each level's placed cells with taps,
without fill and macros:

.. list-table:: Round 1 at 1,000 ps (``runs/eco_rounds.csv``)
   :header-rows: 1

   * - Level
     - Placed cells
     - Added, resized, swapped
     - Moved
   * - partition, each of four copies
     - 49,466
     - 0, 10, 36 (0.09%)
     - 5 (0.01%)
   * - top
     - 33,758
     - 0, 0, 4 (0.01%)
     - 0
   * - block
     - 231,622
     - 0, 40, 148 (0.08%)
     - 20 (0.01%)

The whole block read flat (``make flat-timing`` on the base revision's
netlists under the ECO's constraints, then on the ECO's) went from -7.12 ps
of setup at SS (TNS -123.3 ps, the four partition copies) to +5.36 ps (TNS 0),
and kept +16.67 ps of hold at FF. That row stands in ``runs/eco_rounds.csv``
as level ``block``.

Timing by class
---------------

``make timing-classes`` read the final netlists and parasitics of the flow at
SS for setup and FF for hold, once with the base revision's constraints and
once with the ECO's (``build/eco/timing_classes``). Worst slack in ps of the
whole block read flat:

.. list-table::
   :header-rows: 1

   * - Class
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - FFT
     - +46.04
     - +16.67
     - +6.04
     - +16.67
   * - correlator
     - +32.88
     - +17.09
     - +5.42
     - +17.09
   * - coarse derotator
     - +34.51
     - +19.94
     - +7.68
     - +19.94
   * - combiner
     - +37.55
     - +18.90
     - +5.36
     - +18.89
   * - delay line
     - +267.89
     - +19.79
     - +227.89
     - +19.79
   * - output derotator
     - +46.01
     - +17.80
     - +6.01
     - +17.80
   * - estimator
     - +40.12
     - +19.45
     - +14.07
     - +19.45
   * - sample pipeline
     - +129.62
     - +17.37
     - +89.62
     - +17.37
   * - into the partitions
     - +202.60
     - +46.05
     - +162.58
     - +46.04
   * - out of the partitions
     - +284.08
     - +49.73
     - +244.11
     - +49.72
   * - SRAM and register-file inputs
     - +515.37
     - +17.85
     - +475.38
     - +17.84
   * - output ports
     - +162.31
     - +47.36
     - +122.01
     - +46.68

The worst ECO paths are the arithmetic of the partition's units, 21 to 27
cells deep: the correlator's magnitude (``square_q_odd[0]`` to
``magnitude_odd[22]``, +5.42 ps), the combiner's products and the FFT's
twiddle multiply. The edge, SRAM and port paths keep over 100 ps at setup.
Hold is nearly the same in both revisions, since the round added no hold
cell. The top alone on its partitions' views holds +14.07 ps of setup and
+12.94 ps of hold at 1,000 ps, and the partition alone +5.36 ps and +12.25 ps.
Endpoints of the flat block in each 5 ps bin from the worst slack up:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Endpoints in the twelve bins above it
   * - base setup, SS
     - +32.88 ps
     - 20 49 74 113 119 89 97 70 79 126 155 90
   * - base hold, FF
     - +16.67 ps
     - 7155 37221 24406 8931 4743 3853 2916 2362 1738 1525 1258 1138
   * - ECO setup, SS
     - +5.36 ps
     - 72 130 131 97 78 100 102 153 143 112 147 181
   * - ECO hold, FF
     - +16.67 ps
     - 7163 37216 24403 8927 4719 3879 2920 2359 1748 1525 1258 1139

The hold bins hold mostly the scan inputs of the registers, which the
functional mode times with ``scan_en`` at 0. A further ECO round at a shorter
period would start from the partition's arithmetic, where 72 endpoints lie
within 5 ps of the worst.

What else ran
-------------

The project's own checks passed in the same make: the scan shift of all 24
chains and the four-state runs on the placed netlists, which the ECO keeps, the
floorplan check, the ECO's change counts, and on each revision the flat timing
and the targets across the hierarchy.

.. list-table:: Checks across the hierarchy, run 032
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - flat setup at SS, whole block
     - +32.88 ps (TNS 0)
     - +5.36 ps (TNS 0)
   * - flat hold at FF, whole block
     - +16.67 ps (TNS 0)
     - +16.67 ps (TNS 0)
   * - mean clock arrival, partitions less top, SS
     - +6.5 ps
     - +6.5 ps
   * - skew over all sinks of ``clk``, SS
     - 89.0 ps
     - 89.1 ps
   * - IR drop of both levels added, VDD and VSS
     - 0.99%, 0.94%
     - 1.02%, 0.97%
   * - SLVT share, partition, top, block
     - 2.26%, 4.73%, 2.62%
     - 2.30%, 4.74%, 2.65%
   * - routed partition utilization
     - 53.76%
     - 53.76%
   * - widest plain channel
     - 9.960 um
     - 9.960 um

``make handoff-base`` and ``make handoff-eco`` then collected the hand-off
views of both revisions from the same build.

Release runs
------------

With the figures committed (commit 7384e0d), ``signoff run --release`` ran on
each configuration on the same build, all four side by side, each to its own
folder (``build/signoff/release_*``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict with the release bars
   * - ``signoff/sync_chain.toml``
     - SIGNOFF PASS, 29 checks, record within 2%
   * - ``signoff/sync_chain_eco.toml``
     - SIGNOFF PASS, 30 checks, record within 2%
   * - ``signoff/prutah_sync.toml``
     - SIGNOFF PASS, 30 checks, record within 2%
   * - ``signoff/prutah_sync_eco.toml``
     - stopped unfinished after 16 of its checks had passed, to end the session
       between runs; not judged

The ECO revision's top passed its release run on the same build afterwards,
and ``make release`` ran whole from a clean checkout in run 033. The sign-off
command's deck judges 216 of the top's 1,080 windows in each run.
