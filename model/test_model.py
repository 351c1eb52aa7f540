import filecmp
import os
import random
import sys
import tempfile
import types
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import line_code  # noqa: E402
import packet  # noqa: E402
import port  # noqa: E402
import reed_solomon as rs  # noqa: E402
import top  # noqa: E402

DATA_BYTES = [(byte, False) for byte in range(256)]
K_BYTES = [(byte, True) for byte in line_code.K_CODES]
SENT_K_BYTES = [(byte, True) for byte in line_code.K_CODES
                if byte not in (line_code.k_byte(28, 1), line_code.k_byte(28, 7))]


def code_text(symbol):
    text = "".join(str((symbol >> position) & 1) for position in range(10))
    return text[:6] + " " + text[6:]


def longest_run(bits):
    longest = run = 1
    for previous, current in zip(bits, bits[1:]):
        run = run + 1 if current == previous else 1
        longest = max(longest, run)
    return longest


# 8B/10B
class LineCodeTest(unittest.TestCase):
    def test_known_codes(self):
        known = [
            (0x00, False, -1, "100111 0100"), (0x00, False, 1, "011000 1011"),
            (0x4A, False, -1, "010101 0101"), (0xB5, False, -1, "101010 1010"),
            (0xF1, False, -1, "100011 0111"), (0xF1, False, 1, "100011 0001"),
            (0xEB, False, 1, "110100 1000"), (0xFF, False, -1, "101011 0001"),
            (line_code.K28_5, True, -1, "001111 1010"), (line_code.K28_5, True, 1, "110000 0101"),
            (line_code.K28_0, True, -1, "001111 0100"), (line_code.K28_2, True, 1, "110000 1010"),
            (line_code.K23_7, True, -1, "111010 1000"), (line_code.K27_7, True, 1, "001001 0111"),
            (line_code.K29_7, True, -1, "101110 1000"), (line_code.K30_7, True, 1, "100001 0111"),
        ]
        for byte, is_k, disparity, text in known:
            symbol, _ = line_code.encode_symbol(byte, is_k, disparity)
            self.assertEqual(code_text(symbol), text, "byte 0x%02x k %d rd %d" % (byte, is_k, disparity))

    def test_all_codes_both_disparities(self):
        for byte, is_k in DATA_BYTES + K_BYTES:
            for disparity in (-1, 1):
                symbol, after = line_code.encode_symbol(byte, is_k, disparity)
                balance = line_code.block_disparity(symbol, 10)
                self.assertIn(balance * disparity, (0, -2))
                self.assertEqual(after, disparity if balance == 0 else -disparity)
                self.assertLessEqual(longest_run(line_code.symbols_to_bits([symbol])), 5)

                decoder = line_code.Decoder(disparity)
                decoded = decoder.decode(symbol)
                self.assertEqual((decoded.byte, decoded.is_k), (byte, is_k))
                self.assertFalse(decoded.code_error or decoded.disparity_error)
                self.assertEqual(decoder.disparity, after)

    def test_table_size(self):
        self.assertEqual(len(line_code.K_CODES), 12)
        unbalanced = sum(1 for byte, is_k in DATA_BYTES + K_BYTES
                         if line_code.encode_symbol(byte, is_k, -1)[0] != line_code.encode_symbol(byte, is_k, 1)[0])
        self.assertEqual(len(line_code.DECODE_TABLE), 268 + unbalanced)

    def test_wrong_disparity_and_invalid_code(self):
        symbol, _ = line_code.encode_symbol(0x00, False, 1)
        self.assertTrue(line_code.Decoder(-1).decode(symbol).disparity_error)
        self.assertTrue(line_code.Decoder(-1).decode(0b1111111111).code_error)

    def test_invalid_code_sets_disparity_by_sub_blocks(self):
        decoder = line_code.Decoder(-1)
        self.assertTrue(decoder.decode(0b1111111111).code_error)
        self.assertEqual(decoder.disparity, 1)
        symbol, _ = line_code.encode_symbol(0x00, False, 1)
        self.assertFalse(decoder.decode(symbol).disparity_error)

        decoder = line_code.Decoder(1)
        self.assertTrue(decoder.decode(0b0000000000).code_error)
        self.assertEqual(decoder.disparity, -1)

    def test_dc_balance(self):
        rng = random.Random(1)
        encoder = line_code.Encoder()
        stream = [rng.choice(DATA_BYTES + SENT_K_BYTES) for _ in range(20000)]
        symbols = [encoder.encode(byte, is_k) for byte, is_k in stream]
        bits = line_code.symbols_to_bits(symbols)
        total = 0
        sums = []
        for bit in bits:
            total += 1 if bit else -1
            sums.append(total)
        self.assertLessEqual(max(sums) - min(sums), 6)
        self.assertTrue(all(sums[10 * k + 9] in (0, 2) for k in range(len(symbols))))
        self.assertLessEqual(longest_run(bits), 5)

    def test_commas_only_at_symbol_boundaries(self):
        sent = DATA_BYTES + SENT_K_BYTES
        for first_byte, first_k in sent:
            for disparity in (-1, 1):
                first, middle = line_code.encode_symbol(first_byte, first_k, disparity)
                for second_byte, second_k in sent:
                    second, _ = line_code.encode_symbol(second_byte, second_k, middle)
                    pair = first | second << 10
                    for position in range(1, 10):
                        window = (pair >> position) & line_code.COMMA_MASK
                        self.assertNotIn(window, line_code.COMMA_PATTERNS)
                has_comma = (first & line_code.COMMA_MASK) in line_code.COMMA_PATTERNS
                self.assertEqual(has_comma, first_k and first_byte == line_code.K28_5)

    def test_single_bit_false_comma(self):
        for x in range(32):
            first, after = line_code.encode_symbol(3 << 5 | x, False, 1)
            if first >> 6 != 0b1100:
                continue
            second, _ = line_code.encode_symbol(5 << 5 | 21, False, after)
            bits = line_code.symbols_to_bits([first, second ^ 0b10])
            self.assertEqual(line_code.comma_positions(bits), [6])
            return
        self.fail("no Dx.3 ends with 0011 at positive disparity")


