#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
# A net that is 1 (or 0) on fewer than one pattern in 64 is too rare to be
# matched by its signature, so its cone is copied instead.
RARE = WIDTH // 64

CLOCK_PINS = {"CLK", "clk", "wclk", "rclk", "clk_in"}
SCAN_PINS = {"SE", "SI"}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression, inputs):
    python = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", python))
    code = compile(python.strip(), expression, "eval")
    return lambda values: eval(code, {"MASK": MASK}, values) & MASK


# NETLIST
def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = {"inputs": [], "outputs": [], "instances": {}, "aliases": []}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("module") or statement == "endmodule":
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith("module"):
                continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
            names = [net_name(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                netlist[match.group(1) + "s"].extend(bits)
            continue
        if head in ("wire", "reg", "endmodule"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist["aliases"].append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement)
        if not match:
            raise SystemExit(f"unparsed statement in {path}: {statement[:120]}")
        master, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
        if master not in cells:
            raise SystemExit(f"{path}: cell {master} of {instance} is in no Liberty file")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            bits = split_bits(pin.group(2))
            if len(bits) == 1:
                connections[pin.group(1)] = net_name(bits[0]) if bits[0] else None
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = net_name(bit)
        netlist["instances"][instance] = (master, connections)
    return netlist


class Circuit:
    def __init__(self, netlist, cells, seeds):
        self.cells = cells
        self.instances = netlist["instances"]
        self.inputs = netlist["inputs"]
        self.outputs = netlist["outputs"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in netlist["aliases"]:
            self.alias[left] = right
        for instance, (master, connections) in self.instances.items():
            pins = cells[master]["pins"]
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = pins.get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.seeds = seeds
        self.values = {}
        self.supports = {}
        self.functions = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def cut_key(self, net):
        if net in self.driver:
            instance, pin = self.driver[net]
            master = self.instances[instance][0]
            if self.is_cut(master):
                return f"{instance}/{pin}"
            return None
        if net in self.inputs:
            return f"port:{net}"
        return "undriven"

    def is_cut(self, master):
        cell = self.cells[master]
        return cell["sequential"] or not any(function for _, function in cell["pins"].values())

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = self.cells[master]["pins"][pin][1]
            inputs = [name for name, (direction, _) in self.cells[master]["pins"].items() if direction == "input"]
            self.functions[key] = (compile_function(expression, inputs), inputs)
        return self.functions[key]

    def value(self, net):
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.cut_key(current)
            if key == "undriven":
                self.values[current] = 0
                self.supports[current] = 0
                stack.pop()
                continue
            if key is not None:
                self.values[current], self.supports[current] = self.seeds(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, connections = self.instances[instance]
            function, inputs = self.function(master, pin)
            missing = []
            arguments = {}
            support = 0
            for name in inputs:
                source = self.resolve(connections.get(name) or "1'b0")
                if source in ("1'b0", "1'h0"):
                    arguments[name] = 0
                elif source in ("1'b1", "1'h1"):
                    arguments[name] = MASK
                elif source in self.values:
                    arguments[name] = self.values[source]
                    support |= self.supports[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function(arguments)
            self.supports[current] = support
            stack.pop()
        return self.values[net]

    def endpoints(self):
        points = {}
        for instance, (master, connections) in self.instances.items():
            if not self.is_cut(master):
                continue
            for pin, net in connections.items():
                direction = self.cells[master]["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction != "input" or pin in CLOCK_PINS or pin in SCAN_PINS or net is None:
                    continue
                points[f"{instance}/{pin}"] = net
        for port in self.outputs:
            points[f"port:{port}"] = port
        return points


def rare(signature):
    count = bin(signature).count("1")
    return count < RARE or count > WIDTH - RARE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="patch_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that scan adds after synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    keys = {}
    generator = random.Random(1)

    # Each cut point has a random value and a bit of its own in the support
    # masks, which tell what a net depends on.
    def seeds(key):
        if key not in keys:
            keys[key] = (generator.getrandbits(WIDTH), 1 << len(keys))
        return keys[key]

    routed = Circuit(read_netlist(args.routed, cells), cells, seeds)
    new = Circuit(read_netlist(args.new, cells), cells, seeds)

    # CHANGED ENDPOINTS
    routed_points = routed.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if any(fnmatch.fnmatchcase(point, f"port:{pattern}") for pattern in args.inserted):
            continue
        if point not in routed_points:
            if point.startswith("port:"):
                raise SystemExit(f"output {point} is not in the routed netlist")
            continue
        if new.value(net) != routed.value(routed_points[point]):
            changed.append(point)
    missing = [point for point in routed_points if point not in new_points
               and not point.endswith(("/SE", "/SI"))]
    print(f"endpoints: {len(new_points)} compared, {len(changed)} changed, "
          f"{len(missing)} only in the routed netlist")

    # ROUTED SIGNATURES
    # A net is known by its values and its support together, because a rare
    # difference (a wide compare, say) leaves the values alike. Buffers and
    # hold cells repeat a signature: the net nearest the source is kept, since
    # its driver is the original logic.
    for net in list(routed.driver) + routed.inputs:
        routed.value(net)
    known = {}
    for net, value in routed.values.items():
        if rare(value):
            continue
        signature = (value, routed.supports[net])
        other = known.get(signature)
        if other is None:
            known[signature] = net
        elif routed.cut_key(net) is not None and routed.cut_key(other) is None:
            known[signature] = net
        elif routed.cut_key(other) is None and depth_to_source(routed, net) < depth_to_source(routed, other):
            known[signature] = net

    def fingerprint(circuit, net):
        net = circuit.resolve(net)
        return (circuit.value(net), circuit.supports.get(net, 0))

    def complement(signature):
        return (signature[0] ^ MASK, signature[1])

    def constant(signature):
        return signature[0] in (0, MASK)

    # EDITS
    edits = Edits(args.prefix)

    def copy(net):
        net = new.resolve(net)
        signature = fingerprint(new, net)
        if net in edits.copied:
            return edits.copied[net]
        if signature in known or constant(signature):
            edits.copied[net] = copy_known(signature)
            return edits.copied[net]
        key = new.cut_key(net)
        if key is not None:
            raise SystemExit(f"cut point {key} of the new netlist has no net in the routed netlist")
        instance, pin = new.driver[net]
        master, connections = new.instances[instance]
        cell = edits.create(master)
        for name, (direction, _) in cells[master]["pins"].items():
            if direction == "input":
                edits.connect(cell, name, copy(connections.get(name) or "1'b0"))
        created = edits.new_net(signature)
        edits.connect(cell, pin, created)
        edits.copied[net] = created
        return created

    def copy_known(signature):
        if constant(signature):
            return edits.reference("constant", 1 if signature[0] else 0, signature)
        return edits.reference("routed", known[signature], signature)

    # A net of a given signature: one that the routed netlist has, a copy
    # from the new netlist, or else an inverter on the complement.
    inverters = {}

    def provide(signature, invert=True):
        if signature in inverters:
            return inverters[signature]
        if signature in known or constant(signature):
            return copy_known(signature)
        if signature in candidates:
            return copy(candidates[signature])
        opposite = complement(signature)
        if not invert or opposite not in known and opposite not in candidates:
            return None
        source = provide(opposite, False)
        cell = edits.create(args.inverter)
        edits.connect(cell, "A", source)
        inverters[signature] = edits.new_net(signature)
        edits.connect(cell, "Y", inverters[signature])
        return inverters[signature]

    # NEW LOGIC
    # Nets of the new netlist with no equal in the routed one can feed a
    # rewired input. The shallowest are tried first, since each costs the
    # copy of its cone down to known nets.
    levels = {}

    def level(net):
        stack = [new.resolve(net)]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            signature = fingerprint(new, current)
            if signature in known or constant(signature) or current not in new.driver \
                    or new.cut_key(current) is not None:
                levels[current] = 0
                stack.pop()
                continue
            instance, _ = new.driver[current]
            sources = [new.resolve(source) for pin, source in new.instances[instance][1].items()
                       if source and cells[new.instances[instance][0]]["pins"].get(pin, ("output",))[0] == "input"]
            waiting = [source for source in sources if source not in levels]
            if waiting:
                stack.extend(waiting)
                continue
            levels[current] = 1 + max([levels[source] for source in sources] or [0])
            stack.pop()
        return levels[new.resolve(net)]

    candidates = {}
    for net in new.driver:
        signature = fingerprint(new, net)
        if signature not in known and not rare(signature[0]) and signature not in candidates \
                and new.cut_key(net) is None:
            candidates[signature] = net
    ordered = [signature for signature, _ in sorted(candidates.items(), key=lambda item: (level(item[1]), item[1]))]
    print(f"new-only nets: {len(ordered)}")

    # MENDING
    # The gate that drives a changed endpoint keeps its place when rewiring
    # one of its inputs gives the new function over the same support.
    rewired = 0
    copied = 0
    used = []
    for point in changed:
        target, target_support = fingerprint(new, new_points[point])
        net = routed.resolve(routed_points[point])
        inverted = False
        while net in routed.driver:
            instance, pin = routed.driver[net]
            master, connections = routed.instances[instance]
            if routed.is_cut(master) or len(routed.loads[net]) > 1:
                break
            expression = cells[master]["pins"][pin][1]
            if expression not in ("A", "!A"):
                break
            inverted ^= expression == "!A"
            net = routed.resolve(connections["A"])
        goal = target ^ MASK if inverted else target
        done = False
        if net in routed.driver and len(routed.loads[net]) == 1:
            instance, pin = routed.driver[net]
            master, connections = routed.instances[instance]
            if not routed.is_cut(master):
                function, inputs = routed.function(master, pin)
                arguments = {name: fingerprint(routed, connections.get(name) or "1'b0") for name in inputs}
                for signature in used + ordered:
                    for name in inputs:
                        others = 0
                        for other, (_, support) in arguments.items():
                            if other != name:
                                others |= support
                        if others | signature[1] != target_support:
                            continue
                        for trial_signature in (signature, complement(signature)):
                            trial = {other: value for other, (value, _) in arguments.items()}
                            trial[name] = trial_signature[0]
                            if function(trial) == goal:
                                edits.rewire(instance, name, provide(trial_signature), connections.get(name))
                                if signature not in used:
                                    used.insert(0, signature)
                                done = True
                                break
                        if done:
                            break
                    if done:
                        break
        if done:
            rewired += 1
            continue
        instance, pin = point.split("/", 1) if not point.startswith("port:") else (None, point[5:])
        if instance is None:
            raise SystemExit(f"output {pin} changed and has no gate to rewire")
        edits.rewire(instance, pin, copy(new_points[point]), routed_points[point])
        copied += 1
    lift(edits, routed, cells, lambda signature: provide(signature, False))
    print(f"changed endpoints: {rewired} by one rewired input, {copied} by a copied cone")
    print(f"new cells: {len(edits.cells)}, rewired pins: {len(edits.rewires)}")
    edits.write(args.out, routed)


# BUFFER TREES
# Where every load of a buffer's output moves to the same new net, the buffer's
# input moves instead, so the tree stays as it is placed and routed.
def lift(edits, routed, cells, provide):
    while True:
        by_net = defaultdict(list)
        for edit in edits.rewires:
            instance, pin, net, old = edit
            by_net[(routed.resolve(old), net)].append(edit)
        lifted = False
        for (old, net), group in by_net.items():
            loads = set(routed.loads[old])
            if old not in routed.driver or loads != {(instance, pin) for instance, pin, _, _ in group}:
                continue
            instance, pin = routed.driver[old]
            master, connections = routed.instances[instance]
            if routed.is_cut(master):
                continue
            expression = cells[master]["pins"][pin][1]
            if expression == "A":
                source = net
            elif expression == "!A":
                signature = edits.signatures[net]
                source = provide((signature[0] ^ MASK, signature[1]))
                if source is None:
                    continue
            else:
                continue
            for edit in group:
                edits.rewires.remove(edit)
            edits.rewires.append((instance, "A", source, connections["A"]))
            lifted = True
        if not lifted:
            return


def depth_to_source(circuit, net):
    depth = 0
    while net in circuit.driver and depth < 1000:
        instance, pin = circuit.driver[net]
        master, connections = circuit.instances[instance]
        if circuit.is_cut(master) or circuit.cells[master]["pins"][pin][1] not in ("A", "!A"):
            break
        net = circuit.resolve(connections["A"])
        depth += 1
    return depth


class Edits:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.connections = []
        self.rewires = []
        self.copied = {}
        self.signatures = {}
        self.nets = 0

    def create(self, master):
        name = f"{self.prefix}cell_{len(self.cells)}"
        self.cells.append((name, master))
        return name

    def reference(self, kind, name, signature):
        reference = (kind, name)
        self.signatures[reference] = signature
        return reference

    def new_net(self, signature):
        self.nets += 1
        return self.reference("new", f"{self.prefix}net_{self.nets}", signature)

    def connect(self, cell, pin, net):
        self.connections.append((cell, pin, net))

    def rewire(self, instance, pin, net, old):
        self.rewires.append((instance, pin, net, old))

    def write(self, path, routed):
        def reference(net):
            kind, name = net
            if kind == "constant":
                return f"constant {name}"
            return f"{kind} {{{name}}}"

        with open(path, "w") as stream:
            stream.write("# Generated by flow/patch_cones.py from the routed and the resynthesized netlist.\n")
            for name, master in self.cells:
                stream.write(f"patch_cell {{{name}}} {master}\n")
            for cell, pin, net in self.connections:
                stream.write(f"patch_connect {{{cell}}} {pin} {reference(net)}\n")
            for instance, pin, net, old in self.rewires:
                stream.write(f"patch_rewire {{{instance}}} {pin} {reference(net)} {{{old}}}\n")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
