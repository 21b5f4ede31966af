"""Floorplan and scan check"""

# Run inside OpenROAD's Python: openroad -python -no_splash -exit scripts/check_floorplan.py ...

import argparse
import os
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import make_pins  # noqa: E402

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
HALO = 2.0
BUFFER_STRIP = 4.0
BUFFER_STRIP_DENSITY = 0.60
CHANNEL = (20.0, 24.0)
BACK_TO_BACK = 4.0
WEST_COLUMN = (8.0, 12.0)
TOLERANCE = 0.06
SOUTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
SLVT_SHARE = 0.28
# Registers that stay plain flops: the reset synchronizer stages and the dividers, named as synthesis
# names them, so a synchronizer's second stage takes the name of its output
PLAIN_REGISTERS = (
    "clocks.core_sync.sampled", "clocks.core_sync.reset",
    "clocks.port_sync.sampled", "clocks.port_sync.reset",
    "clocks.reg_sync.sampled", "clocks.reg_sync.reset",
    "clocks.port_divider", "clocks.reg_divider", "clocks.reg_divider_lag",
)
CHAIN_COUNT = 16
BALANCE = 0.10
RESET_PINS = ("rst_core_n", "rst_port_n", "rst_reg_n")

# West to east: master, unit pattern, orientation (R0 has its pins west, MY east)
MACRO_ROW = [
    ("fakeram_256x128", r"walker", "MY"),
    ("fakeram_256x64", r"walker", "R0"),
    ("fakeram_256x128", r"resolver", "MY"),
    ("fakeram7_128x64", r"resolver", "R0"),
    ("fakeram_256x128", r"engine", "MY"),
    ("fakeram_256x128", r"engine", "R0"),
    ("fakeram_256x128", r"engine", "MY"),
    ("fakeram_256x128", r"engine", "R0"),
]


class Checker:
    def __init__(self, pending=()):
        self.failures = 0
        self.open = 0
        self.pending = set(pending)

    def check(self, condition, message, item=None):
        """Count a miss as open, not failed, when its item stands in the pending list."""
        if not condition and item in self.pending:
            print(f"OPEN {message} (listed in signoff/pending as {item})", flush=True)
            self.open += 1
            return condition
        print(("pass " if condition else "FAIL ") + message, flush=True)
        if not condition:
            self.failures += 1
        return condition

    def summary(self):
        return f"check_floorplan: {self.failures} failed" + (f", {self.open} open" if self.open else "")


def pending_items(path):
    """The first word of every row of the pending list."""
    if not path.exists():
        return []
    rows = [line.split() for line in path.read_text().splitlines()]
    return [row[0] for row in rows if row and not row[0].startswith("#")]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return database, block


def check_outline(checker, block, synth_block):
    print("-- outline and utilization")
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    checker.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                  f"core {width:.2f} x {height:.2f} um is 2:1 with the long edge south ({width / height:.3f})")
    core_area = width * height

    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.getName().startswith(("TAPCELL", "FILL", "DECAP")):
            cell_area += area
    placed = (cell_area + macro_area) / core_area
    print(f"     placed: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {100 * placed:.1f}%")

    if synth_block is None:
        checker.check(False, "starting utilization: no synthesized database given")
        return core
    synth_area = 0.0
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        synth_area += microns(synth_block, master.getWidth()) * microns(synth_block, master.getHeight())
    starting = synth_area / core_area
    checker.check(abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {100 * starting:.1f}% (synthesized cells and macros) is "
                  f"{100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points", item="utilization")
    checker.check(die[0] == 0 and die[1] == 0, "die starts at the origin")
    return core


def pin_side(block, inst):
    """The side of the macro's bounding box nearest its signal pins."""
    bounds = box(block, inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append(microns(block, (shape.xMin() + shape.xMax()) / 2))
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "west" if mean - bounds[0] < bounds[2] - mean else "east"


def track_positions(block, layer, direction):
    """Origin and step of a layer's first track pattern in one direction, in database units."""
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer(layer))
    pattern = grid.getGridPatternY(0) if direction == "y" else grid.getGridPatternX(0)
    origin, _, step = pattern
    return origin, step


