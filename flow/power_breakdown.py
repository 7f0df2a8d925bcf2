"""Sum sign-off's per-instance power table by class, by unit and by clock-gate
group, for one or more databases side by side, and write the tables as
reStructuredText."""
import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
CLASSES = ["SRAM views", "clock tree", "clock gates", "registers", "logic", "hold buffers", "spares", "fill and taps"]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", nargs=4, action="append", required=True,
                        metavar=("LABEL", "INSTANCES", "NETLIST", "REPORT"),
                        help="sign-off's power/instances.tsv and report.json, and the netlist of the same database")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what the tables were made from, for the file's first line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--destinations", type=int, default=20)
    return parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s,]+)\s*\)")
    cells = {}
    pins = {}
    for match in instance.finditer(body):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if cell in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        cells[name] = cell
        pins[name] = {p.group(1): p.group(2).strip().lstrip("\\") for p in pin.finditer(match.group(3))}
    if not cells:
        fail(f"no instance read from {path}")
    return cells, pins


def is_register(cell):
    return bool(re.match(r"(S?DFF|SDF|DLL|DHL|DFFASR)", cell))


def is_gate(cell):
    return cell.startswith("ICG")


def classify(cells, pins):
    """Clock network by a backward trace from every clock pin of a register,
    gate or SRAM, through any combinational driver (buffers, inverters, the
    clock mux), and the gate group of every register and tree cell."""
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin_name, net in pins[name].items():
            if pin_name in OUTPUT_PINS or (cell.startswith("fakeram") and pin_name.startswith("rd_out")):
                driver[net] = name
            else:
                loads[net].append(name)

    tree = set()
    group_of = {}

    def root_of(net, path):
        seen = 0
        while net in driver and seen < 100:
            source = driver[net]
            cell = cells[source]
            if is_gate(cell):
                return source
            if source.startswith("u_clkgen/u_clock_mux/"):
                path.append(source)
                return "free (reg_clk)"
            if is_register(cell) or cell.startswith("fakeram"):
                return f"free ({source})"
            path.append(source)
            inputs = [n for p, n in pins[source].items() if p not in OUTPUT_PINS]
            if not inputs:
                return "free (tie)"
            # the clock mux passes the functional leg, the first input
            net = inputs[0]
            seen += 1
        return f"free ({net})"

    below = collections.defaultdict(set)
    for name, cell in cells.items():
        clock_pin = next((p for p in ("CLK", "clk") if p in pins[name]), None)
        if clock_pin is None:
            continue
        if not (is_register(cell) or is_gate(cell) or cell.startswith("fakeram")):
            continue
        path = []
        root = root_of(pins[name][clock_pin], path)
        tree.update(path)
        if not is_gate(cell):
            group_of[name] = root
            for buffer in path:
                below[buffer].add(root)
        else:
            # a gate's own upstream path is shared with the free registers
            for buffer in path:
                below[buffer].add("shared trunk")
    # Dummy loads hang on tree nets and drive nothing.
    tree_nets = {pins[b][p] for b in tree for p in pins[b] if p in OUTPUT_PINS}
    for name, cell in cells.items():
        if name in tree or is_register(cell) or is_gate(cell) or cell.startswith("fakeram"):
            continue
        inputs = [n for p, n in pins[name].items() if p not in OUTPUT_PINS]
        outputs = [n for p, n in pins[name].items() if p in OUTPUT_PINS]
        if inputs and all(n in tree_nets for n in inputs) and not any(loads.get(n) for n in outputs):
            tree.add(name)
            below[name].add("dummy loads")
    for buffer in tree:
        roots = below[buffer]
        group_of[buffer] = roots.pop() if len(roots) == 1 else "shared trunk"
    return tree, group_of