# REED-SOLOMON
LENGTHS = (8, 9, 37, 255, 256)


def error_syndromes(errors, length):
    result = [0, 0, 0, 0]
    for index, value in errors:
        x = rs.locator(index, length)
        for j in range(4):
            result[j] ^= value if j == 0 else rs.mul(value, rs.EXP[(rs.LOG[x] * j) % 255] if x else 0)
    return result


class ReedSolomonTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(7)

    def codeword(self, length):
        return rs.encode([self.random.randrange(256) for _ in range(length - rs.PARITY)])

    def test_field(self):
        self.assertEqual(sorted(rs.EXP[:255]), list(range(1, 256)))
        self.assertEqual(rs.power(255), 1)
        for a in range(1, 256):
            self.assertEqual(rs.mul(rs.div(1, a), a), 1)
        self.assertEqual(rs.poly_eval(rs.EXTENSION_PARITY, 1), 1)
        for root in range(4):
            self.assertEqual(rs.poly_eval(rs.GENERATOR, rs.power(root)), 0)

    def test_random_codewords_have_zero_syndromes(self):
        for length in (5, 6) + LENGTHS:
            for _ in range(40):
                self.assertEqual(rs.syndromes(self.codeword(length)), [0, 0, 0, 0])

    def test_every_single_error(self):
        for length in LENGTHS:
            word = self.codeword(length)
            values = range(1, 256) if length < 64 else (1, 0x80, self.random.randrange(2, 256))
            for index in range(length):
                for value in values:
                    received = list(word)
                    received[index] ^= value
                    result = rs.decode(received)
                    self.assertEqual((result.word, result.corrected), (word, 1), (length, index, value))

    def test_every_double_error(self):
        for length in LENGTHS:
            word = self.codeword(length)
            for first in range(length):
                for second in range(first + 1, length):
                    errors = [(first, self.random.randrange(1, 256)), (second, self.random.randrange(1, 256))]
                    if length < 64:
                        received = list(word)
                        for index, value in errors:
                            received[index] ^= value
                        result = rs.decode(received)
                        self.assertEqual((result.word, result.corrected), (word, 2), (length, errors))
                    else:
                        found = rs.locate(error_syndromes(errors, length), length)
                        self.assertEqual(sorted(found or []), errors, (length, errors))

    def test_syndromes_are_linear(self):
        for length in (255, 256):
            word = self.codeword(length)
            for _ in range(200):
                errors = sorted(zip(self.random.sample(range(length), 2),
                                    [self.random.randrange(1, 256) for _ in range(2)]))
                received = list(word)
                for index, value in errors:
                    received[index] ^= value
                self.assertEqual(rs.syndromes(received), error_syndromes(errors, length))
                self.assertEqual(rs.decode(received).word, word)

    def test_three_errors(self):
        outcome = {}
        for length in LENGTHS:
            word = self.codeword(length)
            flagged = miscorrected = 0
            for _ in range(3000):
                received = list(word)
                for index in self.random.sample(range(length), 3):
                    received[index] ^= self.random.randrange(1, 256)
                result = rs.decode(received)
                if result.uncorrectable:
                    self.assertEqual(result.word, received)
                    flagged += 1
                else:
                    self.assertNotEqual(result.word, word)
                    self.assertEqual(rs.syndromes(result.word), [0, 0, 0, 0])
                    miscorrected += 1
            outcome[length] = (flagged, miscorrected)
        sys.stderr.write("\nthree errors, uncorrectable/miscorrected of 3000: %s\n" % " ".join(
            "n=%d %d/%d" % (length, *counts) for length, counts in outcome.items()))


