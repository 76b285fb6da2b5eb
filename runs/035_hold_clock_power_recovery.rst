035 Hold, area and clock power recovered for release 1.1
=========================================================

Release 1.0 met hold with a blanket repair margin of 20 ps above the 8 ps
uncertainty, which left 4,652 hold buffers in each partition and 3,954 at the
top. This run traced them to their cause, replaced the blanket margin by
margins measured for each class of endpoint, met the crosstalk bound on the
routed database, cut the clock network's power and refitted both outlines.
Every stage ran on commits f88a193 to 5c2af6d in a build whose synthesized
netlists are those of release 1.0, at four threads. The sign-off figures below
come from ``signoff run --record`` on the final layouts, the partitions whole
and the tops with every group but the decks and the function checks. Run record
036 gives the release run, which built the same layouts.

Hold buffers at their cause
---------------------------

Counted by what each buffer chain ends on (``scripts/buffer_sinks.py
--by-unit --by-pin``), 3,593 of the partition's hold buffers in release 1.0
ended on a scan input. Scan chains were stitched by location alone, so a chain
ran from the flops of one clock gate's branch to those of another. The worst
correlator link of release 1.0 shows the cost::

    launch  u_correlator/g_group[2].u_gate  clock at the flop 163.5 ps (FF)
    capture u_correlator/g_group[1].u_gate  clock at the flop 193.5 ps, one buffer level deeper
    QN to SI 37.4 ps, hold 9.1 ps, uncertainty 8 ps, pessimism removed 12.0 ps
    slack +2.3 ps without the hold buffer, against a margin of 20 ps

The skew between two gates' branches, not the data path, set the need. Each
chain now visits the flops of one clock net together (``clock_group_order`` in
``flow/common/scan.tcl``), so that a link crosses between branches only where
one group ends.

.. list-table:: Hold buffers of the partition by end, release 1.0 against this run
   :header-rows: 1

   * - Ends on
     - Release 1.0
     - Run 035
   * - scan input, correlator
     - 1,970
     - 56
   * - scan input, FFT
     - 910
     - 18
   * - scan input, other units
     - 713
     - 45
   * - data input, partition's own port registers
     - 450
     - 488
   * - data input, correlator
     - 408
     - 70
   * - data input, other units
     - 196
     - 71
   * - SRAM and register-file inputs, other cells
     - 5
     - 9
   * - total
     - 4,652
     - 757

At the top the buffers before the sample pipeline's input registers (1,353 in
release 1.0) stay where the input ports' minimum delay asks for them, and the
response SRAMs' inputs keep 344 of 638 for their 50 ps hold time (the top
placed again, section The top placed again).

Hold margins from measured losses
---------------------------------

``flow/timing/hold_endpoints.tcl`` writes the hold slack of every endpoint at
FF with its class, from the global-route stage's own estimate and from the
extracted wires, and ``scripts/hold_losses.py`` takes the loss of each endpoint
that the repair left within 10 ps of its margin (``make hold-losses``). On
release 1.0's build, with the sign-off's extraction as the second later view:

.. list-table:: Hold lost from the global-route repair to the extracted wires, release 1.0
   :header-rows: 1

   * - Level and class
     - Endpoints
     - Largest loss
     - Flat timing's loss
     - Margin now
   * - partition, edge (port registers)
     - 138
     - 11.43 ps
     - 0.04 ps
     - 12 ps
   * - partition, SRAM and register-file inputs
     - 200
     - 8.23 ps
     - 0.04 ps
     - 9 ps
   * - partition, other registers
     - 14,659
     - 9.08 ps
     - 0.04 ps
     - 10 ps
   * - top, edge (ports and partition pins)
     - 83
     - 3.12 ps
     - 0.91 ps
     - 5 ps
   * - top, SRAM inputs
     - 15
     - 4.60 ps
     - 0
     - 5 ps
   * - top, other registers
     - 2,239
     - 6.43 ps
     - 0.91 ps
     - 8 ps

The flat loss is the largest drop of an endpoint's hold from its level alone to
the whole block flat, from the timing classes of release 1.0. The repair sets
each class's margin as extra hold uncertainty on the clock pins of its
endpoints (``repair_hold_by_class``), and the repair keeps nothing in hand
beyond the margins (``HOLD_OPTIONS`` in ``tools/tools.mk``).

On run 035's own layouts (``make hold-losses``, the sign-off's extraction from
the sign-off runs below) the losses stayed within the margins but one. An input
of the top's SRAM 0 (``addr_in[5]``) lost 7.38 ps, from +14.86 ps at global
route to +7.48 ps at sign-off, against its class's margin of 5 ps. The margin
of the top's SRAM inputs rests on 15 endpoints of release 1.0 and is the
weakest of the six. No endpoint ended below +6.5 ps.

