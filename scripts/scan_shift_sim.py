#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist against its chain file."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Masters that carry no logic and have no signal pins
PHYSICAL_TYPES = "CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST"

# Flops and latches switch this long after their clock, so that a flop whose
# clock comes a few delta cycles later through zero-delay buffers and gates
# cannot take its neighbour's new value
SEQUENTIAL_DELAY_NS = 0.02

# Every element of every chain is compared in this many of the last cycles
SNAPSHOTS = 32


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, name, domain, kind, parity = line.split()
        chains.setdefault(int(chain), []).append(
            {"position": int(position), "name": name, "domain": domain, "kind": kind, "parity": int(parity)})
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains must be numbered from 0 without gaps")
    for chain, elements in chains.items():
        if [element["position"] for element in elements] != list(range(len(elements))):
            sys.exit(f"{path}: chain {chain} has positions out of order")
    return chains


def write_netlist(database, build):
    """Netlist of a database without its physical-only cells (fill, taps, decaps)."""
    netlist = build / "netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text(
        f"read_db {database}\n"
        "set physical {}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  set master [$inst getMaster]\n"
        f"  if {{[$master getType] in {{{PHYSICAL_TYPES}}}}} {{\n"
        "    lappend physical [$master getName]\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells [lsort -unique $physical] {netlist}\n")
    subprocess.run(["openroad", "-exit", "-no_init", str(script)], check=True, stdout=subprocess.DEVNULL)
    return netlist


def prepare_models(cells, build):
    """Cell models of the kit, one flavour for all, with a clock-to-output delay on sequential cells."""
    models = []
    for source in sorted(cells.glob("*.v")):
        # dff.v repeats the SEQ file's flops for Verilator
        if source.name == "dff.v":
            continue
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({SEQUENTIAL_DELAY_NS}) (\2,", text, flags=re.M)
            # Gates that only form timing-check conditions, which Icarus ignores
            text = re.sub(r"(// Additional timing gates\n).*?(\n\s*specify)", r"\1\2", text, flags=re.S)
        target = build / source.name
        target.write_text(text)
        models.append(target)
    return models


def map_netlist(netlist, build):
    """The RVT models stand in for every threshold flavour."""
    text = Path(netlist).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL|R)\b", r"\1_ASAP7_75t_R", text)
    target = build / "netlist_rvt.v"
    target.write_text(text)
    return target, text


def top_ports(text, top):
    header = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\\\[\]\.]+)\s*;",
                                             header.group(2), re.M):
        ports[name] = (direction, width)
    return ports


