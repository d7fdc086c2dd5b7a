"""Writes the cells that the ECO may change into the frozen exceptions of its sign-off
configuration, by rule, from the start and final DEF and the patch's own records."""

import argparse
import fnmatch
import re
import sys

from eco_netlist import Netlist, function_of, is_boundary, read_pins, register_key

MARKER = "# Written by make {} (flow/eco_except.py): {}"
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")


def components(path):
    """Cell name: (master, x, y) of every placed cell of a DEF."""
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
            if match:
                current = match.group(1)
                cells[current] = [match.group(2), None]
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if place and inside and cells:
                cells[current][1] = (int(place.group(1)), int(place.group(2)))
    return cells


def cell_nets(path):
    """Cell name: set of signal nets on its pins, from the NETS section."""
    nets = {}
    inside = False
    name = None
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
        for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
            if cell != "PIN":
                nets.setdefault(cell, set()).add(name)
    return nets


def source(netlist, net):
    """The cell pin or port that drives a net, through any buffers."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return driver
        master, pins = netlist.cells[driver[0]]
        if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4") or master.startswith("BUFx"):
            net = pins["A"]
            continue
        if function_of(master) == "INV":
            before = netlist.driver.get(pins["A"])
            if before is not None and before[0] != "port" and function_of(netlist.cells[before[0]][0]) == "INV":
                net = netlist.cells[before[0]][1]["A"]
                continue
        return driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--removed", required=True, help="cells that the patch removed")
    parser.add_argument("--changed-nets", required=True, help="nets that the patch changed")
    parser.add_argument("--units", nargs="+", required=True, help="instance paths of the changed units")
    parser.add_argument("--unit-patterns", nargs="*", default=None,
                        help="write the units' own patterns among the exceptions too, or these patterns in their place")
    parser.add_argument("--target", default="eco-except", help="the make target named in the markers")
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed_by_patch = {line.strip() for line in open(args.removed) if line.strip()}
    changed_nets = {line.strip() for line in open(args.changed_nets) if line.strip()}
    final_nets = cell_nets(args.final)
    directions = read_pins(args.lef)
    start_netlist = Netlist(args.start_netlist, directions)
    final_netlist = Netlist(args.final_netlist, directions)

    def in_units(name):
        return any(name.replace("\\", "").startswith(unit + ".") for unit in args.units)

    # A register of a unit that the frozen patterns do not cover keeps its inputs too, as one
    # outside the units does.
    def in_patterns(name):
        if not args.unit_patterns:
            return in_units(name)
        plain = name.replace("\\", "")
        return any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.unit_patterns)

    # PLACEMENT
    # A start cell that the patch removed, or one that drives or reads a changed net and was
    # moved by legalization after repair resized it, is excepted. Cells of the units are
    # excepted by their pattern.
    # Clock leaf buffers of the start, which the patch sizes up where added flops load them past
    # the start tree's largest leaf of their size
    leaves = set()
    for net, loads in start_netlist.loads.items():
        driver = start_netlist.driver.get(net)
        if not driver or driver[0] == "port" or not start_netlist.cells[driver[0]][0].startswith("BUF"):
            continue
        if any(pin == "CLK" and re.match(r"(DFF|SDF|DLL)", start_netlist.cells[cell][0]) for cell, pin in loads):
            leaves.add(driver[0])

    listed, left = [], []
    resized = 0
    for name, (master, place) in sorted(start.items()):
        if PHYSICAL.match(master) or in_units(name):
            continue
        if name in final and final[name][0] != master and name in leaves:
            listed.append((name, "clock leaf sized up"))
        elif name not in final:
            (listed if name in removed_by_patch else left).append((name, "removed"))
        elif final[name][1] != place:
            (listed if final_nets.get(name, set()) & changed_nets else left).append((name, "moved"))
        elif final[name][0] != master:
            resized += 1

    # LOGIC
    # A register outside the units keeps its inputs, through buffers, but for the scan input of
    # a chain neighbour of an added or removed flop.
    for cell, (master, pins) in sorted(start_netlist.cells.items()):
        if not is_boundary(master) or in_patterns(cell) or cell not in final_netlist.cells:
            continue
        final_pins = final_netlist.cells[cell][1]
        differ = [pin for pin, net in pins.items() if directions[master].get(pin) != "OUTPUT"
                  and source(start_netlist, net) != source(final_netlist, final_pins.get(pin))]
        # Sign-off compares in functional mode, with scan_en held at 0.
        differ = [pin for pin in differ if pin != "SE"]
        if differ == ["SI"]:
            listed.append((register_key(cell), "scan input"))
        elif differ:
            left.append((cell, "inputs " + ", ".join(differ)))

    # Names as sign-off prints them: no escapes, and a register without its synthesis suffix
    # Cells that repair added on nets that the patch did not change, which the frozen check
    # allows as buffers, but which the ECO's record names
    added_outside = sorted(name for name, (master, _) in final.items()
                           if name not in start and not PHYSICAL.match(master) and not in_units(name)
                           and not name.startswith(("eco_repair_", "eco_out_hold_"))
                           and not final_nets.get(name, set()) & changed_nets)

    names = [name.replace("\\", "") for name, _ in listed]
    if args.unit_patterns is not None:
        names += args.unit_patterns or [f"{unit}.*" for unit in args.units]
    begin = MARKER.format(args.target, "begin")
    end = MARKER.format(args.target, "end")
    text = open(args.config).read()
    if begin not in text or end not in text:
        sys.exit(f"{args.config} has no place for the written exceptions")
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    indent = re.search(r"([ \t]*)$", head).group(1)
    body = "".join(f'\n{indent}"{name}",' for name in sorted(set(names)))
    open(args.config, "w").write(head + begin + body + f"\n{indent}" + end + tail)

    kinds = {}
    for _, kind in listed:
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(args.report, "w") as report:
        for kind, count in sorted(kinds.items()):
            report.write(f"excepted by name, {kind}: {count}\n")
        report.write(f"start cells resized in place, which the frozen check allows: {resized}\n")
        report.write(f"cells added on nets that the patch did not change: {len(added_outside)}\n")
        for name in added_outside:
            report.write(f"  {name}\n")
        report.write(f"other changes, not excepted: {len(left)}\n")
        for name, why in left:
            report.write(f"  {name} {why}\n")
    print(f"eco except: {len(names)} cells excepted by name ({kinds}), {len(left)} other changes left to the frozen check")


if __name__ == "__main__":
    main()
