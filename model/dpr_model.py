# -----------------------------------------------------------------------------
# dpr_model.py
# Transaction-level reference model of the deparser
# -----------------------------------------------------------------------------

from collections import deque
from typing import NamedTuple

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

SLOTS = 16
SLOT_BYTES = 8
BEAT_BYTES = 64
ROW_BITS = 128
ENTRY_BITS = 10
COUNT_LSB = 120
COUNT_BITS = 4
COUNTER_BITS = 48
ID_BASE = 0x44505200

FULL_KEEP = (1 << BEAT_BYTES) - 1
COUNTER_MASK = (1 << COUNTER_BITS) - 1

COUNTER_NAMES = (
    "HV_ACCEPTED",
    "PACKETS_OUT",
    "BEATS_OUT",
    "BEATS_IN",
    "STALLS_IN",
    "STALLS_OUT",
    "MALFORMED",
)


# -----------------------------------------------------------------------------
# Emit-table rows
# -----------------------------------------------------------------------------

class Entry(NamedTuple):
    slot: int
    valid_select: int
    halfwords: int


def encode_entry(entry):
    if not 0 <= entry.slot < SLOTS:
        raise ValueError(f"slot {entry.slot} out of range")
    if not 0 <= entry.valid_select < SLOTS:
        raise ValueError(f"valid_select {entry.valid_select} out of range")
    if not 1 <= entry.halfwords <= 4:
        raise ValueError(f"halfwords {entry.halfwords} out of range")
    return (entry.slot << 6) | (entry.valid_select << 2) | (entry.halfwords - 1)


def encode_row(entry_list, count=None):
    if count is None:
        count = len(entry_list)
    if not 0 <= count < (1 << COUNT_BITS):
        raise ValueError(f"count {count} out of range")
    if len(entry_list) * ENTRY_BITS > COUNT_LSB:
        raise ValueError("too many entries for one row")
    row = count << COUNT_LSB
    for index, entry in enumerate(entry_list):
        row |= encode_entry(entry) << (ENTRY_BITS * index)
    return row


def row_count(row):
    return (row >> COUNT_LSB) & ((1 << COUNT_BITS) - 1)


def decode_row(row, entries):
    # A count above ENTRIES acts as ENTRIES
    used = min(row_count(row), entries)
    entry_list = []
    for index in range(used):
        field = (row >> (ENTRY_BITS * index)) & ((1 << ENTRY_BITS) - 1)
        entry_list.append(Entry(slot=field >> 6,
                                valid_select=(field >> 2) & 0xF,
                                halfwords=(field & 0x3) + 1))
    return entry_list


def build_stack(row, entries, hv_data, hv_valid):
    hv_bytes = hv_data.to_bytes(SLOTS * SLOT_BYTES, "little")
    stack = bytearray()
    for entry in decode_row(row, entries):
        if (hv_valid >> entry.valid_select) & 1:
            start = entry.slot * SLOT_BYTES
            stack += hv_bytes[start:start + 2 * entry.halfwords]
    return bytes(stack)


# -----------------------------------------------------------------------------
# Payload keep rules
# -----------------------------------------------------------------------------

def leading_ones(keep):
    count = 0
    while count < BEAT_BYTES and (keep >> count) & 1:
        count += 1
    return count


def payload_byte_count(keep, last):
    if not last:
        return BEAT_BYTES
    return max(leading_ones(keep), 1)


def is_malformed(keep, last):
    if not last:
        return keep != FULL_KEEP
    contiguous = leading_ones(keep)
    return contiguous == 0 or keep != (1 << contiguous) - 1


# -----------------------------------------------------------------------------
# Output beats
# -----------------------------------------------------------------------------

class Beat(NamedTuple):
    data: int
    keep: int
    last: bool

    def kept_bytes(self):
        size = leading_ones(self.keep)
        return self.data.to_bytes(BEAT_BYTES, "little")[:size]


