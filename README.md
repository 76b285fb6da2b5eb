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

The routed block of release 1.2 (run 038), drawn from its GDS with the four partitions'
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
| 1.2 | df458e5 | 038 | the same RTL and limits, with broadcast and clock nets at double spacing, the broadcast drivers at x3, ECO rounds that meet the crosstalk bound, and the power between packets measured |

A release is rebuilt from a clean clone of its commit with an empty build:
`git checkout df458e5` and then `make -j 4 THREADS=4 release`, with the tools
that `tools/README.rst` lists. Releases 1.0 and 1.1 are rebuilt so from their
own commits.

### Release 1.3, in progress

Release 1.3 puts spare cells into the base layers of both levels, takes that
layout as the base layers, and then adds the detection mask (specification,
section Detection mask) as a change in metal on the top's spares, in both
revisions. It is not released yet: the development build of run 039 is made
and signed off level by level as the tables below give, but `make release`
from a clean checkout has not been run on it, and the changed base revision
misses four of its targets, which stand open in `signoff/pending` with their
figures: the crosstalk bound at the top by 11.4 ps, the slew of one net
after the change, flat hold at 19 input ports by up to 6.71 ps, and the top's
cell area by 0.67 points. The change in metal also redrew the wires of 666
neighbouring nets, where it was to route only the nets that it changed.

Both functions are built from one checkout. The base layers are built from
`rtl/` as frozen at 4b69108, so that their netlists are proved against the
frozen RTL itself. The changed RTL is `eco/detection_mask.patch`, which
`make mask-rtl` applies to a copy in `build/mask/rtl`, as the specification
asks of every change after the freeze (section RTL freeze): the frozen
design's RTL and scripts stay as they are, and its database can be rebuilt.
The mask stands in a register of its own, `MASK` at 0x00B, because the base
layers carry only bits 0, 1, 3 and 8 to 23 of a write's data across the ring
crossing (interface document, section Detection mask).

From this release on the pins of both levels are placed from committed tables
of release 1.2's pins, and `make pins-check` holds every final DEF to them.
The top is synthesized against a committed timing model, the slow view of
release 1.2's routed partition, and its netlist is release 1.2's byte for
byte.

The table sets the development build of release 1.3 (run 039, on commits
775d62d to afc48c1) against release 1.2 (run 038 on df458e5). Sign-off
figures are from run 039's recorded sign-off runs, and the others from the
flow's reports and the project's checks on its layouts.

| Figure | Release 1.2 | Release 1.3, run 039 |
|---|---|---|
| spare islands and cells, partition | none | 29 islands, 493 cells, 1.15% of its 42,950 cells and 0.82% of its cell area, every register within 17.7 um |
| spare islands and cells, top | none | 15 islands, 307 cells, 1.25% of its 24,478 cells and 1.10% of its cell area, every register within 51.1 um |
| spares that the detection mask used, top | | 46: 13 SDFHx1, 12 AND2x2, 5 INVx1, 4 each of AO21x1, AO22x1 and OAI22x1, 2 NOR2x1, 1 NAND2x1, 1 OR2x2 |
| the change in metal | | 50 touched nets and 33 new ones routed, 666 neighbouring nets' wires changed by the router, no cell added, removed, moved or resized; wire added 175 um on M2, 298 on M3, 200 on M4, 352 on M5, 255 on M6, 368 on M7 |
| pins against release 1.2's | moved by up to 26 um from release 1.1 | equal at every level and revision (`make pins-check`) |
| top netlist | 19,452 cells, on the partition's latest views | release 1.2's netlist byte for byte |
| setup at SS and hold at FF, partition, sign-off | +29.0 and +6.6 ps | +20.8 and +5.1 ps, SIGNOFF PASS |
| setup at SS and hold at FF, ECO partition, sign-off | +9.6 and +6.6 ps | +9.2 and +5.0 ps, SIGNOFF PASS |
| setup at SS and hold at FF, top base layers, flow | +48.6 and +5.3 ps | +54.5 and +6.7 ps |
| setup at SS and hold at FF, top after the change, flow | | +54.5 and +6.7 ps |
| setup at SS and hold at FF, ECO top, flow | | +14.4 and +8.2 ps at 1,000 ps |
| setup at SS and hold at FF, whole block flat, base | +23.08 and +5.29 ps | +16.36 and -6.71 ps |
| crosstalk bound at the top, setup and hold, base | +23.96 and +3.15 ps | -11.4 and +2.9 ps after the change (+22.9 and +3.1 ps on the base layers) |
| crosstalk bound flat, setup, base | +22.02 ps | -23.38 ps after the change (`make crosstalk-bound`, whose partition, top and hold sessions did not finish in run 039) |
| crosstalk bound at the top, setup and hold, ECO | +8.82 and +3.15 ps | +6.1 and +3.1 ps |
| placed cells without taps, partition and top | 42,737 and 24,129 | 42,950 (+0.50%) and 24,478 (+1.45%) |
| cell area at sign-off, partition and top | 7,653.5 and 3,561.7 um2 | 7,688.9 (+0.46%) and 3,638.8 um2 (+2.17%, over the 1.5% allowed) |
| hold buffers, partition and top | 753 and 1,360 | 575 and 1,371 |
| power on the workload, partition and block, base | 38.32 and 177.57 mW | 38.32 and 177.61 mW (base layers) |
| coarse loop | 25 cycles | 24 to 25 cycles on the changed RTL (detection mask bench) |