def stream(generator, cycles):
    """Runs of 1 to 12 equal bits, different for each chain.

    The stream does not repeat, so it fixes the delay and the place of every element.
    Runs keep the functional logic behind the flops quieter than random bits
    would, which more than halves the run time.
    """
    bits = []
    value = generator.getrandbits(1)
    while len(bits) < cycles:
        bits += [value] * generator.randint(1, 12)
        value ^= 1
    return bits[:cycles]


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def bench(chains, ports, cycles, streams, top):
    count = len(chains)
    lengths = {chain: sum(element["kind"] == "flop" for element in elements) for chain, elements in chains.items()}
    lines = [
        "`timescale 1ns/1ps",
        "module hjp_scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int SNAPSHOTS = {SNAPSHOTS};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CYCLES-1:0] stream [CHAINS];",
        "  int length [CHAINS];",
        "  logic parity [CHAINS];",
        "  int errors = 0;",
        "  int checks = 0;",
        "",
        "  // clk and reg_clk from one 10 ns source",
        "  always #5 clock = ~clock;",
        "",
    ]

    # Ports
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("clk", "reg_clk"):
            value = "clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in ("test_mode", "scan_en", "rst_n", "reg_rst_n", "trst_n"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    for name in ("scan_in", "scan_out"):
        width = re.fullmatch(r"\[(\d+):0\]", ports.get(name, ("", ""))[1] or "")
        if not width or int(width.group(1)) + 1 != count:
            sys.exit(f"the netlist's {name} does not have one bit for each of the {count} chains")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # Streams, lengths and output parities
    lines.append("  initial begin")
    for chain in range(count):
        value = "".join(str(bit) for bit in reversed(streams[chain]))
        lines.append(f"    stream[{chain}] = {cycles}'b{value};")
        lines.append(f"    length[{chain}] = {lengths[chain]};")
        lines.append(f"    parity[{chain}] = 1'b{chains[chain][-1]['parity']};")
    lines += ["  end", ""]

    # Element checks: a flop at index j holds the bit that entered j edges
    # earlier; a lockup latch, open while the clock is low, shows its flop's
    lines += [
        "  task automatic element(input logic value, input int chain, input int position, input int index,",
        "                         input logic inversion, input int edge_count);",
        "    logic expected;",
        "    expected = stream[chain][edge_count - index] ^ inversion;",
        "    checks++;",
        "    if (value !== expected) begin",
        "      errors++;",
        "      if (errors <= 20)",
        "        $display(\"MISMATCH element chain %0d position %0d after edge %0d: %b, expected %b\",",
        "                 chain, position, edge_count, value, expected);",
        "    end",
        "  endtask",
        "",
        "  task automatic snapshot(input int edge_count);",
    ]
    for chain, elements in chains.items():
        index = -1
        for element in elements:
            if element["kind"] == "flop":
                index += 1
                pin = "QN"
            else:
                pin = "Q"
            lines.append(f"    element(dut.{reference(element['name'])}.{pin}, {chain}, {element['position']}, "
                         f"{index}, 1'b{element['parity']}, edge_count);")
    lines += ["  endtask", ""]

    # Shift: scan_in changes in the low phase, edge k falls at 10k + 5 ns, and
    # everything is compared 2 ns into the following low phase
    lines += [
        "  initial begin",
        "    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = stream[chain][edge_count];",
        "      @(posedge clock);",
        "      #7;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (edge_count >= length[chain] - 1) begin",
        "          checks++;",
        "          if (scan_out[chain] !== (stream[chain][edge_count - length[chain] + 1] ^ parity[chain])) begin",
        "            errors++;",
        "            if (errors <= 20)",
        "              $display(\"MISMATCH scan_out[%0d] after edge %0d: %b, expected %b\", chain, edge_count,",
        "                       scan_out[chain], stream[chain][edge_count - length[chain] + 1] ^ parity[chain]);",
        "          end",
        "        end",
        "      end",
        "      if (edge_count >= CYCLES - SNAPSHOTS)",
        "        snapshot(edge_count);",
        "    end",
        "    if (errors == 0)",
        "      $display(\"SCAN SHIFT PASS: %0d checks\", checks);",
        "    else",
        "      $display(\"SCAN SHIFT FAIL: %0d of %0d checks\", errors, checks);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("chains", help="chain file written by the stitching step")
    parser.add_argument("--build", help="work folder (default: scan_shift beside the chain file)")
    parser.add_argument("--cells", default=str(FLOW_HOME / "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
    parser.add_argument("--macros", default=str(ROOT / "models"), help="folder of the macro models")
    parser.add_argument("--top", default="hjp")
    parser.add_argument("--extra", type=int, default=SNAPSHOTS, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.monotonic()
    build = Path(arguments.build or Path(arguments.chains).parent / "scan_shift").resolve()
    build.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)

    netlist = Path(arguments.netlist).resolve()
    if netlist.suffix == ".odb":
        netlist = write_netlist(netlist, build)
    models = prepare_models(Path(arguments.cells), build)
    mapped, text = map_netlist(netlist, build)
    ports = top_ports(text, arguments.top)

    longest = max(sum(element["kind"] == "flop" for element in elements) for elements in chains.values())
    cycles = longest + max(arguments.extra, SNAPSHOTS)
    generator = random.Random(arguments.seed)
    streams = {chain: stream(generator, cycles) for chain in chains}

    testbench = build / "hjp_scan_shift_tb.sv"
    testbench.write_text(bench(chains, ports, cycles, streams, arguments.top))

    macros = sorted(Path(arguments.macros).glob("*.sv"))
    image = build / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-s", "hjp_scan_shift_tb", "-o", str(image),
                       str(testbench), str(mapped)] + [str(path) for path in models + macros]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        print(compiled.stderr[-4000:])
        sys.exit("iverilog failed")

    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    (build / "run.log").write_text(run.stdout + run.stderr)

    names = {(chain, element["position"]): element["name"] for chain, elements in chains.items()
             for element in elements}
    for line in run.stdout.splitlines():
        found = re.match(r"MISMATCH element chain (\d+) position (\d+)", line)
        if found:
            line += f" ({names[(int(found.group(1)), int(found.group(2)))]})"
        if line.startswith(("MISMATCH", "SCAN SHIFT")):
            print(line)

    lengths = [sum(element["kind"] == "flop" for element in elements) for elements in chains.values()]
    lockups = sum(element["kind"] == "lockup" for elements in chains.values() for element in elements)
    print(f"chains {len(chains)}, flops {sum(lengths)}, longest {max(lengths)}, shortest {min(lengths)}, "
          f"lockups {lockups}, cycles {cycles}, {time.monotonic() - started:.0f} s")

    passed = run.returncode == 0 and any(line.startswith("SCAN SHIFT PASS") for line in run.stdout.splitlines())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
