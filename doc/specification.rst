Tislit-SRX specification
========================

Tislit-SRX receives four SLVS-EC image sensors of up to eight lanes each and delivers their packets on one
256-bit AXI4-Stream to the ISP. It is built in two levels. The port partition ``srx_port`` is hardened once and
placed four times (``u_port0`` to ``u_port3``). The top ``tislit_srx`` holds the lane-health monitor, the
AXI4-Lite register block, the output FIFOs with their eight macros, and the merger. The requirement is the
Statement of work: Tislit-SRX. Ports and registers are specified in the Tislit-SRX interface notes.

The decoder width is the parameter ``SYMBOLS_PER_CYCLE`` (P). The RTL is built for P = 8 only, because the
64-bit rows of the codeword buffer and the byte mapping of the packet header assume it. The reasons for keeping
8 are given under Size.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - ports, lanes
     - 4 ports, 32 lanes
     - 8 lanes per port
   * - lane rate
     - 4.608 Gb/s
     - 460.8 Msymbol/s after 8b/10b
   * - lane clock
     - 230.4 MHz ±200 ppm (4.3394 ns at the fastest)
     - two symbols per clock
   * - lane word rate
     - 115.2 Mword/s (8.68 ns)
     - four symbols per word
   * - port payload, eight lanes
     - 3.69 GB/s
     - 8 x 460.8 MB/s
   * - decoder rate
     - 9.0 GB/s at most, 5.07 GB/s at n = 9
     - P x 1.125 GHz, one buffer row per cycle
   * - stream capacity
     - 36 GB/s
     - 32 bytes x 1.125 GHz
   * - stream load, four ports at line rate
     - 41%
     - 14.75 of 36 GB/s

The decoder writes one buffer row of its codeword buffer per cycle, so at a codeword length of n it takes at most
n / ceil(n/8) symbols per cycle. At n = 8 the codewords in flight limit it to about 4.6. Eight lanes at +200 ppm
deliver 3.28 symbols per cycle, so the decoder has at least 1.37 times the payload rate of a full port at every
n, and 2.4 times at n = 256. The decoder unit bench (``tb/unit/run_decoder.sh``) measures every n from 8 to 256
and fails below 4 symbols per cycle:

.. list-table::
   :header-rows: 1

   * - n
     - symbols per cycle
     - GB/s
     - times the payload of eight lanes
   * - 8
     - 4.590
     - 5.16
     - 1.40
   * - 9
     - 4.507
     - 5.07
     - 1.38
   * - 10
     - 5.009
     - 5.64
     - 1.53
   * - 11
     - 5.503
     - 6.19
     - 1.68
   * - 13
     - 6.500
     - 7.31
     - 1.98
   * - 16
     - 8.000
     - 9.00
     - 2.44
   * - 17
     - 5.670
     - 6.38
     - 1.73
   * - 33
     - 6.608
     - 7.43
     - 2.02
   * - 65
     - 7.229
     - 8.13
     - 2.21
   * - 129
     - 7.593
     - 8.54
     - 2.32
   * - 255
     - 7.970
     - 8.97
     - 2.43
   * - 256
     - 7.995
     - 8.99
     - 2.44

The stream load is an upper bound, because the delivered bytes leave out sync, start, end, parity and CRC
symbols.

Link layer
----------

Line code
~~~~~~~~~

Each lane carries the 8b/10b code of IEEE 802.3 clause 36, with the running disparity starting negative. Bit a
of a symbol is sent first and is bit 0 of the 10-bit value. The PHY gives two symbols per lane clock, and
``lane<i>_data[9:0]`` is the earlier one.

A code error is a 10-bit value that is in the table for neither disparity. A disparity error is a valid code of
the wrong running disparity. A symbol with a disparity error carries its table byte, and one with a code error an
undefined byte. Only K28.5 carries a comma in this link (K28.1 and K28.7 are never sent).

The receiver applies the sub-block rule of clause 36 to every symbol, valid or not. After a code error the running
disparity is therefore the one that the sub-blocks of the invalid value give. When that differs from the disparity
that was sent, the next symbol whose code depends on the running disparity is a disparity error and puts the check
back in step, so one code error adds at most one disparity error. The running disparity also restarts at the comma
that aligns a lane, from the form of that K28.5 (bit a = 0 is the form sent at negative disparity).

Comma alignment
~~~~~~~~~~~~~~~

The comma is the first seven bits of K28.5 (0011111 or 1100000). The front end looks for it at all ten bit
offsets of the 30-bit window made of the previous and the current bus word.

* An unaligned lane aligns on the first comma.
* After a reset the older half of the window is cleared. A comma that starts in that half is ignored until a
  second bus word has been captured, because the cleared zeros ahead of a data run of five ones read as 0011111.
* The K28.5 that aligns a lane opens the first word written to its buffer, so the lane can deskew on that sync
  code.
* An aligned lane ignores a comma at another offset. It moves only after 3 commas in succession at the same new
  offset, with no comma at the current offset between them.
* The first word after a move carries the re-alignment flag (word bit 45).

Word packing is re-phased on every K28.5, so that K28.5 always opens a word. A partial word in progress is then
dropped.

Lane words
~~~~~~~~~~

The front end packs four symbols into a 46-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:0
     - four data bytes, byte 0 first on the wire
   * - 35:32
     - K flag per byte
   * - 39:36
     - code error per byte
   * - 43:40
     - disparity error per byte
   * - 44
     - the word opens with the sync code
   * - 45
     - first word after a comma re-alignment

Control codes are whole words, sent on every active lane in the same word slot.

.. list-table::
   :header-rows: 1

   * - code
     - symbols, byte 0 first
   * - sync
     - K28.5 K28.0 K28.0 K28.0
   * - start
     - K27.7 K28.2 K28.2 K27.7
   * - end
     - K29.7 K28.6 K28.6 K29.7
   * - idle
     - D0.0 D0.0 D0.0 D0.0
   * - pad
     - K23.7 as single symbols

A word is classified by its byte 0 alone (K28.5 sync, K27.7 start, K29.7 end). A control word with other
bytes 1 to 3 still counts as that code, and those bytes are not checked. In every other word (data, idle and pad
words) a K byte other than K23.7 is a code error, byte 0 included. The lane front end sets that byte's code-error
bit, and the byte keeps its K flag and value, so inside a packet it reaches the decoder as its data value. Idle
words are data words outside a packet and are ignored.

