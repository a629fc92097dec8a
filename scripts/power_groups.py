#!/usr/bin/env python3
# ============================================================================
# power_groups.py  Sign-off instance power grouped by unit and cell kind
# ============================================================================

import argparse
import csv
import gzip
import json
import math
import pathlib
import re
import sys
import tomllib

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.05

# ----------------------------------------------------------------------------
# Name rules
# ----------------------------------------------------------------------------
UNITS = [
    (re.compile(r"^u_fit$"), "fit engine"),
    (re.compile(r"^g_lane\[(\d+)\]$"), "lane {0}"),
    (re.compile(r"^u_tap$"), "tap"),
    (re.compile(r"^u_(regs|apb)$"), "registers and APB"),
    (re.compile(r"^u_ctrl$"), "control"),
    (re.compile(r"^spare_"), "spare cells"),
]
CLOCK_TREE = [
    (re.compile(r"^sram_clock_leaf_"), "SRAM clock leaves (sram_clock_leaf_*)"),
    (re.compile(r"^sram_clock_delay_"), "SRAM clock delay cells (sram_clock_delay_*)"),
    (re.compile(r"^sram_gate_"), "SRAM gate feed cells (sram_gate_*)"),
    (re.compile(r"^(clkbuf_|clkload|clkinv_)"), "tree buffers (clkbuf_*)"),
    (re.compile(r"^clock_root_delay_"), "root delay cells (clock_root_delay_*)"),
    (re.compile(r"^clock_branch_"), "wire cells of hung branches (clock_branch_*)"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")

# Each port of the SRAM view: its clock pin and the enable sampled at that clock
SRAM_PORTS = {"read": ("rclk", "ren_in"), "write": ("wclk", "wen_in")}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    with open(path, newline="") as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Failure(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path}: header lacks the column(s) {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}: {line[:120]!r}")
        try:
            internal, switching, leakage, total = (float(fields[index[column]]) for column in COLUMNS[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: a power field is not a number: {line[:120]!r}")
        if not all(map(math.isfinite, (internal, switching, leakage, total))):
            raise Failure(f"{path}:{number}: a power field is not finite: {line[:120]!r}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        name, cell = fields[index["instance"]], fields[index["cell"]]
        if not name or not cell:
            raise Failure(f"{path}:{number}: empty instance or cell name")
        if name in rows:
            raise Failure(f"{path}:{number}: instance {name} is listed twice")
        rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instance rows")
    return rows


def liberty_files(power_folder):
    script = power_folder / "power.tcl"
    if not script.is_file():
        raise Failure(f"{script}: no such file, so the Liberty files of the power run are not known")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not found:
        raise Failure(f"{script}: no list of Liberty files (set ::so::libs)")
    paths = [pathlib.Path(path) for path in re.findall(r'"([^"]+)"', found[1])]
    if absent := [str(path) for path in paths if not path.is_file()]:
        raise Failure(f"Liberty file(s) of the power run not found: {', '.join(absent)}")
    return paths


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def cell_kinds(paths, wanted):
    """{cell: (kind, Liberty path)} for the cells in wanted, kind being icg, sequential or logic."""
    kinds = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
    for path in paths:
        text = liberty_text(path)
        starts = [(match.start(), match[1]) for match in cell_start.finditer(text)]
        for number, (start, cell) in enumerate(starts):
            if cell not in wanted or cell in kinds:
                continue
            body = text[start:starts[number + 1][0] if number + 1 < len(starts) else len(text)]
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kind = "icg"
            elif re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M):
                kind = "sequential"
            elif re.search(r"\bis_macro_cell\s*:\s*true", body) or re.search(r"^\s*memory\s*\(", body, re.M):
                kind = "macro"
            else:
                kind = "logic"
            kinds[cell] = (kind, path)
    return kinds


def macro_milliwatts(config):
    """power.macro_mw of a sign-off configuration, following its includes."""
    seen, pending, found = set(), [config], {}
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise Failure(f"{path}: sign-off configuration not found")
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            found.setdefault(master, value)
        pending += [REPOSITORY / name for name in data.get("include", [])]
    return found


def read_activity(path, names):
    """{pin: (transitions per second, share of time high)} for the pins in names."""
    if not path.is_file():
        raise Failure(f"{path}: no such file, so the workload's clock edges are not known")
    wanted = set(names)
    found = {}
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            if not line.startswith('set "::so::activity('):
                continue
            match = line_form.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}: activity line not understood: {line[:120]!r}")
            name = match[1].replace("\\", "")
            if name in wanted:
                found[name] = (float(match[2]), float(match[3]))
    if missing := sorted(wanted - found.keys()):
        raise Failure(f"{path}: no activity for {', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''}")
    return found


def bench_clock(run_log, port):
    """(period in ns, cycles) that the bench reports for one clock port."""
    if not run_log.is_file():
        raise Failure(f"{run_log}: no such file, so the workload's clock period is not known")
    match = re.search(rf"^SIGNOFF clock {re.escape(port)} (\S+) (\d+)$", run_log.read_text(), re.M)
    if not match:
        raise Failure(f"{run_log}: no line 'SIGNOFF clock {port}'")
    return float(match[1]), int(match[2])


def pin_energy_pj(text, pin):
    """Mean of the rise and fall internal energy of one pin, in pJ, and whether its tables are constant."""
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(\w+)"?', text)
    if not capacitance or not voltage:
        raise Failure("the SRAM Liberty states no capacitive_load_unit or voltage_unit, so its energy unit is not known")
    farads = float(capacitance[1]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[2].lower()]
    volts = float(voltage[1]) * {"V": 1.0, "mV": 1e-3}[voltage[2]]
    start = re.search(rf"^\s*pin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{", text, re.M)
    if not start:
        raise Failure(f"the SRAM Liberty has no pin {pin}")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start.start():end]
    tables = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
    if {edge for edge, _ in tables} != {"rise", "fall"}:
        raise Failure(f"the SRAM Liberty gives pin {pin} no rise_power and fall_power")
    values = {edge: [float(value) for value in numbers.split(",")] for edge, numbers in tables}
    constant = all(len(set(numbers)) == 1 for numbers in values.values())
    mean = (max(values["rise"]) + max(values["fall"])) / 2
    return mean * farads * volts * volts * 1e12, constant


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
def unit_of(name):
    first = name.split(".")[0]
    for pattern, label in UNITS:
        if match := pattern.match(first):
            return label.format(*match.groups())
    return None


def family_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def group(rows, kinds, macro_mw):
    """Rows of (section, label, cells, mW), every instance in exactly one."""
    table = {}

    def add(section, label, watts):
        cells, milliwatts = table.get((section, label), (0, 0.0))
        table[(section, label)] = (cells + 1, milliwatts + watts * 1e3)

    macros = []
    for name, (cell, _, _, _, total) in rows.items():
        kind = kinds.get(cell, (None,))[0]
        if kind is None:
            if PHYSICAL.match(cell) and total == 0:
                add("physical", "fill, tap and tie cells", total)
                continue
            raise Failure(f"instance {name}: cell {cell} is in no Liberty file of the power run and draws {total * 1e3:.4g} mW")
        if kind == "macro":
            add("SRAM view", name, total)
            macros.append((name, cell))
        elif kind == "sequential":
            add("flops", unit_of(name) or "other", total)
        elif kind == "icg":
            add("clock gates", family_of(name), total)
        elif label := next((label for pattern, label in CLOCK_TREE if pattern.match(name)), None):
            add("clock tree", label, total)
        elif PHYSICAL.match(cell):
            add("physical", "fill, tap and tie cells", total)
        elif unit := unit_of(name):
            add("other gates", unit, total)
        elif "." in name:
            add("other gates", "other", total)
        else:
            add("other gates", "top-level names " + re.sub(r"\d+", "*", name), total)

    for master, milliwatts in macro_mw.items():
        copies = [name for name, cell in macros if cell == master]
        if not copies:
            raise Failure(f"power.macro_mw names {master}, which is no macro of the layout")
        table[("SRAM counted", f"power.macro_mw {master}, {milliwatts:g} mW each")] = (len(copies), milliwatts * len(copies))
    return table, macros


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
SECTIONS = ["SRAM view", "SRAM counted", "flops", "clock tree", "clock gates", "other gates", "physical"]
UNIT_ORDER = ["fit engine", "lane", "tap", "registers and APB", "control", "spare cells", "other"]


def order(key):
    section, label = key
    rank = next((number for number, prefix in enumerate(UNIT_ORDER) if label.startswith(prefix)), len(UNIT_ORDER))
    if section == "other gates" and label.startswith("top-level names"):
        rank = len(UNIT_ORDER) + 1
    return SECTIONS.index(section), rank, [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", label)]


def emit(lines, as_csv):
    if as_csv:
        writer = csv.writer(sys.stdout, lineterminator="\n")
        for line in lines:
            writer.writerow(line)
        return
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(lines[0]))]
    for number, line in enumerate(lines):
        cells = [str(value).rjust(width) if number and column >= len(line) - 3 else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))
    print()


