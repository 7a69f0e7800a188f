Interface
=========

fbrx demodulates the samples of 8 x LANES slot-aligned streams. Releases 1.0 to 1.3 are built with three lanes and 24 streams, and release 2.0 (level fbrx4) with four lanes and 32 streams. Release 2.0 has the function of release 1.3, and only the stream count and the ID differ. The block takes one complex sample per beat on the sample port, keeps a 240-sample history ring for each stream, and at every symbol start windows, folds and transforms the newest samples of each enabled stream. Each symbol of each stream gives N subcarrier results on the result port, two per beat. At the end of a burst a trailer beat for each stream carries the frequency offset and timing estimates. Configuration and coefficient loading go over a daisy-chained ring that runs on its own clock. The signal model is that of "Frequency Recovery and Receiver Design Issues in FBMC Wireless Systems", Section 2.2.

This document gives everything that can be seen at the ports and registers. Every result is bit-exact to the reference model in model/.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - clk
     - in
     -
     - core clock, 103 MHz (9.708 ns)
   * - rst_n
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - s_axis_tdata[31:0]
     - in
     - clk
     - sample: I in [13:0], Q in [29:16], each Q1.13; bits [15:14] and [31:30] are ignored
   * - s_axis_tuser[5:0]
     - in
     - clk
     - [4:0] stream number, [5] symbol start
   * - s_axis_tvalid
     - in
     - clk
     - sample beat valid
   * - s_axis_tready
     - out
     - clk
     - sample beat accepted when high together with s_axis_tvalid
   * - m_axis_tdata[63:0]
     - out
     - clk
     - two results, or a trailer (see Result beats)
   * - m_axis_tuser[7:0]
     - out
     - clk
     - [4:0] stream number, [7:5] kind
   * - m_axis_tlast
     - out
     - clk
     - last beat of one stream's symbol, and every trailer beat
   * - m_axis_tvalid
     - out
     - clk
     - result beat valid
   * - m_axis_tready
     - in
     - clk
     - result beat accepted when high together with m_axis_tvalid
   * - ring_clk
     - in
     -
     - ring clock, 25 MHz (40 ns), asynchronous to clk
   * - ring_rst_n
     - in
     - async
     - ring node reset, active low
   * - ring_in_data[7:0]
     - in
     - ring_clk
     - ring byte from the upstream node
   * - ring_in_frame
     - in
     - ring_clk
     - high for every byte of an incoming frame
   * - ring_out_data[7:0]
     - out
     - ring_clk
     - ring byte to the downstream node
   * - ring_out_frame
     - out
     - ring_clk
     - high for every byte of an outgoing frame
   * - scan_en
     - in
     - clk
     - scan shift enable, low in functional operation
   * - test_mode
     - in
     - static
     - holds every clock gate open and bypasses the reset synchronizers, low in functional operation
   * - scan_in[7:0]
     - in
     - clk, ring_clk
     - scan chain inputs; chain 7 is the ring_clk chain
   * - scan_out[7:0]
     - out
     - clk, ring_clk
     - scan chain outputs

Both AXI4-Stream ports follow the AMBA AXI4-Stream protocol. m_axis_tvalid never waits for m_axis_tready, and once high it stays high with stable TDATA, TUSER and TLAST until the beat is accepted. s_axis_tready comes from a register and does not depend on the beat offered.

Streams and bandwidths
----------------------

Stream s is held by lane s / 8 at slot s mod 8, and its samples are stored in that lane's bank. Streams 8 x LANES and above do not exist.

.. list-table::
   :header-rows: 1

   * - release
     - LANES
     - streams
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - ID
   * - 1.0 to 1.3
     - 3
     - 0 .. 23
     - 0 .. 7
     - 8 .. 15
     - 16 .. 23
     -
     - 0x46420301 (1.0, 1.1), 0x46420302 (1.2, 1.3)
   * - 2.0
     - 4
     - 0 .. 31
     - 0 .. 7
     - 8 .. 15
     - 16 .. 23
     - 24 .. 31
     - 0x46420402

Each stream has a bandwidth code, which sets its subcarrier count N and its samples per symbol M = 9N/8.

