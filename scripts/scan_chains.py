#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a routed netlist
# ============================================================================

import argparse
import os
import re
import sys

SCAN_CELLS = re.compile(r"^SDF[HL]x")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINVDC)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
OTHER_FLOPS = re.compile(r"^(DFF|DHL|DLL)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Structural Verilog as the layout tools write it: ports, wires, cell and
# module instances with named connections, and plain assigns.
def tokens_of(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                raise NetlistError(f"statement not closed before endmodule: {' '.join(statement[:8])}")
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", token)
    if not match:
        return [f"constant:{token}"]
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    if match.group(2) in "bB" and re.fullmatch(r"[01]+", digits):
        value = digits.zfill(width)[-width:]
        return [f"constant:{bit}" for bit in value]
    base = {"o": 8, "d": 10, "h": 16}.get(match.group(2).lower(), 2)
    value = format(int(digits, base), "b").zfill(width)[-width:]
    return [f"constant:{bit}" for bit in value]


class Module:
    def __init__(self, name, port_names):
        self.name = name
        self.port_names = port_names
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, tokens):
        """Bits of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"{self.name}: unclosed concatenation")
            result = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                depth += token == "{"
                depth -= token == "}"
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        if re.match(r"\d", tokens[0]):
            return constant_bits("".join(tokens))
        name = name_of(tokens[0])
        if len(tokens) == 1:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{tokens[2]}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise NetlistError(f"{self.name}: expression not understood: {' '.join(tokens)}")


def declared_range(words):
    if len(words) > 1 and words[0] == "[":
        return (int(words[1]), int(words[3])), words[5:]
    return None, words


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing file {path}")
        module = None
        for words in statements(tokens_of(path)):
            if words[0] == "module":
                names = [name_of(word) for word in words[3:] if word not in (",", ")", "(")]
                module = Module(name_of(words[1]), names)
                modules[module.name] = module
            elif words[0] == "endmodule":
                module = None
            elif module is None:
                raise NetlistError(f"{path}: text outside a module: {' '.join(words[:6])}")
            elif words[0] in ("input", "output", "inout", "wire"):
                bus, rest = declared_range(words[1:])
                for name in [name_of(word) for word in rest if word != ","]:
                    if bus:
                        module.ranges[name] = bus
                    if words[0] != "wire":
                        module.ports[name] = words[0]
            elif words[0] == "assign":
                equal = words.index("=")
                module.assigns.append((module.bits(words[1:equal]), module.bits(words[equal + 1:])))
            else:
                read_instance(module, words)
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} not closed")
    return modules


def read_instance(module, words):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise NetlistError(f"{module.name}: statement not understood: {' '.join(words[:6])}")
    master, name = words[0], name_of(words[1])
    pins = {}
    at = 3
    while at < len(words) - 1:
        if words[at] == ",":
            at += 1
            continue
        if words[at] != "." or words[at + 2] != "(":
            raise NetlistError(f"{module.name}: connection not understood at {name}")
        pin = words[at + 1]
        depth = 0
        end = at + 2
        while True:
            depth += words[end] == "("
            depth -= words[end] == ")"
            if depth == 0:
                break
            end += 1
        pins[pin] = words[at + 3:end]
        at = end + 1
    module.instances.append((master, name, pins))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.views = {}
        self.cache = {}

    def view(self, name):
        """Loads and outputs of every bit of a module, by net bit."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        loads = {}
        output_net = {}
        kinds = {}
        for master, inst, pins in module.instances:
            child = self.modules.get(master)
            kinds[inst] = master
            for pin, expression in pins.items():
                bits = module.bits(expression)
                if not bits:
                    continue
                if child:
                    if pin not in child.ports:
                        raise NetlistError(f"{name}: {inst} has no port {pin}")
                    msb, lsb = child.ranges.get(pin, (0, 0))
                    step = -1 if msb >= lsb else 1
                    pin_bits = ([f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                                if pin in child.ranges else [pin])
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{name}: {inst}.{pin} has {len(bits)} bits, "
                                           f"wanted {len(pin_bits)}")
                    output = child.ports[pin] == "output"
                else:
                    if len(bits) != 1:
                        raise NetlistError(f"{name}: {inst}.{pin} is not one bit")
                    pin_bits = [pin]
                    output = pin in OUTPUT_PINS
                for pin_bit, net in zip(pin_bits, bits):
                    if output:
                        output_net[(inst, pin_bit)] = net
                    else:
                        loads.setdefault(net, []).append((inst, pin_bit))
        for index, (target, source) in enumerate(module.assigns):
            for target_bit, source_bit in zip(target, source):
                alias = f"assign:{index}:{target_bit}"
                kinds[alias] = "assign"
                loads.setdefault(source_bit, []).append((alias, "A"))
                output_net[(alias, "Y")] = target_bit
        self.views[name] = (loads, output_net, kinds)
        return self.views[name]

    def next_stages(self, module_name, net, inversions, seen):
        """Chain stages reached from a net through buffers and inverters."""
        module = self.modules[module_name]
        loads, output_net, kinds = self.view(module_name)
        found = []
        if module.ports.get(net.split("[")[0]) == "output" and net.startswith(self.scan_out + "["):
            found.append(("port", net, inversions))
        for inst, pin in loads.get(net, []):
            master = kinds[inst]
            if master in self.modules:
                if pin.startswith(self.scan_in + "["):
                    found.append(("child", (inst, pin), inversions))
            elif SCAN_CELLS.match(master) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif (master == "assign" or PASS_CELLS.match(master)) and pin == "A":
                following = output_net.get((inst, "Y"))
                if following is not None and following not in seen:
                    seen.add(following)
                    odd = 1 if INVERTING.match(master) else 0
                    found += self.next_stages(module_name, following, inversions + odd, seen)
        return found

    def trace(self, module_name, chain):
        """Flops and inversions of one chain, scan input to scan output."""
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        _, output_net, kinds = self.view(module_name)
        net = f"{self.scan_in}[{chain}]"
        wanted = f"{self.scan_out}[{chain}]"
        order = []
        flops = 0
        inversions = 0
        members = set()
        while True:
            stages = self.next_stages(module_name, net, 0, {net})
            if len(stages) != 1:
                text = "ends" if not stages else f"forks into {len(stages)} stages"
                raise NetlistError(f"{module.name} chain {chain} {text} after {flops} flops")
            kind, target, path = stages[0]
            inversions += path
            if kind == "port":
                if target != wanted:
                    raise NetlistError(f"{module.name} chain {chain} ends at {target}")
                break
            if kind == "flop":
                if target in members:
                    raise NetlistError(f"{module.name} chain {chain} meets {target} twice")
                members.add(target)
                order.append(target)
                flops += 1
                inversions += 1
                net = output_net.get((target, "QN"))
            else:
                inst, pin = target
                child_chain = int(pin[len(self.scan_in) + 1:-1])
                child = self.trace(kinds[inst], child_chain)
                order.append(f"{inst}:{child_chain}")
                flops += child["flops"]
                inversions += child["inversions"]
                net = output_net.get((inst, f"{self.scan_out}[{child_chain}]"))
            if net is None:
                raise NetlistError(f"{module.name} chain {chain}: {order[-1]} drives nothing")
        self.cache[key] = {"flops": flops, "inversions": inversions, "order": order,
                           "members": members}
        return self.cache[key]

    def chains(self, module_name):
        module = self.modules[module_name]
        if self.scan_in not in module.ranges or self.scan_out not in module.ranges:
            raise NetlistError(f"{module_name} has no {self.scan_in} or {self.scan_out} bus")
        count = module.ranges[self.scan_in][0] + 1
        results = [self.trace(module_name, chain) for chain in range(count)]

        # every scan flop on one chain
        on_chain = set().union(*(result["members"] for result in results))
        scan_flops = {inst for master, inst, _ in module.instances if SCAN_CELLS.match(master)}
        others = [inst for master, inst, _ in module.instances
                  if OTHER_FLOPS.match(master)]
        left = scan_flops - on_chain
        if left:
            raise NetlistError(f"{module_name}: {len(left)} scan flops on no chain, "
                               f"such as {sorted(left)[0]}")
        for master in {master for master, _, _ in module.instances if master in self.modules}:
            self.chains(master)
        return results, len(others)


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_package(path, results):
    lengths = ", ".join(str(result["flops"]) for result in results)
    inversions = ", ".join(str(result["inversions"]) for result in results)
    with open(path, "w") as package:
        package.write("// Written by scripts/scan_chains.py from the netlist\n")
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {len(results)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam int INVERSIONS [CHAINS] = '{{{inversions}}};\n")
        package.write("endpackage\n")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def write_order(path, results):
    with open(path, "w") as order:
        for chain, result in enumerate(results):
            order.write(f"{chain} {' '.join(verilog_name(item) for item in result['order'])}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        design = Design(modules, arguments.scan_in, arguments.scan_out)
        results, others = design.chains(arguments.top)
    except NetlistError as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    total = sum(result["flops"] for result in results)
    print(f"scan chains of {arguments.top}: {len(results)} chains, {total} flops, "
          f"{others} flops without scan")
    write_package(arguments.package, results)
    write_order(arguments.order, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
