#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
LIBERTY_GROUPS = [f"{group}_{vt}_SS_nldm_{date}" for vt in ("LVT", "SLVT")
                  for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                      ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))]
MACRO_MODELS = ["sim/fakeregfile_128x64.v", "sim/fakeregfile_32x46.v"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^(spare_\d+_\d+)_(SDFH|NAND2|NOR2|AOI22|OAI22|INV|XOR2|BUF|TIELO)_\d+$")


class Failure(Exception):
    pass


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {seconds} s (see {log})")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode} (see {log})")


# LIBERTY
def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise Failure("unbalanced Liberty group")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\b(?:state_)?function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cell = {"pins": pins, "ff": None, "icg": None}
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if flop:
                flop_body = group_body(body, flop.end())
                clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                if re.search(r"\b(clear|preset)\s*:", flop_body):
                    raise Failure(f"{name}: flops with set or reset are not modelled")
                cell["ff"] = (flop.group(1), flop.group(2), clock, state)
            gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
            if gate:
                cell["icg"] = gate.group(1)
            elif re.search(r"\b(latch|statetable)\s*\(", body):
                raise Failure(f"{name}: latch cells other than clock gates are not modelled")
            cells[name] = cell
    return cells


def verilog_expression(function):
    expression = function.strip()
    if expression in ("0", "1"):
        return "1'b" + expression
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in expression or re.search(r"\w\s+\w", expression):
        raise Failure(f"unsupported Liberty function {function!r}")
    return expression


def write_models(cells, used, path):
    lines = []
    for name in sorted(used):
        if name not in cells:
            continue
        cell = cells[name]
        ports = [(pin, direction) for pin, (direction, _) in cell["pins"].items() if direction in ("input", "output")]
        lines.append(f"module {name} ({', '.join(pin for pin, _ in ports)});")
        for pin, direction in ports:
            lines.append(f"  {direction} {pin};")
        if cell["icg"]:
            if cell["icg"] != "latch_posedge_precontrol":
                raise Failure(f"{name}: clock gate style {cell['icg']} is not modelled")
            enable = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input" and pin not in ("CLK", "SE")]
            output = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
            if sorted(pin for pin, _ in ports) != ["CLK", "ENA", "GCLK", "SE"] or enable != ["ENA"] or output != ["GCLK"]:
                raise Failure(f"{name}: unexpected clock gate pins")
            lines += ["  reg IQ;",
                      "  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;",
                      "  assign GCLK = CLK & IQ;"]
        elif cell["ff"]:
            state, inverse, clock, next_state = cell["ff"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @(posedge {verilog_expression(clock)}) {state} <= {verilog_expression(next_state)};")
        for pin, (direction, function) in cell["pins"].items():
            if direction != "output" or cell["icg"]:
                continue
            if function is None:
                raise Failure(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
        lines.append("endmodule")
        lines.append("")
    for name in sorted(used):
        if name not in cells:
            lines.append(f"module {name} ();")
            lines.append("endmodule")
            lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path, top):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def net_name(start):
        token = tokens[start]
        if token.startswith("\\"):
            return token, start + 1
        if start + 3 < len(tokens) and tokens[start + 1] == "[" and tokens[start + 3] == "]":
            return f"{token}[{tokens[start + 2]}]", start + 4
        return token, start + 1

    while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
        position += 1
    if position == len(tokens):
        raise Failure(f"module {top} not found in {path}")
    while tokens[position] != ";":
        position += 1
    position += 1

    ports = {}
    instances = {}
    aliases = {}
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position])
                position += 1
            if keyword != "wire":
                for name in names:
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = keyword
                    else:
                        ports[name] = keyword
            position += 1
        elif keyword == "assign":
            left, position = net_name(position + 1)
            if tokens[position] != "=":
                raise Failure(f"unexpected assign near {left}")
            right, position = net_name(position + 1)
            if tokens[position] != ";":
                raise Failure(f"only plain net assigns are read, near {left}")
            aliases[left] = right
            position += 1
        else:
            master = keyword
            name = tokens[position + 1]
            position += 2
            if tokens[position] == "#":
                raise Failure(f"parameterised instance {name} is not expected in a flat netlist")
            pins = {}
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise Failure(f"instance {name}: only named connections are read")
                pin = tokens[position + 1]
                position += 3
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            net, position = net_name(position)
                            nets.append(net)
                        else:
                            position += 1
                    position += 1
                elif tokens[position] != ")":
                    net, position = net_name(position)
                    nets.append(net)
                position += 1
                pins[pin] = nets
            position += 2
            instances[name] = (master, pins)
    return ports, instances, aliases