def pins_off_track(block, inst):
    """Signal pins of a macro whose centre is not on an M4 track (in y) and an M5 track (in x).
    The pins are 24 nm squares on M4 at the macro's edge, reached only along those tracks."""
    m4_origin, m4_step = track_positions(block, "M4", "y")
    m5_origin, m5_step = track_positions(block, "M5", "x")
    off = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        centre_x = (shape.xMin() + shape.xMax()) // 2
        centre_y = (shape.yMin() + shape.yMax()) // 2
        if (centre_y - m4_origin) % m4_step or (centre_x - m5_origin) % m5_step:
            off.append(iterm.getMTerm().getName())
    return off


def check_macros(checker, block, core):
    print("-- macros")
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    if not checker.check(len(macros) == len(MACRO_ROW), f"{len(macros)} macros, {len(MACRO_ROW)} expected"):
        return
    engines = []
    previous = None
    for inst, (master, unit, orientation) in zip(macros, MACRO_ROW):
        name = inst.getName()
        bounds = box(block, inst.getBBox())
        label = f"{name} ({inst.getMaster().getName()}, {inst.getOrient()})"
        checker.check(inst.getMaster().getName() == master and re.search(unit, name),
                      f"{label} is the {master} of the {unit} unit in row order")
        checker.check(inst.getOrient() == orientation, f"{label} orientation is {orientation}")
        side = pin_side(block, inst)
        wanted = "west" if orientation == "R0" else "east"
        checker.check(side == wanted, f"{label} pins face {wanted} (found {side})")
        checker.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{label} is fixed")
        checker.check(bounds[0] >= core[0] - TOLERANCE and bounds[2] <= core[2] + TOLERANCE
                      and bounds[1] >= core[1] - TOLERANCE, f"{label} lies inside the core")
        checker.check(abs(bounds[3] - core[3]) <= TOLERANCE, f"{label} top is on the north edge")
        off_track = pins_off_track(block, inst)
        checker.check(not off_track, f"{label} signal pins on the M4 and M5 tracks "
                      f"({len(off_track)} off: {off_track[:3]})")
        if unit == "engine":
            engines.append(inst)

        if previous is None:
            gap = bounds[0] - core[0]
            checker.check(WEST_COLUMN[0] <= gap <= WEST_COLUMN[1], f"west column {gap:.2f} um")
        else:
            gap = bounds[0] - previous[1][2]
            if previous[0] == "MY" and orientation == "R0":
                checker.check(CHANNEL[0] - TOLERANCE <= gap <= CHANNEL[1] + TOLERANCE,
                              f"channel west of {name} is {gap:.2f} um")
            elif previous[2] == "resolver" and unit == "engine":
                checker.check(gap >= BACK_TO_BACK - TOLERANCE,
                              f"gap between the control macros and the port buffers is {gap:.2f} um")
            else:
                checker.check(abs(gap - BACK_TO_BACK) <= TOLERANCE + 0.06, f"back-to-back gap west of {name} is {gap:.2f} um")
        previous = (orientation, bounds, unit)
    east = core[2] - previous[1][2]
    checker.check(east >= WEST_COLUMN[0], f"east margin {east:.2f} um")

    numbers = [int(re.search(r"(\d+)", inst.getName()).group(1)) for inst in engines]
    checker.check(numbers == sorted(numbers) and len(set(numbers)) == 4,
                  f"port buffers west to east are links {numbers}")
    return macros, engines


def check_buffer_position(checker, block, engines):
    """The port buffers sit centred over the R and link pins, or as far east as the margin allows."""
    south, _ = make_pins.pin_order(make_pins.SPECIFICATION.read_text())
    xs = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                xs[bterm.getName()] = microns(block, (shape.xMin() + shape.xMax()) / 2)
    span = [xs[name] for name in south[south.index("m_axi_rvalid"):] if name in xs]
    if not checker.check(bool(span), "R and link pins found"):
        return
    centre = (min(span) + max(span)) / 2
    group = (microns(block, engines[0].getBBox().xMin()) + microns(block, engines[-1].getBBox().xMax())) / 2
    core = box(block, block.getCoreArea())
    east = core[2] - microns(block, engines[-1].getBBox().xMax())
    checker.check(abs(group - centre) <= 1.0 or (group < centre and east <= WEST_COLUMN[1]),
                  f"port buffers centred at {group:.1f} um over the R and link pins centred at {centre:.1f} um")


