import os
import re
import sys
from collections import Counter
from fnmatch import fnmatch

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

SLVT_LIMIT = 0.28
CHAIN_SPREAD_LIMIT = 0.10
CLOCK_PORTS = {"clk", "pclk"}
SIGNAL_TOP_LAYER = 7
SUPPLY_ONLY_LAYERS = {"M8", "M9"}

# first stages of foe_sync and foe_reset_sync, as synthesis names them
SYNCHRONIZER_FIRST_STAGE = "*sync*.meta$*"

# cells a scan path or a clock path may pass through, by master name
BUFFER_PREFIXES = ("BUF", "HB", "CKBUF")
INVERTER_PREFIXES = ("INV", "CKINV")
LATCH_PREFIXES = ("DLL", "DHL")
CLOCK_GATE_PREFIXES = ("ICG",)


def master_name(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return master_name(inst).startswith("SDFH")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer.getName())
    return int(match.group(1)) if match else None


def physical_only(master):
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def check_slvt(report, block, max_cells=None):
    logic = Counter()
    physical = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        counts = physical if physical_only(master) else logic
        counts["all"] += 1
        if master.getName().endswith("_SL"):
            counts["slvt"] += 1
    if not logic["all"]:
        report.item("slvt share", False, "no standard cells in the database")
        return
    share = logic["slvt"] / logic["all"]
    with_physical = (logic["slvt"] + physical["slvt"]) / (logic["all"] + physical["all"])
    report.item("slvt share", share <= SLVT_LIMIT,
                f"{logic['slvt']} of {logic['all']} cells SLVT, {100 * share:.2f}% (limit {100 * SLVT_LIMIT:.0f}%); "
                f"{physical['all']} taps, fill and decap not counted, {100 * with_physical:.2f}% with them")
    if max_cells is not None:
        report.item("standard cells", logic["all"] <= max_cells,
                    f"{logic['all']} standard cells placed and routed, taps, fill and decap not counted (limit {max_cells})")


