Specification
=============

``drm_scanner`` is the background ensemble scanner of a digital radio receiver. While the main tuner plays one DRM service, a second narrow path captures other channels in the tuner's idle gaps. The block finds a DRM signal in each capture, decodes its FAC and SDC, and keeps a table of receivable services for service following. It is built in IHP SG13G2 at 106 MHz, flat, with eight SRAM macros. Ports, registers, events and reset behaviour are in ``interface.rst``.

Normal operation
----------------

You start a scan by writing ``CHANNEL`` and then ``START`` over the register ring. One scan runs these steps.

1. Capture and acquisition. The block takes 4,096 raw samples (tag 0) through the FIFO into the 2,048-sample ring. As each sample arrives, the guard-interval correlator updates its sums for all four robustness modes.
2. Coarse correction. The mode, the symbol start and the fractional frequency offset go to the front end with a new tag.
3. Pilot search. The first corrected symbol is transformed, and the frequency pilots give the integer frequency offset. The spread of power over the carriers gives the spectrum occupancy.
4. Fine correction. The integer offset goes to the front end with a new tag.
5. Channel estimate. Each following symbol is transformed, and its gain references update one estimate per pilot position. The first symbol's pilot power gives its position in the pilot pattern.
6. FAC and SDC. Once every pilot position has an estimate, the block takes the data cells from the next symbol at pattern position 0 on, demaps and deinterleaves them, and decodes the FAC block and then the SDC block.
7. Scoring. The SNR comes from the gain-reference error. A FAC that passes its CRC updates the service table, and the scan ends with its events.

A scan takes 4,096 raw samples for acquisition and at most 2 P + 3 corrected symbols, where P is the pilot pattern's period in symbols (5, 3, 2 and 3 in modes A to D).

Signal format
-------------

The block decodes a reduced DRM frame. The OFDM parameters, carrier ranges, pilot positions, mother code, puncturing of the FAC, CRC polynomials and interleaver follow the DRM system specification (ETSI ES 201 980, clauses on the transmission frame, on pilot cells and on channel coding). The reduced frame differs from it as follows: every pilot cell has the value sqrt(2) with zero phase, the FAC block begins at the first data cell of each symbol at pilot pattern position 0, the SDC block follows it directly, and there is no energy dispersal or MSC. A full DRM cell map and the MSC are outside this revision.

OFDM symbols at 48 kS/s:

.. list-table::
   :header-rows: 1

   * - Mode
     - Tu
     - Tg
     - Ts
     - Carrier spacing
     - Gain reference carriers in symbol s
     - Frequency pilots
   * - A
     - 1,152
     - 128
     - 1,280
     - 41.67 Hz
     - 2 + 4 (s mod 5) + 20 p
     - 18, 54, 72
   * - B
     - 1,024
     - 256
     - 1,280
     - 46.88 Hz
     - 1 + 2 (s mod 3) + 6 p
     - 16, 48, 64
   * - C
     - 704
     - 256
     - 960
     - 68.18 Hz
     - 1 + 2 (s mod 2) + 4 p
     - 11, 33, 44
   * - D
     - 448
     - 352
     - 800
     - 107.14 Hz
     - 1 + (s mod 3) + 3 p
     - 7, 21, 28

Carrier ranges (lowest and highest carrier) by spectrum occupancy. Modes C and D use occupancies 3 and 5 only.

.. list-table::
   :header-rows: 1

   * - Mode
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - A
     - 2 to 102
     - 2 to 114
     - −102 to 102
     - −114 to 114
     - −98 to 314
     - −110 to 350
   * - B
     - 1 to 91
     - 1 to 103
     - −91 to 91
     - −103 to 103
     - −87 to 279
     - −99 to 311
   * - C
     -
     -
     -
     - −69 to 69
     -
     - −67 to 213
   * - D
     -
     -
     -
     - −44 to 44
     -
     - −43 to 135

Carrier 0 is unused in every mode, and carriers −1 and 1 also in mode A. Frequency pilots and gain references have the value sqrt(2). Every other carrier in the range is a data cell, 4-QAM with I = (1 − 2 b0) / sqrt(2) and Q = (1 − 2 b1) / sqrt(2). Data cells are numbered by symbol and then by ascending carrier, from the first symbol at pattern position 0.

After the 1,024-point FFT of a corrected symbol, carrier k lies in bin k mod 1,024.

Channel coding
--------------

.. list-table::
   :header-rows: 1

   * - Block
     - Data bits
     - CRC
     - Tail
     - Trellis steps
     - Rate
     - Coded bits
     - Cells
   * - FAC
     - 64
     - CRC-8
     - 6
     - 78
     - 3/5
     - 130
     - 65
   * - SDC
     - 40
     - CRC-16
     - 6
     - 62
     - 1/2
     - 124
     - 62

The mother code has constraint length 7 and rate 1/4, with generators 133, 171, 145 and 133 (octal) for outputs b0 to b3. The generator's most significant bit taps the current input bit. The encoder starts in state 0 and six zero tail bits return it there. Puncturing keeps, for the FAC in a period of three steps, b0 and b1 of the first step, b0 of the second and b0 and b1 of the third. For the SDC it keeps b0 and b1 of every step. Coded bits are ordered by step and then by output.

