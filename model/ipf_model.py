#!/usr/bin/env python3
# Voltri-IPF reference model

import argparse
import sys

LOG_ENTRIES = 4096
LOG_BANKS = 16
INDEX_SETS = 512
INDEX_WAYS = 4
STREAMS = 4
CANDIDATE_QUEUE = 4
REORDER_ROWS = 64
TRACKER_DEPTH = 32
TAG_LIMIT = 64
CONFIDENCE_MAX = 3
COUNTER_MASK = (1 << 32) - 1

KIND_ICACHE = 1
KIND_BTB = 2
KIND_BOTH = 3

BRANCH_NONE = 0
BRANCH_CONDITIONAL = 1
BRANCH_JUMP = 2
BRANCH_CALL = 3

OPCODE_JAL = 0b1101111
OPCODE_JALR = 0b1100111
OPCODE_BRANCH = 0b1100011
INVALID_FUNCT3 = (0b010, 0b011)

ADDRESS_MASK = (1 << 48) - 1
LINE_MASK = (1 << 42) - 1

REG_CONTROL = 0x000
REG_CONTEXT = 0x004
REG_STATUS = 0x008
REG_DROPPED_FILLS = 0x00C
REG_MISSES = 0x010
REG_HITS = 0x014
REG_STREAMS = 0x018
REG_PREFETCHES = 0x01C
REG_DUPLICATES = 0x020
REG_RECORDS = 0x024

COUNTER_NAMES = {
    REG_DROPPED_FILLS: "dropped_fills",
    REG_MISSES: "misses",
    REG_HITS: "hits",
    REG_STREAMS: "streams",
    REG_PREFETCHES: "prefetches",
    REG_DUPLICATES: "duplicates",
    REG_RECORDS: "records",
}

CONTROL_RESET = (1 << 0) | (1 << 1) | (32 << 8)
CONTROL_MASK = 0x7F03


class ModelError(Exception):
    pass


# Miss word and log entry

def pack_entry(kind, line, slot, context):
    return ((kind & 3) << 62) | ((line & LINE_MASK) << 20) | ((slot & 15) << 16) | (context & 0xFFFF)


def entry_kind(entry):
    return (entry >> 62) & 3


def entry_line(entry):
    return (entry >> 20) & LINE_MASK


def entry_slot(entry):
    return (entry >> 16) & 15


def entry_context(entry):
    return entry & 0xFFFF


def log_bank(position):
    return position & 15


def log_row(position):
    return (position >> 4) & 0xFF


# Index set, partial tag and way word

def index_set(line):
    return line & 0x1FF


def index_bank(line):
    return line & 1


def index_row(line):
    return (line >> 1) & 0xFF


def partial_tag(line):
    return ((line >> 9) & 0x1FFFF) ^ ((line >> 26) & 0xFFFF)


def pack_way(valid, tag, pointer, confidence):
    return ((1 if valid else 0) << 31) | ((tag & 0x1FFFF) << 14) | ((pointer & 0xFFF) << 2) | (confidence & 3)


def unpack_way(word):
    return ((word >> 31) & 1, (word >> 14) & 0x1FFFF, (word >> 2) & 0xFFF, word & 3)


def pack_index_row(ways):
    row = 0
    for w, word in enumerate(ways):
        row |= (word & 0xFFFFFFFF) << (32 * w)
    return row


class MissIndex:
    def __init__(self):
        self.clear()

    def clear(self):
        self.sets = [[0] * INDEX_WAYS for _ in range(INDEX_SETS)]

    def row_word(self, line):
        return pack_index_row(self.sets[index_set(line)])

    # Look up one line and write its set back, as the compare stage does
    def lookup_update(self, line, position):
        ways = self.sets[index_set(line)]
        tag = partial_tag(line)

        for w in range(INDEX_WAYS):
            valid, way_tag, pointer, confidence = unpack_way(ways[w])
            if valid and way_tag == tag:
                ways[w] = pack_way(1, tag, position, min(confidence + 1, CONFIDENCE_MAX))
                return True, pointer

        victim = None
        for w in range(INDEX_WAYS):
            if not unpack_way(ways[w])[0]:
                victim = w
                break
        if victim is None:
            confidences = [unpack_way(word)[3] for word in ways]
            victim = confidences.index(min(confidences))
        ways[victim] = pack_way(1, tag, position, 0)
        return False, None


# Predecoder

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def jal_offset(inst):
    imm = (((inst >> 31) & 1) << 20) | (((inst >> 12) & 0xFF) << 12) | (((inst >> 20) & 1) << 11) | (((inst >> 21) & 0x3FF) << 1)
    return sign_extend(imm, 21)


