#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PLAN = ["clk_pix"] * 7 + ["clk_reg"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def tokenize(text):
    return [(match.group(0), match.start()) for match in TOKEN.finditer(blank_comments(text))]


# models: port directions, and which cells only buffer or invert
def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as source:
            text = blank_comments(source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            directions = {}
            direction = None
            for token, _ in tokenize(body):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ("wire", "reg", "logic"):
                    directions[token] = direction
            inputs = [pin for pin, way in directions.items() if way == "input"]
            outputs = [pin for pin, way in directions.items() if way == "output"]
            kind = "cell"
            if len(inputs) == 1 and len(outputs) == 1:
                gate = re.search(r"^\s*(buf|not)\s*\(\s*%s\s*,\s*%s\s*\)\s*;" % (outputs[0], inputs[0]), body, re.M)
                if gate:
                    kind = "buffer" if gate.group(1) == "buf" else "inverter"
            elif "SI" in inputs and "CLK" in inputs and outputs == ["QN"]:
                kind = "scan_flop"
            elif "CLK" in inputs and outputs == ["GCLK"]:
                kind = "clock_gate"
            if name in models:
                raise NetlistError(f"model {name} defined twice ({path})")
            models[name] = {"directions": directions, "kind": kind, "input": inputs, "output": outputs,
                            "own": path.startswith("tb/models/")}
    return models


# A cell takes the project's own model of its function (tb/models), in
# whichever Vt that model is named, else the kit's model of its own name, else
# the kit's RVT or LVT model. One flip-flop model for every Vt keeps the shift
# free of races between two models: with 35 flops of run 19 swapped to RVT
# and SLVT, and so on the kit's model, the chains failed from their first bit,
# likely because the kit's flop updates its output within its clock edge's
# time step and an own-model flop after it took the new bit.
def model_for(cell, models):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", cell)
    if cell in models and models[cell]["own"]:
        return cell
    if match:
        for vt in ("L", "R", "SL"):
            name = f"{match.group(1)}_ASAP7_75t_{vt}"
            if name in models and models[name]["own"]:
                return name
    if cell in models:
        return cell
    if match:
        for vt in ("R", "L"):
            name = f"{match.group(1)}_ASAP7_75t_{vt}"
            if name in models:
                return name
    raise NetlistError(f"no simulation model for cell {cell}")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"netlist line {line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def take_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def reference(self):
        token = self.take()
        if re.fullmatch(r"\d+'[bB][01]+", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:].rjust(width, "0")
            return [f"1'b{bit}" for bit in value[-width:]]
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_]\w*", token)):
            self.fail(f"net expected, found '{token}'")
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.reference()
            while self.peek() == ",":
                self.take(",")
                bits += self.reference()
            self.take("}")
            return bits
        return self.reference()

    def names(self):
        names = [net_name(self.take())]
        while self.peek() == ",":
            self.take(",")
            names.append(net_name(self.take()))
        self.take(";")
        return names

    def parse(self):
        self.take("module")
        self.module = net_name(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                span = self.take_range() if self.peek() == "[" else None
                for name in self.names():
                    if span:
                        self.ranges[name] = span
                    if keyword != "wire":
                        self.ports[name] = (keyword, span)
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assignment of unequal widths")
                self.assigns += list(zip(target, source))
            else:
                type_offset = self.tokens[self.position][1]
                cell = self.take()
                name = net_name(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append({"cell": cell, "name": name, "pins": pins, "offset": type_offset})
        self.take("endmodule")
        if self.position != len(self.tokens):
            self.fail("a flat netlist of one module is expected")


def connect(netlist, models):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, (direction, span) in netlist.ports.items():
        bits = netlist.bits(port, *span) if span else [port]
        for bit in bits:
            if direction == "input":
                drivers[bit].append(("port", bit))
            else:
                loads[bit].append(("port", bit))
    for index, instance in enumerate(netlist.instances):
        model = models[instance["model"]]
        for pin, bits in instance["pins"].items():
            direction = model["directions"].get(pin)
            if direction is None:
                raise NetlistError(f"{instance['name']}: cell {instance['cell']} has no pin {pin}")
            for bit in bits:
                (drivers if direction == "output" else loads)[bit].append((index, pin))
    for target, source in netlist.assigns:
        drivers[target].append(("assign", source))
        loads[source].append(("assign", target))
    return drivers, loads


def single_net(instance, pin):
    bits = instance["pins"].get(pin, [])
    return bits[0] if len(bits) == 1 else None


# follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
def scan_loads(net, netlist, models, loads):
    found = []
    parity = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for index, pin in loads.get(current, []):
            if index == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity[current]))
                continue
            if index == "assign":
                following, inversion = pin, 0
            else:
                instance = netlist.instances[index]
                kind = models[instance["model"]]["kind"]
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", index, parity[current]))
                    continue
                if kind not in ("buffer", "inverter"):
                    continue
                following = single_net(instance, models[instance["model"]]["output"][0])
                inversion = 1 if kind == "inverter" else 0
                if following is None:
                    continue
            value = parity[current] ^ inversion
            if following in parity:
                if parity[following] != value:
                    raise NetlistError(f"net {following} is reached with both polarities from {net}")
                continue
            parity[following] = value
            pending.append(following)
    return found


