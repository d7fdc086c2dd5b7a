import argparse
import gzip
import math
import os
import re
import subprocess
import sys
import textwrap
import threading
from concurrent.futures import ThreadPoolExecutor

import numpy as np

SECONDS_PER_YEAR = 365.25 * 24 * 3600
CORNER_LIBRARIES = {"SS": "LIB_FILES_SLOW", "TT": "LIB_FILES_TYP", "FF": "LIB_FILES_FAST"}
NETLIST_BY_SUFFIX = {"_L": "asap7sc7p5t_28_L.sp", "_R": "asap7sc7p5t_28_R.sp", "_SL": "asap7sc7p5t_28_SL.sp"}

# Data rate of each synchronizer: the clock that can change its input once a cycle, or None for
# an input that changes only around a reset or a clear.
DATA_SOURCES = [
    (r"\.u_wptr_sync$", "fb_clk", "write pointer, one Gray bit per fb_clk cycle at most"),
    (r"\.u_rptr_sync$", "core_clk", "read pointer, one Gray bit per core_clk cycle at most"),
    (r"\.u_overflow_sync$", "fb_clk", "overflow toggle, once per fb_clk cycle at most"),
    (r"\.u_(fb|core)_cleared_sync$", None, "clear level"),
    (r"^u_clkrst\.", None, "reset"),
]


class CharacterizationError(Exception):
    pass


# Set by the first series that fails, so that the others stop at their next simulation.
STOP = threading.Event()


# CELL NETLIST
# The kit's cell netlists name their transistors M*, and give W beside nfin. The BSIM-CMG
# model that ngspice loads through OSDI needs instance names starting with N and takes no W,
# so the cell's subcircuits are copied into the work folder with both changed.
def cell_netlist(kit, master, work):
    suffix = next((s for s in sorted(NETLIST_BY_SUFFIX, key=len, reverse=True) if master.endswith(s)), None)
    if suffix is None:
        raise CharacterizationError(f"{master}: no cell netlist for its threshold voltage")
    source = os.path.join(kit, "netlist", NETLIST_BY_SUFFIX[suffix])
    lines = []
    keep = False
    pins = None
    with open(source) as text:
        for line in text:
            if line.lower().startswith(".subckt"):
                name = line.split()[1]
                keep = name == master or name.startswith(f"PM_{master}%")
                if name == master:
                    pins = line.split()[2:]
            if keep:
                if re.match(r"^M\S*\s", line):
                    line = "N" + re.sub(r"\sW=\S+", "", line)
                lines.append(line)
            if line.lower().startswith(".ends"):
                keep = False
    if pins is None:
        raise CharacterizationError(f"{master} is not in {source}")
    path = os.path.join(work, f"{master}.sp")
    with open(path, "w") as out:
        out.writelines(lines)
    return path, pins, source


def liberty_conditions(files, master):
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as text:
            content = text.read()
        if f"cell ({master})" in content:
            voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", content).group(1))
            temperature = float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", content).group(1))
            return voltage, temperature, name
    raise CharacterizationError(f"{master} is in none of the corner's libraries")


