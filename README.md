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

The routed block of release 1.4 (run 043), drawn from its GDS with the four partitions'
layout merged (`make image-prutah_sync`). The kit has no layout for the SRAMs,
so their outlines are hatched in white: three SRAMs at the east end and the
register file at the spine edge of each partition, and the response store in
the middle of the spine. The routed partition alone, from its DEF:

<img src="doc/images/sync_chain_routed.png" alt="routed partition" width="400">

## Status

Both revisions are built from one checkout: the base revision at 962 MHz
(1,040 ps) and the ECO revision at 1.0 GHz (1,000 ps), which the 1.0 GHz
timing ECO makes from the base revision's routed databases with one round a
level (`eco/README.rst`). The partition's RTL has been unchanged since run 018.
The top's RTL stands at commit 6d7a54e, which counts the sequencer's valid
pairs on the leading chain with two bits a chain (design review, row R32),
after the estimator's four-cycle wait of commit dd718b0 and the mends of six
faults found at the block's ports in commit e0555f3 (rows R26 to R31).

Releases are named by their commits, which `runs/releases.csv` lists with the
run that made each and the SHA-256 of every stream. The repository carries no
tags.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | 2921230 | 033 | both revisions signed off, hold met with a blanket repair margin of 20 ps |
| 1.1 | 3aac661 | 036 | the same RTL and limits, with hold margins by class of endpoint, the crosstalk bound met on the routed database, about a fifth of the hold buffers, a cheaper clock tree and refitted outlines |
| 1.2 | df458e5 | 038 | the same RTL and limits, with broadcast and clock nets at double spacing, the broadcast drivers at x3, ECO rounds that meet the crosstalk bound, and the power between packets measured |
| 1.3 | d892572 | 042 | the estimator's four-cycle coarse window and the mends of six faults at the ports, spare cells in both levels, pins from committed tables, the flat timing of the whole block met through the ports' budgets, and the payload hold's end rule pinned by a bench |
| 1.4 | 60ec05b | 043 | the sequencer's windows and hold limit counted on the leading chain with two bits a chain, the top laid out again with a delay buffer beside each partition branch buffer, a 1.0 GHz round of the top by small setup repairs, and a locked-bench case that tests the payload hold's end level |

A release is rebuilt from a clean clone of its commit with an empty build:
`git checkout 60ec05b` and then `make -j 4 THREADS=4 release`, with the tools
that `tools/README.rst` lists. Releases 1.0 to 1.2 and 1.4 were rebuilt so from
their own commits. Release 1.3's make ran whole on its predecessor.

### Release 1.4

Release 1.4 is commit 60ec05b. Run 043 is `make -j 4 THREADS=4 release` on
that commit from a clean checkout with an empty build, just under 2 hours (7,178 s) at four
threads. It gave SIGNOFF PASS with the release bars for all four
configurations, passed every check of the project's own and across the
hierarchy on both revisions, and collected the hand-off views of both (run
record 043). Before it, a development build at four threads on commit be1d02a
was signed off level by level with `--record`, and the release's final GDS of
both levels in both revisions equals that build's.

Release 1.4 counts the sequencer's windows and the payload hold's limit on
the leading chain's pairs with two bits a chain (commit 6d7a54e, design
review, row R32). The one bit a chain of release 1.3 could not hold a chain
two pairs behind, which comes when one chain leads chain zero by a cycle while
another lags it, and every wait of the sequencer bench's run `lead_and_lag` ended 3 to 46
pairs short on it.
The sequencer bench's run `lead_and_lag` fails on release 1.3's RTL and passes
on release 1.4's (`tb/README.rst`, section Sequencer bench). The partition did
not change, and its final GDS equals release 1.3's in both revisions. The top
was synthesized and laid out again from the new RTL, and the 1.0 GHz round was
made again on it, with two changes to the top's flow. The tree stage delays
the partitions' branches with a buffer beside each branch buffer (commit
513a9ec), where one buffer before both stepped 119 ps and was taken out
again, which left the `clk` ports' budgets 27.5 ps apart. The round's setup
repair under the crosstalk bound takes only the steps that change a few cells
at a time (commit be1d02a), since its full repair changed 9.47% of the top's
cells against the limit of 4%.

