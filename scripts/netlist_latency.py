#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

CLUSTERS = 6
HIT_BOUND = 4
REPLY_BOUND = 4
FILL_BOUND = 9
LINE_BITS = 256
BLOCK_PERIOD_NS = 0.943
HIT_GBPS_GOAL = 271.0
FILL_RATE_GOAL = 4.0
CLUSTER_OUTPUTS = ("req_ready", "rsp_valid", "rsp_hit", "rsp_thread", "rsp_line", "wake_valid", "wake_mask")

ROOT = pathlib.Path(__file__).resolve().parent.parent
MONITOR = ROOT / "verify" / "netlist_latency_monitor.sv"
SIGNOFF_CONFIG = ROOT / "signoff" / "litija_isc.toml"


def fail(message):
    sys.exit(f"netlist_latency: {message}")


# output budget
# The largest functional-mode output delay over every cluster output, from the
# sign-off configuration and the limits file that it includes.
def output_delay_ns(config_path):
    config_path = pathlib.Path(config_path)
    if not config_path.is_file():
        fail(f"sign-off configuration {config_path} is missing")
    config = tomllib.loads(config_path.read_text())
    entries = list(config.get("timing", {}).get("port", []))
    if "include" in config:
        included = ROOT / config["include"]
        if not included.is_file():
            fail(f"{config_path.name} includes {included}, which is missing")
        entries += tomllib.loads(included.read_text()).get("timing", {}).get("port", [])
    delays = []
    for cluster in range(1, CLUSTERS + 1):
        for output in CLUSTER_OUTPUTS:
            port = f"cluster{cluster}_{output}"
            found = [max(entry["output_ns"]) for entry in entries
                     if "output_ns" in entry and fnmatch.fnmatchcase(port, entry["name"])
                     and "func" in entry.get("modes", ["func"])]
            if not found:
                fail(f"no functional output budget for {port} in {config_path.name}")
            delays += found
    return max(delays)


# bench copy for Icarus
# Icarus 13 cannot take four constructs of the bench, so the run uses a copy
# with each rewritten to its plain equivalent. Every edit must match exactly
# where it is expected, so that a changed bench stops the run instead of
# running a copy that differs in some other way.
def replace_once(text, old, new, reason):
    if text.count(old) != 1:
        fail(f"bench copy: {reason}: expected text found {text.count(old)} times")
    return text.replace(old, new)


