#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_update.py
# Run-time files of the late kit update
# -----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import itertools
import os
import re
import sys
from pathlib import Path

# =============================================================================
# Update
# =============================================================================

CAPACITANCE_FACTORS = {"M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.08, "M6": 1.08, "M7": 1.08}
BANNED_SEQUENTIAL_VT = "SLVT"
BANNED_INPUTS = 4

VT_SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SEQUENTIAL_GROUPS = {"ff": "flop", "ff_bank": "flop", "latch": "latch", "latch_bank": "latch"}


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def read_text(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="strict") as handle:
        return handle.read()


# =============================================================================
# Liberty
# =============================================================================

# One statement: a group header, an attribute or a closing brace
LIBERTY_STATEMENT = re.compile(
    r"""^\s*(?:
      (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^(){}]*)\)\s*\{$ |
      (?P<close>\})$ |
      (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;"]*?)\s*;$ |
      (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>.*)\)\s*;$
    )""",
    re.X | re.S,
)
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{};]|[^"{};]+')
LIBERTY_BARE = re.compile(r"^\s*(?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>\"[^\"]*\"|[^;\"]*?)\s*$")


# A simple attribute may end at its line's end without a semicolon. Continued
# lines become a mark that counts as a line but ends no statement.
def liberty_statements(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " \x00", text)
    line = 1
    pending = ""
    for token in LIBERTY_TOKEN.findall(text):
        if len(token) > 1 or token not in "{};":
            pending += token
            continue
        parts = pending.split("\n")
        for part in parts[:-1]:
            if part.replace("\x00", " ").strip():
                bare = part.replace("\x00", " ").strip()
                match = LIBERTY_BARE.match(bare) and LIBERTY_STATEMENT.match(bare + ";")
                if not match:
                    fail(f"{path}:{line}: unparsed Liberty line: {part.strip()[:100]}")
                yield line, match
            line += 1 + part.count("\x00")
        last = parts[-1]
        statement = last.replace("\x00", " ").strip() + token
        match = LIBERTY_STATEMENT.match(statement)
        if not match or (token == "}" and statement != "}"):
            fail(f"{path}:{line}: unparsed Liberty statement: {statement[:100]}")
        yield line, match
        line += last.count("\x00")
        pending = ""
    if pending.replace("\x00", " ").strip():
        fail(f"{path}:{line}: unparsed Liberty text at the end: {pending.strip()[:100]}")


class Cell:
    def __init__(self, name, path, number):
        self.name = name
        self.path = path
        self.number = number
        self.pins = {}
        self.sequential = set()
        self.clock_gate = False
        self.area = 0.0

    def inputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.get("direction") == "input")

    def outputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.get("direction") == "output")


def liberty_cells(path):
    stack = []
    cell = None
    pin = None
    for number, match in liberty_statements(read_text(path), path):
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("group_args").strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                if cell is not None:
                    fail(f"{path}:{number}: cell {argument} opens inside cell {cell.name}")
                cell = Cell(argument, path, number)
            elif cell is not None and kind == "pin":
                pin = cell.pins.setdefault(argument, {})
            elif cell is not None and kind in SEQUENTIAL_GROUPS:
                cell.sequential.add(SEQUENTIAL_GROUPS[kind])
            elif cell is not None and kind == "statetable":
                cell.sequential.add("statetable")
        elif match.group("close") is not None:
            if not stack:
                fail(f"{path}:{number}: closing brace without a group")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "cell":
                yield cell
                cell = None
        elif match.group("simple") and cell is not None:
            key = match.group("simple")
            value = match.group("value").strip().strip('"')
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key == "area" and stack[-1] == "cell":
                cell.area = float(value)
            elif pin is not None and stack[-1] == "pin" and key in ("direction", "function"):
                pin[key] = value
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end of the file")


# =============================================================================
# Boolean functions
# =============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|(.))")


