#!/usr/bin/env python3
"""Copy Verilog sources into a folder with their modules and packages renamed.

Every module, package and interface declared in the given files gets the
suffix, and each whole-word use of those names in the same files follows, so
that two releases of a partition can be elaborated side by side. The written
paths are printed one a line, ready for a file list.
"""

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)


def declared_names(texts):
    names = []
    for text in texts:
        for name in DECLARATION.findall(text):
            if name not in names:
                names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--keep", action="append", default=[], help="a declared name left as it is")
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        with open(path) as source:
            texts[path] = source.read()

    names = [name for name in declared_names(texts.values()) if name not in args.keep]
    missing = [name for name in args.keep if name not in declared_names(texts.values())]
    if missing:
        sys.exit(f"rename_modules: {' '.join(missing)} not declared in the files")
    if not names:
        sys.exit("rename_modules: no module to rename")

    # longest first, so that no name is taken for a part of another
    names.sort(key=len, reverse=True)
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in names) + r")\b")

    os.makedirs(args.out, exist_ok=True)
    written = {}
    for path, text in texts.items():
        target = os.path.join(args.out, os.path.basename(path))
        if target in written:
            sys.exit(f"rename_modules: {path} and {written[target]} share a file name")
        written[target] = path
        with open(target, "w") as output:
            output.write(pattern.sub(lambda match: match.group(1) + args.suffix, text))
        print(target)


if __name__ == "__main__":
    main()
