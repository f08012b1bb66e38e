#!/usr/bin/env python3
"""Four-state reset check of a jalousie netlist in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "tests/reset/reset_xcheck_tb.sv"
DEFAULT_BUILD = PROJECT / "build/checks/reset"
TIME_LIMIT = 300

# The kit's flop models have no delay, so a flop behind a clock gate or a
# clock buffer sees its clock a few delta cycles late and can take the new Q
# of its neighbour. We run on a copy whose flop outputs switch 100 ps after
# the edge, so that every flop samples before any Q moves.
Q_DELAY_NS = 0.1


def fail(message):
    print(f"RESET XCHECK FAIL: {message}")
    sys.exit(1)


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", "libs.ref", *parts)
    if not path.exists():
        fail(f"{path} is missing")
    return path


def delayed_cell_models(build):
    """Writes a copy of the kit's cell models with a delay on every flop output."""
    text = kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v").read_text()
    flops = 0

    def delay_outputs(match):
        nonlocal flops
        body, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({Q_DELAY_NS}) (\1, ", match.group(0))
        if count == 0:
            fail(f"no output buffer found in the model of {match.group(1)}")
        flops += 1
        return body

    text = re.sub(r"module (sg13g2_s?df\w+).*?endmodule", delay_outputs, text, flags=re.S)
    if flops == 0:
        fail("no flop model found in sg13g2_stdcell.v")
    path = build / "sg13g2_stdcell_delayed.v"
    path.write_text(text)
    return [path, kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v")]


def sram_models(netlist_text):
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, flags=re.M)))
    if not masters:
        return []
    models = [kit_path("sg13g2_sram", "verilog", f"{master}.v") for master in masters]
    # Both cores start with every word and the read register unknown, which
    # is the state the check wants.
    models.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    models.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return models


def tool(name):
    path = shutil.which(name)
    if not path:
        fail(f"{name} is not on PATH")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="synthesized or final Verilog netlist of jalousie")
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD, help="folder for the models, simulation and log")
    parser.add_argument("--period-ns", type=float, default=7.27)
    args = parser.parse_args()

    iverilog = tool("iverilog")
    vvp = tool("vvp")
    if not args.netlist.is_file():
        fail(f"netlist {args.netlist} is missing")
    if not TESTBENCH.is_file():
        fail(f"testbench {TESTBENCH} is missing")
    netlist_text = args.netlist.read_text()
    if not re.search(r"^\s*module\s+jalousie\s*\(", netlist_text, flags=re.M):
        fail(f"{args.netlist} has no module jalousie")
    args.build.mkdir(parents=True, exist_ok=True)
    print(f"Reset check of {args.netlist}")

    # Compile
    started = time.monotonic()
    sources = [TESTBENCH, args.netlist] + delayed_cell_models(args.build) + sram_models(netlist_text)
    image = args.build / "reset_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image)] + [str(s) for s in sources]
    compiled = subprocess.run(command, capture_output=True, text=True)
    compile_log = args.build / "compile.log"
    compile_log.write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    # The kit's specify blocks draw many "sorry" notes from Icarus, which we
    # keep in the log only.
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry: ifnone" not in line]
    if compiled.returncode != 0 or not image.is_file():
        print("\n".join(messages[-20:]))
        fail(f"iverilog stopped with exit code {compiled.returncode}, see {compile_log}")

    # Simulate
    run_log = args.build / "run.log"
    try:
        run = subprocess.run([vvp, "-n", str(image), f"+period_ns={args.period_ns}"],
                             capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {TIME_LIMIT} s")
    output = run.stdout + run.stderr
    run_log.write_text(output)
    seconds = time.monotonic() - started
    for line in output.splitlines():
        if line.startswith(("ERROR", "before reset", "SUMMARY")):
            print(f"  {line}")

    summary = re.search(r"^SUMMARY cycles (\d+) unknown (\d+) beats_out (\d+) mismatches (\d+) errors (\d+)$",
                        output, flags=re.M)
    passed = re.search(r"^RESET XCHECK PASS$", output, flags=re.M)
    if run.returncode != 0 or not summary:
        fail(f"simulation ended without a verdict (exit code {run.returncode}), see {run_log}")
    cycles, unknown, beats, mismatches, errors = (int(value) for value in summary.groups())
    if not passed or errors:
        fail(f"{unknown} of {cycles} cycles with an unknown control output, {mismatches} output beats changed, "
             f"{errors} errors in all, see {run_log}")
    print(f"RESET XCHECK PASS: {cycles} cycles checked from the second reset edge, no control output unknown, "
          f"{beats} beats out as they went in, {seconds:.0f} s")


if __name__ == "__main__":
    main()