The sign-off runs of run 039, each from the development build with `--record`:

| Configuration | Layout | Verdict | Setup at SS, hold at FF |
|---|---|---|---|
| `sync_chain` | the partition, base layers and base revision alike | SIGNOFF PASS, 28 checks | +20.8 and +5.1 ps |
| `prutah_sync_layers` | the top's base layers, the frozen function with the spares | SIGNOFF PASS, 29 checks | +62.8 and +6.0 ps |
| `prutah_sync` | the top after the change in metal | every check passed but electrical, which failed on 11 pins of one net (`signoff/pending`); `frozen` passed on base layers, pins, pin order, outline and clock tree, `equiv` on the changed RTL synthesized again and `rtl` on the changed RTL; drc and mutants had not finished when this build was left, so the run has no verdict | +62.9 and +6.0 ps, read from its timing reports |
| `sync_chain_eco` | the partition's 1.0 GHz round | SIGNOFF PASS, 29 checks | +9.2 and +5.0 ps at 1,000 ps |
| `prutah_sync_eco` | the top's 1.0 GHz round from the changed revision | not run to its end: it was stopped when the changed revision's layout was about to be made again | |

The detection mask's bench passes on the changed RTL, and on the gate-level
netlists of the changed base revision and of the 1.0 GHz revision, each from a
random start and from all ones (`make bench-mask`, `make bench-mask-netlist`).
The locked bench passes on the changed RTL and, in the sign-off's gatesim, on
the changed revision's synthesized and routed netlists. With the mask's bench
beside it, coverage is 99.88% of lines and 99.85% of branches, and 27 of 30
mutants and 18 of 20 in control logic are caught.


Release 1.2 is commit df458e5. Run 038 is `make -j 4 THREADS=4 release` on that
commit from a clean checkout with an empty build, 2 hours 9 minutes (7,744 s) at four threads.
It gave SIGNOFF PASS with the release bars for all four configurations, passed
every check of the project's own and across the hierarchy on both revisions,
and collected the hand-off views of both (run record 038). Its layouts are
byte for byte those of the development build of run 037, on which the crosstalk
bound, the coupling, the hold losses, the power breakdown and the power between
packets were taken. The commits after df458e5 up to cd2bc68 change no layout
input, and release 1.3's work follows them.

The table sets release 1.2 against release 1.1. Power is the sign-off's, on the
bench's workload at TT or over an idle stretch between packets
(`make power-breakdown`, `make power-idle`), and the SRAMs' part of it rests on
their typical views, so it is an estimate. The crosstalk bound is the project's
analysis (`make crosstalk-bound`, `make crosstalk-bound-eco`), not a sign-off
check: setup at SS with every extracted coupling capacitance doubled, hold at
FF with it removed, each level alone and the block flat.