The CRC of a block covers its data bits. CRC-8 uses x^8 + x^4 + x^3 + x^2 + 1 and CRC-16 uses x^16 + x^12 + x^5 + 1. The register starts at all ones and the data bits enter first bit first. The check bits sent are the complement of the register, highest power first.

The bit interleaver of a block of L coded bits uses s = 2^ceil(log2 L), q = s/4 − 1 and t0 = 13. The sequence starts at 0, each next value is (t0 x previous + q) mod s, and values of L or more are skipped. Position i of the transmitted stream carries coded bit PI(i), the i-th value of the sequence. The FAC's 130 bits are followed by the SDC's 124, each block interleaved on its own, and mapped two bits to a cell, b0 on I.

The FAC's 64 data bits, first bit sent as bit 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Base or enhancement layer
   * - [2:1]
     - Identity
   * - [3]
     - Reduced-mode flag
   * - [7:4]
     - Spectrum occupancy
   * - [8]
     - Interleaver depth
   * - [10:9]
     - MSC mode
   * - [11]
     - SDC mode
   * - [15:12]
     - Number of services
   * - [18:16]
     - Reconfiguration index
   * - [19]
     - Toggle
   * - [43:20]
     - Service identifier, most significant bit first
   * - [63:44]
     - Further service parameters, not used by the block

The SDC's 40 data bits are [3:0] the AFS index and [39:4] data entity content. The block uses only the SDC's CRC result.

Processing
----------

Acquisition
~~~~~~~~~~~

For every raw sample r[n] and every mode, the correlator keeps the running sums over the last Tg samples

  gamma(n) = sum r[m] conj(r[m − Tu]) and phi(n) = sum (|r[m]|^2 + |r[m − Tu]|^2) / 2,

for m from n − Tg + 1 to n. It uses one shared complex multiplier and reads the older samples from the ring. From sample Tu + Tg − 1 on, where the first window is full, it tracks the position of the largest |gamma| − phi/2 up to sample 4,095, which spans at least two symbols of every mode. |gamma| is taken as max(|Re|, |Im|) + min(|Re|, |Im|)/2, which reads up to 11.8% high, so the peak can land on a neighbouring position where two positions are within that error, and the ratio test below fires at a true ratio of 0.447 to 0.5. The mode with the largest |gamma| / phi at its peak is chosen, and a signal is found if that ratio exceeds 0.5. The correlator uses the top 12 bits of I and Q. The symbol start is the peak's n − Tu − Tg + 1, modulo Ts. The fractional offset in carriers is angle(gamma) / 2 pi at the peak, found by CORDIC and reported as a signed 16-bit angle with 32,768 for pi. The reported start is exactly the peak of that metric, which need not be the true start. Over the 100 channels of each mode of the margin sweep below, it lies from 8 samples early to 8 late in mode A, 33 early to 13 late in mode B, 12 early to 9 late in mode C and exactly on the true start in mode D without noise (at 99 dB, where only the rounding of the samples adds noise), and from 52 early to 30 late, 29 early to 38 late, 0 to 45 late and 0 to 4 late from 20 to 30 dB. The testbench compares the reported start with the reference model's within 8 samples, and the angle with the model's angle of the correlation at the reported start. The correction words follow from the reported start and angle exactly, with the mixer word rounded to nearest and halves rounded up.

Pilot search
~~~~~~~~~~~~

The search takes the FFT power P[k] of the first symbol with the coarse tag. For each integer offset d from −32 to 32 it scores the mode's three frequency pilots k as the sum of 4 P[k + d] − P[k + d − G] − P[k + d + G], where G is the spacing of the gain references within one symbol (20, 6, 4 and 3 carriers in modes A to D). The offset with the highest score is taken, and of equal scores the first from −32 up. Pilots carry twice the power of a data cell, so a frequency pilot between data cells scores 6 data-cell powers, a cell on the comb of gain references 4 and a data cell 2. A plain sum of P over the three pilots cannot tell a frequency pilot from a gain reference. In mode D at pattern position 1, for example, shifts of 7 and −14 carriers put two pilots on gain references and the third on a frequency pilot, so both tie with the true shift. With the score above, the true offset of a reduced-frame symbol without noise scores at least 2 data-cell powers above every other offset, at every pattern position, occupancy and offset of every mode. The search reads 9 bins for each offset, 585 in all. Occupancy o is present if the mean power over its outer carriers (those of its range that lie in no narrower range of the mode) is at least a quarter of the mean power over the mode's narrowest range, both shifted by d. The block takes the widest occupancy present, and the narrowest if none is. If the mean power of the three pilots at the best offset does not exceed 4/3 of the mean power over the narrowest range, no signal is found. A reduced-frame signal gives a ratio of 1.45 (mode D, occupancy 3) to 1.9 (mode A, occupancy 5). The found test is a consistency check and cannot reject noise on its own, because the largest of 65 candidate offsets of noise often passes it. Noise is rejected by the acquisition's correlation ratio. The range means count every carrier from the lowest to the highest, unused ones included, and a narrower range is one of a lower occupancy number.

Acquisition margin
~~~~~~~~~~~~~~~~~~