.. list-table::
   :header-rows: 1

   * - code
     - bandwidth
     - N
     - M
     - window 4M
     - tap base
     - scale shift S
     - twiddle step T
   * - 0, 5, 6, 7
     - stream off
     -
     -
     -
     -
     -
     -
   * - 1
     - 25 kHz
     - 8
     - 9
     - 36
     - 0
     - 3
     - 12
   * - 2
     - 50 kHz
     - 16
     - 18
     - 72
     - 36
     - 4
     - 6
   * - 3
     - 100 kHz
     - 32
     - 36
     - 144
     - 108
     - 5
     - 3
   * - 4
     - 150 kHz
     - 48
     - 54
     - 216
     - 252
     - 6
     - 2

A stream with code 0, 5, 6 or 7 is off. Its beats are accepted and dropped, and it gives no results and no trailer.

Sample intake
-------------

Every accepted beat of an enabled stream writes its sample into the stream's ring at the stream's write position, which then advances by one modulo 240. The sample is stored as 16-bit I and Q, sign-extended from bit 13 of each half. Beats may arrive in any stream order.

A beat with TUSER[5] set is a symbol start. It is the first sample of a new symbol period for all streams at once, whatever its stream number, and it is a start even when its own sample is dropped. The samples of every stream that were accepted before it belong to the symbols already complete, and its own sample belongs to the new period. At a symbol start the window of each enabled stream is fixed as the 4M samples most recently written to its ring before the start beat. The window starts at ring position w = (write position - 4M) mod 240, and its oldest sample is x[0].

A symbol start takes effect only when the processing of the previous symbol, trailer included, is complete and every sample accepted before it has been written to its bank. A new symbol therefore never overlaps the previous one, even after a long stall on the result port. Because s_axis_tready cannot depend on the beat offered, the intake lowers it while the previous symbol is still being processed once the current period has received as many beats as its enabled streams need (the sum of their M), counting every beat accepted since the start beat, the start beat and dropped beats included. An early start beat can still be taken into the two-entry input buffer, where it waits. One more beat is taken into the buffer's second entry four cycles after the early start, and that beat belongs to the new period. s_axis_tready then stays low until the start takes effect.

The intake sustains one beat every four cycles, which is over eight times the sample rate of 24 streams at N = 48 and over six times that of 32 streams. Its two-entry input buffer can take two more, so up to three beats can be taken within four cycles after an idle spell. A start beat spends about 33 more cycles on the framing check before the first pass begins. The check takes one cycle for each stream, so at four lanes it takes about 41.

While the window of a stream has not yet been folded, at most 240 - 4M samples of that stream may arrive after the symbol start, since the next one would overwrite the oldest unread sample. A beat of that stream is then held until the fold is done. Once the fold is done a stream has no limit, and later samples may overwrite old ones, because only the newest 4M samples are read at the next start.

Malformed input has a defined outcome:

- A beat whose stream number is 8 x LANES or above, or whose stream is off, is accepted and dropped, and STATUS.dropped is set.
- At a symbol start, every stream that is enabled in the configuration active before and after the start must have received exactly M samples since the previous start. Otherwise STATUS.framing is set. The first start after a reset, and a start at which a staged configuration is applied, are not checked.
- An early or late symbol start is processed like any other. The window is still the newest 4M samples, so the results follow from the ring contents, and the model reproduces them.

After rst_n is released the intake clears every bank word and the pilot estimator clears every pilot memory word, which takes 1,024 cycles. s_axis_tready stays low until the clear is done. The rings therefore hold zeros, and the first symbols after a reset read zeros where no sample has been written yet.

Processing
----------

The symbol index n counts the symbols of a burst from 0 to L - 1, where L is the active burst length. At every accepted symbol start the index becomes the staged NEXT_SYMBOL.index if that is applied at this start with NEXT_SYMBOL.load set. Otherwise it becomes 0 at the first start after a reset and (n + 1) mod L after that (L = 0 counts as 256). At a start that applies a configuration, L is the new burst length.

Symbols 0 and 1 are sync symbols, with a known value on every subcarrier. Symbol n >= 2 is a pilot symbol when n mod 5 equals the pilot phase, and its pilots sit on the subcarriers k with k mod 2 equal to the pilot parity. All other positions carry data.

