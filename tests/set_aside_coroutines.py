#!/usr/bin/env python3
"""Moves the bench's long coroutines out of a Verilator model into files of their own, compiled without optimization."""

import argparse
import pathlib
import re

# Verilator inlines the bench's tasks into the coroutine of its main initial
# block, and GCC takes over 40 minutes on that one function when it optimizes.
# It is compiled at -O0, so that the rest can be built at -O1 and run about
# eight times faster.
LONGEST = 200_000
FUNCTION = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="Verilator's output folder")
    parser.add_argument("--prefix", required=True, help="the model's prefix, such as Vwesel_trk_tb")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)

    moved = 0
    for path in sorted(folder.glob(f"{arguments.prefix}___024root__*.cpp")):
        text = path.read_text(errors="surrogateescape")
        long = [match for match in FUNCTION.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > LONGEST]
        if not long:
            continue

        # the new file sees every function of the old one as a declaration
        declarations = FUNCTION.sub(r"\1;\n", text)
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            (folder / f"{path.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
            with open(folder / f"{arguments.prefix}_classes.mk", "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {path.stem}_long{number}\n")
            moved += 1
        path.write_text(text, errors="surrogateescape")

    if not moved:
        raise SystemExit(f"no coroutine over {LONGEST} characters in {folder}")
    print(f"{moved} long coroutines set aside")


if __name__ == "__main__":
    main()