.. list-table:: Hold lost after the repair, run 035
   :header-rows: 1

   * - Level and class
     - Endpoints
     - Largest loss
     - Margin
   * - partition, edge
     - 14
     - 9.60 ps
     - 12 ps
   * - partition, SRAM and register-file inputs
     - 77
     - 7.33 ps
     - 9 ps
   * - partition, other registers
     - 2,040
     - 6.85 ps
     - 10 ps
   * - top, edge
     - 45
     - 3.26 ps
     - 5 ps
   * - top, SRAM inputs
     - 42
     - 7.38 ps
     - 5 ps
   * - top, other registers
     - 129
     - 5.75 ps
     - 8 ps

The crosstalk bound is not in these margins. With the coupling of the extracted
wires removed at FF, the loss reached 22 ps at single endpoints, mostly long
nets into SRAMs and from the ports, which carry tens of picoseconds of slack.
A margin to cover it would have padded every endpoint of the class. The route
stage instead times both bounds on its own extraction, setup at SS with the
coupling doubled and hold at FF with it removed, and cures the few ends that
miss on their own nets (``meet_crosstalk_bound``). ::

    partition: crosstalk bound: setup at SS 18.13 ps, hold at FF -3.21 ps before pass 1
    partition: crosstalk bound: setup at SS 18.13 ps, hold at FF 0.81 ps before pass 2
    top:       crosstalk bound: setup at SS 9.85 ps, hold at FF -16.29 ps before pass 1
    top:       crosstalk bound: setup at SS 9.63 ps, hold at FF 0.19 ps before pass 2

On an earlier placement of the top the doubled coupling took setup to -42.18 ps at
``u_estimator.total_imag[22]``, behind a flop and an inverter that drove
13 to 17 fF with slews near 200 ps. One pass sized seven drivers up and swapped
seven to a faster threshold voltage, and setup stood at +10.79 ps.

The ECO rounds repair hold under the same bound first and then keep a margin
of the largest gap between the flow's extraction and the sign-off's at one
endpoint of release 1.0, 4.9 ps in the partition and 7.4 ps at the top (5 and
8 ps). Their old margin of 10 ps rested on a loss inside the partition in flat
timing that the timing classes did not show.

Clock network power
-------------------

The power groups of the sign-off's instance table put release 1.0's clock
network at 3.68 mW in the partition and 2.09 mW at the top, nearly all in the
tree's buffers (675 and 292), and more than two thirds of it switching power
of the flops' clock pins and the leaf wires. The pin load is fixed by the
flops, so the tree was made of fewer, fuller leaves. Each try below rebuilt
the tree and the stages after it, and its power was read in an OpenROAD
session of the project's, on the workload activity of release 1.0's sign-off
run at TT. Those figures read a few per cent off the sign-off's and serve only
for comparison.

.. list-table:: Clock network power of the tries, own sessions
   :header-rows: 1

   * - Level and tree
     - Clock network
     - Note
   * - partition, release 1.0 (24 sinks, slew aim 60 ps)
     - 3.21 mW
     -
   * - partition, 24 sinks, 80 ps
     - 3.19 mW
     -
   * - partition, 40 sinks, 80 ps
     - 2.88 mW
     -
   * - partition, 48 sinks, 80 ps
     - 2.75 mW
     - taken, TT slew 47.9 ps
   * - partition, 64 sinks, 80 ps
     - 2.76 mW
     - setup 12 ps lower
   * - top, release 1.0
     - 2.16 mW
     -
   * - top, 48 sinks, 80 ps
     - 2.09 mW
     -
   * - top, 64 sinks, 80 ps, no BUFx12 in the tree
     - 1.95 mW
     - no gain over BUFx12
   * - top, 64 sinks, 100 ps
     - 1.90 mW
     - TT clock slew 62.5 ps, over sign-off's 60 ps
   * - top, 64 sinks, 80 ps
     - 1.95 mW
     -
   * - top, 64 sinks, 80 ps, registers drawn together
     - 1.91 mW
     - taken (``tools/hooks/prutah_sync.tcl``)

Outline
-------

With the hold buffers gone the routed partition stood at 51.85% of its rows,
below the 53.5% at which the specification's rule asks for a new fit. The growth
from placement to routing fell from 8.15% to 2.7%, and the fit gave 416 rows by
3,387 sites, 182.898 by 112.320 um. At the 5 um west and east channels the
block's spine came to 32.7 um, and the top's global route overflowed at 227
gcell edges in the spine beside the response SRAMs (``GRT-0116``), with
clusters of 48, 56 and 64 sinks alike. The channels widened to 7.5 um, which
brings the spine to 35.9 um of the planned 36 um. The block is 390.798 by
260.550 um.

Sign-off
--------

Each configuration ran ``signoff run --record --only logic,layout,timing,bench``
on the final layouts, and every check that ran passed. The partition's runs
were made again whole, so that the top's levels check and its power, which
counts the partitions from their own runs, have a whole run to read. The tops'
figures are those of the top placed again on commit 5c2af6d (section The top
placed again).