def check_keepouts(checker, block, macros):
    print("-- keep-outs")
    halos = [box(block, inst.getBBox()) for inst in macros]
    halos = [(x0 - HALO + TOLERANCE, y0 - HALO + TOLERANCE, x1 + HALO - TOLERANCE, y1 + HALO - TOLERANCE)
             for x0, y0, x1, y1 in halos]
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box(block, inst.getBBox())
        for hx0, hy0, hx1, hy1 in halos:
            if x0 < hx1 and hx0 < x1 and y0 < hy1 and hy0 < y1:
                inside.append(inst.getName())
                break
    checker.check(not inside, f"no cell inside a macro's {HALO} um halo ({len(inside)} found: {inside[:5]})")

    cells = [box(block, inst.getBBox()) for inst in block.getInsts()
             if inst.isPlaced() and not inst.getMaster().isBlock()]
    for inst in macros:
        x0, y0, x1, y1 = box(block, inst.getBBox())
        if pin_side(block, inst) == "west":
            strip = (x0 - HALO - BUFFER_STRIP, y0, x0 - HALO, y1)
        else:
            strip = (x1 + HALO, y0, x1 + HALO + BUFFER_STRIP, y1)
        used = 0.0
        for cx0, cy0, cx1, cy1 in cells:
            width = min(cx1, strip[2]) - max(cx0, strip[0])
            height = min(cy1, strip[3]) - max(cy0, strip[1])
            if width > 0 and height > 0:
                used += width * height
        density = used / ((strip[2] - strip[0]) * (strip[3] - strip[1]))
        checker.check(density <= BUFFER_STRIP_DENSITY,
                      f"{inst.getName()} pin-side strip is {100 * density:.0f}% full "
                      f"(at most {100 * BUFFER_STRIP_DENSITY:.0f}%, room for hold buffers)")


def pin_file_layers(path):
    text = path.read_text()
    layers = {}
    for name, layer in re.findall(r"\{\{([^}]+)\} (M\d)\}", text):
        layers[name] = layer
    return layers


def check_pins(checker, block, pin_file):
    print("-- pins")
    south, west = make_pins.pin_order(make_pins.SPECIFICATION.read_text())
    fresh = make_pins.render(south, west)
    checker.check(pin_file.read_text() == fresh, f"{pin_file} matches the specification's pin order")
    layers = pin_file_layers(pin_file)

    die = box(block, block.getDieArea())
    positions = {}
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name in ("VDD", "VSS"):
            continue
        found = None
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                found = (microns(block, (shape.xMin() + shape.xMax()) / 2),
                         microns(block, (shape.yMin() + shape.yMax()) / 2),
                         shape.getTechLayer().getName(), box(block, shape))
        if found is None or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
        else:
            positions[name] = found
    checker.check(not unplaced, f"every signal pin placed ({len(unplaced)} not: {unplaced[:5]})")
    expected = set(south) | set(west)
    checker.check(set(positions) == expected,
                  f"pins match the specification's ports (extra {sorted(set(positions) - expected)[:5]}, "
                  f"missing {sorted(expected - set(positions))[:5]})")

    def edge_check(names, side, layer_set, key, reverse):
        present = [name for name in names if name in positions]
        wrong_edge = [name for name in present
                      if not (abs(positions[name][3][1] - die[1]) <= 1e-3 if side == "south"
                              else abs(positions[name][3][0] - die[0]) <= 1e-3)]
        checker.check(not wrong_edge, f"{len(present)} pins on the {side} edge ({len(wrong_edge)} off it: {wrong_edge[:5]})")
        wrong_layer = [name for name in present
                       if positions[name][2] not in layer_set or positions[name][2] != layers.get(name)]
        checker.check(not wrong_layer, f"{side} pins on {sorted(layer_set)} as the pin file says "
                      f"({len(wrong_layer)} not: {wrong_layer[:5]})")
        alternating = all(positions[a][2] != positions[b][2] for a, b in zip(present, present[1:]))
        checker.check(alternating, f"{side} pins alternate layers")
        order = sorted(present, key=lambda name: positions[name][key], reverse=reverse)
        misplaced = [(a, b) for a, b in zip(order, present) if a != b]
        checker.check(not misplaced, f"{side} pins in the specification's order ({len(misplaced)} out of order, "
                      f"first {misplaced[:2]})")

    edge_check(south, "south", SOUTH_LAYERS, 0, False)
    edge_check(west, "west", WEST_LAYERS, 1, True)