The new count moved the top's mutant draw, and the design's own bench, which
alone counts at a release, caught 25 of 30. Its run `boundaries` now takes the
case `boundaries_hold`, which begins with the case `boundaries` unchanged and
adds a packet whose payload holds the payload hold's energy 12 units above the
end level, so that mutant 25, which raises that level by 24, fails it (commit
62a5eaf, `tb/README.rst`, section Mutants). The 1.0 GHz configuration now runs
the sequencer bench's run `hold_threshold` as the base revision's does
(commit f3e1f79).

The detection mask stays held back. Its RTL patch,
`eco/detection_mask.patch`, with its bench, runs at commit 61c5409, and its
change in metal (`eco/mask.mk`) at commit 775d62d on run 039's layout. The
patch does not apply to release 1.4's RTL, and the change in metal was not
made on release 1.4's layout, so both stay in the tree outside the build and
CI.

The sign-off runs of release 1.4, run 043, with the release bars:

| Configuration | Layout | Verdict | Setup at SS, hold at FF | Coverage, mutants |
|---|---|---|---|---|
| `sync_chain` | the partition, base revision | SIGNOFF PASS, 28 checks | +20.8 and +5.1 ps | 100% and 100%, 28 of 30 and 19 of 20 |
| `prutah_sync` | the top, base revision | SIGNOFF PASS, 29 checks | +47.3 and +2.1 ps | 99.88% and 99.85%, 26 of 30 and 18 of 20 |
| `sync_chain_eco` | the partition's 1.0 GHz round | SIGNOFF PASS, 29 checks | +9.2 and +5.0 ps at 1,000 ps | 100% and 100%, 28 of 30 and 19 of 20 |
| `prutah_sync_eco` | the top's 1.0 GHz round | SIGNOFF PASS, 30 checks | +13.9 and +2.2 ps at 1,000 ps | 99.88% and 99.85%, 26 of 30 and 18 of 20 |

The mutant figures are those of the design's own bench, which alone counts at
a release. The top's worst hold at sign-off lies at the response store's SRAM
inputs, 2.1 ps in the base revision, where the flow's extraction left 7.4 ps.

The size check holds each level's synthesized cells to 1.5 times the planned
size of the locked limits, 30,000 cells for the partition and 16,000 for the
top's own logic: 38,472 of 45,000 for the partition and 19,534 of 24,000
for the top in the sign-off runs of both revisions, 1.28 and 1.22 times
the planned size, for the reasons that the specification's section Size gives.
Most of the hold buffers stand before the partitions' own port registers and
the top's sample pipeline and ports, where the minimum delays ask for them, and
before the top's SRAM inputs, whose hold time is 50 ps.

The base revision's targets, from run 043:

| Target | Specification | Measured |
|---|---|---|
| latency on every chain | exactly 1,536 cycles | 1,536 in all twelve bench runs, on the RTL and both netlists of each level |
| throughput | 2 samples a cycle a chain | 2.000 over a full-rate stretch (bench `workload`) |
| coarse loop | at most 30 cycles | 27 to 28 on the locked bench |
| partition cells | 30,000 planned, at most 45,000 after synthesis | 38,472 after synthesis, 44,930 routed with taps |
| top cells | 16,000 planned, at most 24,000 after synthesis | 19,534 after synthesis, 33,410 routed with taps |
| flat setup of the whole block, SS | 0 ps or more at 1,040 ps | +16.36 ps, the top's own endpoints +38.58 ps (`make flat-timing`, estimate) |
| flat hold of the whole block, FF | 0 ps or more | +6.23 ps, the top's own endpoints +7.27 ps (estimate) |
| crosstalk bound, setup at SS and hold at FF, partition, top and flat | 0 ps or more | +16.52, +24.00 and +11.48 ps, +3.53, +3.11 and +3.11 ps (`make crosstalk-bound`) |
| partition outline | at most 21,500 um2 | 20,543.1 um2, 54.07% routed utilization (54% planned) |
| block outline | at most 103,500 um2, 1.5:1 | 101,822 um2, 390.798 x 260.550 um, 1.4999 |
| plain channels | at most 10 um | 7.536, 9.966 and 7.500 um beside the partitions, 6.000 and 10.000 um between the SRAMs |
| SLVT share | at most 21% a level, 25% over the block | partition 2.76%, top 4.85%, block 3.08% |
| static IR drop, both levels added | 2% per rail | VDD 1.26%, VSS 1.51% |
| scan shift | every chain | 4 chains of the partition and 20 of the top |
| no unknown control output after reset | | four-state runs on the RTL and the placed netlist pass |
| routed netlists equal to the RTL | | proved at both levels, the top with the partitions as black boxes |

