#!/usr/bin/env python3
"""Compare a written SDC with the constraints it stands for, as OpenSTA reads both."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")

CLOCK_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_propagated_clock", "set_clock_transition", "set_clock_groups", "set_clock_sense",
    "set_ideal_latency", "set_clock_gating_check",
}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
EXCEPTION_COMMANDS = {
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_case_analysis", "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc",
}
IGNORED_COMMANDS = {"current_design"}

# Options of the writer's commands that take a value which is not a number
VALUE_OPTIONS = {
    "-name", "-waveform", "-clock", "-reference_pin", "-from", "-to", "-through",
    "-rise_from", "-rise_to", "-fall_from", "-fall_to", "-rise_through", "-fall_through",
    "-lib_cell", "-library", "-pin", "-source", "-master_clock", "-edges", "-edge_shift",
    "-group", "-divide_by", "-multiply_by", "-duty_cycle",
}
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
TOLERANCE = 5e-5


def statements(text):
    """Logical lines of an SDC, with continuations joined and comments dropped."""
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def words(line):
    found = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        if line[position] in "[{":
            opening, closing = line[position], "]" if line[position] == "[" else "}"
            depth = 0
            while position < len(line):
                if line[position] == opening:
                    depth += 1
                elif line[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        else:
            while position < len(line) and not line[position].isspace():
                position += 1
        found.append(line[start:position])
    return found


def value(word):
    """A word as the timer means it: a set of objects, a number or plain text."""
    if word.startswith("[") and word.endswith("]"):
        inner = words(word[1:-1])
        if inner and inner[0] == "list":
            objects = set()
            for item in inner[1:]:
                part = value(item)
                objects |= part if isinstance(part, frozenset) else {part}
            return frozenset(objects)
        if inner and inner[0].startswith("get_"):
            kind = inner[0][4:]
            names = []
            for item in inner[1:]:
                if item.startswith("-"):
                    continue
                names += (item[1:-1] if item.startswith("{") else item).split()
            return frozenset(f"{kind}:{name}" for name in names)
        return word
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].strip()
    if NUMBER.match(word):
        return float(word)
    return word


def parse(line):
    tokens = words(line)
    command, rest = tokens[0], tokens[1:]
    options = {}
    positional = []
    index = 0
    while index < len(rest):
        token = rest[index]
        if token.startswith("-") and not NUMBER.match(token):
            following = rest[index + 1] if index + 1 < len(rest) else None
            takes = token in VALUE_OPTIONS or (following is not None and NUMBER.match(following))
            if takes and following is not None and not (following.startswith("-") and not NUMBER.match(following)):
                options[token] = value(following)
                index += 2
                continue
            options[token] = True
        else:
            positional.append(value(token))
        index += 1
    return command, options, positional


def show(item):
    if isinstance(item, frozenset):
        names = sorted(name.split(":", 1)[1] for name in item)
        return names[0] if len(names) == 1 else "{" + " ".join(names[:4]) + (" ..." if len(names) > 4 else "") + "}"
    if isinstance(item, float):
        return f"{item:.4f}"
    return str(item)


def canonical(command, options, positional):
    def form(item):
        if isinstance(item, frozenset):
            return "{" + " ".join(sorted(item)) + "}"
        if isinstance(item, float):
            return f"{item:.4f}"
        return str(item)
    parts = [command] + [f"{key} {form(options[key])}" if options[key] is not True else key for key in sorted(options)]
    return " ".join(parts + [form(item) for item in positional])


def port_delays(command, options, positional):
    """Entries by (direction, port, clock, clock edge, min or max, data edge): (delay, reference pin, flags)."""
    delay = next((item for item in positional if isinstance(item, float)), None)
    ports = frozenset().union(*[item for item in positional if isinstance(item, frozenset)])
    clock = show(options.get("-clock", "none"))
    edge = "fall" if "-clock_fall" in options else "rise"
    sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
    transitions = [name for name in ("rise", "fall") if f"-{name}" in options] or ["rise", "fall"]
    reference = show(options["-reference_pin"]) if "-reference_pin" in options else ""
    flags = tuple(sorted(key for key in options if key in ("-network_delay_included", "-source_latency_included")))
    for port in ports:
        for side in sides:
            for transition in transitions:
                key = (command.split("_")[1], port.split(":", 1)[1], clock, edge, side, transition)
                yield key, (delay, reference, flags)


def read_dump(path):
    groups = {"clocks": Counter(), "exceptions": Counter(), "environment": Counter()}
    delays = defaultdict(list)
    clock_names = set()
    with open(path) as handle:
        for line in statements(handle.read()):
            command, options, positional = parse(line)
            if command in IGNORED_COMMANDS:
                continue
            if command in DELAY_COMMANDS:
                for key, entry in port_delays(command, options, positional):
                    delays[key].append(entry)
                continue
            if command == "create_clock":
                clock_names.add(show(options.get("-name", "")))
            group = "clocks" if command in CLOCK_COMMANDS else "exceptions" if command in EXCEPTION_COMMANDS else "environment"
            groups[group][canonical(command, options, positional)] += 1
    return groups, delays, clock_names


def same_delays(first, second):
    if len(first) != len(second):
        return False
    for (delay_a, pin_a, flags_a), (delay_b, pin_b, flags_b) in zip(sorted(first, key=str), sorted(second, key=str)):
        if pin_a != pin_b or flags_a != flags_b:
            return False
        if (delay_a is None) != (delay_b is None):
            return False
        if delay_a is not None and abs(delay_a - delay_b) > TOLERANCE:
            return False
    return True


def describe(entries):
    if not entries:
        return "none"
    return ", ".join(f"{show(delay)}" + (f" from {pin}" if pin else "") + "".join(f" {flag}" for flag in flags)
                     for delay, pin, flags in sorted(entries, key=str))


def run_sessions(args, jobs):
    running = []
    for sdc, dump, log in jobs:
        environment = dict(os.environ)
        environment.pop("HANDOFF_DEF", None)
        environment.update(HANDOFF_NETLIST=args.netlist, HANDOFF_TOP=args.top,
                           HANDOFF_SDC=sdc, HANDOFF_SDC_OUT=dump)
        if os.path.exists(dump):
            os.remove(dump)
        handle = open(log, "w")
        command = args.sta.split() + ["-no_init", "-no_splash", "-exit", SESSION]
        running.append((subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT), handle, dump, log))
    failed = []
    for process, handle, dump, log in running:
        code = process.wait()
        handle.close()
        with open(log) as text:
            errors = [line.rstrip() for line in text if line.startswith("Error")]
        if code or errors or not os.path.exists(dump) or not os.path.getsize(dump):
            failed.append(f"{log}: exit {code}" + ("; " + errors[0] if errors else "") +
                          ("" if os.path.exists(dump) else "; nothing written"))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the mode's constraints as sign-off reads them")
    parser.add_argument("written", help="the SDC written for the chip")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    needed = ["HANDOFF_CORNERS"]
    needed += [f"{prefix}_{corner}" for corner in os.environ.get("HANDOFF_CORNERS", "").split()
               for prefix in ("HANDOFF_LIBS", "HANDOFF_SPEF")]
    missing = [name for name in needed if not os.environ.get(name)]
    files = [args.reference, args.written, args.netlist]
    files += [path for corner in os.environ.get("HANDOFF_CORNERS", "").split()
              for path in os.environ.get(f"HANDOFF_LIBS_{corner}", "").split() + [os.environ.get(f"HANDOFF_SPEF_{corner}", "")]]
    missing += [path for path in files if path and not os.path.isfile(path)]
    if missing:
        print("compare_sdc: FAIL: missing " + ", ".join(missing))
        return 2

    os.makedirs(args.work, exist_ok=True)
    stem = os.path.basename(args.written).split(".")[0]
    jobs = [(args.reference, os.path.join(args.work, f"{stem}.reference.sdc"), os.path.join(args.work, f"{stem}.reference.log")),
            (args.written, os.path.join(args.work, f"{stem}.written.sdc"), os.path.join(args.work, f"{stem}.written.log"))]
    failed = run_sessions(args, jobs)
    if failed:
        for line in failed:
            print(f"compare_sdc: FAIL: session {line}")
        return 2

    reference_groups, reference_delays, reference_clocks = read_dump(jobs[0][1])
    written_groups, written_delays, written_clocks = read_dump(jobs[1][1])
    print(f"compare_sdc: {args.written} against {args.reference}")
    if not reference_clocks:
        print("compare_sdc: FAIL: the constraints define no clock, so there is nothing to compare")
        return 2

    differences = 0
    for group in ("clocks", "exceptions", "environment"):
        only_reference = reference_groups[group] - written_groups[group]
        only_written = written_groups[group] - reference_groups[group]
        count = sum(reference_groups[group].values())
        extra = f" ({', '.join(sorted(reference_clocks))})" if group == "clocks" else ""
        if not only_reference and not only_written:
            print(f"  {group:<12} {count} statements{extra}: equal")
            continue
        print(f"  {group:<12} {count} statements{extra}: "
              f"{sum(only_reference.values())} only in the constraints, {sum(only_written.values())} only in the written SDC")
        for line in sorted(only_reference):
            print(f"    constraints only: {line}")
        for line in sorted(only_written):
            print(f"    written only:     {line}")
        differences += sum(only_reference.values()) + sum(only_written.values())

    keys = sorted(set(reference_delays) | set(written_delays))
    changed = defaultdict(list)
    for key in keys:
        if not same_delays(reference_delays.get(key, []), written_delays.get(key, [])):
            changed[key[:5]].append(key)
    ports = len({key[1] for key in reference_delays})
    if not changed:
        print(f"  {'port delays':<12} {len(reference_delays)} delays on {ports} ports: equal")
    else:
        print(f"  {'port delays':<12} {len(reference_delays)} delays on {ports} ports: {len(changed)} differ")
        for group, members in changed.items():
            direction, port, clock, edge, side = group
            what = f"{direction} delay -{side} of {port} on {clock}" + (" falling" if edge == "fall" else "")
            if len(members) == 1:
                what += f", {members[0][5]} only"
            print(f"    {what}: constraints {describe(reference_delays.get(members[0], []))}, "
                  f"written {describe(written_delays.get(members[0], []))}")
        differences += len(changed)

    if differences:
        print(f"compare_sdc: FAIL: {differences} difference{'s' if differences > 1 else ''}")
        return 1
    print("compare_sdc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
