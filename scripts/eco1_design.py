#!/usr/bin/env python3
"""Design file of the patched top for sign-off.

Reads the patched copy's design file and writes it with every path counted from the project's root, so
that sign-off reads the patched RTL, bench and model. The bench keeps the frozen design's twelve runs,
which is as many as sign-off takes; the reset review's runs are run by the ECO's own bench script.
"""
import json
import os
import sys

PATH_KEYS = ("files", "inc", "data")


def fail(message):
    print(f"ECO1 DESIGN FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: eco1_design.py DESIGN COPY OUT")
    source, copy, out = sys.argv[1:]
    try:
        with open(source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {source}: {error}")

    def moved(path):
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            fail(f"{path} is not in {copy}")
        return target

    for key in PATH_KEYS:
        design[key] = [moved(path) for path in design.get(key) or []]
    bench = design.get("bench")
    if not bench:
        fail(f"{source} has no bench")
    for key in PATH_KEYS:
        bench[key] = [moved(path) for path in bench.get(key) or []]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow") or {}
    if "config" not in flow or "sdc" not in flow:
        fail(f"{source} has no flow configuration")

    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"ECO1 DESIGN: {out}, {len(design['files'])} sources, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
