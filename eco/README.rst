ECO revision at 1.0 GHz
=======================

The 1.0 GHz timing ECO of PRUTAH-SYNC raises ``clk`` from 1,040 ps to
1,000 ps on the routed layouts of the base revision. Netlist, outline, pins,
macros, registers and clock tree stay as they are. Each level gets rounds of
sizing, threshold voltage swaps and, where these do not suffice, buffers,
and then the base revision's final stage. The base build and its scripts are
left unchanged, and every ECO file is built in ``build/eco``.

Constraints
-----------

The ECO's constraints are a patch, ``eco/constraints.patch``, which
``make eco-constraints`` applies to copies of ``constraints/*.sdc`` in
``build/eco/constraints``. The patch must fit exactly, so a change to the base
constraints stops the ECO until the patch is made again. It sets the period of
``clk`` at both levels to 1,000 ps, keeps its setup uncertainty at the locked
31.2 ps as a number, and brings the bound on the ring handshake in the top's
shift mode to the new ``clk`` period, as its comment asks. The port budgets
stay those of the base revision (PRUTAH-SYNC specification, section Port
budgets at 1.0 GHz).

Rounds
------

``eco/sync_chain/round1.tcl`` and ``eco/prutah_sync/round1.tcl`` read the
level's routed database of the base revision, extract it and time it under
the ECO's constraints, and then

1. mark the clock tree's cells and nets and every register as not to be
   touched (``eco/round.tcl``),
2. repair setup at SS with sizes and threshold voltages alone, then, if the
   margin is still missed, with buffers and pin swaps as well, the same under
   the crosstalk bound (the extracted coupling doubled at SS) with 2 ps in
   hand, then hold at FF under the bound (the coupling removed) with 3 ps in
   hand and at both corners where it misses its margin, without moving cells
   or rebuilding logic,
3. lock every cell that the repair left as it was and legalize the rest,
4. destroy the wires of every net whose pins changed or moved, route the
   global routes of the session again and route in detail, again without the
   wires of any net whose pin the router cannot reach (DRT-1231); at the top
   also the nets beside obstructions that the partition's ECO abstract adds to
   its base abstract, with those obstructions blocked (``abstract_changes.tcl``
   from ``scripts/abstract_changes.py``),
5. time the routed round under the crosstalk bound again on its own
   extraction and cure what misses, as the base revision's route stage does,
   at the top with setup repair steps that change a few cells at a time
   (run record 043),
6. write ``route.odb`` and ``route.def`` into ``build/eco/LEVEL`` with the
   timing before and after, at factor 1 and under the bound
   (``reports/round1_figures.rpt``), which ``make record-eco-LEVEL RUN=N``
   adds to ``runs/eco_rounds.csv``.

At the top, steps 2 and 5 time every ``clk`` port against a budget tightened
by the difference of the partitions' and the top's mean clock arrival that the
base revision's flat timing measures (``build/flat_timing/flat_clock.rpt``),
so that the round meets the ports' budgets for the whole block and not only
for the top alone (run record 041).

The base revision's ``final.tcl`` then runs on that folder with the ECO's
constraints. The top's round and final stage time the partitions by views
written from the partition's ECO final database, one session a corner, and
the top's GDS merges the partition's ECO GDS.

``make handoff-eco`` (``flow/handoff.mk``) collects the hand-off views of the
ECO revision from these folders, with the patched constraints and the
partition views that the top's round was timed with.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-constraints``
     - the patched constraints in ``build/eco/constraints``
   * - ``make eco-sync_chain``
     - the partition's round, final stage and GDS
   * - ``make eco-prutah_sync``
     - the partition's ECO views, the top's round, final stage and GDS
   * - ``make eco-changes``
     - the count of changed cells on each level against the limits
   * - ``make eco-selftest``
     - that count on made-up rounds, where it must fail, and on sound ones

Limits of a round
-----------------

A round may add, resize or swap at most 4% of the level's placed cells and
move at most 1%. ``scripts/eco_changes.py`` compares the base revision's
routed DEF with the round's and counts standard cells with the taps, without
fill and macros. It also fails where a cell keeps its name and takes another
function, or where a register or a cell on a clock net is changed or moved.
The sign-off configurations ``signoff/sync_chain_eco.toml`` and
``signoff/prutah_sync_eco.toml`` keep logic, ports, pins, pin order, outline
and clock tree from the base revision's routed DEF. They leave placement out,
since legalization moves the cells that a round sizes.

Records
-------

``make record-eco-LEVEL RUN=N`` appends the round's figures before and after
and its count of changes to ``runs/eco_rounds.csv``
(``scripts/record_eco_round.py``). Run 030 made the first round of both
levels (run record 030), and run 032 made it again from a clean checkout with
the same layouts, signed off both levels of the ECO revision and added the
round's row for the whole block read flat (run record 032). Release 1.1 made
the round again on its own base revision (run record 035), with the hold
margins of 5 ps in the partition and 8 ps at the top that the gap between the
flow's extraction and the sign-off's asks for.

Detection mask in metal
-----------------------

The detection mask (specification, section Detection mask) was made in run
039 as a change in metal on the top's spare cells, and is held back. The
stage below runs at commit 775d62d on run 039's layout, and the patch with its
benches at commit 61c5409. The mapping in ``eco/prutah_sync/mask.tcl`` was
written for the netlist of run 039, and the patch holds to lines of the joint
estimator that its four-cycle window changed, so both stay in the tree outside
the build and CI. The partition is not touched. The base layers are the routed top of
``build/prutah_sync``, built from the frozen RTL with the spare islands
(specification, section Spare cells), and the changed base revision is
built in ``build/mask`` by ``eco/mask.mk``.

The change's RTL is ``eco/detection_mask.patch``, which ``make mask-rtl``
applies to a copy of the RTL in ``build/mask/rtl``. The patch must fit
exactly. The changed RTL is synthesized again in ``build/mask/synth`` against
the same timing model of the partition as the base layers. The sign-off's
equivalence check holds the metal-only netlist to that netlist, and its RTL
check to the changed RTL (``designs/prutah_sync_mask.json``).

``eco/prutah_sync/mask.tcl`` reads the base layers' routed database and maps
the change onto free spares, the nearest of the needed type to the cells that
each new gate joins (``eco/spares.tcl``). It finds the nets that the change
reads by the registers around them and the gates that the frozen netlist built
from them, and stops where that netlist differs from the one it was written
for:

1. the select of ``MASK`` from ``take_address`` and the upper-bits gate of the
   select of ``CONTROL``, registered in a spare flop,
2. the write enable and hold of ``MASK`` from the write strobe and reset that
   ``CONTROL``'s bit 8 is built from, and the four mask bits in spare flops
   behind AO22 gates on ``take_data[11:8]``,
3. the answer's bits 8 to 11, each through an AO21 at the answer register's
   data input, loaded where the answer takes the value of a register,
4. each chain's copy of the mask in a spare flop, copied while the sequencer
   is idle through an OAI22 as the threshold's bit 0 is,
5. each chain's peak input register fed through an AND2 with the copy, and a
   second end-of-field register for the sequencer, fed the same way, to which
   every load of the chain's flag moves but the product registers' hold.

No cell is added, removed, moved or resized. The stage destroys the wires of
every net that it touched, routes them again in an incremental global route and
a detailed route, and writes ``route.odb``. The top's ``final.tcl`` then adds
the same fill as the base layers' and writes the final views.
``reports/mask_figures.rpt`` holds the timing before and after, at factor 1 and
under the crosstalk bound, the slack at SS and FF through every new net, and
each spare used with its type, purpose and distance.

``make mask-changes`` holds the final DEF to the base layers' with
``scripts/metal_change.py``: it fails on any cell added, removed, moved, turned
or given another master, fill included, and reports the nets rerouted, the new
nets and the wire added on each layer. ``make mask-changes-selftest`` sees it
fail on a spare moved by a site, a cell given another drive and a fill cell
left out. With the mask in metal, the 1.0 GHz round of the top would start
from the changed base revision's routed database. In run 040 it starts from the
base revision's.
