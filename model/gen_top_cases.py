#!/usr/bin/env python3
"""Writes the jtx_top testbench vectors, tests/cases/top_TEST.hex."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jtx_model as jm  # noqa: E402

GENERATOR = "model/gen_top_cases.py"
STREAMS = 4

# File map in 384-bit words, as read by tb/jtx_top_tb.sv
TEST_WORD = 4
REC_BASE = 0x0400
REC_SPAN = 0x1000
MSG_BASE = 0x4400
MSG_SPAN = 0x0400
TEXT_BASE = 0x5400
TEXT_SPAN = 0x1000

# Record control fields above the 256-bit record
CTL_GAP = 256
CTL_WAIT_KIND = 272
CTL_WAIT_STREAM = 276
CTL_WAIT_COUNT = 280
CTL_EVENT_STREAM = 296
CTL_EVENT_KIND = 300
CTL_EVENT_DELAY = 304
CTL_EVENT_CYCLES = 320
CTL_EXPECT_STALL = 336
CTL_SEGMENT_END = 337
CTL_TEXT_LENGTH = 340
CTL_TEXT_END = 352

WAIT_TAKEN = 1
WAIT_MESSAGES = 2
EVENT_TREADY_LOW = 1
EVENT_RESET = 2

# Resets are applied at the contract's minimum length
RESET_CYCLES = 3

# Message word flags
MSG_TUSER = 64
MSG_OTHER = 65
MSG_OTHER_TUSER = 67
MSG_WILDCARD = 68
MSG_TRUNCATED = 69
MSG_OTHER_START = 96
MSG_SEGMENT = 128
MSG_REWRITE = 136

# Time for a config write to reach every station once stream 0 has taken it
SETTLE_CYCLES = 64

# Descriptor entries shared by the cases: index -> (name, repeated, declared kind)
FIELDS = {
    1: ("id", False, jm.INT),
    2: ("count", False, jm.UINT),
    3: ("delta", False, jm.SINT),
    4: ("enabled", False, jm.BOOL),
    5: ("state", False, jm.ENUM),
    6: ("ratio", False, jm.FLOAT),
    7: ("value", False, jm.DOUBLE),
    8: ("name", False, jm.STRING),
    9: ("blob", False, jm.BYTES),
    10: ("child", False, jm.OPEN),
    11: ("items", True, jm.INT),
    12: ("children", True, jm.OPEN),
    13: ("tags", True, jm.STRING),
    14: ("session_token_id", False, jm.INT),
    15: ("x_request_correlation_ident", False, jm.STRING),
    16: ("chunks", True, jm.BYTES),
    17: ("codes", True, jm.ENUM),
    18: ("flags", True, jm.BOOL),
    19: ("scores", True, jm.SINT),
    20: ("customer_account_ref_v1", False, jm.INT),
    21: ("customer_display_name", False, jm.STRING),
    22: ("totals", True, jm.UINT),
    23: ("points", True, jm.DOUBLE),
    24: ("labels", True, jm.FLOAT),
    28: ("request_correlation_headers", True, jm.STRING),
    29: ("request_payload_attachments", True, jm.BYTES),
}

ID, COUNT, DELTA, ENABLED, STATE, RATIO, VALUE, NAME, BLOB, CHILD = range(1, 11)
ITEMS, CHILDREN, TAGS, TOKEN, CORRELATION, CHUNKS, CODES, FLAGS, SCORES = range(11, 20)
ACCOUNT, DISPLAY, TOTALS, POINTS, LABELS = range(20, 25)
HEADERS, ATTACHMENTS = 28, 29
FILLER = ID

# Entries written only by the config flood
FLOOD = range(32, 44)

# Entries with unusual key lengths
KLEN_FULL = 25
KLEN_NONE = 26
KLEN_SHORT = 27

# Config pairing: an entry whose key spans both halves, and an entry only ever given a lone low half
PAIRED = 44
LONE_HALF = 201
PAIRED_NAME_LENGTH = 17

ALL_ONES = (1 << 64) - 1


def field_entry(index):
    name, repeated, dkind = FIELDS[index]
    return jm.entry_halves(jm.key_text(name), repeated, dkind)


def base_entries():
    entries = {index: field_entry(index) for index in FIELDS}
    entries[KLEN_FULL] = jm.entry_halves(b'"a_thirty_byte_key_text_here":', False, jm.INT, klen=31)
    entries[KLEN_NONE] = jm.entry_halves(b'"unprinted":', False, jm.INT, klen=0)
    entries[KLEN_SHORT] = jm.entry_halves(b'"prefix_only":', False, jm.INT, klen=7)
    return entries


class Stream:
    """Record words, expected messages and text of one stream."""

    def __init__(self, number):
        self.number = number
        self.words = []
        self.messages = []
        self.text = bytearray()
        self.others = []
        self.entries = {}
        self.segment = 0
        self.valid_probability = 0
        self.tready_probability = 0

    def position(self):
        return len(self.words)


class Case:
    """One run of the bench: four streams and their controls."""

    def __init__(self, name, purpose, max_cycles, seed=1):
        self.name = name
        self.purpose = purpose
        self.max_cycles = max_cycles
        self.rng = random.Random("top-%s-%d" % (name, seed))
        self.streams = [Stream(s) for s in range(STREAMS)]
        self.entries = {}
        self.rewrites = 0
        self.initial_reset = RESET_CYCLES
        self.latency_required = False
        self.workload = False

    # Controls

    @staticmethod
    def control(gap=0, wait=None, event=None, stall=False):
        word = gap << CTL_GAP
        if wait is not None:
            kind, stream, count = wait
            word |= kind << CTL_WAIT_KIND | stream << CTL_WAIT_STREAM | count << CTL_WAIT_COUNT
        if event is not None:
            kind, stream, delay, cycles = event
            word |= (kind << CTL_EVENT_KIND | stream << CTL_EVENT_STREAM
                     | delay << CTL_EVENT_DELAY | cycles << CTL_EVENT_CYCLES)
        if stall:
            word |= 1 << CTL_EXPECT_STALL
        assert 0 <= gap < 1 << 16
        return word

    def _add_records(self, stream, records, controls, starts_at, token_ends, lengths_known=True):
        previous = 0
        token_number = 0
        for record, control in zip(records, controls):
            word = record | control
            fields = jm.unpack_record(record)
            if fields.kind != jm.CONFIG and lengths_known:
                end = token_ends[token_number]
                token_number += 1
                length = end - previous
                previous = end
                if length:
                    word |= length << CTL_TEXT_LENGTH | (starts_at + end) << CTL_TEXT_END
            stream.words.append(word)

    @staticmethod
    def _controls(records, gap=0, gaps=None, wait=None, event=None, event_at=0, stall_last=False):
        controls = []
        for number in range(len(records)):
            if gaps is not None:
                record_gap = gaps[number] if not callable(gaps) else gaps(number)
            else:
                record_gap = gap if number == 0 else 0
            controls.append(Case.control(
                record_gap,
                wait if number == 0 else None,
                event if number == (event_at % len(records)) else None,
                stall_last and number == len(records) - 1))
        return controls

    # Stream 0 config messages

    def config(self, entries, gap=0, split=0, wait=None, event=None):
        """One config message writing every entry given, in index order."""
        stream = self.streams[0]
        records = []
        items = sorted(entries.items())
        for number, (index, (lo, hi)) in enumerate(items):
            records += jm.config_records(index, lo, hi, mfirst=number == 0,
                                         mlast=number == len(items) - 1)
        gaps = [0] * len(records)
        gaps[0] = gap
        if split:
            gaps[1] = split
        controls = self._controls(records, gaps=gaps, wait=wait, event=event)
        self._add_records(stream, records, controls, 0, [])
        self.rewrites += 1
        for index, halves in entries.items():
            stream.entries[index] = halves
            self.entries[index] = halves
        return stream.position()

    def config_half(self, index, half, payload, gap=0, wait=None):
        """A config message of one record, which breaks the pairing rule."""
        stream = self.streams[0]
        records = [jm.pack_record(jm.CONFIG, index, payload, mfirst=1, mlast=1, half=half)]
        self._add_records(stream, records, self._controls(records, gap=gap, wait=wait), 0, [])
        return stream.position()

    def barrier(self, streams=(1, 2, 3)):
        """Short stream 0 messages, each offered once one stream's messages so far have left egress."""
        start = self.streams[0].position()
        for s in streams:
            count = len(self.streams[s].messages)
            self.send(0, jm.scalar(jm.INT, FILLER, count), wait=(WAIT_MESSAGES, s, count))
        return start

    def settle(self, streams=(1, 2, 3)):
        for s in streams:
            self.streams[s].entries = dict(self.entries)

    # Messages

    def send(self, s, records, gap=0, gaps=None, wait=None, event=None, event_at=0,
             other=None, stall_last=False, whole=False):
        """Adds one message. records are field records unless whole is set."""
        stream = self.streams[s]
        if not whole:
            records = jm.message(records)
        result = jm.transcode(records, entries=stream.entries)
        assert len(result) == 1
        message = result[0]
        controls = self._controls(records, gap, gaps, wait, event, event_at, stall_last)

        word = stream.segment << MSG_SEGMENT
        start = len(stream.text)
        if message.text is None:
            word |= 1 << MSG_WILDCARD | int(message.tuser) << MSG_TUSER | start
            self._add_records(stream, records, controls, start, message.token_ends, lengths_known=False)
            stream.messages.append(word)
            return

        text = message.text
        self._add_records(stream, records, controls, start, message.token_ends)
        stream.text += text
        word |= start | len(text) << 32 | int(message.tuser) << MSG_TUSER

        if other is not None:
            table = dict(stream.entries)
            table.update(other)
            alternative = jm.transcode(records, entries=table)[0]
            assert alternative.text is not None
            if alternative.text != text:
                assert len(alternative.text) == len(text)
                assert alternative.token_ends == message.token_ends
                word |= (1 << MSG_OTHER | int(alternative.tuser) << MSG_OTHER_TUSER
                         | (self.rewrites & 255) << MSG_REWRITE)
                stream.others.append((len(stream.messages), alternative.text))
        stream.messages.append(word)

    def partial(self, s, records, gap=0):
        """Records of a message that a reset will cut, so it never ends."""
        stream = self.streams[s]
        records = list(records)
        records[0] = jm.with_flags(records[0], mfirst=1)
        model = jm.LaneModel(stream.entries)
        for record in records:
            assert model.push(record) is None
        text = bytes(model.text)
        start = len(stream.text)
        controls = self._controls(records, gap)
        self._add_records(stream, records, controls, start, model.token_ends)
        stream.text += text
        stream.messages.append(stream.segment << MSG_SEGMENT | 1 << MSG_TRUNCATED | start | len(text) << 32)

    def reset_point(self):
        """Every stream waits here for a reset, then goes on with the next segment."""
        for stream in self.streams:
            stream.words.append(1 << CTL_SEGMENT_END)
            stream.segment += 1

    # Output

    def hex_lines(self):
        lines = []
        for stream in self.streams:
            assert len(stream.words) <= REC_SPAN, "stream %d has too many records" % stream.number
            assert len(stream.messages) <= MSG_SPAN, "stream %d has too many messages" % stream.number
            text = bytearray(stream.text)
            for number, other in stream.others:
                stream.messages[number] |= len(text) << MSG_OTHER_START
                text += other
            assert len(text) <= TEXT_SPAN * 32, "stream %d has too much text" % stream.number
            header = (len(stream.words) | len(stream.messages) << 32 | len(stream.text) << 64
                      | stream.valid_probability << 96 | stream.tready_probability << 104)
            lines.append("@%x" % stream.number)
            lines.append("%x" % header)
            lines.append("@%x" % (REC_BASE + stream.number * REC_SPAN))
            lines += ["%x" % word for word in stream.words]
            lines.append("@%x" % (MSG_BASE + stream.number * MSG_SPAN))
            lines += ["%x" % word for word in stream.messages]
            lines.append("@%x" % (TEXT_BASE + stream.number * TEXT_SPAN))
            for offset in range(0, len(text), 32):
                lines.append("%x" % int.from_bytes(text[offset:offset + 32], "little"))
        flags = int(self.latency_required) | int(self.workload) << 1
        lines.append("@%x" % TEST_WORD)
        lines.append("%x" % (self.max_cycles | self.initial_reset << 32 | flags << 40))
        return lines

    def write(self, folder):
        path = os.path.join(folder, "top_%s.hex" % self.name)
        with open(path, "w") as handle:
            handle.write("// generated by %s from model/jtx_model.py, do not edit\n" % GENERATOR)
            handle.write("// %s\n" % self.purpose)
            for line in self.hex_lines():
                handle.write(line + "\n")
        return path

    def summary(self):
        parts = []
        for stream in self.streams:
            parts.append("%d/%d/%d" % (len(stream.words), len(stream.messages), len(stream.text)))
        return "%-14s records/messages/bytes per stream %s" % (self.name, " ".join(parts))


