#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources."""

import argparse
import json
import sys
from pathlib import Path

def moved(path, copy, folders):
    inside = any(path == folder or path.startswith(folder + "/") for folder in folders)
    return f"{copy}/{path}" if inside else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("--folders", nargs="+", required=True, help="the project's folders that the copy holds")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path, args.copy, args.folders) for path in design["files"]]
    design["inc"] = [moved(path, args.copy, args.folders) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path, args.copy, args.folders) for path in bench["files"]]
    bench["inc"] = [moved(path, args.copy, args.folders) for path in bench.get("inc") or []]
    if design.get("model"):
        design["model"] = moved(design["model"], args.copy, args.folders)
    for path in design["files"] + bench["files"]:
        if not Path(path.replace(args.copy + "/", "", 1)).exists():
            print(f"patched_design: no {path} in the project", file=sys.stderr)
            return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
