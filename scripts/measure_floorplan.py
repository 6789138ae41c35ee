import argparse
import glob
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

# TARGETS
# Pin sides go by interface prefix; the first pattern that matches a port decides.
TARGETS = {
    "frm_slice": {
        "utilization_pct": 52.0,
        "top_layer": "M6",
        "chains": 10,
        "pins": [(r"desc_", "south"), (r"evt_|tnt_", "north"), (r"clk$", "south"),
                 (r"cfg_|mbist_|scan_", "west")],
    },
    "gimbal_frm": {
        "utilization_pct": 50.0,
        "top_layer": "M7",
        "chains": 40,
        "channel_um": 12.0,
        "pins": [(r"desc\d_", "south"), (r"rec_", "north"),
                 (r"clk$|rst_n$|tck$|tms$|tdi$|tdo$|trst_n$|scan_", "west")],
    },
}
SLVT_PCT = 25.0
HOLD_AREA_PCT = 10.0
CHAIN_SPREAD_PCT = 5.0
# A memory macro stands upright: any orientation that keeps its height vertical.
UPRIGHT = {"R0", "R180", "MX", "MY"}

misses = []


def report(name, good, text):
    print(f"{'PASS' if good else 'MISS'}  {name:<14} {text}")
    if not good:
        misses.append(name)


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def load(path, level):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        if not os.environ.get("FLOW_HOME"):
            sys.exit("a DEF needs the platform's LEFs: set FLOW_HOME")
        lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    if block.getName() != level:
        sys.exit(f"{path} holds {block.getName()}, not {level}")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def width(box):
    return box.xMax() - box.xMin()


def height(box):
    return box.yMax() - box.yMin()


def area(block, box):
    return microns(block, width(box)) * microns(block, height(box))


def overlap(block, one, two):
    dx = min(one.xMax(), two.xMax()) - max(one.xMin(), two.xMin())
    dy = min(one.yMax(), two.yMax()) - max(one.yMin(), two.yMin())
    return microns(block, max(dx, 0)) * microns(block, max(dy, 0))


def side_of(box, outline):
    gaps = {"west": box.xMin() - outline.xMin(), "east": outline.xMax() - box.xMax(),
            "south": box.yMin() - outline.yMin(), "north": outline.yMax() - box.yMax()}
    return min(gaps, key=gaps.get)


def pin_side(inst):
    # Which edge of the placed macro its signal pins sit on.
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    if not boxes:
        return "none"
    x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
    y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
    outline = inst.getBBox()
    gaps = {"west": x - outline.xMin(), "east": outline.xMax() - x, "south": y - outline.yMin(), "north": outline.yMax() - y}
    return min(gaps, key=gaps.get)


# STANDARD CELLS
def cells(block):
    logic, taps = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith("DECAP"):
            continue
        (taps if master.getType() == "CORE_WELLTAP" else logic).append(inst)
    return logic, taps


def cell_area(block, insts):
    return sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight()) for inst in insts)


def check_utilization(block, level, logic, taps):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    free = area(block, core) - sum(overlap(block, inst.getBBox(), core) for inst in macros)
    used = cell_area(block, logic) + cell_area(block, taps)
    target = TARGETS[level]["utilization_pct"]
    if not logic or free <= 0:
        return report("utilization", False, "no standard cells or no free core area to measure")
    figure = 100 * used / free
    report("utilization", figure >= target,
           f"{figure:.1f}% ({used:.0f} um2 of cells and taps over {free:.0f} um2 of core less {len(macros)} macros), target {target:.0f}%")


def check_cells(block, logic):
    if not logic:
        return report("slvt", False, "no standard cells")
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    report("slvt", 100 * slvt <= SLVT_PCT * len(logic), f"{100 * slvt / len(logic):.1f}% of {len(logic)} cells, limit {SLVT_PCT:.0f}%")

    # The resizer names its hold buffers holdN; the HB delay cells are hold buffers by type.
    hold = [inst for inst in logic if re.match(r"hold\d+$", inst.getName()) or inst.getMaster().getName().startswith("HB")]
    share = 100 * cell_area(block, hold) / cell_area(block, logic)
    report("hold_buffers", share < HOLD_AREA_PCT, f"{share:.1f}% of cell area in {len(hold)} hold buffers, limit {HOLD_AREA_PCT:.0f}%")


