#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
ORIGIN = re.compile(r"written from (\S+) sha256 ([0-9a-f]{64})")


class ParseError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_views(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.cells", f"{design}_model.sdc"]
    names += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    return names


# MANIFEST
def read_manifest(path):
    manifest = {"views": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] in ("design", "database", "database_sha256", "gds_source") and len(words) == 2:
            if words[0] in manifest:
                raise ParseError(f"{path}:{number}: {words[0]} given twice")
            manifest[words[0]] = words[1]
        elif words[0] == "view" and len(words) == 3 and re.fullmatch(r"[0-9a-f]{64}", words[1]):
            manifest["views"][words[2]] = words[1]
        else:
            raise ParseError(f"{path}:{number}: unparsed line: {line}")
    for key in ("design", "database", "database_sha256", "gds_source"):
        if key not in manifest:
            raise ParseError(f"{path}: no {key} line")
    return manifest


# LEF
def read_lef(path, design):
    pins, supplies = {}, {}
    size = None
    state, pin, use, direction = "top", None, None, None
    macros = 0
    ended = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        where = f"{path.name}:{number}"
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if line == "UNITS":
                state = "units"
            elif words[0] == "MACRO" and len(words) == 2:
                if words[1] != design:
                    raise ParseError(f"{where}: macro {words[1]}, not {design}")
                macros += 1
                state = "macro"
            elif line == "END LIBRARY":
                ended = True
            else:
                raise ParseError(f"{where}: unparsed line: {line}")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
            elif words[:2] != ["DATABASE", "MICRONS"]:
                raise ParseError(f"{where}: unparsed line: {line}")
        elif state == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                state, pin, use, direction = "pin", words[1], "SIGNAL", None
            elif line == "OBS":
                state = "obs"
            elif words == ["END", design]:
                state = "top"
            else:
                raise ParseError(f"{where}: unparsed line: {line}")
        elif state == "pin":
            if words[0] == "DIRECTION" and len(words) == 3 and words[2] == ";":
                direction = words[1].lower()
            elif words[0] == "USE" and len(words) == 3 and words[2] == ";":
                use = words[1]
            elif (words[0] == "SHAPE" or words[0].startswith("ANTENNA")) and words[-1] == ";":
                continue
            elif line == "PORT":
                state = "port"
            elif words == ["END", pin]:
                if direction not in ("input", "output", "inout"):
                    raise ParseError(f"{where}: pin {pin} has no direction")
                if pin in pins or pin in supplies:
                    raise ParseError(f"{where}: pin {pin} given twice")
                if use in ("POWER", "GROUND"):
                    supplies[pin] = use
                else:
                    pins[pin] = direction
                state = "macro"
            else:
                raise ParseError(f"{where}: unparsed line: {line}")
        elif state in ("port", "obs"):
            if line == "END":
                state = "pin" if state == "port" else "macro"
            elif words[0] not in ("LAYER", "RECT", "POLYGON", "VIA", "CLASS") or words[-1] != ";":
                raise ParseError(f"{where}: unparsed line: {line}")
    if macros != 1 or not ended or state != "top":
        raise ParseError(f"{path.name}: expected exactly one complete macro {design} and END LIBRARY")
    if size is None:
        raise ParseError(f"{path.name}: macro {design} has no SIZE")
    return pins, {name: use.lower() for name, use in supplies.items()}, size


# LIBERTY
LIBERTY_TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|(\\\n)|(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


def liberty_tokens(text, name):
    position, line = 0, 1
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ParseError(f"{name}:{line}: unparsed text: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, continued, newline, string, mark, word = match.groups()
        if newline:
            yield ("newline", None, line)
        elif string is not None:
            yield ("value", string[1:-1], line)
        elif mark:
            yield (mark, mark, line)
        elif word:
            yield ("value", word, line)
        line += match.group(0).count("\n")


def parse_liberty(text, name):
    tokens = list(liberty_tokens(text, name))
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(tokens) and tokens[index][0] == "newline":
            index += 1
        return tokens[index] if index < len(tokens) else ("end", None, tokens[-1][2] if tokens else 0)

    def take(kind, skip_newlines=True):
        nonlocal index
        token = peek(skip_newlines)
        if token[0] != kind:
            raise ParseError(f"{name}:{token[2]}: expected {kind}, found {token[1] or token[0]!r}")
        index += 1
        return token

    def statements(closing):
        body = []
        while peek()[0] != closing:
            keyword = take("value")
            if peek(False)[0] == ":":
                take(":")
                value = take("value")[1]
                end = peek(False)
                if end[0] in (";", "newline"):
                    take(end[0], False)
                elif end[0] != "}":
                    raise ParseError(f"{name}:{end[2]}: attribute {keyword[1]} has more than one value")
                body.append(("attribute", keyword[1], value, None))
                continue
            take("(")
            arguments = []
            while peek()[0] != ")":
                arguments.append(take("value")[1])
                if peek()[0] == ",":
                    take(",")
            take(")")
            if peek(False)[0] == "{":
                take("{")
                body.append(("group", keyword[1], arguments, statements("}")))
                take("}")
            else:
                end = peek(False)
                if end[0] in (";", "newline"):
                    take(end[0], False)
                elif end[0] != "}":
                    raise ParseError(f"{name}:{end[2]}: unparsed text after {keyword[1]}(...)")
                body.append(("complex", keyword[1], arguments, None))
        return body

    tree = statements("end")
    return tree


def attribute(group, key):
    values = [item[2] for item in group if item[0] == "attribute" and item[1] == key]
    return values[0] if len(values) == 1 else None


def read_liberty(path, design):
    text = path.read_text()
    tree = parse_liberty(text, path.name)
    libraries = [item for item in tree if item[0] == "group" and item[1] == "library"]
    if len(tree) != 1 or len(libraries) != 1:
        raise ParseError(f"{path.name}: expected exactly one library group")
    library = libraries[0][3]
    types = {}
    for item in library:
        if item[0] == "group" and item[1] == "type":
            first, last = attribute(item[3], "bit_from"), attribute(item[3], "bit_to")
            if first is None or last is None:
                raise ParseError(f"{path.name}: type {item[2]} has no bit range")
            types[item[2][0]] = (int(first), int(last))
    cells = [item for item in library if item[0] == "group" and item[1] == "cell" and item[2] == [design]]
    if len(cells) != 1:
        raise ParseError(f"{path.name}: expected exactly one cell {design}")
    pins, supplies = {}, {}

    def add(name, direction):
        if direction not in ("input", "output", "inout"):
            raise ParseError(f"{path.name}: pin {name} has no direction")
        if name in pins:
            raise ParseError(f"{path.name}: pin {name} given twice")
        pins[name] = direction

    for item in cells[0][3]:
        if item[0] != "group" or item[1] not in ("pin", "bus", "pg_pin"):
            continue
        if item[1] == "pg_pin":
            pg_type = attribute(item[3], "pg_type")
            if pg_type not in ("primary_power", "primary_ground") or len(item[2]) != 1:
                raise ParseError(f"{path.name}: supply pin {item[2]} has no primary pg_type")
            supplies[item[2][0]] = pg_type.split("_")[1]
            continue
        if item[1] == "pin":
            for name in item[2]:
                add(name, attribute(item[3], "direction"))
            continue
        bus, direction = item[2][0], attribute(item[3], "direction")
        bus_type = attribute(item[3], "bus_type")
        if bus_type not in types:
            raise ParseError(f"{path.name}: bus {bus} has no known bus_type")
        first, last = types[bus_type]
        bits = {f"{bus}[{bit}]": direction for bit in range(min(first, last), max(first, last) + 1)}
        for member in item[3]:
            if member[0] == "group" and member[1] == "pin":
                for name in member[2]:
                    if name not in bits:
                        raise ParseError(f"{path.name}: pin {name} lies outside bus {bus}")
                    bits[name] = attribute(member[3], "direction")
        for name, bit_direction in bits.items():
            add(name, bit_direction)
    return pins, supplies


# NETLIST
def read_netlist(path, design):
    text = path.read_text()
    lines = text.splitlines()
    modules = [line for line in lines if re.match(r"\s*module\s", line)]
    if len(modules) != 1 or not any(line.strip() == "endmodule" for line in lines):
        raise ParseError(f"{path.name}: expected exactly one module")
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header or header.group(1) != design:
        raise ParseError(f"{path.name}: no module header for {design}")
    ports = [port.strip() for port in header.group(2).split(",")]
    if any(not re.fullmatch(r"\\?\S+", port) for port in ports):
        raise ParseError(f"{path.name}: unparsed port list")
    ports = [port.lstrip("\\") for port in ports]
    pins = {}
    declared = set()
    body = text[header.end():].splitlines()
    declaration = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;")
    for line in body:
        line = line.strip()
        if not line:
            continue
        if not re.match(r"(input|output|inout)\b", line):
            break
        match = declaration.fullmatch(line)
        if not match:
            raise ParseError(f"{path.name}: unparsed declaration: {line}")
        direction, first, last, name = match.groups()
        if name in declared:
            raise ParseError(f"{path.name}: port {name} declared twice")
        declared.add(name)
        if first is None:
            pins[name] = direction
        else:
            first, last = int(first), int(last)
            for bit in range(min(first, last), max(first, last) + 1):
                pins[f"{name}[{bit}]"] = direction
    if sorted(declared) != sorted(ports):
        missing = sorted(set(ports) ^ declared)
        raise ParseError(f"{path.name}: port list and declarations differ in {' '.join(missing[:5])}")
    return pins


# PARASITICS
SPEF_HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def read_spef(path, design):
    ports = {}
    section = "header"
    nets = ends = 0
    with open(path) as stream:
        if not stream.readline():
            raise ParseError(f"{path.name}: empty")
        for number, line in enumerate(stream, 2):
            line = line.rstrip("\n")
            if not line or line.startswith("//"):
                continue
            if section == "net":
                if line[0].isdigit() or line.startswith(("*I ", "*P ", "*N ", "*CONN", "*CAP", "*RES")):
                    continue
                if line == "*END":
                    ends += 1
                    section = "nets"
                    continue
                raise ParseError(f"{path.name}:{number}: unparsed line: {line[:60]}")
            if line.startswith("*D_NET ") and section in ("ports", "nets"):
                nets += 1
                section = "net"
            elif section == "header" and line.startswith(SPEF_HEADER):
                if line.startswith("*DESIGN ") and line.split()[1].strip('"') != design:
                    raise ParseError(f"{path.name}:{number}: design {line.split()[1]}, not {design}")
            elif line == "*NAME_MAP" and section == "header":
                section = "map"
            elif section == "map" and re.fullmatch(r"\*\d+ \S+", line):
                continue
            elif line == "*PORTS" and section in ("header", "map"):
                section = "ports"
            elif section == "ports" and re.fullmatch(r"\S+ [IOB]", line):
                name, direction = line.split()
                ports[name] = SPEF_DIRECTIONS[direction]
            else:
                raise ParseError(f"{path.name}:{number}: unparsed line: {line[:60]}")
    if section != "nets" or not nets or nets != ends:
        raise ParseError(f"{path.name}: {nets} *D_NET and {ends} *END, or an unfinished net")
    return ports


# CONSTRAINTS
# An SDC view holds plain SDC commands with every figure and name written
# out, so that a timer without the flow's scripts reads it as it stands.
SDC_COMMANDS = {"current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_clock_latency", "set_propagated_clock", "set_clock_groups", "set_input_delay",
                "set_output_delay", "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load",
                "set_input_transition", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout"}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}
SDC_HELPERS = ("at_mean_arrival", "mean_clock_arrival")


def check_sdc(path):
    problems = []
    continued = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{number}"
        words = line.replace("\\", " ").split()
        first = not continued
        continued = line.endswith("\\")
        if not words or words[0].startswith("#"):
            continue
        helpers = [helper for helper in SDC_HELPERS if re.search(rf"\b{helper}\b", line)]
        for helper in helpers:
            problems.append(f"{where}: calls {helper}")
        if first and words[0] == "source":
            problems.append(f"{where}: sources {' '.join(words[1:])}")
            continue
        if helpers:
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if (first and words[0] not in SDC_COMMANDS) or "$" in bare \
                or any(query not in SDC_QUERIES for query in re.findall(r"\[\s*([^\s\]]*)", bare)):
            problems.append(f"{where}: unparsed line: {line.strip()[:60]}")
    return problems


# STREAM
def read_cells(path):
    counts = {}
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        match = re.fullmatch(r"(\S+) (\d+)", line)
        if not match:
            raise ParseError(f"{path.name}:{number}: unparsed line: {line}")
        counts[match.group(1)] = int(match.group(2))
    if not counts:
        raise ParseError(f"{path.name}: no cells")
    return counts


def check_stream(path, design, cells, size):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        return [f"stream {path.name}: top cells {[top.name for top in tops]}, not {design} alone"]
    problems = []
    box = tops[0].dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 \
            or abs(box.height() - size[1]) > 1e-3:
        problems.append(f"stream {path.name}: extent {box} differs from the abstract's {size[0]} by {size[1]}")
    counts = Counter()
    for inst in tops[0].each_inst():
        counts[layout.cell(inst.cell_index).name] += inst.size()
    for name in sorted(set(counts) | set(cells)):
        if name.startswith("VIA_") and name not in cells:
            continue
        if counts.get(name, 0) != cells.get(name, 0):
            problems.append(f"stream {path.name}: {counts.get(name, 0)} instances of {name}, the database has "
                            f"{cells.get(name, 0)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Checks a folder of hand-off views against its manifest.")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    folder = arguments.folder
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        manifest = read_manifest(folder / "manifest.txt")
    except (OSError, ParseError) as error:
        fail(f"manifest: {error}")
        print(f"check_views: {len(failures)} failures")
        return 1
    design = manifest["design"]
    views = expected_views(design)

    # DATABASE AND VIEW HASHES
    database = Path(manifest["database"])
    if not database.is_file():
        fail(f"database {database} is missing")
    elif sha256(database) != manifest["database_sha256"]:
        fail(f"database {database} does not match the manifest's sha256")
    for name in sorted(set(manifest["views"]) - set(views)):
        fail(f"manifest: {name} is not a hand-off view")
    present = []
    for name in views:
        path = folder / name
        if name not in manifest["views"]:
            fail(f"manifest: {name} is not listed")
        elif not path.is_file():
            fail(f"{name} is missing")
        elif sha256(path) != manifest["views"][name]:
            fail(f"{name} does not match the manifest's sha256")
        else:
            present.append(name)
    source = Path(manifest["gds_source"])
    if f"{design}.gds" in present and (not source.is_file() or sha256(source) != manifest["views"][f"{design}.gds"]):
        fail(f"{design}.gds differs from its source {source}, or that is missing")

    # ORIGIN OF EACH TEXT VIEW
    for name in present:
        if name.endswith(".gds"):
            continue
        with open(folder / name, errors="replace") as stream:
            first = stream.readline()
        match = ORIGIN.search(first)
        if not match:
            fail(f"{name}: its first line names no database")
        elif match.group(2) != manifest["database_sha256"]:
            fail(f"{name}: written from a database with sha256 {match.group(2)[:12]}, "
                 f"the manifest names {manifest['database_sha256'][:12]}")
        elif match.group(1) != manifest["database"]:
            fail(f"{name}: written from {match.group(1)}, the manifest names {manifest['database']}")

    model_sdc = folder / f"{design}_model.sdc"
    if model_sdc.name in present and re.search(r"^\s*set_driving_cell\b", model_sdc.read_text(), re.M):
        fail(f"{model_sdc.name} still sets port drivers")

    for name in present:
        if name.endswith(".sdc"):
            for problem in check_sdc(folder / name):
                fail(problem)

    # PINS
    readers = {f"{design}.lef": read_lef, f"{design}.v": read_netlist}
    readers.update({f"{design}_{corner}.lib": read_liberty for corner in CORNERS})
    readers.update({f"{design}_{corner}.spef": read_spef for corner in CORNERS})
    tables = {}
    size = None
    for name, reader in readers.items():
        if name not in present:
            continue
        try:
            tables[name] = reader(folder / name, design)
        except (OSError, ParseError, ValueError) as error:
            fail(str(error))
    supplies = {}
    for name in list(tables):
        if name.endswith(".lef"):
            tables[name], supplies[name], size = tables[name]
        elif name.endswith(".lib"):
            tables[name], supplies[name] = tables[name]
    if len(tables) != len(readers):
        fail("pins: not every view could be read, so the pins were not compared")
    else:
        if any(not table for table in tables.values()):
            fail("pins: a view has no pins")
        for pin in sorted(set().union(*tables.values())):
            directions = [tables[name].get(pin, "missing") for name in readers]
            if len(set(directions)) != 1:
                found = ", ".join(f"{name} {direction}" for name, direction in zip(readers, directions))
                fail(f"pin {pin}: {found}")
        if not all(supplies.values()):
            fail("supplies: the abstract and the models have no supply pins")
        for pin in sorted(set().union(*supplies.values())):
            kinds = [supplies[name].get(pin, "missing") for name in supplies]
            if len(set(kinds)) != 1:
                found = ", ".join(f"{name} {kind}" for name, kind in zip(supplies, kinds))
                fail(f"supply {pin}: {found}")

    # STREAM
    if f"{design}.gds" in present and f"{design}.cells" in present and size is not None:
        try:
            cells = read_cells(folder / f"{design}.cells")
            for problem in check_stream(folder / f"{design}.gds", design, cells, size):
                fail(problem)
        except (OSError, ParseError, ImportError) as error:
            fail(f"stream: {error}")
    else:
        fail("stream: the GDS, the cell counts or the abstract's size is missing, so the GDS was not compared")

    if failures:
        print(f"check_views: {len(failures)} failures in {folder}")
        return 1
    pins = len(next(iter(tables.values())))
    print(f"check_views: PASS {folder}: {len(views)} views from {database} "
          f"(sha256 {manifest['database_sha256'][:12]}), {pins} pins alike in {len(tables)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