def check_layers(checker, block, limits_file, place_script, pdn_script):
    print("-- routing layers")
    limits = tomllib.loads(limits_file.read_text())
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)", place_script.read_text())
    if checker.check(match is not None, f"{place_script.name} sets the routing layers"):
        checker.check(match.group(2) == top and match.group(4) == top,
                      f"signal and clock routing ends at {match.group(2)} and {match.group(4)}, limit {top}")
    pins = re.search(r"define_pdn_grid\s+-name\s+core.*?-pins\s+(M\d)", pdn_script.read_text())
    checker.check(pins is not None and pins.group(1) == supply, f"supply pins on {supply} in {pdn_script.name}")

    tech = block.getTech()
    top_level = tech.findLayer(top).getRoutingLevel()
    high = []
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.append(net.getName())
                break
    if not wired:
        print(f"PENDING signal wiring above {top}: no net is routed yet")
    else:
        checker.check(not high, f"no signal wiring above {top} ({len(high)} of {wired} routed nets)")
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm is not None:
            for bpin in bterm.getBPins():
                layers |= {shape.getTechLayer().getName() for shape in bpin.getBoxes()}
        checker.check(layers == {supply}, f"{name} pins on {sorted(layers)}")
        net = block.findNet(name)
        used = set()
        if net is not None:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        used.add(shape.getTechLayer().getName())
        checker.check({"M1", "M2", "M5", "M6", "M8", "M9"} <= used, f"{name} grid layers {sorted(used)}")


def clock_sources(sdc):
    """Clock definition points in a constraints file, keyed by port name or instance/pin."""
    sources = {}
    for line in sdc.read_text().splitlines():
        if not line.startswith(("create_clock", "create_generated_clock")):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        targets = re.findall(r"\[get_(?:ports|pins)\s+([^\]\s]+)\]", line)
        if name is None or not targets:
            raise ValueError(f"{sdc.name}: unparsed clock definition: {line}")
        sources[targets[-1]] = name.group(1)
    return sources


def clocks_reaching(net, sources, memo, depth=0):
    """The clocks whose definition points reach a net backwards through combinational cells."""
    key = net.getName()
    if key in memo:
        return memo[key]
    found = set()
    for bterm in net.getBTerms():
        if bterm.getName() in sources:
            found.add(sources[bterm.getName()])
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if pin in sources:
            found.add(sources[pin])
        elif not inst.getMaster().isSequential() and depth < 64:
            for other in inst.getITerms():
                if other.isInputSignal() and other.getNet() is not None:
                    found |= clocks_reaching(other.getNet(), sources, memo, depth + 1)
    memo[key] = found
    return found


def first_stages(block, limit=8):
    """Flops that sample a reset pin as data through combinational cells only."""
    stages = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("rst_") or bterm.getNet() is None:
            continue
        nets = [bterm.getNet()]
        seen = set()
        for _ in range(limit):
            following = []
            for net in nets:
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if inst.getMaster().isSequential():
                        stages.setdefault(bterm.getName(), set()).add(inst.getName())
                    elif inst.getName() not in seen:
                        seen.add(inst.getName())
                        following += [other.getNet() for other in inst.getITerms()
                                      if other.isOutputSignal() and other.getNet() is not None]
            nets = following
    return stages


def plain_name(inst):
    """An instance name without the database's escapes, as reports and netlists spell it."""
    return inst.getName().replace("\\", "")


def register_name(name):
    """A flop's instance name without its escapes and the suffix of its type."""
    return name.replace("\\", "").split("$")[0]


def repeater(inst):
    """1 for an inverter, 0 for a buffer, None for any other cell."""
    master = inst.getMaster().getName()
    if master.startswith("INV"):
        return 1
    if master.startswith(("BUF", "HB")):
        return 0
    return None


