# openroad -python -exit scripts/checks/check_floorplan.py --level hru_lane --design build/hru_lane/3_global_place.odb

import argparse
import os
import re
import sys
import traceback

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

# the specification's targets for each level
LANE_PORT_ORDER = [
    "dist_valid", "dist_first", "dist_last", "dist_flush", "dist_discard", "dist_m", "dist_k",
    "dist_exp", "dist_data", "rst", "clk", "sum_valid", "sum_last", "sum_done", "sum_data",
    "hold", "scan_en", "scan_in", "scan_out",
]
TOP_NORTH_ORDER = [
    "in_valid", "in_ready", "in_data", "in_first", "in_last", "in_hdr",
    "out_valid", "out_ready", "out_data", "out_addr", "out_last",
]
TOP_WEST_ORDER = [
    "clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data",
    "ring_out_valid", "ring_out_data", "scan_en", "test_mode", "scan_in", "scan_out",
]
TARGETS = {
    "hru_lane": {
        "utilization_pct": 54.0,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "sram_count": 8,
        "sram_halo_um": 2.0,
        "edges": {"north": LANE_PORT_ORDER},
        "chains": 4,
    },
    "hru": {
        "utilization_pct": 52.0,
        "max_routing_layer": "M7",
        "supply_pin_layer": "M9",
        "sram_count": 4,
        "sram_halo_um": 2.0,
        "edges": {"north": TOP_NORTH_ORDER, "west": TOP_WEST_ORDER},
        "chains": 5,
        "lanes": 4,
        "lane_gap_um": 2.0,
        "west_pins_above_srams": True,
    },
}
# placed cells may sit this far below the final target, since the clock
# tree, hold repair and sizing after placement add area
PLACED_UTILIZATION_SLACK = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def read_design(path):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        for lef in KIT_LEFS:
            odb.read_lef(database, os.path.join(PLATFORM, lef))
        lanes = "build/hru_lane/hru_lane.lef"
        if os.path.exists(lanes):
            odb.read_lef(database, lanes)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in %s" % path)
    return chip.getBlock()


def read_settings(level):
    settings = {}
    with open(os.path.join("flow", level, "setup.tcl")) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def bus_base(name):
    match = re.match(r"^(.*)\[(\d+)\]$", plain(name))
    return (match.group(1), int(match.group(2))) if match else (plain(name), 0)


def pin_centre(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    box = boxes[0]
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, box.getTechLayer().getName())


def check_settings(report, level, targets):
    settings = read_settings(level)
    for key in ("utilization_target", "max_routing_layer"):
        report.rule("settings/%s" % key, key in settings, "set in flow/%s/setup.tcl" % level)
    if "utilization_target" in settings:
        value = float(settings["utilization_target"])
        report.rule("settings/utilization", value == targets["utilization_pct"],
                    "flow target %.1f%%, specification %.1f%%" % (value, targets["utilization_pct"]))
    if "max_routing_layer" in settings:
        report.rule("settings/routing_layers", settings["max_routing_layer"] == targets["max_routing_layer"],
                    "flow routes up to %s, specification %s" % (settings["max_routing_layer"],
                                                               targets["max_routing_layer"]))


def check_utilization(report, block, targets):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macro_area = cell_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cell_area += area
        if not inst.isPlaced():
            unplaced += 1
    report.rule("placement/placed", unplaced == 0, "%d instances unplaced" % unplaced)
    percent = 100.0 * cell_area / (core_area - macro_area)
    target = targets["utilization_pct"]
    report.rule("utilization", target - PLACED_UTILIZATION_SLACK <= percent <= target,
                "%.1f%% of %.0f um2 free core area, allowed %.1f%% to %.1f%%"
                % (percent, core_area - macro_area, target - PLACED_UTILIZATION_SLACK, target))


def srams(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]