# Setup shared by every case

def setup(case, entries=None, gap_other=SETTLE_CYCLES):
    """Writes every entry the case uses, since the descriptor SRAMs start unknown."""
    if entries is None:
        entries = base_entries()
    end = case.config(entries)
    case.settle()
    return (WAIT_TAKEN, 0, end), gap_other


# Field builders

def text_bytes(rng, length, escapes=0.0):
    plain = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 _-./:"
    special = b'"\\\n\t\x00\x1f\x7f\xc3\xa9'
    out = bytearray()
    for _ in range(length):
        if rng.random() < escapes:
            out.append(rng.choice(special))
        else:
            out.append(rng.choice(plain))
    return bytes(out)


def scalar_value(rng):
    choice = rng.random()
    if choice < 0.2:
        return rng.choice((0, 1, ALL_ONES, 1 << 63, (1 << 63) - 1))
    if choice < 0.6:
        return rng.randrange(1 << 64)
    return rng.randrange(1 << rng.randrange(1, 40))


def field_records(rng, index, kind=None):
    dkind = FIELDS[index][2]
    if kind is None:
        kind = dkind
    if kind == jm.STRING:
        return jm.string_field(index, text_bytes(rng, rng.choice((0, 3, 16, 21, 40)), 0.15))
    if kind == jm.BYTES:
        return jm.bytes_field(index, bytes(rng.randrange(256) for _ in range(rng.choice((0, 1, 2, 16, 17, 33)))))
    if kind == jm.FLOAT:
        return jm.scalar(kind, index, rng.randrange(1 << 32))
    return jm.scalar(kind, index, scalar_value(rng))


