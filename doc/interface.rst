PRUTAH-SYNC interface
=====================

This document specifies what is seen at the ports and registers of
``prutah_sync`` and of its partition ``sync_chain``. Times are clock edges of
``clk`` unless they name ``ring_clk``. A strobe is high for exactly one cycle.
Formats are those of the specification (PRUTAH-SYNC specification, section
Number formats).

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - main reset, active low, synchronous
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - see below
     - south
     - scan chains
   * - ``inK_valid``, ``inK_i``, ``inK_q`` (K = 0 to 3)
     - in
     - 1, 24, 24
     - ``clk``
     - west
     - sample pair of chain K
   * - ``outK_valid``, ``outK_i``, ``outK_q``
     - out
     - 1, 24, 24
     - ``clk``
     - east
     - derotated pair of chain K, 1,536 cycles after its input
   * - ``est_coarse_valid``
     - out
     - 1
     - ``clk``
     - east
     - strobe in the cycle in which the coarse derotators load a step
   * - ``est_coarse_step``
     - out
     - 20
     - ``clk``
     - east
     - that step, held until the next
   * - ``est_valid``
     - out
     - 1
     - ``clk``
     - east
     - strobe in the cycle in which the output derotators are armed
   * - ``est_invalid``
     - out
     - 1
     - ``clk``
     - east
     - strobe with ``est_valid`` when the packet saw a valid skew beyond one
       cycle
   * - ``est_step``, ``est_phase``, ``est_index``
     - out
     - 20, 20, 16
     - ``clk``
     - east
     - output step, start phase and arming index ``T``, held until the next
   * - ``est_cef_start``
     - out
     - 16
     - ``clk``
     - east
     - sample index of CEF sample 0 of that packet
   * - ``est_timing``
     - out
     - 16
     - ``clk``
     - east
     - fine timing in 1/64 sample, referred to CEF sample 0, positive for a
       channel that arrives later than CEF sample 0
   * - ``status_busy``
     - out
     - 1
     - ``clk``
     - east
     - the sequencer is not idle
   * - ``status_mismatch``, ``status_timeout``
     - out
     - 1
     - ``clk``
     - east
     - sticky status bits, as in ``STATUS``
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_node``, ``ring_in_address``, ``ring_in_data``, ``ring_in_done``, ``ring_in_retry``
     - in
     - 1, 1, 4, 12, 32, 1, 1
     - ``ring_clk``
     - south
     - ring message in
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ``ring_clk``
     - south
     - ring message out

Scan chains 0 to 15 are those of the partitions (chain ``4 K + j`` is chain
``j`` of ``u_chainK``). Chains 16 to 18 are the top's ``clk`` chains and chain 19
is its ``ring_clk`` chain. In ``func`` the scan outputs are don't-care.

Samples
-------

Bits [11:0] of ``inK_i`` and ``inK_q`` hold the earlier sample of the pair. The
pair captured at edge ``c`` appears on ``outK_*`` at edge ``c + 1536``, with the
same valid bit, derotated as the specification states. The acceptance of a pair
around a reset follows the specification (section Reset of one domain alone).
Every cycle with a low ``inK_valid`` gives a cycle with a low ``outK_valid``
1,536 cycles later. All four chains are rotated by the same phase at the same
sample index.

The rotation applied to chain K's sample with index ``n`` is
``est_phase + (n - est_index) est_step`` (modulo 2^20) from the pair at
``est_index`` on, with the values of the latest ``est_valid``, where
``n - est_index`` counts the samples since the arming pair and does not wrap.
Before the first arming after ``rst_n`` the rotation is zero.

Estimates
---------

``est_coarse_valid`` is high in the cycle of the coarse load. The coarse loop,
from the edge that captures the last STF sample of the earliest chain to the
edge at which ``est_coarse_valid`` rises, is at most 30 cycles.

``est_valid`` is high in the cycle in which the output derotators are armed.
With the valid patterns for which the specification states the estimates
(section Samples and indices), it comes at least 200 cycles before CEF sample 0
reaches the output derotators.

The accuracy of the estimates holds at SNR of 20 dB or more, offsets up to
2.8 MHz, and a level at which the squared chip amplitudes of the chains that
receive the packet add up to at least the square of 6 LSB of the analysis width
(768 in 12-bit units at width 5). It also needs a channel whose first path is
the strongest, in which a path one sample after the first has at most half its
amplitude and every other path at most 0.9 of it, and which reaches every chain
within one sample of the others. The limits below hold at the analysis width as
built, 5 bits, and lie about a tenth above the largest errors that the
reference model's accuracy study (``model/accuracy.py``, table
``model/accuracy.csv``) found on 90,000 packets drawn over these conditions
with the design's integer arithmetic.

