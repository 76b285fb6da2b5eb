030 First ECO round at 1.0 GHz
==============================

The routed partition of the base revision, timed at 1,000 ps under the ECO's
constraints (PRUTAH-SYNC specification, section Port budgets at 1.0 GHz),
missed setup at SS by 7.2 ps on 20 endpoints, and by less than the round's
margin of 5 ps on 40. The worst path runs from the detection threshold through
a chain of full adders of the correlator, 21 cells deep:

::

    Startpoint: detect_threshold[4]$_DFF_P_
    Endpoint: u_correlator/level_odd[16]$_DFF_P_
    Corner: slow
                                     -7.16   slack (VIOLATED)

Round 1 (``make eco-sync_chain``) read the base revision's ``route.odb``,
kept the clock tree's 691 cells and 692 nets and the 11,891 registers from the
repair, and closed setup with sizes and threshold voltages alone, so the
second repair with buffers did not run. Hold at FF stayed at +14.9 ps, above
its margin of 10 ps, and needed no cell. The other cells were locked while the
placer legalized, and the router drew 26 nets again without a violation.

::

    [INFO RSZ-0051] Resized 46 instances: 7 up, 0 up match, 3 down, 36 VT
    [INFO RSZ-0033] No hold violations found.
    route: 26 wires destroyed of 26 nets whose pins changed or moved

The first try repaired hold with the margin alone. The repair then padded 576
endpoints that met the margin for coupling and variation, with 453 buffers and
141 sizes, and rerouted 1,174 nets, for hold of +18.1 ps where +14.9 ps
already met the target. Hold repair now pads only the ends that miss the
margin (``ECO_HOLD_OPTIONS`` in ``tools/tools.mk``). The worst path after the
round keeps 5.1 ps:

::

    Startpoint: u_correlator/square_q_odd[0]$_DFF_P_
    Endpoint: u_correlator/magnitude_odd[22]$_DFF_P_
    Corner: slow
                                      5.14   slack (MET)

The top's round (``make eco-prutah_sync``) ran on the base revision's routed
top with the partition's ECO views. It met setup at exactly 0.0 ps before the
round and needed four threshold voltage swaps, which keep their pins, so no
wire was drawn again. The runs are those of commit 3c9d703, four threads, on
the base build of both levels at commit 33dc079, in ``build/eco``.

.. list-table:: Round 1 at 1,000 ps, flow, extracted (``runs/eco_rounds.csv``)
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - setup WNS and TNS at SS
     - -7.2 ps, -66.2 ps
     - +5.1 ps, 0.0 ps
     - 0.0 ps, 0.0 ps
     - +13.8 ps, 0.0 ps
   * - hold WNS at FF
     - +14.9 ps
     - +14.9 ps
     - +15.9 ps
     - +15.9 ps
   * - worst setup slack from an input, to an output
     - +361.6 ps, +178.6 ps
     - +361.6 ps, +178.6 ps
     - +234.8 ps, +80.1 ps
     - +234.8 ps, +80.1 ps
   * - cells added, resized, swapped, moved
     -
     - 0, 10, 36, 5
     -
     - 0, 0, 4, 0
   * - placed cells with taps, share changed
     - 49,466
     - 0.09% (limit 4%), moved 0.01% (limit 1%)
     - 33,758
     - 0.01%, moved 0
   * - SLVT share
     - 2.26%
     - 2.30%
     - 4.73%
     - 4.74%

The five moved cells are five of the ten that were sized, which the repair
placed beside their old sites. No register or cell on a clock net changed
(``make eco-changes``).

The sign-off command judged the partition's ECO revision with
``--only frozen`` (``build/eco/signoff/sync_chain_frozen``) and ``--only
timing`` (``build/eco/signoff/sync_chain_timing``). Both passed: 6 of 6 frozen
items (46 cells resized, 5 moved, 104 nets rerouted), and parasitics,
electrical, slack, corners, exceptions, clocks, constrained and sdc, with a
period of 1.0 ns, setup +7.7 ps at SS, hold +15.0 ps at FF, clock skew
23.9 ps and port skew 10.2 ps. The top's ECO revision passed the same
(``build/eco/signoff/prutah_sync_frozen`` and ``prutah_sync_timing``): 6 of 6
frozen items (4 cells resized, none moved, 14 nets rerouted), and every timing
check with setup +22.1 ps at SS, hold +14.6 ps at FF, clock skew 37.2 ps and
port skew 24.4 ps, the partitions timed by their ECO views.

No whole sign-off run has judged either level's ECO revision, so equivalence,
the checks of the layout and the decks, levels, goals and record are not run.
The top's flat timing (``make flat-timing``) was not run on the ECO
revision, and the flat hold miss of two input ports of the top in the base
revision (``signoff/pending``) is untouched by this round.
