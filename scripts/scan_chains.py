#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a gate-level netlist
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "Z", "A_DOUT", "B_DOUT"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.driver = {}
        self.loads = {}


class TraceError(Exception):
    pass


# ---------------------------------------------------------------- parsing

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(token_list):
    statement = []
    for token in token_list:
        if token == ";" or token == "endmodule":
            if statement:
                yield statement
            if token == "endmodule":
                yield ["endmodule"]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def range_of(parts):
    if len(parts) >= 5 and parts[0] == "[" and parts[2] == ":" and parts[4] == "]":
        return int(parts[1]), int(parts[3]), parts[5:]
    return None, None, parts


def expand(module, parts):
    """Bits of one expression, most significant first."""
    bits = []
    position = 0
    while position < len(parts):
        token = parts[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            for bit in reversed(range(int(width))):
                bits.append("const%d" % ((number >> bit) & 1))
            position += 1
            continue
        name = token
        position += 1
        if position < len(parts) and parts[position] == "[":
            if parts[position + 2] == ":":
                high, low = int(parts[position + 1]), int(parts[position + 3])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
                position += 5
            else:
                bits.append("%s[%s]" % (name, parts[position + 1]))
                position += 3
        elif name in module.width:
            high, low = module.width[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def parse(paths):
    modules = {}
    pending = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(tokens(text)):
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif keyword == "endmodule":
                module = None
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                high, low, names = range_of(statement[1:])
                for name in names:
                    if name == ",":
                        continue
                    if high is not None:
                        module.width[name] = (high, low)
                    if keyword != "wire":
                        module.direction[name] = keyword
                        module.ports.append(name)
            elif keyword == "assign":
                equals = statement.index("=")
                left = expand(module, statement[1:equals])
                right = expand(module, statement[equals + 1:])
                for target, source in zip(left, right):
                    module.driver[target] = ("assign", source)
            else:
                pending.append((module, statement))

    for module, statement in pending:
        cell, name = statement[0], statement[1]
        body = statement[3:-1]
        connections = {}
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(body):
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connections[pin] = body[start:end]
                position = end + 1
            else:
                position += 1
        module.instances.append((cell, name, connections))
    return modules


def pin_bits(modules, module, cell, pin, parts):
    """Pairs of (pin bit, net bit) for one connection."""
    nets = expand(module, parts)
    child = modules.get(cell)
    if child is not None and pin in child.width:
        high, low = child.width[pin]
        step = -1 if high >= low else 1
        pins = ["%s[%d]" % (pin, index) for index in range(high, low + step, step)]
    else:
        pins = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, len(nets) - 1 - index) for index in range(len(nets))]
    return list(zip(pins, nets))


def is_output(modules, cell, pin):
    child = modules.get(cell)
    if child is not None:
        return child.direction.get(pin.split("[")[0]) == "output"
    return pin.split("[")[0] in OUTPUT_PINS


def index_drivers(modules):
    for module in modules.values():
        for cell, name, connections in module.instances:
            for pin, parts in connections.items():
                for pin_bit, net in pin_bits(modules, module, cell, pin, parts):
                    if is_output(modules, cell, pin_bit):
                        if net in module.driver:
                            raise TraceError("%s: net %s has two drivers" % (module.name, net))
                        module.driver[net] = (name, cell, pin_bit, connections)


# ---------------------------------------------------------------- tracing

def connection(modules, module, cell, connections, pin):
    pairs = dict(pin_bits(modules, module, cell, pin.split("[")[0], connections[pin.split("[")[0]]))
    return pairs[pin]


