Jalousie interface specification
================================

Jalousie receives one range bin of four receiver channels per clock on a 128-bit AXI4-Stream, holds each ramp of 256 bins while it finds the ramp's noise floor, and sends every bin out again scaled by a Wiener gain. This document gives what is seen at the ports and what the registers hold, fully enough to verify the block from. Sizes and formats are those of the block as built, with sorter depth ``SORT_DEPTH`` = K.

The block comes in three revisions. The B stepping is the base with one functional change, a hold that keeps the reference frozen for a few ramps after a ramp that fails the gate (see Reference hold). The C stepping is the B stepping with the hold counter added to the ramp status (see Hold report). Every statement here holds for all three unless it names some of them.

Ports
-----

All signals are synchronous to the rising edge of ``clk``. There is one clock domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 137.5 MHz in function mode, 25 MHz during scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, sampled by one register
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in function mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs
   * - ``s_axis_tdata``
     - in
     - 128
     - Input bin or configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a ramp
   * - ``s_axis_tuser``
     - in
     - 1
     - High on a configuration beat
   * - ``m_axis_tdata``
     - out
     - 128
     - Output bin
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - Last (256th) beat of a ramp
   * - ``m_axis_tuser``
     - out
     - 32
     - Ramp status on the last beat, zero on every other beat

Both streams follow AXI4-Stream: a beat is transferred at a rising edge where TVALID and TREADY are both high. The block never lowers ``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tlast`` or ``m_axis_tuser`` while a beat waits for ``m_axis_tready``. The source may do anything while ``s_axis_tready`` is low.

Data beats
----------

Channel c (0 to 3) occupies bits 32c+31 to 32c of both ``s_axis_tdata`` and ``m_axis_tdata``. Within a channel, bits 15 to 0 hold I and bits 31 to 16 hold Q, both two's complement.

A ramp is a run of data beats (``s_axis_tuser`` = 0). It starts with the first data beat after reset, after a configuration beat, or after the beat that ended the previous ramp. A well-formed ramp has exactly 256 beats, and ``s_axis_tlast`` is high on the 256th and on no other. Beat n of a ramp (counting from 0) is bin n.

A ramp ends at:

* a data beat with ``s_axis_tlast`` high,
* a configuration beat, which ends the open ramp first and then applies.

A ramp is decided, and starts to leave, only after the beat that ends it. A ramp of 256 beats whose last beat has ``s_axis_tlast`` low therefore waits for the beat with ``s_axis_tlast`` or for a configuration beat.

A ramp has a length error when it ends with fewer than 256 beats, or when its 256th beat has ``s_axis_tlast`` low. Data beats after the 256th are accepted and dropped up to and including the beat with ``s_axis_tlast``. Every ramp, well-formed or not, leaves the block as exactly 256 output beats, in the order the ramps arrived.

Configuration beat
------------------

A beat with ``s_axis_tuser[0]`` high is a configuration beat. ``s_axis_tlast`` is normally high on it but is not looked at. It loads every field below into the configuration registers in one step and produces no output. A configuration beat is never dropped. The registers are copied into a per-ramp record when a ramp's first beat is accepted, and that ramp is processed with its copy to the end, whatever configuration arrives later. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Reset
     - Use
   * - 9:0
     - ``floor_scale``
     - unsigned, 6 fraction bits
     - 138 (2.156)
     - Scale from the largest kept sum to the floor F
   * - 23:16
     - ``gate_ratio``
     - unsigned, 4 fraction bits
     - 48 (3.0)
     - A ramp is interfered when F exceeds ``gate_ratio`` times C
   * - 26:24
     - ``clean_shift``
     - 0 to 7
     - 3
     - Step of the clean floor C, 2^-clean_shift
   * - 30:28
     - ``ref_shift``
     - 0 to 7
     - 3
     - Step of the reference, 2^-ref_shift
   * - 47:32
     - ``gain_min``
     - unsigned, 15 fraction bits
     - 2048 (0.0625)
     - Lowest gain; values above 32768 act as 32768 (1.0)
   * - 63:48
     - ``clean_floor_min``
     - unsigned integer
     - 64
     - Lowest value of C, in units of the magnitude sum
   * - 67:64
     - ``reacquire_count``
     - 0 to 15
     - 8
     - Interfered ramps in a row that start a new acquisition, 0 for never
   * - 68
     - ``relearn``
     - 1 bit
     - 0
     - Start a new acquisition with the next ramp
   * - 74:72
     - ``hold_ramps``
     - 0 to 7
     - 2
     - B and C steppings: well-formed ramps whose reference is held after a ramp that fails the gate. Reserved and ignored in the base