def clock_source(net, netlist, models, drivers, cache):
    start = net
    path = []
    inversion = 0
    while net not in cache:
        if any(net == visited for visited, _ in path):
            raise NetlistError(f"clock net {net} lies on a loop")
        path.append((net, inversion))
        sources = drivers.get(net, [])
        if len(sources) != 1:
            raise NetlistError(f"clock net {net} has {len(sources)} drivers")
        index, pin = sources[0]
        if index == "port":
            cache[net] = (pin, 0)
            break
        if index == "assign":
            net = pin
            continue
        instance = netlist.instances[index]
        kind = models[instance["model"]]["kind"]
        if kind in ("buffer", "inverter"):
            net = single_net(instance, models[instance["model"]]["input"][0])
            inversion ^= kind == "inverter"
        elif kind == "clock_gate":
            net = single_net(instance, "CLK")
        else:
            raise NetlistError(f"clock net {net} is driven by {instance['name']} ({instance['cell']})")
        if net is None:
            raise NetlistError(f"clock input of {instance['name']} is unconnected")
    port, remaining = cache[net]
    for visited, offset in path:
        cache[visited] = (port, inversion ^ remaining ^ offset)
    return cache[start]


def trace(netlist, models):
    drivers, loads = connect(netlist, models)
    for net, sources in drivers.items():
        if len(sources) > 1:
            raise NetlistError(f"net {net} has {len(sources)} drivers")
    scan_in = netlist.ports.get("scan_in")
    scan_out = netlist.ports.get("scan_out")
    if scan_in != ("input", (len(PLAN) - 1, 0)) or scan_out != ("output", (len(PLAN) - 1, 0)):
        raise NetlistError(f"ports scan_in and scan_out of {len(PLAN)} bits expected, found {scan_in} and {scan_out}")

    flops = [index for index, instance in enumerate(netlist.instances) if models[instance["model"]]["kind"] == "scan_flop"]
    chain_of = {}
    clock_cache = {}
    chains = []
    for chain, planned_clock in enumerate(PLAN):
        net = f"scan_in[{chain}]"
        members = []
        inverting_links = 0
        inversions = 0
        while True:
            reached = scan_loads(net, netlist, models, loads)
            if not reached:
                raise NetlistError(f"chain {chain} breaks after {len(members)} flops: net {net} reaches no scan input and no scan_out")
            if len(reached) > 1:
                listed = ", ".join(netlist.instances[item[1]]["name"] + "/SI" if item[0] == "flop" else item[1] for item in reached[:4])
                raise NetlistError(f"chain {chain} forks after {len(members)} flops: net {net} reaches {listed}")
            what, target, parity = reached[0]
            inverting_links += parity
            inversions += parity
            if what == "port":
                if target != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends on {target}")
                break
            instance = netlist.instances[target]
            if target in chain_of:
                raise NetlistError(f"chain {chain} meets {instance['name']}, already on chain {chain_of[target]}")
            chain_of[target] = chain
            members.append(target)
            inversions += 1
            clock, clock_inversion = clock_source(single_net(instance, "CLK"), netlist, models, drivers, clock_cache)
            if clock != planned_clock:
                raise NetlistError(f"chain {chain} holds {instance['name']} on {clock}, planned on {planned_clock}")
            if clock_inversion:
                raise NetlistError(f"{instance['name']} is clocked by an inverted {clock}")
            net = single_net(instance, "QN")
            if net is None:
                raise NetlistError(f"chain {chain} breaks after {len(members)} flops: {instance['name']}/QN is unconnected")
        chains.append({"chain": chain, "clock": planned_clock, "length": len(members), "inverting_links": inverting_links,
                       "invert": inversions % 2,
                       "members": [netlist.instances[index]["name"] for index in members]})

    unchained = [netlist.instances[index]["name"] for index in flops if index not in chain_of]
    if unchained:
        raise NetlistError(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    return chains, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulation-netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    try:
        models = read_models(options.models)
        with open(options.netlist) as source:
            netlist = Netlist(source.read())

        # each cell takes the model of its own name, else the kit's RVT model of the same function
        mapped = defaultdict(int)
        for instance in netlist.instances:
            instance["model"] = model_for(instance["cell"], models)
            mapped[(instance["cell"], instance["model"])] += 1
        pieces = []
        offset = 0
        for instance in netlist.instances:
            pieces.append(netlist.text[offset:instance["offset"]])
            pieces.append(instance["model"])
            offset = instance["offset"] + len(instance["cell"])
        pieces.append(netlist.text[offset:])
        with open(options.simulation_netlist, "w") as output:
            output.write("".join(pieces))

        chains, flop_count = trace(netlist, models)
    except (NetlistError, OSError, ValueError) as error:
        print(f"SCAN FLUSH FAIL: {error}")
        return 1

    lines = []
    for (cell, model), count in sorted(mapped.items()):
        if cell != model:
            lines.append(f"model {cell} as {model}: {count}")
    others = defaultdict(int)
    for instance in netlist.instances:
        kind = models[instance["model"]]["kind"]
        if kind not in ("scan_flop", "buffer", "inverter", "cell"):
            others[f"{kind} {instance['cell']}"] += 1
        elif kind == "cell" and re.match(r"(DFF|DHL|DLL|SDF)", instance["cell"]):
            others[f"unscanned {instance['cell']}"] += 1
    for what, count in sorted(others.items()):
        lines.append(f"{what}: {count}")
    lines.append(f"scan flops: {flop_count}, all on the {len(chains)} chains")
    for chain in chains:
        polarity = "inverted" if chain["invert"] else "not inverted"
        lines.append(f"chain {chain['chain']} {chain['clock']} length {chain['length']} "
                     f"inverting links {chain['inverting_links']} scan_out {polarity}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        for chain in chains:
            for position, name in enumerate(chain["members"], 1):
                report.write(f"{chain['chain']} {position} {name}\n")
    for line in lines:
        if line.startswith(("chain", "scan flops", "unscanned", "clock_gate")):
            print(f"SCAN FLUSH {line}")
    with open(options.plusargs, "w") as plusargs:
        plusargs.write(" ".join(f"+length{chain['chain']}={chain['length']} +invert{chain['chain']}={chain['invert']}"
                                for chain in chains) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
