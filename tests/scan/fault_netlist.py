#!/usr/bin/env python3
# ============================================================================
# fault_netlist.py : netlist copy with one scan fault
# ============================================================================

import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of one instance statement, by its Verilog name."""
    if name.startswith("\\"):
        pattern = re.escape(name) + r"\s+\("
    else:
        pattern = r"\b" + re.escape(name) + r"\s*\("
    match = re.search(r"\n\s*\w+\s+" + pattern, text)
    if not match:
        raise SystemExit(f"FAULT FAIL: no instance {name}")
    return match.start(), text.index(";", match.end())


def connection(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        raise SystemExit(f"FAULT FAIL: no pin {pin} at {text[span[0]:span[0] + 80].strip()}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order of the netlist")
    parser.add_argument("--fault", required=True, choices=["swap-scan-input", "hold-scan-enable"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.order) as order:
        chains = {int(line.split()[0]): line.split()[1:] for line in order if line.strip()}
    flops = chains[arguments.chain]
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Scan inputs of two flops ten places apart exchanged
    if arguments.fault == "swap-scan-input":
        first, second = flops[arguments.position], flops[arguments.position + 10]
        spans = sorted([instance_span(text, first), instance_span(text, second)])
        later = connection(text, spans[1], "SI")
        earlier = connection(text, spans[0], "SI")
        text = (text[:earlier.start(1)] + later.group(1) + text[earlier.end(1):later.start(1)]
                + earlier.group(1) + text[later.end(1):])
        print(f"fault: scan inputs of {first} and {second} in chain {arguments.chain} exchanged")

    # Scan enable of one flop tied low
    else:
        flop = flops[arguments.position]
        span = instance_span(text, flop)
        enable = connection(text, span, "SE")
        text = text[:enable.start(1)] + "1'b0" + text[enable.end(1):]
        print(f"fault: scan enable of {flop} in chain {arguments.chain} tied low")

    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
