import os
import re
import sys

import odb

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
HALO_UM = 2.0
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.02
ROW_TOLERANCE_UM = 2.0
SPINE_TOLERANCE = 0.10
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
BANK = "fakeram_256x64"
BEAT_BUFFER = "fakeregfile_128x64"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TEST_PINS = {"test_mode", "scan_en", "bist_start", "bist_done", "bist_fail"}

results = []


def record(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")


def finish(code):
    sys.stdout.flush()
    os._exit(code)


def stop(text):
    print(f"FAIL  {text}")
    print("FLOORPLAN CHECK FAILED")
    finish(2)


def read_settings(path):
    settings = {}
    assignment = re.compile(r"^\s*(?:export\s+|override\s+)*([A-Z_][A-Z0-9_]*)\s*([?:]?=)\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0]
            match = assignment.match(line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value
    return settings


def side_of(box, die):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMax() >= die.xMax():
        return "east"
    if box.xMin() <= die.xMin():
        return "west"
    return "inside"


def expected_side(name):
    if name.startswith("lan_") or name in ("clk", "rst_n"):
        return "north"
    if name.startswith("wan_"):
        return "south"
    if name.startswith(("ctl_", "scan_in", "scan_out")) or name in TEST_PINS:
        return "east"
    return None


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_filler(master):
    kind = master.getType()
    if kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return True
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


if len(sys.argv) != 3:
    stop("usage: openroad -python scripts/check_floorplan.py DATABASE FLOW_CONFIG")
database_path, config_path = sys.argv[1:]
for path in (database_path, config_path):
    if not os.path.isfile(path):
        stop(f"inputs: {path} does not exist")

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    stop(f"inputs: {database_path} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
print(f"database {database_path}: {len(cells)} cells, {len(macros)} macros")

# placement status
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
if unplaced:
    stop(f"placed: {len(unplaced)} instances are not placed, for example {unplaced[0]}")

# outline
width = die.dx() / dbu
height = die.dy() / dbu
ratio = width / height
record("aspect", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
       f"outline {width:.2f} x {height:.2f} um is {ratio:.3f}:1, target {ASPECT_RATIO:.0f}:1 within {ASPECT_TOLERANCE:.0%}")

# utilization
if core.dx() <= 0 or core.dy() <= 0:
    stop("utilization: the database has no core area")
flops = [inst for inst in cells if inst.getMaster().getName().startswith("DFF")]
cell_area = sum(area_um2(inst.getMaster(), dbu) for inst in cells)
if SCAN_FLOP not in masters:
    stop(f"utilization: {SCAN_FLOP} is not in the database's libraries")
scan_flop_area = area_um2(masters[SCAN_FLOP], dbu)
scan_area = sum(scan_flop_area - area_um2(inst.getMaster(), dbu) for inst in flops)
macro_area = sum(area_um2(inst.getMaster(), dbu) for inst in macros)
core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100 * (cell_area + scan_area + macro_area) / core_area
record("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
       f"{utilization:.1f}% of {core_area:.0f} um2 ({cell_area:.0f} um2 of cells, {scan_area:+.0f} um2 for "
       f"{len(flops)} plain flops counted as {SCAN_FLOP}, {macro_area:.0f} um2 of macros), "
       f"target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points")

# macro keep-outs
halo = round(HALO_UM * dbu)
intrusions = []
for macro in macros:
    box = macro.getBBox()
    for inst in cells:
        cell = inst.getBBox()
        if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
            intrusions.append(f"{inst.getName()} at {macro.getName()}")
record("keepout", not intrusions,
       f"{len(intrusions)} cells within {HALO_UM} um of a macro" + (f", for example {intrusions[0]}" if intrusions else ""))

# pin sides
misplaced = []
pin_count = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pin_count += 1
    wanted = expected_side(name)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    sides = {side_of(box, die) for box in boxes}
    if wanted is None:
        misplaced.append(f"{name} has no side in the floorplan")
    elif not boxes:
        misplaced.append(f"{name} is not placed")
    elif sides != {wanted}:
        misplaced.append(f"{name} on {'/'.join(sorted(sides))}, not {wanted}")
record("pins", not misplaced,
       f"{len(misplaced)} of {pin_count} pins off their edge" + (f", for example {misplaced[0]}" if misplaced else ""))

# macro row and orientation
banks = {}
for inst in macros:
    if inst.getMaster().getName() == BANK:
        index = re.search(r"\[(\d+)\]", inst.getName().replace("\\", ""))
        if index:
            banks[int(index.group(1))] = inst
buffers = [inst for inst in macros if inst.getMaster().getName() == BEAT_BUFFER]
record("macros", sorted(banks) == list(range(8)) and len(buffers) == 2 and len(macros) == 10,
       f"banks {sorted(banks)}, {len(buffers)} beat buffers, {len(macros)} macros in all; 8 banks (0 to 7) and 2 beat buffers expected")

wrong = [f"{banks[index].getName()} is {banks[index].getOrient()}"
         for index in banks if banks[index].getOrient() != ("MY" if index < 4 else "R0")]
record("orientation", not wrong,
       f"{len(wrong)} banks not MY west of the spine and R0 east of it" + (f", for example {wrong[0]}" if wrong else ""))

west = [banks[index].getBBox() for index in banks if index < 4]
east = [banks[index].getBBox() for index in banks if index >= 4]
if west and east:
    west_edge = max(box.xMax() for box in west)
    east_edge = min(box.xMin() for box in east)
    spine = (west_edge + east_edge) / 2
    middle = (core.xMin() + core.xMax()) / 2
    record("spine", west_edge < east_edge and abs(spine - middle) <= SPINE_TOLERANCE * core.dx(),
           f"banks 0 to 3 end at x = {west_edge / dbu:.2f} um and banks 4 to 7 begin at {east_edge / dbu:.2f} um, "
           f"spine {(spine - middle) / dbu:+.2f} um from the middle of the core (at most {SPINE_TOLERANCE:.0%} of its width)")
else:
    record("spine", False, "no banks on one side or both")

middle_y = (core.yMin() + core.yMax()) / 2
tolerance = ROW_TOLERANCE_UM * dbu
off_row = [f"{inst.getName()} centre {((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 - middle_y) / dbu:+.2f} um"
           for inst in macros
           if abs((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 - middle_y) > tolerance]
record("row", bool(macros) and not off_row,
       f"{len(off_row)} of {len(macros)} macros off the middle line of the core by more than {ROW_TOLERANCE_UM} um"
       + (f", for example {off_row[0]}" if off_row else ""))

# macro legality
site = block.getRows()[0].getSite() if block.getRows() else None
illegal = []
for inst in macros:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        illegal.append(f"{inst.getName()} outside the core")
    if site is not None and ((box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight()):
        illegal.append(f"{inst.getName()} off the placement grid")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        illegal.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a = macros[first].getBBox()
        b = macros[second].getBBox()
        if a.xMax() > b.xMin() and b.xMax() > a.xMin() and a.yMax() > b.yMin() and b.yMax() > a.yMin():
            illegal.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
record("legal", bool(macros) and not illegal,
       f"{len(illegal)} macro faults" + (f", for example {illegal[0]}" if illegal else " (inside the core, on the site grid, fixed, no overlap)"))

# supply connections
unconnected = []
for inst in instances:
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != iterm.getSigType():
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
unwired = [net.getName() for net in supply_nets if not net.getSWires()]
record("supply", bool(supply_nets) and not unconnected and not unwired,
       f"{len(unconnected)} supply pins off their net, {len(unwired)} of {len(supply_nets)} supply nets without a grid"
       + (f", for example {(unconnected + unwired)[0]}" if unconnected or unwired else ""))

# routing layers
settings = read_settings(config_path)
layer_errors = []
for name, allowed in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS), ("MAX_ROUTING_LAYER", ["M7"])):
    value = settings.get(name)
    if value is None:
        layer_errors.append(f"{name} is not set in {config_path}")
    elif value not in allowed:
        layer_errors.append(f"{name} = {value}, expected {' or '.join(allowed)}")
for name in ("MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
    value = settings.get(name)
    if value is not None and value not in SIGNAL_LAYERS:
        layer_errors.append(f"{name} = {value}, outside M1 to M7")
record("layers", not layer_errors,
       "; ".join(layer_errors) if layer_errors else
       f"signals route on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")

# scan flops
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
record("scan", not flops and bool(scan_flops),
       f"{len(scan_flops)} scan flops, {len(flops)} plain flops left"
       + (f", for example {flops[0].getName()} ({flops[0].getMaster().getName()})" if flops else ""))
print("note  chains: scan chain order and length are not checked here")

if all(results):
    print("FLOORPLAN CHECK PASSED")
    finish(0)
print(f"FLOORPLAN CHECK FAILED: {results.count(False)} of {len(results)} checks")
finish(1)
