Interface
=========

This page specifies what you see at the ports and registers of ``drm_scanner``. A testbench can be written from it alone. The processing behind the ports is in the specification (``spec.rst``).

Ports
-----

Every port is synchronous to the clock named beside it, except the resets, ``test_mode`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Processing clock, 106 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``sample_clk``
     - in
     - 1
     -
     - Front-end sample clock, 12.288 MHz
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - Sample-side reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring node reset, active low
   * - ``s_axis_sample_tdata``
     - in
     - 32
     - sample
     - I in [31:16], Q in [15:0], two's complement
   * - ``s_axis_sample_tvalid``
     - in
     - 1
     - sample
     - Sample valid
   * - ``s_axis_sample_tready``
     - out
     - 1
     - sample
     - Sample accepted when high with ``tvalid``
   * - ``s_axis_sample_tlast``
     - in
     - 1
     - sample
     - Last sample of a corrected symbol
   * - ``s_axis_sample_tuser``
     - in
     - 4
     - sample
     - Correction tag of the sample, 0 for the raw band
   * - ``fe_valid``
     - out
     - 1
     - sample
     - One-cycle strobe, new correction words
   * - ``fe_tag``
     - out
     - 4
     - sample
     - Tag of the correction, 1 to 15
   * - ``fe_mode``
     - out
     - 2
     - sample
     - Robustness mode, 0 to 3 for A to D
   * - ``fe_timing``
     - out
     - 11
     - sample
     - Symbol start in the raw capture, modulo the symbol length
   * - ``fe_mixer_freq``
     - out
     - 24
     - sample
     - Mixer phase increment per raw sample, signed, in units of 2^-24 cycle
   * - ``fe_rate``
     - out
     - 16
     - sample
     - Resampler ratio, raw samples per corrected sample, unsigned Q2.14
   * - ``m_axis_event_tdata``
     - out
     - 32
     - core
     - Event word
   * - ``m_axis_event_tvalid``
     - out
     - 1
     - core
     - Event word valid
   * - ``m_axis_event_tlast``
     - out
     - 1
     - core
     - Last word of an event
   * - ``m_axis_event_tready``
     - in
     - 1
     - core
     - Event word taken when high with ``tvalid``
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ring
     - High for each byte of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ring
     - Frame marker to the next node
   * - ``scan_en``
     - in
     - 1
     - async
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - async
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 10
     - per chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - per chain
     - Scan chain outputs, low until the chains are stitched

Scan chains 0 to 7 are clocked by ``core_clk``, chain 8 by ``sample_clk`` and chain 9 by ``ring_clk``.

Clocks and resets
-----------------

The three clocks are asynchronous to each other and must run while any reset is asserted. Each reset port passes through a two-stage synchronizer on its own clock, so logic enters reset on the second edge of that clock after the port falls and leaves it on the second edge after the port rises. A reset therefore changes flops and ports only at edges of their own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n``
     - 400 ns
     - The core enters reset within 2 ``core_clk`` cycles, and then the sample side must see it (3 ``sample_clk`` cycles) and clear the FIFO write pointer (1 cycle), 345 ns. The ring side must drop a pending request, 160 ns.
   * - ``sample_rst_n``
     - 400 ns
     - The sample-side synchronizers and the correction handshake must clear, 4 ``sample_clk`` cycles.
   * - ``ring_rst_n``
     - 200 ns
     - The node pipeline and the ring request must clear, 4 ``ring_clk`` cycles.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - All processing stops and a scan in progress ends with no event. The core enters reset at the second rising ``core_clk`` edge after the port falls and leaves it at the second edge after the port rises. ``m_axis_event_tvalid``, ``m_axis_event_tlast`` and ``m_axis_event_tdata`` fall to 0 at the next edge, the third after the port falls, and events not yet taken are lost. ``s_axis_sample_tready`` falls at the third rising ``sample_clk`` edge after the port falls and rises at the third edge after the port rises, and the samples in the FIFO are discarded. Ring packets still pass through the node, but a packet addressed to the node gets the error status. The ``fe_*`` outputs keep their values. A correction that was requested before the reset may still be delivered once. After release the service table is cleared (``TABLE_READY`` is 0 for 260 ``core_clk`` cycles) and every register returns to its reset value.
   * - ``sample_rst_n``
     - The sample side enters reset at the second rising ``sample_clk`` edge after the port falls and leaves it at the second edge after the port rises. ``s_axis_sample_tready`` and ``fe_valid`` fall and the ``fe_*`` words change to 0 when it enters reset. ``s_axis_sample_tready`` rises at the third edge after the port rises, and the ``fe_*`` words stay 0 until the next correction. Samples already in the FIFO are kept and processed. A correction that was in transfer is delivered after release, so ``fe_valid`` may repeat a correction with its tag unchanged. The core and the ring are not affected.
   * - ``ring_rst_n``
     - The node enters reset at the second rising ``ring_clk`` edge after the port falls and leaves it at the second edge after the port rises. ``ring_out_frame`` and ``ring_out_data`` fall to 0 when it enters reset and stay 0 until the tenth edge after the port rises, and packets inside the node are lost. A register access that the node had passed to the core completes there, so a write may take effect although its packet was lost. The core is not affected.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_sample_tready`` is low from the second rising ``sample_clk`` edge after ``sample_rst_n`` falls, or the third after ``core_rst_n`` falls, until the third edge after both have risen. A packet addressed to the node is not performed while the core or the ring node is in reset. Every reset effect is launched by the clock edge named, so the other side first sees it at the next edge, and a transfer at the named edge or earlier completes. A count can be one edge longer when the reset port changes within the setup window of the first edge.

Sample stream and corrections
-----------------------------

The front end sends two kinds of samples, told apart by ``tuser``.

- Raw band (``tuser`` = 0). Samples of the channel at 48 kS/s nominal, with no correction applied. ``tlast`` is ignored.
- Corrected symbols (``tuser`` = tag). After each ``fe_valid``, the front end delivers the useful part of each following OFDM symbol as 1,024 samples, made with the correction words of that strobe. Every sample carries the strobe's ``fe_tag`` and the 1,024th has ``tlast`` high.

The block accepts one sample in every ``sample_clk`` cycle while ``tready`` is high, and lowers ``tready`` when its 16-entry FIFO is full. Samples that the current scan step does not need are accepted and discarded. A corrected symbol is used only if all of its 1,024 samples carry the expected tag and only its last has ``tlast``. Any other symbol is discarded whole, so a symbol made partly with an older correction is never processed.

A correction is presented as one ``fe_valid`` strobe with all ``fe_*`` words valid in that cycle. The words hold their values until the next strobe.

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - ``fe_tag``
     - Counts 1 to 15 and wraps to 1. The first correction after a core reset has tag 1.
   * - ``fe_mode``
     - Detected robustness mode. It sets the symbol length Ts and the useful length Tu in raw samples (A: 1,280 and 1,152, B: 1,280 and 1,024, C: 960 and 704, D: 800 and 448).
   * - ``fe_timing``
     - Index of the first guard-interval sample of a symbol, counted from the first raw sample that the scan accepted, modulo Ts. The useful part starts Ts − Tu samples later.
   * - ``fe_timing`` (ECO C)
     - In revision ``eco_abc``, the estimated start less a backoff of 56, 48 and 8 samples in modes B, C and D, modulo Ts, so that the useful part is taken that many samples early, inside the guard interval. Mode A sends the estimate unchanged. ``TIMING`` reads the same value.
   * - ``fe_mixer_freq``
     - The front end multiplies the raw band by exp(j 2 pi w n / 2^24), where w is this word and n the raw sample index. The block sets w = −round((e + d) 2^24 / Tu), where e is the measured fractional frequency offset and d the integer offset, both in carrier spacings.
   * - ``fe_rate``
     - Tu / 1,024, so that the useful part of every mode is resampled to 1,024 samples (A: 0x4800, B: 0x4000, C: 0x2C00, D: 0x1C00).

Each scan sends exactly two corrections when a signal is found: a coarse one with d = 0 after acquisition, and a fine one with the integer offset after the pilot search.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A packet is 8 bytes long, with ``ring_in_frame`` high on each byte.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Hop count. A node that receives 0 owns the packet. Every node forwards the hop count less one, so the owner forwards 0xFF.
   * - 1
     - Command. Bit 7 is 1 for a write and 0 for a read. Bits 6 to 0 are forwarded unchanged.
   * - 2
     - Register address
   * - 3 to 6
     - Data, most significant byte first. The owner of a read replaces them with the register value.
   * - 7
     - Status, 0 from the ring master. The owner sets bit 0 (done) or bit 1 (error) and forwards the other bits unchanged.

The node delays every byte and frame bit by exactly 8 ``ring_clk`` cycles, whether it owns the packet or not. Bytes outside a frame are forwarded unchanged. A frame that is not exactly 8 bytes long is forwarded without a hop decrement on its later bytes and without any access, and the hop count of its first byte is still decremented.

The owner reports an error, and performs nothing, when the core or the node is in reset, when the previous access to the node has not finished, or, for a read, when the core has not answered in time. Leave at least 8 idle cycles, or other nodes' packets, between the end of one packet to this node and the start of the next. Any frame addressed to the node, refused or not and of any length, counts for this spacing. A write is reported done when the node has taken it, and takes effect in the core at most 12 ``ring_clk`` cycles after its last byte. A read returns the register value at a moment between the arrival of byte 2 and the departure of byte 3.

Registers
---------

Registers are 32 bits wide. A write to a read-only or unused address is done and changes nothing, and a read of an unused address returns 0. Bits that no table lists read 0, in registers and in event words.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4452_4D01
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] ``START``, write 1 to start a scan, reads 0. [1] ``ABORT``, write 1 to end a scan, reads 0. A write with both aborts and starts nothing. [15:8] ``CHANNEL``, the channel number of the next scan.
   * - 0x02
     - ``STATUS``
     - RO
     - [0] ``BUSY``. [1] ``TABLE_READY``, which rises one cycle before ``STATE`` leaves 1. [7:4] ``STATE``. [8] ``FOUND``, [9] ``FAC_OK``, [10] ``SDC_OK`` of the last scan.
   * - 0x03
     - ``RESULT``
     - RO
     - [1:0] mode, [4:2] occupancy, [9:5] SNR in dB, [25:16] integer offset in carriers (signed) of the last scan
   * - 0x04
     - ``TIMING``
     - RO
     - [10:0] symbol start, [31:16] fractional angle of the last scan
   * - 0x05
     - ``SERVICE``
     - RO
     - [23:0] service identifier of the last FAC that passed its CRC
   * - 0x06
     - ``DEC_STEPS``
     - RO
     - [15:0] trellis steps of the last decoded block
   * - 0x07
     - ``DEC_CYCLES``
     - RO
     - [15:0] ``core_clk`` cycles from the first to the last forward step of that block, both counted
   * - 0x08
     - ``TABLE_INDEX``
     - RW
     - [7:0] entry. A write latches the whole entry into ``TABLE_LOW`` and ``TABLE_HIGH``, which keep that copy until the next ``TABLE_INDEX`` write.
   * - 0x09
     - ``TABLE_LOW``
     - RO
     - Entry bits [31:0]
   * - 0x0A
     - ``TABLE_HIGH``
     - RO
     - [8:0] entry bits [40:32]. [29] single error corrected on that read. [30] double error, entry not usable. [31] ``LATCHED``, the registers hold the entry named by ``TABLE_INDEX``.
   * - 0x0B
     - ``ECC_DOUBLE``
     - RO
     - [0] ``DOUBLE``, a table read has found a double error (ECO B). Reserved in the base and ``eco_a`` revisions, reads 0.
   * - 0x0C
     - ``ECC_CORRECTED``
     - RO
     - [7:0] ``CORRECTED``, table reads that corrected a single error, held at 255 (ECO B). Reserved in the base and ``eco_a`` revisions, reads 0.
   * - 0x0D
     - ``ECC_INJECT``
     - RW
     - [5:0] first bit, [13:8] second bit, [16] flip the first, [17] flip the second. The next table write flips the armed codeword bits, and [17:16] then clear. Both bits armed on one bit number flip it once, and a bit number above 47 flips nothing.

``STATE`` codes: 0 idle, 1 table clear, 2 capture and acquisition, 3 coarse correction, 4 pilot search, 5 fine correction, 6 symbol timing and channel estimate, 7 FAC and SDC decoding, 8 table update, 9 event.

Read the results once ``BUSY`` is 0. From the ``START``, ``FOUND``, ``FAC_OK`` and ``SDC_OK`` read 0 until the scan sets them, and the other fields change as the scan's steps end: mode, start and angle at the end of acquisition, offset and occupancy after the pilot search, and SNR at the table update. After a scan with ``FOUND`` 0, ``RESULT`` and ``TIMING`` hold no result.

A ``START`` while ``BUSY`` is 1 is ignored. A ``START`` while ``TABLE_READY`` is 0 starts the scan once the table is clear. ``ABORT`` returns the block to idle with no event. ``STATE`` reads 0 as soon as the write takes effect, and ``BUSY`` stays 1 until the unit that is running has finished, at most 39,291 ``core_clk`` cycles (a pilot search in mode A that tests every occupancy), or longer while a sample reset holds a correction in transfer or a table update waits for room in the event path. Wait for ``BUSY`` 0 before the next ``START``.

Service table
-------------

The table holds 256 entries of 41 data bits, each stored with 7 check bits of an extended Hamming code.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Valid
   * - [24:1]
     - Service identifier from the FAC
   * - [32:25]
     - Channel number
   * - [34:33]
     - Robustness mode
   * - [39:35]
     - SNR in dB, 0 to 31
   * - [40]
     - SDC CRC passed

After a core reset the block writes an empty, correctly encoded word to every entry before it accepts a scan or a table latch, so power-up contents never appear as services or errors. An ``ECC_INJECT`` written during the clear arms the clear's next write, so one cleared entry holds the armed error.

A scan whose FAC passes its CRC updates one entry. It takes the valid entry with the same service identifier and channel, else the lowest-numbered entry that is not valid (an entry with a double error counts as not valid), else the lowest-numbered entry with the lowest SNR, if the new SNR is at least as high. Otherwise the table is unchanged.

A ``TABLE_INDEX`` write that arrives during a table clear or a table update is served after it, so the latch returns the entry as updated. The latch is never torn by an update. Ring accesses cannot write the table.

Table error status (ECO B)
--------------------------

With ECO B (revision ``eco_ab``) the block records the errors that its table reads find, so that a safety monitor can poll them. In the base and ``eco_a`` revisions ``ECC_DOUBLE`` and ``ECC_CORRECTED`` read 0.

Every read of an entry is checked. A table update reads each of the 256 entries once, and a table latch that is served reads its entry once. A ``TABLE_INDEX`` write that is replaced by a newer one while it waits for a table clear or update is not served and reads nothing. The table clear only writes.

- A read that corrects a single error adds 1 to ``CORRECTED``, which holds at 255.
- A read that finds a double error sets ``DOUBLE``, which then stays set across scans, latches and table updates, including an update that rewrites the entry.
- A corrected entry is not written back, so every later read of it counts again until an update rewrites it.

Only a core reset clears the two fields, and it also clears the table, so both always describe the table since its last clear. ``sample_rst_n`` and ``ring_rst_n`` leave them unchanged. A write to either address is done and changes nothing.

A read is counted before its result shows anywhere else. Once ``LATCHED`` reads 1 after a latch, or the ``ECC_ERROR`` event of a read or the ``SCAN_DONE`` event of the scan whose update made it has left the block, the fields that you read include that read.

Events
------

Events leave on the event stream as one or two words, with ``tlast`` on the last word. Bits [31:28] of the first word give the type and bits [27:20] the channel of the current or last scan.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Words
   * - 0x1
     - ``BLOCK_DONE``
     - Word 0: [0] CRC passed, [1] block (0 FAC, 1 SDC). Word 1: [15:0] trellis steps, [31:16] forward cycles.
   * - 0x2
     - ``SCAN_DONE``
     - Word 0: [0] found, [1] FAC CRC passed, [2] SDC CRC passed, [3] table updated, [11:4] entry written (0 when [3] is 0), [13:12] mode, [16:14] occupancy. Word 1: [23:0] service identifier (0 when [1] is 0), [28:24] SNR in dB.
   * - 0x3
     - ``ECC_ERROR``
     - Word 0: [11:4] entry. Sent once for each table read that finds a double error.

A scan that finds a signal sends ``BLOCK_DONE`` for its FAC, ``BLOCK_DONE`` for its SDC and then ``SCAN_DONE``, in that order. A scan that finds no signal sends ``SCAN_DONE`` alone with bit 0 low. The event FIFO holds 16 words behind the output register, and the scorer holds one more ``ECC_ERROR`` event while it waits. When a whole event does not fit, the unit that makes it waits and the scan pauses, so no event is dropped and the order above holds under any back-pressure.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Capture write and correlator read of one ring SRAM in one cycle
     - The write goes first and the read follows in the next cycle. The correlator only reads samples that are already written, so the result does not depend on the order.
   * - Ring table latch and scorer update of one entry
     - The latch waits for the update and returns the updated entry.
   * - Ring write of ``CONTROL`` and the end of a scan in one cycle
     - Both take effect. A ``START`` in that cycle is ignored, because ``BUSY`` is still 1.
   * - Event back-pressure and a new event
     - The new event waits until it fits. Events leave in the order they were made.
   * - Two ring packets to the node closer than 8 idle cycles
     - The second is reported as an error and not performed.
   * - Ring read of ``ECC_DOUBLE`` or ``ECC_CORRECTED`` and a table read that changes it (ECO B)
     - The order is free. The ring read returns the value from before or after the change, and every later ring read includes the change, so no count is lost.
   * - Ring read of ``ECC_DOUBLE`` or ``ECC_CORRECTED`` during a table clear (ECO B)
     - The read returns 0, because the core reset that starts the clear has cleared both and the clear reads no entry.
   * - Ring read of ``ECC_DOUBLE`` or ``ECC_CORRECTED`` and a core reset (ECO B)
     - The read returns the value from before the reset with status done, or is reported as an error. Once the core has left reset, reads return 0 until a table read finds an error.