The ECO revision's targets, from run 043:

| Target | Specification | Measured |
|---|---|---|
| cells changed in a round, each level | at most 4% added, resized or swapped, 1% moved | partition 202 (0.45%) and 6 moved (0.01%), top 225 (0.67%) and 83 moved (0.25%) |
| flat setup of the whole block, SS | 0 ps or more at 1,000 ps | +4.54 ps, the top's own endpoints +5.41 ps (estimate) |
| flat hold of the whole block, FF | 0 ps or more | +6.21 ps, the top's own endpoints +8.72 ps (estimate) |
| crosstalk bound, setup at SS and hold at FF, partition, top and flat | 0 ps or more | +3.03, +3.09 and +3.03 ps, +3.52, +3.09 and +3.09 ps (`make crosstalk-bound-eco`) |
| SLVT share | at most 25% a level and over the block | partition 2.91%, top 4.99%, block 3.24% |
| static IR drop, both levels added | 2% per rail | VDD 1.30%, VSS 1.56% |
| equivalence with the frozen netlist | proved | sign-off equiv and frozen logic pass on both levels, and both routed netlists are proved equal to the RTL |
| bench on the ECO netlists | 1,536 cycles, one derotation phase over the chains | all twelve runs pass in gatesim on both levels' synthesized and ECO netlists (cells without delay, at the design file's 1.04 ns clock; run `rate_1ghz` feeds the 1.0 GHz valid pattern), and the workload runs at 1,000 ps for power |

The flat timing reads the final netlists and parasitics of both levels in one
OpenSTA session a corner, with the top's functional constraints. Its slack
rests on the SRAMs' typical views and on the flow's extraction, so it is an
estimate. The whole block's flat setup in the base revision is that of the
partition's FFT.

Figures of release 1.4 against release 1.3, from the sign-off runs, the
flow's reports and the project's checks:

| Figure | Release 1.3, runs 041 and 042 | Release 1.4, run 043 |
|---|---|---|
| top synthesized cells and registers | 19,456 and 4,246 | 19,534 and 4,250 |
| placed cells without taps, partition and top | 42,950 and 24,999 | 42,950 and 26,938 |
| cell area at sign-off, partition and top | 7,688.9 and 3,671.3 um2 | 7,688.9 and 3,874.4 um2 |
| hold buffers, partition and top | 575 and 1,569 | 575 and 2,917 |
| top's tree, leaves and sinks a leaf | 109 and about 36 | 87 and about 45 |
| clock arrival at the top's registers, final stage, SS | 513.2 ps, 489.0 to 535.1 ps | 545.4 ps, 501.4 to 580.2 ps |
| clock skew at the top's registers, sign-off | 38.8 ps | 82.2 ps |
| `clk` port skew at the top, sign-off, SS (limit 52 ps) | | 47.4 ps |
| setup at SS and hold at FF, top, flow | +28.8 and +7.6 ps | +22.3 and +7.4 ps |
| setup at SS and hold at FF, ECO top, flow | +9.7 and +8.0 ps at 1,000 ps | +5.3 and +8.6 ps at 1,000 ps |
| setup at SS and hold at FF, top, sign-off | +38.1 and +6.8 ps | +47.3 and +2.1 ps |
| setup at SS and hold at FF, ECO top, sign-off | +16.7 and +7.2 ps | +13.9 and +2.2 ps |
| mean clock arrival of the partitions' registers less the top's, flat, SS | -14.8 ps | -13.6 ps |
| power on the workload, partition and block, base | 38.32 and 177.72 mW | 38.32 and 177.84 mW |
| clock network power, partition and top | 3.26 and 1.91 mW | 3.26 and 1.90 mW |