def scan_driver(net, limit=64):
    """Follow buffers and inverters back from a scan net to the scan flop or input port that drives it.
    Returns the kind, the flop, port name or reason, and the number of inverters passed."""
    inversions = 0
    for _ in range(limit):
        if net is None:
            return "open", "no net", inversions
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return "port", ports[0], inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "open", f"{len(drivers)} drivers on {net.getName()}", inversions
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and drivers[0].getMTerm().getName() == "QN":
            return "flop", inst, inversions
        step = repeater(inst)
        if step is None:
            return "open", f"{inst.getName()} ({master})", inversions
        inversions += step
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return "open", "repeater chain too long", inversions


def enabled_by_scan_en(net):
    kind, found, inversions = scan_driver(net)
    return kind == "port" and found == "scan_en" and inversions % 2 == 0


def through_output_gate(net, limit=64):
    """The chain's net behind the AND gate that holds scan_out low while scan_en is low, and the
    inverters between that gate and the port. The repair after the clock tree buffers the port side."""
    start = net
    inversions = 0
    for _ in range(limit):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("AND2"):
            if enabled_by_scan_en(inst.findITerm("B").getNet()):
                return inst.findITerm("A").getNet(), inversions
            break
        step = repeater(inst)
        if step is None:
            break
        inversions += step
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return start, 0