The margin is measured on the reference model over random flat channels. A scan acquires when the correlator finds a signal in the right mode, the pilot search gives the right integer offset and occupancy and passes its found test, and the FAC and SDC pass their CRCs with exactly the bits that were sent. The symbol start is not compared, because a start far enough from the true one shows up in the decoding. Each channel has one path of random phase, a random occupancy of the mode, a random pattern position of the first fine symbol, an offset of −32 to 32 carriers plus a fraction of up to 0.45 either way, and a random symbol start. The SNR is that of a data cell against the noise in one carrier spacing, and it applies to the raw samples and to both sets of corrected symbols. Every SNR step uses the same 100 channels with new noise, and the seeds are fixed, so a run repeats exactly. The noise of a corrected symbol belongs to the received stream, so a window placed earlier takes the same noise, moved with it. A start that wraps past 0 or Ts cuts the same symbols as one that does not, as a front end takes whichever symbol follows the correction. You run the sweep with

  python3 model/pilot_margin.py --output build/pilot/margin.csv

which takes about 16 minutes on four processes and reports each mode and step as it completes. ``--revision`` receives as that revision does (the base revision if not given), and ``--scans`` also writes the outcome and the start error of every scan.

Scans of the base revision that acquire, out of 100 channels:

======  ===  ===  ===  ===
SNR dB   A    B    C    D
======  ===  ===  ===  ===
     4    2    2    3    2
     5    5    7    3    7
     6   13    7   10    7
     7   20   22   17   17
     8   34   25   21   16
     9   38   37   32   25
    10   58   47   33   24
    11   64   47   33   29
    12   85   68   53   39
    13   87   74   65   41
    14   92   79   69   46
    15   94   87   78   52
    16   97   85   83   67
    17   98   95   91   69
    18   99   93   96   77
    19  100   96   99   84
    20  100   97   97   88
    21  100   99   99   91
    22  100   99   95   94
    23  100  100   99   97
    24  100   98   97   96
    25  100  100   98  100
    26  100   99   97  100
    27  100   97   97   98
    28  100   99   98  100
    29  100   98   94   99
    30  100   97   99  100
======  ===  ===  ===  ===

At least 90 of 100 channels acquire from 14 dB in mode A, 17 dB in mode B, 17 dB in mode C and 21 dB in mode D, and at every higher step up to 30 dB. A count near 90 of 100 has a standard deviation of 3, so each figure holds to about 1 dB. The correlator misses no channel from 12 dB on in mode A, 11 dB in mode B and 7 dB in modes C and D, and above those steps almost every miss is a wrong pilot search result. Decoding failed in at most 4 of 100 channels at any step. From 23 dB on, 32 of the 33 misses in modes B and C came with a symbol start reported after the true one, so the FFT window took in samples of the next symbol. ECO C moves the window early to avoid this. In mode D, 32 of the 37 misses from 20 dB on came with no late start.

FFT
~~~

A radix-2, decimation-in-time, in-place 1,024-point FFT with one pipelined butterfly. Samples are loaded from a ring slot in bit-reversed order. Each stage halves its results with rounding, so the output is the DFT divided by 1,024. Data are 16-bit I and Q and twiddles 16 bits from a quarter-wave table in logic.

Channel estimate and equalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gain_ram`` holds one estimate for each pilot position folded over the pattern, at most 116, 206, 141 and 179 entries in modes A to D. In mode D the position at carrier 0 is unused and never written, so 178 entries hold estimates there. For the first symbol after the fine correction, the equalizer sums the power at the gain-reference carriers of each pattern position and takes the largest as that symbol's position. Each symbol then writes its gain references, divided by sqrt(2), into the entries at its positions. Before it does so, it adds |H|^2 to the signal sum and |H_new − H_old|^2 to the error sum wherever the entry already held an estimate. Data cells are equalized as z = Y conj(H), where H is interpolated linearly in frequency between the nearest pilot positions on read. The soft value of each bit is 3 bits, 0 for a certain 0 and 7 for a certain 1, from the component of z against thresholds at T, 2T and 3T on each side of zero, where T is the mean |H|^2 of the symbol's gain references divided by 4 sqrt(2). A noiseless cell on a carrier with the mean gain lies at 4T, so it gives 0 or 7.

SNR
~~~

SNR in dB is 10 log10(2 x signal sum / error sum) over the symbols of the scan, rounded to the nearest dB and clamped to 0 to 31. The factor 2 is there because both H_new and H_old carry noise.

Decoder
~~~~~~~

Each soft value goes into the deinterleaver word of its trellis step, which holds the four outputs of one step as a 3-bit value and a valid bit each. Punctured outputs stay invalid and add nothing to a branch metric. A valid output adds q where the branch expects 0 and 7 − q where it expects 1, so a branch metric is at most 28. Path metrics are 10 bits and compared modulo 1,024, and every state starts at 0. The state is the last six input bits with the newest in bit 5, and the decision of a state is bit 0 of its chosen predecessor. Traceback starts from the state with the best final metric, found by a sequential search over the 64 metrics. Where several states share the best final metric, the search keeps the lowest-numbered one. The decoded data and CRC bits of the block are checked against the CRC.

ECO A
^^^^^

Revision ``eco_a`` changes the decoder in two places. At the start of each FAC and SDC block, state 0 loads 768 (−256 modulo 1,024) and every other state loads 0, so state 0 starts a quarter of the metric range ahead. At the end of the block, traceback starts from state 0, because the six tail bits return the encoder there, and the best final metric is no longer searched. The 64 cycles of the search are kept as a wait, so the block timing is that of the base revision. Note that a block whose tail does not end in state 0 is traced from the wrong state in ``eco_a``, so its CRC can fail where the base revision passes it.

Scoring and table
~~~~~~~~~~~~~~~~~

