import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

ICG = "ICGx1_ASAP7_75t_R"

# For each macro clock pin, the pin that makes its edge act, and whether an
# edge without that pin leaves the read data unknown.
MACRO_CLOCKS = {
    "fakeram_256x64": {"clk": ("ce_in", True)},
    "fakeregfile_128x64": {"wclk": ("wen_in", False), "rclk": ("ren_in", True)},
}

FLOPS = ("$dff", "$adff", "$aldff")
SEQUENTIAL = ("$dff", "$adff", "$aldff", "$sdff", "$dffsr", "$dlatch", "$adlatch", "$sr", "$ff",
              "$mem", "$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR", "$_FF")
SIDES = ("gold", "gate")
ONE_BIT = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}


class Failed(Exception):
    pass


class Undecided(Exception):
    pass


def param(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


def yosys(script, stem, timeout, what):
    with open(stem + ".ys", "w") as stream:
        stream.write("\n".join(script) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-s", stem + ".ys"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failed(f"yosys is not on PATH, so {what} cannot run")
    except subprocess.TimeoutExpired:
        raise Undecided(f"{what} ran past its limit of {timeout} s")
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "ERROR" in line] or [f"exit {result.returncode}"]
        raise Failed(f"{what} failed ({errors[-1]}), see {stem}.log")


# SOURCES
def fetch_gold(repo, commit, folder):
    if shutil.which("git") is None:
        raise Failed(f"git is not on PATH, so the gold RTL at commit {commit} cannot be fetched")
    found = subprocess.run(["git", "-C", repo, "cat-file", "-e", commit + "^{commit}"],
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if found.returncode != 0:
        raise Failed(f"commit {commit} is not in the repository at {repo}, so the gold RTL cannot be fetched")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.Popen(["git", "-C", repo, "archive", commit, "rtl", "design.json"], stdout=subprocess.PIPE)
    unpack = subprocess.run(["tar", "-x", "-C", folder], stdin=archive.stdout)
    archive.stdout.close()
    if archive.wait() != 0 or unpack.returncode != 0:
        raise Failed(f"git archive of rtl and design.json at commit {commit} failed")


# The gate is copied first, so that an edit made during the run cannot reach
# one read and not the other.
def copy_gate(root, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    description = os.path.join(root, "design.json")
    if not os.path.isfile(description):
        raise Failed(f"{description} is missing")
    shutil.copy(description, folder)
    for name in json.load(open(description))["files"]:
        source = os.path.join(root, name)
        if not os.path.isfile(source):
            raise Failed(f"{source} is missing")
        os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
        shutil.copy(source, os.path.join(folder, name))


# READ
# Macro models give the pin directions only, as black boxes. Registers are
# kept whether or not they have loads, so that every one is paired.
def read_design(side, folder, macro_models, icg_model, out, timeout):
    description = json.load(open(os.path.join(folder, "design.json")))
    top = description["top"]
    files = " ".join(os.path.join(folder, name) for name in description["files"])
    includes = "".join(f" -I {os.path.join(folder, name)}" for name in description.get("inc") or [])
    netlist = os.path.join(out, f"{side}.json")
    yosys([
        "read_verilog -lib " + " ".join(macro_models),
        f"read_verilog {icg_model}",
        f"read_slang -j 1 --top {top}{includes} {files}",
        f"hierarchy -check -top {top}",
        "proc",
        "dffunmap",
        "setattr -set keep 1 t:$dff t:$adff t:$aldff",
        "opt_clean",
        "check -assert",
        f"write_json {netlist}",
    ], os.path.join(out, f"read_{side}"), timeout, f"the read of the {side} RTL")
    return top, json.load(open(netlist))["modules"][top]


# CUT MODEL
# Every register output, every macro output and every input port becomes an
# input shared by name between gold and gate. Every register's next state,
# every macro input and every output port becomes a compared point.
class Cut:
    def __init__(self, module, ties):
        self.problems = []
        self.cells = {}
        self.inputs = {}
        self.points = {}
        self.holds = {}
        self.registers = {}
        self.macros = {}
        self.changed = []
        self.clock_gates = 0
        self.gated_flops = 0
        self.gated_macro_pins = 0
        bits = [bit for net in module["netnames"].values() for bit in net["bits"]]
        bits += [bit for cell in module["cells"].values() for pins in cell["connections"].values() for bit in pins]
        self.last_bit = max([bit for bit in bits if isinstance(bit, int)] + [0])
        self.build(module, ties)

    def add_cell(self, kind, inputs):
        self.last_bit += 1
        connections = {port: [bit] for port, bit in inputs.items()}
        connections["Y"] = [self.last_bit]
        if kind == "$mux":
            parameters = {"WIDTH": 1}
        elif kind == "$not":
            parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        else:
            parameters = ONE_BIT
        self.cells[f"$equiv_rtl${len(self.cells)}"] = {"type": kind, "parameters": parameters, "attributes": {},
                                                       "connections": connections}
        return self.last_bit

    def both(self, a, b):
        if a == "1":
            return b
        if b == "1":
            return a
        return self.add_cell("$and", {"A": a, "B": b})

    def either(self, a, b):
        if b == "0":
            return a
        return self.add_cell("$or", {"A": a, "B": b})

    def build(self, module, ties):
        cells = module["cells"]

        # Ports
        tied = {}
        input_ports = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                label = bit_name(name, width, index)
                if port["direction"] == "input" and name in ties:
                    tied[bit] = ties[name]
                elif port["direction"] == "input":
                    input_ports[bit] = label
                    self.inputs[f"input:{label}"] = bit
                elif port["direction"] == "output":
                    self.points[f"output:{label}"] = bit
                else:
                    self.problems.append(f"port {name} is {port['direction']}")
        for port in ties:
            if port not in module["ports"]:
                self.problems.append(f"tied port {port} is not a port of the top")
        for cell in cells.values():
            pins = cell["connections"]
            cell["connections"] = {pin: [tied.get(bit, bit) for bit in bits] for pin, bits in pins.items()}
        self.points = {name: tied.get(bit, bit) for name, bit in self.points.items()}

        # Register names
        names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, {})[name] = (net.get("offset", 0) + index, len(net["bits"]))

        def register_name(cell_name, bit):
            known = names.get(bit, {})
            variable = re.sub(r"(\[[^\]]*\])+$", "", cell_name.split("$driver$")[-1])
            if variable not in known and known:
                variable = sorted(known, key=lambda name: (-name.count("."), name))[0]
            if variable not in known:
                return None
            index, width = known[variable]
            return bit_name(variable, width, index)

        # Clock gates
        gates = {}
        for name, cell in cells.items():
            if cell["type"] == ICG:
                gates[cell["connections"]["GCLK"][0]] = (name, cell)
        self.clock_gates = len(gates)

        def clock_of(bit, user):
            enable = "1"
            steps = 0
            while bit not in input_ports:
                if bit not in gates or steps > len(gates):
                    self.problems.append(f"clock of {user} comes from neither a clock port nor a clock gate")
                    return None, enable
                pins = gates[bit][1]["connections"]
                enable = self.both(enable, self.either(pins["ENA"][0], pins["SE"][0]))
                bit = pins["CLK"][0]
                steps += 1
            return input_ports[bit], enable

        for name, cell in cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                clock_pin = (pin == "CLK" and kind in FLOPS + (ICG,)) or pin in MACRO_CLOCKS.get(kind, {})
                if directions.get(pin) != "output" and not clock_pin and any(bit in gates for bit in bits):
                    self.problems.append(f"a gated clock drives pin {pin} of {name}, which is no clock pin")
        for name, bit in self.points.items():
            if bit in gates:
                self.problems.append(f"a gated clock drives {name}")

        # Cells
        for name, cell in cells.items():
            kind = cell["type"]
            if kind in MACRO_CLOCKS:
                self.add_macro(name, cell, clock_of)
            elif kind in FLOPS:
                self.add_flop(name, cell, clock_of, register_name)
            elif kind.startswith("$") and not kind.startswith(SEQUENTIAL):
                self.cells[name] = cell
            elif kind != ICG:
                self.problems.append(f"cell {name} of type {kind} is not supported")

    # A flop behind clock gates loads when every gate on its way is enabled.
    def add_flop(self, name, cell, clock_of, register_name):
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell["parameters"]
        clock, enable = clock_of(pins["CLK"][0], name)
        if enable != "1":
            self.gated_flops += len(pins["Q"])
        edge = "posedge" if param(parameters["CLK_POLARITY"]) else "negedge"
        for index, q in enumerate(pins["Q"]):
            register = register_name(name, q)
            if register is None:
                self.problems.append(f"bit {index} of {name} has no name")
                continue
            if register in self.registers:
                self.problems.append(f"register {register} has two drivers")
                continue
            self.inputs[f"reg:{register}"] = q
            d = pins["D"][index]
            loaded = d if enable == "1" else self.add_cell("$mux", {"A": q, "B": d, "S": enable})
            self.points[f"next:{register}"] = loaded
            shape = [kind, f"{edge} {clock}"]
            if kind == "$adff":
                value = param(parameters["ARST_VALUE"]) >> index & 1
                shape.append(f"reset {'high' if param(parameters['ARST_POLARITY']) else 'low'} to {value}")
                self.points[f"reset:{register}"] = pins["ARST"][0]
            elif kind == "$aldff":
                shape.append(f"load {'high' if param(parameters['ALOAD_POLARITY']) else 'low'}")
                self.points[f"load:{register}"] = pins["ALOAD"][0]
                self.points[f"load_data:{register}"] = pins["AD"][index]
            self.registers[register] = ", ".join(shape)

    # The macro acts on an edge of a clock pin when its own enable is high.
    # Gold and gate must act on the same edges, so each design's own enable
    # and clock enable are compared as one point. An edge without the own
    # enable leaves the read data unknown, so gate may skip such an edge but
    # never add one.
    def add_macro(self, name, cell, clock_of):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        for pin, bits in sorted(pins.items()):
            if pin in MACRO_CLOCKS[kind]:
                continue
            for index, bit in enumerate(bits):
                label = f"{name}.{bit_name(pin, len(bits), index)}"
                if directions.get(pin) == "output":
                    self.inputs[f"macro:{label}"] = bit
                elif directions.get(pin) == "input":
                    self.points[f"macro_in:{label}"] = bit
                else:
                    self.problems.append(f"pin {pin} of macro {name} has no direction")
        roots = {}
        for pin, (own_enable, reads) in MACRO_CLOCKS[kind].items():
            roots[pin], enable = clock_of(pins[pin][0], f"{name}.{pin}")
            if enable != "1":
                self.gated_macro_pins += 1
            acting = pins[own_enable][0]
            self.points[f"macro_clock:{name}.{pin}"] = self.both(acting, enable)
            if reads:
                self.holds[f"macro_hold:{name}.{pin}"] = self.both(enable, self.add_cell("$not", {"A": acting}))
        self.macros[name] = (kind, roots)


# MITER
def build_miter(cuts, path):
    ports = {}
    cells = {}
    shared = {}
    local = {side: {} for side in SIDES}
    count = [1]

    def fresh():
        count[0] += 1
        return count[0]

    for name in sorted(set(cuts["gold"].inputs) | set(cuts["gate"].inputs)):
        shared[name] = fresh()
        ports[name] = {"direction": "input", "bits": [shared[name]]}
    inputs_of = {side: {bit: shared[name] for name, bit in cuts[side].inputs.items()} for side in SIDES}

    def remap(side, bit):
        if isinstance(bit, str):
            return bit
        if bit in inputs_of[side]:
            return inputs_of[side][bit]
        if bit not in local[side]:
            local[side][bit] = fresh()
        return local[side][bit]

    for side in SIDES:
        for name, cell in cuts[side].cells.items():
            copy = dict(cell, attributes={})
            copy["connections"] = {pin: [remap(side, bit) for bit in bits] for pin, bits in cell["connections"].items()}
            cells[f"{side}.{name}"] = copy

    def equiv(name, gold, gate):
        cells[name] = {"type": "$equiv", "parameters": {}, "attributes": {"keep": 1},
                       "connections": {"A": [gold], "B": [gate], "Y": [fresh()]}}

    compared = sorted(set(cuts["gold"].points) & set(cuts["gate"].points))
    for name in compared:
        equiv(name, remap("gold", cuts["gold"].points[name]), remap("gate", cuts["gate"].points[name]))

    # Gate's skipped edges against gold's are compared as (gate and gold)
    # against gate. An unknown input then leaves the point open in gold
    # instead of failing it, as for the other points.
    holds = sorted(set(cuts["gold"].holds) & set(cuts["gate"].holds))
    for number, name in enumerate(holds):
        gate_idle = remap("gate", cuts["gate"].holds[name])
        both_idle = fresh()
        cells[f"$hold{number}"] = {"type": "$and", "parameters": ONE_BIT, "attributes": {}, "connections": {
            "A": [gate_idle], "B": [remap("gold", cuts["gold"].holds[name])], "Y": [both_idle]}}
        equiv(name, both_idle, gate_idle)

    netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}} for name, port in ports.items()}
    with open(path, "w") as stream:
        json.dump({"modules": {"equiv_miter": {"attributes": {"top": 1}, "ports": ports, "cells": cells,
                                               "netnames": netnames}}}, stream)
    return compared + holds


