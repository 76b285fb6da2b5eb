037 Broadcast and clock nets under the crosstalk bound
======================================================

Release 1.1's ECO revision missed setup under the crosstalk bound by 30.82 ps
at the top, on the paths from the estimator into the partitions'
``coarse_step`` and ``derot_phase`` pins. This run found the nets that the
doubled coupling slows, changed the layout of both revisions at that cause,
made the ECO rounds repair setup under the bound, and measured the block's
power between packets. The RTL stayed at 4b69108. The figures below come from
the development build of commit c9baa48 and the sign-off runs with
``--record`` on it, unless another run is named. Release 1.1's are those of
run 036.

Cause
-----

``make coupling-nets`` times each level at coupling factor 1 and 2 at SS on
the same drivers and ranks the nets by the growth of their driver's arc and
their wire delay. On release 1.1 (run 036's layouts) the top 20 nets of every
level are long nets with weak drivers. Of the top's 20, eight are driven at x1
or less over 40 um or more and nine by stronger cells over the same lengths,
and the driver's arc takes 88 to 91% of the growth, since the doubled
coupling load slows its edge. No clock net is among them, and clock nets grow
8 ps at most (``clknet_centre``).

The worst bound paths of the top are the same nets in both revisions: the 50
worst share all their data and clock nets, and the bound takes 192.7 ps from
``u_chain0/coarse_step[7]`` in each (+202.20 to +9.46 ps in the base revision,
+161.92 to -30.82 ps in the ECO revision). The ECO revision only starts 40 ps
lower. On that path the register's QN drives an INVx1 of 133 ps slew, then a
BUFx3 into 39 fF and two inverters into 20 to 36 fF, over 99 to 112 um each,
partly on M2 beside their neighbours (net2565 runs 98 um on M2). The repair
had put these small cells behind the register, since the paths had nearly
200 ps of slack at factor 1. In the partition the worst bound paths of the two
revisions share none of their nets.

Fixes
-----

The broadcast nets into the partitions (``coarse_load``, ``coarse_step``,
``derot_*``, ``cef_start``, ``cfg_*`` and ``resp_ack``, 284 nets) get M4 to M7
and double spacing before the placement's repair, and the buffers that the
repair puts on them take both over (``rule_broadcast_nets`` in the top's
``place.tcl``). The clock nets above the leaves get double spacing at both
levels, and the top's leaf nets too (``rule_clock_nets``). The route stage and
the ECO rounds meet the bound with 2 ps of setup and 3 ps of hold in hand,
since the flow read hold under the bound up to 2.8 ps better than the
project's analysis at the top's input registers. The ECO rounds repair setup
under the bound as well as at factor 1, sizes first and then buffers, and then
meet the bound on their routed database. The top's SRAM inputs keep a hold
margin of 8 ps.

A planned tree for the broadcast was tried first: a root buffer beside the
driver, a repeater every 120 um and a buffer between each pair of partition
pins at the middle of the spine, kept as built. It failed in four forms, each
judged at global route or after routing:

.. list-table:: Tries at the top, base revision
   :header-rows: 1

   * - Try
     - Result
   * - tree of 404 cells, repeaters every 80 um, clock rules at double width
     - 32,128 cells routed; hold -2.0 ps after routing; 757 hold buffers at global route
   * - tree of 245 cells, upper layers and double spacing
     - detailed route left 6,308 violations: wide clock rules are kept only as tapers on ASAP7 (DRT-9973), and the repeaters beside the SRAM bank crowded its edges
   * - tree of 104 cells, repeaters every 120 um beside the SRAM bank
     - the repair removed the repeaters and put INVx1 and BUFx3 chains behind the registers again; the coarse_step paths still lost 143 to 173 ps under the bound
   * - tree of 236 cells kept as built
     - the top's registers came 49 ps after the partitions' at global route against 13 ps without it, and global route added 631 hold buffers against 147
   * - no tree, the nets on M4 to M7 at double spacing (kept)
     - on a trial layout the coarse_step paths lost 90 to 124 ps and ended at +82 ps or more; on commit a4c2b29's layout up to 191 ps, so the drivers below were added

Result
------

.. list-table:: Crosstalk bound, partition, top and flat, ps (make crosstalk-bound, make crosstalk-bound-eco)
   :header-rows: 1

   * - Check
     - Release 1.1
     - This run
   * - base, setup at SS, coupling doubled
     - +19.10, +9.46, +10.38
     - +22.02, +23.96, +22.02
   * - base, hold at FF, coupling removed
     - +0.60, +0.57, +0.57
     - +2.30, +3.15, +3.15
   * - ECO at 1,000 ps, setup at SS, coupling doubled
     - -1.52, -30.82, -30.52
     - +2.41, +8.82, +2.41
   * - ECO, hold at FF, coupling removed
     - +0.83, +0.57, +0.57
     - +3.01, +3.15, +3.15
   * - worst broadcast endpoint under the bound, base and ECO
     - +9.46 and -30.82 (``u_chain0/coarse_step[7]``)
     - +178.5 and +138.0 (``u_chain0/derot_load``)

The worst paths under the bound are now inside the estimator
(``total_imag`` into ``slope_imag`` in the base revision, the CORDIC in the ECO
revision), no longer into the partitions. The ECO rounds record their slack
under the bound in ``runs/eco_rounds.csv``: the partition from -19.1 to +2.1 ps
(TNS -370.1 to 0) and the top from -15.7 to +3.1 ps (TNS -40.3 to 0), each
round within its limits (partition 110 cells added, resized or swapped,
0.25%, and 8 moved; top 20, 0.07%, and 2 moved).

.. list-table:: Sign-off figures with --record, and costs against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - setup and hold, partition
     - +26.4 and +7.3 ps
     - +29.0 and +6.6 ps
   * - setup and hold, top
     - +86.3 and +2.1 ps
     - +67.8 and +6.1 ps
   * - setup and hold, ECO partition at 1,000 ps
     - +10.3 and +7.3 ps
     - +9.6 and +6.6 ps
   * - setup and hold, ECO top at 1,000 ps
     - +46.3 and +6.8 ps
     - +27.6 and +7.3 ps
   * - placed cells without taps, partition and top
     - 42,741 and 24,625
     - 42,737 and 24,129
   * - cell area, partition and top
     - 7,653.39 and 3,595.66 um2
     - 7,653.49 and 3,561.69 um2
   * - power on the workload at TT, block, base and ECO
     - 177.589 and 181.796 mW
     - 177.567 and 181.776 mW
   * - clock network power, partition and top
     - 3.304 and 1.903 mW
     - 3.303 and 1.858 mW
   * - clock network power, ECO partition and top
     - 3.432 and 1.979 mW
     - 3.431 and 1.932 mW
   * - clock skew, partition and top
     - 23.1 and 30.2 ps
     - 23.3 and 24.7 ps
   * - clock slew at TT, partition and top (limit 60 ps)
     - 51.7 and 44.3 ps
     - 51.5 and 53.3 ps
   * - clock insertion at SS, partition and top
     - 347.2 and 550.2 ps
     - 347.0 and 539.5 ps
   * - hold buffers, partition and top
     - 757 and 1,501
     - 753 and 1,360

The top's clock network meets the aim of 1.88 mW, 10% below release 1.0's
2.09 mW, at 1.858 mW. Its clock nets carry 1,031.6 fF of extracted wire
against 1,067.8 fF in release 1.1, 142.2 fF of it coupling. The leaf nets at
double spacing cost global route an incremental overflow of 187, which its
reroute cleared; release 1.1's top had none. The partition's clock wire is
1,966.1 fF against 1,968.8 fF, of which coupling is 56.5 fF, so its leaves kept
the default rule. The router wrote 657 um of 112 nets' wire beside pins as
taper without the rule's spacing (DRT-9919), and 173 nets left M4 to M7 in
places (DRT-9860).

Top cells fell because synthesis mapped the top differently on the partition's
new timing views (19,452 cells against 19,614). Between runs 035 and 036 of
release 1.1, placing the top again moved its routed cells by 418, so a share
of the difference is the flow's own spread.

.. list-table:: Hold margins and the largest loss of each class after the repair (make hold-losses)
   :header-rows: 1

   * - Level and class
     - Margin
     - Release 1.1, run 035
     - This run
   * - partition, edge
     - 12 ps
     - 9.60 ps
     - 9.43 ps
   * - partition, SRAM and register-file inputs
     - 9 ps
     - 7.33 ps
     - 3.70 ps
   * - partition, other registers
     - 10 ps
     - 6.85 ps
     - 6.15 ps
   * - top, edge
     - 5 ps
     - 3.26 ps
     - 3.58 ps
   * - top, SRAM inputs
     - 8 ps (5 in release 1.1)
     - 7.38 ps
     - 6.26 ps
   * - top, other registers
     - 8 ps
     - 5.75 ps
     - 5.52 ps

Each margin rests on run 035's losses (run record 035) and covers this run's.
The top's SRAM-input margin rose to 8 ps for the 7.38 ps of ``addr_in[5]`` of
SRAM 0. At the top, 152 hold buffers stand before the SRAM inputs (342 in
release 1.1), 1,056 before registers' data pins, 120 before buffers' inputs and
32 on scan links.

Power between packets
---------------------

``make power-idle`` runs the sign-off's power check on study configurations
that differ from the level's only in the power table: the bench's workload run
on the case ``idle`` of ``sim/power/idle_case.py``, with 12,000 samples of
background noise before the last packet, counted over edges 8,533 to 13,157,
where the FFT and combiner gates pass no pulse.

.. list-table:: Block power at TT, mW (make power-idle; release 1.1 on run 036's layouts, the same study files)
   :header-rows: 1

   * - Figure
     - 1.1 base
     - 1.2 base
     - 1.1 ECO
     - 1.2 ECO
   * - workload
     - 177.59
     - 177.57
     - 181.80
     - 181.79
   * - between packets
     - 185.09
     - 185.09
     - 190.00
     - 190.00
   * - clock network between packets
     - 14.52 (7.8%)
     - 14.47 (7.8%)
     - 15.10 (7.9%)
     - 15.05 (7.9%)
   * - FFTs and combiners between packets, clock aside
     - 0.16 (0.1%)
     - 0.16 (0.1%)
     - 0.17 (0.1%)
     - 0.17 (0.1%)
   * - SRAMs and register files between packets
     - 104.29 (56.3%)
     - 104.30 (56.4%)
     - 105.96 (55.8%)
     - 105.97 (55.8%)
   * - FFTs and combiners on the workload, clock aside
     - 3.77 (2.1%)
     - 3.78 (2.1%)
     - 3.83 (2.1%)
     - 3.83 (2.1%)

Idle power lies above the workload's for three reasons that the report gives
with figures. The workload run carries samples over its first 9,200 or so of
33,073 cycles, so each sample input bit toggles 0.128 times a cycle on its
average against 0.461 in the idle window, where background noise of 28 LSB
rms flips as many bits as a packet's samples do. The FFTs and combiners take
only 2.1% of the workload's block power, and gating them saves 3.6 mW of their
cells and 0.6 mW of their clock branches. The SRAMs hardly move: 60 mW is the
configurations' fixed figure for the macros, and their views charge 1.345 pJ
at each clock edge whether a macro is accessed or not, so the top's four
response-store SRAMs, never enabled between packets but clocked, still take
10.9 mW.

Coupling on release 1.2's layouts
---------------------------------

``make coupling-nets`` on the base revision of this run: the 20 nets of each
level whose delay grows most are still small drivers on long wires, 18 of 20
at x1 or less at the top, the driver's arc taking 92% of the growth. None of
them is a broadcast or a clock net any more, and the top's all lie on paths
into the sample pipeline with 278 ps or more under the bound. ::

    #  growth  arc 1>2        wire 1>2     slew 1>2      fo  len_um  share  slack    cause           cell
    1  80.48   105.46>180.09  7.78>13.64   182.0>318.6   1   53.2    82%    +278.45  weak_long_wire  INVx1_ASAP7_75t_L
       net net3070, endpoint u_pipeline.east_q[15]$_DFF_P_/D (sample_pipeline)

.. list-table:: Top 20 nets a level by cause, release 1.1 (run 036's layouts) and this run
   :header-rows: 1

   * - Cause
     - Partition, 1.1 and 1.2
     - Top, 1.1 and 1.2
     - Flat, 1.1 and 1.2
   * - weak driver on 40 um or more
     - 13 and 14
     - 8 and 16
     - 8 and 16
   * - stronger driver on 40 um or more
     - 1 and 2
     - 9 and 2
     - 9 and 2
   * - weak driver on less than 40 um
     - 6 and 4
     - 2 and 2
     - 2 and 2
   * - long wire mostly on M1 to M3
     - 0 and 0
     - 1 and 0
     - 1 and 0
   * - largest growth at the top
     -
     - 93.98 and 80.48 ps
     -

The ECO revision's run (``make coupling-nets-eco``) compares its worst bound
paths with the base revision's. Unlike release 1.1, where both revisions' worst
top paths ran through the same broadcast nets, they now differ: the top's
worst bound path ends in the estimator's CORDIC in the ECO revision (+8.82 ps)
and at ``slope_imag[26]`` in the base revision (+23.96 ps), and they share no
data net. The 50 worst paths of the top share 75% of their data nets and 88%
of their clock nets, and the top 20 nets by growth are the same in both
revisions but one.

What failed or went unchecked
-----------------------------

The planned tree for the broadcast that the issue asked for (repeaters along
the route and a split near the partitions' pins) was not kept: in each of its
forms above it cost more hold cells and cells than the layout rules and the
x3 drivers, which meet the bound with more room. Wider clock wires were not
tried further, since the router keeps wide rules on ASAP7 only as tapers. The
partition's leaf clock nets keep the default rule, since their coupling is
56.5 fF of 1,966 fF. The rules are not kept everywhere: beside pins the router
wrote 657 um of 112 nets' wire without the rule's spacing, and 173 broadcast
nets leave M4 to M7 in places.

The crosstalk bound is the project's analysis on the flow's extraction, not a
sign-off check. It scales every coupling capacitance with one factor, clock
nets included, so launch and capture clocks move with the data, and it is no
worst case for a path whose clock and data couple differently. The flow read
hold under the bound up to 2.8 ps better than the analysis at the top's input
registers, which the 3 ps in hand covers on these layouts only.

The sign-off runs with ``--record`` on the tops left out the deck, and the ECO
top's run left out the bench checks, whose figures stand from release 1.1's
runs; the release run 038 ran every check. The power between packets rests on
one noise level, one window of 4,624 cycles and the SRAMs' typical views, and
its case is the project's own. ``make coupling-nets`` times the 3,000 nets a
level with the most coupling and those of the worst paths, so a net outside
that set could grow more. Part of the top's fall in cells comes from
synthesis on the partition's new views, not from these changes.
