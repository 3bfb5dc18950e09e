"""Hold the placed database and the flow settings to the floorplan and scan targets.

Run with: openroad -python -exit scripts/check_floorplan.py DATABASE SETTINGS
"""

import re
import sys
from fnmatch import fnmatch

import odb

UTILIZATION_WINDOW = (0.50, 0.58)
ASPECT_WINDOW = (2.7, 3.3)
PIN_SIDES = [
    ("mac_*", "south"),
    ("dma_*", "north"),
    ("apb_*", "west"),
    ("scan_*", "west"),
    ("clk", "west"),
    ("pclk", "west"),
    ("rst_n", "west"),
    ("presetn", "west"),
]
RESET_PORTS = {"rst_n", "presetn"}
SUPPLY_LAYERS = {"M8", "M9"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        word = "PASS" if passed else "FAIL"
        print(f"{word:4}  {name:28} {detail}")
        if not passed:
            self.failures += 1

    def not_applicable(self, name, detail):
        print(f"N/A   {name:28} {detail}")


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: setting {name} missing")
    return settings[name]


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def check_settings(report, settings):
    utilization = float(setting(settings, "core_utilization")[0])
    report.item("setting utilization", abs(utilization - 0.52) < 0.005, f"core_utilization {utilization}")
    aspect = float(setting(settings, "core_aspect")[0])
    report.item("setting aspect", aspect == 3.0, f"core_aspect {aspect}")
    channel = float(setting(settings, "channel_um")[0])
    report.item("setting channel", channel >= 15.0, f"channel_um {channel}")
    orientations = setting(settings, "macro_orientations")
    report.item("setting orientations", set(orientations) <= {"R0", "MY"}, " ".join(orientations))
    signal = setting(settings, "signal_layers")[0]
    report.item("setting signal layers", signal == "M2-M7", signal)
    clock = setting(settings, "clock_layers")[0]
    low, high = (int(layer[1:]) for layer in clock.split("-"))
    report.item("setting clock layers", low >= 2 and high <= 7, clock)
    chains = int(setting(settings, "scan_chains")[0])
    report.item("setting scan chains", chains == 16, f"scan_chains {chains}")
    top = setting(settings, "grid_top_pin_layer")[0]
    report.item("setting grid pins", top == "M9", f"grid_top_pin_layer {top}")
    halo = float(setting(settings, "macro_halo_um")[0])
    return channel, orientations, chains, halo


def check_area(report, block):
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    utilization = used / core_area
    low, high = UTILIZATION_WINDOW
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of the core over cells, taps and macros after placement "
                f"(window {100 * low:.0f}% to {100 * high:.0f}%)")
    aspect = core.dx() / core.dy()
    low, high = ASPECT_WINDOW
    report.item("core aspect", low <= aspect <= high,
                f"{microns(core.dx(), block):.1f} x {microns(core.dy(), block):.1f} um, {aspect:.2f}:1")


def pin_side(inst):
    """The macro side that holds its signal pins: west or east."""
    box = inst.getBBox()
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        if pin.xMin() - box.xMin() < box.xMax() - pin.xMax():
            west += 1
        else:
            east += 1
    return "west" if west >= east else "east"


def check_macros(report, block, channel, orientations, halo_um):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
    core = block.getCoreArea()
    report.item("macros", len(macros) == 12, f"{len(macros)} macros")
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        report.item("macro orientation", orientation in orientations, f"{name} {orientation}")
        box = inst.getBBox()
        side = pin_side(inst)
        if side == "west":
            edge = box.xMin()
            limit = core.xMin()
            for other in macros:
                other_box = other.getBBox()
                if other is not inst and other_box.xMax() <= edge and other_box.yMax() > box.yMin() and other_box.yMin() < box.yMax():
                    limit = max(limit, other_box.xMax())
            gap = edge - limit
        else:
            edge = box.xMax()
            limit = core.xMax()
            for other in macros:
                other_box = other.getBBox()
                if other is not inst and other_box.xMin() >= edge and other_box.yMax() > box.yMin() and other_box.yMin() < box.yMax():
                    limit = min(limit, other_box.xMin())
            gap = limit - edge
        report.item("macro pin channel", microns(gap, block) >= channel,
                    f"{name} pins {side}, {microns(gap, block):.1f} um clear")
    margin = round(halo_um * block.getDbUnitsPerMicron())
    boxes = [(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
             for box in (inst.getBBox() for inst in macros)]
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for x_min, y_min, x_max, y_max in boxes:
            if cell.xMin() < x_max and x_min < cell.xMax() and cell.yMin() < y_max and y_min < cell.yMax():
                inside += 1
    report.item("macro keep-out", inside == 0, f"{inside} cells within {halo_um} um of a macro")


def port_side(bterm, die):
    sides = set()
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if box.xMin() <= die.xMin():
            sides.add("west")
        if box.xMax() >= die.xMax():
            sides.add("east")
        if box.yMin() <= die.yMin():
            sides.add("south")
        if box.yMax() >= die.yMax():
            sides.add("north")
    return sides


def check_pins(report, block):
    die = block.getDieArea()
    wrong = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if fnmatch(name, pattern)), None)
        sides = port_side(bterm, die)
        counted += 1
        if expected is None or sides != {expected}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, expected {expected}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in SUPPLY_LAYERS:
                    wrong.append(f"{name} on {box.getTechLayer().getName()}")
    report.item("pin sides", not wrong, f"{counted} signal ports" + (": " + "; ".join(wrong[:5]) if wrong else ""))