See the table rules in ``interface.rst``. The SNR is the one above, and the channel is ``CHANNEL`` at the scan's start.

ECO B
^^^^^

Revision ``eco_ab`` adds the table error status (``ECC_DOUBLE`` and ``ECC_CORRECTED`` in ``interface.rst``) to ``eco_a``. The SEC-DED decoder's registered single and double pulses of each table read drive a sticky flag and an 8-bit saturating count in the scorer, next to the pulses on ``core_clk``. The register file reads both through its existing read path, so the status needs no new crossing. The nine new flops take the scorer's core reset, and scan replaces them like the others. They join existing ``core_clk`` leaves and chains.

ECO C
^^^^^

Revision ``eco_abc`` adds a backoff of the symbol start to ``eco_ab``. The acquisition reports the start of its estimate less a backoff B of the mode, modulo Ts, on ``fe_timing`` and in ``TIMING``, so the front end places the FFT window B samples early in the guard interval. A window that starts inside the guard interval sees each carrier turned by a phase that grows linearly with the carrier. The gain references turn with it, so the channel estimate removes the turn. A window that starts late takes in samples of the next symbol, which no estimate removes. With the backoff, a start estimate that comes out late places the window early instead.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tg
     - Start error from 20 to 30 dB
     - Backoff B
     - Earliest window
     - Turn between adjacent estimates at B
   * - A
     - 128
     - −52 to 30
     - 0
     - 52
     - none
   * - B
     - 256
     - −29 to 38
     - 56
     - 85
     - 39 degrees, 2 carriers apart
   * - C
     - 256
     - 0 to 45
     - 48
     - 48
     - 49 degrees, 2 carriers apart
   * - D
     - 352
     - 0 to 4
     - 8
     - 8
     - none, every carrier has its own estimate

The start error is the reported start less the true start, in samples, over the scans of the ``eco_ab`` sweep below that found the right mode from 20 to 30 dB (1,100 in each mode). B lies at or beyond the late end of that spread, on a multiple of 8 samples. The earliest window then lies B plus the early end of the spread ahead of the true start, which leaves at least 171 samples of the guard interval to echoes in modes B to D. A window e samples early turns carrier k by 2 pi k e / Tu. The equalizer interpolates linearly between estimates 2 carriers apart in modes B and C, and a turn of t between them reads the gain of the carrier halfway between them low by the factor cos(t/2), 0.94 in mode B and 0.91 in mode C. This scales the soft values of those carriers and adds no noise.

Mode A keeps its start, since it misses no channel from 20 dB on without a backoff.

The acquisition loads the symbol start as the stored peak position less Ts − 1, and reduces it modulo Ts in later steps. In ``eco_abc`` the position is stored with an offset of Ts − 1 − B added, modulo 4096: 0 in mode A, 1,224 in mode B, 912 in mode C and 792 in mode D. The load, which is not changed, then gives the position less B, and the reduction takes it modulo Ts. The stored positions are read by the load alone, so no other output changes. The load gives the same value, bit for bit, as a lead subtracted at the load would, so the reduction takes at most five steps and ends within the 16 rotations of the CORDIC, which runs alongside it, and the block timing is that of ``eco_ab``. The offset is added between the peak position register and the four stored positions, a path of a whole cycle, while the load follows the mode decision and the read of the stored positions and had 2.04 ns to spare at the slow corner in ``eco_ab_spare``: a first placement of the change as a lead subtracted at the load put 15 spare gates on that path and missed by 8.1 ns. The change is combinational logic, with no new register. Synthesized with the settings of the flow, the block takes 45,123 cells against 45,177 in ``eco_ab``, with the same 7,021 flip-flops; mapped onto the spare cell types alone, the addition takes 39 cells.

The reported start is the peak less B, so its error against the true start less B has the spread of ``eco_ab``. The testbench's ``late_start`` scan, in the ``low_snr`` run, has a mode C channel with a second path 28 samples after the first and 3 dB above it. The correlator locks onto the stronger path, so the estimate comes out 34 samples late, and a window at the estimate takes in the next symbol of the first path. The pilot search then picks a wrong offset. With the backoff the window starts 14 samples ahead of the first path's useful part, and the scan decodes. The front end plays the symbols cut at the start that the block reports, either the backed-off start or the estimate, so the scan fails in ``eco_ab``.

Scans that acquire, out of 100 channels, in ``eco_ab`` and then in ``eco_abc``, from ``python3 model/pilot_margin.py --revision eco_ab`` and ``--revision eco_abc`` on the same channels and noise:

======  =========  =========  =========  =========
SNR dB      A          B          C          D
======  =========  =========  =========  =========
     4     3/3        4/4        4/5        2/2
     5     6/6        7/7        3/5        7/7
     6    13/13       8/9       10/11       8/8
     7    21/21      22/21      18/19      17/18
     8    36/36      25/28      21/26      16/18
     9    38/38      37/39      32/34      25/26
    10    59/59      47/52      33/34      24/27
    11    65/65      47/52      33/34      29/30
    12    85/85      68/73      53/58      39/39
    13    87/87      74/77      65/66      41/41
    14    92/92      79/84      69/70      46/46
    15    94/94      87/92      78/80      52/53
    16    97/97      85/91      83/87      67/67
    17    98/98     95/100      91/93      69/69
    18    99/99      93/99      96/97      77/77
    19   100/100    96/100      99/99      84/85
    20   100/100    97/100      97/99      88/88
    21   100/100    99/100     99/100      91/92
    22   100/100    99/100     95/100      94/95
    23   100/100    100/100    99/100      97/97
    24   100/100    98/100      97/99      96/98
    25   100/100    100/100    98/100     100/100
    26   100/100    99/100     97/100     100/100
    27   100/100    97/100     97/100      98/98
    28   100/100    99/100     98/100     100/100
    29   100/100    98/100     94/100     99/100
    30   100/100    97/100     99/100     100/100
