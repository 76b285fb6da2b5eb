PRUTAH-SYNC specification
=========================

PRUTAH-SYNC synchronizes the preamble of four 60 GHz OFDM receive chains of an
IEEE 802.11ay modem. Each chain delivers two complex samples per clock (12-bit I
and Q, one valid bit for the pair, 1.76 GS/s). The block returns every sample
exactly 1,536 cycles later, rotated by one carrier-offset correction that is
common to all four chains. Within those cycles it detects the packet on the
short training field (STF), removes the coarse offset before the
channel-estimation field (CEF) reaches the FFT, measures each chain's channel
response on the CEF, and estimates the residual offset and the fine timing
jointly over the four chains.

The ports and registers are specified in the interface document (PRUTAH-SYNC
interface). This document gives the architecture, the number formats, the
schedules and the derived sizes.

Levels and units
----------------

The block is built as two levels. The partition ``sync_chain`` is hardened once
and placed four times (``u_chain0`` to ``u_chain3``). The top level
``prutah_sync`` holds the joint estimator (``u_estimator``), the register ring
(``u_ring``) and the sample pipeline.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - partition
     - ``golay_correlator``
     - quantizes to the analysis width, correlates with Ga128 (two outputs a
       cycle), tracks the 128-sample energy, detects peaks, accumulates the
       coarse product of successive peaks and flags the end of the STF
   * - partition
     - ``coarse_derotator``
     - phase accumulator, sine and cosine table and complex multiply on the
       analysis samples
   * - partition
     - ``fft128``
     - 128-point pipelined FFT, two samples a cycle, over CEF blocks two to nine
   * - partition
     - ``ce_combiner``
     - multiplies each spectrum by the conjugate reference, sums complementary
       pairs into H1 and H2 in one 64x64 register file, streams each response
   * - partition
     - ``delay_line``
     - three 256x128 SRAMs used as one circular buffer of 768 words
   * - partition
     - ``output_derotator``
     - phase accumulator, sine and cosine table and complex multiply on the
       12-bit samples
   * - top
     - ``joint_estimator``
     - packet sequencer, coarse estimate, response store (four 128x64 SRAMs),
       residual offset, fine timing, output step and start phase
   * - top
     - ``register_ring``
     - ring node on ``ring_clk``, handshake crossing to ``clk``, configuration
       and status registers
   * - top
     - ``sample_pipeline``
     - two registers on each side of every partition, so that all chains see
       the same number of top-level stages

The SRAMs, the clock gates and the reset and handshake synchronizers sit behind
the wrappers ``sram_256x128``, ``regfile_64x64``, ``sram_128x64``,
``clock_gate`` and ``synchronizer``.

Size
----

Each level has a planned size in cells, which for the top counts its own logic
without the partitions. The synthesized cells of a level are bounded at 1.5
times its planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned size
     - Bound on the synthesized cells
     - Release 1.2 after synthesis (run 038)
   * - partition
     - 30,000
     - 45,000
     - 38,472
   * - top
     - 16,000
     - 24,000
     - 19,452

The planned sizes do not count in full the delay lines that the analysis path
holds in flip-flops, 4,576 bits in the Golay correlator and 3,611 registers in
the FFT (run records 018 and 020). Each such bit is one flip-flop on a clock
gated by the valid bit. At the top, the chain alignment, the capture timeout
and the payload hold of the second design review (PRUTAH-SYNC design review,
rows R18 to R20) added about 600 registers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 1.040 ns (962 MHz), 1.000 ns after the clock ECO
     - 10 ns
     - samples, analysis, estimator, registers
   * - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - 10 ns
     - ring node and the ring side of the handshake

In the functional mode ``func`` the scan enable is low. In the shift mode
``shift`` both clocks run at 10 ns with ``scan_en`` high. Every register is a
scan register. Each clock domain has chains of its own, so no lockup latch is
needed.

Both resets are active low and synchronous to their clocks, because no ASAP7
scan flip-flop has an asynchronous reset. ``rst_n`` passes two entry registers
and one distribution register at the top, so the top's logic sees it three
cycles after the port, and each partition registers its copy once more (four
cycles). The output side of the sample pipeline uses the four-cycle copy as
well, so that every stage of a sample's path is reset at the same moment.
``ring_rst_n`` passes two entry registers on ``ring_clk``.

Samples and indices
-------------------

Bits [11:0] of ``*_i`` and ``*_q`` hold the earlier sample of a pair and bits
[23:12] the later one. A pair is transferred in every cycle in which its valid
bit is high. The analysis path and both derotators advance on valid pairs only.
The delay line runs on cycles and carries the valid bit.

Every unit of a partition that needs a sample position uses the same sample
index: the number of valid samples that have entered the partition's input
register since its reset ended, modulo 2^16. The earlier sample of a pair
therefore always has an even index. The delay line returns exactly the samples
written after the reset, so the output derotator, which counts the valid
samples that reach it, uses the same index as the correlator.

At 1.76 GS/s the valid bit is low on 8.5% of the cycles at 962 MHz and on 12% at
1.0 GHz. The sample path takes any valid pattern. The estimates and the arming
margin (section Channel estimation) hold for these 1.76 GS/s patterns, with
lags of one cycle between the chains, and with the valid bit high in every
cycle.

