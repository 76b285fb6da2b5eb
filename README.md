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

The routed block of release 1.1 (run 036), drawn from its GDS with the four partitions'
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

Releases are named by their commits, which `runs/releases.csv` lists with the
run that made each and the SHA-256 of every stream. The repository carries no
tags.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | 2921230 | 033 | both revisions signed off, hold met with a blanket repair margin of 20 ps |
| 1.1 | 3aac661 | 036 | the same RTL and limits, with hold margins by class of endpoint, the crosstalk bound met on the routed database, about a fifth of the hold buffers, a cheaper clock tree and refitted outlines |

A release is rebuilt from a clean clone of its commit with an empty build:
`git checkout 2921230` and then `make -j 4 THREADS=4 release` repeats
release 1.0 byte for byte (run 033 repeated run 032 so), with the tools that
`tools/README.rst` lists.

Release 1.1 is commit 3aac661. Run 036 is `make -j 4 THREADS=4 release` on
that commit from a clean checkout with an empty build, 2 hours 5 minutes at
four threads. It gave SIGNOFF PASS with the release bars for all four
configurations, passed every check of the project's own and across the
hierarchy on both revisions, and collected the hand-off views of both (run
record 036). Its layouts are byte for byte those of run 035's build, on which
the figures of the crosstalk bound, the power breakdown and the hold losses were
taken (run record 035). The commits after 3aac661 change no layout input.

The table sets release 1.1 against release 1.0. Power is the sign-off's, on the
bench's workload at TT (`make power-breakdown`), and the SRAMs' part of it rests
on their typical views, so it is an estimate.

| Figure | Release 1.0, run 033 on 2921230 | Release 1.1, run 036 on 3aac661 |
|---|---|---|
| partition cells, routed with taps | 49,466 | 44,725 |
| top cells, routed with taps | 33,758 | 31,105 |
| hold buffers, partition and top | 4,652 and 3,954 | 757 and 1,501 |
| hold buffers, block | 22,562 | 4,529 |
| cell area at sign-off, partition and top | 8,044.7 and 3,830.6 um2 | 7,653.4 and 3,595.7 um2 |
| partition outline | 185.976 x 114.480 um, 21,290.5 um2 | 182.898 x 112.320 um, 20,543.1 um2 |
| partition utilization after routing | 53.76% | 53.82% |
| block outline | 391.952 x 261.360 um, 102,441 um2 | 390.798 x 260.550 um, 101,822 um2 |
| power on the workload at TT, partition: clock, registers, logic, SRAMs, total | 3.68, 10.51, 2.53, 22.27, 38.99 mW | 3.30, 10.52, 2.23, 22.27, 38.32 mW |
| power on the workload at TT, top's own: clock, registers, logic, SRAMs | 2.09, 4.67, 0.98, 16.86 mW | 1.90, 4.68, 0.86, 16.86 mW |
| hold buffers' share of the block's logic power | 1.25 of 11.08 mW | 0.21 of 9.77 mW |
| power on the workload at TT, block, base and ECO revision | 180.56 and 184.85 mW | 177.59 and 181.80 mW |
| power of the block between packets | not measured | not measured, open (`signoff/pending`) |
| setup at SS and hold at FF, partition, sign-off | +40.5 and +14.9 ps | +26.4 and +7.3 ps |
| setup at SS and hold at FF, top, sign-off | +47.1 and +14.6 ps | +86.3 and +2.1 ps |
| setup at SS and hold at FF, whole block flat | +32.88 and +16.67 ps | +19.68 and +5.20 ps |
| crosstalk bound, hold at FF, partition, top and flat | +4.38, -10.05 and +1.16 ps | +0.60, +0.57 and +0.57 ps |
| crosstalk bound, setup at SS, partition, top and flat | +32.98, -31.57 and -31.57 ps | +19.10, +9.46 and +10.38 ps |

The crosstalk bound is the project's analysis (`make crosstalk-bound`), not
a sign-off check. It times the final parasitics with every extracted coupling
capacitance doubled for setup at SS and removed for hold at FF, on each level
alone and on the block flat. Release 1.0's layouts fail it at the top, and
release 1.1's route stages meet it by curing the ends that miss it on their own
nets (run record 035). Its figures for release 1.0 ran on run 033's build with
commit e06697a, and those for release 1.1 on the layouts of run 036. On the ECO
revision of release 1.1, at 1,000 ps, hold under the bound stays at +0.83 ps in
the partition and +0.57 ps at the top and flat, but setup does not: -1.52 ps in
the partition's output derotator and -30.82 ps at the top, on the paths into the
partitions' `coarse_step` pins. The ECO round repairs hold under the bound and
not setup, so this stays open (`signoff/pending`).

The sign-off figures of release 1.1, from run 036:

| Check | Base, partition | Base, top | ECO, partition | ECO, top |
|---|---|---|---|---|
| verdict with the release bars | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 31 checks |
| period of `clk` | 1,040 ps | 1,040 ps | 1,000 ps | 1,000 ps |
| setup at SS, extracted | +26.4 ps | +86.3 ps | +10.3 ps | +46.3 ps |
| hold at FF, extracted | +7.3 ps | +2.1 ps | +7.3 ps | +6.8 ps |
| clock skew at the level's registers | 23.1 ps | 30.2 ps | 23.1 ps | 30.2 ps |
| clock slew at TT (limit 60 ps) | 51.7 ps | 44.3 ps | 51.7 ps | 44.3 ps |
| power on the workload, TT | 38.3 mW | 177.6 mW with the partitions | 39.2 mW | 181.8 mW with the partitions |
| coverage, lines and branches | 100%, 100% | 99.9%, 99.8% | 100%, 100% | 99.9%, 99.8% |
| mutants caught, all and control (26 of 30, 14 of 20 required) | 28, 19 | 27, 17 | 28, 19 | 27, 17 |
| kept against the base's routed layout | | | logic, ports, pins, pin order, outline, clock tree | the same |

