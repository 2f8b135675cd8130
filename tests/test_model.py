# -----------------------------------------------------------------------------
# test_model.py
# Reference model against directed cases and properties
# -----------------------------------------------------------------------------

import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dpr_model  # noqa: E402
from dpr_model import COUNTER_NAMES, DeparserModel  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"
GOOD_CASES = sorted(CASE_DIR.glob("*.json"))
BAD_CASES = sorted((CASE_DIR / "bad").glob("*.json"))

# The set is checked by name so that a lost file fails instead of shrinking the run
EXPECTED_CASES = {
    "count_above_entries", "empty_stack", "full_stack", "invalid_entries",
    "malformed_last_hole", "malformed_last_keep_zero", "malformed_partial_middle",
    "one_byte_payload", "one_halfword", "output_beat_boundary", "pairing",
    "payload_full_last_beat", "stack_64_bytes", "table_rewrite", "tail_spill",
}


# -----------------------------------------------------------------------------
# Case file reader
# -----------------------------------------------------------------------------

def parse_bytes(text):
    # Tokens are hex byte strings or inclusive ascending ranges such as 80..bf
    result = bytearray()
    for token in text.split():
        if ".." in token:
            first, final = (int(part, 16) for part in token.split(".."))
            if not 0 <= first <= final <= 0xFF:
                raise ValueError(f"bad byte range {token}")
            result += bytes(range(first, final + 1))
        else:
            if len(token) % 2:
                raise ValueError(f"odd hex token {token}")
            result += bytes.fromhex(token)
    return bytes(result)


def header_data(slots):
    if slots == "pattern":
        return int.from_bytes(bytes(16 * slot + index for slot in range(16) for index in range(8)), "little")
    data = bytearray(128)
    for slot_text, byte_text in slots.items():
        slot = int(slot_text)
        slot_bytes = parse_bytes(byte_text)
        if not 0 <= slot < 16 or len(slot_bytes) != 8:
            raise ValueError(f"bad slot {slot_text}")
        data[8 * slot:8 * slot + 8] = slot_bytes
    return int.from_bytes(data, "little")


def check_keys(item, required, where):
    if set(item) != required:
        raise ValueError(f"{where}: keys {sorted(item)} differ from {sorted(required)}")


def load_case(path):
    case = json.loads(path.read_text())
    check_keys(case, {"description", "entries", "steps", "expected"}, path.name)
    check_keys(case["expected"], {"beats", "counters"}, path.name)
    if set(case["expected"]["counters"]) != set(COUNTER_NAMES):
        raise ValueError(f"{path.name}: counters must list all seven")
    for step in case["steps"]:
        keys = {
            "row": {"op", "template", "row"},
            "header": {"op", "template", "hdr_valid", "slots"},
            "beat": {"op", "data", "keep", "last"},
        }.get(step.get("op"))
        if keys is None:
            raise ValueError(f"{path.name}: unknown step {step}")
        check_keys(step, keys, path.name)
    for beat in case["expected"]["beats"]:
        check_keys(beat, {"data", "keep", "last"}, path.name)
    return case


def run_steps(entries, steps):
    model = DeparserModel(entries=entries)
    for step in steps:
        if step["op"] == "row":
            model.write_row(step["template"], int(step["row"], 16))
        elif step["op"] == "header":
            model.push_header(header_data(step["slots"]), int(step["hdr_valid"], 16), step["template"])
        else:
            lanes = parse_bytes(step["data"])
            if len(lanes) > 64:
                raise ValueError("beat data longer than 64 bytes")
            model.push_beat(int.from_bytes(lanes, "little"), int(step["keep"], 16), step["last"])
    return model.output_beats(), model.counters()


def compare(case, beats, counters):
    mismatches = []
    expected_beats = case["expected"]["beats"]
    if len(beats) != len(expected_beats):
        mismatches.append(f"{len(beats)} beats, expected {len(expected_beats)}")
    for index, (beat, expected) in enumerate(zip(beats, expected_beats)):
        expected_keep = int(expected["keep"], 16)
        expected_data = parse_bytes(expected["data"])
        if beat.keep != expected_keep:
            mismatches.append(f"beat {index}: keep {beat.keep:#x}, expected {expected_keep:#x}")
        if beat.kept_bytes() != expected_data:
            mismatches.append(f"beat {index}: data {beat.kept_bytes().hex()}, expected {expected_data.hex()}")
        if beat.last != expected["last"]:
            mismatches.append(f"beat {index}: last {beat.last}, expected {expected['last']}")
    for name in COUNTER_NAMES:
        if counters[name] != case["expected"]["counters"][name]:
            mismatches.append(f"{name} {counters[name]}, expected {case['expected']['counters'][name]}")
    return mismatches


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------

def test_case_set_complete():
    assert {path.stem for path in GOOD_CASES} == EXPECTED_CASES
    assert BAD_CASES


@pytest.mark.parametrize("path", GOOD_CASES, ids=lambda path: path.stem)
def test_directed_case(path):
    case = load_case(path)
    beats, counters = run_steps(case["entries"], case["steps"])
    assert compare(case, beats, counters) == []


@pytest.mark.parametrize("path", GOOD_CASES, ids=lambda path: path.stem)
def test_directed_case_payload_first(path):
    # Moving every payload beat ahead keeps the order of rows and headers, so the result must not change
    case = load_case(path)
    beat_steps = [step for step in case["steps"] if step["op"] == "beat"]
    other_steps = [step for step in case["steps"] if step["op"] != "beat"]
    beats, counters = run_steps(case["entries"], beat_steps + other_steps)
    assert compare(case, beats, counters) == []


