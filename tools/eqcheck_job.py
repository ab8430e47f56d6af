#!/usr/bin/env python3
"""Prepares an eqcheck job: the netlist without its scan outputs, the hints and the job file."""

import argparse
import os
import re
import shutil


def strip_ports(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(r",\s*\b" + re.escape(port) + r"\b", "", header)
        header = re.sub(r"\b" + re.escape(port) + r"\b\s*,", "", header)
        body = re.sub(r"(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?)\b" + re.escape(port) + r"\b\s*;",
                      r"\1wire\2" + port + ";", body, count=1)
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--job", required=True, help="folder of the job; inputs go to its in/ folder")
    parser.add_argument("--top", default="pdcch")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    inputs = os.path.join(arguments.job, "in")
    with open(arguments.netlist) as handle:
        netlist = strip_ports(handle.read(), arguments.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    hints = os.path.join(inputs, "hints")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(arguments.hints, hints)

    # An x, an undriven net or a full or parallel case of the reference may take any value.
    with open(arguments.findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in arguments.constant))
    libraries = ", ".join(f"'{path}'" for path in arguments.lib)
    clocks = ", ".join(arguments.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        "clock_gates: as_enables",
        f"constants: {{{constants}}}",
        "hints: ['in/hints']",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(arguments.job, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    if loose:
        print(f"eqcheck job: the reference holds {', '.join(loose)}, so golden_x is dont_care")


if __name__ == "__main__":
    main()
