#!/usr/bin/env python3
"""Moves the request synchronizer's first stage to the end of scan chain 0 in a layout netlist."""

import re
import sys

FIRST_STAGE = "u_regs.u_request_sync.stage1"


def statements(text):
    return [match for match in re.finditer(r"^ (\S+) (\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M)]


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", statement)
    return match.group(1) if match else None


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    found = statements(text)
    stage = next((item for item in found if FIRST_STAGE in item.group(2)), None)
    if stage is None:
        sys.exit(f"no {FIRST_STAGE} in {source}")
    stage_in = pin_net(stage.group(0), "SI")
    stage_out = pin_net(stage.group(0), "QN")
    successor = next((item for item in found if pin_net(item.group(0), "SI") == stage_out), None)
    out_buffer = next((item for item in found if pin_net(item.group(0), "Y") == "scan_out[0]"), None)
    if successor is None or out_buffer is None:
        sys.exit("the chain around the first stage is not connected directly")
    chain_end = pin_net(out_buffer.group(0), "A")

    # Its successor takes its place, it takes the end of chain 0, and scan_out[0] takes it.
    edits = [
        (successor, "SI", stage_in),
        (stage, "SI", chain_end),
        (out_buffer, "A", stage_out),
    ]
    for item, pin, net in sorted(edits, key=lambda edit: -edit[0].start()):
        statement = re.sub(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", lambda _match: f".{pin}({net})", item.group(0), count=1)
        text = text[:item.start()] + statement + text[item.end():]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
