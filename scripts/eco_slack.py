"""Setup and hold of the start database and of the ECO, inside and outside the changed units, per
corner, from the endpoint tables of scripts/endpoint_slack.tcl."""

import argparse
import math


def read(path):
    table = {}
    with open(path) as text:
        next(text)
        for line in text:
            name, setup, hold = line.rstrip("\n").split("\t")
            table[name.replace("\\", "")] = (float(setup) if setup != "INF" else math.inf,
                                             float(hold) if hold != "INF" else math.inf)
    return table


def summary(table, names, column):
    slacks = [table[name][column] for name in names if table[name][column] != math.inf]
    if not slacks:
        return "-", "-", 0
    return f"{min(slacks):+.1f}", f"{sum(s for s in slacks if s < 0):.1f}", len(slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="folder of the start database's tables")
    parser.add_argument("--start-label", default="1.0", help="the start database's label in the report")
    parser.add_argument("--final", required=True, help="folder of the ECO's tables")
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for corner in args.corners:
        start = read(f"{args.start}/endpoint_slack_{corner}.tsv")
        final = read(f"{args.final}/endpoint_slack_{corner}.tsv")
        if not start or not final:
            raise SystemExit(f"{corner}: an endpoint table is empty")

        def inside(name):
            return any(name.startswith(unit + ".") for unit in args.units)

        lines.append(f"{corner}, func (ps)           setup WNS   setup TNS   hold WNS   hold TNS   endpoints")
        for label, table in ((args.start_label, start), ("ECO", final)):
            for side, test in (("inside", inside), ("outside", lambda n: not inside(n))):
                names = [n for n in table if test(n)]
                setup_wns, setup_tns, count = summary(table, names, 0)
                hold_wns, hold_tns, _ = summary(table, names, 1)
                lines.append(f"  {label:4} {side:8}            {setup_wns:>9}   {setup_tns:>9}   {hold_wns:>8}   {hold_tns:>8}   {count}")
        common = [n for n in start if n in final and not inside(n)]
        setup_loss = sorted(((start[n][0] - final[n][0]), n) for n in common
                            if start[n][0] != math.inf and final[n][0] != math.inf)
        hold_loss = sorted(((start[n][1] - final[n][1]), n) for n in common
                           if start[n][1] != math.inf and final[n][1] != math.inf)
        worst_setup = setup_loss[-1]
        worst_hold = hold_loss[-1]
        within = sum(1 for loss, _ in setup_loss if loss <= 5.0)
        lines.append(f"  outside, in both: {len(common)} endpoints; setup lost at most {worst_setup[0]:.1f} ps "
                     f"({worst_setup[1]}), {within} within 5 ps; hold lost at most {worst_hold[0]:.1f} ps ({worst_hold[1]})")
        lines.append("")
    with open(args.out, "w") as report:
        report.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