SCALAR_FIELDS = (ID, COUNT, DELTA, ENABLED, STATE, RATIO, VALUE, TOKEN)
CHUNK_FIELDS = (NAME, BLOB, CORRELATION)
ARRAY_FIELDS = (ITEMS, TAGS, CHUNKS, CODES, FLAGS, SCORES, TOTALS, POINTS, LABELS)


def random_fields(rng, depth, budget):
    """Fields of one level, repeated elements consecutive. Returns (records, ended)."""
    records = []
    used = set()
    while budget > 0:
        choice = rng.random()
        if choice < 0.45:
            index = rng.choice(SCALAR_FIELDS + CHUNK_FIELDS)
            if index in used:
                continue
            used.add(index)
            records += field_records(rng, index)
            budget -= 1
        elif choice < 0.7:
            index = rng.choice(ARRAY_FIELDS)
            if index in used:
                continue
            used.add(index)
            for _ in range(rng.randrange(1, 5)):
                records += field_records(rng, index)
            budget -= 2
        elif depth < 4:
            index = rng.choice((CHILD, CHILDREN))
            if index in used:
                continue
            used.add(index)
            for _ in range(1 if index == CHILD else rng.randrange(1, 3)):
                records += jm.open_field(index)
                inner, ended = random_fields(rng, depth + 1, rng.randrange(0, 4))
                records += inner
                # the message may end with levels still open
                if ended or rng.random() < 0.15:
                    return records, True
                records += jm.close_field()
            budget -= 3
        else:
            budget -= 1
    return records, False


