#!/usr/bin/env python3
"""Power by class from a sign-off run's per-instance power (power/instances.tsv), the final
netlist and, optionally, the run's activity (activity/activity.tcl).

Classes: macros (with the Liberty energy of their clock pins and the limits' per-macro
figures), clock tree by branch, clock gates, registers gated and ungated by unit, logic by
unit and the layout's repair cells by kind. A cell's unit is the first part of its name
(u_corr, u_chol, ...); a synthesized cell with a numbered name takes the unit of the first
register or macro that it drives. Writes a table in reStructuredText and a TSV of registers.

usage: power_classes.py INSTANCES.tsv FINAL.v [--activity ACTIVITY.tcl] [--limits LIMITS.toml]
       [--period-ns P] [--label NAME] [--out DIR] [--beside DIR --beside-label NAME]

DIR/classes.tsv, macros.tsv and registers.tsv are written, and DIR/classes.rst, a grouped table
(beside another run's classes.tsv with --beside).
"""
import argparse, collections, csv, os, re, sys, tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQ = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC|DFFH|DFFL)")
CLOCK_PIN_ENERGY_PJ = 1.345  # fakeram / fakeregfile Liberty: energy of one clock pin transition, either edge

def parse_netlist(path):
    """instance -> (cell, {pin: net})"""
    text = open(path).read()
    insts = {}
    for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = m.group(1), m.group(2), m.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for p in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            net = (p.group(2) or "").strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[p.group(1)] = net
        insts[name] = (cell, pins)
    return insts

def is_output(cell, pin):
    if cell.startswith("fake"):
        return pin.endswith("_out")
    return pin in OUTPUT_PINS

def unit_of(name):
    m = re.match(r"(u_[A-Za-z0-9_]+?)\.", name)
    return m.group(1) if m else None

GROUPS = [("SRAMs", lambda c, p: c == "macro"),
          ("clock tree", lambda c, p: c.startswith("clock tree")),
          ("clock gates", lambda c, p: c == "clock gate"),
          ("registers, gated", lambda c, p: c == "registers gated"),
          ("registers, ungated", lambda c, p: c == "registers ungated"),
          ("logic", lambda c, p: c == "logic"),
          ("repair, port and scan enable buffers", lambda c, p: c.startswith(("repair", "port", "scan enable"))),
          ("spare cells", lambda c, p: c == "spare"),
          ("fill, decap and taps", lambda c, p: c == "physical")]

def spec_mw(a, macro_rows):
    if not a.limits:
        return 0.0
    figures = tomllib.load(open(a.limits, "rb")).get("power", {}).get("macro_mw", {})
    return sum(figures.get(cell, 0.0) for _, cell, *_ in macro_rows)

def read_classes(path):
    rows = {}
    for r in csv.DictReader(open(path), delimiter="\t"):
        rows[(r["class"], r["part"])] = float(r["total_mw"])
    return rows

