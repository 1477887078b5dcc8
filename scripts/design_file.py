#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_file.py    Sign-off design file of an outline
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(names, moves):
    result = []
    for name in names:
        for old, new in moves:
            if name.startswith(old):
                name = new + name[len(old):]
                break
        result.append(name)
    return result


def main():
    parser = argparse.ArgumentParser(description="design file with its sources moved to copies")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--move", action="append", default=[], metavar="OLD=NEW",
                        help="path prefix OLD replaced by NEW")
    parser.add_argument("--macros", nargs="+", metavar="MACRO")
    args = parser.parse_args()

    moves = []
    for move in args.move:
        old, sign, new = move.partition("=")
        if not sign or not old or not new:
            sys.exit(f"design_file: bad move {move}")
        moves.append((old, new))

    design = json.load(open(args.source))
    design["files"] = moved(design["files"], moves)
    design["bench"]["files"] = moved(design["bench"]["files"], moves)
    design["model"] = moved([design["model"]], moves)[0]
    if args.macros:
        design["macros"] = args.macros

    missing = [name for name in design["files"] + design["bench"]["files"] + [design["model"]]
               if not os.path.isfile(name)]
    if missing:
        sys.exit("design_file: missing " + " ".join(missing))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