``relearn`` is not a register. A configuration beat with bit 68 high sets a pending request, which the next ramp to start takes into its record and clears. A later configuration beat with bit 68 low does not cancel a pending request.

The reset value of ``floor_scale`` follows K, since K decides which order statistic the floor is (the 15.6th percentile at K = 40, the 25th at K = 64). It is round(64 x 1.2533 / sqrt(-2 ln(1 - K/256))), which puts F near the mean of Rayleigh-distributed magnitudes whose K-th smallest of 256 is the largest kept entry. The block is built with K = 40, where it is 138 (106 at K = 64).

Processing
----------

All arithmetic below is exact integer arithmetic. ``>>`` is a shift right that rounds toward minus infinity (an arithmetic shift for signed values).

Magnitude sum
~~~~~~~~~~~~~

For each channel with samples I and Q, a = max(\|I\|, \|Q\|) and b = min(\|I\|, \|Q\|), the magnitude is m = a + ((3 b) >> 3), with \|-32768\| = 32768. The bin's sum s is the sum of the four channels' m (18 bits, at most 180,224).

Floor
~~~~~

Each ramp's sorter starts with K entries of 262,143 (2^18 - 1) and inserts the sum of every bin that the ramp received, up to the 256th. Its largest kept entry E is then the K-th smallest of those sums, or 262,143 when the ramp received fewer than K bins. The floor is F = (E x ``floor_scale``) >> 6, 22 bits.

Gate, clean floor and acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps a clean floor C with 4 fraction bits (26 bits, C/16 in sum units), an ``acquired`` flag and a count of interfered ramps in a row, and in the B and C steppings also a hold counter (see Reference hold). Reset clears ``acquired`` and the count. C is not reset. Each ramp's gate decision is taken once its floor is known, in the order the ramps arrived, and uses the state left by the decisions of all earlier ramps. The decision uses the ramp's own record, and its kind is the first that applies:

.. list-table::
   :header-rows: 1

   * - Kind
     - Condition
     - Effect on the state
   * - length error
     - the ramp has a length error
     - none (C, ``acquired`` and the count stay as they were)
   * - acquiring
     - the record has ``relearn``, or ``acquired`` is clear
     - C = max(16 F, 16 ``clean_floor_min``), ``acquired`` set, count 0
   * - interfered
     - 256 F > C x ``gate_ratio``
     - count + 1. If the count then equals ``reacquire_count`` (not 0), ``acquired`` is cleared and the count set to 0
   * - clean
     - otherwise
     - C = max(C + ((16 F - C) >> ``clean_shift``), 16 ``clean_floor_min``), count 0

The count of interfered ramps is four bits wide and wraps from 15 to 0, which matters only when ``reacquire_count`` is lowered below the count by a later configuration. A ``relearn`` in the record of a ramp with a length error stays pending: it is carried to the next ramp's decision. The noise excess is N = max(0, F - (C >> 4)), with the C that the gate compared against (before this ramp's update). N is used only for interfered and clean ramps.

Reference
~~~~~~~~~

The reference holds one complex value (rI, rQ, 16 bits each) for every bin and channel. It is not reset, and nothing depends on its contents before the first acquiring ramp has passed. Each ramp reads the reference as all earlier ramps left it. Its own update is written as it leaves:

