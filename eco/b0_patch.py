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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True)
    parser.add_argument("--b0", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--max-flops", type=int, default=16)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    library = read_liberty(arguments.liberty)
    a0 = read_netlist(arguments.a0, library)
    b0 = read_netlist(arguments.b0, library)
    a0_sim = Simulator(a0, "b0")
    b0_sim = Simulator(b0, "b0")
    print(f"A0: {len(a0.insts)} cells, {len(a0.flops)} registers; B0: {len(b0.insts)} cells, {len(b0.flops)} registers")

    # registers that B0 adds, and those whose next state differs
    new_flops = sorted(name for name in b0.flops if name not in a0.flops)

    # synthesis of A0 merged registers of one next state that B0 keeps apart under another name (a register that
    # B0 no longer reads); such a register takes the A0 one's variable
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
    if len(new_flops) > arguments.max_flops:
        fail(f"{len(new_flops)} B0 registers are not in A0, more than {arguments.max_flops}: "
             + " ".join(new_flops[:20]))
    for name in new_flops:
        b0_sim.variables[name] = b0_sim.variable(name)
    new_variables = set(new_flops)

    def reaches_new(net, memo={}):
        stack = [b0.source(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = b0.driver.get(current)
            if driver is None:
                continue
            inst, _ = driver
            if inst in new_variables:
                return True
            master, connections = b0.insts[inst]
            cell = library.get(master)
            if cell is None or cell["state"]:
                continue
            stack.extend(b0.source(net) for pin, net in connections.items()
                         if cell["pins"].get(pin, ("input", None))[0] == "input")
        return False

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

    # A0 nets by value, up to buffers and inverters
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
        cell = library.get(a0.insts[driver[0]][0])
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

    # cones from each target pin back to A0 nets, cut where a proof holds
    targets = [(name, "D") for name in changed + new_flops] + [(name, "RESET_B") for name in new_flops]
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
            cell = library.get(master)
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

    # the cone, mapped onto the spare functions; an input stands for the root of an A0 buffer tree or for a new
    # flop's Q, and the B0 net is that or its complement
    inputs = {}
    lines = []
    names = {}
    roots = {}
    for net, (a0_net, polarity) in cuts.items():
        a0_root, chain = root(a0, a0_net)
        roots[net] = (a0_root, polarity ^ chain)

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
            function = library[b0.insts[inst][0]]["pins"][pin][1]
            key = inputs.setdefault(("flop", inst), f"q{len(inputs)}")
            lines.append(f"  assign {names[net]} = {'~' if function == 'IQN' else ''}{key};")
        return names[net]

    for inst in cone:
        master, connections = b0.insts[inst]
        cell = library[master]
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

    # mapped gates and the nets they read, for the layout script
    alias = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped, re.M))
    gates = []
    for kind, name, body in re.findall(r"^\s*\\\$_(\w+)_\s+(\S+)\s*\((.*?)\);", mapped, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if kind not in GENERIC:
            fail(f"the mapping left a {kind} gate")
        master, names = GENERIC[kind]
        gates.append((master, {names[pin]: net for pin, net in pins.items()}))
    kinds = {}
    for master, _ in gates:
        kinds[SPARE_CELLS[master]] = kinds.get(SPARE_CELLS[master], 0) + 1
    print(f"patch: {len(gates)} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(new_flops)} flops")

    def resolve(net):
        seen = 0
        while net in alias and seen < 16:
            net = alias[net]
            seen += 1
        if re.match(r"1'[bh][01]$", net):
            fail(f"a patch net is the constant {net}")
        return net

    with open(arguments.patch, "w") as file:
        for (kind, name), key in inputs.items():
            if kind == "cut":
                file.write(f"cut {key} {name}\n")
            else:
                file.write(f"flop_output {key} {name}\n")
        for name in new_flops:
            clock = root(b0, b0.insts[name][1]["CLK"])[0]
            file.write(f"flop {name} {clock}\n")
        for (name, pin), key in outputs.items():
            file.write(f"sink {name} {pin} {resolve(key)}\n")
        for index, (master, pins) in enumerate(gates):
            connections = " ".join(f"{pin}={resolve(net)}" for pin, net in sorted(pins.items()))
            file.write(f"gate g{index} {master} {connections}\n")

if __name__ == "__main__":
    main()