def truth_table(function, inputs, where):
    """Bit i of the result is the output for the input vector i (bit k of i drives inputs[k])."""
    tokens = []
    for name, symbol in FUNCTION_TOKEN.findall(function):
        if name:
            tokens.append(("name", name))
        elif symbol in "!'*&+|^()01":
            tokens.append(("op", symbol))
        elif not symbol.isspace():
            fail(f"{where}: unknown symbol {symbol!r} in function {function!r}")
    size = 1 << len(inputs)
    ones = (1 << size) - 1
    columns = {}
    for index, name in enumerate(inputs):
        columns[name] = sum(1 << vector for vector in range(size) if vector >> index & 1)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take() if position < len(tokens) else ("end", "")
        if kind == "op" and value == "!":
            result = ones & ~primary()
        elif kind == "op" and value == "(":
            result = expression()
            if take() != ("op", ")"):
                fail(f"{where}: unbalanced brackets in function {function!r}")
        elif kind == "op" and value in "01":
            result = ones if value == "1" else 0
        elif kind == "name":
            if value not in columns:
                fail(f"{where}: function {function!r} names {value}, which is no input")
            result = columns[value]
        else:
            fail(f"{where}: cannot read function {function!r}")
        while peek() == ("op", "'"):
            take()
            result = ones & ~result
        return result

    def term():
        result = primary()
        while peek() in (("op", "*"), ("op", "&"), ("op", "^")) or peek()[0] == "name" or peek() in (("op", "!"), ("op", "("), ("op", "0"), ("op", "1")):
            if peek() == ("op", "^"):
                take()
                result ^= primary()
                continue
            if peek() in (("op", "*"), ("op", "&")):
                take()
            result &= primary()
        return result

    def expression():
        result = term()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            result |= term()
        return result

    table = expression()
    if position != len(tokens):
        fail(f"{where}: trailing text in function {function!r}")
    return table, size


def is_compound_inverting(table, size, count):
    """Negative unate in every input, dependent on every input, and neither NAND nor NOR."""
    for index in range(count):
        for vector in range(size):
            if vector >> index & 1:
                continue
            low = table >> vector & 1
            high = table >> (vector | 1 << index) & 1
            if high > low:
                return False
        if all((table >> vector & 1) == (table >> (vector | 1 << index) & 1) for vector in range(size)):
            return False
    zeros = [vector for vector in range(size) if not table >> vector & 1]
    ones = [vector for vector in range(size) if table >> vector & 1]
    return not (zeros == [size - 1] or ones == [0])


# Names that show an inverting and-or: AOI22, OAI211, A2O1A1I, O2A1O1I
COMPOUND_NAME = re.compile(r"^(?:(AOI|OAI)(\d+)|((?:[AO]\d)+)I)x")


def name_inputs(base):
    match = COMPOUND_NAME.match(base)
    if not match:
        return None, 0
    if match.group(1):
        return match.group(1), sum(int(digit) for digit in match.group(2))
    kind = "AOI" if match.group(3).startswith("A") else "OAI"
    return kind, sum(int(digit) for digit in re.findall(r"\d", match.group(3)))


# =============================================================================
# Banned cells
# =============================================================================

def library_vt(path):
    match = re.search(r"_(LVT|RVT|SLVT|SRAM)_", path.name)
    if not match:
        fail(f"{path}: the file name shows no threshold flavour")
    return match.group(1)


def cell_vt(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell.name)
    if not match:
        fail(f"{cell.path}:{cell.number}: cell {cell.name} has no threshold suffix")
    return VT_SUFFIXES[match.group(1)]


