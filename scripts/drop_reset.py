"""Copy of the RTL in which one register loses its reset value.

The register keeps its own value where the reset would have cleared it, so
it stays unknown after the reset: the input on which the reset X-propagation
run must fail.
"""

import argparse
import json
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", type=pathlib.Path, help="design.json")
    parser.add_argument("output_dir", type=pathlib.Path)
    parser.add_argument("--file", required=True, help="RTL file, as design.json names it")
    parser.add_argument("--register", required=True)
    arguments = parser.parse_args()

    files = json.loads(arguments.design.read_text())["files"]
    if arguments.file not in files:
        sys.exit(f"drop reset: design.json does not list {arguments.file}")
    root = arguments.design.parent
    if arguments.output_dir.exists():
        shutil.rmtree(arguments.output_dir)
    arguments.output_dir.mkdir(parents=True)

    listed = []
    for name in files:
        target = arguments.output_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = (root / name).read_text()
        if name == arguments.file:
            # the reset branch assigns a sized constant
            register = re.escape(arguments.register)
            pattern = re.compile(rf"\b({register})(\s*<=\s*)\d+'[sS]?[dhbDHB][0-9a-fA-F_]+\s*;")
            text, count = pattern.subn(r"\1\2\1;", text)
            if count != 1:
                sys.exit(f"drop reset: {count} constant assignments of {arguments.register} "
                         f"in {arguments.file}, expected one")
        target.write_text(text)
        listed.append(str(target))
    (arguments.output_dir / "files.txt").write_text(" ".join(listed) + "\n")
    print(f"drop reset: {arguments.register} in {arguments.file} keeps its value in reset")


if __name__ == "__main__":
    main()
