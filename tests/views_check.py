import os
import re
import shutil
import subprocess
import sys
import tempfile

import klayout.db as kdb

DESIGN = "quartz_vsb"
CORNERS = ["ss", "tt", "ff"]
MODES = {"func": ["core_clk", "fab_clk", "vid_clk", "emu_clk"], "shift": ["scan_clk"]}
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT", "I": "INPUT", "O": "OUTPUT", "B": "INOUT"}

# Planned edge and layer of every signal pin, first match wins.
PLANNED_SIDES = [
    (r"axi_", "N", "M5"),
    (r"(vid|emu)_(clk|rst_n)$", "S", "M5"),
    (r"vid_", "W", "M4"),
    (r"emu_", "E", "M4"),
    (r"", "S", "M5"),
]
EDGE_TOLERANCE_UM = 0.5
TIME_LIMIT_S = 900

problems = []


def fail(message):
    problems.append(message)
    print(f"VIEWS FAIL: {message}")


def note(message):
    print(f"VIEWS: {message}")


def read(path):
    with open(path, errors="strict") as handle:
        return handle.read()


def run(command, **options):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run {command[0]}: {error}")
        return None


def planned(name):
    for pattern, side, layer in PLANNED_SIDES:
        if re.match(pattern, name):
            return side, layer


def side_of(box, width, height):
    left, bottom, right, top = box
    distances = {"W": left, "S": bottom, "E": width - right, "N": height - top}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else "inside"


