#!/usr/bin/env python3
"""Spoiled copies of a sign-off output folder for the power report: a garbled voltage line, a missing rail, a hot VSS."""

import csv
import os
import shutil
import sys


def link_tree(source, target):
    os.makedirs(os.path.join(target, "ir"), exist_ok=True)
    os.makedirs(os.path.join(target, "power"), exist_ok=True)
    os.makedirs(os.path.join(target, "layout"), exist_ok=True)
    for name in ("report.json", "power/instances.tsv", "layout/final.def",
                 "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"):
        path = os.path.join(target, name)
        if os.path.lexists(path):
            os.remove(path)
        os.symlink(os.path.abspath(os.path.join(source, name)), path)


def main():
    source, work = sys.argv[1:3]
    shutil.rmtree(work, ignore_errors=True)

    # A line in the middle of VDD that is not a node
    target = os.path.join(work, "garbled")
    link_tree(source, target)
    path = os.path.join(target, "ir", "VDD.voltage.csv")
    os.remove(path)
    with open(os.path.join(source, "ir", "VDD.voltage.csv")) as stream:
        lines = stream.readlines()
    middle = len(lines) // 2
    lines[middle:middle] = [",".join(["garbled"] * len(lines[0].split(","))) + "\n"]
    with open(path, "w") as stream:
        stream.writelines(lines)

    # No VSS file
    target = os.path.join(work, "missing")
    link_tree(source, target)
    os.remove(os.path.join(target, "ir", "VSS.voltage.csv"))

    # VSS 30 mV up everywhere, over both limits at 1.25 times
    target = os.path.join(work, "hot")
    link_tree(source, target)
    path = os.path.join(target, "ir", "VSS.voltage.csv")
    os.remove(path)
    with open(os.path.join(source, "ir", "VSS.voltage.csv"), newline="") as stream:
        rows = list(csv.reader(stream))
    column = next(i for i, name in enumerate(rows[0]) if "volt" in name.lower())
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(rows[0])
        for row in rows[1:]:
            if row:
                row[column] = f"{float(row[column]) + 0.03:.6f}"
            writer.writerow(row)


if __name__ == "__main__":
    main()
