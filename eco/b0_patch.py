import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1
# a cut point must be seen at both values in this many patterns at least, so that a rare decode is never taken for
# a constant or for a neighbour that differs from it only in the decode
EXCITED = 24
FIXED = {"scan_en": 0, "test_mode": 0}
# generic gates of the mapping, as spare cells and their pins ($_MUX_ gives B when S is high)
GENERIC = {
    "NOT": ("sg13g2_inv_1", {"A": "A", "Y": "Y"}),
    "NAND": ("sg13g2_nand2_1", {"A": "A", "B": "B", "Y": "Y"}),
    "NOR": ("sg13g2_nor2_1", {"A": "A", "B": "B", "Y": "Y"}),
    "MUX": ("sg13g2_mux2_1", {"A": "A0", "B": "A1", "S": "S", "Y": "X"}),
}
SPARE_CELLS = {"sg13g2_inv_1": "inv", "sg13g2_nand2_1": "nand", "sg13g2_nor2_1": "nor", "sg13g2_mux2_1": "mux"}


def fail(message):
    print(f"FAIL b0 patch: {message}")
    sys.exit(1)


# liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                depth += character == "{"
                depth -= character == "}"
                index += 1
            body = text[start:index]
            cell = {"pins": {}, "state": bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))}
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body, re.M):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0].split("pin(")[0])
                cell["pins"][pin.group(2)] = (direction.group(1) if direction else "input",
                                              function.group(1) if function else None)
            # a macro, or a cell with an output that liberty gives no function, holds state
            if any(direction == "output" and function is None for direction, function in cell["pins"].values()):
                cell["state"] = True
            cells[name] = cell
    return cells


def parse_function(text):
    # liberty expression to a tree: ("not", x), ("and", x, y), ("or", x, y), ("xor", x, y), a pin or a constant
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^'&|]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return expression()


def emit(tree, name, negate, operators):
    if isinstance(tree, str):
        return operators["1"] if tree == "1" else operators["0"] if tree == "0" else name(tree)
    if tree[0] == "not":
        return negate(emit(tree[1], name, negate, operators))
    return "(" + f" {operators[tree[0]]} ".join(emit(item, name, negate, operators) for item in tree[1:]) + ")"


def compile_function(text):
    source = emit(parse_function(text), lambda pin: f"v[{pin!r}]", lambda item: f"(MASK ^ {item})",
                  {"and": "&", "or": "|", "xor": "^", "0": "0", "1": "MASK"})
    return eval(f"lambda v: {source}", {"MASK": MASK})


def verilog_function(text, pins):
    return emit(parse_function(text), lambda pin: pins[pin], lambda item: f"~{item}",
                {"and": "&", "or": "|", "xor": "^", "0": "1'b0", "1": "1'b1"})


# netlist of write_verilog: flat, bit-level, names escaped
def read_netlist(path, library):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    insts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", pins, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            elif net:
                connections[pin] = clean(net)
        insts[clean(name)] = (master, connections)
    aliases = {clean(target): clean(source)
               for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)}
    return Netlist(ports, insts, aliases, library)


