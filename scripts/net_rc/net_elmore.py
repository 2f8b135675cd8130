#!/usr/bin/env python3
"""Resistance, wire capacitance and Elmore delay of one net in a SPEF file.

Run 017 compares a net's extraction with the flow's placement and
global-routing estimates (net_slew.tcl writes those as SPEF). Coupling
capacitance is grounded on whichever of its two nodes is the net's own. Each load pin adds
--pin-ff (default 0.44 fF, the mean pin capacitance of net13352's loads).
"""
import argparse
import collections
import sys

UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-15, "PF": 1e-12}


def read_net(path, net):
    """The net's *D_NET block and the file's units, with mapped names."""
    names, r_unit, c_unit, block = {}, None, None, []
    with open(path) as spef:
        state = "header"
        for line in spef:
            if line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                state = "map"
            elif state == "map" and line.startswith("*") and len(line.split()) == 2 \
                    and not line.startswith("*D_NET"):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                state = "net"
                token = line.split()[1]
                if names.get(token, token) == net:
                    block = [line]
                    state = "inside"
            elif state == "inside":
                block.append(line)
                if line.startswith("*END"):
                    break
    if not block or r_unit is None or c_unit is None:
        sys.exit(f"net_elmore: {net} or the units not found in {path}")
    return block, names, r_unit, c_unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("net")
    parser.add_argument("--pin-ff", type=float, default=0.44)
    parser.add_argument("--pin", action="append", default=[],
                        help="a load pin (instance:pin) to report besides the worst")
    options = parser.parse_args()
    block, names, r_unit, c_unit = read_net(options.spef, options.net)

    def name(token):
        inst, _, pin = token.partition(":")
        return f"{names.get(inst, inst)}:{pin}" if pin else names.get(inst, inst)

    section, driver, loads = None, None, []
    caps = collections.Counter()
    edges = collections.defaultdict(list)
    total_r = 0.0
    cap_lines = []
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        if section == "*CONN" and fields[0] in ("*I", "*P"):
            if fields[2] == "O":
                driver = name(fields[1])
            else:
                loads.append(name(fields[1]))
        elif section == "*CAP" and len(fields) in (3, 4):
            cap_lines.append([name(token) for token in fields[1:-1]] + [float(fields[-1]) * c_unit])
        elif section == "*RES" and len(fields) == 4:
            a, b, ohms = name(fields[1]), name(fields[2]), float(fields[3]) * r_unit
            edges[a].append((b, ohms))
            edges[b].append((a, ohms))
            total_r += ohms
    # a coupling capacitance names this net's node first or second
    for *nodes, farads in cap_lines:
        own = [node for node in nodes if node in edges or node == driver or node in loads]
        caps[own[0] if own else nodes[0]] += farads
    wire_c = sum(caps.values())
    for load in loads:
        caps[load] += options.pin_ff * 1e-15

    parent, order = {driver: (None, 0.0)}, [driver]
    for node in order:
        for other, ohms in edges[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    down = collections.Counter()
    for node in reversed(order):
        down[node] += caps[node]
        if parent[node][0] is not None:
            down[parent[node][0]] += down[node]
    delay, path_r = {driver: 0.0}, {driver: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * down[node]
        path_r[node] = path_r[up] + ohms
    unreached = [load for load in loads if load not in delay]
    if unreached:
        sys.exit(f"net_elmore: {len(unreached)} loads not connected to {driver}")
    worst = max(loads, key=lambda load: delay[load])
    print(f"net_elmore: {options.net} in {options.spef}: {len(order)} nodes, "
          f"R {total_r:.0f} ohm, wire C {wire_c * 1e15:.1f} fF")
    for load in [worst] + [p for p in options.pin if p != worst]:
        if load not in delay:
            sys.exit(f"net_elmore: {load} is not a load of {options.net}")
        print(f"net_elmore: {load}: Elmore {delay[load] * 1e12:.1f} ps, "
              f"path R {path_r[load]:.0f} ohm")


if __name__ == "__main__":
    main()
