# ============================================================================
# check_floorplan.py  Floorplan, scan and hand-off targets of each level
# ============================================================================
#
# Run inside OpenROAD:
#   openroad -python -no_splash -exit scripts/check_floorplan.py \
#     --level dmp_lane --odb build/dmp_lane/.../3_place.odb --config flow/dmp_lane/config.mk
#   openroad -python -no_splash -exit scripts/check_floorplan.py \
#     --level dmp_lane --lef build/dmp_lane/.../dmp_lane.lef --tech-lef PLATFORM_TECH_LEF
#   openroad -python -no_splash -exit scripts/check_floorplan.py \
#     --level dmp_top --handoff build/handoff/dmp_top --tech-lef PLATFORM_TECH_LEF \
#     --config flow/dmp_top/config.mk

import argparse
import re
import sys
from pathlib import Path

import odb

# ============================================================================
# Targets
# ============================================================================

LANE_PINS = ["lane_rxclk*", "lane_rst_n*", "lane_rxdata*"]
CORE_PINS = ["core_clk", "core_rst_n", "dsk_*", "cfg_*", "sts_*", "scan_*", "test_mode"]

LEVELS = {
    "dmp_lane": {
        "utilization_pct": 58.0,
        "utilization_band_pct": 5.0,
        "top_layer": "M5",
        "supply_pin_layer": "M5",
        "macro_orientations": {"fakeregfile_128x64": {"R0", "MX"}},
        "max_channel_um": None,
        "clock_pins": {"core_clk", "lane_rxclk", "scan_clk"},
    },
    "dmp_top": {
        "utilization_pct": None,
        "utilization_band_pct": None,
        "top_layer": "M7",
        "supply_pin_layer": "M7",
        "macro_orientations": {"dmp_lane": {"R0"}, "fakeregfile_64x64": {"R0", "MX"}},
        "max_channel_um": 10.0,
        "clock_pins": {"core_clk", "hclk", "scan_clk"} | {f"lane_rxclk[{lane}]" for lane in range(8)},
    },
}

SLVT_SHARE_MAX_PCT = 35.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHAIN_PORT = re.compile(r"scan_in\[(\d+)\]")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2)
    return settings


def glob_match(name, patterns):
    for pattern in patterns:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, name):
            return True
    return False


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


