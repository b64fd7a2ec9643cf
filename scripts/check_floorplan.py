# ==============================================================
# check_floorplan.py  Floorplan and scan targets on the placed design
# ==============================================================
#
# Run with openroad -python (or $PYTHON_EXE with the odb module):
#   openroad -python -no_init -exit scripts/check_floorplan.py -- \
#       --results build/pimc/base/results/asap7/pimc/base --config flow/config.mk
# Exits 1 on any miss and on any input that can't be read.

import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    print("FAIL no odb module: run under openroad -python")
    sys.exit(1)

# ==============================================================
# Targets of the specification
# ==============================================================

UTILIZATION      = 0.53
UTILIZATION_TOL  = 0.01
ASPECT           = 1.3
ASPECT_TOL       = 0.02
EDGE_CLEARANCE   = 14.0
MACRO_ORIENTS    = {"R0", "MY"}
M7_PITCH_NM      = 64
TOP_SIGNAL_LAYER = "M7"

PIN_SIDES = {
    "in_*": "west", "out_*": "east",
    "desc_*": "north", "ring_*": "north", "clk_ring": "north", "rst_ring_n": "north",
    "clk": "south", "rst_n": "south", "test_mode": "south", "scan_*": "south",
}

MACROS = {
    "u_acc_ram0": "fakeram7_256x256", "u_acc_ram1": "fakeram7_256x256",
    "u_acc_ram2": "fakeram7_256x256", "u_acc_ram3": "fakeram7_256x256",
    "u_wgt_ram0": "fakeram7_2048x39", "u_wgt_ram1": "fakeram7_2048x39",
    "u_mask_ram": "fakeram7_256x32",  "u_repl_ram": "fakeram_256x128",
}

SCAN_CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "clk_ring"}

misses = []
notes = []


def miss(message):
    misses.append(message)


def fatal(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ==============================================================
# Inputs
# ==============================================================

def read_config(path):
    """Exported settings of a make fragment, continuation lines joined."""
    if not os.path.exists(path):
        fatal(f"no flow configuration {path}")
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).split("#")[0].strip()
    return settings


