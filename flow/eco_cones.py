"""Writes the cells that carry the new fan-in of the changed register and macro inputs into a
routed database, as Tcl for flow/eco_patch.tcl."""

import argparse
import gzip
import hashlib
import os
import subprocess
import re
import sys
from collections import defaultdict

from eco_diff import read_aiger
from eco_netlist import Netlist, function_of, is_boundary, read_pins, register_key

DIRECTIONS = {}


# CONE SIGNATURES
# A net's signature is a hash of the cells that compute it, down to ports and register or macro
# outputs, which are named. Equal signatures mean the same logic, whatever the cells are called.
def signatures(netlist):
    memo = {}

    def signature(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = netlist.driver.get(top)
            if source is None:
                memo[top] = "undriven"
                stack.pop()
                continue
            cell, pin = source
            if cell == "port":
                memo[top] = f"port:{pin}"
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            if is_boundary(master):
                memo[top] = f"out:{register_key(cell)}.{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if netlist.driver.get(n) != (cell, p))
            if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                # A buffer passes its input on
                if inputs[0][1] not in memo:
                    stack.append(inputs[0][1])
                    continue
                memo[top] = memo[inputs[0][1]]
                stack.pop()
                continue
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = function_of(master) + "." + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
            memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    endpoints = {}
    for cell, (master, pins) in netlist.cells.items():
        if not is_boundary(master):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) != (cell, pin):
                endpoints[(register_key(cell), pin)] = signature(net)
    for port in netlist.outputs:
        endpoints[("port", port)] = signature(port)
    return endpoints, memo


# FUNCTIONAL SIGNATURES
# A net's value under random register, macro and port outputs, drawn from each leaf's name, so
# that both netlists see the same inputs. Equal values mark the same function wherever the
# cells differ. Values that are almost constant say little and are not compared.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
MAX_SHARED_LOADS = 4


def read_functions(libs):
    """Each cell's output functions, compiled for simulation and as sums of products."""
    functions = {}
    products = {}
    cell = pin = None
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).strip()
                    products.setdefault(cell, {})[pin] = expression
                    if expression in ("0", "1"):
                        expression = "MASK" if expression == "1" else "0"
                    else:
                        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions, products


def cover(expression, pins):
    """A sum of products as the rows of a BLIF cover over the given pins."""
    if expression == "0":
        return []
    if expression == "1":
        return ["-" * len(pins) + " 1"] if pins else ["1"]
    rows = []
    for term in expression.split("+"):
        term = term.strip()
        if not re.fullmatch(r"\(?\s*!?\w+(\s*\*\s*!?\w+)*\s*\)?", term):
            sys.exit(f"cannot read the product term '{term}' of '{expression}'")
        row = ["-"] * len(pins)
        for literal in term.strip("() ").split("*"):
            literal = literal.strip()
            row[pins.index(literal.lstrip("!"))] = "0" if literal.startswith("!") else "1"
        rows.append("".join(row) + " 1")
    return rows


