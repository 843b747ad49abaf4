#!/usr/bin/env python3
# Durance-RXE reference model

import argparse
import os
import sys

POSITIONS_DEFAULT = 256
STREAMS = 64
LINKS = 16
COUNTERS = 4
COUNT_BITS = 64

MARKER = b"RX"
MAX_COMPRESSED = 12288
MAX_UNCOMPRESSED = 8192

STATUS_OK = 0
STATUS_HEADER = 1
STATUS_FRAMING = 2
STATUS_DECODE = 3
STATUS_NOT_OPEN = 4

FORMAT_SNAPPY = 0
FORMAT_LZ4 = 1

FLAG_LZ4 = 1
FLAG_OPEN = 2
FLAG_CLOSE = 4

NODE_TOP = 0
NODE_BROADCAST = 15

ACCESS_OK = 0
ACCESS_REFUSED = 1
ACCESS_NO_REGISTER = 3


class ModelError(Exception):
    pass


# Decoders

class _Cut(Exception):
    """Available bytes ran out before the compressed length."""


class _End(Exception):
    """The compressed bytes ended inside an element."""


class _Error(Exception):
    pass


class DecodeResult:
    def __init__(self):
        self.output = bytearray()
        self.status = STATUS_OK
        self.cut = False
        self.error_at = None
        self.error_end = None
        self.reason = ""
        self.ambiguous = None

    def __repr__(self):
        return ("DecodeResult(bytes=%d status=%d cut=%s reason=%r ambiguous=%r)"
                % (len(self.output), self.status, self.cut, self.reason, self.ambiguous))


class _Reader:
    def __init__(self, data, length):
        self.data = data
        self.length = length
        self.pos = 0

    def at_end(self):
        if self.pos >= self.length:
            return True
        if self.pos >= len(self.data):
            raise _Cut()
        return False

    def read(self):
        if self.at_end():
            raise _End()
        value = self.data[self.pos]
        self.pos += 1
        return value


class _Decoder:
    def __init__(self, data, compressed_length, uncompressed_length):
        self.reader = _Reader(data, compressed_length)
        self.limit = uncompressed_length
        self.result = DecodeResult()
        self.out = self.result.output

    def fail(self, reason):
        raise _Error(reason)

    def check_room(self, length, what):
        room = self.limit - len(self.out)
        if length > room:
            # A decoder may emit part of the element before it stops, so only
            # an element that starts with no room left has one defined outcome.
            if room > 0:
                self.result.ambiguous = "%s of %d bytes with %d bytes of room" % (what, length, room)
            self.fail("output exceeds the uncompressed length")

    def literal(self, length):
        self.check_room(length, "literal")

        # A literal longer than the compressed bytes left fails whole, and its
        # error shows at its length field or at the last compressed byte.
        left = self.reader.length - self.reader.pos
        if length > left:
            self.result.error_end = self.reader.length - 1
            raise _End()
        for _ in range(length):
            self.out.append(self.reader.read())

    def copy(self, offset, length):
        if offset == 0 or offset > len(self.out):
            self.fail("copy offset %d with %d bytes decoded" % (offset, len(self.out)))
        self.check_room(length, "copy")
        start = len(self.out) - offset
        for index in range(length):
            self.out.append(self.out[start + index])

    def finish_ok(self):
        if len(self.out) != self.limit:
            self.fail("compressed bytes end at %d of %d output bytes" % (len(self.out), self.limit))

    def run(self, body):
        try:
            body()
        except _Cut:
            self.result.cut = True
        except _End:
            self.result.status = STATUS_DECODE
            self.result.reason = "compressed bytes end inside an element"
            self.result.error_at = self.reader.pos - 1
        except _Error as error:
            self.result.status = STATUS_DECODE
            self.result.reason = str(error)
            self.result.error_at = self.reader.pos - 1
        return self.result


def decode_snappy(data, compressed_length, uncompressed_length):
    decoder = _Decoder(data, compressed_length, uncompressed_length)
    read = decoder.reader.read

    def body():
        value = 0
        for index in range(3):
            byte = read()
            value |= (byte & 0x7F) << (7 * index)
            if not byte & 0x80:
                break
        else:
            decoder.fail("varint longer than three bytes")
        if value != uncompressed_length:
            decoder.fail("varint %d against header length %d" % (value, uncompressed_length))

        while not decoder.reader.at_end():
            tag = read()
            kind = tag & 3
            if kind == 0:
                length = tag >> 2
                if length >= 60:
                    extra = length - 59
                    length = 0
                    for index in range(extra):
                        length |= read() << (8 * index)
                decoder.literal(length + 1)
                continue
            if kind == 1:
                length = ((tag >> 2) & 7) + 4
                offset = ((tag >> 5) << 8) | read()
            elif kind == 2:
                length = (tag >> 2) + 1
                offset = read()
                offset |= read() << 8
            else:
                length = (tag >> 2) + 1
                offset = 0
                for index in range(4):
                    offset |= read() << (8 * index)
            decoder.copy(offset, length)
        decoder.finish_ok()

    return decoder.run(body)


