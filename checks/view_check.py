#!/usr/bin/env python3
# ==============================================================================
# view_check.py: ports, size and pins of the hand-off views
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

OPENROAD_SECONDS = 900
SHOWN_NAMES      = 8

# Die and signal pin shapes in database units, one record a line
DATABASE_DUMP = r"""
read_db $::env(VIEW_CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "unit [$block getDbUnitsPerMicron]"
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      puts [format "pin %s %s %s %d %d %d %d" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$boxes == 0} {
    puts "pin [$bterm getName] [string tolower [$bterm getIoType]] none"
  }
}
puts "end"
"""


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def names(ports):
    shown = sorted(ports)[:SHOWN_NAMES]
    more = "" if len(ports) <= SHOWN_NAMES else f" and {len(ports) - SHOWN_NAMES} more"
    return " ".join(shown) + more


# ==============================================================================
# Netlist
# ==============================================================================

def netlist_ports(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    header = {name.strip() for name in match.group(1).split(",") if name.strip()}
    ports = {}
    declared = set()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        found = re.fullmatch(r"(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[A-Za-z_]\w*)",
                             statement.strip())
        if not found:
            raise ViewError(f"{path}: port declaration not understood: {statement.strip()}")
        direction, first, last, name = found.groups()
        declared.add(name)
        expanded = bits(name, int(first), int(last)) if first is not None else [name]
        for bit in expanded:
            ports[bit] = direction
    if declared != header:
        raise ViewError(f"{path}: module header and declarations differ in {names(declared ^ header)}")
    if not ports:
        raise ViewError(f"{path}: module {top} has no ports")
    return ports


# ==============================================================================
# Liberty
# ==============================================================================

LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<open>[A-Za-z_][\w.]*)\s*\(\s*(?P<group_args>[^()]*?)\s*\)\s*\{ |
    (?P<complex>[A-Za-z_][\w.]*)\s*\((?:"[^"]*"|[^()"])*\)\s*;? |
    (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*?)\s*(?:;|(?=\n)) |
    (?P<close>\})
    )""", re.X)


def liberty_tree(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        token = LIBERTY_TOKEN.match(text, position)
        if not token or token.end() == position:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}: line {line} not understood")
        position = token.end()
        if token.group("open"):
            group = {"kind": token.group("open"), "args": token.group("group_args").strip('" '),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group("close"):
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
        elif token.group("simple"):
            stack[-1]["attributes"][token.group("simple")] = token.group("value").strip().strip('"')
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    return root


def liberty_ports(path, top):
    libraries = [group for group in liberty_tree(path)["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            try:
                types[group["args"]] = (int(group["attributes"]["bit_from"]), int(group["attributes"]["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError(f"{path}: bus type {group['args']} without bit_from and bit_to")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == top]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    ports = {}
    timed = set()
    for group in cells[0]["groups"]:
        if group["kind"] not in ("pin", "bus"):
            continue
        direction = group["attributes"].get("direction")
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{path}: {group['kind']} {group['args']} without a direction")
        if group["kind"] == "pin":
            ports[group["args"]] = direction
            if any(inner["kind"] == "timing" for inner in group["groups"]):
                timed.add(group["args"])
            continue
        bus_type = group["attributes"].get("bus_type")
        if bus_type not in types:
            raise ViewError(f"{path}: bus {group['args']} with unknown bus_type {bus_type}")
        for bit in bits(group["args"], *types[bus_type]):
            ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: cell {top} has no pins")
    return ports, timed


# ==============================================================================
# LEF
# ==============================================================================

def lef_view(path, top):
    tokens = re.sub(r"#[^\n]*", "", read_text(path)).replace(";", " ; ").split()
    size = None
    ports = {}
    shapes = []
    supplies = set()
    index = 0
    inside = False
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO" and index + 1 < len(tokens) and tokens[index + 1] == top:
            inside = True
            index += 2
            continue
        if inside and word == "END" and index + 1 < len(tokens) and tokens[index + 1] == top:
            break
        if inside and word == "SIZE":
            try:
                if tokens[index + 2] != "BY":
                    raise ValueError
                size = (float(tokens[index + 1]), float(tokens[index + 3]))
            except (IndexError, ValueError):
                raise ViewError(f"{path}: SIZE statement not understood")
        if inside and word == "PIN":
            name = tokens[index + 1]
            direction, use, layer = None, "SIGNAL", None
            pin_shapes = []
            index += 2
            depth = 0
            while index + 1 < len(tokens) and not (depth == 0 and tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "PORT":
                    depth += 1
                elif word == "END" and depth:
                    depth -= 1
                elif depth == 0 and word == "DIRECTION":
                    direction = tokens[index + 1].lower()
                elif depth == 0 and word == "USE":
                    use = tokens[index + 1]
                elif depth and word == "LAYER":
                    layer = tokens[index + 1]
                elif depth and word == "RECT":
                    try:
                        pin_shapes.append((layer,) + tuple(float(value) for value in tokens[index + 1:index + 5]))
                    except ValueError:
                        raise ViewError(f"{path}: RECT of PIN {name} not understood")
                elif depth and word in ("POLYGON", "VIA"):
                    raise ViewError(f"{path}: PIN {name} has a {word}, which this check does not read")
                index += 1
            if index + 1 >= len(tokens):
                raise ViewError(f"{path}: PIN {name} has no END")
            if use in ("POWER", "GROUND"):
                supplies.add(name)
            elif direction in ("input", "output", "inout"):
                ports[name] = direction
                shapes.extend((name,) + shape for shape in pin_shapes)
            else:
                raise ViewError(f"{path}: PIN {name} without a direction")
        index += 1
    if not inside:
        raise ViewError(f"{path}: no MACRO {top}")
    if size is None:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    return ports, size, supplies, shapes


# ==============================================================================
# Pin file
# ==============================================================================

PIN_HEADER = "name,direction,layer,edge,x,y,width,height"


def pin_file(path):
    die = None
    rows = []
    header = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            found = re.fullmatch(r"# die (\S+) (\S+) (\S+) (\S+)", line)
            if found:
                try:
                    die = tuple(float(value) for value in found.groups())
                except ValueError:
                    raise ViewError(f"{path}: line {number}: die not understood")
            continue
        if not header:
            if line.strip() != PIN_HEADER:
                raise ViewError(f"{path}: line {number}: expected the header '{PIN_HEADER}'")
            header = True
            continue
        fields = line.strip().split(",")
        if len(fields) != 8 or fields[1] not in ("input", "output", "inout") \
                or fields[3] not in ("west", "north", "east", "south"):
            raise ViewError(f"{path}: line {number} not understood: {line.strip()}")
        try:
            numbers = tuple(float(value) for value in fields[4:])
        except ValueError:
            raise ViewError(f"{path}: line {number} not understood: {line.strip()}")
        rows.append((fields[0], fields[1], fields[2], fields[3]) + numbers)
    if die is None:
        raise ViewError(f"{path}: no die line")
    if not rows:
        raise ViewError(f"{path}: no pins")
    return die, rows


# ==============================================================================
# Database
# ==============================================================================

def database(path):
    if not Path(path).is_file():
        raise ViewError(f"cannot read {path}: no such file")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        script.write_text(DATABASE_DUMP)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                                    env={**os.environ, "VIEW_CHECK_DB": str(path)}, capture_output=True,
                                    text=True, timeout=OPENROAD_SECONDS)
        except FileNotFoundError:
            raise ViewError("openroad not found")
        except subprocess.TimeoutExpired:
            raise ViewError(f"openroad did not read {path} within {OPENROAD_SECONDS} s")
    lines = [line for line in result.stdout.splitlines()
             if re.match(r"(unit|die|pin|end)\b", line)]
    if result.returncode != 0 or not lines or lines[-1] != "end":
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise ViewError(f"openroad failed on {path} (status {result.returncode}): {' / '.join(tail)}")
    unit, die, pins = None, None, []
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "unit" and len(words) == 2:
                unit = float(words[1])
            elif words[0] == "die" and len(words) == 5:
                die = tuple(int(value) for value in words[1:])
            elif words[0] == "pin" and len(words) == 8:
                pins.append((words[1], words[2], words[3]) + tuple(int(value) for value in words[4:]))
            elif words[0] == "pin" and len(words) == 4 and words[3] == "none":
                pins.append((words[1], words[2], None, 0, 0, 0, 0))
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"database dump line not understood: {line}")
    if unit is None or die is None or not pins:
        raise ViewError(f"database dump of {path} without unit, die or pins")
    return unit, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y1 == die[3]:
        return "north"
    if y0 == die[1]:
        return "south"
    return "none"


# ==============================================================================
# Checks
# ==============================================================================

def compare_ports(reference, ports):
    missing = set(reference) - set(ports)
    extra = set(ports) - set(reference)
    turned = {name for name in set(reference) & set(ports) if reference[name] != ports[name]}
    faults = []
    if missing:
        faults.append(f"missing {len(missing)}: {names(missing)}")
    if extra:
        faults.append(f"extra {len(extra)}: {names(extra)}")
    if turned:
        faults.append(f"direction differs on {len(turned)}: {names(turned)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hand-off view check")
    parser.add_argument("--top", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    options = parser.parse_args()

    results = []

    def report(item, faults, detail):
        results.append((item, not faults))
        print(f"{'FAIL' if faults else 'PASS'} {item:<16} {'; '.join(faults) if faults else detail}")

    def attempt(item, read):
        try:
            return read()
        except ViewError as error:
            report(item, [str(error)], "")
            return None

    # ---- views
    netlist = attempt("netlist", lambda: netlist_ports(options.netlist, options.top))
    libraries = [(path, attempt(f"liberty-{Path(path).stem}", lambda path=path: liberty_ports(path, options.top)))
                 for path in options.liberty]
    lef = attempt("lef", lambda: lef_view(options.lef, options.top))
    pins = attempt("pinfile", lambda: pin_file(options.pins))
    db = attempt("database", lambda: database(options.odb))

    # ---- ports against the netlist
    if netlist is not None:
        report("netlist", [], f"{len(netlist)} ports in {options.netlist}")
        # write_timing_model writes the supply pins as plain inputs, so the LEF's supply pins
        # are taken out of the Liberty ports, provided they carry no timing
        supplies = lef[2] if lef is not None else set()
        for path, model in libraries:
            if model is not None:
                ports, timed = model
                faults = compare_ports(netlist, {name: direction for name, direction in ports.items()
                                                 if name not in supplies})
                if supplies & timed:
                    faults.append(f"supply pins with timing: {names(supplies & timed)}")
                shown = " ".join(sorted(supplies & set(ports))) or "none"
                report(f"liberty-{Path(path).stem}", faults,
                       f"{len(ports)} pins in {path}, supplies {shown} without timing")
        if lef is not None:
            report("lef-ports", compare_ports(netlist, lef[0]),
                   f"{len(lef[0])} ports in {options.lef}, supplies {' '.join(sorted(lef[2]))} left out")
        if pins is not None:
            directions = {}
            for row in pins[1]:
                directions[row[0]] = row[1]
            report("pinfile-ports", compare_ports(netlist, directions),
                   f"{len(directions)} ports in {options.pins}")

    # ---- size and pins against the database
    if db is not None:
        unit, die, db_pins = db
        tolerance = 0.5 / unit
        width = (die[2] - die[0]) / unit
        height = (die[3] - die[1]) / unit
        if lef is not None:
            lef_width, lef_height = lef[1]
            faults = []
            if abs(lef_width - width) > tolerance or abs(lef_height - height) > tolerance:
                faults.append(f"SIZE {lef_width:g} BY {lef_height:g} against the die's {width:g} by {height:g}")
            report("lef-size", faults, f"SIZE {lef_width:g} BY {lef_height:g} equals the die")
            # The abstract is in the die's own frame, with the lower-left corner at the origin
            expected = {(name, layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                        for name, direction, layer, x0, y0, x1, y1 in db_pins if layer is not None}
            found = {(name, layer) + tuple(round(value * unit) for value in box)
                     for name, layer, *box in lef[3]}
            faults = []
            missing = expected - found
            extra = found - expected
            if missing:
                faults.append(f"{len(missing)} database shapes not in the LEF: {names({k[0] for k in missing})}")
            if extra:
                faults.append(f"{len(extra)} LEF shapes not in the database: {names({k[0] for k in extra})}")
            report("lef-pins", faults, f"{len(found)} shapes equal the database's, moved by the die's "
                                       f"lower-left corner ({die[0] / unit:g}, {die[1] / unit:g})")
        if pins is not None:
            die_um = tuple(value / unit for value in die)
            faults = []
            if any(abs(a - b) > tolerance for a, b in zip(pins[0], die_um)):
                faults.append(f"die line {' '.join(f'{v:g}' for v in pins[0])} against the database's "
                              f"{' '.join(f'{v:g}' for v in die_um)}")
            report("pinfile-die", faults, f"die {' '.join(f'{v:g}' for v in die_um)} um")

            def key(name, layer, x, y, w, h):
                return (name, layer) + tuple(round(value * unit) for value in (x, y, w, h))

            expected = {}
            for name, direction, layer, x0, y0, x1, y1 in db_pins:
                if layer is None:
                    expected[(name, None)] = (direction, "none")
                    continue
                expected[(name, layer, x0, y0, x1 - x0, y1 - y0)] = (direction, edge_of((x0, y0, x1, y1), die))
            found = {}
            for name, direction, layer, edge, x, y, w, h in pins[1]:
                found[key(name, layer, x, y, w, h)] = (direction, edge)
            missing = set(expected) - set(found)
            extra = set(found) - set(expected)
            differs = {shape for shape in set(expected) & set(found) if expected[shape] != found[shape]}
            faults = []
            if len(found) != len(pins[1]):
                faults.append(f"{len(pins[1]) - len(found)} repeated rows")
            if missing:
                faults.append(f"{len(missing)} database shapes not in the file: {names({k[0] for k in missing})}")
            if extra:
                faults.append(f"{len(extra)} rows not in the database: {names({k[0] for k in extra})}")
            if differs:
                faults.append(f"direction or edge differs on {names({k[0] for k in differs})}")
            report("pinfile-pins", faults, f"{len(found)} shapes equal the database's in name, layer and box")

    failed = [item for item, passed in results if not passed]
    if failed:
        print(f"VIEWS FAIL {len(failed)} of {len(results)} items: {' '.join(failed)}")
        return 1
    print(f"VIEWS PASS {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