def convert_bench(source, target):
    text = source.read_text()

    # declared after their first use, which Icarus rejects
    declarations = "  bit reply_counter_known = 1;\n  logic [31:0] reply_counter = 32'd0;\n"
    text = replace_once(text, declarations, "", "late declarations")
    text = replace_once(text, "  int error_count = 0;\n", "  int error_count = 0;\n" + declarations, "late declarations")

    # function outputs, which Icarus does not support, go through module variables
    found = re.search(r"  function automatic bit choose_request\(input int c, output int thread, output int line\);\n"
                      r"(.*?)\n  endfunction\n", text, flags=re.S)
    if not found:
        fail("bench copy: choose_request with its two outputs not found")
    body = re.sub(r"\bthread\b", "chosen_thread[c]", found.group(1))
    body = re.sub(r"\bline\b", "chosen_line[c]", body)
    text = (text[:found.start()] + "  int chosen_thread [CLUSTERS];\n  int chosen_line [CLUSTERS];\n\n"
            "  function automatic bit choose_request(input int c);\n" + body + "\n  endfunction\n" + text[found.end():])
    text = replace_once(text, "      if (choose_request(c, thread, line)) begin\n",
                        "      if (choose_request(c)) begin\n        thread = chosen_thread[c];\n"
                        "        line = chosen_line[c];\n", "choose_request call")

    # size() of a queue inside an automatic task crashes vvp while it loads,
    # so the two tasks that take it are static; neither is entered twice at once
    text = replace_once(text, "  task automatic preload(input int lines [$], input string what);",
                        "  task preload(input int lines [$], input string what);", "preload")
    text = replace_once(text, "  task automatic run_mixed();", "  task run_mixed();", "run_mixed")

    # a case on a string compares it as a vector of the wrong width in vvp
    found = re.search(r'^( *)case \(([^()]+)\)\n((?:\1 +(?:"\w+"|default): [^\n]*;\n)+)\1endcase\n', text, flags=re.M)
    if not found:
        fail("bench copy: test selection case not found")
    indent, subject = found.group(1), found.group(2)
    chain = []
    for line in found.group(3).splitlines():
        item = re.fullmatch(r'\s*"(\w+)": (.*;)', line)
        other = re.fullmatch(r"\s*default: (.*;)", line)
        if item:
            chain.append(f'{indent}{"else " if chain else ""}if ({subject} == "{item.group(1)}") {item.group(2)}')
        elif other and chain:
            chain.append(f"{indent}else {other.group(1)}")
        else:
            fail(f"bench copy: unparsed test selection line: {line.strip()}")
    text = text[:found.start()] + "\n".join(chain) + "\n" + text[found.end():]

    # output sample point
    found = re.search(r"^  always @\(negedge clk\) begin\n    for \(int c = 0; c < CLUSTERS; c\+\+\) begin\n"
                      r"((?:      s_\w+\[c\] = dut_\w+\[c\];\n)+)    end\n  end\n", text, flags=re.M)
    if not found:
        fail("bench copy: output sample at the falling edge not found")
    sampled = set(re.findall(r"s_(\w+)\[c\] = dut_\1\[c\];", found.group(1)))
    if sampled != set(CLUSTER_OUTPUTS):
        fail(f"bench copy: the falling-edge sample takes {sorted(sampled)}")
    sample = ("  real output_delay_ns = -1.0;\n"
              "  event output_sample;\n\n"
              "  initial\n"
              "    if (!$value$plusargs(\"output_delay_ns=%f\", output_delay_ns))\n"
              "      $fatal(1, \"no +output_delay_ns, so the cluster outputs have no sample point\");\n\n"
              "  // Outputs are sampled where the cluster output budget ends, the period less the output delay after\n"
              "  // the edge, because sign-off lets an output settle until then.\n"
              "  always @(posedge clk) begin\n"
              "    #(period_ns - output_delay_ns);\n"
              "    for (int c = 0; c < CLUSTERS; c++) begin\n" + found.group(1) + "    end\n"
              "    -> output_sample;\n"
              "  end\n")
    text = text[:found.start()] + sample + text[found.end():]
    target.write_text(text)


# kit cell models
# For the SDF run every cell keeps one unconditioned path per input and output
# pair, with its rise and fall delays as parameters that each instance sets,
# because vvp cannot annotate COND entries and finds SDF instances too slowly
# for a flat netlist of this size. Timing checks go, since the kit drives its
# data through nets that only those checks set.
def timed_models(kit, out):
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        fail(f"no cell models under {kit}")
    paths = {}
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
            if set(re.findall(r"`timescale\s+(\S+)", text)) - {"1ns/1ps"}:
                fail(f"cell models: {source.name} has a timescale other than 1ns/10ps")
            text = re.sub(r"//\s*Additional timing wires.*?(?=\bspecify\b)", "", text, flags=re.S)
            modules = []
            for module in re.split(r"(?=^module )", text, flags=re.M):
                found = re.match(r"module (\w+)", module)
                if found:
                    cell = found.group(1).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                    module = re.sub(r"\bspecify\b(.*?)\bendspecify\b",
                                    lambda block: specify_paths(block.group(1), cell, paths), module, flags=re.S)
                modules.append(module)
            text = "".join(modules)
            text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
            text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            if flavour != "R":
                text = re.sub(r"`ifdef (_udp_def_\w+)\s*`else\s*`define \1\s*primitive.*?endprimitive\s*`endif", "", text,
                              flags=re.S)
            target = out / source.name.replace("RVT", {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour])
            target.write_text(text)
    return paths