Each chain crosses from the ADC clock to ``clk`` in a front end of its own, so a
chain's valid pattern can lag or lead chain zero's by one cycle, and the lag can
change from pair to pair. The sample index of one ADC sample can then differ
between a chain and chain zero by one pair, depending on where the reset ended.
The top measures this offset for chains one to three from the valid bits that
the partitions' input registers take. The difference of a chain's count of
valid pairs since the reset and chain zero's is the offset plus the number of
pairs by which the chain is ahead. While every pair reaches the chain within one
cycle of chain zero, that excess is minus one, zero or one. It is not negative
in a cycle in which chain zero takes no pair, and not positive in a cycle in
which the chain takes none. The estimator keeps the CEF start in chain zero's
indices and gives each chain its CEF start and arming index in its own, so that
the four FFT windows and the four output derotators start on the same ADC
sample.

The first offset is measured at the first gap of chain zero after the gaps that
the reset forces, as the difference of the counts, less one when the chain's own
gap came in the cycle before, since the chain then leads. This is exact when the
chain's lag is the same for chain zero's last two pairs before that gap and its
first pair after it. A lag that changes there can give the same valid bits as
a steady lag at an offset one pair away, and the offset is then one pair off. The
offset stays as measured while the excess keeps the rule above, however the lag
changes within one cycle and wherever the chain's own gaps then fall.

In any cycle an excess outside the rule is a skew beyond one cycle or a lost
pair. It sets the sticky ``mismatch`` status and marks the estimate of the
packet in progress invalid. A skew that ends leaves the offset as it was. The
offset is measured again at the second gap in a row of chain zero at which the
excess breaks the rule and the chain has a single gap of its own within one
cycle, in the same place at both gaps, as a chain that lost pairs and then runs
at a steady lag has. The next packet is then estimated normally. A single pair
lost by a chain that leads by one cycle gives the valid bits of a change of lag,
and is seen only when the chain no longer leads at a gap of chain zero. With
chain zero's valid bit high in every cycle the offset is never measured again,
and a chain that loses pairs then keeps ``mismatch`` set until ``rst_n``.
Before the first offset is measured, as with chain zero's valid bit high in
every cycle since the reset, a lost pair sets no mismatch.

.. list-table:: Preamble fields
   :header-rows: 1

   * - Field
     - Samples
     - Cycles at full rate
     - Cycles at 962 MHz
     - Cycles at 1.0 GHz
   * - STF: sixteen Ga128 and one -Ga128
     - 2,176
     - 1,088
     - 1,189
     - 1,236
   * - CEF: nine Golay blocks of 128
     - 1,152
     - 576
     - 630
     - 655

The Golay sequences Ga128 and Gb128 and the composition of the STF and of the
OFDM CEF are those of IEEE Std 802.11ad-2012, clause 21.11 (Golay sequences) and
clause 21.3.6.3 (Channel Estimation field). For the OFDM PHY the CEF is Gv512,
Gu512 and Gv128, so its blocks one to nine are -Gb, Ga, -Gb, -Ga, -Gb, -Ga, Gb,
-Ga and -Gb. Blocks two to nine form four complementary pairs of one Ga and one
Gb block. The front end takes out the pi/2 rotation with which the standard
sends the STF and CEF chips, so they reach the block unrotated, up to a
constant quarter turn.

The largest carrier offset is 20 ppm at each end of a 60 GHz link, taken as
2.8 MHz. It turns successive Ga128 peaks by 73 degrees.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - sample
     - 12-bit two's complement
   * - analysis sample
     - ``ANALYSIS_WIDTH`` bits two's complement, 5 as built, 5 to 8 accepted
   * - phase
     - 20-bit unsigned, a full turn is 2^20
   * - step
     - 20-bit two's complement, in 2^-20 turn a sample (one unit is 1,678 Hz)
   * - sample index
     - 16-bit unsigned, modulo 2^16
   * - coarse product
     - 24-bit two's complement I and Q, saturating
   * - channel response
     - 16-bit two's complement I and Q for each bin
   * - fine timing
     - 16-bit two's complement, in 1/64 sample

A derotator with phase accumulator ``acc`` and step ``s`` rotates the two
samples of a valid pair by ``exp(-j 2 pi acc / 2^20)`` and
``exp(-j 2 pi (acc + s) / 2^20)``, and then adds ``2 s`` to ``acc``. After
``rst_n`` both derotators hold ``acc = 0`` and ``s = 0``, so they pass samples
unchanged.

Both derotators round and saturate I and Q to their output width, because a
corner sample such as (1500, 1500) turned by 45 degrees leaves the 12-bit range.
The output derotator's table has 1,024 points a turn. Each output component lies
within ``3 + |x| pi / 1024`` LSB of the ideal rotation of the input ``x`` by the
exact 20-bit phase, clamped to the 12-bit range.

Latency
-------

Every sample is returned exactly 1,536 cycles after it was presented: a pair
captured at the west ports at clock edge ``c`` is driven on the east ports from
edge ``c + 1535``, so that it is sampled there at edge ``c + 1536``.

.. list-table:: Stages of the sample path
   :header-rows: 1

   * - Stage
     - Cycles
   * - top input registers (``sample_pipeline``)
     - 2
   * - partition input register
     - 1
   * - delay line, from its input register to its output register
     - 1,524
   * - output derotator
     - 6
   * - partition output register
     - 1
   * - top output registers (``sample_pipeline``)
     - 2
   * - total
     - 1,536

The delay line writes one 128-bit word every second cycle. A word holds two
cycles of one chain, 2 x (48 data bits + 1 valid bit), so 98 bits are used and
30 are tied low. Reads fall on the other cycles, so each single-port SRAM sees at
most one access a cycle and only the addressed bank is enabled. A counter loaded
at reset holds the output valid low until the read address reaches the first
word written after the reset, which is exactly the buffer delay.