@pytest.mark.parametrize("path", BAD_CASES, ids=lambda path: path.stem)
def test_bad_case_detected(path):
    case = load_case(path)
    beats, counters = run_steps(case["entries"], case["steps"])
    assert compare(case, beats, counters) != []


# -----------------------------------------------------------------------------
# Properties on random traffic
# -----------------------------------------------------------------------------

def stack_length(row, entries, hv_valid):
    length = 0
    count = min((row >> 120) & 0xF, entries)
    for index in range(count):
        field = (row >> (10 * index)) & 0x3FF
        if (hv_valid >> ((field >> 2) & 0xF)) & 1:
            length += 2 * ((field & 0x3) + 1)
    return length


def random_payload_beats(generator, size):
    beats = []
    while size > 0:
        chunk = min(size, 64)
        size -= chunk
        data = generator.getrandbits(8 * chunk)
        beats.append((data, (1 << chunk) - 1, size == 0))
    return beats


@pytest.mark.parametrize("entries", [10, 11, 12])
def test_random_properties(entries):
    generator = random.Random(entries)
    model = DeparserModel(entries=entries)
    for template in range(8):
        model.write_row(template, generator.getrandbits(128))

    expected_lengths = []
    beats_in = 0
    for _ in range(300):
        template = generator.randrange(8)
        hv_valid = generator.getrandbits(16)
        payload_size = generator.choice([1, 2, 63, 64, 65, 127, 128, generator.randrange(1, 400)])
        model.push_header(generator.getrandbits(1024), hv_valid, template)
        for beat in random_payload_beats(generator, payload_size):
            model.push_beat(*beat)
            beats_in += 1
        length = stack_length(model.read_row(template), entries, hv_valid)
        assert length <= 8 * entries
        expected_lengths.append(length + payload_size)

    beats = model.output_beats()
    packet_lengths = []
    size = 0
    for index, beat in enumerate(beats):
        kept = dpr_model.leading_ones(beat.keep)
        assert kept >= 1
        assert beat.keep == (1 << kept) - 1
        if not beat.last:
            assert kept == 64
        size += kept
        if beat.last:
            packet_lengths.append(size)
            size = 0
    assert size == 0
    assert packet_lengths == expected_lengths

    counters = model.counters()
    assert counters["HV_ACCEPTED"] == 300
    assert counters["PACKETS_OUT"] == 300
    assert counters["BEATS_OUT"] == len(beats)
    assert counters["BEATS_IN"] == beats_in
    assert counters["MALFORMED"] == 0
    assert model.waiting() == {"headers": 0, "payloads": 0, "open_payload_bytes": 0}


# -----------------------------------------------------------------------------
# Keep rules, counters and reset
# -----------------------------------------------------------------------------

FULL = (1 << 64) - 1


@pytest.mark.parametrize("keep, last, size, malformed", [
    (FULL, False, 64, False),
    (0xFF, False, 64, True),
    (0, False, 64, True),
    (FULL, True, 64, False),
    (0x1, True, 1, False),
    (0x7FFF, True, 15, False),
    (0x0B, True, 2, True),
    (0xFE, True, 1, True),
    (0, True, 1, True),
    (FULL ^ (1 << 63), True, 63, False),
    (FULL ^ (1 << 62), True, 62, True),
])
def test_keep_rules(keep, last, size, malformed):
    assert dpr_model.payload_byte_count(keep, last) == size
    assert dpr_model.is_malformed(keep, last) == malformed


def test_stall_cycles_count_once():
    model = DeparserModel()
    model.observe_cycle(1, 0, 1, 0, 1, 0)
    model.observe_cycle(1, 1, 1, 0, 0, 0)
    model.observe_cycle(0, 0, 1, 1, 1, 1)
    counters = model.counters()
    assert counters["STALLS_IN"] == 2
    assert counters["STALLS_OUT"] == 1


def test_counter_wrap_and_words():
    model = DeparserModel()
    model.write_row(0, 0)
    model.counts["HV_ACCEPTED"] = (1 << 48) - 1
    model.push_header(0, 0, 0)
    model.push_beat(0x12, 0x1, True)
    model.snapshot()
    assert model.counters()["HV_ACCEPTED"] == 0
    assert model.counter_word(0) == 0
    assert model.counter_word(2) == 1
    assert model.counter_word(3) == 0
    model.counts["BEATS_OUT"] = 0x1234_5678_9ABC
    model.snapshot()
    assert model.counter_word(4) == 0x5678_9ABC
    assert model.counter_word(5) == 0x1234


def test_core_reset_keeps_table():
    model = DeparserModel(entries=11)
    model.write_row(3, 0x1 << 120)
    model.push_header(0, 0xFFFF, 3)
    model.push_beat(0, FULL, False)
    model.reset_core()
    assert model.output_beats() == []
    assert all(value == 0 for value in model.counters().values())
    assert model.read_row(3) == 0x1 << 120
    assert model.read_id() == 0x4450520B
    model.push_beat(0x77, 0x1, True)
    model.push_header(0, 0, 3)
    assert [beat.kept_bytes() for beat in model.output_beats()] == [b"\x77"]


def test_row_encoding():
    entry_list = [dpr_model.Entry(slot=15 - index, valid_select=index, halfwords=4) for index in range(12)]
    row = dpr_model.encode_row(entry_list)
    assert row == 0xC4BD6B69DE387E5BA5ED3C3F4BE1FC3
    assert dpr_model.decode_row(row, 12) == entry_list
    assert dpr_model.decode_row(row, 10) == entry_list[:10]


def test_unwritten_template_rejected():
    model = DeparserModel()
    with pytest.raises(KeyError):
        model.push_header(0, 0, 5)