For each enabled stream the lane folds the window through the stream's prototype h (4M taps, Q1.15, at the tap base of its bandwidth in the tap memory) into N values

    y(q) = round_sat( sum over l of x[lN + q] * h[lN + q], 13 )     for q = 0 .. N-1 and lN + q < 4M

where x[i] is the window sample i, so y is Q1.15. The lane then computes the N outputs

    z(k) = round_sat( sum over q of y(q) * W(T * ((k * (q + r)) mod N)), 15 + S )     for k = 0 .. N-1

where W(j) is twiddle word j of the coefficient memory (nominally exp(-j 2 pi j / 96) in Q1.15), r = (n * M) mod N is the per-symbol rotation, and S and T are given by the bandwidth table. z(k) is in Q1.15 units and carries a gain of N / 2^S (1 for N = 8, 16 and 32, and 0.75 for N = 48).

Products are exact complex products of the signed integer parts: (a + jb)(c + jd) = (ac - bd) + j(ad + bc). Every sum is exact in a 40-bit accumulator, which no legal input can overflow. round_sat(v, s) adds 2^(s-1), shifts right arithmetically by s bits, and saturates to -32768 .. 32767.

At the positions of the sync and pilot symbols the result is replaced by the channel sample

    H(k) = round_sat( z(k) * conj(p(k)), 15 )

where p(k) is the reference value of that position: sync value k of sync symbol 0 or 1 for n = 0 or 1, and pilot value k on a pilot symbol.

Burst estimates
---------------

Each stream has two correlation sums for the burst, each a complex pair of 32-bit two's complement integers. The product term used for both is t(a, b) = (a * conj(b)) shifted right arithmetically by 15 bits, on each of its real and imaginary parts, with no rounding.

- The timing sum adds t(H(k), H(k-1)) for k = 1 .. N-1 on symbols 0 and 1.
- The frequency sum adds t(H(k), H5(k)) at every pilot position of every pilot symbol with n >= 7, where H5(k) is the last channel sample written to the stream's pilot word k/2, which is the one five symbols earlier while the pilot pattern is unchanged. The pilot words are kept in the pilot memory and are zero after a reset.

Both sums start from zero at symbol 0. After the symbol with n = L - 1 has been processed, one trailer beat is sent for every enabled stream in ascending stream order. It carries the angle of each sum, computed by this CORDIC (16-bit full circle, 0x4000 is a quarter turn):

::

    x, y = real, imaginary part (34-bit signed)
    if x < 0: x, y, a = -x, -y, 0x8000 else a = 0
    for i = 0 .. 15:
        if y >= 0: x, y, a = x + (y >> i), y - (x >> i), a + A[i]
        else:      x, y, a = x - (y >> i), y + (x >> i), a - A[i]
    angle = a mod 65536
    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

Shifts are arithmetic. A[i] is atan(2^-i) in units of 2 pi / 65536, rounded to the nearest integer.

Processing order
----------------

Group g holds slot g of every lane, so streams g, 8 + g and 16 + g, and 24 + g at four lanes. The groups are processed in order 0 to 7. A group is processed once for each bandwidth code among its enabled streams, largest N first, and in each such pass only the lanes whose stream has that code take part. The other lanes hold.

Result beats
------------

Within a pass, beats are sent for pair index i = 0 .. N/2 - 1, and for each i one beat for every taking part lane in ascending lane order. The beat of stream s and pair i carries subcarriers 2i and 2i + 1.

.. list-table::
   :header-rows: 1

   * - field
     - data beat
     - trailer beat
   * - TDATA[15:0]
     - real part of result 2i
     - frequency angle
   * - TDATA[31:16]
     - imaginary part of result 2i
     - timing angle
   * - TDATA[47:32]
     - real part of result 2i + 1
     - 0
   * - TDATA[63:48]
     - imaginary part of result 2i + 1
     - 0
   * - TUSER[4:0]
     - stream
     - stream
   * - TUSER[5]
     - result 2i is a channel sample
     - 0
   * - TUSER[6]
     - result 2i + 1 is a channel sample
     - 0
   * - TUSER[7]
     - 0
     - 1
   * - TLAST
     - high on pair N/2 - 1
     - 1

The trailer beats of a burst follow the last data beat of symbol L - 1.

Saturation flag
---------------

Revision 0x02 sets STATUS.saturated whenever a round_sat clips a result that is sent, so that the gain control can tell when the slice has clipped. The flag is set by

