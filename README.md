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

## Status

This is the base revision at 962 MHz (1,040 ps). Every unit is written at full
size and the testbench passes on the RTL. Both levels are routed: the partition
to a GDS with every layout and timing check of the sign-off command passing,
and the top with the routed partition merged into its GDS. Neither level is
signed off. The partition's mutant check now passes when run alone, but its
whole sign-off run, which failed on that figure, has not been repeated. The
top has had no whole sign-off run yet, and the 1.0 GHz ECO is not started.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| latency on every chain | exactly 1,536 cycles | 1,536 in all twelve runs | bench | 92fe88a |
| throughput | 2 samples a cycle a chain | 2.000 over a full-rate stretch | bench `workload` | d8d4b67 |
| coarse loop | at most 30 cycles | 24 to 25 | bench, all runs | d8d4b67 |
| partition cells | 30,000 planned, 60,000 ceiling | 38,472 after synthesis, 49,250 routed with taps | 018, 021 | 13eb388, cc9dfc5 |
| top cells | 16,000 planned, 32,000 ceiling | 16,690 after synthesis, 35,707 routed with taps | 019, 023 | 8d06f20, f015898 |
| partition setup, SS, extracted | 0 ps or more at 1,040 ps | +36.5 ps (sign-off) | 021 | cc9dfc5 |
| partition hold, FF, extracted | 0 ps or more | +12.5 ps (sign-off) | 021 | cc9dfc5 |
| top setup, SS, extracted | 0 ps or more at 1,040 ps | +51.3 ps (sign-off, routed partition views) | 023 | f015898 |
| top hold, FF, extracted | 0 ps or more | +17.0 ps (sign-off) | 023 | f015898 |
| flat setup of the whole block, SS | 0 ps or more at 1,040 ps | +32.1 ps inside each partition, +43.1 ps at the top's endpoints, +135.8 ps into and +115.5 ps out of the partitions (`make flat-timing`, estimate) | 021, 023 | cc9dfc5, f015898 |
| flat hold of the whole block, FF | 0 ps or more | +16.9 ps inside each partition, +17.2 ps at the top's endpoints, +45.0 ps into and +61.5 ps out of the partitions (`make flat-timing`, estimate) | 021, 023 | cc9dfc5, f015898 |
| clock skew over the block, clk | | 90.1 ps at SS, 52.8 ps at FF, insertion 554 ps and 295 ps on average (`make flat-timing`) | 021, 023 | cc9dfc5, f015898 |
| partition utilization | 54% of the placeable area, routed | 53.72% placed, 58.10% routed | 018, 021 | 13eb388, cc9dfc5 |
| SLVT share | at most 25% (21% in the base revision) | 2.4% partition, 3.0% top, 2.5% over the block, routed | 021, 023 | cc9dfc5, f015898 |
| plain channels | at most 10 um | west 5.040 um, east 5.000 um, middle 10.044 um (missed) | 023 | f015898 |
| block aspect ratio | 1.5:1 | 1.4994 (386.204 x 257.580 um) | 019 | 8d06f20 |
| partition static IR drop | 1.2% of the 2% per rail | 0.67% (sign-off) | 021 | 4678378 |
| top static IR drop | 0.8% of the 2% per rail | not measured, so neither is the sum of both levels | | |
| partition power | | 39.2 mW on the workload (sign-off) | 021 | 4678378 |
| coverage, lines and branches | 90% | top 99.7% and 99.7%, partition 100% | sign-off coverage | de1abf9 |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 17, partition 28 and 19 | sign-off mutants | 92fe88a |
| 1.0 GHz by timing ECO | signed off | not started | | |

The partition synthesizes to 1.3 times its planned size. Its delay lines are
flip-flops (4,576 bits in the correlator, 3,611 registers in the FFT), which the
plan's estimate did not count in full. They are clock-gated by their valid bits,
which removed an enable multiplexer from every bit, and the analysis width is
set to 5, the accepted value nearest the planned size (run records 018 and
020). The partition's outline was sized for 54% after placement, and the clock
tree and about 6,000 hold buffers took the routed partition to 58.1%.

The flat timing reads the final netlists and parasitics of both levels in one
OpenSTA session a corner, with the top's functional constraints and the
partition's doubled derate on its SRAMs. Its slack rests on the SRAMs' typical
views, so it is an estimate, and on the flow's extraction, which differs from
the sign-off command's. On the same parasitics the flow's own final timing gave
the partition +28.6 ps of setup and +14.3 ps of hold, and the top +42.2 ps of
setup and +17.3 ps of hold.

Open items are listed in `signoff/pending`, each with its figure. The main ones
are the partition's whole sign-off run, the slew of the top's scan enable tree, 730
end-of-line faults that the routing check finds where the top's wires meet the
partitions' pins, and the top's whole sign-off run.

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
| `make bench` | the top-level testbench, twelve runs of seventeen phases |
| `make unit-fft` and the other `unit-*` targets | unit benches, see `tb/unit/README.rst` |
| `make place-sync_chain` | the partition through placement |
| `make views-sync_chain` | the partition's abstract and timing views for the top |
| `make place-prutah_sync` | the top through placement |
| `make bench-cases` | the test cases, from the reference model in `model/` |
| `make signoff` | both levels to GDS, the sign-off command on each and the project's own checks (not yet run whole) |
| `make flat-timing` | setup at SS and hold at FF of the whole block in one OpenSTA session a corner, both levels' netlists and parasitics, with the clock insertion delay of each level and the skew over the block |
| `make hierarchy-targets` | SLVT share at each level and over the block, the plain channel widths, the IR drop of both levels added and the routed partition's utilization |
| `make hierarchy-selftest` | both of the above on spoiled copies of their inputs, where each must fail, and on sound ones, where the channel, IR drop and utilization checks must pass |

`build/` holds every built file and can be a link to a larger disk.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: architecture, formats, schedules, outlines, budgets |
| `doc/interface.rst` | ports, registers and what happens where requests meet |
| `doc/design_review.rst` | the review of the plan and the runs that cover it |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
