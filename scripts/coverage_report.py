#!/usr/bin/env python3
"""Per-module line and branch coverage from a Verilator coverage file."""

import collections
import glob
import pathlib
import re
import sys


def parse_lines(text):
    """Expand a Verilator line set such as '115,117-118' into numbers."""
    numbers = set()
    for part in text.split(","):
        if not part:
            continue
        if "-" in part:
            low, high = part.split("-")
            numbers.update(range(int(low), int(high) + 1))
        else:
            numbers.add(int(part))
    return numbers


def elaboration_lines(path):
    """Lines of functions that are called only from localparam values.

    Verilator instruments them, but they run during elaboration alone, so
    their points can never be hit in simulation.
    """
    with open(path, encoding="utf-8") as handle:
        source = handle.read().splitlines()
    functions = {}
    start = None
    for number, text in enumerate(source, start=1):
        found = re.match(r"\s*function\b.*?(\w+)\s*\(", text)
        if found:
            start, name = number, found.group(1)
        elif start and re.match(r"\s*endfunction\b", text):
            functions[name] = (start, number)
            start = None
    elaboration = set()
    changed = True
    while changed:
        changed = False
        for name, (first, last) in functions.items():
            if name in elaboration:
                continue
            calls = [number for number, text in enumerate(source, start=1)
                     if re.search(rf"\b{name}\s*\(", text) and not first <= number <= last]
            inside = lambda number: any(functions[other][0] <= number <= functions[other][1]
                                        for other in elaboration)
            if calls and all("localparam" in source[number - 1] or inside(number)
                             for number in calls):
                elaboration.add(name)
                changed = True
    return {name: functions[name] for name in sorted(elaboration)}


def read_points(path):
    points = collections.defaultdict(int)
    if not pathlib.Path(path).is_file():
        sys.exit(f"FAIL no coverage file {path}")
    with open(path, encoding="latin-1") as handle:
        header = handle.readline()
        if not header.startswith("# SystemC::Coverage"):
            sys.exit(f"FAIL {path} is not a Verilator coverage file")
        for number, line in enumerate(handle, start=2):
            if not line.startswith("C '"):
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            key, _, count = line[3:].rstrip("\n").rpartition("' ")
            fields = dict(item.split("\x02", 1) for item in key.split("\x01") if item)
            try:
                identity = (fields["page"], fields["f"], int(fields["l"]), fields["n"],
                            fields["o"], fields.get("S", fields["l"]))
                points[identity] += int(count)
            except (KeyError, ValueError):
                sys.exit(f"FAIL {path}:{number}: point without page, file or line")
    return points


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: coverage_report.py MERGED_DAT SOURCE_DIR LIMIT_PERCENT")
    path, source_dir, limit = sys.argv[1], sys.argv[2].rstrip("/") + "/", float(sys.argv[3])
    points = read_points(path)

    # Instances are folded together, so a point counts once per module.
    modules = collections.defaultdict(lambda: {"lines": {}, "branches": [], "file": ""})
    excluded = {}
    for (page, file, line, _, kind, span), count in points.items():
        if not file.startswith(source_dir):
            continue
        if file not in excluded:
            excluded[file] = elaboration_lines(file)
        if any(first <= line <= last for first, last in excluded[file].values()):
            continue
        module = page.split("/", 1)[1]
        entry = modules[module]
        entry["file"] = file
        for number in parse_lines(span):
            entry["lines"][number] = entry["lines"].get(number, 0) + count
        if page.startswith("v_branch/"):
            entry["branches"].append((line, kind, span, count))

    if not modules:
        sys.exit(f"FAIL no coverage points under {source_dir}")

    for file, functions in sorted(excluded.items()):
        for name, (first, last) in functions.items():
            print(f"left out: {file}:{first}-{last} function {name}, run only in elaboration")
    print(f"{'module':28} {'lines':>14} {'%':>6} {'branches':>12} {'%':>6}")
    failed = 0
    totals = [0, 0, 0, 0]
    gaps = []
    for module in sorted(modules):
        entry = modules[module]
        lines = entry["lines"]
        lines_hit = sum(1 for count in lines.values() if count)
        branches = entry["branches"]
        branches_hit = sum(1 for *_, count in branches if count)
        line_share = 100.0 * lines_hit / len(lines) if lines else 100.0
        branch_share = 100.0 * branches_hit / len(branches) if branches else 100.0
        verdict = "" if line_share >= limit and branch_share >= limit else "  below"
        failed += bool(verdict)
        totals = [totals[0] + lines_hit, totals[1] + len(lines),
                  totals[2] + branches_hit, totals[3] + len(branches)]
        print(f"{module:28} {lines_hit:6}/{len(lines):<7} {line_share:6.1f} "
              f"{branches_hit:5}/{len(branches):<6} {branch_share:6.1f}{verdict}")
        missed = sorted(number for number, count in lines.items() if not count)
        for line, kind, span, count in branches:
            if not count:
                gaps.append((len(parse_lines(span)), entry["file"], line, kind, span))
        if missed:
            gaps.append((0, entry["file"], missed[0], "lines", f"{len(missed)} lines"))

    measured = {entry["file"] for entry in modules.values()}
    for file in sorted(glob.glob(source_dir + "*.sv")):
        if file not in measured:
            print(f"{pathlib.Path(file).stem:28} no procedural code at run time, not measured")

    print(f"{'all':28} {totals[0]:6}/{totals[1]:<7} {100.0 * totals[0] / totals[1]:6.1f} "
          f"{totals[2]:5}/{totals[3]:<6} {100.0 * totals[2] / max(totals[3], 1):6.1f}")

    print("\nlargest branches never taken (lines in the branch)")
    for size, file, line, kind, span in sorted(
            (gap for gap in gaps if gap[3] != "lines"), key=lambda gap: -gap[0])[:25]:
        print(f"  {file}:{line} {kind} ({span}), {size} lines")

    print(f"\ncoverage: {len(modules)} modules, {failed} below {limit:.0f}% of lines or branches")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