def branch_offset(inst):
    imm = (((inst >> 31) & 1) << 12) | (((inst >> 7) & 1) << 11) | (((inst >> 25) & 0x3F) << 5) | (((inst >> 8) & 0xF) << 1)
    return sign_extend(imm, 13)


def classify(inst):
    opcode = inst & 0x7F
    if opcode == OPCODE_JAL:
        rd = (inst >> 7) & 0x1F
        kind = BRANCH_CALL if rd in (1, 5) else BRANCH_JUMP
        return kind, jal_offset(inst)
    if opcode == OPCODE_BRANCH and ((inst >> 12) & 7) not in INVALID_FUNCT3:
        return BRANCH_CONDITIONAL, branch_offset(inst)
    return BRANCH_NONE, 0


def instruction_pc(line, slot):
    return ((line & LINE_MASK) << 6) | ((slot & 15) << 2)


def fill_words(data):
    return [(data >> (32 * i)) & 0xFFFFFFFF for i in range(16)]


def pack_fill(words):
    data = 0
    for i, word in enumerate(words):
        data |= (word & 0xFFFFFFFF) << (32 * i)
    return data


def decode_slot(line, slot, inst):
    kind, offset = classify(inst)
    if kind == BRANCH_NONE:
        return None
    pc = instruction_pc(line, slot)
    target = (pc + offset) & ADDRESS_MASK
    if (target >> 44) != (pc >> 44):
        return None
    if (target >> 1) & 1:
        return None
    return kind, target


def pack_branch(kind, slot, target):
    return ((kind & 3) << 46) | ((slot & 15) << 42) | ((target >> 2) & ((1 << 42) - 1))


def predecode(data, entry):
    line = entry_line(entry)
    first = entry_slot(entry)
    fields = []
    for slot, inst in enumerate(fill_words(data)):
        if slot < first:
            continue
        decoded = decode_slot(line, slot, inst)
        if decoded is None:
            continue
        fields.append(pack_branch(decoded[0], slot, decoded[1]))
        if len(fields) == 4:
            break
    return fields + [0] * (4 - len(fields))


def pack_record(entry, fields):
    record = entry & ((1 << 64) - 1)
    for k, field in enumerate(fields):
        record |= field << (64 + 48 * k)
    return record


def build_record(data, entry):
    return pack_record(entry, predecode(data, entry))


# Replay stream

class Stream:
    def __init__(self):
        self.valid = False
        self.base = 0
        self.pointer = 0
        self.remain = 0
        self.fresh = False
        self.order = 0

    def end_offset(self):
        return (self.pointer + self.remain - self.base) % LOG_ENTRIES

    def __repr__(self):
        if not self.valid:
            return "idle"
        return "base=%d pointer=%d remain=%d" % (self.base, self.pointer, self.remain)


# Block state at transaction level