======  =========  =========  =========  =========

Only mode B at 7 dB acquires less often, 21 channels against 22. From 20 dB on, the misses fall from 17 to 0 in mode B, from 30 to 2 in mode C and from 37 to 32 in mode D, and at least 90 of 100 channels acquire from 15 dB in mode B instead of 17 dB. Every miss that remains from 20 dB on is a wrong pilot search result with the window inside the guard interval.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - ``capture``
     - FIFO from ``sample_clk``, tag filter, ring writer and arbiter
     - ``ring_lo``, ``ring_hi``
   * - ``acquisition``
     - Guard-interval correlation, peak and mode decision, CORDIC
     - reads the ring
   * - ``corrections``
     - Correction words and their handshake to ``sample_clk``
     -
   * - ``fft``
     - 1,024-point FFT
     - ``fft_ram``
   * - ``pilot_search``
     - Integer offset and occupancy
     - reads ``fft_ram``
   * - ``equalizer``
     - Gain references, pattern position, interpolation, equalization, SNR sums
     - ``gain_ram``
   * - ``demapper``
     - Soft bits, interleaver sequence, deinterleaver writes
     - ``deint_ram``
   * - ``viterbi``
     - Branch metrics, ``ACS_UNITS`` ACS units, survivors, traceback, CRC-8 and CRC-16
     - ``surv_lo``, ``surv_hi``
   * - ``scorer``
     - SNR in dB, SEC-DED table, search and update, table latch
     - ``table_ram``
   * - ``ring_node``
     - Ring node, crossing to ``core_clk`` and register file
     -
   * - ``event_out``
     - Event formatting, FIFO and output register
     -
   * - ``sequencer``
     - Scan state machine, tags, unit starts and clock enables
     -

Units hand over through registered signals. A start is a one-cycle pulse, and a unit answers with a one-cycle done pulse and holds its results until its next start. A read port of a unit's memory returns data two cycles after the address, through the SRAM and the register behind it.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Samples, ``sample_clk`` to ``core_clk``
     - 16-entry FIFO with Gray pointers through two-stage synchronizers
   * - Corrections, ``core_clk`` to ``sample_clk``
     - Held words with a four-phase request and acknowledge
   * - Register accesses, ``ring_clk`` to ``core_clk`` and back
     - Held address, data and read value with a four-phase request and acknowledge
   * - Each reset port into its own domain
     - A two-stage synchronizer without a reset on the domain's clock, which asserts and releases the domain's reset at its second edge
   * - Core reset into the sample and ring domains
     - A two-stage synchronizer of the core's reset state, which closes ``tready`` and clears the FIFO write pointer, or drops a pending ring request

The request and acknowledge registers are the only flops of a crossing that a reset clears, and a transfer starts only on a rising request. Clearing either register moves its handshake towards idle, so a reset ends a transfer and never starts one. No reset changes any other flop that another domain samples, and the held words have no reset. Because the reset synchronizers have no reset of their own, a reset changes a flop only after an edge of the flop's clock, never inside the sampling window of logic that the reset does not clear. The event stream's output register takes the core reset through its D input, so that sign-off times its clear against the 4.7 ns output budget like any other change. The other ports clear through their flops' reset pins, which sign-off does not time as a path to the port, in the cycle after the synchronizer's edge. On ``sample_clk`` and ``ring_clk`` that cycle leaves 44 ns and 22 ns for the output budgets.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 106 MHz (9.434 ns)
     - 25 MHz
     - 0.28 ns
     - 0.05 ns
   * - ``sample_clk``
     - 12.288 MHz (81.380 ns)
     - 25 MHz
     - 2.442 ns
     - 0.05 ns
   * - ``ring_clk``
     - 25 MHz (40.000 ns)
     - 25 MHz
     - 1.2 ns
     - 0.05 ns

Setup uncertainty is 3% of the period on every clock but ``core_clk`` in the functional mode (2.442 ns is 3% of 81.380 ns rounded up). Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner (1.32 V, −40 C).

Every stage from synthesis to the hand-off views times with one revision of the kit's cell Liberty, the copy in the flow platform (revision 0.1.3), because it is the one that sign-off reads. The kit's own copy (revision 0.1.4) has the same cells and areas but larger pin capacitances, and read setup at slow about 0.1 ns worse on this block. The SRAMs' Liberty comes from the kit, and the platform's copies of the two macros that it also holds differ only in how a number is written.

Port budgets count from the mean clock arrival at the registers. They are given in ``interface.rst`` by port group and repeated here as delays outside the block: sample stream inputs 35 ns and ``tready`` 37 ns, correction outputs 37 ns, event stream outputs 4.7 ns and ``tready`` 4.2 ns, ring inputs 16 ns and outputs 18 ns, scan inputs 16 ns and outputs 18 ns in shift mode. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

