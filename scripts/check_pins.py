#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

TOLERANCE_UM = 0.0005
OUTLINE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def intended_order(path):
    script = (
        f"source {{{path}}}\n"
        "foreach edge {south west} {\n"
        "    puts \"order\\t$edge\\t[join $pin_order($edge) \\t]\"\n"
        "    puts \"layers\\t$edge\\t[join $pin_layers($edge) \\t]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    order, layers = {}, {}
    for line in result.stdout.splitlines():
        kind, edge, *names = line.split("\t")
        (order if kind == "order" else layers)[edge] = names
    return order, layers


def read_table(path):
    die = None
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if match := re.fullmatch(r"# die (\S+) (\S+)", line):
            die = (float(match[1]), float(match[2]))
        elif line == "edge\tindex\tpin\tlayer\tx_um\ty_um":
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unreadable line '{line}'")
            edge, index, name, layer, x, y = fields
            rows.append({"edge": edge, "index": int(index), "pin": name, "layer": layer, "x": float(x), "y": float(y)})
    if die is None:
        raise ValueError(f"{path}: no '# die' line")
    return die, rows


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match[2]
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER (\S+) ;", line):
                layer = found[1]
            elif found := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
                shapes.append((layer, *map(float, found.groups())))
        pins[match[1]] = {"use": use[1] if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if section:
        layer = None
        for line in section[1].splitlines():
            if found := re.match(r"\s*LAYER (\S+) ;", line):
                layer = found[1]
                obstructions.setdefault(layer, [])
            elif found := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
                obstructions[layer].append(tuple(map(float, found.groups())))
    return (float(size[1]), float(size[2])), pins, obstructions


def check_order(rows, order, layers):
    problems = []
    for edge in ("south", "west"):
        listed = [row["pin"] for row in rows if row["edge"] == edge]
        if listed != order[edge]:
            positions = [i for i, pair in enumerate(zip(listed, order[edge])) if pair[0] != pair[1]]
            for i in positions[:10]:
                problems.append(f"{edge} position {i}: the table has {listed[i]}, the pin order {order[edge][i]}")
            if len(listed) != len(order[edge]):
                missing = sorted(set(order[edge]) - set(listed))
                extra = sorted(set(listed) - set(order[edge]))
                problems.append(f"{edge}: {len(listed)} pins in the table, {len(order[edge])} in the pin order; "
                                f"missing {missing[:5]}, not in the order {extra[:5]}")
        axis = "x" if edge == "south" else "y"
        along = [row for row in rows if row["edge"] == edge]
        for before, after in zip(along, along[1:]):
            if after[axis] <= before[axis]:
                problems.append(f"{edge}: {after['pin']} at {after[axis]} does not follow {before['pin']} at {before[axis]}")
        for row in along:
            if row["layer"] not in layers[edge]:
                problems.append(f"{row['pin']} is on {row['layer']}, not on the {edge} layers {layers[edge]}")
    for row in rows:
        if row["edge"] not in ("south", "west"):
            problems.append(f"{row['pin']} is on the {row['edge']} edge")
    return problems


def check_lef(die, rows, size, pins, obstructions):
    problems = []
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(die, size)):
        problems.append(f"the abstract's size {size} is not the die {die}")
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    table = {row["pin"]: row for row in rows}
    for name in sorted(set(signal) - set(table)):
        problems.append(f"{name} is in the abstract only")
    for name in sorted(set(table) - set(signal)):
        problems.append(f"{name} is in the table only")
    for name in sorted(set(signal) & set(table)):
        row, shapes = table[name], signal[name]["shapes"]
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} shapes in the abstract")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if layer != row["layer"]:
            problems.append(f"{name} is on {layer} in the abstract, {row['layer']} in the table")
        if abs((x0 + x1) / 2 - row["x"]) > TOLERANCE_UM or abs((y0 + y1) / 2 - row["y"]) > TOLERANCE_UM:
            problems.append(f"{name} is at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) in the abstract, "
                            f"({row['x']:.3f}, {row['y']:.3f}) in the table")
        touches = {"south": abs(y0) <= TOLERANCE_UM, "west": abs(x0) <= TOLERANCE_UM}
        if not touches.get(row["edge"], False):
            problems.append(f"{name} does not touch the {row['edge']} edge in the abstract")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"supply pins are {sorted(supplies)}, not VDD and VSS")
    for name, pin in supplies.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != ["M9"]:
            problems.append(f"{name} is on {layers}, not on M9 alone")
    for layer in OUTLINE_LAYERS:
        whole = (0.0, 0.0, size[0], size[1])
        if not any(all(abs(a - b) <= TOLERANCE_UM for a, b in zip(rect, whole)) for rect in obstructions.get(layer, [])):
            problems.append(f"{layer} is not obstructed over the whole outline")
    for layer in obstructions:
        if layer not in OUTLINE_LAYERS + ["M8"]:
            problems.append(f"the abstract obstructs {layer}")
    return problems


def verdict(name, problems):
    if problems:
        print(f"FAIL {name}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     ... {len(problems) - 20} more")
    else:
        print(f"PASS {name}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    try:
        order, layers = intended_order(args.order)
        die, rows = read_table(args.table)
        size, pins, obstructions = read_lef(args.lef)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        return 1
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in ("south", "west")}
    print(f"pins: {len(rows)} in the table ({counts['south']} south, {counts['west']} west), "
          f"{len(order['south']) + len(order['west'])} in the pin order, {len(pins)} in the abstract")
    results = [
        verdict("table against the pin order", check_order(rows, order, layers)),
        verdict("table against the abstract", check_lef(die, rows, size, pins, obstructions)),
    ]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