| Figure | Release 1.1, run 036 on 3aac661 | Release 1.2, runs 037 and 038 on df458e5 |
|---|---|---|
| crosstalk bound, setup, partition, top and flat, base | +19.10, +9.46 and +10.38 ps | +22.02, +23.96 and +22.02 ps |
| crosstalk bound, setup, partition, top and flat, ECO at 1,000 ps | -1.52, -30.82 and -30.52 ps | +2.41, +8.82 and +2.41 ps |
| crosstalk bound, hold, partition, top and flat, base | +0.60, +0.57 and +0.57 ps | +2.30, +3.15 and +3.15 ps |
| crosstalk bound, hold, partition, top and flat, ECO | +0.83, +0.57 and +0.57 ps | +3.01, +3.15 and +3.15 ps |
| broadcast into the partitions, worst end under the bound, base and ECO | +9.46 and -30.82 ps | +178.5 and +138.0 ps |
| most that the bound takes from one top net's delay (`make coupling-nets`) | 93.98 ps, into the sample pipeline | 80.48 ps, into the sample pipeline |
| clock skew, partition and top | 23.1 and 30.2 ps | 23.3 and 24.7 ps |
| clock slew at TT, partition and top (limit 60 ps) | 51.7 and 44.3 ps | 51.5 and 53.3 ps |
| clock network power, partition and top | 3.30 and 1.90 mW | 3.30 and 1.86 mW |
| hold buffers, partition and top | 757 and 1,501 | 753 and 1,360 |
| top's hold buffers before SRAM inputs, data pins, buffers and scan links | 342, 997, 128 and 31 | 152, 1,056, 120 and 32 |
| hold margins, partition edge, SRAM inputs and registers | 12, 9 and 10 ps | 12, 9 and 10 ps |
| hold margins, top edge, SRAM inputs and registers | 5, 5 and 8 ps | 5, 8 and 8 ps |
| placed cells without taps, partition and top | 42,741 and 24,625 | 42,737 and 24,129 |
| cell area at sign-off, partition and top | 7,653.4 and 3,595.7 um2 | 7,653.5 and 3,561.7 um2 |
| power on the workload, block, base and ECO | 177.59 and 181.80 mW | 177.57 and 181.78 mW |
| power between packets, block, base and ECO | 185.09 and 190.00 mW | 185.09 and 190.00 mW |
| setup at SS and hold at FF, partition, sign-off | +26.4 and +7.3 ps | +29.0 and +6.6 ps |
| setup at SS and hold at FF, top, sign-off | +86.3 and +2.1 ps | +67.8 and +6.1 ps |
| setup at SS and hold at FF, ECO partition and top, sign-off | +10.3 and +7.3 ps, +46.3 and +6.8 ps | +9.6 and +6.6 ps, +27.6 and +7.3 ps |
| setup at SS and hold at FF, whole block flat, base | +19.68 and +5.20 ps | +23.08 and +5.29 ps |
| setup at SS and hold at FF, whole block flat, ECO | +5.53 and +8.16 ps | +5.26 and +7.09 ps |

Release 1.1's power between packets was measured after its release, on run
036's layouts with the same study files. Idle power lies about 4% above the
workload's in both releases. The workload run carries samples over only its
first 9,200 or so of 33,073 cycles, so its sample inputs toggle 0.128 times a
cycle on average against 0.461 between packets, where background noise flips
as many bits as a packet does. The FFTs and combiners, which the specification
gates between packets, take 2.1% of the workload's power and 0.1% between
packets. The SRAMs hardly move, since the configurations add a fixed figure
for each macro and the SRAM views charge every clock edge, also at the top's
response store, which is clocked but never enabled between packets (run
record 037).

Release 1.1 missed the crosstalk bound in its ECO revision on the paths from
the estimator into the partitions, whose small repair cells on long wires the
doubled coupling slowed by up to 193 ps. In release 1.2 those nets run on M4 to
M7 at double spacing, their buffers and inverters are driven at x3 at least,
every clock net above the leaves and the top's leaf nets run at double
spacing, and the ECO rounds repair setup under the bound as well as hold. The
worst paths under the bound now lie inside the estimator (run record 037).

The sign-off figures of release 1.2, from run 038:

| Check | Base, partition | Base, top | ECO, partition | ECO, top |
|---|---|---|---|---|
| verdict with the release bars | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 31 checks |
| period of `clk` | 1,040 ps | 1,040 ps | 1,000 ps | 1,000 ps |
| setup at SS, extracted | +29.0 ps | +67.8 ps | +9.6 ps | +27.6 ps |
| hold at FF, extracted | +6.6 ps | +6.1 ps | +6.6 ps | +7.3 ps |
| clock skew at the level's registers | 23.3 ps | 24.7 ps | 23.3 ps | 24.7 ps |
| clock slew at TT (limit 60 ps) | 51.5 ps | 53.3 ps | 51.5 ps | 53.3 ps |
| power on the workload, TT | 38.3 mW | 177.6 mW with the partitions | 39.2 mW | 181.8 mW with the partitions |
| coverage, lines and branches | 100%, 100% | 99.9%, 99.8% | 100%, 100% | 99.9%, 99.8% |
| mutants caught, all and control (26 of 30, 14 of 20 required) | 28, 19 | 27, 17 | 28, 19 | 27, 17 |
| kept against the base's routed layout | | | logic, ports, pins, pin order, outline, clock tree | the same |