# CONNECTIONS
def connections(instances, aliases, cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin, ("", None))[0] if cell else ("output" if pin == "rdata_out" else "input")
            for net in nets:
                if direction == "output":
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        drivers[left] = ("assign", right)
    return drivers, loads


# CHAIN TRACE
def trace_chains(ports, instances, drivers, loads):
    enable_nets = {"scan_en"}
    frontier = ["scan_en"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if re.match(r"(BUF|HB)", master) and pin == "A":
                output = instances[name][1]["Y"][0]
                if output not in enable_nets:
                    enable_nets.add(output)
                    frontier.append(output)

    chains = []
    for chain in range(CHAINS):
        try:
            chains.append(trace_chain(chain, ports, instances, drivers, enable_nets))
        except Failure as error:
            chains.append({"flops": None, "parity": None, "cells": [], "error": str(error)})
    return chains


# SPARE CELLS
# A spare is in use once any input has left the ties of its own cluster. Used
# spare flops count against the chains like any other flop. A free spare keeps
# every input on a tie of its cluster and its output open.
def check_spares(ports, instances, aliases, cells, loads):
    problems = []
    tie_cluster = {}
    for name, (master, pins) in instances.items():
        match = SPARE.match(name)
        if match and match.group(2) == "TIELO" and master == "TIELOx1_ASAP7_75t_L" and len(pins.get("L", [])) == 1:
            tie_cluster[pins["L"][0]] = match.group(1)
    aliased = set(aliases.values())

    spares = 0
    ties = set()
    used = set()
    free = set()
    for name, (master, pins) in instances.items():
        if not name.startswith("spare_"):
            continue
        spares += 1
        match = SPARE.match(name)
        if not match:
            problems.append(f"{name} is not named spare_<X>_<Y>_<CELL>_<N>")
            continue
        cluster, kind = match.groups()
        if master not in cells:
            problems.append(f"{name} is a {master}, which is in no Liberty file")
            continue
        if kind == "TIELO":
            if master != "TIELOx1_ASAP7_75t_L":
                problems.append(f"{name} is a {master}, not TIELOx1_ASAP7_75t_L")
            continue
        tied, moved, floating, outputs = [], [], [], []
        for pin, (direction, _) in cells[master]["pins"].items():
            nets = pins.get(pin, [])
            if direction == "output":
                outputs += [(pin, net) for net in nets]
            elif direction != "input":
                continue
            elif len(nets) != 1:
                floating.append(pin)
            elif tie_cluster.get(nets[0]) == cluster:
                tied.append(pin)
                ties.add(nets[0])
            else:
                moved.append((pin, nets[0]))
        if not moved:
            free.add(name)
            problems += [f"{name}/{pin} is open" for pin in floating]
        else:
            used.add(name)
            problems += [f"{name}/{pin} floats in a used spare" for pin in floating]
            if tied:
                problems += [f"{name}/{pin} is on {net}, not on a TIELO of {cluster} like its {', '.join(tied)}"
                             for pin, net in moved]
            if not any(loads.get(net) or net in ports or net in aliased for _, net in outputs):
                problems.append(f"{name} is in use but its output drives nothing")
        if tied:
            problems += [f"{name}/{pin} drives {net} with {', '.join(tied)} still tied low" for pin, net in outputs]

    for net, cluster in tie_cluster.items():
        for load, pin in loads.get(net, []):
            if not load.startswith(cluster + "_"):
                problems.append(f"{net} also drives {load}/{pin}")
        if len(loads.get(net, [])) > 12:
            problems.append(f"{net} has {len(loads[net])} loads, more than 12")
        if net in ports:
            problems.append(f"{net} also reaches port {net}")
        if net in aliased:
            problems.append(f"{net} also drives {', '.join(left for left, right in aliases.items() if right == net)}")
    return problems, spares, len(ties), used, free


def trace_chain(chain, ports, instances, drivers, enable_nets):
    head = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    path = []
    seen = set()
    while net != head:
        if net in seen:
            raise Failure(f"trace loops at net {net}")
        seen.add(net)
        if net not in drivers:
            what = "port " + net if net in ports else "undriven net " + net
            raise Failure(f"trace stops at {what}, {len(flops)} flops from the tail")
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = instances[name]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"][0]
        elif re.match(r"(BUF|HB)", master):
            path.append(master)
            net = pins["A"][0]
        elif master.startswith("INV"):
            path.append(master)
            inversions += 1
            net = pins["A"][0]
        # One output gate, ahead of the last flop, behind the port buffer.
        elif master.startswith("AND2") and not flops and not any(cell.startswith("AND2") for cell in path):
            data = [pins[input_pin][0] for input_pin in ("A", "B") if pins[input_pin][0] not in enable_nets]
            if len(data) != 1:
                raise Failure(f"output gate {name} has no single scan_en input")
            path.append(master)
            net = data[0]
        else:
            raise Failure(f"trace reaches {master} {name} pin {pin}, {len(flops)} flops from the tail")
    flops.reverse()
    return {"flops": flops, "parity": inversions % 2, "cells": path, "error": None}


# PATTERN
def build_streams(longest):
    pattern = longest + 64
    cycles = longest + pattern + 64
    streams = []
    for chain in range(CHAINS):
        bits = [index % 2 for index in range(64)]
        walking = [0] * 64
        walking[chain + 1] = 1
        bits += walking
        generator = random.Random(1000 + chain)
        while len(bits) < cycles:
            bits.append(generator.getrandbits(1))
        streams.append(bits)
    return streams, pattern, cycles


def measure(received, sent, pattern):
    matches = []
    for parity in (0, 1):
        expected = "".join(str(bit ^ parity) for bit in sent)
        for offset in range(0, len(sent) - pattern + 1):
            if received[offset:] == expected[:len(sent) - offset]:
                matches.append((offset, parity))
    return sorted(matches)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", default="build/flow/place.odb")
    source.add_argument("--netlist")
    parser.add_argument("--work", default="build/dft/scan_shift")
    parser.add_argument("--seconds", type=int, default=1200)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty = [os.path.join(flow_home, "platforms/asap7/lib/NLDM", "asap7sc7p5t_" + group) for group in LIBERTY_GROUPS]
    bench = "scripts/scan_shift_tb.sv"
    tools = ["iverilog", "vvp"] + ([] if arguments.netlist else ["openroad"])
    for tool in tools:
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    for path in liberty + MACRO_MODELS + [bench] + [arguments.netlist or arguments.odb]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")

    # NETLIST FROM THE PLACED DATABASE
    # The database is copied first because the flow may rewrite it during the run.
    if arguments.netlist:
        netlist = arguments.netlist
    else:
        database = os.path.join(work, "place.odb")
        shutil.copyfile(arguments.odb, database)
        netlist = os.path.join(work, "place.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
            os.path.join(work, "write_netlist.log"), 120)

    ports, instances, aliases = read_netlist(netlist, "laholm_tess")
    used = {master for master, _ in instances.values()} - {"fakeregfile_128x64", "fakeregfile_32x46"}
    cells = read_liberty(liberty, used)
    for master in used - set(cells):
        if not PHYSICAL_ONLY.match(master):
            raise Failure(f"cell {master} is in no Liberty file")
        if any(pins for name, (cell, pins) in instances.items() if cell == master):
            raise Failure(f"physical cell {master} has connections")
    models = os.path.join(work, "cells.v")
    write_models(cells, used, models)

    drivers, loads = connections(instances, aliases, cells)
    chains = trace_chains(ports, instances, drivers, loads)
    spare_problems, spares, ties, used_spares, free_spares = check_spares(ports, instances, aliases, cells, loads)
    total = sum(1 for name, (master, _) in instances.items() if master.startswith("SDFH") and name not in free_spares)
    with open(os.path.join(work, "chains.txt"), "w") as handle:
        for index, chain in enumerate(chains):
            if chain["error"]:
                handle.write(f"chain {index} {chain['error']}\n")
                continue
            handle.write(f"chain {index} length {len(chain['flops'])} parity {chain['parity']} "
                         f"cells {' '.join(sorted(set(chain['cells'])))}\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")

    # SIMULATION
    # A chain that cannot be traced is still shifted, with the pattern sized by the others.
    traced = [len(chain["flops"]) for chain in chains if not chain["error"]]
    if not traced:
        raise Failure("no chain could be traced from scan_out to scan_in")
    longest = max(traced)
    streams, pattern, cycles = build_streams(longest)
    stimulus = os.path.join(work, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    image = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, models] + MACRO_MODELS + [netlist],
        os.path.join(work, "iverilog.log"), 240)
    remaining = max(30, arguments.seconds - int(time.time() - started))
    simulation_log = os.path.join(work, "vvp.log")
    run(["vvp", "-n", image, f"+stimulus={stimulus}", f"+cycles={cycles}"], simulation_log, remaining)

    received = {}
    with open(simulation_log) as handle:
        finished = False
        for line in handle:
            match = re.match(r"CHAIN (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                received[int(match.group(1))] = match.group(2).lower()
            if line.startswith("SHIFT DONE"):
                finished = True
    if not finished or sorted(received) != list(range(CHAINS)) or any(len(bits) != cycles for bits in received.values()):
        raise Failure(f"simulation output incomplete (see {simulation_log})")

    # COMPARISON
    problems = []
    lengths = []
    print(f"{'chain':>5} {'clock':>10} {'traced':>7} {'measured':>8} {'parity':>6}  result")
    for index, chain in enumerate(chains):
        traced = len(chain["flops"]) if not chain["error"] else None
        matches = measure(received[index], streams[index], pattern)
        clock = "core_clk" if index < 7 else "fabric_clk"
        returned = ", ".join(f"after {offset} cycles with parity {parity}" for offset, parity in matches)
        if chain["error"]:
            verdict = f"{chain['error']}, pattern " + (f"returned {returned}" if matches else "never returned")
        elif not matches:
            unknown = sum(received[index][traced:].count(value) for value in "xz")
            verdict = f"pattern never returned ({unknown} X or Z bits after {traced} cycles)"
        elif matches == [(traced, chain["parity"])]:
            verdict = "ok"
        else:
            verdict = f"pattern returned {returned}"
        measured = matches[0][0] if len(matches) == 1 else None
        lengths.append(traced)
        print(f"{index:>5} {clock:>10} {traced if traced is not None else '-':>7} "
              f"{measured if measured is not None else '-':>8} "
              f"{chain['parity'] if chain['parity'] is not None else '-':>6}  {verdict}")
        if verdict != "ok":
            problems.append(f"chain {index} {verdict}")
    if None not in lengths and sum(lengths) != total:
        problems.append(f"chains hold {sum(lengths)} of {total} scan flops")
    for name in sorted(used_spares):
        if instances[name][0].startswith("SDFH"):
            place = [index for index, chain in enumerate(chains) if chain["flops"] and name in chain["flops"]]
            print(f"spare: {name} in use on " + (f"chain {place[0]}" if place else "no chain"))
    for problem in spare_problems[:10]:
        print(f"spare: {problem}")
    if len(spare_problems) > 10:
        print(f"spare: ... {len(spare_problems) - 10} more")
    problems += spare_problems[:3]
    if len(spare_problems) > 3:
        problems.append(f"{len(spare_problems) - 3} more spare problems")

    seconds = int(time.time() - started)
    if problems:
        print(f"scan-shift: FAIL, {'; '.join(problems)} ({seconds} s)")
        return 1
    print(f"scan-shift: PASS, {CHAINS} chains of {'/'.join(str(length) for length in lengths)} flops "
          f"({total} in all) shifted {cycles} cycles with no X, {spares} spare cells on {ties} ties, "
          f"{len(used_spares)} in use ({seconds} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"scan-shift: FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        print(f"scan-shift: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
