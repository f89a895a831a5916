#!/usr/bin/env python3
"""Hold a placed zambezi_pct database to the floorplan and scan targets.

Run under OpenROAD: openroad -python -no_splash -exit scripts/check_floorplan.py DATABASE [--chains FILE]
"""

import argparse
import collections
import re
import sys
from pathlib import Path

import odb

UTILIZATION_PCT = 52.0
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 4.0
CHAINS = 16
CHAIN_SPREAD_PCT = 2.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_NETS = ("VDD", "VSS")
LINE_BUFFER = "fakeregfile_64x64"
WEST_FACING = ("fakeregfile_128x64", "fakeregfile_32x46")
LOWER_MACROS = 5
UPPER_MACROS = 4
PIN_CHANNEL_UM = 8.0
STRIP_UM = 18.0
STRIP_ROWS_UM = 14.0

# edge of every port, and the stretch of it in um from its south or west end (None for the l's own edge)
SIDES = [
    (r"rr_", "south", (0.0, 100.0)),
    (r"(wb|alloc)_", "west", None),
    (r"(rsp_|viral$)", "north", None),
    (r"ahb_", "east", None),
    (r"(core_clk$|scan_clk)", "south", (70.0, 74.0)),
    (r"(core_rst_n|test_mode|scan_)", "south", (68.0, 76.0)),
]


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"check_floorplan: FAIL: {text}")

    def info(self, text):
        print(f"check_floorplan: {text}")


