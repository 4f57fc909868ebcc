"""Antenna values for each signal pin of the block's abstract.

Run as `openroad -python scripts/handoff/antenna.py` with ODB (the routed
database), LEF (the abstract from write_abstract_lef) and OUT (the abstract with
the antenna values added). write_abstract_lef gives a block's pins no antenna
values, so a chip router could not judge the nets that cross the block's edge.
For each signal pin this adds, from the routed net inside the block:

  ANTENNAPARTIALMETALAREA  the net's wire area on each routing layer, in um2
                           (overlaps at bends are counted twice: an overestimate)
  ANTENNAPARTIALCUTAREA    the net's via cut area on each cut layer, in um2
  ANTENNADIFFAREA          the diffusion of every cell pin on the net that has one
                           (drivers and diodes), from the kit's LEF
  ANTENNAMODEL OXIDE1 and ANTENNAGATEAREA
                           the gate area of every cell and SRAM input on the net

An input that reaches no cell in the block gets no values and is listed.
Cumulative ratios inside the block (ANTENNAMAXAREACAR) are not written.
"""
import os
import re
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"[ERROR] antenna: {message}")
    sys.exit(1)


for name in ("ODB", "LEF", "OUT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def net_values(net):
    metal = defaultdict(float)
    cut = defaultdict(float)
    wire = net.getWire()
    if wire is not None:
        path_iterator = odb.dbWirePathItr()
        path_iterator.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    for via_box in box.getTechVia().getBoxes():
                        layer = via_box.getTechLayer()
                        if layer.getType() == "CUT":
                            cut[layer.getName()] += via_box.getDX() * via_box.getDY() / dbu / dbu
                else:
                    metal[box.getTechLayer().getName()] += box.getDX() * box.getDY() / dbu / dbu
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diff += sum(area for area, _ in mterm.getDiffArea())
    return metal, cut, gate, diff


lines = {}
unconnected = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    if bterm.getIoType() == "INPUT" and not net.getITerms():
        unconnected.append(bterm.getName())
        continue
    metal, cut, gate, diff = net_values(net)
    if not metal:
        fail(f"pin {bterm.getName()} has no routed wire in the block")
    text = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(metal.items())]
    text += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(cut.items())]
    if diff > 0:
        text.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
    if gate > 0:
        text += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} ;"]
    if bterm.getIoType() == "INPUT" and gate == 0:
        fail(f"input {bterm.getName()} reaches no gate")
    if bterm.getIoType() == "OUTPUT" and diff == 0:
        fail(f"output {bterm.getName()} has no driver diffusion")
    lines[bterm.getName()] = "\n".join(text)

source = open(os.environ["LEF"]).read()
added = set()


def annotate(match):
    name = match.group(1)
    if name not in lines:
        return match.group(0)
    added.add(name)
    return match.group(0) + "\n" + lines[name]


# The values go after a pin's USE line, ahead of its PORT.
result = re.sub(r"(?<=\n  PIN )(\S+)\n(?:    .*\n)*?    USE SIGNAL ;", annotate, source)
missing = sorted(set(lines) - added)
if missing:
    fail(f"{len(missing)} signal pins not found in {os.environ['LEF']}, such as {missing[0]}")
with open(os.environ["OUT"], "w") as out:
    out.write(result)
inputs = sum(1 for bterm in block.getBTerms() if bterm.getName() in lines and bterm.getIoType() == "INPUT")
print(f"ANTENNA values written for {len(lines)} signal pins ({inputs} inputs) to {os.environ['OUT']}")
print(f"ANTENNA {len(unconnected)} inputs reach no cell and have no values: {' '.join(sorted(unconnected))}")
