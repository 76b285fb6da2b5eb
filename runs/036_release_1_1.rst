036 Release 1.1
===============

``make -j 4 THREADS=4 release`` ran on commit 3aac661 from a clean checkout
with an empty build and finished in 2 hours 5 minutes (7,501 s) with exit 0. It built both levels of both
revisions from RTL to GDS, ran the sign-off command on all four configurations
with the release bars, ran the project's own checks and the checks across the
hierarchy on each revision, and collected the hand-off views of both revisions.
Every step passed.

Every DEF and GDS came out byte for byte as in the build of run 035 after the
top was placed again (commit 5c2af6d), whose sign-off figures
``runs/signoff.csv`` holds. A first try on commit 68e8939 had been stopped
after it placed the top otherwise, which run record 035 explains.

Release runs
------------

.. list-table:: Sign-off command with the release bars, run 036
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
     - +26.4 ps, +7.3 ps
     - +86.3 ps, +2.1 ps
     - +10.3 ps, +7.3 ps
     - +46.3 ps, +6.8 ps
   * - clock network power, workload at TT
     - 3.30 mW
     - 1.90 mW
     - 3.43 mW
     - 1.98 mW
   * - power on the workload, TT
     - 38.32 mW
     - 177.59 mW with the partitions
     - 39.20 mW
     - 181.80 mW with the partitions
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
top runs took 75 minutes each, 4,480 and 4,516 s of it in the deck. ::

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
     - +19.68 ps, TNS 0
     - +5.53 ps, TNS 0
   * - flat hold at FF, whole block
     - +5.20 ps, TNS 0
     - +8.16 ps, TNS 0
   * - SLVT share, partition, top and block
     - 3.25%, 4.98%, 3.51%
     - 3.33%, 4.98%, 3.57%
   * - static IR drop of both levels, VDD and VSS
     - 1.33%, 1.55%
     - 1.39%, 1.59%
   * - plain channels, routed utilization
     - 7.536, 9.966, 7.500 um; 53.82%
     - the same
   * - ECO round's changes, partition and top
     -
     - 119 (0.27%) and 11 moved; 7 (0.02%) and 3 moved
   * - scan shift, four-state runs, routed netlists against the RTL
     - pass
     - pass

The crosstalk bound (``make crosstalk-bound``) ran on these layouts in the
stopped first try's build, whose layouts are the same. The base revision meets
it at every level. The ECO revision meets its hold part and misses its setup
part at 1,000 ps, which stays open in ``signoff/pending``::

    base  sync_chain   setup  SS  2   +19.69   +19.10   at least 0
    base  prutah_sync  setup  SS  2   +74.82    +9.46   at least 0
    base  flat         setup  SS  2   +19.68   +10.38   at least 0
    base  sync_chain   hold   FF  0    +6.50    +0.60   at least 0
    base  prutah_sync  hold   FF  0    +5.20    +0.57   at least 0
    base  flat         hold   FF  0    +5.20    +0.57   at least 0
    ECO   sync_chain   setup  SS  2    +5.53    -1.52   below 0
    ECO   prutah_sync  setup  SS  2   +34.82   -30.82   below 0
    ECO   flat         setup  SS  2    +5.53   -30.52   below 0
    ECO   sync_chain   hold   FF  0    +7.19    +0.83   at least 0
    ECO   prutah_sync  hold   FF  0    +8.19    +0.57   at least 0
    ECO   flat         hold   FF  0    +8.16    +0.57   at least 0

The ECO top's worst setup paths under the bound end at the partitions'
``coarse_step`` and ``derot_phase`` pins, whose nominal slack is 162 to 177 ps
and which the doubled coupling of the estimator's broadcast nets takes by 180
to 193 ps. The partition's end in the output derotator's multiplier.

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
     - 130dad8b5663157b
     - 6ed3e71fd96b330e
   * - ECO
     - a53002c68c43baa9
     - bd764678aa81c8b5

Release 1.0 against 1.1
-----------------------

.. list-table:: Power on the workload at TT, sign-off, mW (``make power-breakdown``)
   :header-rows: 1

   * - Group
     - 1.0 base
     - 1.1 base
     - 1.0 ECO
     - 1.1 ECO
   * - block clock network
     - 16.83
     - 15.12
     - 17.48
     - 15.71
   * - block registers
     - 46.72
     - 46.76
     - 48.40
     - 48.44
   * - block combinational logic
     - 11.08
     - 9.77
     - 11.34
     - 10.02
   * - of which hold buffers
     - 1.25 (22,562)
     - 0.21 (4,529)
     - 1.27 (22,562)
     - 0.21 (4,533)
   * - block SRAMs and register files
     - 105.94
     - 105.94
     - 107.62
     - 107.63
   * - block total
     - 180.56
     - 177.59
     - 184.85
     - 181.80

Failed or unchecked
-------------------

The top's clock network took 1.90 mW, 9.1% below release 1.0 where 10% was
aimed at, and the ECO revision misses setup under the crosstalk bound, both
listed in ``signoff/pending``. The DRC deck judged only its random draw of
windows. The block's power over an idle stretch between
packets was not measured: a bench of both routed netlists for it was being
written and had not finished, so it stays open in ``signoff/pending``.
