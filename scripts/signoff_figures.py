import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--floorplan-def", required=True)
parser.add_argument("--placed-def", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bank-report", required=True)
parser.add_argument("--clock-reports", nargs="+", required=True)
parser.add_argument("--own", nargs="*", default=[], help="KEY=FILE, a log with a PASS, OPEN or FAIL line")
parser.add_argument("--pin-log", required=True)
parser.add_argument("--pending", required=True)
args = parser.parse_args()

SLVT_MAX_PCT = 28.0
START_UTILIZATION_PCT = 56.0
START_TOLERANCE_PCT = 0.5
IR_DROP_MAX_PCT = 3.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

results = []


def result(key, status, detail, measured=True):
    results.append((key, status, detail, measured))


def read(name):
    with open(name) as stream:
        return stream.read()


# PENDING
pending = {}
try:
    for line in read(args.pending).splitlines():
        match = re.match(r"^(\S+)\s+(.*)$", line.strip())
        if match and ":" not in match.group(1) and not line.startswith("#"):
            pending[match.group(1)] = match.group(2)
except FileNotFoundError:
    pass

# CELL SIZES
sizes, blocks, sites = {}, set(), {}
for name in args.lef:
    text = read(name)
    for site, height in re.findall(r"^SITE (\S+)\s.*?SIZE [\d.]+ BY ([\d.]+)", text, re.S | re.M):
        sites[site] = float(height)
    for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[macro] = float(size.group(1)) * float(size.group(2))
        if re.search(r"CLASS BLOCK", body):
            blocks.add(macro)


def layout(name):
    """Cell and macro areas and the core area of a DEF, with the masters of its cells."""
    text = read(name)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = re.findall(r"^\s*- \S+ (\S+)", section, re.M)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(unknown[:3])}")
    cells = [master for master in masters if master not in blocks and not PHYSICAL.match(master)]
    # The rows span the core.
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        raise ValueError("no rows")
    left = min(int(x) for site, x, y, count, step in rows) / units
    right = max(int(x) + int(count) * int(step) for site, x, y, count, step in rows) / units
    bottom = min(int(y) for site, x, y, count, step in rows) / units
    top = max(int(y) / units + sites[site] for site, x, y, count, step in rows)
    cell_area = sum(sizes[master] for master in cells)
    macro_area = sum(sizes[master] for master in masters if master in blocks)
    return cells, cell_area, macro_area, (right - left) * (top - bottom)


def utilization(key, name, bar):
    try:
        cells, cell_area, macro_area, core_area = layout(name)
    except (OSError, AttributeError, ValueError) as error:
        result(key, "FAIL", f"{name} can't be read: {error}", False)
        return None
    share = 100 * (cell_area + macro_area) / core_area
    detail = f"{share:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2) in {name}"
    if bar:
        result(key, "PASS" if abs(share - START_UTILIZATION_PCT) <= START_TOLERANCE_PCT else "FAIL",
               f"{detail}, the specification's {START_UTILIZATION_PCT:.0f}% within {START_TOLERANCE_PCT}")
    else:
        result(key, "INFO", f"{detail}, no bar")
    return cells


# UTILIZATION
# The specification sets the starting figure; repair and scan raise it after that.
utilization("utilization_start", args.floorplan_def, True)
utilization("utilization_placed", args.placed_def, False)

# SLVT SHARE
cells = utilization("utilization_final", args.final_def, False)
if cells:
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100 * slvt / len(cells)
    result("slvt_share", "PASS" if share <= SLVT_MAX_PCT else "FAIL",
           f"{slvt} of {len(cells)} cells are SLVT, {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")

# SIGN-OFF REPORT
try:
    report = json.loads(read(args.report))
    print(f"sign-off run: {report['verdict']}, not run: {', '.join(report.get('not_run', [])) or 'none'}")
except (OSError, ValueError, KeyError, TypeError) as error:
    result("signoff_report", "FAIL", f"{args.report} can't be read ({error!r})", False)
    report = {}
try:
    figure = report["checks"]["placement"]["figures"]["utilisation_pct"]
    result("utilization_signoff", "INFO", f"{figure['value'] if isinstance(figure, dict) else figure:.1f}% "
           "with taps, sign-off's figure for the final layout, no bar")
except (KeyError, TypeError) as error:
    result("utilization_signoff", "FAIL", f"{args.report} has no placement figure ({error!r})", False)