.. list-table:: Accuracy at analysis width 5
   :header-rows: 1

   * - Estimate
     - Condition
     - Limit
   * - ``est_coarse_step``
     - any offset
     - 32 units (54 kHz) of the true offset
   * - ``est_step``
     - offsets of 0.5 MHz or more
     - 14 units (23 kHz) of the true offset
   * - ``est_step``
     - offsets below 0.5 MHz
     - 55 units (92 kHz) of the true offset
   * - ``est_timing``
     - every path within four samples of the first
     - 12/64 sample of the timing that the slope estimate of the
       specification gives for the same channel without noise, at
       ``est_cef_start``
   * - ``est_timing``
     - a second path 5 to 64 samples after the first
     - 72/64 sample of that timing

The output step is least accurate below about 0.2 MHz, where the rounding of
the 5-bit analysis samples of a slowly turning signal does not average out over
the CEF. The rotation at CEF sample 640 lies within 6 degrees of the coarse
derotator's phase at that sample plus the true offset's phase drift left after
coarse correction. Outside these conditions a packet can still be detected and
armed, and its estimates are not specified. Two paths of similar amplitude one
sample apart can end the field on an STF block. Chains that receive the packet
more than one sample apart can give a coarse step from the earliest chains
alone.

Partition ports
---------------

Every partition port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, the top's distributed reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``in_valid``, ``in_i``, ``in_q``
     - in
     - 1, 24, 24
     - sample pair, west edge
   * - ``out_valid``, ``out_i``, ``out_q``
     - out
     - 1, 24, 24
     - derotated pair, east edge
   * - ``coarse_peak``
     - out
     - 1
     - strobe for each Ga128 correlation peak
   * - ``coarse_eof``
     - out
     - 1
     - strobe at the end of the STF
   * - ``coarse_index``
     - out
     - 16
     - index of the last STF sample, with ``coarse_eof``
   * - ``coarse_product_i``, ``coarse_product_q``
     - out
     - 24, 24
     - coarse product of the train, reversed peak excluded, with ``coarse_eof``
   * - ``coarse_load``
     - in
     - 1
     - strobe, load ``coarse_step`` into the coarse derotator
   * - ``coarse_step``
     - in
     - 20
     - coarse step
   * - ``cef_start``
     - in
     - 16
     - index of CEF sample 0, with ``coarse_load``
   * - ``cef_phase_valid``
     - out
     - 1
     - strobe when CEF sample 640 passes the coarse derotator
   * - ``cef_phase``
     - out
     - 20
     - the coarse phase applied to that sample
   * - ``resp_valid``, ``resp_last``, ``resp_second``
     - out
     - 1
     - response word strobe, last word of a stream, 0 for H1 and 1 for H2
   * - ``resp_address``
     - out
     - 6
     - word address ``a`` (bins ``a`` and ``a + 64``)
   * - ``resp_data``
     - out
     - 64
     - [15:0] I and [31:16] Q of bin ``a``, [47:32] I and [63:48] Q of bin
       ``a + 64``
   * - ``resp_ack``
     - in
     - 1
     - strobe, the last word of H2 is stored; closes the combiner's gate
   * - ``derot_load``
     - in
     - 1
     - strobe, arm the output derotator
   * - ``derot_step``, ``derot_phase``, ``derot_index``
     - in
     - 20, 20, 16
     - output step, start phase and even arming index, with ``derot_load``
   * - ``cfg_enable``, ``cfg_threshold``
     - in
     - 1, 8
     - detection enable and threshold, changed only while the sequencer is idle
   * - ``chain_status_fft_active``
     - out
     - 1
     - the FFT's clock gate is open
   * - ``chain_status_clip``
     - out
     - 1
     - the output derotator saturated a component in this cycle

A correlation output ``c`` is a peak when ``256 |c|^2 >= cfg_threshold x 128 E``
and ``E >= 128``, where ``E`` is the energy of the 128 samples that produced it
in squared LSB of the analysis width, and when it is the largest such output
within 4 samples on either side. ``cfg_threshold`` 64 sets the detection point
at a normalized correlation of 0.25. The energy floor of 128 is that of a Ga128
window at an amplitude of one LSB, which is an input amplitude of
``2^(12 - ANALYSIS_WIDTH)`` (128 as built). Without it, quiet input that
quantizes to a window of zeros (``c = 0``, ``E = 0``) would pass any threshold,
and a window of a few nonzero samples a low one.

Register ring
-------------

