# Partition pin antenna areas

# Run inside OpenROAD's Python:
#   openroad -python -exit -no_init flow/stages/abstract_antenna.py DATABASE PLAIN_LEF OUTPUT_LEF
# where PLAIN_LEF is write_abstract_lef's abstract of DATABASE.

import os
import re
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: abstract_antenna.py DATABASE PLAIN_LEF OUTPUT_LEF")
database_path, plain_lef_path, output_lef_path = sys.argv[1:]

# Open the routed database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
if chip is None:
    sys.exit(f"{database_path} holds no design")
block = chip.getBlock()
microns = block.getDbUnitsPerMicron()
print(f"antenna: read {block.getName()} from {database_path}")


def largest(entries):
    return max((area for area, layer in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def union_area(rectangles):
    # Sum the slabs between distinct x edges, each by the y intervals over it
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rectangles if x1 <= left and x2 >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area / microns / microns


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def wire_shapes(wire):
    # Gather metal rectangles by routing level, and the pairs that each via joins
    rectangles = []
    joins = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                level = shape.getTechLayer().getRoutingLevel()
                rectangles.append((level, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
                continue
            via = shape.getTechVia() or shape.getVia()
            outline = via.getBBox()
            dx = shape.xMin() - outline.xMin()
            dy = shape.yMin() - outline.yMin()
            enclosures = []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                enclosures.append(len(rectangles))
                rectangles.append((layer.getRoutingLevel(),
                                   (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)))
            joins.extend(zip(enclosures, enclosures[1:]))
    return rectangles, joins


def connected_areas(wire, pin_level, pin_boxes):
    # Measure on each layer from the pin's up the metal that joins the pin
    # through that layer and those below it, as it stands when the layer is
    # etched. A wire that reaches the pin only from above is left out there.
    rectangles, joins = wire_shapes(wire)
    levels = sorted({level for level, rectangle in rectangles if level >= pin_level})
    areas = {}
    for top in levels:
        members = [index for index, (level, rectangle) in enumerate(rectangles) if level <= top]
        reached = {index for index in members if rectangles[index][0] == pin_level
                   and any(touches(rectangles[index][1], box) for box in pin_boxes)}
        if not reached:
            return None
        links = {index: set() for index in members}
        for first, second in joins:
            if first in links and second in links:
                links[first].add(second)
                links[second].add(first)
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                if rectangles[first][0] == rectangles[second][0] and \
                        touches(rectangles[first][1], rectangles[second][1]):
                    links[first].add(second)
                    links[second].add(first)
        pending = list(reached)
        while pending:
            for other in links[pending.pop()] - reached:
                reached.add(other)
                pending.append(other)
        area = union_area([rectangles[index][1] for index in reached if rectangles[index][0] == top])
        if area > 0:
            areas[top] = area
    return areas


# Count routed nets. An unrouted database (an early ABSTRACT_SOURCE) gives no
# metal areas, and a routed one must have a wire on every pin's net.
routed = any(net.getWire() is not None for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND"))
if not routed:
    print(f"antenna: {database_path} has no routed net, so no ANTENNAPARTIALMETALAREA is written")

# Collect each signal pin's areas
faults = []
antennas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    direction = bterm.getIoType()
    net = bterm.getNet()
    if net is None:
        faults.append(f"pin {name} has no net")
        continue
    if direction not in ("INPUT", "OUTPUT"):
        faults.append(f"pin {name} is {direction}, and only inputs and outputs are modelled")
        continue
    others = [other.getName() for other in net.getBTerms() if other.getName() != name]
    if others:
        faults.append(f"pin {name} is joined to pin {others[0]} inside the block")
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        faults.append(f"pin {name} has no shape")
        continue
    pin_layer = boxes[0].getTechLayer()
    pin_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes
                 if box.getTechLayer() == pin_layer]

    gates = 0.0
    diffusion = 0.0
    drivers = 0
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        mterm = iterm.getMTerm()
        where = f"{iterm.getInst().getName()}/{mterm.getName()} ({master.getName()})"
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        # Count the block's own diodes on an input as its diffusion, since
        # they discharge the top's wire too
        if master.getType() == "CORE_ANTENNACELL":
            area = largest(mterm.getDiffArea())
            if area <= 0:
                faults.append(f"pin {name}: diode {where} has no ANTENNADIFFAREA")
            diffusion += area
        elif iterm.getIoType() == "INPUT":
            area = gate_area(mterm)
            if area <= 0:
                faults.append(f"pin {name}: input {where} has no ANTENNAGATEAREA")
            gates += area
        elif iterm.getIoType() == "OUTPUT":
            area = largest(mterm.getDiffArea())
            if area <= 0:
                faults.append(f"pin {name}: driver {where} has no ANTENNADIFFAREA")
            diffusion += area
            drivers += 1
        else:
            faults.append(f"pin {name}: {where} is {iterm.getIoType()}")

    if direction == "INPUT" and gates <= 0:
        faults.append(f"input pin {name} reaches no gate inside the block")
    if direction == "INPUT" and drivers:
        faults.append(f"input pin {name} is also driven inside the block")
    if direction == "OUTPUT" and drivers != 1:
        faults.append(f"output pin {name} has {drivers} drivers inside the block")

    metal = {}
    if routed:
        if net.getWire() is None:
            faults.append(f"pin {name}: net {net.getName()} has no routed wire")
        else:
            metal = connected_areas(net.getWire(), pin_layer.getRoutingLevel(), pin_boxes)
            if metal is None:
                faults.append(f"pin {name}: no wire of net {net.getName()} touches the pin")
                metal = {}
    antennas[name] = {"direction": direction, "layer": pin_layer.getName(),
                      "level": pin_layer.getRoutingLevel(), "gates": gates,
                      "diffusion": diffusion, "metal": metal}

# Stop before writing anything if a pin could not be modelled
if faults:
    for fault in faults:
        print(f"antenna: error: {fault}")
    sys.exit(f"antenna: {len(faults)} faults, {output_lef_path} not written")
if not antennas:
    sys.exit(f"antenna: {block.getName()} has no signal pin, {output_lef_path} not written")

# Insert the areas after each signal pin's USE line. The gates' sum goes on
# the pin's layer, as in the kit's SRAM abstracts. OpenROAD's check_antennas
# ignores that layer and reads no ANTENNAPARTIALMETALAREA, which is written
# for other tools.
layer_names = {layer.getRoutingLevel(): layer.getName() for layer in database.getTech().getLayers()
               if layer.getType() == "ROUTING"}
with open(plain_lef_path) as plain:
    lines = plain.readlines()
written = set()
output = []
pin = None
for line in lines:
    output.append(line)
    match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
    if match:
        pin = match.group(1)
        continue
    if pin is None or not re.match(r"\s*USE\s+SIGNAL\s*;", line):
        continue
    if pin not in antennas:
        sys.exit(f"antenna: the abstract's pin {pin} is not a signal pin of {block.getName()}")
    values = antennas[pin]
    for level, area in sorted(values["metal"].items()):
        output.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer_names[level]} ;\n")
    if values["diffusion"] > 0:
        output.append(f"    ANTENNADIFFAREA {values['diffusion']:.4f} LAYER {values['layer']} ;\n")
    if values["gates"] > 0:
        output.append("    ANTENNAMODEL OXIDE1 ;\n")
        output.append(f"      ANTENNAGATEAREA {values['gates']:.4f} LAYER {values['layer']} ;\n")
    written.add(pin)
    pin = None

missing = sorted(set(antennas) - written)
if missing:
    sys.exit(f"antenna: {len(missing)} pins such as {missing[0]} are not in {plain_lef_path}")

# Replace the output only once every pin is written
temporary = output_lef_path + ".tmp"
with open(temporary, "w") as lef:
    lef.writelines(output)
os.replace(temporary, output_lef_path)

# Report the range of each figure
inputs = [values for values in antennas.values() if values["direction"] == "INPUT"]
outputs = [values for values in antennas.values() if values["direction"] == "OUTPUT"]
if inputs:
    gates = [values["gates"] for values in inputs]
    diodes = sum(1 for values in inputs if values["diffusion"] > 0)
    print(f"antenna: {len(inputs)} inputs, gate area {min(gates):.4f} to {max(gates):.4f} um2, {diodes} with diodes")
if outputs:
    drivers = [values["diffusion"] for values in outputs]
    print(f"antenna: {len(outputs)} outputs, diffusion area {min(drivers):.4f} to {max(drivers):.4f} um2")
if routed and inputs:
    ratio, name = max((values["metal"].get(values["level"], 0.0) / values["gates"], name)
                      for name, values in antennas.items() if values["direction"] == "INPUT")
    print(f"antenna: largest ratio of an input's own metal on its pin layer to its gates, {ratio:.1f} ({name})")
print(f"antenna: wrote {output_lef_path}")
