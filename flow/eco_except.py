"""Writes the cells that the ECO may change into the frozen exceptions of its sign-off
configuration, by rule, from the start and final DEF and the patch's own records."""

import argparse
import re
import sys

BEGIN = "# Written by make eco-except (flow/eco_except.py): begin"
END = "# Written by make eco-except (flow/eco_except.py): end"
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--removed", required=True, help="cells that the patch removed")
    parser.add_argument("--changed-nets", required=True, help="nets that the patch changed")
    parser.add_argument("--patterns", nargs="+", required=True, help="names that the configuration excepts by pattern")
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed_by_patch = {line.strip() for line in open(args.removed) if line.strip()}
    changed_nets = {line.strip() for line in open(args.changed_nets) if line.strip()}
    final_nets = cell_nets(args.final)

    def by_pattern(name):
        return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in args.patterns)

    # Every change is sorted by rule. Only the first three kinds are excepted by name, so that
    # any other change fails the frozen check.
    removed, added_repair, left = [], [], []
    for name, (master, place) in sorted(start.items()):
        if PHYSICAL.match(master) or by_pattern(name):
            continue
        if name not in final:
            (removed if name in removed_by_patch else left).append((name, "removed, not by the patch"))
        elif final[name][0] != master or final[name][1] != place:
            if final_nets.get(name, set()) & changed_nets:
                added_repair.append((name, "resized or moved"))
            else:
                left.append((name, f"resized or moved, {master} to {final[name][0]}"))
    # A repair cell that joins a changed net changes the net that it drives too, so that the
    # cells of a chain of them are found one after the other.
    added = {name for name, (master, _) in final.items()
             if name not in start and not PHYSICAL.match(master)}
    for name in added:
        if by_pattern(name):
            changed_nets |= final_nets.get(name, set())
    waiting = sorted(name for name in added if not by_pattern(name))
    while True:
        found = [name for name in waiting if final_nets.get(name, set()) & changed_nets]
        if not found:
            break
        for name in found:
            added_repair.append((name, "added"))
            changed_nets |= final_nets.get(name, set())
        waiting = [name for name in waiting if name not in found]
    left += [(name, "added on nets that the patch did not change") for name in waiting]
    added_repair.sort()

    names = [name for name, _ in removed] + [name for name, _ in added_repair]
    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"{args.config} has no place for the written exceptions")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    indent = re.search(r"([ \t]*)$", head).group(1)
    body = "".join(f'\n{indent}"{name.replace(chr(92), chr(92) * 2)}",' for name in names)
    open(args.config, "w").write(head + BEGIN + body + f"\n{indent}" + END + tail)

    with open(args.report, "w") as report:
        report.write(f"start cells removed by the patch: {len(removed)}\n")
        report.write(f"cells added, resized or moved on changed nets by repair: {len(added_repair)}\n")
        report.write(f"other changes, not excepted: {len(left)}\n")
        for name, why in left:
            report.write(f"  {name} {why}\n")
    print(f"eco except: {len(removed)} removed and {len(added_repair)} repair cells written, "
          f"{len(left)} other changes left to the frozen check")


if __name__ == "__main__":
    main()