The event stream leaves 9.434 − 4.7 − 0.28 = 4.45 ns for the output register's clock-to-output and the wire to the pin, and 9.434 − 4.2 − 0.28 = 4.95 ns from ``tready`` to the output slice. Both are registered at the port.

SRAM timing
~~~~~~~~~~~

A 1,024-word macro reads in 7.25 ns at the slow corner and a 256-word macro in 5.25 ns. Read data therefore go straight into a register, which leaves 9.434 − 7.25 − 0.28 = 1.9 ns for the wire and setup. The macros' inputs need 0.87 to 1.04 ns of hold at the slow corner, more than a register's 0.34 ns clock-to-output. Each SRAM's clock branch is built to arrive 1.0 ns ahead of the registers that drive it, which also adds 1.0 ns to the read path. The write side can afford it because address and data setup are negative and enable setup is 0.40 ns, so a write path keeps 9.434 − 1.0 − 0.40 − 0.28 = 7.75 ns. Hold buffers cover the rest.

Path metric width
~~~~~~~~~~~~~~~~~

A branch metric is at most 4 x 7 = 28, and no metric falls below the lowest metric of an earlier step. Every state can be reached from every other in six steps, so from the sixth step of a block on, each metric is at most the lowest metric six steps earlier plus 6 x 28 = 168, and the spread of the 64 path metrics is at most 168. In the base revision the spread also starts at 0 and grows by at most 28 a step, so it never exceeds 168.

In ``eco_a`` the spread starts at 256. After step t of the first five, every state can still be reached from a state that started at 256, so its metric is at most 256 + 28 t, and the spread is at most 396 after the fifth step. From the sixth step on, the bound of 168 holds again, because it does not depend on the start values. An ACS unit compares two sums of a metric and a branch metric, which differ by at most the spread plus 28, and modulo comparison needs them less than 512 apart. The largest difference is 168 + 28 = 196 in the base revision and 396 + 28 = 424 in ``eco_a``, in the sixth step, so 10 bits serve both revisions. The spread must stay below 512 − 28 = 484. An assertion in the trellis checks this at every step, so every testbench run checks it.

Throughput
~~~~~~~~~~

With 64 ACS units the array takes one trellis step per cycle, and with 32 one step per two cycles. The decoder latches the trellis steps and the forward cycles of every block (``DEC_STEPS`` and ``DEC_CYCLES``), and the testbench reports 1,000 times their ratio, which must be at least 495.

Floorplan
---------

The die is a 1.6:1 rectangle with its long edges north and south, and the core lies 25 um inside it. Utilization is cell and macro area over the core less the keep-out, taken at placement start, and it is 46%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit macro
     - Size (um)
     - Area (um2)
   * - ``ring_lo``, ``ring_hi``, ``fft_ram``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - 3 x 140,183
   * - ``deint_ram``
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 236.80 x 336.46
     - 79,674
   * - ``gain_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 49,489
   * - ``table_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 70,850
   * - ``surv_lo``, ``surv_hi``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 2 x 96,267
   * - total
     -
     -
     - 813,093

The plan estimated 32,000 logic cells and 517,000 um2 of standard cells, which gave a die of 2,330 x 1,456 um. The first synthesis of the full RTL gave 44,344 logic cells (``runs/first_synthesis.rst``), and the outline was sized from the area that it gave at placement start.

At RTL freeze the netlist measured 1,634,390 um2 at placement start, 821,297 um2 of standard cells with scan flops and port buffers and 813,093 um2 of macros (``runs/rtl_freeze.rst``). At 46% this needs 3,553,000 um2 of core less the keep-out. The core lies about 25 um inside the die on the row grid, and the keep-out takes 0.35 of the die's width by 0.29 of its height, so a 1.6:1 die of 2,580 x 1,612 um (4,158,960 um2) gives a core of 2,530.08 x 1,557.36 um (3,940,245 um2), of which the keep-out takes 878.04 x 439.30 um (385,723 um2). That leaves 3,554,522 um2, and utilization is 46.0%. The specification's limits hold the die area to 4,138,000 to 4,174,000 um2, which is 45.8 to 46.2% for that netlist. The netlist of the moved freeze, with the ``DEC_CYCLES`` fix, measures 824,053 um2 of standard cells at placement start, and utilization is 46.06%. ``flow/check/floorplan_targets.tcl`` holds utilization at global placement to 46% within 0.2 points.

The keep-out holds the second tuner's PLL. It has no cell and no wire of the block, signal or supply, and the power grid stops at its edges.

The three 1,024x32 macros form the north row with their pins facing south. ``surv_hi`` sits directly under the keep-out with its pins facing south, and ``surv_lo`` in the south-east corner with its pins facing north, so the ACS array lies between two pin edges and each macro takes 32 decision bits from the side that faces it. The band between them is 871 um wide and about 760 um high inside the macro halos, and holds the decoder. ``table_ram``, ``gain_ram`` and ``deint_ram`` form the south row with their pins facing north, at least 40 um apart.

The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so no signal crosses a macro north-south. The south row starts about 160 um from the west corner, and that window holds the ring, event and scan ports next to ``ring_node`` and ``event_out``. ``core_clk`` and ``core_rst_n`` enter through the gap between ``gain_ram`` and ``deint_ram``. The sample stream and correction ports sit on the west edge next to the FIFO.

Power
-----