The base revision's targets, from run 038 unless another run is named:

| Target | Specification | Measured |
|---|---|---|
| latency on every chain | exactly 1,536 cycles | 1,536 in all twelve bench runs, on the RTL and both netlists of each level |
| throughput | 2 samples a cycle a chain | 2.000 over a full-rate stretch (bench `workload`) |
| coarse loop | at most 30 cycles | 25 |
| partition cells | 30,000 planned, 60,000 ceiling | 38,472 after synthesis, 44,721 routed with taps |
| top cells | 16,000 planned, 32,000 ceiling | 19,452 after synthesis, 30,609 routed with taps |
| flat setup of the whole block, SS | 0 ps or more at 1,040 ps | +23.08 ps (`make flat-timing`, estimate) |
| flat hold of the whole block, FF | 0 ps or more | +5.29 ps (estimate) |
| partition outline | at most 21,500 um2 | 20,543.1 um2, 53.82% routed utilization (54% planned) |
| block outline | at most 103,500 um2, 1.5:1 | 101,822 um2, 390.798 x 260.550 um, 1.4999 |
| plain channels | at most 10 um | 7.536, 9.966 and 7.500 um |
| SLVT share | at most 21% a level, 25% over the block | partition 3.38%, top 6.21%, block 3.80% |
| static IR drop, both levels added | 2% per rail | VDD 1.42%, VSS 1.54% |
| scan shift | every chain | 4 chains of the partition and 20 of the top |
| no unknown control output after reset | | four-state runs on the RTL and both placed netlists pass |
| routed netlists equal to the RTL | | proved at both levels, the top with the partitions as black boxes |

The ECO revision's targets, from run 038:

| Target | Specification | Measured |
|---|---|---|
| cells changed in a round, each level | at most 4% added, resized or swapped, 1% moved | partition 110 (0.25%) and 8 moved (0.02%), top 20 (0.07%) and 2 moved (0.01%) |
| flat setup of the whole block, SS | 0 ps or more at 1,000 ps | +5.26 ps (estimate) |
| flat hold of the whole block, FF | 0 ps or more | +7.09 ps (estimate) |
| SLVT share | at most 25% a level and over the block | partition 3.49%, top 6.22%, block 3.89% |
| static IR drop, both levels added | 2% per rail | VDD 1.47%, VSS 1.59% |
| equivalence with the frozen netlist | proved | sign-off equiv and frozen logic pass on both levels, and both routed netlists are proved equal to the RTL |
| bench on the ECO netlists | 1,536 cycles, one derotation phase over the chains | all twelve runs pass in gatesim on both levels' synthesized and ECO netlists (cells without delay, at the design file's 1.04 ns clock; run `rate_1ghz` feeds the 1.0 GHz valid pattern), and the workload runs at 1,000 ps for power |

The partition synthesizes to 1.28 times its planned size and the top to 1.22
times, for the reasons that the specification's section Size gives. Most of
the hold buffers stand before the partitions' own port registers and the top's
sample pipeline, where the input ports' minimum delays ask for them, and
before the top's SRAM inputs, whose hold time is 50 ps.

The flat timing reads the final netlists and parasitics of both levels in one
OpenSTA session a corner, with the top's functional constraints. Its slack
rests on the SRAMs' typical views and on the flow's extraction, so it is an
estimate.

