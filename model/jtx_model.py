"""Reference model of the Froghopper-JTX transcoder lane.

The model turns field records into the JSON text of the interface
specification (sections Record layout, Descriptor table, Text output) and
writes the vector files that the lane and top testbenches read. It uses
the Python standard library only.

Records are plain ints of 256 bits, in the layout of the specification.

    pack_record(kind, index=0, payload=0, count=0, ffirst=1, flast=1,
                mfirst=0, mlast=0, half=0) -> int
    unpack_record(record) -> Record (namedtuple of the same fields)
    with_flags(record, mfirst=None, mlast=None, ffirst=None, flast=None) -> int

Descriptor entries and their config records:

    key_text(name) -> b'"name":'
    entry_halves(key, repeated=False, dkind=INT, klen=None) -> (lo, hi)
        key is the key text as printed (quotes and colon included), at
        most 30 bytes. klen defaults to len(key). A smaller klen leaves
        the bytes after it stored but not printed, and 31 reads as 30.
    config_records(index, lo, hi, mfirst=1, mlast=1) -> [low record, high record]
        The pair is a whole config message by default. Clear the flags to
        put several pairs into one config message.

Field and message builders return lists of records with mfirst and mlast
clear. message() sets them on the first and last record.

    scalar(kind, index, value) -> [record]      INT UINT SINT BOOL ENUM FLOAT DOUBLE
    string_field(index, data) -> [records]      16-byte chunks, ffirst/flast set
    bytes_field(index, data) -> [records]
    open_field(index) -> [record]               OPEN, enters a nested message
    close_field() -> [record]                   CLOSE
    message(records) -> [records]               an empty list gives one EMPTY record
    empty_message() -> [record]

Text of a record stream:

    model = LaneModel()
    model.push(record) -> Message or None       consumes one record in order
    model.messages                              every completed Message, in order
    model.pending() -> Message or None          the open message so far, text
                                                not yet closed (for a reset)
    model.reset()                               drops the open message, keeps entries
    transcode(records, entries=None) -> [Message]

Message is a namedtuple (text, tuser, token_ends). text is the bytes of the
JSON object, or None where the specification leaves the text undefined
(more than 7 open nested levels), in which case tuser is still defined.
token_ends holds one offset per record of the message, in record order:
the offset just past the last byte of that record's token. A record that
uses an entry never written raises EntryError, and a record stream that
breaks a source rule raises SourceError.

Vector files
------------

Both files are read with $readmemh from the project root. Lines starting
with // are comments, and the first line names the generator.

Stimulus file, 264-bit words (66 hex digits). The first word is the number
of words that follow. Each word is a record or a bench command:

    [263:256]  idle cycles before the word is acted on (record offered)
    [255:0]    the record, driven as is

A word with bit 255 set is a bench command and is never driven (bit 255 is
reserved in a record, so the two cannot be confused). The command code is in
[254:248] and its argument in [63:0]. Benches that do not know a command
ignore it. The lane bench knows:

    CMD_READY          text_ready high with probability arg[7:0] percent
                       (100 always, 0 never) from now on
    CMD_READY_LOW      text_ready low for arg[31:0] cycles, then as before
    CMD_DROP           rec_valid dropped with probability arg[7:0] percent
                       while a record waits
    CMD_RESET_ARM      reset after arg[31:16] cycles, held arg[7:0] cycles
    CMD_RESET_MARK     the records after a reset start at the next word
    CMD_WINDOW_START   start of the rate measurement window
    CMD_WINDOW_END     end of it, prints FIGURE text_bytes_per_cycle
    CMD_LATENCY_MIN    the run must check at least arg records for latency

Expected text file, 16-bit words (4 hex digits). The first word is the
number of words that follow, and each is one of:

    byte word      [7:0] byte, [8] last byte of its message, [9] the
                   message's tuser (on the last byte only), [10] last byte
                   of a record's token
    wildcard word  [11] set, [8] set, [9] tuser, [7:0] the number of records
                   of a message whose text is undefined
    reset word     [12] set: text expected before it may be lost in a reset

Every record of a message except CONFIG records ends exactly one token, so
the n-th token end marker belongs to the n-th message record taken.

    expected_words(message, complete=True) -> [int]
        complete=False gives the bytes of a message still open at a reset,
        with token ends but no last byte, as pending() returns it.
    stimulus_word(record, idle=0), command_word(command, argument=0, idle=0)
    write_stimulus(path, words, title), write_expected(path, words, title)
"""

import base64
from collections import namedtuple

