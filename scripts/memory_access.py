#!/usr/bin/env python3
import argparse
import re
import sys

# Clock power of one macro's clock pin, from the kit view's energy on each clock edge
EDGE_ENERGY_PJ = 1.345
EDGES_PER_CYCLE = 2
CLOCK_GHZ = 1.475
UNGATED_MW = EDGE_ENERGY_PJ * EDGES_PER_CYCLE * CLOCK_GHZ

CLASSES = {                             # class and instance count, by memory instance name
    "u_static": ("context static", 8),
    "u_state": ("context state", 8),
    "u_sram": ("bank", 16),
    "u_free_list": ("free list", 1),
    "u_link": ("link", 1),
    "u_queue_high": ("queue", 2),
    "u_queue_low": ("queue", 2),
}
CLASS_ORDER = ["context static", "context state", "bank", "free list", "link", "queue"]
MEMORIES = 36

ACCESS_LINE = re.compile(r"ACCESS (\S+)\.u_access cycles=(\d+) access=(\d+) write=(\d+) clock=(\d+) "
                         r"unknown=(\d+) late_unknown=(\d+)")
BENCH_CYCLES = re.compile(r"\S+: \d+ cells in, \d+ packets out, (\d+) core cycles")
PASS_LINE = "BENCH PASS"

parser = argparse.ArgumentParser(description="Access and clock rates of the SRAM macros from a bench log")
parser.add_argument("log", help="simulator log of a bench run with the access counters bound in")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# LOG
try:
    with open(args.log) as file:
        lines = [line.rstrip("\n") for line in file]
except OSError as error:
    print(f"FAIL memory_access: {args.log} can't be read ({error.strerror})")
    sys.exit(1)

memories = {}
bench_cycles = None
last_other = None
for line in lines:
    if line.startswith("ACCESS"):
        match = ACCESS_LINE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed line '{line}'")
            continue
        name = match.group(1)
        cycles, accesses, writes, clock, unknown, late_unknown = (int(value) for value in match.groups()[1:])
        if name in memories:
            fail(f"{name} reported twice")
        leaf = name.split(".")[-1]
        if leaf not in CLASSES:
            fail(f"{name} is no known memory")
            continue
        memories[name] = dict(kind=CLASSES[leaf][0], cycles=cycles, accesses=accesses, writes=writes,
                              clock=clock, unknown=unknown, late_unknown=late_unknown)
        continue
    if line.strip():
        last_other = line.strip()
    match = BENCH_CYCLES.match(line.strip())
    if match:
        bench_cycles = int(match.group(1))

# CHECKS
# The counters print at the end of simulation, after the bench's verdict.
if PASS_LINE not in (line.strip() for line in lines):
    fail(f"no '{PASS_LINE}' line")
elif last_other != PASS_LINE:
    fail(f"the bench's last line is '{last_other}', not '{PASS_LINE}'")
if any(line.startswith("BENCH FAIL") for line in lines):
    fail("the bench reports BENCH FAIL")
if len(memories) != MEMORIES:
    fail(f"{len(memories)} memories reported, not {MEMORIES}")
for kind in CLASS_ORDER:
    want = next(count for name, count in CLASSES.values() if name == kind)
    have = sum(1 for memory in memories.values() if memory["kind"] == kind)
    if have != want:
        fail(f"{have} {kind} memories reported, not {want}")

run_cycles = sorted({memory["cycles"] for memory in memories.values()})
if len(run_cycles) > 1:
    fail(f"the memories count different run lengths: {run_cycles}")
# The bench may end the run at an edge before the counters have seen that edge.
if bench_cycles is None:
    fail("no core cycle count from the bench")
elif run_cycles and not 0 <= bench_cycles - run_cycles[0] <= 1:
    fail(f"the counters saw {run_cycles[0]} cycles, the bench {bench_cycles}")

for name, memory in memories.items():
    if memory["cycles"] == 0:
        fail(f"{name} counted no cycles")
    if memory["late_unknown"]:
        fail(f"{name} has {memory['late_unknown']} cycles with an unknown enable after its enable was known")
    if not memory["writes"] <= memory["accesses"] <= memory["cycles"] or memory["clock"] > memory["cycles"]:
        fail(f"{name} counts are inconsistent")
    if memory["clock"] < memory["accesses"]:
        fail(f"{name} has {memory['accesses']} accesses but {memory['clock']} clock edges")

    # A gate held open passes the bench unseen, so the clock is bounded from above too.
    if memory["clock"] != memory["accesses"]:
        fail(f"{name} has {memory['clock']} clock edges for {memory['accesses']} accesses")

