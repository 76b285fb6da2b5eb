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

The routed block of run 031, the base revision rebuilt on commit 1835190,
drawn from its GDS with the four partitions' layout merged (`make
image-prutah_sync`). The kit has no layout for the SRAMs, so their outlines
are hatched in white: three SRAMs at the east end and the register file at
the spine edge of each partition, and the response store in the middle of the
spine. The routed partition alone, from its DEF in run 024:

<img src="doc/images/sync_chain_routed.png" alt="routed partition" width="400">

## Status

This is the base revision at 962 MHz (1,040 ps). The RTL was frozen at commit
4b69108, after the runs of the second design review. Both levels are routed to
GDS on the frozen RTL: the partition in run 024, the top with the routed
partition merged in run 029. The sign-off command passes the partition
(SIGNOFF PASS, recorded in `runs/signoff.csv`). The top is not signed off: its
whole run passes 27 checks, timing, clocks, electrical, routing, IR drop, LVS,
equivalence, crossings, bench, coverage and mutants among them, and fails two.
The deck finds 45 via spacing markers (13 on V4, 32 on V5) where the top's
wires land on the partitions' pins, and the levels check finds that the
partition GDS merged at the top was streamed again after the partition's
passing run judged it, since its make rule follows file dates and the stream
carries a date. The 1.0 GHz timing ECO has had its first round at both levels
(run 030, `eco/README.rst`): the partition met setup at 1,000 ps with 46 cells
sized or swapped, and the top with four swaps. Neither level's ECO revision is
signed off yet.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| latency on every chain | exactly 1,536 cycles | 1,536 in all twelve runs | bench | 1aace3c |
| throughput | 2 samples a cycle a chain | 2.000 over a full-rate stretch | bench `workload` | 1aace3c |
| coarse loop | at most 30 cycles | 24 to 25 | bench, all runs | 1aace3c |
| partition cells | 30,000 planned, 60,000 ceiling | 38,472 after synthesis, 49,466 routed with taps | 018, 024 | 13eb388, c70945b |
| top cells | 16,000 planned, 32,000 ceiling | 19,613 after synthesis, 42,026 routed with taps | 026, 029 | 4b69108, fc54336 |
| partition setup, SS, extracted | 0 ps or more at 1,040 ps | +40.5 ps (sign-off) | 024 | 89f0022 |
| partition hold, FF, extracted | 0 ps or more | +14.9 ps (sign-off) | 024 | 89f0022 |
| top setup, SS, extracted | 0 ps or more at 1,040 ps | +33.5 ps (sign-off, routed partition views) | 029 | 082036c |
| top hold, FF, extracted | 0 ps or more | +6.9 ps (sign-off) | 029 | 082036c |
| flat setup of the whole block, SS | 0 ps or more at 1,040 ps | +32.88 ps inside each partition, +36.25 ps at the top's endpoints (`make flat-timing`, estimate) | 024, 029 | fc54336 |
| flat hold of the whole block, FF | 0 ps or more | -0.58 ps on two input ports of the top, +16.67 ps inside each partition (`make flat-timing`, estimate), missed | 024, 029 | fc54336 |
| clock insertion and skew, clk | | partitions 536 ps and top 573 ps on average at SS, 93.2 ps over all sinks of the block (`make flat-timing`) | 024, 029 | fc54336 |
| partition utilization | 54% of the placeable area, routed | 49.71% placed, 53.76% routed | 024 | c70945b |
| SLVT share | at most 25% (21% in the base revision) | partition 2.26%, top 2.66%, 2.33% over the block, routed (`make slvt-share`) | 024, 029 | fc54336 |
| plain channels | at most 10 um | west 5.040 um, middle 9.960 um, east 5.000 um | 029 | fc54336 |
| block aspect ratio | 1.5:1 | 1.4997 (391.952 x 261.360 um) | 029 | fc54336 |
| static IR drop, each rail | 2% over both levels | VDD 0.99% (partition 0.26%, top 0.73%), VSS 0.95% (sign-off of each level, `make ir-drop-sum`) | 024, 029 | 89f0022, 082036c |
| power on the workload | | partition 39.0 mW, top 24.9 mW (sign-off, macros by their estimates) | 024, 029 | 89f0022, 082036c |
| coverage, lines and branches | 90% | partition 100% and 100%, top 99.9% and 99.8% (sign-off) | 024, 029 | 89f0022, 082036c |
| mutants caught | 26 of 30, 14 of 20 | partition 28 and 19, top 27 and 17 (sign-off) | 024, 029 | 89f0022, 082036c |
| scan shift, every chain | | 4 chains of the partition and 20 of the top shifted, each its flow's length (`make scan-shift-*`) | 024, 029 | fc54336 |
| no unknown control output after reset | | four-state runs on the RTL and both placed netlists pass (`make four-state-*`) | 024, 029 | fc54336 |
| 1.0 GHz by timing ECO | signed off | round 1 at 1,000 ps: partition setup +5.1 ps at SS and hold +14.9 ps at FF (sign-off timing +7.7 ps and +15.0 ps), top +13.8 ps and +15.9 ps (sign-off timing +22.1 ps and +14.6 ps), no whole sign-off run | 030 | 3c9d703 |

The partition synthesizes to 1.3 times its planned size. Its delay lines are
flip-flops (4,576 bits in the correlator, 3,611 registers in the FFT), which the
plan's estimate did not count in full. They are clock-gated by their valid bits,
and the analysis width is set to 5, the accepted value nearest the planned size
(run records 018 and 020). The top synthesizes to 1.23 times its planned size
since the chain alignment, the capture timeout and the payload hold of the
second design review (rows R18 to R21) added about 600 registers. The
partition's outline is sized for 54% after routing, which leaves room for the
8% that the clock tree and the hold buffers before the SRAM inputs add (run
record 024).

The flat timing reads the final netlists and parasitics of both levels in one
OpenSTA session a corner, with the top's functional constraints. Its slack
rests on the SRAMs' typical views, so it is an estimate, and on the flow's
extraction, which differs from the sign-off command's. Its hold misses by
0.58 ps on two input ports of the top, because the port delays count from the
mean clock arrival at the registers, which the partitions' real trees move
37 ps earlier than the top's tree (run record 028).

`make signoff` has not yet been run whole from a clean checkout. Its stages were
run one by one for the figures above: the partition flow (run 024, rebuilt from
the fixed outline byte for byte), the top flow (run 029), the sign-off command
on each level, the flat timing, the targets across the hierarchy, the scan
shift and the four-state runs.

Open items are listed in `signoff/pending`, each with its figure: the top's
via spacing markers at the partition pins and its levels check, the flat hold
of two input ports, and the locked cell limits, which are twice the
requirement's size estimates.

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
| `make signoff` | both levels to GDS, the sign-off command on each and the project's own checks (not yet run whole from a clean checkout) |
| `make flat-timing` | setup at SS and hold at FF of the whole block in one OpenSTA session a corner, both levels' netlists and parasitics, with the clock insertion delay of each level and the skew over the block |
| `make timing-classes` | the worst slack and path of each class of endpoint (the partition's units, the top's, the partition edge, the SRAM and register-file inputs, the output ports) and the endpoints in 5 ps bins up to 60 ps above the worst slack, for the partition alone, the top alone on the partitions' timing views and the whole block flat, setup at SS and hold at FF, in `build/timing_classes` |
| `make timing-classes-selftest` | the same on a class that matches nothing and on spoiled copies of its reports, where each must fail |
| `make hierarchy-targets` | SLVT share at each level and over the block, the plain channel widths, the IR drop of both levels added and the routed partition's utilization |
| `make hierarchy-selftest` | both of the above on spoiled copies of their inputs, where each must fail, and on sound ones, where the channel, IR drop and utilization checks must pass |
| `make handoff-base`, `make handoff-eco` | the hand-off views of each level of a revision for chip integration, in `build/handoff/base` or `build/handoff/eco` (see `doc/integration.rst`) |
| `make image-prutah_sync` | the picture above, from the merged GDS |
| `make eco-sync_chain`, `make eco-prutah_sync` | the 1.0 GHz ECO round and final stage of each level, see `eco/README.rst` |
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
