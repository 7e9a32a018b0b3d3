#!/usr/bin/env python3

import pathlib
import shutil
import sys

source, folder = pathlib.Path(sys.argv[1]).resolve(), pathlib.Path(sys.argv[2])
header, *rows = (source / "power" / "instances.tsv").read_text().splitlines()
power = next(index for index, row in enumerate(rows) if row.startswith("clkbuf_"))
instance, cell, *values = rows[power].split("\t")
scaled = "\t".join([instance, cell] + [str(float(value) * 10) for value in values])

# each copy of the run differs from the signed-off table in one row
faults = {
    "truncated": rows[:power] + [rows[power][: len(rows[power]) // 2]] + rows[power + 1:],
    "unmatched": rows[:power] + [rows[power].replace(instance, instance + "_spare")] + rows[power + 1:],
    "dropped": rows[:power] + rows[power + 1:],
    "scaled": rows[:power] + [scaled] + rows[power + 1:],
}
for name, table in faults.items():
    copy = folder / name
    (copy / "power").mkdir(parents=True, exist_ok=True)
    shutil.copy(source / "report.json", copy)
    for view in (source / "power").glob("macro*.lib"):
        shutil.copy(view, copy / "power")
    (copy / "power" / "instances.tsv").write_text("\n".join([header] + table) + "\n")
    if not (copy / "activity").exists():
        (copy / "activity").symlink_to(source / "activity")