def classify(cell):
    """The kind under which the update bans the cell, or None."""
    vt = cell_vt(cell)
    if vt != library_vt(cell.path):
        fail(f"{cell.path}:{cell.number}: {cell.name} is {vt} in a {library_vt(cell.path)} file")
    where = f"{cell.path.name}: {cell.name}"
    base = cell.name.split("_ASAP7")[0]

    if cell.clock_gate or cell.sequential:
        if vt != BANNED_SEQUENTIAL_VT:
            return None
        if cell.clock_gate:
            return "SLVT clock gate"
        if "latch" in cell.sequential:
            return "SLVT latch"
        if "flop" in cell.sequential:
            return "SLVT flop"
        fail(f"{where}: a state table that is neither a flop, a latch nor a clock gate")

    outputs = [name for name in cell.outputs() if "function" in cell.pins[name]]
    inputs = cell.inputs()
    compound = False
    if len(outputs) == 1 and len(inputs) == BANNED_INPUTS:
        table, size = truth_table(cell.pins[outputs[0]]["function"], inputs, where)
        compound = is_compound_inverting(table, size, len(inputs))
    named_kind, named_count = name_inputs(base)
    named = named_kind is not None and named_count == BANNED_INPUTS
    if named and not compound:
        fail(f"{where}: the name shows a four-input {named_kind}, but its pins and function do not")
    if compound and not named:
        fail(f"{where}: pins and function show a four-input inverting and-or, but the name does not")
    if compound:
        if len(inputs) != named_count:
            fail(f"{where}: {len(inputs)} inputs against {named_count} in the name")
        return f"four-input {named_kind}"
    return None


def banned_cells(liberty_files):
    banned = {}
    cells = {}
    for path in liberty_files:
        count = 0
        for cell in liberty_cells(path):
            count += 1
            cells[cell.name] = cell
            kind = classify(cell)
            if kind:
                banned[cell.name] = (kind, cell_vt(cell))
        if count == 0:
            fail(f"{path}: no cell read")
    kinds = {kind for kind, _ in banned.values()}
    for wanted in ("SLVT flop", "SLVT latch", "SLVT clock gate", "four-input AOI", "four-input OAI"):
        if wanted not in kinds:
            fail(f"no {wanted} found in {len(liberty_files)} Liberty files; the list would be incomplete")
    return banned, cells


# =============================================================================
# Replacements
# =============================================================================

def single_output_table(cell):
    """(inputs, table) of a combinational cell with one output, or None."""
    outputs = [name for name in cell.outputs() if "function" in cell.pins[name]]
    if cell.sequential or cell.clock_gate or len(outputs) != 1 or len(cell.inputs()) > 4:
        return None
    inputs = cell.inputs()
    table, _ = truth_table(cell.pins[outputs[0]]["function"], inputs, f"{cell.path.name}: {cell.name}")
    return inputs, table, outputs[0]


def column(inputs, pin):
    return sum(1 << vector for vector in range(1 << len(inputs)) if vector >> inputs.index(pin) & 1)


def mapped_column(gate_table, gate_inputs, mapping, inputs):
    """The gate's output over the vectors of INPUTS, gate input k taking inputs[mapping[k]]."""
    result = 0
    for vector in range(1 << len(inputs)):
        index = sum(1 << position for position, source in enumerate(mapping) if vector >> source & 1)
        result |= (gate_table >> index & 1) << vector
    return result


def needed_finisher(table, gate_column, side, size):
    """The finishing function's table over (gate, side) that gives TABLE, or None."""
    needed = {}
    for vector in range(size):
        key = (gate_column >> vector & 1, side >> vector & 1 if side is not None else 0)
        value = table >> vector & 1
        if needed.setdefault(key, value) != value:
            return None
    return tuple(sorted(needed.items()))


