PRUTAH-SYNC design review
=========================

The plan was reviewed against the requirements alone, in three independent
passes: ordinary operation, limits and errors and mode changes, and budgets.
Each row gives the failing case that the review worked through, its severity,
the fix now in the specification, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The start phase referred to CEF sample 0, which the coarse step had not
       reached. At 2 MHz the output phase differed from the one under which
       the responses were measured by 0.49 rad, plus 24 and 55 degrees of
       residual at the centres of H1 and H2.
     - serious
     - The start phase refers to CEF sample 640, midway between the centres of
       H1 and H2 and after the coarse load.
     - bench run ``previous_step``: output phase at CEF sample 640 against the
       model, 2 MHz offset, a previous packet's step loaded
   * - R2
     - Four combiners stream H2 together, eight bins a cycle, into single-port
       SRAMs that the plan also read for H1 in the same cycle.
     - serious
     - Each response SRAM only writes during a stream. The H1 slope is taken
       between the streams, and a 256-cycle pass then reads two chains at a
       time. The schedule is derived at 1.0 GHz.
     - bench run ``rate_1ghz``: assertion that the arming comes at least 200
       cycles before CEF sample 0 reaches the output derotators
   * - R3
     - Gating the FFT outside the CEF window stopped it about 64 cycles before
       block nine left, so H2 never completed.
     - serious
     - The FFT gate opens on the coarse load and closes after block nine's
       last bin. The combiner gate closes on the acknowledgement of the last
       H2 word.
     - bench run ``workload``: back-to-back packets, every estimate checked
   * - R4
     - Counted from the correlator's flag, the coarse loop took 39 cycles from
       the last STF sample at the ports, against a limit of 30.
     - serious
     - The loop is counted from the last STF sample of the earliest chain at
       the west ports. The plan was 23 cycles, and the loop as built takes 24
       at full rate.
     - ``FIGURE coarse_loop_cycles`` in every bench run that sees a packet,
       held to 30 by the limits
   * - R5
     - Three 256x128 SRAMs did not fit the partition, in a row or upright,
       with room for the FFT.
     - serious
     - The SRAMs stand upright side by side at the east end with 5 um pin
       channels, and the outline is derived from the macros as placed.
     - partition floorplan run and the floorplan check in CI
   * - R6
     - Utilization was sized on one area and measured on another (42.6% to
       50.2% against 54%, and 66.7% as the sign-off command counts it).
     - serious
     - Utilization is cell area over the placeable area, which is the core
       less macros, halos and pin channels. The documents note that the
       sign-off figure differs.
     - the project's floorplan check on the placed partition, seen to fail on
       a bad input
   * - R7
     - With the gate's enable low during reset, the gated FFT and combiner
       registers saw no clock edge and left reset unknown.
     - serious
     - The clock gate wrapper passes the clock while its local reset is
       asserted.
     - four-state simulation after reset, and bench run ``reset_main``
   * - R8
     - The sample (1500, 1500) turned by 45 degrees leaves the 12-bit range
       and wrapped. The FFT overflowed at analysis widths 5 and 8.
     - serious
     - Both derotators round and saturate. The FFT grows one bit a stage and
       carries a guard bit.
     - bench run ``offset_max`` and the unit benches of the FFT and both
       derotators at widths 5 and 8
   * - R9
     - The delay line's output valid never released, or released after 36
       cycles onto unwritten words.
     - serious
     - A counter loaded at reset holds output valid low until the read
       address reaches the first word written after the reset.
     - bench run ``reset_main`` and the delay line's unit bench
   * - R10
     - The estimation budget took the CEF's full-rate length of 576 cycles.
     - minor
     - The timeline uses 630 cycles at 962 MHz and 655 at 1.0 GHz.
     - bench run ``rate_1ghz``
   * - R11
     - The end of the field can fall on the later sample of a pair.
     - minor
     - A one-sample realignment ahead of the FFT, counted in the fine timing.
     - bench run ``workload``, packets with odd and even start samples
   * - R12
     - The sequencer had no state between detection and the end of the field,
       which the timeout needs.
     - minor
     - A waiting state.
     - bench run ``timeout``
   * - R13
     - A false detection a few periods before a real STF used up the window
       and lost the packet.
     - minor
     - Every peak that continues the train restarts a window of two periods.
     - bench run ``false_detect``
   * - R14
     - At 2.8 MHz successive peaks turn by 73 degrees, so the raw sign test of
       the closing peak had little margin.
     - minor
     - The sign is taken against the running coarse product, and the
       specification states the largest offset.
     - bench run ``offset_max``, both signs
   * - R15
     - The base revision could use the whole SLVT cap of 25%, which the ECO's
       swaps of 4% of cells could break.
     - minor
     - The base revision keeps to 21% at each level.
     - the project's SLVT count on each level's placed netlist
   * - R16
     - CEF block one was called a cyclic prefix of block two, and the delay
       line words were routed on M5, which runs vertically.
     - minor
     - Both corrected. Outlines are set in whole rows and sites.
     - partition floorplan run
   * - R17
     - A cell limit above the planned size lets a level pass the size check
       with more cells than the requirements allow.
     - minor
     - The planned sizes are 30,000 cells for the partition and 16,000 for
       the top, and the size check bounds the synthesized cells at 1.5 times
       them, 45,000 and 24,000.
     - the size check of the sign-off on both levels. Release 1.2 synthesized
       38,472 and 19,452 cells (run 038), within the bounds.