def random_message(rng):
    if rng.random() < 0.08:
        return []
    return random_fields(rng, 0, rng.randrange(1, 8))[0]


# Directed messages covering every kind, nesting and arrays

def kind_messages(rng):
    ones = ALL_ONES
    chunk = b'a"b\\c\nd\x00e\x1ff\x7fg\xc3\xa9h'
    controls = bytes(range(16))
    return [
        jm.scalar(jm.INT, ID, 7),
        jm.scalar(jm.INT, ID, ones) + jm.scalar(jm.UINT, COUNT, ones) + jm.scalar(jm.SINT, DELTA, ones),
        jm.scalar(jm.SINT, DELTA, 1) + jm.scalar(jm.SINT, SCORES, 2) + jm.scalar(jm.SINT, SCORES, ones - 1),
        jm.scalar(jm.BOOL, ENABLED, 2) + jm.scalar(jm.ENUM, STATE, (-3) & ones),
        jm.scalar(jm.BOOL, ENABLED, 0) + jm.scalar(jm.ENUM, STATE, 42),
        jm.scalar(jm.FLOAT, RATIO, 0x3F800000),
        jm.scalar(jm.DOUBLE, VALUE, 0x3FF0000000000000),
        jm.string_field(NAME, b"q"),
        jm.string_field(NAME, b""),
        jm.string_field(NAME, b"0123456789abcdef"),
        jm.string_field(NAME, chunk + b"tail"),
        jm.string_field(CORRELATION, controls + controls),
        jm.string_field(NAME, chunk) + jm.bytes_field(BLOB, chunk),
        jm.bytes_field(BLOB, b""),
        jm.bytes_field(BLOB, b"\x01"),
        jm.bytes_field(BLOB, b"\xfe\xff"),
        jm.bytes_field(BLOB, bytes(range(16))),
        jm.bytes_field(BLOB, bytes(range(17))),
        jm.bytes_field(BLOB, bytes(range(200, 233))),
        jm.bytes_field(BLOB, bytes(range(48))),
        jm.open_field(CHILD) + jm.scalar(jm.INT, ID, 1) + jm.open_field(CHILD)
        + jm.string_field(NAME, b"inner") + jm.open_field(CHILD) + jm.scalar(jm.UINT, COUNT, 3)
        + jm.close_field() + jm.close_field() + jm.close_field() + jm.scalar(jm.UINT, COUNT, 9),
        jm.open_field(CHILD) + jm.close_field(),
        jm.scalar(jm.INT, ITEMS, 1) + jm.scalar(jm.INT, ITEMS, 2) + jm.scalar(jm.INT, ITEMS, 3)
        + jm.string_field(NAME, b"x"),
        jm.open_field(CHILDREN) + jm.scalar(jm.INT, ID, 1) + jm.close_field()
        + jm.open_field(CHILDREN) + jm.scalar(jm.INT, ID, 2) + jm.close_field()
        + jm.string_field(TAGS, b"alpha") + jm.string_field(TAGS, b"beta"),
        jm.string_field(NAME, b"q") + jm.scalar(jm.INT, ITEMS, 1) + jm.scalar(jm.INT, ITEMS, 2),
        jm.open_field(CHILD) + jm.scalar(jm.INT, ITEMS, 5) + jm.scalar(jm.INT, ITEMS, 6),
        jm.open_field(CHILDREN) + jm.open_field(CHILDREN) + jm.scalar(jm.ENUM, CODES, 1),
        jm.scalar(jm.INT, ITEMS, 1) + jm.scalar(jm.ENUM, CODES, 2) + jm.scalar(jm.ENUM, CODES, 3),
        jm.string_field(TAGS, bytes(range(32, 72))) + jm.string_field(TAGS, b"")
        + jm.bytes_field(CHUNKS, b"\x00\x01\x02\x03\x04") + jm.bytes_field(CHUNKS, bytes(range(20))),
        jm.scalar(jm.BOOL, FLAGS, 1) + jm.scalar(jm.BOOL, FLAGS, 0) + jm.scalar(jm.SINT, SCORES, 3)
        + jm.scalar(jm.SINT, SCORES, 4) + jm.scalar(jm.UINT, TOTALS, ones),
        jm.scalar(jm.DOUBLE, POINTS, 0x400921FB54442D18) + jm.scalar(jm.FLOAT, LABELS, 0xC0490FDB),
        [],
        jm.scalar(13, ID, 5),
        jm.scalar(14, NAME, 0) + jm.scalar(15, COUNT, 1),
        jm.scalar(jm.UINT, ID, 12),
        jm.string_field(BLOB, b"mismatch"),
        jm.scalar(jm.INT, KLEN_FULL, 30) + jm.scalar(jm.INT, KLEN_NONE, 0) + jm.scalar(jm.INT, KLEN_SHORT, 7),
        jm.scalar(jm.INT, TOKEN, (1 << 63) - 1) + jm.string_field(DISPLAY, text_bytes(rng, 37, 0.1)),
    ]


def too_deep_message():
    records = []
    for _ in range(8):
        records += jm.open_field(CHILD)
    return records + jm.scalar(jm.INT, ID, 1)