class Model:
    def __init__(self, tracker_depth=TRACKER_DEPTH, merge=True, log=None):
        if not 1 <= tracker_depth <= TAG_LIMIT:
            raise ModelError("tracker depth %d out of range" % tracker_depth)
        self.tracker_depth = tracker_depth
        self.merge = merge
        self.trace = log
        self.log = [None] * LOG_ENTRIES
        self.index = MissIndex()
        self.reset()

    def note(self, text):
        if self.trace:
            self.trace(text)

    # Reset clears control state and the index, never the log contents
    def reset(self):
        self.head = 0
        self.index.clear()
        self.streams = [Stream() for _ in range(STREAMS)]
        self.last_read = STREAMS - 1
        self.starts_seen = 0
        self.pending_starts = []
        self.candidates = []
        self.tracker = [None] * self.tracker_depth
        self.reorder = {}
        self.reorder_tail = 0
        self.reorder_head = 0
        self.control = CONTROL_RESET
        self.context = 0
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.requests = []
        self.records = []
        self.reads = []

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    @property
    def log_enable(self):
        return self.control & 1

    @property
    def replay_enable(self):
        return (self.control >> 1) & 1

    @property
    def replay_length(self):
        return (self.control >> 8) & 0x7F

    # Log one miss and look its line up in the index
    def miss(self, entry):
        if not self.log_enable:
            self.note("miss %016x dropped, logging off" % entry)
            return None
        position = self.head
        self.log[position] = entry
        self.head = (self.head + 1) % LOG_ENTRIES
        self.count("misses")

        for s, stream in enumerate(self.streams):
            if stream.valid and stream.pointer == position:
                stream.valid = False
                self.note("stream %d ends, log write laps it at %d" % (s, position))

        hit, pointer = self.index.lookup_update(entry_line(entry), position)
        if hit:
            self.count("hits")
            self.pending_starts.append(pointer)
        self.note("miss %016x at %d %s" % (entry, position, "hit %d" % pointer if hit else "no hit"))
        return pointer if hit else None

    # Start or merge a stream for the oldest index hit
    def start(self):
        if not self.pending_starts:
            raise ModelError("start without an index hit")
        pointer = self.pending_starts.pop(0)
        if not self.replay_enable:
            return "off"
        start = (pointer + 1) % LOG_ENTRIES
        length = self.replay_length
        available = (self.head - start) % LOG_ENTRIES
        if available == 0 or length == 0:
            self.note("hit at %d starts nothing, available %d length %d" % (pointer, available, length))
            return "empty"
        span = min(length, available)

        if self.merge:
            for s, stream in enumerate(self.streams):
                if not stream.valid:
                    continue
                offset = (start - stream.base) % LOG_ENTRIES
                end = stream.end_offset()
                if offset < end:
                    read_offset = (stream.pointer - stream.base) % LOG_ENTRIES
                    if offset > read_offset:
                        read_offset = offset
                        self.starts_seen += 1
                        stream.order = self.starts_seen
                    end = max(end, offset + span)
                    stream.pointer = (stream.base + read_offset) % LOG_ENTRIES
                    stream.remain = end - read_offset
                    self.note("start %d merges into stream %d, %r" % (start, s, stream))
                    return "merged %d" % s

        for s, stream in enumerate(self.streams):
            if not stream.valid:
                stream.valid = True
                stream.base = start
                stream.pointer = start
                stream.remain = span
                stream.fresh = True
                self.starts_seen += 1
                stream.order = self.starts_seen
                self.count("streams")
                self.note("stream %d starts, %r" % (s, stream))
                return "started %d" % s

        self.note("start %d dropped, every stream busy" % start)
        return "busy"

    def start_all(self):
        while self.pending_starts:
            self.start()

    def active_streams(self):
        return [s for s in range(STREAMS) if self.streams[s].valid]

    # Pick the next stream to read: the earliest start still waiting for its first read, then round robin
    # In the RTL a first read waits only for a log bank that two log writes need, which is not timed here.
    def arbitrate(self):
        waiting = [s for s in range(STREAMS) if self.streams[s].valid and self.streams[s].fresh]
        if waiting:
            return min(waiting, key=lambda s: self.streams[s].order)
        for step in range(1, STREAMS + 1):
            s = (self.last_read + step) % STREAMS
            if self.streams[s].valid:
                return s
        return None

    # Read one log entry for a stream and offer it to the tracker
    def read(self, stream_number=None):
        if stream_number is None:
            stream_number = self.arbitrate()
            if stream_number is None:
                raise ModelError("read with no active stream")
        stream = self.streams[stream_number]
        if not stream.valid:
            raise ModelError("read from idle stream %d" % stream_number)
        if len(self.candidates) >= CANDIDATE_QUEUE:
            raise ModelError("read with the candidate queue full")
        if stream.pointer == self.head:
            raise ModelError("stream %d reads at the log head" % stream_number)
        entry = self.log[stream.pointer]
        if entry is None:
            raise ModelError("stream %d reads unwritten entry %d" % (stream_number, stream.pointer))

        position = stream.pointer
        stream.pointer = (stream.pointer + 1) % LOG_ENTRIES
        stream.remain -= 1
        stream.fresh = False
        if stream.remain == 0:
            stream.valid = False
        self.last_read = stream_number
        self.candidates.append(entry)
        self.reads.append((stream_number, position, entry))
        self.note("stream %d reads %d line %011x" % (stream_number, position, entry_line(entry)))
        self.drain_candidates()
        return position

    def tracker_lines(self):
        return {entry_line(item[0]) for item in self.tracker if item is not None}

    def tracker_used(self):
        return sum(1 for item in self.tracker if item is not None)

    # Match candidates against the tracker and allocate the lowest free tag
    def drain_candidates(self):
        while self.candidates:
            entry = self.candidates[0]
            line = entry_line(entry)
            if line in self.tracker_lines():
                self.candidates.pop(0)
                self.count("duplicates")
                self.note("candidate %011x dropped, outstanding" % line)
                continue
            free = [tag for tag in range(self.tracker_depth) if self.tracker[tag] is None]
            if not free or len(self.reorder) >= REORDER_ROWS:
                return
            tag = free[0]
            row = self.reorder_tail
            self.reorder_tail = (self.reorder_tail + 1) % REORDER_ROWS
            self.reorder[row] = None
            self.tracker[tag] = (entry, row)
            self.candidates.pop(0)
            self.count("prefetches")
            self.requests.append((line, tag))
            self.note("prefetch line %011x tag %d row %d" % (line, tag, row))

    # Take one fill, or drop it for a free or out-of-range tag
    def fill(self, tag, data=0):
        if tag >= self.tracker_depth or self.tracker[tag] is None:
            self.count("dropped_fills")
            self.note("fill tag %d dropped" % tag)
            return None
        entry, row = self.tracker[tag]
        self.tracker[tag] = None
        record = build_record(data, entry)
        self.reorder[row] = record
        self.note("fill tag %d fills row %d" % (tag, row))
        self.release()
        self.drain_candidates()
        return record

    # Release filled rows from the head in allocation order
    def release(self):
        while self.reorder_head in self.reorder and self.reorder[self.reorder_head] is not None:
            record = self.reorder.pop(self.reorder_head)
            self.reorder_head = (self.reorder_head + 1) % REORDER_ROWS
            self.records.append(record)
            self.count("records")
            self.note("record %064x" % record)

    def status(self):
        active = sum(1 << s for s in range(STREAMS) if self.streams[s].valid)
        return (active << 4) | (self.tracker_used() << 8)

    def reg_read(self, address):
        address &= 0xFFC
        if address == REG_CONTROL:
            return self.control
        if address == REG_CONTEXT:
            return self.context
        if address == REG_STATUS:
            return self.status()
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]]
        return 0

    # A counter write clears it and wins over an event in the same cycle
    def reg_write(self, address, value):
        address &= 0xFFC
        if address == REG_CONTROL:
            self.control = value & CONTROL_MASK
        elif address == REG_CONTEXT:
            self.context = value & 0xFFFF
        elif address in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[address]] = 0

    # Run every stream to its end, filling each request in issue order
    def drain(self, fill_data=None):
        while True:
            self.start_all()
            if self.active_streams() and len(self.candidates) < CANDIDATE_QUEUE:
                self.read()
                continue
            outstanding = [tag for tag in range(self.tracker_depth) if self.tracker[tag] is not None]
            if not outstanding:
                break
            tag = min(outstanding, key=self.row_age)
            entry = self.tracker[tag][0]
            self.fill(tag, fill_data(entry) if fill_data else 0)

    def row_age(self, tag):
        return (self.tracker[tag][1] - self.reorder_head) % REORDER_ROWS