Sync codes are sent only outside packets, at least 64 and at most 512 words apart, with at least one before the
first packet. A packet that does not fit lengthens its interval to hold it. The upper bound lets the lane-health
monitor see a lane that is missing during a deskew search (see Events). The lane skew at the receiver is at most 28 words.

Striping
~~~~~~~~

A port uses N = 8, 4, 2 or 1 logical lanes, and logical lane j is physical lane ``map[3j+2:3j]``. Byte k of the
packet symbol stream goes on logical lane k mod N. Word w of logical lane j therefore holds the stream symbols
(4w + b) N + j for b = 0 to 3, and one word time carries 4N consecutive symbols.

After the start word, the stream symbols of a packet are its codewords. Pad symbols fill the rest of the last
word on every lane, and the end word follows on every lane.

Packet
~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0
     - flags: bit 0 frame start, bit 1 frame end, bit 2 line valid, bits 7:3 zero
   * - 1
     - data type
   * - 2, 3
     - line number, little-endian
   * - 4, 5
     - header CRC over bytes 0 to 3, byte 4 = CRC[15:8]
   * - 6 to 5+L
     - payload, L = 1 to 16384 bytes
   * - 6+L to 9+L
     - payload CRC over bytes 0 to 5+L, least significant byte first

.. list-table::
   :header-rows: 1

   * - check
     - algorithm
     - check value of "123456789"
   * - header CRC
     - CRC-16/CCITT-FALSE (polynomial 0x1021, init 0xFFFF, no reflection, no final XOR)
     - 0x29B1
   * - payload CRC
     - CRC-32/IEEE 802.3 (reflected, polynomial 0x04C11DB7, init and final XOR 0xFFFFFFFF)
     - 0xCBF43926

The port delivers bytes 0 to 3 and the payload (4 + L bytes, at most 16,388). It strips both CRCs.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The code is the singly extended Reed-Solomon code over GF(2^8) of length 256 with four parity symbols (t = 2),
shortened to the codeword length n. The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02.

* n is the register ``CW_LENGTH``, 8 to 256, reset 256.
* The packet bytes 0 to 9+L are cut into chunks of k = n - 4 bytes, counted from the first symbol after the start
  code. The last chunk may be shorter (1 to k bytes).
* A chunk of k' bytes becomes a codeword of m = k' + 4 symbols c_0 to c_(m-1), in transmission order.
* c_0 is at the extension position, with locator 0. For 1 <= i <= m-1, c_i has locator X_i = alpha^(m-1-i).
* c_0 to c_(m-5) are the chunk bytes and c_(m-4) to c_(m-1) the parity.

A codeword of m = 5 symbols has its one data byte at the extension position.

Syndromes. S_j = c_0 [j = 0] + sum over i = 1 to m-1 of c_i X_i^j, for j = 0 to 3. The extension symbol enters
S_0 alone, and every codeword has S_0 = S_1 = S_2 = S_3 = 0.

Encoder. The ordinary data bytes form I(x) = sum over i = 1 to m-5 of c_i x^(m-1-i). The parity polynomial is
P(x) = (I(x) mod g(x)) + c_0 q(x), and parity symbol c_(m-4+d) is the coefficient of x^(3-d) of P(x).

.. list-table::
   :header-rows: 1

   * - polynomial
     - definition
     - coefficients, x^4 (or x^3) first
   * - g(x)
     - (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)
     - 01 0F 36 78 40
   * - q(x)
     - degree 3, q(1) = 1, q(alpha) = q(alpha^2) = q(alpha^3) = 0
     - 79 E4 B7 2B

Two vectors for the benches (hexadecimal, transmission order):

* m = 5, data 01: codeword 01 79 E4 B7 2B.
* m = 8, data 01 02 03 04: codeword 01 02 03 04 58 CB 42 D5.

Decoding corrects up to two symbol errors, the extension position included. With D = S_1^2 + S_0 S_2:

* All S zero: no error.
* D = 0 and S_0 nonzero: one error of value S_0. If S_1 = S_2 = S_3 = 0 it is at the extension position.
  Otherwise it is at X = S_1 / S_0, which is valid only if S_2 = S_1 X, S_3 = S_2 X and X is the locator of a
  position inside the codeword.
* D nonzero: sigma_1 = (S_1 S_2 + S_0 S_3) / D and sigma_2 = (S_1 S_3 + S_2^2) / D. The error locators are the
  two distinct roots of x^2 + sigma_1 x + sigma_2, and each must be a locator inside the codeword. A root 0
  (sigma_2 = 0) is the extension position. The value at X, with X' the other root, is
  Y = (S_1 + S_0 X') / (X + X').
* Anything else is uncorrectable, and so is a codeword of fewer than 5 symbols, which only a damaged stream can
  give. The codeword passes uncorrected and the packet ends with ``out_error``. A codeword of fewer than 5
  symbols has no byte to pass, and a packet that consists of one gives nothing on ``out_``.

We find the roots directly and not by a search. With x = sigma_1 z the quadratic becomes
z^2 + z = sigma_2 / sigma_1^2, which has roots only when the trace of the right side is 0. A table gives one root
z, and the other is z + 1. A log table turns a nonzero root alpha^e into position m-1-e, which must be at least 1.
A root 0 is the extension position. Every one of the 255 nonzero locators and 0 is therefore covered.

Port data path
--------------

Lane front end and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane front end runs on its own recovered clock. It captures the PHY bus on the falling lane clock edge,
aligns on the comma, decodes 8b/10b and writes one 46-bit word every second lane cycle into its
``fakeregfile_32x46``. The write side is on the lane clock and the read side on ``clk_core``. Gray write and
read pointers of 6 bits cross through two-flop synchronizers. A buffer that holds 32 words, as seen through the
synchronized read pointer, drops the next word.

The depth is set by skew alone. The core reads 9.77 times faster than a lane writes (1.125 GHz against
115.2 Mword/s), so the ±200 ppm of each recovered clock never fills a buffer. The lanes of one sensor share its
transmit clock, so the skew found at one sync code holds until the next. While the deskew holds a lane, its
buffer keeps the sync word and the words behind it. The restart limit below lets 29 words gather behind the sync
word, 30 in all. The write pointer reaches the core side within one word time (one lane register and two core
flops, about 6.1 ns against 8.68 ns), so at most 31 entries are written when the core acts, and one of the 32
entries is spare.