def longest_tokens():
    """Seven open arrays of messages, then a 30-byte key and a full chunk that ends the message."""
    nest = []
    for _ in range(7):
        nest += jm.open_field(CHILDREN)
    nest += jm.scalar(jm.INT, ITEMS, 1)
    return [nest + jm.string_field(HEADERS, bytes(range(16))),
            nest + jm.bytes_field(ATTACHMENTS, bytes(range(240, 256)))]


def escape_sweep():
    """Chunks of k control bytes then plain and high bytes, so that bytes move by every shift."""
    chunks = []
    for k in range(17):
        tail = bytes((0x61 + n) if n % 2 else (0xe0 + n) for n in range(16 - k))
        chunks.append(jm.string_field(NAME, bytes(range(k)) + tail))
    return chunks


def escape_mix(rng):
    """One chunk of control, quote, high and plain bytes, so that every escape output place is used."""
    out = bytearray()
    for _ in range(16):
        pick = rng.random()
        if pick < 0.35:
            out.append(rng.randrange(0x20))
        elif pick < 0.5:
            out.append(rng.choice(b'"\\'))
        elif pick < 0.7:
            out.append(rng.randrange(0x7f, 0x100))
        else:
            out.append(rng.randrange(0x20, 0x7f))
    return jm.string_field(NAME, bytes(out))


# Cases

def case_kinds():
    case = Case("kinds", "every record kind, nesting and array on all four streams, random valid and tready",
                12000)
    wait, settle_gap = setup(case)
    messages = kind_messages(case.rng)
    for s in range(STREAMS):
        stream = case.streams[s]
        stream.valid_probability = 176
        stream.tready_probability = 160 if s < 3 else 0
        order = messages[s * 9:] + messages[:s * 9]
        for number, records in enumerate(order):
            gap = case.rng.choice((0, 0, 0, 1, 3, 12))
            if number == 0 and s != 0:
                case.send(s, records, gap=settle_gap, wait=wait)
            else:
                case.send(s, records, gap=gap)
        # each of these goes to both lanes of the stream
        for records in longest_tokens():
            case.send(s, records)
            case.send(s, records)
        for _ in range(16):
            case.send(s, escape_mix(case.rng), gap=case.rng.choice((0, 1)))
        for _ in range(2):
            for records in escape_sweep():
                case.send(s, records)
        for _ in range(12):
            case.send(s, random_message(case.rng), gap=case.rng.choice((0, 2)))
    case.send(2, too_deep_message(), gap=4)
    return case


def case_latency():
    case = Case("latency", "closers after a 40-cycle gap, 2-byte tokens at full rate and 6-byte tokens every third cycle",
                8000)
    case.latency_required = True
    wait, settle_gap = setup(case)
    quiet = 44
    for s in range(STREAMS):
        first = {"gap": settle_gap, "wait": wait} if s else {"gap": quiet}

        # repeated scalar, then the next field after a gap
        records = jm.message(jm.scalar(jm.INT, ITEMS, 1) + jm.scalar(jm.INT, ITEMS, 2)
                             + jm.string_field(NAME, b"x"))
        case.send(s, records, gaps=[first["gap"], 0, quiet], wait=first.get("wait"), whole=True)

        # repeated nested message, then a gap
        records = jm.message(jm.open_field(CHILDREN) + jm.scalar(jm.INT, ID, 1) + jm.close_field()
                             + jm.open_field(CHILDREN) + jm.scalar(jm.INT, ID, 2) + jm.close_field()
                             + jm.scalar(jm.UINT, COUNT, 3))
        case.send(s, records, gaps=[quiet, 0, 0, 0, 0, 0, quiet], whole=True)

        # repeated field that ends the message, then a gap before the next message
        case.send(s, jm.scalar(jm.ENUM, CODES, 4) + jm.scalar(jm.ENUM, CODES, 5), gap=quiet)
        case.send(s, jm.scalar(jm.INT, ID, 9), gap=quiet)

        # 2-byte tokens at one record a cycle
        records = [jm.pack_record(jm.ENUM, CODES, 7) for _ in range(96)]
        case.send(s, records, gap=quiet)

        # 6-byte tokens every third cycle
        records = [jm.pack_record(jm.INT, ITEMS, 100 + n) for n in range(48)]
        case.send(s, records, gaps=lambda n: quiet if n == 0 else 2)

        # short messages, one record each, far apart
        for value in (5, 123456789, ALL_ONES):
            case.send(s, jm.scalar(jm.INT, ID, value), gap=quiet)
        case.send(s, [], gap=quiet)
        case.send(s, jm.bytes_field(BLOB, bytes(range(40))), gap=quiet)
        case.send(s, jm.string_field(CORRELATION, bytes(range(16))), gap=quiet)
    return case