# Kinds
INT = 0
UINT = 1
SINT = 2
BOOL = 3
ENUM = 4
FLOAT = 5
DOUBLE = 6
STRING = 7
BYTES = 8
OPEN = 9
CLOSE = 10
CONFIG = 11
EMPTY = 12
RESERVED = (13, 14, 15)

KIND_NAMES = {
    INT: "INT", UINT: "UINT", SINT: "SINT", BOOL: "BOOL", ENUM: "ENUM",
    FLOAT: "FLOAT", DOUBLE: "DOUBLE", STRING: "STRING", BYTES: "BYTES",
    OPEN: "OPEN", CLOSE: "CLOSE", CONFIG: "CONFIG", EMPTY: "EMPTY",
    13: "RESERVED13", 14: "RESERVED14", 15: "RESERVED15",
}

SCALAR_KINDS = (INT, UINT, SINT, BOOL, ENUM, FLOAT, DOUBLE)
CHUNK_KINDS = (STRING, BYTES)
CHECKED_KINDS = SCALAR_KINDS + CHUNK_KINDS + (OPEN,)

CHUNK_BYTES = 16
KEY_BYTES = 30
MAX_NESTED = 7
ENTRIES = 256

# Record fields
PAYLOAD_BITS = 128
COUNT_LSB = 128
INDEX_LSB = 136
KIND_LSB = 144
FFIRST_BIT = 148
FLAST_BIT = 149
MFIRST_BIT = 150
MLAST_BIT = 151
HALF_BIT = 152

# Descriptor high half
KLEN_LSB = 112
REP_BIT = 117
DKIND_LSB = 118

# Bench commands
COMMAND_BIT = 255
CMD_LSB = 248
CMD_READY = 1
CMD_READY_LOW = 2
CMD_DROP = 3
CMD_RESET_ARM = 4
CMD_RESET_MARK = 5
CMD_WINDOW_START = 6
CMD_WINDOW_END = 7
CMD_LATENCY_MIN = 8

# Expected word flags
EXP_LAST = 1 << 8
EXP_TUSER = 1 << 9
EXP_TOKEN_END = 1 << 10
EXP_WILDCARD = 1 << 11
EXP_RESET = 1 << 12

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

Record = namedtuple(
    "Record", "kind index payload count ffirst flast mfirst mlast half")
Message = namedtuple("Message", "text tuser token_ends")


class SourceError(Exception):
    pass


class EntryError(Exception):
    pass


# Records

def pack_record(kind, index=0, payload=0, count=0, ffirst=1, flast=1,
                mfirst=0, mlast=0, half=0):
    assert 0 <= kind < 16 and 0 <= index < 256 and 0 <= count < 32
    assert 0 <= payload <= MASK128
    return (payload
            | count << COUNT_LSB
            | index << INDEX_LSB
            | kind << KIND_LSB
            | (ffirst & 1) << FFIRST_BIT
            | (flast & 1) << FLAST_BIT
            | (mfirst & 1) << MFIRST_BIT
            | (mlast & 1) << MLAST_BIT
            | (half & 1) << HALF_BIT)


def unpack_record(record):
    return Record(
        kind=(record >> KIND_LSB) & 15,
        index=(record >> INDEX_LSB) & 255,
        payload=record & MASK128,
        count=(record >> COUNT_LSB) & 31,
        ffirst=(record >> FFIRST_BIT) & 1,
        flast=(record >> FLAST_BIT) & 1,
        mfirst=(record >> MFIRST_BIT) & 1,
        mlast=(record >> MLAST_BIT) & 1,
        half=(record >> HALF_BIT) & 1)


def _set_bit(value, bit, flag):
    if flag is None:
        return value
    if flag:
        return value | 1 << bit
    return value & ~(1 << bit)


def with_flags(record, mfirst=None, mlast=None, ffirst=None, flast=None):
    record = _set_bit(record, MFIRST_BIT, mfirst)
    record = _set_bit(record, MLAST_BIT, mlast)
    record = _set_bit(record, FFIRST_BIT, ffirst)
    return _set_bit(record, FLAST_BIT, flast)


def chunk_payload(data):
    assert len(data) <= CHUNK_BYTES
    return int.from_bytes(data, "little")


# Descriptor entries

def key_text(name):
    if isinstance(name, str):
        name = name.encode()
    return b'"' + name + b'":'


def entry_halves(key, repeated=False, dkind=INT, klen=None):
    if isinstance(key, str):
        key = key.encode()
    assert len(key) <= KEY_BYTES
    if klen is None:
        klen = len(key)
    assert 0 <= klen < 32 and 0 <= dkind < 16
    stored = key.ljust(KEY_BYTES, b"\0")
    lo = int.from_bytes(stored[:16], "little")
    hi = (int.from_bytes(stored[16:], "little")
          | klen << KLEN_LSB
          | (1 if repeated else 0) << REP_BIT
          | dkind << DKIND_LSB)
    return lo, hi


