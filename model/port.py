import line_code
import packet
import reed_solomon

LANES = 8
LANE_CODES = {0: 1, 1: 2, 2: 4, 3: 8}
REALIGN_COUNT = 3

SYNC = "sync"
START = "start"
END = "end"
DATA = "data"
FLUSH = "flush"

CONTROL_KINDS = {line_code.K28_5: SYNC, line_code.K27_7: START, line_code.K29_7: END}


def map_lanes(lane_map, count):
    return [(lane_map >> (3 * j)) & 7 for j in range(count)]


def map_value(lanes):
    return sum(lane << (3 * j) for j, lane in enumerate(lanes))


# LANE FRONT END
class LaneWord:
    __slots__ = ("bytes", "k", "code_error", "disparity_error", "sync", "realign")

    def __init__(self, symbols, realign):
        self.bytes = [symbol.byte for symbol in symbols]
        self.k = [symbol.is_k for symbol in symbols]
        control = symbols[0].is_k and symbols[0].byte in CONTROL_KINDS
        # a K byte other than K23.7 outside a control word is a code error
        self.code_error = [symbol.code_error or (symbol.is_k and symbol.byte != line_code.K23_7 and not control)
                           for symbol in symbols]
        self.disparity_error = [symbol.disparity_error for symbol in symbols]
        self.sync = self.k[0] and self.bytes[0] == line_code.K28_5
        self.realign = realign


class LaneStatistics:
    def __init__(self):
        self.alignments = 0
        self.realignments = 0
        self.code_errors = 0
        self.disparity_errors = 0
        self.dropped_symbols = 0


def lane_words(cycles, statistics=None):
    """cycles: (valid, data[19:0]) per lane clock. Returns the words written to the buffer."""
    statistics = statistics or LaneStatistics()
    bits = []
    for valid, data in cycles:
        if valid:
            bits.extend((data >> position) & 1 for position in range(20))

    decoder = line_code.Decoder()
    words = []
    pending = []
    next_symbol = None
    candidate_offset = None
    candidate_count = 0
    flag_next = False

    for position in range(len(bits) - 9):
        if line_code.is_comma_at(bits, position):
            if next_symbol is None:
                next_symbol = position
                decoder.disparity = 1 if bits[position] else -1
                statistics.alignments += 1
            elif (position - next_symbol) % 10 == 0:
                candidate_count = 0
            else:
                offset = position % 10
                if offset == candidate_offset:
                    candidate_count += 1
                else:
                    candidate_offset = offset
                    candidate_count = 1
                if candidate_count == REALIGN_COUNT:
                    next_symbol = position
                    decoder.disparity = 1 if bits[position] else -1
                    candidate_count = 0
                    flag_next = True
                    statistics.realignments += 1

        if position != next_symbol:
            continue
        next_symbol += 10
        code = 0
        for offset in range(10):
            code |= bits[position + offset] << offset
        symbol = decoder.decode(code)
        statistics.code_errors += symbol.code_error
        statistics.disparity_errors += symbol.disparity_error

        # re-phase on K28.5 so that it opens a word
        if symbol.is_k and symbol.byte == line_code.K28_5 and pending:
            statistics.dropped_symbols += len(pending)
            pending = []
        pending.append(symbol)
        if len(pending) == 4:
            words.append(LaneWord(pending, flag_next))
            flag_next = False
            pending = []
    return words


# DESKEW, CROSSBAR AND GEARBOX
class Row:
    __slots__ = ("kind", "symbols", "mismatch")

    def __init__(self, kind, symbols=(), mismatch=False):
        self.kind = kind
        self.symbols = list(symbols)  # valid stream symbols in order
        self.mismatch = mismatch


def word_kind(word):
    if word.k[0]:
        return CONTROL_KINDS.get(word.bytes[0], DATA)
    return DATA


def next_sync(words, head):
    while head < len(words) and not words[head].sync:
        head += 1
    return head


def aligned_rows(words_by_lane, lane_count, lane_map, statistics):
    """Common reads of the active lanes, turned into decoder rows."""
    active = [words_by_lane[lane] for lane in map_lanes(lane_map, lane_count)]
    heads = [0] * lane_count
    rows = []
    searching = True

    while True:
        if searching:
            for j, words in enumerate(active):
                while heads[j] < len(words) and not words[heads[j]].sync:
                    heads[j] += 1
            searching = False
        if any(heads[j] >= len(active[j]) for j in range(lane_count)):
            break

        read = [active[j][heads[j]] for j in range(lane_count)]
        heads = [head + 1 for head in heads]
        syncs = [word.sync for word in read]
        if any(syncs) and not all(syncs):
            # The lanes that carried the sync word search on from the next word. Each
            # other lane passes over the next sync word it finds, its copy of the one in
            # the failed read, when fewer than 31 words come before it and the
            # lowest-numbered lane that carried the sync word reads more words than that
            # before its next one.
            statistics["deskew_errors"] += 1
            rows.append(Row(FLUSH))
            ahead = [next_sync(active[j], heads[j]) for j in range(lane_count)]
            physical = map_lanes(lane_map, lane_count)
            first = min((physical[j], j) for j in range(lane_count) if syncs[j])[1]
            reference = ahead[first] - heads[first]
            for j in range(lane_count):
                plain = ahead[j] - heads[j]
                if not syncs[j] and plain < 31 and reference > plain:
                    heads[j] = ahead[j] + 1
            searching = True
            continue

        for lane, word in zip(map_lanes(lane_map, lane_count), read):
            statistics["code_events"][lane] += any(word.code_error)
            statistics["disparity_events"][lane] += any(word.disparity_error)
            statistics["realign_events"][lane] += word.realign

        kinds = [word_kind(word) for word in read]
        controls = [kind for kind in kinds if kind != DATA]
        if controls:
            rows.append(Row(controls[0], mismatch=len(set(kinds)) > 1))
            continue

        symbols = []
        for b in range(4):
            for word in read:
                if word.k[b] and word.bytes[b] == line_code.K23_7:
                    continue
                symbols.append(word.bytes[b])
        rows.append(Row(DATA, symbols))
    return rows