# PINS
def check_pins(block, level):
    outline = block.getDieArea()
    wrong, found = [], {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        name = bterm.getName()
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(boxes[0], outline)
        found[name] = (side, boxes[0])
        for pattern, wanted in TARGETS[level]["pins"]:
            if re.match(pattern, name):
                if side != wanted:
                    wrong.append(f"{name} {side}, not {wanted}")
                break
    report("pins", not wrong and bool(found), f"{len(found)} placed; " + ("; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "") if wrong else "every interface on its edge"))

    if level == "frm_slice" and "clk" in found:
        box = found["clk"][1]
        middle = (outline.xMin() + outline.xMax()) / 2
        offset = abs((box.xMin() + box.xMax()) / 2 - middle) / width(outline)
        report("clock_pin", offset <= 1 / 6, f"clk {100 * offset:.0f}% of the width from the middle of the south edge")
    if level == "gimbal_frm":
        spans = []
        for port in range(4):
            xs = [box.xMin() for name, (side, box) in found.items() if name.startswith(f"desc{port}_")]
            spans.append((min(xs), max(xs)) if xs else None)
        ordered = all(spans) and all(spans[port][1] < spans[port + 1][0] for port in range(3))
        report("port_order", ordered, "descriptor ports 0 to 3 from west to east" if ordered else "descriptor ports are missing or interleaved")


# MACROS
def check_macros(block, level):
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
    if level == "frm_slice":
        core = block.getCoreArea()
        faults = []
        for inst in banks:
            box = inst.getBBox()
            if height(box) <= width(box):
                faults.append(f"{inst.getName()} lies flat")
            if (box.yMin() + box.yMax()) / 2 < (core.yMin() + core.yMax()) / 2:
                faults.append(f"{inst.getName()} is in the south half")
        # Each pair faces the pin channel between its two banks.
        for west, east in zip(banks[0::2], banks[1::2]):
            if pin_side(west) != "east" or pin_side(east) != "west" or east.getBBox().xMin() <= west.getBBox().xMax():
                faults.append(f"{west.getName()} ({west.getOrient()}) and {east.getName()} ({east.getOrient()}) do not face a channel")
        if len(banks) != 4:
            faults.insert(0, f"{len(banks)} banks, expected 4")
        report("macros", not faults, "; ".join(faults) if faults else "4 banks upright in the north half, pairs facing their pin channels")
        return

    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "frm_slice"), key=lambda inst: inst.getName())
    memories = [inst for inst in block.getInsts() if inst.getMaster().getName() in ("fakeram_256x64", "fakeregfile_128x64")]
    if len(slices) != 4 or len(memories) != 6:
        return report("macros", False, f"{len(slices)} slices and {len(memories)} memories, expected 4 and 6")
    west_to_east = sorted(slices, key=lambda inst: inst.getBBox().xMin())
    faults = [] if west_to_east == slices else ["slices are not in port order from west to east"]
    gaps = [microns(block, two.getBBox().xMin() - one.getBBox().xMax()) for one, two in zip(west_to_east, west_to_east[1:])]
    limit = TARGETS[level]["channel_um"]
    report("channels", all(0 <= gap <= limit for gap in gaps), ", ".join(f"{gap:.2f}" for gap in gaps) + f" um between slices, at most {limit:.0f}")

    # The specification's floorplan: the memories stand upright in the north band, tenant memory N over
    # the outer end of slice N with its pins towards the middle of the die, and the two event memories over
    # slices 1 and 2 with their pins towards the alley between them.
    slice_top = max(inst.getBBox().yMax() for inst in slices)
    die = block.getDieArea()
    die_middle = (die.xMin() + die.xMax()) / 2
    for inst in memories:
        box = inst.getBBox()
        middle = (box.xMin() + box.xMax()) / 2
        if inst.getOrient() not in UPRIGHT:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not upright")
        inward = "east" if middle < die_middle else "west"
        if pin_side(inst) != inward:
            faults.append(f"{inst.getName()} has its pins {pin_side(inst)}, not {inward}")
        if box.yMin() < slice_top:
            faults.append(f"{inst.getName()} is below the slices' top edge")
        tenant = re.search(r"u_tenant_ram(\d)", inst.getName())
        if tenant:
            under = slices[int(tenant[1])].getBBox()
            if not under.xMin() <= middle <= under.xMax():
                faults.append(f"{inst.getName()} is not above slice {tenant[1]}")
        elif not slices[1].getBBox().xMin() <= middle <= slices[2].getBBox().xMax():
            faults.append(f"{inst.getName()} is not above slices 1 and 2")
    report("macros", not faults, "; ".join(faults) if faults else "memories upright in the north band over their slices, pins towards the middle")


# ROUTING LAYERS
def check_layers(block, level, settings):
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(TARGETS[level]["top_layer"]).getRoutingLevel()
    setting = settings.get("MAX_ROUTING_LAYER", "")
    layer = tech.findLayer(setting)
    above = set()
    # Supply pins may sit above the signal layers, up to the bump layer.
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    above.add(box.getTechLayer().getName())
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            used = decoder.getLayer()
            if used is not None and used.getRoutingLevel() > limit:
                above.add(used.getName())
    good = layer is not None and layer.getRoutingLevel() <= limit and not above
    report("layers", good, f"MAX_ROUTING_LAYER {setting or 'unset'}, limit {TARGETS[level]['top_layer']}" + (f"; pins or wires on {', '.join(sorted(above))}" if above else ""))


# FLOW SETTINGS
def check_settings(level, settings):
    faults = []
    if level == "frm_slice" and settings.get("SCAN_CHAINS") != str(TARGETS[level]["chains"]):
        faults.append(f"SCAN_CHAINS {settings.get('SCAN_CHAINS', 'unset')}, not {TARGETS[level]['chains']}")
    if level == "gimbal_frm":
        channel = float(settings.get("TOP_CHANNEL_UM", "nan"))
        if not channel <= TARGETS[level]["channel_um"]:
            faults.append(f"TOP_CHANNEL_UM {settings.get('TOP_CHANNEL_UM', 'unset')}, over {TARGETS[level]['channel_um']:.0f}")
    planned = f"SCAN_CHAINS {settings.get('SCAN_CHAINS')}" if level == "frm_slice" else f"TOP_CHANNEL_UM {settings.get('TOP_CHANNEL_UM')}"
    report("settings", not faults, "; ".join(faults) if faults else planned)


# SCAN CHAINS
single_inputs = {}


def single_input(master):
    # Buffers, inverters and delay cells of any name: one signal input and one output.
    if master.getName() not in single_inputs:
        pins = sorted(mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
        single_inputs[master.getName()] = not master.isBlock() and pins == ["INPUT", "OUTPUT"]
    return single_inputs[master.getName()]


def clock_root(iterm):
    # Up through the tree's buffers and inverters to a clock gate, a port or a hardened block.
    net, seen = iterm.getNet(), set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return "port " + net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return "net " + net.getName()
        inst = drivers[0].getInst()
        if not single_input(inst.getMaster()):
            return "cell " + inst.getName()
        net = next((other.getNet() for other in inst.getITerms() if other.isInputSignal() and other.getNet() is not None), None)
    return "none"


def is_scan_input(iterm):
    name = iterm.getMTerm().getName()
    return name == "SI" or (iterm.getInst().getMaster().isBlock() and name.startswith("scan_in["))


def next_stop(net, visited):
    """The scan input or scan_out port that net reaches through buffers, inverters and lockup latches, and whether a latch lay on the way."""
    # Hold and repair buffers after the tree can stand a dozen deep on one scan path, so the search has no depth limit.
    frontier = [(net, False)]
    while frontier:
        following = []
        for here, latch in frontier:
            ports = [bterm for bterm in here.getBTerms() if bterm.getName().startswith("scan_out[")]
            if ports:
                return ports[0], latch
            loads = [iterm for iterm in here.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() not in visited]
            scan = [iterm for iterm in loads if is_scan_input(iterm)]
            if scan:
                return scan[0], latch
            for iterm in loads:
                inst = iterm.getInst()
                lockup = inst.getMaster().getName().startswith("DLL") and iterm.getMTerm().getName() == "D"
                if not single_input(inst.getMaster()) and not lockup:
                    continue
                visited.add(inst.getName())
                outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet() is not None]
                following += [(output, latch or lockup) for output in outputs]
        frontier = following
    return None, False


def trace(block, start, slice_chains):
    """Flops in the chain from port start, the clock-tree changes that lack a lockup latch, and the first of them.

    A chain that does not end on its own scan_out port has length 0."""
    length, unguarded, first, visited, tree, previous = 0, 0, None, set(), None, None
    net = start.getNet()
    while net is not None:
        stop, latch = next_stop(net, visited)
        if stop is None:
            return 0, unguarded, first
        if isinstance(stop, odb.dbBTerm):
            return (length if stop.getName() == start.getName().replace("scan_in", "scan_out") else 0), unguarded, first
        inst = stop.getInst()
        visited.add(inst.getName())
        if inst.getMaster().isBlock():
            index = int(re.search(r"\[(\d+)\]", stop.getMTerm().getName())[1])
            length += slice_chains[index] if index < len(slice_chains) else 0
            here = "block " + inst.getName()
            output = inst.findITerm(f"scan_out[{index}]")
        else:
            length += 1
            here = clock_root(inst.findITerm("CLK"))
            output = next((iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in ("QN", "Q")), None)
        if tree is not None and here != tree and not latch:
            unguarded += 1
            first = first or f"{previous} ({tree}) to {inst.getName()} ({here})"
        tree, previous = here, inst.getName()
        net = output.getNet() if output is not None else None
    return 0, unguarded, first


def chain_lengths(block, slice_chains=()):
    starts = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                    key=lambda bterm: int(re.search(r"\[(\d+)\]", bterm.getName())[1]))
    return [trace(block, bterm, slice_chains) for bterm in starts]