Three items stay open, none of them a limit of the specification. The tree
builder gave the new netlist's top registers a tree whose east half arrives
about 45 ps after its west half, with its root 28 um west of the centre, and
the hold repair padded the difference with about 1,350 more buffers than
release 1.3's, 0.2% of the block's cell area. A try that repaired the tree
after it was built changed no clock cell (run record 043). The top's hold at
sign-off is 2.1 ps, at the response store's SRAM inputs, and its `clk` port
skew 47.4 ps of the 52 ps allowed. Mutant 1 of the top's draw, a bit of the
new count stuck at 0, is caught by the sequencer bench's `lead_and_lag`
alone, since the locked bench gives no chain its own valid pattern outside
its scenarios. Nothing stands open in `signoff/pending`.

CI (`make ci` from a clean clone with an empty home folder and PATH alone in
the environment) passed on commit 60ec05b in 11 minutes 48 seconds, beside the
release make's layouts, with the top's mutant check catching 27 of 30, 26 of
them by the design's own bench, in 6 minutes 39 seconds. The commits after
60ec05b change documents and run records only.

### Release 1.3

Release 1.3 is commit d892572. Run 042 is `make -j 4 THREADS=4 release` on
commit 218e676 from a clean checkout with an empty build, 3 hours 15 minutes
at four threads. It gave SIGNOFF PASS with the release bars for all four
configurations and passed the project's own checks, but a race in make left
two checks across the hierarchy of the base revision unmade, and the make
ended before the hand-off views. Commit d892572 mends the make and changes
nothing that a layout, a bench or a sign-off run reads. Its make then found
every layout of the same build up to date, passed the checks across the
hierarchy of both revisions and collected the hand-off views of both (run
record 042). A whole `make release` of d892572 from a clean checkout has not
been run. The layouts are those of run 041, the development build that was made at four threads on
commits dd718b0 to 92638a9 and signed off level by level with `--record`. The
flow's reports of the top and of both rounds gave run 041's figures, and the
crosstalk bound on them equals run 041's in every row.

Release 1.3 carries the work of runs 039 to 041, spare cells in
the base layers of both levels, pins placed from committed tables of release
1.2's pins and the mends of six faults at the ports, and the estimator's wait
of four cycles for the other chains' flags. The top was synthesized and laid
out again from that RTL with three changes to its flow that close the flat
timing of the whole block, and the 1.0 GHz round was made again on it. The
partition's RTL and flow did not change, and its rebuild gives the flow's and
the sign-off's figures of runs 039 and 040.

The faults at the ports, each with the bench that fails on the RTL before the
mend and passes on it (run records 040 and 041):

| Fault | Mend | Bench |
|---|---|---|
| the ring carried out a write after an `rst_n` pulse shorter than a `ring_clk` period, or while answering retry | the main side raises ready only on the node's answer to a reset report that `rst_n` does not clear | `make bench-ring-reset`, eight runs |
| a lead of one cycle entered at a gap of chain zero was measured one pair off, and a lag that moved the chain's own gap was taken for a skew | the offset is measured once and held while the count difference keeps the rule of the specification (section Samples and indices) | `make bench-chain-lag`, runs `lead_entry`, `lag_dip`, `random_lags`, `first_gap_change`, `two_cycle_skew`, `zero_lost_pair` |
| with chain zero's valid bit low, a peak on another chain kept the sequencer waiting | the windows and the hold limit count the leading chain's pairs | `make bench-sequencer`, run `chain_zero_silent` |
| a packet 100 samples after a stronger one often got no payload hold | the background is sampled every 128 cycles, the first tick after a packet skipped | run `hold_after_stronger` |
| the first idle cycle after a packet used the configuration copied before it | the configuration is copied at every edge at which the sequencer is idle or returns to idle | run `disable_while_waiting` |
| the coarse product of a chain that flags two to four cycles after the first was left out and its flag counted in `IGNORED` | products held four cycles, the CORDIC started four cycles after the first flag | runs `coarse_spread` and `lead_lag_spread` of the chain lag bench, `make bench-chain-lag-spread` |

