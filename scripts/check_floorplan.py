#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Floorplan and scan targets of each level
TARGETS = {
    "rosehip_tile": {
        "utilisation": (0.55, 0.62),
        "pin_edge": "right",
        "pin_layer": "M4",
        "top_signal_layer": "M5",
        "top_supply_layer": "M5",
    },
    "rosehip": {
        "aspect_ratio": (5.5, 6.5),
        "pin_sides": [("cmd_", "top"), ("res_", "top"), ("fetch_", "bottom"), ("", "left")],
        "top_signal_layer": "M7",
        "top_supply_layer": "M9",
        "tile": "rosehip_tile",
        "bank": "fakeram_256x128",
    },
}
CHAIN_BALANCE = 0.02
SYNCHRONIZER_MASTER = re.compile(r"^DFFASRHQN")
# Spare flops have their clock and scan inputs tied off, so they stay off the chains
SPARE_FLOP = re.compile(r"^spare_c\d+_flop_\d+$")
FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
# Design repair also drives long scan inputs through clock inverters (CKINVDC)
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")

# Orientations as (swap x and y, mirror x, mirror y), mirrors first
ORIENTATIONS = {
    "N": (False, False, False), "S": (False, True, True),
    "FN": (False, True, False), "FS": (False, False, True),
    "W": (True, False, True), "E": (True, True, False),
    "FW": (True, True, True), "FE": (True, False, False),
}
MIRRORED_EDGE = {"left": "right", "right": "left", "top": "bottom", "bottom": "top"}

failures = []


def fail(check, message):
    failures.append(check)
    print(f"check_floorplan: FAIL {check}: {message}")


def passed(check, message):
    print(f"check_floorplan: PASS {check}: {message}")