def check_chains(block, level, slice_db):
    stitched = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet() is not None]
    if not stitched:
        return print("N/A   chains         no scan flop is stitched yet")
    # A top chain counts its own segment and the slice chain that it enters.
    slice_chains = []
    if level == "gimbal_frm":
        if slice_db is None:
            return report("chains", False, "the top's chains need the slice's database (--slice)")
        slice_chains = [length for length, _, _ in chain_lengths(load(slice_db, "frm_slice")[1])]
    chains = chain_lengths(block, slice_chains)
    lengths = [length for length, _, _ in chains if length]
    wanted = TARGETS[level]["chains"]
    if not lengths:
        return report("chains", False, "scan flops are placed, but no chain leads from a scan_in port to its scan_out port")
    spread = 100 * (max(lengths) / min(lengths) - 1)
    unguarded = sum(count for _, count, _ in chains)
    first = next((where for _, _, where in chains if where), None)
    report("chains", len(lengths) == wanted and spread <= CHAIN_SPREAD_PCT and not unguarded,
           f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} cells (+{spread:.1f}%), {unguarded} clock-tree changes without a lockup latch"
           + (f", the first from {first}" if first else "") + f"; target {wanted}, at most +{CHAIN_SPREAD_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan figures that sign-off leaves to the project.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database", help="placed or routed .odb, or a .def")
    parser.add_argument("settings", help="the level's flow config.mk")
    parser.add_argument("--slice", dest="slice_db", help="the slice's .odb, for the top's chains")
    arguments = parser.parse_args(sys.argv[1:])

    settings = flow_settings(arguments.settings)
    db, block = load(arguments.database, arguments.level)
    logic, taps = cells(block)
    print(f"{arguments.level}: {arguments.database}")
    check_utilization(block, arguments.level, logic, taps)
    check_cells(block, logic)
    check_pins(block, arguments.level)
    check_macros(block, arguments.level)
    check_layers(block, arguments.level, settings)
    check_settings(arguments.level, settings)
    check_chains(block, arguments.level, arguments.slice_db)
    print(f"{len(misses)} missed: {', '.join(misses)}" if misses else "every target met")
    sys.exit(1 if misses else 0)


main()