def specify_paths(block, cell, paths):
    pairs = []
    for statement in re.split(r";", block):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("$"):
            continue
        found = re.fullmatch(r"(?:if \(.*\)|ifnone)? ?\((?:posedge |negedge )?(\w+) => \(?(\w+).*\) = 0", statement)
        if not found:
            fail(f"cell models: unparsed specify statement in {cell}: {statement}")
        if found.groups() not in pairs:
            pairs.append(found.groups())
    paths[cell] = set(pairs)
    declarations = "\n  ".join(f"parameter real {source}_{sink}_rise = 0.0, {source}_{sink}_fall = 0.0;"
                                for source, sink in pairs)
    body = "\n".join(f"    ({source} => {sink}) = ({source}_{sink}_rise, {source}_{sink}_fall);" for source, sink in pairs)
    return f"{declarations}\n  specify\n{body}\n  endspecify"


def zero_delay_models(kit, out):
    subprocess.run([sys.executable, str(ROOT / "scripts" / "kit_models.py"), str(kit), str(out)], check=True)
    # The same 20 ps at every flop output as the scan shift run: without it a
    # flop behind a deeper branch of the routed tree takes its neighbour's new value.
    delayed = 0
    for path in out.glob("*SEQ*.v"):
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", path.read_text(),
                              flags=re.M)
        path.write_text(text)
        delayed += count
    if delayed == 0:
        fail("no flop output found to delay in the cell models")


