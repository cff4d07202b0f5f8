#!/usr/bin/env python3
# ============================================================================
# cell_models.py : Verilog cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
# Only the groups that give a cell its function are kept: pins with their
# direction and function, ff, latch and the clock gate's kind.
def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as text:
        for line in text:
            group = GROUP.match(line)
            attribute = None if group else ATTRIBUTE.match(line)
            if group:
                kind = group.group(1)
                names = [name.strip().strip('"') for name in group.group(2).split(",")]
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = None
                    if names[0] in wanted:
                        cell = {"name": names[0], "pins": {}, "order": [], "state": None,
                                "gate": None}
                        cells[names[0]] = cell
                elif cell and kind == "pin" and depth == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][names[0]] = pin
                    cell["order"].append(names[0])
                elif cell and kind in ("ff", "latch") and depth == 3:
                    cell["state"] = {"kind": kind, "names": names}
            elif cell and attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function"):
                    pin[key] = value
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell["state"][key] = value
                elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
            closed = line.count("}") - (0 if group else line.count("{"))
            for _ in range(closed):
                stack.pop()


# ----------------------------------------------------------------------------
# Boolean expressions
# ----------------------------------------------------------------------------
# Liberty writes AND as '*', '&' or a space, OR as '+' or '|', and NOT as '!'.
TOKEN = re.compile(r"\s*(\w+|\S)")
OPERATORS = {"*": "&", "&": "&", "+": "|", "|": "|", "!": "~", "^": "^", "(": "(", ")": ")"}


def to_verilog(expression):
    result = []
    previous = None
    for token in TOKEN.findall(expression):
        word = re.fullmatch(r"\w+", token)
        if (word or token in ("(", "!")) and previous is not None \
                and (re.fullmatch(r"\w+", previous) or previous == ")"):
            result.append("&")
        if token in ("0", "1"):
            result.append(f"1'b{token}")
        elif word and re.fullmatch(r"[A-Za-z_]\w*", token):
            result.append(token)
        elif token in OPERATORS:
            result.append(OPERATORS[token])
        else:
            raise ValueError(f"unknown token '{token}' in '{expression}'")
        previous = token
    return " ".join(result)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def edge_of(expression):
    expression = expression.replace(" ", "")
    if re.fullmatch(r"\w+", expression):
        return "posedge", expression
    match = re.fullmatch(r"!(\w+)", expression)
    if match:
        return "negedge", match.group(1)
    raise ValueError(f"unsupported clock or enable '{expression}'")


def model(cell):
    inputs = [name for name in cell["order"] if cell["pins"][name]["direction"] == "input"]
    outputs = [name for name in cell["order"] if cell["pins"][name]["direction"] == "output"]
    ports = [f"input {name}" for name in inputs] + [f"output {name}" for name in outputs]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]

    # clock gate
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{cell['name']}: unsupported clock gate {cell['gate']}")
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK)",
                  "      IQ = ENA | SE;",
                  f"  assign {outputs[0]} = CLK & IQ;"]

    # flop or latch
    state = cell["state"]
    if state:
        true_name, false_name = state["names"]
        lines.append(f"  reg {true_name};")
        used = " ".join(str(value) for key, value in state.items() if key != "names")
        used += " " + " ".join(str(cell["pins"][name]["function"]) for name in outputs)
        if re.search(rf"\b{false_name}\b", used):
            lines.append(f"  wire {false_name} = ~{true_name};")
        if state["kind"] == "ff":
            if "clear" in state or "preset" in state:
                raise ValueError(f"{cell['name']}: clear and preset are not modelled")
            edge, clock = edge_of(state["clocked_on"])
            lines += [f"  always @({edge} {clock})",
                      f"    {true_name} <= {to_verilog(state['next_state'])};"]
        else:
            level, enable = edge_of(state["enable"])
            test = enable if level == "posedge" else f"!{enable}"
            lines += ["  always @*",
                      f"    if ({test})",
                      f"      {true_name} = {to_verilog(state['data_in'])};"]

    # outputs
    if not cell["gate"]:
        for name in outputs:
            function = cell["pins"][name]["function"]
            if function is None:
                raise ValueError(f"{cell['name']}: output {name} has no function")
            lines.append(f"  assign {name} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--source", action="append", required=True,
                        help="netlist or RTL whose cells are modelled")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = set()
    for path in arguments.source + arguments.liberty:
        if not os.path.isfile(path):
            print(f"CELL MODELS FAIL: missing file {path}")
            return 1
    for path in arguments.source:
        with open(path) as text:
            wanted.update(CELL_NAME.findall(text.read()))
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, wanted, cells)

    missing = sorted(wanted - set(cells))
    if missing:
        print(f"CELL MODELS FAIL: not in the Liberty files: {' '.join(missing)}")
        return 1
    try:
        text = "".join(model(cells[name]) for name in sorted(cells))
    except ValueError as error:
        print(f"CELL MODELS FAIL: {error}")
        return 1
    with open(arguments.output, "w") as output:
        output.write("// Written by scripts/cell_models.py from the ASAP7 Liberty files\n")
        output.write(text)
    print(f"cell models: {len(cells)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
