# ==============================================================
# floorplan.py  Outline, macro positions and M7 channels
# ==============================================================
#
# Run with openroad -python. The outline step reads the netlist that
# placement starts from (pimc_start.odb, written by start_netlist.tcl); the
# macro step reads the initialized floorplan. Each writes a
# Tcl file that the flow hooks source.

import argparse
import json
import math
import os
import re
import sys

import odb

# ==============================================================
# Grids
# ==============================================================

SITE_WIDTH   = 0.054   # asap7sc7p5t site
ROW_HEIGHT   = 0.270
M4_PITCH     = 0.048   # macro pins are on M4 along one edge
OUTLINE_STEP = 2.160   # common multiple of the row and M4 pitches
M7_PITCH     = 0.064
M7_OFFSET    = 0.016
CORE_MARGIN  = 2.160

# ==============================================================
# Macros by wrapper instance, in placement order
# ==============================================================

# wrapper: (master, orientation, role)
# MY turns the pin edge east, R0 leaves it west.
MACROS = {
    "u_acc_ram0": ("fakeram7_256x256", "MY", "accumulator, west of the channel"),
    "u_acc_ram1": ("fakeram7_256x256", "MY", "accumulator, west of the channel"),
    "u_acc_ram2": ("fakeram7_256x256", "R0", "accumulator, east of the channel"),
    "u_acc_ram3": ("fakeram7_256x256", "R0", "accumulator, east of the channel"),
    "u_wgt_ram0": ("fakeram7_2048x39", "MY", "weights, west of the apply channel"),
    "u_wgt_ram1": ("fakeram7_2048x39", "R0", "weights, east of the apply channel"),
    "u_repl_ram": ("fakeram_256x128",  "R0", "replica, by the descriptor pins"),
    "u_mask_ram": ("fakeram7_256x32",  "R0", "mask, by the descriptor pins"),
}

EDGE_CLEARANCE = 14.0   # a macro is flush with a core edge or this far from it

# Stacked macros keep a gap between their facing edges. The lowest and
# highest signal pins lie on M4 close to those edges, and each macro's M4
# obstruction covers it whole, so it counts as wide metal: a wire at a pin
# must keep the wide-metal spacing from the neighbour's obstruction, and
# one more M4 pitch leaves room for the enclosure of the access via.
M4_WIDE_SPACING = 0.072  # SPACINGTABLE of M4, widths above 0.025 um


def pin_edge_offset(master, dbu):
    """Smallest distance of a signal pin shape on M4 from the bottom or top edge"""
    height = master.getHeight()
    nearest = None
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != "M4":
                    continue
                offset = min(box.yMin(), height - box.yMax())
                nearest = offset if nearest is None else min(nearest, offset)
    if nearest is None:
        fail(f"{master.getName()}: no signal pin on M4")
    return nearest / dbu


def stack_gap(master, dbu):
    """Gap between two stacked copies of a master, on the M4 pitch"""
    need = max(0.0, M4_WIDE_SPACING - pin_edge_offset(master, dbu)) + M4_PITCH
    return snap_up(need, M4_PITCH)