def case_config():
    case = Case("config", "descriptor rewrites against queued messages, on stream 0 in order and on streams 1 to 3",
                12000)
    wait, settle_gap = setup(case)
    rng = case.rng
    account_new = jm.entry_halves(b'"supplier_account_ref_v2":', False, jm.INT)
    display_new = jm.entry_halves(b'"supplier_display_name":', False, jm.STRING)

    # both rewritten entries at the top and again in a nested message, so a write landing
    # inside a message shows as a mix of old and new keys
    def uses(value):
        return (jm.scalar(jm.INT, ACCOUNT, value) + jm.string_field(DISPLAY, b"acme-%d" % value)
                + jm.scalar(jm.UINT, COUNT, value) + jm.open_field(CHILD) + jm.scalar(jm.INT, ID, value)
                + jm.string_field(NAME, b"branch") + jm.scalar(jm.INT, ACCOUNT, value + 1)
                + jm.string_field(DISPLAY, b"depot") + jm.close_field() + jm.scalar(jm.INT, TOKEN, value))

    def spaced(first):
        return lambda number: first if number == 0 else rng.choice((0, 1, 2, 3))

    # old entries, stream 0 held at egress so that its messages queue
    for s in (1, 2, 3):
        case.streams[s].tready_probability = 200
        for number in range(4):
            first = number == 0
            case.send(s, uses(100 * s + number), gap=settle_gap if first else 3, wait=wait if first else None)
    for number in range(6):
        first = number == 0
        case.send(0, uses(number) + jm.string_field(NAME, text_bytes(rng, 40)), gap=settle_gap if first else 0,
                  wait=wait if first else None, event=(EVENT_TREADY_LOW, 0, 0, 200) if first else None)

    # first rewrite, with stream 3 held at egress
    window = case.barrier()
    rewrite = case.config({ACCOUNT: account_new}, event=(EVENT_TREADY_LOW, 3, 0, 160))
    for number in range(4):
        case.send(0, uses(10 + number))
    for s in (1, 2, 3):
        for number in range(24):
            first = number == 0
            case.send(s, uses(100 * s + 10 + number), gaps=spaced(rng.choice((0, 2, 6))),
                      wait=(WAIT_TAKEN, 0, window) if first else None, other={ACCOUNT: account_new})
    case.settle()
    for s in (1, 2, 3):
        for number in range(3):
            first = number == 0
            case.send(s, uses(100 * s + 40 + number), gap=200 if first else 2,
                      wait=(WAIT_TAKEN, 0, rewrite) if first else None)

    # second rewrite, its two halves 300 cycles apart
    window = case.barrier()
    rewrite = case.config({DISPLAY: display_new}, gap=20, split=300)
    for number in range(3):
        case.send(0, uses(20 + number) + jm.scalar(jm.INT, ID, number))
    for s in (1, 2, 3):
        for number in range(40):
            first = number == 0
            case.send(s, uses(100 * s + 50 + number), gaps=spaced(rng.choice((0, 2, 6))),
                      wait=(WAIT_TAKEN, 0, window) if first else None, other={DISPLAY: display_new})
    case.settle()
    for s in (1, 2, 3):
        for number in range(3):
            first = number == 0
            case.send(s, uses(100 * s + 95 + number), gap=200 if first else 2,
                      wait=(WAIT_TAKEN, 0, rewrite) if first else None)

    # Writes while one station at a time sits inside a long message and the other two are idle, so
    # that station alone limits the broadcast credits and holds stream 0
    flood_names = iter(range(100))
    for busy in (1, 2, 3):
        case.barrier()
        start = case.streams[0].position()
        long_start = case.streams[busy].position()
        fields = []
        for number in range(40):
            fields += jm.scalar(jm.INT, ITEMS, number)
        case.send(busy, fields, gaps=lambda number: 6 if number else 0, wait=(WAIT_TAKEN, 0, start))
        flood = {index: jm.entry_halves(jm.key_text("flood_%d_field_%02d" % (busy, next(flood_names))),
                                        False, jm.INT) for index in FLOOD}
        flood_end = case.config(flood, wait=(WAIT_TAKEN, busy, long_start + 3))
        case.streams[0].entries = dict(case.entries)
        fields = []
        for index in FLOOD:
            fields += jm.scalar(jm.INT, index, index)
        case.send(0, fields)
        case.settle()
        for s in (1, 2, 3):
            case.send(s, fields, gap=100, wait=(WAIT_TAKEN, 0, flood_end))
    return case


def paired_name(rng, previous=None):
    """A 17-letter name, so that its key text is 20 bytes and both halves hold key bytes."""
    letters = "abcdefghijklmnopqrstuvwxyz0123456789_"
    while True:
        name = "".join(rng.choice(letters) for _ in range(PAIRED_NAME_LENGTH))
        if previous is None or (name[:15] != previous[:15] and name[15:] != previous[15:]):
            return name


def case_config_pairing():
    case = Case("config_pairing", "a lone low half on stream 0, then a pair split by 1 to 13 idle cycles, "
                "against three-record messages on streams 1 to 3", 8000)
    rng = case.rng
    name = paired_name(rng)
    entries = base_entries()
    entries[PAIRED] = jm.entry_halves(jm.key_text(name), False, jm.INT)
    wait, settle_gap = setup(case, entries)

    def uses(value):
        return (jm.scalar(jm.INT, PAIRED, value) + jm.scalar(jm.INT, ID, value + 1)
                + jm.scalar(jm.INT, PAIRED, value + 2))

    for split in range(1, 14):
        new_name = paired_name(rng, name)
        new_entry = jm.entry_halves(jm.key_text(new_name), False, jm.INT)

        # stream 0 on the old entry
        for number in range(2):
            case.send(0, uses(1000 * split + number))

        # The lone half comes 8 messages into stream 1 and the pair 15 cycles after it, both while
        # streams 1 to 3 are inside messages. Streams 2 and 3 start one and two cycles later, so the
        # three stations meet the pair at different records of their messages.
        stream1_start = case.streams[1].position()
        case.config_half(LONE_HALF, 0, rng.randrange(1 << 128), wait=(WAIT_TAKEN, 1, stream1_start + 24))
        rewrite = case.config({PAIRED: new_entry}, gap=14, split=split)

        # stream 0 on the new entry, one message on each lane
        for number in range(2):
            case.send(0, uses(1000 * split + 10 + number))

        # streams 1 to 3 back to back, each message on the old entry or the new one
        for s in (1, 2, 3):
            for number in range(40):
                first = number == 0
                case.send(s, uses(1000 * split + 100 * s + 3 * number),
                          gap=settle_gap + s - 1 if first else 0, wait=wait if first else None,
                          other={PAIRED: new_entry})

        case.settle()
        wait = (WAIT_TAKEN, 0, rewrite)
        name = new_name
    return case