def decode_lz4(data, compressed_length, uncompressed_length):
    decoder = _Decoder(data, compressed_length, uncompressed_length)
    read = decoder.reader.read

    def extend(length):
        if length == 15:
            while True:
                byte = read()
                length += byte
                if byte != 255:
                    break
        return length

    def body():
        while True:
            if decoder.reader.at_end():
                decoder.fail("compressed bytes end after a match part")
            token = read()
            decoder.literal(extend(token >> 4))
            if decoder.reader.at_end():
                decoder.finish_ok()
                return
            offset = read()
            offset |= read() << 8
            length = extend(token & 15) + 4
            decoder.copy(offset, length)

    return decoder.run(body)


def decode(fmt, data, compressed_length, uncompressed_length):
    if fmt == FORMAT_LZ4:
        return decode_lz4(data, compressed_length, uncompressed_length)
    return decode_snappy(data, compressed_length, uncompressed_length)


# Unit header

class Header:
    def __init__(self, raw, keep=0xFFFF):
        self.raw = bytes(raw)
        self.keep = keep
        self.flags = raw[2]
        self.stream = raw[3] & 0x3F
        self.compressed_length = raw[4] | raw[5] << 8
        self.uncompressed_length = raw[6] | raw[7] << 8
        self.tag = raw[8] | raw[9] << 8
        self.format = self.flags & FLAG_LZ4
        self.open = bool(self.flags & FLAG_OPEN)
        self.close = bool(self.flags & FLAG_CLOSE)

    def problems(self):
        raw = self.raw
        found = []
        if self.keep != 0xFFFF:
            found.append("tkeep")
        if raw[0:2] != MARKER:
            found.append("marker")
        if raw[2] & 0xF8:
            found.append("flags reserved bits")
        if raw[3] & 0xC0:
            found.append("stream reserved bits")
        if not 1 <= self.compressed_length <= MAX_COMPRESSED:
            found.append("compressed length")
        if not 1 <= self.uncompressed_length <= MAX_UNCOMPRESSED:
            found.append("uncompressed length")
        if any(raw[10:14]):
            found.append("reserved bytes")
        if check_code(raw) != (raw[14] | raw[15] << 8):
            found.append("check code")
        return found


def check_code(raw):
    code = 0
    for index in range(0, 14, 2):
        code ^= raw[index] | raw[index + 1] << 8
    return code


def make_header(fmt, stream, compressed_length, uncompressed_length, tag,
                open_flag=False, close_flag=False):
    flags = (FLAG_LZ4 if fmt == FORMAT_LZ4 else 0)
    flags |= FLAG_OPEN if open_flag else 0
    flags |= FLAG_CLOSE if close_flag else 0
    raw = bytearray(16)
    raw[0:2] = MARKER
    raw[2] = flags
    raw[3] = stream
    raw[4:6] = compressed_length.to_bytes(2, "little")
    raw[6:8] = uncompressed_length.to_bytes(2, "little")
    raw[8:10] = tag.to_bytes(2, "little")
    raw[14:16] = check_code(raw).to_bytes(2, "little")
    return raw


# Records

def match_record(stream, tag, offset, position):
    return (1 << 62) | (stream << 56) | (tag << 40) | (offset << 27) | (position << 18)


def status_record(stream, tag, scanned, status):
    return (2 << 62) | (stream << 56) | (tag << 40) | (scanned << 26) | (status << 22)


def describe_record(record):
    kind = record >> 62
    stream = (record >> 56) & 0x3F
    tag = (record >> 40) & 0xFFFF
    if kind == 1:
        return "match  stream %2d tag %04x offset %4d position %3d" % (
            stream, tag, (record >> 27) & 0x1FFF, (record >> 18) & 0x1FF)
    if kind == 2:
        return "status stream %2d tag %04x bytes %4d status %d cycles %d" % (
            stream, tag, (record >> 26) & 0x3FFF, (record >> 22) & 0xF, record & 0x3FFFFF)
    return "bad kind %016x" % record