# Each rail's static drop, as the ir check gives it in its drop/NET items.
try:
    items = [item for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
    if not items:
        raise KeyError("no drop items")
    for item in items:
        rail = item["name"].split("/", 1)[1]
        value = re.match(r"^\s*(-?[\d.]+(?:e-?\d+)?) %", item["text"])
        if not value:
            result(f"ir_drop_{rail}", "FAIL", f"no figure in '{item['text']}'", False)
            continue
        drop = float(value.group(1))
        result(f"ir_drop_{rail}", "PASS" if drop <= IR_DROP_MAX_PCT else "FAIL",
               f"{drop:.2f}% static drop (at most {IR_DROP_MAX_PCT:.0f}%)")
except (KeyError, TypeError) as error:
    result("ir_drop", "FAIL", f"{args.report} has no ir drop items ({error!r})", False)

# BANK READ SLACK
# One row a bank with its ten stages and its worst slack last, in ps, then the request
# registers' own loop and the gate enables they reach, which the banks share.
BANK_STAGES = 10
try:
    text = read(args.bank_report)
    rows = re.findall(r"^(\d+)\s+(?:east|west)\s+\d\s+(?:inner|outer)\s+(?:near|far)\s+\S+,\s+\S+"
                      rf"(?:\s+-?[\d.]+){{{BANK_STAGES}}}\s+(-?[\d.]+)$", text, re.M)
    slack = {int(bank): float(worst) for bank, worst in rows}
    shared = {key: float(value) for key, value in
              re.findall(r"^request registers to (themselves|gate enables): (-?[\d.]+) ps, \S+ -> \S+$", text, re.M)}
    if sorted(slack) != list(range(16)):
        result("bank_read_slack", "FAIL", f"{args.bank_report} has rows for banks {sorted(slack)}, not 0 to 15", False)
    elif sorted(shared) != ["gate enables", "themselves"]:
        result("bank_read_slack", "FAIL", f"{args.bank_report} lacks the request registers' lines", False)
    else:
        bank = min(slack, key=slack.get)
        negative = sum(1 for value in slack.values() if value < 0) + sum(1 for value in shared.values() if value < 0)
        result("bank_read_slack", "PASS" if negative == 0 else "FAIL",
               f"worst {slack[bank]:.1f} ps on bank {bank}, {negative} of 18 figures negative; request registers "
               f"{shared['themselves']:.1f} ps to themselves, {shared['gate enables']:.1f} ps to gate enables")
except OSError:
    result("bank_read_slack", "FAIL", f"{args.bank_report} is missing", False)

# CLOCK SLEW
# Each mode and corner's report gives its limit and, for each clock, the worst slew and the pins over it.
for name in args.clock_reports:
    try:
        text = read(name)
    except OSError:
        result("clock_slew", "FAIL", f"{name} is missing", False)
        continue
    corner = re.search(r"^corner (\S+), mode (\S+),", text, re.M)
    limit = re.search(r"^clock-path slew limit: ([\d.]+) ps", text, re.M)
    worst = [float(value) for value in re.findall(r"^\s+tree pins\s+\d+, worst slew ([\d.]+) ps", text, re.M)]
    over = [int(count) for count in re.findall(r"^\s+over the limit\s+(\d+)", text, re.M)]
    clocks = re.findall(r"^clock (\S+) from", text, re.M)
    if not (corner and limit and clocks and len(worst) == len(clocks) == len(over)):
        result("clock_slew", "FAIL", f"{name} lacks its corner, mode, limit or a clock's slew", False)
        continue
    result("clock_slew", "PASS" if sum(over) == 0 else "FAIL",
           f"{corner.group(1)} {corner.group(2)}: worst {max(worst):.1f} ps against {limit.group(1)} ps, {sum(over)} pins over, {len(clocks)} clocks")

# OWN RESULTS
# Each of the project's own logs counts by its PASS, OPEN and FAIL lines; it must have one.
for own in args.own:
    key, name = own.split("=", 1)
    try:
        lines = [line for line in read(name).splitlines() if re.match(r"^(PASS|OPEN|FAIL)\b", line)]
    except OSError:
        result(key, "FAIL", f"{name} is missing", False)
        continue
    if not lines:
        result(key, "FAIL", f"{name} has no verdict line", False)
        continue
    # The script has already weighed its own pending row.
    worst = "FAIL" if any(line.startswith("FAIL") for line in lines) else "OPEN" if any(line.startswith("OPEN") for line in lines) else "PASS"
    shown = re.sub(r"^\S+ \S+: ", "", [line for line in lines if line.startswith(worst)][-1])
    result(key, worst, f"{shown} ({name})", worst != "FAIL")

# PIN ORDER
try:
    order = [line for line in read(args.pin_log).splitlines() if re.match(r"^(PASS|FAIL) south_order\b", line)]
    if order:
        result("pin_order", order[-1].split()[0], re.sub(r"^\S+ ", "", order[-1]))
    else:
        result("pin_order", "FAIL", f"{args.pin_log} has no south_order line", False)
except OSError:
    result("pin_order", "FAIL", f"{args.pin_log} is missing", False)

# SUMMARY
# A listed miss stays open, but a figure that could not be read fails; a listed key that no
# longer fails must go.
verdict = "PASS"
for key, status, detail, measured in results:
    if status == "FAIL" and key in pending and measured:
        status, detail = "OPEN", f"{detail} (pending: {pending[key]})"
    elif status == "PASS" and key in pending:
        status, detail = "FAIL", f"{detail}; nothing fails, so its row in {args.pending} must go"
    print(f"{status:4} {key}: {detail}")
    if status == "FAIL":
        verdict = "FAIL"
    elif status == "OPEN" and verdict == "PASS":
        verdict = "OPEN"
print(f"{verdict} signoff_figures")
sys.exit(1 if verdict == "FAIL" else 0)