# STRUCTURE
def compare_structure(cuts):
    gold, gate = cuts["gold"], cuts["gate"]
    problems = [f"{side}: {problem}" for side in SIDES for problem in cuts[side].problems]
    for what, table in (("register", "registers"), ("macro", "macros")):
        for one, other in (("gold", "gate"), ("gate", "gold")):
            missing = sorted(set(getattr(cuts[one], table)) - set(getattr(cuts[other], table)))
            problems += [f"{what} {name} is only in {one}" for name in missing[:20]]
            if len(missing) > 20:
                problems.append(f"{len(missing) - 20} more {what}s are only in {one}")
    for name in sorted(set(gold.registers) & set(gate.registers)):
        if gold.registers[name] != gate.registers[name]:
            problems.append(f"register {name} is {gold.registers[name]} in gold and {gate.registers[name]} in gate")
    for name in sorted(set(gold.macros) & set(gate.macros)):
        if gold.macros[name] != gate.macros[name]:
            problems.append(f"macro {name} is {gold.macros[name]} in gold and {gate.macros[name]} in gate")
    for name in sorted(set(gold.inputs) ^ set(gate.inputs)):
        if name.startswith("input:"):
            problems.append(f"port {name[6:]} is only in {'gold' if name in gold.inputs else 'gate'}")
    for name in sorted(set(gold.points) ^ set(gate.points)):
        if name.startswith(("output:", "macro_in:", "macro_clock:")):
            problems.append(f"{name} is only in {'gold' if name in gold.points else 'gate'}")
    return problems