def clean(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, ports, insts, aliases, library):
        self.ports = ports
        self.insts = insts
        self.aliases = aliases
        self.library = library
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.renamed = {}
        for name, (master, connections) in insts.items():
            cell = library.get(master)
            for pin, net in connections.items():
                direction = "output" if cell is None and pin.split("[")[0] in OUTPUT_GUESS else "input"
                if cell is not None:
                    direction = cell["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is not None and cell["state"] and "D" in connections and "CLK" in connections:
                self.flops[name] = master

    def source(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


OUTPUT_GUESS = {"A_DOUT", "B_DOUT"}


class Simulator:
    def __init__(self, netlist, seed_text):
        self.netlist = netlist
        self.values = {}
        self.variables = {}
        self.seed_text = seed_text
        self.functions = {}

    def variable(self, name):
        if name not in self.variables:
            generator = random.Random(f"{self.seed_text}:{name}")
            value = 0
            # a uniform quarter, and three quarters where each input leans to 0 or 1 at 1 in 8
            quarter = WIDTH // 4
            value |= generator.getrandbits(quarter)
            for group in range(1, 4):
                lean = generator.random() < 0.5
                for bit in range(quarter):
                    one = generator.random() < (0.875 if lean else 0.125)
                    value |= one << (group * quarter + bit)
            self.variables[name] = value
        return self.variables[name]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.netlist.library[master]["pins"][pin][1]
            self.functions[key] = compile_function(text) if text else None
        return self.functions[key]

    # value of a net; registers, macros and clock gates give variables, named by instance
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            resolved = self.netlist.source(current)
            if resolved != current:
                if resolved in self.values:
                    self.values[current] = self.values[resolved]
                    stack.pop()
                else:
                    stack.append(resolved)
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if self.netlist.ports.get(current) == "input":
                self.values[current] = MASK * FIXED[current] if current in FIXED else self.variable(current)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            master, connections = self.netlist.insts[inst]
            cell = self.netlist.library.get(master)
            if cell is None or cell["state"] or pin not in cell["pins"]:
                self.values[current] = self.state_output(inst, master, pin)
                stack.pop()
                continue
            function = self.function(master, pin)
            inputs = {name: connections.get(name) for name, (direction, _) in cell["pins"].items()
                      if direction == "input"}
            missing = [net for net in inputs.values() if net is not None and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({name: self.values[net] if net is not None else 0
                                             for name, net in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def state_output(self, inst, master, pin):
        cell = self.netlist.library.get(master)
        if cell is not None and pin in cell["pins"]:
            function = cell["pins"][pin][1]
            if function == "IQ":
                return self.variable(inst)
            if function == "IQN":
                return MASK ^ self.variable(inst)
        return self.variable(f"{inst}/{pin}")


def excited(value):
    ones = bin(value).count("1")
    return EXCITED <= ones <= WIDTH - EXCITED


def inverting(master):
    return re.match(r"sg13g2_inv_\d+$", master) is not None


def buffering(master):
    return re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master) is not None


def root(netlist, net):
    # first net up a chain of buffers and inverters, with the chain's polarity
    polarity = 0
    for _ in range(64):
        driver = netlist.driver.get(netlist.source(net))
        if driver is None:
            break
        master, connections = netlist.insts[driver[0]]
        if buffering(master) or inverting(master):
            polarity ^= inverting(master)
            net = connections["A"]
        else:
            break
    return netlist.source(net), polarity


def cone_verilog(netlist, nets, prefix, variables, lines, done):
    # the logic from variables to the nets, as assigns over the variables' names
    stack = list(nets)
    while stack:
        net = netlist.source(stack.pop())
        if net in done:
            continue
        done[net] = f"{prefix}{len(done)}"
        driver = netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            lines.append(f"  assign {done[net]} = {net};")
            continue
        if netlist.ports.get(net) == "input" or driver is None:
            name = net if net in netlist.ports else f"undriven:{net}"
            value = f"1'b{FIXED[net]}" if net in FIXED else variables.setdefault(name, f"x{len(variables)}")
            lines.append(f"  assign {done[net]} = {value};")
            continue
        inst, pin = driver
        master, connections = netlist.insts[inst]
        cell = netlist.library.get(master)
        if cell is None or cell["state"]:
            function = cell["pins"].get(pin, (None, None))[1] if cell else None
            key = netlist.renamed.get(inst, inst) if function in ("IQ", "IQN") else f"{inst}/{pin}"
            value = variables.setdefault(key, f"x{len(variables)}")
            lines.append(f"  assign {done[net]} = {'~' if function == 'IQN' else ''}{value};")
            continue
        inputs = {name: connections.get(name, "1'b0") for name, (direction, _) in cell["pins"].items()
                  if direction == "input"}
        pending = [netlist.source(item) for item in inputs.values() if netlist.source(item) not in done]
        if pending:
            del done[net]
            stack.append(net)
            stack.extend(pending)
            continue
        mapped = {name: done[netlist.source(item)] for name, item in inputs.items()}
        lines.append(f"  assign {done[net]} = {verilog_function(cell['pins'][pin][1], mapped)};")


def prove(pairs, a0, b0, work):
    # formal equality of each B0 net with its A0 net (or the complement), both over register outputs and ports
    lines = []
    variables = {}
    done_a0 = {}
    done_b0 = {}
    cone_verilog(a0, [pair[1] for pair in pairs], "a", variables, lines, done_a0)
    cone_verilog(b0, [pair[0] for pair in pairs], "b", variables, lines, done_b0)
    outputs = []
    for index, (b0_net, a0_net, polarity) in enumerate(pairs):
        lines.append(f"  assign d{index} = {done_b0[b0.source(b0_net)]} ^ {done_a0[a0.source(a0_net)]}"
                     f"{' ^ 1' if polarity else ''};")
        outputs.append(f"d{index}")
    wires = [name for name in list(done_a0.values()) + list(done_b0.values())]
    module = ["module miter(" + ", ".join(list(variables.values()) + outputs) + ");"]
    module += [f"  input {name};" for name in variables.values()]
    module += [f"  output {name};" for name in outputs]
    module += [f"  wire {name};" for name in wires]
    module += lines + ["endmodule"]
    (work / "miter.v").write_text("\n".join(module) + "\n")
    script = ["read_verilog miter.v", "proc", "opt_clean"]
    script += [f"sat -prove {name} 0 -set-init-zero" for name in outputs]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work, capture_output=True, text=True)
    log = (work / "miter.log").read_text()
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", log)
    if run.returncode != 0 or len(verdicts) != len(pairs):
        fail(f"the miter proofs did not finish, see {work / 'miter.log'}")
    return [verdict.startswith("no model") for verdict in verdicts]


def state_support(netlist, net, renamed={}):
    # registers and macros that a net depends on through logic
    stack = [netlist.source(net)]
    seen = set()
    support = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        inst, _ = driver
        master, connections = netlist.insts[inst]
        cell = netlist.library.get(master)
        if cell is None or cell["state"]:
            support.add(renamed.get(inst, inst))
            continue
        stack.extend(netlist.source(item) for pin, item in connections.items()
                     if cell["pins"].get(pin, ("input", None))[0] == "input")
    return support


def cone_cells(netlist, nets):
    cells = set()
    stack = [netlist.source(net) for net in nets]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        inst, _ = driver
        master, connections = netlist.insts[inst]
        cell = netlist.library.get(master)
        if cell is None or cell["state"]:
            continue
        cells.add(inst)
        stack.extend(netlist.source(item) for pin, item in connections.items()
                     if cell["pins"].get(pin, ("input", None))[0] == "input")
    return cells


def output_net(netlist, inst):
    master, connections = netlist.insts[inst]
    for pin, net in connections.items():
        if netlist.library[master]["pins"].get(pin, ("input", None))[0] == "output":
            return net
    return None


def edited(netlist, rewires=(), cells=()):
    # a copy of a netlist with input pins moved to other nets and cells added
    insts = {name: (master, dict(connections)) for name, (master, connections) in netlist.insts.items()}
    for inst, pin, net in rewires:
        insts[inst][1][pin] = net
    for name, master, connections in cells:
        insts[name] = (master, dict(connections))
    result = Netlist(netlist.ports, insts, netlist.aliases, netlist.library)
    result.renamed = dict(netlist.renamed)
    return result


class Patch:
    def __init__(self):
        self.cuts = {}
        self.flop_outputs = {}
        self.sinks = []
        self.gates = []

    def cut(self, key, net):
        self.cuts[key] = net
        return key

    def gate(self, change, master, pins):
        self.gates.append((f"{change}_g{len(self.gates)}", master, pins))


def reservation(a0, b0, changed, patch):
    # a register bus whose B0 input is A0's input with another load enable and a constant taken off its upper
    # bits: the enable's fanout that feeds nothing else is moved to B0's enable, and a borrow chain from that
    # enable is put between A0's input nets and the D pins
    buses = {}
    for name in changed:
        match = re.match(r"(.+)\[(\d+)\]\$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
    buses = {base: sorted(members) for base, members in buses.items() if len(members) >= 4}
    if len(buses) != 1:
        return None, [], [], "no single changed register bus"
    base, members = next(iter(buses.items()))
    names = [name for _, name in members]
    a0_support = set().union(*(state_support(a0, a0.insts[name][1]["D"]) for name in names)) - set(names)
    b0_support = set().union(*(state_support(b0, b0.insts[name][1]["D"], b0.renamed) for name in names)) - set(names)
    old = sorted(a0_support - b0_support)
    new = sorted(b0_support - a0_support)
    if len(old) != 1 or len(new) != 1 or new[0] not in a0.flops:
        return None, [], [], f"{base}: the load enable is not one register swapped for another ({old} against {new})"
    print(f"{base}: load enable {old[0]} becomes {new[0]}")

    # the old enable's loads that feed the bus alone
    cone = cone_cells(a0, [a0.insts[name][1]["D"] for name in names])
    d_pins = {(name, "D") for name in names}
    alone = {}

    def feeds_bus_alone(inst):
        if inst not in alone:
            alone[inst] = False
            net = output_net(a0, inst)
            loads = a0.loads.get(net, []) if net is not None else []
            alone[inst] = inst in cone and bool(loads) and all(
                load in d_pins or feeds_bus_alone(load[0]) for load in loads)
        return alone[inst]

    moved = []
    stack = [a0.insts[old[0]][1]["Q"]]
    while stack:
        net = stack.pop()
        for inst, pin in a0.loads.get(net, []):
            if inst not in cone:
                continue
            if feeds_bus_alone(inst):
                moved.append((inst, pin))
            elif buffering(a0.insts[inst][0]):
                stack.append(output_net(a0, inst))
            else:
                return None, [], [], f"{base}: {inst} reads the load enable for the bus and for other logic"
    if not moved:
        return None, [], [], f"{base}: no load of the old enable feeds the bus alone"

    b0_sim = Simulator(b0, "b0")
    for b0_name, a0_name in b0.renamed.items():
        b0_sim.variables[b0_name] = Simulator(a0, "b0").variable(a0_name)
    targets = {name: b0_sim.value(b0.insts[name][1]["D"]) for name in names}

    # the enable's net or its complement, whichever makes the bits below the constant agree
    enable_q = a0.insts[new[0]][1]["Q"]
    a0_sim = Simulator(a0, "b0")
    enable_value = a0_sim.value(enable_q)
    choices = [enable_q] + [net for net in a0.driver if a0_sim.value(net) == MASK ^ enable_value][:1]
    for enable in choices:
        rewires = [(inst, pin, enable) for inst, pin in moved]
        moved_a0 = edited(a0, rewires)
        sim = Simulator(moved_a0, "b0")
        values = {name: sim.value(moved_a0.insts[name][1]["D"]) for name in names}
        differing = [index for index, name in members if values[name] != targets[name]]
        if differing and all(values[name] == targets[name] for index, name in members if index < min(differing)):
            break
        if not differing:
            break
    else:
        return None, [], [], f"{base}: moving the load enable leaves the low bits unlike B0's"
    print(f"{base}: {len(moved)} enable pins moved to {enable}")
    for inst, pin in moved:
        patch.sinks.append((inst, pin, patch.cut("reserve_enable", enable)))
    if not differing:
        return moved_a0, rewires, names, None

    # borrow chain over bits low..top, borrow-in the enable: each bit's D is mux(S=d, A0=borrow, A1=~borrow),
    # whatever polarity the flop stores, and the borrow passes a bit whose true value is 0
    low = min(differing)
    chain = [(index, name) for index, name in members if index >= low]
    if [index for index, _ in chain] != list(range(low, low + len(chain))):
        return None, [], [], f"{base}: bits {low} and up are not contiguous"
    value = {}
    borrow = patch.cut("reserve_enable", enable)
    value[borrow] = sim.value(enable)
    complements = [net for net in moved_a0.driver if sim.value(net) == MASK ^ value[borrow]
                   and not buffering(moved_a0.insts[moved_a0.driver[net][0]][0])]
    if complements:
        open_ = patch.cut("reserve_enable_n", complements[0])
    else:
        open_ = "reserve_enable_n"
        patch.gate("reserve", "sg13g2_inv_1", {"A": borrow, "Y": open_})
    value[open_] = MASK ^ value[borrow]
    cells = []
    for position, (index, name) in enumerate(chain):
        data = patch.cut(f"reserve_d{index}", moved_a0.source(moved_a0.insts[name][1]["D"]))
        value[data] = values[name]
        out = f"reserve_q{index}"
        patch.gate("reserve", "sg13g2_mux2_1", {"S": data, "A0": borrow, "A1": open_, "X": out})
        value[out] = (value[data] & value[open_]) | (~value[data] & value[borrow] & MASK)
        if value[out] != targets[name]:
            return None, [], [], f"{base}: bit {index} is not its input less the borrow"
        patch.sinks.append((name, "D", out))
        if position == len(chain) - 1:
            break
        next_index, next_name = chain[position + 1]
        next_data = values[next_name]
        new_borrow = f"reserve_b{next_index}"
        new_open = f"reserve_n{next_index}"
        # a flop that stores its value inverted has d = ~value, so the borrow passes on d = 1
        plain = MASK ^ (value[open_] | value[data])
        inverted = value[borrow] & value[data]
        for borrow_value, stored_inverted in ((plain, False), (inverted, True)):
            candidate = (next_data & (MASK ^ borrow_value)) | (~next_data & borrow_value & MASK)
            if candidate == targets[next_name]:
                break
        else:
            return None, [], [], f"{base}: no borrow into bit {next_index} gives B0's value"
        if stored_inverted:
            patch.gate("reserve", "sg13g2_nand2_1", {"A": borrow, "B": data, "Y": new_open})
            patch.gate("reserve", "sg13g2_inv_1", {"A": new_open, "Y": new_borrow})
        else:
            patch.gate("reserve", "sg13g2_nor2_1", {"A": open_, "B": data, "Y": new_borrow})
            patch.gate("reserve", "sg13g2_inv_1", {"A": new_borrow, "Y": new_open})
        value[new_borrow] = borrow_value
        value[new_open] = MASK ^ borrow_value
        borrow, open_ = new_borrow, new_open
    return moved_a0, rewires, names, None


def cones(a0, b0, a0_sim, b0_sim, targets, new_variables, work, patch):
    # the B0 cones of the other targets copied down to A0 nets of equal value, cut where a proof holds, and
    # mapped onto the spare functions
    by_value = {}
    for net in list(a0.driver) + [port for port, kind in a0.ports.items() if kind == "input"]:
        if net in FIXED:
            continue
        value = a0_sim.value(net)
        if excited(value):
            by_value.setdefault(value, []).append(net)

    # register outputs and ports first, then the shallowest nets
    def rank(net):
        driver = a0.driver.get(net)
        if driver is None:
            return 0
        cell = a0.library.get(a0.insts[driver[0]][0])
        return 0 if cell is None or cell["state"] else 1

    for nets in by_value.values():
        nets.sort(key=rank)

    def candidate(net):
        value = b0_sim.value(net)
        if not excited(value):
            return None
        for polarity, key in ((0, value), (1, MASK ^ value)):
            for a0_net in by_value.get(key, []):
                if (net, a0_net) not in refused:
                    return a0_net, polarity
        return None

    refused = set()
    for attempt in range(8):
        cuts = {}
        cone = []
        order = {}
        stack = [b0.source(b0.insts[name][1][pin]) for name, pin in targets]
        while stack:
            net = stack.pop()
            if net in order or net in cuts:
                continue
            driver = b0.driver.get(net)
            if driver is not None and driver[0] in new_variables:
                order[net] = "flop"
                continue
            found = candidate(net)
            if found is not None:
                cuts[net] = found
                continue
            if driver is None or b0.ports.get(net) == "input":
                fail(f"B0 net {net} has no counterpart in A0")
            inst, pin = driver
            master, connections = b0.insts[inst]
            cell = b0.library.get(master)
            if cell is None or cell["state"]:
                fail(f"B0 register output {net} ({inst}) has no counterpart in A0")
            order[net] = inst
            cone.append(inst)
            stack.extend(b0.source(item) for name, item in connections.items()
                         if cell["pins"].get(name, ("input", None))[0] == "input")
        pairs = [(net, *cuts[net]) for net in sorted(cuts)]
        proofs = prove(pairs, a0, b0, work)
        failed = [(pair[0], pair[1]) for pair, proof in zip(pairs, proofs) if not proof]
        print(f"cut points: {len(pairs)}, {len(failed)} refused by proof; B0 cone: {len(cone)} cells")
        for pair, proof in zip(pairs, proofs):
            if not proof:
                print(f"  refused: B0 {pair[0]} against A0 {pair[1]}{' inverted' if pair[2] else ''}")
        if not failed:
            break
        refused.update(failed)
    else:
        fail("cut points still refused after eight rounds")

    # an input stands for the root of an A0 buffer tree or for a new flop's Q, and the B0 net is that or its
    # complement
    inputs = {}
    lines = []
    names = {}
    roots = {net: (lambda found: (found[0], polarity ^ found[1]))(root(a0, a0_net))
             for net, (a0_net, polarity) in cuts.items()}

    def name_of(net):
        if net in names:
            return names[net]
        names[net] = f"n{len(names)}"
        if net in cuts:
            a0_root, polarity = roots[net]
            key = inputs.setdefault(("cut", a0_root), f"c{len(inputs)}")
            lines.append(f"  assign {names[net]} = {'~' if polarity else ''}{key};")
        elif order.get(net) == "flop":
            inst, pin = b0.driver[net]
            function = b0.library[b0.insts[inst][0]]["pins"][pin][1]
            key = inputs.setdefault(("flop", inst), f"q{len(inputs)}")
            lines.append(f"  assign {names[net]} = {'~' if function == 'IQN' else ''}{key};")
        return names[net]

    for inst in cone:
        master, connections = b0.insts[inst]
        cell = b0.library[master]
        for pin, (direction, function) in cell["pins"].items():
            if direction != "output" or pin not in connections:
                continue
            mapped = {name: name_of(b0.source(connections.get(name, "1'b0")))
                      for name, (kind, _) in cell["pins"].items() if kind == "input"}
            lines.append(f"  assign {name_of(b0.source(connections[pin]))} = {verilog_function(function, mapped)};")
    outputs = {}
    for name, pin in targets:
        net = b0.source(b0.insts[name][1][pin])
        outputs[(name, pin)] = f"t{len(outputs)}"
        lines.append(f"  assign t{len(outputs) - 1} = {name_of(net)};")
    ports = list(inputs.values()) + list(outputs.values())
    module = ["module patch(" + ", ".join(ports) + ");"]
    module += [f"  input {name};" for name in inputs.values()]
    module += [f"  output {name};" for name in outputs.values()]
    module += [f"  wire {name};" for name in names.values()]
    module += lines + ["endmodule"]
    (work / "patch.v").write_text("\n".join(module) + "\n")

    script = ["read_verilog patch.v", "synth -top patch -flatten", "abc -g NAND,NOR,MUX",
              "opt_clean -purge", "stat", "write_verilog -noattr -noexpr mapped.v"]
    (work / "map.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", "map.log", "map.ys"], cwd=work, capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"mapping failed, see {work / 'map.log'}")
    mapped = (work / "mapped.v").read_text()

    alias = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped, re.M))

    def resolve(net):
        seen = 0
        while net in alias and seen < 16:
            net = alias[net]
            seen += 1
        if re.match(r"1'[bh][01]$", net):
            fail(f"a patch net is the constant {net}")
        return f"no_fit_{net}"

    for (kind, name), key in inputs.items():
        if kind == "cut":
            patch.cut(f"no_fit_{key}", name)
        else:
            patch.flop_outputs[f"no_fit_{key}"] = name
    for kind, name, body in re.findall(r"^\s*\\\$_(\w+)_\s+(\S+)\s*\((.*?)\);", mapped, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if kind not in GENERIC:
            fail(f"the mapping left a {kind} gate")
        master, pin_names = GENERIC[kind]
        patch.gate("no_fit", master, {pin_names[pin]: resolve(net) for pin, net in pins.items()})
    for (name, pin), key in outputs.items():
        patch.sinks.append((name, pin, resolve(key)))


def patched_netlist(a0, rewires, patch, new_flops, b0):
    # A0 as the layout script will leave it, new flops under their B0 names
    def net_of(key):
        if key in patch.cuts:
            return patch.cuts[key]
        if key in patch.flop_outputs:
            return net_of_flop(patch.flop_outputs[key])
        return f"b0_eco_{key}"

    cells = []
    for gate_id, master, pins in patch.gates:
        cells.append((f"b0_eco_{gate_id}", master, {pin: net_of(key) for pin, key in pins.items()}))
    for name in new_flops:
        cells.append((name, b0.insts[name][0], {"Q": net_of_flop(name), "CLK": "clk"}))
    result = edited(a0, rewires, cells)
    for name, pin, key in patch.sinks:
        result.insts[name][1][pin] = net_of(key)
    return edited(result)


def net_of_flop(name):
    return "b0_eco_" + re.sub(r"[/\[\]$]", "_", name)


def changes(a0, b0, a0_sim, b0_sim, max_flops):
    # registers that B0 adds, and those whose next state differs; synthesis of A0 merged registers of one next
    # state that B0 keeps apart under another name (a register that B0 no longer reads), and such a register
    # takes the A0 one's variable
    new_flops = sorted(name for name in b0.flops if name not in a0.flops)
    gone = [name for name in a0.flops if name not in b0.flops]
    by_next = {}
    for name in gone:
        by_next.setdefault(a0_sim.value(a0.insts[name][1]["D"]), []).append(name)
    renamed = {}
    for name in new_flops:
        value = b0_sim.value(b0.insts[name][1]["D"])
        if 0 < value < MASK and len(by_next.get(value, [])) == 1:
            renamed[name] = by_next[value][0]
    for name, a0_name in renamed.items():
        b0_sim.variables[name] = a0_sim.variable(a0_name)
        print(f"renamed register: B0 {name} is A0 {a0_name}")
    b0_sim.values = {}
    b0.renamed = renamed
    new_flops = [name for name in new_flops if name not in renamed]
    if len(new_flops) > max_flops:
        fail(f"{len(new_flops)} B0 registers are not in A0, more than {max_flops}: " + " ".join(new_flops[:20]))
    for name in new_flops:
        b0_sim.variables[name] = b0_sim.variable(name)
    return new_flops, renamed


def read_both(arguments):
    library = read_liberty(arguments.liberty)
    a0 = read_netlist(arguments.a0, library)
    b0 = read_netlist(arguments.b0, library)
    return library, a0, b0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True)
    parser.add_argument("--b0", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--check", help="netlist of the patched database, checked against B0")
    parser.add_argument("--flops", help="B0 name and spare of each new flop, for --check")
    parser.add_argument("--fault", action="store_true", help="swap the data inputs of one used spare mux")
    parser.add_argument("--max-flops", type=int, default=16)
    parser.add_argument("--max-gates", type=int, default=30)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.check:
        return check(arguments, work)

    library, a0, b0 = read_both(arguments)
    a0_sim = Simulator(a0, "b0")
    b0_sim = Simulator(b0, "b0")
    print(f"A0: {len(a0.insts)} cells, {len(a0.flops)} registers; B0: {len(b0.insts)} cells, {len(b0.flops)} registers")
    new_flops, renamed = changes(a0, b0, a0_sim, b0_sim, arguments.max_flops)
    new_variables = set(new_flops)

    def reaches_new(net):
        return bool(state_support(b0, net) & new_variables)

    changed = []
    for name in sorted(b0.flops):
        if name in new_variables:
            continue
        b0_d = b0.insts[name][1]["D"]
        a0_d = a0.insts[renamed.get(name, name)][1]["D"]
        if b0_sim.value(b0_d) != a0_sim.value(a0_d) or reaches_new(b0_d):
            changed.append(name)
    print(f"new registers: {' '.join(new_flops) or 'none'}")
    print(f"changed registers: {' '.join(changed) or 'none'}")
    if not new_flops and not changed:
        fail("B0 and A0 have the same registers and next states")

    patch = Patch()
    moved_a0, rewires, bus, reason = reservation(a0, b0, changed, patch)
    if moved_a0 is None:
        print(f"no reservation patch: {reason}")
        moved_a0, rewires = a0, []
        patch = Patch()
    rest = [name for name in changed if name not in bus]
    targets = [(name, "D") for name in rest + new_flops] + [(name, "RESET_B") for name in new_flops]
    if targets:
        cones(moved_a0, b0, Simulator(moved_a0, "b0"), b0_sim, targets, new_variables, work, patch)

    # the whole patch against B0: every changed and new register's inputs
    patched = patched_netlist(a0, rewires, patch, new_flops, b0)
    pairs = [(b0.insts[name][1][pin], patched.insts[name][1][pin], 0)
             for name, pin in [(name, "D") for name in changed + new_flops] + [(name, "RESET_B") for name in new_flops]]
    proofs = prove(pairs, patched, b0, work)
    for (b0_net, _, _), proof, (name, pin) in zip(pairs, proofs, [(name, "D") for name in changed + new_flops]
                                                 + [(name, "RESET_B") for name in new_flops]):
        if not proof:
            fail(f"the patched {name}/{pin} differs from B0")
    print(f"proved: {len(pairs)} register inputs of the patched A0 equal B0's")

    for change in ("reserve", "no_fit"):
        kinds = {}
        for gate_id, master, _ in patch.gates:
            if gate_id.startswith(change):
                kinds[SPARE_CELLS[master]] = kinds.get(SPARE_CELLS[master], 0) + 1
        total = sum(kinds.values())
        print(f"patch {change}: {total} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})"
              + (f", {len(new_flops)} flops" if change == "no_fit" else f", {len(rewires)} pins moved"))
        if total > arguments.max_gates:
            fail(f"the {change} change takes {total} gates, more than {arguments.max_gates}")

    with open(arguments.patch, "w") as file:
        for key, name in patch.cuts.items():
            file.write(f"cut {key} {name}\n")
        for key, name in patch.flop_outputs.items():
            file.write(f"flop_output {key} {name}\n")
        for name in new_flops:
            file.write(f"flop {name} {root(b0, b0.insts[name][1]['CLK'])[0]}\n")
        for name, pin, key in patch.sinks:
            file.write(f"sink {name} {pin} {key}\n")
        for gate_id, master, pins in patch.gates:
            file.write(f"gate {gate_id} {master} {' '.join(f'{pin}={key}' for pin, key in sorted(pins.items()))}\n")


def check(arguments, work):
    # the patched database's netlist against B0: every register's next state and every output by simulation,
    # and by proof every register whose inputs the edit reaches
    library, a0, b0 = read_both(arguments)
    patched = read_netlist(arguments.check, library)
    if arguments.fault:
        # one used spare mux with its data inputs swapped, which the check must refuse
        used = sorted(name for name, (master, connections) in patched.insts.items()
                      if master == "sg13g2_mux2_1" and name.startswith("spare_") and a0.insts[name][1] != connections)
        if not used:
            fail("no used spare mux to put a fault on")
        connections = patched.insts[used[0]][1]
        connections["A0"], connections["A1"] = connections["A1"], connections["A0"]
        patched = edited(patched)
        print(f"fault: data inputs of {used[0]} swapped")
    a0_sim = Simulator(a0, "b0")
    b0_sim = Simulator(b0, "b0")
    new_flops, renamed = changes(a0, b0, a0_sim, b0_sim, arguments.max_flops)
    spare_of = dict(line.split() for line in Path(arguments.flops).read_text().splitlines() if line.strip())
    if sorted(spare_of) != sorted(new_flops):
        fail(f"new flops {sorted(spare_of)} in the database, {sorted(new_flops)} in B0")
    patched.renamed = {spare: name for name, spare in spare_of.items()}
    patched_sim = Simulator(patched, "b0")
    for name, spare in spare_of.items():
        patched_sim.variables[spare] = b0_sim.variables[name]
    for b0_name, a0_name in renamed.items():
        patched_sim.variables[a0_name] = b0_sim.variables[b0_name]

    def patched_name(name):
        return spare_of.get(name, renamed.get(name, name))

    registers = []
    for name in sorted(b0.flops):
        inst = patched_name(name)
        if inst not in patched.insts:
            fail(f"B0 register {name} is not in the patched netlist")
        for pin in ("D", "RESET_B"):
            registers.append((name, pin, b0.insts[name][1].get(pin, "1'b1"), patched.insts[inst][1].get(pin, "1'b1")))
    # scan outputs follow the chains, which B0's netlist does not have yet
    outputs = [port for port, kind in b0.ports.items() if kind == "output" and patched.ports.get(port) == "output"
               and not port.startswith("scan_")]
    differing = [f"{name}/{pin}" for name, pin, b0_net, net in registers if b0_sim.value(b0_net) != patched_sim.value(net)]
    differing += [port for port in outputs if b0_sim.value(port) != patched_sim.value(port)]
    print(f"simulated: {len(registers)} register inputs and {len(outputs)} outputs, {len(differing)} differ from B0")
    if differing:
        fail("the patched netlist differs from B0 at " + " ".join(differing[:20]))

    # cells whose connections the edit changed, and the registers they reach through logic
    touched = {name for name, (master, connections) in patched.insts.items()
               if name not in a0.insts or a0.insts[name][1] != connections}
    reached = set()
    stack = []
    for inst in touched:
        cell = library.get(patched.insts[inst][0])
        if cell is not None and cell["state"]:
            reached.add(inst)
        elif cell is not None:
            stack.append(output_net(patched, inst))
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in patched.loads.get(net, []):
            cell = library.get(patched.insts[load][0])
            if cell is None or cell["state"]:
                if pin in ("D", "RESET_B"):
                    reached.add(load)
            else:
                stack.append(output_net(patched, load))
    by_patched = {patched_name(name): name for name in b0.flops}
    proved = [(b0_net, net, 0) for name, pin, b0_net, net in registers if patched_name(name) in reached]
    reached_names = [f"{name}/{pin}" for name, pin, b0_net, net in registers if patched_name(name) in reached]
    unknown = sorted(inst for inst in reached if inst not in by_patched)
    if unknown:
        fail("the edit reaches registers that B0 does not have: " + " ".join(unknown[:10]))
    proofs = prove(proved, patched, b0, work)
    failed = [name for name, proof in zip(reached_names, proofs) if not proof]
    print(f"proved: {sum(proofs)} of {len(proofs)} register inputs reached by the edit equal B0's")
    if failed:
        fail("the proof fails at " + " ".join(failed[:20]))
    print("patched netlist equals B0")


if __name__ == "__main__":
    main()