- a lane result z(k) of an enabled stream whose round_sat saturates, including a z(k) that is then replaced by a channel sample at a sync or pilot position,
- a channel sample H(k) whose round_sat saturates, on either its real or its imaginary part.

The folded values y(q) also saturate, but they stay inside the bank and do not set the flag. Each saturated value is one event, whether one or both of its parts clip.

The flag is set at the rising edge of clk that follows the edge at which the lane or the pilot estimator registers the saturated value, so one cycle after the rounding stage. A unit that is frozen by a stall at that point sends the event at the first edge at which it runs again, and each event is counted once however long the stall lasts. The flag is therefore set before the saturated value's beat reaches the result port. It stays set until a write to STATUS with bit 4 set clears it, and a new event in the same cycle as the clearing write leaves it set. A clearing write after the last event of a burst, or during a stall, reads back 0 until the next saturated value. A core reset clears the flag, and a ring reset leaves it as it is.

In revision 0x01 STATUS[4] always reads 0.

Throughput
----------

One pass with subcarrier count N takes 4M fold reads, N/2 fold writes and N x (N + 1) transform cycles, plus about 20 cycles of pipeline fill. With every stream at N = 48 one symbol takes about 20,900 cycles from the accepted symbol start to its last result beat, against the 24,000 allowed and the 42,900 cycles of a symbol period. The trailer at the end of a burst adds 1,183 cycles with 24 streams and 1,566 with 32, about 49 for each stream.

The lanes run in lockstep, so four lanes take the same passes as three and a symbol takes only the eight cycles of the longer framing check more. The tightest case at four lanes is the worst legal mix of 16 carriers, 15 at N = 48 and one at N = 32, whose two streams share group 7 with an N = 48 carrier. It takes about 22,100 cycles, and about 23,800 in the last symbol of a burst, with the trailers of 32 streams.

Result port stall
-----------------

A beat is refused when m_axis_tvalid is high and m_axis_tready is low at a rising edge of clk. The core then stalls. If a beat is refused at edge t, the whole core pipeline advances for the last time at edge t + 3 and stands still from edge t + 4. The frozen logic is the intake (s_axis_tready is low while it is frozen), the lanes with their bank enables, the coefficient store, the pilot estimator and the sequencer. Up to four beats made before the freeze wait in a four-entry skid buffer behind the refused beat. The stall is requested while a beat is refused or the skid buffer is not empty, and it is released the same way once the skid buffer has drained. m_axis_tready alone never stalls the core, so a receiver may wait for m_axis_tvalid before it raises m_axis_tready.

A stall changes when beats appear, never what they carry. The stall registers, skid buffer, output register, registers and the ring crossing keep running, so ring accesses complete during a stall.

Ring
----

The ring node takes frames of exactly eight bytes, one byte per ring_clk cycle with ring_in_frame high for all eight. Bytes are sent most significant first.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - hop count
     - 0
   * - 1
     - [7] 0, [0] write
     - [7] 1, [2:1] status, [0] write
   * - 2, 3
     - address [15:8], [7:0]
     - address, as in the request
   * - 4 .. 7
     - write data [31:0]
     - read data [31:0], 0 for a write

The node decides on the first two bytes of a frame. A response (byte 1, bit 7 set) is forwarded to ring_out unchanged, and so is a frame of one byte. A request with a hop count other than zero is forwarded with the hop count decreased by one, whatever its length. A request with hop count zero is not forwarded. The node takes it, and sends its response when the access has completed, only if the request has exactly eight bytes. Forwarding delays every byte by two ring_clk cycles.

The ring carries one request at a time, and the host sends the next request only after the response of the last one has come back. A request that reaches the node while it is still answering one is dropped without a response, and so is any frame that arrives while the node is sending a response.

.. list-table:: Response status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - busy, the memory request register is full; nothing was done
   * - 2
     - the core is in reset; nothing was done
   * - 3
     - no such address, or a write to a read-only register; nothing was done

A register access crosses into the core domain through a request and acknowledge handshake and never waits for the core pipeline. A response arrives within about 20 ring_clk cycles of the last request byte.

Registers
---------