A second review of the plan, made later against the requirements and the plan
alone, worked four more cases through it. Each was then run on the design as it
stood.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A chain in a deep fade never flags the end of the STF. Had each chain
       started its FFT windows from its own flag, it would never stream H1
       and H2, and a capture without a timeout would wait for them until
       ``rst_n``.
     - serious
     - Already handled for the windows, which every chain starts from one CEF
       start taken from the first flag. A capture without H2 from every chain
       now ends after 2,048 cycles with a status bit.
     - bench run ``fade``, its phases ``fade`` and ``capture_timeout``
   * - R19
     - Each chain crosses from the ADC clock in a front end of its own, so its
       valid pattern can be a cycle off chain zero's. The plan marked that as a
       mismatch on every packet, and the chains' sample indices of one ADC
       sample could differ by a pair.
     - serious
     - The top measures each chain's index offset from the valid bits and
       gives each chain its CEF start and arming index in its own indices. A
       lag within one cycle, changing at any pair, is no longer a mismatch
       (row R27).
     - bench run ``valid_skew``, its phases ``valid_skew`` and ``mismatch``
       (a skew beyond one cycle), and the chain lag bench
   * - R20
     - A preamble inside the payload of the packet just armed was taken, and
       its estimate rotated the rest of that payload.
     - serious
     - After each arming, detection stays off until the input energy falls
       back toward the background, or a limit in ``CONTROL`` passes.
     - bench run ``payload_hold``, with the limit at 255, 1 and 0, and the
       sequencer bench's run ``hold_after_stronger`` (row R29)
   * - R21
     - ``rst_n`` alone while a ring write's acknowledge is high, before the
       ring side has seen it, could replay the write after the reset or leave
       the node answering retry for ever.
     - serious
     - The main side takes no request after its reset until the node has
       answered its reset report and the request line is low, and the ring
       side withdraws its request when the main side is not ready, before it
       answers the report (row R26).
     - bench run ``ring``, its phase ``reset_acknowledge``, the register
       ring's unit bench (``register_ring_tb``),
       reset runs a1 to a10, b1 to b7, c1 to c3, and the ring reset bench

Coverage on the frozen RTL and the final netlists
-------------------------------------------------

