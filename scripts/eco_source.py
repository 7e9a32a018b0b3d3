#!/usr/bin/env python3
"""Copy of the sources with an ECO patch applied, its test cases written again."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def relocate(path, out):
    """The copy's design description, with paths counting from the project's root."""
    prefix = out.as_posix().rstrip("/") + "/"
    design = json.loads(path.read_text())
    design["files"] = [prefix + f for f in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + f for f in bench["files"]]
    bench["data"] = [prefix + f for f in bench["data"]]
    bench["plusargs"] = [f"{p} +cases={prefix}tests/cases" for p in bench["plusargs"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    out = options.out
    if out.exists():
        shutil.rmtree(out)
    for name in options.files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)

    subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i", str(options.patch.resolve())],
                   check=True)
    subprocess.run([sys.executable, "-m", "model.cases"], cwd=out, check=True)

    design = relocate(out / "design.json", out)
    design["flow"]["config"] = "flow/esu_eco/config.mk"
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(options.files)} files copied to {out}, {options.patch} applied, cases written again")


if __name__ == "__main__":
    main()