# PROOF
# Gold and gate share their inputs, so merging equal cells proves most
# points by structure. SAT takes the rest, with unknown values modelled: a
# point holds where gold is unknown, and fails where gate is unknown and gold
# is not.
def prove(miter, out, timeout, expected):
    status_file = os.path.join(out, "equiv_status.txt")
    yosys([
        f"read_json {miter}",
        "hierarchy -top equiv_miter",
        "opt_merge t:$equiv %n",
        "opt_clean",
        "equiv_simple -undef",
        f"tee -o {status_file} equiv_status",
    ], os.path.join(out, "prove"), timeout, "the proof")
    status = open(status_file).read()
    found = re.search(r"Found (\d+) \$equiv cells", status)
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    unproven = [name.lstrip("\\") for name in re.findall(r"Unproven \$equiv (\S+):", status)]
    if not found or int(found.group(1)) != expected:
        raise Undecided(f"the proof holds {found.group(1) if found else 'none'} of the {expected} compared points")
    if not summary or int(summary.group(1)) + len(unproven) != expected:
        raise Undecided("the proof gave no count of proven points")
    return int(summary.group(1)), unproven


# REPORT
def report(cuts, points, proven, failures, seconds, path):
    gold, gate = cuts["gold"], cuts["gate"]
    rows = [
        ("registers matched by name", len(set(gold.registers) & set(gate.registers))),
        ("registers in one design only", len(set(gold.registers) ^ set(gate.registers))),
        ("registers changed on purpose, gold and gate", f"{len(gold.changed)}, {len(gate.changed)}"),
        ("macros, black boxes", len(set(gold.macros) & set(gate.macros))),
        ("macro input pin bits compared", sum(1 for name in points if name.startswith("macro_in:"))),
        ("macro output pin bits cut", sum(1 for name in gate.inputs if name.startswith("macro:"))),
        ("macro clock pins compared", sum(1 for name in points if name.startswith("macro_clock:"))),
        ("clock gates, gold and gate", f"{gold.clock_gates}, {gate.clock_gates}"),
        ("flop bits behind a clock gate, gold and gate", f"{gold.gated_flops}, {gate.gated_flops}"),
        ("macro clock pins behind a clock gate, gold and gate", f"{gold.gated_macro_pins}, {gate.gated_macro_pins}"),
        ("compared points", len(points)),
        ("proven", proven),
        ("unproven", len(points) - proven),
        ("proof time", f"{seconds:.1f} s"),
    ]
    lines = [f"{label:<52} {value}" for label, value in rows] + [f"FAIL {failure}" for failure in failures]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 40]))
    if len(failures) > 40:
        print(f"{len(failures) - 40} more failures in {path}")