# PER MEMORY
# The power is given for a clock that runs in access cycles only, and for the edges counted
# at the macro's clock pin, which may also run in cycles without an access.
width = max([len(name) for name in memories] + [6])
print(f"{'memory':<{width}}  {'class':<14} {'cycles':>8} {'accesses':>9} {'writes':>8} {'clock':>8} "
      f"{'access %':>9} {'clock %':>8} {'access mW':>10} {'clock mW':>9}")
for kind in CLASS_ORDER:
    for name, memory in memories.items():
        if memory["kind"] != kind:
            continue
        access_rate = memory["accesses"] / memory["cycles"] if memory["cycles"] else 0.0
        clock_rate = memory["clock"] / memory["cycles"] if memory["cycles"] else 0.0
        print(f"{name:<{width}}  {kind:<14} {memory['cycles']:>8} {memory['accesses']:>9} {memory['writes']:>8} "
              f"{memory['clock']:>8} {100 * access_rate:>9.2f} {100 * clock_rate:>8.2f} "
              f"{access_rate * UNGATED_MW:>10.3f} {clock_rate * UNGATED_MW:>9.3f}")
print()

# PER CLASS
print(f"{'class':<14} {'memories':>8} {'accesses':>9} {'writes':>8} {'clock':>8} {'access %':>9} {'clock %':>8} "
      f"{'access mW':>10} {'clock mW':>9} {'ungated mW':>11}")
total_access_power = 0.0
total_gated = 0.0
total_ungated = 0.0
total = dict(count=0, cycles=0, accesses=0, writes=0, clock=0)
for kind in CLASS_ORDER:
    group = [memory for memory in memories.values() if memory["kind"] == kind]
    cycles = sum(memory["cycles"] for memory in group)
    accesses = sum(memory["accesses"] for memory in group)
    writes = sum(memory["writes"] for memory in group)
    clock = sum(memory["clock"] for memory in group)
    access_power = sum(memory["accesses"] / memory["cycles"] * UNGATED_MW for memory in group if memory["cycles"])
    gated = sum(memory["clock"] / memory["cycles"] * UNGATED_MW for memory in group if memory["cycles"])
    ungated = len(group) * UNGATED_MW
    total_access_power += access_power
    total_gated += gated
    total_ungated += ungated
    for key, value in (("count", len(group)), ("cycles", cycles), ("accesses", accesses), ("writes", writes),
                       ("clock", clock)):
        total[key] += value
    print(f"{kind:<14} {len(group):>8} {accesses:>9} {writes:>8} {clock:>8} {percent(accesses, cycles):>9.2f} "
          f"{percent(clock, cycles):>8.2f} {access_power:>10.3f} {gated:>9.3f} {ungated:>11.3f}")
print(f"{'all':<14} {total['count']:>8} {total['accesses']:>9} {total['writes']:>8} {total['clock']:>8} "
      f"{percent(total['accesses'], total['cycles']):>9.2f} {percent(total['clock'], total['cycles']):>8.2f} "
      f"{total_access_power:>10.3f} {total_gated:>9.3f} {total_ungated:>11.3f}")
print()
print(f"clock pin power {UNGATED_MW:.3f} mW a macro ungated, {EDGE_ENERGY_PJ} pJ an edge, "
      f"{EDGES_PER_CYCLE} edges a cycle at {CLOCK_GHZ} GHz")
print(f"unknown enable cycles before the enables were known: "
      f"{min((memory['unknown'] for memory in memories.values()), default=0)} to "
      f"{max((memory['unknown'] for memory in memories.values()), default=0)} a memory")

# VERDICT
for text in failures:
    print(f"FAIL memory_access: {text}")
if failures:
    sys.exit(1)
print(f"PASS memory_access: {len(memories)} memories, {run_cycles[0]} cycles, "
      f"access rate {percent(total['accesses'], total['cycles']):.2f} %, clock rate "
      f"{percent(total['clock'], total['cycles']):.2f} %, macro clock power {total_gated:.3f} mW gated "
      f"against {total_ungated:.3f} mW ungated")
