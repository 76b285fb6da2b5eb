PRUTAH-SYNC integration
=======================

This document gives chip integration what it needs to place, clock, power and
time ``prutah_sync`` in its base revision at 1,040 ps: the outline and pins,
the clocks and their insertion delays, the port budgets, the supplies, and the
hand-off views with what they leave out. Ports and their functions are those
of the interface document (PRUTAH-SYNC interface). Figures read from the
build's reports are those of run 031, which run 032 repeated byte for byte
from a clean checkout, and sign-off figures are those of run 032.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 391.952 x 261.360 um, origin at the lower left corner
   * - routing layers used
     - M1 to M7, M8 and M9 free over the whole block
   * - standard cells with taps, without fill
     - top 33,758, each partition 49,466 (run 031)
   * - partitions
     - ``u_chain0`` to ``u_chain3`` of ``sync_chain``, 185.976 x 114.480 um,
       hardened and placed inside the block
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
lower left corner along the edge, read from the final DEF of run 031 by
``scripts/pins_by_edge.py``.

.. list-table:: West edge, inputs on ``clk``, M4
   :header-rows: 1

   * - Ports
     - Place along the edge (um)
   * - ``in1_q``, ``in1_i``, ``in1_valid``
     - 29.772 to 30.876, 32.988 to 34.092, 77.292
   * - ``in3_i``, ``in3_valid``, ``in3_q``
     - 114.684 to 115.788, 116.316, 116.364 to 117.468
   * - ``in2_valid``, ``in2_i``, ``in2_q``
     - 142.956, 144.588 to 145.692, 145.740 to 146.844
   * - ``in0_valid``, ``in0_i``, ``in0_q``
     - 146.892, 228.348 to 229.452, 234.204 to 235.308

.. list-table:: East edge, outputs on ``clk``, M4
   :header-rows: 1

   * - Ports
     - Place along the edge (um)
   * - ``out3_q``, ``out3_i``, ``out3_valid``
     - 28.860 to 29.964, 84.540 to 85.644, 114.492
   * - ``out1_q``, ``out1_i``, ``out1_valid``
     - 114.540 to 115.644, 115.692 to 116.796, 117.660
   * - ``status_timeout``, ``status_mismatch``, ``est_coarse_valid``,
       ``status_busy``, ``est_invalid``
     - 121.260, 121.548, 121.884, 122.412, 122.652
   * - ``est_coarse_step``, ``est_step``, ``est_phase``, ``est_valid``
     - 122.700 to 123.612, 123.660 to 124.572, 125.004 to 125.916, 125.964
   * - ``est_cef_start``, ``est_timing``, ``est_index``
     - 126.012 to 126.732, 127.020 to 127.740, 128.412 to 129.132
   * - ``out0_valid``, ``out0_i``, ``out0_q``
     - 143.628, 144.492 to 145.596, 145.740 to 146.844
   * - ``out2_valid``, ``out2_i``, ``out2_q``
     - 146.892, 173.532 to 174.636, 229.116 to 230.220

.. list-table:: South edge, foot of the middle channel, M5
   :header-rows: 1

   * - Ports
     - Place along the edge (um)
   * - ``clk``, ``ring_clk``
     - 191.820, 197.484
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``
     - 193.212, 194.076, 196.908
   * - ``scan_in``, ``scan_out``, chains 0 to 7 and 16 to 19
     - 191.052 to 192.924
   * - ``scan_in``, ``scan_out``, chains 8 to 15
     - 200.220 to 200.940
   * - ``ring_in_*``, 52 pins
     - 192.108 to 199.788
   * - ``ring_out_*``, 52 pins
     - 193.452 to 199.980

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

.. list-table:: Insertion delay of ``clk`` from the block's pin, run 031
   :header-rows: 1

   * - Corner
     - Top registers, mean (range)
     - Partition registers, mean (range)
     - Clock tree paths of the block's timing view
   * - SS
     - 513.7 ps (485.6 to 551.8)
     - 542.0 ps (541.4 to 542.6)
     - 486.4 to 592.5 ps
   * - TT
     - 358.1 ps (340.4 to 381.4)
     - 380.9 ps (380.5 to 381.3)
     - 343.4 to 417.0 ps
   * - FF
     - 268.7 ps (254.1 to 286.8)
     - 289.2 ps (288.9 to 289.6)
     - 257.4 to 317.3 ps

