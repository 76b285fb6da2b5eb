# PRUTAH-SYNC

PRUTAH-SYNC is the preamble synchronizer of a four-chain 60 GHz OFDM receiver
(IEEE 802.11ay). Each chain delivers two complex 12-bit samples per clock, and
the block returns every sample exactly 1,536 cycles later, derotated by one
carrier-offset correction common to all four chains. On the way it detects the
packet on the short training field, removes the coarse offset before the
channel-estimation field reaches the FFT, measures each chain's channel response
and estimates the residual offset and the fine timing jointly over the chains.

The block is built in ASAP7 as two levels: the partition `sync_chain`, hardened
once and placed four times, and the top `prutah_sync` with the joint estimator,
the register ring and the sample pipeline. It holds 20 SRAM macros: three
256x128 and one 64x64 register file in each partition, and four 128x64 at the
top.

![routed block](doc/images/prutah_sync_routed.png)

The routed block of run 032, drawn from its GDS with the four partitions'
layout merged (`make image-prutah_sync`). The kit has no layout for the SRAMs,
so their outlines are hatched in white: three SRAMs at the east end and the
register file at the spine edge of each partition, and the response store in
the middle of the spine. The routed partition alone, from its DEF:

<img src="doc/images/sync_chain_routed.png" alt="routed partition" width="400">

## Status

Both revisions are built from one checkout: the base revision at 962 MHz
(1,040 ps) and the ECO revision at 1.0 GHz (1,000 ps), which the 1.0 GHz
timing ECO makes from the base revision's routed databases with one round a
level (`eco/README.rst`). The RTL was frozen at commit 4b69108.

Run 032 is `make signoff` on commit 6a4af4b, from a clean checkout whose
empty build had made every layout of both revisions on commit b1c43ab (the
commits between change no layout input). It gave SIGNOFF PASS for all four
configurations, the partition and the top of each revision, and every check of
the project's own passed (run record 032). The ECO revision is equivalent to the frozen netlist
(the sign-off's equiv and frozen checks) and changed 0.08% of the block's
cells. `signoff/pending` is empty.

Release 1.0 is commit 2921230, tagged `release-1.0`. Run 033 is `make
release` on that commit from a clean checkout with an empty build. It rebuilt
every layout of both revisions byte for byte as in run 032, gave SIGNOFF PASS
with the release bars for all four configurations, passed every check of the
project's own and collected the hand-off views of both revisions (run record
033). The commits after it change no layout input. They add the proofs of the
routed netlists against the RTL to `make signoff` (run 034) and record further
draws of the sign-off deck.

The table gives the sign-off figures of run 032, which the release runs of
run 033 repeated.

| Check | Base, partition | Base, top | ECO, partition | ECO, top |
|---|---|---|---|---|
| verdict | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| period of `clk` | 1,040 ps | 1,040 ps | 1,000 ps | 1,000 ps |
| setup at SS, extracted | +40.5 ps | +47.1 ps | +7.7 ps | +22.1 ps |
| hold at FF, extracted | +14.9 ps | +14.6 ps | +15.0 ps | +14.6 ps |
| clock skew at the level's registers | 23.9 ps | 37.2 ps | 23.9 ps | 37.2 ps |
| power on the workload, TT | 39.0 mW | 180.6 mW with the partitions | 39.9 mW | 184.8 mW with the partitions |
| coverage, lines and branches | 100%, 100% | 99.9%, 99.8% | 100%, 100% | 99.9%, 99.8% |
| mutants caught, all and control (26 of 30, 14 of 20 required) | 28, 19 | 27, 17 | 28, 19 | 27, 17 |
| kept against the base's routed layout | | | logic, ports, pins, pin order, outline, clock tree | the same |

The base revision's targets, from run 032 unless another run is named:

| Target | Specification | Measured |
|---|---|---|
| latency on every chain | exactly 1,536 cycles | 1,536 in all twelve bench runs, on the RTL and both netlists of each level |
| throughput | 2 samples a cycle a chain | 2.000 over a full-rate stretch (bench `workload`) |
| coarse loop | at most 30 cycles | 25 |
| partition cells | 30,000 planned, 60,000 ceiling | 38,472 after synthesis, 49,466 routed with taps |
| top cells | 16,000 planned, 32,000 ceiling | 19,613 after synthesis, 33,758 routed with taps |
| flat setup of the whole block, SS | 0 ps or more at 1,040 ps | +32.88 ps (`make flat-timing`, estimate) |
| flat hold of the whole block, FF | 0 ps or more | +16.67 ps (estimate) |
| clock of the whole block, SS | | skew 89.0 ps over all sinks, partitions' mean 6.5 ps after the top's |
| partition outline | at most 21,500 um2 | 21,290.5 um2, 53.76% routed utilization (54% planned) |
| block outline | at most 103,500 um2, 1.5:1 | 102,441 um2, 391.952 x 261.360 um, 1.4997 |
| plain channels | at most 10 um | 5.040, 9.960 and 5.000 um |
| SLVT share | at most 21% a level, 25% over the block | partition 2.26%, top 4.73%, block 2.62% |
| static IR drop, both levels added | 2% per rail | VDD 0.99%, VSS 0.94% |
| scan shift | every chain | 4 chains of the partition and 20 of the top |
| no unknown control output after reset | | four-state runs on the RTL and both placed netlists pass |
| routed netlists equal to the RTL | | proved at both levels, the top with the partitions as black boxes (run 034) |

The ECO revision's targets, from run 032:

