#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# limits at the virus power, in % of the supply
TILE_LIMIT = 0.6
TOP_AT_TILES_LIMIT = 1.0
TOTAL_LIMIT = 1.6
LIMIT_TEXT = f"{TOTAL_LIMIT}%({TOP_AT_TILES_LIMIT}+{TILE_LIMIT})"

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S))")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# clock roles of the kit's cells: the pins that pass a clock on, or none for a sink
PASSING = [
    # CKINVDC: the tree builder's dummy loads (clkload*), clock inverters whose output is free
    (re.compile(r"(BUF|HB\d|INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$"), {"A": "Y"}),
    (re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$"), {"CLK": "GCLK"}),
]
SINK = re.compile(r"(A?S?DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")


class Unmeasured(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def tokens(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unmeasured(f"unparsed text in {path} at character {position}")
        position = match.end()
        escaped, word, number, mark = match.groups()
        yield escaped[1:] if escaped else word or number or mark
    if text[position:].strip():
        raise Unmeasured(f"unparsed text at the end of {path}")


def read_netlist(path, module):
    """Instances of one module as {name: (cell, {pin: net})}, and its port names."""
    if not path.is_file():
        raise Unmeasured(f"no netlist {path}")
    stream = tokens(path.read_text(errors="replace"), path)
    instances, ports, aliases, current = {}, set(), {}, None
    statement = []
    for token in stream:
        if token != ";":
            statement.append(token)
            if statement == ["endmodule"]:
                current, statement = None, []
            continue
        head = statement[0] if statement else ""
        if head == "module":
            current = statement[1]
        elif current != module:
            pass
        elif head in ("input", "output", "inout"):
            ports.update(re.sub(r"\[[^]]*\]", " ", " ".join(statement[1:])).replace(",", " ").split())
        elif head == "wire":
            pass
        elif head == "assign" and statement.count("=") == 1:
            left, right = "".join(statement[1:]).split("=")
            aliases[left] = right
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            instances[plain(statement[1])] = (statement[0], connections(statement[3:-1], path))
        else:
            raise Unmeasured(f"unparsed statement in {path}: {' '.join(statement[:8])}")
        statement = []
    if statement:
        raise Unmeasured(f"{path} ends inside a statement")
    if not instances:
        raise Unmeasured(f"no module {module} with instances in {path}")
    return instances, ports, aliases


def connections(items, path):
    """Named pin connections; a bus or a concatenation is kept as text, since no clock runs on one."""
    pins, index = {}, 0
    while index < len(items):
        if items[index] == ",":
            index += 1
            continue
        if items[index] != "." or items[index + 2] != "(":
            raise Unmeasured(f"unparsed connection in {path}: {' '.join(items[index:index + 6])}")
        depth, end = 0, index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(items[end], 0)
            if depth == 0:
                break
            end += 1
        inner = items[index + 3:end]
        pins[items[index + 1]] = inner[0] if len(inner) == 1 else "".join(inner)
        index = end + 1
    return pins


def clock_cells(path, module, clocks):
    """Cells that pass one of the clocks on, traced from its port down to the sinks."""
    instances, ports, aliases = read_netlist(path, module)
    if missing := [clock for clock in clocks if clock not in ports]:
        raise Unmeasured(f"{module} in {path} has no clock port {', '.join(missing)}")
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for net, source in aliases.items():
        loads.setdefault(source, []).extend(loads.get(net, []))

    found, sinks, queue, seen = set(), 0, list(clocks), set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            role = next((passing for pattern, passing in PASSING if pattern.match(cell)), None)
            if role is not None and pin in role.values():
                continue
            if role is not None and pin in role:
                found.add(name)
                queue.append(pins.get(role[pin], ""))
            elif role is None and pin == "CLK" and SINK.match(cell) or cell == "spray_tile" and pin == "clk_core":
                sinks += 1
            elif role is not None or SINK.match(cell):
                raise Unmeasured(f"the clock reaches {name} ({cell}) at pin {pin}")
            else:
                raise Unmeasured(f"the clock reaches {name} ({cell}), a cell of no known clock role")
    if not sinks:
        raise Unmeasured(f"the clocks of {module} reach no register")
    return found


def voltages(path):
    """{instance: [voltages]} from analyze_power_grid's voltage file."""
    if not path.is_file():
        raise Unmeasured(f"no voltage file {path}")
    found = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_COLUMNS:
            raise Unmeasured(f"unparsed header of {path}: {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ValueError
                value = float(row[5])
                float(row[3]), float(row[4])
            except ValueError:
                raise Unmeasured(f"unparsed line {number} of {path}: {','.join(row)}")
            found.setdefault(plain(row[0]), []).append(value)
    if not found:
        raise Unmeasured(f"no rows in {path}")
    return found


def nominal_voltage(liberty):
    if not liberty.is_file():
        raise Unmeasured(f"no Liberty file {liberty}")
    match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", liberty.read_text(errors="replace"))
    if not match:
        raise Unmeasured(f"{liberty} states no nom_voltage")
    return float(match[1])


def drops(folder, names, supply):
    """{instance: effective drop in % of the supply}, the supply's loss plus the ground's rise."""
    power = voltages(folder / "ir" / "VDD.voltage.csv")
    ground = voltages(folder / "ir" / "VSS.voltage.csv")
    result = {}
    for name in names:
        if name not in power or name not in ground:
            raise Unmeasured(f"{name} is missing from the voltage files of {folder}")
        result[name] = 100.0 * ((supply - min(power[name])) + max(ground[name])) / supply
    return result


def worst(found):
    name = max(found, key=found.get)
    return found[name], name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=Path, required=True, help="signoff output folder of spray_tile")
    parser.add_argument("--top", type=Path, required=True, help="signoff output folder of spray_top")
    parser.add_argument("--liberty", type=Path, required=True, help="a Liberty file of the power corner")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    try:
        supply = nominal_voltage(args.liberty)
        tile_cells = clock_cells(args.tile / "layout" / "final.v", "spray_tile", ["clk_core"])
        top_cells = clock_cells(args.top / "layout" / "final.v", "spray_top", ["clk_core", "tm_clk"])
        if not tile_cells or not top_cells:
            raise Unmeasured(f"{len(tile_cells)} clock cells in the tile and {len(top_cells)} in the top")
        tiles = [f"u_tile{index}" for index in range(args.tiles)]
        tile, tile_at = worst(drops(args.tile, tile_cells, supply))
        top_clock, top_clock_at = worst(drops(args.top, top_cells, supply))
        top_tiles, top_tiles_at = worst(drops(args.top, tiles, supply))
    except Unmeasured as problem:
        print(f"ir-clock: {problem}")
        print(f"CHECK ir-clock FAIL none {LIMIT_TEXT}")
        return 1

    total = max(top_tiles + tile, top_clock)
    parts = [
        ("inside the tile, at its clock cells", tile, TILE_LIMIT, f"{tile_at}, {len(tile_cells)} clock cells"),
        ("top, at the tiles' supply pins", top_tiles, TOP_AT_TILES_LIMIT, top_tiles_at),
        ("top, at its own clock cells", top_clock, TOTAL_LIMIT, f"{top_clock_at}, {len(top_cells)} clock cells"),
        ("tile plus top", total, TOTAL_LIMIT, ""),
    ]
    for label, value, limit, where in parts:
        print(f"ir-clock: {label} {value:.3f}% (limit {limit}%){', ' + where if where else ''}")
    print(f"ir-clock: supply {supply:g} V, drops are the supply's loss plus the ground's rise")
    ok = all(value <= limit for _, value, limit, _ in parts)
    print(f"CHECK ir-clock {'PASS' if ok else 'FAIL'} {total:.2f}%({top_tiles:.2f}+{tile:.2f}) {LIMIT_TEXT}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