def replacements(banned, cells):
    """Each banned compound gate as an allowed gate of the same threshold and a
    finishing inverter, NAND2 or NOR2, proved equal by truth table. The rows of
    one banned cell are ordered by total area."""
    gates = {}
    finishers = {}
    for name, cell in cells.items():
        if name in banned:
            continue
        found = single_output_table(cell)
        if not found:
            continue
        inputs, table, output = found
        vt = cell_vt(cell)
        gates.setdefault(vt, []).append((name, inputs, table, output))
        for gate_pin in inputs if len(inputs) <= 2 else []:
            side_pin = next((pin for pin in inputs if pin != gate_pin), "-")
            bits = []
            for gate_value, side_value in itertools.product((0, 1), repeat=2):
                if side_pin == "-" and side_value:
                    continue
                index = (gate_value << inputs.index(gate_pin)) | (side_value << inputs.index(side_pin) if side_value else 0)
                bits.append(((gate_value, side_value), table >> index & 1))
            finishers.setdefault((vt, len(inputs), tuple(bits)), []).append((name, gate_pin, side_pin, output))

    rows = []
    for name, (kind, vt) in sorted(banned.items()):
        if not kind.startswith("four-input"):
            continue
        inputs, table, _ = single_output_table(cells[name])
        size = 1 << len(inputs)
        found = {}
        for gate, gate_inputs, gate_table, gate_output in gates.get(vt, []):
            if len(gate_inputs) not in (len(inputs), len(inputs) - 1):
                continue
            for mapping in itertools.permutations(range(len(inputs)), len(gate_inputs)):
                gate_column = mapped_column(gate_table, gate_inputs, mapping, inputs)
                side = [position for position in range(len(inputs)) if position not in mapping]
                side_column = column(inputs, inputs[side[0]]) if side else None
                needed = needed_finisher(table, gate_column, side_column, size)
                if needed is None:
                    continue
                for finisher, gate_pin, side_pin, output in finishers.get((vt, len(side) + 1, needed), []):
                    pins = ",".join(f"{pin}:{inputs[source]}" for pin, source in zip(gate_inputs, mapping))
                    key = (gate, finisher)
                    if key not in found:
                        found[key] = (cells[gate].area + cells[finisher].area, gate, gate_output, pins, finisher,
                                      gate_pin, inputs[side[0]] if side else "-", side_pin, output)
        if not found:
            fail(f"{name}: no allowed gate and finishing cell of its threshold give its function")
        rows += [(name, *row[1:]) for row in sorted(found.values())]
    return rows


# =============================================================================
# Extraction rules
# =============================================================================

def routing_layers(tech_lef):
    text = re.sub(r"#.*", "", read_text(tech_lef))
    layers = [name for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if not layers:
        fail(f"{tech_lef}: no routing layer")
    return layers


RULES_FIXED = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d. ]+|"
                         r"DensityModel \d+|END DensityModel \d+|END DIST)\s*$")
RULES_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")
RULES_OVER_UNDER = re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)\s*$")
RULES_WIDTH = re.compile(r"^WIDTH Table \d+ entries:[\s\d.eE+-]*$")
RULES_DIST = re.compile(r"^DIST count (\d+) width [\d.eE+-]+\s*$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULES_ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})\s*$")