class Tracer:
    def __init__(self, block):
        self.block = block
        self.roots = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def clock_root(self, net):
        """The clock port behind a net, through buffers, inverters and clock gates."""
        path = []
        root = None
        for _ in range(64):
            if net is None:
                root = "unconnected"
                break
            if net.getId() in self.roots:
                root = self.roots[net.getId()]
                break
            path.append(net.getId())
            bterms = [bterm.getName() for bterm in net.getBTerms()]
            if bterms:
                root = bterms[0]
                break
            driver = self.driver(net)
            if driver is None:
                root = "undriven"
                break
            inst = driver.getInst()
            name = master_name(inst)
            if name.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                net = inst.findITerm("A").getNet()
            elif name.startswith(CLOCK_GATE_PREFIXES):
                net = inst.findITerm("CLK").getNet()
            else:
                root = f"{inst.getName()} ({name})"
                break
        for net_id in path:
            self.roots[net_id] = root
        return root

    def following(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers, inverters and latches."""
        found = []
        pending = [(net, [])]
        seen = set()
        while pending:
            net, latches = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    found.append((bterm.getName(), latches))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = master_name(inst)
                pin = iterm.getMTerm().getName()
                if is_scan_flop(inst) and pin == "SI":
                    found.append((inst, latches))
                elif name.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES) and pin == "A":
                    pending.append((inst.findITerm("Y").getNet(), latches))
                elif name.startswith(LATCH_PREFIXES) and pin == "D":
                    pending.append((inst.findITerm("Q").getNet(), latches + [inst]))
        return found


def trace_chains(report, block, tracer):
    chains = []
    count = 0
    while block.findBTerm(f"scan_in[{count}]") is not None:
        count += 1
    report.item("scan ports", count == 16 and block.findBTerm("scan_out[15]") is not None,
                f"{count} scan inputs")
    for index in range(count):
        elements = []
        links = []
        problem = None
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        visited = set()
        latches_before = []
        while True:
            found = tracer.following(net)
            if len(found) != 1:
                names = [item.getName() if not isinstance(item, str) else item for item, _ in found]
                where = elements[-1].getName() if elements else f"scan_in[{index}]"
                problem = (f"after {where} the chain reaches {len(found)} scan inputs or ports"
                           + (f" ({' '.join(names[:4])})" if names else ""))
                break
            item, latches = found[0]
            if isinstance(item, str):
                if item != f"scan_out[{index}]":
                    problem = f"ends on {item}"
                links.append(latches)
                break
            if item.getId() in visited:
                problem = f"loops back to {item.getName()}"
                break
            visited.add(item.getId())
            if elements:
                links.append(latches)
            elif latches:
                latches_before = latches
            elements.append(item)
            net = item.findITerm("QN").getNet()
        chains.append({"index": index, "elements": elements, "links": links, "problem": problem,
                       "latches_before": latches_before})
        report.item(f"scan chain {index}", problem is None and bool(elements),
                    f"{len(elements)} flops from scan_in[{index}]" + (f", {problem}" if problem else f" to scan_out[{index}]"))
    return chains


def check_scan(report, block, tracer):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    chains = trace_chains(report, block, tracer)
    if not chains:
        return

    owners = Counter(inst.getId() for chain in chains for inst in chain["elements"])
    missing = [inst.getName() for inst in flops if owners[inst.getId()] == 0]
    repeated = [inst.getName() for inst in flops if owners[inst.getId()] > 1]
    report.item("scan coverage", not missing and not repeated,
                f"{len(flops) - len(missing)} of {len(flops)} SDFH on a chain, {len(repeated)} on two"
                + (f", missing {' '.join(missing[:3])}" if missing else "")
                + (f", repeated {' '.join(repeated[:3])}" if repeated else ""))

    lengths = [len(chain["elements"]) for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.item("scan balance", spread <= CHAIN_SPREAD_LIMIT,
                f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% of the longest "
                f"(limit {100 * CHAIN_SPREAD_LIMIT:.0f}%)")

    first_stages = [inst.getName() for inst in block.getInsts()
                    if master_name(inst).startswith(("SDF", "DFF"))
                    and fnmatch(inst.getName(), SYNCHRONIZER_FIRST_STAGE)]
    ends = [chain["elements"][-1].getName() for chain in chains if chain["elements"]]
    wrong = [name for name in ends if name in first_stages]
    report.item("scan chain ends", bool(first_stages) and not wrong,
                f"{len(first_stages)} synchronizer first stages found by name"
                + (f", chains end on {' '.join(wrong)}" if wrong else ", none ends a chain"))

    missing_latch = []
    extra_latch = []
    unclocked = []
    latch_count = 0
    for chain in chains:
        elements = chain["elements"]
        latch_count += len(chain["latches_before"]) + sum(len(latches) for latches in chain["links"])
        if chain["latches_before"]:
            extra_latch.append(f"scan_in[{chain['index']}]")
        for position, latches in enumerate(chain["links"][:len(elements) - 1]):
            launch = tracer.clock_root(elements[position].findITerm("CLK").getNet())
            capture = tracer.clock_root(elements[position + 1].findITerm("CLK").getNet())
            for root in (launch, capture):
                if root not in CLOCK_PORTS:
                    unclocked.append(f"{elements[position].getName()} clock from {root}")
            for latch in latches:
                root = tracer.clock_root(latch.findITerm("CLK").getNet())
                if root not in CLOCK_PORTS:
                    unclocked.append(f"{latch.getName()} clock from {root}")
            if launch != capture and len(latches) != 1:
                missing_latch.append(f"{elements[position].getName()} ({launch}) to "
                                     f"{elements[position + 1].getName()} ({capture}) with {len(latches)} latches")
            if launch == capture and latches:
                extra_latch.append(f"{elements[position].getName()} to {elements[position + 1].getName()} ({launch})")
        if len(chain["links"]) == len(elements) and chain["links"] and chain["links"][-1]:
            extra_latch.append(f"{elements[-1].getName()} to scan_out[{chain['index']}]")
    all_latches = sum(1 for inst in block.getInsts() if master_name(inst).startswith(LATCH_PREFIXES))
    problems = missing_latch + extra_latch + unclocked
    report.item("lockup latches", not problems and all_latches == latch_count,
                f"{latch_count} on chains, {all_latches} in the design, {len(missing_latch)} clock changes without one, "
                f"{len(extra_latch)} where the clock does not change, {len(unclocked)} pins off the clock ports"
                + (f": {'; '.join(problems[:3])}" if problems else ""))


def sbox_layers(sbox):
    if sbox.isVia():
        via = sbox.getTechVia() or sbox.getBlockVia()
        return {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    return {sbox.getTechLayer().getName()}


def grid_layers(path):
    """Strap layers and connected layer pairs of the power grid script."""
    straps = set()
    connections = []
    with open(path) as file:
        for line in file:
            match = re.search(r"add_pdn_stripe\b.*-layer\s+(\S+)", line)
            if match:
                straps.add(match.group(1))
            match = re.search(r"add_pdn_connect\b.*-layers\s+\{(\S+)\s+(\S+)\}", line)
            if match:
                connections.append(tuple(int(layer[1:]) for layer in match.groups()))
    if not straps or not connections:
        raise SystemExit(f"check_layout: no straps or connections found in {path}")
    return straps, connections


def check_layers(report, block, tech, grid_path):
    straps, connections = grid_layers(grid_path)
    numbers = {layer.getName(): layer_number(layer) for layer in tech.getLayers()}

    routed = 0
    high = Counter()
    on_supply_layers = Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        wire = net.getWire()
        if wire is not None:
            routed += 1
            layers |= floorplan.wire_layers(wire)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layers |= sbox_layers(sbox)
        for layer in layers:
            if numbers.get(layer) is not None and numbers[layer] > SIGNAL_TOP_LAYER:
                high[net.getName()] += 1
            if layer in SUPPLY_ONLY_LAYERS:
                on_supply_layers[layer] += 1
    report.item("signal routing", routed > 0 and not high,
                f"{routed} routed signal and clock nets, {len(high)} with wires or vias above M{SIGNAL_TOP_LAYER}"
                + (f": {' '.join(list(high)[:4])}" if high else "")
                + ("" if routed else ", the database is not routed"))

    stray = Counter()
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    bottom, top = sorted(numbers[layer] for layer in sbox_layers(sbox))
                    if not any(low <= bottom and top <= upper for low, upper in connections):
                        stray[f"via M{bottom}-M{top}"] += 1
                else:
                    layer = sbox.getTechLayer().getName()
                    supply_layers.add(layer)
                    # grid generation patches the middle layers of stacked vias to their minimum area
                    patch = sbox.getWireShapeType() == "DRCFILL" and any(
                        low < numbers[layer] < upper for low, upper in connections)
                    if layer not in straps and not patch:
                        stray[layer] += 1
        if net.getWire() is not None and floorplan.wire_layers(net.getWire()) - straps:
            stray[f"{net.getName()} routed wire"] += 1
    report.item("supply layers", not stray and SUPPLY_ONLY_LAYERS <= supply_layers,
                f"supply wires and via patches on {' '.join(sorted(supply_layers, key=lambda name: numbers[name]))}, "
                f"grid layers {' '.join(sorted(straps, key=lambda name: numbers[name]))}"
                + (f", off the grid: {' '.join(f'{key} x{count}' for key, count in stray.items())}" if stray else ""))

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in SUPPLY_ONLY_LAYERS:
                    pins.append(bterm.getName())
    count = sum(on_supply_layers.values()) + len(pins)
    report.item("power-only layers", count == 0,
                f"{count} signal nets or pins on {' or '.join(sorted(SUPPLY_ONLY_LAYERS))}"
                + (f": {' '.join(pins[:4])}" if pins else ""))


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: openroad -python -exit scripts/check_layout.py DATABASE SETTINGS GRID_SCRIPT [MAX_CELLS]")
    database, settings_path, grid_path = sys.argv[1:4]
    max_cells = int(sys.argv[4]) if len(sys.argv) == 5 else None
    settings = floorplan.read_settings(settings_path)
    if not os.path.exists(database):
        raise SystemExit(f"check_layout: {database} missing")
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None:
        raise SystemExit(f"check_layout: cannot read {database}")
    block = db.getChip().getBlock()
    report = floorplan.Report()

    check_slvt(report, block, max_cells)
    check_scan(report, block, Tracer(block))
    orientations = floorplan.setting(settings, "macro_orientations")
    channel = float(floorplan.setting(settings, "channel_um")[0])
    halo = float(floorplan.setting(settings, "macro_halo_um")[0])
    floorplan.check_macros(report, block, channel, orientations, halo)
    floorplan.check_pins(report, block)
    check_layers(report, block, db.getTech(), grid_path)

    if report.failures:
        print(f"check_layout: FAIL, {report.failures} items")
        sys.exit(1)
    print("check_layout: PASS")


if __name__ == "__main__":
    main()
