#!/usr/bin/env python3
"""Design file of the ECO's patched copy, written from the released one."""

import argparse
import json
import os
import sys


def fail(message):
    sys.exit(f"design_file.py: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("released", help="released design file")
parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/, from the project root")
parser.add_argument("output")
parser.add_argument("--join", required=True, help="test whose bench run takes the new test")
parser.add_argument("--test", required=True, help="name of the new test")
args = parser.parse_args()

with open(args.released) as handle:
    design = json.load(handle)


# sources
def in_copy(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return os.path.join(args.copy, path)
    return path


# A source file that the patches added joins the end of its list.
def patched(paths, folder):
    moved = [in_copy(path) for path in paths]
    for path in moved:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    names = sorted(os.listdir(os.path.join(args.copy, folder)))
    added = [os.path.join(args.copy, folder, name) for name in names if name.endswith(".sv")]
    return moved + [path for path in added if path not in moved]


bench = design["bench"]
design["files"] = patched(design["files"], "rtl")
design["inc"] = [in_copy(path) for path in design["inc"]]
bench["files"] = patched(bench["files"], "tb")
bench["inc"] = [in_copy(path) for path in bench["inc"]]


# bench runs
# The bench allows twelve runs, so the new test joins an existing run and
# takes its seed.
def tests_of(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []


joined = [index for index, plusargs in enumerate(bench["plusargs"]) if args.join in tests_of(plusargs)]
if len(joined) != 1:
    fail(f"{len(joined)} bench runs hold the test {args.join}, expected one")
if any(args.test in tests_of(plusargs) for plusargs in bench["plusargs"]):
    fail(f"the test {args.test} is in a bench run already")
words = bench["plusargs"][joined[0]].split()
bench["plusargs"][joined[0]] = " ".join(f"{word},{args.test}" if word.startswith("+test=") else word
                                        for word in words)

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"{args.output}: {len(design['files'])} RTL files in {args.copy}, run \"{bench['plusargs'][joined[0]]}\"")
