#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_crossings.py
# Finds registers that sample the other domain's reset
# ----------------------------------------------------------------------

import json
import sys
from collections import defaultdict, deque

# Each clock port and the reset port of its domain
DOMAINS = {"clk_core": "rst_core_n", "clk_axi": "rst_axi_n"}

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
         "$aldff", "$aldffe", "$dffsr", "$dffsre"}
ASYNC_PINS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD", "AD"],
              "$aldffe": ["ALOAD", "AD"], "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"]}
SYNC_PINS = ["D", "EN", "SRST", "CE"]
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}
IGNORED = {"$check", "$assert", "$assume", "$cover", "$print"}
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"

# Registers that the core reset clears at its second clk_core edge and
# that can take part of a change at its first. Their value then is read
# only as STATUS or FRAMES, which the AXI response registers refuse with
# SLVERR and data 0 from the assertion, or by each other.
REFUSED_READ = "read only as STATUS or FRAMES, refused with SLVERR from the assertion"
WAIVED = {
    "clock_enable":           REFUSED_READ,
    "frame_running":          REFUSED_READ,
    "frames_started":         REFUSED_READ,
    "u_pwr_ctrl.frames_next": "read only by frames_started",
    "u_regs.overflow":        REFUSED_READ,
}


def fail(message):
    print(f"reset_crossings: ERROR {message}")
    print("reset_crossings: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

try:
    with open(sys.argv[1]) as handle:
        top = json.load(handle)["modules"]["vce_top"]
except (IndexError, OSError, ValueError, KeyError) as error:
    fail(f"cannot read the netlist: {error!r}")

ports = top["ports"]
cells = top["cells"]
for port in list(DOMAINS) + list(DOMAINS.values()):
    if port not in ports or ports[port]["direction"] != "input":
        fail(f"no input port {port}")

port_of = {}
output_bits = set()
for name, port in ports.items():
    for bit in port["bits"]:
        if port["direction"] == "input":
            port_of[bit] = name
        else:
            output_bits.add(bit)

name_of = {}
for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
    for index, bit in enumerate(net["bits"]):
        if bit not in name_of:
            name_of[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

driver = {}
readers = defaultdict(list)
for cell_name, cell in cells.items():
    kind = cell["type"]
    directions = cell.get("port_directions")
    if directions is None:
        fail(f"cell {cell_name} ({kind}) has no port directions")
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if directions[pin] == "output":
                if bit in driver:
                    fail(f"net {name_of.get(bit, bit)} has two drivers")
                driver[bit] = (cell_name, pin, index)
            else:
                readers[bit].append((cell_name, pin, index))


def cell_inputs(cell_name, pin, index):
    """Input bits of a combinational cell that an output bit depends on."""
    cell = cells[cell_name]
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BITWISE:
        bits = []
        for name in ("A", "B"):
            if name in connections and index < len(connections[name]):
                bits.append(connections[name][index])
        # A select between equal inputs decides nothing
        if not (kind == "$mux" and bits[0] == bits[1]):
            bits += connections.get("S", [])
        return bits
    if kind == "$pmux":
        width = len(connections["Y"])
        parts = connections["B"][index::width]
        return [connections["A"][index]] + parts + connections["S"]
    directions = cell["port_directions"]
    return [bit for name, bits in connections.items() if directions[name] == "input" for bit in bits]


def is_flop(cell_name):
    return cells[cell_name]["type"] in FLOPS


def is_box(cell_name):
    return not cells[cell_name]["type"].startswith("$")


for cell_name, cell in cells.items():
    kind = cell["type"]
    if kind.startswith("$") and (kind.startswith("$_") or "latch" in kind or kind in {"$sr", "$mem", "$mem_v2"}):
        fail(f"unsupported cell {cell_name} ({kind})")


# Undriven bits read as constants
undriven = set()


def sources(bits):
    """Flops, ports and black boxes that reach the given bits through logic."""
    found = set()
    seen = set()
    queue = deque(bit for bit in bits if not isinstance(bit, str))
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_of:
            found.add(("port", port_of[bit]))
            continue
        if bit not in driver:
            undriven.add(bit)
            continue
        cell_name, pin, index = driver[bit]
        if is_flop(cell_name):
            found.add(("flop", cell_name))
        elif is_box(cell_name):
            found.add(("box", cell_name))
        elif cells[cell_name]["type"] not in IGNORED:
            queue.extend(b for b in cell_inputs(cell_name, pin, index) if not isinstance(b, str))
    return found


# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

def clock_port(bit, depth=0):
    if depth > 50:
        fail(f"clock net {name_of.get(bit, bit)} does not end at a port")
    if bit in port_of:
        return port_of[bit]
    if bit not in driver:
        fail(f"clock net {name_of.get(bit, bit)} has no driver")
    cell_name, pin, index = driver[bit]
    cell = cells[cell_name]
    if cell["type"] == CLOCK_GATE:
        return clock_port(cell["connections"]["CLK"][0], depth + 1)
    if cell["type"] in {"$buf", "$pos"}:
        return clock_port(cell["connections"]["A"][index], depth + 1)
    fail(f"clock net {name_of.get(bit, bit)} is driven by {cell_name} ({cell['type']})")


flops = [name for name in cells if is_flop(name)]
domain = {}
for name in flops:
    clock = cells[name]["connections"]["CLK"][0]
    port = clock_port(clock)
    if port not in DOMAINS:
        fail(f"register {name} is clocked from port {port}")
    domain[name] = port

for port in DOMAINS:
    if sum(1 for name in flops if domain[name] == port) == 0:
        fail(f"no register is clocked by {port}")


def flop_name(cell_name):
    bit = cells[cell_name]["connections"]["Q"][0]
    name = name_of.get(bit, cell_name)
    return name.split("[")[0] if "[" in name else name


# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# The ports whose assertion changes a register between its clock edges:
# those reaching its asynchronous pins through logic, and those of any
# register whose output reaches them.
async_ports = {}
direct_ports = {}


def async_bits(cell_name):
    cell = cells[cell_name]
    return [bit for pin in ASYNC_PINS.get(cell["type"], []) for bit in cell["connections"][pin]]


def resolve(cell_name, stack=()):
    if cell_name in async_ports:
        return async_ports[cell_name]
    if cell_name in stack:
        fail(f"asynchronous reset loop through {cell_name}")
    found = set()
    direct = set()
    for kind, name in sources(async_bits(cell_name)):
        if kind == "port":
            found.add(name)
            direct.add(name)
        elif kind == "flop":
            found |= resolve(name, stack + (cell_name,))
        else:
            fail(f"asynchronous pin of {cell_name} is driven by black box {name}")
    async_ports[cell_name] = found
    direct_ports[cell_name] = direct
    return found


for name in flops:
    resolve(name)

cleared = {port: [name for name in flops if port in async_ports[name]] for port in DOMAINS.values()}
for port, names in cleared.items():
    if not names:
        fail(f"no register is cleared by {port}")

# A synchronizer stage is cleared straight from the port and takes only
# constants and other stages as data.
stages = set()
changed = True
while changed:
    changed = False
    for name in flops:
        if name in stages or len(direct_ports[name]) != 1 or async_ports[name] != direct_ports[name]:
            continue
        data = sources([bit for pin in SYNC_PINS for bit in cells[name]["connections"].get(pin, [])])
        if all(kind == "flop" and (other in stages or other == name) for kind, other in data):
            stages.add(name)
            changed = True


def output_only(cell_name):
    """Whether the register's output reaches only output ports and itself."""
    seen = set()
    queue = deque(bit for bit in cells[cell_name]["connections"]["Q"] if not isinstance(bit, str))
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        for reader, pin, index in readers[bit]:
            kind = cells[reader]["type"]
            if kind in IGNORED or reader == cell_name:
                continue
            if is_flop(reader) or is_box(reader):
                return False
            for out_pin, bits in cells[reader]["connections"].items():
                if cells[reader]["port_directions"][out_pin] == "output":
                    queue.extend(b for b in bits if not isinstance(b, str))
    return True


def sampling_bits(cell_name, source):
    """Bits of the register whose next value depends on the source."""
    connections = cells[cell_name]["connections"]
    width = len(connections["Q"])
    for pin in SYNC_PINS:
        if pin != "D" and pin in connections and ("flop", source) in sources(connections[pin]):
            return width
    return sum(1 for bit in connections["D"] if ("flop", source) in sources([bit]))


# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

crossings = defaultdict(set)
registered = defaultdict(set)
for name in flops:
    clock = domain[name]
    other = [reset for port, reset in DOMAINS.items() if port != clock][0]
    if other in async_ports[name]:
        continue
    data = sources([bit for pin in SYNC_PINS for bit in cells[name]["connections"].get(pin, [])])
    for kind, source in data:
        if kind != "flop" or other not in async_ports[source]:
            continue
        # A response register may take the reset synchronizer's output
        # straight into one bit, because the receiver's register is its
        # second stage. Two bits could resolve apart.
        if source in stages and output_only(name) and sampling_bits(name, source) == 1:
            registered[(clock, flop_name(name))].add((flop_name(source), other))
        else:
            crossings[(clock, flop_name(name))].add((flop_name(source), other))

# ----------------------------------------------------------------------
# Crossings between two resets of one clock
# ----------------------------------------------------------------------

# A register that its own domain's reset does not clear at once, but which
# has a reset of its own, samples logic that this reset clears between
# clock edges, straight or through registers that no reset clears. Such a
# register can take part of a change at the assertion. A guard is a
# register with no reset that samples the last stage of the reset's
# synchronizer: a load that it blocks while it is low is never taken at
# the edge that follows the assertion.
def has_reset(cell_name):
    return any(not isinstance(bit, str) for bit in async_bits(cell_name))


def pin_bits(cell_name, pin):
    return [bit for bit in cells[cell_name]["connections"].get(pin, []) if not isinstance(bit, str)]


def data_pins(cell_name):
    """Synchronous input bits of a register, without its data where its
    enable is held inactive."""
    cell = cells[cell_name]
    connections = cell["connections"]
    bits = []
    for pin in SYNC_PINS:
        if pin not in connections:
            continue
        if pin == "D" and "EN" in connections:
            active = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
            if all(value(bit) == 1 - active for bit in connections["EN"]):
                continue
        bits += [bit for bit in connections[pin] if not isinstance(bit, str)]
    return bits


# Deep logic cones are evaluated recursively
sys.setrecursionlimit(100000)
forced = {}
values = {}


def constant(bit):
    if bit == "0":
        return 0
    if bit == "1":
        return 1
    return None


def signal(bits, index, signed):
    if index < len(bits):
        return bits[index]
    if signed and bits:
        return bits[-1]
    return "0"


def value(bit):
    """Value of a bit under the forced register outputs, or None."""
    if isinstance(bit, str):
        return constant(bit)
    if bit in forced:
        return forced[bit]
    if bit in values:
        return values[bit]
    values[bit] = None
    result = None
    if bit in driver and bit not in port_of:
        cell_name, pin, index = driver[bit]
        cell = cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        signed_a = int(str(parameters.get("A_SIGNED", "0")), 2) == 1
        signed_b = int(str(parameters.get("B_SIGNED", "0")), 2) == 1

        def a(i):
            return value(signal(connections["A"], i, signed_a))

        def b(i):
            return value(signal(connections["B"], i, signed_b))

        def any_true(bits):
            known = [value(x) for x in bits]
            if 1 in known:
                return 1
            if all(x == 0 for x in known):
                return 0
            return None

        if kind in {"$buf", "$pos"}:
            result = a(index)
        elif kind == "$not":
            result = None if a(index) is None else 1 - a(index)
        elif kind == "$and":
            left, right = a(index), b(index)
            result = 0 if 0 in (left, right) else (1 if left == right == 1 else None)
        elif kind == "$or":
            left, right = a(index), b(index)
            result = 1 if 1 in (left, right) else (0 if left == right == 0 else None)
        elif kind in {"$xor", "$xnor"}:
            left, right = a(index), b(index)
            if left is not None and right is not None:
                result = (left ^ right) if kind == "$xor" else 1 - (left ^ right)
        elif kind == "$mux":
            select = value(connections["S"][0])
            if select is not None:
                result = value(connections["B" if select else "A"][index])
            elif value(connections["A"][index]) is not None and \
                    value(connections["A"][index]) == value(connections["B"][index]):
                result = value(connections["A"][index])
        elif kind == "$pmux":
            width = len(connections["Y"])
            selects = [value(x) for x in connections["S"]]
            if all(x == 0 for x in selects):
                result = value(connections["A"][index])
            elif selects.count(1) == 1 and all(x is not None for x in selects):
                result = value(connections["B"][selects.index(1) * width + index])
        elif kind in {"$reduce_or", "$reduce_bool"} and index == 0:
            result = any_true(connections["A"])
        elif kind in {"$logic_not"} and index == 0:
            inner = any_true(connections["A"])
            result = None if inner is None else 1 - inner
        elif kind == "$reduce_and" and index == 0:
            known = [value(x) for x in connections["A"]]
            result = 0 if 0 in known else (1 if all(x == 1 for x in known) else None)
        elif kind == "$logic_and" and index == 0:
            left, right = any_true(connections["A"]), any_true(connections["B"])
            result = 0 if 0 in (left, right) else (1 if left == right == 1 else None)
        elif kind == "$logic_or" and index == 0:
            left, right = any_true(connections["A"]), any_true(connections["B"])
            result = 1 if 1 in (left, right) else (0 if left == right == 0 else None)
        elif kind in {"$eq", "$ne"} and index == 0:
            width = max(len(connections["A"]), len(connections["B"]))
            pairs = [(a(i), b(i)) for i in range(width)]
            if any(x is not None and y is not None and x != y for x, y in pairs):
                result = 0
            elif all(x is not None and x == y for x, y in pairs):
                result = 1
            if result is not None and kind == "$ne":
                result = 1 - result
        elif kind in {"$eq", "$ne", "$logic_and", "$logic_or", "$logic_not", "$reduce_and",
                      "$reduce_or", "$reduce_bool"}:
            # Upper bits of a one-bit result
            result = 0
    values[bit] = result
    return result


def reaches(cell_name, moving, clock):
    """Registers of the given set that the register's synchronous inputs
    reach under the forced values, through logic and through registers of
    the same clock that no reset clears."""
    found = set()
    seen = set()
    visited = {cell_name}
    queue = deque(data_pins(cell_name))
    while queue:
        bit = queue.popleft()
        if bit in seen or bit in port_of or bit not in driver:
            continue
        seen.add(bit)
        if value(bit) is not None:
            continue
        source, pin, index = driver[bit]
        if is_flop(source):
            if source in moving:
                found.add(source)
            elif source not in visited and not has_reset(source) and domain[source] == clock:
                visited.add(source)
                queue.extend(data_pins(source))
            continue
        if is_box(source) or cells[source]["type"] in IGNORED:
            continue
        kind = cells[source]["type"]
        connections = cells[source]["connections"]
        if kind == "$mux" and value(connections["S"][0]) is not None:
            queue.append(connections["B" if value(connections["S"][0]) else "A"][index])
            continue
        queue.extend(x for x in cell_inputs(source, pin, index) if not isinstance(x, str))
    return found


same_clock = defaultdict(set)
guarded = defaultdict(set)
for clock, reset in DOMAINS.items():
    moving = {name for name in flops if reset in async_ports[name]}
    guards = set()
    for name in flops:
        if has_reset(name) or domain[name] != clock or len(cells[name]["connections"]["Q"]) != 1:
            continue
        data = sources(pin_bits(name, "D"))
        if len(data) == 1 and list(data)[0][0] == "flop" and list(data)[0][1] in stages \
                and direct_ports[list(data)[0][1]] == {reset} and not pin_bits(name, "EN"):
            guards.add(name)
    for name in flops:
        if domain[name] != clock or not has_reset(name) or reset in async_ports[name]:
            continue
        forced.clear()
        values.clear()
        found = reaches(name, moving, clock)
        if not found:
            continue
        forced.update({cells[guard]["connections"]["Q"][0]: 0 for guard in guards})
        values.clear()
        if reaches(name, moving, clock):
            same_clock[(clock, flop_name(name))] |= {flop_name(source) for source in found}
        else:
            guarded[(clock, flop_name(name))] |= {flop_name(guard) for guard in guards}
    forced.clear()
    values.clear()

print(f"reset_crossings: {len(flops)} registers, "
      + ", ".join(f"{sum(1 for n in flops if domain[n] == port)} on {port}" for port in DOMAINS))
for port, names in cleared.items():
    print(f"reset_crossings: {len(names)} registers cleared asynchronously by {port}")
for (clock, name), found in sorted(registered.items()):
    print(f"reset_crossings: note {clock} output register {name} samples the synchronizer "
          + ", ".join(f"{source} ({reset})" for source, reset in sorted(found)))
for (clock, name), found in sorted(crossings.items()):
    print(f"reset_crossings: ERROR {clock} register {name} samples "
          + ", ".join(f"{source} ({reset})" for source, reset in sorted(found)))

for (clock, name), found in sorted(guarded.items()):
    print(f"reset_crossings: note {clock} register {name} loads only while " + ", ".join(sorted(found))
          + f" is high, so the assertion of {DOMAINS[clock]} is seen whole")
for name in sorted(WAIVED):
    matches = [key for key in same_clock if key[1] == name]
    if not matches:
        print(f"reset_crossings: ERROR waiver {name} matches no crossing")
        same_clock[("waiver", name)] = set()
    for key in matches:
        print(f"reset_crossings: waived {key[0]} register {name} samples "
              + ", ".join(sorted(same_clock.pop(key))) + f": {WAIVED[name]}")
for (clock, name), found in sorted(same_clock.items()):
    if clock == "waiver":
        continue
    print(f"reset_crossings: ERROR {clock} register {name} is not cleared at once by {DOMAINS[clock]} but samples "
          + ", ".join(sorted(found)))

if crossings:
    print(f"reset_crossings: {len(crossings)} registers sample a register of the other domain's reset")
unwaived = [key for key in same_clock if key[0] != "waiver"]
if unwaived:
    print(f"reset_crossings: {len(unwaived)} registers sample a register that their own domain's reset clears at once")
if crossings or same_clock:
    print("reset_crossings: FAIL")
    sys.exit(1)
print("reset_crossings: PASS")