def split_beats(packet):
    if not packet:
        raise ValueError("an output packet is never empty")
    beats = []
    for start in range(0, len(packet), BEAT_BYTES):
        chunk = packet[start:start + BEAT_BYTES]
        beats.append(Beat(data=int.from_bytes(chunk, "little"),
                          keep=(1 << len(chunk)) - 1,
                          last=start + BEAT_BYTES >= len(packet)))
    return beats


# -----------------------------------------------------------------------------
# Deparser
# -----------------------------------------------------------------------------

def check_width(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} does not fit in {bits} bits")


class DeparserModel:

    def __init__(self, entries=12):
        if entries not in (10, 11, 12):
            raise ValueError(f"ENTRIES must be 10, 11 or 12, not {entries}")
        self.entries = entries
        self.table = {}
        self.reset_core()

    def reset_core(self):
        # The emit table has no reset, so its rows survive
        self.stacks = deque()
        self.payloads = deque()
        self.current_payload = bytearray()
        self.pending_beats = []
        self.counts = dict.fromkeys(COUNTER_NAMES, 0)
        self.snapshot_counts = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name, amount=1):
        self.counts[name] = (self.counts[name] + amount) & COUNTER_MASK

    # Table access
    def write_row(self, template, row):
        check_width("template", template, 8)
        check_width("row", row, ROW_BITS)
        self.table[template] = row

    def read_row(self, template):
        check_width("template", template, 8)
        if template not in self.table:
            raise KeyError(f"template {template} read before it was written")
        return self.table[template]

    def read_id(self):
        return ID_BASE + self.entries

    # Header path
    def header_stack(self, hv_data, hv_valid, template):
        check_width("hv_data", hv_data, SLOTS * SLOT_BYTES * 8)
        check_width("hv_hdr_valid", hv_valid, SLOTS)
        return build_stack(self.read_row(template), self.entries, hv_data, hv_valid)

    def push_header(self, hv_data, hv_valid, template):
        # The row is looked up on acceptance, so a later table write cannot change this packet
        self.stacks.append(self.header_stack(hv_data, hv_valid, template))
        self.count("HV_ACCEPTED")
        self.pair()

    # Payload path
    def push_beat(self, tdata, tkeep, tlast):
        check_width("pl_tdata", tdata, BEAT_BYTES * 8)
        check_width("pl_tkeep", tkeep, BEAT_BYTES)
        tlast = bool(tlast)
        size = payload_byte_count(tkeep, tlast)
        self.current_payload += tdata.to_bytes(BEAT_BYTES, "little")[:size]
        self.count("BEATS_IN")
        if is_malformed(tkeep, tlast):
            self.count("MALFORMED")
        if tlast:
            self.payloads.append(bytes(self.current_payload))
            self.current_payload = bytearray()
            self.pair()

    # Pairing by count
    def pair(self):
        while self.stacks and self.payloads:
            beats = split_beats(self.stacks.popleft() + self.payloads.popleft())
            self.pending_beats += beats
            self.count("BEATS_OUT", len(beats))
            self.count("PACKETS_OUT")

    def output_beats(self):
        beats = self.pending_beats
        self.pending_beats = []
        return beats

    def waiting(self):
        return {
            "headers": len(self.stacks),
            "payloads": len(self.payloads),
            "open_payload_bytes": len(self.current_payload),
        }

    # Stall cycles seen at the ports
    def observe_cycle(self, hv_valid, hv_ready, pl_tvalid, pl_tready, eg_tvalid, eg_tready):
        if (hv_valid and not hv_ready) or (pl_tvalid and not pl_tready):
            self.count("STALLS_IN")
        if eg_tvalid and not eg_tready:
            self.count("STALLS_OUT")

    # Counters and snapshot
    def counters(self):
        return dict(self.counts)

    def snapshot(self):
        self.snapshot_counts = dict(self.counts)

    def counter_word(self, word):
        if not 0 <= word < 2 * len(COUNTER_NAMES):
            raise ValueError(f"counter word {word} out of range")
        value = self.snapshot_counts[COUNTER_NAMES[word // 2]]
        if word % 2:
            return value >> 32
        return value & 0xFFFFFFFF