def case_backpressure():
    case = Case("backpressure", "egress held low through messages longer than the 16 KB ring, then released",
                16000)
    wait, settle_gap = setup(case)
    rng = case.rng

    # stream 1: 30 KB of escaped control bytes in one string
    controls = bytes(range(16))
    case.send(1, jm.scalar(jm.INT, ID, 1), gap=settle_gap, wait=wait)
    case.send(1, jm.string_field(NAME, controls * 320), gap=4,
              event=(EVENT_TREADY_LOW, 1, 0, 900), stall_last=True)
    case.send(1, jm.scalar(jm.INT, ID, 2) + jm.string_field(NAME, b"after"), gap=0)
    case.send(1, jm.scalar(jm.INT, ID, 3), gap=0)

    # stream 2: 40 KB of long tokens behind a stalled egress, so that both of its rings fill
    for number in range(40):
        fields = []
        text_length = 0
        while text_length < 1000:
            fields += (jm.string_field(CORRELATION, text_bytes(rng, 16, 0.6))
                       + jm.scalar(jm.INT, TOKEN, rng.randrange(1 << 63)))
            text_length = len(jm.transcode(jm.message(fields), case.streams[2].entries)[0].text)
        first = number == 0
        case.send(2, fields, gap=settle_gap if first else 0, wait=wait if first else None,
                  event=(EVENT_TREADY_LOW, 2, 0, 1200) if first else None, stall_last=number == 39)

    # Streams 0 and 3: short messages and slow records behind a stalled egress, so that each lane
    # closes more blocks early than it can keep, then random traffic
    for s in (0, 3):
        case.streams[s].valid_probability = 200
        for number in range(24):
            first = number == 0
            fields = jm.scalar(jm.INT, ID, number)
            if number % 3 == 2:
                fields += jm.string_field(NAME, b"slow") + jm.scalar(jm.UINT, COUNT, number)
            case.send(s, fields, gaps=lambda record: 3 if record == 0 else 6,
                      wait=wait if first and s else None,
                      event=(EVENT_TREADY_LOW, s, 0, 400) if first else None)
        for number in range(60):
            case.send(s, random_message(rng), gap=rng.choice((0, 4)))
    return case


def case_wrap():
    case = Case("wrap", "every lane ring wraps more than once, then a descriptor is rewritten and used",
                16000)
    wait, settle_gap = setup(case)
    rng = case.rng
    for s in range(STREAMS):
        case.streams[s].tready_probability = 224
        size = 0
        number = 0
        while size < 40 * 1024:
            fields = []
            length = rng.randrange(1500, 2600)
            text_length = 0
            while text_length < length:
                fields += rng.choice((
                    jm.scalar(jm.INT, TOKEN, rng.randrange(1 << 64)),
                    jm.string_field(NAME, text_bytes(rng, rng.choice((16, 32, 45)), 0.05)),
                    jm.bytes_field(BLOB, bytes(rng.randrange(256) for _ in range(rng.choice((16, 33))))),
                    jm.scalar(jm.UINT, COUNT, rng.randrange(1 << 64)),
                ))
                text_length = len(jm.transcode(jm.message(fields), case.streams[s].entries)[0].text)
            first = number == 0 and s != 0
            case.send(s, fields, gap=settle_gap if first else 0, wait=wait if first else None)
            size += text_length
            number += 1

    # every lane gets more than one ring of text, messages alternating between the two lanes of a stream
    for stream in case.streams:
        for lane in (0, 1):
            lengths = [word >> 32 & 0xFFFFFFFF for word in stream.messages[lane::2]]
            assert sum(lengths) > 16384 + 1024, (stream.number, lane, sum(lengths))

    # rewrite after the wrap: stream 0 in band, the other streams wait for it
    renamed = jm.entry_halves(jm.key_text("label"), False, jm.STRING)
    case.barrier()
    end = case.config({NAME: renamed})
    case.settle()
    for s in range(STREAMS):
        for number in range(4):
            fields = jm.string_field(NAME, b"renamed-%d-%d" % (s, number)) + jm.scalar(jm.INT, ID, number)
            case.send(s, fields, gap=settle_gap if number == 0 and s else 1,
                      wait=(WAIT_TAKEN, 0, end) if number == 0 and s else None)
    return case