The sign-off command runs all twelve bench runs on the frozen RTL (check
``bench``) and on each level's synthesized and final netlists (check
``gatesim``, from three random start states and from all ones), in both
revisions. Every serious row that a bench run covers is therefore covered on
the final netlists of run 040, as it was on those of releases 1.0 to 1.2 (runs
033, 036 and 038). The routed netlists of both levels and both
revisions are also proved equal to the frozen RTL with ``scan_en`` at 0 (runs
034, 036, 038 and 040), so
what the RTL's runs show of the functional mode holds for them. The
rows whose cover is not a bench run stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Row
     - On the frozen RTL
     - On the final netlists and layouts
   * - R5, R6
     - not applicable
     - the floorplan check on the placed partition (``make
       check-floorplan-sync_chain``) and the sign-off command's placement and
       macro checks on each level
   * - R7
     - four-state run on the RTL
     - four-state runs on both placed netlists of release 1.2, which the ECO
       keeps, and bench run ``reset_main`` in gatesim
   * - R8
     - unit benches of the FFT and both derotators at widths 5 and 8
     - bench run ``offset_max`` in gatesim, at width 5 only
   * - R9
     - the delay line's unit bench
     - bench run ``reset_main`` in gatesim
   * - R21
     - ``register_ring_tb``, all its reset runs
     - bench run ``ring``, phase ``reset_acknowledge``, in gatesim, for the
       case of a reset before the ring side has seen the acknowledge only
   * - R22
     - not applicable
     - ``make crosstalk-bound`` and ``make crosstalk-bound-eco`` on the
       layouts of release 1.2 (run 037, which run 038 repeats): setup at SS with
       the coupling doubled and hold at FF with it removed at each level and
       flat, at 0 ps or more in both revisions; ``make coupling-nets`` lists the
       nets whose delay the coupling moves most

Release 1.1's crosstalk bound showed a case that the plan's review had not
worked through. It stands as the last row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The estimator broadcasts its step, phase and control to the four
       partitions across the spine. Repair left those nets with small cells on
       long wires, partly on M2, and the clock nets had double spacing only at
       the upper half of the partition's tree. With every coupling
       capacitance doubled, the 1.0 GHz revision missed setup by 30.8 ps on
       the paths into the partitions' ``coarse_step`` pins.
     - serious
     - The broadcast nets run on M4 to M7 at double spacing with their buffers
       and inverters at x3 at least, every clock net above the leaves and the
       top's leaf nets run at double spacing, and the ECO rounds repair setup
       under the bound.
     - ``make crosstalk-bound-eco``, run 037: +2.41, +8.82 and +2.41 ps at
       the partition, the top and flat