| Target | Specification | Measured |
|---|---|---|
| cells changed in a round, each level | at most 4% added, resized or swapped, 1% moved | partition 46 (0.09%) and 5 moved (0.01%), top 4 (0.01%) and none moved |
| flat setup of the whole block, SS | 0 ps or more at 1,000 ps | +5.36 ps, from -7.12 ps before the round (estimate) |
| flat hold of the whole block, FF | 0 ps or more | +16.67 ps (estimate) |
| SLVT share | at most 25% a level and over the block | partition 2.30%, top 4.74%, block 2.65% |
| static IR drop, both levels added | 2% per rail | VDD 1.02%, VSS 0.97% |
| equivalence with the frozen netlist | proved | sign-off equiv and frozen logic pass on both levels, and both routed netlists are proved equal to the RTL (run 034) |
| bench on the ECO netlists | 1,536 cycles, one derotation phase over the chains | all twelve runs pass in gatesim on both levels' synthesized and ECO netlists (cells without delay, at the design file's 1.04 ns clock; run `rate_1ghz` feeds the 1.0 GHz valid pattern), and the workload runs at 1,000 ps for power |

The partition synthesizes to 1.28 times its planned size and the top to 1.23
times, for the reasons that the specification's section Size gives. Each
routed partition holds 4,652 hold buffers, 4,647 of them before registers,
most in the correlator and the FFT, where one flip-flop feeds the next, and 3
before SRAM inputs (run record 031). The top's global-route repair no longer
buffers nets into and over the partitions against crosstalk, which no sign-off
limit asks for, and the top fell from 42,026 to 33,758 cells (run record 031).

The flat timing reads the final netlists and parasitics of both levels in one
OpenSTA session a corner, with the top's functional constraints. Its slack
rests on the SRAMs' typical views and on the flow's extraction, so it is an
estimate. The top's clock tree now leads the partitions' on placed wires by
what routing adds, and on the routes the two means lie 6.5 ps apart.

Nothing stands open in `signoff/pending`. The locked cell limits of 60,000 and
32,000 are twice the requirement's size estimates, which the sign-off command
reads as planned sizes; the configurations hold them as ceilings with a size
ratio of 1.0. The deck judges a random draw of windows in each run, 46 of the
partition's 228 and 216 of the top's 1,080. Three draws on each top and four
on the base partition found no marker outside the stock rules (run record
033), but part of each die was judged by none, and
`scripts/band_via_gaps.py` measured every via near the partitions' edges over
the whole block (run record 031).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on both levels (design, bench),
the partition's flow through placement with its flow checks, the floorplan
check and the equivalence of the placed netlist with the RTL, the early
sign-off of both levels, and the mutant check at the top. It needs the tools
that `tools/README.rst` lists and the machine's sign-off command `signoff`,
which the project uses as its sign-off and does not contain.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, twelve runs of nineteen phases |
| `make unit-fft` and the other `unit-*` targets | unit benches, see `tb/unit/README.rst` |
| `make place-sync_chain` | the partition through placement |
| `make views-sync_chain` | the partition's abstract and timing views for the top |
| `make place-prutah_sync` | the top through placement |
| `make bench-cases` | the test cases, from the reference model in `model/` |
| `make signoff` | both levels of both revisions to GDS, the sign-off command on each of the four configurations in `signoff/`, the scan shift, four-state, floorplan and ECO change checks, the proofs of the routed netlists against the RTL, and the flat timing and the targets across the hierarchy on each revision; `SIGNOFF_RECORD` names the configurations whose runs write their figures to `runs/signoff.csv`, and `make -j 4` runs two sign-off runs side by side |
| `make release` | `make signoff` with the release bars, then the hand-off views of both revisions |
| `make flat-timing` | setup at SS and hold at FF of the whole block in one OpenSTA session a corner, both levels' netlists and parasitics, with the clock insertion delay of each level and the skew over the block |
| `make timing-classes` | the worst slack and path of each class of endpoint (the partition's units, the top's, the partition edge, the SRAM and register-file inputs, the output ports) and the endpoints in 5 ps bins up to 60 ps above the worst slack, for the partition alone, the top alone on the partitions' timing views and the whole block flat, setup at SS and hold at FF, in `build/timing_classes` |
| `make timing-classes-selftest` | the same on a class that matches nothing and on spoiled copies of its reports, where each must fail |
| `make hierarchy-targets` | SLVT share at each level and over the block, the plain channel widths, the IR drop of both levels added and the routed partition's utilization |
| `make hierarchy-selftest` | both of the above on spoiled copies of their inputs, where each must fail, and on sound ones, where the channel, IR drop and utilization checks must pass |
| `make handoff-base`, `make handoff-eco` | the hand-off views of each level of a revision for chip integration, in `build/handoff/base` or `build/handoff/eco` (see `doc/integration.rst`) |
| `make image-prutah_sync` | the picture above, from the merged GDS |
| `make eco-sync_chain`, `make eco-prutah_sync` | the 1.0 GHz ECO round and final stage of each level, see `eco/README.rst` |
| `make equiv-final-sync_chain`, `make equiv-final-prutah_sync`, `make equiv-eco-sync_chain`, `make equiv-eco-prutah_sync` | the routed netlist of each level and revision proved equal to the RTL, the top's partitions as black boxes |
| `make eco-changes`, `make eco-selftest` | the count of each round's changed cells against its limits, and that count on spoiled rounds |

`build/` holds every built file and can be a link to a larger disk.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: architecture, formats, schedules, outlines, budgets |
| `doc/interface.rst` | ports, registers and what happens where requests meet |
| `doc/integration.rst` | what chip integration needs: pins, clocks, budgets, supplies and the hand-off views |
| `doc/design_review.rst` | the review of the plan and the runs that cover it |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