def case_reset():
    case = Case("reset", "3-cycle resets in mid-traffic, records offered from the first ready cycle", 12000)
    wait, settle_gap = setup(case)
    rng = case.rng
    case.streams[3].tready_probability = 176

    # segment 0: stream 2 takes an odd number of messages and part of another
    for number in range(3):
        first = number == 0
        case.send(2, random_message(rng), gap=settle_gap if first else 0, wait=wait if first else None)
    case.partial(2, jm.scalar(jm.INT, ID, 1) + jm.open_field(CHILD) + jm.scalar(jm.INT, ITEMS, 2))
    stream2_end = case.streams[2].position()

    # stream 1 is held at egress, so its text is in flight at the reset
    for number in range(30):
        first = number == 0
        case.send(1, random_message(rng), gap=settle_gap if first else 0, wait=wait if first else None,
                  event=(EVENT_TREADY_LOW, 1, 0, 400) if first else None)
    for number in range(60):
        first = number == 0
        case.send(3, random_message(rng), gap=settle_gap if first else 0, wait=wait if first else None)

    # stream 0 keeps sending and fires the reset
    for number in range(40):
        if number == 0:
            case.send(0, random_message(rng), gap=settle_gap, wait=(WAIT_TAKEN, 2, stream2_end))
        elif number == 12:
            case.send(0, jm.scalar(jm.INT, ID, number), event=(EVENT_RESET, 0, 6, RESET_CYCLES))
        else:
            case.send(0, random_message(rng))
    case.reset_point()

    # segment 1: offered through the reset, taken in the first ready cycle
    for s in range(STREAMS):
        for number in range(40):
            if number == 0:
                case.send(s, jm.scalar(jm.INT, ID, 100 + s))
            elif s == 0 and number == 30:
                case.send(0, jm.string_field(CORRELATION, bytes(range(32, 96)) * 4), event=(EVENT_RESET, 0, 5, RESET_CYCLES))
            else:
                case.send(s, random_message(rng))
    case.reset_point()

    # segment 2: entries written before both resets are still in use
    for s in range(STREAMS):
        case.send(s, jm.scalar(jm.INT, ACCOUNT, s) + jm.string_field(DISPLAY, b"kept"))
        for number in range(20):
            case.send(s, random_message(rng), gap=rng.choice((0, 1, 5)))
    return case


def case_random():
    case = Case("random", "random messages with random valid and gaps, random tready on streams 0 and 1", 16000)
    wait, settle_gap = setup(case)
    rng = case.rng
    for s in range(STREAMS):
        case.streams[s].valid_probability = 150
        case.streams[s].tready_probability = 150 if s < 2 else 0
        for number in range(70):
            gap = rng.choice((0, 0, 0, 0, 1, 2, 7, 30))
            first = number == 0 and s != 0
            case.send(s, random_message(rng), gap=settle_gap if first else gap, wait=wait if first else None)
    return case


def workload_message(rng, entries, target):
    """About target bytes of mixed tokens, 26 to 49 bytes each, averaging over 32."""
    fields = []
    while True:
        pick = rng.random()
        if pick < 0.3:
            fields += jm.scalar(jm.INT, TOKEN, rng.randrange(1 << 62, 1 << 63))
        elif pick < 0.55:
            fields += jm.string_field(CORRELATION, text_bytes(rng, rng.choice((8, 16)), 0.03))
        elif pick < 0.7:
            fields += jm.scalar(jm.UINT, COUNT, rng.randrange(1 << 60, 1 << 64))
        elif pick < 0.8:
            fields += jm.string_field(NAME, text_bytes(rng, 16, 0.05))
        elif pick < 0.9:
            fields += jm.bytes_field(BLOB, bytes(rng.randrange(256) for _ in range(16)))
        else:
            fields += (jm.open_field(CHILD) + jm.scalar(jm.INT, TOKEN, rng.randrange(1 << 63))
                       + jm.string_field(CORRELATION, text_bytes(rng, 16)) + jm.close_field())
        text = jm.transcode(jm.message(fields), entries)[0].text
        if len(text) >= target:
            return fields, len(text)


def case_workload():
    case = Case("workload", "all four streams at full offered rate, egress always ready", 12000)
    wait, settle_gap = setup(case)
    rng = case.rng
    records = 0
    size = 0
    for s in range(STREAMS):
        stream = case.streams[s]
        stream_size = 0
        number = 0
        while stream_size < 44 * 1024:
            fields, length = workload_message(rng, stream.entries, rng.randrange(900, 1150))
            first = number == 0 and s != 0
            case.send(s, fields, gap=settle_gap if first else 0, wait=wait if first else None)
            records += len(jm.message(fields))
            stream_size += length
            number += 1
        size += stream_size
    average = size / records
    assert average >= 32, average
    case.purpose += ", %.1f bytes per record on average" % average
    case.workload = True
    return case


def build_cases():
    return [
        case_kinds(),
        case_latency(),
        case_config(),
        case_config_pairing(),
        case_backpressure(),
        case_wrap(),
        case_reset(),
        case_random(),
        case_workload(),
    ]


# Bench runs, as plusargs; the random cases are repeated with other timing seeds
RUNS = [
    "+test=kinds +seed=1",
    "+test=kinds +seed=2",
    "+test=latency +seed=1",
    "+test=config +seed=1",
    "+test=config_pairing +seed=1",
    "+test=backpressure +seed=1",
    "+test=wrap +seed=1",
    "+test=reset +seed=1",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=workload +seed=1",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--plusargs", action="store_true", help="print the bench runs and stop")
    args = parser.parse_args()
    if args.plusargs:
        print("\n".join(RUNS))
        return
    os.makedirs(args.out, exist_ok=True)
    for case in build_cases():
        case.write(args.out)
        print(case.summary())


if __name__ == "__main__":
    main()
