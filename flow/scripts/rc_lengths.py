# Wire length by layer of each routed net

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
print(f"rc_lengths: reading the wires of {sys.argv[1]}")

with open(sys.argv[2], "w") as output:
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        lengths = {}
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    vias += 1
                    continue
                layer = shape.getTechLayer().getName()
                length = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                lengths[layer] = lengths.get(layer, 0.0) + length / microns
        layers = " ".join(f"{layer}={length:.3f}" for layer, length in sorted(lengths.items()))
        output.write(f"{net.getName()}\t{net.getSigType()}\t{layers}\t{vias}\n")
print(f"rc_lengths: wrote {sys.argv[2]}")