Rails are on Metal1. Straps run north-south on TopMetal1, which carries the block's supply pins, and east-west on Metal5 over the SRAMs only, where they cross the macros' vertical Metal4 supply pins. TopMetal2 belongs to the SoC and carries nothing of the block. Static drop is held within 3% (36 mV) on each rail, with the supply fed only where the SoC's TopMetal2 straps cross the block's TopMetal1 pins, every 150 um (see ``integration.rst``).

The grid is sized for 50 mA, about three times the 17 mA that the workload run draws at typical (20.7 mW, sign-off of the 2,560 x 1,600 um base), to cover the fast corner and denser activity. Spread over the 3.55 mm2 of core less the keep-out, that is 14 mA/mm2. The kit's limits are the technology LEF's average current densities (1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA on TopVia1).

.. list-table::
   :header-rows: 1

   * - Element
     - Load at 50 mA
     - Drop or current
     - Limit
   * - ``VDD`` rail on Metal1, 0.44 um at 0.135 ohm/sq, one every 7.56 um, fed from straps at pitch P on both sides
     - 0.11 uA/um
     - 4.1e-9 V x P^2, 52 uV at P = 113.4 um
     - 36 mV, reached at P = 2,970 um
   * - Same rail, current at a strap
     - 0.11 uA/um x P / 2
     - 6 uA
     - 440 uA
   * - Via stack from a rail to a strap
     - 0.11 uA/um x P
     - 12 uA
     - 400 uA a Via1 cut
   * - TopMetal1 strap, 2.2 um at 0.021 ohm/sq, fed every 150 um
     - 1.6 uA/um
     - 43 uV
     - 36 mV and 33 mA

No electrical limit comes near, so the geometry sets the grid. A strap is 2.2 um wide, the narrowest that holds two TopVia1 cuts with their enclosure (2 x 0.42 + 0.42 + 2 x 0.42 = 2.1 um), and the pitch is 113.4 um, 30 rows and the widest that still crosses the narrowest SRAM (``deint_ram``, 236.8 um) twice. The first strap lies half a pitch from the core's west edge. The via stacks at each rail crossing block Metal2 to Metal5 under the straps, 1.9% of the vertical tracks, against 5.3% for the 4 um straps at 75.6 um of the reference flow. The SRAMs need Metal5 straps (2 um every 20 um) to reach their Metal4 pins. Elsewhere the rails reach TopMetal1 through via stacks, so Metal5 stays free for signals, since it is the only east-west layer above Metal3. The measured drop and the current density of every grid segment are in ``README.md``, from sign-off's analysis and ``flow/check/current_density.py``.

Clock tree and scan
-------------------

Each clock has its own tree with its root at its port. Leaf buffers drive at most 6 sinks, under the kit's fanout limit of 8, so that flops added later can join an existing leaf without a change to the tree. Every gated unit has a ``clock_gate`` (``sg13g2_slgcp_1``) enabled by the sequencer, and register banks with an enable get gates from synthesis of the same cell. The test pin of every gate is on ``scan_en``, so every gate is open during shift. ``ring_node`` and the ``sample_clk`` logic are not gated from the core, because a core reset alone must not stop the ring or the sample side.

Before the tree is built, each clock gate is moved to the middle of the registers that it gates. Placement leaves a gate next to its enable logic, and its single-strength output then drove a long wire to its own tree, which cost up to 0.6 ns at slow. The tree builder balances every branch of a clock against its slowest one with chains of delay buffers. On ``core_clk`` the slowest is the ``u_cg_viterbi`` branch (788 registers behind nine nested gates), so the ungated registers' tree starts with a chain of 24 delay buffers. After the tree is built, registers on port paths that lie far from their clock's mean arrival are moved to a nearby leaf behind the same gate, moved up one buffer, or given a short chain of clock buffers of their own.

The trees are built to the targets below, which ``flow/drm_scanner/clock_report.tcl`` measures in each mode and at each corner of every stage after the tree. Arrivals are the latest rising arrival at the register clock pins, and port registers are taken as sign-off takes them, at the middle of the early and late arrival.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Reason
   * - ``core_clk`` insertion at slow, mean over the registers
     - at most 4.3 ns
     - The 5% early and late derates act on the part of the clock path that launch and capture do not share, and a tree whose first branch lies within 0.3 ns of the port loses at most 0.1 x 4.0 = 0.4 ns of setup to them.
   * - ``core_clk`` skew at slow, latest less earliest register
     - at most 1.0 ns
     - The placed block has about 1 ns of setup slack, and skew between branches is taken from it on paths that cross them and is added as hold delay on short paths.
   * - Registers on port paths, distance from the clock's mean arrival at every corner
     - In the functional mode 0.4 ns on ``core_clk``, 1.1 ns on ``ring_clk`` and 2.3 ns on ``sample_clk``, and 1.1 ns on every clock in the shift mode
     - The specification's limits less 0.1 ns, kept for routing and the ECOs.
   * - SRAM clock lead over the registers that drive the macro, at slow
     - at least 0.70 ns, aiming at 1.0 ns
     - The macros' input hold of up to 1.04 ns less a register's clock-to-output of 0.34 ns, so that hold is met without delay cells. The aim of 1.0 ns leaves room for wire and variation.
   * - Leaf fanout
     - 6 sinks from the tree builder, 7 after port-register moves
     - The kit's fanout limit is 8, and flops added by an ECO join existing leaves.