def write_rst(a, table, summary):
    """Grouped table in mW: each group's total, then its parts."""
    mine = {k: sum(v[1:]) for k, v in table.items() if k[0] != "macro"}
    mine.update(summary)
    other = read_classes(os.path.join(a.beside, "classes.tsv")) if a.beside else None
    if other is not None and ("macro", "the limits' per-macro figures") not in other:
        sys.exit("power_classes: the --beside table has no row of the limits' figures")
    keys = sorted(set(mine) | set(other or {}))
    lines = []
    width = 58
    head = f"{'Class':<{width}} " + (f"{a.beside_label:>10} " if other is not None else "") + f"{a.label:>10}"
    rule = "=" * width + " " + ("=" * 10 + " " if other is not None else "") + "=" * 10
    lines += [rule, head, rule]
    def fmt(v):
        return f"{v:10.3f}" if v is not None else f"{'-':>10}"
    def row(label, ours, theirs):
        text = f"{label:<{width}} "
        if other is not None:
            text += fmt(theirs) + " "
        return text + fmt(ours)
    outside = [0.0, 0.0]
    for group, test in GROUPS:
        members = [k for k in keys if test(*k)]
        if not members:
            continue
        ours = sum(mine.get(k, 0.0) for k in members)
        theirs = sum(other.get(k, 0.0) for k in members) if other is not None else None
        lines.append(row(f"**{group}**", ours, theirs))
        if group not in ("SRAMs", "fill, decap and taps"):
            outside[0] += ours
            outside[1] += theirs or 0.0
        parts = sorted(members, key=lambda k: -max(mine.get(k, 0.0), (other or {}).get(k, 0.0)))
        shown = [k for k in parts if max(mine.get(k, 0.0), (other or {}).get(k, 0.0)) >= 0.01]
        for k in shown[:12]:
            label = "  " + (k[1] if k[1] else k[0]) + ("" if group in ("SRAMs",) or k[0] in (group,) or not k[1] else f" ({k[0]})" if k[0].startswith(("clock tree", "repair")) else "")
            lines.append(row(label[:width], mine.get(k), other.get(k) if other is not None else None))
        rest = [k for k in parts if k not in shown[:12]]
        if rest:
            lines.append(row(f"  {len(rest)} smaller parts", sum(mine.get(k, 0.0) for k in rest),
                             sum(other.get(k, 0.0) for k in rest) if other is not None else None))
    lines.append(row("**outside the SRAMs (clock, sequential, logic)**", outside[0], outside[1] if other is not None else None))
    total = outside[0] + sum(mine.get(k, 0.0) for k in keys if k[0] == "macro")
    total_other = outside[1] + sum(other.get(k, 0.0) for k in keys if k[0] == "macro") if other is not None else None
    lines.append(row("**in all**", total, total_other))
    lines.append(rule)
    with open(os.path.join(a.out, "classes.rst"), "w") as f:
        f.write("\n".join(lines) + "\n")

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("instances"); ap.add_argument("netlist")
    ap.add_argument("--activity"); ap.add_argument("--limits")
    ap.add_argument("--period-ns", type=float, default=1.111)
    ap.add_argument("--label", default="run"); ap.add_argument("--out", default=".")
    ap.add_argument("--beside"); ap.add_argument("--beside-label", default="before")
    a = ap.parse_args()

    power = {}
    for r in csv.DictReader(open(a.instances), delimiter="\t"):
        power[r["instance"]] = (r["cell"], float(r["internal_w"]), float(r["switching_w"]), float(r["leakage_w"]))
    insts = parse_netlist(a.netlist)
    missing = [n for n in power if n not in insts and not n.startswith(("FILLER", "TAP", "PHY"))]
    if missing:
        sys.exit(f"power_classes: {len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")

    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if not net:
                continue
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    activity = {}
    if a.activity:
        for line in open(a.activity):
            m = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if m:
                activity[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
        if not activity:
            sys.exit("power_classes: no activity lines read")

    def seq(cell):
        return bool(SEQ.match(cell)) and not cell.startswith("ICG")

    # clock network: from each clock port through buffers, inverters and clock gates
    clock_cells, gated_by, tree_parent = {}, {}, {}
    sinks = {}
    for port in ("clk_core", "clk_fe"):
        stack = [(port, None, port)]
        while stack:
            net, gate, parent = stack.pop()
            for inst, pin in loads.get(net, []):
                cell, pins = insts[inst]
                if re.match(r"^(BUF|INV|CKINV|HB)", cell):
                    clock_cells[inst] = port; tree_parent[inst] = parent
                    stack.append((pins.get("Y"), gate, inst))
                elif cell.startswith("ICG") and pin == "CLK":
                    clock_cells[inst] = port; tree_parent[inst] = parent
                    stack.append((pins.get("GCLK"), inst, inst))
                elif seq(cell) or cell.startswith("fake"):
                    sinks[(inst, pin)] = (port, gate, parent)

    # the unit of a cell: its own name, else the first register or macro it drives
    unit_cache = {}
    def unit_forward(name):
        if name in unit_cache:
            return unit_cache[name]
        unit_cache[name] = None
        seen, frontier, found = {name}, [name], None
        for _ in range(40):
            nxt = []
            for n in frontier:
                cell, pins = insts[n]
                for pin, net in pins.items():
                    if not is_output(cell, pin):
                        continue
                    for ld, _p in loads.get(net, []):
                        u = unit_of(ld)
                        if u and (seq(insts[ld][0]) or insts[ld][0].startswith("fake")):
                            found = u; break
                        if ld not in seen:
                            seen.add(ld); nxt.append(ld)
                    if found: break
                if found: break
            if found or not nxt:
                break
            frontier = nxt[:2000]
        unit_cache[name] = found or "top"
        return unit_cache[name]

    def unit(name):
        return unit_of(name) or unit_forward(name)

    # the unit a clock cell serves: the most common unit of the sinks below it
    below = collections.defaultdict(collections.Counter)
    for (inst, pin), (port, gate, parent) in sinks.items():
        u = unit_of(inst) or "top"
        p = parent
        while p in clock_cells:
            below[p][u] += 1
            p = tree_parent.get(p)

    REPAIR = [("rebuffer", "repair: rebuffer"), ("split", "repair: rebuffer"), ("remap", "repair: remap"),
              ("hold", "repair: hold"), ("scan_en_tree", "scan enable tree"), ("macro_input", "repair: macro inputs"),
              ("load_slew", "repair: slew"), ("input", "port buffers"), ("output", "port buffers"),
              ("wire", "repair: wire"), ("max_cap", "repair: slew"), ("eco", "repair: eco")]
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    regs = []
    macro_rows = []
    for name, (cell, internal, switching, leakage) in power.items():
        if name.startswith(("FILLER", "TAP", "PHY")) or cell.startswith(("DECAP", "FILLER", "TAPCELL")):
            key = ("physical", "fill, decap, taps")
        elif cell.startswith("fake"):
            key = ("macro", name)
            clock_pins = [p for p in insts[name][1] if p in ("clk", "rclk", "wclk")]
            toggles = 0.0
            for p in clock_pins:
                toggles += activity[f"{name}.{p}"][0] if activity else 2.0 / (a.period_ns * 1e-9)
            clock_mw = CLOCK_PIN_ENERGY_PJ * 1e-12 * toggles * 1e3
            macro_rows.append((name, cell, len(clock_pins), clock_mw, internal * 1e3, leakage * 1e3, (internal + switching + leakage) * 1e3))
        elif name.startswith("spare_g"):
            key = ("spare", "scan flops" if seq(cell) else "gates and ties")
        elif name in clock_cells:
            port = clock_cells[name]
            if cell.startswith("ICG") and re.search(r"\.u_(clock|read|write)_gate$", name):
                key = ("clock gate", "SRAM clock gates")
            elif cell.startswith("ICG"):
                u = below[name].most_common(1)[0][0] if below[name] else "none"
                key = ("clock gate", u)
            elif name.startswith("macro_clock"):
                key = (f"clock tree {port}", "macro clock buffers")
            else:
                total = sum(below[name].values())
                u, n = below[name].most_common(1)[0] if below[name] else ("none", 0)
                key = (f"clock tree {port}", u if total and n == total else "trunk (several units)")
        elif seq(cell):
            sink = sinks.get((name, "CLK"))
            gated = "gated" if sink and sink[1] else "ungated"
            u = unit_of(name) or "top"
            key = (f"registers {gated}", u)
            q = "QN" if "QN" in insts[name][1] else "Q"
            rate = activity[f"{name}.{q}"][0] if activity else None
            regs.append((name, cell, u, gated, sink[1] if sink else "", (internal + switching + leakage) * 1e3,
                         "" if rate is None else rate * a.period_ns * 1e-9 / 2))
        else:
            kind = next((label for prefix, label in REPAIR if name.startswith(prefix)), None)
            key = (kind, "") if kind else ("logic", unit(name))
        row = table[key]
        row[0] += 1; row[1] += internal * 1e3; row[2] += switching * 1e3; row[3] += leakage * 1e3

    os.makedirs(a.out, exist_ok=True)
    with open(os.path.join(a.out, "classes.tsv"), "w") as f:
        f.write("class\tpart\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (c, p), (n, i, s, l) in sorted(table.items()):
            if c == "macro":
                continue
            f.write(f"{c}\t{p}\t{n}\t{i:.4f}\t{s:.4f}\t{l:.4f}\t{i+s+l:.4f}\n")
    summary = {("macro", "Liberty energy of the clock pins"): sum(r[3] for r in macro_rows),
               ("macro", "the rest: other pins and leakage"): sum(r[6] for r in macro_rows) - sum(r[3] for r in macro_rows),
               ("macro", "the limits' per-macro figures"): spec_mw(a, macro_rows)}
    with open(os.path.join(a.out, "classes.tsv"), "a") as f:
        for (c, p), v in summary.items():
            f.write(f"{c}\t{p}\t\t\t\t\t{v:.4f}\n")
    write_rst(a, table, summary)
    with open(os.path.join(a.out, "macros.tsv"), "w") as f:
        f.write("instance\tcell\tclock_pins\tclock_pin_mw\tinternal_mw\tleakage_mw\ttotal_mw\n")
        for r in sorted(macro_rows):
            f.write("%s\t%s\t%d\t%.3f\t%.3f\t%.4f\t%.3f\n" % r)
    with open(os.path.join(a.out, "registers.tsv"), "w") as f:
        f.write("instance\tcell\tunit\tclock\tgate\ttotal_mw\tq_changes_per_cycle\n")
        for r in sorted(regs):
            f.write("\t".join(str(x) if not isinstance(x, float) else f"{x:.5f}" for x in r) + "\n")

    # summary by class
    spec = 0.0
    if a.limits:
        lim = tomllib.load(open(a.limits, "rb"))
        figures = lim.get("power", {}).get("macro_mw", {})
        spec = sum(figures.get(cell, 0.0) for _, cell, *_ in macro_rows)
    by_class = collections.defaultdict(float)
    for (c, p), (n, i, s, l) in table.items():
        by_class[c.split(" ")[0] if c.startswith(("registers", "clock tree")) else c] += i + s + l
    clock_pin = sum(r[3] for r in macro_rows)
    print(f"{a.label}: power by class (mW)")
    print(f"  macros, Liberty clock pins  {clock_pin:8.3f}")
    print(f"  macros, the rest             {sum(r[6] for r in macro_rows) - clock_pin:8.3f}")
    print(f"  macros, limits' figures      {spec:8.3f}")
    for (c, p), (n, i, s, l) in sorted(table.items(), key=lambda kv: (kv[0][0], -sum(kv[1][1:]))):
        if c == "macro":
            continue
        print(f"  {c:22s} {p:26s} {n:7d} {i+s+l:8.3f}")
    logic = sum(i + s + l for (c, p), (n, i, s, l) in table.items() if c not in ("macro", "physical"))
    print(f"  outside the SRAMs            {logic:8.3f}")
    print(f"  in all                       {sum(r[6] for r in macro_rows) + spec + logic:8.3f}")

if __name__ == "__main__":
    main()