Inside the delay line, the earlier cycle of a word passes the input register
and a pairing register, and the later cycle passes the input register alone,
before the word is presented to the SRAM wrapper. Writes fall on the even cycles
after the reset and reads on the odd ones, and the read of a word is presented
1,517 cycles after its write, 759 words behind the write address. The wrapper's
input register, the macro and the wrapper's read register take three cycles.
An unpacking register then holds the word for the two cycles in which its halves
pass to the output register. The earlier cycle thus takes
1 + 1 + 1,517 + 3 + 1 + 1 = 1,524 cycles, and the later cycle, which skips the
pairing register and stays one cycle longer in the unpacking register, takes the
same. The release counter
is loaded with 1,523 at reset, so the first valid output after a reset is that
of the first cycle presented after it.

Reset of one domain alone
-------------------------

Let ``r(e)`` be the value of ``rst_n`` sampled at the ports at edge ``e``. A pair
captured at the west ports at edge ``c`` is accepted when ``r(c-3)`` and
``r(c-2)`` are both high. An accepted pair is delivered at edge ``c + 1536``
when ``rst_n`` is high at every edge from ``c - 3`` to ``c + 1531``. Otherwise it
is lost, and the east ports show a low valid bit in its place. While the main
domain is in reset, every valid output, ``est_*`` strobe and ``status_*`` bit is
low, the estimate registers hold zero and both derotators pass samples
unchanged. SRAM contents are not cleared.

At power-up both resets are asserted, and ``rst_n`` is held low until
``ring_rst_n`` has been sampled low at two ``ring_clk`` edges, so that the ring
side of the handshake is in reset before the main side can take a request. The
two resets may be released in either order.

``ring_rst_n`` alone resets the ring node and the ring side of the handshake. The
main side drops any request that it has not yet acknowledged. Configuration and
status registers keep their values, because they are reset by ``rst_n`` alone.
A ring message that is inside the node when ``ring_rst_n`` is asserted is lost.

Coarse loop
-----------

When the first chain flags the end of the STF, the estimator waits four cycles
for the other chains, sums the four chains' coarse products, takes the angle
with a pipelined CORDIC in vectoring mode, divides it by the peak spacing of 128
samples and broadcasts the step to the four coarse derotators, which load it on
the same cycle. A chain that flags one to four cycles after the first still
contributes, and a chain that does not flag within those cycles contributes
nothing. Chains within one cycle of chain zero and reached within one sample of
each other flag at most four cycles apart. The chain reached one sample later
ends the field a pair later when that sample begins the next pair, a gap of
chain zero between those pairs adds a cycle, and a leading and a lagging chain
add two.
Each chain's coarse product excludes the reversed peak.

The loop is counted from the edge at which the last STF sample of the earliest
chain is captured at the west ports to the edge at which the coarse derotators
load the step. ``est_coarse_valid`` is high at the east port in exactly the
cycle of that load, so the loop is measured at the ports. The limit is 30 cycles.

.. list-table:: Coarse loop
   :header-rows: 1

   * - Stage
     - Cycles
   * - top input registers
     - 2
   * - partition input register
     - 1
   * - quantizer, correlation, peak decision over the next two pairs,
       end-of-field flag registered at the partition output
     - 11
   * - registered at the top input
     - 1
   * - wait for the other chains
     - 4
   * - sum of four coarse products and quadrant pre-rotation
     - 1
   * - CORDIC vectoring, 8 iterations at two a cycle
     - 4
   * - step scaling and broadcast register
     - 1
   * - partition input register
     - 1
   * - load into the coarse derotator
     - 1
   * - total
     - 27

The peak decision waits for the four samples after a candidate, which are the
next two pairs, so the loop is 27 cycles when every cycle is valid and one or
two more when an invalid cycle falls among those pairs. The locked testbench
measured 27 to 28 cycles over its runs, and the chain lag bench up to 29,
counted from the chain that leads by one cycle. The correlator's share is one
cycle longer than
the ten that were first planned for it, and the limit of 30 still holds with the
valid pattern of 1.0 GHz.

Eight iterations give the angle to within 0.5 degree over 128 samples. The load
also comes before the first sample of CEF block two reaches the coarse
derotators, which is 64 valid pairs (73 cycles at 1.0 GHz) after the end of the
STF.

A pair reaches the coarse derotator one cycle after the partition input
register, from the quantizer's register. It is rotated by the accumulator value
that stands while it is there, its later sample by that value plus the step
register, and the accumulator then adds twice the step register. A step loaded
at edge ``L`` (the edge at which ``est_coarse_valid`` rises) is therefore first
used by the later sample, and by the increment, of the pair captured at the west
ports at edge ``L - 3``.

Channel estimation
------------------

The FFT skips CEF block one and transforms blocks two to nine. Its windows start
at CEF sample 128 and follow every 128 samples. The CEF can start on the later
sample of a pair, so a one-sample realignment stage ahead of the FFT forms the
pairs ``(x(2m+1), x(2m+2))`` in that case. The FFT grows one bit a stage and
carries one guard bit.

The combiner multiplies each bin by the conjugate spectrum of the block's
reference sequence with its sign, and sums blocks two to five into H1 and blocks
six to nine into H2 in the 64x64 register file. Word ``a`` of a response holds
bins ``a`` and ``a + 64``. A response is streamed to the top while its last
block leaves the FFT, one word a cycle, 64 words, in the FFT's output order,
each with its word address. H2 lies 512 samples after H1.

Each response SRAM only writes during a stream, H1 to words 0 to 63 and H2 to
words 64 to 127. Between the streams the estimator reads H1 of every chain and
accumulates ``H1(k+1) conj(H1(k))``. After the H2 stream it reads two chains at
a time, H1 and H2 words on alternate cycles, and accumulates
``H2(k) conj(H1(k))`` and ``H2(k+1) conj(H2(k))`` over every bin and chain.
This pass takes 258 cycles, because each pair of chains reads word 0 a second
time at the end for the pair of bins 127 and 0. The pair of bins 63 and 64 is
left out of the slope, because it spans the Nyquist edge.