# Command script

def parse_number(text):
    return int(text, 0)


def run_script(lines, model, out):
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        command = words[0]
        args = [parse_number(w) for w in words[1:]]
        try:
            if command == "miss":
                model.miss(pack_entry(*args))
            elif command == "entry":
                model.miss(args[0])
            elif command == "start":
                model.start()
            elif command == "read":
                model.read(args[0] if args else None)
            elif command == "fill":
                model.fill(args[0], args[1] if len(args) > 1 else 0)
            elif command == "drain":
                model.drain()
            elif command == "regwrite":
                model.reg_write(args[0], args[1])
            elif command == "regread":
                out("regread %03x %08x" % (args[0], model.reg_read(args[0])))
            elif command == "reset":
                model.reset()
            else:
                raise ModelError("unknown command %s" % command)
        except (ModelError, TypeError, IndexError) as error:
            raise ModelError("line %d: %s" % (number, error))


def report(model, out):
    for line, tag in model.requests:
        out("prefetch %011x %02d" % (line, tag))
    for record in model.records:
        out("record %064x" % record)
    for name in COUNTER_NAMES.values():
        out("counter %s %d" % (name, model.counters[name]))


# Self-test cases

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.cases = 0

    def check(self, name, condition, detail=""):
        self.cases += 1
        if condition:
            print("  pass  %s" % name)
        else:
            self.failures += 1
            print("  FAIL  %s %s" % (name, detail))


def encode_jal(rd, offset):
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) | (((imm >> 12) & 0xFF) << 12) | ((rd & 31) << 7) | OPCODE_JAL