The figures come from the sessions that write the timing views
(``make handoff-base``), with the partitions' registers reached through the
partitions' own views and the ``clk`` pin driven with no transition. With the
constraints' ``BUFx4_ASAP7_75t_R`` at the pin, the final stage of run 031 reads
524.8 and 553.1 ps at SS and 273.5 and 297.8 ps at FF, and it does not time TT.
The clock tree paths are the shortest and longest rising-edge paths of each
corner's view at an input transition of 20 ps. The top's SRAM clock pins are
reached at up to 597.6 ps at SS.

.. list-table:: Insertion delay of ``ring_clk`` from the block's pin, run 031
   :header-rows: 1

   * - Corner
     - Final clock report, range at the registers
     - Clock tree paths of the block's timing view
   * - SS
     - 125.8 to 148.2 ps
     - 118.5 to 126.4 ps
   * - TT
     - 75.4 to 89.3 ps, in the session of the TT view
     - 86.3 to 92.0 ps
   * - FF
     - 65.8 to 78.0 ps
     - 66.8 to 71.5 ps

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers.
The hand-off constraints name that point as a reference pin, a register whose
clock arrives nearest the mean at SS. A chip register that drives or takes a
port must therefore be clocked near that mean, 524.8 ps after the block's
``clk`` pin at SS in run 031, with the constraints' driver at the pin. Every
minimum delay is 0, so the block meets hold without credit for the chip's
clock-to-output. The partition's own budgets inside the block are those of the
specification (PRUTAH-SYNC specification, section Partition port budgets).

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
and 0.77 V (FF). Their pins are vertical M7 straps over the whole height of
the block, 37 for each supply, 0.544 um wide and 10.8 um apart, ``VSS``
centred at 2.000 um plus multiples of 10.8 um and ``VDD`` 0.640 um to its east.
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

Static IR drop at sign-off is 0.99% on VDD and 0.94% on VSS for both levels
added, against 2% of the supply, with each level fed on every strap of its top
layer (run 032). The chip's grid must reach every M7 strap for these figures
to hold. Power on the bench's workload at TT is 39.0 mW for each partition and
180.6 mW for the block, the four partitions included (run 032), with the SRAMs
at the estimates of the sign-off configurations.

The ECO revision
----------------

The ECO revision runs ``clk`` at 1,000 ps. It keeps the base revision's
outline, pins, pin order, macros, registers and clock tree, which its sign-off
holds against the base's routed layout, so the tables above hold for it as
they stand. Its setup uncertainty of ``clk`` stays at 31.2 ps. The block's
port delays are given in nanoseconds and do not change. Of the block's cells
its round swapped or resized 188 and moved 20, and no port's driver or load
changed (run 032). Power on the workload at 1,000 ps is 184.8 mW for the
block, and the static IR drop of both levels added is 1.02% on VDD and 0.97%
on VSS (run 032).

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

Release 1.0 is commit 2921230. ``make release`` on that commit writes both
revisions' views after the sign-off runs with the release bars, and run record
033 gives the leading digits of each stream's checksum, against which a
rebuilt ``manifest.tsv`` can be compared.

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
       block's pins. Every input drives a single cell, a buffer of strength 2 to
       4 or, for one input, an inverter, and each clock a
       ``BUFx12_ASAP7_75t_R`` (run 031).
   * - The timing views hold no power data.
     - Power is that of the sign-off runs above.
   * - The SPEF is the flow's extraction with the platform's rules.
     - The sign-off command extracts the layout again. Its setup slack differed
       from the flow's by 7.7 ps at the partition and 7.1 ps at the top
       (run 032).
   * - The GDS has no metal fill.
     - Density fill is the chip's.
   * - The hand-off constraints are written at SS.
     - Their reference pins are the registers nearest the mean arrival at SS.
       At FF another register may lie nearer the mean.
   * - The abstract keeps the block's own shapes in a 1 um band along each
       edge, vias there as cut obstructions.
     - The chip's router may use free tracks of that band. It must keep the
       deck's spacing to the block's shapes there, which the abstract gives.