CORDIC in vectoring mode gives both angles. The residual offset is the angle of
the cross product over 512 samples. The fine timing is minus the slope angle
scaled to samples, referred to CEF sample 0. The output step is the coarse step
plus the residual.

The start phase refers to CEF sample 640, which lies midway between the centres
of H1 and H2 and after the coarse load. Each partition reports the coarse
derotator's phase at that sample on ``cef_phase``, and the estimator takes chain
zero's. The output derotators hold that phase when sample 640 reaches them, and
advance with the output step from there. The estimator arms all four output
derotators on the same cycle with the step, a start phase and an even sample
index ``T``, which is CEF sample 0 less 256 samples, rounded down to an even
index. When the pair that starts at ``T`` reaches an output derotator, its
accumulator takes the start phase and its step register the output step. The
start phase is the CEF sample 640 phase less ``(640 + CEF start - T)`` steps.

.. list-table:: Estimation schedule at 1.0 GHz (cycles after the first CEF sample at the west ports)
   :header-rows: 1

   * - Event
     - Cycle
   * - coarse load
     - 24
   * - H1 stream ends (block five has left the FFT)
     - about 465
   * - H2 stream ends
     - about 755
   * - joint pass, CORDIC and arming
     - about 1,045
   * - pair ``T`` reaches the output derotators
     - about 1,380
   * - CEF sample 0 reaches the output derotators
     - 1,526

The figures are those of the first packet of the testbench's 1.0 GHz run. The
arming follows the last word of H2 at the estimator by 290 cycles, of which the
joint pass takes 258.

With the valid patterns of section Samples and indices, the arming comes at
least 200 cycles before the first CEF sample reaches the output derotators.
The testbench asserts this in its 1.0 GHz run.

Response scaling
----------------

The combiner holds the reference spectra in units of 2^-6 and scales each
product of a bin with a conjugate reference by ``2^-(ANALYSIS_WIDTH + 4)``,
rounded, before it adds the product to the 16-bit response. A bin of
``ANALYSIS_WIDTH + 8`` bits has a magnitude of at most
``sqrt(2) 2^(ANALYSIS_WIDTH + 7)``. Because ``|Ga(k)|^2 + |Gb(k)|^2 = 256`` in
every bin, one complementary pair adds at most ``16 sqrt(2)`` times that
magnitude, and a response of two pairs reaches at most 2^15 in each part for any
input. That is one more than a 16-bit part holds, so every partial sum
saturates to the 16-bit range. A flat channel of unit gain whose chips arrive
with amplitude ``2^(ANALYSIS_WIDTH - 1)`` gives 1,024 in every bin.

Packet sequencer
----------------

The sequencer is idle, waiting for the end of the STF, capturing the CEF, or
estimating.

.. list-table::
   :header-rows: 1

   * - State
     - Left when
     - Next state
   * - idle
     - a peak on any chain, with detection enabled
     - waiting
   * - waiting
     - an end-of-field flag
     - capturing (coarse load)
   * - waiting
     - no peak for 128 valid pairs
     - idle
   * - waiting
     - 1,280 valid pairs since the first peak without an end-of-field flag
     - idle, timeout status set
   * - capturing
     - the last word of H2 stored from all four chains
     - estimating
   * - capturing
     - 2,048 cycles without the last word of H2 from every chain
     - idle, timeout and capture timeout status set
   * - estimating
     - output derotators armed
     - idle

The window of 128 valid pairs covers two Ga128 periods and the limit of 1,280
valid pairs covers 20 periods, whatever the valid pattern. Both count the pairs
of the leading chain at the partition inputs, from the edge after the one at
which the peak enters the estimator's input register, and every peak restarts
the window. Each chain's pairs behind the leading chain are held up to three,
and a cycle counts a pair when a chain level with the leading chain takes one.
Chains within one cycle of chain zero stand at most two pairs apart, so every
pair is counted once whatever their lags, and a chain whose valid bit stays
low, chain zero included, delays no count. When the window and the limit end on
the same cycle, the wait ends with the timeout status. An end of field in the
four cycles after the one that starts the capture belongs to the same field.
Any other end of field during capture, estimation or the payload hold is
ignored, and the ``IGNORED`` register counts the cycles in which such flags
arrive (interface document, section Registers).

The sequencer copies the detection threshold, the enable and the hold limit at
every ``clk`` edge at which it is idle or returns to idle. A packet therefore
keeps the values that stood when it left idle, and a configuration write during
a packet takes effect from the first idle cycle after it.

A valid skew beyond one cycle (section Samples and indices) marks the current
packet's estimate invalid (``est_invalid``). The output derotators are still
armed with it.

Because the four chains' windows start from one CEF start, every chain streams
H1 and H2 even when it never flagged the end of the STF. The capture timeout
ends a packet whose responses do not all arrive, for example when a chain's
valid bit stays low. Its 2,048 cycles are counted from the cycle in which the
estimator's input register holds the first end-of-field flag, twelve cycles
before the cycle of the coarse load (section Coarse loop). The sequencer then
acknowledges the responses, which closes the combiners' clock gates, and the output derotators
keep the previous packet's correction.

Payload hold
~~~~~~~~~~~~

A preamble can arrive inside the payload of the packet whose estimate has just
been armed, and its estimate would then rotate the rest of that payload. After
each arming, detection therefore stays off until the input energy shows that
the packet has ended, or until the limit in ``CONTROL`` has passed.