def encode_branch(funct3, offset, rs1=5, rs2=6):
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | ((rs2 & 31) << 20) | ((rs1 & 31) << 15) | ((funct3 & 7) << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | OPCODE_BRANCH


def encode_jalr(rd, rs1, offset):
    return ((offset & 0xFFF) << 20) | ((rs1 & 31) << 15) | ((rd & 31) << 7) | OPCODE_JALR


NOP = 0x00000013


def unique_lines(model):
    return len({line for line, _ in model.requests})


def case_formats(test):
    print("formats")
    entry = pack_entry(KIND_BTB, 0x2AB_CDEF_0123, 9, 0xBEEF)
    test.check("entry fields", (entry_kind(entry), entry_line(entry), entry_slot(entry), entry_context(entry)) == (2, 0x2AB_CDEF_0123, 9, 0xBEEF))
    test.check("entry bit positions", entry == (2 << 62) | (0x2AB_CDEF_0123 << 20) | (9 << 16) | 0xBEEF)
    test.check("log bank and row", (log_bank(0x9A7), log_row(0x9A7)) == (7, 0x9A))
    line = (0x1234 << 26) | (0x0ABCD << 9) | 0x155
    test.check("index set and bank", (index_set(line), index_bank(line), index_row(line)) == (0x155, 1, 0xAA))
    test.check("partial tag", partial_tag(line) == 0x0ABCD ^ 0x1234)
    test.check("way word", pack_way(1, 0x1ABCD, 0xFED, 2) == (1 << 31) | (0x1ABCD << 14) | (0xFED << 2) | 2)


def case_index(test):
    print("index")
    index = MissIndex()
    test.check("first lookup misses", index.lookup_update(0x10, 7) == (False, None))
    test.check("second lookup hits old pointer", index.lookup_update(0x10, 8) == (True, 7))
    test.check("confidence counts up", unpack_way(index.sets[0x10][0]) == (1, partial_tag(0x10), 8, 1))
    index.lookup_update(0x10, 9)
    index.lookup_update(0x10, 10)
    index.lookup_update(0x10, 11)
    test.check("confidence saturates at 3", unpack_way(index.sets[0x10][0])[3] == 3)

    # Fill the set, then evict the lowest confidence, lowest way on ties
    others = [0x10 + (k << 9) for k in range(1, 4)]
    for k, line in enumerate(others):
        index.lookup_update(line, 20 + k)
    index.lookup_update(others[1], 30)
    new_line = 0x10 + (9 << 9)
    index.lookup_update(new_line, 40)
    ways = [unpack_way(word) for word in index.sets[0x10]]
    test.check("invalid ways fill in order", [w[1] for w in ways[:2]] == [partial_tag(0x10), partial_tag(new_line)])
    test.check("replacement picks lowest confidence way", ways[1] == (1, partial_tag(new_line), 40, 0) and ways[2][2] == 30)

    # Check two lines that share a partial tag
    alias = 0x10 ^ (1 << 9) ^ (1 << 26)
    test.check("partial tags alias as designed", partial_tag(alias) == partial_tag(0x10))


def case_predecode(test):
    print("predecoder")
    line = 0x123456789
    words = [NOP] * 16
    words[0] = encode_jal(1, 64)
    words[2] = encode_jal(5, -8)
    words[3] = encode_jal(0, 16)
    words[4] = encode_jal(7, 4096)
    words[5] = encode_branch(0, -20)
    words[6] = encode_branch(2, 8)
    words[7] = encode_branch(3, 8)
    words[8] = encode_jalr(1, 2, 0)
    words[9] = encode_branch(7, 2)
    words[10] = encode_branch(6, 12)
    data = pack_fill(words)
    entry = pack_entry(KIND_BOTH, line, 0, 0x42)
    pc = instruction_pc(line, 0)

    fields = predecode(data, entry)
    expected = [
        pack_branch(BRANCH_CALL, 0, pc + 64),
        pack_branch(BRANCH_CALL, 2, pc + 8 - 8),
        pack_branch(BRANCH_JUMP, 3, pc + 12 + 16),
        pack_branch(BRANCH_JUMP, 4, pc + 16 + 4096),
    ]
    test.check("first four branches and types", fields == expected, [hex(f) for f in fields])

    later = predecode(data, pack_entry(KIND_BOTH, line, 5, 0x42))
    expected = [
        pack_branch(BRANCH_CONDITIONAL, 5, pc + 20 - 20),
        pack_branch(BRANCH_CONDITIONAL, 10, pc + 40 + 12),
        0,
        0,
    ]
    test.check("logged slot, invalid funct3, JALR and misaligned skipped", later == expected, [hex(f) for f in later])

    # Targets that leave the 16 TiB region are not recorded
    edge = 1 << 38
    words = [NOP] * 16
    words[0] = encode_branch(1, -4)
    words[1] = encode_jal(0, -1024)
    words[15] = encode_branch(1, 64)
    fields = predecode(pack_fill(words), pack_entry(KIND_BTB, edge, 0, 0))
    edge_pc = instruction_pc(edge, 0)
    test.check("backward out of region dropped", fields == [pack_branch(1, 15, edge_pc + 60 + 64), 0, 0, 0], [hex(f) for f in fields])
    top = (1 << 38) - 1
    fields = predecode(pack_fill(words), pack_entry(KIND_BTB, top, 0, 0))
    top_pc = instruction_pc(top, 0)
    test.check("forward out of region dropped", fields == [pack_branch(1, 0, top_pc - 4), pack_branch(2, 1, top_pc + 4 - 1024), 0, 0], [hex(f) for f in fields])

    record = build_record(data, entry)
    test.check("record layout", record & ((1 << 64) - 1) == entry and (record >> 64) & ((1 << 48) - 1) == pack_branch(BRANCH_CALL, 0, pc + 64))


def prime_log(model, lines, context=0x11):
    for line in lines:
        model.miss(pack_entry(KIND_BOTH, line, 0, context))
    model.start_all()


def case_overlap(test):
    print("overlapping streams")
    letters = [0x4000 + k for k in range(40)]

    # Order starts and reads as they fall when A to D miss back to back
    def scenario(merge):
        model = Model(merge=merge)
        prime_log(model, [0x900000 + k for k in range(100)])
        prime_log(model, letters)
        model.miss(pack_entry(KIND_BOTH, letters[0], 0, 0x22))
        model.miss(pack_entry(KIND_BOTH, letters[1], 0, 0x22))
        model.start()
        model.miss(pack_entry(KIND_BOTH, letters[2], 0, 0x22))
        model.read()
        model.start()
        model.miss(pack_entry(KIND_BOTH, letters[3], 0, 0x22))
        model.read()
        model.start()
        model.read()
        model.start()
        for _ in range(READS - 3):
            model.read()
        return model

    READS = 28
    model = scenario(True)
    test.check("log holds A to G at entries 100 to 106", [entry_line(model.log[100 + k]) for k in range(7)] == letters[:7])
    test.check("four hits", model.counters["hits"] == 4)
    test.check("one stream covers four hits", model.counters["streams"] == 1 and model.active_streams() == [0], repr(model.streams))
    new_lines = unique_lines(model)
    print("  with the merge rule: %d streams, %d new lines in %d reads" % (model.counters["streams"], new_lines, READS))
    test.check("every read is a new line", new_lines == READS and model.counters["duplicates"] == 0)
    positions = [p for _, p, _ in model.reads]
    test.check("reads walk the log in order", positions == sorted(set(positions)) and positions[0] == 101, positions)
    test.check("stream end is D's start plus the length", model.streams[0].pointer + model.streams[0].remain == 104 + 32)

    # The same check must reject the unmerged behaviour
    unmerged = scenario(False)
    steady = unique_lines(unmerged) - 4
    print("  without the merge rule: %d streams, %d new lines in %d reads" % (unmerged.counters["streams"], unique_lines(unmerged), READS))
    test.check("unmerged streams fail the new-line check", unique_lines(unmerged) != READS)
    test.check("unmerged steady state is a quarter line a read", steady == (READS - 4) // 4, steady)


def case_clamp(test):
    print("clamp and lap")
    model = Model()
    lines = [0x100, 0x200, 0x100]
    for line in lines:
        model.miss(pack_entry(KIND_ICACHE, line, 0, 1))
    model.start_all()
    test.check("repeat after reset starts one stream", model.counters["streams"] == 1)
    test.check("count clamped to the head", model.streams[0].remain == 2 and model.streams[0].pointer == 1, repr(model.streams[0]))
    model.read()
    model.read()
    test.check("stream ends at the head", not model.streams[0].valid)
    test.check("no unwritten entry requested", [line for line, _ in model.requests] == [0x200, 0x100])

    # Keep the filler in one other set so that the index keeps line X
    model = Model()
    model.reg_write(REG_CONTROL, 1 | 2 | (100 << 8))
    target = 0x10005
    for k in range(LOG_ENTRIES - 10):
        line = target if k == 5 else (k << 9) | 0x1FF
        model.miss(pack_entry(KIND_ICACHE, line, 0, 1))
    model.miss(pack_entry(KIND_ICACHE, target, 0, 1))
    model.start_all()
    test.check("stream starts behind the head", model.streams[0].valid and model.streams[0].pointer == 6)
    lapped = False
    for k in range(20):
        model.miss(pack_entry(KIND_ICACHE, 0x20000 + k, 0, 1))
        if not model.streams[0].valid:
            lapped = True
            break
    test.check("log write on the read pointer ends the stream", lapped and model.head == 6 + 1)

    model = Model()
    model.reg_write(REG_CONTROL, 1 | 2 | (0 << 8))
    prime_log(model, [0x300, 0x301, 0x300])
    test.check("length 0 starts nothing", model.counters["streams"] == 0 and model.counters["hits"] == 1)


def case_streams(test):
    print("stream starts")
    model = Model()
    lines = [0xB00 + k for k in range(60)]
    prime_log(model, lines)
    model.miss(pack_entry(KIND_BOTH, lines[10], 0, 0))
    model.start()
    for _ in range(4):
        model.read()
    model.miss(pack_entry(KIND_BOTH, lines[11], 0, 0))
    result = model.start()
    stream = model.streams[0]
    test.check("start behind the read pointer keeps it", result == "merged 0" and stream.pointer == 15, repr(stream))
    test.check("merge moves the end out", stream.pointer + stream.remain == 12 + 32, repr(stream))
    test.check("merge is not counted as a stream", model.counters["streams"] == 1)

    model.reg_write(REG_CONTROL, 1 | 2 | (4 << 8))
    for offset in (0, 45, 55):
        model.miss(pack_entry(KIND_BOTH, lines[offset], 0, 0))
        model.start()
    test.check("hits outside every stream start new ones", model.active_streams() == [0, 1, 2, 3], model.streams)
    model.miss(pack_entry(KIND_BOTH, lines[50], 0, 0))
    test.check("hit with all four streams busy starts nothing", model.start() == "busy" and model.counters["streams"] == 4)
    test.check("streams waiting for their first read go in start order", model.arbitrate() == 1)
    model.read()
    test.check("the next waiting stream reads after it", model.arbitrate() == 2)

    model = Model()
    model.reg_write(REG_CONTROL, 1 | 2 | (1 << 8))
    lines = [0xD00 + k for k in range(40)]
    prime_log(model, lines)
    for offset in (0, 10, 20):
        model.miss(pack_entry(KIND_BOTH, lines[offset], 0, 0))
        model.start()
    model.read(0)
    model.miss(pack_entry(KIND_BOTH, lines[30], 0, 0))
    model.start()
    test.check("a stream started later waits behind earlier starts", model.arbitrate() == 1 and model.streams[0].fresh)

    model = Model()
    model.reg_write(REG_CONTROL, 1 | (32 << 8))
    prime_log(model, [0xC00, 0xC01, 0xC00])
    test.check("replay off still counts the hit", model.counters["hits"] == 1 and model.counters["streams"] == 0)


def case_tracker(test):
    print("tracker")
    model = Model(tracker_depth=4)
    a, b, c, d, e, f, g = [0x500 + k for k in range(7)]
    for line in [a, b, c, b, d, e, f, g]:
        model.miss(pack_entry(KIND_BOTH, line, 0, 3))
    model.pending_starts.clear()
    model.miss(pack_entry(KIND_BOTH, a, 0, 3))
    model.start_all()
    for _ in range(3):
        model.read()
    test.check("duplicate dropped while outstanding", model.counters["duplicates"] == 1 and model.requests == [(b, 0), (c, 1)], model.requests)
    model.read()
    test.check("tags from the lowest free entry", model.requests[2] == (d, 2))
    model.fill(1)
    test.check("record waits for the head row", model.records == [])
    model.read()
    model.read()
    test.check("freed tag reused first", model.requests[3:] == [(e, 1), (f, 3)], model.requests)
    model.read()
    test.check("candidate held when the tracker is full", len(model.candidates) == 1 and len(model.requests) == 5)
    model.fill(7)
    model.fill(40)
    test.check("out-of-range tags dropped", model.counters["dropped_fills"] == 2)
    model.fill(0)
    test.check("held candidate takes the freed tag", model.requests[-1] == (g, 0))
    test.check("head rows released", [entry_line(r) for r in model.records] == [b, c])
    model.drain()
    order = [entry_line(r) for r in model.records]
    test.check("records in issue order", order == [line for line, _ in model.requests] == [b, c, d, e, f, g, a], order)
    model.fill(0)
    test.check("fill on a free tag dropped", model.counters["dropped_fills"] == 3 and len(model.records) == 7)

    model = Model(tracker_depth=4)
    for line in [0x600, 0x601, 0x602, 0x601, 0x600]:
        model.miss(pack_entry(KIND_BOTH, line, 0, 3))
    model.start_all()
    test.check("start behind a stream opens a second one", model.active_streams() == [0, 1])
    while model.active_streams():
        model.read()
    test.check("same line from two streams requested once", [line for line, _ in model.requests] == [0x602, 0x601, 0x600] and model.counters["duplicates"] == 4, model.requests)


def case_order(test):
    print("release order with fills out of order")
    model = Model()
    lines = [0x700 + k for k in range(8)]
    for line in lines:
        model.miss(pack_entry(KIND_BOTH, line, 0, 9))
    model.miss(pack_entry(KIND_BOTH, lines[0], 0, 9))
    model.start_all()
    while model.active_streams():
        model.read()
    tags = [t for _, t in model.requests]
    for tag in reversed(tags[1:]):
        model.fill(tag)
    test.check("nothing released before the head fill", model.records == [])
    model.fill(tags[0])
    test.check("all released in issue order", [entry_line(r) for r in model.records] == lines[1:] + [lines[0]])


def case_registers(test):
    print("registers")
    model = Model()
    test.check("control reset value", model.reg_read(REG_CONTROL) == 0x2003)
    model.reg_write(REG_CONTROL, 0xFFFFFFFF)
    test.check("control writable bits", model.reg_read(REG_CONTROL) == 0x7F03)
    model.reg_write(REG_CONTEXT, 0x12345)
    test.check("context 16 bits", model.reg_read(REG_CONTEXT) == 0x2345)
    model.reg_write(REG_CONTROL, CONTROL_RESET)
    for line in [0x800, 0x801, 0x800]:
        model.miss(pack_entry(KIND_BOTH, line, 0, 0))
    model.start_all()
    test.check("status shows the stream", model.reg_read(REG_STATUS) == 1 << 4)
    model.read()
    test.check("status shows the entry", model.reg_read(REG_STATUS) == (1 << 4) | (1 << 8))
    test.check("counters", [model.reg_read(a) for a in range(0x00C, 0x028, 4)] == [0, 3, 1, 1, 1, 0, 0])
    model.reg_write(REG_MISSES, 0x1234)
    model.reg_write(REG_STATUS, 0xFFFF)
    test.check("write clears a counter, read-only ignored", model.reg_read(REG_MISSES) == 0 and model.reg_read(REG_STATUS) == (1 << 4) | (1 << 8))
    test.check("unused reads 0", model.reg_read(0x028) == 0 and model.reg_read(0xFFC) == 0)
    model.reg_write(REG_CONTROL, 0)
    model.miss(pack_entry(KIND_BOTH, 0x900, 0, 0))
    test.check("logging off drops misses", model.head == 3 and model.reg_read(REG_MISSES) == 0)


def case_reset(test):
    print("reset")
    model = Model()
    for line in [0xA00, 0xA01, 0xA02, 0xA00]:
        model.miss(pack_entry(KIND_BOTH, line, 0, 0))
    model.start_all()
    model.read()
    stale_tag = model.requests[0][1]
    model.reset()
    test.check("log kept, head cleared", model.head == 0 and model.log[1] is not None)
    model.fill(stale_tag)
    test.check("late fill after reset dropped", model.counters["dropped_fills"] == 1 and model.records == [])
    model.miss(pack_entry(KIND_BOTH, 0xA00, 0, 0))
    test.check("index cleared by reset", model.counters["hits"] == 0)


def selftest():
    test = SelfTest()
    for case in (case_formats, case_index, case_predecode, case_overlap, case_clamp, case_streams, case_tracker, case_order, case_registers, case_reset):
        case(test)
    print("%d checks, %d failed" % (test.cases, test.failures))
    print("PASS" if test.failures == 0 else "FAIL")
    return 0 if test.failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Voltri-IPF reference model")
    parser.add_argument("script", nargs="?", help="transaction script, - for standard input")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--depth", type=int, default=TRACKER_DEPTH, help="TRACKER_DEPTH")
    parser.add_argument("--no-merge", action="store_true", help="start a stream for every hit")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if not args.script:
        parser.error("give a script or --selftest")

    handle = sys.stdin if args.script == "-" else open(args.script)
    with handle:
        lines = handle.readlines()
    model = Model(tracker_depth=args.depth, merge=not args.no_merge, log=print if args.trace else None)
    try:
        run_script(lines, model, print)
    except ModelError as error:
        print("error: %s" % error, file=sys.stderr)
        return 2
    report(model, print)
    return 0


if __name__ == "__main__":
    sys.exit(main())
