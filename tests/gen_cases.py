#!/usr/bin/env python3
# Durance-RXE bench case generator

import argparse
import os
import random
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rxe_model as model  # noqa: E402

SNAPPY = model.FORMAT_SNAPPY
LZ4 = model.FORMAT_LZ4
CASES_DIR = os.path.join(ROOT, "tests", "cases")


# Match finder shared by both compressors

def find_elements(data, max_offset=65535, lz4_end=False, max_length=None, window=None):
    """Greedy LZ77 parse into ('lit', bytes) and ('copy', offset, length) elements."""
    size = len(data)
    table = {}
    elements = []
    literal_start = 0
    index = 0
    match_end_limit = size - 5 if lz4_end else size
    match_start_limit = size - 12 if lz4_end else size - 4
    while index <= match_start_limit:
        key = data[index:index + 4]
        best_length = 0
        best_offset = 0
        for candidate in reversed(table.get(key, [])[-16:]):
            offset = index - candidate
            if offset > max_offset or (window and offset > window):
                continue
            length = 4
            limit = match_end_limit - index
            if max_length:
                limit = min(limit, max_length)
            while length < limit and data[candidate + length] == data[index + length]:
                length += 1
            if length > best_length:
                best_length, best_offset = length, offset
        table.setdefault(key, []).append(index)
        if best_length >= 4 and index + best_length <= match_end_limit:
            if literal_start < index:
                elements.append(("lit", data[literal_start:index]))
            elements.append(("copy", best_offset, best_length))
            for skipped in range(index + 1, min(index + best_length, size - 3)):
                table.setdefault(data[skipped:skipped + 4], []).append(skipped)
            index += best_length
            literal_start = index
        else:
            index += 1
    if literal_start < size:
        elements.append(("lit", data[literal_start:]))
    return elements


def expand(elements):
    out = bytearray()
    for element in elements:
        if element[0] == "lit":
            out += element[1]
        elif element[0] == "copy":
            offset, length = element[1], element[2]
            for _ in range(length):
                out.append(out[-offset])
    return bytes(out)


# Snappy raw block

def snappy_varint(value):
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def snappy_literal(data, extra=None):
    length = len(data) - 1
    if extra is None:
        extra = 0 if length < 60 else (length.bit_length() + 7) // 8
    if extra == 0:
        assert length < 60
        return bytes([length << 2]) + bytes(data)
    return bytes([(59 + extra) << 2]) + length.to_bytes(extra, "little") + bytes(data)


def snappy_copy(offset, length, kind=None):
    out = bytearray()
    while length:
        if kind is None:
            chunk = min(length, 64)
            if 4 <= chunk <= 11 and offset < 2048:
                form = 1
            elif offset < 65536:
                form = 2
            else:
                form = 4
            # keep a short tail long enough for the one-byte form
            if length - chunk in (1, 2, 3) and chunk == 64 and form != 1:
                chunk = 60
        else:
            form = kind
            chunk = min(length, 11 if form == 1 else 64)
        if form == 1:
            assert 4 <= chunk <= 11 and offset < 2048
            out += bytes([((offset >> 8) << 5) | ((chunk - 4) << 2) | 1, offset & 0xFF])
        elif form == 2:
            out += bytes([((chunk - 1) << 2) | 2]) + offset.to_bytes(2, "little")
        else:
            out += bytes([((chunk - 1) << 2) | 3]) + offset.to_bytes(4, "little")
        length -= chunk
    return bytes(out)


def snappy_encode(elements, length=None, varint=None):
    """Serialize elements; ('raw', bytes) passes bytes through unchanged."""
    if length is None:
        length = len(expand(elements))
    out = bytearray(varint if varint is not None else snappy_varint(length))
    for element in elements:
        if element[0] == "lit":
            extra = element[2] if len(element) > 2 else None
            data = element[1]
            if extra is None:
                for start in range(0, len(data), 65536):
                    out += snappy_literal(data[start:start + 65536])
            else:
                out += snappy_literal(data, extra)
        elif element[0] == "copy":
            out += snappy_copy(element[1], element[2], element[3] if len(element) > 3 else None)
        else:
            out += element[1]
    return bytes(out)


def snappy_compress(data):
    return snappy_encode(find_elements(data), len(data))


# LZ4 block