# SIMULATION
class Series:
    """One corner and one data edge of one cell, simulated in a folder of its own."""

    def __init__(self, args, corner, rising, master, netlist, pins, voltage, temperature):
        self.args = args
        self.corner = corner
        self.rising = rising
        self.master = master
        self.netlist = netlist
        self.pins = pins
        self.voltage = voltage
        self.temperature = temperature
        self.name = f"{master}_{corner}_{'rise' if rising else 'fall'}"
        self.folder = os.path.join(args.work, self.name)
        os.makedirs(self.folder, exist_ok=True)
        with open(os.path.join(self.folder, ".spiceinit"), "w") as init:
            init.write("set num_threads=1\n")
            init.write(f"osdi {os.path.join(args.kit, 'models', 'osdi', 'bsimcmg.osdi')}\n")
        self.runs = []

    def deck(self, offset):
        vdd = self.voltage
        clock_ramp = self.args.clock_slew * 1e-12 / 0.8
        data_ramp = self.args.data_slew * 1e-12 / 0.8
        edge = self.args.clock_edge * 1e-12
        old, new = (0.0, vdd) if self.rising else (vdd, 0.0)
        data_time = edge + offset
        clock = " ".join(f"{t:.6e} {v}" for t, v in [
            (0, 0), (30e-12 - clock_ramp / 2, 0), (30e-12 + clock_ramp / 2, vdd),
            (250e-12 - clock_ramp / 2, vdd), (250e-12 + clock_ramp / 2, 0),
            (edge - clock_ramp / 2, 0), (edge + clock_ramp / 2, vdd)])
        data = f"0 {old} {data_time - data_ramp / 2:.17e} {old} {data_time + data_ramp / 2:.17e} {new}"
        ties = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn", "SE": "0", "SI": "0"}
        unknown = [pin for pin in self.pins if pin not in ties]
        if unknown or "QN" not in self.pins:
            raise CharacterizationError(f"{self.master}: pins {self.pins} do not fit the testbench")
        connections = " ".join(ties[pin] for pin in self.pins)
        settled = f"v(qn) < {0.1 * vdd:.4f}" if self.rising else f"v(qn) > {0.9 * vdd:.4f}"
        output_edge = "FALL" if self.rising else "RISE"
        window = edge + self.args.window * 1e-12

        # The print step is also ngspice's largest time step. At 5 ps, tcq near the point was not
        # monotonic at TT. A run stops once QN has passed 90 % of its swing.
        return f"""* {self.master} clock to output near the metastable point, {self.corner}
.include {os.path.join(self.args.kit, 'models', 'ngspice', f'7nm_{self.corner}.pm')}
.include {self.netlist}
.temp {self.temperature}
VDD vdd 0 {vdd}
VCLK clk 0 PWL({clock})
VD d 0 PWL({data})
X1 {connections} {self.master}
CLOAD qn 0 {self.args.load}f
.tran {self.args.max_step}p {window:.6e}
.control
stop when time > {edge:.6e} when {settled}
run
meas tran tcq TRIG v(clk) VAL={vdd / 2} TD={edge - 50e-12:.6e} RISE=1 TARG v(qn) VAL={vdd / 2} TD={edge - 50e-12:.6e} {output_edge}=1
let final = v(qn)[length(v(qn)) - 1]
print final
.endc
.end
"""

    def simulate(self, offset):
        if STOP.is_set():
            raise CharacterizationError(f"{self.name}: stopped after another series failed")
        path = os.path.join(self.folder, "deck.sp")
        with open(path, "w") as out:
            out.write(self.deck(offset))
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=self.folder, capture_output=True, text=True)
        final = re.search(r"^final = ([-\d.e+]+)", result.stdout, re.M)
        if final is None:
            with open(os.path.join(self.folder, "deck.log"), "w") as log:
                log.write(result.stdout + result.stderr)
            raise CharacterizationError(f"{self.name}: ngspice gave no result at {offset:.6e} s (deck.log)")
        final = float(final.group(1))
        if 0.1 * self.voltage < final < 0.9 * self.voltage:
            raise CharacterizationError(f"{self.name}: QN still at {final:.3f} V {self.args.window} ps after "
                                        f"the clock, offset {offset:.6e} s; lengthen --window")
        captured = final < self.voltage / 2 if self.rising else final > self.voltage / 2
        tcq = None
        if captured:
            match = re.search(r"^tcq\s*=\s*([-\d.e+]+)", result.stdout, re.M)
            if match is None:
                raise CharacterizationError(f"{self.name}: output switched without a clock to output delay")
            tcq = float(match.group(1))
        self.runs.append((offset, captured, tcq))
        return captured, tcq

    def run(self):
        try:
            return self.characterize()
        except CharacterizationError:
            STOP.set()
            raise

    # The data edge is moved against the clock edge, earlier is captured. Bisection stops at a
    # bracket of --resolution, and a sweep then steps the data edge away from the metastable
    # point on the captured side, a quarter decade at a time.
    def characterize(self):
        early, late = (value * 1e-12 for value in self.args.offsets)
        captured_early, normal = self.simulate(early)
        captured_late, _ = self.simulate(late)
        if not captured_early or captured_late:
            raise CharacterizationError(
                f"{self.name}: offsets {self.args.offsets[0]} to {self.args.offsets[1]} ps do not bracket "
                f"the metastable point (captured: {captured_early} at the early end, {captured_late} at the late end)")
        self.normal = normal
        while late - early > self.args.resolution:
            middle = (early + late) / 2
            if self.simulate(middle)[0]:
                early = middle
            else:
                late = middle
        self.point = (early + late) / 2

        self.sweep = []
        for exponent in np.arange(self.args.sweep[0], self.args.sweep[1] + 1e-9, 0.25):
            distance = 10.0 ** -exponent
            captured, tcq = self.simulate(self.point - distance)
            self.sweep.append((distance, captured, tcq))
        self.write_runs()
        self.fit()
        return self

    def write_runs(self):
        with open(os.path.join(self.args.work, f"{self.name}.tsv"), "w") as table:
            table.write("offset_s\tcaptured\ttcq_s\n")
            for offset, captured, tcq in self.runs:
                table.write(f"{offset:.17e}\t{int(captured)}\t{'' if tcq is None else f'{tcq:.6e}'}\n")

    # FIT
    # tcq = t0 - tau ln(distance), over the sweep's points inside --fit. Below the distance at
    # which the simulator's own tolerance takes over, tcq stops rising or the data is missed;
    # the fit ends at the first such point.
    def fit(self):
        low, high = (10.0 ** -value for value in reversed(self.args.fit))
        points = []
        floor = None
        previous = None
        for distance, captured, tcq in sorted(self.sweep, reverse=True):
            if not captured or (previous is not None and tcq <= previous):
                floor = distance
                break
            previous = tcq
            if low * 0.999 <= distance <= high * 1.001:
                points.append((distance, tcq))
        if len(points) < self.args.min_points:
            raise CharacterizationError(
                f"{self.name}: {len(points)} points in the fit range, at least {self.args.min_points} needed"
                + (f" (tcq stops rising at {floor:.1e} s)" if floor else ""))
        rise = min(tcq for _, tcq in points) - self.normal
        if rise < self.args.min_rise * 1e-12:
            raise CharacterizationError(
                f"{self.name}: the fit range starts only {rise * 1e12:.1f} ps above the normal delay, "
                f"below the {self.args.min_rise} ps of the metastable region")
        x = np.log([d for d, _ in points])
        y = np.array([t for _, t in points])
        slope, intercept = np.polyfit(x, y, 1)
        if slope >= 0:
            raise CharacterizationError(f"{self.name}: tcq does not rise towards the metastable point")
        residual = y - (slope * x + intercept)
        self.points = points
        self.tau = -slope
        self.t0 = intercept
        self.rms = float(np.sqrt(np.mean(residual ** 2)))
        self.worst = float(np.max(np.abs(residual)))
        self.r2 = 1 - float(np.sum(residual ** 2) / np.sum((y - y.mean()) ** 2))
        # Both sides of the point resolve alike for a small offset, so the window is twice the
        # distance at which the fitted line meets the normal delay.
        self.window = 2 * math.exp((self.t0 - self.normal) / self.tau)

    def failure_factor(self, resolution):
        """Window times exp(-t_r / tau), in seconds, as a log10."""
        return math.log10(self.window) + self.unresolved(resolution)

    def unresolved(self, resolution):
        """exp(-t_r / tau), the share of the window still unresolved after t_r, as a log10."""
        return -resolution / self.tau / math.log(10)


