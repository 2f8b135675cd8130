"""Routed wire length on each layer and via count on each cut of nets.

Run 017 reads net13352 of the frozen database with it. The resistance
columns price that routing at the platform's estimate values (setRC.tcl:
ohm per um on each layer, ohm per via), which sign-off also gives the cuts.
Run with: openroad -python -exit net_geometry.py DATABASE NET...
"""
import collections
import sys

import odb

LAYER_OHM_PER_UM = {"M1": 70.4175, "M2": 46.2311, "M3": 36.3251, "M4": 20.3083,
                    "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
VIA_OHM = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
           "V6": 8.2, "V7": 8.2}


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top.getName() if layer == bottom.getName() else bottom.getName()


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    for name in sys.argv[2:]:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"net_geometry: {name} has no routed wire")
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        lengths, vias = collections.Counter(), collections.Counter()
        layer, previous = None, None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer, previous = decoder.getLayer().getName(), None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[0], decoder.getPoint()[1]
                if previous is not None:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA \
                    else decoder.getVia()
                vias[via.getBottomLayer().getUpperLayer().getName()] += 1
                layer = other_layer(via, layer)
        wire_ohm = sum(lengths[l] * LAYER_OHM_PER_UM[l] for l in lengths)
        via_ohm = sum(vias[c] * VIA_OHM[c] for c in vias)
        print(f"net_geometry: {name}: {len(net.getITerms())} pins, "
              f"{sum(lengths.values()):.1f} um "
              + " ".join(f"{l} {lengths[l]:.1f}" for l in sorted(lengths))
              + f"; {sum(vias.values())} vias "
              + " ".join(f"{c} {vias[c]}" for c in sorted(vias))
              + f"; at the estimate's values wire {wire_ohm:.0f} ohm, vias {via_ohm:.0f} ohm")


if __name__ == "__main__":
    main()
