import re
import sys
from collections import defaultdict

# Port pairs and clocks of the chains, in bench order.
CHAINS = [(f"scan_in[{index}]", f"scan_out[{index}]", "clk_core") for index in range(8)]
CHAINS.append(("scan_cfg_in", "scan_cfg_out", "clk_cfg"))

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FIRST_STAGE = re.compile(r"(^|[./])u_stage1$")


class NetlistError(Exception):
    pass


# TOKENS
TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\]{}.,;:#=])"
    r"|(\s+)"
    r"|(.)",
    re.S,
)


def tokenize(text):
    line = 1
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        value = match.group(kind)
        if kind == 7:
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind == 2:
            tokens.append(("id", value[1:], line))
        elif kind == 3:
            tokens.append(("id", value, line))
        elif kind == 4:
            tokens.append(("number", value, line))
        elif kind == 5:
            tokens.append(("punct", value, line))
        line += value.count("\n")
    tokens.append(("end", "", line))
    return tokens


# NETLIST
class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}      # name -> (master, {pin: [net, ...]})
        self.aliases = {}

    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[second] = first


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.tokens[self.position]
        if kind == "end":
            raise NetlistError(f"netlist ends early at line {line}")
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind != "id":
            raise NetlistError(f"line {line}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"line {line}: expected an index, found '{value}'")
        return int(value)

    def separator(self):
        kind, value, line = self.take()
        if value not in (",", ";"):
            raise NetlistError(f"line {line}: expected ',' or ';', found '{value}'")
        return value

    def bit_range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def reference(self, netlist):
        kind, value, line = self.peek()
        if kind == "number":
            self.take()
            return [f"const:{value}"] * self.constant_width(value, line)
        if value == "{":
            self.take()
            nets = self.reference(netlist)
            while self.peek()[1] == ",":
                self.take()
                nets += self.reference(netlist)
            self.take("}")
            return nets
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
                self.take("]")
                return self.bits(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in netlist.ranges:
            return self.bits(name, *netlist.ranges[name])
        return [name]

    @staticmethod
    def constant_width(value, line):
        if "'" not in value:
            raise NetlistError(f"line {line}: unsized constant {value}")
        width = value.split("'")[0]
        return int(width) if width else 32

    def declaration(self, netlist, direction):
        declared_range = None
        if self.peek()[1] == "[":
            declared_range = self.bit_range()
        while True:
            name = self.identifier()
            if declared_range:
                netlist.ranges[name] = declared_range
                nets = self.bits(name, *declared_range)
            else:
                nets = [name]
            if direction == "input":
                netlist.inputs += nets
            elif direction == "output":
                netlist.outputs += nets
            elif direction == "inout":
                raise NetlistError(f"inout port {name}, a netlist without supply pins is needed")
            if self.separator() == ";":
                return

    def assignment(self, netlist):
        while True:
            line = self.peek()[2]
            left = self.reference(netlist)
            self.take("=")
            right = self.reference(netlist)
            if len(left) != len(right):
                raise NetlistError(f"line {line}: assign widths differ")
            for first, second in zip(left, right):
                netlist.join(first, second)
            if self.separator() == ";":
                return

    def instance(self, netlist, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"line {self.peek()[2]}: parameterized instance of {master}")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.reference(netlist) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        netlist.instances[name] = (master, pins)

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.identifier()
        self.take("(")
        while self.take()[1] != ")":
            pass
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if kind == "end":
                raise NetlistError("netlist ends inside the module")
            if kind != "id":
                raise NetlistError(f"line {line}: unexpected '{value}'")
            self.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(netlist, value)
            elif value == "assign":
                self.assignment(netlist)
            else:
                self.instance(netlist, value)
        if self.peek()[0] != "end":
            raise NetlistError(f"line {self.peek()[2]}: more than one module, a flat netlist is needed")
        return netlist


# CELL MODELS
def read_cell_models(path):
    outputs = {}
    kinds = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", open(path).read(), re.S | re.M):
        name, body = match.group(1), match.group(3)
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
            pins.update(pin.strip() for pin in declaration.group(1).split(","))
        outputs[name] = pins
        if "GCLK" in pins:
            kinds[name] = "clock gate"
        elif re.search(r"\bihp_(dff|latch)\w*\s*\(", body):
            kinds[name] = "scan flop" if re.search(r"\bSCD\b", match.group(2)) else "flop"
    if not outputs:
        raise NetlistError(f"no cell models found in {path}")
    return outputs, kinds


# CONNECTIVITY
def connectivity(netlist, cell_outputs):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        outputs = cell_outputs.get(master)
        for pin, nets in pins.items():
            for net in nets:
                net = netlist.find(net)
                if outputs is not None and pin in outputs:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for net in netlist.inputs:
        drivers[netlist.find(net)] = ("port", net)
    return loads, drivers


def scan_targets(netlist, loads, start_net, scan_outputs):
    targets = []
    pending = [(netlist.find(start_net), 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            targets.append(("port", scan_outputs[net], inverted))
        for name, pin in loads[net]:
            master, pins = netlist.instances[name]
            if pin == "SCD":
                targets.append(("flop", name, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = "X" if BUFFER.match(master) else "Y"
                parity = inverted ^ (1 if INVERTER.match(master) else 0)
                for next_net in pins.get(output, []):
                    pending.append((netlist.find(next_net), parity))
    return targets


def clock_root(netlist, drivers, net):
    for _ in range(64):
        net = netlist.find(net)
        if net not in drivers:
            return "undriven"
        name, pin = drivers[net]
        if name == "port":
            return pin
        master, pins = netlist.instances[name]
        if BUFFER.match(master) or INVERTER.match(master):
            source = pins.get("A", [])
        elif pin == "GCLK":
            source = pins.get("CLK", [])
        else:
            return f"{master} {name}"
        if len(source) != 1:
            return f"{master} {name}"
        net = source[0]
    return "too deep"


def trace(netlist, loads, kinds, input_port, scan_outputs):
    flops = []
    visited = set()
    net, inverted = input_port, 0
    while True:
        targets = scan_targets(netlist, loads, net, scan_outputs)
        source = flops[-1] if flops else input_port
        if len(targets) != 1:
            found = ", ".join(target[1] for target in targets[:4]) or "nothing"
            raise NetlistError(f"chain {input_port}: {source} reaches {found}")
        kind, name, parity = targets[0]
        inverted ^= parity
        if kind == "port":
            return flops, name, inverted
        if name in visited:
            raise NetlistError(f"chain {input_port}: loops back to {name}")
        visited.add(name)
        flops.append(name)
        master, pins = netlist.instances[name]
        if kinds.get(master) != "scan flop":
            raise NetlistError(f"chain {input_port}: {name} is a {master}")
        # Either flop output may carry the chain on.
        onward = []
        for pin, parity in (("Q", 0), ("Q_N", 1)):
            for next_net in pins.get(pin, []):
                for target in scan_targets(netlist, loads, next_net, scan_outputs):
                    onward.append((next_net, parity))
                    break
        if len(onward) != 1:
            raise NetlistError(f"chain {input_port}: {name} drives {len(onward)} scan paths")
        net, parity = onward[0]
        inverted ^= parity


# MAIN
# Exit status 2 means nothing can be simulated, 3 that the chains can be
# shifted but a structural check failed.
def main():
    netlist_path, models_path, out_dir = sys.argv[1:4]
    try:
        netlist = Parser(tokenize(open(netlist_path).read())).parse()
        cell_outputs, kinds = read_cell_models(models_path)
    except (NetlistError, OSError) as error:
        print(f"TRACE FAIL: {error}")
        return 2

    missing = [port for chain in CHAINS for port in chain[:2] if port not in netlist.inputs + netlist.outputs]
    if missing:
        print(f"TRACE FAIL: {netlist.module} has no port {', '.join(missing)}")
        return 2
    loads, drivers = connectivity(netlist, cell_outputs)
    scan_outputs = {netlist.find(chain[1]): chain[1] for chain in CHAINS}
    problems = []

    # Chain heads
    heads = [net for net in netlist.inputs if scan_targets(netlist, loads, net, scan_outputs)]
    expected_heads = [chain[0] for chain in CHAINS]
    for net in heads:
        if net not in expected_heads:
            problems.append(f"input {net} reaches a scan path")

    # Chains
    chains = []
    try:
        for input_port, output_port, clock in CHAINS:
            flops, end, inverted = trace(netlist, loads, kinds, input_port, scan_outputs)
            if end != output_port:
                raise NetlistError(f"chain {input_port} ends at {end}, not {output_port}")
            if not flops:
                raise NetlistError(f"chain {input_port} has no flops")
            chains.append((input_port, output_port, clock, flops, inverted))
    except NetlistError as error:
        print(f"TRACE FAIL: {error}")
        return 2

    for input_port, output_port, clock, flops, inverted in chains:
        roots = sorted({clock_root(netlist, drivers, netlist.instances[flop][1]["CLK"][0]) for flop in flops})
        print(f"chain {input_port:12} -> {output_port:13} {len(flops):5} flops, clock {' '.join(roots)}, "
              f"{'inverted' if inverted else 'not inverted'}, {flops[0]} .. {flops[-1]}")
        if roots != [clock]:
            problems.append(f"chain {input_port} is clocked from {', '.join(roots)}, not {clock}")
        if FIRST_STAGE.search(flops[-1]):
            problems.append(f"chain {input_port} ends on synchronizer first stage {flops[-1]}")

    # Coverage
    chained = {flop for chain in chains for flop in chain[3]}
    scan_flops = [name for name, (master, _) in netlist.instances.items() if kinds.get(master) == "scan flop"]
    other_flops = [name for name, (master, _) in netlist.instances.items() if kinds.get(master) == "flop"]
    unchained = [name for name in scan_flops if name not in chained]
    print(f"scan flops {len(scan_flops)}, on chains {len(chained)}, not scan-replaced {len(other_flops)}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")
    if other_flops:
        problems.append(f"{len(other_flops)} flops not scan-replaced, first {sorted(other_flops)[0]}")

    # Bench inputs
    with open(f"{out_dir}/chain_length.hex", "w") as lengths:
        lengths.write("".join(f"{len(chain[3]):x}\n" for chain in chains))
    with open(f"{out_dir}/chain_inverted.hex", "w") as inversions:
        inversions.write("".join(f"{chain[4]}\n" for chain in chains))
    macros = sorted({master for master, _ in netlist.instances.values() if master not in cell_outputs})
    with open(f"{out_dir}/macros.txt", "w") as listing:
        listing.write("".join(f"{master}\n" for master in macros))

    for problem in problems:
        print(f"TRACE FAIL: {problem}")
    if problems:
        return 3
    print(f"TRACE PASS: {len(chains)} chains, no synchronizer first stage at a scan output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
