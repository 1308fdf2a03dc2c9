#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TILE_ASPECT = 4.0
TILE_ASPECT_TOLERANCE = 0.2
TILE_UTILIZATION = 52.0
TILE_UTILIZATION_TOLERANCE = 4.0
STRIP_MIN_HEIGHT = 70.0
STRIP_MAX_CHANNEL = 10.0
STRIP_MIN_NORTH_BAND = 1.08
TILES = 8

# level: top module, chains, top signal layer, top supply layer
LEVELS = {
    "tile": {"top": "lrf_tile", "chains": 8, "signal_top": "M6", "supply_top": "M6"},
    "strip": {"top": "lrf_strip", "chains": 10, "signal_top": "M7", "supply_top": "M9"},
}

# port name pattern, edge, layers allowed (empty: any)
PIN_RULES = {
    "tile": [
        (r"bond_.*", "north", {"M5"}),
        (r"flit_.*", "south", {"M5"}),
        (r"(clk|ring_clk|rst_n|ring_rst_n)", "south", set()),
        (r"ring_in_.*", "west", {"M4", "M6"}),
        (r"ring_out_.*", "east", {"M4", "M6"}),
        (r"scan_in\[\d+\]", "west", {"M4", "M6"}),
        (r"scan_out\[\d+\]", "east", {"M4", "M6"}),
        (r"(scan_en|test_mode)", "west", {"M4", "M6"}),
    ],
    "strip": [
        (r"bond_.*", "north", {"M5"}),
        (r"flit_.*", "south", {"M5"}),
        (r"(clk|ring_clk|rst_n|ring_rst_n)", "south", set()),
        (r"ring_(in|out)_.*", "west", {"M4", "M6"}),
        (r"scan_in\[\d+\]", "west", {"M4", "M6"}),
        (r"scan_out\[\d+\]", "east", {"M4", "M6"}),
        (r"(scan_en|test_mode)", "west", {"M4", "M6"}),
    ],
}

LAYERS = [f"M{i}" for i in range(1, 10)] + ["Pad"]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^(DLL|DHL)")


class InputError(Exception):
    pass


