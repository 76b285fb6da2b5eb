PRUTAH-SYNC integration
=======================

This document gives chip integration what it needs to place, clock, power and
time ``prutah_sync`` in its base revision at 1,040 ps: the outline and pins,
the clocks and their insertion delays, the port budgets, the supplies, and the
hand-off views with what they leave out. Ports and their functions are those
of the interface document (PRUTAH-SYNC interface). The figures are those of
release 1.4, read from the development build of run 043 on commit be1d02a,
whose layouts the release make on commit 60ec05b built again byte for byte.
Sign-off figures are those of run 043's sign-off runs with the release bars.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 390.798 x 260.550 um, origin at the lower left corner
   * - routing layers used
     - M1 to M7, M8 and M9 free over the whole block
   * - standard cells with taps, without fill
     - top 33,410, each partition 44,930 (run 043)
   * - partitions
     - ``u_chain0`` to ``u_chain3`` of ``sync_chain``, 182.898 x 112.320 um
       (416 rows x 3,387 sites), hardened and placed inside the block
   * - macros
     - 12 ``fakeram_256x128`` and 4 ``fakeregfile_64x64`` in the partitions,
       4 ``fakeram7_128x64`` at the top

The abstract closes M1 to M7 over the block. Only a band of 1 um along each
edge keeps the block's own shapes as drawn, with the wire into each pin in the
pin's port.

Pins
----

Every signal pin is 0.024 um wide and reaches 0.084 um into the block, on M4
on the west and east edges and on M5 on the south edge, centred on a track of
its layer. The north edge has no signal pin. Places are in microns from the
lower left corner along the edge, read from the final DEF of run 043 by
``scripts/pins_by_edge.py``. The split of the scan pins by chain was read from
the same DEF pin by pin. The pins of release 1.2 stand up to 26 um from
release 1.1's within their groups on the same edges, since the pin placer then
followed the top's placement. From run 039 on, both levels' pins are
placed from committed tables of release 1.2's pins (``flow/sync_chain/pins.csv``
and ``flow/prutah_sync/pins.csv``), and ``make pins-check`` holds every final
DEF to them, so this table stands for later releases that change no port.

.. list-table:: West edge, inputs on ``clk``, M4
   :header-rows: 1

   * - Ports
     - Place along the edge (um)
   * - ``in1_q``, ``in1_i``, ``in1_valid``
     - 25.164 to 26.268, 30.252 to 31.356, 48.684
   * - ``in3_i``, ``in3_q``, ``in3_valid``
     - 112.380 to 113.484, 114.204 to 115.308, 115.692
   * - ``in2_valid``, ``in2_i``, ``in2_q``
     - 143.436, 145.932 to 147.036, 147.084 to 148.188
   * - ``in0_valid``, ``in0_i``, ``in0_q``
     - 148.236, 228.300 to 229.404, 234.492 to 235.596

.. list-table:: East edge, outputs on ``clk``, M4
   :header-rows: 1

   * - Ports
     - Place along the edge (um)
   * - ``out3_q``, ``out3_i``, ``out3_valid``
     - 28.332 to 29.436, 82.908 to 84.012, 112.332
   * - ``out1_q``, ``out1_i``
     - 112.380 to 113.484, 113.532 to 114.636
   * - ``est_invalid``, ``status_timeout``, ``status_mismatch``,
       ``status_busy``
     - 115.164, 115.212, 115.500, 115.692
   * - ``est_step``, ``est_coarse_step``, ``out1_valid``, ``est_cef_start``,
       ``est_coarse_valid``
     - 115.740 to 116.652, 116.700 to 117.612, 118.044, 118.188 to 118.908,
       119.628
   * - ``est_valid``, ``est_phase``, ``est_index``, ``est_timing``
     - 123.084, 128.508 to 129.420, 139.548 to 140.268, 140.316 to 141.036
   * - ``out0_valid``, ``out0_i``, ``out0_q``
     - 145.116, 145.932 to 147.036, 147.084 to 148.188
   * - ``out2_valid``, ``out2_i``, ``out2_q``
     - 148.236, 174.444 to 175.548, 228.924 to 230.028