The base revision's targets, from run 036 unless another run is named:

| Target | Specification | Measured |
|---|---|---|
| latency on every chain | exactly 1,536 cycles | 1,536 in all twelve bench runs, on the RTL and both netlists of each level |
| throughput | 2 samples a cycle a chain | 2.000 over a full-rate stretch (bench `workload`) |
| coarse loop | at most 30 cycles | 25 |
| partition cells | 30,000 planned, 60,000 ceiling | 38,472 after synthesis, 44,725 routed with taps |
| top cells | 16,000 planned, 32,000 ceiling | 19,614 after synthesis, 31,105 routed with taps |
| flat setup of the whole block, SS | 0 ps or more at 1,040 ps | +19.68 ps (`make flat-timing`, estimate) |
| flat hold of the whole block, FF | 0 ps or more | +5.20 ps (estimate) |
| partition outline | at most 21,500 um2 | 20,543.1 um2, 53.82% routed utilization (54% planned) |
| block outline | at most 103,500 um2, 1.5:1 | 101,822 um2, 390.798 x 260.550 um, 1.4999 |
| plain channels | at most 10 um | 7.536, 9.966 and 7.500 um |
| SLVT share | at most 21% a level, 25% over the block | partition 3.25%, top 4.98%, block 3.51% |
| static IR drop, both levels added | 2% per rail | VDD 1.33%, VSS 1.55% |
| scan shift | every chain | 4 chains of the partition and 20 of the top |
| no unknown control output after reset | | four-state runs on the RTL and both placed netlists pass |
| routed netlists equal to the RTL | | proved at both levels, the top with the partitions as black boxes |

The ECO revision's targets, from run 036:

| Target | Specification | Measured |
|---|---|---|
| cells changed in a round, each level | at most 4% added, resized or swapped, 1% moved | partition 119 (0.27%) and 11 moved (0.02%), top 7 (0.02%) and 3 moved (0.01%) |
| flat setup of the whole block, SS | 0 ps or more at 1,000 ps | +5.53 ps (estimate) |
| flat hold of the whole block, FF | 0 ps or more | +8.16 ps (estimate) |
| SLVT share | at most 25% a level and over the block | partition 3.33%, top 4.98%, block 3.57% |
| static IR drop, both levels added | 2% per rail | VDD 1.39%, VSS 1.59% |
| equivalence with the frozen netlist | proved | sign-off equiv and frozen logic pass on both levels, and both routed netlists are proved equal to the RTL |
| bench on the ECO netlists | 1,536 cycles, one derotation phase over the chains | all twelve runs pass in gatesim on both levels' synthesized and ECO netlists (cells without delay, at the design file's 1.04 ns clock; run `rate_1ghz` feeds the 1.0 GHz valid pattern), and the workload runs at 1,000 ps for power |

The partition synthesizes to 1.28 times its planned size and the top to 1.23
times, for the reasons that the specification's section Size gives. The hold
buffers of release 1.1 stand mostly before the partitions' own port registers
(488 a partition) and the top's sample pipeline (898), where the input ports'
minimum delays ask for them, and before the top's SRAM inputs (344), whose hold
time is 50 ps. Scan links between two clock gates' branches took most of
release 1.0's buffers, and the chains now keep each gate's flip-flops together
(run record 035).

The flat timing reads the final netlists and parasitics of both levels in one
OpenSTA session a corner, with the top's functional constraints. Its slack
rests on the SRAMs' typical views and on the flow's extraction, so it is an
estimate.

Three items of release 1.1 stand open in `signoff/pending`. The top's clock
network takes 1.90 mW on the workload, 9.1% below release 1.0's 2.09 mW where
10% was aimed at, after five tries of the tree (run record 035), and the ECO
revision misses setup under the crosstalk bound, as above. The block's power
over an idle stretch between packets, with the share of the FFTs and combiners
that the specification gates then, is not measured yet: its simulation of both
routed netlists did not finish in this landing. The locked cell limits of 60,000 and
32,000 are twice the requirement's size estimates, which the sign-off command
reads as planned sizes; the configurations hold them as ceilings with a size
ratio of 1.0. The deck judges a random draw of windows in each run, 46 of the
partition's 228 and 216 of the top's 1,080, so part of each die is judged by
none in a run. `scripts/band_via_gaps.py` measured every via near the
partitions' edges over the whole block of release 1.0 (run record 031).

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
| `make hold-losses` | the hold that each class of endpoint lost from the global-route repair to the extracted wires and to the sign-off's extraction, on which the hold margins rest (run record 035) |
| `make crosstalk-bound`, `make crosstalk-bound-selftest` | setup at SS with the extracted coupling doubled and hold at FF with it removed, at each level alone and flat, with the worst nets; the project's analysis, not a sign-off check; fails on a bound below 0 |
| `make power-breakdown`, `make power-selftest` | the sign-off's workload power of each level and the block by group, with the hold buffers' share, and that report on spoiled runs |

`build/` holds every built file and can be a link to a larger disk.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: architecture, formats, schedules, outlines, budgets |
| `doc/interface.rst` | ports, registers and what happens where requests meet |
| `doc/integration.rst` | what chip integration needs: pins, clocks, budgets, supplies and the hand-off views |
| `doc/design_review.rst` | the review of the plan and the runs that cover it |
| `runs/` | the runs table, the releases (`runs/releases.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
