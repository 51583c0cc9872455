#!/usr/bin/env python3
"""Deliberate test fault: a copy of an mvb gate netlist in which the synchronous reset of one flop is cut."""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
STATIC_PORTS = {"scan_mode": False, "scan_en": False}
CONSTANTS = {"1'b0": False, "1'b1": True, "1'h0": False, "1'h1": True}
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: \S+)?)\s*=\s*(\S+(?: \S+)?)\s*;", re.M)


def evaluate(master, inputs):
    """Logic value of a combinational ASAP7 cell."""
    name = master.split("_ASAP7")[0]
    family, digits = re.match(r"([A-Z]+?)(\d*)x", name).groups()
    if family in ("BUF", "HB"):
        return inputs["A"]
    if family == "INV":
        return not inputs["A"]
    if family == "TIEHI":
        return True
    if family == "TIELO":
        return False
    if family in ("AND", "NAND", "OR", "NOR"):
        values = [inputs[letter] for letter in "ABCDE"[:int(digits)]]
        result = all(values) if family in ("AND", "NAND") else any(values)
        return not result if family.startswith("N") else result
    if family in ("XOR", "XNOR"):
        return (inputs["A"] != inputs["B"]) == (family == "XOR")
    if family == "MAJ":
        return sum(inputs[letter] for letter in "ABC") >= 2
    if family in ("AO", "AOI", "OA", "OAI"):
        groups = []
        for letter, size in zip("ABCDE", map(int, digits)):
            pins = [letter] if size == 1 else [f"{letter}{index}" for index in range(1, size + 1)]
            values = [inputs[pin] for pin in pins]
            groups.append(all(values) if family.startswith("AO") else any(values))
        result = any(groups) if family.startswith("AO") else all(groups)
        return not result if family.endswith("I") else result
    raise ValueError(f"no logic function known for {master}")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins, match.span(3))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
        self.aliases = {left: right for left, right in ASSIGN.findall(text)}
        self.reset_values = {}

    def driver(self, net):
        while net not in self.drivers and net in self.aliases:
            net = self.aliases[net]
        return self.drivers.get(net), net

    @staticmethod
    def sequential(master):
        return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or "_ASAP7_" not in master

    def reset_value(self, net):
        """Value of a net that depends on nothing but the reset synchronizers and static pins, once the resets
        are released; None for any other net."""
        if net in self.reset_values:
            return self.reset_values[net]
        self.reset_values[net] = None
        if net in CONSTANTS:
            value = (CONSTANTS[net], False)
        elif net in STATIC_PORTS:
            value = (STATIC_PORTS[net], False)
        else:
            value = None
            name, root = self.driver(net)
            if name is not None:
                master, pins, _ = self.instances[name]
                output = next(pin for pin, pin_net in pins.items() if pin_net == root and pin in OUTPUT_PINS)
                if master.startswith("DFFASR"):
                    # A released synchronizer holds 1.
                    value = (output == "Q", True)
                elif not self.sequential(master):
                    inputs = {}
                    for pin, pin_net in pins.items():
                        if pin not in OUTPUT_PINS:
                            inputs[pin] = self.reset_value(pin_net)
                    if all(inputs.values()):
                        result = evaluate(master, {pin: known[0] for pin, known in inputs.items()})
                        value = (result, any(known[1] for known in inputs.values()))
        self.reset_values[net] = value
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/mvb/synth.v"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--flop", default="u_bist.quiesce", help="register name, as in the RTL hierarchy")
    parser.add_argument("--depth", type=int, default=6)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    netlist = Netlist(arguments.netlist.read_text())
    flops = [name for name, (master, pins, _) in netlist.instances.items()
             if "D" in pins and master.startswith(("DFF", "SDF"))
             and name.lstrip("\\").split("$")[0].strip() == arguments.flop]
    if len(flops) != 1:
        sys.exit(f"cut_reset: found {len(flops)} flops named {arguments.flop}")
    flop = flops[0]

    # The reset is cut where it first enters the flop's data cone, going back from D.
    frontier = [netlist.instances[flop][1]["D"]]
    visited = set()
    cuts = []
    for _ in range(arguments.depth):
        following = []
        for net in frontier:
            name, _ = netlist.driver(net)
            if name is None or name in visited:
                continue
            visited.add(name)
            master, pins, _ = netlist.instances[name]
            if netlist.sequential(master):
                continue
            for pin, pin_net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                known = netlist.reset_value(pin_net)
                if known and known[1]:
                    cuts.append((name, pin, pin_net, known[0]))
                else:
                    following.append(pin_net)
        if cuts:
            break
        frontier = following
    if not cuts:
        sys.exit(f"cut_reset: no reset net within {arguments.depth} gates of {flop}")

    # Each cut pin is tied to the value it has once the reset is released.
    text = netlist.text
    for name, pin, net, value in sorted(cuts, key=lambda cut: netlist.instances[cut[0]][2], reverse=True):
        start, end = netlist.instances[name][2]
        body = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b{int(value)})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
        print(f"cut_reset: {flop.strip()}: {netlist.instances[name][0]} {name} pin {pin} ({net}) tied to {int(value)}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(f"// deliberate test fault: the reset of {arguments.flop} is cut\n" + text)


if __name__ == "__main__":
    main()