def trace(modules, module, port_bit, cache):
    """Walk back from an output port bit to the input port that feeds it."""
    key = (module.name, port_bit)
    if key in cache:
        return cache[key]
    net = port_bit
    flops = []
    lockups = 0
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            raise TraceError("%s: loop at %s" % (module.name, net))
        visited.add(net)
        name = net.split("[")[0]
        if module.direction.get(name) == "input" and net not in module.driver:
            break
        if net.startswith("const"):
            raise TraceError("%s: %s is tied to %s" % (module.name, port_bit, net[5]))
        if net not in module.driver:
            raise TraceError("%s: net %s has no driver" % (module.name, net))
        driver = module.driver[net]
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, cell, pin, connections = driver
        if "SCD" in connections and "SCE" in connections and pin == "Q":
            flops.append(instance)
            net = connection(modules, module, cell, connections, "SCD")
        elif cell.startswith("sg13g2_dl") and "D" in connections and pin == "Q":
            lockups += 1
            net = connection(modules, module, cell, connections, "D")
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = connection(modules, module, cell, connections, "A")
        elif cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = connection(modules, module, cell, connections, "A")
        elif cell in modules and pin.startswith("scan_out"):
            inner = trace(modules, modules[cell], pin, cache)
            flops.extend("%s/%s" % (instance, flop) for flop in inner["flops"])
            lockups += inner["lockups"]
            inversions += inner["inversions"]
            net = connection(modules, module, cell, connections, inner["start"])
        else:
            raise TraceError("%s: chain to %s passes %s (%s pin %s)" % (module.name, port_bit, instance, cell, pin))
    flops.reverse()
    result = {"start": net, "flops": flops, "lockups": lockups, "inversions": inversions}
    cache[key] = result
    return result


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="bench include with the traced lengths")
    parser.add_argument("--report", required=True, help="order of flops in every chain")
    parser.add_argument("--cut", metavar="CHAIN:POSITION",
                        help="disconnect the scan input of one flop of the top module")
    parser.add_argument("--damaged", help="netlist written with the cut link")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise TraceError("module %s not found" % arguments.top)
        index_drivers(modules)
        top = modules[arguments.top]
        cache = {}
        results = []
        for chain in range(arguments.chains):
            result = trace(modules, top, "scan_out[%d]" % chain, cache)
            if result["start"] != "scan_in[%d]" % chain:
                raise TraceError("scan_out[%d] is fed from %s" % (chain, result["start"]))
            results.append(result)
    except TraceError as error:
        print("scan_chains: %s" % error, file=sys.stderr)
        return 1

    if arguments.cut:
        chain, position = (int(field) for field in arguments.cut.split(":"))
        flop = results[chain]["flops"][position]
        with open(arguments.netlists[0]) as handle:
            text = handle.read()
        pattern = re.compile(r"(\s%s\s*\((?:(?!\);).)*?\.SCD\()[^)]*(\))" % re.escape(flop), re.S)
        text, count = pattern.subn(r"\1\2", text, count=1)
        if count != 1:
            print("scan_chains: flop %s not found for the cut" % flop, file=sys.stderr)
            return 1
        with open(arguments.damaged, "w") as handle:
            handle.write(text)
        print("cut the scan input of %s, position %d of chain %d" % (flop, position, chain))

    sources = " ".join(arguments.netlists)
    with open(arguments.include, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from %s\n" % sources)
        for chain, result in enumerate(results):
            handle.write("traced_length[%d] = %d;\n" % (chain, len(result["flops"])))
            handle.write("traced_invert[%d] = %d;\n" % (chain, result["inversions"] % 2))
    with open(arguments.report, "w") as handle:
        handle.write("# Generated by scripts/scan_chains.py from %s\n" % sources)
        for chain, result in enumerate(results):
            handle.write("chain %d length %d lockups %d inversions %d\n"
                         % (chain, len(result["flops"]), result["lockups"], result["inversions"]))
            for flop in result["flops"]:
                handle.write("  %s\n" % flop)

    lengths = [len(result["flops"]) for result in results]
    print("%-6s %8s %8s %11s" % ("chain", "length", "lockups", "inversions"))
    for chain, result in enumerate(results):
        print("%-6d %8d %8d %11d" % (chain, len(result["flops"]), result["lockups"], result["inversions"]))
    print("flops %d, longest %d, shortest %d, ratio %.3f"
          % (sum(lengths), max(lengths), min(lengths), max(lengths) / max(min(lengths), 1)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