The core side holds a lane's read side empty until that lane's ready bit, set after its reset is released on
its own clock, comes back through a synchronizer.

Deskew
~~~~~~

Active lanes are the N lanes of the current map, whether ready or not. Lanes outside the map are read out and
discarded, and raise no health event.

* Every active lane reads ahead, discarding words, until the word at its head carries the sync flag, and then
  holds it.
* When the registered sync flags of all active lanes are set, the common read enable is registered one core
  cycle later beside each buffer.
* From then on all active buffers are read together whenever all are non-empty and no earlier read is still on
  its way to the transport register.
* Every later sync word must leave every active lane in the same common read. Otherwise the port raises a deskew
  error, closes any open packet with an error and deskews again from the next sync code. The lanes that carried
  the sync word in the failed read (reference lanes) search on from the next word, and the first sync word they
  find is the next sync code. Every other active lane (a candidate) holds the first sync word that it finds,
  which is either its own copy of the failed read's sync word, when the lane fell a word behind, or the next
  sync code, when the sync word of the failed read was damaged on the candidate or was a false one on a
  reference lane. Each lane counts the words without a sync flag that it reads after the failed read. Once a
  reference lane has read more of them than the candidate read before its sync word, that sync word lies ahead
  of the next sync code: the candidate lets it go, passes over it and searches on, so a lane that slipped a
  word is charged only the deskew error. The next sync code lies at the same count on every lane, or one word
  earlier on a lane whose false sync word re-phased its word packing, so a candidate never passes over it. The
  lowest-numbered reference lane serves for every candidate. A copy lies at most 29 words of a lane's stream
  after the failed read, so the counts stop at 31, and only a sync word found among the first 31 words is let
  go. A restart, a lane that is not ready, a read timeout or the deskew ends the pass-over.
* While any active lane is not ready, every active buffer is emptied as it fills and the deskew waits, so the
  port deskews once, after the last lane is ready. Because the ready bit comes a word's pipeline time after the
  lane's release, the words that the other lanes took in before that release are emptied too. A lane that stays
  not ready raises a no-word event every 160 core cycles, so the monitor can fail it. A lane reset keeps a lane
  not ready for about 60 core cycles, so it raises none.

The search restarts when the holding lane that has waited longest has more than 28 words behind its sync word
(29, or a core-side level of 30 with the sync word). The lanes still searching then get a no-word event each, and
all active buffers are emptied. The first search after the last active lane has become ready (after a lane
reset, or after ``rst_n``) restarts without that charge. Around the end of the emptying, the sync word being
searched for can reach some lanes' write pointers before it and others' after it, with lane clock phases and
skew that differ, so that restart says nothing about a missing lane. The mark ends when the port deskews or at
that first restart, and a second lane reset sets it again. Every later restart charges the lanes still
searching, so a lane that is really missing is charged from the next sync interval on. At 28 words of skew the last sync word is found a few core cycles after the 28th
waiting word arrives, and the limit of 29 keeps a full word time between the two.

A common read that waits on an empty active lane while another active lane has 30 words is given up in the
same way (read timeout). Each empty active lane gets a no-word event, the port flushes the decoder, the active
buffers are emptied and the deskew starts again. Without it the full buffers would stop every write pointer, and
with them every no-word event.

The limit works with the sync spacing as follows. When the search restarts, the oldest lane is at most 30 words
past its sync word, and every other lane has passed the same sync word, because the skew is at most 28 words.
The next sync code is at least 64 words after it in every lane, so it is at least 34 words ahead of the restart,
and all lanes find the same sync code again.

Sync codes closer together than the hold limit void this argument. A lane that misses one sync code can then
find the next one while the other lanes still hold, and the port runs a whole sync interval out of step. The
sync check sees this only when two intervals differ, and until then every start and end row is mismatched and
every packet is dropped.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - raised
   * - no-word
     - while the common read runs, or at any time for an active lane that is not ready, an active lane whose
       write pointer, seen on the core side, has not moved for 160 core cycles (16.4 word times) while another
       active lane's has moved, again every 160 cycles while it lasts; at a read timeout, for each empty active
       lane; during a deskew search, at each restart, for each lane still searching, except at the restart of
       the first search after the last active lane became ready
   * - overflow
     - a word dropped at a full buffer of an active lane, except while the common read or the deskew waits for
       another lane that is empty, and while the lane's read side is flushed (its lane reset request is held or
       it is not ready), so a lane reset or a lane clock that starts after ``rst_n`` raises none
   * - deskew error
     - a sync word that does not leave every active lane in the same read, charged to the lanes that disagree
       with the majority, or to every active lane on a tie. The port then deskews on the next sync code, so a
       lane that slipped a word, a lane whose sync word was damaged and the lanes beside a false sync word take
       no further event for it; the lane with the false sync word can take one disparity error from the flipped
       symbol
   * - code, disparity, re-alignment
     - per word taken by a common read that carries the flag, and never for words discarded by the search

Each event is a one-cycle pulse on the lane's ``health_`` output, by physical lane.

The no-word timer is stopped during a deskew search because a lane that misses the first sync code after a reset
is silent until the next one, which is normal. A lane that stays missing is charged once per sync code instead,
when the others hold and the search restarts. After a lane reset it is charged from the second search on, one
event fewer. At the largest sync spacing of 512 words, nine sync intervals take 4,608 word times (about 45,000
core cycles), so the default window of 65,536 cycles and threshold of 8 still mark the lane failed.

Lane reset and remap
~~~~~~~~~~~~~~~~~~~~

A lane reset from the ``LANE_RESET`` register holds that lane in reset for 16 core cycles. The lane's buffer is
emptied, the port deskews again, and any open packet ends with an error.

``remap_hold`` stops delivery while it is asserted. Rows are dropped at the decoder input and the open packet is
closed with an error. Data that the decoder had already accepted still drains on ``out_``, the error end beat of
the closed packet included, which takes at most about 100 cycles. ``remap_valid`` applies the new N and map,
restarts the deskew and is answered by ``remap_ack`` 2 cycles later.