The locked bench passes on the RTL in Verilator and the team's simulator, and
in the sign-off's gatesim on every netlist, with a coarse loop of 27 to 28
cycles. The locked unit benches of the register ring and the joint estimator
pass on it as well. The sequencer bench's run `hold_threshold` puts a
payload's energy a few units above and below the payload hold's end level,
and fails on the top's mutant that raises the background by 32, which no
bench had caught (`tb/README.rst`, section Mutants).
The chain lag bench's run `zero_lost_pair` loses one pair on chain zero alone,
which raises the other chains' excess above zero, and fails on a copy of the
RTL whose chain alignment accepts an excess of one in a cycle without a pair,
which no earlier run had caught (`tb/README.rst`, section Chain lag bench).

The offset rule has two limits that the specification states (section
Samples and indices). A lag that changes at chain zero's first gap after
`rst_n` can leave a chain's offset one pair off, with that chain armed one
pair off, until the count difference leaves the rule, which sets mismatch and
has the offset measured again. A single pair lost while a chain leads by one
cycle is seen only when the chain no longer leads at a gap of chain zero.

The detection mask of run 039 is held back. Its RTL patch,
`eco/detection_mask.patch`, with its bench (`make bench-mask`) and the
sequencer bench's run `mask_while_waiting`, runs at commit 61c5409, and its
change in metal (`eco/mask.mk`) at commit 775d62d on run 039's layout. The
estimator's four-cycle window changed the lines that the patch holds to, so
both stay in the tree outside the build and CI.

The flat timing and the crosstalk bound of the whole block, the project's
analyses (`make flat-timing`, `make crosstalk-bound`, `make
crosstalk-bound-eco`), now pass in both revisions. The ports' budgets count
from the mean clock arrival at the registers, which the top alone takes over
its own registers and the whole block over the partitions' too. The tree
stage's balance had left the two means 44 ps apart in the first layout of
run 041, and the flat analysis lost that at the ports. The balance now keeps
no buffer that overshoots its aim, the repairs tighten every `clk` port's
budget by the difference of the two means, and the input registers of chains
2 and 3 stand beside their pins at the west end of the spine (run record 041).

The sign-off runs of release 1.3, run 042, with the release bars:

| Configuration | Layout | Verdict | Setup at SS, hold at FF | Coverage, mutants |
|---|---|---|---|---|
| `sync_chain` | the partition, base revision | SIGNOFF PASS, 28 checks | +20.8 and +5.1 ps | 100% and 100%, 28 of 30 and 19 of 20 |
| `prutah_sync` | the top, base revision | SIGNOFF PASS, 29 checks | +38.1 and +6.8 ps | 99.88% and 99.85%, 26 of 30 and 18 of 20 |
| `sync_chain_eco` | the partition's 1.0 GHz round | SIGNOFF PASS, 29 checks | +9.2 and +5.0 ps at 1,000 ps | 100% and 100%, 28 of 30 and 19 of 20 |
| `prutah_sync_eco` | the top's 1.0 GHz round | SIGNOFF PASS, 30 checks | +16.7 and +7.2 ps at 1,000 ps | 99.88% and 99.85%, 26 of 30 and 18 of 20 |

With the release bars the mutant check counts the design's own bench alone.
The benches of the faults at the ports count too in the check that `make ci`
runs, which caught 27 of 30 of the top's whole draw on commit 218e676.

Release 1.3's targets tables, from run 042, stand in the README of commit
010c71d.

Figures of release 1.3 against release 1.2, from the sign-off runs, the
flow's reports and the project's checks on release 1.3's layouts:

| Figure | Release 1.2, run 038 | Release 1.3, runs 041 and 042 |
|---|---|---|
| top synthesized cells and registers | 19,452 and 4,230 | 19,456 and 4,246 |
| placed cells without taps, partition and top | 42,737 and 24,129 | 42,950 and 24,999 |
| cell area at sign-off, partition and top | 7,653.5 and 3,561.7 um2 | 7,688.9 and 3,671.3 um2 |
| spare islands and cells, partition and top | none | 29 and 493, 15 and 307 |
| hold buffers, partition and top | 753 and 1,360 | 575 and 1,569 |
| setup at SS and hold at FF, top, flow | +48.6 and +5.3 ps | +28.8 and +7.6 ps |
| setup at SS and hold at FF, ECO top, flow | | +9.7 and +8.0 ps at 1,000 ps |
| mean clock arrival of the partitions' registers less the top's, flat, SS | | -14.8 ps |
| power on the workload, partition and block, base | 38.32 and 177.57 mW | 38.32 and 177.72 mW |
| clock network power, partition and top | 3.30 and 1.86 mW | 3.26 and 1.91 mW |

