#!/usr/bin/env python3
# ECO design description

import argparse
import json
import sys
from pathlib import Path

LIST_KEYS = [("files",), ("inc",), ("verilog",), ("bench", "files"), ("bench", "inc"), ("bench", "data"),
             ("flow", "sdc"), ("lineage", "documents")]
PATH_KEYS = [("spec",), ("model",), ("flow", "config")]


def fail(message):
    print(f"eco_design_json: FAIL {message}")
    sys.exit(1)


def locate(copy, name):
    if (copy / name).exists():
        return (copy / name).as_posix(), True
    if Path(name).exists():
        return name, False
    fail(f"{name} is in neither {copy} nor the repository")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="patched source copy, relative to the repository root")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    source = args.copy / "design.json"
    try:
        design = json.loads(source.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {source}: {error}")

    # Point each path into the copy where the copy holds it
    moved = []
    kept = []

    def rewrite(name):
        path, in_copy = locate(args.copy, name)
        (moved if in_copy else kept).append(name)
        return path

    for keys in LIST_KEYS + PATH_KEYS:
        parent = design
        for key in keys[:-1]:
            parent = parent.get(key) or {}
        value = parent.get(keys[-1])
        if value is None:
            continue
        if keys in LIST_KEYS:
            if not isinstance(value, list):
                fail(f"{'.'.join(keys)} in {source} is not a list")
            parent[keys[-1]] = [rewrite(name) for name in value]
        else:
            parent[keys[-1]] = rewrite(value)

    # Point the runs of the new cases at the copy
    # The bench reads its cases from the project's root unless +cases names
    # another folder. Runs whose cases the repository holds keep their
    # plusargs, and so their names, as in the base.
    cases = args.copy / "tests" / "cases"
    bench = design.get("bench") or {}
    entries = []
    for entry in bench.get("plusargs") or []:
        tests = [word.split("=", 1)[1] for word in entry.split() if word.startswith("+test=")]
        if tests and (cases / tests[0]).is_dir() and not (Path("tests/cases") / tests[0]).is_dir():
            entry = f"{entry} +cases={cases.as_posix()}"
        entries.append(entry)
    if entries:
        bench["plusargs"] = entries

    # Check that the RTL and the bench come from the copy
    for name in design.get("files", []) + design.get("bench", {}).get("files", []):
        if not name.startswith(args.copy.as_posix() + "/"):
            fail(f"{name} is not in {args.copy}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.output.with_suffix(".tmp")
    temporary.write_text(json.dumps(design, indent=2) + "\n")
    temporary.replace(args.output)
    print(f"eco_design_json: {len(moved)} paths in {args.copy}, {len(kept)} in the repository ({', '.join(kept)})")
    print(f"eco_design_json: wrote {args.output}")


if __name__ == "__main__":
    main()