def register_group(name):
    base = re.sub(r"\$_\w+_$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def logic_by_destination(cells, pins, tree, power):
    """Logic power by the registers, SRAM pins or ports that it feeds, each cell
    split evenly among the groups whose fan-in cones hold it."""
    driver = {}
    for name, cell in cells.items():
        for pin_name, net in pins[name].items():
            if pin_name in OUTPUT_PINS or (cell.startswith("fakeram") and pin_name.startswith("rd_out")):
                driver[net] = name
    reached = collections.defaultdict(set)
    starts = collections.defaultdict(list)
    for name, cell in cells.items():
        if is_register(cell) or is_gate(cell):
            group = register_group(name) if is_register(cell) else "clock-gate enables"
            for pin_name, net in pins[name].items():
                if pin_name not in OUTPUT_PINS and pin_name not in CLOCK_PINS and pin_name not in ("SE", "SI"):
                    starts[group].append(net)
        elif cell.startswith("fakeram"):
            for pin_name, net in pins[name].items():
                if not pin_name.startswith("rd_out") and pin_name != "clk":
                    starts[f"SRAM inputs"].append(net)
    for group, nets in starts.items():
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen:
                continue
            cell = cells[source]
            if is_register(cell) or is_gate(cell) or cell.startswith("fakeram") or source in tree:
                continue
            seen.add(source)
            reached[source].add(group)
            stack.extend(n for p, n in pins[source].items() if p not in OUTPUT_PINS)
    totals = collections.defaultdict(lambda: [0.0, 0.0])
    for source, groups in reached.items():
        for group in groups:
            totals[group][0] += 1 / len(groups)
            totals[group][1] += power.get(source, 0.0) / len(groups)
    return totals


def unit_of(name):
    return name.split("/")[0] if "/" in name else "top level"


def breakdown(instances_path, netlist_path, report_path):
    cells, pins = read_netlist(netlist_path)
    tree, group_of = classify(cells, pins)
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    rows = list(csv.DictReader(open(instances_path), delimiter="\t"))
    if not rows:
        fail(f"{instances_path} is empty")
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    by_group = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    free = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        watts = [float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w")]
        total = sum(watts)
        if name not in cells and not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            missing += 1
        leaf = name.split("/")[-1]
        if cell.startswith("fakeram"):
            kind = "SRAM views"
        elif cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            kind = "fill and taps"
        elif name in tree:
            kind = "clock tree"
        elif is_gate(cell):
            kind = "clock gates"
        elif leaf.startswith(("hold", "port_hold")):
            kind = "hold buffers"
        elif leaf.startswith("spare"):
            kind = "spares"
        elif is_register(cell):
            kind = "registers"
        else:
            kind = "logic"
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += total
        entry[2] += watts[0] + watts[1]
        entry[3] += watts[2]
        if kind == "registers":
            by_unit[unit_of(name)][0] += 1
            by_unit[unit_of(name)][1] += total
        elif kind == "logic":
            by_unit[unit_of(name)][2] += 1
            by_unit[unit_of(name)][3] += total
        if kind == "registers" and name in group_of:
            by_group[group_of[name]][0] += 1
            by_group[group_of[name]][1] += total
            if group_label(group_of[name]) == "free, clk":
                free[register_group(name)][0] += 1
                free[register_group(name)][1] += total
        elif kind == "clock tree":
            by_group[group_of.get(name, "shared trunk")][2] += 1
            by_group[group_of.get(name, "shared trunk")][3] += total
        elif kind == "clock gates":
            by_group[name][4] += total
    if missing:
        fail(f"{missing} instances of {instances_path} are not in {netlist_path}")
    power = {row["instance"]: sum(float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w"))
             for row in rows}
    cones = logic_by_destination(cells, pins, tree, power)
    return figures, by_class, by_unit, by_group, cones, free


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    out = [line, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out.append(line)
    return "\n".join(out) + "\n"


def group_label(group):
    if group.startswith("free ("):
        source = group[6:-1]
        if source in ("clk", "clock_trunk_net"):
            return "free, clk"
        return f"free, {source}"
    if group == "dummy loads":
        return "dummy loads of the tree"
    return group


def main():
    args = parse_args()
    results = [(label, breakdown(i, n, r)) for label, i, n, r in args.database]
    labels = [label for label, _ in results]
    out = [args.title, "=" * len(args.title), "", f"Generated by flow/power_breakdown.py from {args.source}.", ""]

    # sign-off's figures
    keys = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj"]
    rows = [[k] + [f"{f.get(k, float('nan')):.3f}" for _, (f, *_) in results] for k in keys]
    cell_rows = []
    for _, (f, *_) in results:
        cell_mw = f["power_mw"] - f["macro_power_mw"]
        cell_rows.append((cell_mw, cell_mw * f["workload_ns"] / 1000))
    rows.append(["standard-cell power, mW"] + [f"{c[0]:.3f}" for c in cell_rows])
    rows.append(["standard-cell energy, nJ"] + [f"{c[1]:.2f}" for c in cell_rows])
    out += ["Sign-off's figures", "-" * 18, "", table(["figure"] + labels, rows)]

    # by class
    rows = []
    for kind in CLASSES:
        row = [kind]
        for _, (f, by_class, *_) in results:
            count, total, dynamic, leakage = by_class.get(kind, [0, 0.0, 0.0, 0.0])
            cell_mw = f["power_mw"] - f["macro_power_mw"]
            share = "" if kind == "SRAM views" else f" ({100 * total / cell_mw:.1f}%)"
            row += [count, f"{total:.3f}{share}"]
        rows.append(row)
    header = ["class"] + [h for label in labels for h in (f"{label} cells", f"{label} mW")]
    out += ["By class", "-" * 8, "",
            "The SRAM row is the views' own power in the table. Sign-off adds each SRAM's macro_mw "
            "of the limits to macro_power_mw, and standard-cell power is power_mw less macro_power_mw. "
            "Shares are of standard-cell power.", "", table(header, rows)]

    # by unit
    units = sorted({u for _, (_, _, by_unit, *_) in results for u in by_unit},
                   key=lambda u: -results[0][1][2].get(u, [0, 0.0, 0, 0.0])[1] - results[0][1][2].get(u, [0, 0.0, 0, 0.0])[3])
    rows = []
    for unit in units:
        row = [unit]
        for _, (_, _, by_unit, *_) in results:
            registers, register_mw, logic, logic_mw = by_unit.get(unit, [0, 0.0, 0, 0.0])
            row += [registers, f"{register_mw:.3f}", logic, f"{logic_mw:.3f}"]
        rows.append(row)
    header = ["unit"] + [h for label in labels for h in (f"{label} regs", "mW", "logic cells", "mW")]
    out += ["By unit", "-" * 7, "", "Registers and logic of each unit, without the tree, gates, hold buffers and spares.",
            "", table(header, rows)]

    # by clock-gate group
    groups = sorted({g for _, (_, _, _, by_group, *_) in results for g in by_group},
                    key=lambda g: -sum(results[0][1][3].get(g, [0, 0.0, 0, 0.0, 0.0])[i] for i in (1, 3, 4)))
    rows = []
    for group in groups:
        row = [group_label(group)]
        for _, (_, _, _, by_group, *_) in results:
            registers, register_mw, buffers, tree_mw, gate_mw = by_group.get(group, [0, 0.0, 0, 0.0, 0.0])
            row += [registers, f"{register_mw:.3f}", buffers, f"{tree_mw:.3f}", f"{gate_mw:.3f}",
                    f"{register_mw + tree_mw + gate_mw:.3f}"]
        rows.append(row)
    header = ["group"] + [h for label in labels for h in (f"{label} regs", "mW", "tree cells", "mW", "gate mW", "total mW")]
    out += ["By clock-gate group", "-" * 19, "",
            "Each register under the gate its clock passes, or free under its root. Tree cells count in a group "
            "when every register below them is in it, and in the shared trunk otherwise.", "", table(header, rows)]

    # free registers of clk
    names = sorted({r for _, result in results for r in result[5]}, key=lambda r: -results[0][1][5].get(r, [0, 0.0])[1])
    rows = []
    for register in names[:args.destinations]:
        row = [register]
        for _, result in results:
            count, mw = result[5].get(register, [0, 0.0])
            row += [count, f"{mw:.3f}"]
        rows.append(row)
    header = ["register"] + [h for label in labels for h in (f"{label} bits", "mW")]
    out += ["Free registers of clk", "-" * 21, "",
            f"The {args.destinations} largest groups of registers clocked on every cycle of ``clk``, spares left out. "
            "Their share of the free tree is not included.", "", table(header, rows)]

    # logic by destination
    destinations = sorted({d for _, result in results for d in result[4]},
                          key=lambda d: -results[0][1][4].get(d, [0.0, 0.0])[1])
    rows = []
    for destination in destinations[:args.destinations]:
        row = [destination]
        for _, result in results:
            count, mw = result[4].get(destination, [0.0, 0.0])
            row += [f"{count:.0f}", f"{mw:.3f}"]
        rows.append(row)
    header = ["registers fed"] + [h for label in labels for h in (f"{label} cells", "mW")]
    out += ["Logic by the registers it feeds", "-" * 31, "",
            f"The {args.destinations} largest. A cell in the fan-in cones of several groups is split evenly among them, "
            "so counts are fractional before rounding.", "", table(header, rows)]

    with open(args.output, "w") as output:
        output.write("\n".join(out))


if __name__ == "__main__":
    main()