Nothing stands open in `signoff/pending`. CI (`make ci` from a clean clone
with an empty home folder and PATH alone in the environment) passed on commit
d892572 in 20 minutes 43 seconds, of which the top's mutant check took 10
minutes 32 seconds, and on commit 62bc091, which adds the chain lag bench's run
`zero_lost_pair`, in 12 minutes 25 seconds on a machine otherwise idle, with
the top's mutant check catching 27 of 30 in 6 minutes 32 seconds. Commit
62bc091 changes no RTL, constraint or layout script, and the release bars
leave out the benches of the faults at the ports, so release 1.3's sign-off
figures stand.

The accuracy of the estimates that the interface document gives comes from
the reference model's study at the analysis width as built
(`model/accuracy.py`, 120,000 packets): 32 units for the coarse step, 14 units
for the output step from 0.5 MHz and 55 below, and 12/64 or 72/64 sample for
the fine timing, under the channel condition that the interface document
states.

### Release 1.2

Release 1.2 is commit df458e5. Run 038 is `make -j 4 THREADS=4 release` on that
commit from a clean checkout with an empty build, 2 hours 9 minutes (7,744 s) at four threads.
It gave SIGNOFF PASS with the release bars for all four configurations, passed
every check of the project's own and across the hierarchy on both revisions,
and collected the hand-off views of both (run record 038). Its layouts are
byte for byte those of the development build of run 037, on which the crosstalk
bound, the coupling, the hold losses, the power breakdown and the power between
packets were taken. The commits after df458e5 up to cd2bc68 change no layout
input, and the work of runs 039 and 040 follows them.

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

Release 1.2 left nothing open in `signoff/pending`. The three items that
release 1.1 left open are closed: the ECO revision meets the crosstalk bound,
the power between packets is measured, and the top's clock network takes
1.858 mW against the aim of 1.88 mW, 10% below release 1.0's 2.09 mW, with its
leaf nets at double spacing. The deck judges a random draw of windows in
each run, so part of each die is judged by none in a run.
`scripts/band_via_gaps.py` measured every via near the partitions' edges over
the whole block of release 1.0 (run record 031).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on both levels (design, bench),
the benches of the faults at the ports and the unit benches of the register
ring and the joint estimator, the partition's flow through
placement with its flow checks, the floorplan check and the equivalence of the
placed netlist with the RTL, the early sign-off of both levels, and the mutant
check at the top. It needs the tools
that `tools/README.rst` lists and the machine's sign-off command `signoff`,
which the project uses as its sign-off and does not contain.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, twelve runs of nineteen phases |
| `make bench-boundaries-hold` | the top-level testbench's run `boundaries` on the case `boundaries_hold`, as the sign-off runs it, in Verilator and the team's simulator |
| `make bench-ring-reset`, `make bench-chain-lag`, `make bench-sequencer` | the benches of the faults at the ports, in Verilator and the team's simulator, see `tb/README.rst` |
| `make bench-chain-lag-spread` | the chain lag bench's run `lead_lag_spread` on its eight cases, in Verilator |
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
| `make mask-rtl` | the RTL of the detection mask, held back, from its patch, at commit 61c5409; its change in metal and checks (`eco/mask.mk`) stand only in a make with `PRUTAH_SYNC=build/mask/prutah_sync`, at commit 775d62d, see `eco/README.rst` |
| `make pins-check`, `make pins-selftest` | every level's and revision's pins against the committed tables of release 1.2's pins, and that check on spoiled layouts |
| `make bench-mask`, `make bench-mask-netlist`, `make bench-sequencer-mask` | the detection mask's bench on its RTL, and on gate-level netlists (`MASK_NETLISTS`), and the sequencer bench's mask run, at commit 61c5409, see `tb/README.rst` |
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
