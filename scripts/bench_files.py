#!/usr/bin/env python3
import json
import sys

USAGE = """usage:
  bench_files.py files DESIGN [MODEL ...]   design files, the models, then the bench files
  bench_files.py runs DESIGN [TEST ...] [--seed N]
                                            'NAME SEED PLUSARGS' for each run or named test
  bench_files.py top|design-top|timescale DESIGN
  bench_files.py relocate DESIGN FOLDER    the design with its RTL, bench and model in FOLDER"""


def runs(design, tests, seed):
    period = design["clocks"][0]["period_ns"]
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if tests and not any(word in ("+test=" + test for test in tests) for word in words):
            continue
        if seed is not None:
            words.append(f"+seed={seed}")
        name = ",".join(word.lstrip("+") for word in words)
        print(name, 1 if seed is None else seed, " ".join(words + [f"+period_ns={period}"]))


def main(argv):
    if len(argv) < 3:
        sys.exit(USAGE)
    command = argv[1]
    with open(argv[2]) as file:
        design = json.load(file)
    bench = design["bench"]
    rest = argv[3:]

    if command == "files":
        for path in design["files"] + rest + bench["files"]:
            print(path)
    elif command == "runs":
        seed = None
        if "--seed" in rest:
            where = rest.index("--seed")
            seed = int(rest[where + 1])
            del rest[where:where + 2]
        runs(design, rest, seed)
    elif command == "top":
        print(bench["top"])
    elif command == "design-top":
        print(design["top"])
    elif command == "relocate":
        folder = rest[0].rstrip("/")
        design["files"] = [f"{folder}/{path}" for path in design["files"]]
        bench["files"] = [f"{folder}/{path}" for path in bench["files"]]
        design["model"] = f"{folder}/{design['model']}"
        print(json.dumps(design, indent=2))
    elif command == "timescale":
        print(bench.get("timescale") or "1ns/1ps")
    else:
        sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    main(sys.argv)