# DECODER AND PACKET CHECKS
class ReceivedPacket:
    def __init__(self, data, error, header_error=False, crc_error=False, uncorrectable=0, corrected=0):
        self.data = data
        self.error = error
        self.header_error = header_error
        self.crc_error = crc_error
        self.uncorrectable = uncorrectable
        self.corrected = corrected


class PacketDecoder:
    def __init__(self, cw_length):
        self.cw_length = max(reed_solomon.MIN_LENGTH, min(reed_solomon.MAX_LENGTH, cw_length))
        self.packets = []
        self.open = False
        self.unseen_uncorrectable = 0  # codewords of packets with no byte for out_

    def begin(self):
        self.open = True
        self.symbols = []
        self.info = []
        self.corrected = 0
        self.uncorrectable = 0

    def decode_codeword(self, word):
        result = reed_solomon.decode(word)
        self.corrected += result.corrected
        self.uncorrectable += result.uncorrectable
        self.info.extend(reed_solomon.info_of(result.word))

    def close_early(self):
        self.open = False
        if not self.info:
            self.unseen_uncorrectable += self.uncorrectable
            return
        data = self.info[:4] + self.info[packet.HEADER_BYTES:]
        self.packets.append(ReceivedPacket(data, True, uncorrectable=self.uncorrectable, corrected=self.corrected))

    def finish(self):
        if self.symbols:
            if len(self.symbols) > reed_solomon.PARITY:
                self.decode_codeword(self.symbols)
            else:
                self.uncorrectable += 1
        info = self.info
        if not info:
            self.unseen_uncorrectable += self.uncorrectable
        elif len(info) < packet.HEADER_BYTES + packet.TRAILER_BYTES + 1:
            crc_error = not packet.residue_good(info)
            self.packets.append(ReceivedPacket(info[:4], True, True, crc_error, self.uncorrectable, self.corrected))
        else:
            header_error = not packet.header_good(info)
            crc_error = not packet.payload_good(info)
            error = header_error or crc_error or self.uncorrectable > 0
            self.packets.append(ReceivedPacket(packet.delivered_bytes(info), error, header_error, crc_error,
                                               self.uncorrectable, self.corrected))
        self.open = False

    def row(self, row):
        if row.kind == FLUSH:
            if self.open:
                self.close_early()
        elif row.kind == START:
            if self.open:
                self.close_early()
            self.begin()
        elif row.kind == END:
            if self.open:
                self.finish()
        elif row.kind == DATA and self.open:
            self.symbols.extend(row.symbols)
            while len(self.symbols) >= self.cw_length:
                self.decode_codeword(self.symbols[:self.cw_length])
                self.symbols = self.symbols[self.cw_length:]


# PORT
class PortResult:
    def __init__(self, packets, lane_statistics, statistics):
        self.packets = packets
        self.lane_statistics = lane_statistics
        self.statistics = statistics

    def counters(self):
        """Values of the port's counting registers after the run."""
        return {
            "CORRECTED": sum(p.corrected for p in self.packets),
            "UNCORRECTABLE": sum(p.uncorrectable for p in self.packets) + self.statistics["unseen_uncorrectable"],
            "HEADER_ERRORS": sum(p.header_error for p in self.packets),
            "CRC_ERRORS": sum(p.crc_error for p in self.packets),
            "PACKETS": len(self.packets),
            "DESKEW_ERRORS": self.statistics["deskew_errors"],
        }


def receive(lane_cycles, lane_code, lane_map, cw_length):
    """lane_cycles: eight lists of (valid, data). Returns the packets delivered on out_.

    Lanes are followed word by word, without time, so buffer overflow, no-word
    events and the deskew hold timeout are not modelled. Every case must keep
    the skew under 28 words and the buffers from filling."""
    lane_count = LANE_CODES[lane_code]
    lane_statistics = [LaneStatistics() for _ in range(LANES)]
    words = [lane_words(cycles, statistics) for cycles, statistics in zip(lane_cycles, lane_statistics)]
    statistics = {"deskew_errors": 0, "code_events": [0] * LANES, "disparity_events": [0] * LANES,
                  "realign_events": [0] * LANES}
    rows = aligned_rows(words, lane_count, lane_map, statistics)

    decoder = PacketDecoder(cw_length)
    for row in rows:
        decoder.row(row)
    statistics["unseen_uncorrectable"] = decoder.unseen_uncorrectable
    return PortResult(decoder.packets, lane_statistics, statistics)
