# ----------------------------------------------------------------------
# scan_chains.py
# Scan chain trace of a gate-level netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

CHAIN_COUNT = 8
CELL_PREFIX = "sky130_fd_sc_hd__"

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = directions.setdefault(match.group(1), {})
                    continue
                match = declaration.match(line)
                if match and module is not None:
                    for pin in match.group(2).split(","):
                        pin = pin.split("//")[0].strip()
                        if pin:
                            module[pin] = match.group(1)
    return directions


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, text):
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.aliases = {}
        self.tokens = tokenize(text)
        self.index = 0
        self.parse()

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        return self.tokens[self.index][1]

    def take(self, expected=None):
        kind, value, position = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)
        if value is None or (expected is not None and value != expected):
            raise NetlistError(f"expected {expected!r}, found {value!r} at offset {position}")
        self.index += 1
        return value

    def net(self):
        if self.peek() == "{":
            self.take("{")
            bits = [self.net()]
            while self.peek() == ",":
                self.take(",")
                bits.append(self.net())
            self.take("}")
            return [bit for part in bits for bit in (part if isinstance(part, list) else [part])]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            name += "[" + self.take() + "]"
            self.take("]")
        return name

    def parse(self):
        self.take("module")
        self.top = self.take()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                self.aliases[left] = right
            else:
                self.instance()
        if self.index != len(self.tokens):
            raise NetlistError("text after endmodule")

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        if direction == "wire":
            return
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                step = 1 if width[1] >= width[0] else -1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self):
        start = self.tokens[self.index][2]
        cell = self.take()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.net()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        end = self.tokens[self.index][2] + 1
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)
        self.spans[name] = (start, end)


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

def is_scan_flop(cell):
    return re.match(CELL_PREFIX + r"se?df", cell) is not None


def is_lockup(cell):
    return re.match(CELL_PREFIX + r"dlxtn_", cell) is not None


def is_buffer(cell):
    return re.match(CELL_PREFIX + r"(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_", cell) is not None


def is_inverter(cell):
    return re.match(CELL_PREFIX + r"(inv|clkinv|clkinvlp)_", cell) is not None