Revision ``low_power`` builds its trees from ``sg13g2_buf_2`` and ``buf_4`` cells below a ``buf_8`` root, with a buffer every 300 um, leaves sized to their load and no dummy loads (``doc/low_power.rst``). Its targets are those above, with the same derivations, and two more bound the power of the tree. ``flow/low_power/tree_power.tcl`` measures those two at the tree stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Reason
   * - ``core_clk`` insertion at slow, mean over the registers
     - at most 4.3 ns
     - As for the base: the 5% derates cost at most 0.4 ns of setup on the unshared part of a 4.0 ns path.
   * - ``core_clk`` skew at slow, latest less earliest register
     - at most 1.0 ns
     - As for the base: skew between branches comes out of the setup slack of about 1 ns on paths that cross them.
   * - Registers on port paths, distance from the clock's mean arrival
     - as for the base
     - The specification's limits less 0.1 ns.
   * - SRAM clock lead over the registers that drive the macro, at slow
     - at least 0.70 ns, aiming at 1.0 ns
     - As for the base.
   * - Leaf fanout
     - at most 6 sinks from the tree builder, 7 after port-register moves
     - Flops added by a metal-only ECO can join an existing leaf under the kit's limit of 8.
   * - Delay cells on the ungated part of each tree
     - at most 0.1 mW at typical
     - Full-rate delay is the cost that the revision removes.
   * - Clock-tree and register clock-pin power at the tree stage, calibrated
     - at most 9.0 mW
     - The limit of 16.4 mW less the SRAMs (3.7 mW), the registers' data side (1.4 mW), logic (1.8 mW) and 0.5 mW for routing.

Scan replaces every flop. Chains are stitched by placement within one clock domain, eight on ``core_clk`` and one each on ``sample_clk`` and ``ring_clk``, so no chain needs a lockup latch. In test mode the reset synchronizers pass the port reset straight through. No chain ends on a synchronizer's first stage.

Spare cells
-----------

Revision ``eco_ab_spare`` adds islands of spare cells to the routed ``eco_ab``, so that a later change can be made in metal only. No existing cell moves, and the clock tree and scan chains are those of ``eco_ab``. Every spare input is tied low through the island's own ``sg13g2_tielo`` cells, at most 8 inputs to a tie cell, and every spare output is open. The spare flip-flop has its clock and reset tied low, so it is held in reset, is no clock sink and is in no scan chain until a change uses it. Spares and their tie cells are named ``spare_<island>_<kind>_<n>`` and are marked dont_touch.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Reason
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Logic mapped onto the spare types alone uses NAND2, NOR2 and inverters most, about 8,000 of each in the block
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - The commonest cells that ECO A and ECO B added (34 of 124)
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - Adders, comparators and selects
   * - ``sg13g2_buf_4``
     - 1
     - A strong driver for a new long wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - Hold repair, since a metal-only change cannot add a delay cell
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - A scan flip-flop with reset, as every register of the block
   * - ``sg13g2_antennanp``
     - 2
     - Antenna repair of new wires, since a metal-only change cannot add a diode
   * - ``sg13g2_tielo``
     - 5
     - Tie-offs of the 38 inputs above

Islands stand on a staggered grid with a pitch of 260 um and rows 225.2 um apart, so that no point of the core lies more than 150 um from a grid point. A grid point inside a macro, its halo or the keep-out moves to the nearest free row, or is dropped when that row is more than half a pitch away. Extra islands are placed where at least 10 cells of a unit in which later changes are likely lie farther from every island than a radius of the unit: 70 um in the trellis, 130 um in the rest of the decoder and in the acquisition, and 100 um in the scorer and the ring node. Each island's cells are placed in free sites within 25 um of its point, with every existing cell locked.

In the release 1.3 layout the stage (``flow/drm_scanner/spare_cells.tcl``) placed 90 islands: 62 on the grid, 11 in the trellis, 1 elsewhere in the decoder, 9 in the acquisition, 4 in the scorer and 3 in the ring node. No cell was left more than 150 um from an island, so no island was added for that. The islands hold 1,620 spares and 450 tie cells in 23,841 um2, 2.36% of the 1,011,198 um2 of standard cells in ``eco_ab``. The usual 1 to 2% is exceeded by the diodes and the second NAND2 and NOR2 of each island, which a first mapping of ECO C onto islands without them showed to be short. Every standard cell lies within 149.1 um of an island, with a median of 70.0 um. The count of islands follows the placement, so each build of the layout can give another; the stage's log gives it. The stage writes ``spare_cells.txt`` into the revision's build folder, one line for each spare with its master, place, island and unit, and one line for each island with its tie nets.

A metal-only change maps its logic onto the spare types only (``SYNTH_CELLS`` in ``flow/eco.mk``), and gives each new gate an unused spare of its type within 600 um of wire of the place that the comparison gives it. Where a type runs out within reach, the gates that miss are reported and the mapping is done again without that type, never with new cells. Among the spares in reach, the assignment keeps the new wires short and then raises the worst slack of the change as its own estimate gives it, from the timed arrivals and required times of the database before the change, and it puts a spare ``sg13g2_buf_4`` between an existing net with little slack and the new gates on it where that gains slack (``flow/lib/spare_assign.py``). In the release 1.3 layout ECO C uses 41 gates and 1 such buffer from 10 islands, marked ``used_by=`` in ``eco_abc``'s ``spare_cells.txt``.