def same_net(first, second):
    return first is not None and second is not None and first.getId() == second.getId()


def driver_instance(net, depth=0):
    """The cell behind a net, through buffers."""
    if net is None or depth > 8:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("BUF", "HB")):
                return driver_instance(inst.findITerm("A").getNet(), depth + 1)
            return inst.getName()
    return None


def ports_behind(net, gates=0, hops=0):
    """The input ports behind a net, through buffers, inverters and up to two other gates."""
    if net is None or hops > 40:
        return set()
    ports = {bterm.getName() for bterm in net.getBTerms()}
    for iterm in net.getITerms():
        if not iterm.isOutputSignal() or iterm.getInst().getMaster().isSequential():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            ports |= ports_behind(inst.findITerm("A").getNet(), gates, hops + 1)
        elif gates < 2:
            for pin in inst.getITerms():
                if pin.isInputSignal():
                    ports |= ports_behind(pin.getNet(), gates + 1, hops + 1)
    return ports


def check_scan(report, block, chains):
    flops = []
    reset_stages = []
    latches = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops.append(inst)
        elif master.startswith(("DFFASRHQN",)):
            # the pclk copy of the core reset is set through the core synchronizer's bypass gate
            ports = set().union(*(ports_behind(inst.findITerm(pin).getNet()) for pin in ("SETN", "RESETN")))
            if ports & RESET_PORTS:
                reset_stages.append(inst)
            else:
                plain.append(inst.getName())
        elif master.startswith("DLL"):
            latches.append(inst)
        elif master.startswith(("DFF", "SDFL", "DHL")):
            plain.append(inst.getName())
    # lockup latches are held to the chains by check_layout
    report.item("scan flops", not plain,
                f"{len(flops)} SDFH, {len(reset_stages)} reset synchronizer stages with an asynchronous set, "
                f"{len(latches)} lockup latches" + (f", not scan: {' '.join(plain[:5])}" if plain else ""))

    unstitched = sum(1 for inst in flops if driver_instance(inst.findITerm("SI").getNet()) == inst.getName())
    if unstitched == len(flops):
        report.not_applicable("scan chains", f"{chains} chains configured, not stitched yet "
                              "(every SI still on its own flop's output)")
        return
    lengths = []
    for index in range(chains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length = 0
        seen = set()
        while net is not None:
            following = None
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() not in seen:
                    following = inst
                    break
                if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "DLL")):
                    output = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
                    if output is not None and not same_net(output.getNet(), net):
                        following = inst
                        break
            if following is None:
                break
            seen.add(following.getName())
            if following.getMaster().getName().startswith("SDFH"):
                length += 1
                net = following.findITerm("QN").getNet()
            else:
                net = next(i for i in following.getITerms() if i.isOutputSignal()).getNet()
        lengths.append(length)
    total = sum(lengths)
    balanced = lengths and min(lengths) > 0 and max(lengths) <= 1.1 * min(lengths)
    report.item("scan chains", total == len(flops) and balanced,
                f"{len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}, {total} of {len(flops)} flops")


def wire_layers(wire):
    """Names of the layers that a routed wire and its vias touch."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        else:
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
        opcode = decoder.next()
    return layers


def check_layers(report, block, tech):
    low = tech.findRoutingLayer(block.getMinRoutingLayer()).getName()
    high = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
    report.item("signal layers", (low, high) == ("M2", "M7"), f"{low} to {high}")
    low = tech.findRoutingLayer(block.getMinLayerForClock()).getName()
    high = tech.findRoutingLayer(block.getMaxLayerForClock()).getName()
    report.item("clock layers", block.getMinLayerForClock() >= 2 and block.getMaxLayerForClock() <= 7, f"{low} to {high}")
    signal_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and wire_layers(wire) & SUPPLY_LAYERS:
            signal_wires += 1
    report.item("supply-only layers", signal_wires == 0, f"{signal_wires} signal nets on M8 or M9")
    top_pins = []
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} if bterm else set()
        top_pins.append(f"{name} on {' '.join(sorted(layers)) or 'nothing'}")
        if layers != {"M9"}:
            top_pins[-1] += " (expected M9)"
    report.item("grid pins", all("expected" not in entry for entry in top_pins), ", ".join(top_pins))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -exit scripts/check_floorplan.py DATABASE SETTINGS")
    database, settings_path = sys.argv[1:]
    settings = read_settings(settings_path)
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {database}")
    block = db.getChip().getBlock()
    report = Report()
    channel, orientations, chains, halo = check_settings(report, settings)
    check_area(report, block)
    check_macros(report, block, channel, orientations, halo)
    check_pins(report, block)
    check_scan(report, block, chains)
    check_layers(report, block, db.getTech())
    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} items")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