The detection mask, a change of function asked for after the RTL freeze, the
spare cells that would carry it, and its change in metal stand as the next
rows. The mask is held back from the block as released, and the runs named are
those of run 039, which made it in metal on an earlier layout. Its RTL patch is
kept on the current RTL, where its bench passes (``make bench-mask``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - A chain whose antenna is blocked or whose front end picks up an
       interferer starts packets on its own, because a peak on any chain
       starts one, and nothing can turn that chain's detection off.
     - serious
     - ``MASK`` at 0x00B, one bit a chain, copied while the sequencer is idle;
       a masked chain's peaks and flags are dropped as they enter the
       estimator, and the estimate still sums every chain.
     - the detection mask's bench, runs ``masked_chain``, ``packet_masks``,
       ``mask_reset`` and ``ignored``, on the changed RTL; the locked bench on
       the changed RTL and in gatesim on the metal-only netlists (sign-off of
       ``prutah_sync``)
   * - R24
     - A functional change after the base layers need new base layers when no
       layout carries spare cells, and a plain flop added later would change
       the clock tree and the scan chains.
     - serious
     - spare islands in both levels' base layers, gates tied low through their
       own tie cells and spare flops on the clock tree and in the chains from
       the start; four larger islands at the top beside the registers that a
       change of the sequencer or the register map uses
     - the spare report of each level's placement and ``make scan-shift-*``;
       sign-off of ``sync_chain`` and ``prutah_sync_layers``
   * - R25
     - The mask's register cannot go into unused bits of ``CONTROL``: the base
       layers carry no write data of bits 4 to 7 or 24 to 31 across the ring
       crossing, and adding the register that would take them needs flops on
       the ring clock, which no spare is. A gate on the sequencer's own
       paths from its input registers cost up to 288 ps of setup.
     - serious
     - a register of its own on data bits [11:8], which the base layers carry;
       the mask applied at the input registers' data inputs, with a second
       end-of-field register for the sequencer beside its loads
     - ``[frozen]`` base layers, pins, pin order, outline and clock tree in the
       sign-off of ``prutah_sync``, its equivalence with the changed RTL
       synthesized again, ``make mask-changes``, and
       ``reports/mask_figures.rpt`` (run record 039)

Six faults were then found at the block's ports, on the frozen RTL and on the
RTL with the detection mask alike. They stand as the last rows, with the runs
of run 040, which mended them in one change of the top's RTL and laid the top
out again (run record 040).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - An ``rst_n`` pulse shorter than a ``ring_clk`` period, or one that the
       node saw only after it had taken a request on the older ready value,
       let a write be carried out after the reset, or carried out while
       answered retry, so that a resent write was carried out twice.
     - serious
     - The main side raises ready only once the node has acknowledged this
       very reset, by a handshake whose main half survives ``rst_n``, and the
       node withdraws a request taken on a ready value older than the reset.
     - the ring reset bench, all its runs, and ``register_ring_tb``
   * - R27
     - A lead of one cycle entered at a gap of chain zero was measured one
       pair off, and a lag that changes so that the chain's own gap moves far
       from chain zero's was taken for a skew, so packets under legal lags
       were marked invalid or armed one pair off.
     - serious
     - The offset is measured once and then held while the count difference
       stays within the rule of the specification (section Samples and
       indices), and measured again only after lost pairs.
     - the chain lag bench, runs ``lead_entry``, ``lag_dip``,
       ``random_lags``, ``first_gap_change``, ``two_cycle_skew`` and
       ``zero_lost_pair``
   * - R28
     - With chain zero's valid bit low, one peak on another chain kept the
       sequencer waiting, since its windows counted chain zero's valid bit
       alone.
     - serious
     - The windows and the payload hold's limit count the pairs of the
       leading chain.
     - the sequencer bench, run ``chain_zero_silent``
   * - R29
     - A packet that followed a stronger one by 100 samples often got no
       payload hold, because the background sampled the stronger packet's
       falling energy.
     - serious
     - The background is sampled every 128 cycles with the first sample
       after a packet or hold skipped.
     - the sequencer bench, run ``hold_after_stronger``
   * - R30
     - In the first idle cycle after a packet the sequencer still decided
       with the configuration copied before the packet, so a disabled or
       masked chain interferer could start a new wait.
     - moderate
     - The configuration is copied at every edge at which the sequencer is
       idle or returns to idle.
     - the sequencer bench, runs ``disable_while_waiting`` and, with the
       detection mask, ``mask_while_waiting``
   * - R31
     - Under legal lags, with chains reached one sample apart, the
       end-of-field flags of one field can come up to four cycles apart, and
       a later chain's coarse product was left out and its flag counted in
       ``IGNORED``.
     - moderate
     - The products are held four cycles and the CORDIC starts four cycles
       after the first flag, so the coarse loop is 27 cycles with every cycle
       valid.
     - the chain lag bench, runs ``coarse_spread`` and ``lead_lag_spread``,
       and ``joint_estimator_tb``, packets K and L
   * - R32
     - With one chain a cycle ahead of chain zero and another a cycle behind,
       two chains stand two pairs apart. The sequencer counted a pair of the
       lagging chain a second time after such a change of lags, so its
       windows and the payload hold's limit could end pairs early.
     - moderate
     - Each chain's pairs behind the leading chain are held up to three, and
       a cycle counts a pair when a chain level with the leading chain takes
       one.
     - the sequencer bench, run ``lead_and_lag``