def pin_side(inst):
    """The edge of the placed macro that holds its signal pins."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return None
    middle = sum(xs) / len(xs)
    return "west" if middle - box.xMin() < box.xMax() - middle else "east"


def check_macros(report, level, block, targets):
    core = block.getCoreArea()
    rows = list(block.getRows())
    site_width = rows[0].getSite().getWidth() if rows else 1
    row_height = rows[0].getSite().getHeight() if rows else 1
    rams = srams(block)
    report.rule("macros/count", len(rams) == targets["sram_count"],
                "%d SRAMs, expected %d" % (len(rams), targets["sram_count"]))
    for inst in rams:
        name = plain(inst.getName())
        x, y = inst.getLocation()
        on_grid = (x - core.xMin()) % site_width == 0 and (y - core.yMin()) % row_height == 0
        report.rule("macros/grid/%s" % name, on_grid and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                    "at (%.3f, %.3f) um, %s" % (microns(block, x), microns(block, y),
                                                inst.getPlacementStatus()))
        if level == "hru_lane":
            match = re.search(r"g_set\[(\d+)\]", name)
            want = {"0": ("MY", "east"), "1": ("R0", "west")}.get(match.group(1) if match else "", ("?", "?"))
        else:
            want = ("MY", "east")
        orient = inst.getOrient()
        side = pin_side(inst)
        report.rule("macros/orientation/%s" % name, orient == want[0] and side == want[1],
                    "%s with pins facing %s, expected %s facing %s" % (orient, side, want[0], want[1]))
    if level == "hru":
        lanes = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "hru_lane"],
                       key=lambda inst: inst.getLocation()[0])
        report.rule("macros/lanes", len(lanes) == targets["lanes"],
                    "%d lanes, expected %d" % (len(lanes), targets["lanes"]))
        for inst in lanes:
            x, y = inst.getLocation()
            on_grid = (x - core.xMin()) % site_width == 0 and (y - core.yMin()) % row_height == 0
            report.rule("macros/grid/%s" % plain(inst.getName()), on_grid,
                        "at (%.3f, %.3f) um" % (microns(block, x), microns(block, y)))
            report.rule("macros/orientation/%s" % plain(inst.getName()), inst.getOrient() == "R0",
                        "%s, expected R0" % inst.getOrient())
        for left, right in zip(lanes, lanes[1:]):
            gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            report.rule("macros/lane_gap/%s" % plain(right.getName()),
                        0 <= gap <= targets["lane_gap_um"], "%.2f um" % gap)


def check_keepouts(report, block, targets):
    halo = int(targets["sram_halo_um"] * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((plain(inst.getName()), box.xMin() - halo, box.yMin() - halo,
                          box.xMax() + halo, box.yMax() + halo))
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                inside.append("%s in the keep-out of %s" % (plain(inst.getName()), name))
                break
    report.rule("keepouts", not inside, "%d cells within %.1f um of a macro%s"
                % (len(inside), targets["sram_halo_um"], (": " + "; ".join(inside[:5])) if inside else ""))
    rows_inside = 0
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                rows_inside += 1
                break
    report.rule("keepouts/rows", rows_inside == 0, "%d rows reach into a keep-out" % rows_inside)


def check_pins(report, block, targets):
    die = block.getDieArea()
    terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    by_name = {plain(term.getName()): term for term in terms}
    listed = set()
    for side, order in targets["edges"].items():
        sequence = []
        for base in order:
            bits = sorted((bus_base(name)[1], term) for name, term in by_name.items() if bus_base(name)[0] == base)
            if not bits:
                report.rule("pins/%s" % base, False, "no port %s" % base)
            sequence += [term for _, term in bits]
        wrong_side = []
        positions = []
        for term in sequence:
            listed.add(plain(term.getName()))
            centre = pin_centre(term)
            if centre is None:
                wrong_side.append("%s unplaced" % plain(term.getName()))
                continue
            x, y, layer = centre
            edge = {"north": abs(y - die.yMax()), "south": abs(y - die.yMin()),
                    "west": abs(x - die.xMin()), "east": abs(x - die.xMax())}
            if min(edge, key=edge.get) != side or edge[side] > block.getDbUnitsPerMicron():
                wrong_side.append(plain(term.getName()))
            positions.append(x if side in ("north", "south") else -y)
        report.rule("pins/%s/side" % side, not wrong_side,
                    "%d pins, %d off the %s edge%s" % (len(sequence), len(wrong_side), side,
                                                       (": " + " ".join(wrong_side[:8])) if wrong_side else ""))
        out_of_order = [plain(sequence[i + 1].getName()) for i in range(len(positions) - 1)
                        if positions[i + 1] <= positions[i]]
        direction = "west to east" if side in ("north", "south") else "north to south"
        report.rule("pins/%s/order" % side, not out_of_order,
                    "%s%s" % (direction, (", out of order at " + " ".join(out_of_order[:8])) if out_of_order else ""))
    unlisted = sorted(set(by_name) - listed)
    report.rule("pins/all_placed_by_rule", not unlisted, "%d ports outside the edge lists%s"
                % (len(unlisted), (": " + " ".join(unlisted[:8])) if unlisted else ""))
    if targets.get("west_pins_above_srams"):
        check_west_span(report, block, targets, by_name)


def check_west_span(report, block, targets, by_name):
    """The west pins run from the top of the SRAM column to the north edge."""
    rams = srams(block)
    if not rams:
        report.rule("pins/west/span", False, "no SRAM column to measure from")
        return
    column_top = max(inst.getBBox().yMax() for inst in rams)
    heights = []
    for base in targets["edges"]["west"]:
        for name, term in by_name.items():
            centre = pin_centre(term)
            if bus_base(name)[0] == base and centre is not None:
                heights.append((centre[1], name))
    if not heights:
        report.rule("pins/west/span", False, "no placed west pins")
        return
    low = sorted(name for y, name in heights if y <= column_top)
    report.rule("pins/west/span", not low,
                "%d pins from y = %.3f to %.3f um, SRAM column top at %.3f um%s"
                % (len(heights), microns(block, min(heights)[0]), microns(block, max(heights)[0]),
                   microns(block, column_top), (", below it: " + " ".join(low[:8])) if low else ""))


def check_layers(report, block, targets):
    limit = LAYER_ORDER.index(targets["max_routing_layer"])
    high = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if LAYER_ORDER.index(box.getTechLayer().getName()) > limit:
                    high.append(plain(term.getName()))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(net)
        if any(name in LAYER_ORDER and LAYER_ORDER.index(name) > limit for name in layers):
            high.append(plain(net.getName()))
    report.rule("layers/signals", not high, "%d signal pins or wires above %s%s"
                % (len(high), targets["max_routing_layer"], (": " + " ".join(high[:8])) if high else ""))
    supply_layers = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    report.rule("layers/supply_pins", supply_layers == {targets["supply_pin_layer"]},
                "supply pins on %s, expected %s" % (" ".join(sorted(supply_layers)) or "nothing",
                                                   targets["supply_pin_layer"]))


def wire_layers(net):
    """The routing layers of a net's wire and special wires, vias by their top layer."""
    layers = set()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layers.add(decoder.getLayer().getName())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                layers.add(decoder.getTechVia().getTopLayer().getName())
            elif opcode == odb.dbWireDecoder.VIA:
                layers.add(decoder.getVia().getTopLayer().getName())
            opcode = decoder.next()
    for special in net.getSWires():
        for box in special.getWires():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer().getName())
    return layers


