#!/usr/bin/env python3
"""Relocate a copy of the sources under a folder of the project.

The sign-off command and the testbench read every path from the project's
root, so a copy of the sources in build/ needs its design description, its
file list and its bench runs to name the copy. The bench gets the folder of
its cases by a plusarg.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--cases", required=True, help="the bench's case folder inside the copy")
    parser.add_argument("--design", action="append", default=[], help="design descriptions inside the copy")
    arguments = parser.parse_args()
    copy = arguments.copy.rstrip("/")

    def moved(path):
        return f"{copy}/{path}"

    for name in arguments.design or ["design.json"]:
        design_file = os.path.join(copy, name)
        with open(design_file) as stream:
            design = json.load(stream)
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        bench = design["bench"]
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench["inc"]]
        bench["data"] = [moved(path) for path in bench["data"]]
        bench["plusargs"] = [f"{plusargs} +cases={moved(arguments.cases)}" for plusargs in bench["plusargs"]]
        design["model"] = moved(design["model"])
        with open(design_file, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")

    files_list = os.path.join(copy, "rtl", "files.f")
    with open(files_list) as stream:
        lines = stream.read().splitlines()
    with open(files_list, "w") as stream:
        for line in lines:
            word = line.strip()
            stream.write((moved(word) if word and not word.startswith(("+", "-", "/", "#")) else line) + "\n")


if __name__ == "__main__":
    main()