* acquiring ramp: r = x for every bin and channel,
* clean ramp: r = r + ((x - r + 2^(``ref_shift`` - 1)) >> ``ref_shift``) on I and Q separately, and r = x when ``ref_shift`` is 0,
* interfered ramp, length error, held ramp (B and C steppings), or any ramp while ``acquired`` is clear and the ramp is not acquiring: no change.

The update never leaves the range between r and x, so it always fits 16 bits.

Reference hold (B and C steppings)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tail of a burst of interference can pass the gate as clean and still spoil the reference. The B and C steppings therefore keep the reference frozen for the ``hold_ramps`` well-formed ramps that follow a ramp that fails the gate. The base freezes it for the failing ramp alone, and ignores ``hold_ramps``.

Each ramp uses the ``hold_ramps`` of its own record, copied when its first beat is accepted. A configuration beat that arrives after a ramp's last beat, even before that ramp's gate decision, applies only to later ramps.

Both keep a hold counter H (0 to 7). Each ramp's gate decision updates it in ramp order, once the gate table has given the ramp's kind, and sets the ramp's ``frozen`` flag:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``frozen``
     - H after the decision
   * - length error
     - 0
     - unchanged
   * - acquiring
     - 0
     - 0
   * - interfered
     - 1
     - max(H - 1, ``hold_ramps``), where H - 1 stays 0 when H is 0
   * - clean
     - 1 when H is above 0 (a held ramp), else 0
     - H - 1, or 0 when H is 0

A held ramp is a clean ramp in every other respect. It reports ``interfered`` 0, moves C as any clean ramp does, and is scaled by the gain from its own N and the reference, which it leaves unchanged. Only its reference write is blocked. The ``frozen`` flag that blocks a ramp's write is the one reported in its status, and a ramp with a length error writes no reference whatever its flag.

Reset clears ``acquired``, so the first well-formed ramp after reset acquires and clears H before any ramp reads it. H itself is not reset, and the value it had before reset never shows at the ports. A configuration beat with ``relearn`` makes the next well-formed ramp an acquiring one, which clears H and is never frozen. An interfered ramp that reaches ``reacquire_count`` loads H like any other interfered ramp, and the well-formed ramp after it acquires and clears it. A ramp with a length error neither loads nor steps H, so it never counts as a held ramp.

With ``hold_ramps`` 0 for every ramp, H stays 0 and the B and C steppings behave exactly as the base.

As an example, take ``hold_ramps`` at its reset value 2, ``acquired`` set and H at 0:

.. list-table::
   :header-rows: 1

   * - Ramp
     - Kind
     - H before
     - ``frozen``
     - H after
     - Reference
   * - 1
     - clean
     - 0
     - 0
     - 0
     - updated
   * - 2
     - interfered
     - 0
     - 1
     - 2
     - unchanged
   * - 3
     - clean
     - 2
     - 1
     - 1
     - unchanged
   * - 4
     - length error
     - 1
     - 0
     - 1
     - unchanged
   * - 5
     - clean
     - 1
     - 1
     - 0
     - unchanged
   * - 6
     - clean
     - 0
     - 0
     - 0
     - updated

In the base, ramps 3 and 5 report ``frozen`` 0 and update the reference.

Gain and output
~~~~~~~~~~~~~~~