def physical_cells(path):
    cells = []
    for flavour in ("R", "L", "SL"):
        for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            cells.append(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
    path.write_text("".join(cells))


# macro models with a read path for the SDF
def timed_macros(models, out, paths):
    text = []
    for model in models:
        source = model.read_text()
        name = re.search(r"^module (\w+)", source, flags=re.M).group(1)
        ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", source, flags=re.M)
        if not any(port[2] == "rd_out" for port in ports):
            fail(f"macro model {model} has no rd_out")
        text.append(source.replace(f"module {name} (", f"module {name}_array (", 1))
        lines = [f"module {name} ({', '.join(port[2] for port in ports)});"]
        for direction, width, port in ports:
            lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
        width = next(port[1] for port in ports if port[2] == "rd_out")
        lines.append("  parameter real clk_rd_out_rise = 0.0, clk_rd_out_fall = 0.0;")
        lines.append(f"  wire {width} array_out;")
        connections = ", ".join(f".{port[2]}({'array_out' if port[2] == 'rd_out' else port[2]})" for port in ports)
        lines.append(f"  {name}_array array ({connections});")
        lines.append("  assign rd_out = array_out;")
        lines.append("  specify")
        lines.append("    (clk *> rd_out) = (clk_rd_out_rise, clk_rd_out_fall);")
        lines.append("  endspecify")
        lines.append("endmodule")
        text.append("\n".join(lines) + "\n")
        paths[name] = {("clk", "rd_out")}
    out.write_text("`timescale 1ns/1ps\n" + "\n".join(text))


# escaped names
# Every escaped identifier gets a plain name, in the netlist copy and in the
# delays read from the SDF alike, so that one pattern finds every instance.
def plain_names(netlist_text):
    escaped = set(re.findall(r"\\(\S+)", netlist_text))
    taken = set(re.findall(r"\b[A-Za-z_]\w*\b", netlist_text))
    names = {}
    for name in sorted(escaped):
        plain = re.sub(r"\W", "_", name)
        if plain in taken:
            suffix = 1
            while f"{plain}_{suffix}" in taken:
                suffix += 1
            plain = f"{plain}_{suffix}"
        taken.add(plain)
        names[name] = plain
    return names


# The clock pin's loads move to a net of their own, which the monitor can
# drive ahead of the bench clock. Forcing the port itself would also stop the
# bench clock, since vvp joins a port with the net outside it.
def split_clock(text):
    text, loads = re.subn(r"(\.\w+)\(clk\)", r"\1(netsim_clk)", text)
    text, declared = re.subn(r"^(\s*input clk;)$", r"\1\n wire netsim_clk;\n assign netsim_clk = clk;", text, count=1,
                             flags=re.M)
    if loads == 0 or declared != 1:
        fail(f"netlist: clk has {loads} loads and {declared} declarations")
    return text


def annotate_netlist(source, target, names, cells, paths):
    text = split_clock(source.read_text())
    text = re.sub(r"\\(\S+)\s", lambda found: names[found.group(1)] + " ", text)
    annotated = set()

    def parameters(found):
        celltype, name = found.group(2), found.group(3)
        if name not in cells:
            return found.group(0)
        if cells[name][0] != celltype:
            fail(f"sdf: {name} is a {cells[name][0]} in the SDF and a {celltype} in the netlist")
        values = []
        for (source_pin, sink_pin), (rise, fall) in cells[name][1].items():
            if (source_pin, sink_pin) not in paths.get(celltype, ()):
                fail(f"sdf: {celltype} has no path from {source_pin} to {sink_pin} in its model")
            values.append(f".{source_pin}_{sink_pin}_rise({rise:.6f}), .{source_pin}_{sink_pin}_fall({fall:.6f})")
        annotated.add(name)
        return f"{found.group(1)}{celltype} #({', '.join(values)}) {name} ("

    text = re.sub(r"^(\s*)([A-Za-z]\w*)\s+(\w+)\s+\(", parameters, text, flags=re.M)
    missing = set(cells) - annotated
    if missing:
        fail(f"sdf: {len(missing)} SDF instances not found in the netlist, {sorted(missing)[0]} first")
    target.write_text(text)
    return len(annotated)


# SDF
# Each wire's delay is folded into the paths of the cell that it drives, from
# that pin, or else, when the wire is its driver's only one, into the paths of
# the driver. The larger of the wire's rise and fall is taken, since an
# inverting path swaps them. Wires into flop data pins and macro inputs on nets
# with other loads are left out, and counted.
def read_sdf(source, names):
    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    def instance(name):
        name = unescape(name)
        return names.get(name, name)

    def pin(path):
        parts = re.split(r"(?<!\\)/", path)
        if len(parts) == 1:
            return None, unescape(parts[0])
        if len(parts) != 2:
            fail(f"sdf: hierarchical pin {path} in a flat design")
        return instance(parts[0]), unescape(parts[1])

    # an empty group means that the arc has no such transition
    def worst(group):
        values = [float(value) for value in (group or "").split(":") if value]
        return max(values) / 1000.0 if values else None

    def larger(first, second):
        return second if first is None else first if second is None else max(first, second)

    text = source.read_text()
    if "(TIMESCALE 1ps)" not in text:
        fail("sdf: only a TIMESCALE of 1ps is read")
    cells = collections.OrderedDict()
    wires = []
    for cell in re.split(r"\n \(CELL\n", text)[1:]:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', cell)
        where = re.search(r"\(INSTANCE ?([^)]*)\)", cell)
        if not celltype or not where:
            fail(f"sdf: cell without a type or instance: {cell[:120]}")
        name = instance(where.group(1).strip()) if where.group(1).strip() else ""
        delays = collections.OrderedDict()
        for line in re.sub(r"\(TIMINGCHECK.*", "", cell, flags=re.S).splitlines():
            line = line.strip()
            if line.startswith("(COND") and "IOPATH" not in line:
                continue
            if not line or line.startswith(("(CELLTYPE", "(INSTANCE", "(DELAY", "(ABSOLUTE")) or set(line) <= {")"}:
                continue
            found = re.fullmatch(r"\(IOPATH (\S+) (\S+) \(([-\d.:]*)\)(?: \(([-\d.:]*)\))?\)+", line)
            if found:
                sink_pin = found.group(2)
                if celltype.group(1).startswith("fakeram7_"):
                    sink_pin = re.sub(r"\[\d+\]$", "", sink_pin)
                rise = worst(found.group(3))
                fall = worst(found.group(4)) if found.group(4) is not None else rise
                key = (found.group(1), sink_pin)
                old = delays.get(key, (None, None))
                delays[key] = (larger(old[0], rise), larger(old[1], fall))
                continue
            found = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) \(([-\d.:]*)\)(?: \(([-\d.:]*)\))?\)", line)
            if found:
                delay = larger(worst(found.group(3)), worst(found.group(4)))
                if delay is None:
                    fail(f"sdf: wire without a delay: {line}")
                wires.append((pin(found.group(1)), pin(found.group(2)), delay))
                continue
            fail(f"sdf: unparsed line in {celltype.group(1)} {where.group(1)}: {line}")
        if name:
            cells[name] = (celltype.group(1), delays)

    loads = collections.Counter(driver for driver, load, delay in wires)
    folded = collections.defaultdict(list)
    for driver, load, delay in wires:
        if load[0] in cells:
            paths = [key for key in cells[load[0]][1] if key[0] == load[1]]
            if paths:
                for key in paths:
                    rise, fall = cells[load[0]][1][key]
                    cells[load[0]][1][key] = (rise + delay if rise is not None else None,
                                              fall + delay if fall is not None else None)
                folded["into the cell they drive"].append(delay)
                continue
        if driver[0] in cells and loads[driver] == 1 and not cells[driver[0]][0].startswith("fakeram7_"):
            paths = [key for key in cells[driver[0]][1] if key[1] == driver[1]]
            if paths:
                for key in paths:
                    rise, fall = cells[driver[0]][1][key]
                    cells[driver[0]][1][key] = (rise + delay if rise is not None else None,
                                                fall + delay if fall is not None else None)
                folded["into their driver"].append(delay)
                continue
        if load[0] is None:
            kind = "left out at output ports"
        elif load[0] in cells and cells[load[0]][0].startswith("fakeram7_"):
            kind = "left out at macro inputs"
        elif load[0] in cells and cells[load[0]][0].startswith("SDFH"):
            kind = "left out at flop data pins"
        else:
            kind = "left out elsewhere"
        folded[kind].append(delay)

    paths = 0
    for name, (celltype, delays) in cells.items():
        for (source_pin, sink_pin), (rise, fall) in delays.items():
            if rise is None or fall is None:
                fail(f"sdf: {celltype} {name} {source_pin} to {sink_pin} lacks a rise or fall delay")
            paths += 1
    summary = [f"sdf: {len(cells)} cells, {paths} paths, {len(wires)} wires"]
    for kind, values in sorted(folded.items()):
        summary.append(f"sdf: {len(values)} wires {kind} (mean {1000 * sum(values) / len(values):.1f} ps, "
                       f"largest {1000 * max(values):.1f} ps)")
    return cells, summary