def decode_entry(lo, hi):
    key = (lo.to_bytes(16, "little")
           + (hi & ((1 << 112) - 1)).to_bytes(14, "little"))
    klen = min((hi >> KLEN_LSB) & 31, KEY_BYTES)
    repeated = bool((hi >> REP_BIT) & 1)
    dkind = (hi >> DKIND_LSB) & 15
    return key[:klen], repeated, dkind


def config_records(index, lo, hi, mfirst=1, mlast=1):
    return [
        pack_record(CONFIG, index, lo, mfirst=mfirst, half=0),
        pack_record(CONFIG, index, hi, mlast=mlast, half=1),
    ]


# Field and message builders

def scalar(kind, index, value):
    assert kind in SCALAR_KINDS or kind in RESERVED
    return [pack_record(kind, index, value & MASK64)]


def _chunked(kind, index, data):
    if isinstance(data, str):
        data = data.encode()
    if not data:
        return [pack_record(kind, index, 0, 0)]
    pieces = [data[i:i + CHUNK_BYTES] for i in range(0, len(data), CHUNK_BYTES)]
    records = []
    for number, piece in enumerate(pieces):
        records.append(pack_record(
            kind, index, chunk_payload(piece), len(piece),
            ffirst=number == 0, flast=number == len(pieces) - 1))
    return records


def string_field(index, data):
    return _chunked(STRING, index, data)


def bytes_field(index, data):
    return _chunked(BYTES, index, data)


def open_field(index):
    return [pack_record(OPEN, index)]


def close_field():
    return [pack_record(CLOSE)]


def empty_message():
    return [pack_record(EMPTY, mfirst=1, mlast=1)]


def message(records):
    if not records:
        return empty_message()
    records = list(records)
    records[0] = with_flags(records[0], mfirst=1)
    records[-1] = with_flags(records[-1], mlast=1)
    return records


# Value text

def escape(data):
    out = bytearray()
    for byte in data:
        if byte == 0x22:
            out += b'\\"'
        elif byte == 0x5C:
            out += b"\\\\"
        elif byte < 0x20:
            out += b"\\u00%02x" % byte
        else:
            out.append(byte)
    return bytes(out)


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def zigzag64(value):
    value &= MASK64
    return (value >> 1) ^ -(value & 1)


def scalar_text(kind, payload):
    value = payload & MASK64
    if kind == INT:
        return b'"%d"' % signed64(value)
    if kind == UINT:
        return b'"%d"' % value
    if kind == SINT:
        return b'"%d"' % zigzag64(value)
    if kind == BOOL:
        return b"true" if value else b"false"
    if kind == ENUM:
        return b"%d" % signed64(value)
    if kind in (FLOAT, DOUBLE):
        return b'"%016x"' % value
    return b"null"


class _Level:
    __slots__ = ("printed", "array_open", "array_index")

    def __init__(self):
        self.printed = False
        self.array_open = False
        self.array_index = 0