def scale_rules(rules_path, layers):
    """The rules with the coupling and fringe columns of each scaled layer multiplied. Resistance
    rows (RESOVER) and the resistance column stay as they are."""
    lines = read_text(rules_path).split("\n")
    out = []
    counted = {layer: 0 for layer in CAPACITANCE_FACTORS}
    layer_count = None
    factor = None
    section = None
    rows_left = 0
    for number, line in enumerate(lines, 1):
        where = f"{rules_path}:{number}"
        text = line.strip()
        if rows_left:
            row = RULES_ROW.match(text)
            if not row:
                fail(f"{where}: expected a row of four numbers, read: {text[:80]}")
            rows_left -= 1
            if factor and section != "RESOVER":
                distance, coupling, fringe, resistance = row.groups()
                line = " ".join([distance, f"{float(coupling) * factor:.6g}", f"{float(fringe) * factor:.6g}", resistance])
                counted[layer] += 1
            out.append(line)
            continue
        if not text:
            out.append(line)
            continue
        count = re.match(r"^LayerCount (\d+)", text)
        if count:
            layer_count = int(count.group(1))
            if layer_count > len(layers):
                fail(f"{where}: LayerCount {layer_count}, but the technology has {len(layers)} routing layers")
        if RULES_FIXED.match(text) or RULES_WIDTH.match(text):
            out.append(line)
            continue
        header = RULES_SECTION.match(text)
        if header:
            metal = int(header.group(1))
            if layer_count is None or not 1 <= metal <= layer_count:
                fail(f"{where}: unknown layer Metal {metal} (LayerCount {layer_count})")
            section = header.group(2)
            if section == "OVER" and "UNDER" in header.group(3):
                over_under = RULES_OVER_UNDER.match(text)
                if not over_under:
                    fail(f"{where}: unparsed section header: {text[:80]}")
                if not all(0 <= int(other) <= layer_count for other in over_under.groups()):
                    fail(f"{where}: unknown layer in {text}")
                section = "OVERUNDER"
            elif header.group(3).strip() and not re.fullmatch(r"\s*\d+\s*", header.group(3)):
                fail(f"{where}: unparsed section header: {text[:80]}")
            elif header.group(3).strip() and not 0 <= int(header.group(3)) <= layer_count:
                fail(f"{where}: unknown layer in {text}")
            layer = layers[metal - 1]
            factor = CAPACITANCE_FACTORS.get(layer)
            out.append(line)
            continue
        dist = RULES_DIST.match(text)
        if dist:
            if section is None:
                fail(f"{where}: a table outside any Metal section")
            rows_left = int(dist.group(1))
            out.append(line)
            continue
        fail(f"{where}: unparsed rules line: {text[:80]}")
    if rows_left:
        fail(f"{rules_path}: the file ends {rows_left} rows short of its last table")
    missing = [layer for layer, rows in counted.items() if rows == 0]
    if missing:
        fail(f"{rules_path}: no capacitance row for {', '.join(missing)}")
    return "\n".join(out), counted


# =============================================================================
# Estimates
# =============================================================================

SET_RC_LAYER = re.compile(rf"^set_layer_rc -layer (\S+) -resistance ({NUMBER}) -capacitance ({NUMBER})\s*$")
SET_RC_VIA = re.compile(rf"^set_layer_rc -via (\S+) -resistance ({NUMBER})\s*$")
SET_RC_WIRE = re.compile(rf"^set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})\s*$")


