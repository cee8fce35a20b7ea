"""Verdicts of the project's own sign-off checks, one line an item.

Each check leaves a log and an exit status. Its items are the lines
'PASS name figure' and 'FAIL name figure reason'; the floorplan and slice
checks of the flow print their own words, which are read here. A check that
ends without the items it owes, or with a status that its items do not
explain, fails.
"""

import argparse
import pathlib
import re
import sys

ITEM = re.compile(r"^(PASS|FAIL) (\S+)(?: (.*))?$")
NOT_RUN = "- did not run:"


def read_items(text):
    return [(match.group(1), match.group(2), match.group(3) or "-")
            for match in map(ITEM.match, text.splitlines()) if match]


def own_items(name, status, text, expected):
    items = read_items(text)
    names = [item for _, item, _ in items]
    for item in expected:
        if item not in names:
            items.append(("FAIL", item, f"{NOT_RUN} not reported by {name}"))
    failed = any(verdict == "FAIL" for verdict, _, _ in items)
    if status != 0 and not failed:
        items.append(("FAIL", name, f"{NOT_RUN} exit status {status} with no failing item"))
    return items


def floorplan_items(status, text):
    """Pin sides, from the floorplan check's port lines and its verdict."""
    lines = [line for line in text.splitlines() if line.startswith("floorplan: ")]
    finished = any(re.fullmatch(r"floorplan: (PASS|FAIL, \d+ faults)", line) for line in lines)
    faults = [line[len("floorplan: FAIL "):] for line in lines
              if re.match(r"floorplan: FAIL (port|supply pin) ", line)]
    if not finished:
        return [("FAIL", "pin_sides", f"{NOT_RUN} floorplan check ended without a verdict (exit status {status})")]
    if faults:
        return [("FAIL", "pin_sides", f"{len(faults)} faults: {'; '.join(faults[:3])}")]
    return [("PASS", "pin_sides", "every port on its edge and layer")]


def slices_items(status, text):
    summary = re.search(r"^slices: (\d+) registers in slots, worst distance ([0-9.]+) um", text, re.M)
    passed = re.search(r"^slices: PASS$", text, re.M)
    failed = re.search(r"^slices: FAIL, (\d+) faults$", text, re.M)
    faults = re.findall(r"^slices: FAIL (?!, )(.*)$", text, re.M)
    figure = f"{summary.group(1)} registers, worst {summary.group(2)} um" if summary else "-"
    if passed and status == 0 and summary:
        return [("PASS", "slices", figure)]
    if failed:
        return [("FAIL", "slices", f"{figure} {failed.group(1)} faults: {'; '.join(faults[:3])}")]
    return [("FAIL", "slices", f"{NOT_RUN} slice check ended without a verdict (exit status {status})")]


def write(items, output):
    text = "".join(f"{verdict} {name} {rest}\n" for verdict, name, rest in items)
    output.write_text(text)
    sys.stdout.write(text)
    return 1 if any(verdict == "FAIL" for verdict, _, _ in items) else 0


def summary(directory, checks, database, copy):
    lines = []
    for check in checks:
        path = directory / f"{check}.items"
        items = read_items(path.read_text()) if path.is_file() else []
        if not items:
            items = [("FAIL", check, f"{NOT_RUN} no result")]
        lines += items
    if not copy.is_file():
        lines.append(("FAIL", "final_database", f"{NOT_RUN} {database} not read"))
    elif database.name != "6_final.odb":
        lines.append(("FAIL", "final_database", f"{database} not the final database"))
    else:
        lines.append(("PASS", "final_database", str(database)))
    failures = sum(verdict == "FAIL" for verdict, _, _ in lines)
    text = "".join(f"{verdict} {name} {rest}\n" for verdict, name, rest in lines)
    text += f"own sign-off: {'FAIL' if failures else 'PASS'}, {failures} of {len(lines)} items fail\n"
    (directory / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def faults(directory, expected):
    """Each CHECK:ITEM,ITEM must have failed in the check's run on its bad input."""
    missed = 0
    for entry in expected:
        check, _, names = entry.partition(":")
        path = directory / f"{check}.items"
        items = read_items(path.read_text()) if path.is_file() else []
        failed = {name: rest for verdict, name, rest in items if verdict == "FAIL"}
        for name in names.split(","):
            if name in failed and not failed[name].startswith(NOT_RUN):
                print(f"caught {check} {name}: {failed[name]}")
            else:
                missed += 1
                print(f"missed {check} {name}: {failed.get(name, 'no failing item')}")
    print(f"own sign-off faults: {'PASS' if missed == 0 else 'FAIL'}, {missed} missed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("items", "floorplan", "slices"):
        command_parser = commands.add_parser(command)
        command_parser.add_argument("name")
        command_parser.add_argument("status", type=int)
        command_parser.add_argument("log", type=pathlib.Path)
        command_parser.add_argument("output", type=pathlib.Path)
        command_parser.add_argument("--expect", default="")
    command_parser = commands.add_parser("summary")
    command_parser.add_argument("directory", type=pathlib.Path)
    command_parser.add_argument("database", type=pathlib.Path)
    command_parser.add_argument("copy", type=pathlib.Path, help="the copy that the checks read")
    command_parser.add_argument("checks", nargs="+")
    command_parser = commands.add_parser("faults")
    command_parser.add_argument("directory", type=pathlib.Path)
    command_parser.add_argument("expected", nargs="+", help="CHECK:ITEM,ITEM")
    arguments = parser.parse_args()

    if arguments.command == "faults":
        return faults(arguments.directory, arguments.expected)
    if arguments.command == "summary":
        return summary(arguments.directory, arguments.checks, arguments.database, arguments.copy)
    text = arguments.log.read_text(errors="replace") if arguments.log.is_file() else ""
    if arguments.command == "items":
        expected = [item for item in arguments.expect.split(",") if item]
        items = own_items(arguments.name, arguments.status, text, expected)
    elif arguments.command == "floorplan":
        items = floorplan_items(arguments.status, text)
    else:
        items = slices_items(arguments.status, text)
    return write(items, arguments.output)


if __name__ == "__main__":
    sys.exit(main())