The energy is the sum, over the four chains and both samples of a valid pair,
of ``|I| + |Q|`` taken on the upper eight bits of each component at the
partition inputs, averaged over about 16 cycles (``e <- e - e/16 + x``, the
quotient rounded down). A negative component is taken in ones' complement,
one less than its magnitude on those eight bits (-1,600 counts 99), and an
invalid pair adds nothing. The
energy is sampled every 128 cycles while the sequencer is idle without a hold,
and each sample becomes the background at the next. The background is
therefore the energy 128 to 256 cycles before the sequencer left idle, which
lies before the STF, since the first peak comes more than a Ga128 period after
the STF begins. The first sample after a packet or a hold is skipped, because
that packet's energy may still be falling, so a packet that leaves idle before
a later sample has become the background keeps the background of the packet
before it. After ``rst_n`` the first sample is taken 64 cycles after the reset
ends, and a packet that leaves idle within 192 cycles of it has a background of
zero. The packet's level is the energy in the cycle in which the
end of the STF is seen. The packet has ended when the energy falls below the
background plus a quarter of the packet's rise above it, rounded down, which a gap of 100
samples between packets reaches. A packet that ends before its arming sets no
hold. The limit counts valid pairs as the windows do (section Packet
sequencer), in units of 8,192, and a limit of zero turns the hold off. The reset value of 255 covers 2.09 million valid
pairs, about 2.4 ms at 962 MHz, longer than the longest packet. The limit is
copied as the threshold and enable are (section Packet sequencer) and loaded at
each arming, so a write of the limit during a hold applies from the next
arming.

During the hold the sequencer stays idle, peaks start no packet, and an end of
field is counted in ``IGNORED``. The hold ends at once on ``rst_n``.

Detection mask
~~~~~~~~~~~~~~

A chain whose antenna is blocked, or whose front end picks up an interferer,
can start packets on its own, because a peak on any chain starts one. The
detection mask is a change held back from the block as released. With it, the
register ``MASK`` holds one bit a chain, and the sequencer ignores the peaks and end-of-field flags of a masked chain in every state. A
masked chain starts no packet, restarts no waiting window and ends no field,
and its end-of-field flags are not counted in ``IGNORED``. The CEF start and
the arming index come from the first unmasked chain that flags. All four
masked start no packet at all.

The joint estimate is unchanged. Every chain's responses are stored and summed,
the capture still waits for H2 from all four chains, and a masked chain's
coarse product is summed when its flag comes in the cycle of the first unmasked
flag or within the wait after it (section Coarse loop), as an unmasked chain's is. A change of the estimator's
datapath would be more than a change in metal can carry.

The mask follows the rule of the threshold and enable. The sequencer copies it
at every ``clk`` edge at which it is idle or returns to idle, the payload hold
included, so a write during a packet takes effect from the first idle cycle
after it. The peaks and flags of a masked chain are dropped as they enter the
estimator's input registers, by the mask that stands from that edge on, and the
sequencer keeps a copy of the flags of its own, since the flags also load the
coarse products. A write while idle therefore acts on the peaks and flags that
enter those registers from the first ``clk`` edge after ``MASK`` takes the
written value, as a write of the enable does. A chain interferer that keeps the
sequencer waiting still lets the write take effect, because the waiting state
ends after at most 1,280 valid pairs and the peaks that enter at the edge that
ends it are already masked. The reset value of zero enables every chain, so
with ``MASK`` never written the block behaves as it does without the mask.

The mask's RTL is the patch ``eco/detection_mask.patch`` to a copy of the RTL,
planned as a change in metal on the spare cells of the top (section Spare
cells). Its register bits stand where the top already carries write data across
the ring crossing (interface document, section Detection mask).

Register ring
-------------

The ring is a daisy chain on ``ring_clk``. The node forwards every message six
cycles after it enters. A request addressed to this node crosses to ``clk``
through a four-phase handshake with held data, and the node marks the message
as done or retry before it forwards it. The ring and the register map are
specified in the interface document.

Clock gating
------------

The FFT and the combiner each have a clock gate behind the ``clock_gate``
wrapper. The wrapper passes the clock while its local reset is asserted, so the
gated registers see the synchronous reset. The FFT gate opens on the coarse load
and closes when the last bin of block nine has left the FFT. The combiner gate
opens on the coarse load and closes when the estimator has acknowledged the last
word of H2 (``resp_ack``).

Storage that advances on a valid bit runs on a clock gated by that bit, because
an ASAP7 flip-flop has no enable and the multiplexer would cost a cell for every
bit. The correlator has three such gates, one for each group of its Golay
filter's delay lines (the energy window shares the first), and the FFT seven
behind its own gate, one for each stage's delay feedback and one for the held
sample of the realignment. Every gate's enable is a register output. A delay line
stores each second stage inverted, because the flip-flops have only an inverted
output, so that one flip-flop feeds the next with no cell between them.

Scan
----

Every register but the 32 named below is an ASAP7 scan flip-flop. The flip-flops
are swapped in after the floorplan, and the chains are stitched by location
after the first global placement. Each partition has four chains of nearly equal
length (2,972 and 2,973 flip-flops in run 018) from ``scan_in[3:0]`` to
``scan_out[3:0]``. The top has three chains on ``clk`` (block chains 16 to 18)
and one on ``ring_clk`` (chain 19), of 1,080, 1,081, 1,081 and 346 flip-flops
in run 019. Each chain keeps to one clock, so no lockup latch is needed, and no
chain ends on the first stage of a synchronizer. Within a partition chain the
flip-flops behind one clock gate follow each other, so that a scan link crosses
between two gates' branches, whose skew it must bear at hold, only where one
group ends (release 1.1, run record 035). The scan flip-flops have an
inverted output only, so a chain inverts its data at every stage.

