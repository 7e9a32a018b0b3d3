#!/usr/bin/env python3
"""Copy of the sources with a release's ECO patch and the later ones applied in order."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

from eco_source import relocate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--bench-plusarg", action="append", default=[],
                        help="added to every bench run of the copy's design descriptions, such as a speed grade's clock")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    first, *later = options.patch
    subprocess.run([sys.executable, "scripts/eco_source.py", "--patch", str(first), "--out", str(options.out),
                    *options.files], check=True)
    for patch in later:
        subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(options.out), "-i",
                        str(patch.resolve())], check=True)
    subprocess.run([sys.executable, "-m", "model.cases"], cwd=options.out, check=True)

    # design descriptions that a later patch adds
    for path in sorted((options.out / "designs").glob("*.json")):
        if path.relative_to(options.out).as_posix() not in options.files:
            path.write_text(json.dumps(relocate(path, options.out), indent=2) + "\n")

    design_file = options.out / "design.json"
    design = json.loads(design_file.read_text())
    design["flow"]["config"] = options.flow_config
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    if options.bench_plusarg:
        extra = " ".join(options.bench_plusarg)
        for path in [design_file, *sorted((options.out / "designs").glob("*.json"))]:
            description = json.loads(path.read_text())
            bench = description["bench"]
            bench["plusargs"] = [f"{plusarg} {extra}" for plusarg in bench["plusargs"]]
            path.write_text(json.dumps(description, indent=2) + "\n")
    print(f"eco_stack: {', '.join(map(str, later))} applied after {first}, cases written again")


if __name__ == "__main__":
    main()