The port flushes the decoder one cycle after a remap, the start of a lane reset, a deskew error, a read timeout or
the rise of ``remap_hold``. On a flush:

* the complete codewords already accepted are delivered less their last four bytes, which the packet stage
  holds as a possible payload CRC, and the partial one is discarded;
* the open packet ends with ``out_error``, and a packet of which no byte has reached the packet stage produces
  nothing on ``out_``, so there is never an end beat with ``out_keep`` = 0;
* rows are dropped up to the next start row, which gives the codeword boundary again.

Crossbar, gearbox and deskew latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar takes the 8 x 32 read bits and rebuilds the byte order of the N logical lanes from any physical
lanes. The gearbox passes each common read on at once as rows of P symbol slots with a valid bit per slot. A
read gives 4N symbols in ceil(4N/P) rows, which at P = 8 is 4 rows at N = 8, 2 at N = 4 and one at N = 2 and
N = 1 (4 valid slots at N = 1). Pad symbols are invalid slots. A sync, start or end word gives one row of its
kind with no data slots, and the sync row is the first aligned row.

A read whose active lanes carry different kinds of word becomes one control row with ``row_mismatch`` set. Its
kind is end if any lane carries end, otherwise start. A read in which only some active lanes carry sync gives no
row and raises a deskew error.

At most one common read is in flight. The read data register beside each buffer holds the word until the
transport register is free, so the common read does not wait on ``row_ready`` and no row is lost when the decoder
stalls. This allows one read every 4 cycles, which at N = 8 matches the 4 rows of a read.

Deskew latency is counted from the edge that registers the last active lane's sync flag to the edge that
registers the sync row at the decoder input. The port core unit testbench measured exactly 6 core cycles at
N = 8, 4, 2 and 1, against the limit of 7.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - common read enable registered beside each buffer
   * - 2
     - buffers read
   * - 3
     - read data registered beside each buffer, inside the memory wrapper
   * - 4
     - transport register at the crossbar input, at the centre of the partition
   * - 5
     - crossbar and gearbox output register
   * - 6
     - decoder input register

Decoder and packet stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder takes P slots per cycle. A segmenter cuts the rows into codewords and writes every codeword into
rows of its own in the ``fakeregfile_64x64`` codeword buffer (64 rows of 8 symbols). Syndromes are computed as
the rows pass. A short pipeline solves the key equation and finds the positions from the roots, as described
above, so the verdict on a codeword is known before it is read back. Correction is an XOR on the rows as they
leave the buffer, and an uncorrectable codeword passes uncorrected.

The decoder latches ``CW_LENGTH`` at each start row and frames packets by the control rows:

* A start row inside an open packet closes that packet with an error and opens a new one.
* A start or end row with ``row_mismatch`` set closes an open packet with an error, and rows are then dropped
  until the next start row.
* Data rows outside a packet are dropped.
* A packet closed early keeps its complete codewords and discards the partial one, as on a flush.
* After every end or abort the decoder leaves 2 idle cycles, which the packet stage needs to send its last word
  and beat.

The packet stage checks the header CRC and the payload CRC, strips them, and drives the registered ``out_``
beats. A packet with a bad header CRC, a bad payload CRC, an uncorrectable codeword or an early close is still
delivered, with ``out_error`` on its end beat. ``PACKETS`` counts every end beat on ``out_``, error and
closed packets included.

The payload CRC is checked as a residue. The CRC-32 register runs over every byte of the packet, the CRC field
included, and must end at 0xDEBB20E3. A packet that ends normally counts in ``CRC_ERRORS`` when this check
fails, and a packet closed early does not count there.

Short and empty packets follow the same rules:

* A packet of T < 11 bytes has no room for a payload. It is delivered as its first min(T, 4) bytes with
  ``out_error`` and counts in ``HEADER_ERRORS``. Its T bytes still go through the residue check, so it also
  counts in ``CRC_ERRORS`` unless its last four bytes happen to be the CRC-32 of the bytes before them.
* A packet with no byte for the packet stage gives nothing on ``out_`` and counts in none of ``PACKETS``,
  ``HEADER_ERRORS`` and ``CRC_ERRORS``. When its stream was 1 to 4 symbols long, ``UNCORRECTABLE`` still counts
  that codeword, which is then the only trace of the packet.

Top data path
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - lane-health monitor
     - ``clk_core``
     - counts the six ``health_`` events of every lane in a window, marks a lane failed at a threshold and orders
       the remap
   * - register block
     - ``clk_reg``
     - top and port registers, interrupt status, ``irq`` from a ``clk_reg`` register at the west edge, and a
       synchronous bridge to the pipelined ``reg_`` bus of each port
   * - output FIFO, one per port
     - ``clk_core``
     - two ``fakeregfile_128x64`` side by side (128 rows of 16 bytes, 2 KB) and a descriptor FIFO of 8 entries in
       flops
   * - merger
     - ``clk_core``
     - 256-bit beats, one port per beat, round robin by beat

Health monitor
~~~~~~~~~~~~~~

Every pulse counts as one event, so a word with a code error and a disparity error counts twice. The counts
restart every ``HEALTH_WINDOW`` core cycles. A lane in ``LANES_IN_USE`` whose count reaches
``HEALTH_THRESHOLD`` is marked in ``LANE_FAILED``. Each window is judged, to its last cycle, against the
threshold that was in force when it started, and a threshold of 0 marks nothing in the windows that start under
it. ``HEALTH_WINDOW`` is taken on the edge that starts a window and ``HEALTH_THRESHOLD`` one core cycle later.

On a new mark the monitor writes its proposal into ``REMAP_MAP``, asserts ``remap_hold`` to the port and sets
the port's interrupt bit. The proposal takes the largest N of 8, 4, 2 and 1 that is not above the number of
healthy lanes in use, and logical lane j is the j-th lowest-numbered of them. Map fields above N are 0. With no
healthy lane in use, the hold and the interrupt are raised and ``REMAP_MAP`` is left as it was. Software
reprograms the sensor and writes ``REMAP_CONFIRM``, which sends ``REMAP_MAP`` to the port with ``remap_valid``
and lowers ``remap_hold`` in the same cycle. The top does not use ``remap_ack``.

Register bus
~~~~~~~~~~~~

