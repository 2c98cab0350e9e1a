#!/usr/bin/env python3
"""Print the timing model figures table of the integration notes.

usage: model_figures.py SLOW.lib FAST.lib RUN
"""
import re
import sys


def read_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        pins[name] = text[start:index]
    if not pins:
        sys.exit(f"model_figures: no pins in {path}")
    return pins


def arcs(body):
    for match in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
        arc = match.group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        tables = {}
        for table in re.finditer(r"(\w+)\([^)]*\)\s*\{(.*?)\}", arc, re.S):
            values = re.search(r'values\("([^"]+)"', table.group(2))
            if values:
                first = values.group(1).split(",")[0]
                tables[table.group(1)] = float(first)
        yield (kind.group(1) if kind else None, related.group(1) if related else None, tables)


def figures(path):
    pins = read_pins(path)
    output_delays = []
    setups = []
    holds = []
    tree = {}
    for name, body in pins.items():
        for kind, related, tables in arcs(body):
            if kind == "rising_edge" and name.startswith("cluster") and related == "clk":
                delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
                output_delays.append((max(delays), min(delays), name))
            elif kind == "setup_rising" and name.startswith("cluster") and related == "clk":
                setups.append((max(tables.values()), name))
            elif kind == "hold_rising" and name.startswith("cluster") and related == "clk":
                holds.append((max(tables.values()), name))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and name == "ring_clk":
                tree[kind] = tables["cell_rise"]
    if not output_delays or not setups or not holds or len(tree) != 2:
        sys.exit(f"model_figures: {path} lacks cluster output, setup or hold arcs, or the ring_clk tree path")
    latest = max(output_delays)
    smallest = min(output_delays, key=lambda item: item[1])
    return {
        "latest clock-to-output": (latest[0], latest[2]),
        "smallest clock-to-output": (smallest[1], smallest[2]),
        "largest setup time": max(setups),
        "largest hold time": max(holds),
        "ring_clk": (tree["min_clock_tree_path"], tree["max_clock_tree_path"]),
    }


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    slow = figures(sys.argv[1])
    fast = figures(sys.argv[2])
    print(f".. list-table:: Model figures in ps, as written in the timing models of {sys.argv[3]} "
          "(cluster ports, the larger of rise and fall, outputs at the smallest load of their tables)")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    print("     - slow (SS, 0.63 V, 100 C)")
    print("     - fast (FF, 0.77 V, 0 C)")
    for key in ("latest clock-to-output", "smallest clock-to-output", "largest setup time", "largest hold time"):
        print(f"   * - {key}")
        for corner in (slow, fast):
            value, name = corner[key]
            print(f"     - {value:,.1f} (``{name}``)")
    print("   * - ``ring_clk`` clock tree path, earliest and latest, rise")
    for corner in (slow, fast):
        print(f"     - {corner['ring_clk'][0]:,.1f}, {corner['ring_clk'][1]:,.1f}")


main()
