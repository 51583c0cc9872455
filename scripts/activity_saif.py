#!/usr/bin/env python3
"""Write the sign-off activity of the final netlist over the virus window as a SAIF 2.0 file."""

import argparse
import gzip
import os
import re
import sys
import time

SETTING = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    r"set name [string map {\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]
TERMINAL = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?$")
WORD = re.compile(r"[A-Za-z0-9_]")
BARE = re.compile(r"[A-Za-z0-9_$.]")


class ActivityError(Exception):
    pass


def window_ns(run_log):
    figures = {}
    with open(run_log) as log:
        for line in log:
            match = re.match(r"^FIGURE (virus_start_ns|virus_end_ns) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise ActivityError(f"{run_log} has no virus_start_ns and virus_end_ns figures")
    return figures["virus_start_ns"], figures["virus_end_ns"]


# OpenSTA read_saif looks instances up by the name as written, escapes and all, and only its bracket
# escapes match the netlist. So by default . and $ are left bare, which its scanner takes inside a name.
def saif_name(name, strict=False):
    bare = WORD if strict else BARE
    return "".join(char if bare.match(char) else "\\" + char for char in name)


def terminal_name(name):
    match = TERMINAL.match(name)
    if not match:
        return None
    return saif_name(match.group(1)) + saif_name(match.group(2) or "")


def durations(rate, duty, duration):
    toggles = round(rate * duration * 1e-9)
    high = round(duty * duration)
    return f"(T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles})"


def parse(line, number, path):
    match = SETTING.match(line)
    if not match:
        raise ActivityError(f"{path}:{number}: cannot parse: {line[:120]}")
    name = re.sub(r"\\(.)", r"\1", match.group(1))
    try:
        rate, duty = float(match.group(2)), float(match.group(3))
    except ValueError:
        raise ActivityError(f"{path}:{number}: rate or duty is not a number: {line[:120]}")
    if rate < 0 or not 0 <= duty <= 1:
        raise ActivityError(f"{path}:{number}: rate {rate:g} or duty {duty:g} out of range")
    return name, rate, duty


def convert(activity, run_log, out, design, pin_group, strict):
    start, end = window_ns(run_log)
    duration = round(end - start)
    # TIMESCALE is 1 ns, so a window that is not a whole number of ns would skew every T0 and T1.
    if duration <= 0 or abs(end - start - duration) > 1e-6:
        raise ActivityError(f"virus window {start:.3f} to {end:.3f} ns is not a whole number of ns")

    ports = []
    done = set()
    counts = {"ports": 0, "pins": 0, "instances": 0}
    stamp = time.strftime("%a %b %d %H:%M:%S %Y", time.gmtime(os.stat(activity).st_mtime))

    # No name and no time in the gzip header, as gzip -n, so a rerun gives the same bytes.
    with open(activity) as source, open(out, "wb") as target, \
            gzip.GzipFile(filename="", mode="wb", fileobj=target, mtime=0) as raw:
        saif = TextSink(raw)
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        saif.write(f'(DESIGN "{design}")\n(DATE "{stamp}")\n(VENDOR "Adzebill-MVB")\n')
        saif.write('(PROGRAM_NAME "activity_saif.py")\n(VERSION "1.0")\n(DIVIDER / )\n(TIMESCALE 1 ns)\n')
        saif.write(f"(DURATION {duration})\n(INSTANCE {saif_name(design)}\n")

        instance = None
        pins = []
        tail = []

        def flush():
            if instance is None:
                return
            if instance in done:
                raise ActivityError(f"{activity}: pins of {instance} are not together")
            done.add(instance)
            counts["instances"] += 1
            saif.write(f"  (INSTANCE {saif_name(instance, strict)}\n    ({pin_group}\n")
            for pin, rate, duty in pins:
                saif.write(f"      ({pin} {durations(rate, duty, duration)})\n")
            saif.write("    )\n  )\n")

        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if tail or line.startswith("foreach "):
                tail.append(line.strip())
                continue
            name, rate, duty = parse(line, number, activity)

            # top ports hold no dot, instance pins end in one
            if "." not in name:
                port = terminal_name(name)
                if not port:
                    raise ActivityError(f"{activity}:{number}: not a port name: {name}")
                ports.append((port, rate, duty))
                continue
            owner, pin = name.rsplit(".", 1)
            pin = terminal_name(pin)
            if not pin or not owner:
                raise ActivityError(f"{activity}:{number}: not an INSTANCE.PIN name: {name}")
            if owner != instance:
                flush()
                instance, pins = owner, []
            pins.append((pin, rate, duty))
            counts["pins"] += 1
        flush()

        # Top ports go in as nets, which is how read_saif annotates a port of the scope instance.
        saif.write("  (NET\n")
        for port, rate, duty in ports:
            saif.write(f"    ({port} {durations(rate, duty, duration)})\n")
        saif.write("  )\n)\n)\n")
        counts["ports"] = len(ports)
        saif.close()

    if tail != TAIL:
        raise ActivityError(f"{activity}: the closing foreach block is not the one expected")
    return start, end, duration, counts


class TextSink:
    """Buffered text writes into the gzip stream."""

    def __init__(self, raw):
        self.raw = raw
        self.parts = []
        self.size = 0

    def write(self, text):
        self.parts.append(text)
        self.size += len(text)
        if self.size > 1 << 20:
            self.close()

    def close(self):
        self.raw.write("".join(self.parts).encode())
        self.parts, self.size = [], 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off run")
    parser.add_argument("--run-log", required=True, help="activity/run.log with the virus window figures")
    parser.add_argument("--design", default="mvb")
    parser.add_argument("--out", required=True, help="SAIF, gzip compressed")
    # OpenSTA read_saif takes activity from NET entries only and skips PORT, so the pins of a cell are
    # written as the nets of its scope, the way a gate-level simulation dumps them.
    parser.add_argument("--pin-group", choices=("NET", "PORT"), default="NET",
                        help="group that holds the pins of each netlist instance")
    parser.add_argument("--strict-names", action="store_true",
                        help="escape . and $ in instance names too")
    args = parser.parse_args()

    partial = args.out + ".new"
    try:
        start, end, duration, counts = convert(args.activity, args.run_log, partial, args.design,
                                               args.pin_group, args.strict_names)
    except ActivityError as error:
        if os.path.exists(partial):
            os.remove(partial)
        sys.exit(f"activity_saif: {error}")
    os.replace(partial, args.out)
    print(f"activity_saif: window {start:.3f} to {end:.3f} ns, DURATION {duration} ns, "
          f"{counts['ports']} ports, {counts['pins']} pins of {counts['instances']} instances in {args.out}")


if __name__ == "__main__":
    main()