def fail(message):
    print(f"[ERROR PIMC-FP] {message}", file=sys.stderr)
    sys.exit(1)


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def read_block(path):
    if not os.path.exists(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()


def find_macros(block):
    """Macro instance of each wrapper, found by name; exactly one each."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        for wrapper in MACROS:
            if re.search(rf"(^|[./]){wrapper}[./]", name):
                found.setdefault(wrapper, []).append(inst)
    for wrapper, (master, _, _) in MACROS.items():
        insts = found.get(wrapper, [])
        if len(insts) != 1:
            fail(f"{wrapper}: {len(insts)} macro instances, expected one")
        if insts[0].getMaster().getName() != master:
            fail(f"{wrapper}: master {insts[0].getMaster().getName()}, expected {master}")
    return {wrapper: insts[0] for wrapper, insts in found.items()}


# ==============================================================
# Outline
# ==============================================================

def outline(args):
    db, block = read_block(args.odb)
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    find_macros(block)

    core_area = (cell_area + macro_area) / args.utilization
    width = snap_up(math.sqrt(core_area / args.aspect), SITE_WIDTH)
    height = snap_up(width * args.aspect, OUTLINE_STEP)

    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    die = (0.0, 0.0, width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
    utilization = (cell_area + macro_area) / (width * height)

    with open(args.tcl, "w") as out:
        out.write("# outline from the netlist that placement starts from\n")
        out.write(f"# cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
                  f"utilization {utilization:.4f}\n")
        out.write("set ::env(DIE_AREA)  {%.3f %.3f %.3f %.3f}\n" % die)
        out.write("set ::env(CORE_AREA) {%.3f %.3f %.3f %.3f}\n" % core)
    print(f"outline: core {width:.3f} x {height:.3f} um, cells {cell_area:.1f} um2, "
          f"macros {macro_area:.1f} um2, utilization {utilization:.4f}")


# ==============================================================
# Macro positions
# ==============================================================

def macro_plan(args):
    db, block = read_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    left, bottom = core.xMin() / dbu, core.yMin() / dbu
    right, top = core.xMax() / dbu, core.yMax() / dbu
    width = right - left

    macros = find_macros(block)
    size = {w: (i.getMaster().getWidth() / dbu, i.getMaster().getHeight() / dbu)
            for w, i in macros.items()}
    acc_w, acc_h = size["u_acc_ram0"]
    wgt_w, wgt_h = size["u_wgt_ram0"]
    repl_w, repl_h = size["u_repl_ram"]
    mask_w, mask_h = size["u_mask_ram"]

    # Columns west to east: accumulator pair, accumulation channel,
    # accumulator pair, weight bank, apply channel, weight bank, output stage.
    # The free width is shared as in the floorplan sketch (40, 4, 35 and 15 um).
    # The output stage keeps at least the edge clearance plus a margin.
    free = width - 2 * acc_w - 2 * wgt_w
    if free < 60.0:
        fail(f"core width {width:.1f} um leaves {free:.1f} um between the macro columns")
    output_stage = max(free * 15.0 / 94.0, EDGE_CLEARANCE + 2.0)
    inner = free - output_stage
    acc_channel = inner * 40.0 / 79.0
    wgt_gap = inner * 4.0 / 79.0
    apply_channel = inner * 35.0 / 79.0

    x_acc_west = left
    x_acc_east = snap_near(x_acc_west + acc_w + acc_channel, SITE_WIDTH)
    x_wgt_west = snap_near(x_acc_east + acc_w + wgt_gap, SITE_WIDTH)
    x_wgt_east = snap_near(x_wgt_west + wgt_w + apply_channel, SITE_WIDTH)

    # Accumulators stacked from the north edge, weight banks from the south
    acc_gap = stack_gap(macros["u_acc_ram0"].getMaster(), dbu)
    y_acc_upper = snap_down(top - acc_h, M4_PITCH)
    y_acc_lower = snap_down(y_acc_upper - acc_gap - acc_h, M4_PITCH)
    y_wgt = bottom

    # Replica and mask sit by the descriptor pins, north, east of the
    # accumulators, with room for their west pins
    x_repl = snap_near(x_acc_east + acc_w + EDGE_CLEARANCE, SITE_WIDTH)
    x_mask = snap_near(x_repl + repl_w + EDGE_CLEARANCE, SITE_WIDTH)
    y_repl = snap_down(top - repl_h, M4_PITCH)
    y_mask = snap_down(top - mask_h, M4_PITCH)

    places = {
        "u_acc_ram0": (x_acc_west, y_acc_upper),
        "u_acc_ram1": (x_acc_west, y_acc_lower),
        "u_acc_ram2": (x_acc_east, y_acc_upper),
        "u_acc_ram3": (x_acc_east, y_acc_lower),
        "u_wgt_ram0": (x_wgt_west, y_wgt),
        "u_wgt_ram1": (x_wgt_east, y_wgt),
        "u_repl_ram": (x_repl, y_repl),
        "u_mask_ram": (x_mask, y_mask),
    }

    # Every macro flush with a core edge or clear of it
    for wrapper, (x, y) in places.items():
        w, h = size[wrapper]
        for gap, edge in ((x - left, "west"), (right - x - w, "east"),
                          (y - bottom, "south"), (top - y - h, "north")):
            if gap < -1e-6:
                fail(f"{wrapper} lies {-gap:.3f} um beyond the {edge} core edge")
            if 1e-6 < gap < EDGE_CLEARANCE:
                fail(f"{wrapper} is {gap:.3f} um from the {edge} core edge")
    if y_acc_lower < y_wgt + wgt_h and x_acc_east + acc_w > x_wgt_west:
        fail("the lower east accumulator overlaps the west weight bank")
    for wrapper in ("u_repl_ram", "u_mask_ram"):
        x, y = places[wrapper]
        w, _ = size[wrapper]
        columns = ((x_wgt_west, x_wgt_west + wgt_w), (x_wgt_east, x_wgt_east + wgt_w))
        if any(x < x2 and x + w > x1 for x1, x2 in columns) and y < y_wgt + wgt_h:
            fail(f"{wrapper} does not clear the weight banks: the core is "
                 f"{top - bottom:.1f} um tall, this arrangement needs "
                 f"{wgt_h + repl_h:.1f} um")

    # M7 channels over the accumulator pairs and the east weight bank. Each
    # holds a whole number of tracks, rounded up, so that together they hold
    # at least one third of the core's tracks.
    first_track = math.ceil((left - M7_OFFSET) / M7_PITCH - 1e-9)
    last_track = math.floor((right - M7_OFFSET) / M7_PITCH + 1e-9)
    core_tracks = last_track - first_track + 1
    reserved = -(-core_tracks // 3)
    per_channel = math.ceil(reserved / 3)
    channels = []
    for wrapper in ("u_acc_ram0", "u_acc_ram2", "u_wgt_ram1"):
        x, _ = places[wrapper]
        centre = x + size[wrapper][0] / 2
        start = round((centre - M7_OFFSET) / M7_PITCH - per_channel / 2)
        start = max(first_track, min(start, last_track - per_channel + 1))
        x1 = M7_OFFSET + start * M7_PITCH - M7_PITCH / 2
        x2 = x1 + per_channel * M7_PITCH
        channels.append((wrapper, start, x1, x2))

    with open(args.tcl, "w") as out:
        out.write("# macro positions and M7 channels from the data flow\n")
        out.write(f"# core {width:.3f} um wide; accumulation channel {acc_channel:.1f} um, "
                  f"apply channel {apply_channel:.1f} um; accumulator pairs {acc_gap:.3f} um apart\n")
        out.write("set block [ord::get_db_block]\n")
        for wrapper, (x, y) in places.items():
            inst = macros[wrapper]
            orient = MACROS[wrapper][1]
            out.write(f"# {wrapper}: {MACROS[wrapper][2]}\n")
            out.write(f"place_macro -macro_name {{{inst.getName()}}} "
                      f"-location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact\n")
        out.write("\n# M7 channels reserved for the top level, "
                  f"{per_channel} tracks each, {3 * per_channel} of {core_tracks}\n")
        out.write("set m7 [[[ord::get_db] getTech] findLayer M7]\n")
        for wrapper, start, x1, x2 in channels:
            out.write(f"# over {wrapper}, tracks {start} to {start + per_channel - 1}\n")
            out.write("odb::dbObstruction_create $block $m7 %d %d %d %d\n" % (
                round(x1 * dbu), die.yMin(), round(x2 * dbu), die.yMax()))

    plan = {
        "core_um": [left, bottom, right, top],
        "macros": {w: {"instance": macros[w].getName(), "location": places[w],
                       "orientation": MACROS[w][1]} for w in places},
        "m7_channels": [{"over": w, "first_track": s, "tracks": per_channel,
                         "x_um": [x1, x2]} for w, s, x1, x2 in channels],
        "m7_core_tracks": core_tracks,
        "stack_gap_um": acc_gap,
    }
    with open(os.path.splitext(args.tcl)[0] + ".json", "w") as out:
        json.dump(plan, out, indent=2)
    print(f"macros placed; M7 channels {3 * per_channel} of {core_tracks} tracks")


def main():
    parser = argparse.ArgumentParser(description="pimc floorplan")
    parser.add_argument("step", choices=["outline", "macros"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--utilization", type=float,
                        default=float(os.environ.get("PIMC_UTILIZATION", "0.53")))
    parser.add_argument("--aspect", type=float,
                        default=float(os.environ.get("PIMC_ASPECT", "1.3")))
    args = parser.parse_args()
    if args.step == "outline":
        outline(args)
    else:
        macro_plan(args)


main()
