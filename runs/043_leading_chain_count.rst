043 The leading chain's pair count and release 1.4
==================================================

Run 043 is a development build at four threads on commit be1d02a, signed off
level by level with ``--record``, and then ``make -j 4 THREADS=4 release`` on
commit 60ec05b from a clean checkout with an empty build. The sequencer's windows and the payload hold's limit now count the
leading chain's pairs with a count of two bits a chain of the pairs that each
chain stands behind it, saturating at three (commit 6d7a54e). The one bit a
chain that it replaces could not hold a chain two pairs behind, which comes
when one chain leads chain zero by a cycle while another lags it. The
sequencer bench's run ``lead_and_lag`` fails on the RTL before the change and
passes on it (``tb/README.rst``, section Sequencer bench).

The partition was rebuilt from the same inputs as release 1.3, and its final
GDS equals release 1.3's in both revisions. The top was synthesized and laid
out again from the new RTL, and the 1.0 GHz round was made again on it. Two
changes to the top's flow came out of the first layout.

The balance of the tree
-----------------------

The new netlist placed the top's registers differently, and the tree builder
gave them a tree that arrived 5.8 ps before the partitions' registers at SS,
where the balance aims at 30 ps. For the first time the partitions' branches
had to be delayed. The balance put one ``BUFx4_ASAP7_75t_R`` at the centre
before both partition branch buffers. It drove their 190 um of wire and
stepped 119 ps, which left the gap wider, so the balance took it out again::

    clock: partitions less top -5.8 ps at SS before balancing, aiming at 30.0
    clock: 0 balance buffers of about 119.1 ps each, partitions less top -5.8 ps at SS
    ports: partitions less top -27.5 ps at SS and -9.9 ps at FF, clk port budgets tightened by 27.5 ps for setup and 9.9 ps for hold
    [INFO RSZ-0032] Inserted 2740 hold buffers.

With the clk ports 27.5 ps apart, the global-route repair padded 675 ends,
mostly the sample pipeline's output registers behind the partitions. Commit
513a9ec puts a buffer beside each partition branch buffer instead, so that
each delays one branch::

    clock: 1 balance buffers of about 32.0 ps each, partitions less top 26.1 ps at SS
    ports: partitions less top 5.3 ps at SS and 6.5 ps at FF, clk port budgets tightened by 5.3 ps for setup and 6.5 ps for hold

The top's own tree
------------------

The tree of the top's registers itself came out wider than release 1.3's.
Release 1.3's top, rebuilt here from commit 010c71d at four threads, gave its
final GDS byte for byte, so the difference comes from the new netlist and not
from the machine. The tree builder made 87 leaves of 45 registers on average
where release 1.3 had 109 of 36, placed the root 28 um west of the centre, and
left the east half about 45 ps after the west half. It reported a skew of
82.1 ps against release 1.3's 66.1 ps, both over its limit of 30 ps. The
global-route stage's hold repair then padded 456 ends inside the top, the
worst at ``u_estimator.read_tag[1][4]`` by 63 ps, with 1,531 buffers, where
release 1.3 needed 130.

.. list-table:: Arrival of ``clk`` at the top's registers in the final stage, SS
   :header-rows: 1

   * - Layout
     - Mean
     - Range
     - Spread
   * - release 1.3, rebuilt
     - 513.2 ps
     - 489.0 to 535.1 ps
     - 46.1 ps
   * - run 043
     - 545.4 ps
     - 501.4 to 580.2 ps
     - 78.8 ps

A try that ran ``repair_clock_tree -no_timing`` after the tree changed no
clock cell, and it was dropped. No other change to the tree was tried, so the
top keeps about 1,350 more hold buffers than release 1.3, 0.2% of the block's
cell area. That stays open.

The 1.0 GHz round
-----------------

The round's last pass meets the crosstalk bound on its routed wires. On the
new top, that pass's setup repair reached 0.09 ps with 2.3 ps of TNS left at
four outputs, and its buffering step then sized 1,844 cells and added 1,165
buffers. The round changed 3,164 of 33,410 cells (9.47%, limit 4%) and moved
344 (1.03%, limit 1%), and ``make eco-changes`` failed. Commit be1d02a has
that repair take only the steps that change a few cells at a time
(``-few_cells``), in the top's round alone. The round then changed 225 cells
and moved 83. The flow's bound stood at -1.00 ps before its third pass, which
met it, and the round's own figures after the route put it at +2.9 ps.

.. list-table:: The rounds of run 043, in ps and cells
   :header-rows: 1

   * - Level
     - Setup WNS and TNS before
     - Setup WNS and TNS after
     - Hold WNS before and after
     - Added, resized, swapped, moved
   * - partition
     - -24.4 and -663.7
     - +4.4 and 0.0
     - +6.2 and +6.2
     - 0, 36, 166, 6 of 44,930
   * - top, first try
     - -17.7 and -31.3
     - +13.7 and 0.0
     - +7.4 and +8.7
     - 1,166, 1,175, 823, 344 of 33,410
   * - top
     - -17.7 and -31.3
     - +5.3 and 0.0
     - +7.4 and +8.6
     - 0, 205, 20, 83 of 33,410

The mutant draw at a release
----------------------------

The new count moved the top's mutant draw. Mutant 1 now lies in the count
itself, bit 0 of chain 2's ``pairs_behind`` stuck at 0, and only the
sequencer bench's ``lead_and_lag`` catches it. The check of ``make ci`` on
be1d02a caught 27 of 30, but the design's own bench, which alone counts at a
release, caught 25 where 26 are required, since mutant 25 of the draw, bit 5
of the sampled idle energy stuck at 1, also fell to the sequencer bench alone::

    all: 83.3% by the design's own bench alone, which is what binds at a release