.. list-table:: South edge, foot of the middle channel, M5
   :header-rows: 1

   * - Ports
     - Place along the edge (um)
   * - ``clk``, ``ring_clk``
     - 191.244, 195.564
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``
     - 191.820, 193.356, 195.612
   * - ``scan_in``, ``scan_out``, chains 0 to 7 and 16 to 19
     - 190.476 to 191.724
   * - ``scan_in``, ``scan_out``, chains 8 to 15
     - 199.644 to 200.364
   * - ``ring_in_*``, 52 pins
     - 191.868 to 197.004
   * - ``ring_out_*``, 52 pins
     - 192.540 to 199.548

Clocks
------

Both clocks enter on the south edge and are propagated inside the block. Each
partition's own tree starts at its ``clk`` pin, and the top's tree balances the
partitions against the top's registers. ``ring_clk`` is asynchronous to
``clk``, and every path between them is a synchronized handshake.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Sinks
   * - ``clk``
     - 1,040 ps
     - 10 ns
     - registers of both levels, the 20 SRAMs, the clock gates
   * - ``ring_clk``
     - 20 ns
     - 10 ns
     - the ring node and the ring side of the handshake

The partition's tree gathers the registers in leaf clusters of 48 sinks and the
top's in clusters of 64, both built for a clock slew of 80 ps at SS.

.. list-table:: Insertion delay of ``clk`` from the block's pin, run 043
   :header-rows: 1

   * - Corner
     - Top registers, mean (range)
     - Partition registers, mean (range)
     - Top registers, mean at sign-off
   * - SS
     - 545.4 ps (501.4 to 580.2)
     - 546.4 ps (546.0 to 546.8)
     - 553.6 ps
   * - TT
     - not timed
     - not timed
     - 394.9 ps
   * - FF
     - 296.9 ps (260.8 to 328.3)
     - 294.4 ps (293.7 to 295.0)
     - 303.7 ps

The first two columns are those of the final stage, with the constraints'
``BUFx4_ASAP7_75t_R`` at the pin and the partitions' registers reached through
the partitions' own timing views. The final stage does not time TT. The last
column is the mean arrival that the sign-off command measures on its own
extraction, with the constraints' driver as well. The sign-off runs of run 043
put the skew at the top's registers at 82.2 ps and at the partition's at
24.1 ps, and the worst clock slew at TT at 53.3 ps at the top and
52.8 ps in the partition, against their limit of 60 ps. The top's tree
reaches the east half of its registers about 45 ps after the west half, and
its ``clk`` port registers lie within 47.4 ps of the mean at SS, against the
52 ps that the sign-off allows. The clock nets above
the leaves run at double spacing at both levels, and the top's leaf nets too.

.. list-table:: Insertion delay of ``ring_clk`` from the block's pin, run 043
   :header-rows: 1

   * - Corner
     - Final clock report, range at the registers
     - Mean at sign-off
   * - SS
     - 128.2 to 150.5 ps
     - 144.0 ps
   * - TT
     - not timed
     - 99.9 ps
   * - FF
     - 66.8 to 78.9 ps
     - 75.3 ps

The range of the final clock report runs from the earliest register with the
early derate to the latest with the late derate.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers.
The hand-off constraints name that point as a reference pin, a register whose
clock arrives nearest the mean at SS. A chip register that drives or takes a
port must therefore be clocked near that mean, 545.4 ps after the block's
``clk`` pin at SS in the final stage of run 043, with the constraints' driver at
the pin. Every minimum delay is 0, so the block meets hold without credit for
the chip's clock-to-output. The hand-off constraints take the mean over the
top's own registers, and the partitions' registers, nine in ten of the block's,
are balanced against them. In the flat timing of run 043 the partitions' mean
lay 13.6 ps before the top's at SS and 11.5 ps at FF, and every port meets its
budget against either mean, in the top alone and in the flat timing of the
whole block. The partition's own budgets inside the block are
those of the specification (PRUTAH-SYNC specification, section Partition port
budgets).

