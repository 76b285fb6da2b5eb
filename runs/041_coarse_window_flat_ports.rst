041 The four-cycle coarse window and the top's ports timed against the whole block
===================================================================================

Run 041 is a development build at four threads in one build folder on a new
machine. The partition was rebuilt from the same inputs as in runs 039 and
040, and its flow and sign-off gave run 040's figures again. The joint
estimator now waits four cycles for the other chains' end-of-field flags
(commit dd718b0), and the top was synthesized and laid out again from that
RTL, with three changes to its flow that close the flat timing of the whole
block (commits ece4848 and 92638a9). The 1.0 GHz round of the top was made
again on the new layout. Each level and revision was then signed off with
``--record``.

The coarse window
-----------------

A chain reached one sample after another ends the field a pair later when
that sample begins the next pair, a gap of chain zero between the pairs adds a
cycle, and a leading and a lagging chain add two, so one field's flags can
come four cycles apart. The estimator held each product for two cycles and
counted later flags in ``IGNORED``. It now holds the products four cycles,
starts the CORDIC four cycles after the first flag and ignores only later
flags. The chain lag bench's new run ``lead_lag_spread`` drives chain 1 one
cycle ahead of chain zero and chain 2 one behind, with chain 2 reached a
sample after chain 1, twelve packets a seed.

.. list-table::
   :header-rows: 1

   * - Bench
     - Estimator of commit 61c5409
     - Estimator of commit dd718b0
   * - ``lead_lag_spread``, seeds 1 to 8
     - fails every seed, ``IGNORED`` 6 to 9 of 12 packets, 3 to 6 coarse
       steps from chain 1 alone
     - passes every seed, ``IGNORED`` 0, coarse loop 27 or 28 cycles
   * - locked ``joint_estimator_tb``, seed 1
     - fails 15 of 301 checks
     - passes
   * - locked ``register_ring_tb``, seeds 1 to 13
     - passes
     - passes
   * - locked top-level bench, twelve runs
     - passes, coarse loop 25 to 26 cycles
     - passes, coarse loop 27 to 28 cycles

The detection mask's patch no longer fits the estimator, and it stays in the
tree at commit 61c5409 with its bench, outside the build and CI.

The first layout
----------------

The top laid out from the new RTL with run 040's flow met every flat figure
but the crosstalk bound.

::

    clock: partitions less top 45.0 ps at SS before balancing, aiming at 30.0
    clock: 2 balance buffers of about 33.2 ps each, partitions less top -19.6 ps at SS

    flat SS clk   top 3934 sinks mean 544.2 ps, partitions together 47816 sinks mean 499.8 ps
    flat crosstalk bound, setup at SS   -49.56 ps at est_timing[3], out1_i[4] -3.93 ps

The tree stage's balance measured the step of one buffer, and then added a
second in the same direction although the first had already passed the aim,
so the top's registers ended 44 ps after the partitions' in the flat analysis.
The ports' budgets count from the mean clock arrival at the registers, which
the top alone takes over its own registers and the flat analysis over all of
them, nine in ten of them in the partitions. The flat reference therefore
stood 41 ps before the top's, and the east outputs lost that much under the
doubled coupling, where the top alone met the bound. In run 040 the same
offset stood the other way, and the flat analysis lost it at the west inputs
and at the ``scan_out`` hold. That analysis is right for an integrator, who
times the block's ports against all of its registers, so the flow was changed
and not the analysis.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Cause
     - Mend
   * - The balance kept a buffer that overshot its aim and added more.
     - One that leaves the gap wider than it found it is taken out again, and
       more follow only while the gap keeps its sign.
   * - The repairs timed the ports against the top's mean alone.
     - Each clk port's budget is tightened, for setup and hold alike, by the
       difference of the two means while the tree, global-route and route
       stages repair, and set back after. The 1.0 GHz round takes the
       difference from the base revision's flat timing.
   * - Chain 2 and 3's input registers stood in the spine about 170 um from
       their ports, behind an input buffer and two inverters.
     - They are fenced at the west end of the spine beside their pins with
       their port buffers, so that the long wire lies between two registers.

The partitions' views give their registers' mean as the middle of the
shortest and longest tree path, which lay 14.5 ps (SS) and 9.2 ps (FF) after
the mean that the flat analysis found on this layout. The tree and route
stages therefore tighten by the size of the difference, whatever its sign, and
the 1.0 GHz round reads the flat one. The global route reads the top's tree
about 40 ps later against the partitions' than both the tree stage and the
extraction, so that stage keeps the tree stage's figures.

Two trials that failed
----------------------

The first trial also fenced the output registers of chains 0 and 1 at the east
end of the spine, and its global-route stage tightened the ports by that
stage's own reading, 38.1 ps. The repair then rebuilt 98 paths to the ``est_*``
outputs (373 buffers, 3,322 resized cells), and the detailed router left 5,415
violations after three calls, most of them on M6 beside SRAM 3's pin channel.
With the tree stage's figures at global route, the second trial's router still
left 16 violations after a first call of twelve minutes, in the same place, and
was stopped. Without the east fence the route closed in one call.