def check(args, out):
    repo = os.path.abspath(args.repo)
    ties = {}
    for tie in args.tie:
        port, value = tie.split("=")
        ties[port] = "1" if int(value) else "0"

    # Sources
    gold_folder = os.path.join(out, "gold")
    gate_folder = os.path.join(out, "gate")
    fetch_gold(repo, args.gold_commit, gold_folder)
    copy_gate(os.path.abspath(args.gate), gate_folder)
    print(f"gold: rtl and design.json at commit {args.gold_commit} of {repo}")
    print(f"gate: rtl and design.json on disk in {os.path.abspath(args.gate)}")

    # Clock gate reading
    icg_model = os.path.join(os.path.dirname(os.path.abspath(__file__)), "equiv_rtl_icg.v")
    yosys([
        f"read_verilog {icg_model}",
        "hierarchy -top equiv_rtl_icg_reading",
        "proc",
        "flatten",
        "clk2fflogic -nopeepopt",
        "sat -tempinduct -prove same 1 -set-init-zero -maxsteps 12 -verify",
    ], os.path.join(out, "icg_reading"), args.timeout, f"the check of the {ICG} model as a clock enable")
    print(f"clock gate: a flop behind the {ICG} model equals a flop enabled by ENA | SE, by induction")

    # Read and cut
    macros = json.load(open(os.path.join(gate_folder, "design.json"))).get("macros") or sorted(MACRO_CLOCKS)
    models = [os.path.join(repo, "tb", "macros", f"{name}.v") for name in macros]
    for model in models:
        if not os.path.isfile(model):
            raise Failed(f"macro model {model} is missing")
    cuts = {}
    tops = {}
    for side, folder in zip(SIDES, (gold_folder, gate_folder)):
        start = time.monotonic()
        tops[side], module = read_design(side, folder, models, icg_model, out, args.timeout)
        cuts[side] = Cut(module, ties)
        print(f"{side}: read and cut in {time.monotonic() - start:.1f} s")
    if tops["gold"] != tops["gate"]:
        raise Failed(f"the top of gold is {tops['gold']} and that of gate is {tops['gate']}")

    # Registers changed on purpose keep their outputs as cut inputs, but their
    # own next state is not compared and they may be in one design only.
    changed = set()
    for pattern in args.changed:
        matched = {name for side in SIDES for name in cuts[side].registers if re.fullmatch(pattern, name)}
        if not matched:
            raise Failed(f"the changed-register pattern {pattern} matches no register")
        changed |= matched
    for side in SIDES:
        cut = cuts[side]
        cut.changed = sorted(name for name in cut.registers if name in changed)
        for name in cut.changed:
            del cut.registers[name]
            for kind in ("next", "reset", "load", "load_data"):
                cut.points.pop(f"{kind}:{name}", None)
    for name in sorted(changed):
        print(f"changed: {name}, not compared")

    # Prove
    problems = compare_structure(cuts)
    start = time.monotonic()
    points = build_miter(cuts, os.path.join(out, "miter.json"))
    proven, unproven = prove(os.path.join(out, "miter.json"), out, args.timeout, len(points))
    report(cuts, points, proven, problems + unproven, time.monotonic() - start, os.path.join(out, "report.txt"))
    return "FAIL" if problems or unproven else "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repo", default=".")
    parser.add_argument("--gold-commit", required=True)
    parser.add_argument("--gate", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--changed", action="append", default=[], metavar="REGISTER_REGEX")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    start = time.monotonic()
    try:
        verdict = check(args, out)
    except Undecided as reason:
        print(f"UNDECIDED {reason}")
        verdict = "UNDECIDED"
    except Failed as reason:
        print(f"FAIL {reason}")
        verdict = "FAIL"
    except Exception:
        traceback.print_exc()
        print("FAIL the check stopped on an error")
        verdict = "FAIL"
    print(f"run time {time.monotonic() - start:.1f} s")
    print(f"EQUIV {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
