"""Lists the register, macro and port inputs whose logic differs between two synthesized
netlists of one design, by a combinational check with registers and macros cut out."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

from eco_netlist import Netlist, is_boundary, read_pins, register_key


def escape(name):
    return "\\" + name + " "


# CUT NETLISTS
# Registers, clock gates and macros are taken out. Each of their outputs becomes an input of
# the module and each of their inputs an output, named by the register and pin, so that the two
# netlists compare point by point.
def cut(netlist, module, points, leaves):
    lines = []
    ports = []
    nets = set()
    for cell, (master, pins) in netlist.cells.items():
        for net in pins.values():
            nets.add(net)
    for port in sorted(netlist.inputs):
        ports.append(f"  input {escape(port)}")
    for index, (key, pin) in enumerate(leaves):
        ports.append(f"  input {escape(f'leaf_{index}')}")
    for index, point in enumerate(points):
        ports.append(f"  output {escape(f'point_{index}')}")
    lines.append(f"module {module} (\n" + ",\n".join(ports) + "\n);")
    for net in sorted(nets - netlist.inputs):
        lines.append(f"  wire {escape(net)};")
    leaf_index = {leaf: index for index, leaf in enumerate(leaves)}
    point_nets = {}
    for cell, (master, pins) in netlist.cells.items():
        if is_boundary(master):
            for pin, net in pins.items():
                key = (register_key(cell), pin)
                if netlist.driver.get(net) == (cell, pin):
                    lines.append(f"  assign {escape(net)} = {escape(f'leaf_{leaf_index[key]}')};")
                else:
                    point_nets[key] = net
            continue
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {escape('c_' + cell)} ({connections});")
    for port in netlist.outputs:
        point_nets[("port", port)] = port
    for index, point in enumerate(points):
        lines.append(f"  assign {escape(f'point_{index}')} = {escape(point_nets[point])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def boundary_pins(netlist):
    leaves, points = set(), set()
    for cell, (master, pins) in netlist.cells.items():
        if not is_boundary(master):
            continue
        for pin, net in pins.items():
            key = (register_key(cell), pin)
            if netlist.driver.get(net) == (cell, pin):
                leaves.add(key)
            else:
                points.add(key)
    points |= {("port", port) for port in netlist.outputs}
    return leaves, points


# AIGER FILES
def run_abc(commands, log):
    subprocess.run(["yosys-abc", "-c", commands], check=True, stdout=open(log, "w"))


def read_aiger(path):
    """Header numbers, output literals and the binary AND section of a combinational AIG."""
    with open(path, "rb") as aig:
        words = aig.readline().split()
        if words[0] != b"aig":
            sys.exit(f"{path}: unexpected AIGER header")
        header = [int(word) for word in words[1:6]]
        if header[2]:
            sys.exit(f"{path}: the miter holds latches")
        literals = [int(aig.readline()) for _ in range(header[3])]
        rest = aig.read()
    return header, literals, rest


def simulate(header, literals, body, outputs, width=65536):
    """Values of the outputs under random inputs, as width-bit words."""
    maximum, inputs, _, _, ands = header
    rng = random.Random(1)
    mask = (1 << width) - 1
    value = [0] * (maximum + 1)
    for index in range(1, inputs + 1):
        value[index] = rng.getrandbits(width)
    position = 0

    def number():
        nonlocal position
        result = shift = 0
        while True:
            byte = body[position]
            position += 1
            result |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return result

    def literal_value(literal):
        word = value[literal >> 1]
        return word ^ mask if literal & 1 else word

    for index in range(ands):
        left = 2 * (inputs + index + 1)
        first = left - number()
        second = first - number()
        value[left >> 1] = literal_value(first) & literal_value(second)
    return {index: literal_value(literals[index]) for index in outputs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="list of the points that differ")
    parser.add_argument("--units", nargs="+", required=True, help="instance paths of the changed units")
    parser.add_argument("--outside", required=True, help="list of the points outside the units left unproved")
    args = parser.parse_args()

    directions = read_pins(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_leaves, old_points = boundary_pins(old)
    new_leaves, new_points = boundary_pins(new)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("the ports differ")

    # Registers that the change adds or removes have outputs in one netlist only, which stay
    # free inputs of the other. Only inputs found in both are compared; those of an added
    # register are listed as changed, and those of a removed one are left to eco_cones.py.
    leaves = sorted(old_leaves | new_leaves)
    points = sorted(old_points & new_points)
    added_points = sorted(new_points - old_points)
    os.makedirs(args.work, exist_ok=True)
    with open(f"{args.work}/miter.v", "w") as out:
        out.write(cut(old, "old_cut", points, leaves))
        out.write(cut(new, "new_cut", points, leaves))
        inputs = [escape(p) for p in sorted(old.inputs)] + [escape(f"leaf_{i}") for i in range(len(leaves))]
        ports = ",\n".join([f"  input {name}" for name in inputs] +
                           [f"  output {escape(f'differs_{i}')}" for i in range(len(points))])
        out.write(f"module miter (\n{ports}\n);\n")
        for side in ("old", "new"):
            for index in range(len(points)):
                out.write(f"  wire {escape(f'{side}_{index}')};\n")
            connections = [f".{name}({name})" for name in inputs]
            connections += [f".{escape(f'point_{i}')}({escape(f'{side}_{i}')})" for i in range(len(points))]
            out.write(f"  {side}_cut {side}_copy (" + ", ".join(connections) + ");\n")
        for index in range(len(points)):
            out.write(f"  assign {escape(f'differs_{index}')} = {escape(f'old_{index}')} ^ {escape(f'new_{index}')};\n")
        out.write("endmodule\n")

    # The cell functions come from Liberty, which the reader takes only unpacked.
    libs = []
    for lib in args.lib:
        if lib.endswith(".gz"):
            target = f"{args.work}/{os.path.basename(lib)[:-3]}"
            with gzip.open(lib, "rb") as source, open(target, "wb") as copy:
                copy.write(source.read())
            lib = target
        if "fakeram" in lib or "fakeregfile" in lib or "_SEQ_" in lib:
            continue
        libs.append(lib)
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}\n" for lib in libs)
    script += f"read_verilog {args.work}/miter.v\nhierarchy -top miter\nflatten\nopt_clean\ntechmap\naigmap\nopt_clean\n"
    script += f"write_aiger -map {args.work}/miter.map {args.work}/miter.aig\n"
    with open(f"{args.work}/miter.ys", "w") as out:
        out.write(script)
    subprocess.run(["yosys", "-q", "-l", f"{args.work}/yosys.log", "-s", f"{args.work}/miter.ys"], check=True)

    # Equivalent points become constant zero once equivalent nodes are merged. One sweep settles
    # most of them, and random simulation shows which of the rest truly differ. A point left
    # open inside the changed units is carried as changed: the cone script then takes its old
    # net again where it proves the function equal. One left open outside them keeps 1.0's logic
    # for the equivalence check to prove.
    run_abc(f"read_aiger {args.work}/miter.aig; strash; dc2; fraig -C 10000; strash; "
            f"write_aiger {args.work}/swept.aig", f"{args.work}/abc.log")
    header, literals, body = read_aiger(f"{args.work}/swept.aig")
    open_outputs = [index for index, literal in enumerate(literals) if literal != 0]
    values = simulate(header, literals, body, open_outputs)
    shown = {index for index in open_outputs if values[index] != 0}
    unproved = set(open_outputs)
    print(f"eco diff: {len(shown)} points shown to differ by simulation, "
          f"{len(unproved - shown)} more not proved equal by the sweep")

    names = {}
    for line in open(f"{args.work}/miter.map"):
        words = line.split()
        if words[0] == "output":
            names[int(words[1])] = words[3]
    if len(names) != len(literals) or len(literals) != len(points):
        sys.exit(f"{len(literals)} miter outputs for {len(points)} points")
    differing = [points[int(re.sub(r"\D", "", names[index]))] for index in sorted(unproved)]
    shown_points = {points[int(re.sub(r"\D", "", names[index]))] for index in sorted(shown)}

    # CONFINEMENT
    # The change lies in the units whose RTL the patch changes. A point outside them that the
    # sweep could not settle keeps 1.0's logic, and the equivalence check of the patched netlist
    # against the patched RTL, which follows, has to prove it. A point outside them that
    # simulation shows to differ, or a register that the change adds or removes there, stops the
    # stage.
    def inside(key):
        return any(key[0].startswith(unit + ".") for unit in args.units)

    strays = sorted(point for point in shown_points | set(added_points) if not inside(point))
    removed_keys = {key for key, _ in old_leaves} - {key for key, _ in new_leaves}
    strays += sorted((key, "removed") for key in removed_keys if not inside((key, "")))
    if strays:
        for point in strays[:20]:
            print(f"eco diff: outside the changed units: {point[0]} {point[1]}")
        sys.exit(f"eco diff: {len(strays)} points outside the changed units differ")
    outside = sorted(point for point in differing if not inside(point))
    differing = [point for point in differing if inside(point)] + added_points
    with open(args.out, "w") as out:
        for key, pin in differing:
            out.write(f"{key} {pin}\n")
    with open(args.outside, "w") as out:
        for key, pin in outside:
            out.write(f"{key} {pin}\n")
    print(f"eco diff: {len(differing) - len(added_points)} of {len(points)} register, macro and port inputs "
          f"inside the changed units differ, and {len(added_points)} are new")
    print(f"eco diff: {len(outside)} inputs outside the changed units are not proved equal by the sweep "
          f"and keep 1.0's logic, for the equivalence check to prove")


if __name__ == "__main__":
    main()