.. list-table:: Sign-off figures of run 035
   :header-rows: 1

   * - Figure
     - Base, partition
     - Base, top
     - ECO, partition
     - ECO, top
   * - setup at SS, hold at FF
     - +26.4 ps, +7.3 ps
     - +86.3 ps, +2.1 ps
     - +10.3 ps, +7.3 ps
     - +46.3 ps, +6.8 ps
   * - clock network power, workload at TT
     - 3.30 mW, from 3.68
     - 1.90 mW, from 2.09
     - 3.43 mW, from 3.83
     - 1.98 mW, from 2.18
   * - level's own power, workload at TT
     - 38.32 mW, from 38.99
     - 24.31 mW, from 24.60
     - 39.20 mW, from 39.89
     - 24.99 mW, from 25.30
   * - cell area
     - 7,653.4 um2, from 8,044.7
     - 3,595.7 um2, from 3,830.6
     - 7,653.7 um2
     - 3,596.0 um2
   * - clock slew at TT, skew at the level's registers
     - 51.7 ps, 23.1 ps
     - 44.3 ps, 30.2 ps
     - 51.7 ps, 23.1 ps
     - 44.3 ps, 30.2 ps
   * - static IR drop, worst rail
     - 0.91%
     - 0.67%
     - 0.94%
     - 0.70%

The partition's worst drop rose from 0.28% to 0.91% of VSS, at the north end
of the SRAMs' pin channel, where the three SRAM clock buffers now stand in the
top row. Both levels added stay within 2% on each rail (run record 036).

The top's clock network came to 1.90 mW, 9.1% below release 1.0's 2.09 mW and
short of the 10% aimed at (1.88 mW). On the stale placement it had read
1.86 mW. Two more tries on the placed-again top, with the slew aimed at 90 and
95 ps, read 1.939 and 1.969 mW in the project's own session against 1.944 mW,
with a clock slew at TT of 57.5 and 82.5 ps, so neither was taken. In that
session 1.49 of the top's 1.94 mW is switching power of the clock nets, whose
load is mostly the 4,209 flops' clock pins and the wire to registers that stand
in groups far apart along the spine, which the tree's settings barely move.

Results
-------

.. list-table:: Release 1.0 (runs 032, 033) against run 035
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 035
   * - partition cells, routed with taps
     - 49,466
     - 44,725
   * - partition hold buffers
     - 4,652
     - 757
   * - top cells, routed with taps
     - 33,758
     - 31,105
   * - top hold buffers
     - 3,954
     - 1,501
   * - partition outline
     - 185.976 x 114.480 um, 21,290.5 um2
     - 182.898 x 112.320 um, 20,543.1 um2
   * - partition utilization after routing
     - 53.76%
     - 53.82%
   * - block outline
     - 391.952 x 261.360 um, 102,441 um2
     - 390.798 x 260.550 um, 101,822 um2
   * - plain channels, west, middle, east
     - 5.040, 9.960, 5.000 um
     - 7.536, 9.966, 7.500 um
   * - flat setup at SS, flat hold at FF
     - +32.88 ps, +16.67 ps
     - +19.68 ps, +5.20 ps
   * - SLVT over the block
     - 2.62%
     - 3.51%

The top placed again
--------------------

The first try at the release (``make release`` on commit 68e8939 from a clean
checkout) built the partition byte for byte as above, but placed the top
otherwise. The top's placement is timed through the partition's slow view, and
its stamp held only the floorplan. After the partition's last change above
(three nets of the crosstalk cure) the views changed and the floorplan did not,
so the top of this run had kept a placement made with the previous views. Two
placements from the clean build's floorplan agreed with each other and with the
clean build. The stamp now holds the abstract and the slow view (commit
5c2af6d), the release try was stopped, and the top and its ECO round were made
again here, equal to the clean build's.

.. list-table:: The top on stale and on current partition views
   :header-rows: 1

   * - Figure
     - Placed with the previous views
     - Placed again
   * - cells with taps
     - 31,523
     - 31,105
   * - hold buffers
     - 1,890
     - 1,501
   * - setup at SS and hold at FF, flow, extracted
     - +23.6 ps, +6.9 ps
     - +74.7 ps, +5.2 ps
   * - crosstalk bound before the route stage's cure
     - setup +1.23 ps, hold -7.85 ps
     - setup +9.85 ps, hold -16.29 ps
   * - crosstalk bound after the cure
     - setup +1.23 ps, hold +2.19 ps
     - setup +9.63 ps, hold +0.19 ps
   * - ECO round at 1,000 ps, setup before and after
     - -16.4 ps, +6.5 ps
     - +34.7 ps, +34.7 ps

Failed or unchecked
-------------------

The first fit of the block, with 5 um channels, failed at global route, as
above. The clock power tries ran on one placement each, and their figures are
the project's own sessions, not the sign-off's. The read of
``read_spef -coupling_reduction_factor`` scales the coupling at 0 and at 2 in
the place-and-route tool, which the route stage uses, but OpenSTA's reader
scaled it only at 0, so ``make crosstalk-bound`` scales copies of the SPEF
itself. The bound applies one factor to every net, clock nets included, and is
therefore no strict worst case for a path whose clock and data couple
differently.