The first 1.0 GHz round tightened the ports by the views' difference, 0.3 ps
for setup, and the flat crosstalk bound missed by 9.65 ps at ``est_timing[6]``
and 1.83 ps at ``out0_q[14]``. With the flat difference, 14.8 ps, it met the
bound.

Results
-------

.. list-table:: Whole block flat and under the crosstalk bound
   :header-rows: 1

   * - Figure
     - Run 040
     - First layout of run 041
     - Run 041
   * - partitions' mean clock arrival less the top's, flat, SS and FF
     -
     - -44.4 and -16.4 ps
     - -14.8 and -5.3 ps
   * - flat setup at SS and hold at FF, base
     - +16.36 and -4.54 ps
     - +16.36 and +1.86 ps
     - +16.36 and +6.23 ps
   * - flat setup at SS and hold at FF, 1.0 GHz
     - -8.05 and -3.61 ps
     -
     - +4.54 and +6.21 ps
   * - crosstalk bound setup, partition, top and flat, base
     - +16.52, +9.93 and -132.93 ps
     - flat -49.56 ps
     - +16.52, +5.82 and +5.82 ps
   * - crosstalk bound hold, partition, top and flat, base
     - +3.53, +3.08 and -9.00 ps
     -
     - +3.53, +2.72 and +2.72 ps
   * - crosstalk bound setup, partition, top and flat, 1.0 GHz
     - +3.03, +3.24 and -132.93 ps
     -
     - +3.03, +4.70 and +3.03 ps
   * - crosstalk bound hold, partition, top and flat, 1.0 GHz
     - +3.52, +3.24 and -7.97 ps
     -
     - +3.52, +2.70 and +2.70 ps

The flat setup of the base revision is that of the partition's FFT, which the
top does not change. The top's own endpoints keep +28.87 ps of setup and
+7.08 ps of hold flat.

.. list-table:: Top, flow's extraction
   :header-rows: 1

   * - Figure
     - Run 040, base
     - Run 041, base
     - Run 041, 1.0 GHz round
   * - setup at SS
     - +51.5 ps
     - +28.8 ps
     - +9.7 ps at 1,000 ps
   * - hold at FF
     - +4.0 ps
     - +7.6 ps
     - +8.0 ps
   * - balance buffers
     - 2
     - 1
     - 1
   * - cells with taps
     - 31,325
     - 31,471
     - 31,473
   * - placed cells without taps, macros and partitions counted
     - 24,853
     - 24,999
     - 25,001
   * - hold buffers
     - 1,150
     - 1,569
     - 1,571

The round changed 341 cells of the top (1.08%) and moved 46 (0.15%), within
4% and 1%. The partition's round is that of run 039.

Checks of the project's own
---------------------------

``make signoff-own`` passed on run 041's layouts: the scan shift of the
partition's 4 chains over 3,244 cycles and the top's 20 over 3,246, the
four-state runs on the RTL and the placed netlist over 6,114 cycles, the
floorplan check, the change counts of both rounds, the proofs of the four
routed netlists against the RTL and the pins of the five final DEFs against
the tables.

A second build of commit a4b0ff6 in a fresh build folder gave the same final
DEF, GDS and netlist of both levels in both revisions, byte for byte, and the
same SPEF of the base top.

Sign-off
--------

Each level and revision was signed off once with ``--record``, at four
threads, the base top and the 1.0 GHz partition side by side.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Coverage, mutants
   * - ``sync_chain``
     - SIGNOFF PASS, 28 checks
     - +20.8 and +5.1 ps
     - 100% and 100%, 28 of 30 and 19 of 20
   * - ``prutah_sync``
     - SIGNOFF PASS, 29 checks
     - +38.1 and +6.8 ps
     - 99.88% and 99.85%, 26 of 30 and 18 of 20
   * - ``sync_chain_eco``
     - SIGNOFF PASS, 29 checks
     - +9.2 and +5.0 ps at 1,000 ps
     - 100% and 100%, 28 of 30 and 19 of 20
   * - ``prutah_sync_eco``
     - SIGNOFF PASS, 30 checks
     - +16.7 and +7.2 ps at 1,000 ps
     - 99.88% and 99.85%, 26 of 30 and 18 of 20

The targets across the hierarchy, run by their scripts on the same files:
SLVT 2.76%, 2.74% and 2.75% of the partition, the top and the block in the
base revision and 2.91%, 2.94% and 2.91% in the 1.0 GHz one, channels of
7.500 to 9.966 um, partition utilization 54.07%, and the static IR drop of
both levels added 1.30% of VDD and 1.59% of VSS in the base revision and
1.35% and 1.64% in the 1.0 GHz one. The top's synthesized cells are 19,456 of
the 24,000 that the size check allows.

What was not run
----------------

``make release`` was not run on these commits, so the release bars and the
hand-off views of this layout stand unchecked. The detection mask's patch and
metal stage were not run. The deck's DRC draws windows at random, so part of
each die was judged by none in these runs. The partitions' views read their
registers' mean clock arrival 9 to 15 ps off the flat one, and the base
revision's flow relies on tightening by the size of the difference to cover
that; a layout whose difference is larger than its margins would show it only
in the flat timing.