.. list-table:: Functional mode, ``scan_en`` held at 0
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Load
   * - ``in*``
     - ``clk``
     - input delay 400 ps
     -
   * - ``out*``, ``est_*``, ``status_*``
     - ``clk``
     - output delay 500 ps
     - 10 fF
   * - ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[18]``
     - ``clk``
     - input delay 400 ps
     -
   * - ``scan_out[0]`` to ``scan_out[18]``
     - ``clk``
     - output delay 500 ps
     - 5 fF
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - input delay 400 ps, output delay 500 ps
     - 5 fF
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 45% of the period, 9,000 ps
     - 5 fF

In the shift mode ``scan_en`` is held at 1, both clocks run at 10 ns, and
every port has 45% of the period, 4,500 ps, outside. Every input is driven by
a ``BUFx4_ASAP7_75t_R`` in both modes. Setup uncertainty is 3% of each period
(31.2 ps on ``clk``, 600 ps on ``ring_clk``, 300 ps in shift), hold
uncertainty 8 ps, and cell and wire delays carry derates of 0.95 and 1.05,
the SRAMs 0.90 and 1.10. Paths between the clocks are bounded to 1,040 ps
without their clock latency and have no hold check.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT)
and 0.77 V (FF). Their pins are vertical M7 straps, 37 for each supply and
0.544 um wide. Thirty-six of each run over the whole height of the block
10.8 um apart, ``VSS`` centred at 2.000 um plus multiples of 10.8 um and
``VDD`` 0.640 um to its east. The last of each stands by the east edge,
``VDD`` centred at 387.280 um and ``VSS`` at 387.920 um, and is broken across
the spine from 117.239 um to 140.592 um (``VDD``) and 140.208 um (``VSS``).
The chip's grid joins them from M8. The pin shapes also include the ends of the
M1 and M2 rails and of the M6 straps at the block's edges.

.. list-table:: Power grid of both levels
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each supply
     - Where
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - whole block, the power pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - along the spine, across the channels on the lines of the partitions'
       straps, and inside each partition as its power pins
   * - M5
     - vertical
     - 0.120 um
     - 5.4 um
     - spine, channels and partitions, and at 2.7 um over the partitions'
       SRAMs
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the rows

Static IR drop at sign-off is 1.26% on VDD and 1.51% on VSS for both levels
added, against 2% of the supply, with each level fed on every strap of its top
layer. Each figure is the partition's percentage plus the top's as the IR logs
of their sign-off runs give them, 0.60% on VDD and 0.88% on VSS for the
partition and 0.66% and 0.63% for the top (sign-off runs of run 043). The
chip's grid must reach every M7 strap for these figures to hold. Power on the
bench's workload at TT is 38.3 mW for each partition and 177.8 mW for the
block with its four partitions, with the SRAMs at the estimates of the sign-off
configurations (sign-off runs of run 043). The top's run includes the sign-off
command's levels check, which counts each partition at the 38.32 mW of its own
run, so the top alone takes 24.6 mW. Over an idle stretch between packets the
block took 185.1 mW on release 1.2's layouts (``make power-idle``, run 037),
since background noise at the inputs toggles them as often as a packet's
samples do. This figure was not taken again on the layouts of releases 1.3
and 1.4.

The ECO revision
----------------

The ECO revision runs ``clk`` at 1,000 ps. It keeps the base revision's
outline, pins, pin order, macros, registers and clock tree, which its sign-off
holds against the base's routed layout, so the tables above hold for it as they
stand. Its final stage reads the base's mean clock arrivals within 0.4 ps, and
its sign-off within 0.6 ps. Its setup uncertainty of
``clk`` stays at 31.2 ps. The port delays on ``clk`` are fixed times, not
shares of its period, and do not change. Of the block's cells its round swapped
or resized 1,033, moved 107 and added none (run 043). The inputs
``ring_in_data[2]`` and ``ring_in_node[3]`` drive a ``BUFx4_ASAP7_75t_R``
where the base revision has a ``BUFx2_ASAP7_75t_R``, and 20 outputs are driven
by a larger buffer than in the base revision. Power on the workload at
1,000 ps is 39.2 mW for each partition and 182.1 mW for the block, of which the
top alone takes 25.2 mW counted in the same way, and the static IR drop of both
levels added is 1.30% on VDD and 1.56% on VSS (sign-off runs of run 043).