def compare_ports(label, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    flipped = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
    for kind, names in (("lacks", missing), ("has extra", extra), ("has the direction flipped on", flipped)):
        if names:
            fail(f"{label} {kind} {len(names)} ports of the netlist: {' '.join(names[:8])}")
    if not (missing or extra or flipped):
        note(f"{label}: {len(ports)} ports, directions as in the netlist")


# LAYOUT
def layout_facts(odb):
    script = r"""
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts "PIN [$port getName] [$port getIoType] [$port getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts "LAYOUT DONE"
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                 env=dict(os.environ, VIEWS_ODB=odb))
    os.unlink(handle.name)
    if result is None:
        return None
    if result.returncode or "LAYOUT DONE" not in result.stdout:
        fail(f"openroad could not read {odb} (exit {result.returncode}): {result.stdout[-400:]}{result.stderr[-400:]}")
        return None
    facts = {"ports": {}, "boxes": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DIE"]:
            x0, y0, x1, y1, dbu = map(int, words[1:])
            facts["origin"] = (x0 / dbu, y0 / dbu)
            facts["size"] = ((x1 - x0) / dbu, (y1 - y0) / dbu)
            facts["dbu"] = dbu
        elif words[:1] == ["PIN"]:
            name = words[1].replace("\\", "")
            facts["ports"][name] = (words[2], words[3])
            box = tuple(int(value) / facts["dbu"] for value in words[5:9])
            facts["boxes"].setdefault(name, []).append((words[4], box))
    if "size" not in facts or not facts["ports"]:
        fail(f"openroad gave no die or no ports for {odb}")
        return None
    return facts


# NETLIST
def netlist_ports(path):
    text = read(path)
    module = re.search(rf"^module {DESIGN} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module {DESIGN}")
        return {}, set()
    header = {name.strip().lstrip("\\") for name in module.group(1).split(",")}
    ports = {}
    declared = set()
    for line in module.group(2).splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$", line)
        if match:
            direction, msb, lsb, name = match.groups()
            declared.add(name)
            if msb is None:
                ports[name] = DIRECTIONS[direction]
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
        elif re.match(r"\s*(input|output|inout)\b", line):
            fail(f"{path}: unparsed port declaration: {line.strip()}")
    if declared != header:
        fail(f"{path}: the port list and the declarations differ: {sorted(declared ^ header)[:8]}")
    instances = set()
    for match in re.finditer(r"^\s*[A-Za-z]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", module.group(2), re.M):
        instances.add(match.group(1).lstrip("\\"))
    return ports, instances


# LEF ABSTRACT
LEF_STATEMENTS = [
    ("version", r"VERSION \S+ ;"),
    ("skip", r'(BUSBITCHARS|DIVIDERCHAR) "\S+" ;'),
    ("skip", r"UNITS|END UNITS|DATABASE MICRONS \d+ ;"),
    ("macro", r"MACRO (\S+)"),
    ("foreign", r"FOREIGN (\S+) ([-\d.]+) ([-\d.]+) ;"),
    ("class", r"CLASS (\S+) ;"),
    ("size", r"SIZE ([\d.]+) BY ([\d.]+) ;"),
    ("origin", r"ORIGIN ([-\d.]+) ([-\d.]+) ;"),
    ("pin", r"PIN (\S+)"),
    ("direction", r"DIRECTION (INPUT|OUTPUT|INOUT) ;"),
    ("use", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;"),
    ("skip", r"SHAPE \S+ ;|PORT"),
    ("layer", r"LAYER (\S+) ;"),
    ("rect", r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;"),
    ("obs", r"OBS"),
    ("end", r"END(?: (\S+))?"),
]


def read_lef(path):
    lef = {"pins": {}, "obs": {}, "macros": []}
    pin = None
    name = None
    inside_obs = False
    layer = None
    for number, raw in enumerate(read(path).splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        for kind, pattern in LEF_STATEMENTS:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
            continue
        if kind == "macro":
            lef["macros"].append(match.group(1))
        elif kind in ("foreign", "class", "size", "origin"):
            lef[kind] = match.groups()
        elif kind == "pin":
            name = match.group(1)
            pin = lef["pins"].setdefault(name, {"direction": None, "use": None, "shapes": []})
        elif kind in ("direction", "use") and pin is not None:
            pin[kind] = match.group(1)
        elif kind == "obs":
            inside_obs = True
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect":
            box = tuple(float(value) for value in match.groups())
            if inside_obs:
                lef["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                fail(f"{path}:{number}: a shape outside any pin or obstruction")
        elif kind == "end":
            if pin is not None and match.group(1) == name:
                pin = None
            elif inside_obs and match.group(1) is None:
                inside_obs = False
    return lef


def check_lef(path, layout, netlist):
    lef = read_lef(path)
    if lef["macros"] != [DESIGN]:
        fail(f"{path} holds the macros {lef['macros']}, not {DESIGN} alone")
    if lef.get("class", ("",))[0] != "BLOCK":
        fail(f"{path}: {DESIGN} is not CLASS BLOCK")
    if "size" not in lef:
        fail(f"{path} gives no SIZE")
        return
    size = tuple(float(value) for value in lef["size"])
    if any(abs(a - b) > 0.001 for a, b in zip(size, layout["size"])):
        fail(f"{path}: SIZE {size[0]} BY {size[1]}, the layout's die is {layout['size'][0]} by {layout['size'][1]}")
    else:
        note(f"{path}: SIZE {size[0]} BY {size[1]} as the layout's die")
    if any(abs(value) > 0.001 for value in layout["origin"]):
        fail(f"the layout's die starts at {layout['origin']}, not at the origin")
    width, height = size

    signals = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    compare_ports(f"{path} signal pins", {name: pin["direction"] for name, pin in signals.items()}, netlist)

    # Edges and layers
    wrong_layout, wrong_plan = [], []
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            wrong_layout.append(f"{name} has no shape")
            continue
        sides = {(layer, side_of(box, width, height)) for layer, box in pin["shapes"]}
        layout_sides = {(layer, side_of(box, *layout["size"])) for layer, box in layout["boxes"].get(name, [])}
        if sides != layout_sides:
            wrong_layout.append(f"{name} {sorted(sides)} against {sorted(layout_sides)}")
        side, layer = planned(name)
        if sides != {(layer, side)}:
            wrong_plan.append(f"{name} {sorted(sides)}, planned {layer} {side}")
    for kind, entries in (("the layout's", wrong_layout), ("the planned", wrong_plan)):
        if entries:
            fail(f"{path}: {len(entries)} signal pins not on {kind} edge and layer: {'; '.join(entries[:6])}")
    if not wrong_layout and not wrong_plan:
        counts = {}
        for pin in signals.values():
            side = side_of(pin["shapes"][0][1], width, height)
            counts[side] = counts.get(side, 0) + 1
        note(f"{path}: every signal pin on its planned edge and layer, as in the layout "
             f"(N {counts.get('N', 0)}, S {counts.get('S', 0)}, E {counts.get('E', 0)}, W {counts.get('W', 0)})")

    # Supply straps
    for name, (use, _) in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            fail(f"{path} has no supply pin {name}")
            continue
        if pin["use"] != use:
            fail(f"{path}: {name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        straps = sorted(box for _, box in pin["shapes"])
        layout_straps = sorted(box for layer, box in layout["boxes"].get(name, []) if layer == "M7")
        if layers != {"M7"}:
            fail(f"{path}: {name} has shapes on {sorted(layers)}, not on M7 alone")
        elif len(straps) != len(layout_straps) or any(
                abs(a - b) > 0.001 for strap, other in zip(straps, layout_straps) for a, b in zip(strap, other)):
            fail(f"{path}: {name} has {len(straps)} M7 straps, the layout's M7 pins are {len(layout_straps)} other shapes")
        else:
            note(f"{path}: {name} {len(straps)} M7 straps as in the layout, "
                 f"{min(box[2] - box[0] for box in straps):.3f} um wide, y {straps[0][1]} to {straps[0][3]}")

    # Obstructions
    whole = (0.0, 0.0, width, height)
    for number in range(1, 7):
        boxes = lef["obs"].get(f"M{number}", [])
        if not any(all(abs(a - b) <= 0.001 for a, b in zip(box, whole)) for box in boxes):
            fail(f"{path}: M{number} is not obstructed over the whole block")
    m7 = lef["obs"].get("M7", [])
    if not m7:
        fail(f"{path} has no M7 obstruction, so the block's own M7 wires are missing")
    elif any(box[2] - box[0] > width / 2 for box in m7):
        fail(f"{path}: an M7 obstruction spans over half the block's width")
    else:
        note(f"{path}: M1 to M6 obstructed whole, M7 by {len(m7)} shapes of the block's own wires")
    above = sorted(layer for layer in lef["obs"] if re.fullmatch(r"M([89]|\d\d)", layer))
    if above:
        fail(f"{path} obstructs {above}, above the block's top layer")


# RESERVED M7 TRACKS
def check_tracks(path, tech_lef):
    result = run(["klayout", "-zz", "-r", "flow/reserved_tracks.py", "-rd", f"layout_file={path}",
                  "-rd", f"lef_tech={tech_lef}"])
    if result is None:
        return
    lines = [line for line in result.stdout.splitlines() if line.startswith("TRACKS:")]
    summary = [line for line in lines if re.search(r"\d+ reserved M7 tracks, \d+ blocked", line)]
    if result.returncode or not summary or not re.search(r" [1-9]\d* reserved M7 tracks, 0 blocked", summary[0]):
        fail(f"reserved M7 tracks in {path} (exit {result.returncode}): "
             f"{' | '.join(lines[:4]) or result.stderr[-300:]}")
    else:
        note(summary[0][len("TRACKS: "):])


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    # A simple attribute may end at the end of its line instead of at a semicolon.
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s])[ \t]*$", r"\1 ;", read(path), flags=re.M)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if not token.isspace() and token != "\\\n" and not token.startswith("/*"):
            tokens.append(token)
    index = 0

    def group_body():
        nonlocal index
        entries = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                value = tokens[index + 1]
                index += 2
                if tokens[index] != ";":
                    raise ValueError(f"{name} : {value} is not closed by ';'")
                index += 1
                entries.append(("attribute", name, value.strip('"'), None))
            elif tokens[index] == "(":
                args = []
                index += 1
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        args.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if tokens[index] == "{":
                    index += 1
                    body = group_body()
                    if tokens[index] != "}":
                        raise ValueError(f"group {name} is not closed")
                    index += 1
                    entries.append(("group", name, args, body))
                elif tokens[index] == ";":
                    index += 1
                    entries.append(("complex", name, args, None))
                else:
                    raise ValueError(f"{name}(...) is followed by {tokens[index]!r}")
            else:
                raise ValueError(f"unexpected {tokens[index]!r} after {name}")
        return entries

    entries = group_body()
    if index != len(tokens) or len(entries) != 1 or entries[0][1] != "library":
        raise ValueError("the file is not one library group")
    return entries[0]


def attributes(body):
    return {name: value for kind, name, value, _ in body if kind == "attribute"}


def groups(body, name):
    return [(args, inner) for kind, entry, args, inner in body if kind == "group" and entry == name]


def check_liberty(path, mode, corner, netlist):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(f'read_liberty {os.path.abspath(path)}\nputs "LIB READ [get_full_name [get_lib_cells */{DESIGN}]]"\n')
    result = run(["sta", "-no_init", "-no_splash", "-exit", handle.name])
    os.unlink(handle.name)
    if result is not None:
        complaints = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"error|warning", line, re.I)]
        if result.returncode or complaints or f"LIB READ {DESIGN}_{mode}_{corner}/{DESIGN}" not in result.stdout:
            fail(f"OpenSTA does not read {path} cleanly (exit {result.returncode}): "
                 f"{' | '.join(complaints[:4]) or result.stdout[-300:]}")
    try:
        _, _, library_args, library = parse_liberty(path)
    except (ValueError, IndexError, UnicodeDecodeError) as error:
        fail(f"{path}: cannot parse: {error}")
        return None
    if library_args != [f"{DESIGN}_{mode}_{corner}"]:
        fail(f"{path}: library {library_args}, not {DESIGN}_{mode}_{corner}")
    cells = groups(library, "cell")
    if [args for args, _ in cells] != [[DESIGN]]:
        fail(f"{path}: cells {[args for args, _ in cells]}, not {DESIGN} alone")
        return None
    cell = cells[0][1]
    pins = {}
    directions = {}
    for args, body in groups(cell, "pin"):
        pins[args[0]] = body
        directions[args[0]] = attributes(body).get("direction", "").upper()
    for _, bus in groups(cell, "bus"):
        for args, body in groups(bus, "pin"):
            pins[args[0]] = body
            directions[args[0]] = attributes(body).get("direction", attributes(bus).get("direction", "")).upper()
    compare_ports(f"{path} pins", directions, netlist)

    supply = {args[0]: attributes(body).get("pg_type") for args, body in groups(cell, "pg_pin")}
    expected = {name: pg_type for name, (_, pg_type) in SUPPLIES.items()}
    if supply != expected:
        fail(f"{path}: supply pins {supply}, expected {expected}")

    # Clock pins and their insertion
    insertion = {}
    for clock in MODES[mode]:
        body = pins.get(clock, [])
        if attributes(body).get("clock") != "true":
            fail(f"{path}: {clock} is not a clock pin")
            continue
        found = {}
        for _, timing in groups(body, "timing"):
            kind = attributes(timing).get("timing_type", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for _, rise in groups(timing, "cell_rise"):
                    values = [args for kind_, name, args, _ in rise if name == "values"]
                    found[kind[:3]] = float(values[0][0])
        if set(found) != {"min", "max"}:
            fail(f"{path}: {clock} carries no min and max clock tree path")
        insertion[clock] = found

    # Scan ports in shift
    if mode == "shift":
        unclocked = []
        for name, body in pins.items():
            if re.match(r"scan_(in|out)\[", name):
                related = {attributes(timing).get("related_pin") for _, timing in groups(body, "timing")}
                if "scan_clk" not in related:
                    unclocked.append(name)
        if unclocked or not any(name.startswith("scan_in[") for name in pins):
            fail(f"{path}: scan ports without an arc to scan_clk: {' '.join(unclocked[:8]) or 'no scan ports'}")
    return insertion


def check_insertion(path, liberty):
    sections = {}
    current = None
    for number, line in enumerate(read(path).splitlines(), 1):
        header = re.match(r"(func|shift) at (SS|TT|FF), ", line)
        row = re.match(r"(\w+)\s+(\d+)" + r"\s+(-?[\d.]+)" * 6 + r"\s*$", line)
        if header:
            current = (header.group(1), header.group(2).lower())
            sections[current] = {}
        elif row and current:
            values = [float(value) for value in row.groups()[2:]]
            sections[current][row.group(1)] = values
        elif line.startswith(("clock ", "first, last, mean:", "core_clk and fab_clk: ")) or not line.strip():
            continue
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for mode, clocks in MODES.items():
        for corner in CORNERS:
            rows = sections.get((mode, corner))
            if rows is None:
                fail(f"{path} has no section for {mode} at {corner.upper()}")
                continue
            for clock in clocks:
                if clock not in rows:
                    fail(f"{path}: {mode} at {corner.upper()} has no row for {clock}")
                    continue
                model = liberty.get((mode, corner), {}).get(clock)
                if model and (abs(rows[clock][4] - model["min"]) > 0.1 or abs(rows[clock][5] - model["max"]) > 0.1):
                    fail(f"{path}: {mode} {corner} {clock} gives the Liberty's tree as {rows[clock][4:]}, "
                         f"the Liberty has {model['min']} and {model['max']}")
    if not any(message.startswith(path) for message in problems):
        note(f"{path}: every clock at SS, TT and FF in func and shift, as the Liberty views give them")


# GDS
def label_layers():
    technology = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")
    layers = dict((f"{number}/{datatype}", name) for name, number, datatype in
                  re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", read(technology)))
    if not layers:
        raise ValueError(f"no label layers in {technology}")
    return layers


def check_gds(path, layout, netlist):
    try:
        layers = label_layers()
        gds = kdb.Layout()
        gds.read(path)
    except (OSError, RuntimeError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
        return
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [DESIGN]:
        fail(f"{path} has the top cells {tops}, not {DESIGN} alone")
        return
    top = gds.top_cells()[0]
    labels = {}
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        layer = layers.get(f"{info.layer}/{info.datatype}")
        if layer is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((layer, text.x * gds.dbu, text.y * gds.dbu))
    supplies = sorted(name for name in labels if name in SUPPLIES)
    if supplies != sorted(SUPPLIES):
        fail(f"{path}: supply labels {supplies}, expected {sorted(SUPPLIES)}")
    signals = {name: netlist.get(name, "none") for name in labels if name not in SUPPLIES}
    missing = sorted(set(netlist) - set(signals))
    extra = sorted(set(signals) - set(netlist))
    if missing or extra:
        fail(f"{path}: pin labels differ from the netlist's ports, missing {missing[:8]}, extra {extra[:8]}")
    wrong = []
    for name in sorted(set(signals) & set(netlist)):
        expected = {(layer, side_of(box, *layout["size"])) for layer, box in layout["boxes"].get(name, [])}
        placed = {(layer, side_of((x, y, x, y), *layout["size"])) for layer, x, y in labels[name]}
        if placed != expected:
            wrong.append(f"{name} {sorted(placed)} against {sorted(expected)}")
    if wrong:
        fail(f"{path}: {len(wrong)} labels not on their pin's edge and layer: {'; '.join(wrong[:6])}")
    if not (missing or extra or wrong):
        note(f"{path}: {len(signals)} signal labels and {' '.join(supplies)}, each on its pin's edge and layer")


# SPEF
def check_spef(path, netlist):
    ports = {}
    design = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*PORTS"):
                inside = True
            elif inside and line.startswith("*") and not line.startswith("*PORTS"):
                break
            elif inside and line.strip():
                words = line.split()
                if len(words) < 2 or words[1] not in DIRECTIONS:
                    fail(f"{path}: unparsed port line: {line.strip()}")
                    continue
                ports[words[0].replace("\\", "")] = DIRECTIONS[words[1]]
    if design != DESIGN:
        fail(f"{path} is the parasitics of {design}, not {DESIGN}")
    compare_ports(f"{path} ports", ports, netlist)


# CONSTRAINTS FOR THE TOP
SDC_OUTSIDE = [r"^\s*source\b", r"/opt/signoff", r"at_mean_arrival", r"clock_tree_built", r"info script",
               r"\$constraints"]


def check_sdc(views, instances):
    vts = sorted(set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", read(os.path.join(views, f"{DESIGN}.v")))))
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    sessions = {}
    for mode in MODES:
        path = os.path.join(views, f"{DESIGN}_{mode}.sdc")
        text = read(path)
        for number, line in enumerate(text.splitlines(), 1):
            if not line.lstrip().startswith("#") and any(re.search(pattern, line) for pattern in SDC_OUTSIDE):
                fail(f"{path}:{number}: reaches outside the file: {line.strip()}")
        # Read alone by OpenSTA, from a folder of its own, against the netlist view and the kit's TT cells.
        folder = tempfile.mkdtemp(prefix=f"views_sdc_{mode}_")
        shutil.copy(path, folder)
        script = os.path.join(folder, "read.tcl")
        with open(script, "w") as handle:
            for vt in vts:
                flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt]
                for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
                    handle.write(f"read_liberty [lindex [lsort [glob {lib_dir}/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*]] end]\n")
            for macro in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"):
                handle.write(f"read_liberty {lib_dir}/{macro}.lib\n")
            handle.write(f"read_verilog {os.path.abspath(os.path.join(views, DESIGN + '.v'))}\n")
            handle.write(f"link_design {DESIGN}\n")
            handle.write('puts "SDC START"\n')
            handle.write(f"read_sdc {os.path.basename(path)}\n")
            handle.write('puts "SDC READ: [llength [all_clocks]] clocks: [lsort [lmap c [all_clocks] {get_name $c}]]"\n')
        sessions[mode] = (path, folder, subprocess.Popen(
            ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", script], cwd=folder,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True))
    for mode, (path, folder, process) in sessions.items():
        try:
            output, _ = process.communicate(timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"reading {path} alone timed out after {TIME_LIMIT_S} s")
            continue
        after = output.split("SDC START", 1)[1] if "SDC START" in output else ""
        complaints = [line for line in after.splitlines() if re.search(r"error|warning", line, re.I)]
        read_line = re.search(r"SDC READ: (\d+) clocks: (.*)", after)
        if process.returncode or not read_line or complaints:
            fail(f"{path} is not readable alone (exit {process.returncode}): "
                 f"{' | '.join(complaints[:4]) or output[-400:]}")
        elif read_line.group(2).split() != sorted(MODES[mode]):
            fail(f"{path} defines the clocks {read_line.group(2)}, expected {' '.join(sorted(MODES[mode]))}")
        else:
            note(f"{path}: read alone against {DESIGN}.v without a warning, clocks {read_line.group(2)}")
        shutil.rmtree(folder, ignore_errors=True)


# SCAN CHAINS AND PROTOCOL
def check_scan(views, netlist, instances):
    chains = {}
    chain = None
    path = os.path.join(views, f"{DESIGN}_scan_chains.txt")
    for number, line in enumerate(read(path).splitlines(), 1):
        head = re.fullmatch(r"chain (\d+) (\S+) (\S+)", line)
        member = re.fullmatch(r"  (lockup )?(\S+)", line)
        if head:
            chain = int(head.group(1))
            chains[chain] = {"in": head.group(2), "out": head.group(3), "flops": [], "lockups": []}
        elif member and chain is not None:
            chains[chain]["lockups" if member.group(1) else "flops"].append(member.group(2))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    absent = [name for entry in chains.values() for name in entry["flops"] + entry["lockups"] if name not in instances]
    if absent:
        fail(f"{path}: {len(absent)} chain elements are not in the netlist: {' '.join(absent[:6])}")
    for number, entry in sorted(chains.items()):
        if netlist.get(entry["in"]) != "INPUT" or netlist.get(entry["out"]) != "OUTPUT":
            fail(f"{path}: chain {number} runs from {entry['in']} to {entry['out']}, not an input and an output")

    protocol = os.path.join(views, f"{DESIGN}_scan_protocol.txt")
    rows = {}
    for line in read(protocol).splitlines():
        row = re.fullmatch(r"(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(true|inverted)", line)
        if row:
            rows[int(row.group(1))] = row.groups()[1:]
    for number, entry in sorted(chains.items()):
        flops, lockups = len(entry["flops"]), len(entry["lockups"])
        expected = (entry["in"], entry["out"], str(flops), str(lockups), "inverted" if flops % 2 else "true")
        if rows.get(number) != expected:
            fail(f"{protocol}: chain {number} reads {rows.get(number)}, the chain file gives {expected}")
    if set(rows) != set(chains) or not chains:
        fail(f"{protocol} lists the chains {sorted(rows)}, the chain file {sorted(chains)}")
    for port in ("test_mode", "scan_en", "scan_clk", "sys_rst_n", "vid_rst_n", "emu_rst_n"):
        if port not in read(protocol) or netlist.get(port) != "INPUT":
            fail(f"{protocol} or the netlist lacks the input {port}")
    if not any(message.startswith((path, protocol)) for message in problems):
        lengths = [len(entry["flops"]) for entry in chains.values()]
        note(f"{protocol}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, as the chain file "
             f"and the netlist give them")


def check_hold_report(path):
    text = read(path)
    for pattern in (r"^HOLD SHARE: \d+ hold buffers", r"^scan shift\s+\d+", r"^total\s+\d+\s+[\d.]+\s+[\d.]+$",
                    r"^HOLD SHARE (PASS|FAIL):"):
        if not re.search(pattern, text, re.M):
            fail(f"{path} lacks a line like {pattern}")
            return
    note(f"{path}: {re.search(r'^total.*$', text, re.M).group(0).split()[-1]} % of standard-cell area in hold buffers")


def main():
    if len(sys.argv) != 3:
        print("usage: views_check.py VIEWS_FOLDER FINAL_ODB")
        return 2
    views, odb = sys.argv[1:]
    expected = {f"{DESIGN}.{kind}" for kind in ("gds", "lef", "v", "spef")}
    expected |= {f"{DESIGN}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS}
    expected |= {f"{DESIGN}_{mode}.sdc" for mode in MODES}
    expected |= {f"{DESIGN}_{name}" for name in ("clock_insertion.rpt", "scan_chains.txt", "scan_protocol.txt",
                                                  "hold_buffers.rpt")}
    present = set(os.listdir(views)) if os.path.isdir(views) else set()
    for name in sorted(expected - present):
        fail(f"{views} lacks {name}")
    for name in sorted(present - expected):
        fail(f"{views} holds {name}, which is no hand-off view")
    for name in sorted(expected & present):
        if os.path.getsize(os.path.join(views, name)) == 0:
            fail(f"{views}/{name} is empty")
    if expected - present:
        return finish()

    def path(name):
        return os.path.join(views, name)

    layout = layout_facts(odb)
    netlist, instances = netlist_ports(path(f"{DESIGN}.v"))
    if layout is None or not netlist:
        fail("the checks against the layout and the netlist cannot run")
        return finish()
    compare_ports(f"{odb} signal ports", {name: direction for name, (direction, kind) in layout["ports"].items()
                                          if kind not in ("POWER", "GROUND")}, netlist)
    supply_ports = {name: kind for name, (_, kind) in layout["ports"].items() if kind in ("POWER", "GROUND")}
    if supply_ports != {name: kind for name, (kind, _) in SUPPLIES.items()}:
        fail(f"{odb}: supply ports {supply_ports}")

    tech_lef = os.environ.get("TECH_LEF") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    check_lef(path(f"{DESIGN}.lef"), layout, netlist)
    check_tracks(path(f"{DESIGN}.lef"), tech_lef)
    check_tracks(path(f"{DESIGN}.gds"), tech_lef)
    check_gds(path(f"{DESIGN}.gds"), layout, netlist)
    check_spef(path(f"{DESIGN}.spef"), netlist)
    liberty = {}
    for mode in MODES:
        for corner in CORNERS:
            liberty[(mode, corner)] = check_liberty(path(f"{DESIGN}_{mode}_{corner}.lib"), mode, corner, netlist) or {}
    check_insertion(path(f"{DESIGN}_clock_insertion.rpt"), liberty)
    check_sdc(views, instances)
    check_scan(views, netlist, instances)
    check_hold_report(path(f"{DESIGN}_hold_buffers.rpt"))
    return finish()


def finish():
    if problems:
        print(f"VIEWS CHECK FAIL: {len(problems)} problems")
        return 1
    print("VIEWS CHECK PASS: the views agree with each other and with the layout")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"VIEWS CHECK FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