def overlap(a, b):
    """Area shared by two (x0, y0, x1, y1) boxes."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def covers(outer, inner, slack):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def check_outline(block, report, dbu):
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    half_x = (die[0] + die[2]) // 2
    half_y = (die[1] + die[3]) // 2
    notch = (half_x, half_y, die[2], die[3])
    report.info(f"die {die[2] / dbu:.2f} x {die[3] / dbu:.2f} um, notch from ({half_x / dbu:.2f}, {half_y / dbu:.2f})")

    # rows and blockages
    rows_inside = [row.getName() for row in block.getRows() if overlap(box(row.getBBox()), notch)]
    if rows_inside:
        report.fail(f"{len(rows_inside)} rows enter the notch, such as {rows_inside[0]}")
    hard = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    if not any(covers(shape, (notch[0], notch[1], core[2], core[3]), 1) for shape in hard):
        report.fail("no hard placement blockage covers the notch")
    obstructed = collections.defaultdict(list)
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        obstructed[shape.getTechLayer().getName()].append(box(shape))
    metals = [layer.getName() for layer in block.getDataBase().getTech().getLayers()
              if layer.getType() == "ROUTING" and re.fullmatch(r"M\d+", layer.getName())]
    bare = [name for name in metals if not any(covers(shape, notch, 1) for shape in obstructed[name])]
    if bare:
        report.fail(f"the notch has no routing obstruction on {', '.join(bare)}")

    # nothing placed or drawn in the notch
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and overlap(box(inst.getBBox()), notch)]
    if intruders:
        report.fail(f"{len(intruders)} instances lie in the notch, such as {intruders[0]}")
    supply_shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            supply_shapes += sum(1 for shape in wire.getWires() if overlap(box(shape), notch))
    if supply_shapes:
        report.fail(f"{supply_shapes} supply shapes enter the notch")

    # utilization of the l
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, notch)
    # fillers only close the rows, so they are not counted as used
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    utilization = 100.0 * used / core_area
    report.info(f"utilization of the l-shaped core {utilization:.1f}% ({used / dbu / dbu:.0f} of {core_area / dbu / dbu:.0f} um2,"
                f" target {UTILIZATION_PCT:g}%)")
    if not UTILIZATION_PCT - UTILIZATION_BELOW <= utilization <= UTILIZATION_PCT + UTILIZATION_ABOVE:
        report.fail(f"utilization {utilization:.1f}% lies outside {UTILIZATION_PCT - UTILIZATION_BELOW:g}"
                    f" to {UTILIZATION_PCT + UTILIZATION_ABOVE:g}%")
    return die, notch


def check_pins(block, report, die, notch, dbu):
    counts = collections.Counter()
    misplaced = collections.defaultdict(list)
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        if not pins:
            misplaced["has no pin"].append(name)
            continue
        shape = box(pins[0].getBBox())
        distances = {"south": shape[1] - die[1], "north": die[3] - shape[3], "west": shape[0] - die[0], "east": die[2] - shape[2]}
        edge = min(distances, key=distances.get)
        along = (shape[0] + shape[2]) / 2 if edge in ("south", "north") else (shape[1] + shape[3]) / 2
        counts[edge] += 1
        wanted = next(((side, stretch) for pattern, side, stretch in SIDES if re.match(pattern, name)), None)
        if wanted is None:
            misplaced["have no edge in the floorplan"].append(name)
            continue
        side, stretch = wanted
        if edge != side:
            misplaced[f"are on the {edge} edge, not the {side} edge"].append(name)
        elif (edge == "north" and along > notch[0]) or (edge == "east" and along > notch[1]):
            misplaced[f"lie on the notch, not on the l's {edge} edge"].append(name)
        elif isinstance(stretch, tuple) and not stretch[0] * dbu <= along - die[0] <= stretch[1] * dbu:
            misplaced[f"lie outside {stretch[0]:g} to {stretch[1]:g} um of the {edge} edge"].append(name)
    for problem, names in sorted(misplaced.items()):
        report.fail(f"{len(names)} ports {problem}, such as {', '.join(sorted(names)[:3])}")
    report.info("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def pin_side(inst):
    """The edge of a macro that its signal pins lie on."""
    outline = box(inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = box(iterm.getBBox())
        xs.append((shape[0] + shape[2]) / 2)
        ys.append((shape[1] + shape[3]) / 2)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - outline[0], "east": outline[2] - x, "south": y - outline[1], "north": outline[3] - y}
    return min(distances, key=distances.get)


def check_macros(block, report, notch, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    buffer = [inst for inst in macros if inst.getMaster().getName() == LINE_BUFFER]
    logs = [inst for inst in macros if inst.getMaster().getName() in WEST_FACING]
    if len(buffer) != 9 or len(logs) != 3:
        report.fail(f"expected 9 line buffer macros and 3 log macros, found {len(buffer)} and {len(logs)}")
    for inst in macros:
        if not inst.isPlaced():
            report.fail(f"macro {inst.getName()} is not placed")

    # consumer log and error source against the notch's west edge, pins facing west
    for inst in logs:
        side = pin_side(inst)
        east = inst.getBBox().xMax()
        if side != "west":
            report.fail(f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side}, not facing west")
        if not notch[0] - 2 * dbu <= east <= notch[0] or inst.getBBox().yMax() <= notch[1]:
            report.fail(f"{inst.getName()} does not stand against the notch's west edge")

    # line buffer rows under the notch
    core = box(block.getCoreArea())
    macro_rows = {"lower": [], "upper": []}
    for inst in buffer:
        outline = box(inst.getBBox())
        if outline[0] < notch[0] - dbu or outline[3] > notch[1] + dbu:
            report.fail(f"{inst.getName()} does not lie under the notch")
        if pin_side(inst) not in ("east", "west"):
            report.fail(f"{inst.getName()} ({inst.getOrient()}) has its pins on the {pin_side(inst)}")
        if outline[1] - core[1] <= dbu:
            macro_rows["lower"].append(inst)
        elif notch[1] - outline[3] <= dbu:
            macro_rows["upper"].append(inst)
        else:
            report.fail(f"{inst.getName()} stands neither on the south edge nor against the notch")
    if len(macro_rows["lower"]) != LOWER_MACROS or len(macro_rows["upper"]) != UPPER_MACROS:
        report.fail(f"{len(macro_rows['lower'])} line buffer macros stand on the south edge and {len(macro_rows['upper'])}"
                    f" against the notch, not {LOWER_MACROS} and {UPPER_MACROS}")
    if not macro_rows["lower"] or not macro_rows["upper"]:
        report.fail("the line buffer has no strip between two rows")
        return

    # columns, flush with the east edge
    spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getName()) for inst in buffer)
    reach = None
    for start, end, name in spans:
        if reach is not None and start < reach[0]:
            report.fail(f"{name} shares a column with {reach[1]}")
        if reach is None or end > reach[0]:
            reach = (end, name)
    west = spans[0][0]
    east = max(end for _, end, _ in spans)
    if core[2] - east > dbu:
        report.fail(f"the line buffer ends {(core[2] - east) / dbu:.2f} um short of the east edge")

    # strip of rows between the two rows
    bottom = max(inst.getBBox().yMax() for inst in macro_rows["lower"])
    top = min(inst.getBBox().yMin() for inst in macro_rows["upper"])
    strip_rows = sum(row.getBBox().yMax() - row.getBBox().yMin() for row in block.getRows()
                     if row.getBBox().yMin() >= bottom and row.getBBox().yMax() <= top
                     and row.getBBox().xMin() <= west and row.getBBox().xMax() >= east)
    if top - bottom < STRIP_UM * dbu:
        report.fail(f"the strip between the line buffer rows is {(top - bottom) / dbu:.2f} um high, less than {STRIP_UM:g} um")
    if strip_rows < STRIP_ROWS_UM * dbu:
        report.fail(f"the strip holds {strip_rows / dbu:.2f} um of rows across the line buffer, less than {STRIP_ROWS_UM:g} um")

    # pin channels onto the strip
    others = [(inst.getName(), box(inst.getBBox())) for inst in macros]
    narrowest = None
    for level, members in macro_rows.items():
        for inst in members:
            outline = box(inst.getBBox())
            low, high = (outline[1], top) if level == "lower" else (bottom, outline[3])
            side = pin_side(inst)
            if side not in ("east", "west"):
                continue
            beside = [other for name, other in others
                      if name != inst.getName() and min(other[3], high) > max(other[1], low)]
            if side == "west":
                width = min([outline[0] - core[0]] + [max(0, outline[0] - other[2]) for other in beside if other[0] < outline[0]])
            else:
                width = min([core[2] - outline[2]] + [max(0, other[0] - outline[2]) for other in beside if other[2] > outline[2]])
            if width < PIN_CHANNEL_UM * dbu:
                report.fail(f"{inst.getName()} ({inst.getOrient()}) faces {side} into a channel {width / dbu:.2f} um wide,"
                            f" less than {PIN_CHANNEL_UM:g} um")
            narrowest = width if narrowest is None else min(narrowest, width)
    report.info(f"macros: {len(buffer)} line buffer ({len(macro_rows['lower'])} on the south edge, {len(macro_rows['upper'])} against"
                f" the notch), strip {(top - bottom) / dbu:.2f} um high with {strip_rows / dbu:.2f} um of rows,"
                f" pin channels {(narrowest or 0) / dbu:.2f} um or wider, {len(logs)} log and error source")


def trace_chains(block, report):
    """Chains from the database, scan_out back to scan_in, by the SI connections and through repair buffers."""
    chains = {}
    for k in range(CHAINS):
        scan_out = block.findBTerm(f"scan_out[{k}]")
        scan_in = block.findBTerm(f"scan_in[{k}]")
        if scan_out is None or scan_in is None:
            report.fail(f"scan_in[{k}] or scan_out[{k}] is missing")
            continue
        stages = []
        visited = set()
        net = scan_out.getNet()
        while net is not None and scan_in not in net.getBTerms():
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            inst = drivers[0].getInst() if len(drivers) == 1 else None
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()] if inst else []
            if inst is None or inst.getName() in visited:
                report.fail(f"chain {k} meets net {net.getName()}, which no scan flop or buffer drives once")
                break
            visited.add(inst.getName())
            if inst.getMaster().getName().startswith("SDFH") and drivers[0].getMTerm().getName() == "QN":
                stages.append(inst.getName())
                net = inst.findITerm("SI").getNet()
            elif len(inputs) == 1:
                net = inputs[0].getNet()
            else:
                report.fail(f"chain {k} meets {inst.getName()} ({inst.getMaster().getName()}), neither a scan flop nor a buffer")
                break
        else:
            if net is None:
                report.fail(f"chain {k} ends on an unconnected scan input")
            chains[k] = stages[::-1]
    return chains


def check_chains(block, report, description):
    chains = trace_chains(block, report)
    lengths = [len(stages) for stages in chains.values()]
    if len(chains) != CHAINS:
        report.fail(f"{len(chains)} chains traced from scan_out to scan_in, not {CHAINS}")
    if lengths:
        mean = sum(lengths) / len(lengths)
        report.info(f"chains: {len(lengths)}, {sum(lengths)} stages, {min(lengths)} to {max(lengths)} a chain")
        far = [k for k, stages in chains.items() if abs(len(stages) - mean) > mean * CHAIN_SPREAD_PCT / 100]
        if far:
            report.fail(f"chains {far} lie more than {CHAIN_SPREAD_PCT:g}% from the mean length of {mean:.1f}")
    chained = {name for stages in chains.values() for name in stages}
    unchained = []
    for inst in block.getInsts():
        if not re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName()):
            continue
        name = inst.getName()
        if "stage1" in name:
            if name in chained:
                report.fail(f"the synchronizer first stage {name} is in a chain")
        elif name not in chained:
            unchained.append(f"{name} ({inst.getMaster().getName()})")
    if unchained:
        report.fail(f"{len(unchained)} flops are in no chain, such as {', '.join(sorted(unchained)[:3])}")
    if description:
        written = collections.defaultdict(list)
        for line in Path(description).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                chain, position, name, _ = line.split()
                written[int(chain)].append((int(position), name))
        for k, stages in chains.items():
            if [name for _, name in sorted(written[k])] != stages:
                report.fail(f"chain {k} in the database differs from {description}")


def check_layers(block, report):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    setting = block.getMaxRoutingLayer()
    if setting < 1:
        report.fail("the database holds no signal routing layer setting (set_routing_layers)")
    elif setting > top:
        report.fail(f"signals may route up to routing level {setting}, above {TOP_SIGNAL_LAYER}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getRoutingLevel() > top and term.getSigType() not in ("POWER", "GROUND"):
                    report.fail(f"port {term.getName()} has a pin on {layer.getName()}")
    high = collections.Counter()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high[net.getName()] += 1
    if high:
        report.fail(f"{len(high)} signal nets have wires above {TOP_SIGNAL_LAYER}, such as {next(iter(high))}")
    report.info(f"signal routing layers up to level {setting} (target {TOP_SIGNAL_LAYER}, level {top})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed .odb, as written by the flow")
    parser.add_argument("--chains", help="chain description to compare with the database's chains")
    args = parser.parse_args()
    report = Report()
    if not Path(args.database).is_file():
        report.fail(f"{args.database} is missing")
        return 1
    if args.chains and not Path(args.chains).is_file():
        report.fail(f"{args.chains} is missing")
        args.chains = None
    try:
        database = odb.dbDatabase.create()
        odb.read_db(database, args.database)
        block = database.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        die, notch = check_outline(block, report, dbu)
        check_pins(block, report, die, notch, dbu)
        check_macros(block, report, notch, dbu)
        check_chains(block, report, args.chains)
        check_layers(block, report)
    except Exception as error:
        report.fail(f"could not finish: {type(error).__name__}: {error}")
    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
