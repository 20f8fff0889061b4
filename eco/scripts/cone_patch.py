#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import glob
import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
FLOP_PATTERN = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_")
GATE_PATTERN = re.compile(r"^ICGx\d_ASAP7_75t_")
TIE_PATTERN = re.compile(r"^TIE(HI|LO)x\d_ASAP7_75t_")


def log(message):
    print(f"cone_patch: {message}", flush=True)


# Read cell pins and functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_at(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (
                    direction.group(1) if direction else "input",
                    function.group(1) if function else None,
                )
            cells[name] = pins
    return cells


def block_at(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    return text[start + 1:]


# Turn a Liberty function into a Python expression on bit vectors
def compile_function(function, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = f"(MASK ^ {operand})"
        return operand

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if token not in inputs:
            raise ValueError(f"unknown pin {token} in {function}")
        return f"v[{token!r}]"

    expression = parse_or()
    return eval(f"lambda v, MASK=MASK: {expression} & MASK")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"cannot read {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.strip():
                    pins[pin] = canonical(net)
            self.cells[canonical(name)] = (master, pins)

    def declare(self, kind, text):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)", text.strip())
        high, low, name = match.groups()
        name = canonical(name)
        if kind == "wire":
            return
        bits = [name] if high is None else [
            f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        (self.inputs if kind == "input" else self.outputs).extend(bits)


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
            continue
        if character == ";":
            yield "".join(statement).strip()
            statement = []
            continue
        statement.append(character)


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        return "\\" + name[1:]
    return name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    # Escaped names keep their brackets as characters in the database
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def register_name(instance):
    return plain(instance).split("$", 1)[0]


# Find leaves, endpoints and the driver of every net
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.gates = {}
        self.macros = set()
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                direction = cell[pin][0] if cell and pin in cell else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if FLOP_PATTERN.match(master):
                self.flops[register_name(name)] = name
            elif GATE_PATTERN.match(master):
                self.gates[name] = None
            elif cell is None or not any(function for _, function in cell.values()) and not TIE_PATTERN.match(master):
                self.macros.add(name)
        for gate in self.gates:
            clocked = []
            for load, pin in self.loads.get(netlist.cells[gate][1]["GCLK"], []):
                if FLOP_PATTERN.match(netlist.cells[load][0]):
                    clocked.append(register_name(load))
                elif GATE_PATTERN.match(netlist.cells[load][0]):
                    clocked.append("gate")
            self.gates[gate] = "gate:" + (min(clocked) if clocked else gate)
        self.gate_by_key = {key: name for name, key in self.gates.items()}

    def leaf_key(self, net):
        if net in self.netlist.inputs:
            return f"port:{net}"
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if FLOP_PATTERN.match(master):
            return f"flop:{register_name(name)}"
        if name in self.macros:
            return f"macro:{plain(name)}/{pin}"
        if GATE_PATTERN.match(master):
            return f"clock:{self.gates[name]}"
        return None

    def endpoints(self):
        points = {}
        for register, name in self.flops.items():
            points[f"flop:{register}"] = self.netlist.cells[name][1].get("D")
        for name, key in self.gates.items():
            points[key] = self.netlist.cells[name][1].get("ENA")
        for name in self.macros:
            master, pins = self.netlist.cells[name]
            cell = self.library.get(master, {})
            for pin, net in pins.items():
                if cell.get(pin, ("input",))[0] != "output":
                    points[f"macro:{plain(name)}/{pin}"] = net
        for port in self.netlist.outputs:
            points[f"port:{port}"] = port
        return points

    # Simulate every net on random leaf values
    def simulate(self, leaves):
        values = {}
        functions = {}
        stack = []
        for net in list(self.driver) + self.netlist.inputs:
            stack.append(net)
        for start in stack:
            if start in values:
                continue
            work = [start]
            while work:
                net = work[-1]
                if net in values:
                    work.pop()
                    continue
                key = self.leaf_key(net)
                if key is not None:
                    values[net] = leaves.setdefault(key, random.getrandbits(WIDTH))
                    work.pop()
                    continue
                if net not in self.driver:
                    values[net] = 0
                    work.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.netlist.cells[name]
                cell = self.library[master]
                missing = [pins[input_pin] for input_pin in cell if cell[input_pin][0] != "output"
                           and input_pin in pins and pins[input_pin] not in values]
                if missing:
                    work.extend(missing)
                    continue
                function = cell[pin][1]
                if (master, pin) not in functions:
                    inputs = [input_pin for input_pin in cell if cell[input_pin][0] != "output"]
                    functions[(master, pin)] = compile_function(function, inputs) if function else None
                compiled = functions[(master, pin)]
                if compiled is None:
                    values[net] = 0
                else:
                    arguments = {input_pin: values.get(pins.get(input_pin), 0) for input_pin in cell
                                 if cell[input_pin][0] != "output"}
                    values[net] = compiled(arguments)
                work.pop()
        return values


def tcl_token(token):
    if "port" in token:
        return f"{{port {{{token['port']}}}}}"
    if "instance" in token:
        return f"{{pin {{{token['instance']}}} {token['pin']}}}"
    return f"{{net {{{token['net']}}}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database-nets", required=True,
                        help="net, driver instance and pin of every net in the database")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--prefix", default="b0_")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    # Read the libraries and both netlists
    paths = []
    for pattern in arguments.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    library = read_liberty(paths)
    log(f"read {len(library)} cells from {len(paths)} Liberty files")
    base = Design(Netlist(arguments.base), library)
    new = Design(Netlist(arguments.new), library)
    log(f"base: {len(base.netlist.cells)} cells, {len(base.flops)} registers; "
        f"new: {len(new.netlist.cells)} cells, {len(new.flops)} registers")

    # Simulate both on shared leaf values
    leaves = {}
    base_values = base.simulate(leaves)
    new_values = new.simulate(leaves)

    # Compare every endpoint by name
    base_points = base.endpoints()
    new_points = new.endpoints()
    added = sorted(set(new_points) - set(base_points))
    dropped = sorted(set(base_points) - set(new_points))
    changed = sorted(point for point in set(new_points) & set(base_points)
                     if base_values.get(base_points[point], 0) != new_values.get(new_points[point], 0))
    for point in added:
        log(f"new endpoint {point}")
    for point in dropped:
        log(f"dropped endpoint {point}")
    for point in changed:
        log(f"changed endpoint {point}")
    if dropped:
        log("endpoints of the base are missing from the new netlist; a patch cannot remove them")
        return 1
    unsupported = [point for point in added + changed if not point.startswith(("flop:", "gate:"))]
    if unsupported:
        log(f"only registers and clock gate enables are patched, not {unsupported}")
        return 1

    # Index the base nets that the database still holds with their drivers
    held = {}
    with open(arguments.database_nets) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3:
                held[fields[0]] = (fields[1], fields[2])
    reusable = {}
    for net, value in base_values.items():
        if net not in base.driver:
            continue
        name, pin = base.driver[net]
        if held.get(db_name(net)) != (db_name(name), pin):
            continue
        if TIE_PATTERN.match(base.netlist.cells[name][0]):
            continue
        reusable.setdefault(value, db_name(net))
    log(f"{len(reusable)} functions of base nets are held in the database")

    # Build each changed endpoint's cone from held nets, leaves and new cells
    cells = []
    made = {}
    new_flops = {}
    for point in added:
        register = point.split(":", 1)[1]
        name = new.flops[register]
        master = new.netlist.cells[name][0]
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        new_flops[register] = {
            "name": db_name(name),
            "master": f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}",
            "qn": arguments.prefix + plain(new.netlist.cells[name][1]["QN"]),
        }

    def resolve(net):
        if net in made:
            return made[net]
        key = new.leaf_key(net)
        value = new_values.get(net, 0)
        if key is not None and key.startswith("flop:") and key[5:] in new_flops:
            token = {"net": new_flops[key[5:]]["qn"], "new": True}
        elif key is not None and key.startswith("port:"):
            token = {"port": key[5:]}
        elif key is not None and key.startswith("macro:"):
            instance, pin = key[6:].rsplit("/", 1)
            token = {"instance": db_name("\\" + instance) if "." in instance or "[" in instance else instance,
                     "pin": pin}
        elif key is not None and key.startswith("flop:"):
            register = key[5:]
            token = {"instance": db_name(base.flops[register]), "pin": "QN"}
        elif value in reusable:
            token = {"net": reusable[value]}
        elif net in new.driver:
            name, pin = new.driver[net]
            master, pins = new.netlist.cells[name]
            output = arguments.prefix + plain(net)
            connections = {}
            for input_pin, input_net in pins.items():
                if library[master][input_pin][0] != "output":
                    connections[input_pin] = resolve(input_net)
            cells.append({"name": arguments.prefix + plain(name), "master": master,
                          "inputs": connections, "output_pin": pin, "output": output})
            token = {"net": output, "new": True}
        else:
            raise ValueError(f"net {net} has no driver")
        made[net] = token
        return token

    endpoints = []
    for point in added + changed:
        kind, key = point.split(":", 1)
        token = resolve(new_points[point])
        if kind == "flop" and key in new_flops:
            endpoints.append({"register": key, "flop": new_flops[key]["name"], "pin": "D", "source": token})
        elif kind == "flop":
            endpoints.append({"register": key, "instance": db_name(base.flops[key]), "pin": "D", "source": token})
        else:
            endpoints.append({"register": point, "instance": db_name(base.gate_by_key[point]), "pin": "ENA",
                              "source": token})

    # Pick the base registers that share each new flop's clock
    for register, flop in new_flops.items():
        clock = new.netlist.cells[new.flops[register]][1].get("CLK")
        if clock not in new.netlist.inputs:
            log(f"new register {register} is clocked by {clock}, not by a clock port")
            return 1
        flop["clock_peers"] = sorted(db_name(name) for name in base.flops.values()
                                     if base.netlist.cells[name][1].get("CLK") == clock)

    # Write the plan as Tcl commands
    with open(arguments.plan, "w") as handle:
        handle.write(f"# Generated by eco/scripts/cone_patch.py from {arguments.new}\n")
        for flop in new_flops.values():
            handle.write(f"plan_flop {{{flop['name']}}} {flop['master']} {{{flop['qn']}}} "
                         f"{{{' '.join('{' + name + '}' for name in flop['clock_peers'])}}}\n")
        for cell in cells:
            inputs = " ".join(f"{pin} {tcl_token(token)}" for pin, token in cell["inputs"].items())
            handle.write(f"plan_cell {{{cell['name']}}} {cell['master']} {cell['output_pin']} "
                         f"{{{cell['output']}}} {{{inputs}}}\n")
        for endpoint in endpoints:
            instance = endpoint.get("flop", endpoint.get("instance"))
            handle.write(f"plan_endpoint {{{instance}}} {endpoint['pin']} {tcl_token(endpoint['source'])}\n")
        for name in sorted(db_name(name) for name in base.netlist.cells):
            handle.write(f"plan_base {{{name}}}\n")
    log(f"{len(changed)} changed and {len(added)} new endpoints, "
        f"{len(cells)} new gates, {len(new_flops)} new flops; plan in {arguments.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