The register block passes every access on to ``clk_core``. A port-window access goes out on that port's ``reg_``
bus, and the reply is taken exactly 7 core cycles after the access was sent (bus register, forward stage, a
request stage for each port so that the bus can reach the far ports, the port's 3 cycles and a return stage). A port that gives no reply by then reads 0.

Output FIFO
~~~~~~~~~~~

The FIFO packs two 8-byte port beats into each 16-byte row, bytes 0 to 7 in the first macro. A packet starts on
a new row. The descriptor of a packet holds its end row, the byte count of that row (1 to 16), the error flag
and the drop flag.

* A packet is started only if at least two rows and one descriptor entry are free. That entry is then kept for
  the packet's end. Otherwise the whole packet is dropped and counted.
* A later beat that needs a new row gets one only if at least two rows are free. The second beat of a row is
  always written. When only the last row is free, the beat goes into
  it as the end of the packet, its descriptor is written at once with the drop flag, and the rest of the packet
  is dropped and counted. If that beat is the packet's end beat, the packet is complete and is not counted.
* The last free row is therefore kept for the end of a truncated packet. The error flag of a truncated packet
  is 0, because it is closed before the port reports its status.

Rows are read out as stream beats. A beat of one row is made only from a packet's end row, so every other beat
waits for two complete rows. A row is free again once its read has started. Each FIFO has three credits, one for
each beat buffer that the merger keeps for it.

A credit is counted again at the earliest 10 core cycles after the beat that spent it was started: 3 cycles of
read and memory for the first row, 2 row stages, 1 for the second row, 1 into the beat buffer, the merger's credit
register, the credit stage and the count itself. Three credits let a port start 3 beats in 10 cycles, more than
the 1 in 4 that it gets when four full ports share the stream. Two credits would allow only 1 in 5. With four
full ports, the top units testbench (``tb/unit/run_srx_top_units.sh``) measured 0.994 beats per cycle, and 0.791
in a trial build with two credits.

A port at line rate fills the 2,048 bytes in 555 ns (2048 B / 3.69 GB/s). A packet of 16,388 bytes takes
4.4 us to arrive, which is why the merger interleaves by beat and not by packet.

Merger
~~~~~~

A beat carries one or two rows of one packet of one port, and the first row of a packet opens a beat. The
merger grants a beat to the next port, in round-robin order after the last granted, that has a complete beat in
its buffers. A grant is made whenever the select register or the skid register behind it is free.
``m_axis_tready`` enables only the output register, so a stall does not reach the grant in the same cycle. A
granted beat is held on the pins until it is taken. With
four full ports each gets a beat every fourth cycle (9 GB/s), above its line rate, so the FIFOs fill only while
``m_axis_tready`` is low.

Port buses
~~~~~~~~~~

Port 3 lies about 500 um from the merger and the monitor and about 800 um from the register block, so every bus
between a port and the shared units has register stages of its own for each port. Placement can then put each
copy along its own run. The stages at the ports and FIFOs reset only valid and hold bits. The ports and FIFOs
hold their outputs at 0 in reset, and every receiver reads data fields only with their valid, so the top's stage
reset stays near the centre. Each port has its own copy of the stage reset for those bits, which can be placed
by the port. Every copy is a register on ``core_rst_n`` like the centre one, so all stages leave reset in the same
cycle. The port reads ``reg_write``, ``reg_addr`` and ``reg_wdata`` only with ``reg_valid``, and they still reach
0 during a reset because the forward stage ahead of the request stage is reset in full.

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - core cycles
   * - ``health_`` events to the monitor
     - capture at the port, event stage by the monitor
     - 2
   * - remap order to ``remap_``
     - send stage by the register bus, stage at the port
     - 2
   * - ``reg_`` request to the port
     - forward stage, request stage at the port
     - 2
   * - ``reg_`` reply
     - return stage
     - 1
   * - ``out_`` beats to the FIFO
     - beat stage, the FIFO being above its port
     - 1
   * - FIFO rows to the merger
     - capture at the FIFO, row stage by the merger
     - 2
   * - credits to the FIFO
     - the merger's credit register, credit stage at the FIFO
     - 2

``remap_valid`` therefore reaches the port 3 core cycles after a ``REMAP_CONFIRM`` access (the register bus's
order register and the two stages), together with the fall of ``remap_hold``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - place
     - write clock
     - read clock
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 8 per port, 32
     - partition, south band
     - lane clock
     - ``clk_core``
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 per port, 4
     - partition, north band
     - ``clk_core``
     - ``clk_core``
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2 per port, 8
     - top, above each port
     - ``clk_core``
     - ``clk_core``

There are 44 macros, each behind a wrapper of ``rtl/common``.

* Every macro input is launched from a falling-edge register inside the wrapper. This gives half a period of
  setup and of hold (444 ps on ``clk_core``, 2.17 ns on a lane clock) against the macro's 50 ps hold, which is
  met by design and not by hold repair.
* Read data (218 ps typical) goes into a rising-edge register beside the macro, inside the wrapper. Data is
  valid two cycles after the read is presented, and a read of the address being written in the same cycle
  returns the old data.
* The kit's views are typical only, so every macro instance carries a 10% derate, and figures that rest on them
  are estimates.
* The kit's simulation models have the wrong ports and OR the written data, so the project keeps its own models,
  written from the LEF pins, in ``models/``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - reaches
   * - ``clk_core``
     - 888.88 ps (1.125 GHz)
     - 25 / 8 ps
     - both levels
   * - ``clk_reg``
     - 1.7778 ns
     - 50 / 8 ps
     - top register block, forwarded as ``s_axil_aclk``
   * - lane clocks
     - 4.3394 ns (230.4 MHz at +200 ppm)
     - 130 / 8 ps, 347 ps setup on half-cycle paths
     - one lane front end and its buffer write port
   * - ``scan_clk``
     - 5.0 ns
     - 130 / 8 ps
     - every register in ``shift``

Statement of work: Tislit-SRX, section 2, gives no setup uncertainty for ``scan_clk``, and we use the lane
figure.

There are two modes. In ``func`` the 32 lane clocks are asynchronous to ``clk_core`` and to each other.
``clk_reg`` is made at the top root by a divider flop on ``clk_core``, passes through a ``srx_clock_buffer``
and then the scan clock multiplexer. The generated clock is defined on the buffer output, not on the flop, and
paths between ``clk_core`` and ``clk_reg`` are timed. In ``shift``, ``scan_mode`` and ``scan_en`` are 1 and a
``srx_clock_mux`` at the root of every domain selects ``scan_clk``. Each level muxes its own domains. The clocks
on the multiplexer outputs are created after the tree is built.

Crossings
~~~~~~~~~

Every crossing between asynchronous clocks, and ``rst_n`` into its synchronizers, is bounded by
``set_max_delay -ignore_clock_latency`` of 889 ps or less, with ``set_false_path -hold``. No crossing is left
as a plain false path. Each Gray bus must also keep its bit-to-bit arrival spread within 300 ps, which the
Gray-bus script is to measure on the routed design.

PHY capture
~~~~~~~~~~~

The PHY data is valid from 1.75 ns after a rising edge at the pin to 0.15 ns after the next rising edge, and it
is captured on the falling edge, so the setup margin rests on the recovered clock's high time. We take the high
and low times to be at least 45% of the period, 1.953 ns at 4.3394 ns. The SDC of both levels times every
half-cycle lane path at that figure, by a setup uncertainty of 347 ps (130 ps plus 5% of the period) on the
rise-to-fall and fall-to-rise pairs of each lane clock.

At a 45% high time the falling edge leaves 1.953 - 1.75 - 0.13 = 72.7 ps, plus the lane tree delay to the capture
flop, for the input wire and the flop's setup. Every 1% of duty-cycle distortion moves the falling edge by
43.4 ps, so with no tree delay the capture fails at a high time of about 43%. At the largest high time (55%)
and a 350 ps tree, hold has 4.339 + 0.15 - 2.387 - 0.35 = 1.75 ns, so no hold buffer is needed on the lane
data nets.

Resets
------

``rst_n`` is asynchronous and active low, one pin for every domain. It enters a ``srx_reset_sync`` in each
domain (two flops, asynchronous assert, synchronous release), whose output is bypassed by ``rst_n`` in
``scan_mode``. All other registers use a synchronous reset from their domain's synchronizer, because the kit's
scan flops have no asynchronous reset.

Each lane domain also has its own reset. ``srx_lane_reset`` combines ``rst_n`` with the core-side request of
that lane into an asynchronous assert. It releases the lane logic 2 lane clocks after both are released and
sets the lane ready 7 lane clocks later, which is the time a word takes from the pins to the write pointer. All its flops are cleared asynchronously, so a lane whose clock is
absent shows not ready.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 16 ``clk_core`` cycles (14.2 ns)
     - resets every domain of both levels
   * - lane reset (``LANE_RESET`` bit)
     - held 16 ``clk_core`` cycles by the port, then at least 2 lane clocks in the lane
     - empties that lane's buffer, makes the port deskew again and ends an open packet with an error

The ``clk_reg`` divider is held at 0 while the core domain is in reset, so ``clk_reg`` and ``s_axil_aclk`` stop
during reset. The ``clk_reg`` logic is reset on its first two edges after the core domain is released, and the
AXI4-Lite ready signals wait until both domains have left reset.

The core and register domains are reset only together, through ``rst_n``. No port accepts a transfer while the
logic behind it is in reset. The interface notes give the port behaviour in and after each reset.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of about 3:1 with its wide side on the south (PHY) edge. We size it from the
synthesized area of the first placement run (``runs/srx_port_first_place.rst``) at the 52% starting utilization:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 51,712 cells
     - 6,180
   * - 8 ``fakeregfile_32x46`` at 102.1 um2
     - 817
   * - 1 ``fakeregfile_64x64`` at 234.1 um2
     - 234
   * - total
     - 7,231
   * - at 52% utilization
     - 13,906

At 3:1 the floorplan came out at 206.9 x 69.1 um of core (209.1 x 71.3 um die). The plan's first estimate from
24,200 cells was 157 x 52 um.

* Eight lane columns of 25.9 um run along the south edge in PHY lane order, lane 0 at the west end. Each lane's
  22 pins sit at its column centre on M5.
* The 32x46 buffers stand in mirrored pairs with their pins facing their own lanes. Four pairs take 48.6 um of
  the width and leave about 158 um for five row segments, so no row segment beside a macro is narrower than
  14 um.
* The middle band holds the lane read sides, the deskew and, at the centre, the crossbar.
* The north band holds the decoder with its 64x64 buffer, the CRC checks, the output registers and the
  ``out_``, ``reg_``, ``health_``, ``remap_``, ``clk_core`` and ``scan_clk`` pins.
* Partitions route on M1 to M6. One third of the M6 tracks is left to the top as horizontal stripes over the
  whole height, 30 tracks in every 90 (1.92 um in 5.76 um), 12 stripes and about 360 of the 1,080 tracks. The
  partition's M6 straps and wires use the rest.

Every partition output leaves from a register, and every input reaches a register within a few cells.

Top
~~~

The four partitions sit in a row along the south edge with channels of 12 um or less and a band of 43.2 um
above them. The top floorplan stage (``flow/scripts/tislit_srx_floorplan.tcl``) sizes the core from the
partition abstract. With route_5's abstract at 207.792 x 71.28 um it gives the floorplan of route_3 and of
every top build since:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - channels
     - 11.664 um, the largest multiple of 0.432 um (the common step of the sites and the M5 tracks) under
       12 um, so that every partition origin keeps its M5 pins on the top's tracks
   * - core width
     - 4 x 207.792 + 3 x 11.664 = 866.16 um
   * - core height
     - 71.28 + 43.2 = 114.48 um from the partitions' south edge, a multiple of 1.08 um (four rows), and 1.62 um
       (six rows) below it
   * - die
     - 870.48 x 118.8 um = 103,413 um2 with a margin of 2.16 um (0.54 um on the south edge, below the lane port
       buffers' rows), against the goal of 104,500 um2

* The partitions stand 2.16 um above the die's south edge, ``u_port0`` at the west end, all in R0. The core
  starts 1.62 um lower, so that two rows run below the partitions' keep-out and hold the lane ports' buffers
  under the partition pins that they feed.
* Each port's two ``fakeregfile_128x64`` files (8.36 x 33.6 um) stand 4.32 um above their partition, over its
  east half where its ``out_`` pins are, 130.032 and 152.496 um from the partition's west edge. Both face west,
  and the 14 um between them holds the logic at the second file's pins.
* Every macro has a placement keep-out of 1.08 um, and the rows are cut to it. Tap cells stand every 25 um.
* The merger, the lane-health monitor and the register block are placed by the placer in the band.
* Each lane pin stands on the south edge straight below the partition pin that it feeds, on M5. ``clk_core``
  and ``scan_clk`` enter side by side at the north edge centre on M5, the stream pins leave north within 40 um of
  the centre, and the register, interrupt, reset and scan pins are on the west edge.
* The top routes on M1 to M7 (with its M6 stripes over the partitions); M8 and M9 carry power only.
* ``rst_n`` reaches the four partitions' reset pins through a chain of buffers of its own along their north
  edge, in steps of 70 um on M4 to M7, and the top's reset synchronizers through a buffer of their own.
* The register requests to the partitions pass two pipeline stages and the replies one (``srx_top_units``), since
  port 3 sits about 800 um from the register block. Nets over 150 um get repeaters in the flow.

Clock trees
-----------

The core target is 600 ps of insertion and 100 ps of skew through the hierarchy at SS with OCV. We budget 270 ps
of top trunk from the root to each partition pin and 230 ps inside the partition. The 500 ps nominal becomes
525 ps with the 5% late derate, which leaves 75 ps against 600 ps.

As built (``flow/scripts/tislit_srx_clock_tree.tcl``):

* ``clk_core`` and ``scan_clk`` each drive the top's core multiplexer, whose output is the core root at the
  north edge centre. The core trunk is an H-tree on SLVT buffers in steps of up to 100 um to a node above each
  partition's clock pin; its halves and branches are mirror images. ``scan_clk`` follows the same H-tree one
  row pair lower to the partitions' ``scan_clk`` pins and to the register multiplexer.
* Each node feeds its partition and a tap chain to the middle of its cluster: every top register joins the
  cluster of the nearest partition, and each cluster is delayed at its tap until its registers' mean arrival
  meets the partition's insertion. The tree builder works only below the taps.
* The output FIFOs' register files are taken off the tree and hung on a leaf of their nearest wrapper
  register. The core reset synchronizer has a delayed branch of its own, clocked no earlier than the earliest
  cluster register.
* ``clk_reg`` leaves the divider behind the register multiplexer, and ``s_axil_aclk`` is driven by a twin of the
  register leaf buffer nearest to its pin, so that it leaves with the registers it times.
* Each lane tree (inside the partition) has a target of 350 ps insertion and 80 ps skew.
* In ``shift`` the core figures apply from ``scan_clk`` and the lane figures from each lane's multiplexer. Skew
  between domains in ``shift`` is taken up by lockup latches.

In top route_7 the core insertion through the hierarchy is 506.9 ps in ``func`` and 535.8 ps in ``shift``,
within the 600 ps, and the skew 142.2 ps and 287.1 ps, over the 100 ps. The top's own clusters spread by about
145 ps in both modes (the FIFO write data registers early, the merger's output registers late). In ``shift``
the ``clk_reg`` divider, clocked from the trunk node for the register clock's sake, is an ordinary scan flop
and arrives about 140 ps ahead of every other sink. The partition's share is 229.8 ps (``func``) and 261.9 ps
(``shift``, over its 241.5 ps) on route_5. Its clock-tree stage now takes both clocks through one AO22 at the
core multiplexer, which gave 232.6 ps in ``shift`` at the tree's placement estimate and is not yet routed. The
lane trees give 154.4 ps and 36.4 ps.

Power
-----

The static drop of 3% per rail is split into 0.8% (5.0 mV at 0.63 V) in the partition and 2.2% (13.9 mV) at
the top, because the drops of the two levels add. Both are analysed at SS.

* Partition: M1 and M2 rails, M5 straps, M6 straps outside the reserved stripes, supply pins on M6, and an M5
  grid over each macro's M4 supply pins.
* Top: M7 straps landing on the partition pins, and M8 and M9 meshes fed at the bumps. We assume bumps on a
  40 um pitch for each rail, at the positions given in the integration notes. As built
  (``flow/scripts/tislit_srx_pdn.tcl``): M1 and M2 rails, M5 straps of 0.12 um every 5.4 um and M6 straps of
  0.288 um every 5.76 um in the band and channels, as in the partition, with one M6 pair along the strip of lane
  buffers below the partitions; no top power on M4 to M6 over a partition or within 0.5 um south of it, where
  the lane nets reach their pins; M7 straps of 0.544 um every 5.4 um
  over the whole die, crossing every partition M6 supply pin; M8 straps of 1.6 um every 5 um; and M9 straps of
  1.6 um on a third of the bump pitch (13.332 um), with VSS 6.67 um east of VDD, so that every bump column of
  either rail has a strap of its own rail under it. The M9 straps are the block's supply pins. On the 40 um
  pitch alone (M7 at 10.8 um) route_2's placed database read 14.8% of drop on VDD with the partitions' power;
  this grid read 2.7% (VDD) and 3.9% (VSS) with it and 0.7% and 0.8% without it (``runs/tislit_srx_route_2.rst``,
  Grid). ``signoff`` reads 2.74% (VDD) and 3.93% (VSS) on route_3,
  and the project's script 0.816% and 1.057%; the difference is in how a partition's current is drawn (see
  Targets).
* Macro power for the IR analysis is 2 mW per 32x46 macro and 4 mW per 64x64 or 128x64 macro, 20 mW per
  partition and 112 mW in all.

Test
----

``shift`` is the only test mode. After synthesis the flops are swapped for the kit's ``SDFH`` and ``SDFL`` scan
flops. Their output is QN, so the chains invert. The chains are stitched by placement.

* Each partition has 8 chains, with lockup latches between domains. In RTL its ``scan_out`` is tied 0. Chain 0
  holds the 710 falling-edge flops alone and chains 1 to 7 share the rising-edge ones, because a rising flop
  followed by a falling one on one clock would load the same bit into both, and the top runs chains in series.
  A ``DLLx1`` latch stands before a rising-edge flop and a ``DHLx1`` before a falling-edge one, on the clock of
  the flop before it. No chain ends on, or enters a latch from, a synchronizer's first stage.
* The 34 flops with an asynchronous reset (the reset synchronizers and the lane reset chains) have no scan twin
  and stay off the chains.
* The top runs chain i of every partition in series, ``scan_in[i]`` to ``u_port0``, ``u_port1``, ``u_port2``,
  ``u_port3`` and ``scan_out[i]`` for i = 0 to 7, with a lockup latch at each partition boundary. These 32
  latches are part of the top's RTL (``srx_scan_lockup``, one instance behind each partition), so that
  stitching never rewires a partition pin. They run on the core clock root. Chain 0's latches between
  partitions are ``DHLx1``, because chain 0 holds falling-edge flops, and all others, including the eight ahead
  of ``scan_out``, are ``DLLx1``. The top's own chains 8 to 11 are inserted after synthesis, and
  ``scan_out[11:8]`` is tied 0 in RTL.
* Clock gates, where used, are the kit's ``ICG`` cells behind a wrapper, with the test enable on ``scan_en``.

``scripts/scan_shift.sh`` simulates a shift through every chain of a netlist (Verilator, with cell models made
from the kit's Liberty at run time). It traces each chain in the database for its length and inversion and
fails on any wrong bit. ``make scan-shift-srx_port`` and ``make scan-shift-tislit_srx`` run it on the final
netlists.

The layout flow reads the ``func`` SDC with ``scan_mode`` and ``scan_en`` free and, once the tree is built,
with ``scan_clk`` defined beside the functional clocks. Repair then sees the scan enable nets and fixes hold
in shift on the chains, across domains and at the bypassed resets. Setup paths from the static test inputs
are false there. Sign-off reads the SDC of each mode with its case analysis.

Size
----

The plan sized the partition at 24,200 synthesized cells. The first ORFS synthesis of ``srx_port``, recorded in
``runs/srx_port_first_place.rst``, gave 51,712 cells, 6,730 of them flops.

.. list-table::
   :header-rows: 1

   * - unit, per partition
     - plan (cells)
     - first synthesis (cells)
   * - 8 lane front ends and write sides
     - 8,800
     - 13,700
   * - 8 lane read sides
     - 3,500 with deskew and lane resets
     - 2,344
   * - crossbar and gearbox (``u_remap``)
     - 3,000
     - 5,914
   * - Reed-Solomon decoder with its buffer
     - 6,200
     - 15,300
   * - header, CRC-32, output (``u_packet``)
     - 1,800
     - 4,590
   * - registers (``u_regs``)
     - 900 with health events and clocks
     - 2,153
   * - rest (deskew, lane resets, lane buffer wrappers, health outputs, clock and reset cells)
     -
     - 7,711
   * - synthesized total
     - 24,200
     - 51,712
   * - after placement and repair, before scan, tree and hold repair
     - 26,600 placed in all
     - 48,507

The top's own logic, outside the four partitions, synthesizes to 46,039 cells and is placed and routed as
54,333 in route_7 of the top (its ``signoff`` run in ``make signoff``, ``runs/tislit_srx_route_7.rst``; 54,245
in route_6, 54,230 in route_5 and 51,878 in route_4, before
the global routes split wide nets and repaired slew and setup with more margin), against the plan's 17,100
(merger 3,000, FIFO control and packing 3,600, descriptor FIFOs 1,500, stream pipelines 1,500, register block
3,000, lane-health monitor 4,300, clocks and resets 200). The statement estimates 24,000 per partition and
16,000 for the top.

We keep ``SYMBOLS_PER_CYCLE`` at 8 although both levels are about twice their estimate. At P = 4 the decoder
could reach at most 4.5 GB/s (4 symbols per cycle at 1.125 GHz). That is exactly the least decoder rate accepted,
and the efficiency bar of 0.95 does not lower it, so any bubble would miss the goal. P = 16 would need a second
codeword buffer. The srx_port bench run ``test=saturate`` measures 7.857 symbols per cycle at P = 8 (8.84 GB/s,
efficiency 0.98). The planned sizes are corrected here, and nothing is padded or cut.

Targets
-------

The targets of Statement of work: Tislit-SRX, section 4, hold at SS, 0.63 V, 100 C with OCV, with hold also at
FF, in both modes.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - checked by
   * - core clock insertion through the hierarchy
     - 600 ps or less
     - hierarchy clock script
   * - core clock skew through the hierarchy
     - 100 ps or less
     - hierarchy clock script
   * - lane clock insertion
     - 350 ps or less
     - hierarchy clock script
   * - lane clock skew
     - 80 ps or less
     - hierarchy clock script
   * - Gray bus bit-to-bit arrival spread
     - 300 ps or less
     - Gray-bus script
   * - Gray bus delay
     - 889 ps or less
     - Gray-bus script, ``signoff`` timing
   * - sync detect to first aligned row
     - 7 core cycles or fewer
     - deskew-latency script
   * - SLVT cells
     - 35% or less
     - SLVT script
   * - starting utilization of partitions
     - 52%
     - floorplan check in CI
   * - top channels
     - 12 um or less
     - floorplan check in CI
   * - static IR drop per rail
     - 3% or less (0.8% partition, 2.2% top)
     - ``signoff`` IR at both levels

Every script in the table is built and is run by ``make signoff`` on the final databases of both levels
(``mk/targets.mk``). CI runs the floorplan check on the partition's global placement. The measured figures,
with the run that made each, are in the README and in ``runs/``.

We read two of the targets as follows.

* Core skew through the hierarchy is taken over the registers' clock pins at their active edge, in the flat
  netlist of both levels, the way the port budgets count registers. The top's ``clk_reg`` divider is no sink
  of the core tree: its output is the root of ``clk_reg``, so it is clocked early, from the trunk nodes, by the
  length of the ``clk_reg`` tree, and its arrival belongs to that clock's insertion.
* The Gray-bus spread is taken over the bits' arrivals at the first synchronizer stage, counted from the launch
  clock's source with the launch clock latency included. The Gray-bus delay is counted from the launch clock
  pin, as ``set_max_delay -ignore_clock_latency`` counts it.

The static drop of the top is analysed with each partition's power drawn along its M6 supply pins, as the
partition's own M5 straps draw it every 2.7 um. ``signoff`` draws a hardened block's power at the middle of each
of its supply pin shapes instead, which puts each partition's current on one column of the top's grid.