def read_block(path):
    if not os.path.exists(path):
        fatal(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fatal(f"{path} holds no block")
    return db, db.getChip().getBlock()


def setting(settings, name):
    if name not in settings:
        fatal(f"flow configuration sets no {name}")
    return settings[name]


# ==============================================================
# Flow settings
# ==============================================================

def check_settings(settings):
    sides = {}
    for entry in setting(settings, "PIN_SIDES").split():
        pattern, _, side = entry.partition(":")
        sides[pattern] = side
    for pattern, side in PIN_SIDES.items():
        if sides.get(pattern) != side:
            miss(f"settings: {pattern} pins on {sides.get(pattern)}, specified {side}")
    for pattern in sides:
        if pattern not in PIN_SIDES:
            miss(f"settings: pin group {pattern} is not in the specification")

    layers = [f"M{n}" for n in range(1, 10)]
    top = setting(settings, "MAX_ROUTING_LAYER")
    bottom = setting(settings, "MIN_ROUTING_LAYER")
    if top != TOP_SIGNAL_LAYER:
        miss(f"settings: signals routed up to {top}, specified {TOP_SIGNAL_LAYER}")
    if bottom not in layers or layers.index(bottom) > layers.index(TOP_SIGNAL_LAYER):
        miss(f"settings: lowest signal layer {bottom}")

    if abs(float(setting(settings, "PIMC_UTILIZATION")) - UTILIZATION) > 1e-6:
        miss(f"settings: starting utilization {settings['PIMC_UTILIZATION']}, specified {UTILIZATION}")
    if abs(float(setting(settings, "PIMC_ASPECT")) - ASPECT) > 1e-6:
        miss(f"settings: aspect {settings['PIMC_ASPECT']}, specified {ASPECT}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(setting(settings, name)) <= 0:
            miss(f"settings: {name} gives no keep-out")
    corners = setting(settings, "CORNERS").split()
    if "slow" not in corners or "fast" not in corners:
        miss(f"settings: corners {corners}, need slow and fast")


# ==============================================================
# Outline and macros
# ==============================================================

def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for wrapper in MACROS:
            if re.search(rf"(^|[./]){wrapper}[./]", inst.getName()):
                found.setdefault(wrapper, []).append(inst)
    result = {}
    for wrapper, master in MACROS.items():
        insts = found.get(wrapper, [])
        if len(insts) != 1:
            miss(f"macros: {wrapper} has {len(insts)} macro instances")
            continue
        if insts[0].getMaster().getName() != master:
            miss(f"macros: {wrapper} is a {insts[0].getMaster().getName()}, specified {master}")
        result[wrapper] = insts[0]
    return result


def check_outline(block, start_block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    if abs(height / width - ASPECT) > ASPECT_TOL:
        miss(f"outline: {width:.2f} x {height:.2f} um is {height / width:.3f}:1, specified {ASPECT}:1")

    area = 0.0
    for inst in start_block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / dbu / dbu
    start = area / (width * height)
    if abs(start - UTILIZATION) > UTILIZATION_TOL:
        miss(f"outline: starting utilization {start:.3f}, specified {UTILIZATION}")
    notes.append(f"core {width:.2f} x {height:.2f} um, starting utilization {start:.4f}")


M4_WIDE_SPACING = 0.072   # M4 spacing to metal wider than 0.025 um
M4_PITCH        = 0.048


def stack_need(master, dbu):
    """Gap that a master's M4 pins need from a stacked neighbour's edge"""
    height = master.getHeight()
    nearest = None
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "M4":
                    offset = min(box.yMin(), height - box.yMax()) / dbu
                    nearest = offset if nearest is None else min(nearest, offset)
    if nearest is None:
        miss(f"macros: {master.getName()} has no signal pin on M4")
        return 0.0
    return max(0.0, M4_WIDE_SPACING - nearest) + M4_PITCH


def check_macros(block, settings, legalized):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getTech().getManufacturingGrid() or 1
    core = block.getCoreArea()
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X")) * dbu
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y")) * dbu
    macros = find_macros(block)
    boxes = {}
    for wrapper, inst in macros.items():
        box = inst.getBBox()
        orient = inst.getOrient()
        boxes[wrapper] = box
        if orient not in MACRO_ORIENTS:
            miss(f"macros: {wrapper} orientation {orient}, allowed {sorted(MACRO_ORIENTS)}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"macros: {wrapper} is {inst.getPlacementStatus()}, not fixed")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            miss(f"macros: {wrapper} at ({x / dbu}, {y / dbu}) is off the manufacturing grid")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            miss(f"macros: {wrapper} lies outside the core")
        gaps = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}
        for edge, gap in gaps.items():
            if 0 < gap < EDGE_CLEARANCE * dbu:
                miss(f"macros: {wrapper} is {gap / dbu:.3f} um from the {edge} core edge")
        # The pin edge (west in R0, east in MY) faces the logic, never a core edge
        pin_edge = "west" if orient == "R0" else "east"
        if gaps[pin_edge] == 0:
            miss(f"macros: {wrapper} turns its pins to the {pin_edge} core edge")

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                miss(f"macros: {first} overlaps {second}")
            elif a.xMin() < b.xMax() and b.xMin() < a.xMax():
                # Stacked macros: the wire at a pin next to the facing edges
                # keeps M4's wide-metal spacing from the other obstruction
                lower, upper = (a, b) if a.yMin() < b.yMin() else (b, a)
                gap = (upper.yMin() - lower.yMax()) / dbu
                need = max(stack_need(macros[first].getMaster(), dbu),
                           stack_need(macros[second].getMaster(), dbu))
                if gap < need - 1e-6:
                    miss(f"macros: {first} and {second} are {gap:.3f} um apart, "
                         f"their pins need {need:.3f} um")

    # Keep-outs: no row and no cell within the halo of a macro
    keepouts = [(w, b.xMin() - halo_x + 1, b.yMin() - halo_y + 1, b.xMax() + halo_x - 1,
                 b.yMax() + halo_y - 1) for w, b in boxes.items()]
    for row in block.getRows():
        r = row.getBBox()
        for wrapper, x1, y1, x2, y2 in keepouts:
            if r.xMin() < x2 and x1 < r.xMax() and r.yMin() < y2 and y1 < r.yMax():
                miss(f"keep-out: row {row.getName()} enters the halo of {wrapper}")
                break
    if not legalized:
        notes.append("cells are not legalized yet: keep-outs judged on the rows")
        return boxes
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        c = inst.getBBox()
        for wrapper, x1, y1, x2, y2 in keepouts:
            if c.xMin() < x2 and x1 < c.xMax() and c.yMin() < y2 and y1 < c.yMax():
                miss(f"keep-out: {inst.getName()} lies in the halo of {wrapper}")
                break
    return boxes


# ==============================================================
# Pins
# ==============================================================

def check_pins(block, settings):
    die = block.getDieArea()
    sides = dict(entry.split(":") for entry in setting(settings, "PIN_SIDES").split())
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        pattern = next((p for p in sides if fnmatch.fnmatchcase(base, p)), None)
        if pattern is None:
            miss(f"pins: {name} has no edge in the settings")
            continue
        box = bterm.getBBox()
        if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED") or box is None:
            miss(f"pins: {name} is not placed")
            continue
        distance = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                    "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        edge = min(distance, key=distance.get)
        if edge != sides[pattern]:
            miss(f"pins: {name} is on the {edge} edge, settings say {sides[pattern]}")
        specified = next((s for p, s in PIN_SIDES.items() if fnmatch.fnmatchcase(base, p)), None)
        if specified is None:
            miss(f"pins: {name} has no specified edge")
        elif edge != specified:
            miss(f"pins: {name} is on the {edge} edge, specified {specified}")


# ==============================================================
# M7 channels and signal layers
# ==============================================================

def check_channels(block):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getTech()
    m7 = tech.findLayer("M7")
    core = block.getCoreArea()
    channels = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
            channels.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    if len(channels) != 3:
        miss(f"M7: {len(channels)} channels, planned 3")
    pitch = M7_PITCH_NM * dbu // 1000
    grid = block.findTrackGrid(m7)
    if grid is None:
        fatal("no M7 track grid")
    tracks = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
    reserved = 0
    for x1, x2, y1, y2 in channels:
        if (x2 - x1) % pitch:
            miss(f"M7: channel at {x1 / dbu:.3f} um is {(x2 - x1) / dbu:.3f} um, not whole tracks")
        if y1 > core.yMin() or y2 < core.yMax():
            miss(f"M7: channel at {x1 / dbu:.3f} um does not span the core")
        reserved += sum(1 for x in tracks if x1 < x < x2)
    if 3 * reserved < len(tracks):
        miss(f"M7: channels hold {reserved} of {len(tracks)} core tracks, less than a third")
    notes.append(f"M7 channels hold {reserved} of {len(tracks)} core tracks")

    # Nothing of the block's own on M7 inside the channels
    top_index = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [box.getTechLayer()]
                if not any(layer is not None and layer.getName() == "M7" for layer in layers):
                    continue
                for x1, x2, y1, y2 in channels:
                    if box.xMin() < x2 and box.xMax() > x1:
                        miss(f"M7: supply shape of {net.getName()} in the channel at {x1 / dbu:.3f} um")
        # Signal nets carry no special wiring above the top signal layer
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_index:
                    miss(f"layers: signal net {net.getName()} has a shape on {layer.getName()}")


# ==============================================================
# Scan chains
# ==============================================================

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return ""
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            iterm = inst.findITerm("A")
        else:
            return ""
    return ""


def through_buffers(net, limit=16):
    """Loads of a net, looking through buffers and inverters."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master) and limit > 0:
            out = inst.findITerm("Y")
            if out is not None and out.getNet() is not None:
                loads.extend(through_buffers(out.getNet(), limit - 1))
                continue
        loads.append(iterm)
    for bterm in net.getBTerms():
        loads.append(bterm)
    return loads


def check_scan(block):
    ports = {b.getName(): b for b in block.getBTerms()}
    for name in ["scan_en", "test_mode"] + [f"scan_in[{i}]" for i in SCAN_CHAINS] + \
            [f"scan_out[{i}]" for i in SCAN_CHAINS]:
        if name not in ports:
            miss(f"scan: port {name} missing")
    if misses and any(m.startswith("scan: port") for m in misses):
        return

    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    if not scan_flops:
        miss("scan: no scan flops")
        return
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF[HL]QN?x", inst.getMaster().getName())]
    if plain:
        miss(f"scan: {len(plain)} flops left without scan, e.g. {plain[0]}")

    enable_loads = {(l.getInst().getName(), l.getMTerm().getName())
                    for l in through_buffers(ports["scan_en"].getNet())
                    if isinstance(l, odb.dbITerm)} if ports["scan_en"].getNet() else set()
    for name, inst in scan_flops.items():
        if (name, "SE") not in enable_loads:
            miss(f"scan: {name} SE is not on scan_en")
            break
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG") and (inst.getName(), "SE") not in enable_loads:
            miss(f"scan: clock gate {inst.getName()} SE is not on scan_en")

    visited = set()
    for index, clock in SCAN_CHAINS.items():
        net = ports[f"scan_in[{index}]"].getNet()
        if net is None:
            miss(f"scan: scan_in[{index}] is unconnected")
            continue
        length = 0
        last = None
        while True:
            loads = [l for l in through_buffers(net)
                     if isinstance(l, odb.dbITerm) and l.getMTerm().getName() == "SI"
                     and l.getInst().getName() in scan_flops]
            ends = [l for l in through_buffers(net) if isinstance(l, odb.dbBTerm)
                    and l.getName().startswith("scan_out")]
            if ends:
                if ends[0].getName() != f"scan_out[{index}]":
                    miss(f"scan: chain {index} ends on {ends[0].getName()}")
                break
            if len(loads) != 1:
                miss(f"scan: chain {index} breaks after {length} flops ({len(loads)} next stages)")
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                miss(f"scan: chain {index} revisits {inst.getName()}")
                break
            visited.add(inst.getName())
            root = clock_root(inst.findITerm("CLK"))
            if root != clock:
                miss(f"scan: chain {index} holds {inst.getName()} on {root}, chain clock {clock}")
                break
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                miss(f"scan: chain {index} stops at {inst.getName()}, QN unconnected")
                break
        if last is not None and "sync_stage1" in last.getName():
            miss(f"scan: chain {index} ends on a synchronizer's first stage {last.getName()}")
        notes.append(f"chain {index} on {clock}: {length} flops")
    if len(visited) != len(scan_flops):
        miss(f"scan: chains hold {len(visited)} of {len(scan_flops)} scan flops")


# ==============================================================
# Main
# ==============================================================

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets")
    parser.add_argument("--results", help="folder holding pimc_start.odb and the placed database")
    parser.add_argument("--placed", default="3_3_place_gp.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--legalized", action="store_true",
                        help="the database is detail placed: judge every cell against the keep-outs")
    parser.add_argument("--macros-only", action="store_true",
                        help="judge only the macros' placement, orientation and keep-outs")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
    results = args.results or os.environ.get("RESULTS_DIR")
    if not results:
        fatal("no results folder (--results or RESULTS_DIR)")

    settings = read_config(args.config)
    _, block = read_block(os.path.join(results, args.placed))
    if args.macros_only:
        check_macros(block, settings, args.legalized)
        subject = "macro placement"
    else:
        check_settings(settings)
        # The netlist that placement starts from: the synthesized one less
        # the synthesis buffers and dead logic that the floorplan step deletes
        _, start_block = read_block(os.path.join(results, "pimc_start.odb"))
        check_outline(block, start_block, settings)
        check_macros(block, settings, args.legalized)
        check_pins(block, settings)
        check_channels(block)
        check_scan(block)
        subject = "floorplan and scan targets"

    for note in notes:
        print(f"note: {note}")
    # The first twenty misses of each kind are printed, the rest counted
    shown = {}
    for message in misses:
        kind = message.split(":")[0]
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 20:
            print(f"MISS {message}")
    for kind, count in shown.items():
        if count > 20:
            print(f"MISS {kind}: {count - 20} more")
    if misses:
        print(f"FAIL {subject}: {len(misses)} misses")
        sys.exit(1)
    print(f"PASS {subject}")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL the check could not run: {error!r}")
    sys.exit(1)