def stop(message):
    print(f"check_floorplan: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        stop(f"layer {layer} is not a metal layer of the kit")
    return int(match.group(1))


# Read the flow's settings
def read_settings(path):
    settings = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        stop(f"settings: {error}")
    for line in text.splitlines():
        match = re.match(r"^set\s+(\w+)\s+([^\s\[\]{}$]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, path):
    if name not in settings:
        stop(f"settings: {path} sets no plain value for {name}")
    return settings[name]


# Read cell and macro views
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            stop(f"LEF: {error}")
        site = None
        macro = None
        pin = None
        properties = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if keyword == "PROPERTYDEFINITIONS":
                properties = True
                continue
            if macro is None and site is None:
                if keyword == "SITE" and len(words) > 1:
                    site = words[1]
                elif keyword == "MACRO":
                    macro = words[1]
                    masters[macro] = {"width": None, "height": None, "class": "CORE", "pins": {}}
                continue
            if site is not None:
                if keyword == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif keyword == "END" and words[1:2] == [site]:
                    site = None
                continue
            master = masters[macro]
            if pin is not None:
                view = master["pins"][pin]
                if keyword == "DIRECTION":
                    view["direction"] = words[1]
                elif keyword == "USE":
                    view["use"] = words[1]
                elif keyword == "RECT":
                    values = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
                    view["rects"].append(tuple(values[:4]))
                elif keyword == "END" and len(words) > 1 and plain(words[1]) == pin:
                    pin = None
                continue
            if keyword == "CLASS":
                master["class"] = words[1]
            elif keyword == "SIZE":
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif keyword == "PIN":
                pin = plain(words[1])
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            elif keyword == "END" and words[1:2] == [macro]:
                if master["width"] is None:
                    stop(f"LEF: {path}: macro {macro} has no SIZE")
                macro = None
    return masters, sites


# Read the placed design
def sections(text):
    found = {}
    for match in re.finditer(r"^(PINS|COMPONENTS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1\s*$",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


def rectangle(tokens, start):
    # The two points that follow start, as ( x1 y1 ) ( x2 y2 )
    opening = tokens.index("(", start)
    x1, y1 = int(tokens[opening + 1]), int(tokens[opening + 2])
    opening = tokens.index("(", opening + 1)
    x2, y2 = int(tokens[opening + 1]), int(tokens[opening + 2])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        stop(f"DEF: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        stop(f"DEF: {path} has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    design = {"dbu": dbu, "die": (min(xs), min(ys), max(xs), max(ys))}

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        rows.append((site, x, y, count_x, count_y, step_x, step_y))
    design["rows"] = rows

    found = sections(text)
    for name in ("PINS", "COMPONENTS", "NETS"):
        if name not in found:
            stop(f"DEF: {path} has no {name} section")

    components = {}
    for tokens in statements(found["COMPONENTS"]):
        name, master = tokens[0], tokens[1]
        component = {"master": master, "status": None, "location": None, "orient": "N", "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                component["status"] = token
                component["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                component["orient"] = tokens[index + 5]
            elif token == "HALO":
                values = [value for value in tokens[index + 1:index + 6] if value != "SOFT"]
                component["halo"] = tuple(int(value) for value in values[:4])
        components[name] = component
    design["components"] = components

    pins = {}
    for tokens in statements(found["PINS"]):
        name = plain(tokens[0])
        pin = {"use": "SIGNAL", "net": None, "ports": []}
        port = None
        for index, token in enumerate(tokens):
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "PORT" or (token == "LAYER" and port is None):
                port = {"layers": [], "location": None, "orient": "N"}
                pin["ports"].append(port)
            if token == "LAYER":
                port["layers"].append((tokens[index + 1], rectangle(tokens, index + 2)))
            elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                if port is None:
                    port = {"layers": [], "location": None, "orient": "N"}
                    pin["ports"].append(port)
                port["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                port["orient"] = tokens[index + 5]
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    for tokens in statements(found["NETS"]):
        name = tokens[0]
        connections = []
        layers = set()
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")" \
                    and not re.fullmatch(r"-?\d+|\*", tokens[index + 1]):
                connections.append((tokens[index + 1], plain(tokens[index + 2])))
                index += 4
                continue
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layers.add(tokens[index + 1])
            index += 1
        nets[name] = {"connections": connections, "layers": layers}
    design["nets"] = nets

    special_layers = set()
    for tokens in statements(found.get("SPECIALNETS", "")):
        for index, token in enumerate(tokens[:-1]):
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON"):
                special_layers.add(tokens[index + 1])
    design["special_layers"] = special_layers

    blockages = []
    for tokens in statements(found.get("BLOCKAGES", "")):
        if tokens[0] != "PLACEMENT":
            continue
        soft = "SOFT" in tokens or "PARTIAL" in tokens
        for index, token in enumerate(tokens):
            if token == "RECT":
                blockages.append((rectangle(tokens, index + 1), soft))
    design["blockages"] = blockages
    return design


# Geometry
def place_rect(rect, location, orient, width, height):
    # Map a rectangle of a master's frame (width x height) into the design
    if orient not in ORIENTATIONS:
        stop(f"DEF: unknown orientation {orient}")
    swap, mirror_x, mirror_y = ORIENTATIONS[orient]
    x1, y1, x2, y2 = rect
    if mirror_x:
        x1, x2 = width - x2, width - x1
    if mirror_y:
        y1, y2 = height - y2, height - y1
    if swap:
        x1, y1, x2, y2 = y1, x1, y2, x2
    return (location[0] + x1, location[1] + y1, location[0] + x2, location[1] + y2)


def component_box(component, master, dbu):
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    return place_rect((0, 0, width, height), component["location"], component["orient"], width, height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(rect, die):
    if rect[2] >= die[2]:
        return "right"
    if rect[0] <= die[0]:
        return "left"
    if rect[3] >= die[3]:
        return "top"
    if rect[1] <= die[1]:
        return "bottom"
    return "inside"


def pin_edge_of_master(master):
    # The edge of a macro's own frame that holds most of its signal pins
    votes = {}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        distances = {"left": x1, "right": master["width"] - x2, "bottom": y1, "top": master["height"] - y2}
        edge = min(distances, key=distances.get)
        votes[edge] = votes.get(edge, 0) + 1
    if not votes:
        return None
    return max(votes, key=votes.get)


def placed_edge(edge, orient):
    swap, mirror_x, mirror_y = ORIENTATIONS[orient]
    if mirror_x and edge in ("left", "right"):
        edge = MIRRORED_EDGE[edge]
    if mirror_y and edge in ("top", "bottom"):
        edge = MIRRORED_EDGE[edge]
    if swap:
        edge = {"left": "bottom", "right": "top", "bottom": "left", "top": "right"}[edge]
    return edge


# Checks
def check_masters(design, masters):
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in masters})
    if unknown:
        stop(f"views: no LEF for {', '.join(unknown[:5])}")
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    if unplaced:
        fail("placement", f"{len(unplaced)} components are not placed, such as {plain(unplaced[0])}")


def row_boxes(design, sites):
    # Each row as a rectangle, from its site's size
    if not design["rows"]:
        stop("DEF: no rows")
    dbu = design["dbu"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            stop(f"LEF: no site {site}")
        width, height = (round(value * dbu) for value in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


def check_utilisation(design, masters, sites, target, settings_value):
    dbu = design["dbu"]
    core_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes(design, sites)) / dbu / dbu
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "CORE":
            cell_area += master["width"] * master["height"]
    if core_area <= 0:
        stop("utilisation: the rows have no area")
    utilisation = cell_area / core_area
    low, high = target
    figure = f"{100 * utilisation:.1f} % ({cell_area:.1f} of {core_area:.1f} um2), target {100 * low:.0f} to {100 * high:.0f} %"
    if low <= utilisation <= high:
        passed("utilisation", figure)
    else:
        fail("utilisation", figure)
    if settings_value is not None:
        value = float(settings_value)
        if low <= value <= high:
            passed("utilisation setting", f"target_utilisation {value}")
        else:
            fail("utilisation setting", f"target_utilisation {value} lies outside {low} to {high}")


def check_keepouts(design, masters, sites):
    dbu = design["dbu"]
    rows = row_boxes(design, sites)
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    keepouts = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK" or component["location"] is None:
            continue
        box = component_box(component, master, dbu)
        halo = component["halo"] or (0, 0, 0, 0)
        keepouts.append((f"macro {plain(name)}", (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    for index, (rect, soft) in enumerate(design["blockages"]):
        if not soft:
            keepouts.append((f"placement blockage {index}", rect))

    outside = []
    inside_keepout = []
    cells = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["location"] is None:
            continue
        cells += 1
        box = component_box(component, master, dbu)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
            continue
        for keepout_name, keepout in keepouts:
            if overlap(box, keepout):
                inside_keepout.append((name, keepout_name))
                break
    if outside:
        fail("keep-outs", f"{len(outside)} cells lie outside the core, such as {plain(outside[0])}")
    if inside_keepout:
        name, keepout_name = inside_keepout[0]
        fail("keep-outs", f"{len(inside_keepout)} cells overlap a keep-out, such as {plain(name)} in {keepout_name}")
    if not outside and not inside_keepout:
        passed("keep-outs", f"{cells} cells inside the core and clear of {len(keepouts)} keep-outs")


def pin_rects(pin):
    for port in pin["ports"]:
        if port["location"] is None:
            continue
        for layer, rect in port["layers"]:
            yield layer, place_rect(rect, port["location"], port["orient"], 0, 0)


def check_pins(design, sides_for, layer_for, top_layer, supply_layer):
    die = design["die"]
    misplaced = []
    wrong_layer = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        rects = list(pin_rects(pin))
        if not rects:
            misplaced.append((name, "no placed shape"))
            continue
        if pin["use"] in ("POWER", "GROUND"):
            for layer, _ in rects:
                if layer_number(layer) > layer_number(supply_layer):
                    wrong_layer.append((name, layer))
            continue
        count += 1
        wanted = sides_for(name)
        for layer, rect in rects:
            edge = edge_of(rect, die)
            if edge != wanted:
                misplaced.append((name, f"on the {edge} edge, not the {wanted}"))
                break
            if layer_for is not None and layer != layer_for:
                wrong_layer.append((name, layer))
                break
            if layer_number(layer) > layer_number(top_layer):
                wrong_layer.append((name, layer))
                break
    if misplaced:
        name, why = misplaced[0]
        fail("pins", f"{len(misplaced)} pins off their side, such as {name} ({why})")
    if wrong_layer:
        name, layer = wrong_layer[0]
        fail("pin layers", f"{len(wrong_layer)} pins on a wrong layer, such as {name} on {layer}")
    if not misplaced and not wrong_layer:
        passed("pins", f"{count} signal pins on their sides and layers")


def check_layers(design, settings, path, top_signal_layer, top_supply_layer):
    low = setting(settings, "min_layer", path)
    high = setting(settings, "max_layer", path)
    if layer_number(low) < 1 or layer_number(high) > layer_number(top_signal_layer) or layer_number(low) > layer_number(high):
        fail("routing layers", f"the flow routes {low} to {high}, the plan allows M1 to {top_signal_layer}")
    else:
        passed("routing layers", f"the flow routes {low} to {high}, within M1 to {top_signal_layer}")
    signal_layers = set()
    for net in design["nets"].values():
        signal_layers |= net["layers"]
    high_signal = sorted(layer for layer in signal_layers if layer_number(layer) > layer_number(top_signal_layer))
    if high_signal:
        fail("routing layers", f"signal wires on {', '.join(high_signal)}")
    high_supply = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(top_supply_layer))
    if high_supply:
        fail("routing layers", f"supply shapes on {', '.join(high_supply)}, above {top_supply_layer}")
    elif not high_signal:
        supply = ", ".join(sorted(design["special_layers"], key=layer_number)) or "none"
        passed("routing layers", f"supply on {supply}, signal wires within {top_signal_layer}")


def check_chains(design, masters):
    components = design["components"]
    nets = design["nets"]
    pins_of = {}
    port_net = {}
    port_of_net = {}
    for net_name, net in nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_net[pin] = net_name
                port_of_net.setdefault(net_name, []).append(pin)
            else:
                pins_of.setdefault(instance, {})[pin] = net_name

    def outputs(name):
        master = masters[components[name]["master"]]
        return [pin for pin, view in master["pins"].items() if view["direction"] == "OUTPUT"]

    drivers = {}
    for net_name, net in nets.items():
        for instance, pin in net["connections"]:
            if instance != "PIN" and masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net_name] = instance

    def clock_root(flop):
        # The port that clocks a flop, back through buffers, inverters and clock gates
        net_name = pins_of.get(flop, {}).get("CLK")
        for _ in range(100):
            if net_name is None:
                return None
            driver = drivers.get(net_name)
            if driver is None:
                ports = port_of_net.get(net_name)
                return ports[0] if ports else None
            pins = masters[components[driver]["master"]]["pins"]
            inputs = [pin for pin, view in pins.items() if view["direction"] == "INPUT" and view["use"] == "SIGNAL"]
            clock_input = "CLK" if "CLK" in pins else (inputs[0] if len(inputs) == 1 else None)
            if clock_input is None:
                return None
            net_name = pins_of.get(driver, {}).get(clock_input)
        return None

    def hops(net_name, visited=None):
        # Chain elements and ports that a net reaches, through buffers and inverters
        # An element is a scan flop, entered at SI, or a hardened block, entered at its
        # scan_in[j] and left at its scan_out[j], whose own chains are checked on its own.
        visited = visited if visited is not None else set()
        visited.add(net_name)
        elements = []
        ports = list(port_of_net.get(net_name, []))
        for instance, pin in nets[net_name]["connections"]:
            if instance == "PIN":
                continue
            master_name = components[instance]["master"]
            master = masters[master_name]
            block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if pin == "SI" and "SE" in master["pins"]:
                elements.append((instance, instance, outputs(instance)))
            elif master["class"] == "BLOCK" and block_input:
                elements.append((instance, f"{instance}/{pin}", [f"scan_out[{block_input.group(1)}]"]))
            elif BUFFER_MASTER.match(master_name) and master["pins"].get(pin, {}).get("direction") == "INPUT":
                for output in outputs(instance):
                    next_net = pins_of.get(instance, {}).get(output)
                    if next_net and next_net not in visited:
                        more_elements, more_ports = hops(next_net, visited)
                        elements += more_elements
                        ports += more_ports
        return elements, ports

    chain_inputs = sorted((port for port in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", port)),
                          key=lambda port: int(re.search(r"\d+", port).group()))
    if not chain_inputs:
        fail("chains", "the design has no scan_in ports")
        return
    chained = set()
    own_lengths = {}
    chained_flops = 0
    through_blocks = 0
    broken = False
    for port in chain_inputs:
        wanted = f"scan_out[{re.search(r'[0-9]+', port).group()}]"
        net_name = port_net.get(port)
        if net_name is None:
            fail("chains", f"{port} drives nothing")
            broken = True
            continue
        flops = 0
        blocks = 0
        seen = set()
        clocks = set()
        while True:
            elements, ports = hops(net_name)
            scan_outputs = [name for name in ports if name.startswith("scan_out")]
            if len(elements) > 1:
                fail("chains", f"chain {port} forks after {flops + blocks} elements "
                               f"into {plain(elements[0][0])} and {plain(elements[1][0])}")
                broken = True
                break
            if not elements:
                if wanted not in scan_outputs:
                    where = f"reaches {scan_outputs[0]} instead of {wanted}" if scan_outputs else "stops"
                    fail("chains", f"chain {port} {where} after {flops + blocks} elements")
                    broken = True
                break
            instance, element, exits = elements[0]
            if element in seen or element in chained:
                fail("chains", f"chain {port} meets {plain(element)} a second time")
                broken = True
                break
            seen.add(element)
            if masters[components[instance]["master"]]["class"] == "BLOCK":
                blocks += 1
            else:
                flops += 1
                clocks.add(clock_root(instance))
            exit_nets = [pins_of.get(instance, {}).get(pin) for pin in exits]
            exit_nets = [name for name in exit_nets if name]
            if not exit_nets:
                fail("chains", f"chain {port} ends at {plain(instance)}, whose scan output is open")
                broken = True
                break
            net_name = exit_nets[0]
        chained |= seen
        chained_flops += flops
        if len(clocks) > 1:
            fail("chains", f"chain {port} holds flops of {len(clocks)} clocks: "
                           f"{', '.join(sorted(str(clock) for clock in clocks))}")
            broken = True
        elif None in clocks:
            fail("chains", f"chain {port} holds flops whose clock does not reach a port")
            broken = True
        if blocks:
            through_blocks += 1
        elif clocks:
            own_lengths.setdefault(clocks.pop(), []).append(flops)

    flops = [name for name, component in components.items() if FLOP_MASTER.match(component["master"])]
    synchronizers = [name for name in flops if SYNCHRONIZER_MASTER.match(components[name]["master"])]
    spares = [name for name in flops if SPARE_FLOP.match(plain(name))]
    off_chain = [name for name in flops if name not in chained and name not in synchronizers and name not in spares]
    if off_chain:
        fail("chains", f"{len(off_chain)} flops are on no chain, such as {plain(off_chain[0])}")
    # Balance the chains of each clock
    # A chain never crosses a clock domain, so the chains of a small domain are only held to
    # one another.
    for clock, lengths in sorted(own_lengths.items()):
        if broken:
            break
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
        chains = "1 chain" if len(lengths) == 1 else f"{len(lengths)} chains"
        figure = f"{chains} on {clock} of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f} %"
        if spread > CHAIN_BALANCE:
            fail("chain balance", f"{figure}, more than {100 * CHAIN_BALANCE:.0f} %")
        else:
            passed("chain balance", figure)
    if not broken and not off_chain:
        passed("chains", f"every scan_in[i] reaches scan_out[i]; {chained_flops} flops chained, "
                         f"{through_blocks} chains through hardened blocks, "
                         f"{len(synchronizers)} reset synchronizer flops and {len(spares)} spare flops off the chains")


def check_macros(design, masters, target):
    dbu = design["dbu"]
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    tiles = []
    banks = []
    for name, component in design["components"].items():
        if component["master"] == target["tile"]:
            tiles.append((name, component))
        elif component["master"] == target["bank"]:
            banks.append((name, component))
    if len(tiles) != 8:
        fail("macro orientation", f"{len(tiles)} tiles placed, the plan has 8")
    wrong = []
    for name, component in tiles:
        box = component_box(component, masters[component["master"]], dbu)
        wanted = "N" if (box[0] + box[2]) / 2 < centre else "FN"
        if component["orient"] != wanted:
            wrong.append(f"{plain(name)} at {component['orient']}, wants {wanted}")
    if wrong:
        fail("macro orientation", f"{len(wrong)} tiles wrongly oriented, such as {wrong[0]}")
    elif len(tiles) == 8:
        passed("macro orientation", "west tiles at R0 and east tiles at MY")

    if len(banks) % 2 or not banks:
        fail("bank pairs", f"{len(banks)} window banks cannot form pairs")
        return
    edge = pin_edge_of_master(masters[target["bank"]])
    if edge is None:
        stop(f"LEF: {target['bank']} has no signal pins")
    placed = sorted(banks, key=lambda item: item[1]["location"][0])
    unpaired = []
    for west, east in zip(placed[0::2], placed[1::2]):
        west_edge = placed_edge(edge, west[1]["orient"])
        east_edge = placed_edge(edge, east[1]["orient"])
        if west_edge != "right" or east_edge != "left":
            unpaired.append(f"{plain(west[0])} ({west[1]['orient']}) and {plain(east[0])} ({east[1]['orient']})")
    if unpaired:
        fail("bank pairs", f"{len(unpaired)} pairs whose pin edges do not face each other, such as {unpaired[0]}")
    else:
        passed("bank pairs", f"{len(banks) // 2} mirrored pairs with their pin edges facing a shared channel")


def check_aspect(design, target):
    x1, y1, x2, y2 = design["die"]
    ratio = (x2 - x1) / (y2 - y1)
    low, high = target
    figure = f"{(x2 - x1) / design['dbu']:.1f} x {(y2 - y1) / design['dbu']:.1f} um, {ratio:.2f}:1, target {low} to {high}"
    if low <= ratio <= high:
        passed("aspect ratio", figure)
    else:
        fail("aspect ratio", figure)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("design", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--settings", help="the flow's settings, by default flow/DESIGN/setup.tcl")
    parser.add_argument("--lef", action="append", default=[], help="views of macros, beside the kit's cells")
    arguments = parser.parse_args()

    target = TARGETS[arguments.design]
    settings_path = arguments.settings or str(ROOT / "flow" / arguments.design / "setup.tcl")
    settings = read_settings(settings_path)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += arguments.lef
    print(f"check_floorplan: {arguments.design} from {arguments.def_file}, settings {settings_path}")
    masters, sites = read_lef(lefs)
    design = read_def(arguments.def_file)
    check_masters(design, masters)

    if arguments.design == "rosehip_tile":
        check_utilisation(design, masters, sites, target["utilisation"], setting(settings, "target_utilisation", settings_path))
        edge = setting(settings, "pin_edge", settings_path)
        layer = setting(settings, "pin_layer", settings_path)
        if edge != target["pin_edge"] or layer != target["pin_layer"]:
            fail("pin setting", f"the flow puts pins on the {edge} edge on {layer}, "
                                f"the plan on the {target['pin_edge']} edge on {target['pin_layer']}")
        check_pins(design, lambda name: target["pin_edge"], target["pin_layer"],
                   target["top_signal_layer"], target["top_supply_layer"])
    else:
        check_aspect(design, target["aspect_ratio"])

        def side(name):
            for prefix, wanted in target["pin_sides"]:
                if name.startswith(prefix):
                    return wanted
        check_pins(design, side, None, target["top_signal_layer"], target["top_supply_layer"])
        check_macros(design, masters, target)
    check_keepouts(design, masters, sites)
    check_chains(design, masters)
    check_layers(design, settings, settings_path, target["top_signal_layer"], target["top_supply_layer"])

    if failures:
        print(f"check_floorplan: {arguments.design} FAILED {len(failures)} checks: {', '.join(dict.fromkeys(failures))}")
        sys.exit(1)
    print(f"check_floorplan: {arguments.design} meets its floorplan and scan targets")


if __name__ == "__main__":
    main()