A ring message has the fields below, on ``ring_in_*`` and ``ring_out_*``. The
node forwards every message exactly six ``ring_clk`` cycles after it enters,
whatever it is. A message is a request for this node when ``valid`` is high,
``node`` equals the parameter ``RING_NODE`` (1 as built), and ``done`` and
``retry`` are both low. The node marks such a request done or retry and, for a
read, puts the read data in ``data``. A message that is not a request for this
node, and the data of a retried read, leave the node unchanged.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - a message is present
   * - ``write``
     - 1
     - 1 for a write, 0 for a read
   * - ``node``
     - 4
     - destination node
   * - ``address``
     - 12
     - register address (32-bit words)
   * - ``data``
     - 32
     - write data, or read data in a reply
   * - ``done``
     - 1
     - the request was carried out
   * - ``retry``
     - 1
     - the request was refused and must be sent again

A request is refused (retry) when the main domain is in reset or its release
has not yet reached the node, when an earlier request of this node is still in
flight, or when it reads the response store while the sequencer is not idle.
At the specification's clock periods the node retries a request captured
within five ``ring_clk`` cycles of an accepted one and takes it from the sixth.
A response store read that a ring reset cut off counts as in flight until the
main side has ended it. An accepted request is carried out exactly once.
A request that loses its answer because ``rst_n`` was asserted after it crossed
is marked retry, and a write is then not carried out. A write to a read-only
register or a read of an unused address is done, with no effect and read data
zero.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``IDENT``
     - RO
     - 0x50530001
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x00FF4001
     - [0] detection enable, [15:8] threshold, [23:16] payload hold limit in
       8,192 valid pairs (0 turns the hold off)
   * - 0x002
     - ``STATUS``
     - RW1C
     - 0
     - [0] mismatch, [1] timeout while waiting or capturing, [3] capture
       timeout ([0], [1] and [3] sticky, write 1 to clear), [2] payload hold
       (RO), [4] busy (RO),
       [6:5] sequencer state (RO: 0 idle, 1 waiting, 2 capturing, 3 estimating)
   * - 0x003
     - ``IGNORED``
     - RW
     - 0
     - [15:0] cycles in which end-of-field flags arrive and are ignored during
       capture, estimation or the payload hold, other than the four cycles
       after the flag that starts the capture, saturating. A field counts
       once when its chains flag on one cycle and up to five times when lags
       spread the flags. Any write clears it.
   * - 0x004
     - ``PACKETS``
     - RW
     - 0
     - [15:0] estimates armed, wrapping; any write clears it
   * - 0x005
     - ``COARSE_STEP``
     - RO
     - 0
     - latest coarse step, sign-extended
   * - 0x006
     - ``STEP``
     - RO
     - 0
     - latest output step, sign-extended
   * - 0x007
     - ``PHASE``
     - RO
     - 0
     - latest start phase
   * - 0x008
     - ``TIMING``
     - RO
     - 0
     - latest fine timing, sign-extended
   * - 0x009
     - ``INDEX``
     - RO
     - 0
     - [15:0] arming index, [31:16] CEF start index
   * - 0x00B
     - ``MASK``
     - RW
     - 0
     - [11:8] detection mask, bit 8 + n for chain n (1 masks the chain),
       with the detection mask only. Without it the address is unused.
   * - 0x800 to 0xFFF
     - ``RESPONSE``
     - RO
     - undefined
     - response store when ``address[8]`` is 0: chain ``address[10:9]``, word
       ``address[7:1]``, half ``address[0]`` (0 for bits [31:0])

Detection mask
--------------

The detection mask is a change held back from the block as released. With it,
the sequencer ignores the peaks and end-of-field flags of a chain whose bit is
set in ``MASK`` (specification, section Detection mask). The reset value of
zero enables every chain, so a block whose ``MASK`` is never written behaves as
it does without the mask.