def check_scan(report, level, block, targets, first_stage_file):
    with open(first_stage_file) as file:
        first_stages = {line.strip() for line in file if line.strip()}
    plain_flops = []
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan_flops.append(inst)
        elif re.match(r"^(DFF|DHL|DLL)", master):
            plain_flops.append(plain(inst.getName()))
    extra = sorted(set(plain_flops) - first_stages)
    missing = sorted(first_stages - set(plain_flops))
    report.rule("scan/replaced", not extra, "%d scan flops, %d plain flops outside the synchronizers%s"
                % (len(scan_flops), len(extra), (": " + " ".join(extra[:8])) if extra else ""))
    report.rule("scan/synchronizers", not missing, "%d first stages kept plain%s"
                % (len(first_stages), (", missing " + " ".join(missing[:8])) if missing else ""))
    enable = block.findNet("scan_en")
    off_enable = []
    stitched = 0
    for inst in scan_flops:
        se_net = inst.findITerm("SE").getNet()
        if se_net is None or not reaches(se_net, enable):
            off_enable.append(plain(inst.getName()))
        si_net = inst.findITerm("SI").getNet()
        if si_net is not None and driver_master(si_net) not in ("TIELOx1_ASAP7_75t_L", None):
            stitched += 1
    report.rule("scan/enable", not off_enable, "%d scan flops whose SE is not driven from scan_en%s"
                % (len(off_enable), (": " + " ".join(off_enable[:5])) if off_enable else ""))
    # a scan input that only feeds a lane carries that lane's chain
    heads = [term for term in block.getBTerms() if bus_base(term.getName())[0] == "scan_in"
             and term.getNet() is not None and feeds_scan_input(term.getNet())]
    report.rule("scan/chains", len(heads) == targets["chains"] and stitched == len(scan_flops),
                "%d chains from scan_in, %d of %d flops stitched, expected %d chains"
                % (len(heads), stitched, len(scan_flops), targets["chains"]))


def feeds_scan_input(net):
    """Whether a net reaches a scan flop's SI through buffers and delay cells only."""
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                return True
            if re.match(r"^(BUF|HB)", master) and iterm.isInputSignal():
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return False


def driver_master(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getMaster().getName()
    return None


def reaches(net, target):
    """Whether a net is driven from the target net through buffers only."""
    if target is None:
        return False
    seen = set()
    while net is not None and net.getId() not in seen:
        if net.getId() == target.getId():
            return True
        seen.add(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--design", required=True, help="placed .odb or .def")
    parser.add_argument("--first-stages", help="list of synchronizer first stages")
    args = parser.parse_args()
    targets = TARGETS[args.level]
    first_stages = args.first_stages or os.path.join("build", args.level, "sync_first_stage.txt")
    report = Report()
    try:
        block = read_design(args.design)
        check_settings(report, args.level, targets)
        check_utilization(report, block, targets)
        check_macros(report, args.level, block, targets)
        check_keepouts(report, block, targets)
        check_pins(report, block, targets)
        check_layers(report, block, targets)
        check_scan(report, args.level, block, targets, first_stages)
    except Exception:
        traceback.print_exc()
        print("FAIL: the check could not run")
        sys.exit(1)
    print("%s: %d rules failed" % ("FLOORPLAN CHECK FAIL" if report.failures else "FLOORPLAN CHECK PASS",
                                   report.failures))
    sys.exit(1 if report.failures else 0)


main()