# SYNCHRONIZERS
def read_slack(path):
    rows = []
    identity = ""
    with open(path) as text:
        for line in text:
            if line.startswith("#"):
                identity = line[1:].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "synchronizer":
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise CharacterizationError(f"{path} lists no synchronizer")
    return identity, rows


def data_source(name):
    for pattern, clock, description in DATA_SOURCES:
        if re.search(pattern, name):
            return clock, description
    raise CharacterizationError(f"{name}: no data rate is known for this synchronizer")


def mtbf_rows(rows, characterization, corner, rare_rate, system_periods):
    periods = {row["clock"]: float(row["period_ps"]) for row in rows}
    results = []
    for row in rows:
        series = [s for s in characterization if s.master == row["master"] and s.corner == corner]
        if len(series) != 2:
            raise CharacterizationError(f"{row['synchronizer']}: {row['master']} was not characterized at {corner}")
        source, description = data_source(row["synchronizer"])
        entry = {"row": row, "description": description, "source": source}
        for label, overrides in (("timed", {}), ("system", system_periods)):
            period = overrides.get(row["clock"], periods[row["clock"]])
            resolution = float(row["slack_ps"]) * 1e-12 + (period - periods[row["clock"]]) * 1e-12
            clock_rate = 1e12 / period
            if source is None:
                data_rate = rare_rate
            else:
                data_rate = 1e12 / overrides.get(source, periods[source])
            # Each bit rises as often as it falls, so the two data edges count half each.
            factor = sum(10.0 ** s.failure_factor(resolution) for s in series) / 2
            entry[label] = {"resolution": resolution, "clock_rate": clock_rate, "data_rate": data_rate,
                            "failures": clock_rate * data_rate * factor}

        # WORST FIXED PHASE
        # Every data edge lands inside the window, spread over it, so the clock rate drops out and
        # a data edge fails with the probability exp(-t_r / tau). Both edges are counted as landing
        # in their own windows, although their metastable points lie apart, which bounds the rate.
        system = entry["system"]
        unresolved = sum(10.0 ** s.unresolved(system["resolution"]) for s in series) / 2
        entry["fixed"] = {"resolution": system["resolution"], "failures": system["data_rate"] * unresolved}
        results.append(entry)
    return results