Views
-----

``make handoff-base`` collects the views of the base revision into
``build/handoff/base/prutah_sync`` and ``build/handoff/base/sync_chain``, each
with a ``manifest.tsv`` of file, checksum and source. ``make handoff-eco``
does the same for the ECO revision into ``build/handoff/eco``, from the
databases and constraints that ``flow/handoff.mk`` names in its ``ECO_*``
variables. Each timing view and each mode's constraints are written in a
layout session of their own, since with several corners loaded the fast view
takes the slow clock-to-output.

.. list-table:: Views of the block, ``build/handoff/base/prutah_sync``
   :header-rows: 1

   * - File
     - Content
     - Written
   * - ``prutah_sync.gds``
     - layout of the block with the partitions' layout merged
     - by KLayout from the final DEF with the kit's cells and the partition's
       GDS (``make final-prutah_sync``)
   * - ``prutah_sync.lef``
     - abstract with the partitions inside
     - ``write_abstract_lef -bloat_factor 0 -edge_detail 1.0`` on the final
       database, the wire into each pin moved into its port
   * - ``prutah_sync_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF
     - ``write_timing_model`` on the final database with its SPEF and the
       partitions' views of the same corner, clocks propagated, from the
       functional constraints without their driving cells
   * - ``prutah_sync.v``, ``prutah_sync.spef``
     - final netlist with fill and tap cells, and its parasitics; the four
       partitions are instances of ``sync_chain``
     - by the final stage
   * - ``prutah_sync.func.sdc``, ``prutah_sync.shift.sdc``
     - constraints of each mode on the final netlist, every port delay with
       its reference pin
     - ``write_sdc`` at SS after reading the mode's constraints
   * - ``prutah_sync_pins.txt``
     - signal pins by edge
     - ``scripts/pins_by_edge.py`` from the final DEF

``build/handoff/base/sync_chain`` holds the same files for the partition. Its
abstract and timing views are those that the top was built and timed with,
written by the top flow from the routed partition
(``make partition-views-prutah_sync``).

``make release`` writes both revisions' views after the sign-off runs with the
release bars. The record of each release run gives the leading digits of each
stream's checksum, against which a rebuilt ``manifest.tsv`` can be compared,
run 033 for release 1.0 (commit 2921230), run 036 for release 1.1 (commit
3aac661), run 038 for release 1.2 (commit df458e5), run 042 for release 1.3
(commit d892572) and run 043 for release 1.4 (commit 60ec05b).

What the views leave out
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Consequence for integration
   * - The kit's SRAMs have a typical view only (0.70 V, 25 C) and no layout.
     - The SS and FF views carry the SRAM arcs at TT, derated by 10% in the
       constraints. The GDS holds the SRAMs as empty cells
       (``fakeram_256x128``, ``fakeregfile_64x64``, ``fakeram7_128x64``),
       which the chip's DRC and LVS take by their LEF pins until real
       memories are merged.
   * - The abstract has no antenna data.
     - The chip's antenna check does not see the gates and diodes behind the
       block's pins. Every input drives a single buffer of strength 2 to 4,
       and each clock a ``BUFx12_ASAP7_75t_R`` (run 043, both revisions).
   * - The timing views hold no power data.
     - Power is that of the sign-off runs above.
   * - The SPEF is the flow's extraction with the platform's rules.
     - The sign-off command extracts the layout again. Its setup slack at SS
       was 5.2 ps above the flow's at the partition and 25.0 ps above it at
       the top, and its hold slack at FF 1.1 ps below the flow's at the
       partition and 5.3 ps below it at the top, at the response store's SRAM
       inputs (sign-off runs of run 043).
   * - The GDS has no metal fill.
     - Density fill is the chip's.
   * - The hand-off constraints are written at SS.
     - Their reference pins are the registers nearest the mean arrival at SS.
       At FF another register may lie nearer the mean.
   * - The abstract keeps the block's own shapes in a 1 um band along each
       edge, vias there as cut obstructions.
     - The chip's router may use free tracks of that band. It must keep the
       deck's spacing to the block's shapes there, which the abstract gives.