The partitions' scan pins stand at the middle of their spine edges, up to
300 um of wire from the block's south ports. Each of the sixteen partition
chains therefore passes a plain flip-flop on ``clk`` at the port on each side
(``scan_in_held`` and ``scan_out_held``), which splits that wire into two
register-to-register paths in the functional mode, where the ports keep their
400 ps and 500 ps budgets. These registers add two stages to each partition
chain and are not part of any chain's own scan flip-flops. ``scan_en`` reaches
every scan flip-flop and clock gate through a buffer tree.

The chains are checked by simulating the placed netlists in the shift mode
(Top-level testbench, section Scan and reset checks). A chain's length is the
cycle at which its scan output first turns known after an unknown start. It
must equal the length that the stitching reports, and the pattern must leave
after it with one inversion for each scan flip-flop. At the top the
partitions' placed netlist stands in all four places, so each partition chain
is checked with its two port registers, 2,974 or 2,975 stages in all.

Partition port budgets
----------------------

Every port of ``sync_chain`` is registered inside the partition, and the top
level drives and receives it from registers of its own. The partition's
constraints give each port the time that the top level takes outside it,
counted from the mean clock arrival at the partition's registers. That time is
set by the top-level wire between the port and the top's register. The sample
ports face a channel of 5 to 10 um, in which the top's first and last pipeline
stages stand, so their wires are at most about 20 um long, the spread of the
pins along the edge included. The estimator interface, the reset and the scan
ports face the spine and run up to about 200 um to the estimator and to the
reset and scan distribution.

The delays below were measured at the slow corner with 5% derates, from the
clock edge at a scan flip-flop over a wire of the given length to the data pin
of another, with the wire buffered and sized for speed by the layout flow
(``make wire-trial``). The 50 um wire was left unbuffered by the repair.

.. list-table:: Register to register over a wire (SS, 5% derates)
   :header-rows: 1

   * - Wire
     - Clock edge to data pin
     - Setup of the capturing flip-flop
   * - 10 um
     - 87 ps
     - 46 ps
   * - 50 um
     - 144 ps
     - 67 ps
   * - 100 um
     - 159 ps
     - 64 ps
   * - 200 um
     - 221 ps
     - 64 ps

An input budget is the time from the clock edge to the partition's pin, which
is the time of the table, plus 30 ps for the top's register, whose clock may
arrive that far from the partition's mean. An output budget is the wire from
the pin, which is the time of the table less a clock-to-output of about 85 ps,
plus the setup time of the top's register and the same 30 ps. Each sum is
rounded up, the spine's by about 100 ps for detours around the top's SRAMs and
for the buffers that the top's repair adds.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Wire
     - Outside time
     - Budget
   * - samples in
     - ``in_valid``, ``in_i``, ``in_q``
     - 20 um
     - 87 + 30 = 117 ps
     - input delay 150 ps
   * - samples out
     - ``out_valid``, ``out_i``, ``out_q``
     - 20 um
     - 2 + 66 + 30 = 98 ps
     - output delay 150 ps
   * - estimator inputs, reset, scan in
     - ``rst_n``, ``scan_in``, ``coarse_load``, ``coarse_step``,
       ``cef_start``, ``resp_ack``, ``derot_*``, ``cfg_*``
     - 200 um
     - 221 + 30 = 251 ps
     - input delay 350 ps
   * - estimator outputs, scan out
     - ``scan_out``, ``coarse_peak``, ``coarse_eof``, ``coarse_index``,
       ``coarse_product_*``, ``cef_phase*``, ``resp_*``, ``chain_status_*``
     - 200 um
     - 136 + 64 + 30 = 230 ps
     - output delay 350 ps

The partition keeps the rest of the 1,040 ps period, less the 31.2 ps of setup
uncertainty: 859 ps behind a sample port and 659 ps behind a spine port, for
its port buffer, the wire to or from its register and that register's setup or
clock-to-output time. Every minimum delay is 0, so the partition meets hold on
its own, without credit for the top's clock-to-output. ``scan_en`` is held by
case analysis, low in the functional mode and high in the shift mode. In the
shift mode every other port has 45% of the 10 ns period.

Port budgets at 1.0 GHz
-----------------------

The clock ECO raises ``clk`` from 1,040 ps to 1,000 ps. The outside times of
the section Partition port budgets are the top's wires at the slow corner and
do not follow the period, so the budgets are derived again from the same sums
and stay as they are. The partition gives up the 40 ps behind each port,
where its port paths have ample slack, and the top keeps the whole of its
side. The ring clock (20 ns) and the shift mode (10 ns) are unchanged.

.. list-table:: Port budgets in the functional mode at 1,000 ps
   :header-rows: 1

   * - Interface
     - Outside time
     - Budget
     - Left to the partition
   * - samples in
     - 117 ps
     - input delay 150 ps
     - 818.8 ps
   * - samples out
     - 98 ps
     - output delay 150 ps
     - 818.8 ps
   * - estimator inputs, reset, scan in
     - 251 ps
     - input delay 350 ps
     - 618.8 ps
   * - estimator outputs, scan out
     - 230 ps
     - output delay 350 ps
     - 618.8 ps

The setup uncertainty of ``clk`` stays at the base revision's 31.2 ps, which
is 3% of 1,040 ps and 1.2 ps more than 3% of the new period, since the locked
limits hold it at no less. The constraints therefore give it as a number. On
the base revision's routed partition at 1,000 ps, the worst path from an input
port kept 361.6 ps of setup slack and the worst path to an output port
178.6 ps (run 030, before its round).

Partition outline
-----------------