def lz4_length_extension(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return bytes(out)


def lz4_sequence(literals, offset=None, length=None):
    literal_count = len(literals)
    match_code = 0 if offset is None else length - 4
    token = (min(literal_count, 15) << 4) | min(match_code, 15)
    out = bytearray([token])
    if literal_count >= 15:
        out += lz4_length_extension(literal_count - 15)
    out += literals
    if offset is not None:
        out += offset.to_bytes(2, "little")
        if match_code >= 15:
            out += lz4_length_extension(match_code - 15)
    return bytes(out)


def lz4_encode(elements, final=True):
    """Serialize elements as sequences; a trailing literal-only sequence ends the block."""
    out = bytearray()
    pending = bytearray()
    for element in elements:
        if element[0] == "lit":
            pending += element[1]
        elif element[0] == "copy":
            assert element[2] >= 4 and element[1] < 65536
            out += lz4_sequence(pending, element[1], element[2])
            pending = bytearray()
        else:
            assert not pending
            out += element[1]
    if final:
        out += lz4_sequence(pending)
    else:
        assert not pending
    return bytes(out)


def lz4_compress(data):
    return lz4_encode(find_elements(data, lz4_end=True))


def compress(fmt, data):
    return lz4_compress(data) if fmt == LZ4 else snappy_compress(data)


# Pattern compiler

class PatternError(Exception):
    pass


ALL_BYTES = frozenset(range(256))


class _Parser:
    def __init__(self, text):
        self.text = text
        self.pos = 0

    def peek(self):
        return self.text[self.pos] if self.pos < len(self.text) else None

    def take(self):
        if self.pos >= len(self.text):
            raise PatternError("pattern %r ends early" % self.text)
        char = self.text[self.pos]
        self.pos += 1
        return char

    def parse(self):
        node = self.alternation()
        if self.pos != len(self.text):
            raise PatternError("unexpected %r in %r" % (self.peek(), self.text))
        return node

    def alternation(self):
        branches = [self.sequence()]
        while self.peek() == "|":
            self.take()
            branches.append(self.sequence())
        return branches[0] if len(branches) == 1 else ("alt", branches)

    def sequence(self):
        items = []
        while self.peek() not in (None, "|", ")"):
            items.append(self.quantified())
        if not items:
            raise PatternError("empty branch in %r" % self.text)
        return items[0] if len(items) == 1 else ("cat", items)

    def quantified(self):
        node = self.atom()
        while True:
            char = self.peek()
            if char == "*":
                self.take()
                node = ("star", node)
            elif char == "+":
                self.take()
                node = ("plus", node)
            elif char == "?":
                self.take()
                node = ("opt", node)
            elif char == "{":
                self.take()
                body = ""
                while self.peek() != "}":
                    body += self.take()
                self.take()
                low, _, high = body.partition(",")
                low = int(low)
                high = int(high) if high else low
                if node[0] != "cls":
                    raise PatternError("repetition of more than one class in %r" % self.text)
                node = ("count", node[1], low, high)
            else:
                return node

    def escape(self):
        char = self.take()
        if char == "d":
            return frozenset(range(0x30, 0x3A))
        if char == "w":
            return frozenset(b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_")
        if char == "s":
            return frozenset(b" \t\n\r\f\v")
        if char == "x":
            return frozenset([int(self.take() + self.take(), 16)])
        return frozenset([ord(char)])

    def single(self):
        char = self.take()
        if char == "\\":
            found = self.escape()
            if len(found) != 1:
                raise PatternError("class escape inside a range in %r" % self.text)
            return next(iter(found)), True
        return ord(char), False

    def bracket(self):
        negate = self.peek() == "^"
        if negate:
            self.take()
        members = set()
        first = True
        while first or self.peek() != "]":
            first = False
            if self.peek() == "\\" and self.text[self.pos + 1] in "dws":
                self.take()
                members |= self.escape()
                continue
            low, _ = self.single()
            if self.peek() == "-" and self.text[self.pos + 1] != "]":
                self.take()
                high, _ = self.single()
                members |= set(range(low, high + 1))
            else:
                members.add(low)
        self.take()
        return frozenset(ALL_BYTES - members if negate else members)

    def atom(self):
        char = self.take()
        if char == "(":
            node = self.alternation()
            if self.take() != ")":
                raise PatternError("unbalanced group in %r" % self.text)
            return node
        if char == "[":
            return ("cls", self.bracket())
        if char == ".":
            return ("cls", ALL_BYTES)
        if char == "\\":
            return ("cls", self.escape())
        if char in "*+?{}|)":
            raise PatternError("unexpected %r in %r" % (char, self.text))
        return ("cls", frozenset([ord(char)]))


def _rewrite_tail(node):
    # A repetition that ends the pattern needs an accepting position after it.
    kind = node[0]
    if kind == "count":
        if node[2] < 2:
            raise PatternError("a final repetition needs a minimum of at least 2")
        return ("cat", [("count", node[1], node[2] - 1, node[3] - 1), ("cls", node[1])])
    if kind == "cat":
        return ("cat", node[1][:-1] + [_rewrite_tail(node[1][-1])])
    if kind == "alt":
        return ("alt", [_rewrite_tail(branch) for branch in node[1]])
    return node


def _glushkov(node):
    leaves = []
    follow = {}

    def walk(item):
        kind = item[0]
        if kind in ("cls", "count"):
            index = len(leaves)
            leaves.append(item)
            follow[index] = set()
            return False, {index}, {index}
        if kind == "cat":
            nullable, first, last = True, set(), set()
            for child in item[1]:
                child_nullable, child_first, child_last = walk(child)
                for leaf in last:
                    follow[leaf] |= child_first
                if nullable:
                    first |= child_first
                last = (last | child_last) if child_nullable else set(child_last)
                nullable = nullable and child_nullable
            return nullable, first, last
        if kind == "alt":
            nullable, first, last = False, set(), set()
            for child in item[1]:
                child_nullable, child_first, child_last = walk(child)
                nullable |= child_nullable
                first |= child_first
                last |= child_last
            return nullable, first, last
        child_nullable, child_first, child_last = walk(item[1])
        if kind in ("star", "plus"):
            for leaf in child_last:
                follow[leaf] |= child_first
        return (child_nullable if kind == "plus" else True), child_first, child_last

    nullable, first, last = walk(node)
    return nullable, first, last, leaves, follow


class Compiled:
    def __init__(self, text, base):
        self.text = text
        self.base = base
        self.positions = {}
        self.links = []
        self.counters = []
        self.columns = {}
        self.accepts = []
        self.width = 0


def compile_pattern(text, base, counter_slots):
    """Lay a pattern out at base; counter_slots lists the free counting units."""
    nullable, first, last, leaves, follow = _glushkov(_rewrite_tail(_Parser(text).parse()))
    if nullable:
        raise PatternError("pattern %r matches the empty string" % text)
    result = Compiled(text, base)
    result.width = len(leaves)
    counters = {}
    for index, leaf in enumerate(leaves):
        result.columns[base + index] = leaf[1]
        if leaf[0] == "count":
            low, high = leaf[2], leaf[3]
            if not 1 <= low <= high <= model.COUNT_BITS:
                raise PatternError("repetition {%d,%d} out of range in %r" % (low, high, text))
            if not counter_slots:
                raise PatternError("no counting unit left for %r" % text)
            counters[index] = {"slot": counter_slots.pop(0), "sources": set(),
                               "from_start": index in first, "low": low, "high": high}

    def set_bit(index, bit):
        position = base + index
        result.positions[position] = result.positions.get(position, 0) | bit

    for source, targets in sorted(follow.items()):
        for target in sorted(targets):
            if leaves[target][0] == "count":
                if leaves[source][0] == "count":
                    raise PatternError("repetition directly after a repetition in %r" % text)
                counters[target]["sources"].add(source)
            elif leaves[source][0] == "count":
                set_bit(target, 1 << (4 + counters[source]["slot"]))
            elif source == target:
                set_bit(target, 2)
            elif source == target - 1:
                set_bit(target, 1)
            else:
                result.links.append((base + source, base + target))
    for index in sorted(first):
        if leaves[index][0] == "cls":
            set_bit(index, 4)
    for index in sorted(last):
        if leaves[index][0] == "count":
            raise PatternError("pattern %r may end inside a repetition" % text)
        set_bit(index, 8)
        result.accepts.append(base + index)

    for index, counter in sorted(counters.items()):
        if counter["from_start"]:
            source = 0
        elif len(counter["sources"]) == 1:
            source = base + next(iter(counter["sources"]))
        else:
            raise PatternError("repetition with %d entries in %r" % (len(counter["sources"]), text))
        value_a = source | counter["from_start"] << 9 | (base + index) << 16 | 1 << 31
        value_b = (counter["low"] - 1) | (counter["high"] - 1) << 8
        result.counters.append((counter["slot"], value_a, value_b))
    return result


# Pattern positions are taken from the high half of a mask word first: words
# whose low half is zero share one held half, so each byte then costs one
# configuration line. The low half and the other memories follow.
PLACEMENT = [(32, 64), (0, 32), (96, 128), (64, 96), (160, 192), (128, 160)]


class PatternTable:
    """Mask columns of one case, shared by every engine through broadcast writes."""

    def __init__(self, placement=PLACEMENT):
        self.bases = {}
        self.columns = {}
        self.placement = placement

    def free_base(self, width):
        for low, high in self.placement:
            for base in range(low, high - width + 1):
                if not any(position in self.columns for position in range(base, base + width)):
                    return base
        raise PatternError("no room for %d positions" % width)

    def place(self, text, base=None):
        key = (text, base)
        if key in self.bases:
            return self.bases[key]
        if base is None:
            base = self.free_base(compile_pattern(text, 0, [0, 1, 2, 3]).width)
        probe = compile_pattern(text, base, [0, 1, 2, 3])
        for position, members in probe.columns.items():
            if position in self.columns:
                raise PatternError("position %d taken twice" % position)
            if position >= 192:
                raise PatternError("position %d beyond the smallest POSITIONS" % position)
            self.columns[position] = members
        self.bases[key] = base
        return base

    def column(self, position, members):
        if position in self.columns and self.columns[position] != frozenset(members):
            raise PatternError("position %d taken twice" % position)
        self.columns[position] = frozenset(members)

    def memories(self):
        return sorted({position // 64 for position in self.columns})

    def words(self, memory):
        words = []
        for byte in range(256):
            word = 0
            for position, members in self.columns.items():
                if position // 64 == memory and byte in members:
                    word |= 1 << (position % 64)
            words.append(word)
        return words


class EnginePlan:
    def __init__(self, table):
        self.table = table
        self.patterns = []
        self.registers = {}
        self.slots = [0, 1, 2, 3]
        self.link_count = 0

    def add(self, text, base=None, links=True):
        """Lay out a pattern; without links, only its position registers, as another engine's pattern needs."""
        base = self.table.place(text, base)
        compiled = compile_pattern(text, base, self.slots)
        for position, value in compiled.positions.items():
            self.position(position, value)
        for source, destination in compiled.links if links else ():
            self.link(source, destination)
        for slot, value_a, value_b in compiled.counters:
            self.registers[0x0300 + 2 * slot] = value_a
            self.registers[0x0301 + 2 * slot] = value_b
        self.patterns.append(compiled)
        return compiled

    def position(self, position, value):
        address = 0x0400 + position
        self.registers[address] = self.registers.get(address, 0) | value

    def link(self, source, destination):
        if self.link_count >= model.LINKS:
            raise PatternError("more than %d links on one engine" % model.LINKS)
        self.registers[0x0200 + self.link_count] = source | destination << 16 | 1 << 31
        self.link_count += 1

    def accepts(self, text):
        for compiled in self.patterns:
            if compiled.text == text:
                return compiled.accepts
        raise KeyError(text)

    def memories(self):
        """Mask memories whose columns this engine's configuration names."""
        named = set()
        for address, value in self.registers.items():
            if 0x0400 <= address < 0x0600 and value:
                named.add(address - 0x0400)
            elif 0x0200 <= address < 0x0300:
                named |= {value & 0x1FF, value >> 16 & 0x1FF}
            elif 0x0300 <= address < 0x0308 and not address & 1:
                named |= {value & 0x1FF, value >> 16 & 0x1FF}
        return {position // 64 for position in named if position < 192}


def mask_lines(table, node=model.NODE_BROADCAST, memories=None, used=None):
    """Mask writes, ordered so that words sharing a low half reuse the held half.

    With used, a memory gets only the words of the bytes that its engines scan."""
    lines = []
    for memory in (memories if memories is not None else table.memories()):
        words = table.words(memory)
        chosen = range(256) if used is None else used.get(memory, ())
        held = None
        for byte in sorted(chosen, key=lambda b: (words[b] & 0xFFFFFFFF, b)):
            address = 0x1000 + 0x200 * memory + 2 * byte
            low = words[byte] & 0xFFFFFFFF
            if low != held:
                lines.append((node, address, low))
                held = low
            lines.append((node, address + 1, words[byte] >> 32))
    return lines


def register_lines(plans, share=True):
    """Register writes per engine; writes common to every planned engine go by broadcast.

    Engines without a plan take the broadcast writes too, but they get no units."""
    lines = []
    common = set()
    if share and len(plans) > 1:
        common = set.intersection(*(set(plan.registers.items()) for plan in plans.values()))
        for address, data in sorted(common):
            lines.append((model.NODE_BROADCAST, address, data))

    # take the engines in turn, so that the bench can post to several nodes before one fetch
    own = [[(1 + engine, address, data) for address, data in sorted(plan.registers.items())
            if (address, data) not in common] for engine, plan in sorted(plans.items())]
    for index in range(max([len(items) for items in own] + [0])):
        lines += [items[index] for items in own if index < len(items)]
    return lines


def run_lines(engines):
    if set(engines) == set(range(8)):
        return [(model.NODE_BROADCAST, 0x0000, 1)]
    return [(1 + engine, 0x0000, 1) for engine in sorted(engines)]


def scanned_bytes(beats):
    """Byte values that the units among these beats of one engine can scan."""
    found = set()
    stage = model.InputStage()
    for last, keep, data in beats:
        unit = stage.beat(last, keep, data)
        if unit is None or unit.verdict == model.STATUS_HEADER:
            continue
        header = unit.header
        for payload in (unit.payload, b"".join(unit.words)):
            result = model.decode(header.format, payload, header.compressed_length, header.uncompressed_length)
            found.update(result.output)
    return found


# Units and beats

def unit_beats(fmt, stream, tag, payload, uncompressed_length, open_flag=False, close_flag=False,
               compressed_length=None, edit=None, pad=0):
    if compressed_length is None:
        compressed_length = len(payload)
    header = model.make_header(fmt, stream, compressed_length, uncompressed_length, tag, open_flag, close_flag)
    if edit:
        edit(header)
    beats = [[0, 0xFFFF, bytes(header)]]
    for start in range(0, len(payload), 16):
        chunk = bytes(payload[start:start + 16])
        beats.append([0, (1 << len(chunk)) - 1, chunk + bytes([pad]) * (16 - len(chunk))])
    beats[-1][0] = 1
    return beats


def recheck(header):
    header[14:16] = model.check_code(header).to_bytes(2, "little")


def interleave(queues):
    """Take one beat of each engine in turn, in engine order."""
    beats = []
    queues = {engine: list(items) for engine, items in queues.items() if items}
    while queues:
        for engine in sorted(queues):
            last, keep, data = queues[engine].pop(0)
            beats.append((engine, last, keep, data))
            if not queues[engine]:
                del queues[engine]
    return beats


# Data sources

LETTERS = b"abcdefghijklmnopqrstuvwxyz     "


def random_bytes(rng, size):
    return bytes(rng.getrandbits(8) for _ in range(size))


def random_text(rng, size, alphabet=LETTERS):
    return bytes(rng.choice(alphabet) for _ in range(size))


def sprinkle(rng, data, words, count):
    data = bytearray(data)
    for _ in range(count):
        word = rng.choice(words)
        at = rng.randrange(0, len(data) - len(word))
        data[at:at + len(word)] = word
    return bytes(data)


def shaped_text(rng, size, repeat, copy_length, alphabet=LETTERS, words=(), word_rate=0.0):
    """Text of random runs and copies of earlier text; repeat sets the share of copies."""
    out = bytearray()
    while len(out) < size:
        if len(out) > 64 and rng.random() < repeat:
            length = rng.randint(copy_length // 2, copy_length * 3 // 2)
            offset = rng.randint(1, min(len(out), 4096))
            for _ in range(length):
                out.append(out[-offset])
        else:
            length = rng.randint(6, 24)
            if words and rng.random() < word_rate:
                out += rng.choice(words)
            else:
                out += bytes(rng.choice(alphabet) for _ in range(length))
    return bytes(out[:size])


def text_for_ratio(rng, fmt, size, ratio, words=(), word_rate=0.0, alphabet=LETTERS):
    """Search the copy share until the compressor gives about the wanted ratio."""
    copy_length = 48 if ratio < 8 else 400
    low, high = 0.0, 0.999
    best = None
    for _ in range(14):
        repeat = (low + high) / 2
        data = shaped_text(random.Random(rng.random()), size, repeat, copy_length, alphabet=alphabet, words=words,
                           word_rate=word_rate)
        payload = compress(fmt, data)
        achieved = len(data) / len(payload)
        if best is None or abs(achieved - ratio) < abs(best[2] - ratio):
            best = (data, payload, achieved)
        if abs(achieved - ratio) / ratio < 0.05:
            break
        if achieved < ratio:
            low = repeat
        else:
            high = repeat
    return best


def de_bruijn(count, order):
    """Cyclic sequence over count symbols in which every run of order symbols occurs once."""
    digits = [0] * count * order
    sequence = []

    def extend(t, p):
        if t > order:
            if order % p == 0:
                sequence.extend(digits[1:p + 1])
        else:
            digits[t] = digits[t - p]
            extend(t + 1, p)
            for symbol in range(digits[t - p] + 1, count):
                digits[t] = symbol
                extend(t + 1, t)

    extend(1, 1)
    return sequence


def unique_text(rng, size, alphabet):
    """Text over a small alphabet in which no four bytes repeat, so that neither format compresses it."""
    symbols = list(alphabet)
    rng.shuffle(symbols)
    sequence = de_bruijn(len(symbols), 4)
    if size > len(sequence):
        raise ValueError("%d symbols give at most %d bytes without a repeat" % (len(symbols), len(sequence)))
    start = rng.randrange(len(sequence))
    return bytes(symbols[sequence[(start + index) % len(sequence)]] for index in range(size))


# Cases

ONES = (1 << 64) - 1
STEP_STOP = 1
STEP_STATUS = 2
STEP_FREEZE = 1


def filler_lines(positions, value):
    """Every word of every mask memory, for the model alone, ahead of the case's own lines.

    The bench writes only the words of bytes that are scanned, and the model wants
    every word of a memory that it uses; the build checks that the fill changes nothing."""
    lines = []
    for memory in range(positions // 64):
        for byte in range(256):
            address = 0x1000 + 0x200 * memory + 2 * byte
            lines += [(model.NODE_BROADCAST, address, value & 0xFFFFFFFF), (model.NODE_BROADCAST, address + 1, value >> 32)]
    return lines


class Step:
    """A pause of one engine's beats in which the bench acts on that engine over the ring."""

    def __init__(self, kind, engine, hold, wait, release, after, guard, lines, status, freeze):
        self.kind = kind
        self.engine = engine
        self.hold = hold
        self.wait = wait
        self.release = release
        self.after = after
        self.guard = guard
        self.lines = [(1 + engine, address, data) for address, data in lines]
        self.status = status
        self.freeze = freeze


class Phase:
    def __init__(self, case):
        self.case = case
        self.plans = {}
        self.config = []
        self.queues = {engine: [] for engine in range(8)}
        self.beats = None
        self.units = []
        self.expected = None
        self.tags = {engine: 0 for engine in range(8)}
        self.steps = []
        self.used = {}

    def plan(self, engine):
        if engine not in self.plans:
            self.plans[engine] = EnginePlan(self.case.table)
        return self.plans[engine]

    def tag(self, engine):
        self.tags[engine] += 1
        return (engine << 12) | (len(self.case.phases) - 1) << 10 | self.tags[engine]

    def unit(self, engine, fmt, stream, data=None, open_flag=False, close_flag=False, payload=None,
             uncompressed_length=None, tag=None, note="", **options):
        if tag is None:
            tag = self.tag(engine)
        if payload is None:
            payload = compress(fmt, data)
        if uncompressed_length is None:
            uncompressed_length = len(data)
        beats = unit_beats(fmt, stream, tag, payload, uncompressed_length, open_flag, close_flag, **options)
        self.queues[engine].extend(beats)
        self.units.append((engine, tag, note, len(beats)))
        return tag

    def raw(self, engine, beats, tag, note=""):
        self.queues[engine].extend(beats)
        self.units.append((engine, tag, note, len(beats)))

    def step(self, engine, hold, wait, kind=STEP_STOP, release=None, after=None, guard=None, lines=(), status=None,
             freeze=False):
        """Hold the engine's beats from hold, a (tag, beat) place or None for its end, and act.

        wait and guard name units by tag: the bench waits for every status record before
        wait's, and with a guard it checks at the stop that guard's has not come. A stop
        step stops the engine, writes lines and restarts it, and the model takes the
        lines after the last beat of unit after. With freeze, the bench holds m_axis from
        the hold on and lets the beats up to release through."""
        self.steps.append(Step(kind, engine, hold, wait, release, after, guard, lines, status, freeze))

    def configure(self, share=True, mask_node=model.NODE_BROADCAST, memories=None):
        self.used = {}
        for engine, plan in self.plans.items():
            scanned = scanned_bytes(self.queues[engine])
            for memory in plan.memories():
                self.used.setdefault(memory, set()).update(scanned)
        if memories is None:
            memories = sorted(self.used)
        self.config = (mask_lines(self.case.table, mask_node, memories, self.used) + register_lines(self.plans, share)
                       + run_lines(self.plans))

    def finish(self):
        if self.beats is None:
            self.beats = interleave(self.queues)
        self.places = {engine: [] for engine in range(8)}
        for index, beat in enumerate(self.beats):
            self.places[beat[0]].append(index)
        self.unit_start = {}
        offset = {engine: 0 for engine in range(8)}
        for engine, tag, _, count in self.units:
            self.unit_start[(engine, tag)] = (offset[engine], count)
            offset[engine] += count

    def place(self, engine, where):
        """Index in the beat file of a (tag, beat) place of an engine, or of its end."""
        if where is None:
            return len(self.beats)
        tag, beat = where
        start, count = self.unit_start[(engine, tag)]
        local = start + (beat if beat >= 0 else count + beat)
        return self.places[engine][local]

    def inserts(self):
        found = {}
        for step in self.steps:
            if step.kind != STEP_STOP:
                continue
            node = 1 + step.engine
            start, count = self.unit_start[(step.engine, step.after)]
            index = self.places[step.engine][start + count - 1]
            found.setdefault(index, []).extend([(node, 0x0000, 0)] + step.lines + [(node, 0x0000, 1)])
        return found

    def status_index(self, engine, tag):
        """Number of status records of the engine before the one of this unit."""
        if tag is None:
            return 0xFFF
        count = 0
        for last, record in self.expected[engine]:
            if last and (record >> 40) & 0xFFFF == tag:
                return count
            count += last
        raise model.ModelError("%s: engine %d has no status record for tag %04x" % (self.case.name, engine, tag))

    def step_lines(self):
        headers = []
        lines = []
        for step in self.steps:
            status_value, status_mask = step.status if step.status else (0, 0)
            release = self.place(step.engine, step.release) if step.freeze else self.place(step.engine, step.hold)
            fields = [(step.kind, 4), (step.engine, 4), (STEP_FREEZE if step.freeze else 0, 4), (0, 4),
                      (self.place(step.engine, step.hold), 24), (release, 24),
                      (self.status_index(step.engine, step.wait), 12), (self.status_index(step.engine, step.guard), 12),
                      (len(step.lines), 8), (status_mask, 16), (status_value, 16)]
            value = 0
            for field, width in fields:
                value = value << width | field
            headers.append("%032x" % value)
            lines += [model.format_config(*line) for line in step.lines]
        return headers, lines


def run_with_inserts(block, config, beats, inserts):
    for node, address, data in config:
        status = block.configure(node, address, data)
        if status != model.ACCESS_OK:
            raise model.ModelError("config write node %d address %04x gives status %d" % (node, address, status))
    for index, (dest, last, keep, data) in enumerate(beats):
        block.beat(dest, last, keep, data)
        for node, address, data_word in inserts.get(index, ()):
            status = block.configure(node, address, data_word)
            if status != model.ACCESS_OK:
                raise model.ModelError("step write node %d address %04x gives status %d" % (node, address, status))
    if block.pending():
        raise model.ModelError("units without tlast on engines %s" % block.pending())


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.table = PatternTable()
        self.phases = []
        self.checks = []

    def phase(self):
        phase = Phase(self)
        self.phases.append(phase)
        return phase

    def check(self, function):
        self.checks.append(function)

    def evaluate(self, positions=model.POSITIONS_DEFAULT, fill=0):
        block = model.Block(positions)
        results = []
        for number, phase in enumerate(self.phases):
            phase.finish()
            if number:
                block.core_reset()
            for engine in block.engines:
                engine.records = []
            run_with_inserts(block, filler_lines(positions, fill) + phase.config, phase.beats, phase.inserts())
            notes = block.notes()
            if notes:
                raise model.ModelError("%s phase %d has outcomes that the specification leaves open:\n  %s"
                                       % (self.name, number, "\n  ".join(notes)))
            results.append(model.records_by_engine(block))
        return results

    def build(self):
        results = self.evaluate()
        for positions in (192, 320):
            if self.evaluate(positions) != results:
                raise model.ModelError("%s depends on POSITIONS" % self.name)
        if self.evaluate(fill=ONES) != results:
            raise model.ModelError("%s depends on mask words that its configuration leaves unwritten" % self.name)
        for number, phase in enumerate(self.phases):
            phase.expected = results[number]
            if number and phase.steps:
                raise model.ModelError("%s: steps are only read in phase 0" % self.name)
        view = CaseView(self)
        for function in self.checks:
            function(view)
        return results

    def write(self, folder):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        counts = []
        for number, phase in enumerate(self.phases):
            config_name, beats_name, expect_name = model.phase_files(number)
            records = [(engine, last, record) for engine, items in enumerate(phase.expected)
                       for last, record in items]
            write_lines(os.path.join(folder, config_name), [model.format_config(*line) for line in phase.config])
            write_lines(os.path.join(folder, beats_name), [model.format_beat(*beat) for beat in phase.beats])
            write_lines(os.path.join(folder, expect_name), [model.format_record(*item) for item in records])
            counts += [len(phase.config), len(phase.beats), len(records)]
        write_lines(os.path.join(folder, "counts.hex"), ["%08x" % value for value in counts])
        if self.phases[0].steps:
            headers, lines = self.phases[0].step_lines()
            write_lines(os.path.join(folder, "steps.hex"), headers)
            write_lines(os.path.join(folder, "steps_config.hex"), lines)


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


class CaseView:
    """Look-ups on expected records, for the checks that each case states by hand."""

    def __init__(self, case):
        self.case = case

    def records(self, engine, tag, phase=0):
        return [(last, record) for last, record in self.case.phases[phase].expected[engine]
                if (record >> 40) & 0xFFFF == tag]

    def status(self, engine, tag, phase=0):
        found = [record for last, record in self.records(engine, tag, phase) if last]
        if len(found) != 1:
            raise AssertionError("%s: engine %d tag %04x has %d status records" % (self.case.name, engine, tag, len(found)))
        record = found[0]
        return (record >> 22) & 0xF, (record >> 26) & 0x3FFF

    def matches(self, engine, tag, phase=0):
        return [((record >> 27) & 0x1FFF, (record >> 18) & 0x1FF)
                for last, record in self.records(engine, tag, phase) if not last]

    def expect_status(self, engine, tag, status, scanned=None, phase=0):
        got = self.status(engine, tag, phase)
        if got[0] != status or (scanned is not None and got[1] != scanned):
            raise AssertionError("%s: engine %d tag %04x gives status %d after %d bytes, expected %d after %s"
                                 % (self.case.name, engine, tag, got[0], got[1], status, scanned))

    def expect_match(self, engine, tag, offset, position, present=True, phase=0):
        found = (offset, position) in self.matches(engine, tag, phase)
        if found != present:
            raise AssertionError("%s: engine %d tag %04x %s a match at offset %d position %d"
                                 % (self.case.name, engine, tag, "lacks" if present else "has", offset, position))


def by_hand(elements):
    return expand(elements), elements


# basic

BASIC_TEXT = b"abcdegorstx "


def big_snappy_unit(rng, lead, head, over):
    """A Snappy block of 8192 + over compressed bytes whose first long literal is longer than over.

    Lead is a short literal ahead of the long one, which shifts its timing. One-byte
    elements of five or six compressed bytes each, a literal with a four-byte length or a
    copy with a four-byte offset, fill the block, so that it passes 8192 compressed bytes
    while the unit stays short."""
    elements = ([("lit", lead)] if lead else []) + [("lit", head, 1)]
    index = 0
    while True:
        data = expand(elements)
        size = len(snappy_encode(elements, len(data)))
        if size >= 8192 + over - 6:
            break
        if index % 2:
            elements.append(("copy", rng.randint(1, len(head)), 1, 4))
        else:
            elements.append(("lit", bytes([rng.choice(BASIC_TEXT)]), 4))
        index += 1
    payload = snappy_encode(elements, len(data))
    if not 8192 < len(payload) < 8192 + len(head):
        raise PatternError("a Snappy block of %d bytes does not test the length past 8192" % len(payload))
    return data, payload


def case_basic():
    case = Case("basic", 101, "both formats, literals, copies, classes, self loops, links, counted repetitions")
    phase = case.phase()
    rng = case.rng

    # Mask memory 1 is written for every scanned byte anyway, so the patterns that pass the high half of
    # memory 0 take the high half of memory 1 next, and the low halves stay zero, which saves their writes.
    case.table.placement = [(32, 64), (101, 128), (0, 32), (64, 96), (160, 192), (128, 160)]

    # Every engine holds every pattern's positions and counts, written once by broadcast. The links split
    # the engines in two: the even ones take the ladder, which fills all sixteen links, the odd ones the
    # patterns whose branches meet through links.
    ladder_engines = [0, 2, 4, 6]
    for engine in range(8):
        plan = phase.plan(engine)
        ladder = plan.add("(a|b|c|d)(w|x|y|z)", base=32, links=engine in ladder_engines)
        secret = plan.add("secret").accepts[0]
        abc = plan.add("ab*c").accepts[0]
        plan.add("[0-9][0-9]x")
        plan.add("(cat|dog)s", links=engine not in ladder_engines)
        # the count from the start, which can show only its minimum, takes counting unit 0, whose maximum the
        # streams and workload cases show
        started = plan.add("[xy]{3,5}z").accepts[0]
        ranged = plan.add("a[0-9]{2,3}b").accepts[0]
        tail = plan.add("q[a-z]{4,6}").accepts[0]
        wide = plan.add("k.{20,40}m").accepts[0]
        route = plan.add("(ab|cd)(ef|gh)*ij", links=engine not in ladder_engines)
        high = plan.add("h[aeiou]+t", base=96).accepts[0]
        plan.add("z(xy)*w", links=engine not in ladder_engines)
        upper = plan.add("![\\x80-\\xff]+\\?").accepts[0]
        table_column = 100
        case.table.column(table_column, ALL_BYTES)
        plan.position(table_column, 8)
        if engine in ladder_engines:
            if plan.link_count != model.LINKS or plan.registers[0x020C] & 0x1FF != ladder.base + 3:
                raise PatternError("basic: engine %d must fill every link, link 12 from position %d"
                                   % (engine, ladder.base + 3))
        else:
            plan.link(0x1C0 | route.base, table_column)
    if sorted(slot for slot in range(4) if 0x0300 + 2 * slot in phase.plan(0).registers) != [0, 1, 2, 3]:
        raise PatternError("basic must use every counting unit")

    # Snappy with hand-made elements
    elements = [
        ("lit", b"xxsecret."),                      # literal match
        ("lit", b"ab"), ("copy", 1, 6), ("lit", b"c "),   # offset 1 run of b
        ("lit", b"cats", 2),                        # literal with a two-byte length
        ("lit", b"do"), ("copy", 2, 4, 1),          # "dodododo"
        ("lit", b"gs"),
        ("lit", b"12"), ("copy", 2, 5), ("lit", b"x"),    # offset 2 digits
        ("lit", b"se"), ("lit", b"cret"),
        ("lit", b"abc"), ("copy", 3, 9),            # offset 3 repeats "abc"
        ("lit", b"sec"), ("copy", 4, 4),            # offset 4 "secs"
        ("lit", b"dogs."), ("copy", 5, 12),         # offset 5 over "dogs."
        ("lit", b"secret"), ("copy", 6, 13),        # offset 6 over "secret"
        ("lit", b"1234567"), ("copy", 7, 7, 2), ("lit", b"x"),  # offset 7, two-byte form
    ]
    data_a, payload_a = by_hand(elements)[0], snappy_encode(elements)

    # offsets past 4096 reach the history's upper half
    filler = random_text(rng, 4200, BASIC_TEXT)
    elements = [("lit", b"the secret cat"), ("lit", filler, 4), ("copy", len(filler) + 14, 14, 4),
                ("copy", len(filler) + 14, 10), ("lit", b"s ab"), ("copy", 4100, 40), ("lit", b"bbbc.")]
    data_b, payload_b = by_hand(elements)[0], snappy_encode(elements)

    pairs = b" ".join(bytes([first, second]) for first in b"abcd" for second in b"wxyz")
    data_l = pairs + b" dx"

    # a Snappy block of more than 8192 compressed bytes, with and without a short literal ahead of the long one
    bigs = [big_snappy_unit(rng, lead, b"a secret then x12 and more text " * 2, 40) for lead in (b"", b"x")]

    # LZ4 with hand-made sequences
    elements = [
        ("lit", b"a"), ("copy", 1, 4), ("lit", b"bbbbbbbbc"),
        ("lit", b"dog"), ("copy", 3, 19),            # match length 19 needs one zero extension byte
        ("lit", b"s" + b"." * 14 + b"secret"),       # literal length 21 with an extension byte
        ("copy", 6, 6),
        ("lit", b"1x"), ("copy", 2, 4),
        ("lit", b"sec"), ("copy", 3, 5),
        ("lit", b"abcd"), ("copy", 4, 8),
        ("lit", b"12x45"), ("copy", 5, 10),
        ("lit", b"cats.."), ("copy", 6, 300),        # match length 300 with extensions
        ("lit", b"se" + b"c" + b"ret.."), ("copy", 7, 15),
        ("lit", random_text(rng, 270, BASIC_TEXT)),   # literal length 270, extension 255 then 0
        ("copy", 270, 16),
        ("lit", b"abbc"),
    ]
    data_c, payload_c = by_hand(elements)[0], lz4_encode(elements)
    # the block ends with a literal-only sequence of zero literals
    elements = [("lit", b"ret and dogs"), ("copy", 12, 4)]
    data_d, payload_d = by_hand(elements)[0], lz4_encode(elements)
    filler_g = random_text(rng, 2100, BASIC_TEXT)
    elements = [("lit", b"cats and dogs. secret"), ("lit", filler_g), ("copy", len(filler_g) + 21, 21),
                ("copy", 2000, 300), ("lit", b"12x.....")]
    data_g, payload_g = by_hand(elements)[0], lz4_encode(elements)

    # counted repetitions
    data_e = (b"a1b a12b a123b a1234b xxz xxxz yxyxyz xyxyxyz qab qabcd qabcdefgh "
              b"k" + b"." * 19 + b"m k" + b"." * 20 + b"m k" + b"." * 40 + b"m k" + b"." * 41 + b"m")

    # links, a second mask memory and a link from beyond every POSITIONS size
    data_f = b"abij cdefij abghefghij cdij abefgj haaat heiot hat hxt zw zxyw zxyxyw zxw abzij"

    # Bytes with bit 7 set, repeated by copies of every near offset and by a far one, each run between the
    # marks of a pattern that a byte without bit 7 would break
    upper_bytes = [0x81, 0xC3, 0xFE]
    upper_elements = []
    upper_marks = []
    for offset in list(range(1, 8)) + [12]:
        head = bytes(upper_bytes[(offset + i) % 3] for i in range(offset))
        upper_elements += [("lit", b"!" + head), ("copy", offset, offset + 5), ("lit", b"? ")]
    data_u = expand(upper_elements)
    upper_marks = [index for index, value in enumerate(data_u) if value == ord("?")]

    tags = {}
    for engine in range(8):
        fmt_text = LZ4 if engine % 2 else SNAPPY
        found = tags[engine] = {}
        found["a"] = phase.unit(engine, SNAPPY, 1, data_a, open_flag=True, payload=payload_a)
        found["b"] = phase.unit(engine, SNAPPY, 1, data_b, payload=payload_b)
        found["l"] = phase.unit(engine, SNAPPY, 3, data_l, open_flag=True)
        data_big, payload_big = bigs[engine % 2]
        found["big"] = phase.unit(engine, SNAPPY, 4, data_big, open_flag=True, payload=payload_big)
        text = sprinkle(rng, random_text(rng, 300, BASIC_TEXT), [b"secret", b"abbbc", b"cats", b"dogs", b"42x"], 6)
        phase.unit(engine, fmt_text, 2, text, open_flag=True, close_flag=True)

        found["c"] = phase.unit(engine, LZ4, 5, data_c, open_flag=True, payload=payload_c)
        found["d"] = phase.unit(engine, LZ4, 5, data_d, payload=payload_d)
        found["g"] = phase.unit(engine, LZ4, 6, data_g, open_flag=True, payload=payload_g)

        found["e"] = phase.unit(engine, fmt_text, 7, data_e, open_flag=True)
        text = sprinkle(rng, random_text(rng, 300, b"abqxyz0123456789 "), [b"a12b", b"xyxz", b"qwerty"], 6)
        phase.unit(engine, LZ4 if fmt_text == SNAPPY else SNAPPY, 8, text, open_flag=True)
        phase.unit(engine, fmt_text, 7, b"a9" + b"8b" + b"a77b", close_flag=True)

        found["f"] = phase.unit(engine, SNAPPY if engine % 2 else LZ4, 9, data_f, open_flag=True)
        text = sprinkle(rng, random_text(rng, 300, b"abcdeghijtwxyz "), [b"hot", b"abij", b"cdghij", b"zxyxyw"], 6)
        phase.unit(engine, fmt_text, 10, text, open_flag=True, close_flag=True)

        found["u_snappy"] = phase.unit(engine, SNAPPY, 11, data_u, open_flag=True, payload=snappy_encode(upper_elements))
        found["u_lz4"] = phase.unit(engine, LZ4, 11, data_u, open_flag=True, payload=lz4_encode(upper_elements))

    phase.configure()

    def checks(view):
        for engine in range(8):
            found = tags[engine]
            view.expect_status(engine, found["a"], 0, len(data_a))
            view.expect_match(engine, found["a"], data_a.index(b"secret") + 5, secret)
            view.expect_match(engine, found["a"], data_a.index(b"bc ") + 1, abc)
            view.expect_status(engine, found["b"], 0, len(data_b))
            for index, (first, second) in enumerate((a, b) for a in range(4) for b in range(4)):
                # d and w are neighbours, which a shift joins without a link
                view.expect_match(engine, found["l"], 3 * index + 1, ladder.accepts[second],
                                  present=engine in ladder_engines or (first, second) == (3, 0))
            view.expect_status(engine, found["big"], 0, len(bigs[engine % 2][0]))
            view.expect_status(engine, found["c"], 0, len(data_c))
            view.expect_status(engine, found["d"], 0, len(data_d))
            view.expect_match(engine, found["g"], 21 + len(filler_g) + 20, secret)
            tag_e = found["e"]
            view.expect_match(engine, tag_e, data_e.index(b"a12b") + 3, ranged)
            view.expect_match(engine, tag_e, data_e.index(b"a1b") + 2, ranged, present=False)
            view.expect_match(engine, tag_e, data_e.index(b"a1234b") + 5, ranged, present=False)
            view.expect_match(engine, tag_e, data_e.index(b" xxxz") + 4, started)
            view.expect_match(engine, tag_e, data_e.index(b" xxz") + 3, started, present=False)
            view.expect_match(engine, tag_e, data_e.index(b"qab ") + 2, tail, present=False)
            view.expect_match(engine, tag_e, data_e.index(b"qabcd ") + 4, tail)
            view.expect_match(engine, tag_e, data_e.index(b"qabcdefgh") + 6, tail)
            view.expect_match(engine, tag_e, data_e.index(b"qabcdefgh") + 7, tail, present=False)
            short, fits, longest, over = [data_e.index(b"k" + b"." * n + b"m") + n + 1 for n in (19, 20, 40, 41)]
            view.expect_match(engine, tag_e, short, wide, present=False)
            view.expect_match(engine, tag_e, fits, wide)
            view.expect_match(engine, tag_e, longest, wide)
            view.expect_match(engine, tag_e, over, wide, present=False)
            for tag in found.values():
                if any(position == table_column for _, position in view.matches(engine, tag)):
                    raise AssertionError("link from an absent position matched")
            view.expect_match(engine, found["f"], data_f.index(b"haaat") + 4, high)
            for name in ("u_snappy", "u_lz4"):
                view.expect_status(engine, found[name], 0, len(data_u))
                for mark in upper_marks:
                    view.expect_match(engine, found[name], mark, upper)
    case.check(checks)
    return case


# streams

STREAMS_TEXT = b"cerst xyq0123456789."


def failing_payload(fmt, head, length):
    """A block that decodes head and then fails on a copy from before the unit start."""
    elements = [("lit", head), ("copy", len(head) + 2, 4)]
    if fmt == SNAPPY:
        return snappy_encode(elements, length)
    return lz4_encode(elements)


def case_streams():
    case = Case("streams", 202, "units of one stream back to back and around short units, open, close and errors")
    phase = case.phase()
    rng = case.rng
    patterns = ("secret", "x[0-9]{4,6}y", "[0-9]{3,4}q")
    positions = {}
    for engine in range(8):
        plan = phase.plan(engine)
        for text in patterns:
            positions[text] = plan.add(text).accepts[0]

        # three accepting positions for '#', and a second secret whose r is state bit 113
        for text in ("#", "[#]", "#|%"):
            plan.add(text)
        late = plan.add("secret", base=110)
        if late.base + 3 != 113:
            raise PatternError("the second secret must put its r at position 113")
        plan.slots = [3, 2]
        counted = plan.add("k[0-9]{2,4}m", base=64)
        if 0x0306 not in plan.registers:
            raise PatternError("the count from position 64 must take counting unit 3")
    if phase.plan(0).registers.get(0x0302, 0) >> 16 & 0x1FF != positions["[0-9]{3,4}q"] - 1:
        raise PatternError("the count before q must take counting unit 1")

    # A sentinel in each group of sixteen positions of mask memories 0 and 1 that no pattern uses: a self loop
    # that accepts every byte and that nothing enters, so that a restore that sets a state bit which the save
    # did not hold shows as matches.
    sentinels = [1, 17, 49, 81]
    for position in sentinels:
        if any(position // 16 == used // 16 for used in case.table.columns):
            raise PatternError("streams: sentinel %d shares its group with a pattern" % position)
        case.table.column(position, ALL_BYTES)
        for engine in range(8):
            phase.plan(engine).position(position, 2 | 8)
    checks = []

    def send(engine, fmt, stream, data, **flags):
        return phase.unit(engine, fmt, stream, data, **flags)

    def status(engine, tag, code, scanned=None):
        case.check(lambda view: view.expect_status(engine, tag, code, scanned))

    stalls = []

    for engine in range(8):
        fmt, other = (LZ4, SNAPPY) if engine % 2 else (SNAPPY, LZ4)

        # A then B of stream 9, a match and a count split at the boundary
        send(engine, fmt, 9, b"......sec", open_flag=True)
        b = send(engine, fmt, 9, b"ret x12")
        c = send(engine, fmt, 9, b"345y 12")
        d = send(engine, other, 9, b"34q...")
        checks += [(engine, b, 2, "secret"), (engine, c, 3, "x[0-9]{4,6}y"), (engine, d, 2, "[0-9]{3,4}q")]

        # A, X of one beat on stream 11, then B
        send(engine, fmt, 10, b"..x. se", open_flag=True)
        send(engine, other, 11, b"s", open_flag=True)
        b = send(engine, fmt, 10, b"cret x1")
        x2 = send(engine, fmt, 11, b"ecret")
        c = send(engine, other, 10, b"2345678y")
        checks += [(engine, b, 3, "secret"), (engine, x2, 4, "secret")]
        checks += [(engine, c, 7, None)]

        # one-byte units of one stream, then alternating with another stream
        tags = [send(engine, fmt, 12, b"s", open_flag=True)]
        tags += [send(engine, fmt if i % 2 else other, 12, bytes([ch])) for i, ch in enumerate(b"ecret")]
        checks.append((engine, tags[-1], 0, "secret"))
        send(engine, fmt, 13, b"x", open_flag=True)
        for ch in b"123456":
            send(engine, fmt, 13, bytes([ch]))
            send(engine, other, 14, bytes([ch]), open_flag=True, close_flag=True)
        last = send(engine, fmt, 13, b"y")
        checks.append((engine, last, 0, "x[0-9]{4,6}y"))

        # close, then a unit without the open flag
        send(engine, fmt, 15, b"sec", open_flag=True)
        closing = send(engine, fmt, 15, b"ret", close_flag=True)
        after_close = send(engine, fmt, 15, b"secret")
        never_saved = send(engine, other, 16, b"secret")
        garbage = phase.unit(engine, fmt, 19, payload=b"\x00\x01\x02\x03" * 5, uncompressed_length=30)
        status(engine, garbage, 4, 0)
        reopened = send(engine, fmt, 15, b"ret secret", open_flag=True)
        checks += [(engine, closing, 2, "secret")]
        status(engine, after_close, 4, 0)
        status(engine, never_saved, 4, 0)
        case.check(lambda view, e=engine, t=reopened: view.expect_match(e, t, 2, positions["secret"], present=False))
        case.check(lambda view, e=engine, t=reopened: view.expect_match(e, t, 9, positions["secret"]))

        # a decode error ends the stream that the unit restored
        send(engine, fmt, 17, b"x12 sec", open_flag=True)
        failed = phase.unit(engine, fmt, 17, payload=failing_payload(fmt, b"re", 6), uncompressed_length=6)
        resumed = send(engine, fmt, 17, b"ret")
        status(engine, failed, 3, 2)
        status(engine, resumed, 4, 0)

        # a decode error on a unit with the open flag ends the stream saved before it
        send(engine, fmt, 25, b"xx. x12", open_flag=True)
        opened = phase.unit(engine, fmt, 25, payload=failing_payload(fmt, b"tests", 9), uncompressed_length=9,
                            open_flag=True)
        after_open = send(engine, fmt, 25, b"34y")
        status(engine, opened, 3, 5)
        status(engine, after_open, 4, 0)

        # unit 1 saves, unit 2 restores and fails after many bytes, unit 3 right behind it ends with status 4
        send(engine, fmt, 26, b"1st. ", open_flag=True)
        head = random_text(rng, 160, STREAMS_TEXT)
        failing = phase.unit(engine, fmt, 26, payload=failing_payload(fmt, head, 164), uncompressed_length=164)
        behind = send(engine, fmt, 26, b"333")
        status(engine, failing, 3, 160)
        status(engine, behind, 4, 0)

        # a framing error ends the stream too
        send(engine, fmt, 27, b"..  sec", open_flag=True)
        payload = compress(fmt, b"ret . secret x1")
        framed = phase.unit(engine, fmt, 27, payload=payload + b"!" * 20, uncompressed_length=15,
                            compressed_length=len(payload))
        after_framing = send(engine, fmt, 27, b"....")
        status(engine, framed, 2, 15)
        case.check(lambda view, e=engine, t=framed: view.expect_match(e, t, 2, positions["secret"]))
        status(engine, after_framing, 4, 0)

        # A restores and closes the stream, and B, queued right behind it without the open flag, ends with status 4
        send(engine, fmt, 28, b"... x1", open_flag=True)
        send(engine, fmt, 28, random_text(rng, 300, STREAMS_TEXT), close_flag=True)
        right_behind = send(engine, fmt, 28, b"23y")
        status(engine, right_behind, 4, 0)

        # an open unit on a saved stream starts from the initial state
        send(engine, fmt, 18, b"se", open_flag=True)
        fresh = send(engine, fmt, 18, b"cret", open_flag=True)
        case.check(lambda view, e=engine, t=fresh: view.expect_match(e, t, 3, positions["secret"], present=False))

    # longer units of one stream with copies across the boundary
    for engine in range(8):
        fmt = SNAPPY if engine % 2 else LZ4
        body = sprinkle(rng, random_text(rng, 800, STREAMS_TEXT), [b"secret", b"x1234y", b"987q"], 8)
        send(engine, fmt, 20, body[:399] + b"x123", open_flag=True)
        second = send(engine, fmt, 20, b"45y" + body[400:] + b"se")
        third = send(engine, fmt, 20, b"cret" + body[:200], close_flag=True)
        checks += [(engine, second, 2, "x[0-9]{4,6}y"), (engine, third, 3, "secret")]

    for engine in range(8):
        plan = phase.plan(engine)

        # A save that reaches the snapshot memory and returns from it, with state bit 113 set and clear. The
        # next unit's restore is fetched as the unit before it starts, when the save of the unit before that
        # is still on its way, so three units of other streams stand between the save and the restore.
        send(engine, SNAPPY, 21, b"...... secr", open_flag=True)
        send(engine, LZ4, 22, b"33 .. 33", open_flag=True)
        send(engine, SNAPPY, 23, b"44 .. 44", open_flag=True)
        send(engine, SNAPPY, 29, b"55 .. 55", open_flag=True)
        set_resume = send(engine, SNAPPY, 21, b"et . 12")
        send(engine, SNAPPY, 24, b"...... sect", open_flag=True)
        send(engine, LZ4, 22, b" 55")
        send(engine, SNAPPY, 23, b" 66")
        send(engine, SNAPPY, 29, b" 77")
        clear_resume = send(engine, SNAPPY, 24, b"et")
        case.check(lambda view, e=engine, t=set_resume: view.expect_match(e, t, 1, late.accepts[0]))
        case.check(lambda view, e=engine, t=clear_resume: view.expect_match(e, t, 1, late.accepts[0], present=False))

        # Counts of counting units 0, 1 and 3 that return through the snapshot memory, with units of other
        # streams between each save and its restore. Counts that end above the maximum must not match, so that
        # a restore of every count set shows too.
        send(engine, SNAPPY, 35, b"... x12", open_flag=True)
        send(engine, LZ4, 36, b"..98", open_flag=True)
        send(engine, SNAPPY, 37, b". k1", open_flag=True)
        send(engine, LZ4, 39, b". k12", open_flag=True)
        send(engine, SNAPPY, 40, b". x1234", open_flag=True)
        send(engine, LZ4, 38, b"44 .. 44", open_flag=True)
        counts = [send(engine, SNAPPY, 35, b"34y"), send(engine, LZ4, 36, b"7q."), send(engine, SNAPPY, 37, b"2m")]
        over = [send(engine, LZ4, 39, b"345m"), send(engine, SNAPPY, 40, b"567y")]
        send(engine, LZ4, 38, b" 55")
        for tag, offset, position in zip(counts, (2, 1, 1), (positions["x[0-9]{4,6}y"], positions["[0-9]{3,4}q"],
                                                           counted.accepts[0])):
            case.check(lambda view, e=engine, t=tag, o=offset, p=position: view.expect_match(e, t, o, p))
        for tag, offset, position in zip(over, (3, 3), (counted.accepts[0], positions["x[0-9]{4,6}y"])):
            case.check(lambda view, e=engine, t=tag, o=offset, p=position: view.expect_match(e, t, o, p, present=False))

        # counting unit 3 counts from position 64, then takes {1,2} with the engine stopped between units
        data_k = b" k12m k123m k1234m k12345m k1m"
        before_change = send(engine, SNAPPY, 33, data_k, open_flag=True)
        after_change = send(engine, SNAPPY, 34, data_k, open_flag=True)
        phase.step(engine, hold=(after_change, 0), wait=after_change, after=before_change,
                   lines=[(0x0306, plan.registers[0x0306]), (0x0307, 0 | 1 << 8)])
        for tag, window in ((before_change, (2, 4)), (after_change, (1, 2))):
            for digits in range(1, 6):
                place = data_k.index(b"k" + b"123456"[:digits] + b"m") + digits + 1
                case.check(lambda view, e=engine, t=tag, p=place, hit=window[0] <= digits <= window[1]:
                           view.expect_match(e, t, p, counted.accepts[0], present=hit))

        # a snapshot fetched ahead for B is dropped when a protected write clears B's flag while A, in front of
        # B, is stopped with its records held on m_axis
        send(engine, SNAPPY, 30, b"...x1", open_flag=True)
        stalled = send(engine, SNAPPY, 31, b"#" * 30, open_flag=True, close_flag=True)
        provisional = send(engine, SNAPPY, 30, b"234y")
        later = send(engine, SNAPPY, 32, b"secret . sets", open_flag=True)
        phase.step(engine, hold=(stalled, 0), wait=stalled, freeze=True, release=(later, 0), after=stalled,
                   guard=stalled, lines=[(0x0400 + 191, 0)])
        status(engine, stalled, 0, 30)
        status(engine, provisional, 4, 0)
        case.check(lambda view, e=engine, t=later: view.expect_match(e, t, 5, positions["secret"]))
        stalls.append((engine, stalled))

    phase.configure()

    def verify(view):
        for engine, tag, offset, text in checks:
            if text is None:
                view.expect_status(engine, tag, 0)
                continue
            view.expect_match(engine, tag, offset, positions[text])
        for engine, tag in stalls:
            if len(view.matches(engine, tag)) != 90:
                raise AssertionError("streams: the stalled unit of engine %d has %d matches, not 90"
                                     % (engine, len(view.matches(engine, tag))))
    case.check(verify)
    return case


# dense

def case_dense():
    case = Case("dense", 303, "matches on every byte, three accepting positions on one byte, pairs of accepts")
    phase = case.phase()
    rng = case.rng

    # Every engine: bytes y and z each make exactly two positions accept, one on each side of a node of the
    # reporter's counting tree (40 to 43 and 44 to 47, 164 and 165 and 166 and 167). Engines other than 1, 3
    # and 6 also make up to three positions accept on a, b and c.
    pairs = {41: b"y", 45: b"y", 165: b"z", 166: b"z"}
    for position, members in pairs.items():
        case.table.column(position, members)
    three = [0, 2, 4, 5, 7]
    for engine in range(8):
        plan = phase.plan(engine)
        for position in pairs:
            plan.position(position, 4 | 8)
    for engine in three:
        plan = phase.plan(engine)
        plan.add("a", base=24)
        plan.add("[a-c]", base=0)
        plan.add("[a-d]", base=13)
    for engine in (1, 3):
        plan = phase.plan(engine)
        plan.add(".")
        plan.add("a")
        plan.add("[a-c]")
    plan = phase.plan(6)
    plan.add("[ab]{2,3}")
    plan.add("(ab|ba)+")

    # engine 5: a repetition of at most 57 on counting unit 1, met by runs of 49 to 58
    plan = phase.plan(5)
    plan.slots = [1]
    longest = plan.add("d[a-c]{50,57}x")
    if plan.registers.get(0x0303) != (49 | 56 << 8):
        raise PatternError("dense: the repetition of engine 5 must take counting unit 1 with a maximum of 57")

    # engine 7: position 139, in group 8, beside link 13, whose source lies beyond every POSITIONS size at the
    # same place in its group; the link's destination accepts every byte, so a wrong select shows
    beside, unreached = 139, 140
    case.table.column(beside, b"x")
    case.table.column(unreached, ALL_BYTES)
    plan = phase.plan(7)
    plan.position(beside, 4 | 8)
    plan.position(unreached, 8)
    plan.registers[0x0200 + 13] = (0x1C0 | beside % 16) | unreached << 16 | 1 << 31
    tags = []
    for engine, fmt in ((0, SNAPPY), (1, LZ4), (3, SNAPPY)):
        for count in range(2):
            data = random_text(rng, 200, b"aaabcdxyz ")
            tags.append((engine, phase.unit(engine, fmt, count, data, open_flag=True), data))
            fmt = LZ4 if fmt == SNAPPY else SNAPPY
    for engine in (2, 4, 5, 7):
        data = random_text(rng, 100, b"aaabcdxyz ")
        tags.append((engine, phase.unit(engine, LZ4 if engine % 2 else SNAPPY, 2, data, open_flag=True), data))
    data = random_text(rng, 300, b"ab")
    phase.unit(6, LZ4, 3, data, open_flag=True)
    runs = [49, 50, 56, 57, 58]
    data_runs = b"".join(b" d" + random_text(rng, count, b"abc") + b"x" for count in runs)
    tag_runs = phase.unit(5, SNAPPY, 3, data_runs, open_flag=True)
    phase.configure()

    def verify(view):
        for engine, tag, data in tags:
            if engine in three:
                expected = 3 * data.count(b"a") + 2 * data.count(b"b") + 2 * data.count(b"c") + data.count(b"d")
            else:
                expected = len(data) + 2 * data.count(b"a") + data.count(b"b") + data.count(b"c")
            expected += 2 * data.count(b"y") + 2 * data.count(b"z")
            if engine == 7:
                expected += data.count(b"x")
            got = len(view.matches(engine, tag))
            if got != expected:
                raise AssertionError("dense: engine %d tag %04x has %d matches, counted %d" % (engine, tag, got, expected))
            if any(position == unreached for _, position in view.matches(engine, tag)):
                raise AssertionError("dense: engine %d matched through link 13 from beyond its positions" % engine)
        ends = [index for index, byte in enumerate(data_runs) if byte == ord("x")]
        for count, offset in zip(runs, ends):
            view.expect_match(5, tag_runs, offset, longest.accepts[0], present=50 <= count <= 57)
    case.check(verify)
    return case


# errors

def lz4_stall_tail(count):
    """A token whose literal length keeps extending: bytes that decode to nothing."""
    return bytes([0xF0]) + b"\xff" * count


def aligned_lz4_prefix(rng, words, size):
    """LZ4 sequences, each with a match, whose encoding fills whole beats."""
    filler = 0
    while True:
        text = b"z" * filler + sprinkle(rng, random_text(rng, size, ERRORS_TEXT), words, 3)
        elements = find_elements(text)
        if elements[-1][0] == "lit":
            tail = elements.pop()[1]
            elements.append(("lit", tail))
            elements.append(("copy", len(tail), 4))
        payload = lz4_encode(elements, final=False)
        if len(payload) % 16 == 0:
            return expand(elements), payload
        filler += 1


ERRORS_TEXT = b"abcdeimnorstuxyz 0123456789"
BROKEN_TAG = 0xFE00


def case_errors():
    case = Case("errors", 404, "decode, header and framing errors, the streams they end, and a unit broken up by another")
    phase = case.phase()
    rng = case.rng
    for engine in range(8):
        plan = phase.plan(engine)
        plan.add("secret")
        plan.add("x[0-9]{2,4}y")
    secret_position = phase.plan(0).accepts("secret")[0]
    words = [b"secret", b"x123y"]
    statuses = []
    ended = []

    def good(engine, stream, fmt=SNAPPY, open_flag=True, close_flag=False, data=None):
        if data is None:
            data = sprinkle(rng, random_text(rng, 120, ERRORS_TEXT), words, 2)
        return phase.unit(engine, fmt, stream, data, open_flag=open_flag, close_flag=close_flag)

    def bad(engine, status, scanned, **options):
        tag = phase.unit(engine, **options)
        statuses.append((engine, tag, status, scanned))
        return tag

    def edited(change, check=True):
        def apply(header):
            change(header)
            if check:
                recheck(header)
        return apply

    prefix = b"a secret then x12y "

    def snappy_decode_errors(engine):
        good(engine, 1, close_flag=False, data=b"saved sec")
        bad(engine, 3, len(prefix), fmt=SNAPPY, stream=1, uncompressed_length=100,
            payload=snappy_encode([("lit", prefix), ("copy", len(prefix) + 1, 8)], 100),
            note="offset before the unit start")
        ended.append((engine, good(engine, 1, open_flag=False, data=b"ret")))
        bad(engine, 3, 4, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=20,
            payload=snappy_encode([("lit", b"abcd"), ("raw", b"\x0a\x00\x00")], 20), note="copy offset zero")
        bad(engine, 3, 10, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=10,
            payload=snappy_encode([("lit", b"sec"), ("copy", 3, 4), ("lit", b"ret"), ("lit", b"!")], 10),
            note="output longer than the uncompressed length")
        bad(engine, 3, 6, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=12,
            payload=snappy_encode([("lit", b"secret"), ("raw", b"\x0e\x06")], 12), note="ends inside a copy offset")
        bad(engine, 3, 6, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=12,
            payload=snappy_encode([("lit", b"secret")], 12), note="ends before the output is complete")
        bad(engine, 3, 0, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=6,
            payload=snappy_encode([("lit", b"secret")], 6, varint=snappy_varint(7)), note="varint too large")
        bad(engine, 3, 0, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=300,
            payload=snappy_encode([("lit", b"s" * 300)], 300, varint=snappy_varint(44)), note="varint too small")
        bad(engine, 3, 0, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=6,
            payload=snappy_encode([("lit", b"secret")], 6, varint=b"\x86\x80\x80\x00"), note="varint of four bytes")
        bad(engine, 0, 6, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=6,
            payload=snappy_encode([("lit", b"secret")], 6, varint=b"\x86\x80\x00"),
            note="varint of three bytes is allowed")
        bad(engine, 3, 2, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=9,
            payload=snappy_encode([("lit", b"se"), ("raw", b"\xf0")], 9), note="ends inside a literal length")
        # elements of two- and three-byte headers ahead of a literal whose bytes are all missing
        head = [("lit", b"secret x12y "), ("copy", 4, 6), ("lit", b"s" * 61, 1), ("copy", 40, 12, 2)]
        bad(engine, 3, len(expand(head)), fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=120,
            payload=snappy_encode(head + [("raw", bytes([4 << 2]))], 120), note="ends where a literal's bytes start")
        # the same elements ahead of a literal of 12 bytes of which 9 arrived, none of which is scanned
        bad(engine, 3, len(expand(head)), fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=120,
            payload=snappy_encode(head + [("raw", bytes([11 << 2]) + b"secret x12")], 120),
            note="ends inside a literal's bytes")
        good(engine, 3)

    def header_error_ends_streams(engine):
        good(engine, 5, data=b"stream five sec")
        good(engine, 6, LZ4, data=b"stream six x1")
        bad(engine, 1, 0, fmt=SNAPPY, stream=5, data=b"ret secret", note="bad check code",
            edit=lambda h: h.__setitem__(14, h[14] ^ 0x01))
        ended.append((engine, good(engine, 5, open_flag=False, data=b"ret")))
        ended.append((engine, good(engine, 6, LZ4, open_flag=False, data=b"23y")))
        good(engine, 7)

        # the scanner is done with a unit with a header error while the decoder still drops its words up to
        # the last beat, which the host holds back, so the engine must not read as idle
        waiting = bad(engine, 1, 0, fmt=SNAPPY, stream=8, open_flag=True, data=b"x" * 100 + b"secret",
                      note="bad check code, then a tail held back", edit=lambda h: h.__setitem__(15, h[15] ^ 0x01))
        good(engine, 9)
        phase.step(engine, hold=(waiting, -1), wait=waiting, kind=STEP_STATUS, status=(0x1, 0x7))

    def lz4_decode_errors(engine):
        good(engine, 1, LZ4, data=b"saved sec")
        bad(engine, 3, len(prefix), fmt=LZ4, stream=1, uncompressed_length=100,
            payload=lz4_encode([("lit", prefix), ("copy", len(prefix) + 1, 8)]), note="offset before the unit start")
        ended.append((engine, good(engine, 1, LZ4, open_flag=False, data=b"ret")))
        bad(engine, 3, 5, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=40,
            payload=lz4_sequence(b"x12y ", 0, 4) + lz4_sequence(b""), note="offset zero")
        bad(engine, 3, 12, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=12,
            payload=lz4_encode([("lit", b"secret"), ("copy", 6, 6), ("lit", b"more")]), note="output longer")
        bad(engine, 3, 6, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=12,
            payload=lz4_sequence(b"secret", 6, 6)[:-1], note="ends inside an offset")
        bad(engine, 3, 6, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=12,
            payload=lz4_sequence(b"secret"), note="ends before the output is complete")
        bad(engine, 3, 0, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=300,
            payload=lz4_sequence(b"s" * 300)[:2], note="ends inside a literal length extension")
        bad(engine, 3, 12, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=40,
            payload=lz4_sequence(b"secret", 6, 6) + b"\x0f\x01\x00\xff", note="ends inside a match length extension")
        bad(engine, 3, 44, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=80,
            payload=lz4_sequence(b"secret x12y ", 4, 6) + lz4_sequence(b"s" * 20, 20, 6) + b"\x50",
            note="ends where a literal's bytes start")
        bad(engine, 3, 44, fmt=LZ4, stream=2, open_flag=True, uncompressed_length=80,
            payload=lz4_sequence(b"secret x12y ", 4, 6) + lz4_sequence(b"s" * 20, 20, 6) + b"\xc0secret x12",
            note="ends inside a literal's bytes")
        good(engine, 3, LZ4)

    def header_errors(engine):
        good(engine, 1, data=b"saved sec")
        header_cases = [
            ("bad marker", edited(lambda h: h.__setitem__(0, 0x53))),
            ("bad check code", edited(lambda h: h.__setitem__(14, h[14] ^ 0x10), check=False)),
            ("flags reserved bit", edited(lambda h: h.__setitem__(2, h[2] | 0x08))),
            ("stream reserved bit", edited(lambda h: h.__setitem__(3, h[3] | 0x40))),
            ("reserved byte", edited(lambda h: h.__setitem__(12, 1))),
            ("compressed length 12289", edited(lambda h: h.__setitem__(slice(4, 6), (12289).to_bytes(2, "little")))),
            ("uncompressed length 8193", edited(lambda h: h.__setitem__(slice(6, 8), (8193).to_bytes(2, "little")))),
            ("compressed length 0", edited(lambda h: h.__setitem__(slice(4, 6), b"\0\0"))),
            ("uncompressed length 0", edited(lambda h: h.__setitem__(slice(6, 8), b"\0\0"))),
        ]
        for note, change in header_cases:
            bad(engine, 1, 0, fmt=SNAPPY, stream=1, data=b"ret secret", note=note, edit=change)
        bad(engine, 1, 0, fmt=SNAPPY, stream=40, data=b"ret secret", note="bad marker on a stream never opened",
            edit=edited(lambda h: h.__setitem__(1, 0x59)))
        tag = phase.tag(engine)
        beats = unit_beats(SNAPPY, 1, tag, snappy_compress(b"ret secret"), 10)
        beats[0][1] = 0x7FFF
        phase.raw(engine, beats, tag, "header beat without every tkeep bit")
        statuses.append((engine, tag, 1, 0))
        ended.append((engine, good(engine, 1, open_flag=False, data=b"ret")))

    def framing_errors(engine):
        good(engine, 1, LZ4, data=b"saved sec")
        tag = phase.tag(engine)
        beats = unit_beats(LZ4, 2, tag, lz4_compress(b"secret"), 6, open_flag=True)
        phase.raw(engine, [[1, 0xFFFF, beats[0][2]]], tag, "tlast on the header")
        statuses.append((engine, tag, 2, 0))

        data, body = aligned_lz4_prefix(rng, words, 150)
        tail = lz4_stall_tail(20)
        bad(engine, 2, len(data), fmt=LZ4, stream=2, open_flag=True, payload=body + tail, uncompressed_length=8192,
            compressed_length=len(body) + len(tail) + 40, pad=0xFF, note="tlast early")

        payload = lz4_compress(b"ret a secret x1")
        late = bad(engine, 2, 15, fmt=LZ4, stream=1, payload=payload + b"!" * 20, uncompressed_length=15,
                   compressed_length=len(payload), note="tlast late, restored, and ends the stream")
        case.check(lambda view: view.expect_match(engine, late, 2, secret_position))

        # A literal that ends the compressed bytes short of the output, in the first word of a beat whose second
        # word carries tlast late: the decode error shows at a byte of an earlier word, so the status is 3.
        bad(engine, 3, 5, fmt=SNAPPY, stream=2, open_flag=True, uncompressed_length=10, compressed_length=7,
            payload=snappy_encode([("lit", b"secre")], 10) + b"t zzz", note="literal short of the output, tlast late")

        data, body = aligned_lz4_prefix(rng, words, 120)
        tag = phase.tag(engine)
        beats = unit_beats(LZ4, 2, tag, body + lz4_stall_tail(16), 8192, open_flag=True,
                           compressed_length=len(body) + 17 + 40, pad=0xFF)
        beats[-2][1] = 0x7FFF
        phase.raw(engine, beats, tag, "tkeep hole in a middle beat")
        statuses.append((engine, tag, 2, len(data)))

        # A copy of offset zero with tlast early, in either word of the last beat: the decode error shows in
        # the word that carries the framing verdict, so the status is 2. Two words before the last, it is 3.
        data, body = aligned_lz4_prefix(rng, words, 110)
        zero = lz4_sequence(b"", 0, 4)
        step_over = lz4_sequence(b"zzzzz", 5, 4)
        bad(engine, 2, len(data), fmt=LZ4, stream=2, open_flag=True, payload=body + zero,
            uncompressed_length=len(data) + 40, compressed_length=len(body) + len(zero) + 32,
            note="decode error in the last word, tlast early")
        bad(engine, 2, len(data) + 9, fmt=LZ4, stream=2, open_flag=True, payload=body + step_over + zero,
            uncompressed_length=len(data) + 40, compressed_length=len(body) + 8 + len(zero) + 32,
            note="decode error in the second word of the last beat, tlast early")
        bad(engine, 3, len(data), fmt=LZ4, stream=2, open_flag=True, payload=body + zero + bytes(13) + step_over,
            uncompressed_length=len(data) + 40, compressed_length=len(body) + 24 + 32,
            note="decode error two words before the last, tlast early")

        data, body = aligned_lz4_prefix(rng, words, 100)
        tag = phase.tag(engine)
        beats = unit_beats(LZ4, 2, tag, body + lz4_sequence(b"q"), len(data) + 1, open_flag=True)
        beats[-1][1] = 0x8001
        phase.raw(engine, beats, tag, "last beat tkeep not contiguous")
        statuses.append((engine, tag, 2, len(data) + 1))

        text = b"x1234y secret zz"
        while len(snappy_compress(text)) % 16:
            text += b"z"
        tag = phase.tag(engine)
        beats = unit_beats(SNAPPY, 2, tag, snappy_compress(text), len(text), open_flag=True)
        beats[-1][0] = 0
        beats.append([1, 0x0000, bytes(16)])
        phase.raw(engine, beats, tag, "last beat without tkeep bits")
        statuses.append((engine, tag, 2, len(text)))
        ended.append((engine, good(engine, 1, LZ4, open_flag=False, data=b"ret")))

    # Every engine gets the same broken pair, with tags of no engine, so that the bytes that the broken unit
    # decodes to cost mask writes once
    def broken_pair():
        for attempt in range(200):
            text_a = bytearray(sprinkle(rng, random_text(rng, rng.randint(50, 60), ERRORS_TEXT), words, 1))
            # let the beat taken as a header name stream 23
            text_a[33] = 0x57
            payload_a = snappy_compress(bytes(text_a))
            if len(payload_a) < 49 or len(payload_a) > 64 or payload_a[35] & 0x3F != 23:
                continue
            tail = len(payload_a) - 48
            text_b = random_text(rng, 200, ERRORS_TEXT)
            payload_b = lz4_compress(text_b)[:tail]
            if len(payload_b) < tail:
                continue
            beats_a = unit_beats(SNAPPY, 30, BROKEN_TAG, payload_a, len(text_a))
            beats_b = unit_beats(LZ4, 31, BROKEN_TAG + 1, payload_b, 500, open_flag=True)
            order = beats_a[:3] + [list(b) for b in beats_b]
            order[-1][0] = 1
            order += [list(b) for b in beats_a[3:]]
            if len(order) != 7:
                continue
            probe = model.Block()
            for node, address, value in mask_lines(case.table) + register_lines({0: phase.plan(0)}) + run_lines([0]):
                probe.configure(node, address, value)
            for last, keep, data in order:
                probe.beat(0, last, keep, data)
            if probe.notes() or len(probe.engines[0].records) < 2:
                continue
            if model.Header(order[5][2]).problems():
                return order
        raise model.ModelError("no unambiguous interleaved pair found")

    order = broken_pair()

    def broken_up(engine):
        # a0 a1 a2 b0 b1 a3 a4, after which every stream of the engine has ended
        good(engine, 23, data=b"stream 23 sec")
        good(engine, 9, LZ4, data=b"stream 9 x12")
        good(engine, 30, data=b"stream 30 se")
        phase.raw(engine, [list(beat) for beat in order], BROKEN_TAG, "a0 a1 a2 b0 b1(tlast) a3 a4(tlast)")
        statuses.append((engine, ((order[5][2][9] << 8) | order[5][2][8]), 1, 0))
        after = [good(engine, 23, open_flag=False, data=b"ret"), good(engine, 9, LZ4, open_flag=False, data=b"345y"),
                 good(engine, 30, open_flag=False, data=b"cret"), good(engine, 31, open_flag=False, data=b"secret")]
        ended.extend((engine, tag) for tag in after)

    # every engine takes every group, each engine starting at another group
    groups = [snappy_decode_errors, header_error_ends_streams, lz4_decode_errors, broken_up, header_errors,
              framing_errors]
    for engine in range(8):
        for index in range(len(groups)):
            groups[(engine + index) % len(groups)](engine)

    phase.configure()

    def verify(view):
        for engine, tag, status, scanned in statuses:
            view.expect_status(engine, tag, status, scanned)
        for engine, tag in ended:
            view.expect_status(engine, tag, 4, 0)
    case.check(verify)
    return case


# noroom

NOROOM_TEXT = b"abcdefgh"


def case_noroom():
    case = Case("noroom", 505, "incompressible units on engines 0 to 6, many units compressed about 20:1 on engine 7")
    phase = case.phase()
    rng = case.rng
    for engine in range(8):
        plan = phase.plan(engine)
        plan.add("secret")
        plan.add("[0-9]{3}z")
    for engine in range(7):
        data = sprinkle(rng, unique_text(rng, 768, NOROOM_TEXT), [b"secret", b"123z"], 4)
        phase.unit(engine, SNAPPY if engine % 2 else LZ4, engine, data, open_flag=True)
    ratios = []
    for count in range(8):
        period = bytes(rng.choice(NOROOM_TEXT) for _ in range(30)) + b"secret"
        data = (period * (512 // len(period) + 1))[:512]
        payload = lz4_compress(data)
        ratios.append(len(data) / len(payload))
        phase.unit(7, LZ4, 40 + count, data, open_flag=True, payload=payload)
    phase.configure()
    case.ratios = ratios
    return case


# ring

def case_ring():
    case = Case("ring", 606, "every engine configured by node address and by broadcast")
    phase = case.phase()
    rng = case.rng
    own = ["abc", "b[0-9]{2}d", "(ca|fe)t", "d+e", "ef[gh]", "f.{3,5}g", "g(hi)*j", "h[a-c]{2,4}i"]
    for engine in range(8):
        plan = phase.plan(engine)
        plan.add("secret")
        plan.add(own[engine])
    case.table.place("m[0-9]+n", base=160)
    phase.plan(5).add("m[0-9]+n", base=160)
    samples = {}
    for engine in range(8):
        text = b" ".join([b"secret", b"abc", b"b12d", b"cat", b"fet", b"ddde", b"efh", b"fxyzg",
                          b"ghihij", b"hbcai", b"m123n"])
        data = sprinkle(rng, random_text(rng, 120, b"abcdefghij "), [text], 1) + text
        samples[engine] = (phase.unit(engine, SNAPPY if engine % 2 else LZ4, engine, data, open_flag=True), data)

    # memory 0 goes to every engine, memory 2 only to engine 5
    phase.configure()
    if sorted(phase.used) != [0, 2]:
        raise PatternError("ring: memories %s in use, expected 0 and 2" % sorted(phase.used))
    lines = mask_lines(case.table, memories=[0], used=phase.used)
    lines += mask_lines(case.table, node=6, memories=[2], used=phase.used)
    phase.config = lines + register_lines(phase.plans) + run_lines(range(8))

    def verify(view):
        for engine, (tag, data) in samples.items():
            found = {position for _, position in view.matches(engine, tag)}
            for other in range(8):
                accepts = set(phase.plans[other].accepts(own[other]))
                if other == engine and not accepts <= found:
                    raise AssertionError("ring: engine %d misses its own pattern" % engine)
                if other != engine and accepts & found:
                    raise AssertionError("ring: engine %d matches the pattern of engine %d" % (engine, other))
            if (engine == 5) != bool(set(phase.plans[5].accepts("m[0-9]+n")) & found):
                raise AssertionError("ring: memory 2 pattern on engine %d" % engine)
    case.check(verify)
    return case


# reset

RESET_TEXT = b"abcdeorstuxy0123456789 "


def case_reset():
    case = Case("reset", 707, "traffic cut by a core reset, then the same units resent after reconfiguration")
    rng = case.rng
    units = {}
    phases = [case.phase(), case.phase()]
    for phase in phases:
        for engine in range(8):
            plan = phase.plan(engine)
            plan.add("secret")
            plan.add("x[0-9]{3,5}y")
    for engine in range(8):
        fmt = LZ4 if engine % 2 else SNAPPY
        first = sprinkle(rng, random_text(rng, 400, RESET_TEXT), [b"secret", b"x1234y"], 3) + b"sec"
        second = b"ret x12" + sprinkle(rng, random_text(rng, 300, RESET_TEXT), [b"secret"], 2)
        third = sprinkle(rng, random_text(rng, 250, RESET_TEXT), [b"secret", b"x999y"], 2)
        units[engine] = [(fmt, 2 * engine, first, True, False), (fmt, 2 * engine, second, False, False),
                         (fmt, 2 * engine + 1, third, True, True)]
    resent = {}
    for engine in range(8):
        for fmt, stream, data, open_flag, close_flag in units[engine]:
            phases[0].unit(engine, fmt, stream, data, open_flag=open_flag, close_flag=close_flag)
        order = [1, 0, 1, 2]
        for index in order:
            fmt, stream, data, open_flag, close_flag = units[engine][index]
            tag = phases[1].unit(engine, fmt, stream, data, open_flag=open_flag, close_flag=close_flag)
            resent.setdefault(engine, []).append(tag)
    for phase in phases:
        phase.configure()

    def verify(view):
        for engine in range(8):
            view.expect_status(engine, resent[engine][0], 4, 0, phase=1)
            view.expect_status(engine, resent[engine][2], 0, phase=1)
            position = phases[1].plans[engine].accepts("secret")[0]
            view.expect_match(engine, resent[engine][2], 2, position, phase=1)
    case.check(verify)
    return case


# workload

WORKLOAD_TEXT = b"abcdeghilnorstuy "


def case_workload():
    case = Case("workload", 808, "eight engines, mixed compression ratios, sparse matches")
    phase = case.phase()
    rng = case.rng
    words = [b"secret", b"x2718y", b"x31415y"]
    for engine in range(8):
        plan = phase.plan(engine)
        for text in ("secret", "x[0-9]{3,6}y"):
            plan.add(text)
    mixes = [(1.0, 1024), (2.0, 1024), (4.0, 1024), (20.0, 1024)]
    case.ratios = []
    for engine in range(8):
        order = mixes[engine % 4:] + mixes[:engine % 4]
        for index, (ratio, size) in enumerate(order):
            fmt = LZ4 if ratio >= 20 or (engine + index) % 2 else SNAPPY
            stream = 8 * index + engine
            if ratio == 1.0:
                data = sprinkle(rng, unique_text(rng, size, WORKLOAD_TEXT), words, 5)
            else:
                data, payload, _ = text_for_ratio(rng, fmt, size, ratio, words=words, word_rate=0.08,
                                                  alphabet=WORKLOAD_TEXT)
            # End every unit on one match, which the reporter writes in the same cycle as the status record,
            # so that the next unit still starts at the next byte.
            word = words[(engine + index) % len(words)]
            data = data[:-len(word)] + word
            payload = compress(fmt, data)
            case.ratios.append((engine, ratio, fmt, len(data) / len(payload)))
            phase.unit(engine, fmt, stream, data, open_flag=True, close_flag=index == len(order) - 1, payload=payload)
    phase.configure()

    def verify(view):
        for engine, tag, _, _ in phase.units:
            status, length = view.status(engine, tag)
            last = [offset for offset, _ in view.matches(engine, tag) if offset == length - 1]
            if status != 0 or len(last) != 1:
                raise AssertionError("workload: engine %d tag %04x ends with status %d and %d matches on its last "
                                     "byte, not status 0 and one" % (engine, tag, status, len(last)))
        # the throughput condition: at most one record, match or status, per eight scanned bytes
        scanned = sum(view.status(e, t)[1] for e, t, _, _ in phase.units)
        matches = sum(len(view.matches(e, t)) for e, t, _, _ in phase.units)
        case.density = (matches, scanned)
        if (matches + len(phase.units)) * 8 > scanned:
            raise AssertionError("workload: %d records in %d bytes is more than one per eight bytes"
                                 % (matches + len(phase.units), scanned))
    case.check(verify)
    return case


# limits

LIMITS_TEXT = b"abcdeorst "
LIMITS_COSTS = (1, 2, 3, 8)


def case_limits():
    case = Case("limits", 909, "cost of bytes with several matches, counting limits raised inside a unit, LZ4 "
                "blocks whose final token comes late, header beats of one word")
    phase = case.phase()
    rng = case.rng

    # engine 0: the digit k makes k accepting positions active, and nothing else matches; the positions take
    # the high half of mask memory 0, so that each mask word costs one configuration line
    cost_plan = phase.plan(0)
    position = 48
    for count in LIMITS_COSTS:
        for _ in range(count):
            case.table.column(position, {ord(str(count))})
            cost_plan.position(position, 4 | 8)
            position += 1

    def cost_text(digit, count=20):
        data = bytearray(random_text(rng, 400, LIMITS_TEXT))
        for place in rng.sample(range(1, 398), count) if digit else ():
            data[place] = digit
        return bytes(data)

    costs = []
    phase.unit(0, SNAPPY, 1, cost_text(None), open_flag=True)
    for count in LIMITS_COSTS:
        costs.append((phase.unit(0, SNAPPY if count % 2 else LZ4, 1, cost_text(ord(str(count)))), count))
    last_double = cost_text(None)[:-1] + b"2"
    ends_double = phase.unit(0, LZ4, 1, last_double)
    after_double = phase.unit(0, SNAPPY, 1, cost_text(None))

    # Q makes positions 8 and 10 accept, one in each half of the reporter's count node over 8 to 11
    pair = (8, 10)
    for member in pair:
        case.table.column(member, {ord("Q")})
        cost_plan.position(member, 4 | 8)
    split_pair = phase.unit(0, SNAPPY, 1, b"tQae")

    # engine 1: counting unit 0 counts X after A within {1,2}, and the limits become {5,40} while the engine
    # is stopped inside the second run of X; the counts of that run were cut at 2, so none may reach 5
    count_plan = phase.plan(1)
    start, column, accept = 160, 170, 180
    case.table.column(start, {ord("A")})
    case.table.column(column, {ord("X")})
    case.table.column(accept, {ord("X")})
    count_plan.position(start, 4)
    count_plan.position(accept, 8 | 1 << 4)
    count_plan.registers[0x0300] = start | column << 16 | 1 << 31
    count_plan.registers[0x0301] = 0 | 1 << 8
    run = b"A" + b"X" * 30
    cut_text = run * 2
    # Hold the beat that cuts the second literal after the 13th X of the second run. The first literal ends
    # after the fourth X, so the stop falls inside the run whether or not the decoder passes on part of a literal.
    cut_payload = snappy_encode([("lit", cut_text[:36]), ("lit", cut_text[36:])], len(cut_text))
    cut = phase.unit(1, SNAPPY, 2, payload=cut_payload, uncompressed_length=len(cut_text), open_flag=True)
    raised = phase.unit(1, SNAPPY, 2, run, open_flag=True)
    phase.step(1, hold=(cut, 4), wait=cut, after=cut, guard=cut, lines=[(0x0301, 4 | 39 << 8)])

    # take the window to {59,61} between units, so that a match needs count bits 58 to 60
    high = phase.unit(1, SNAPPY, 2, b"A" + b"X" * 61, open_flag=True)
    phase.step(1, hold=(high, 0), wait=high, after=raised, lines=[(0x0301, 58 | 60 << 8)])

    # engine 2: LZ4 blocks whose last beat holds only the final token with zero literals, held back by a step
    plan = phase.plan(2)
    for text in ("secret", "xyzzy"):
        plan.add(text)
    late = []
    for literal_count, second_length in ((57, 13), (56, 30)):
        head = bytearray(random_text(rng, literal_count, LIMITS_TEXT.replace(b"x", b"")))
        head[5:11] = b"secret"
        head[-5:] = b"xyzzy"
        elements = [("lit", bytes(head)), ("copy", 5, 11), ("copy", 63, second_length)]
        payload = lz4_encode(elements)
        if len(payload) != 65 or payload[-1] != 0:
            raise PatternError("limits: LZ4 block of %d bytes, expected 65 ending in the final token" % len(payload))
        data = expand(elements)
        tag = phase.unit(2, LZ4, 3, payload=payload, uncompressed_length=len(data), open_flag=True)
        phase.step(2, hold=(tag, -1), wait=tag, kind=STEP_STATUS, status=(0x1, 0x7))
        late.append((tag, data))
    phase.unit(2, LZ4, 3, b"after secret")

    # engine 3: header beats with tlast and tkeep bits 15:8 clear, whose bytes 8 to 15 are never sent
    header = model.make_header(SNAPPY, 7, 6, 6, 0x5AA5, open_flag=True)
    for keep in (0x00FF, 0x001F, 0x0001):
        phase.raw(3, [[1, keep, bytes(header)]], 0, "header beat with tlast and tkeep %04x" % keep)
    phase.plan(3).add("secret")
    phase.unit(3, SNAPPY, 7, b"one secret", open_flag=True)

    phase.configure()

    def verify(view):
        for tag, count in costs:
            by_offset = {}
            for offset, _ in view.matches(0, tag):
                by_offset[offset] = by_offset.get(offset, 0) + 1
            if sorted(set(by_offset.values())) != [count] or len(by_offset) != 20:
                raise AssertionError("limits: unit %04x of engine 0 has bytes with %s matches, expected 20 with %d"
                                     % (tag, sorted(set(by_offset.values())), count))
        ends = [offset for offset, _ in view.matches(0, ends_double)]
        if ends != [399, 399] or view.matches(0, after_double):
            raise AssertionError("limits: the unit before the delayed one has matches at %s" % ends)
        view.expect_status(0, after_double, 0, 400)
        counted = view.matches(1, cut)
        if counted != [(2, accept), (3, accept), (33, accept), (34, accept)]:
            raise AssertionError("limits: the cut unit of engine 1 gives %s" % counted)
        if [offset for offset, _ in view.matches(1, raised)] != list(range(6, 31)):
            raise AssertionError("limits: the limits {5,40} give %s" % view.matches(1, raised))
        if view.matches(1, high) != [(60, accept), (61, accept)]:
            raise AssertionError("limits: the limits {59,61} give %s" % view.matches(1, high))
        if view.matches(0, split_pair) != [(1, pair[0]), (1, pair[1])]:
            raise AssertionError("limits: the byte Q gives %s" % view.matches(0, split_pair))
        for tag, data in late:
            view.expect_status(2, tag, 0, len(data))
            found = view.matches(2, tag)
            # xyzzy ends in the first copy and secret in the second
            for word, text, first in ((b"xyzzy", "xyzzy", 61), (b"secret", "secret", 68)):
                position = plan.accepts(text)[0]
                ends = {index + len(word) - 1 for index in range(len(data)) if data.startswith(word, index)}
                if {offset for offset, p in found if p == position} != ends:
                    raise AssertionError("limits: unit %04x of engine 2 misses %s" % (tag, text))
                if not any(offset >= first for offset in ends):
                    raise AssertionError("limits: the copies of unit %04x give no %s" % (tag, text))
        statuses = [record for last, record in view.case.phases[0].expected[3] if last][:3]
        for record in statuses:
            if (record >> 56 & 0x3F, record >> 40 & 0xFFFF, record >> 22 & 0xF) != (7, 0, 1):
                raise AssertionError("limits: a header beat of one word gives %s" % model.describe_record(record))
    case.check(verify)
    return case


CASES = [case_basic, case_streams, case_dense, case_errors, case_noroom, case_ring, case_reset, case_workload,
         case_limits]


# Self-test

def selftest():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    rng = random.Random(1)
    print("self-test: compressor round trips")
    sources = [b"a", b"ab" * 3, random_bytes(rng, 8192), random_text(rng, 8192), b"\0" * 8192,
               shaped_text(rng, 8192, 0.6, 40), shaped_text(rng, 8192, 0.95, 400), b"abcabcabcabcabcabcx"]
    sources += [random_text(rng, rng.randint(1, 300), b"ab") for _ in range(40)]
    for data in sources:
        for fmt, name in ((SNAPPY, "snappy"), (LZ4, "lz4")):
            payload = compress(fmt, data)
            result = model.decode(fmt, payload, len(payload), len(data))
            expect(result.status == 0 and bytes(result.output) == data and not result.ambiguous,
                   "%s round trip of %d bytes: %r" % (name, len(data), result))

    print("self-test: element forms")
    forms = [
        ([("lit", b"x"), ("copy", 1, 70)], None),
        ([("lit", b"abcdefg")] + [("copy", k, 9) for k in range(1, 8)], None),
        ([("lit", b"abcd"), ("copy", 4, 4, 1), ("copy", 8, 5, 2), ("copy", 3, 7, 4)], None),
        ([("lit", b"x" * 61, 1), ("lit", b"y" * 10, 2), ("lit", b"z", 3), ("lit", b"w" * 300, 4)], None),
        ([("lit", bytes(range(256)) * 9), ("copy", 2000, 11, 1), ("copy", 2047, 4, 1)], None),
    ]
    for elements, _ in forms:
        data = expand(elements)
        payload = snappy_encode(elements, len(data))
        result = model.decode_snappy(payload, len(payload), len(data))
        expect(result.status == 0 and bytes(result.output) == data, "snappy form %r: %r" % (elements[:2], result))
        lz4_elements = [e[:3] for e in elements if e[0] == "lit" or e[2] >= 4]
        data = expand(lz4_elements)
        payload = lz4_encode(lz4_elements)
        result = model.decode_lz4(payload, len(payload), len(data))
        expect(result.status == 0 and bytes(result.output) == data, "lz4 form %r: %r" % (elements[:2], result))
    for length in (14, 15, 16, 269, 270, 271, 524, 525):
        for match in (4, 18, 19, 20, 273, 274, 275):
            elements = [("lit", random_text(rng, length)), ("copy", 3, match)]
            data = expand(elements)
            payload = lz4_encode(elements)
            result = model.decode_lz4(payload, len(payload), len(data))
            expect(result.status == 0 and bytes(result.output) == data, "lz4 lengths %d %d" % (length, match))

    print("self-test: decode errors")
    errors = [
        (SNAPPY, snappy_encode([("lit", b"abc"), ("copy", 4, 4)], 7), 7, 3, 3),
        (SNAPPY, snappy_encode([("lit", b"abc"), ("raw", b"\x0a\x00\x00")], 7), 7, 3, 3),
        (SNAPPY, snappy_encode([("lit", b"abcdef"), ("lit", b"g")], 6), 6, 3, 6),
        (SNAPPY, snappy_encode([("lit", b"abcdef")], 7), 7, 3, 6),
        (SNAPPY, snappy_encode([("lit", b"abc")], 3, varint=b"\x04"), 3, 3, 0),
        (SNAPPY, snappy_encode([("lit", b"abc")], 3, varint=b"\x83\x80\x80\x00"), 3, 3, 0),
        (SNAPPY, snappy_encode([("lit", b"abc")], 3, varint=b"\x83\x80\x00"), 3, 0, 3),
        (SNAPPY, snappy_encode([("lit", b"abc"), ("raw", b"\x0e\x02")], 6), 6, 3, 3),
        (LZ4, lz4_sequence(b"abc", 4, 4) + lz4_sequence(b""), 7, 3, 3),
        (LZ4, lz4_sequence(b"abc", 0, 4) + lz4_sequence(b""), 7, 3, 3),
        (LZ4, lz4_sequence(b"abc", 3, 4) + lz4_sequence(b"x"), 7, 3, 7),
        (LZ4, lz4_sequence(b"abc", 3, 4)[:-1], 7, 3, 3),
        (LZ4, lz4_sequence(b"abc"), 7, 3, 3),
        (LZ4, lz4_sequence(b"abc", 3, 4) + lz4_sequence(b""), 7, 0, 7),
        (LZ4, lz4_sequence(b"abc", 3, 4) + b"\x0f", 7, 0, 7),
        (SNAPPY, snappy_encode([("lit", b"abc"), ("lit", b"defghijklm")], 13)[:-3], 13, 3, 3),
        (LZ4, (lz4_sequence(b"abc", 3, 4) + lz4_sequence(b"abcdef"))[:-2], 13, 3, 7),
    ]
    for fmt, payload, length, status, scanned in errors:
        result = model.decode(fmt, payload, len(payload), length)
        expect(result.status == status and len(result.output) == scanned and not result.ambiguous,
               "decode error case %s: %r, expected status %d after %d" % (payload.hex(), result, status, scanned))
    result = model.decode_snappy(snappy_encode([("lit", b"abcdef")], 4), 9, 4)
    expect(result.ambiguous, "an element that crosses the uncompressed length is flagged")

    print("self-test: automaton by hand")

    def scan(patterns, chunks, flags=None):
        table = PatternTable()
        plan = EnginePlan(table)
        compiled = [plan.add(text) for text in patterns]
        block = model.Block()
        for line in mask_lines(table) + register_lines({0: plan}) + run_lines([0]):
            block.configure(*line)
        found = []
        for index, chunk in enumerate(chunks):
            open_flag = True if flags is None else flags[index]
            for last, keep, data in unit_beats(SNAPPY, 3, index, snappy_compress(chunk), len(chunk), open_flag):
                block.beat(0, last, keep, data)
        for last, record in block.engines[0].records:
            if not last:
                found.append(((record >> 40) & 0xFFFF, (record >> 27) & 0x1FFF, (record >> 18) & 0x1FF))
        return compiled, found, block.engines[0].records

    # the first pattern of a table starts at the first placement position
    base = PLACEMENT[0][0]
    compiled, found, _ = scan(["abc"], [b"xxabcabc"])
    expect(found == [(0, 4, base + 2), (0, 7, base + 2)], "abc: %r" % found)
    compiled, found, _ = scan(["a[0-9]{2,3}b"], [b"a1b a12b a123b a1234b"])
    expect(found == [(0, 7, base + 2), (0, 13, base + 2)], "a[0-9]{2,3}b: %r" % found)
    compiled, found, _ = scan(["[xy]{3,4}"], [b"xxyxxz"])
    expect(found == [(0, 2, base + 1), (0, 3, base + 1), (0, 4, base + 1)], "[xy]{3,4}: %r" % found)
    compiled, found, _ = scan(["ab*c", "(cat|dog)s"], [b"ac abbbc dogs cats"])
    expect(found == [(0, 1, base + 2), (0, 7, base + 2), (0, 12, base + 9), (0, 17, base + 9)],
           "ab*c and (cat|dog)s: %r" % found)
    compiled, found, _ = scan(["a", "[a-c]", "."], [b"ab"])
    expect(found == [(0, 0, base), (0, 0, base + 1), (0, 0, base + 2), (0, 1, base + 1), (0, 1, base + 2)],
           "three on one byte: %r" % found)
    compiled, found, records = scan(["secret"], [b"sec", b"ret", b"ret"], [True, False, True])
    expect(found == [(1, 2, base + 5)], "secret across units: %r" % found)
    compiled, found, records = scan(["secret"], [b"sec", b"ret"], [False, True])
    expect(records[0] == (1, model.status_record(3, 0, 0, 4)), "status 4: %r" % records[:1])

    print("self-test: automaton against Python regular expressions")
    patterns = ["secret", "ab*c", "(cat|dog)s", "a[0-9]{2,3}b", "[xy]{3,5}z", "q[a-d]{2,4}",
                "(ab|cd)(ef|gh)*ij", "h[aeiou]+t", "z(xy)*w", "k.{3,6}m", "[^a-m]{2,3}x", "b(a|e)?d",
                "(a|b)+c", "[0-9]{4}", "x(yz)+"]
    alphabet = b"abcdeghijkmqstwxyz0123 "
    for text_pattern in patterns:
        table = PatternTable()
        plan = EnginePlan(table)
        compiled = plan.add(text_pattern)
        block = model.Block()
        for line in mask_lines(table) + register_lines({0: plan}) + run_lines([0]):
            block.configure(*line)
        automaton = block.engines[0].config.compiled()
        regex = re.compile(text_pattern.encode(), re.DOTALL)
        for trial in range(25):
            data = bytes(rng.choice(alphabet) for _ in range(60))
            got = set()
            automaton.scan(automaton.initial(), data, lambda offset, position: got.add(offset))
            want = {end - 1 for end in range(1, len(data) + 1)
                    if any(regex.fullmatch(data, start, end) for start in range(end))}
            expect(got == want, "%s on %r: model %s, re %s" % (text_pattern, data, sorted(got), sorted(want)))

    print("self-test: header and framing")
    header = model.make_header(LZ4, 5, 100, 200, 0x1234, True, False)
    expect(model.Header(header).problems() == [], "good header")
    header[3] |= 0x80
    expect("stream reserved bits" in model.Header(header).problems(), "stream reserved bit")
    stage = model.InputStage()
    beats = unit_beats(SNAPPY, 1, 1, b"x" * 20, 30)
    for last, keep, data in beats:
        unit = stage.beat(last, keep, data)
    expect(unit.verdict == 0 and len(unit.words) == 3, "two payload beats: %d words" % len(unit.words))
    beats[-1][1] = 0x000D
    for last, keep, data in beats:
        unit = stage.beat(last, keep, data)
    expect(unit.verdict == 2, "hole in the last tkeep")

    print("self-test: %d failures" % len(failures))
    for failure in failures[:30]:
        print("  " + failure)
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to generate, all when empty")
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()

    total = 0
    for factory in CASES:
        name = factory.__name__[len("case_"):]
        if args.names and name not in args.names:
            continue
        case = factory()
        case.build()
        folder = os.path.join(args.out, name)
        case.write(folder)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        total += size
        for number, phase in enumerate(case.phases):
            records = sum(len(r) for r in phase.expected)
            print("%-9s phase %d: %5d config lines, %5d beats, %5d units, %5d records" % (
                name, number, len(phase.config), len(phase.beats), len(phase.units), records))
        if getattr(case, "ratios", None):
            print("%-9s ratios: %s" % (name, " ".join("%.1f" % (r[-1] if isinstance(r, tuple) else r) for r in case.ratios)))
        if getattr(case, "density", None):
            print("%-9s %d matches in %d bytes" % (name, case.density[0], case.density[1]))
        print("%-9s %d bytes written to %s" % (name, size, os.path.relpath(folder, ROOT)))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