Release 1.2 left nothing open in `signoff/pending`. The three items that
release 1.1 left open are closed: the ECO revision meets the crosstalk bound,
the power between packets is measured, and the top's clock network takes
1.858 mW against the aim of 1.88 mW, 10% below release 1.0's 2.09 mW, with its
leaf nets at double spacing. The locked cell limits
of 60,000 and 32,000 are twice the requirement's size estimates, which the
sign-off command reads as planned sizes; the configurations hold them as
ceilings with a size ratio of 1.0. The deck judges a random draw of windows in
each run, so part of each die is judged by none in a run.
`scripts/band_via_gaps.py` measured every via near the partitions' edges over
the whole block of release 1.0 (run record 031).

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
| `make signoff` | both levels of both revisions to GDS, the top's base layers and the change in metal, the sign-off command on each of the five configurations in `signoff/`, the scan shift, four-state, floorplan and ECO change checks, the proofs of the routed netlists against the RTL, and the flat timing and the targets across the hierarchy on each revision; `SIGNOFF_RECORD` names the configurations whose runs write their figures to `runs/signoff.csv`, and `make -j 4` runs two sign-off runs side by side |
| `make release` | `make signoff` with the release bars, then the hand-off views of both revisions |
| `make flat-timing` | setup at SS and hold at FF of the whole block in one OpenSTA session a corner, both levels' netlists and parasitics, with the clock insertion delay of each level and the skew over the block |
| `make timing-classes` | the worst slack and path of each class of endpoint (the partition's units, the top's, the partition edge, the SRAM and register-file inputs, the output ports) and the endpoints in 5 ps bins up to 60 ps above the worst slack, for the partition alone, the top alone on the partitions' timing views and the whole block flat, setup at SS and hold at FF, in `build/timing_classes` |
| `make timing-classes-selftest` | the same on a class that matches nothing and on spoiled copies of its reports, where each must fail |
| `make hierarchy-targets` | SLVT share at each level and over the block, the plain channel widths, the IR drop of both levels added and the routed partition's utilization |
| `make hierarchy-selftest` | both of the above on spoiled copies of their inputs, where each must fail, and on sound ones, where the channel, IR drop and utilization checks must pass |
| `make handoff-base`, `make handoff-eco` | the hand-off views of each level of a revision for chip integration, in `build/handoff/base` or `build/handoff/eco` (see `doc/integration.rst`) |
| `make image-prutah_sync` | the picture above, from the merged GDS |
| `make mask-rtl`, `make mask-prutah_sync` | the changed RTL of the detection mask, and the change in metal on the top's base layers with its final stage and GDS, see `eco/README.rst` |
| `make mask-changes`, `make mask-changes-selftest` | the metal-only layout held to the base layers' cells and fill, with the nets rerouted and the wire added by layer, and that check on spoiled layouts |
| `make equiv-mask-prutah_sync` | the metal-only netlist proved equal to the changed RTL, the partitions as black boxes |
| `make pins-check`, `make pins-selftest` | every level's and revision's pins against the committed tables of release 1.2's pins, and that check on spoiled layouts |
| `make bench-mask`, `make bench-mask-netlist` | the detection mask's bench on the changed RTL, and on gate-level netlists (`MASK_NETLISTS`), see `tb/README.rst` |
| `make eco-sync_chain`, `make eco-prutah_sync` | the 1.0 GHz ECO round and final stage of each level, see `eco/README.rst` |
| `make equiv-final-sync_chain`, `make equiv-final-prutah_sync`, `make equiv-eco-sync_chain`, `make equiv-eco-prutah_sync` | the routed netlist of each level and revision proved equal to the RTL, the top's partitions as black boxes |
| `make eco-changes`, `make eco-selftest` | the count of each round's changed cells against its limits, and that count on spoiled rounds |
| `make hold-losses` | the hold that each class of endpoint lost from the global-route repair to the extracted wires and to the sign-off's extraction, on which the hold margins rest (run record 035) |
| `make crosstalk-bound`, `make crosstalk-bound-eco`, `make crosstalk-bound-selftest` | setup at SS with the extracted coupling doubled and hold at FF with it removed, at each level alone and flat, on the base or the ECO revision, with the worst nets; the project's analysis, not a sign-off check; fails on a bound below 0 |
| `make coupling-nets`, `make coupling-nets-eco`, `make coupling-nets-selftest` | the 20 nets of each level whose delay grows most from coupling factor 1 to 2 at SS, with driver, fanout, length, layers, coupling share, slew and worst endpoint, grouped by cause; the ECO run compares its worst bound paths with the base run's |
| `make power-breakdown`, `make power-selftest` | the sign-off's workload power of each level and the block by group, with the hold buffers' share, and that report on spoiled runs |
| `make power-idle`, `make power-idle-selftest` | the sign-off's power check alone on study configurations whose window covers an idle stretch between packets (`sim/power/README.rst`), set beside the workload by group, and that report on spoiled runs |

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