For bin j, S is the sum over the four channels of the reference magnitude, with the same formula as the magnitude sum (18 bits), from the reference as read (before this ramp's update). The gain g has 15 fraction bits, so 32768 is 1.0.

* The gain is 1.0 for an acquiring ramp, a ramp with a length error, any ramp while ``acquired`` is clear, and whenever N is 0.
* Otherwise g = max((32768 x S) / (S + N), min(``gain_min``, 32768)), with the division rounded down.

Each output sample is y = (x g + 16384) >> 15 on I and Q separately. Because g never exceeds 1.0 the result always fits 16 bits, and at 1.0 every sample, -32768 and 32767 included, leaves unchanged. A bin that a short ramp did not receive leaves as zero on every channel.

Ramp status
~~~~~~~~~~~

``m_axis_tuser`` is zero on every output beat but the 256th of a ramp, where it carries the ramp's status:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``interfered``
     - the ramp's kind is interfered
   * - 1
     - ``frozen``
     - the gate held the reference for this ramp: an interfered ramp, or in the B and C steppings also a held ramp (in the base it equals ``interfered``)
   * - 2
     - ``acquiring``
     - the ramp's kind is acquiring
   * - 3
     - ``length_error``
     - the ramp had a length error
   * - 6:4
     - ``hold_remaining``
     - C stepping: the well-formed ramps after this one that will report ``frozen`` (see Hold report). 0 in the base and the B stepping
   * - 7
     - 0
     -
   * - 29:8
     - ``floor``
     - F of the ramp
   * - 31:30
     - 0
     -

Hold report (C stepping)
~~~~~~~~~~~~~~~~~~~~~~~~

The C stepping reports the hold counter in every ramp's status as ``hold_remaining``, in ``m_axis_tuser[6:4]``. It is the number of following well-formed ramps that will report ``frozen``, unless a later interfered ramp, a ``relearn`` or a reset changes it. Bit 7 stays 0. The base and the B stepping keep bits 7:4 at 0.

``hold_remaining`` is H after the ramp's own gate decision (the last column of the table in Reference hold) when ``acquired`` is set after that decision and no ``relearn`` is carried to the next decision, and 0 otherwise. A ramp with a length error reports it too. Hence:

* a ramp with a length error reports H as the ramp before it left it, since it neither loads nor steps H, but reports 0 when its own record has ``relearn``, because that request stays pending for the next ramp's decision,
* an acquiring ramp reports 0, since it clears H,
* an interfered ramp that reaches ``reacquire_count`` reports 0, because it clears ``acquired`` and the next well-formed ramp acquires, although H is loaded,
* after reset, every ramp up to and including the first acquiring one reports 0, so the value H had before the reset never shows.

Like the other status fields, the value is fixed at the ramp's decision. A configuration beat that arrives after the ramp's last beat, even with ``relearn`` and before that decision, changes only the reports of later ramps.

As an example, take ``hold_ramps`` 2 and ``reacquire_count`` 2 in every ramp's record, ``acquired`` set, and H and the count at 0:

.. list-table::
   :header-rows: 1

   * - Ramp
     - Kind
     - H before
     - ``frozen``
     - H after
     - ``hold_remaining``
   * - 1
     - clean
     - 0
     - 0
     - 0
     - 0
   * - 2
     - interfered
     - 0
     - 1
     - 2
     - 2
   * - 3
     - clean
     - 2
     - 1
     - 1
     - 1
   * - 4
     - length error
     - 1
     - 0
     - 1
     - 1
   * - 5
     - clean
     - 1
     - 1
     - 0
     - 0
   * - 6
     - interfered
     - 0
     - 1
     - 2
     - 2
   * - 7
     - interfered, reaches ``reacquire_count``
     - 2
     - 1
     - 2
     - 0
   * - 8
     - acquiring
     - 2
     - 0
     - 0
     - 0
   * - 9
     - interfered
     - 0
     - 1
     - 2
     - 2
   * - 10
     - length error, ``relearn`` in its record
     - 2
     - 0
     - 2
     - 0
   * - 11
     - acquiring, by the carried ``relearn``
     - 2
     - 0
     - 0
     - 0

The B stepping reports the same ramps with bits 6:4 at 0.

No register tells software which revision it drives, but the behaviour does. Take an interfered ramp with ``hold_ramps`` of 1 or more (the reset value is 2) that does not reach ``reacquire_count``. Its own status shows a nonzero ``hold_remaining`` only in the C stepping. The next well-formed ramp, if it is clean, reports ``frozen`` 1 in the B and C steppings and 0 in the base.

Timing at the ports
-------------------

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``m_axis_tready`` held high, the block accepts one beat per clock and sends one beat per clock, so back-to-back well-formed ramps pass at 256 cycles a ramp. From the transfer of a well-formed ramp's last input beat to the transfer of its first output beat is at most 32 cycles, when ``m_axis_tready`` is high and the output has sent every earlier ramp. A short ramp, or an output stall, delays the ramps behind it until the input pauses. The latency is also at most 32 cycles for every ramp of a back-to-back run of well-formed ramps while ``m_axis_tready`` stays high.

The input holds up to two transferred beats in a buffer and takes them in order. A data beat waits there while it would start a fourth live ramp (one leaving, one complete and waiting, one arriving), or while it would write a ramp buffer word (bins 2p and 2p+1) that the output pass of the ramp two before it has not yet passed, whether or not that ramp received those bins. A configuration beat waits only behind a waiting data beat. ``s_axis_tready`` is low while both entries are full, and during reset, so up to two beats are transferred behind a waiting one, for example the first beat of a fourth ramp and the beat after it. It is high again at the latest two cycles after the output transfer that ends the wait (the last output beat of the oldest live ramp, or output beat 2p+1 of the ramp two before). A ramp is live from the time its first beat leaves the buffer to the transfer of its last output beat.

Shared resources
~~~~~~~~~~~~~~~~

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Ramp buffer port (single-port)
     - write of an arriving ramp's bin pair, read of a leaving ramp's bin pair, in the same cycle
     - The write wins. The read waits for the next free cycle, and the output pauses (``m_axis_tvalid`` low) if its prefetched bins run out. At full rate reads and writes alternate and nothing waits
   * - Ramp buffer word
     - write of ramp k+2 against the unread bins of ramp k in the same half
     - The write waits in the input buffer until ramp k's output pass has passed that word, and ``s_axis_tready`` falls once the buffer is full
   * - Reference port A (read) and port B (write)
     - read of bin j for ramp k+1, write of bin j for ramp k
     - Never the same address in one cycle: bin j of ramp k is written a few cycles after it is read, and ramp k+1 reads it only in its own output pass. The read always sees ramp k's update
   * - Configuration registers
     - a configuration beat and a ramp's first beat
     - They are different beats of one stream, so their order decides. A ramp uses the configuration last loaded before its first beat
   * - Gate state (C, ``acquired``, count, and H in the B and C steppings)
     - decisions of several complete ramps
     - Taken one at a time, in arrival order, whatever the output is doing

Reset
~~~~~

``rst_n`` is sampled by one register, and the block's logic is reset from the edge after it. Let E0 be the first rising edge at which ``rst_n`` is sampled low, and E1 the first at which it is sampled high again.

* At E0 a beat offered on either stream may still be transferred, because ``s_axis_tready`` and ``m_axis_tvalid`` are driven as before E0. An input beat transferred there is lost, and an output beat transferred there is the next beat of the ramp in progress, which is then cut short.
* From E0+1 on, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 and stay 0 while ``rst_n`` is sampled low.
* At E1 the logic is still held in reset. ``s_axis_tready`` rises after E1+1, so the first input transfer can take place at E1+2. A beat offered from E1 on waits and is accepted at E1+2. With a reset of one edge, E1 is E0+1, and the outputs are 0 at E0+1 and E0+2.
* After reset every configuration field holds its reset value, no ramp is live, ``acquired`` is clear, and the next data beat starts a ramp.

After scan shift the registers hold shifted values, so ``rst_n`` must be asserted for at least two edges before functional traffic.

Scan
----

Every flip-flop is a scan flip-flop in one of eight chains of near-equal length, from ``scan_in[i]`` to ``scan_out[i]``. With ``scan_en`` high, each chain shifts one bit per rising edge of ``clk``. Clock gates are forced open while ``scan_en`` is high. In function mode ``scan_en`` must be 0. Until the chains are stitched in the layout, ``scan_out`` is 0.