Word addresses. Registers are in the core domain unless noted. Staged registers take effect together at the symbol start chosen by APPLY.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - [31:16] 0x4642, [15:8] LANES, [7:0] revision: 0x01 in releases 1.0 and 1.1, 0x02 in releases 1.2, 1.3 and 2.0
   * - 0x0001
     - STATUS
     - RO, W1C
     - [0] framing, [1] dropped (both sticky, cleared by writing 1), [2] memory request pending, [3] memory read data valid, [4] saturated (revision 0x02, sticky, cleared by writing 1; reads 0 in revision 0x01)
   * - 0x0002
     - SYMBOL_COUNT
     - RO
     - [15:0] symbol starts accepted since reset, modulo 65536
   * - 0x0003
     - SYMBOL_INDEX
     - RO
     - [7:0] index n of the current symbol, [8] a symbol has started since reset
   * - 0x0004
     - APPLY
     - RW
     - [15:0] count, [16] armed
   * - 0x0005
     - BURST
     - RW, staged
     - [7:0] burst length L, [10:8] pilot phase (0 to 4), [12] pilot parity
   * - 0x0006
     - NEXT_SYMBOL
     - RW, staged
     - [7:0] index, [8] load
   * - 0x0008 .. 0x000B
     - BANDWIDTH0 .. 3
     - RW, staged
     - bandwidth code of stream 8j + i in bits [4i+2:4i] of BANDWIDTHj, so BANDWIDTHj configures the streams of lane j; BANDWIDTH3 configures streams that exist at four lanes only
   * - 0x0010
     - MEM_READ_DATA
     - RO
     - data of the last completed memory read
   * - 0x0015
     - ACTIVE_BURST
     - RO
     - the active copy of BURST
   * - 0x0018 .. 0x001B
     - ACTIVE_BANDWIDTH0 .. 3
     - RO
     - the active copies of BANDWIDTH0 .. 3
   * - 0x1000 .. 0x11FF
     - TAPS
     - W, R deferred
     - tap memory, tap j in word j. [31:16] is stored and read back, and the fold uses [15:0].
   * - 0x2000 .. 0x20FF
     - COEFFICIENTS
     - W, R deferred
     - twiddle, sync and pilot memory
   * - 0xFF00
     - NODE_STATUS
     - RO, W1C, ring domain
     - [0] core reset seen, [1] core in reset. Bit 0 is sticky. It is set by ring reset and by every core reset and cleared by writing 1, and it stays set while the core is in reset.

All registers reset to zero with rst_n, except NODE_STATUS, which is in the ring domain. After a core reset every stream is off until a configuration is applied.

A staged configuration is applied at the symbol start that makes SYMBOL_COUNT equal to APPLY.count while APPLY.armed is set. SYMBOL_COUNT and SYMBOL_INDEX change when a start takes effect. At that start BURST, NEXT_SYMBOL and BANDWIDTH0 to 3 are copied to their active copies, APPLY.armed is cleared, and the new symbol is processed with the new configuration. The windows of that symbol use the new bandwidths, and the sample of the start beat itself is stored, or dropped, under the new configuration. Because the count is that of accepted starts, a stall on the result port cannot move a register change to another symbol. To configure before traffic, write the staged registers, then APPLY with count SYMBOL_COUNT + 1 and armed set.

A memory write goes into a one-word request register and reaches the memory in its next cycle that is neither used by the pipeline nor stalled. A read of a memory address also goes into that register: the ring access answers at once with data 0, and when the memory has been read the data appears in MEM_READ_DATA and STATUS[3] is set. A memory access while the request register is full answers busy. STATUS[2] shows a pending request. STATUS[3] is cleared when a memory read is accepted into the request register, and reading MEM_READ_DATA does not clear it. Register bits that the table does not name read as zero, and writes to them are ignored. The pipeline reads the tap memory during every fold and the coefficient memory during every transform, so a coefficient written while symbols are processed takes effect at an unspecified point: load coefficients while no symbol is in progress.

Coefficient memory map
----------------------

.. list-table::
   :header-rows: 1

   * - words
     - contents, each word [31:16] imaginary and [15:0] real part, Q1.15
   * - 0 .. 95
     - twiddle W(j), nominally exp(-j 2 pi j / 96)
   * - 96 .. 143
     - sync symbol 0 value of subcarrier k = word - 96
   * - 144 .. 191
     - sync symbol 1 value of subcarrier k = word - 144
   * - 192 .. 239
     - pilot value of subcarrier k = word - 192
   * - 240 .. 255
     - unused