def build(args, work, kit, macro_models, binary):
    notes = []
    convert_bench(pathlib.Path(args.bench), work / "bench.sv")
    (work / "timescale.v").write_text("`timescale 1ns/1ps\n")
    physical_cells(work / "physical_cells.v")
    if args.sdf:
        stamp = time.time()
        netlist_text = pathlib.Path(args.netlist).read_text()
        names = plain_names(netlist_text)
        cells, summary = read_sdf(pathlib.Path(args.sdf), names)
        paths = timed_models(kit, work / "cells")
        timed_macros(macro_models, work / "macros.v", paths)
        annotated = annotate_netlist(pathlib.Path(args.netlist), work / "netlist.v", names, cells, paths)
        notes += summary
        notes.append(f"sdf: {annotated} instances annotated, {len(names)} escaped names made plain, "
                     f"in {time.time() - stamp:.0f} s")
        netlist = work / "netlist.v"
        macros = [work / "macros.v"]
        flags = ["-gspecify"]
    else:
        zero_delay_models(kit, work / "cells")
        netlist = work / "netlist.v"
        netlist.write_text(split_clock(pathlib.Path(args.netlist).read_text()))
        macros = macro_models
        flags = []
    for note in notes:
        print(note)
    (work / "build.txt").write_text("\n".join(notes) + "\n")

    command = ["iverilog", "-g2012", *flags, "-o", str(binary), "-s", "litija_isc_tb", "-s",
               "netlist_latency_monitor", str(work / "timescale.v"), str(work / "bench.sv"), str(MONITOR), str(netlist),
               str(work / "physical_cells.v"), *map(str, macros), *sorted(map(str, (work / "cells").glob("*.v")))]
    stamp = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        fail("the netlist and bench did not compile")
    print(f"compile: {time.time() - stamp:.0f} s")