# REPORT
def years(failures):
    return f"{1 / failures / SECONDS_PER_YEAR:.1e}"


def rst_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def frequency(rate):
    return f"{rate / 1e6:,.1f} MHz" if rate >= 1e6 else f"{rate:g} /s"


def write_report(args, characterization, databases):
    lines = [f".. Generated by {args.command} from "
             + " and ".join(f"{identity}" for _, identity, _ in databases)
             + ". Do not edit; make the target again.", ""]
    masters = sorted({s.master for s in characterization})
    paragraphs = [
        f"The first stages of the synchronizers are {' and '.join(masters)}. They were simulated in ngspice "
        f"with the kit's BSIM-CMG models and its cell netlist ({os.path.basename(args.netlist_source)}), with "
        f"{args.clock_slew:g} ps on the clock, {args.data_slew:g} ps on the data (10 to 90 %) and "
        f"{args.load:g} fF on QN. The data edge was moved against the clock edge by bisection, and tau and "
        f"t0 were fitted to tcq = t0 - tau ln(distance) at {10 ** -args.fit[1]:.0e} to {10 ** -args.fit[0]:.0e} s "
        f"from the metastable point. The window is twice the distance at which that line meets the normal "
        f"delay, for the two sides of the point. The metastable point is the data edge against the clock "
        f"edge, both taken at half the supply.",
        f"MTBF = exp(t_r / tau) / (window x clock rate x data rate) at {args.corner}, with t_r the setup slack "
        f"of the first stage into the second on the final database, and the rising and falling data edges "
        f"counted half each. A Gray pointer changes one bit per step, so its data rate is that of the clock "
        f"that moves it. Resets and clear levels are taken to change {args.rare_rate:g} times a second, and a "
        f"reset synchronizer is counted as two flops, without its third.",
    ]
    if args.system_periods:
        clocks = ", ".join(f"{clock} at {period:.3f} ps" for clock, period in args.system_periods.items())
        paragraphs.append(f"Where the constraints time a clock faster than the system runs it ({clocks}), "
                          f"two more columns give t_r and MTBF at the system's period.")
    paragraphs.append(
        "The formula above spreads the data edges evenly over the capturing clock's period. Where the two "
        "clocks stand at a fixed phase, as fb_clk and core_clk do when fb_clk runs at exactly two core_clk "
        "periods, each data edge meets the capturing edge at the same offset every cycle, and at the worst "
        "phase every data edge lands inside the window. Spread over the window by the jitter of the clocks, "
        "an edge is then left unresolved after t_r with the probability exp(-t_r / tau), and the last column "
        "gives MTBF = exp(t_r / tau) / data rate at the system's clock periods. Jitter narrower than the "
        "window raises the rate in proportion. Both data edges are counted in their own windows, although "
        "their metastable points lie apart, so the column bounds every synchronizer, and only the crossings "
        "between fb_clk and core_clk reach it where fb_clk runs at two core_clk periods.")
    for paragraph in paragraphs:
        wrapped = textwrap.wrap(paragraph.replace(" %", "\u00a0%"), 100)
        lines += [line.replace("\u00a0", " ") for line in wrapped] + [""]
    cell_rows = []
    for s in characterization:
        cell_rows.append([s.corner, f"{s.voltage:g} V, {s.temperature:g} C", "rise" if s.rising else "fall",
                          f"{s.normal * 1e12:.1f}", f"{s.point * 1e12:.3f}", f"{s.tau * 1e12:.2f}",
                          f"{s.window:.2e}", f"{len(s.points)}, {s.rms * 1e12:.2f}, {s.worst * 1e12:.2f}"])
    lines += rst_table(f"{' and '.join(masters)} near the metastable point",
                       ["Corner", "Supply, temperature", "Data", "Normal tcq (ps)", "Metastable point (ps)",
                        "tau (ps)", "Window (s)", "Fit points, rms and worst residual (ps)"],
                       cell_rows, [8, 16, 8, 12, 14, 10, 14, 18])
    for label, identity, results in databases:
        system = any(r["system"]["failures"] != r["timed"]["failures"] for r in results)
        header = ["Synchronizer", "Capturing clock", "Input", "Data rate", "t_r (ps)", "MTBF (years)"]
        if system:
            header += ["t_r, system clocks (ps)", "MTBF, system clocks (years)"]
        header += ["MTBF, worst fixed phase (years)"]
        rows = []
        for r in results:
            row = [f"``{r['row']['synchronizer']}``", r["row"]["clock"], r["description"],
                   frequency(r["timed"]["data_rate"]), f"{r['timed']['resolution'] * 1e12:.1f}",
                   years(r["timed"]["failures"])]
            if system:
                row += [f"{r['system']['resolution'] * 1e12:.1f}", years(r["system"]["failures"])]
            row += [years(r["fixed"]["failures"])]
            rows.append(row)
        total = ["Whole block", "", "", "", "", years(sum(r["timed"]["failures"] for r in results))]
        if system:
            total += ["", years(sum(r["system"]["failures"] for r in results))]
        total += [years(sum(r["fixed"]["failures"] for r in results))]
        rows.append(total)
        lines += rst_table(f"Synchronizer MTBF at {args.corner}, {label}", header, rows,
                           [26, 10, 18, 10, 8, 10] + ([8, 10] if system else []) + [10])
    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", action="append", required=True, metavar="LABEL=TSV",
                        help="a synchronizer slack table of scripts/sync_slack.tcl, with its label")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--out")
    parser.add_argument("--command", default="scripts/mtbf.py")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"])
    parser.add_argument("--corner", default="SS", help="the corner of the MTBF tables")
    parser.add_argument("--clock-slew", type=float, default=28.0, help="ps, 10 to 90 %%")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps, 10 to 90 %%")
    parser.add_argument("--load", type=float, default=1.0, help="fF on QN")
    parser.add_argument("--clock-edge", type=float, default=500.0, help="ps, the sampling edge")
    parser.add_argument("--window", type=float, default=500.0, help="ps simulated after the sampling edge")
    parser.add_argument("--max-step", type=float, default=1.0, help="ps")
    parser.add_argument("--offsets", type=lambda text: [float(v) for v in text.split(",")], default=[-60.0, 20.0],
                        help="ps, data edge against the clock edge: EARLY,LATE")
    parser.add_argument("--resolution", type=float, default=1e-19, help="s, bracket at which bisection stops")
    parser.add_argument("--sweep", type=float, nargs=2, default=[11.0, 18.0], help="decades below 1 s")
    parser.add_argument("--fit", type=float, nargs=2, default=[14.0, 16.0], help="decades below 1 s")
    parser.add_argument("--min-points", type=int, default=6)
    parser.add_argument("--min-rise", type=float, default=30.0, help="ps above the normal delay")
    parser.add_argument("--rare-rate", type=float, default=2.0,
                        help="edges per second at a reset or clear synchronizer")
    parser.add_argument("--system-period", action="append", default=[], metavar="CLOCK=PS")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    databases = []
    for item in args.slack:
        label, path = item.split("=", 1)
        identity, rows = read_slack(path)
        databases.append((label, identity, rows))
    masters = sorted({row["master"] for _, _, rows in databases for row in rows})
    system_periods = {clock: float(ps) for clock, ps in (item.split("=") for item in args.system_period)}
    args.system_periods = system_periods

    try:
        characterization = []
        for master in masters:
            netlist, pins, args.netlist_source = cell_netlist(args.kit, master, args.work)
            for corner in args.corners:
                variable = CORNER_LIBRARIES[corner]
                if variable not in os.environ:
                    raise CharacterizationError(f"{variable} must name the {corner} libraries, as the Makefile exports them")
                voltage, temperature, _ = liberty_conditions(os.environ[variable].split(), master)
                for rising in (True, False):
                    characterization.append(Series(args, corner, rising, master, netlist, pins, voltage, temperature))
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for series in pool.map(Series.run, characterization):
                print(f"{series.name}: {len(series.runs)} runs, normal tcq {series.normal * 1e12:.1f} ps, "
                      f"tau {series.tau * 1e12:.2f} ps, window {series.window:.2e} s, "
                      f"{len(series.points)} points, rms {series.rms * 1e12:.2f} ps, "
                      f"worst {series.worst * 1e12:.2f} ps, R2 {series.r2:.5f}")

        results = []
        for label, identity, rows in databases:
            results.append((label, identity, mtbf_rows(rows, characterization, args.corner, args.rare_rate,
                                                        system_periods)))
    except CharacterizationError as error:
        print(f"FAIL mtbf: {error}", file=sys.stderr)
        return 1

    for label, identity, rows in results:
        print(f"\n{label}: {identity}")
        print(f"{'synchronizer':40} {'clock':9} {'t_r ps':>8} {'MTBF years':>11} {'system':>11} {'fixed':>11}")
        for r in rows:
            print(f"{r['row']['synchronizer']:40} {r['row']['clock']:9} {r['timed']['resolution'] * 1e12:8.1f} "
                  f"{years(r['timed']['failures']):>11} {years(r['system']['failures']):>11} "
                  f"{years(r['fixed']['failures']):>11}")
        print(f"{'whole block':40} {'':9} {'':8} {years(sum(r['timed']['failures'] for r in rows)):>11} "
              f"{years(sum(r['system']['failures'] for r in rows)):>11} "
              f"{years(sum(r['fixed']['failures'] for r in rows)):>11}")
    if args.out:
        write_report(args, characterization, results)
        print(f"\nwritten {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
