039 Spare cells, base layers and the detection mask in metal
=============================================================

Run 039 is the development build of release 1.3, made in one build folder
at four and eight threads. It places spare cells in the base layers of both
levels, lays out and signs off those base layers with the frozen function,
and then makes the detection mask (specification, section Detection mask) in
metal on the top's spares, from which the 1.0 GHz round starts. The release
itself, ``make release`` from a clean checkout, was not run in this build.

Pins and netlists
-----------------

The pins of both levels are placed from ``flow/sync_chain/pins.csv`` and
``flow/prutah_sync/pins.csv``, written by ``scripts/pin_table.py`` from the
placed DEFs of a rebuild of release 1.2 at commit cd2bc68, whose layout
inputs are those of df458e5. ``make pins-check`` found 0 of 375 and 0 of 655
pins different on the new floorplans.

The top was first synthesized against a timing model written from the
partition's port budgets (19,384 cells). Its layout took 2,377 hold buffers
and 25,607 placed cells without taps, against 1,360 and 24,129 in release
1.2, because synthesis had made the paths at the partition pins faster to meet
the budgets. The top is now synthesized against the committed slow view of
release 1.2's routed partition, which gives release 1.2's netlist byte for
byte (19,452 cells, no line of ``synth.v`` differs).

Spare islands
-------------

The partition's 29 islands of 17 cells stand on a 26 by 22 um grid over its
rows. At the top, 11 islands stand on an 80 by 90 um grid, each grid point
moved to the nearest row, and four larger islands of 30 cells stand beside the
registers that the detection mask was planned to use. Those four were first
placed after the first global placement, beside the registers as they stood
then. Timing-driven placement moved the registers by up to 48 um, and the
spares for the answer registers then stood 45 to 48 um from them. They are now
added after timing-driven placement, and their flops are linked into the
nearest scan chain in front of its flop (chains 17 and 18 grew by 15 and 5).
Islands that land in a channel join its fence, since legalization had pushed
them into the spine (the farthest register then lay 105.8 um from an island,
now 51.1 um).

Mapping the change
------------------

The metal-only stage was tried eight times on layouts of this build.

.. list-table:: Metal-only stage, setup at SS after the change
   :header-rows: 1

   * - Try
     - Mapping
     - As extracted
     - Under the crosstalk bound
   * - 1
     - peak and flag gated after the input registers by OR2 gates, whose mask
       inverter drove 28.5 to 41.9 fF across the spine
     - -287.6 ps
     - -419.5 ps
   * - 2
     - the same with a change island at the sequencer's inputs
     - -264.6 ps
     - -510.3 ps
   * - 3
     - peak and flag dropped as they enter the input registers, a second flag
       register for the sequencer
     - +27.3 ps
     - -83.5 ps, the answer bits and one flag AND2 77 um away
   * - 4
     - the same on the release 1.2 netlist with the change islands placed
       after timing-driven placement
     - +43.7 ps
     - -88.0 ps, the sequencer's flag register driving 36.6 fF
   * - 5
     - the sequencer's flag registers take their spares first, beside the
       sequencer's loads
     - +54.5 ps
     - -6.9 ps, chain 3's flag register 25 um from its loads
   * - 6
     - the same, the loads found past the buffers that carry both kinds
     - +54.5 ps
     - -11.4 ps, chain 3's flag register 16 um from its loads
   * - 7
     - try 6 with the copy and keep nets of the mask's copies through spare
       BUFx4 cells at the chains' middle
     - +54.5 ps
     - -56.0 ps, through the keep buffer
   * - 8
     - the same with the buffers beside the threshold's copy gate, where the
       nearest free BUFx4 stood 61.5 um away
     - +54.5 ps
     - -110.3 ps, through the keep buffer

The first two tries put a spare gate on the sequencer's own paths, from the
end-of-field and peak registers to the state and the CEF start, which had
little slack and many loads. Try 3 dropped a masked chain's peaks and flags as
they enter the input registers instead, where the data inputs have most of the
cycle in hand, and gave the sequencer a flag register of its own. The patch
was changed to match, so that the changed RTL describes exactly what the
metal does. Tries 3 and 4 left the readback AO21 gates 45 to 77 um from the
answer registers, and the sequencer's flag registers beside the partition's
pins, far from the loads they drive. Tries 5 and 6 are the mapping that stands
in ``eco/prutah_sync/mask.tcl``; try 6 stands. The sign-off run of try 6's
layout failed its slew check on 11 pins of one net, the keep net of the
threshold's copy, which the four copies of the mask load across the spine
(448 ps against 320 ps at SS). Tries 7 and 8 buffered that net and the copy net
through spare BUFx4 cells and missed the crosstalk bound by more, since no
BUFx4 stands near the copy gate. Try 6's layout was made again and is the one
described below; the slew miss stays open (``signoff/pending``).