A stream with N subcarriers uses the first N sync and pilot values. The tap memory holds the four prototypes at their tap bases, one tap per word.

Internal memory maps
--------------------

These maps are not visible at the ports. They are given for debug and for the model.

.. list-table:: Bank of each lane, 1024 x 64
   :header-rows: 1

   * - words
     - contents
   * - 0 .. 959
     - ring of slot j at words 120j to 120j + 119, ring position p at word 120j + p/2, low half for even p; a sample is [31:16] Q and [15:0] I
   * - 960 .. 983
     - folded values of the current stream, y(q) at word 960 + q/2, low half for even q, [31:16] imaginary and [15:0] real part
   * - 984 .. 1023
     - unused

.. list-table:: Pilot memory, 1024 x 32
   :header-rows: 1

   * - words
     - contents
   * - 32s + j, j < 24
     - pilot word j of stream s, which holds the last channel sample written at pilot subcarrier 2j or 2j + 1
   * - 32s + 24, 25
     - frequency sum of stream s, real and imaginary part
   * - 32s + 26, 27
     - timing sum of stream s, real and imaginary part

Resets
------

rst_n and ring_rst_n are independent. Each is asserted asynchronously and released through a two-flop synchronizer on its own clock. The tap and coefficient memories and the memory request register take the core reset only at rising edges of clk, by sampling the synchronized core reset through three more flops, so that a reset never cuts a memory cycle. A pulse on rst_n of any width holds the synchronized reset low over at least two rising edges of clk, so it reaches them too. At power-up both resets must be asserted together for at least three clk cycles with clk running, which clears the memory request register.

While rst_n is asserted the core domain is held: s_axis_tready and m_axis_tvalid are low, beats in flight are lost, the registers return to zero and every stream is off. A ring access to a core register or memory then completes with status 2, an unmapped address still answers 3, and NODE_STATUS[0] is set. Registers answer normally during the clear that follows the release. After release the memories are cleared as described under Sample intake, and then the intake accepts beats. The tap and coefficient memories keep their contents. A memory access that was accepted into the request register before the reset is kept there and carried out after the release, so a write answered with status 0 always lands. The host must reload the staged registers and apply them, and it can re-arm the burst by NEXT_SYMBOL with load set, so that the symbol index and with it the rotation, sync and pilot positions are right again from the applied symbol onwards.

While ring_rst_n is asserted the node takes no frame and ring_out_frame is low. The core keeps running, and its registers are unchanged. The node leaves reset on the second rising edge of ring_clk after the release. It takes a frame only after it has seen ring_in_frame low on a rising edge since then, so a frame whose first byte arrives before the fourth rising edge after the release is ignored. Likewise the core leaves reset on the second rising edge of clk after rst_n is released, and the intake then accepts beats once the clear is done.

With test_mode high, rst_n and ring_rst_n reach their registers without the synchronizers, so each domain leaves reset as its reset input rises. The node then forwards a frame whose first byte arrives on the second rising edge of ring_clk after the release. Clock gates are open in test mode, so the processing and the register accesses are not expected to work there.

An access that is overlapped by a reset of either domain lands whole or not at all. The core copies the held address and data on the synchronized request edge, and the held registers are not reset. After its own reset each side waits until the other side's handshake signal is low before the next transfer. An access cut off by a core reset is answered with status 2, whether or not it landed. An access cut off by a ring reset gets no response.

Shared resources
----------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - bank port
     - intake write and lane read or fold write
     - the lane goes first and the intake write waits in its eight-entry buffer; order has no effect on results
   * - tap or coefficient memory
     - memory request and pipeline read
     - the pipeline goes first; the request waits for the next free, unstalled cycle
   * - staged registers
     - ring write and symbol start in the same cycle
     - the start uses the values from before the write
   * - STATUS bits
     - write of 1 and a new event in the same cycle
     - the bit stays set
   * - APPLY
     - ring write and an apply in the same cycle
     - the apply uses the values from before the write, and the write then takes effect
   * - symbol start
     - start beat and a stall
     - the start is accepted when the intake runs again; SYMBOL_COUNT counts accepted starts only
