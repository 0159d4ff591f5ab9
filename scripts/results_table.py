#!/usr/bin/env python3
"""The README's table of targets and results, from a sign-off run and our own checks."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


class Sources:
    def __init__(self, args):
        self.missing = []
        self.run = os.path.basename(os.path.normpath(args.run))
        self.report = self.load_json(os.path.join(args.run, "report.json"))
        self.figures = self.report.get("figures", {}) if self.report else {}
        self.checks = self.report.get("checks", {}) if self.report else {}
        self.own = {}
        for path in args.own:
            self.read_own(path)
        self.slvt = self.read_slvt(args.slvt) if args.slvt else None

    def load_json(self, path):
        try:
            with open(path) as stream:
                return json.load(stream)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL: cannot read {path}: {error}")

    def read_own(self, path):
        """FIGURE lines of one of our checks, with the run its last 'run' line names."""
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            self.missing.append(f"{path} ({error.strerror})")
            return
        run = None
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "run":
                run = words[1]
            elif len(words) == 3 and words[0] == "FIGURE":
                try:
                    self.own[words[1]] = (float(words[2]), run or "?")
                except ValueError:
                    sys.exit(f"FAIL: {path}: cannot read figure line '{line}'")

    def read_slvt(self, path):
        try:
            with open(path) as stream:
                lines = [line for line in stream.read().splitlines() if "SLVT" in line]
        except OSError as error:
            self.missing.append(f"{path} ({error.strerror})")
            return None
        if not lines:
            sys.exit(f"FAIL: {path} has no SLVT line")
        match = re.search(r"^(\S+): .*\((\d+(?:\.\d+)?)%\)", lines[-1])
        if not match:
            sys.exit(f"FAIL: {path}: cannot read '{lines[-1]}'")
        return float(match.group(2)), match.group(1)

    def figure(self, name):
        if name in self.figures:
            return self.figures[name]
        self.missing.append(f"figure {name}")
        return None

    def own_figure(self, name):
        if name in self.own:
            return self.own[name]
        self.missing.append(f"own figure {name}")
        return None, None

    def status(self, name):
        check = self.checks.get(name)
        if check is None:
            self.missing.append(f"check {name}")
            return None
        return check.get("status")


def verify_commit(report, commit):
    """Inputs whose hash in the run differs from the file at the commit."""
    differing = []
    for path, digest in sorted(report.get("inputs", {}).items()):
        # Built files, such as the netlist and the DEF, are not in the history.
        if path.startswith("build/"):
            continue
        try:
            blob = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, check=True).stdout
        except subprocess.CalledProcessError:
            differing.append(f"{path} (not in {commit})")
            continue
        if hashlib.sha256(blob).hexdigest() != digest:
            differing.append(path)
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder, build/signoff/NAME")
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--own", nargs="*", default=[], help="reports of our own checks with FIGURE lines")
    parser.add_argument("--slvt", help="output of the SLVT share check")
    parser.add_argument("--partial", action="store_true", help="print the table even with results missing")
    args = parser.parse_args()

    src = Sources(args)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", args.commit], capture_output=True, text=True,
                                check=True).stdout.strip()
    except subprocess.CalledProcessError:
        sys.exit(f"FAIL: no commit {args.commit}")
    differing = verify_commit(src.report, commit)
    if differing:
        print(f"FAIL: run {src.run} was not made from commit {commit}: " + ", ".join(differing[:5]), file=sys.stderr)
        if not args.partial:
            sys.exit(1)
    tag = f"{src.run}, {commit}"

    def value(number, unit="", scale=1.0, digits=1, sign=False):
        if number is None:
            return "not in this run"
        text = f"{number * scale:+.{digits}f}" if sign else f"{number * scale:,.{digits}f}"
        return f"{text}{unit} ({tag})"

    def verdict(*names):
        skipped = [name for name in names if name in src.report.get("not_run", [])]
        if skipped:
            return f"not run: {', '.join(skipped)} ({tag})"
        states = [(name, src.status(name)) for name in names]
        if any(state is None for _, state in states):
            return f"not in this run ({tag})"
        failed = [f"{name} {'fails' if state == 'fail' else state}" for name, state in states if state != "pass"]
        if failed:
            return f"**{', '.join(failed)}** ({tag})"
        return f"{', '.join(f'``{name}``' for name in names)} {'passes' if len(names) == 1 else 'pass'} ({tag})"

    def own(name, unit="%", limit=None):
        number, run = src.own_figure(name)
        if number is None:
            return "not in this run"
        if run != src.run:
            src.missing.append(f"own figure {name} of run {run}, not {src.run}")
        text = f"{number:.2f}{unit}"
        if limit is not None and number > limit:
            text = f"**{text}, missed**"
        return f"{text} ({run}, {commit})"

    rows = []
    setup = src.figure("setup_slack_ns")
    hold = src.figure("hold_slack_ns")
    rows.append(("Core clock, func mode at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty",
                 "setup slack at least 0 at 1,067 ps", value(setup, " ps", 1000, sign=True)))
    rows.append(("Hold in func mode at SS, TT and FF, 8 ps uncertainty", "at least 0",
                 value(hold, " ps", 1000, sign=True)))
    rows.append(("Scan shift mode, both clocks at 100 MHz", "setup and hold at least 0", verdict("slack")))
    rows.append(("Port budgets, ring clock, derates, exceptions", "as the specification's limits",
                 verdict("sdc", "constrained", "exceptions", "clocks")))
    if src.slvt:
        slvt_text = f"{src.slvt[0]:.1f}% ({os.path.basename(src.slvt[1])}, {commit})"
    else:
        slvt_text = "not in this run"
    rows.append(("SLVT share", "at most 25% of cells", slvt_text))
    core = src.figure("core_area_um2")
    cells = src.figure("cell_area_um2")
    outline = "not in this run"
    if core and cells:
        outline = f"core {core:,.0f} um2, cells {100 * cells / core:.1f}% of it ({tag})"
    rows.append(("Outline", "2:1 at 54% starting utilization", outline))
    rows.append(("Routing layers", "signals on M1 to M7, M8 and M9 power only", verdict("routing")))
    rails = [f"{rail.upper()} {own(f'ir_drop_{rail}_pct_125', limit=3.0)}" for rail in ("vdd", "vss")]
    rows.append(("Static IR drop per rail at 1.25 times virus power", "at most 3%", ", ".join(rails)))
    rows.append(("Static IR drop at every clock buffer at 1.25 times virus power", "at most 2%",
                 own("clock_buffer_drop_pct_125", limit=2.0)))
    rows.append(("Header and completion rates in the virus run", "at least 99% each",
                 value(src.figure("bench_header_rate_pct"), "%") + ", " +
                 value(src.figure("bench_completion_rate_pct"), "%")))
    rows.append(("Header-to-result latency", "at most 9 cycles",
                 value(src.figure("bench_header_latency_cycles"), " cycles", digits=0)))
    rows.append(("DRC and LVS", "no error beyond a stock block's", verdict("drc", "lvs")))
    rows.append(("Cells", "planned 48,000 (limit 96,000 x 1.5)",
                 value(src.figure("synth_cells"), " synthesized", digits=0)))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [("Target", "Specification", "Result")] + rows:
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    print()
    print(f"Results from sign-off run ``{src.run}`` at commit {commit} and our own checks on it.")

    if src.missing:
        print("missing: " + ", ".join(sorted(set(src.missing))), file=sys.stderr)
        if not args.partial:
            sys.exit(1)


if __name__ == "__main__":
    main()
