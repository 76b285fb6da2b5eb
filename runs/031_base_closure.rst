031 Base revision closed at both levels
=======================================

Run 029 left the top with two failing sign-off checks, a flat hold miss and
42,026 cells. Each was traced to its cause and fixed in the flow, and both
levels were rebuilt from an empty build (``/var/cache`` build of commit
33dc079, four threads). The partition came out with the figures of run 024.

Via spacing at the partition pins
---------------------------------

The 45 markers of run 029 (V4.S.1-2-3 and V5.S.1-2-3) stood where a top via
met a partition via inside the partition's 1 um edge band. The abstract keeps
the partition's metal in that band, as drawn, so the top's router may route
between those shapes, but it has no cut layers, so the router could not see the
partition's vias there. ``scripts/abstract_pin_shapes.py`` now also reads the
partition's final DEF and adds every via whose centre lies in the band as cut
obstructions (42,461 cuts on V1 to V5). ``scripts/band_via_gaps.py`` then
measured, from both final DEFs over the whole block, the least gap between a
top cut and a partition band cut:

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition band cuts, four copies
     - Top cuts
     - Least gap
     - Pairs under the deck's 33 nm
   * - V3
     - 10,644
     - 55,355
     - 36 nm
     - 0
   * - V4
     - 8,940
     - 42,499
     - 48 nm
     - 0
   * - V5
     - 2,520
     - 14,227
     - 40 nm
     - 0

The sign-off command's deck, which judges 216 of the top's 1,080 windows,
found no marker outside the 14 rules that stock blocks break too (88,977
markers there, not judged), where run 029 had 45.

The levels check
----------------

The partition GDS merged at the top was the file of another stream than the one
that the partition's sign-off had judged: the GDS rule followed file dates, and
each stream carried the clock's date. Both levels' streams now follow the
checksums of their inputs in a stamp, as the stages do, and
``scripts/gds_dates.py`` sets every date record to one value, so that a stream
of the same layout gives the same bytes (two streams of the partition compared
equal). The top's run found the partition's passing run on the same GDS, and the
levels check passed. It now also counts each partition copy's power from that
run, so the top's power figure holds the whole block.

Flat hold and the top's clock tree
----------------------------------

The tree stage balanced the top's registers against the partitions' on placed
wires, where the top's tree reads early. The partitions' views hold their
routed trees, so after routing the top's registers were clocked 37 ps after the
partitions', and the flat hold of two input ports, whose delays count from the
mean arrival over the block, missed by 0.58 ps. The stage now aims the top's
registers 30 ps ahead of the partitions (``balance_lead``). Two balance
buffers of 33.5 ps left the top 41.5 ps ahead on placed wires, and on the
routes the partitions' mean came 6.5 ps after the top's, so no hold stage on the
routed database was needed.

::

    clock: partitions less top 106.4 ps at SS before balancing, aiming at 30.0
    clock: 2 balance buffers of about 33.5 ps each, partitions less top 41.5 ps at SS
    mean of the partitions less mean of the top +6.5 ps        (make flat-timing, SS)

The top's cells after repair
----------------------------

In run 029 the global-route repair added 4,694 buffers on nets into and over
the partitions (RSZ-9972). These are the router's crosstalk cures, which sharpen
edges that neighbouring wires may disturb; no sign-off limit asks for them, and
a rerun of run 029's settings on this build put 5,998 buffers on 5,559 nets.
A hook in ``tools/hooks`` turns the cures off for the top's stages, and the
design-rule repair at global route then added 17 buffers.

The hold buffers fell with the balance, from 6,342 in the rerun of run 029's
settings to 3,954, since the partitions' outputs no longer reach registers that
are clocked after them. Their ends, by ``scripts/buffer_sinks.py``:

.. list-table::
   :header-rows: 1

   * - Hold buffers end on
     - Top, run 031
     - Partition, run 031
   * - registers
     - 3,038 (pipeline 1,409, estimator 1,367, ring 141, others 121)
     - 4,647 (correlator 2,378, FFT 1,011, the partition's own 574,
       combiner 224, delay line 222, derotators 238)
   * - SRAM and register-file inputs
     - 638
     - 3
   * - other cells
     - 278
     - 2

The partition's hold buffers stand almost all before registers, not before the
SRAMs as run record 024 assumed: 3,266 of the nets that feed a hold buffer are
driven straight from a register, most of them the delay registers of the
correlator and the FFT, where one flip-flop feeds the next and the flow's
margin of 20 ps over the 8 ps uncertainty exceeds the clock-to-output at FF
less the skew between clock-gate branches. The partition is signed off with
them and was left as it is. The top keeps the flow's margin of 20 ps, since
run 029 lost 13 ps of hold between global route and sign-off.

.. list-table:: Top, run 029 against run 031
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 031
   * - cells with taps
     - 42,026
     - 33,758
   * - cell area
     - 4,713.7 um2
     - 4,018.7 um2
   * - setup and hold, flow, extracted
     - +35.8 ps, +10.9 ps
     - +40.0 ps, +15.9 ps
   * - setup and hold, sign-off
     - +33.5 ps, +6.9 ps
     - +47.1 ps, +14.6 ps
   * - power on the workload, sign-off
     - 24.9 mW, the top alone
     - 180.6 mW with the four partitions, 24.6 mW the top alone
   * - flat setup at SS, partitions and top
     - +32.88 ps, +36.25 ps
     - +32.88 ps, +40.12 ps
   * - flat hold at FF, partitions and top
     - +16.67 ps, -0.58 ps
     - +16.67 ps, +17.37 ps
   * - skew over all sinks of the block, SS
     - 93.2 ps
     - 89.0 ps
   * - deck markers outside the stock rules
     - 45
     - 0

Sign-off
--------

The partition's whole run on this build gave SIGNOFF PASS (29 checks, from a
checkout of commit 33dc079), with setup +40.5 ps at SS and hold +14.9 ps at FF
as in run 024. The top's whole run (from a checkout of commit 9dc5f1b) passed
every check but three. The deck and the levels check failed only on their
pending rows of run 029, under which nothing failed any more, and the record
check on the figures that the fixes moved (cell area 3,830.6 against
4,525.6 um2, wire length 325,718 against 345,070 um, and the power, which now
holds the partitions). Setup is +47.1 ps at SS, hold +14.6 ps at FF, skew at
the top's registers 37.2 ps, IR drop 0.73% on VDD and 0.66% on VSS, coverage
99.9% of lines and 99.8% of branches, mutants 27 of 30 and 17 of 20. The rows
went, and the release run records the new figures.

The release run (run 032) repeats both levels, and the ECO revision, from a
clean checkout with ``make release``.