The mask is planned as a change in metal on the top's spare cells, and that
decides where its bits stand. The top carries only
bits 0, 1, 3 and 8 to 23 of a write's data across the ring crossing, since the
frozen design reads no other, so bits [11:8] are the lowest four that reach the
main domain. ``CONTROL`` has no free bit among them. The mask therefore has a
register of its own, which also keeps a ``CONTROL`` write of the
threshold or enable from changing it. Address 0x00A stays unused, because the block's
testbench reads it as an unused address that returns zero, and every register
that the testbench writes keeps its layout and reset value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring read of the response store while a packet is in progress
     - retry, and the store is not read. Reads with ``address[8]`` set read
       no store and are done with zero in every state of the sequencer.
   * - configuration write during a packet
     - done; the new enable and hold limit apply from the first cycle in which
       the sequencer is idle again, and the new threshold to the correlators'
       decisions from the edge after it
   * - ``MASK`` write during a packet, with the detection mask
     - done; the new mask applies from the first cycle in which the sequencer
       is idle again, as the enable does
   * - end of field from a masked chain during capture, estimation or the
       payload hold, with the detection mask
     - ignored and not counted in ``IGNORED``
   * - ring request while ``rst_n`` holds the main domain in reset
     - retry
   * - ring request while ``ring_rst_n`` is asserted
     - the message is lost
   * - ring request in the first cycles after ``ring_rst_n``
     - Let Q be the last ``ring_clk`` edge at which ``ring_rst_n`` is sampled
       low. Messages captured at edges Q + 1 and Q + 2 are lost in the reset's
       entry registers, and the request captured at edge Q + 3 is the first
       that the node sees. The ring reset ends any request in flight, so this
       request is taken like any later one when the main domain's release
       (next rows) came before edge Q + 2, and retried otherwise. A store read
       that the reset cut off ends within one ``ring_clk`` cycle, because the
       store answers in four ``clk`` cycles, so it never refuses this request.
   * - ring request in the first cycles after ``rst_n``
     - retry until the main domain's release has reached the node. Let L be
       the first ``clk`` edge at which ``rst_n`` is sampled low and R the first
       at which it is sampled high. The main domain raises a reset report at
       edge L + 3, and the node answers it at the third ``ring_clk`` edge
       after that edge, once it has seen the main domain not ready. While
       ``ring_rst_n`` holds the node it gives no answer, and the ``ring_clk``
       edge after the first that samples ``ring_rst_n`` low clears an answer
       it has given. A report that stands when the ring reset ends is
       answered at edge Q + 4. The release comes at the later of edge R + 5
       and the third ``clk`` edge after the answer, whether or not the node held a request. A request is
       taken when the ``ring_clk`` edge before the one that captures it comes
       after the release. When the answer comes before edge R + 2, as after a
       reset of four ``ring_clk`` periods or more, the release is at R + 5, so
       the request captured at the first ``ring_clk`` edge after R is retried,
       the one at the second is taken when that first edge came later than
       R + 5, and the one at the third is taken. A reset that begins before
       the previous release raises no report of its own, and its release
       follows the answer to the earlier report. The node clears its answer at
       the third ``ring_clk`` edge after the first ``clk`` edge after a
       release, and when edge L + 3 comes before that, the report rises at the
       third ``clk`` edge after the clearing. A ``ring_clk`` or ``clk`` edge
       within a synchronizer's resolution time of an edge that this rule names
       counts either way.
   * - ring request after ``rst_n`` when the node held a request during the
       reset
     - Let L be the first ``clk`` edge at which ``rst_n`` is sampled low. The
       node withdraws the request at the third ``ring_clk`` edge after ``clk``
       edge L + 3, or earlier, at the third ``ring_clk`` edge after the
       acknowledge rose, when the first of those edges sampled it high. The
       release is as in the row above. The held message is answered done when the node
       saw the acknowledge while the message was at its fifth stage, and retry
       otherwise. A write answered either way was carried out at most once,
       and the reset then restored the register's reset value.
   * - a second request while the first is in flight
     - retry
   * - ``STATUS`` write in the cycle in which a sticky bit is set
     - the bit stays set
   * - ``IGNORED`` or ``PACKETS`` write in the cycle in which it counts
     - the register is cleared and the count is lost
   * - end of field during capture, estimation or the payload hold, other
       than in the four cycles after the flag that started the capture
     - ignored and counted in ``IGNORED``
   * - a preamble inside the payload of the packet last armed
     - no packet starts until the payload hold ends (specification, section
       Payload hold), and the output derotators keep that packet's correction
   * - a chain that never streams H2
     - the capture ends 2,048 cycles after the cycle in which the estimator's
       input register held the first end-of-field flag (specification, section
       Packet sequencer), with the timeout and capture timeout status set, and
       no estimate is armed
   * - valid patterns of the chains within one cycle of chain zero's, the lag
       changing by one cycle at any pair and holding over the pairs around
       chain zero's first gap after ``rst_n``
     - one estimate, valid, with the four output derotators armed on the same
       ADC sample
   * - a chain whose valid bit stays low while the others run
     - ``mismatch`` set and the packet's estimate invalid or its capture timed
       out; the sequencer's windows and the payload hold's limit still end;
       once the chain runs again at a steady lag it is aligned again at the
       second gap of chain zero
   * - at 1.76 GS/s, one pair lost by chain zero alone while chains 1 to 3
       run level with it or one cycle ahead
     - ``mismatch`` set, the offsets of chains 1 to 3 measured again by the
       rule of the specification (section Samples and indices), and a packet
       whose field ends after that estimated normally
   * - end of field from two chains on one cycle, or one to four cycles apart
     - one packet; both coarse products are summed and neither flag is counted
       in ``IGNORED``