# PACKET
class PacketTest(unittest.TestCase):
    def test_crc_check_values(self):
        check = list(b"123456789")
        self.assertEqual(packet.crc32_ieee(check), 0xCBF43926)
        self.assertEqual(packet.crc16_ccitt_false(check), 0x29B1)

    def test_info_layout(self):
        info = packet.info_bytes(0x05, 0x2C, 0x1234, [9, 8, 7])
        self.assertEqual(info[:4], [0x05, 0x2C, 0x34, 0x12])
        crc = packet.crc16_ccitt_false(info[:4])
        self.assertEqual(info[4:6], [crc >> 8, crc & 0xFF])
        crc = packet.crc32_ieee(info[:9])
        self.assertEqual(info[9:], [(crc >> (8 * i)) & 0xFF for i in range(4)])
        self.assertEqual(packet.delivered_bytes(info), [0x05, 0x2C, 0x34, 0x12, 9, 8, 7])

    def test_cut(self):
        info = list(range(100))
        self.assertEqual([len(piece) for piece in packet.cut(info, 37)], [33, 33, 33, 1])
        self.assertEqual([len(word) for word in packet.codewords(info, 37)], [37, 37, 37, 5])

    def test_striping(self):
        for lanes in (1, 2, 4, 8):
            transmitter = packet.Transmitter(lanes)
            transmitter.sync()
            info = packet.info_bytes(0, 0, 0, list(range(1, 60)))
            sent = transmitter.packet(info, 16)
            stream = [symbol for word in sent.codewords for symbol in word]
            self.assertEqual(transmitter.words[0][1], packet.START_WORD)
            self.assertEqual(transmitter.words[0][-1], packet.END_WORD)
            for index, value in enumerate(stream):
                lane, symbol = transmitter.lane_symbol(sent, index)
                word = transmitter.words[lane][symbol // 4]
                self.assertEqual(word[symbol % 4], (value, False))
            padding = [symbol for lane in transmitter.words for word in lane[2:-1] for symbol in word
                       if symbol == packet.PAD_SYMBOL]
            self.assertEqual(len(padding), -len(stream) % (4 * lanes))


# PORT
def lane_cycles(words, slip=0):
    codes = packet.encode_lane(words)
    return [(1, value) for value in packet.bus_words(codes, slip, (len(codes) * 10 - slip) // 20)]


class PortTest(unittest.TestCase):
    def test_round_trip_every_width(self):
        rng = random.Random(3)
        for lanes in (1, 2, 4, 8):
            physical = rng.sample(range(8), lanes)
            sensor = gen_cases.Sensor(rng.randrange(1000), physical, rng.choice((8, 37, 256)))
            sensor.transmitter.sync()
            for length in (1, 50, 333):
                sensor.transmitter.idle(1)
                sensor.send_random(length)
            case = gen_cases.Case(sensor).build()
            self.assertEqual([(p.data, p.error) for p in case.result.packets], sensor.intent)

    def test_realign_after_three_commas(self):
        words = [packet.IDLE_WORD] * 4 + [packet.SYNC_WORD] + [packet.IDLE_WORD] * 8
        bits = line_code.symbols_to_bits(packet.encode_lane(words))
        shifted = bits + [1] + bits[:-1]
        statistics = port.LaneStatistics()
        port.lane_words(self.bus(shifted), statistics)
        self.assertEqual(statistics.realignments, 0)

        shifted = bits + ([1] + bits[:-1]) * 3
        statistics = port.LaneStatistics()
        result = port.lane_words(self.bus(shifted), statistics)
        self.assertEqual(statistics.realignments, 1)
        self.assertTrue(any(word.realign and word.sync for word in result))

    def test_comma_at_current_offset_restarts_count(self):
        words = [packet.IDLE_WORD] * 4 + [packet.SYNC_WORD] + [packet.IDLE_WORD] * 8
        bits = line_code.symbols_to_bits(packet.encode_lane(words))
        slipped = [1] + bits[:-1]
        stream = bits + slipped * 2 + bits + slipped * 2
        statistics = port.LaneStatistics()
        port.lane_words(self.bus(stream), statistics)
        self.assertEqual(statistics.realignments, 0)

    def bus(self, bits):
        return [(1, sum(bits[20 * cycle + position] << position for position in range(20)))
                for cycle in range(len(bits) // 20)]

    def test_disparity_restarts_at_the_aligning_comma(self):
        encoder = line_code.Encoder(1)
        symbols = [encoder.encode(byte, is_k) for word in [packet.SYNC_WORD] + [packet.IDLE_WORD] * 8
                   for byte, is_k in word]
        bits = line_code.symbols_to_bits(symbols)
        statistics = port.LaneStatistics()
        words = port.lane_words(self.bus(bits), statistics)
        self.assertEqual((statistics.alignments, statistics.disparity_errors), (1, 0))
        self.assertTrue(words[0].sync)

    def test_k_byte_in_data_position_is_a_code_error(self):
        k = packet.k_symbol
        idle = packet.IDLE_WORD
        words = [packet.SYNC_WORD, (idle[0], k(line_code.K28_0), idle[2], idle[3]),
                 (k(line_code.K28_0), idle[1], idle[2], idle[3]), (idle[0], idle[1], idle[2], k(line_code.K30_7)),
                 (idle[0], k(line_code.K23_7), idle[2], idle[3]),
                 (k(line_code.K27_7), k(line_code.K28_2), k(line_code.K28_2), k(line_code.K27_7)), idle, idle]
        bits = line_code.symbols_to_bits(packet.encode_lane(words))
        flags = [word.code_error for word in port.lane_words(self.bus(bits))]
        self.assertEqual(flags[:6], [[False] * 4, [False, True, False, False], [True, False, False, False],
                                     [False, False, False, True], [False] * 4, [False] * 4])

    def decode_rows(self, streams, cw_length=256):
        decoder = port.PacketDecoder(cw_length)
        for stream in streams:
            decoder.row(port.Row(port.START))
            decoder.row(port.Row(port.DATA, stream))
            decoder.row(port.Row(port.END))
        result = port.PortResult(decoder.packets, [], {"deskew_errors": 0,
                                                       "unseen_uncorrectable": decoder.unseen_uncorrectable})
        return result.counters()

    def test_short_packet_counts_by_its_crc_residue(self):
        header = [0x04, 0x2C, 0x01, 0x00]
        body = header + [packet.crc16_ccitt_false(header) >> 8, packet.crc16_ccitt_false(header) & 0xFF]
        crc = packet.crc32_ieee(body)
        good = body + [(crc >> (8 * i)) & 0xFF for i in range(4)]
        bad = good[:9] + [good[9] ^ 0x01]
        counters = self.decode_rows([rs.encode(good), rs.encode(bad), rs.encode(good[:3])])
        self.assertEqual((counters["HEADER_ERRORS"], counters["CRC_ERRORS"], counters["PACKETS"]), (3, 2, 3))

    def test_packet_with_no_byte_is_not_delivered(self):
        counters = self.decode_rows([[0x11, 0x22, 0x33]])
        self.assertEqual((counters["UNCORRECTABLE"], counters["PACKETS"], counters["CRC_ERRORS"]), (1, 0, 0))

    def test_deskew_error_closes_packet(self):
        sensor = gen_cases.Sensor(5, (0, 1), 256)
        transmitter = sensor.transmitter
        transmitter.sync()
        transmitter.idle(2)
        sensor.send(sensor.info(sensor.payload(900)))
        transmitter.sync()
        transmitter.idle(2)
        # the port deskews again on the next sync word
        transmitter.sync()
        transmitter.idle(2)
        sensor.send(sensor.info(sensor.payload(20)))
        transmitter.idle(4)
        # lane 1 loses one word inside the first packet
        del transmitter.words[1][40]
        transmitter.words[1].append(packet.IDLE_WORD)
        cycles = [lane_cycles(transmitter.words[0]), lane_cycles(transmitter.words[1])] + [[]] * 6
        result = port.receive(cycles, 1, port.map_value((0, 1)), 256)
        self.assertEqual(result.counters()["DESKEW_ERRORS"], 1)
        self.assertEqual([p.error for p in result.packets], [True, False])

    @staticmethod
    def deskew_errors(lane0, lane1):
        def word(sync):
            kinds = [(line_code.K28_5, True)] + [(line_code.K28_0, True)] * 3 if sync else [(0x00, False)] * 4
            symbols = [types.SimpleNamespace(byte=byte, is_k=is_k, code_error=False, disparity_error=False)
                       for byte, is_k in kinds]
            return port.LaneWord(symbols, False)

        words = [[word(flag) for flag in lane0], [word(flag) for flag in lane1]] + [[]] * 6
        statistics = {"deskew_errors": 0, "code_events": [0] * 8, "disparity_events": [0] * 8,
                      "realign_events": [0] * 8}
        port.aligned_rows(words, 2, port.map_value((0, 1)), statistics)
        return statistics["deskew_errors"]

    @staticmethod
    def sync_intervals(lengths):
        words = []
        for length in lengths:
            words += [True] + [False] * (length - 1)
        return words

    def test_pass_over_after_slip(self):
        # lane 1 carries one word more before the second sync word: it passes over its copy of that one
        lane0 = self.sync_intervals([80, 90, 100, 110, 120])
        lane1 = self.sync_intervals([81, 90, 100, 110, 119])
        self.assertEqual(self.deskew_errors(lane0, lane1), 1)

    def test_no_pass_over_after_false_sync(self):
        # a false sync word on lane 1 at word 60 re-phases it, so its next sync word can come a word early: lane
        # 0 must not pass over the next sync code
        for lane1_sync in (79, 80):
            lane0 = self.sync_intervals([80, 90, 100, 110, 120])
            lane1 = self.sync_intervals([60, lane1_sync - 60, 90, 100, 110, 200 - lane1_sync])
            self.assertEqual(self.deskew_errors(lane0, lane1), 1, lane1_sync)

# TOP
class TopTest(unittest.TestCase):
    def test_beats(self):
        data = list(range(33))
        schedule = {cycle: beat for cycle, beat in enumerate(top.out_beats(data, True))}
        beats, _ = top.simulate([schedule, {}, {}, {}], lambda cycle: True, 20)
        self.assertEqual([(beat.keep, beat.last, beat.user) for beat in beats],
                         [(0xFFFFFFFF, False, 0), (0x1, True, 1)])

    def test_drop_keeps_reserve(self):
        packets = [([byte & 0xFF for byte in range(600)], False)] * 12
        schedule = top.line_rate_schedule(packets, 8)
        beats, merger = top.simulate([schedule, {}, {}, {}], lambda cycle: cycle > 500, 2000)
        delivered = top.packets_by_port(beats)[0]
        fifo = merger.fifos[0]
        whole = [entry for entry in delivered if not entry[2]]
        truncated = [entry for entry in delivered if entry[2]]
        self.assertGreater(fifo.dropped, 0)
        self.assertTrue(truncated)
        self.assertTrue(all(entry[0] == packets[0][0] for entry in whole))
        self.assertTrue(all(entry[0] == packets[0][0][:len(entry[0])] for entry in truncated))
        self.assertTrue(all(len(entry[0]) % top.ROW_BYTES == top.OUT_BYTES for entry in truncated))
        self.assertEqual(len(whole) + fifo.dropped, len(packets))


# VECTORS
class VectorTest(unittest.TestCase):
    def test_committed_vectors_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(folder, report=lambda line: None)
            for case in sorted(os.listdir(folder)):
                names = sorted(os.listdir(os.path.join(folder, case)))
                committed = os.path.join(gen_cases.CASES, case)
                match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, case), committed, names, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), case)


if __name__ == "__main__":
    unittest.main()