The partition is a rectangle of w by h in whole rows of 0.27 um and whole
sites of 0.054 um. Its three SRAMs stand upright side by side at the east end,
flush with the north and east edges, with their pins facing west into channels
of 5.4 um. The register file stands at the middle of the south edge with a
channel of 5.4 um on its west side. Under and beside the macros a halo of
2.16 um keeps no rows. The utilization of the routed partition, standard cells
and taps over the rows left, is 54%. The clock tree, the hold buffers and the
repairs on the global routes add cell area after placement, 8.15% in run 021
with a blanket hold margin and 2.7% in run 035 with margins by class of
endpoint, so the outline is sized for 54% after that growth.

The height is chosen so that the spine of the block (section Block outline)
comes out near 36 um, which holds the four response SRAMs of 21.6 um with room
above and below them for the top's logic. With the channels of 7.5, 10 and
7.5 um, the block rule gives w = 1.5 h + 14.5 for a spine of 36 um. The rows and sites,
the area that placement will fill and the macros' keep-outs then give w h, and
with it h. The height is rounded to a multiple of 8 rows, which keeps the SRAMs'
lower edge, and so their M4 pins, on the 48 nm track pitch. The width is the
narrowest that gives 54% after routing at that height.

.. list-table:: Outline from the netlist of run 015
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 37,353 cells, 6,290.0 um2
   * - planned after placement (scan flops, 2% growth, taps)
     - 7,430.9 um2
   * - rows needed at 54%
     - 13,761 um2
   * - keep-outs of the macros, halos and channels
     - 6,216 um2
   * - w h from the rule, 1.5 h\ :sup:`2` + 17 h = 19,977
     - h = 109.88 um
   * - height
     - 408 rows, 110.160 um
   * - width at 54%
     - 3,359 sites, 181.386 um
   * - block spine, (2 w + 20) / 1.5 - 2 h
     - 34.86 um
   * - utilization after placement
     - 53.90%

Until RTL freeze the floorplan derives the outline from the synthesized netlist
at every run, in the same way: for each height of whole 8-row steps it fits
the width to 54%, and it takes the height whose block spine is nearest 36 um.
A shrinking correlator therefore moves the outline with it, as it did between
runs 014 (49,965 cells, 195.102 x 118.800 um) and 015. Each 8-row step moves
the spine by about 9 um, so the spine stays within 5 um of 36 um, which the
floorplan check holds, as it holds the placed utilization to 54% less the growth,
+-2%. At RTL freeze the rows and sites of the last run were fixed in the flow
settings. Release 1.1 fitted them again when its margins by class of endpoint
took the routed partition to 51.9%.

.. list-table:: Outline, fitted to the frozen netlist
   :header-rows: 1

   * - Item
     - Release 1.0, run 024
     - Release 1.1, run 035
   * - outline
     - 424 rows x 3,444 sites, 185.976 x 114.480 um
     - 416 rows x 3,387 sites, 182.898 x 112.320 um
   * - block spine, (2 w + channels) / 1.5 - 2 h
     - 32.34 um, channels of 20 um
     - 35.89 um, channels of 25 um
   * - utilization after placement
     - 49.71%
     - 52.25%
   * - utilization after routing
     - 53.76%
     - 53.82%

.. list-table:: Partition pins by edge (R0)
   :header-rows: 1

   * - Edge
     - Place
     - Ports
   * - west
     - whole edge
     - ``in_valid``, ``in_i``, ``in_q``
   * - east
     - whole edge, over the SRAMs on M6
     - ``out_valid``, ``out_i``, ``out_q``
   * - south
     - middle 6 um, west to east
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``,
       ``rst_n``, ``clk``, ``scan_en``, ``scan_in[2]``, ``scan_out[2]``,
       ``scan_in[3]``, ``scan_out[3]``
   * - south
     - west of the middle group, within 36 um of the middle
     - ``cfg_*``, ``coarse_*``, ``cef_*``
   * - south
     - east of the middle group, within 36 um of the middle
     - ``resp_*``, ``derot_*``, ``chain_status_*``

The clock, reset and scan pins stand over the register file, on M5, which the
register file leaves free. The four chains take the partition in strips from
west to east in chain order, so chains 0 and 1 end on the west side of the
group and chains 2 and 3 on the east side.

Block outline
-------------

The block is a rectangle 1.5 times as wide as it is tall, routed on M1 to M7.
The four partitions stand in two columns and two rows, flush with the north and
south edges, around a horizontal spine that holds the top level's logic. The
width is that of two partitions and three plain channels, of 7.5 um on the
west, 10 um in the middle and 7.5 um on the east. The spine takes the rest of
the height. With a partition outline of w by h, the spine height s follows from
::

   2 w + 25 = 1.5 (2 h + s)

and is rounded to whole rows of 0.27 um. The flow takes w and h from the
partition's abstract at every run, so the outline follows the partition.

The partitions stand on the 48 nm grid of the M5 tracks, which keeps their
south-edge pins on track. The west channel is widened to whole pitches, and
the middle channel narrowed to them, since a plain channel may be at most
10 um wide. The lower partitions are mirrored (MX), and stand a few
nanometres above the south edge (32 nm in release 1.1), where their M6 pins
meet the M6 tracks. The upper ones stand at R0
on the 64 nm grid just below the north edge. Each partition's south edge, with
its estimator interface, clock, reset and scan pins, therefore faces the
spine.

.. list-table:: Block outline on the fitted partition
   :header-rows: 1

   * - Item
     - Release 1.0, run 027
     - Release 1.1, run 035
   * - partition outline w x h
     - 185.976 x 114.480 um
     - 182.898 x 112.320 um
   * - spine s
     - 120 rows, 32.400 um
     - 133 rows, 35.910 um
   * - block
     - 391.952 x 261.360 um, aspect ratio 1.4997
     - 390.798 x 260.550 um, aspect ratio 1.4999
   * - channels as placed
     - west 5.040 um, middle 9.960 um, east 5.000 um
     - west 7.536 um, middle 9.966 um, east 7.500 um