def main():
    parser = argparse.ArgumentParser(description="Group the sign-off's instance power by unit and cell kind.")
    parser.add_argument("level", type=pathlib.Path, help="sign-off output folder of one level, e.g. build/signoff/fse_eco1")
    parser.add_argument("--instances", type=pathlib.Path, help="instance power table (default: LEVEL/power/instances.tsv)")
    parser.add_argument("--config", type=pathlib.Path, help="sign-off configuration (default: signoff/LEVEL.toml)")
    parser.add_argument("--csv", action="store_true", help="comma-separated output")
    arguments = parser.parse_args()

    level = arguments.level
    power_folder = level / "power"
    instances = arguments.instances or power_folder / "instances.tsv"
    config = arguments.config or REPOSITORY / "signoff" / f"{level.resolve().name}.toml"
    try:
        run(level, power_folder, instances, config, arguments.csv)
    except Failure as failure:
        print(f"power groups: FAIL {failure}", file=sys.stderr)
        return 1
    return 0


def run(level, power_folder, instances, config, as_csv):
    rows = read_instances(instances)
    report = level / "report.json"
    if not report.is_file():
        raise Failure(f"{report}: no such file, so the command's power figure is not known")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        raise Failure(f"{report}: no power_mw or workload_ns figure")
    kinds = cell_kinds(liberty_files(power_folder), {cell for cell, *_ in rows.values()})
    table, macros = group(rows, kinds, macro_milliwatts(config))

    # Totals
    file_total = sum(row[4] for row in rows.values()) * 1e3
    added = sum(milliwatts for (section, _), (_, milliwatts) in table.items() if section == "SRAM counted")
    grouped = sum(milliwatts for _, milliwatts in table.values())
    if abs(grouped - file_total - added) > TOLERANCE_MW:
        raise Failure(f"the groups add up to {grouped:.3f} mW, the file and the SRAM count to {file_total + added:.3f} mW")
    if abs(grouped - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the groups add up to {grouped:.3f} mW, the command's power_mw is {figures['power_mw']:.3f} mW")

    # Breakdown
    lines = [("section", "group", "cells", "mW", "share %")]
    for section in SECTIONS:
        keys = sorted((key for key in table if key[0] == section), key=order)
        for key in keys:
            cells, milliwatts = table[key]
            lines.append((section, key[1], cells, f"{milliwatts:.3f}", f"{100 * milliwatts / grouped:.1f}"))
        if len(keys) > 1:
            cells = sum(table[key][0] for key in keys)
            milliwatts = sum(table[key][1] for key in keys)
            lines.append((section, "total", cells, f"{milliwatts:.3f}", f"{100 * milliwatts / grouped:.1f}"))
    lines.append(("total", f"instances.tsv {file_total:.3f} mW + SRAM count {added:.3f} mW", len(rows),
                  f"{grouped:.3f}", "100.0"))
    lines.append(("command", "power_mw of report.json", "", f"{figures['power_mw']:.3f}", ""))
    emit(lines, as_csv)

    # Command's own groups
    mine = {
        "clock": sum(milliwatts for (section, _), (_, milliwatts) in table.items() if section in ("clock tree", "clock gates")),
        "sequential": sum(milliwatts for (section, _), (_, milliwatts) in table.items() if section == "flops"),
        "combinational": sum(milliwatts for (section, _), (_, milliwatts) in table.items() if section in ("other gates", "physical")),
        "macro": sum(milliwatts for (section, _), (_, milliwatts) in table.items() if section.startswith("SRAM")),
    }
    lines = [("command group", "report.json mW", "these groups mW", "difference mW")]
    for name, milliwatts in mine.items():
        theirs = figures.get(f"{name}_power_mw")
        lines.append((name, "absent" if theirs is None else f"{theirs:.3f}", f"{milliwatts:.3f}",
                      "" if theirs is None else f"{milliwatts - theirs:+.3f}"))
    emit(lines, as_csv)
    # The command groups by timing (registers, pins that carry a clock), so a
    # difference here means a clock cell under a name that CLOCK_TREE lacks.
    for name, milliwatts in mine.items():
        theirs = figures.get(f"{name}_power_mw")
        if theirs is not None and abs(milliwatts - theirs) > TOLERANCE_MW:
            print(f"power_groups: note: the {name} groups differ from the command's by {milliwatts - theirs:+.3f} mW", file=sys.stderr)

    # Workload clock edges
    length_ns = figures["workload_ns"]
    period_ns, bench_cycles = bench_clock(level / "activity" / "run.log", "clk")
    pins = ["clk"] + [f"{name}.{pin}" for name, _ in macros for pair in SRAM_PORTS.values() for pin in pair]
    activity = read_activity(level / "activity" / "activity.tcl", pins)
    clk_edges = activity["clk"][0] * length_ns * 1e-9 / 2
    lines = [("pin", "rising edges", "enable-high cycles", "share of clk")]
    lines.append(("clk (port)", f"{clk_edges:.1f}", "", "1.000"))
    lines.append(("clk (bench's cycle count)", str(bench_cycles), "", ""))
    for name, _ in macros:
        for port, (clock, enable) in SRAM_PORTS.items():
            edges = activity[f"{name}.{clock}"][0] * length_ns * 1e-9 / 2
            enabled = activity[f"{name}.{enable}"][1] * length_ns / period_ns
            lines.append((f"{name}.{clock}", f"{edges:.1f}", f"{enabled:.1f} ({enable})", f"{edges / clk_edges:.3f}"))
    emit(lines, as_csv)

    # SRAM clock energy
    lines = [("SRAM", "clock energy pJ/transition", "clock mW", "internal mW", "mW if clocked when enabled", "saving mW")]
    saving_total = 0.0
    energy_of = {}
    for name, cell in macros:
        if cell not in energy_of:
            text = liberty_text(kinds[cell][1])
            energy_of[cell] = {clock: pin_energy_pj(text, clock) for clock, _ in SRAM_PORTS.values()}
        clock_mw = saving = 0.0
        for clock, enable in SRAM_PORTS.values():
            energy, constant = energy_of[cell][clock]
            if not constant:
                raise Failure(f"{cell}: the internal energy of {clock} depends on slew, which this estimate does not model")
            transitions = activity[f"{name}.{clock}"][0] * length_ns * 1e-9
            enabled = activity[f"{name}.{enable}"][1] * length_ns / period_ns
            clock_mw += energy * transitions / length_ns
            saving += energy * max(0.0, transitions - 2 * enabled) / length_ns
        saving_total += saving
        view = table[("SRAM view", name)][1]
        energies = "/".join(f"{energy_of[cell][clock][0]:.3f}" for clock, _ in SRAM_PORTS.values())
        lines.append((name, energies, f"{clock_mw:.3f}", f"{rows[name][1] * 1e3:.3f}", f"{view - saving:.3f}", f"{saving:.3f}"))
    lines.append(("block", "", "", "", f"{grouped - saving_total:.3f}", f"{saving_total:.3f}"))
    emit(lines, as_csv)
    print(f"workload {length_ns:.3f} ns, clk {period_ns:g} ns; edges from {level / 'activity' / 'activity.tcl'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
