#!/usr/bin/env python3
"""Shift a random stream through every scan chain of the final mvb netlist in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_MODELS = [
    PLATFORM / "verilog/stdcell" / name
    for name in (
        "asap7sc7p5t_AO_RVT_TT_201020.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v",
        "asap7sc7p5t_SEQ_RVT_TT_220101.v",
        "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    )
]
PERIOD_NS = 10
EXTRA_CYCLES = 64


def fail(message):
    print(f"FAIL scan_shift_sim: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(words[0])
        else:
            raise ValueError(f"{path}: flop listed before any chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def top_ports(netlist_text):
    """Directions and widths of the ports of module mvb."""
    body = re.search(r"\bmodule\s+mvb\b.*?;(.*?)\bendmodule\b", netlist_text, re.S)
    if not body:
        raise ValueError("the netlist has no module mvb")
    ports = {}
    for direction, msb, name in re.findall(r"\b(input|output)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*;", body.group(1)):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    return ports


def testbench(ports, cycles, seed):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  mvb dut ({', '.join(connections)});",
        "  integer cycle;",
        "  integer log;",
        f"  integer seed = {seed};",
        "  initial begin",
        f"    log = $fopen(\"shift.log\", \"w\");",
    ]
    # Functional inputs rest at zero, the resets stay released and the block is in shift mode.
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        value = 1 if name in ("rst_n", "csr_rst_n", "scan_mode", "scan_en") else 0
        lines.append(f"    {name} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{PERIOD_NS // 2 - 1};",
        "      $fdisplay(log, \"%0d %b %b\", cycle, scan_in, scan_out);",
        "      #1 clk = 1; csr_clk = 1;",
        f"      #{PERIOD_NS // 2 - 1};",
        "      scan_in = $random(seed);",
        "      #1 clk = 0; csr_clk = 0;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/mvb/final.v"))
    parser.add_argument("--chains", type=Path, default=Path("build/mvb/scan_chains.txt"))
    parser.add_argument("--sram-model", type=Path, default=Path("tb/fakeram_256x128.sv"))
    parser.add_argument("--work", type=Path, default=Path("build/mvb/scratch/backend/scan_sim"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        netlist_text = arguments.netlist.read_text()
        ports = top_ports(netlist_text)
    except (OSError, ValueError) as error:
        fail(f"cannot run: {error}")
    if sorted(chains) != list(range(17)):
        fail(f"cannot run: expected chains 0 to 16, found {sorted(chains)}")
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk", "csr_clk"):
        if name not in ports:
            fail(f"cannot run: the netlist has no port {name}")

    # vvp runs inside the work folder, so every path into it must be absolute.
    arguments.work = arguments.work.resolve()

    # The kit ships behavioural models for RVT only. The flavours share their function, so every cell is
    # pointed at its RVT twin.
    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.work / "netlist.v"
    netlist.write_text(re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", netlist_text))

    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + EXTRA_CYCLES
    bench = arguments.work / "scan_shift_tb.v"
    bench.write_text(testbench(ports, cycles, arguments.seed))

    command = ["iverilog", "-g2012", "-o", str(arguments.work / "scan_shift.vvp"), "-s", "scan_shift_tb",
               str(bench), str(netlist), str(arguments.sram_model), *map(str, CELL_MODELS)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        fail(f"cannot run: iverilog failed\n{compiled.stderr[-3000:]}")
    try:
        simulated = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=arguments.work, capture_output=True,
                                   text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("cannot run: the simulation timed out")
    if simulated.returncode != 0:
        fail(f"cannot run: vvp failed\n{simulated.stderr[-3000:]}")

    samples = {}
    for line in (arguments.work / "shift.log").read_text().splitlines():
        cycle, scan_in, scan_out = line.split()
        # Verilog prints bit 16 first.
        samples[int(cycle)] = (scan_in[::-1], scan_out[::-1])
    if len(samples) != cycles:
        fail(f"cannot run: the simulation logged {len(samples)} of {cycles} cycles")

    # The value under scan_in at cycle k reaches scan_out at cycle k + length, inverted once per flop.
    broken = []
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        inverting = length % 2 == 1
        mismatches = 0
        for cycle in range(length, cycles):
            sent = samples[cycle - length][0][index]
            seen = samples[cycle][1][index]
            expected = {"0": "1", "1": "0"}[sent] if inverting else sent
            if seen != expected:
                mismatches += 1
        checked = cycles - length
        state = "ok" if mismatches == 0 else f"{mismatches} of {checked} bits wrong"
        print(f"scan_shift_sim: chain {index:2d} on {chain['clock']:7s} {length:5d} flops, "
              f"{'inverting' if inverting else 'non-inverting'}, {state}")
        if mismatches:
            broken.append(index)

    if broken:
        fail(f"chains {' '.join(map(str, broken))} do not shift their stream through")
    print(f"PASS scan_shift_sim: all 17 chains shift through, {sum(c['length'] for c in chains.values())} flops "
          f"over {cycles} cycles")


if __name__ == "__main__":
    main()