def scale_estimates(set_rc_path, clock_layer):
    lines = [f"# Generated by eco/kit_update.py from {set_rc_path}; not to be edited",
             "# Capacitance raised 12% on M2 to M4 and 8% on M5 to M7, resistance unchanged", ""]
    order = []
    layers = {}
    wires = {}
    for number, line in enumerate(read_text(set_rc_path).split("\n"), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        layer = SET_RC_LAYER.match(text)
        wire = SET_RC_WIRE.match(text)
        if layer:
            layers[layer.group(1)] = (layer.group(2), float(layer.group(3)))
            order.append(("layer", layer.group(1)))
        elif wire:
            wires[wire.group(1)] = (wire.group(2), float(wire.group(3)))
            order.append(("wire", wire.group(1)))
        elif SET_RC_VIA.match(text):
            order.append(("text", text))
        else:
            fail(f"{set_rc_path}:{number}: unparsed line: {text[:80]}")
    missing = [name for name in CAPACITANCE_FACTORS if name not in layers] + [kind for kind in ("signal", "clock") if kind not in wires]
    if missing:
        fail(f"{set_rc_path}: no value for {', '.join(missing)}")

    kit_sum = sum(layers[name][1] for name in CAPACITANCE_FACTORS)
    update_sum = sum(layers[name][1] * factor for name, factor in CAPACITANCE_FACTORS.items())
    average = update_sum / kit_sum

    # The platform's wire averages rise by the capacitance-weighted factor over M2 to M7
    for kind, name in order:
        if kind == "layer":
            resistance, capacitance = layers[name]
            capacitance *= CAPACITANCE_FACTORS.get(name, 1.0)
            lines.append(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {capacitance:.6g}")
        elif kind == "wire":
            resistance, capacitance = wires[name]
            lines.append(f"set_wire_rc -{name} -resistance {resistance} -capacitance {capacitance * average:.6g}")
        else:
            lines.append(name)
    if clock_layer:
        if clock_layer not in layers:
            fail(f"{set_rc_path}: no layer {clock_layer} for the clock wires")
        lines.append(f"set_wire_rc -clock -layer {clock_layer}")
    return "\n".join(lines) + "\n", average


# =============================================================================
# Main
# =============================================================================

def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Writes the banned-cell list, extraction rules and estimates of the kit update.")
    parser.add_argument("--platform", type=Path, default=Path(flow_home) / "platforms" / "asap7")
    parser.add_argument("--liberty", type=Path, nargs="+", help="default: the platform's standard-cell NLDM files at SS")
    parser.add_argument("--rules", type=Path, help="default: the platform's rcx_patterns.rules")
    parser.add_argument("--set-rc", type=Path, help="default: the platform's setRC.tcl")
    parser.add_argument("--tech-lef", type=Path, help="default: the platform's technology LEF")
    parser.add_argument("--clock-layer", help="layer whose values the clock-wire estimate takes")
    # The flow loads LVT, RVT and SLVT only, and the cell check reads no other suffix
    parser.add_argument("--thresholds", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()

    platform = options.platform
    rules = options.rules or platform / "rcx_patterns.rules"
    set_rc = options.set_rc or platform / "setRC.tcl"
    tech_lef = options.tech_lef or next(iter(sorted((platform / "lef").glob("asap7_tech_*.lef"))), platform / "lef" / "missing_tech.lef")
    try:
        liberty_files = options.liberty or sorted(path for path in (platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                                                  if library_vt(path) in options.thresholds)
        if not liberty_files:
            fail(f"{platform}: no Liberty files")
        banned, cells = banned_cells(liberty_files)
        swaps = replacements(banned, cells)
        layers = routing_layers(tech_lef)
        scaled_rules, counted = scale_rules(rules, layers)
        estimates, average = scale_estimates(set_rc, options.clock_layer)
    except KitError as error:
        sys.exit(f"kit_update.py: FAIL: {error}")

    options.output.mkdir(parents=True, exist_ok=True)
    (options.output / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    (options.output / "banned_cells.tsv").write_text(
        "".join(f"{name}\t{kind}\t{vt}\n" for name, (kind, vt) in sorted(banned.items())))
    (options.output / "replacements.tsv").write_text(
        "# banned\tgate\tgate_output\tgate_pins\tfinisher\tgate_pin\tside_input\tside_pin\tfinisher_output\n"
        + "".join("\t".join(row) + "\n" for row in swaps))
    (options.output / "rcx_patterns_update.rules").write_text(scaled_rules)
    (options.output / "layer_rc.tcl").write_text(estimates)

    by_kind = {}
    for kind, vt in banned.values():
        by_kind.setdefault(kind, {}).setdefault(vt, 0)
        by_kind[kind][vt] += 1
    summary = [f"kit_update.py: {len(cells)} cells read from {len(liberty_files)} Liberty files, {len(banned)} banned"]
    for kind in sorted(by_kind):
        flavours = ", ".join(f"{vt} {count}" for vt, count in sorted(by_kind[kind].items()))
        summary.append(f"  {kind:<20} {sum(by_kind[kind].values()):4d}  ({flavours})")
    summary.append(f"kit_update.py: {len(swaps)} proved replacements for "
                   f"{len({row[0] for row in swaps})} banned compound gates")
    summary.append(f"kit_update.py: rules rows scaled: "
                   + ", ".join(f"{layer} {rows} x {CAPACITANCE_FACTORS[layer]}" for layer, rows in counted.items()))
    summary.append(f"kit_update.py: wire estimates raised by {average:.4f} on average over M2 to M7")
    inputs = [f"  {path}  sha256 {digest(path)}" for path in [*liberty_files, rules, set_rc, tech_lef]]
    (options.output / "kit_update.txt").write_text("\n".join(["Written by eco/kit_update.py from:", *inputs, "", *summary, ""]))
    print("\n".join(summary))


if __name__ == "__main__":
    main()