Release 1.0 had channels of 5 um on the west and east. With the partition of
release 1.1 they left a spine of 32.7 um, in which the top's global route
overflowed beside the response SRAMs (run record 035), so release 1.1 widens
them to 7.5 um and keeps the planned spine.

.. list-table:: Macros, as placed in run 035
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner (um)
   * - ``u_chain0``
     - R0
     - 7.536, 148.224
   * - ``u_chain2``
     - R0
     - 200.400, 148.224
   * - ``u_chain1``
     - MX
     - 7.536, 0.032
   * - ``u_chain3``
     - MX
     - 200.400, 0.032
   * - response store, chains 0 and 1
     - R0, pins facing west
     - 150.959 and 173.679, 119.472
   * - response store, chains 2 and 3
     - MY, pins facing east
     - 200.399 and 223.119, 119.472

The four ``fakeram7_128x64`` (16.72 x 21.6 um) stand in a row at the centre of
the spine, where the four response buses meet. Each keeps a pin channel of
6 um on its pin side without rows, and the two pairs stand 10 um apart, either
side of the middle channel. The spine leaves about 7 um of rows above and below
the row of SRAMs.

The sample pipeline keeps its registers beside the partitions. The two registers
before ``u_chain0`` and ``u_chain1``, the inverters between them and their port
buffers are fenced in the west channel, and those after ``u_chain2`` and
``u_chain3`` in the east channel. In the middle channel the register next to
each sample pin of the partitions on either side starts beside its pin. The
registers of the partition scan chains, ``scan_in_held`` and ``scan_out_held``,
stay plain flip-flops outside the top's chains 16 to 19. They stand in a fence
of 10.8 um at the foot of the middle channel, beside the scan ports, with the
buffers of the south ports.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Place
     - Ports
   * - west
     - beside ``u_chain0``
     - ``in0_*``
   * - west
     - at the spine
     - ``in2_*``, ``in3_*``
   * - west
     - beside ``u_chain1``
     - ``in1_*``
   * - east
     - beside ``u_chain2``
     - ``out2_*``
   * - east
     - at the spine
     - ``out0_*``, ``out1_*``, ``est_*``, ``status_*``
   * - east
     - beside ``u_chain3``
     - ``out3_*``
   * - south
     - foot of the middle channel
     - ``clk``, ``rst_n``, ``ring_*``, ``scan_*``

Vertical M7 straps, 0.544 um wide and 10.8 um apart for each supply, cover the
whole block and are its power pins. They meet every M6 strap of the partitions.
M1 and M2 rails and vertical M5 straps serve the spine and the channels.
Horizontal M6 straps run along the spine, and across the channels on the lines
of the partitions' own M6 straps, from which the partitions' M6 pins on their
west and east edges stand off, so that each channel's M5 straps meet the M7
straps above them. The static drop of the top is held to 0.8% and that of the
partition to 1.2% of the 2% that both levels share on each rail.

RTL freeze
----------

The partition's RTL has been unchanged since run 018. The top's RTL is frozen
at commit 6d7a54e, the last of the mends of faults found at the block's ports
(design review, rows R26 to R32), and the top was laid out again from it in
run 043. Every later change to the function is an ECO, made as a patch to a
copy of the frozen design, and the outline, macros, pins, flops, latencies and
clock tree structure of the base revision stay as routed.

Since run 039 the pins of both levels are placed from committed tables,
``flow/sync_chain/pins.csv`` and ``flow/prutah_sync/pins.csv``, written from
release 1.2's layout, so that they hold across new netlists. The top is
synthesized against a committed timing model of the partition, the slow view of
release 1.2's routed partition (``flow/prutah_sync/sync_chain_timing.lib.gz``),
and not against the views of the partition's latest layout, so that the top's
netlist changes only with its own RTL and constraints.

Spare cells
-----------

Both levels carry spare cells in the base layers for changes in metal. Each
island holds two-input gates (NAND2, NOR2, AND2 and two OR2), inverters and
buffers of two drives (INVx1, INVx3, BUFx2, BUFx4), an AOI21 and an OAI21, two
AO22 as multiplexers, since the kit has no multiplexer cell, an XOR2 and two
scan flip-flops, all of RVT, and a tie cell that holds every gate input low.
Outputs are left open. The spare flip-flops are sinks of the clock tree and
links of the scan chains from the start, so that using one changes neither.

The islands stand on a grid over the rows, each grid point moved to the nearest
row, so that islands in the top's channels and spine stay in them. The pitch is
26 um by 22 um in the partition and 80 um by 90 um at the top. The partition's
lowest row of islands lies about 11 um from its spine edge, where a change of
the estimator interface lands. The top has four larger islands more, beside
the ring's answer registers of bits 8 to 11, the sequencer's peak inputs, and
its end-of-field inputs of chains 0 and 1 and of chains 2 and 3, where a change
of the register map or of the packet sequencer lands. Each holds a NAND2, two
NOR2, four AND2, two OR2, five INVx1, four each of AO21 and AO22, two OAI22 and
five scan flip-flops.

.. list-table:: Spare cells as placed in run 040
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Farthest register from an island
   * - ``sync_chain``
     - 29
     - 493
     - 17.7 um
   * - ``prutah_sync``
     - 15
     - 307
     - 51.6 um

The share of the routed level's cells and area is given in the README for each
release. Spares are planned at about 1% of a level's cells, at most 2%, and at
most 1.5% of its cell area.