def trace_chain(block, index):
    """The flops from scan_in[index] to scan_out[index], first flop first, why it breaks if it does,
    and the links that pass an odd number of inverters."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        return [], "scan_out port unconnected", []
    members = []
    names = set()
    odd = []
    net, inversions = through_output_gate(port.getNet())
    if inversions % 2:
        odd.append(f"chain {index}: gate to scan_out[{index}]")
    load = f"scan_out[{index}]"
    while True:
        kind, found, inversions = scan_driver(net)
        if inversions % 2:
            odd.append(f"chain {index}: into {load}")
        if kind == "port":
            start = f"scan_in[{index}]"
            return members[::-1], None if found == start else f"starts at {found}, not {start}", odd
        if kind == "open":
            return members[::-1], f"broken {len(members)} flops before scan_out: {found}", odd
        if found.getName() in names:
            return members[::-1], f"loops at {plain_name(found)}", odd
        names.add(found.getName())
        members.append(found)
        load = plain_name(found)
        net = found.findITerm("SI").getNet()


def read_chains(path):
    """The chains that the stitch stage lists, by index: domain and flop names, first flop first."""
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        flop = re.fullmatch(r"    (\S+)", line)
        if header:
            current = int(header[1])
            if current in chains:
                raise ValueError(f"line {number}: chain {current} listed twice")
            chains[current] = (header[2], int(header[3]), [])
        elif flop and current is not None:
            chains[current][2].append(flop[1])
        else:
            raise ValueError(f"line {number}: unparsed: {line!r}")
    for index, (_, length, names) in chains.items():
        if length != len(names):
            raise ValueError(f"chain {index} gives length {length} and lists {len(names)} flops")
    return chains


def compare_chains(checker, traced, domains, order):
    """Hold each traced chain to the chains report, flop for flop."""
    try:
        listed = read_chains(order)
    except (OSError, ValueError) as error:
        checker.check(False, f"chains match the chains report: {order} cannot be read ({error})")
        return
    differ = []
    for index, (members, _, _) in enumerate(traced):
        if index not in listed:
            differ.append(f"chain {index}: not in the report")
            continue
        domain, _, names = listed[index]
        found = [plain_name(inst) for inst in members]
        if domain != domains[index]:
            differ.append(f"chain {index}: domain {domains[index]}, report {domain}")
        elif found != names:
            position = next((step for step, pair in enumerate(zip(found, names)) if pair[0] != pair[1]), None)
            if position is None:
                differ.append(f"chain {index}: {len(found)} flops, report {len(names)}")
            else:
                differ.append(f"chain {index}: flop {position + 1} from scan_in is {found[position]}, "
                              f"report {names[position]}")
    equal = len(traced) - len(differ)
    extra = sorted(set(listed) - set(range(len(traced))))
    if extra:
        differ.append(f"chains {extra} only in the report")
    checker.check(not differ, f"chains match the chains report flop for flop: {equal} of {len(traced)} "
                  f"({order}; differ: {differ[:3]})")


def check_chains(checker, block, scan, sdc, balance_scope, order):
    sources = clock_sources(sdc)
    memo = {}
    traced = [trace_chain(block, index) for index in range(CHAIN_COUNT)]
    broken = [f"chain {index}: {reason}" for index, (_, reason, _) in enumerate(traced) if reason]
    checker.check(not broken, f"chains join scan_in[i] to scan_out[i]: {CHAIN_COUNT - len(broken)} of {CHAIN_COUNT} "
                  f"(broken: {broken[:3]})")

    # Keep each link's polarity, since the shift bench takes one inversion per flop and none between
    odd = [link for _, _, links in traced for link in links]
    checker.check(not odd, f"every link passes an even number of inverters ({len(odd)} do not: {odd[:3]})")

    membership = {}
    for index, (members, _, _) in enumerate(traced):
        for inst in members:
            membership.setdefault(inst.getName(), []).append(index)
    outside = [plain_name(inst) for inst in scan if inst.getName() not in membership]
    twice = [name.replace("\\", "") for name, indices in membership.items() if len(indices) > 1]
    checker.check(not outside and not twice, f"every scan flop in exactly one chain "
                  f"({len(outside)} in none: {outside[:3]}, {len(twice)} in several: {twice[:3]})")

    domains = []
    mixed = []
    for index, (members, _, _) in enumerate(traced):
        clocks = set()
        for inst in members:
            clocks |= clocks_reaching(inst.findITerm("CLK").getNet(), sources, memo)
        domains.append("/".join(sorted(clocks)) or "none")
        if len(clocks) != 1:
            mixed.append(f"chain {index}: {domains[-1]}")
    checker.check(not mixed, f"every chain stays in one clock domain ({len(mixed)} do not: {mixed[:3]})")

    lengths = [len(members) for members, _, _ in traced]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths) if mean else 1.0
    by_domain = {}
    for domain, length in zip(domains, lengths):
        by_domain.setdefault(domain, []).append(length)
    domain_spread = 0.0
    for domain, group in sorted(by_domain.items()):
        group_mean = sum(group) / len(group)
        if group_mean:
            domain_spread = max([domain_spread] + [abs(length - group_mean) / group_mean for length in group])
        else:
            domain_spread = 1.0
        print(f"     {domain}: {len(group)} chains, lengths {sorted(group)}")
    print(f"     spread {100 * spread:.1f}% from the mean of all chains, {100 * domain_spread:.1f}% within a domain")
    if balance_scope == "domain":
        checker.check(domain_spread <= BALANCE, f"chain lengths within {100 * BALANCE:.0f}% of their domain's mean "
                      f"(balance within each domain only; {100 * spread:.1f}% across all chains)")
    else:
        checker.check(spread <= BALANCE, f"chain lengths within {100 * BALANCE:.0f}% of the mean of all chains "
                      f"({100 * spread:.1f}%)")

    stages = first_stages(block)
    checker.check(all(stages.get(name) for name in RESET_PINS),
                  f"reset synchronizer first stages found: {dict(sorted((k, sorted(v)) for k, v in stages.items()))}")
    named = set().union(*stages.values()) if stages else set()
    chained = sorted(name.replace("\\", "") for name in named if name in membership)
    checker.check(not chained, f"no synchronizer first stage in a chain ({chained})")

    if order is not None:
        compare_chains(checker, traced, domains, order)


def check_scan(checker, block, chains, sdc, balance_scope, order=None):
    print("-- scan")
    plain = []
    scan = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan.append(inst)
        elif name.startswith(("DFF", "SDFL")):
            plain.append(register_name(inst.getName()))
    others = sorted(name for name in plain if name not in PLAIN_REGISTERS)
    checker.check(not others, f"every flop but the synchronizer stages and the dividers is a scan flop "
                  f"({len(others)} other plain: {others[:5]})")
    counts = {name: plain.count(name) for name in PLAIN_REGISTERS}
    wrong = {name: count for name, count in counts.items() if count != 1}
    checker.check(not wrong, f"the synchronizer stages and the dividers are {len(PLAIN_REGISTERS)} plain flops, "
                  f"one for each register (other counts: {wrong})")

    # Hold the named first stages to the flops that sample the reset pins
    sampling = {register_name(name) for names in first_stages(block).values() for name in names}
    unnamed = sorted(sampling - set(PLAIN_REGISTERS))
    checker.check(sampling and not unnamed, f"every flop that samples a reset pin stays plain "
                  f"({len(sampling)} sample one; {len(unnamed)} not named: {unnamed[:3]})")
    checker.check(len(scan) > 0, f"{len(scan)} scan flops")

    sources = {}
    stitched = 0
    for inst in scan:
        enable = inst.findITerm("SE").getNet()
        key = enable.getName() if enable else None
        if key not in sources:
            sources[key] = enabled_by_scan_en(enable)
        kind, previous, _ = scan_driver(inst.findITerm("SI").getNet())
        if kind == "port" and previous.startswith("scan_in"):
            stitched += 1
        elif kind == "flop" and previous.getName() != inst.getName():
            stitched += 1
    wrong = [key for key, reached in sources.items() if not reached]
    checker.check(not wrong, f"every SE reaches the scan_en pin through buffers ({len(wrong)} nets do not)")
    if chains == "pending":
        print(f"PENDING chains: {stitched} of {len(scan)} scan inputs stitched; chain stitching is not built yet")
    else:
        checker.check(stitched == len(scan), f"chains stitched: {stitched} of {len(scan)} scan inputs")
        check_chains(checker, block, scan, sdc, balance_scope, order)


def check_flavours(checker, block):
    print("-- threshold flavours")
    counts = {}
    for inst in block.getInsts():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match and not inst.getMaster().getName().startswith(("TAPCELL", "FILL", "DECAP")):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    print("     " + ", ".join(f"{flavour}VT {count} ({100 * count / total:.1f}%)" for flavour, count in sorted(counts.items())))
    share = counts.get("SL", 0) / total if total else 1.0
    checker.check(share <= SLVT_SHARE, f"SLVT is {100 * share:.1f}% of the cells, at most {100 * SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=pathlib.Path, required=True, help="placed, stitched or final database")
    parser.add_argument("--synth", type=pathlib.Path, help="synthesized database, for the starting utilization")
    parser.add_argument("--pins", type=pathlib.Path, default=ROOT / "flow" / "pins.tcl")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff" / "stream_engine.limits.toml")
    parser.add_argument("--chains", choices=("required", "pending"), default="required")
    parser.add_argument("--pending", type=pathlib.Path, default=ROOT / "signoff" / "pending",
                        help="pending list; a listed miss counts as open")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints" / "func.sdc",
                        help="functional constraints, for the clock of each chain")
    parser.add_argument("--balance-scope", choices=("all", "domain"),
                        default=os.environ.get("SCAN_BALANCE_SCOPE") or "all",
                        help="balance chains across all chains or within each clock domain")
    parser.add_argument("--order", type=pathlib.Path,
                        help="chains report of the stitch stage, which every chain must match flop for flop")
    parser.add_argument("--scan-only", action="store_true", help="run the scan checks alone")
    arguments = parser.parse_args()

    checker = Checker(pending_items(arguments.pending))
    for path in (arguments.odb, arguments.pins, arguments.limits, arguments.sdc, arguments.order):
        if path is None:
            continue
        if not path.exists():
            print(f"FAIL missing {path}")
            return 1
    _, block = load(arguments.odb)
    if arguments.scan_only:
        check_scan(checker, block, arguments.chains, arguments.sdc, arguments.balance_scope, arguments.order)
        print(checker.summary())
        return 1 if checker.failures else 0
    synth_block = load(arguments.synth)[1] if arguments.synth and arguments.synth.exists() else None

    core = check_outline(checker, block, synth_block)
    found = check_macros(checker, block, core)
    if found:
        macros, engines = found
        check_keepouts(checker, block, macros)
        check_buffer_position(checker, block, engines)
    check_pins(checker, block, arguments.pins)
    check_layers(checker, block, arguments.limits, ROOT / "flow" / "place.tcl", ROOT / "flow" / "pdn.tcl")
    check_scan(checker, block, arguments.chains, arguments.sdc, arguments.balance_scope, arguments.order)
    check_flavours(checker, block)

    print(checker.summary())
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