# Engine configuration

class Counter:
    def __init__(self):
        self.source = 0
        self.from_start = False
        self.class_position = 0
        self.enable = False
        self.low = 0
        self.high = 0

    def set_a(self, data):
        self.source = data & 0x1FF
        self.from_start = bool(data >> 9 & 1)
        self.class_position = data >> 16 & 0x1FF
        self.enable = bool(data >> 31 & 1)

    def set_b(self, data):
        self.low = data & 0x3F
        self.high = data >> 8 & 0x3F

    def get_a(self):
        return (self.source | self.from_start << 9 | self.class_position << 16
                | self.enable << 31)

    def get_b(self):
        return self.low | self.high << 8


class EngineConfig:
    def __init__(self, positions=POSITIONS_DEFAULT):
        self.positions = positions
        self.run = False
        self.position = [0] * positions
        self.link = [0] * LINKS
        self.counters = [Counter() for _ in range(COUNTERS)]
        self.mask = [[None] * 256 for _ in range(positions // 64)]
        self.mask_hold = None
        self.protected_writes = 0
        self._compiled = None

    def write(self, address, data):
        if address == 0x0000:
            self.run = bool(data & 1)
            return ACCESS_OK
        if 0x0001 <= address <= 0x0004:
            return ACCESS_NO_REGISTER
        protected = (0x0200 <= address <= 0x05FF) or (0x1000 <= address < 0x1000 + 0x200 * len(self.mask))
        if not protected:
            return ACCESS_NO_REGISTER
        if 0x0300 <= address <= 0x03FF and address - 0x0300 >= 2 * COUNTERS:
            return ACCESS_NO_REGISTER
        if self.run:
            return ACCESS_REFUSED
        self.protected_writes += 1
        self._compiled = None
        if address >= 0x0400 and address < 0x0600:
            index = address - 0x0400
            if index < self.positions:
                self.position[index] = data & 0xFF
        elif address < 0x0300:
            index = address - 0x0200
            if index < LINKS:
                self.link[index] = data & 0x81FF01FF
        elif address < 0x0400:
            counter = self.counters[(address - 0x0300) >> 1]
            if address & 1:
                counter.set_b(data)
            else:
                counter.set_a(data)
        else:
            memory = (address - 0x1000) >> 9
            word = (address >> 1) & 0xFF
            if address & 1 and self.mask_hold is None:
                self.mask[memory][word] = None
            elif address & 1:
                self.mask[memory][word] = (data & 0xFFFFFFFF) << 32 | self.mask_hold
            else:
                self.mask_hold = data & 0xFFFFFFFF
        return ACCESS_OK

    def compiled(self):
        if self._compiled is None:
            self._compiled = Automaton(self)
        return self._compiled


# Automaton

class Automaton:
    def __init__(self, config):
        count = config.positions
        self.positions = count
        self.full = (1 << count) - 1
        self.shift = self.self_loop = self.start = self.accept = 0
        self.window = [0] * COUNTERS
        for index, value in enumerate(config.position):
            bit = 1 << index
            if value & 1:
                self.shift |= bit
            if value & 2:
                self.self_loop |= bit
            if value & 4:
                self.start |= bit
            if value & 8:
                self.accept |= bit
            for unit in range(COUNTERS):
                if value >> (4 + unit) & 1:
                    self.window[unit] |= bit

        self.links = []
        for value in config.link:
            source = value & 0x1FF
            destination = value >> 16 & 0x1FF
            if value >> 31 & 1 and source < count and destination < count:
                self.links.append((source, 1 << destination))

        self.classes = []
        unwritten = set()
        for byte in range(256):
            vector = 0
            for memory, words in enumerate(config.mask):
                word = words[byte]
                if word is None:
                    unwritten.add(memory)
                    word = 0
                vector |= word << (64 * memory)
            self.classes.append(vector)

        self.counters = []
        for unit, counter in enumerate(config.counters):
            if not counter.enable:
                continue
            keep = (1 << (counter.high + 1)) - 1
            window = 0
            if counter.low <= counter.high:
                window = keep & ~((1 << counter.low) - 1)
            source = counter.source if counter.source < count else None
            column = counter.class_position
            column_bit = 1 << column if column < count else 0
            self.counters.append((unit, counter.from_start, source, column_bit, keep, window))

        # Report masks that a used position relies on but that were never written.
        used = self.shift | self.self_loop | self.start | self.accept
        for vector in self.window:
            used |= vector
        for _, bit in self.links:
            used |= bit
        for _, _, _, column_bit, _, _ in self.counters:
            used |= column_bit
        self.unwritten_used = sorted(m for m in unwritten if (used >> (64 * m)) & ((1 << 64) - 1))

    def initial(self):
        return (0, (0,) * COUNTERS)

    def scan(self, state, data, report):
        """Scan bytes from state; report(offset, position) for each accepting position."""
        if self.unwritten_used:
            raise ModelError("mask memories %s are used but not fully written" % self.unwritten_used)
        active, counts = state
        counts = list(counts)
        shift, self_loop, start, accept = self.shift, self.self_loop, self.start, self.accept
        classes, links, counters, window = self.classes, self.links, self.counters, self.window
        full = self.full
        for offset, byte in enumerate(data):
            enable = ((active << 1) & shift) | (active & self_loop) | start
            for source, bit in links:
                if active >> source & 1:
                    enable |= bit
            mask = classes[byte]
            new_counts = [0] * len(counts)
            for unit, from_start, source, column_bit, keep, opening in counters:
                vector = counts[unit]
                if vector & opening:
                    enable |= window[unit]
                entry = 1 if from_start else (active >> source & 1 if source is not None else 0)
                if mask & column_bit:
                    new_counts[unit] = ((vector << 1) | entry) & keep
                else:
                    new_counts[unit] = 0
            counts = new_counts
            active = enable & mask & full
            hits = active & accept
            while hits:
                low = hits & -hits
                report(offset, low.bit_length() - 1)
                hits ^= low
        return (active, tuple(counts))


# Engine

class Unit:
    """One unit as the engine receives it from its station."""

    def __init__(self, header, verdict, payload, words):
        self.header = header
        self.verdict = verdict
        self.payload = payload
        self.words = words


class Engine:
    def __init__(self, number, positions=POSITIONS_DEFAULT):
        self.number = number
        self.config = EngineConfig(positions)
        self.reset()

    def reset(self):
        positions = self.config.positions
        self.config = EngineConfig(positions)
        self.valid = [False] * STREAMS
        self.saved = [None] * STREAMS
        self.records = []
        self.notes = []

    def write(self, address, data):
        before = self.config.protected_writes
        status = self.config.write(address, data)
        if self.config.protected_writes != before:
            self.valid = [False] * STREAMS
        return status

    def decode_unit(self, unit):
        header = unit.header
        length = header.compressed_length
        if unit.verdict != STATUS_FRAMING:
            result = decode(header.format, unit.payload, length, header.uncompressed_length)
            if result.cut:
                raise ModelError("payload shorter than its compressed length without a framing error")
            return result.output, result.status, result.ambiguous

        # Decode what arrived before the last word, then everything that
        # arrived, and accept only units where both give the same result.
        outcomes = []
        before_last = b"".join(unit.words[:-1])
        for data in (before_last, b"".join(unit.words)):
            result = decode(header.format, data, length, header.uncompressed_length)
            status = STATUS_FRAMING
            ambiguous = result.ambiguous
            if result.status == STATUS_DECODE and result.error_at < len(before_last):
                status = STATUS_DECODE
                if result.error_end is not None and result.error_end >= len(before_last):
                    ambiguous = "literal cut short with its length before the last word and the data's end in it"
            outcomes.append((bytes(result.output), status, ambiguous))
        ambiguous = outcomes[0][2] or outcomes[1][2]
        if outcomes[0][:2] != outcomes[1][:2]:
            ambiguous = "framing error outcome depends on the last word (%d or %d bytes, status %d or %d)" % (
                len(outcomes[0][0]), len(outcomes[1][0]), outcomes[0][1], outcomes[1][1])
        return outcomes[0][0], outcomes[0][1], ambiguous

    def process(self, unit):
        header = unit.header
        stream, tag = header.stream, header.tag
        emit = self.records.append

        # A header that fails its check names no stream to trust, so it ends
        # every stream of the engine.
        if unit.verdict == STATUS_HEADER:
            emit((1, status_record(stream, tag, 0, STATUS_HEADER)))
            self.valid = [False] * STREAMS
            self.saved = [None] * STREAMS
            return STATUS_HEADER
        if not header.open and not self.valid[stream]:
            emit((1, status_record(stream, tag, 0, STATUS_NOT_OPEN)))
            return STATUS_NOT_OPEN

        output, status, ambiguous = self.decode_unit(unit)
        if ambiguous:
            self.notes.append("unit tag %04x: %s" % (tag, ambiguous))

        automaton = self.config.compiled()
        state = automaton.initial() if header.open else self.saved[stream]

        def report(offset, position):
            emit((0, match_record(stream, tag, offset, position)))

        state = automaton.scan(state, output, report)
        emit((1, status_record(stream, tag, len(output), status)))

        # save after a good unit, and end the stream on a close or an error
        if status == STATUS_OK and not header.close:
            self.valid[stream] = True
            self.saved[stream] = state
        else:
            self.valid[stream] = False
            self.saved[stream] = None
        return status


# Top input stage

def keep_count(keep):
    return bin(keep).count("1")


def keep_allowed_last(keep):
    return keep != 0 and (keep & (keep + 1)) == 0


class InputStage:
    """Header and framing checks for one engine, over the beats of s_axis."""

    def __init__(self):
        self.header = None
        self.header_problems = None
        self.beats = []

    def beat(self, last, keep, data):
        if self.header is None:
            # a last beat with tkeep bits 15:8 clear gives one word, so the header's bytes 8 to 15 never arrive
            if last and keep >> 8 == 0:
                data = bytes(data[0:8]) + bytes(8)
            self.header = Header(data, keep)
            self.header_problems = self.header.problems()
            self.beats = []
        else:
            self.beats.append((keep, bytes(data)))
        if not last:
            return None
        unit = self.finish()
        self.header = None
        return unit

    def finish(self):
        header = self.header
        payload = bytearray()
        words = []
        keep_bad = False
        for index, (keep, data) in enumerate(self.beats):
            final = index == len(self.beats) - 1
            if final:
                keep_bad |= not keep_allowed_last(keep)
            else:
                keep_bad |= keep != 0xFFFF
            for byte in range(16):
                if keep >> byte & 1:
                    payload.append(data[byte])
            words.append(data[0:8])
            if not (final and (keep >> 8) == 0):
                words.append(data[8:16])
        if self.header_problems:
            verdict = STATUS_HEADER
        elif keep_bad or len(payload) != header.compressed_length:
            verdict = STATUS_FRAMING
        else:
            verdict = STATUS_OK
        return Unit(header, verdict, bytes(payload), words)


# Block

class Block:
    def __init__(self, positions=POSITIONS_DEFAULT):
        self.positions = positions
        self.engines = [Engine(number, positions) for number in range(8)]
        self.inputs = [InputStage() for _ in range(8)]
        self.verdicts = [[] for _ in range(8)]

    def core_reset(self):
        for engine in self.engines:
            engine.reset()
        self.inputs = [InputStage() for _ in range(8)]

    def configure(self, node, address, data):
        if node == NODE_TOP:
            return ACCESS_NO_REGISTER
        if node == NODE_BROADCAST:
            return max(engine.write(address, data) for engine in self.engines)
        if 1 <= node <= 8:
            return self.engines[node - 1].write(address, data)
        raise ModelError("no node %d" % node)

    def beat(self, dest, last, keep, data):
        unit = self.inputs[dest].beat(last, keep, data)
        if unit is None:
            return
        self.verdicts[dest].append(unit.verdict)
        engine = self.engines[dest]
        if not engine.config.run:
            raise ModelError("engine %d takes a unit without RUN" % dest)
        engine.process(unit)

    def pending(self):
        return [number for number, stage in enumerate(self.inputs) if stage.header is not None]

    def notes(self):
        found = []
        for engine in self.engines:
            for note in engine.notes:
                found.append("engine %d: %s" % (engine.number, note))
        return found


# Case files

def read_hex(path, width):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != width:
                raise ModelError("%s:%d: expected %d hex digits, found %r" % (path, number, width, text))
            lines.append(int(text, 16))
    return lines


def parse_config(value):
    return value >> 48 & 0xF, value >> 32 & 0xFFFF, value & 0xFFFFFFFF


def parse_beat(value):
    dest = value >> 148 & 0xF
    last = value >> 144 & 0xF
    keep = value >> 128 & 0xFFFF
    data = (value & ((1 << 128) - 1)).to_bytes(16, "little")
    return dest, last, keep, data


def format_config(node, address, data):
    return "%01x%04x%08x" % (node, address, data)


def format_beat(dest, last, keep, data):
    return "%01x%01x%04x%032x" % (dest, last, keep, int.from_bytes(bytes(data), "little"))


def format_record(engine, last, record):
    return "%01x%01x%016x" % (engine, last, record)


def phase_files(phase):
    suffix = "" if phase == 0 else "_%d" % phase
    return ("config%s.hex" % suffix, "beats%s.hex" % suffix, "expect%s.hex" % suffix)


def run_phase(block, config_lines, beat_lines):
    for node, address, data in config_lines:
        status = block.configure(node, address, data)
        if status != ACCESS_OK:
            raise ModelError("config write node %d address %04x gives status %d" % (node, address, status))
    for dest, last, keep, data in beat_lines:
        if dest > 7 or last > 1:
            raise ModelError("bad beat dest %d last %d" % (dest, last))
        block.beat(dest, last, keep, data)
    if block.pending():
        raise ModelError("units without tlast on engines %s" % block.pending())


def records_by_engine(block):
    return [list(engine.records) for engine in block.engines]


def mask_fill(positions):
    """Zero into every mask word, ahead of a case's own lines.

    The bench writes only the words of bytes that it scans, and the generator
    checks that the case's records do not depend on the others."""
    lines = []
    for memory in range(positions // 64):
        for byte in range(256):
            address = 0x1000 + 0x200 * memory + 2 * byte
            lines += [(NODE_BROADCAST, address, 0), (NODE_BROADCAST, address + 1, 0)]
    return lines


def check_case(folder, positions=POSITIONS_DEFAULT, verbose=False):
    counts = read_hex(os.path.join(folder, "counts.hex"), 8)
    if len(counts) % 3 or not counts:
        raise ModelError("%s: counts.hex holds %d lines" % (folder, len(counts)))
    block = Block(positions)
    problems = []
    for phase in range(len(counts) // 3):
        config_name, beats_name, expect_name = phase_files(phase)
        config = [parse_config(v) for v in read_hex(os.path.join(folder, config_name), 13)]
        beats = [parse_beat(v) for v in read_hex(os.path.join(folder, beats_name), 38)]
        expect = read_hex(os.path.join(folder, expect_name), 18)
        sizes = counts[3 * phase:3 * phase + 3]
        if sizes != [len(config), len(beats), len(expect)]:
            problems.append("phase %d: counts %s against files %s" % (phase, sizes, [len(config), len(beats), len(expect)]))
        if phase:
            block.core_reset()
        for engine in block.engines:
            engine.records = []
        run_phase(block, mask_fill(positions) + config, beats)
        expected = [[] for _ in range(8)]
        for value in expect:
            engine = value >> 68 & 0xF
            expected[engine].append((value >> 64 & 0xF, value & ((1 << 64) - 1)))
        for number, got in enumerate(records_by_engine(block)):
            if got != expected[number]:
                problems.append("phase %d engine %d: model gives %d records, file holds %d" % (
                    phase, number, len(got), len(expected[number])))
                for index, (mine, theirs) in enumerate(zip(got, expected[number])):
                    if mine != theirs:
                        problems.append("  first difference at record %d: model %s, file %s" % (
                            index, describe_record(mine[1]), describe_record(theirs[1])))
                        break
        problems.extend("phase %d %s" % (phase, note) for note in block.notes())
        if verbose:
            total = sum(len(r) for r in records_by_engine(block))
            print("  phase %d: %d config lines, %d beats, %d records" % (phase, len(config), len(beats), total))
    return problems


# Self-test

def selftest():
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
    import gen_cases
    return gen_cases.selftest()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Durance-RXE reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--positions", type=int, default=POSITIONS_DEFAULT, choices=(192, 256, 320))
    parser.add_argument("--show", action="store_true", help="print the records of each case")
    parser.add_argument("cases", nargs="*", help="case folders to recompute and compare")
    args = parser.parse_args(argv)

    failed = 0
    if args.selftest:
        failed += selftest()
    for folder in args.cases:
        if not os.path.isdir(folder):
            print("skipping %s, not a case folder" % folder)
            continue
        print("checking %s at POSITIONS=%d" % (folder, args.positions))
        try:
            problems = check_case(folder, args.positions, verbose=True)
        except (ModelError, OSError) as error:
            problems = [str(error)]
        for problem in problems:
            print("  " + problem)
        if args.show:
            for line in read_hex(os.path.join(folder, "expect.hex"), 18):
                print("  engine %d %s" % (line >> 68, describe_record(line & ((1 << 64) - 1))))
        print("  %s" % ("FAIL" if problems else "pass"))
        failed += bool(problems)
    if not args.selftest and not args.cases:
        parser.print_help()
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
