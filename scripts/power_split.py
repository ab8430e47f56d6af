#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib


class SplitError(Exception):
    pass


TOLERANCE_MW = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


# INPUTS

def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SplitError(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SplitError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: unparsed power figures: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise SplitError(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            found = pattern.match(line.strip())
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise SplitError(f"{path}: no pin activity")
    return activity


def read_estimates(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    estimates = dict(settings.get("power", {}).get("macro_mw", {}))
    include = settings.get("include")
    if include:
        included = read_estimates(include if os.path.isabs(include) else os.path.join(os.getcwd(), include))
        estimates = {**included, **estimates}
    return estimates


# Energy unit of a Liberty file: voltage unit squared times capacitance unit
def energy_unit(text, path):
    voltage = re.search(r'voltage_unit\s*:\s*"?(\d*\.?\d+)\s*(m?V)"?', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*(\d*\.?\d+)\s*,\s*(\w+)\s*\)", text)
    if not voltage or not capacitance:
        raise SplitError(f"{path}: no voltage or capacitance unit")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    scales = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    if capacitance.group(2).lower() not in scales:
        raise SplitError(f"{path}: capacitance unit {capacitance.group(2)}")
    return volts * volts * float(capacitance.group(1)) * scales[capacitance.group(2).lower()]


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise SplitError("unbalanced braces in a Liberty group")


# Clock-pin energy per transition of each macro, in joules: the mean of its rise
# and fall tables. A table that varies with slew gives its mean, with a note.
def read_clock_energy(paths):
    energy = {}
    notes = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        unit = energy_unit(text, path)
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            body = block(text, cell.start())
            pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)", body)
            if not pin:
                raise SplitError(f"{path}: cell {cell.group(1)} has no pin clk")
            power = re.search(r"\binternal_power\s*\(", block(body, pin.start()))
            if not power:
                raise SplitError(f"{path}: pin clk of {cell.group(1)} has no internal power")
            group = block(block(body, pin.start()), power.start())
            tables = {}
            for kind in ("rise_power", "fall_power"):
                found = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", group)
                if not found:
                    raise SplitError(f"{path}: pin clk of {cell.group(1)} has no {kind}")
                values = [float(value) for value in re.findall(r"-?\d*\.?\d+(?:[eE][-+]?\d+)?", found.group(1))]
                if max(values) - min(values) > 0.01 * max(abs(value) for value in values):
                    notes.append(f"{cell.group(1)} {kind} varies with slew; its mean is taken")
                tables[kind] = sum(values) / len(values)
            energy[cell.group(1)] = unit * (tables["rise_power"] + tables["fall_power"]) / 2
    if not energy:
        raise SplitError("no macro Liberty cells")
    return energy, notes


# GROUPS

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def group_of(name, cell, macros):
    if cell in macros:
        return "SRAMs"
    if name.startswith("clkbuf_") or name.endswith("_clock_tap") or name.startswith("ring_clk_delay") \
            or cell.startswith("ICG"):
        return "clock tree"
    if SEQUENTIAL.match(cell):
        return "registers"
    if PHYSICAL.match(cell):
        return "physical"
    if "_ASAP7_" not in cell:
        raise SplitError(f"instance {name} has cell {cell}, which is no standard cell and no macro")
    return "logic"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power figure into SRAMs, clock tree and logic")
    parser.add_argument("run", help="sign-off run folder with power/, activity/ and report.json")
    parser.add_argument("--config", default="signoff/pdcch.toml")
    args = parser.parse_args()

    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    with open(os.path.join(args.run, "report.json")) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            raise SplitError(f"report.json has no figure {key}")
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    libraries = sorted(glob.glob(os.path.join(args.run, "power", "macro*.lib")))
    if not libraries:
        raise SplitError(f"no macro Liberty in {os.path.join(args.run, 'power')}")
    clock_energy, notes = read_clock_energy(libraries)
    estimates = read_estimates(args.config)

    # SRAMS
    print(f"SRAMS ({args.run}), mW")
    print(f"{'instance':<24} {'cell':<16} {'clock pin':>9} {'data+other':>10} {'switching':>9} {'leakage':>8} "
          f"{'estimate':>8} {'total':>7} {'ce_in duty':>10}")
    groups = {name: [0.0, 0.0] for name in ("SRAMs", "clock tree", "registers", "logic", "physical")}
    leakage = 0.0
    estimate_total = 0.0
    sram_total = 0.0
    for name, cell, internal, switching, leak in rows:
        group = group_of(name, cell, clock_energy)
        groups[group][0] += internal
        groups[group][1] += switching
        leakage += leak
        if group != "SRAMs":
            continue
        for pin in ("clk", "ce_in"):
            if f"{name}.{pin}" not in activity:
                raise SplitError(f"the activity has no pin {name}.{pin}")
        if cell not in estimates:
            raise SplitError(f"the configuration gives no macro_mw for {cell}")
        rate = activity[f"{name}.clk"][0]
        clock_pin = rate * clock_energy[cell]
        estimate = estimates[cell] * 1e-3
        estimate_total += estimate
        total = internal + switching + leak + estimate
        sram_total += total
        print(f"{name:<24} {cell:<16} {clock_pin * 1e3:>9.3f} {(internal - clock_pin) * 1e3:>10.3f} "
              f"{switching * 1e3:>9.3f} {leak * 1e3:>8.3f} {estimate * 1e3:>8.3f} {total * 1e3:>7.3f} "
              f"{activity[f'{name}.ce_in'][1]:>10.3f}")
    print(f"{'all SRAMs':<41} {'':>9} {'':>10} {'':>9} {'':>8} {estimate_total * 1e3:>8.3f} {sram_total * 1e3:>7.3f}")
    for note in notes:
        print(f"note: {note}")
    print()

    # TOTALS
    print("TOTALS, mW (each group's internal and switching power; leakage of every cell on its own row)")
    print(f"{'group':<22} {'internal':>9} {'switching':>9} {'estimate':>9} {'total':>9}")
    grand = 0.0
    for group in ("SRAMs", "clock tree", "registers", "logic", "physical"):
        internal, switching = groups[group]
        added = estimate_total if group == "SRAMs" else 0.0
        total = internal + switching + added
        grand += total
        if group == "physical" and total == 0.0:
            continue
        print(f"{group:<22} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {added * 1e3:>9.3f} {total * 1e3:>9.3f}")
    grand += leakage
    print(f"{'leakage':<22} {'':>9} {'':>9} {'':>9} {leakage * 1e3:>9.3f}")
    print(f"{'grand total':<22} {'':>9} {'':>9} {'':>9} {grand * 1e3:>9.3f}")
    print()

    reported = figures["power_mw"]
    print(f"sign-off power_mw {reported:.3f}, here {grand * 1e3:.3f}, difference {grand * 1e3 - reported:+.3f}")
    print(f"sign-off macro_power_mw {figures['macro_power_mw']:.3f}, SRAM instances with estimates "
          f"{sram_total * 1e3:.3f}")
    if "clock_power_mw" in figures:
        print(f"sign-off clock_power_mw {figures['clock_power_mw']:.3f} (its own clock group, for comparison)")
    if abs(grand * 1e3 - reported) > TOLERANCE_MW:
        raise SplitError(f"the split adds up to {grand * 1e3:.3f} mW, not the sign-off's {reported:.3f} mW")
    if abs(sram_total * 1e3 - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise SplitError(f"the SRAMs add up to {sram_total * 1e3:.3f} mW, not the sign-off's "
                         f"{figures['macro_power_mw']:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except (SplitError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power split: {error}", file=sys.stderr)
        sys.exit(1)