def bounds(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(box, region):
    return (box.xMin() >= region.xMin() and box.yMin() >= region.yMin()
            and box.xMax() <= region.xMax() and box.yMax() <= region.yMax())


# ============================================================================
# Placement and outline
# ============================================================================

def check_utilization(report, block, target, band, um):
    if target is None:
        return
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_TIEHIGH", "CORE_TIELOW") or master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight()
    percent = 100.0 * cell_area / core_area
    report.check("utilization", abs(percent - target) <= band,
                 f"{percent:.1f}% of {core_area / um / um:.0f} um2 (target {target}% +/- {band})")


def check_notch(report, block, um):
    die = block.getDieArea()
    polygon = block.getDieAreaPolygon()
    points = {(point.getX(), point.getY()) for point in polygon.getPoints()}
    side = die.xMax()
    notch = odb.Rect(0, 0, side // 2, side // 2)
    is_l = len(points) >= 6 and not polygon.isRect()
    report.check("outline", is_l, f"die {die.dx() / um:.2f} x {die.dy() / um:.2f} um, {len(points)} corners")

    intruders = []
    for inst in block.getInsts():
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = bounds(inst)
        if box.xMin() < notch.xMax() and box.yMin() < notch.yMax():
            intruders.append(inst.getName())
    rows = [row.getName() for row in block.getRows()
            if row.getBBox().xMin() < notch.xMax() and row.getBBox().yMin() < notch.yMax()]
    report.check("notch keep-out", not intruders and not rows,
                 f"{len(intruders)} instances and {len(rows)} rows in the south-west quadrant"
                 + (f" (first {intruders[0]})" if intruders else ""))


def check_macro_halo(report, block, um):
    halo = int(1.0 * um)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    crowded = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_WELLTAP":
            continue
        box = bounds(inst)
        for macro in macros:
            keep = bounds(macro)
            if (box.xMax() > keep.xMin() - halo and box.xMin() < keep.xMax() + halo
                    and box.yMax() > keep.yMin() - halo and box.yMin() < keep.yMax() + halo):
                crowded.append(inst.getName())
                break
    report.check("macro keep-out", not crowded,
                 f"{len(crowded)} cells within 1 um of a macro"
                 + (f" (first {crowded[0]})" if crowded else ""))


def check_channels(report, block, limit, um):
    if limit is None:
        return
    boxes = [bounds(inst) for inst in block.getInsts()
             if inst.getMaster().getName() == "dmp_lane"]
    widest = 0
    for first in boxes:
        for second in boxes:
            overlap_y = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
            overlap_x = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
            if overlap_y > 0 and second.xMin() >= first.xMax():
                gap = second.xMin() - first.xMax()
                if gap < limit * um * 4:
                    widest = max(widest, gap)
            if overlap_x > 0 and second.yMin() >= first.yMax():
                gap = second.yMin() - first.yMax()
                if gap < limit * um * 4:
                    widest = max(widest, gap)
    report.check("channels", len(boxes) == 8 and widest <= limit * um,
                 f"{len(boxes)} partitions, widest channel {widest / um:.2f} um (limit {limit})")


def check_macros(report, block, orientations, um):
    core = block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    problems = []
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        count += 1
        name = master.getName()
        origin_x, origin_y = inst.getOrigin()
        allowed = orientations.get(name)
        if allowed is None:
            problems.append(f"{inst.getName()} is an unexpected {name}")
        elif inst.getOrient() not in allowed:
            problems.append(f"{inst.getName()} in {inst.getOrient()}, not {'/'.join(sorted(allowed))}")
        if origin_x % grid or origin_y % grid:
            problems.append(f"{inst.getName()} off the manufacturing grid")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if not inside(bounds(inst), core):
            problems.append(f"{inst.getName()} outside the core")
    report.check("macros", count > 0 and not problems,
                 f"{count} macros" + (f": {problems[0]}" if problems else ", orientation and grid as planned"))


def check_ram_against_east_edge(report, block, um):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()
    rams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(rams) != 1:
        report.check("ram position", False, f"{len(rams)} RAMs")
        return
    gap = core.xMax() - bounds(rams[0]).xMax()
    report.check("ram position", 0 <= gap < site,
                 f"{gap / um:.3f} um from the east edge of the core")


# ============================================================================
# Pins and layers
# ============================================================================

def check_lane_pins(report, block, um):
    die = block.getDieArea()
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            if bterm.getSigType() not in ("POWER", "GROUND"):
                misplaced.append(f"{name} unplaced")
            continue
        if glob_match(name, LANE_PINS):
            if box.xMin() != die.xMin() or box.yMax() > (die.yMin() + die.yMax()) // 2:
                misplaced.append(f"{name} not on the lower half of the west edge")
        elif glob_match(name, CORE_PINS):
            if box.yMax() != die.yMax() or box.xMin() < (die.xMin() + die.xMax()) // 2:
                misplaced.append(f"{name} not on the east half of the north edge")
        elif bterm.getSigType() not in ("POWER", "GROUND"):
            misplaced.append(f"{name} belongs to no interface")
    report.check("pin sides", not misplaced,
                 f"{len(misplaced)} misplaced" + (f" (first {misplaced[0]})" if misplaced else ""))


def top_pin_side(name, box, side):
    """Whether a top-level pin shape is on the edge of its interface, and that edge."""
    quadrant = side // 2
    lane = re.match(r"lane_(?:rxclk|rst_n)\[(\d)\]", name)
    bit = re.match(r"lane_rxdata\[(\d+)\]", name)
    if lane or bit:
        index = int(lane.group(1)) if lane else int(bit.group(1)) // 64
        if index < 4:
            return box.yMin() == quadrant and box.xMax() <= quadrant, "the north edge of the notch"
        return box.xMin() == quadrant and box.yMax() <= quadrant, "the east edge of the notch"
    if name.startswith("flexe_"):
        return box.yMax() == side and box.xMin() >= quadrant, "the north edge"
    return box.xMax() == side, "the east edge"


def check_top_pins(report, block, um):
    side = block.getDieArea().xMax()
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            misplaced.append(f"{name} unplaced")
            continue
        ok, where = top_pin_side(name, box, side)
        if not ok:
            misplaced.append(f"{name} not on {where}")
    report.check("pin sides", not misplaced,
                 f"{len(misplaced)} misplaced" + (f" (first {misplaced[0]})" if misplaced else ""))


def check_layers(report, block, settings, top_layer, supply_layer):
    configured = settings.get("MAX_ROUTING_LAYER", "")
    report.check("routing layers", configured == top_layer,
                 f"MAX_ROUTING_LAYER {configured or 'unset'} (target {top_layer})")

    limit = LAYER_ORDER.index(top_layer)
    high = []
    supply_layers = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                elif LAYER_ORDER.index(layer) > limit:
                    high.append(bterm.getName())
    report.check("signal pin layers", not high,
                 f"{len(high)} signal pins above {top_layer}")
    report.check("supply pin layer", supply_layers == {supply_layer},
                 f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'} (target {supply_layer})")


# ============================================================================
# Cells and scan
# ============================================================================

def check_slvt(report, block):
    standard = [inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getName().endswith(("_L", "_R", "_SL"))]
    slvt = [inst for inst in standard if inst.getMaster().getName().endswith("_SL")]
    share = 100.0 * len(slvt) / max(1, len(standard))
    report.check("slvt share", share <= SLVT_SHARE_MAX_PCT,
                 f"{share:.1f}% of {len(standard)} cells (limit {SLVT_SHARE_MAX_PCT}%)")


def is_flop(master_name):
    return re.match(r"^(SDF|DFF)", master_name) is not None


def check_scan_share(report, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    # Reset synchronizers keep their asynchronous reset and stay out of scan
    plain = [inst for inst in flops
             if not inst.getMaster().getName().startswith(("SDFH", "DFFASRHQN"))]
    share = 100.0 * len(scan) / max(1, len(flops))
    report.check("scan flop share", flops and not plain,
                 f"{len(scan)} of {len(flops)} flops are scan flops ({share:.1f}%), {len(plain)} plain"
                 + (f" (first {plain[0].getName()})" if plain else ""))


def next_stage(net):
    """Flops whose SI the net drives, and nets behind buffers or inverters on it."""
    flops = []
    nets = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName().startswith("SDFH"):
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
        elif not master.isBlock():
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(outputs) == 1 and len(inputs) == 1:
                nets.append(outputs[0].getNet())
    return flops, nets


def trace_chain(block, index):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        return None, "ports missing"
    visited = []
    frontier = [scan_in.getNet()]
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net.getId() in seen_nets:
            continue
        seen_nets.add(net.getId())
        if scan_out in list(net.getBTerms()):
            return visited, None
        flops, nets = next_stage(net)
        if len(flops) > 1:
            return visited, f"net {net.getName()} feeds {len(flops)} SI pins"
        if flops:
            visited.append(flops[0])
            output = flops[0].findITerm("QN").getNet()
            if output is None:
                return visited, f"{flops[0].getName()} QN is open"
            frontier.append(output)
        frontier.extend(nets)
    return visited, "does not reach scan_out"


def check_chains(report, block, settings):
    chains = {}
    for entry in settings.get("SCAN_CHAINS", "").split():
        port, index = entry.split(":")
        chains[int(index)] = port
    scan = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    covered = set()
    problems = []
    for index in sorted(chains):
        flops, problem = trace_chain(block, index)
        if problem:
            problems.append(f"chain {index}: {problem} after {len(flops or [])} flops")
            continue
        names = [inst.getName() for inst in flops]
        if covered & set(names):
            problems.append(f"chain {index} repeats flops of another chain")
        covered |= set(names)
        last = re.sub(r"\$.*", "", names[-1]) if names else ""
        if ".stage1" in last:
            problems.append(f"chain {index} ends on a synchronizer first stage")
        print(f"      chain {index} ({chains[index]}): {len(names)} flops")
    if scan - covered:
        problems.append(f"{len(scan - covered)} scan flops on no chain")
    report.check("scan chains", chains and not problems,
                 f"{len(chains)} chains over {len(covered)} flops" + (f": {problems[0]}" if problems else ""))


# ============================================================================
# Hand-off abstract
# ============================================================================

def check_abstract(report, library, level, target):
    master = library.findMaster(level)
    if master is None:
        report.check("abstract", False, f"no macro {level} in the LEF")
        return
    um = library.getDbUnitsPerMicron()
    width = master.getWidth()
    height = master.getHeight()
    report.check("abstract", True, f"{level} {width / um:.3f} x {height / um:.3f} um")

    misplaced = []
    supply_layers = set()
    for mterm in master.getMTerms():
        name = mterm.getName()
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if not boxes:
            misplaced.append(f"{name} has no shape")
            continue
        if mterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        west = any(box.xMin() == 0 and box.yMax() <= height // 2 for box in boxes)
        north = any(box.yMax() == height and box.xMin() >= width // 2 for box in boxes)
        if glob_match(name, LANE_PINS):
            if not west:
                misplaced.append(f"{name} not on the lower half of the west edge")
        elif glob_match(name, CORE_PINS):
            if not north:
                misplaced.append(f"{name} not on the east half of the north edge")
        else:
            misplaced.append(f"{name} belongs to no interface")
    report.check("abstract pin sides", not misplaced,
                 f"{len(misplaced)} misplaced" + (f" (first {misplaced[0]})" if misplaced else ""))
    report.check("abstract supply pins", supply_layers == {target["supply_pin_layer"]},
                 f"on {', '.join(sorted(supply_layers)) or 'no layer'}")


def check_top_abstract(report, library, target):
    master = library.findMaster("dmp_top")
    if master is None:
        report.check("abstract", False, "no macro dmp_top in the LEF")
        return
    um = library.getDbUnitsPerMicron()
    side = master.getWidth()
    quadrant = side // 2
    report.check("abstract", side == master.getHeight(),
                 f"dmp_top {side / um:.3f} x {master.getHeight() / um:.3f} um")

    # The L is the macro's OVERLAP shape, the bounding box less its
    # south-west quadrant
    expected = {(0, quadrant), (quadrant, quadrant), (quadrant, 0), (side, 0), (side, side), (0, side)}
    outlines = [{(point.getX(), point.getY()) for point in shape.getPolygon().getPoints()}
                for shape in master.getPolygonObstructions()
                if shape.getTechLayer().getName() == "OVERLAP"]
    if outlines == [expected]:
        detail = f"OVERLAP shape is the L with a {quadrant / um:.3f} um notch"
    elif outlines:
        detail = f"{len(outlines)} OVERLAP shapes, not the box less its south-west quadrant"
    else:
        detail = "no OVERLAP shape, so the outline is the whole box"
    report.check("outline", outlines == [expected], detail)

    blocked = [box for box in master.getObstructions()
               if box.getTechLayer().getName() != "OVERLAP"
               and box.xMin() < quadrant and box.yMin() < quadrant]
    report.check("notch obstructions", not blocked,
                 f"{len(blocked)} obstruction shapes in the notch"
                 + (f" (first on {blocked[0].getTechLayer().getName()})" if blocked else ""))

    misplaced = []
    supply_layers = set()
    for mterm in master.getMTerms():
        name = mterm.getName()
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if not boxes:
            misplaced.append(f"{name} has no shape")
            continue
        if mterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        sides = [top_pin_side(name, box, side) for box in boxes]
        if not any(ok for ok, _ in sides):
            misplaced.append(f"{name} not on {sides[0][1]}")
    report.check("abstract pin sides", not misplaced,
                 f"{len(misplaced)} misplaced" + (f" (first {misplaced[0]})" if misplaced else ""))
    report.check("abstract supply pins", supply_layers == {target["supply_pin_layer"]},
                 f"on {', '.join(sorted(supply_layers)) or 'no layer'} (target {target['supply_pin_layer']})")


def read_abstract(report, tech_lef, lef):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)

    # The ASAP7 technology LEF has its OVERLAP layer commented out, and the
    # reader drops a macro's whole OBS section at an unknown layer, so the
    # layer is made here before the abstract is read
    tech = database.getTech()
    if tech.findLayer("OVERLAP") is None:
        odb.dbTechLayer_create(tech, "OVERLAP", "OVERLAP")

    library = odb.read_lef(database, lef)
    if library is None:
        report.check("abstract", False, f"{lef} could not be read")
    return library


def check_lef(report, args, target):
    library = read_abstract(report, args.tech_lef, args.lef)
    if library is None:
        return
    print(f"Hand-off check of {args.level} in {args.lef}")
    if args.level == "dmp_lane":
        check_abstract(report, library, args.level, target)
    else:
        check_top_abstract(report, library, target)


# ============================================================================
# Hand-off set
# ============================================================================

# Nominal conditions of the ASAP7 libraries at each view corner (V, C)
VIEW_CORNERS = {
    "slow":    (0.63, 100.0),
    "typical": (0.70, 25.0),
    "fast":    (0.77, 0.0),
}
MODES = ["func", "shift"]
SDC_TEST_MODE = {"func": "0", "shift": "1"}
POINTER_BUSES = ["u_elastic_buffer.u_read_pointer_sync", "u_elastic_buffer.u_write_pointer_sync"]
GDS_HEADER = b"\x00\x06\x00\x02"
LIBERTY_NUMBER = r"\s*:\s*\"?([-+0-9.eE]+)\"?\s*;"


def layer_level(name):
    """Metal level of a routing or cut layer (V1 lies under M2), or None."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match is None:
        return None
    return int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def layer_names(names):
    return ", ".join(sorted(names, key=lambda name: (layer_level(name) or 99, name)))


def handoff_files(level):
    names = [f"{level}.{suffix}" for suffix in ("gds", "odb", "v", "spef", "lef")]
    names += [f"{level}_{corner}.lib" for corner in VIEW_CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in VIEW_CORNERS]
    names += [f"gray_skew/{corner}/summary.rpt" for corner in VIEW_CORNERS]
    return names


def check_files(report, directory, level):
    names = handoff_files(level)
    missing = [name for name in names
               if not (directory / name).is_file() or (directory / name).stat().st_size == 0]
    report.check("files", not missing,
                 f"{len(names) - len(missing)} of {len(names)} present"
                 + (f", missing {', '.join(missing)}" if missing else ""))
    return not missing


def check_gds(report, path):
    with open(path, "rb") as handle:
        header = handle.read(len(GDS_HEADER))
    report.check("gds", header == GDS_HEADER,
                 f"{path.name} {'opens' if header == GDS_HEADER else 'does not open'} with a GDSII header")


def sdc_problem(path, level, mode, corner):
    """The first reason why a hand-off SDC does not stand alone in its mode, or None."""
    text = path.read_text()
    title = f"# {path.name}  {level} constraints, {mode} mode, {corner} corner"
    clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
    test_mode = re.findall(r"^set_case_analysis (\d) \[get_ports \{test_mode\}\]", text, re.M)
    if mode == "shift":
        clocks_right = clocks == {"scan_clk"}
    else:
        clocks_right = "core_clk" in clocks and "scan_clk" not in clocks
    if title not in text.splitlines()[:3]:
        return f"{path.name} has no title naming {mode} and {corner}"
    if re.search(r"^\s*source\s", text, re.M):
        return f"{path.name} sources another file"
    if re.search(r"at_mean_arrival|-reference_pin|SIGNOFF_MODE", text):
        return f"{path.name} still depends on the project's helpers"
    if test_mode != [SDC_TEST_MODE[mode]]:
        return f"{path.name} sets test_mode to {' '.join(test_mode) or 'nothing'}"
    if not clocks_right:
        return f"{path.name} creates the clocks {', '.join(sorted(clocks)) or 'none'}"
    return None


def check_sdcs(report, directory, level):
    problems = []
    for mode in MODES:
        for corner in VIEW_CORNERS:
            problem = sdc_problem(directory / f"{level}_{mode}_{corner}.sdc", level, mode, corner)
            if problem:
                problems.append(problem)
    count = len(MODES) * len(VIEW_CORNERS)
    report.check("sdc files", not problems,
                 f"{count - len(problems)} of {count} stand alone in their mode"
                 + (f" (first: {problems[0]})" if problems else ""))


def check_clock_pins(report, master, expected):
    clock_pins = {mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() == "CLOCK"}
    missing = sorted(expected - clock_pins)
    extra = sorted(clock_pins - expected)
    report.check("abstract clock pins", not missing and not extra,
                 f"{len(clock_pins)} pins USE CLOCK"
                 + (f", {missing[0]} is not" if missing else "")
                 + (f", {extra[0]} is no clock input" if extra else ""))


def check_liberty(report, directory, level):
    problems = []
    for corner, (voltage, temperature) in VIEW_CORNERS.items():
        path = directory / f"{level}_{corner}.lib"
        text = path.read_text()
        library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
        nominal_voltage = re.search(r"^\s*nom_voltage" + LIBERTY_NUMBER, text, re.M)
        nominal_temperature = re.search(r"^\s*nom_temperature" + LIBERTY_NUMBER, text, re.M)
        if not (library and nominal_voltage and nominal_temperature):
            problems.append(f"{path.name} names no library or nominal conditions")
            continue
        if library.group(1) != f"{level}_{corner}":
            problems.append(f"{path.name} holds library {library.group(1)}")
        if cells != [level]:
            problems.append(f"{path.name} holds cells {', '.join(cells) or 'none'}, not {level} alone")
        found = (float(nominal_voltage.group(1)), float(nominal_temperature.group(1)))
        if abs(found[0] - voltage) > 0.001 or abs(found[1] - temperature) > 0.1:
            problems.append(f"{path.name} is at {found[0]} V and {found[1]} C, not {voltage} V and {temperature} C")
    report.check("liberty corners", not problems,
                 f"{len(VIEW_CORNERS)} views" + (f": {problems[0]}" if problems else ", one corner each"))


def read_gray_summary(path):
    rows = {}
    in_table = False
    for line in path.read_text().splitlines():
        if line.startswith("Gray buses"):
            in_table = True
            continue
        if not in_table or line.startswith("synchronizer"):
            continue
        if not line.strip():
            break
        fields = line.split()
        rows[fields[0]] = fields[-2:]
    return rows


def check_gray_reports(report, directory, level):
    partitions = [""] if level == "dmp_lane" else [f"u_lane_{index}/" for index in range(8)]
    expected = [partition + bus for partition in partitions for bus in POINTER_BUSES]
    problems = []
    for corner in VIEW_CORNERS:
        folder = directory / "gray_skew" / corner
        rows = read_gray_summary(folder / "summary.rpt")
        for wrapper in expected:
            verdicts = rows.get(wrapper)
            if verdicts is None:
                problems.append(f"{wrapper} is not in the {corner} summary")
                continue
            if verdicts != ["PASS", "PASS"]:
                problems.append(f"{wrapper} reads {' '.join(verdicts)} at {corner}")
            bus_report = folder / (re.sub(r"[/.\[\]]", "_", wrapper.replace("\\", "")) + ".rpt")
            if not bus_report.is_file():
                problems.append(f"{corner}/{bus_report.name} is missing")
                continue
            text = bus_report.read_text()
            if not re.search(rf"^Mode and corner\s+func, {corner}\s*$", text, re.M):
                problems.append(f"{corner}/{bus_report.name} is not timed in func at {corner}")
            for figure in ("Bit-to-bit skew", "Launch to first synchronizer"):
                if not re.search(rf"^{figure}\s+[-0-9.]+ ps\s+limit\s+\d+ ps\s+PASS\s*$", text, re.M):
                    problems.append(f"{corner}/{bus_report.name} gives no passing figure for {figure.lower()}")
    report.check("gray skew reports", not problems,
                 f"{len(expected)} pointer buses in {len(partitions)} partition{'s' if len(partitions) > 1 else ''}"
                 f" at {len(VIEW_CORNERS)} corners"
                 + (f": {problems[0]}" if problems else ", both figures reported and passing"))


def check_abstract_layers(report, master, top_layer):
    limit = layer_level(top_layer)
    shapes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    shapes += list(master.getObstructions())
    # Implant and threshold layers in the obstructions block no routing
    used = set()
    for box in shapes:
        layer = box.getTechLayer()
        if layer is not None and layer.getType() in ("ROUTING", "CUT"):
            used.add(layer.getName())
    high = sorted(name for name in used if layer_level(name) is None or layer_level(name) > limit)
    report.check("abstract layers", used and not high,
                 f"pins and obstructions on {layer_names(used) or 'no routing layer'}"
                 f" (top {top_layer})")


def check_wire_layers(report, block, top_layer):
    limit = layer_level(top_layer)
    wire_steps = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    used = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            step = decoder.next()
            while step != odb.dbWireDecoder.END_DECODE:
                if step in wire_steps:
                    used.add(decoder.getLayer().getName())
                elif step == odb.dbWireDecoder.TECH_VIA:
                    used.add(decoder.getTechVia().getTopLayer().getName())
                elif step == odb.dbWireDecoder.VIA:
                    used.add(decoder.getVia().getTopLayer().getName())
                step = decoder.next()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    used.add(via.getTopLayer().getName())
                else:
                    used.add(box.getTechLayer().getName())
    high = sorted(name for name in used if layer_level(name) is None or layer_level(name) > limit)
    report.check("wire layers", used and not high,
                 f"routing on {layer_names(used) or 'nothing'}"
                 f" (top {top_layer})")


def check_abstract_matches(report, library, master, block):
    lef_um = library.getDbUnitsPerMicron()
    odb_um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lef_size = (master.getWidth() / lef_um, master.getHeight() / lef_um)
    odb_size = (die.dx() / odb_um, die.dy() / odb_um)
    same_size = all(abs(first - second) < 0.001 for first, second in zip(lef_size, odb_size))
    lef_pins = {mterm.getName() for mterm in master.getMTerms()}
    odb_pins = {bterm.getName() for bterm in block.getBTerms()}
    differing = sorted(lef_pins ^ odb_pins)
    report.check("abstract and database", same_size and not differing,
                 f"LEF {lef_size[0]:.3f} x {lef_size[1]:.3f} um, die {odb_size[0]:.3f} x {odb_size[1]:.3f} um, "
                 f"{len(lef_pins)} and {len(odb_pins)} pins"
                 + (f", {len(differing)} in one only (first {differing[0]})" if differing else ""))


def check_handoff(report, args, target):
    directory = Path(args.handoff)
    level = args.level
    print(f"Hand-off check of {level} in {directory}")
    if not check_files(report, directory, level):
        return

    check_gds(report, directory / f"{level}.gds")
    check_sdcs(report, directory, level)
    check_liberty(report, directory, level)
    check_gray_reports(report, directory, level)

    # Abstract
    library = read_abstract(report, args.tech_lef, str(directory / f"{level}.lef"))
    if library is None:
        return
    if level == "dmp_lane":
        check_abstract(report, library, level, target)
    else:
        check_top_abstract(report, library, target)
    master = library.findMaster(level)
    if master is None:
        return
    check_abstract_layers(report, master, target["top_layer"])
    check_clock_pins(report, master, target["clock_pins"])

    # Routed database
    database = odb.dbDatabase.create()
    odb.read_db(database, str(directory / f"{level}.odb"))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        report.check("database", False, f"{level}.odb holds no design")
        return
    block = chip.getBlock()
    um = block.getDbUnitsPerMicron()
    report.check("level", block.getName() == level, f"design {block.getName()}")
    if level == "dmp_lane":
        is_rect = block.getDieAreaPolygon().isRect()
        report.check("outline", is_rect, f"die {'is' if is_rect else 'is not'} a rectangle")
        check_ram_against_east_edge(report, block, um)
        check_lane_pins(report, block, um)
    else:
        check_notch(report, block, um)
        check_top_pins(report, block, um)
    check_abstract_matches(report, library, master, block)
    check_macros(report, block, target["macro_orientations"], um)
    check_layers(report, block, read_config(args.config), target["top_layer"], target["supply_pin_layer"])
    check_wire_layers(report, block, target["top_layer"])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb")
    parser.add_argument("--config")
    parser.add_argument("--lef", help="hand-off abstract to check instead of a database")
    parser.add_argument("--tech-lef", help="technology LEF read ahead of the abstract")
    parser.add_argument("--handoff", help="hand-off folder of the level to check as a whole")
    args = parser.parse_args()

    target = LEVELS[args.level]
    if args.handoff:
        if not args.tech_lef or not args.config:
            print("FAIL  arguments              --handoff needs --tech-lef and --config")
            return 1
        report = Report()
        check_handoff(report, args, target)
        verdict = "PASS" if report.failures == 0 else "FAIL"
        print(f"{verdict}: {report.failures} of the checks failed")
        return 0 if report.failures == 0 else 1
    if args.lef:
        if not args.tech_lef:
            print("FAIL  arguments              --lef needs --tech-lef")
            return 1
        report = Report()
        check_lef(report, args, target)
        verdict = "PASS" if report.failures == 0 else "FAIL"
        print(f"{verdict}: {report.failures} of the checks failed")
        return 0 if report.failures == 0 else 1
    if not args.odb or not args.config:
        print("FAIL  arguments              --odb and --config are needed")
        return 1
    settings = read_config(args.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  database               {args.odb} holds no design")
        return 1
    block = chip.getBlock()
    um = block.getDbUnitsPerMicron()
    report = Report()

    print(f"Floorplan check of {block.getName()} in {args.odb}")
    report.check("level", block.getName() == args.level, f"design {block.getName()}")
    placed = [inst for inst in block.getInsts() if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report.check("placement", not placed, f"{len(placed)} unplaced instances")

    check_utilization(report, block, target["utilization_pct"], target["utilization_band_pct"], um)
    check_macros(report, block, target["macro_orientations"], um)
    check_macro_halo(report, block, um)
    if args.level == "dmp_lane":
        check_ram_against_east_edge(report, block, um)
        check_lane_pins(report, block, um)
    else:
        check_notch(report, block, um)
        check_channels(report, block, target["max_channel_um"], um)
        check_top_pins(report, block, um)
    check_layers(report, block, settings, target["top_layer"], target["supply_pin_layer"])
    check_slvt(report, block)
    check_scan_share(report, block)
    check_chains(report, block, settings)

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"{verdict}: {report.failures} of the checks failed")
    return 0 if report.failures == 0 else 1


sys.exit(main())
