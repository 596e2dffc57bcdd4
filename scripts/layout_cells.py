#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

FANOUT_CLASSES = [(1, 1, "1"), (2, 4, "2-4"), (5, 16, "5-16"), (17, 64, "17-64"), (65, None, "over 64")]
LENGTH_CLASSES = [(0, 20, "under 20 um"), (20, 50, "20-50 um"), (50, 100, "50-100 um"),
                  (100, 200, "100-200 um"), (200, None, "over 200 um")]
MODULE_DEPTH = 4                    # levels of logic searched for the registers behind a load
MODULE_SEARCH = 64                  # cells visited at most in that search
FAMILY_MISMATCH_LIMIT = 0.01        # share of cells that keep their name but change function
AREA_TOLERANCE = 0.001
POWER_TOLERANCE = 0.001

ADDED_CLASSES = [
    "port buffers",
    "clock tree buffers",
    "clock gate copies",
    "clock gate enable buffers",
    "memory clock buffers",
    "memory lead buffers",
    "hold buffers",
    "setup rebuffering BUF",
    "setup rebuffering INV",
    "load splitting",
    "electrical repair",
    "rebuilt logic",
    "tie cells",
    "netlist ECO",
    "other",
]
KEPT_CLASSES = ["flops", "clock gates", "memory clock gates", "synthesized logic"]
SPARE_CLASSES = ["spare cells", "revision ties"]
HOLD_PIN_CLASSES = ["scan flop SI", "flop D", "flop SE", "clock gate enable", "inverter input",
                    "buffer input", "other logic input", "macro pin", "output port", "several classes"]


class InputError(Exception):
    pass


def fail_input(message):
    raise InputError(message)