def kit_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    found = sorted(glob.glob(os.path.join(flow, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not found:
        raise InputError(f"no ASAP7 cell LEF under {flow}/platforms/asap7/lef")
    return found


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                macros[name] = {"class": "SITE" if words[0] == "SITE" else "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and macros[name]["class"] != "SITE":
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_config(path):
    if not os.path.isfile(path):
        raise InputError(f"missing flow configuration {path}")
    settings = {}
    pending = ""
    for number, raw in enumerate(open(path), 1):
        line = pending + raw.rstrip("\n")
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        pending = ""
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$", stripped)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {stripped}")
        name, operator, value = match.groups()
        if operator == "+=" and name in settings:
            settings[name] = f"{settings[name]} {value}".strip()
        elif operator == "?=" and name in settings:
            continue
        else:
            settings[name] = value.strip()
    return settings


def tokenize(path):
    tokens = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
            tokens.append((word, number))
    return tokens


def statements(tokens, path):
    section = None
    current = []
    for word, number in tokens:
        if not current and section is None and word == "PROPERTYDEFINITIONS":
            section = word
            yield ("section", section, [word], number)
            continue
        if not current and word == "END":
            current = [(word, number)]
            continue
        if current and current[0][0] == "END":
            name = word
            if section is None and name == "DESIGN":
                yield ("END DESIGN", None, [], number)
            elif name == section:
                yield ("END", section, [], number)
                section = None
            else:
                raise InputError(f"{path}:{number}: unparsed line: END {name}")
            current = []
            continue
        current.append((word, number))
        if word == ";":
            words = [w for w, _ in current[:-1]]
            first = current[0][1]
            current = []
            if section:
                yield ("item", section, words, first)
            elif words and words[0] in SECTIONS:
                section = words[0]
                yield ("section", section, words, first)
            else:
                yield ("statement", None, words, first)
    if current:
        raise InputError(f"{path}:{current[0][1]}: unparsed line: statement without its ';'")


SECTIONS = {
    "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
    "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
}
HEADER = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
    "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE",
}
PROPERTY_OWNERS = {
    "DESIGN", "COMPONENT", "NET", "SPECIALNET", "ROW", "REGION", "GROUP", "COMPONENTPIN", "NONDEFAULTRULE",
}
COMPONENT_FIELDS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def points(words):
    values = []
    for i, word in enumerate(words):
        if word == "(":
            values.append((words[i + 1], words[i + 2]))
    return values


def oriented(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    moved = [turn(x, y) for x, y in corners]
    xs = [p[0] for p in moved]
    ys = [p[1] for p in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    design = {
        "name": None, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
        "nets": {}, "routed_layers": set(), "supply_layers": set(), "blockages": [],
    }
    for kind, section, words, number in statements(tokenize(path), path):
        where = f"{path}:{number}"
        if kind in ("END", "END DESIGN", "section"):
            continue
        if kind == "statement":
            if not words or words[0] not in HEADER:
                raise InputError(f"{where}: unparsed line: {' '.join(words[:6])}")
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in points(words)]
                xs = [c[0] for c in corners]
                ys = [c[1] for c in corners]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                design["rows"].append((words[2], x, y, count_x, count_y, step_x))
            continue
        if section == "PROPERTYDEFINITIONS":
            if not words or words[0] not in PROPERTY_OWNERS:
                raise InputError(f"{where}: unparsed line: {' '.join(words[:6])}")
            continue
        if not words or words[0] != "-":
            raise InputError(f"{where}: unparsed line in {section}: {' '.join(words[:6])}")
        if section == "COMPONENTS":
            read_component(design, words, where)
        elif section == "PINS":
            read_pin(design, words, where)
        elif section == "NETS":
            read_net(design, words, where)
        elif section == "SPECIALNETS":
            design["supply_layers"] |= wire_layers(words, where)
        elif section == "BLOCKAGES":
            design["blockages"].append(words[1:])
    if design["name"] is None or design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA")
    return design


def read_component(design, words, where):
    name, master = words[1], words[2]
    component = {"master": master, "status": "UNPLACED", "place": None, "orient": None}
    i = 3
    while i < len(words):
        if words[i] != "+":
            raise InputError(f"{where}: unparsed line: component {name} at '{words[i]}'")
        field = words[i + 1]
        if field in ("PLACED", "FIXED", "COVER", "FIRM"):
            component["status"] = field
            component["place"] = (int(words[i + 3]), int(words[i + 4]))
            component["orient"] = words[i + 6]
            if component["orient"] not in ORIENTS:
                raise InputError(f"{where}: unparsed line: component {name} orientation {words[i + 6]}")
            i += 7
        elif field == "UNPLACED":
            i += 2
        elif field in COMPONENT_FIELDS:
            i += 2
            while i < len(words) and words[i] != "+":
                i += 1
        else:
            raise InputError(f"{where}: unparsed line: component {name} field {field}")
    design["components"][name] = component


def read_pin(design, words, where):
    name = words[1]
    pin = {"net": None, "layer": None, "rect": None, "place": None, "orient": "N", "direction": None}
    i = 2
    while i < len(words):
        if words[i] != "+":
            raise InputError(f"{where}: unparsed line: pin {name} at '{words[i]}'")
        field = words[i + 1]
        if field == "NET":
            pin["net"] = words[i + 2]
            i += 3
        elif field == "DIRECTION":
            pin["direction"] = words[i + 2]
            i += 3
        elif field in ("USE", "SPECIAL", "PORT"):
            i += 3 if field == "USE" else 2
        elif field == "LAYER":
            if pin["layer"] is None:
                pin["layer"] = words[i + 2]
                j = i + 3
                while words[j] != "(":
                    j += 2
                (x0, y0), (x1, y1) = points(words[j:j + 8])
                pin["rect"] = (int(x0), int(y0), int(x1), int(y1))
            i += 3
            while i < len(words) and words[i] != "+":
                i += 1
        elif field in ("PLACED", "FIXED", "COVER"):
            if pin["place"] is None:
                pin["place"] = (int(words[i + 3]), int(words[i + 4]))
                pin["orient"] = words[i + 6]
            i += 7
        elif field in ("POLYGON", "VIA", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA",
                       "ANTENNAPINGATEAREA", "ANTENNAMODEL", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR"):
            i += 2
            while i < len(words) and words[i] != "+":
                i += 1
        else:
            raise InputError(f"{where}: unparsed line: pin {name} field {field}")
    design["pins"][name] = pin


def read_net(design, words, where):
    name = words[1]
    connections = []
    i = 2
    while i < len(words) and words[i] != "+":
        if words[i] != "(" or words[i + 3] != ")":
            raise InputError(f"{where}: unparsed line: net {name} at '{words[i]}'")
        connections.append((words[i + 1], words[i + 2]))
        i += 4
        if i < len(words) and words[i] == "+" and words[i + 1] == "SYNTHESIZED":
            i += 2
    design["routed_layers"] |= wire_layers(words[i:], where)
    design["nets"][name] = connections


def wire_layers(words, where):
    layers = set()
    for i, word in enumerate(words[:-1]):
        after_plus = i > 0 and words[i - 1] == "+"
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or (after_plus and word in ("RECT", "POLYGON")):
            layer = words[i + 1]
            if layer not in LAYERS:
                raise InputError(f"{where}: unparsed line: wire on layer '{layer}'")
            layers.add(layer)
    return layers


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            self.failed += 1


def microns(design, value):
    return value / design["units"]


def core_area(design, macros):
    area = 0.0
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        if site not in macros:
            raise InputError(f"site {site} of a row is in no LEF")
        width, height = macros[site]["size"]
        area += count_x * count_y * width * height
    return area


def check_outline(design, level, checks):
    x0, y0, x1, y1 = design["die"]
    width = microns(design, x1 - x0)
    height = microns(design, y1 - y0)
    if level == "tile":
        ratio = width / height
        ok = width > height and abs(ratio - TILE_ASPECT) <= TILE_ASPECT_TOLERANCE
        checks.report(ok, "outline", f"{width:.2f} x {height:.2f} um, {ratio:.2f}:1, long edge "
                      f"{'east-west' if width > height else 'north-south'} (target 4:1 east-west)")
    else:
        checks.report(height >= STRIP_MIN_HEIGHT, "outline",
                      f"{width:.2f} x {height:.2f} um (height at least {STRIP_MIN_HEIGHT:.0f} um)")


def check_utilization(design, macros, checks):
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in macros:
            raise InputError(f"master {master} of {name} is in no LEF")
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = macros[master]["size"]
        area += width * height
    core = core_area(design, macros)
    if core <= 0:
        raise InputError("the DEF has no rows")
    utilization = 100 * area / core
    ok = abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE
    checks.report(ok, "utilization", f"{utilization:.1f}% of {core:.1f} um2 (target {TILE_UTILIZATION:.0f}% "
                  f"within {TILE_UTILIZATION_TOLERANCE:.0f} points)")


def pin_edge(design, pin):
    if pin["place"] is None or pin["rect"] is None:
        return None
    x, y = pin["place"]
    rx0, ry0, rx1, ry1 = oriented(pin["rect"], pin["orient"])
    box = (x + rx0, y + ry0, x + rx1, y + ry1)
    die = design["die"]
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "corner" if edges else "inside"


def check_pins(design, level, checks):
    wrong = []
    for name in sorted(design["pins"]):
        pin = design["pins"][name]
        if pin["net"] in ("VDD", "VSS"):
            continue
        rule = next((r for r in PIN_RULES[level] if re.fullmatch(r[0], name)), None)
        if rule is None:
            wrong.append(f"{name} has no side in the plan")
            continue
        edge = pin_edge(design, pin)
        if edge != rule[1]:
            wrong.append(f"{name} on {edge or 'no place'}, not {rule[1]}")
        elif rule[2] and pin["layer"] not in rule[2]:
            wrong.append(f"{name} on {pin['layer']}, not {'/'.join(sorted(rule[2]))}")
    signals = [n for n, p in design["pins"].items() if p["net"] not in ("VDD", "VSS")]
    text = f"{len(signals)} ports on their edges and layers"
    if wrong:
        text = f"{len(wrong)} of {len(signals)} ports misplaced: " + "; ".join(wrong[:6])
    checks.report(not wrong, "pins", text)


def check_layers(design, level, settings, checks):
    target = LEVELS[level]
    problems = []
    top = settings.get("MAX_ROUTING_LAYER")
    if top != target["signal_top"]:
        problems.append(f"MAX_ROUTING_LAYER is {top}, not {target['signal_top']}")
    bottom = settings.get("MIN_ROUTING_LAYER", "M1")
    if bottom not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {bottom}")
    limit = LAYERS.index(target["signal_top"])
    pins_above = [n for n, p in design["pins"].items()
                  if p["layer"] and p["net"] not in ("VDD", "VSS") and LAYERS.index(p["layer"]) > limit]
    if pins_above:
        problems.append(f"ports above {target['signal_top']}: {' '.join(sorted(pins_above)[:4])}")
    wires_above = [layer for layer in design["routed_layers"] if LAYERS.index(layer) > limit]
    if wires_above:
        problems.append(f"signal wires on {' '.join(sorted(wires_above))}")
    supply_limit = LAYERS.index(target["supply_top"])
    supply_above = [layer for layer in design["supply_layers"] if LAYERS.index(layer) > supply_limit]
    if supply_above:
        problems.append(f"supply wires on {' '.join(sorted(supply_above))}")
    text = f"signals M1 to {target['signal_top']}, supply to {target['supply_top']}"
    checks.report(not problems, "layers", "; ".join(problems) if problems else text)


def check_macros(design, level, macros, checks):
    blocks = {n: c for n, c in design["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    if level == "tile":
        checks.report(not blocks, "macros", f"{len(blocks)} macros (the tile has none)")
        return
    tiles = [f"u_tile_{t}" for t in range(TILES)]
    problems = []
    for name in tiles:
        if name not in blocks or blocks[name]["master"] != "lrf_tile":
            problems.append(f"{name} missing")
        elif blocks[name]["status"] not in ("FIXED", "FIRM", "PLACED") or blocks[name]["orient"] != "N":
            problems.append(f"{name} {blocks[name]['status']} {blocks[name]['orient']}")
    others = sorted(set(blocks) - set(tiles))
    if others:
        problems.append(f"other macros {' '.join(others[:4])}")
    checks.report(not problems, "macros", "; ".join(problems) if problems else "8 tiles, upright (N) and placed")
    if problems:
        return

    width, height = macros["lrf_tile"]["size"]
    places = [(microns(design, blocks[n]["place"][0]), microns(design, blocks[n]["place"][1])) for n in tiles]
    problems = []
    if len({round(y, 3) for _, y in places}) != 1:
        problems.append("tiles are not in one row")
    channels = [places[t + 1][0] - places[t][0] - width for t in range(TILES - 1)]
    if min(channels) < 0:
        problems.append("tiles overlap or are out of order west to east")
    if max(channels) > STRIP_MAX_CHANNEL + 1e-6:
        problems.append(f"widest channel {max(channels):.2f} um")
    die = design["die"]
    north_band = microns(design, die[3]) - (places[0][1] + height)
    if north_band < STRIP_MIN_NORTH_BAND - 1e-6:
        problems.append(f"north band {north_band:.2f} um")
    text = (f"channels {min(channels):.2f} to {max(channels):.2f} um (at most {STRIP_MAX_CHANNEL:.0f}), "
            f"north band {north_band:.2f} um (at least {STRIP_MIN_NORTH_BAND})")
    checks.report(not problems, "channels", "; ".join(problems) + f" ({text})" if problems else text)


def connection_index(design):
    index = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            index[(owner, pin)] = net
    return index


def output_pin(macros, master, wanted=None):
    pins = macros[master]["pins"]
    outputs = [p for p, d in pins.items() if d == "OUTPUT"]
    if wanted:
        return wanted if wanted in outputs else None
    return outputs[0] if len(outputs) == 1 else None


def scan_sinks(design, macros, index, net):
    sinks = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in design["nets"].get(current, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    sinks.append(("port", pin, None))
                continue
            master = design["components"][owner]["master"]
            if macros[master]["pins"].get(pin) != "INPUT":
                continue
            if PASS_THROUGH.match(master):
                output = output_pin(macros, master)
                following = index.get((owner, output))
                if following:
                    frontier.append(following)
            elif SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", owner, master))
            elif LOCKUP.match(master) and pin == "D":
                sinks.append(("latch", owner, master))
            elif master == "lrf_tile" and pin.startswith("scan_in"):
                sinks.append(("tile", owner, pin))
    return sinks


def trace_chain(design, macros, index, chain):
    net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
    if not net:
        return None, f"scan_in[{chain}] is not connected"
    flops, latches, tiles = [], 0, 0
    visited = set()
    while True:
        if net in visited:
            return None, f"chain {chain} loops at net {net}"
        visited.add(net)
        sinks = scan_sinks(design, macros, index, net)
        if len(sinks) != 1:
            named = ", ".join(f"{k} {o}" for k, o, _ in sinks[:3]) or "nothing"
            return None, f"chain {chain} splits or stops at net {net} ({named})"
        kind, owner, detail = sinks[0]
        if kind == "port":
            if owner != f"scan_out[{chain}]":
                return None, f"chain {chain} ends at {owner}"
            return (flops, latches, tiles), None
        if kind == "flop":
            flops.append(owner)
            net = index.get((owner, output_pin(macros, detail)))
        elif kind == "latch":
            latches += 1
            net = index.get((owner, output_pin(macros, detail, "Q")))
        else:
            if detail != f"scan_in[{chain}]":
                return None, f"chain {chain} enters {owner} at {detail}"
            tiles += 1
            net = index.get((owner, f"scan_out[{chain}]"))
        if not net:
            return None, f"chain {chain} stops at {owner}"


def check_scan(design, level, macros, settings, checks):
    expected = LEVELS[level]["chains"]
    ports = sorted(n for n in design["pins"] if n.startswith("scan_in["))
    configured = settings.get("SCAN_CHAINS")
    index = connection_index(design)
    problems = []
    if len(ports) != expected:
        problems.append(f"{len(ports)} scan inputs, not {expected}")
    if level == "tile" and configured != str(expected):
        problems.append(f"SCAN_CHAINS is {configured}, not {expected}")
    on_chains = set()
    lengths = []
    for chain in range(expected):
        found, problem = trace_chain(design, macros, index, chain)
        if problem:
            problems.append(problem)
            continue
        flops, latches, tiles = found
        if level == "strip" and chain < TILES and tiles != TILES:
            problems.append(f"chain {chain} passes {tiles} tiles, not {TILES}")
        if not flops and not tiles:
            problems.append(f"chain {chain} holds no flip-flop")
        on_chains.update(flops)
        lengths.append(len(flops))
    scan_flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"])}
    loose = scan_flops - on_chains
    if loose:
        problems.append(f"{len(loose)} scan flip-flops on no chain, such as {sorted(loose)[0]}")
    text = f"{expected} chains from scan_in[k] to scan_out[k], {len(on_chains)} flip-flops"
    if lengths:
        text += f", {min(lengths)} to {max(lengths)} a chain"
    checks.report(not problems, "scan", "; ".join(problems[:4]) if problems else text)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs beside the kit's cells, such as the tile's")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        macros = read_lefs(kit_lefs() + args.lef)
        design = read_def(args.def_file)
        if design["name"] != LEVELS[args.level]["top"]:
            raise InputError(f"{args.def_file} holds {design['name']}, not {LEVELS[args.level]['top']}")
        for name, component in design["components"].items():
            if component["master"] not in macros:
                raise InputError(f"master {component['master']} of {name} is in no LEF")
        checks = Checks()
        check_outline(design, args.level, checks)
        if args.level == "tile":
            check_utilization(design, macros, checks)
        check_pins(design, args.level, checks)
        check_layers(design, args.level, settings, checks)
        check_macros(design, args.level, macros, checks)
        check_scan(design, args.level, macros, settings, checks)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  input          {error}")
        return 1
    print(f"{'FAIL' if checks.failed else 'PASS'}  {args.level} floorplan, failed checks: {checks.failed}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
