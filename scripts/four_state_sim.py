#!/usr/bin/env python3
"""Reset an mvb gate netlist from an all-X start in Icarus Verilog and look for X or Z on its handshake outputs."""

import argparse
import os
import re
import subprocess
import sys
import time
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
PORTS = ("clk", "rst_n", "csr_clk", "csr_rst_n", "fetch_req_ready", "fetch_rsp_valid", "mw_ready", "hub_req_valid",
         "hub_req_write", "hub_rsp_ready", "csr_ack", "scan_mode", "scan_en", "scan_in")


def fail(message):
    print(f"FAIL four_state_sim: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/mvb/synth.v"))
    parser.add_argument("--bench", type=Path, default=Path("tb/mvb_four_state_tb.sv"))
    parser.add_argument("--sram-model", type=Path, default=Path("tb/fakeram_256x128.sv"))
    parser.add_argument("--work", type=Path, default=Path("build/mvb/scratch/checks/four_state"))
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--reset-ns", type=float, default=25.0)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        netlist_text = arguments.netlist.read_text()
        for path in [arguments.bench, arguments.sram_model, *CELL_MODELS]:
            if not path.is_file():
                raise OSError(f"{path} does not exist")
    except OSError as error:
        fail(f"cannot run: {error}")
    header = re.search(r"\bmodule\s+mvb\s*\((.*?)\)\s*;", netlist_text, re.S)
    if not header:
        fail(f"cannot run: {arguments.netlist} has no module mvb")
    missing = [name for name in PORTS if not re.search(rf"\b{name}\b", header.group(1))]
    if missing:
        fail(f"cannot run: module mvb has no port {' '.join(missing)}")

    # vvp runs inside the work folder, so every path into it must be absolute.
    arguments.work = arguments.work.resolve()

    # The kit ships behavioural models for RVT only. The flavours share their function, so every cell is
    # pointed at its RVT twin.
    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.work / "netlist.v"
    netlist.write_text(re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", netlist_text))

    # compile
    started = time.monotonic()
    image = arguments.work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "mvb_four_state_tb",
               str(arguments.bench), str(netlist), str(arguments.sram_model), *map(str, CELL_MODELS)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        # The kit's models draw a few harmless complaints about their specify blocks.
        errors = [line for line in compiled.stderr.splitlines() if "ifnone with an edge-sensitive path" not in line]
        fail("cannot run: iverilog failed\n" + "\n".join(errors[-30:]))
    compile_seconds = time.monotonic() - started

    # simulate
    started = time.monotonic()
    try:
        simulated = subprocess.run(["vvp", "-n", str(image), f"+cycles={arguments.cycles}",
                                    f"+reset_ns={arguments.reset_ns}"],
                                   cwd=arguments.work, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"cannot run: the simulation took more than {arguments.timeout} s")
    simulate_seconds = time.monotonic() - started
    (arguments.work / "four_state.log").write_text(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0:
        fail(f"cannot run: vvp failed\n{simulated.stderr[-3000:]}")

    lines = simulated.stdout.splitlines()
    for line in lines:
        if line.startswith("four_state:"):
            print(line)
    print(f"four_state_sim: {arguments.netlist}, compiled in {compile_seconds:.0f} s, "
          f"simulated in {simulate_seconds:.0f} s")

    verdicts = [line for line in lines if line.startswith("FOUR_STATE ")]
    if len(verdicts) != 1:
        fail("cannot run: the bench printed no verdict")
    verdict = verdicts[0].split(maxsplit=2)
    unknown = sorted({match.group(1) for line in lines for match in [re.match(r"four_state: (\S+) is [xz]", line)]
                      if match})
    if verdict[1] != "PASS":
        fail(f"{verdict[2]}, on {' '.join(unknown) or 'no output named'}")
    print(f"PASS four_state_sim: no handshake output is X or Z after reset, {verdict[2]}")


if __name__ == "__main__":
    main()