def prove_pairs(pairs, new, placed, products, work):
    """The pairs (new net, database net, complemented) that a SAT sweep proves equal, with
    register, macro and port outputs as shared free inputs."""
    os.makedirs(work, exist_ok=True)
    names = {}
    leaves = {}

    def node(side, netlist, net):
        if (side, net) in names:
            return names[(side, net)]
        source = netlist.driver.get(net)
        if source is not None and (source[0] == "port" or is_boundary(netlist.cells[source[0]][0])):
            leaf = f"port:{source[1]}" if source[0] == "port" else f"out:{register_key(source[0])}.{source[1]}"
            names[(side, net)] = leaves.setdefault(leaf, f"l{len(leaves)}")
        else:
            names[(side, net)] = f"{side}{len(names)}"
        return names[(side, net)]

    lines = []
    done = set()
    for side, netlist, roots in (("n", new, [p[0] for p in pairs]), ("o", placed, [p[1] for p in pairs])):
        stack = list(roots)
        while stack:
            net = stack.pop()
            if (side, net) in done:
                continue
            done.add((side, net))
            target = node(side, netlist, net)
            source = netlist.driver.get(net)
            if source is None:
                lines.append(f".names {target}")
                continue
            if target.startswith("l"):
                continue
            cell, pin = source
            master, pins = netlist.cells[cell]
            inputs = sorted(p for p, n in pins.items() if netlist.driver.get(n) != (cell, p))
            expression = products[master][pin]
            used = [p for p in inputs if re.search(rf"\b{p}\b", expression)]
            lines.append(".names " + " ".join([node(side, netlist, pins[p]) for p in used] + [target]))
            lines.extend(cover(expression, used))
            stack.extend(pins[p] for p in used)
    outputs = []
    for index, (new_net, old_net, complemented) in enumerate(pairs):
        outputs.append(f"d{index}")
        lines.append(f".names {names[('n', new_net)]} {names[('o', old_net)]} d{index}")
        lines.extend(["11 1", "00 1"] if complemented else ["10 1", "01 1"])
    with open(f"{work}/pairs.blif", "w") as blif:
        blif.write(".model pairs\n.inputs " + " ".join(sorted(set(leaves.values()))) + "\n")
        blif.write(".outputs " + " ".join(outputs) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")
    subprocess.run(["yosys-abc", "-c", f"read_blif {work}/pairs.blif; strash; dc2; fraig -C 100000; strash; "
                    f"write_aiger {work}/swept.aig"], check=True, stdout=open(f"{work}/abc.log", "w"))
    header, literals, _ = read_aiger(f"{work}/swept.aig")
    if len(literals) != len(pairs):
        sys.exit(f"{len(literals)} outputs of the sweep for {len(pairs)} pairs")
    return {pair for pair, literal in zip(pairs, literals) if literal == 0}


def leaf_value(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(WIDTH // 8), "little")


def simulate(netlist, functions):
    value = {}
    for net, (cell, pin) in netlist.driver.items():
        if cell == "port":
            value[net] = leaf_value(f"port:{pin}")
        elif is_boundary(netlist.cells[cell][0]):
            value[net] = leaf_value(f"out:{register_key(cell)}.{pin}")
    pending = {}
    ready = []
    readers = defaultdict(list)
    for cell, (master, pins) in netlist.cells.items():
        if is_boundary(master):
            continue
        if master not in functions:
            if not pins:
                continue
            sys.exit(f"no Liberty function for {master}")
        inputs = {n for p, n in pins.items() if netlist.driver.get(n) != (cell, p)}
        waiting = [n for n in inputs if n not in value and n in netlist.driver]
        pending[cell] = len(waiting)
        for net in waiting:
            readers[net].append(cell)
        if not waiting:
            ready.append(cell)
    while ready:
        cell = ready.pop()
        master, pins = netlist.cells[cell]
        inputs = {p: value.get(n, 0) for p, n in pins.items() if netlist.driver.get(n) != (cell, p)}
        inputs["MASK"] = MASK
        for pin, net in pins.items():
            if netlist.driver.get(net) == (cell, pin):
                value[net] = eval(functions[master][pin], {}, inputs) & MASK
                for reader in readers.pop(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
    if any(pending.values()):
        sys.exit("the netlist holds a combinational loop")
    return value


def depths(netlist):
    """Cells between each net and the register, macro and port outputs, buffers counted."""
    depth = {}
    for net, (cell, pin) in netlist.driver.items():
        if cell == "port" or is_boundary(netlist.cells[cell][0]):
            depth[net] = 0
    order = []
    seen = set()
    for start in netlist.driver:
        if start in depth or start in seen:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in depth:
                continue
            source = netlist.driver.get(net)
            if source is None:
                depth[net] = 0
                continue
            cell, pin = source
            inputs = [n for p, n in netlist.cells[cell][1].items() if netlist.driver.get(n) != (cell, p)]
            if expanded:
                depth[net] = 1 + max((depth.get(n, 0) for n in inputs), default=0)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            stack.extend((n, False) for n in inputs if n not in depth)
    return depth


def informative(word):
    ones = word.bit_count()
    return 64 <= ones <= WIDTH - 64


# PATCHED NETLIST
def write_patched(base, source, target, cells, endpoints, added, removed, new, new_registers, anchors):
    """Applies the patch to a netlist without scan, such as the synthesized netlist of the
    database, sweeps the logic that no longer reaches a register, macro or port, and writes it."""
    netlist = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}

    def resolve(reference):
        kind, rest = reference.split(" ", 1)
        if kind == "net":
            return rest
        if kind == "port":
            return rest
        name, pin = re.match(r"\{(.*)\} (\S+)$", rest).groups()
        return netlist[name][1][pin]

    for key in added:
        cell = new_registers[key]
        clock = None
        for candidate in anchors(key):
            clock = netlist[candidate][1]["CLK"]
            break
        netlist[cell] = (new.cells[cell][0], {"CLK": clock, "QN": f"{cell}_QN"})
    for name, master, connections in cells:
        netlist[name] = (master, {pin: resolve(reference) for pin, reference in connections})
    for cell, pin, reference in endpoints:
        netlist[cell][1][pin] = resolve(reference)
    by_key = {register_key(name): name for name in netlist}
    for key in removed:
        del netlist[by_key[key]]

    # Dead logic
    outputs = set(base.outputs)
    while True:
        loads = defaultdict(int)
        drivers = {}
        for name, (master, pins) in netlist.items():
            for pin, net in pins.items():
                if DIRECTIONS[master].get(pin) == "OUTPUT":
                    drivers.setdefault(name, []).append(net)
                else:
                    loads[net] += 1
        dead = [name for name, (master, _) in netlist.items() if not is_boundary(master)
                and all(loads[net] == 0 and net not in outputs for net in drivers.get(name, []))]
        if not dead:
            break
        for name in dead:
            del netlist[name]

    text = re.sub(r"/\*.*?\*/", "", open(source).read(), flags=re.S)
    head = "/* Written by flow/eco_cones.py: the patch applied to this netlist. */\n"
    head += text[text.index("module"):text.index(";", text.index("module")) + 1]
    declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
    ports = set(base.inputs) | set(base.outputs)
    nets = sorted({net for _, pins in netlist.values() for net in pins.values()} - ports)

    def name_of(net):
        return net if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", net) and net in ports or re.match(r"^[A-Za-z_][\w$]*$", net) else "\\" + net + " "

    with open(target, "w") as out:
        out.write(head + "\n")
        for line in declarations:
            out.write("  " + line.strip() + "\n")
        for net in nets:
            out.write(f"  wire {name_of(net)};\n")
        for name, (master, pins) in netlist.items():
            # A macro's bus pin is written as one concatenation, most significant bit first.
            buses = defaultdict(dict)
            for pin, net in pins.items():
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    buses[pin] = net
            connections = []
            for pin, net in sorted(buses.items()):
                if isinstance(net, dict):
                    bits = ", ".join(name_of(net[index]) for index in sorted(net, reverse=True))
                    connections.append(f"    .{pin}({{ {bits} }})")
                else:
                    connections.append(f"    .{pin}({name_of(net)})")
            out.write(f"  {master} {name_of(name)} (\n" + ",\n".join(connections) + "\n  );\n")
        out.write("endmodule\n")


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the database")
    parser.add_argument("--changed", required=True, help="inputs whose logic differs")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--units", nargs="+", required=True, help="instance paths of the changed units")
    parser.add_argument("--tcl", help="the patch for the database, as Tcl")
    parser.add_argument("--verilog", help="the database netlist with the patch applied, for a netlist database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_pins(args.lef)
    DIRECTIONS.update(directions)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    placed = Netlist(args.database, directions)
    new_endpoints, new_memo = signatures(new)

    old_registers = {register_key(c): c for c, (m, _) in old.cells.items() if is_boundary(m)}
    new_registers = {register_key(c): c for c, (m, _) in new.cells.items() if is_boundary(m)}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    for key in added + removed:
        master = (new.cells[new_registers[key]] if key in new_registers else old.cells[old_registers[key]])[0]
        if not master.startswith("DFFHQN"):
            sys.exit(f"{key} ({master}) is added or removed: only plain flops may be")

    # The inputs whose logic differs, as flow/eco_diff.py found them
    changed = sorted(tuple(line.split()) for line in open(args.changed) if line.strip())
    for key in changed:
        if key not in new_endpoints:
            sys.exit(f"{key} is no register, macro or port input of the new netlist")
        if key[0] == "port":
            sys.exit(f"output port {key[1]} changed: this patch reconnects register and macro pins only")
        master = new.cells[new_registers[key[0]]][0]
        if key[0] in added:
            if key[1] != "D":
                continue
        elif key[1] in ("CLK", "GCLK") or master.startswith("fake") and "clk" in key[1].lower():
            sys.exit(f"clock pin {key} changed: this patch leaves the clock tree as it is")
    changed = [key for key in changed if key[0] not in added or key[1] == "D"]

    # An added register takes the clock leaf, scan enable and scan chain place of the existing
    # register on the same clock net whose name shares the longest start with its own.
    def anchors(key):
        clock = new.cells[new_registers[key]][1]["CLK"]
        same = [other for other in old_registers if other in new_registers
                and new.cells[new_registers[other]][1].get("CLK") == clock]
        if not same:
            sys.exit(f"no existing register shares the clock of {key}")

        def shared(other):
            count = 0
            for a, b in zip(key, other):
                if a != b:
                    break
                count += 1
            return count

        ranked = sorted(same, key=lambda other: (-shared(other), other))
        return [old_registers[other] for other in ranked[:20]]

    # A net of the new netlist whose signature a net of the database has is taken from the
    # database, where the same cells compute it. The database's own signatures are used, since
    # its repairs moved some inverters, so that a cell there need not compute what the cell of
    # that name did in the old netlist. Constants are always made afresh beside their loads.
    # REMOVED REGISTERS
    # 1.0's logic behind a removed register's output can stay where the comparison proved its
    # endpoint equal, because the register did not matter there. Such endpoints take their new
    # cones, and no net behind a removed register is taken from the database.
    removed_names = {register_key(c): c for c, (m, _) in placed.cells.items() if is_boundary(m)}
    tainted = set()
    queue = []
    for key in removed:
        cell = removed_names[key]
        for pin, net in placed.cells[cell][1].items():
            if placed.driver.get(net) == (cell, pin):
                queue.append(net)
    while queue:
        net = queue.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, pin in placed.loads.get(net, []):
            master, pins = placed.cells[cell]
            if is_boundary(master):
                continue
            queue.extend(n for p, n in pins.items() if placed.driver.get(n) == (cell, p))
    changed_keys = set(changed)
    behind_removed = []
    for cell, (master, pins) in placed.cells.items():
        key = register_key(cell)
        if not is_boundary(master) or key in removed or key not in new_registers:
            continue
        for pin, net in pins.items():
            if pin in ("SI", "SE") or net not in tainted or placed.driver.get(net) == (cell, pin):
                continue
            if (key, pin) not in changed_keys:
                if not any(key.startswith(unit + ".") for unit in args.units):
                    sys.exit(f"{key} {pin} lies outside the changed units and reads a removed register")
                behind_removed.append((key, pin))
    # A scan output reads the last flop of its chain, and the patch hands it to the flop before
    # a removed one.
    for port in placed.outputs:
        if port in tainted and not port.startswith("scan_out"):
            sys.exit(f"output {port} reads a removed register")
    changed = sorted(set(changed) | set(behind_removed))

    placed_endpoints, placed_memo = signatures(placed)
    old_by_signature = {}
    for net, value in sorted(placed_memo.items()):
        if value in old_by_signature:
            continue
        source = placed.driver.get(net)
        if source is None or net in tainted:
            continue
        cell, pin = source
        if cell == "port":
            old_by_signature[value] = ("port", pin)
        elif placed.cells[cell][0][:4] not in ("TIEL", "TIEH"):
            old_by_signature[value] = ("pin", cell, pin)

    # Where no net of the database has the same cells, one that computes the same function, or
    # its complement through a new inverter, is taken. The equivalence check of the patched
    # netlist against the patched RTL proves every such choice.
    functions, sop_functions = read_functions(args.lib)
    new_values = simulate(new, functions)
    placed_values = simulate(placed, functions)
    by_value = {}
    for net, word in sorted(placed_values.items()):
        source = placed.driver.get(net)
        if source is None or source[0] == "port" or not informative(word) or net in tainted:
            continue
        master = placed.cells[source[0]][0]
        rank = 1 if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4") else 0
        if word not in by_value or rank < by_value[word][0]:
            by_value[word] = (rank, source)
    def unit_of(key):
        for unit in args.units:
            if key.startswith(unit + "."):
                return unit
        sys.exit(f"{key} lies outside the changed units")

    new_depth = depths(new)
    placed_depth = depths(placed)

    def serves(source):
        """The database net of a (cell, pin) or a port."""
        if len(source) == 1:
            return source[0]
        cell, pin = source
        return source[1] if cell == "port" else placed.cells[cell][1][pin]

    def draw_cones(refuted):
        made = {}            # new net: reference
        cells = []           # (name, master, [(pin, reference)])
        taken = []           # (new net, database net, complemented)
        serving = set()      # database nets already taken
        matches = {"structure": 0, "function": 0, "complement": 0}
        count = 0

        def reference(net, unit):
            nonlocal count
            if net in made:
                return made[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in made:
                    stack.pop()
                    continue
                # A buffer of the new netlist is made afresh, and a net of the database serves one
                # net of the new netlist at most, so that the new loads keep the buffering and the
                # copies that synthesis gave them and no start cell takes them all.
                # A net with more than a few loads is made afresh too, since the start cell that
                # computes it was sized for its own loads alone.
                source = new.driver.get(top)
                buffered = source is not None and source[0] != "port" and (
                    function_of(new.cells[source[0]][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4")
                    or len(new.loads.get(top, [])) > MAX_SHARED_LOADS)
                # A start net that lies deeper in its logic than the new net would slow the
                # new paths, since 1.0 built it for paths that did not need it early.
                value = None if buffered else new_memo.get(top)
                if value in old_by_signature and old_by_signature[value][0] == "pin" and \
                        placed_depth.get(serves(old_by_signature[value][1:]), 0) > new_depth.get(top, 0):
                    value = None
                if value in old_by_signature and serves(old_by_signature[value][1:]) not in serving:
                    found = old_by_signature[value]
                    serving.add(serves(found[1:]))
                    made[top] = f"port {found[1]}" if found[0] == "port" else f"pin {{{found[1]}}} {found[2]}"
                    matches["structure"] += 1
                    stack.pop()
                    continue
                word = None if buffered else new_values.get(top)
                if word is not None and informative(word) and new.driver.get(top, ("port",))[0] != "port" \
                        and not is_boundary(new.cells[new.driver[top][0]][0]):
                    deep = lambda source: placed_depth.get(serves(source), 0) > new_depth.get(top, 0)
                    if word in by_value and top not in refuted and serves(by_value[word][1]) not in serving \
                            and not deep(by_value[word][1]):
                        cell, pin = by_value[word][1]
                        serving.add(serves((cell, pin)))
                        taken.append((top, placed.cells[cell][1][pin], False))
                        made[top] = f"pin {{{cell}}} {pin}"
                        matches["function"] += 1
                        stack.pop()
                        continue
                    if word ^ MASK in by_value and top not in refuted and serves(by_value[word ^ MASK][1]) not in serving \
                            and not deep(by_value[word ^ MASK][1]):
                        cell, pin = by_value[word ^ MASK][1]
                        serving.add(serves((cell, pin)))
                        taken.append((top, placed.cells[cell][1][pin], True))
                        count += 1
                        name = f"{unit}.eco_{count}"
                        cells.append((name, "INVx1_ASAP7_75t_L", [("A", f"pin {{{cell}}} {pin}"), ("Y", f"net {name}_Y")]))
                        made[top] = f"net {name}_Y"
                        matches["complement"] += 1
                        stack.pop()
                        continue
                source = new.driver.get(top)
                if source is None or source[0] == "port":
                    sys.exit(f"net {top} of the new netlist has no counterpart in the database")
                cell, pin = source
                master, pins = new.cells[cell]
                if is_boundary(master):
                    key = register_key(cell)
                    made[top] = f"pin {{{old_registers.get(key, cell)}}} {pin}"
                    stack.pop()
                    continue
                inputs = [(p, n) for p, n in pins.items() if new.driver.get(n) != (cell, p)]
                waiting = [n for _, n in inputs if n not in made]
                if waiting:
                    stack.extend(waiting)
                    continue
                count += 1
                name = f"{unit}.eco_{count}"
                connections = [(p, made[n]) for p, n in inputs]
                for p, n in pins.items():
                    if new.driver.get(n) == (cell, p):
                        made[n] = f"net {name}_{p}"
                        connections.append((p, made[n]))
                cells.append((name, master, connections))
                stack.pop()
            return made[net]

        endpoints = []
        for key in changed:
            cell = new_registers[key[0]]
            net = new.cells[cell][1][key[1]]
            endpoints.append((old_registers.get(key[0], cell), key[1], reference(net, unit_of(key[0]))))
        return made, cells, endpoints, taken, matches

    # A net taken by its function is proved equal by a SAT sweep of both cones. Where the sweep
    # refutes it or leaves it open, the net is made afresh from its cells, and the cones are
    # drawn again until every net that they take by function is proved.
    proved = set()
    refuted = set()
    while True:
        made, cells, endpoints, taken, matches = draw_cones(refuted)
        open_pairs = sorted(set(taken) - proved)
        if not open_pairs:
            break
        equal = prove_pairs(open_pairs, new, placed, sop_functions, f"{args.report}.proof")
        proved |= {pair for pair in open_pairs if pair in equal}
        refuted |= {pair[0] for pair in open_pairs if pair not in equal}
        print(f"eco cones: {len(equal)} of {len(open_pairs)} nets taken by function proved, {len(refuted)} refuted in all")
    matches["refuted"] = len(refuted)

    # SIZE
    # The database's cells that the patch leaves without loads, and the nets that it changes, from
    # which the bounds of the ECO's size are derived ahead of the layout.
    loads = defaultdict(int)
    for net, readers in placed.loads.items():
        loads[net] = len(readers)

    def placed_net(ref):
        kind, rest = ref.split(" ", 1)
        if kind == "pin":
            name, pin = re.match(r"\{(.*)\} (\S+)$", rest).groups()
            if name not in placed.cells:
                return None
            return placed.cells[name][1][pin]
        return rest if kind == "port" else None

    changed_nets = set()
    for _, _, connections in cells:
        for _, ref in connections:
            net = placed_net(ref)
            if net is not None:
                loads[net] += 1
            changed_nets.add(net if net is not None else ref)
    for cell, pin, ref in endpoints:
        if cell in placed.cells and pin in placed.cells[cell][1]:
            net = placed.cells[cell][1][pin]
            loads[net] -= 1
            changed_nets.add(net)
        net = placed_net(ref)
        if net is not None:
            loads[net] += 1
    dead = set()
    queue = []
    for key in removed:
        queue.append(old_registers[key])
    while queue:
        cell = queue.pop()
        if cell in dead or cell not in placed.cells:
            continue
        master, pins = placed.cells[cell]
        outputs = [n for p, n in pins.items() if placed.driver.get(n) == (cell, p)]
        if cell not in {old_registers[key] for key in removed} and (
                is_boundary(master) or any(loads[n] > 0 or n in placed.outputs for n in outputs)):
            continue
        dead.add(cell)
        for pin, net in pins.items():
            changed_nets.add(net)
            if placed.driver.get(net) != (cell, pin):
                loads[net] -= 1
                if loads[net] == 0 and net in placed.driver and placed.driver[net][0] != "port":
                    queue.append(placed.driver[net][0])
    for cell, pin, ref in endpoints:
        if cell in placed.cells and pin in placed.cells[cell][1]:
            net = placed.cells[cell][1][pin]
            if loads[net] == 0 and net in placed.driver and placed.driver[net][0] != "port":
                queue.append(placed.driver[net][0])
    while queue:
        cell = queue.pop()
        if cell in dead:
            continue
        master, pins = placed.cells[cell]
        outputs = [n for p, n in pins.items() if placed.driver.get(n) == (cell, p)]
        if is_boundary(master) or any(loads[n] > 0 or n in placed.outputs for n in outputs):
            continue
        dead.add(cell)
        for pin, net in pins.items():
            changed_nets.add(net)
            if placed.driver.get(net) != (cell, pin):
                loads[net] -= 1
                if loads[net] == 0 and net in placed.driver and placed.driver[net][0] != "port":
                    queue.append(placed.driver[net][0])

    drivers = set()
    for _, _, connections in cells:
        for _, ref in connections:
            net = placed_net(ref)
            source = placed.driver.get(net) if net is not None else None
            if source and source[0] != "port" and not is_boundary(placed.cells[source[0]][0]) \
                    and source[0] not in dead:
                drivers.add(source[0])

    changed_registers = sorted({key[0] for key in changed})
    masters = defaultdict(int)
    for _, master, _ in cells:
        masters[master] += 1
    with open(args.report, "w") as report:
        report.write(f"endpoints changed: {len(changed)} pins of {len(changed_registers)} registers and macros\n")
        report.write(f"  of them proved equal but behind a removed register: {len(behind_removed)}\n")
        report.write(f"registers added: {len(added)}, removed: {len(removed)}\n")
        for key in added:
            report.write(f"  added {key}\n")
        for key in removed:
            report.write(f"  removed {key}\n")
        report.write(f"cells to add: {len(cells)}\n")
        report.write(f"nets taken from the database: {matches['structure']} by their cells, "
                     f"{matches['function']} by their function, {matches['complement']} through a new inverter\n")
        report.write(f"nets whose function the sweep did not prove, made afresh: {matches['refuted']}\n")
        for unit in args.units:
            report.write(f"  cells to add in {unit}: {sum(1 for c in cells if c[0].startswith(unit + '.'))}\n")
        report.write(f"cells of the database left without loads: {len(dead)}\n")
        report.write(f"logic cells of the database that drive nets that new cells read: {len(drivers)}\n")
        report.write(f"nets of the database and new nets that the patch changes: {len(changed_nets)}\n")
        for master, number in sorted(masters.items(), key=lambda item: -item[1]):
            report.write(f"  {master} {number}\n")
        report.write("registers and macros with a changed input:\n")
        for key in changed:
            report.write(f"  {key[0]} {key[1]}\n")
    if args.verilog:
        write_patched(placed, args.database, args.verilog, cells, endpoints, added, removed,
                      new, new_registers, anchors)
    if not args.tcl:
        return
    print(f"eco cones: {len(changed)} endpoint pins, {len(changed_registers)} registers or macros, {len(cells)} new cells")
    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Written by flow/eco_cones.py from {args.new} against {args.old}.\n")
        for key in removed:
            tcl.write(f"eco_remove_register {{{old_registers[key]}}}\n")
        for key in added:
            cell = new_registers[key]
            candidates = " ".join(f"{{{name}}}" for name in anchors(key))
            tcl.write(f"eco_register {{{cell}}} {new.cells[cell][0]} {{{candidates}}}\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {{{ref}}}" for pin, ref in connections)
            tcl.write(f"eco_cell {name} {master} {{{pins}}}\n")
        for cell, pin, ref in endpoints:
            tcl.write(f"eco_endpoint {{{cell}}} {pin} {{{ref}}}\n")



if __name__ == "__main__":
    main()