class LaneModel:
    """Text of one lane, record by record."""

    def __init__(self, entries=None):
        self.entries = [None] * ENTRIES
        if entries:
            for index, halves in entries.items():
                self.entries[index] = tuple(halves)
        self.messages = []
        self.reset()

    def reset(self):
        self.levels = None
        self.text = bytearray()
        self.tuser = False
        self.defined = True
        self.token_ends = []
        self.chunk_kind = None
        self.carry = b""

    def pending(self):
        if self.levels is None:
            return None
        text = bytes(self.text) if self.defined else None
        return Message(text, self.tuser, list(self.token_ends))

    def write_entry(self, index, lo, hi):
        self.entries[index] = (lo, hi)

    def _entry(self, index):
        halves = self.entries[index]
        if halves is None or None in halves:
            raise EntryError("entry %d used before both halves were written" % index)
        return decode_entry(*halves)

    def push(self, record):
        r = unpack_record(record)

        if r.kind == CONFIG:
            if self.entries[r.index] is None:
                self.entries[r.index] = (None, None)
            lo, hi = self.entries[r.index]
            if r.half:
                hi = r.payload
            else:
                lo = r.payload
            self.entries[r.index] = (lo, hi)
            return None

        if r.mfirst:
            if self.levels is not None:
                raise SourceError("mfirst inside an open message")
            self.levels = [_Level()]
        elif self.levels is None:
            raise SourceError("record outside a message")

        out = self.text
        if r.kind == EMPTY:
            if not (r.mfirst and r.mlast):
                raise SourceError("EMPTY without mfirst and mlast")
            out += b"{}"
            return self._finish_record(closed=True)
        if r.mfirst:
            out += b"{"

        if r.kind == CLOSE:
            if len(self.levels) < 2:
                raise SourceError("CLOSE at the message level")
            if self.levels[-1].array_open:
                out += b"]"
            out += b"}"
            self.levels.pop()
        elif r.kind in CHUNK_KINDS and not r.ffirst:
            if self.chunk_kind != r.kind:
                raise SourceError("chunk without a first chunk")
            self._check_kind(r)
        else:
            if self.chunk_kind is not None:
                raise SourceError("field started before the last chunk")
            self._start_field(r)

        if r.kind in CHUNK_KINDS:
            self._chunk(r)

        return self._finish_record(closed=False, mlast=r.mlast)

    def _check_kind(self, r):
        key, repeated, dkind = self._entry(r.index)
        if r.kind in (FLOAT, DOUBLE) or r.kind in RESERVED:
            self.tuser = True
        if r.kind in CHECKED_KINDS and r.kind != dkind:
            self.tuser = True
        return key, repeated

    def _start_field(self, r):
        key, repeated = self._check_kind(r)
        level = self.levels[-1]
        out = self.text

        if level.array_open and (not repeated or level.array_index != r.index):
            out += b"]"
            level.array_open = False
        if level.array_open:
            out += b","
        else:
            if level.printed:
                out += b","
            out += key
            if repeated:
                out += b"["
                level.array_open = True
                level.array_index = r.index
        level.printed = True

        if r.kind == OPEN:
            out += b"{"
            self.levels.append(_Level())
            if len(self.levels) - 1 > MAX_NESTED:
                self.tuser = True
                self.defined = False
        elif r.kind in CHUNK_KINDS:
            out += b'"'
            self.chunk_kind = r.kind
            self.carry = b""
        else:
            out += scalar_text(r.kind, r.payload)

    def _chunk(self, r):
        if r.count > CHUNK_BYTES:
            raise SourceError("chunk count above 16")
        if not r.flast and r.count != CHUNK_BYTES:
            raise SourceError("chunk before the last holds less than 16 bytes")
        data = r.payload.to_bytes(16, "little")[:r.count]
        if r.kind == STRING:
            self.text += escape(data)
        else:
            data = self.carry + data
            whole = len(data) if r.flast else len(data) // 3 * 3
            self.text += base64.b64encode(data[:whole])
            self.carry = data[whole:]
        if r.flast:
            self.text += b'"'
            self.chunk_kind = None
            self.carry = b""

    def _finish_record(self, closed, mlast=True):
        if not closed and mlast:
            if self.chunk_kind is not None:
                raise SourceError("message ends inside a chunked value")
            out = self.text
            if self.levels[-1].array_open:
                out += b"]"
            while len(self.levels) > 1:
                out += b"}"
                self.levels.pop()
                if self.levels[-1].array_open:
                    out += b"]"
            out += b"}"
        self.token_ends.append(len(self.text))
        if not mlast:
            return None
        text = bytes(self.text) if self.defined else None
        done = Message(text, self.tuser, list(self.token_ends))
        self.messages.append(done)
        self.reset()
        return done


def transcode(records, entries=None):
    model = LaneModel(entries)
    for record in records:
        model.push(record)
    return model.messages


# Vector files

def stimulus_word(record, idle=0):
    assert 0 <= idle < 256 and not record >> COMMAND_BIT
    return idle << 256 | record


def command_word(command, argument=0, idle=0):
    assert 0 <= idle < 256 and 0 <= argument <= MASK64
    return idle << 256 | 1 << COMMAND_BIT | command << CMD_LSB | argument


def is_command(word):
    return bool((word >> COMMAND_BIT) & 1)


def expected_words(message, complete=True):
    if not complete:
        # Text of an open message ahead of a reset, which the lane may have sent
        words = [byte for byte in message.text]
        for end in message.token_ends:
            words[end - 1] |= EXP_TOKEN_END
        return words
    if message.text is None:
        flags = EXP_WILDCARD | EXP_LAST | (EXP_TUSER if message.tuser else 0)
        assert len(message.token_ends) < 256
        return [flags | len(message.token_ends)]
    words = [byte for byte in message.text]
    for end in message.token_ends:
        words[end - 1] |= EXP_TOKEN_END
    words[-1] |= EXP_LAST | (EXP_TUSER if message.tuser else 0)
    return words


def _write_words(path, words, digits, title):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_stimulus(path, words, title):
    _write_words(path, words, 66, title)


def write_expected(path, words, title):
    _write_words(path, words, 4, title)
