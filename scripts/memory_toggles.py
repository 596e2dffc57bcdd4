#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK_HZ = 1.475e9
CLASSES = {"u_static": "context static", "u_state": "context state", "u_sram": "bank",
           "u_free_list": "free list", "u_link": "link", "u_queue_high": "queue", "u_queue_low": "queue"}
ORDER = ["context static", "context state", "bank", "free list", "link", "queue"]
MEMORIES = 36

ACTIVITY_LINE = re.compile(r'set "::so::activity\((\S+)\.u_macro\.clk\)" \{(\S+) (\S+)\}')
ACCESS_LINE = re.compile(r"(\S+)\s+(context static|context state|bank|free list|link|queue)\s+(\d+)\s+(\d+)\s+(\d+)\s+"
                         r"(\d+)\s+\S+\s+\S+\s+\S+\s+\S+$")

parser = argparse.ArgumentParser(description="Memory clock pin toggle rates of sign-off's workload activity "
                                             "beside the clocked cycles that the access counters measured")
parser.add_argument("activity", help="activity.tcl of a sign-off power run")
parser.add_argument("access_log", help="the memory access report")
args = parser.parse_args()

failures = []
signoff = {}
try:
    for line in open(args.activity):
        match = ACTIVITY_LINE.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            signoff[name] = float(match.group(2)) / 2 / CLOCK_HZ
except OSError as error:
    print(f"FAIL memory_toggles: {args.activity} can't be read ({error.strerror})")
    sys.exit(1)

measured = {}
try:
    for line in open(args.access_log):
        match = ACCESS_LINE.match(line.strip())
        if match:
            name = re.sub(r"^\w+\.dut\.", "", match.group(1))
            cycles, clock = int(match.group(3)), int(match.group(6))
            measured[name] = clock / cycles if cycles else 0.0
except OSError as error:
    print(f"FAIL memory_toggles: {args.access_log} can't be read ({error.strerror})")
    sys.exit(1)

if len(signoff) != MEMORIES:
    failures.append(f"{len(signoff)} memory clock pins in the activity, not {MEMORIES}")
if len(measured) != MEMORIES:
    failures.append(f"{len(measured)} memories in the access report, not {MEMORIES}")
if set(signoff) != set(measured):
    failures.append("the activity and the access report name different memories")

# BY CLASS
print(f"{'class':<15} {'memories':>8} {'sign-off clocked %':>19} {'measured clocked %':>19}")
for kind in ORDER:
    names = [name for name in signoff if CLASSES.get(name.split(".")[-1]) == kind]
    if not names:
        failures.append(f"no {kind} memory in the activity")
        continue
    rate = sum(signoff[name] for name in names) / len(names)
    known = [measured[name] for name in names if name in measured]
    shown = f"{100 * sum(known) / len(known):.2f}" if known else "none"
    print(f"{kind:<15} {len(names):>8} {100 * rate:>19.2f} {shown:>19}")

for text in failures:
    print(f"FAIL memory_toggles: {text}")
if failures:
    sys.exit(1)
print(f"PASS memory_toggles: {len(signoff)} memory clock pins, sign-off's rising edges a cycle at "
      f"{CLOCK_HZ / 1e9:.3f} GHz beside the access counters' clocked cycles")
