#!/usr/bin/env python3
"""Writes a mode's SDC for the integrator, with every port delay as a number at the block's pins."""
import argparse
import re
import sys

UNWRAPPED = (
    "[info exists ::clock_tree_built] && $::clock_tree_built",
    "![info exists test_inputs_free]",
)
REFUSED = ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "info exists", "source ")


def fail(message):
    sys.exit(f"views sdc: {message}")


def read_arrivals(paths, mode):
    arrivals = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unreadable line {line.strip()!r}")
                file_mode, corner, clock, value = fields
                if file_mode == mode:
                    arrivals.setdefault(clock, {})[corner] = float(value)
    return arrivals


def unwrap(lines):
    out = []
    depth = []
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith("\\"):
            fail(f"line {number} continues on the next, which this script does not read")
        match = re.match(r"^(\s*)if \{(.*)\} \{\s*$", line)
        if match:
            if match.group(2) not in UNWRAPPED:
                fail(f"line {number}: unknown condition {match.group(2)!r}")
            depth.append(match.group(1))
            continue
        if depth and line.strip() == "}" and line[: len(line) - len(line.lstrip())] == depth[-1]:
            depth.pop()
            continue
        if depth:
            line = line[2:] if line.startswith("  ") else line.lstrip()
        out.append(line)
    if depth:
        fail("an if block is not closed")
    return out


def port_names(text, variables):
    names = []
    for word in re.findall(r"\[get_ports \{([^}]*)\}\]|\[get_ports (\S+?)\]|\$(\w+)", text):
        if word[0] or word[1]:
            names.extend((word[0] or word[1]).split())
        elif word[2] in variables:
            names.extend(variables[word[2]])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals, args.mode)
    with open(args.sdc) as handle:
        lines = unwrap(handle.read().splitlines())

    # CLOCKS AND PORT GROUPS
    clock_ports = set()
    variables = {}
    for line in lines:
        match = re.match(r"\s*create_clock .*\[get_ports (\S+?)\]", line)
        if match:
            clock_ports.add(match.group(1))
        match = re.match(r"\s*set (\w+) \[get_ports \{([^}]*)\}\]", line)
        if match:
            variables[match.group(1)] = match.group(2).split()

    # PORT DELAYS
    # Budgets that count from the mean arrival at the registers move to the
    # clock pin. One number must hold at every corner, so an input takes the
    # narrowest window that the block accepts and an output the widest window
    # in which it may change.
    references = {}
    driven = set()
    out = []
    used_clocks = []
    for number, line in enumerate(lines, 1):
        if line.strip() == "source /opt/signoff/sdc.tcl":
            continue
        match = re.match(r"\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$", line)
        if match:
            references[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-min|-max) (\S+) (.*)$", line)
        if match:
            indent, command, variable, side, value, rest = match.groups()
            if variable not in references:
                fail(f"line {number}: ${variable} is not a clock reference")
            clock = references[variable]
            if clock not in arrivals:
                fail(f"no arrival of {clock} in mode {args.mode}")
            latest = (command == "set_input_delay") == (side == "-min")
            latency = max(arrivals[clock].values()) if latest else min(arrivals[clock].values())
            budget = float(value)
            delay = budget + latency if command == "set_input_delay" else budget - latency
            if clock not in used_clocks:
                used_clocks.append(clock)
            line = f"{indent}{command} -clock {clock} {side} {delay:.3f} {rest}  ;# budget {budget:g} ns from the mean arrival"
        elif "set_driving_cell" in line and set(port_names(line, variables)) & clock_ports:
            out.append("# The clock pins keep sign-off's driving cell, with which the arrivals above")
            out.append("# were measured; the chip's own tree takes its place at the chip.")
            driven.update(set(port_names(line, variables)) & clock_ports)
        for word in REFUSED:
            if word in line and not line.lstrip().startswith("#"):
                fail(f"line {number} still needs the sign-off command's SDC procedures: {line.strip()}")
        out.append(line)
    while out and not out[0].strip():
        out.pop(0)
    if driven != clock_ports:
        fail(f"clock pins without sign-off's driving cell: {' '.join(sorted(clock_ports - driven)) or '-'}")

    # LATENCY TABLE
    header = [
        f"# Generated by flow/views/sdc.py from {args.sdc} and the clock arrivals of",
        f"# {args.database}; do not edit.",
        "#",
        "# CLOCK LATENCY",
        "# Port delays count from the clock edge at the input of the clock pin's",
        "# driving cell. The budgets count from the mean arrival at the block's",
        "# registers, which is taken to be (ns after that edge):",
    ]
    corners = [corner for corner in ("slow", "typ", "fast") if any(corner in arrivals.get(clock, {}) for clock in used_clocks)]
    header.append("#   " + f"{'clock':10s}" + "".join(f"{corner:>8s}" for corner in corners))
    for clock in used_clocks:
        values = "".join(f"{arrivals[clock][corner]:8.3f}" if corner in arrivals[clock] else f"{'':8s}" for corner in corners)
        header.append(f"#   {clock:10s}{values}")
    header.append("# Each delay holds at every corner. An input's -min delay takes the latest")
    header.append("# arrival and its -max delay the earliest, an output's -max delay the latest")
    header.append("# and its -min delay the earliest.")
    header.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(header + out) + "\n")


if __name__ == "__main__":
    main()