def is_clock_gate(cell):
    return re.match(CELL_PREFIX + r"s?dlclkp_", cell) is not None


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            model = directions.get(cell)
            if model is None:
                raise NetlistError(f"no model for cell {cell} of {name}")
            for pin, nets in pins.items():
                if nets is None:
                    continue
                direction = model.get(pin)
                if direction is None:
                    raise NetlistError(f"cell {cell} has no pin {pin} ({name})")
                for bit, net in enumerate(nets if isinstance(nets, list) else [nets]):
                    net = self.resolve(net)
                    if direction == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.drivers.setdefault(net, ("", port))
            else:
                self.loads.setdefault(net, []).append(("", port))
        self.domains = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None or isinstance(net, list) else self.resolve(net)

    # The clock of a sink, followed back through buffers and clock gates
    # to its port. Gated branches keep the gate names in the label.
    def domain(self, net):
        if net in self.domains:
            return self.domains[net]
        path = []
        inverted = False
        current = net
        label = None
        for _ in range(200):
            driver = self.drivers.get(current)
            if driver is None:
                label = f"undriven {current}"
                break
            instance, pin = driver
            if instance == "":
                label = pin
                break
            cell = self.netlist.instances[instance][0]
            if is_buffer(cell) or is_inverter(cell):
                inverted ^= is_inverter(cell)
                current = self.pin_net(instance, "A")
            elif is_clock_gate(cell):
                path.append(instance)
                current = self.pin_net(instance, "CLK")
            else:
                label = f"{instance}/{pin}"
                break
            if current is None:
                label = f"{instance} has no input"
                break
        if label is None:
            raise NetlistError(f"clock trace from {net} does not end")
        for gate in reversed(path):
            label += f" > {gate}"
        if inverted:
            label = "inverted " + label
        self.domains[net] = label
        return label

    # Scan inputs reached from a net through buffers, with their polarity
    def scan_loads(self, net):
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                cell = self.netlist.instances[instance][0]
                if is_scan_flop(cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif is_lockup(cell) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = self.pin_net(instance, "Y" if is_inverter(cell) else "X")
                    if output is not None:
                        stack.append((output, inverted ^ is_inverter(cell)))
                elif instance.startswith("scan_out_gate_") and pin == "A":
                    # The chain's last Q reaches scan_out through its AND
                    # gate with scan_en (flow/scripts/scan_out_gate.tcl).
                    output = self.pin_net(instance, "X")
                    if output is not None:
                        stack.append((output, inverted))
        return found


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

def trace(graph):
    errors = []
    chains = []
    owner = {}
    for k in range(CHAIN_COUNT):
        port = f"scan_in[{k}]"
        chain = {"index": k, "flops": [], "latches": [], "inverted": False, "end": None}
        chains.append(chain)
        if graph.netlist.ports.get(port) != "input":
            errors.append(f"chain {k}: no input port {port}")
            continue
        net = graph.resolve(port)
        previous_clock = None
        while True:
            targets = graph.scan_loads(net)
            if len(targets) != 1:
                where = chain["flops"][-1] if chain["flops"] else port
                listed = ", ".join(f"{kind} {name}" for kind, name, _ in targets) or "nothing"
                errors.append(f"chain {k}: {where} reaches {listed}")
                break
            kind, name, inverted = targets[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["end"] = name
                if name != f"scan_out[{k}]":
                    errors.append(f"chain {k}: ends at {name}")
                break
            if name in owner:
                errors.append(f"chain {k}: {name} is already on chain {owner[name]}")
                break
            owner[name] = k
            if kind == "latch":
                clock = graph.domain(graph.pin_net(name, "GATE_N"))
                chain["latches"].append((len(chain["flops"]), name, clock, previous_clock))
                net = graph.pin_net(name, "Q")
            else:
                clock = graph.domain(graph.pin_net(name, "CLK"))
                chain["flops"].append(name)
                chain.setdefault("clocks", []).append(clock)
                previous_clock = clock
                net = graph.pin_net(name, "Q")
            if net is None:
                errors.append(f"chain {k}: {name} has no Q net")
                break

    # Every scan flop must sit on exactly one chain
    unchained = [name for name, (cell, _) in graph.netlist.instances.items()
                 if is_scan_flop(cell) and name not in owner]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    return chains, errors


def tree(label):
    return label.split(" > ")[0]


def summarize(chains, out):
    domain_names = {}
    for chain in chains:
        for clock in chain.get("clocks", []):
            domain_names[clock] = domain_names.get(clock, 0) + 1
    out.write("Clock domains\n")
    for clock, count in sorted(domain_names.items()):
        out.write(f"  {count:6d}  {clock}\n")
    out.write("Chains\n")
    out.write("  chain  flops  domain changes  tree changes  lockup latches  unguarded  polarity  domains in order\n")
    unguarded_total = 0
    for chain in chains:
        clocks = chain.get("clocks", [])
        guarded = {position for position, _, _, _ in chain["latches"]}
        changes = 0
        tree_changes = 0
        unguarded = 0
        runs = []
        for position, clock in enumerate(clocks):
            if position == 0 or clock != clocks[position - 1]:
                runs.append([clock, 0])
            runs[-1][1] += 1
            if position and clock != clocks[position - 1]:
                changes += 1
                if tree(clock) != tree(clocks[position - 1]):
                    tree_changes += 1
                    if position not in guarded:
                        unguarded += 1
        unguarded_total += unguarded
        order = ", ".join(f"{clock} x{count}" for clock, count in runs[:6])
        if len(runs) > 6:
            order += f", ... {len(runs) - 6} more runs"
        polarity = "inverted" if chain["inverted"] else "true"
        out.write(f"  {chain['index']:5d}  {len(clocks):5d}  {changes:14d}  {tree_changes:12d}  "
                  f"{len(chain['latches']):14d}  {unguarded:9d}  {polarity:8s}  {order}\n")
    lengths = [len(chain.get("clocks", [])) for chain in chains]
    out.write(f"Lengths  min {min(lengths)}  max {max(lengths)}  spread {max(lengths) - min(lengths)}\n")
    misplaced = []
    for chain in chains:
        for position, name, clock, launch in chain["latches"]:
            if clock != launch:
                misplaced.append(f"chain {chain['index']}: latch {name} on {clock}, launching flop on {launch}")
    for line in misplaced:
        out.write(f"  {line}\n")
    out.write(f"Tree changes without a lockup latch  {unguarded_total}\n")
    return misplaced


# ----------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------

def replace_pin(text, netlist, instance, pin, value):
    start, end = netlist.spans[instance]
    body = text[start:end]
    edited, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, lambda match: f".{pin}({value})", body)
    if count != 1:
        raise NetlistError(f"cannot edit {instance}/{pin}")
    return text[:start] + edited + text[end:]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else f"\\{name} "


def make_fault(text, netlist, chains, kind):
    chain = chains[3]["flops"]
    middle = len(chain) // 2
    target = chain[middle]
    if kind == "move":
        # The SCD skips the flop before it and takes the Q two places back.
        source = netlist.instances[chain[middle - 2]][1]["Q"]
        text = replace_pin(text, netlist, target, "SCD", verilog_name(source))
        note = f"SCD of {target} (chain 3, flop {middle + 1}) moved to {source}"
    elif kind == "enable":
        text = replace_pin(text, netlist, target, "SCE", "1'b0")
        note = f"SCE of {target} (chain 3, flop {middle + 1}) tied low"
    else:
        raise NetlistError(f"unknown fault {kind}")
    return text, note


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lengths", help="plusarg file for the testbench")
    parser.add_argument("--fault", choices=["move", "enable"])
    parser.add_argument("--fault-out")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        netlist = Netlist(text)
        graph = Graph(netlist, read_directions(arguments.models))
        chains, errors = trace(graph)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: ERROR {error}")
        return 1

    if arguments.fault:
        if errors:
            print("scan_chains: ERROR the netlist has no clean chains to damage")
            return 1
        try:
            bad, note = make_fault(text, netlist, chains, arguments.fault)
            with open(arguments.fault_out, "w") as handle:
                handle.write(bad)
        except (NetlistError, OSError, TypeError) as error:
            print(f"scan_chains: ERROR {error}")
            return 1
        print(f"scan_chains: bad copy {arguments.fault_out}: {note}")
        return 0

    print(f"scan_chains: {len(netlist.instances)} instances in {netlist.top}")
    misplaced = summarize(chains, sys.stdout)
    errors += misplaced
    for error in errors:
        print(f"scan_chains: ERROR {error}")
    if errors:
        return 1

    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for chain in chains:
                handle.write(f"+length{chain['index']}={len(chain['clocks'])}\n")
                handle.write(f"+invert{chain['index']}={int(chain['inverted'])}\n")
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