The locked bench gives no chain its own valid pattern outside its scenarios,
so no run of it can reach mutant 1. Its run ``boundaries`` now takes the case
``boundaries_hold``, the case ``boundaries`` unchanged followed by a packet fed
at full rate whose payload holds the hold's energy at 3,839, 12 units above
the end level of 3,827 and 12 below the 3,851 that the mutant's background
gives, and then by the half-sample packet again, so that the store is still
read back on a packet whose H1 and H2 differ in slope (commit 62a5eaf). A
first form that gave the run ``workload`` this case was dropped, since it took
the workload's noisy full-rate packet and changed the power window. The check
on the new run caught 26 of 30 by the design's own bench and 27 with the
extra benches, no catch lost against the check of ``make ci``, and a copy of
the RTL with that bit forced failed the run in both simulators. The 1.0 GHz
configuration lacked the sequencer bench's run ``hold_threshold`` since
release 1.3 and now runs it too (commit f3e1f79). The record runs of the tops
ran before these two commits. Their recorded figures do not depend on them.

Results
-------

.. list-table:: Sign-off runs with ``--record`` on the build of be1d02a, and with the release bars on 60ec05b
   :header-rows: 1

   * - Figure
     - Base, partition
     - Base, top
     - ECO, partition
     - ECO, top
   * - verdict with ``--record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - verdict with the release bars
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, hold at FF
     - +20.8 ps, +5.1 ps
     - +47.3 ps, +2.1 ps
     - +9.2 ps, +5.0 ps
     - +13.9 ps, +2.2 ps
   * - clock skew, slew at TT
     - 24.1 ps, 52.8 ps
     - 82.2 ps, 53.3 ps
     - 24.1 ps, 52.8 ps
     - 81.9 ps, 53.3 ps
   * - power on the workload, TT
     - 38.32 mW
     - 177.84 mW with the partitions
     - 39.21 mW
     - 182.08 mW with the partitions
   * - clock network power
     - 3.26 mW
     - 1.90 mW
     - 3.38 mW
     - 1.97 mW
   * - mutants caught by the own bench at the release, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20

The partition's sign-off figures equal release 1.3's. The top's worst hold at
sign-off lies at ``u_estimator.g_store[0].u_sram.u_macro/wd_in[6]``, 2.1 ps,
where the flow's extraction gave the top 7.4 ps. Its ``clk`` port registers lie
within 47.4 ps of the mean at SS, against 52 ps allowed.

.. list-table:: Release 1.3 and run 043, top
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Run 043
   * - hold buffers, tree, global route and route stages
     - 1,261, 262 and 46
     - 1,275, 1,629 and 13
   * - cells with taps, final
     - 31,471
     - 33,410
   * - setup and hold, flow, base
     - +28.8 and +7.6 ps
     - +22.3 and +7.4 ps
   * - setup and hold, flow, ECO
     - +9.7 and +8.0 ps
     - +5.3 and +8.6 ps
   * - flat setup and hold, base
     - +16.36 and +6.23 ps
     - +16.36 and +6.23 ps
   * - flat setup and hold, ECO
     - +4.54 and +6.21 ps
     - +4.54 and +6.21 ps
   * - crosstalk bound, setup, partition, top and flat, base
     - +16.52, +5.82 and +5.82 ps
     - +16.52, +24.00 and +11.48 ps
   * - crosstalk bound, hold, partition, top and flat, base
     - +3.53, +2.72 and +2.72 ps
     - +3.53, +3.11 and +3.11 ps
   * - crosstalk bound, setup, partition, top and flat, ECO
     - +3.03, +4.70 and +3.03 ps
     - +3.03, +3.09 and +3.03 ps
   * - crosstalk bound, hold, partition, top and flat, ECO
     - +3.52, +2.70 and +2.70 ps
     - +3.52, +3.09 and +3.09 ps
   * - SLVT share, top, base and ECO
     - 2.74% and 2.94%
     - 4.85% and 4.99%
   * - static IR drop of both levels, base, VDD and VSS
     - 1.30% and 1.59%
     - 1.26% and 1.51%

The release make on 60ec05b ran from a clean checkout with an empty build in
7,178 s and ended with exit 0. The final GDS of both levels in both
revisions equals the development build's, and every sign-off figure of the
release runs equals the record's. The checks across the hierarchy passed on
both revisions with the figures above, and ``make handoff-base`` and ``make
handoff-eco`` wrote ten views a level. ``runs/releases.csv`` holds the
streams' checksums. ::

    SIGNOFF PASS sync_chain: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sync_chain_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS prutah_sync: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS prutah_sync_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Revision
     - ``sync_chain.gds``
     - ``prutah_sync.gds``
   * - base
     - 79e1700c3fdec2ef
     - 35f41264c51f3c55
   * - ECO
     - 5287dd0ef6ebe14e
     - 6b930594d549602f

CI on 60ec05b passed in 11 minutes 48 seconds from a clean clone with an empty
home folder, beside the release make's layouts.

What failed or went unchecked
-----------------------------

The first layout's balance and the first 1.0 GHz round failed as above and
were mended before the record. The top's tree stays wider than release
1.3's, with about 1,350 more hold buffers, and only one try at it was made.
The top's hold at sign-off, 2.1 ps, and its ``clk`` port skew, 47.4 of 52 ps,
leave little margin. Mutant 1 of the top's draw is caught by the sequencer
bench alone. The DRC deck judged only its random draw of windows in each run.
The crosstalk bound is the project's analysis, taken on the development
build, not a sign-off check. The power between packets, the hold losses and
the coupling report were not taken again on these layouts.
