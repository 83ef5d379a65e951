#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

CASES = "tests/cases"


def main():
    parser = argparse.ArgumentParser(description="Writes the design description of a patched copy of the project.")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="description of the project")
    parser.add_argument("--copy", type=Path, required=True, help="folder of the copy, from the project root")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    root = args.copy.as_posix().rstrip("/")
    missing = []

    def inside(path):
        moved = f"{root}/{path}"
        if not Path(moved).exists():
            missing.append(moved)
        return moved

    design = json.loads(args.design.read_text())
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench.get(key) or []]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])

    # The bench opens its cases relative to the project root unless it is
    # given the folder, so every run names the copy's.
    cases = inside(CASES)
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    if missing:
        print("\n".join(f"missing in the copy: {path}" for path in missing))
        return 1
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs, cases in {cases}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
