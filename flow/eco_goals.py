"""Derives the size goals of a functional ECO from the cone report that flow/eco_cones.py writes
before the layout, and prints them with their derivation as [[goal]] tables."""

import argparse
import math
import re
import sys

from eco_netlist import Netlist, is_boundary, read_pins

# ALLOWANCES
# Release 1.2's rules: 10 % of the new logic for the repair of the changed nets, up to four
# delay cells on each output bit that the start leaves short of hold, up to 20 leaf buffers left
# without flops, 1 % between the estimate of the removed cells and the patch, and half as many
# nets again for neighbours whose wires the router moves. The patch may also size up any leaf
# buffer of the start's clock and scan-enable trees that added flops load past the start tree's
# largest leaf of its size, so every such leaf counts as resizable.
REPAIR_SHARE = 0.10
CELLS_PER_OUTPUT = 4
LEAF_BUFFERS = 20
REMOVED_SHARE = 0.01
REROUTE_SHARE = 0.5


def figure(report, pattern):
    match = re.search(pattern, report, re.M)
    if not match:
        sys.exit(f"the cone report has no line '{pattern}'")
    return [int(value) for value in match.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True, help="the cone report of the patch on the start database")
    parser.add_argument("--start-netlist", required=True, help="the netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--output-bits", type=int, required=True,
                        help="output bits that the start database leaves short of hold at FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = open(args.cones).read()
    new_cells, = figure(report, r"^cells to add: (\d+)$")
    added, removed = figure(report, r"^registers added: (\d+), removed: (\d+)$")
    dead, = figure(report, r"^cells of the database left without loads: (\d+)$")
    drivers, = figure(report, r"^logic cells of the database that drive nets that new cells read: (\d+)$")
    nets, = figure(report, r"^nets of the database and new nets that the patch changes: (\d+)$")

    start = Netlist(args.start_netlist, read_pins(args.lef))
    unit_registers = sum(1 for name, (master, _) in start.cells.items()
                         if re.match(r"(DFF|SDF)", master) and is_boundary(master)
                         and any(name.startswith(unit + ".") for unit in args.units))

    leaves = set()
    for net, loads in start.loads.items():
        driver = start.driver.get(net)
        if not driver or driver[0] == "port" or not start.cells[driver[0]][0].startswith("BUF"):
            continue
        if any(pin in ("CLK", "SE") and re.match(r"(DFF|SDF|DLL)", start.cells[cell][0]) for cell, pin in loads):
            leaves.add(driver[0])

    repair = math.ceil(REPAIR_SHARE * new_cells)
    outputs = CELLS_PER_OUTPUT * args.output_bits
    removed_slack = math.ceil(REMOVED_SHARE * dead)
    kept = unit_registers - removed
    goals = [
        ("cells_added", new_cells + added + repair + outputs,
         f"{new_cells:,} cells of new logic and {added:,} added flops, {repair:,} for the repair of the "
         f"changed nets and {outputs} delay cells on {args.output_bits} output bits"),
        ("cells_removed", dead + LEAF_BUFFERS + removed_slack,
         f"{dead:,} start cells left without loads ({removed:,} removed flops among them), "
         f"{LEAF_BUFFERS} leaf buffers and {removed_slack:,} for the estimate"),
        ("cells_resized", kept + drivers + len(leaves),
         f"{kept:,} registers of the units that the start keeps ({unit_registers:,} less {removed:,}), "
         f"{drivers:,} start cells that drive new loads and the {len(leaves):,} leaf buffers of the start's "
         f"clock and scan-enable trees"),
        ("cells_moved", kept + drivers + len(leaves), "the same cells, which legalization alone may move"),
        ("nets_rerouted", math.ceil((1 + REROUTE_SHARE) * nets),
         f"{nets:,} nets on the changed pins and half as many again"),
    ]
    with open(args.out, "w") as out:
        for name, bound, derivation in goals:
            out.write(f"# {name}: {derivation}\n")
        for name, bound, _ in goals:
            out.write(f'\n[[goal]]\nfigure = "{name}"\nmax = {bound}\n')
    print(open(args.out).read())


if __name__ == "__main__":
    main()
