028 The top on the frozen RTL
=============================

Runs 025 to 028 took the top from synthesis to GDS on the RTL of the second
design review (chain alignment, capture timeout and payload hold, frozen at
commit 4b69108) and on the partition of run 024. The top synthesizes to 19,613
cells against 16,690 in run 019: the energy tracker, the per-chain start and
arming indices and the alignment counters add about 600 registers. Its outline
is 391.952 x 261.360 um, aspect ratio 1.4997. Each run is recorded in
``runs.csv``.

Detailed route left violations (run 025)
----------------------------------------

On the first netlist with the payload hold the router stopped after six rounds
with 54 violations beside the pins of SRAM 2, where its count no longer fell::

    [WARNING DRT-9910] 54 violations are left after 6 rounds; this call does not close the route.
    [ERROR RCX-0577] 29 faults of the layout; no parasitics are kept.

The route stage now calls the router again from its own wires while
violations are left, at most twice, and stops with an error if any remain.
Runs 026 to 028 closed on the first call, so the second call has not yet run.

The middle channel (run 026)
----------------------------

The wider partition put the east partitions' left edge at 10.008 um from the
west ones, over the specification's 10 um for a plain channel, because the
floorplan snapped the east column up to the M5 track grid. It now snaps down,
to 9.960 um (run 027).

Clock trunk buffered by repair (run 027)
----------------------------------------

The flat clock report of run 027 showed the western partitions clocked 85 ps
after the eastern ones at SS. The design repair on the global routes had
buffered the centre net of the drawn trunk, twice towards the west branch and
once towards the east, because the nets that the tree stage draws by hand were
signal nets to it. In run 028 the trunk, its balance buffers and the two
branch nets are clock nets and dont_touch, and the four partitions are
clocked within 1.5 ps of one another.

.. list-table:: Flat clock report, clk at SS, mean insertion delay
   :header-rows: 1

   * - Sinks
     - Run 027
     - Run 028
   * - top registers and macros
     - 551.2 ps
     - 568.8 ps
   * - ``u_chain0``, ``u_chain1``
     - 633.9, 634.1 ps
     - 534.5, 534.4 ps
   * - ``u_chain2``, ``u_chain3``
     - 549.1, 549.2 ps
     - 533.1, 533.2 ps
   * - spread over the whole block
     - 166.1 ps
     - 91.3 ps
   * - clock pin of each partition
     - 211 to 329 ps
     - 197 to 223 ps

The balance at the tree stage aimed the partitions 8.6 ps before the top's
registers on placed wires. On the routes the top's own tree came out 35.0 ps
later than the partitions at SS and 17.3 ps later at FF, which the hold margin
covers (below). The spread of 91.3 ps includes the SRAMs' clock pins and the
gated registers. Within each level the spread is 67.0 ps in a partition and
75.2 ps at the top, and the sign-off command's skew at the registers is given
in the README.

Figures
-------

.. list-table:: Run 028, flow figures on extracted wires, and flat timing of the whole block
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, flow, top only
     - +55.5 ps
   * - hold WNS at FF, flow, top only
     - +18.6 ps
   * - setup WNS at SS, flat, whole block
     - +32.88 ps, inside the partitions
   * - hold WNS at FF, flat, whole block
     - +7.63 ps, at the top's own endpoints
   * - worst flat setup and hold across a partition edge
     - +166.86 ps and +66.91 ps into the partitions
   * - cells with taps, routed
     - 42,013
   * - router violations, global route overflow
     - 0, 0

The flat figures come from ``make flat-timing``, one OpenSTA session a corner
with both final netlists and SPEFs (527 s and 4.7 GB at SS, four threads).
They rest on the SRAMs' typical-only views and are estimates there. The flat
hold at the top's endpoints is 11 ps below the flow's figure for the top alone,
because the flat session sees the top's tree later than the partitions' views
placed it. The sign-off runs of both levels are recorded in the README and in
``signoff.csv``.
