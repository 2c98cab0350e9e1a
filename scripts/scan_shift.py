import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

# Shifts a random pattern through every scan chain of a netlist in Icarus and
# compares each scan output with its input, delayed by the chain's length and
# inverted where the chain list says so. With --break the netlist copy has one
# chain cut in the middle, and the run must then fail on that chain.

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("work")
parser.add_argument("--break-chain", type=int, default=None)
parser.add_argument("--extra", type=int, default=64, help="cycles beyond the longest chain")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# chain list
chains = []
for line in pathlib.Path(args.chains).read_text().splitlines():
    fields = line.split()
    if line.startswith("chain "):
        if len(fields) != 7 or fields[6] not in ("yes", "no"):
            sys.exit(f"scan_shift: unparsed chain line: {line}")
        chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                       "scan_in": fields[4], "scan_out": fields[5], "inverting": fields[6] == "yes", "flops": []})
    elif line.startswith("  ") and chains:
        chains[-1]["flops"].append(line.strip())
    elif line.strip() and not line.startswith("#"):
        sys.exit(f"scan_shift: unparsed line: {line}")
if len(chains) != 16:
    sys.exit(f"scan_shift: {len(chains)} chains listed, 16 expected")
for chain in chains:
    if len(chain["flops"]) != chain["length"]:
        sys.exit(f"scan_shift: chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")

# netlist, cut if asked
netlist = pathlib.Path(args.netlist)
text = netlist.read_text()
if args.break_chain is not None:
    chain = chains[args.break_chain]
    victim = chain["flops"][chain["length"] // 2]
    escaped = re.escape("\\" + victim + " ") + "|" + re.escape(victim + " ")
    found = re.search(rf"(SDFH\w+\s+(?:{escaped})\s*\((?:[^;]*?))\.SI\(([^)]*)\)", text, flags=re.S)
    if not found:
        sys.exit(f"scan_shift: cannot find the SI pin of {victim} in the netlist")
    text = text[:found.start()] + found.group(1) + ".SI(1'b0)" + text[found.end():]
    netlist = work / "cut_netlist.v"
    netlist.write_text(text)
    print(f"scan_shift: chain {args.break_chain} cut at {victim}")

# cell models
subprocess.run([sys.executable, "scripts/kit_models.py", f"{flow_home}/platforms/asap7/verilog/stdcell", str(work / "cells")], check=True)
# The kit's flops are primitives whose output changes in the same instant as
# their clock. Behind a clock tree, a flop whose clock passes more buffers then
# already sees its neighbour's new value in a run without delays, and the chain
# drops a bit (chain 0 of run B4 failed so). Each flop's output gets 20 ps, far
# inside the 10 ns shift cycle.
delayed = 0
for path in (work / "cells").glob("*SEQ*.v"):
    text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", path.read_text(), flags=re.M)
    path.write_text(text)
    delayed += count
if delayed == 0:
    sys.exit("scan_shift: no flop output found to delay in the cell models")
physical = []
for flavour in ("R", "L", "SL"):
    for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        physical.append(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
(work / "physical_cells.v").write_text("".join(physical))

# testbench
longest = max(chain["length"] for chain in chains)
cycles = longest + args.extra
rng = random.Random(1)
pattern = [[rng.randint(0, 1) for _ in range(cycles)] for _ in chains]
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
lines.append("  reg clk = 0, ring_clk = 0, rst_n = 1, ring_rst_n = 1, scan_en = 1;")
lines.append("  reg [15:0] scan_in = 0;")
lines.append("  wire [15:0] scan_out;")
lines.append("  reg [7:0] ring_in_data = 0;")
lines.append("  reg ring_in_frame = 0;")
lines.append("  wire [7:0] ring_out_data;")
lines.append("  wire ring_out_frame;")
for n in range(1, 7):
    lines.append(f"  reg cluster{n}_req_valid = 0, cluster{n}_rsp_ready = 1, cluster{n}_wake_ready = 1;")
    lines.append(f"  reg [9:0] cluster{n}_req_line = 0;")
    lines.append(f"  reg [4:0] cluster{n}_req_thread = 0;")
    lines.append(f"  wire cluster{n}_req_ready, cluster{n}_rsp_valid, cluster{n}_rsp_hit, cluster{n}_wake_valid;")
    lines.append(f"  wire [4:0] cluster{n}_rsp_thread;")
    lines.append(f"  wire [255:0] cluster{n}_rsp_line;")
    lines.append(f"  wire [31:0] cluster{n}_wake_mask;")
lines.append("  litija_isc dut (.*);")
for chain in chains:
    bits = "".join(str(bit) for bit in reversed(pattern[chain["index"]]))
    lines.append(f"  reg [{cycles - 1}:0] pattern{chain['index']} = {cycles}'b{bits};")
lines.append("  integer cycle, errors = 0, checked = 0;")
lines.append("  initial begin")
lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
for chain in chains:
    lines.append(f"      scan_in[{chain['index']}] = pattern{chain['index']}[cycle];")
lines.append("      #5 clk = 1; ring_clk = 1;")
lines.append("      #1;")
for chain in chains:
    offset = chain["length"] - 1
    invert = "~" if chain["inverting"] else ""
    lines.append(f"      if (cycle >= {offset}) begin")
    lines.append(f"        checked = checked + 1;")
    lines.append(f"        if (scan_out[{chain['index']}] !== {invert}pattern{chain['index']}[cycle - {offset}]) begin")
    lines.append(f"          errors = errors + 1;")
    lines.append(f"          if (errors <= 16) $display(\"SCAN FAIL chain {chain['index']} cycle %0d\", cycle);")
    lines.append("        end")
    lines.append("      end")
lines.append("      #4 clk = 0; ring_clk = 0;")
lines.append("    end")
lines.append("    if (errors == 0 && checked > 0) $display(\"SCAN PASS %0d bits compared on 16 chains\", checked);")
lines.append("    else $display(\"SCAN FAIL %0d of %0d bits wrong\", errors, checked);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
(work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")

models = sorted(str(path) for path in (work / "cells").glob("*.v"))
build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                        str(work / "scan_shift_tb.v"), str(netlist), str(work / "physical_cells.v"),
                        *sorted(str(path) for path in pathlib.Path("rtl/models").glob("fakeram7_*.sv")), *models],
                       capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout[-3000:], build.stderr[-3000:])
    sys.exit("scan_shift: the netlist did not compile")
run = subprocess.run(["timeout", "1200", "vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
verdict = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
print("\n".join(verdict[-17:]) if verdict else "scan_shift: the run printed no verdict")
sys.exit(0 if verdict and verdict[-1].startswith("SCAN PASS") else 1)