Result of the metal-only stage
------------------------------

The stage used 46 spares: 13 SDFHx1, 12 AND2x2, 5 INVx1, 4 each of AO21x1,
AO22x1 and OAI22x1, 2 NOR2x1, 1 NAND2x1 and 1 OR2x2. ``make mask-changes``
passed on the final DEFs::

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 716
    nets_new 33
    METAL CHANGE PASS: every cell and fill as in the base layers

The stage destroyed and routed again the wires of the 50 existing nets that it
touched and routed the 33 new ones. The detailed router also changed the wires
of 666 neighbouring nets while it cleared its spacing markers, so the change is
not confined to the nets that it touched (``signoff/pending``,
mask-neighbour-wires). The wire added over all changed nets, by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - wire added
     - 175.2 um
     - 297.8 um
     - 200.1 um
     - 351.7 um
     - 255.0 um
     - 368.2 um

.. list-table:: Timing of the top, flow's extraction, before and after the change
   :header-rows: 1

   * - Figure
     - Base layers
     - After the change
   * - setup at SS
     - +54.5 ps
     - +54.5 ps
   * - hold at FF
     - +6.7 ps
     - +6.7 ps
   * - setup at SS under the crosstalk bound
     - +22.9 ps
     - -11.4 ps
   * - hold at FF under the crosstalk bound
     - +3.1 ps
     - +2.9 ps

The worst path through the output of each of the 46 spares used is in
``reports/mask_figures.rpt``. As extracted the worst is +113.7 ps at SS,
through chain 3's flag register, and +25.9 ps at FF, through a spare flop's
scan link, so every new path keeps release 1.2's hold margins. Under the bound
they are -11.4 ps and +25.9 ps. The readback of the answer bits, which missed
the bound in tries 3 and 4, is at +58.0 ps under it.

Sign-off
--------

Each configuration ran with ``--record`` from a copy of the development build,
so that the build could go on while the runs read it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
   * - ``sync_chain``
     - SIGNOFF PASS, 28 checks
     - +20.8 ps, +5.1 ps
   * - ``prutah_sync_layers``
     - SIGNOFF PASS, 29 checks
     - +62.8 ps, +6.0 ps
   * - ``prutah_sync``, on try 6's layout
     - every check but electrical passed (``frozen`` 5 of 5 items, ``equiv``
       against the changed RTL synthesized again, ``rtl``, ``gatesim`` of the
       locked bench, ``coverage`` with the mask's bench); electrical failed on
       11 pins; drc and mutants were still running when the build was left, so the run has no verdict and recorded no figures
     - +62.9 ps, +6.0 ps, read from its timing reports
   * - ``sync_chain_eco``
     - SIGNOFF PASS, 29 checks
     - +9.2 ps, +5.0 ps at 1,000 ps
   * - ``prutah_sync_eco``
     - stopped before its end, when the changed revision was about to be made
       again for tries 7 and 8
     -

The 1.0 GHz rounds of run 039 (``runs/eco_rounds.csv``): the partition went
from -24.4 to +4.4 ps at SS with 36 cells resized, 166 swapped and 6 moved,
and to +2.0 ps under the crosstalk bound; the top, started from the changed
revision, went from +14.5 to +14.4 ps with 4 cells added, 9 resized, 6
swapped and 3 moved, and from -51.4 to +6.1 ps under the bound, so the 1.0 GHz
revision meets the bound that the changed base revision misses. Both rounds
kept to their limits (``make eco-changes``).

The detection mask's bench passed on the changed RTL, and all four runs passed
from a random start and from all ones on the gate-level netlists of the changed
base revision (try 6) and of the 1.0 GHz revision, in Verilator with cell models
from Liberty (``make bench-mask-netlist``, 11 to 29 s a run). Flat timing of
the changed base revision gave +16.36 ps of setup at SS and -6.71 ps of hold at
FF, the hold misses at 19 of the top's input ports (``scan_in``, ``in0_valid``,
``in1_valid``), which the top's own sign-off passes; the cause was not found in
this run.

Not run
-------

``make release``; the sign-off of ``prutah_sync_eco`` to its end; ``make
crosstalk-bound`` beyond its flat setup sessions (setup at SS flat -23.38 ps
under the bound and +16.36 ps nominal) and ``make crosstalk-bound-eco``; the
hierarchy targets (SLVT over the block, channels, IR drop of both levels
added); the power breakdown and the power between packets; the hold losses.
``make scan-shift-prutah_sync`` passed on the top's placed netlist, 20 chains
over 3,246 cycles, the chains holding the spare flops of the larger islands
(1,281, 1,296, 1,287 and 355 flops), and ``make four-state-prutah_sync``
passed, 6,114 cycles with no unknown control output. The changed revision's
layout of try 6 was made again after tries 7 and 8 and came out byte for byte
as the one that was signed off.