def run(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    for path in (args.netlist, args.bench, MONITOR) + ((args.sdf,) if args.sdf else ()):
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    macro_models = sorted((ROOT / "rtl" / "models").glob("fakeram7_*.sv"))
    if len(macro_models) != 3:
        fail("expected three fakeram7 models in rtl/models")

    # Without delays the registers see the clock pin's own edge, so an advance
    # would put every output a cycle early at the bench.
    if args.clock_advance_ns and not args.sdf:
        fail("a clock advance needs the SDF, since it stands for the clock tree's delay")

    delay = output_delay_ns(args.signoff_config)
    if not 0.0 < delay < args.period_ns:
        fail(f"output delay {delay:.3f} ns leaves no sample point in a period of {args.period_ns:.3f} ns")

    binary = work / "sim.vvp"
    if args.skip_build:
        if not binary.is_file():
            fail(f"{binary} is missing, so the build cannot be skipped")
    else:
        build(args, work, kit, macro_models, binary)

    for test in args.tests:
        log = work / f"{test}{args.tag}.log"
        plusargs = [f"+test={test}", f"+period_ns={args.period_ns}", f"+clock_advance_ns={args.clock_advance_ns}",
                    f"+load_period_ns={args.load_period_ns}", f"+output_delay_ns={delay}"]
        stamp = time.time()
        with open(log, "w") as channel:
            channel.write(f"NETSIM run test={test} netlist={args.netlist} sdf={args.sdf or 'none'} "
                          f"period_ns={args.period_ns} clock_advance_ns={args.clock_advance_ns} "
                          f"load_period_ns={args.load_period_ns} output_delay_ns={delay}\n")
            channel.flush()
            try:
                result = subprocess.run(["vvp", "-n", str(binary), *plusargs], stdout=channel, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
            channel.write(f"NETSIM exit {code} after {time.time() - stamp:.0f} s\n")
        print(f"run: test={test} ended ({code}) after {time.time() - stamp:.0f} s, log {log}")


# log checks
def read_log(path, delay):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"log {path} is missing")
    text = path.read_text(errors="replace")
    problems = []
    for pattern in ("SDF ERROR", "SDF WARNING", "VPI error", "BENCH FAIL", "sorry:", "Segmentation fault"):
        if pattern in text:
            problems.append(f"{path.name}: '{pattern}' in the log")
    exit_line = re.findall(r"^NETSIM exit (\S+)", text, flags=re.M)
    if not exit_line:
        problems.append(f"{path.name}: no exit line from the simulator")
    elif exit_line[-1] != "0":
        problems.append(f"{path.name}: the simulator ended with {exit_line[-1]}")
    for header in re.findall(r"^NETSIM run .*$", text, flags=re.M)[:1]:
        print(header)
    if not re.search(r"^BENCH PASS$", text, flags=re.M):
        problems.append(f"{path.name}: no BENCH PASS")

    sample = None
    periods = re.findall(r"^NETSIM run .* period_ns=(\S+)", text, flags=re.M)
    points = re.findall(r"^NETSIM output_sample_ns (\S+) output_delay_ns \S+ samples (\d+) misplaced (\d+)$", text,
                        flags=re.M)
    if len(periods) != 1 or len(points) != 1:
        problems.append(f"{path.name}: {len(periods)} run headers and {len(points)} output sample lines, one of each "
                        f"expected")
    else:
        sample = float(points[0][0])
        budget_point = float(periods[0]) - delay
        if abs(sample - budget_point) > 0.0005:
            problems.append(f"{path.name}: outputs sampled {sample:.3f} ns after the edge, the output budget gives "
                            f"{budget_point:.3f} ns")
        if int(points[0][1]) == 0:
            problems.append(f"{path.name}: no output sample taken")
        if int(points[0][2]):
            problems.append(f"{path.name}: {points[0][2]} of {points[0][1]} output samples off the budget point")
    return text, problems, sample


def figure(text, name, path, problems):
    found = re.findall(rf"^FIGURE {name} (\S+)$", text, flags=re.M)
    if len(found) != 1:
        problems.append(f"{path}: FIGURE {name} found {len(found)} times")
        return None
    try:
        return float(found[0])
    except ValueError:
        problems.append(f"{path}: FIGURE {name} is not a number: {found[0]}")
        return None


def check(args):
    problems = []
    misses = []
    rows = []
    if not args.latency and not args.workload:
        fail("give a latency log, a workload log or both")
    delay = output_delay_ns(args.signoff_config)

    if args.latency:
        text, found, sample = read_log(args.latency, delay)
        problems += found
        name = pathlib.Path(args.latency).name
        hit_figure = figure(text, "hit_cycles", name, problems)
        miss_figure = figure(text, "miss_cycles", name, problems)
        bench_fills = collections.defaultdict(list)
        for cluster, line, reply, fill in re.findall(
                r"^cluster(\d) miss of line 0x([0-9a-f]+): reply (\d+), fill (\d+) cycles$", text, flags=re.M):
            bench_fills[int(cluster)].append((int(reply), int(fill)))
        monitor = {}
        settling = {}
        for line in re.findall(r"^NETSIM cluster.*$", text, flags=re.M):
            counts = re.fullmatch(r"NETSIM cluster(\d) hits (\d+) hit_cycles (\d+) miss_replies (\d+) "
                                  r"miss_reply_cycles (\d+) fills (\d+) fill_cycles (\d+) ready_low (\d+)", line)
            settle = re.fullmatch(r"NETSIM cluster(\d) rsp_line hit_settle_ns ([\d.]+) late_hits (\d+) "
                                  r"fill_settle_ns ([\d.]+) late_fills (\d+)", line)
            if counts:
                monitor[int(counts.group(1))] = [int(value) for value in counts.groups()[1:]]
            elif settle:
                settling[int(settle.group(1))] = (float(settle.group(2)), int(settle.group(3)), float(settle.group(4)),
                                                  int(settle.group(5)))
            else:
                problems.append(f"{name}: unparsed monitor line: {line}")
        worst_hit = 0
        worst_fill = 0
        for cluster in range(1, CLUSTERS + 1):
            if cluster not in monitor:
                problems.append(f"{name}: no monitor line for cluster{cluster}")
                continue
            hits, hit_cycles, replies, reply_cycles, fills, fill_cycles, ready_low = monitor[cluster]
            if hits == 0 or fills == 0 or not bench_fills[cluster]:
                problems.append(f"{name}: cluster{cluster} has {hits} hits and {fills} fills measured, "
                                f"{len(bench_fills[cluster])} misses printed by the bench")
                continue
            if fill_cycles != max(fill for reply, fill in bench_fills[cluster]):
                problems.append(f"{name}: cluster{cluster} fill {fill_cycles} cycles at the ports, the bench printed "
                                f"{max(fill for reply, fill in bench_fills[cluster])}")
            if ready_low:
                problems.append(f"{name}: cluster{cluster} held rsp_ready or wake_ready low for {ready_low} edges "
                                f"in the latency windows")
            worst_hit = max(worst_hit, hit_cycles)
            worst_fill = max(worst_fill, fill_cycles)
            for what, value, bound in (("hit", hit_cycles, HIT_BOUND), ("miss reply", reply_cycles, REPLY_BOUND),
                                       ("fill", fill_cycles, FILL_BOUND)):
                if value > bound:
                    misses.append(f"cluster{cluster} {what} {value} cycles, bound {bound}")
            if cluster not in settling:
                problems.append(f"{name}: no rsp_line settling line for cluster{cluster}")
                continue
            hit_settle, late_hits, fill_settle, late_fills = settling[cluster]
            if sample is not None and (late_hits or late_fills or max(hit_settle, fill_settle) > sample + 0.0005):
                misses.append(f"cluster{cluster} rsp_line settled after the output budget's sample point "
                              f"({sample:.3f} ns) in {late_hits} hit and {late_fills} fill cycles, latest "
                              f"{max(hit_settle, fill_settle):.3f} ns")
            rows.append((f"cluster{cluster}", hits, hit_cycles, replies, reply_cycles, fills, fill_cycles, hit_settle,
                         fill_settle))
        if hit_figure is not None and len(monitor) == CLUSTERS and hit_figure != worst_hit:
            problems.append(f"{name}: FIGURE hit_cycles {hit_figure:g}, the ports gave {worst_hit}")
        if miss_figure is not None and len(monitor) == CLUSTERS and miss_figure != worst_fill:
            problems.append(f"{name}: FIGURE miss_cycles {miss_figure:g}, the ports gave {worst_fill}")
        print(f"latency ({name}), outputs sampled at {sample if sample is not None else float('nan'):.3f} ns")
        print(f"{'port':10} {'hits':>6} {'hit':>4} {'misses':>7} {'reply':>6} {'fills':>6} {'fill':>5} "
              f"{'hit settle':>11} {'fill settle':>12} {'fill margin':>12}")
        for row in rows:
            margin = f"{sample - row[8]:9.3f} ns" if sample is not None else "      n/a"
            print(f"{row[0]:10} {row[1]:6d} {row[2]:4d} {row[3]:7d} {row[4]:6d} {row[5]:6d} {row[6]:5d} "
                  f"{row[7]:8.3f} ns {row[8]:9.3f} ns {margin:>12}")

    if args.workload:
        text, found, _ = read_log(args.workload, delay)
        problems += found
        name = pathlib.Path(args.workload).name
        gbps = figure(text, "hit_gbps", name, problems)
        fill_rate = figure(text, "fill_lines_per_cycle", name, problems)
        windows = re.findall(r"^cluster(\d) hit replies in the window: (\d+) of (\d+) cycles$", text, flags=re.M)
        if sorted(int(window[0]) for window in windows) != list(range(1, CLUSTERS + 1)):
            problems.append(f"{name}: {len(windows)} hit window lines, one for each of {CLUSTERS} clusters expected")
        print(f"workload ({name})")
        for cluster, hits, edges in windows:
            at_block_clock = LINE_BITS * int(hits) / (int(edges) * BLOCK_PERIOD_NS) if int(edges) else 0.0
            print(f"cluster{cluster} {int(hits)} hits in {int(edges)} cycles, {at_block_clock:.2f} Gb/s at 943 ps")
            if at_block_clock < HIT_GBPS_GOAL:
                misses.append(f"cluster{cluster} hit bandwidth {at_block_clock:.2f} Gb/s at 943 ps, goal {HIT_GBPS_GOAL:g}")
        if gbps is not None:
            print(f"FIGURE hit_gbps {gbps:g} (at the run's own period)")
        if fill_rate is not None:
            print(f"FIGURE fill_lines_per_cycle {fill_rate:g}")
            if fill_rate < FILL_RATE_GOAL:
                misses.append(f"fill rate {fill_rate:g} lines a cycle, goal {FILL_RATE_GOAL:g}")

    for problem in problems:
        print(f"UNREAD {problem}")
    for miss in misses:
        print(f"MISS {miss}")
    if problems or misses:
        print(f"netlist_latency: FAIL, {len(misses)} bounds missed, {len(problems)} checks could not be made")
        return 1
    print("netlist_latency: PASS")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
run_parser = commands.add_parser("run")
run_parser.add_argument("--netlist", required=True)
run_parser.add_argument("--bench", required=True)
run_parser.add_argument("--work", required=True)
run_parser.add_argument("--sdf", help="slow-corner SDF; without it the run has no delays but 20 ps at each flop")
run_parser.add_argument("--period-ns", type=float, default=BLOCK_PERIOD_NS)
run_parser.add_argument("--clock-advance-ns", type=float, default=0.0)
run_parser.add_argument("--load-period-ns", type=float, default=0.0,
                        help="clock period while the ring loads the store and the ports are idle; 0 keeps the run period")
run_parser.add_argument("--timeout", type=int, default=5400)
run_parser.add_argument("--signoff-config", default=str(SIGNOFF_CONFIG), help="gives the cluster output budget")
run_parser.add_argument("--skip-build", action="store_true", help="run the tests on the work folder's existing build")
run_parser.add_argument("--tag", default="", help="added to each log's name")
run_parser.add_argument("tests", nargs="+")
check_parser = commands.add_parser("check")
check_parser.add_argument("--latency")
check_parser.add_argument("--workload")
check_parser.add_argument("--signoff-config", default=str(SIGNOFF_CONFIG), help="gives the cluster output budget")
args = parser.parse_args()

if args.command == "run":
    run(args)
else:
    sys.exit(check(args))
