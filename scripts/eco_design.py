#!/usr/bin/env python3
import argparse
import json
import os
import sys


def moved(path, copied, prefix):
    if path.split("/")[0] in copied:
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Writes design.json for a patched copy of the sources.")
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("prefix", help="folder of the copy, relative to the project's root")
    parser.add_argument("--copied", nargs="+", default=["rtl", "model", "tb"], help="folders held in the copy")
    parser.add_argument("--runs", help="file of further bench runs, the plusargs of one on each line")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    copied = set(arguments.copied)
    design["files"] = [moved(path, copied, arguments.prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copied, arguments.prefix) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copied, arguments.prefix)
    if arguments.runs:
        with open(arguments.runs) as runs:
            design["bench"]["plusargs"] += [line.strip() for line in runs if line.strip() and not line.startswith("#")]

    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]] if not os.path.isfile(path)]
    if missing:
        print(f"eco_design: missing {', '.join(missing)}", file=sys.stderr)
        sys.exit(1)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
