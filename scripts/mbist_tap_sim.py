#!/usr/bin/env python3
"""MBIST through the TAP on a gate-level netlist, in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_sim import map_netlist, write_netlist

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/mbist_tap/hjp_mbist_tap_tb.sv"

# Behaviour of the kit's sequential cells, by family. Verilator reads no UDP
# tables, so these replace the kit's SEQ file. A flop behind a latch that opens
# on its own edge would see the latch's new value here; the only such latches
# are scan lockups, whose outputs reach scan inputs alone, and scan is off.
SEQUENTIAL = {
    r"DFFHQNx\d+": ("QN, D, CLK", "output logic QN; input D, CLK;",
                    "always_ff @(posedge CLK) QN <= ~D;"),
    r"DFFLQNx\d+": ("QN, D, CLK", "output logic QN; input D, CLK;",
                    "always_ff @(negedge CLK) QN <= ~D;"),
    r"DFFHQx\d+": ("Q, D, CLK", "output logic Q; input D, CLK;",
                   "always_ff @(posedge CLK) Q <= D;"),
    r"DFFLQx\d+": ("Q, D, CLK", "output logic Q; input D, CLK;",
                   "always_ff @(negedge CLK) Q <= D;"),
    r"DFFASRHQNx\d+": ("QN, D, RESETN, SETN, CLK", "output logic QN; input D, RESETN, SETN, CLK;",
                       "always_ff @(posedge CLK or negedge RESETN or negedge SETN)\n"
                       "    if (!SETN) QN <= 1'b0;\n"
                       "    else if (!RESETN) QN <= 1'b1;\n"
                       "    else QN <= ~D;"),
    r"SDFHx\d+": ("QN, D, SE, SI, CLK", "output logic QN; input D, SE, SI, CLK;",
                  "always_ff @(posedge CLK) QN <= ~(SE ? SI : D);"),
    r"SDFLx\d+": ("QN, D, SE, SI, CLK", "output logic QN; input D, SE, SI, CLK;",
                  "always_ff @(negedge CLK) QN <= ~(SE ? SI : D);"),
    r"DHLx\d+": ("Q, D, CLK", "output logic Q; input D, CLK;",
                 "always_latch if (CLK) Q = D;"),
    r"DLLx\d+": ("Q, D, CLK", "output logic Q; input D, CLK;",
                 "always_latch if (!CLK) Q = D;"),
    r"ICGx\w+": ("GCLK, ENA, SE, CLK", "output GCLK; input ENA, SE, CLK; logic enabled;",
                 "always_latch if (!CLK) enabled = ENA | SE;\n  assign GCLK = CLK & enabled;"),
}


def prepare_models(cells, build):
    """Combinational kit models without their UDP tables, and behavioural sequential cells."""
    models = []
    sequential = []
    for source in sorted(cells.glob("*.v")):
        if source.name == "dff.v":
            continue
        text = source.read_text()
        if "_SEQ_" in source.name:
            sequential += re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, re.M)
            continue
        text = re.sub(r"^primitive .*?^endprimitive\n", "", text, flags=re.M | re.S)
        target = build / source.name
        target.write_text(text)
        models.append(target)

    lines = ["// Sequential cells for Verilator", ""]
    for cell in sequential:
        family = next((key for key in SEQUENTIAL if re.fullmatch(key, cell)), None)
        if family is None:
            sys.exit(f"no behavioural model for the kit's cell {cell}")
        ports, declarations, body = SEQUENTIAL[family]
        lines += [f"module {cell}_ASAP7_75t_R ({ports});", f"  {declarations}", f"  {body}", "endmodule", ""]
    target = build / "sequential_cells.v"
    target.write_text("\n".join(lines))
    models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
    parser.add_argument("--macros", default=str(ROOT / "models"), help="folder of the macro models")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[],
                        help="passed to the simulation, e.g. --plusarg=+mbist_fault=fakeram_256x64")
    arguments = parser.parse_args()

    started = time.monotonic()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    netlist = Path(arguments.netlist).resolve()
    if netlist.suffix == ".odb":
        netlist = write_netlist(netlist, build)
    models = prepare_models(Path(arguments.cells), build)
    mapped, _ = map_netlist(netlist, build)
    macros = sorted(Path(arguments.macros).glob("*.sv"))

    # Build
    objects = build / "obj"
    compile_command = [
        "verilator", "--binary", "--timing", "-j", str(arguments.threads), "--threads", str(arguments.threads),
        "--top-module", "hjp_mbist_tap_tb", "--Mdir", str(objects), "-o", "mbist_tap",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
        "-CFLAGS", "-O1",
        str(TESTBENCH), str(mapped)] + [str(path) for path in models + macros]
    with open(build / "compile.log", "w") as log:
        compiled = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, TMPDIR="/tmp"))
    built = time.monotonic()
    if compiled.returncode:
        print("\n".join((build / "compile.log").read_text().splitlines()[-20:]))
        sys.exit("verilator failed")

    # Run from a random start
    run_command = [str(objects / "mbist_tap"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    run_command += arguments.plusarg
    run = subprocess.run(run_command, capture_output=True, text=True, timeout=1800)
    (build / "run.log").write_text(run.stdout + run.stderr)

    for line in run.stdout.splitlines():
        if line.startswith(("MBIST", "mbist cycles")):
            print(line)
    print(f"build {built - started:.0f} s, run {time.monotonic() - built:.0f} s")

    passed = run.returncode == 0 and any(line == "MBIST TAP PASS" for line in run.stdout.splitlines())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