def open_text(name):
    try:
        return open(name)
    except OSError as error:
        fail_input(f"cannot read {name}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(names):
    masters = {}
    for name in names:
        with open_text(name) as stream:
            master = pin = None
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    master = {"size": None, "class": "", "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    try:
                        master["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        fail_input(f"{name}:{number}: cannot parse SIZE")
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "rect": None}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "RECT" and pin is not None and pin["rect"] is None:
                    try:
                        x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    except ValueError:
                        fail_input(f"{name}:{number}: cannot parse RECT")
                    pin["rect"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and pin is not None:
                    pin = None
    for name, master in masters.items():
        if master["size"] is None:
            fail_input(f"LEF macro {name} has no SIZE")
    return masters


def default_lefs(masters_used):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    folder = os.path.join(platform, "lef")
    names = [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    for master in sorted(masters_used):
        if master.startswith("fakeram"):
            names.append(os.path.join(folder, master + ".lef"))
    return names


# DEF
def def_statements(stream, name, section):
    """Yield (first line number, text) of each statement of a DEF section, ending at its END."""
    text, start = None, 0
    for number, line in enumerate(stream, 1):
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text is not None:
                fail_input(f"{name}:{start}: statement not closed before END {section}")
            return
        if text is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                fail_input(f"{name}:{number}: expected '- ' in {section}, found: {stripped[:60]}")
            text, start = stripped, number
        else:
            text += " " + stripped
        if stripped.endswith(";"):
            yield start, text
            text = None
    fail_input(f"{name}: no END {section}")


def read_def(name, components_only=False):
    layout = {"units": None, "components": {}, "pins": {}, "nets": {}}
    placed = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open_text(name) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                for number, text in def_statements(stream, name, "COMPONENTS"):
                    fields = text.split()
                    if len(fields) < 3:
                        fail_input(f"{name}:{number}: cannot parse component")
                    spot = placed.search(text)
                    position = (int(spot.group(1)), int(spot.group(2)), spot.group(3)) if spot else None
                    layout["components"][plain(fields[1])] = (fields[2], position)
                if len(layout["components"]) != expected:
                    fail_input(f"{name}: COMPONENTS says {expected}, read {len(layout['components'])}")
                if components_only:
                    return layout
            elif words[0] == "PINS":
                expected = int(words[1])
                for number, text in def_statements(stream, name, "PINS"):
                    fields = text.split()
                    net = re.search(r"\+\s+NET\s+(\S+)", text)
                    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                    if not net or not direction:
                        fail_input(f"{name}:{number}: pin without NET or DIRECTION")
                    spot = placed.search(text)
                    position = (int(spot.group(1)), int(spot.group(2))) if spot else None
                    layout["pins"][plain(fields[1])] = (plain(net.group(1)), direction.group(1), position)
                if len(layout["pins"]) != expected:
                    fail_input(f"{name}: PINS says {expected}, read {len(layout['pins'])}")
            elif words[0] == "NETS":
                expected = int(words[1])
                read_nets(stream, name, layout["nets"], connection)
                if len(layout["nets"]) != expected:
                    fail_input(f"{name}: NETS says {expected}, read {len(layout['nets'])}")
    if layout["units"] is None:
        fail_input(f"{name}: no UNITS")
    if components_only and not layout["components"]:
        fail_input(f"{name}: no COMPONENTS")
    return layout


def read_nets(stream, name, nets, connection):
    # Only the connections are kept: they come before the first '+' of a net, over one or more lines.
    net, text, start = None, None, 0

    def keep():
        head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)[0]
        pairs = connection.findall(head)
        if head.count("(") != len(pairs):
            fail_input(f"{name}:{start}: cannot parse the connections of net {net}")
        nets[net] = [(plain(inst), plain(pin)) for inst, pin in pairs]

    for number, line in enumerate(stream, 1):
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            if net is not None:
                fail_input(f"{name}:{start}: net {net} not closed")
            return
        if net is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                fail_input(f"{name}:{number}: expected '- ' in NETS, found: {stripped[:60]}")
            fields = stripped.split(None, 2)
            if len(fields) < 2:
                fail_input(f"{name}:{number}: net without a name")
            net, start = plain(fields[1]), number
            text = fields[2] if len(fields) > 2 else ""
        elif text is not None:
            if stripped.startswith("("):
                text += " " + stripped
            else:
                keep()
                text = None
        if text is not None and re.search(r"(?:^|\s)[+;]", text):
            keep()
            text = None
        if stripped.endswith(";"):
            if text is not None:
                keep()
            net, text = None, None
    fail_input(f"{name}: no END NETS")


# VERILOG
def read_verilog(name):
    with open_text(name) as stream:
        source = stream.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    instances, modules = {}, 0
    instance = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    for statement in source.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = instance.match(statement)
        if not match:
            fail_input(f"{name}: cannot parse statement: {statement[:80]}")
        instances[plain(match.group(2).lstrip("\\"))] = match.group(1)
    if modules != 1:
        fail_input(f"{name}: {modules} modules, a flat netlist has one")
    return instances


# POWER TABLE
def read_power(name):
    power = {}
    with open_text(name) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        need = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:len(need)] != need:
            fail_input(f"{name}: header is not {' '.join(need)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail_input(f"{name}:{number}: {len(fields)} columns")
            try:
                power[plain(fields[0])] = (fields[1], float(fields[5]), float(fields[4]))
            except ValueError:
                fail_input(f"{name}:{number}: cannot parse the power figures")
    return power


# CELL KINDS
def master_parts(master):
    """Family, drive, variant and threshold voltage of an ASAP7 master name."""
    match = re.match(r"^(.+?)x(\d*p?\d+)([A-Za-z_]*?)_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        return master, None, "", None
    drive = match.group(2)
    drive = float("0." + drive[1:]) if drive.startswith("p") else float(drive.replace("p", "."))
    family = match.group(1).replace("DFFHQN", "SDFH")
    return family, drive, match.group(3), match.group(4)


def is_flop(master):
    return re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", master) is not None


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_revision_tie(name, master):
    return master.startswith("TIE") and re.search(r"g_revision\[\d+\]", name) is not None \
        and "u_revision_tie" in name


def module_of(name):
    return re.sub(r"\[.*$", "", name.split(".")[0])


def added_class(name, master):
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if name.startswith("clone"):
        return "clock gate copies"
    if name.startswith("clkgate_enable"):
        return "clock gate enable buffers"
    if name.startswith("memory_clock"):
        return "memory clock buffers"
    if name.startswith("memory_lead"):
        return "memory lead buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("rebuffer"):
        return "setup rebuffering INV" if is_inverter(master) else "setup rebuffering BUF"
    if name.startswith("split"):
        return "load splitting"
    if name.startswith(("load_slew", "max_cap", "max_length", "wire")):
        return "electrical repair"
    if name.startswith("remap"):
        return "rebuilt logic"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("eco"):
        return "netlist ECO"
    return "other"


# OUTPUT
def table(title, headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in cells]) for column in range(len(headers))]
    print(title)
    print("  ".join(header.rjust(width) if column else header.ljust(width)
                    for column, (header, width) in enumerate(zip(headers, widths))))
    for row in cells:
        print("  ".join(value.rjust(width) if column else value.ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()


def fanout_class(value):
    for low, high, label in FANOUT_CLASSES:
        if value >= low and (high is None or value <= high):
            return label
    return "none"


def length_class(value):
    for low, high, label in LENGTH_CLASSES:
        if value >= low and (high is None or value < high):
            return label
    return "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_def")
    parser.add_argument("netlist")
    parser.add_argument("--power")
    parser.add_argument("--stages", nargs="+", default=[])
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--report", help="sign-off's report.json of the same layout")
    parser.add_argument("--max-hold-buffers", type=int)
    parser.add_argument("--max-added-buffers", type=int)
    parser.add_argument("--pending", help="pending list, whose rows KEY.BAR keep a listed bar open")
    parser.add_argument("--key", default="layout_cells", help="the pending rows' key (default layout_cells)")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    layout = read_def(args.final_def)
    synthesized = read_verilog(args.netlist)
    components, nets, ports = layout["components"], layout["nets"], layout["pins"]
    units = layout["units"]
    masters_used = {master for master, _ in components.values()} | set(synthesized.values())
    masters = read_lef(args.lef or default_lefs(masters_used))
    for master in sorted(masters_used):
        if master not in masters:
            fail_input(f"master {master} has no LEF")

    # CELL ROLES
    role = {}
    for name, (master, position) in components.items():
        kind = masters[master]["class"]
        if position is None:
            fail_input(f"{args.final_def}: {name} is not placed")
        if name.startswith(("PHY_EDGE_ROW", "TAP_TAPCELL_ROW")) or kind.startswith(("CORE WELLTAP", "ENDCAP")):
            role[name] = "taps and endcaps"
        elif name.startswith("FILLER") or master.startswith(("FILLER", "DECAP")):
            role[name] = "fill and decap"
        elif kind.startswith("BLOCK"):
            role[name] = "memories"
        elif name.startswith("spare_"):
            role[name] = "spare cells"
        elif name in synthesized and is_revision_tie(name, master):
            role[name] = "revision ties"
        elif name in synthesized:
            if is_flop(master):
                role[name] = "flops"
            elif master.startswith("ICG"):
                role[name] = "memory clock gates" if ".u_clock_gate." in plain(name) else "clock gates"
            else:
                role[name] = "synthesized logic"
        else:
            role[name] = added_class(name, master)
    removed = {name: master for name, master in synthesized.items() if name not in components}

    # NETLIST MATCH
    # A netlist synthesized again numbers its cells anew, so the names of the layout's cells no
    # longer tell what was there before; the comparison is refused rather than made by name.
    kept = [name for name in synthesized if name in components]
    changed_function = [name for name in kept
                        if master_parts(synthesized[name])[0] != master_parts(components[name][0])[0]]
    if kept and len(changed_function) > FAMILY_MISMATCH_LIMIT * len(kept):
        fail_input(f"{args.netlist} is not the netlist this layout was built from: {len(changed_function)} "
                   f"of {len(kept)} cells that keep their name have another function "
                   f"(first {changed_function[0]}: {synthesized[changed_function[0]]} against "
                   f"{components[changed_function[0]][0]})")

    # STAGES
    stage_names = [os.path.basename(name).rsplit(".", 1)[0] for name in args.stages]
    stage_sets = [set(read_def(name, components_only=True)["components"]) for name in args.stages]

    def first_stage(name):
        for label, names in zip(stage_names, stage_sets):
            if name in names:
                return label
        return "not in stages"

    def removal_stage(name):
        for label, names in zip(stage_names, stage_sets):
            if name not in names:
                return label
        return "not in stages"

    stage_columns = stage_names + ["not in stages"]

    # CONNECTIVITY
    pins_of = collections.defaultdict(dict)
    driver, loads = {}, collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in ports:
                    fail_input(f"net {net} names port {pin}, which PINS lacks")
                if ports[pin][1] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if inst not in components:
                fail_input(f"net {net} names {inst}, which COMPONENTS lacks")
            master = components[inst][0]
            if pin not in masters[master]["pins"]:
                fail_input(f"net {net} names pin {pin} of {inst}, which {master} lacks")
            pins_of[inst][pin] = net
            if masters[master]["pins"][pin]["direction"] == "OUTPUT":
                if net in driver:
                    fail_input(f"net {net} has two drivers, {driver[net]} and {inst}/{pin}")
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def inputs_of(inst):
        master = masters[components[inst][0]]
        return [net for pin, net in pins_of[inst].items() if master["pins"][pin]["direction"] != "OUTPUT"]

    def outputs_of(inst):
        master = masters[components[inst][0]]
        return [net for pin, net in pins_of[inst].items() if master["pins"][pin]["direction"] == "OUTPUT"]

    def position(inst, pin):
        if inst == "PIN":
            spot = ports[pin][2]
            if spot is None:
                fail_input(f"port {pin} is not placed")
            return spot[0] / units, spot[1] / units
        master_name, (x, y, orient) = components[inst]
        master = masters[master_name]
        width, height = master["size"]
        offset = master["pins"][pin]["rect"] if master["class"].startswith("BLOCK") else None
        if offset is None:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            return x / units + width / 2, y / units + height / 2
        px, py = offset
        placed = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                  "W": (height - py, px), "E": (py, width - px), "FE": (py, px), "FW": (height - py, width - px)}
        dx, dy = placed[orient]
        return x / units + dx, y / units + dy

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    # POWER
    power = read_power(args.power) if args.power else None
    if power is not None:
        missing = [name for name in components if name not in power]
        extra = [name for name in power if name not in components]
        if missing or extra:
            fail_input(f"{args.power}: {len(missing)} layout cells missing from the table "
                       f"(first {missing[:1]}), {len(extra)} table rows not in the layout (first {extra[:1]})")

    # CELLS, AREA AND POWER BY CLASS
    count, cell_area, cell_power, cell_leakage = (collections.Counter() for _ in range(4))
    for name, (master, _) in components.items():
        label = role[name]
        count[label] += 1
        cell_area[label] += area(master)
        if power is not None:
            cell_power[label] += power[name][1]
            cell_leakage[label] += power[name][2]
    standard = KEPT_CLASSES + ADDED_CLASSES + SPARE_CLASSES
    rows = []

    def row(label, cells, area_sum, power_sum, leakage_sum):
        figures = [label, cells, f"{area_sum:.3f}"]
        if power is not None:
            figures += [f"{power_sum * 1e3:.3f}", f"{leakage_sum * 1e3:.3f}"]
        rows.append(figures)

    for label in KEPT_CLASSES:
        row(label + " (synthesized)", count[label], cell_area[label], cell_power[label], cell_leakage[label])
    added_count = sum(count[label] for label in ADDED_CLASSES)
    for label in ADDED_CLASSES:
        row(label + " (added)", count[label], cell_area[label], cell_power[label], cell_leakage[label])
    for label in SPARE_CLASSES:
        row(label, count[label], cell_area[label], cell_power[label], cell_leakage[label])
    total_cells = sum(count[label] for label in standard)
    total_area = sum(cell_area[label] for label in standard)
    total_power = sum(cell_power[label] for label in standard)
    row("standard cells", total_cells, total_area, total_power, sum(cell_leakage[label] for label in standard))
    for label in ("memories", "taps and endcaps", "fill and decap"):
        row(label, count[label], cell_area[label], cell_power[label], cell_leakage[label])
    headers = ["class", "cells", "area_um2"] + (["power_mw", "leakage_mw"] if power is not None else [])
    print(f"layout {args.final_def}")
    print(f"netlist {args.netlist}: {len(synthesized)} cells, {len(kept)} kept in the layout, "
          f"{len(removed)} removed, {len(changed_function)} kept their name with another function")
    print(f"added by the layout: {added_count} cells, {sum(cell_area[label] for label in ADDED_CLASSES):.3f} um2")
    spare_buffers = sum(1 for name, (master, _) in components.items()
                        if role[name] == "spare cells" and (is_buffer(master) or is_inverter(master)))
    print(f"spare cells: {count['spare cells']}, of which {spare_buffers} buffers and inverters, "
          f"none counted as added; revision ties: {count['revision ties']}")
    print()
    table("CELLS, AREA AND POWER BY CLASS (power at the table's corner and activity)", headers, rows)
    checks = []
    if power is not None:
        table_sum = sum(entry[1] for entry in power.values())
        class_sum = sum(cell_power.values())
        same = abs(table_sum - class_sum) <= 1e-9 * max(1.0, abs(table_sum))
        print(f"power table sum {table_sum * 1e3:.3f} mW, classes sum {class_sum * 1e3:.3f} mW: "
              f"{'match' if same else 'MISMATCH'}")
        print()
        checks.append(("power_classes_sum", same))

        by_macro = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, (master, _) in components.items():
            if role[name] == "memories":
                by_macro[master][0] += 1
                by_macro[master][1] += power[name][1]
                by_macro[master][2] += power[name][2]
        table("MEMORIES BY MACRO (power from the table, without the specification's figure per memory)",
              ["macro", "count", "power_mw", "leakage_mw", "power_per_memory_mw"],
              [[master, figures[0], f"{figures[1] * 1e3:.3f}", f"{figures[2] * 1e3:.3f}",
                f"{figures[1] * 1e3 / figures[0]:.3f}"] for master, figures in sorted(by_macro.items())])

    # REMOVED SYNTHESIZED CELLS
    removed_rows = collections.defaultdict(lambda: [0, 0.0])
    for name, master in removed.items():
        kind = "buffers and inverters" if is_buffer(master) or is_inverter(master) else \
            "flops" if is_flop(master) else "logic"
        removed_rows[(kind, removal_stage(name))][0] += 1
        removed_rows[(kind, removal_stage(name))][1] += area(master)
    table("SYNTHESIZED CELLS REMOVED (by the first stage that lacks them; area at the synthesized size)",
          ["kind", "gone by", "cells", "area_um2"],
          [[kind, stage, figures[0], f"{figures[1]:.3f}"]
           for (kind, stage), figures in sorted(removed_rows.items())])

    # RESIZED SYNTHESIZED CELLS
    resize = collections.defaultdict(lambda: [0, 0, 0.0])
    voltage_moves = collections.Counter()
    scan_swapped = 0
    for name in kept:
        before, after = synthesized[name], components[name][0]
        family, drive, variant, voltage = master_parts(before)
        family_after, drive_after, variant_after, voltage_after = master_parts(after)
        if before.startswith("DFFHQN") and after.startswith("SDFH"):
            scan_swapped += 1
        if family != family_after:
            kind = "function changed"
        elif (drive, variant) == (drive_after, variant_after):
            if voltage == voltage_after:
                continue
            kind = "threshold voltage only"
        elif drive_after > drive or (drive_after == drive and area(after) > area(before)):
            kind = "drive up"
        else:
            kind = "drive down"
        group = role[name]
        entry = resize[(kind, group)]
        entry[0] += 1
        entry[1] += voltage != voltage_after
        scan_twin = before.replace("DFFHQN", "SDFH") if before.startswith("DFFHQN") else before
        entry[2] += area(after) - area(scan_twin if scan_twin in masters else before)
        if voltage != voltage_after:
            voltage_moves[f"{voltage} to {voltage_after}"] += 1
    order = ["drive up", "drive down", "threshold voltage only", "function changed"]
    resize_rows = [[kind, group, figures[0], figures[1], f"{figures[2]:+.3f}"]
                   for kind in order for group in KEPT_CLASSES + ["revision ties"]
                   for figures in [resize.get((kind, group))] if figures]
    resize_rows.append(["all", "", sum(entry[0] for entry in resize.values()),
                        sum(entry[1] for entry in resize.values()),
                        f"{sum(entry[2] for entry in resize.values()):+.3f}"])
    print(f"scan flops swapped in for plain flops (not counted as resized): {scan_swapped}")
    table("SYNTHESIZED CELLS RESIZED (master changed; area change against the synthesized or scan master)",
          ["change", "kind", "cells", "of which VT changed", "area_change_um2"], resize_rows)
    table("THRESHOLD VOLTAGE CHANGES", ["change", "cells"], sorted(voltage_moves.items()))

    # STAGE OF EACH ADDED CLASS
    if args.stages:
        staged = collections.defaultdict(collections.Counter)
        for name in components:
            if role[name] in ADDED_CLASSES:
                staged[role[name]][first_stage(name)] += 1
        table("ADDED CELLS BY THE STAGE THAT FIRST HAS THEM", ["class"] + stage_columns + ["all"],
              [[label] + [staged[label][stage] for stage in stage_columns] + [count[label]]
               for label in ADDED_CLASSES if count[label]])

    # HOLD BUFFERS
    holds = [name for name in components if role[name] == "hold buffers"]
    hold_set = set(holds)

    def pin_class(inst, pin):
        if inst == "PIN":
            return "output port"
        master = components[inst][0]
        if role[inst] == "memories":
            return "macro pin"
        if is_flop(master):
            return {"SI": "scan flop SI", "D": "flop D", "SE": "flop SE"}.get(pin, "other logic input")
        if master.startswith("ICG"):
            return "clock gate enable"
        if is_inverter(master):
            return "inverter input"
        if is_buffer(master):
            return "buffer input"
        return "other logic input"

    hold_ends = {}
    for name in holds:
        classes, stack, seen = set(), [name], {name}
        while stack:
            for net in outputs_of(stack.pop()):
                for inst, pin in loads[net]:
                    if inst in hold_set:
                        if inst not in seen:
                            seen.add(inst)
                            stack.append(inst)
                    else:
                        classes.add(pin_class(inst, pin))
        hold_ends[name] = classes.pop() if len(classes) == 1 else "several classes" if classes else "no load"
    hold_table = collections.defaultdict(collections.Counter)
    for name in holds:
        hold_table[hold_ends[name]][first_stage(name) if args.stages else "all"] += 1
    columns = stage_columns if args.stages else ["all"]
    hold_area = collections.Counter()
    hold_power = collections.Counter()
    for name in holds:
        hold_area[hold_ends[name]] += area(components[name][0])
        if power is not None:
            hold_power[hold_ends[name]] += power[name][1]
    labels = HOLD_PIN_CLASSES + sorted(set(hold_ends.values()) - set(HOLD_PIN_CLASSES))
    table("HOLD BUFFERS BY THE PIN CLASS THEIR CHAIN ENDS ON, AND BY STAGE",
          ["chain ends on"] + columns + ["all", "area_um2"] + (["power_mw"] if power is not None else []),
          [[label] + [hold_table[label][stage] for stage in columns] + [sum(hold_table[label].values()),
           f"{hold_area[label]:.3f}"] + ([f"{hold_power[label] * 1e3:.3f}"] if power is not None else [])
           for label in labels if hold_table[label]])

    # HOLD CHAINS ENDING ON INVERTERS
    behind = collections.Counter()
    for name in holds:
        if hold_ends[name] != "inverter input":
            continue
        for net in outputs_of(name):
            for inst, pin in loads[net]:
                if inst not in hold_set and is_inverter(components[inst][0]):
                    for following in outputs_of(inst):
                        for load, load_pin in loads[following]:
                            behind[pin_class(load, load_pin)] += 1
    table("LOADS OF THE INVERTERS THAT END HOLD CHAINS (pins)", ["pin class", "pins"],
          sorted(behind.items(), key=lambda item: -item[1]))

    # SCAN-IN HOLD CHAINS
    si_pins = [(inst, pins["SI"]) for inst, pins in pins_of.items()
               if "SI" in pins and is_flop(components[inst][0]) and role[inst] != "spare cells"]
    lengths, sources = collections.Counter(), collections.Counter()
    links, chain_buffers = 0, set()
    for inst, net in si_pins:
        source = driver.get(net)
        length = 0
        while source is not None and source[0] in hold_set:
            length += 1
            chain_buffers.add(source[0])
            upstream = inputs_of(source[0])
            source = driver.get(upstream[0]) if upstream else None
            if source is not None and source[0] in hold_set:
                links += 1
        if length:
            lengths[length] += 1
            if source is None:
                sources["undriven"] += 1
            elif source[0] == "PIN":
                sources["input port"] += 1
            elif is_flop(components[source[0]][0]):
                sources[f"flop {source[1]}"] += 1
            else:
                sources[role[source[0]]] += 1
    ending = sum(lengths.values())
    print("SCAN-IN HOLD CHAINS")
    print(f"scan flop SI pins: {len(si_pins)}")
    print(f"SI pins that end a hold buffer chain: {ending}")
    print(f"hold buffers on those chains: {len(chain_buffers)}")
    print(f"buffer-to-buffer links on those chains: {links}")
    print("chain sources: " + ", ".join(f"{label} {number}" for label, number in sorted(sources.items())))
    print()
    table("SCAN-IN CHAIN LENGTH (hold buffers between the source and SI)", ["length", "SI pins"],
          sorted(lengths.items()))

    # SETUP REBUFFERING TREES
    def traversable(inst):
        if inst == "PIN" or inst in synthesized or role[inst] in ("clock tree buffers", "memories"):
            return False
        master = components[inst][0]
        return is_buffer(master) or is_inverter(master)

    rebuffers = [name for name in components if name.startswith("rebuffer")]
    roots = collections.defaultdict(list)
    untraced = 0
    for name in rebuffers:
        current, seen = name, set()
        while True:
            upstream = inputs_of(current)
            source = driver.get(upstream[0]) if upstream else None
            if source is None or current in seen:
                break
            seen.add(current)
            if not traversable(source[0]):
                break
            current = source[0]
        if source is None:
            untraced += 1
            continue
        roots[upstream[0]].append(name)

    module_cache = {}

    def logic_modules(inst):
        if inst in module_cache:
            return module_cache[inst]
        found, frontier, seen = set(), [inst], {inst}
        for _ in range(MODULE_DEPTH):
            following = []
            for cell in frontier:
                for net in outputs_of(cell):
                    for load, pin in loads[net]:
                        if load == "PIN":
                            found.add("port")
                        elif is_flop(components[load][0]) or role[load] == "memories":
                            found.add(module_of(load))
                        elif load not in seen and len(seen) < MODULE_SEARCH:
                            seen.add(load)
                            following.append(load)
            if found:
                break
            frontier = following
        module_cache[inst] = found
        return found

    trees = []
    for net, members in roots.items():
        root = driver[net]
        leaves, stack, seen, other_buffers = [], [net], {net}, 0
        while stack:
            for inst, pin in loads[stack.pop()]:
                if traversable(inst):
                    if not inst.startswith("rebuffer"):
                        other_buffers += 1
                    for following in outputs_of(inst):
                        if following not in seen:
                            seen.add(following)
                            stack.append(following)
                else:
                    leaves.append((inst, pin))
        points = [position(*root)] + [position(*leaf) for leaf in leaves]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        length = (max(xs) - min(xs)) + (max(ys) - min(ys))
        if root[0] == "PIN":
            kind = "port"
        elif is_flop(components[root[0]][0]):
            kind = "flop"
        elif role[root[0]] == "memories":
            kind = "macro"
        else:
            kind = "logic"
        modules = collections.Counter()
        for inst, pin in leaves:
            if inst == "PIN":
                modules["port"] += 1
            elif is_flop(components[inst][0]) or role[inst] == "memories":
                modules[module_of(inst)] += 1
            else:
                found = logic_modules(inst)
                for module in found or {"logic"}:
                    modules[module] += 1 / max(1, len(found))
        main_module = modules.most_common(1)[0][0] if modules else "none"
        inverters = sum(is_inverter(components[member][0]) for member in members)
        trees.append({"net": net, "driver": root, "kind": kind, "fanout": len(leaves), "length": length,
                      "buffers": len(members) - inverters, "inverters": inverters, "other": other_buffers,
                      "module": main_module, "modules": modules})

    def tree_table(title, key, labels):
        groups = collections.defaultdict(lambda: [0, 0, 0])
        for tree in trees:
            entry = groups[key(tree)]
            entry[0] += 1
            entry[1] += tree["buffers"]
            entry[2] += tree["inverters"]
        rows = [[label, groups[label][0], groups[label][1], groups[label][2], groups[label][1] + groups[label][2]]
                for label in labels if label in groups or label != "none"]
        rows.append(["all", len(trees), sum(tree["buffers"] for tree in trees),
                     sum(tree["inverters"] for tree in trees),
                     sum(tree["buffers"] + tree["inverters"] for tree in trees)])
        table(title, ["class", "nets", "BUF", "INV", "rebuffer cells"], rows)

    print("SETUP REBUFFERING BY ORIGINAL NET")
    print(f"rebuffer cells: {len(rebuffers)}, on {len(trees)} original nets, untraced {untraced}")
    print()
    tree_table("BY FANOUT OF THE ORIGINAL NET (loads past all added buffers and inverters)",
               lambda tree: fanout_class(tree["fanout"]),
               [label for _, _, label in FANOUT_CLASSES] + ["none"])
    tree_table("BY HALF PERIMETER OF THE DRIVER AND LOADS",
               lambda tree: length_class(tree["length"]), [label for _, _, label in LENGTH_CLASSES])
    tree_table("BY DRIVER KIND", lambda tree: tree["kind"], ["flop", "macro", "port", "logic"])
    module_labels = sorted({tree["module"] for tree in trees},
                           key=lambda label: -sum(tree["buffers"] + tree["inverters"]
                                                  for tree in trees if tree["module"] == label))
    tree_table("BY MODULE OF THE LOADS (most loads; logic loads by the registers within "
               f"{MODULE_DEPTH} levels)", lambda tree: tree["module"], module_labels)
    trees.sort(key=lambda tree: -(tree["buffers"] + tree["inverters"]))
    rows = []
    for tree in trees[:args.top]:
        root = tree["driver"]
        where = root[1] if root[0] == "PIN" else f"{root[0]}/{root[1]}"
        modules = ", ".join(f"{module} {round(number)}" for module, number in tree["modules"].most_common(3))
        rows.append([tree["net"], where[:60], tree["kind"], tree["fanout"], f"{tree['length']:.1f}",
                     tree["buffers"], tree["inverters"], modules])
    table(f"TOP {args.top} ORIGINAL NETS BY REBUFFER CELLS",
          ["net", "driver", "kind", "fanout", "hpwl_um", "BUF", "INV", "load modules"], rows)

    # SIGN-OFF FIGURES
    if args.report:
        with open_text(args.report) as stream:
            try:
                figures = json.load(stream)["figures"]
            except (ValueError, KeyError):
                fail_input(f"{args.report}: no figures")
        try:
            signoff_area, signoff_cells = figures["cell_area_um2"], figures["placed_cells"]
        except KeyError as error:
            fail_input(f"{args.report}: no {error}")
        good = abs(total_area - signoff_area) <= AREA_TOLERANCE * signoff_area
        print(f"cell_area_um2 {total_area:.3f} signoff {signoff_area:.3f} "
              f"({(total_area / signoff_area - 1) * 100:+.4f} %) {'PASS' if good else 'FAIL'}")
        checks.append(("cell_area", good))
        good = total_cells == signoff_cells
        print(f"placed_cells {total_cells} signoff {signoff_cells} {'PASS' if good else 'FAIL'}")
        checks.append(("placed_cells", good))
        if power is not None:
            groups = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
            if all(key in figures for key in groups):
                signoff_cells_power = sum(figures[key] for key in groups)
                good = abs(total_power * 1e3 - signoff_cells_power) <= POWER_TOLERANCE * signoff_cells_power
                print(f"cell_power_mw {total_power * 1e3:.3f} signoff clock, sequential and combinational "
                      f"{signoff_cells_power:.3f} {'PASS' if good else 'FAIL'}")
                checks.append(("cell_power", good))
            if "macro_power_mw" in figures:
                print(f"memory_power_mw {cell_power['memories'] * 1e3:.3f} in the table, "
                      f"signoff macro_power_mw {figures['macro_power_mw']:.3f}")
        print()

    # BARS
    # Spare buffers and inverters wait for a metal change and are not the layout's repair.
    layout_buffers = sum(1 for name, (master, _) in components.items()
                         if (is_buffer(master) or is_inverter(master)) and role[name] != "spare cells")
    netlist_buffers = sum(1 for master in synthesized.values() if is_buffer(master) or is_inverter(master))
    bars = [("hold_buffers", len(holds), args.max_hold_buffers),
            ("added_buffers_inverters", layout_buffers - netlist_buffers, args.max_added_buffers)]
    # A bar missed may have a row of its own in the pending list, as KEY.BAR. Every missed
    # bar needs its row, and a row whose bar is met must go.
    rows = set()
    if args.pending:
        for line in open_text(args.pending).read().splitlines():
            match = re.match(rf"^{re.escape(args.key)}\.(\S+)\s", line)
            if match:
                rows.add(match.group(1))
    missed = []
    for label, value, bar in bars:
        if bar is None:
            print(f"{label} {value}")
        else:
            print(f"{label} {value} bar {bar} {'PASS' if value <= bar else 'FAIL'}")
            if value > bar:
                missed.append(label)
    failed = [label for label, good in checks if not good]
    for label in failed:
        print(f"check {label} FAIL")
    unlisted = [label for label in missed if label not in rows]
    stale = sorted(rows - set(missed))

    # Verdict line for the sign-off figures
    figures = ", ".join(f"{label.replace('_', ' ')} {value}" + ("" if bar is None else f" (bar {bar})")
                        for label, value, bar in bars)
    if failed or unlisted or stale:
        extra = f"; rows whose bar is met: {', '.join(stale)}" if stale else ""
        print(f"FAIL layout_cells: {figures}{extra}")
        return 1
    if missed:
        print(f"OPEN layout_cells: {figures}; {', '.join(missed)} listed in {args.pending}")
    else:
        print(f"PASS layout_cells: {figures}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"layout_cells: {error}", file=sys.stderr)
        sys.exit(2)
