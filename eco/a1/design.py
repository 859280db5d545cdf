#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# The A1 design is the A0 design read from the patched copy of rtl/ and
# tb/. Paths in a design file count from the project's root, so each RTL
# and bench path is moved under the copy, and the copy's test list, which
# the bench patch may change, replaces the original one.
PATCHED_FOLDERS = ("rtl/", "tb/")


def moved(path, source):
    if path.startswith(PATCHED_FOLDERS):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="A0 design file")
    parser.add_argument("source", help="folder of the patched copy")
    parser.add_argument("output")
    arguments = parser.parse_args()

    source = arguments.source.rstrip("/")
    with open(arguments.design) as stream:
        design = json.load(stream)
    with open(Path(source) / "design.json") as stream:
        patched = json.load(stream)

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source) for path in bench.get(key, [])]
    bench["plusargs"] = patched["bench"]["plusargs"]

    missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
    if missing:
        print(f"a1 design: missing {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
