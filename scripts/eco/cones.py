import argparse
import hashlib
import re
import sys
from pathlib import Path

import numpy

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][\w]+|\d+|\S")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER = re.compile(r"sg13g2_s?dfrbp")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
CLOCK_PINS = {"CLK"}


class PatchError(Exception):
    pass


# NETLIST

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}            # port bit -> direction
        self.cells = {}            # instance -> (master, {pin: [net bits, msb first]})
        self.widths = {}
        self.read(tokens(Path(path).read_text()))
        self.index(path)

    def index(self, path=""):
        self.driver = {}           # net -> (instance, pin, bit)
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if self.is_output(master, pin):
                        if net in self.driver:
                            raise PatchError(f"{path}: {net} has two drivers")
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))

    def rename(self, names):
        # A gate of this netlist can hold a name that a renamed register takes.
        taken = set(names.values()) - set(names)
        cells = {}
        for name, cell in self.cells.items():
            if name in names:
                name = names[name]
            elif name in taken:
                name = f"{name}_renamed"
            cells[name] = cell
        self.cells = cells
        self.index()

    @staticmethod
    def is_output(master, pin):
        if master.startswith("RM_IHPSG13"):
            return pin.endswith("_DOUT")
        return pin in OUTPUT_PINS

    def read(self, stream):
        if stream.count("module") != 1:
            raise PatchError("expected one flat module")
        position = stream.index(";", stream.index("module")) + 1
        while stream[position] != "endmodule":
            end = stream.index(";", position)
            statement = stream[position:end]
            position = end + 1
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                raise PatchError("assign statements are not handled")
            else:
                self.instance(statement)

    def declare(self, statement):
        names = statement[1:]
        if names and names[0] == "wire":
            names = names[1:]
        msb = lsb = None
        if names and names[0] == "[":
            msb, lsb = int(names[1]), int(names[3])
            names = names[names.index("]") + 1:]
        for name in names:
            if name == ",":
                continue
            name = plain(name)
            self.widths[name] = (msb, lsb)
            if statement[0] in ("input", "output", "inout"):
                for bit in self.expand(name):
                    self.ports[bit] = statement[0]

    def expand(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def connection(self, items):
        if items and items[0] == "{":
            bits, current = [], []
            for item in items[1:-1]:
                if item == ",":
                    bits.extend(self.connection(current))
                    current = []
                else:
                    current.append(item)
            bits.extend(self.connection(current))
            return bits
        if len(items) == 1 and "'" in items[0]:
            width, value = items[0].split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:], base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = plain(items[0])
        if len(items) == 1:
            return self.expand(name)
        if items[1] == "[" and items[3] == "]":
            return [f"{name}[{items[2]}]"]
        raise PatchError(f"unread connection {' '.join(items)}")

    def instance(self, statement):
        master, name = statement[0], plain(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            pin = statement[position + 1]
            depth, start = 0, position + 2
            position = start
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pins[pin] = self.connection(statement[start + 1:position])
            position += 1
        self.cells[name] = (master, pins)


# CONE SIGNATURES
# Each net gets the digest of its values under random patterns, with the same
# values on same-named registers, macro outputs and ports in both netlists. The
# pattern groups are biased towards ones and zeros, so that wide compares such
# as a counter's saturation are hit too.
WORDS = 640
BIAS = (0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, "small", "small bytes")


def liberty_functions(path):
    functions, cell, pin = {}, None, None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
            functions[(cell, pin)] = text
    return functions


# The last two groups give every bus a small value: bits from 4 up read zero,
# of the whole bus or of each byte, so that compares with addresses and opcodes
# (a byte against a constant below 16) come true often.
def leaf_values(label):
    seed = int.from_bytes(hashlib.sha1(label.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    group = WORDS // len(BIAS)
    found = re.search(r"\[(\d+)\][^\[]*$", label)
    bit = int(found.group(1)) if found else 0
    parts = []
    for bias in BIAS:
        if bias == "small":
            bits = generator.random((group, 64)) < (0.5 if bit < 4 else 0.0)
        elif bias == "small bytes":
            bits = generator.random((group, 64)) < (0.5 if bit % 8 < 4 else 0.0)
        else:
            bits = generator.random((group, 64)) < bias
        parts.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(group))
    return numpy.concatenate(parts)


class Signatures:
    def __init__(self, netlist, functions, unmatched=(), added=()):
        self.netlist = netlist
        self.depends = set()       # nets whose cone holds an added register
        self.digest = {}
        self.kind = {}
        ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = numpy.zeros(WORDS, numpy.uint64)
        values = {"1'b0": zeros, "1'b1": ones}
        order = []
        waiting = {}
        for name, (master, pins) in netlist.cells.items():
            outputs = [pin for pin in pins if netlist.is_output(master, pin)]
            if master.startswith("RM_IHPSG13"):
                for pin in outputs:
                    for position, net in enumerate(pins[pin]):
                        values[net] = leaf_values(f"macro:{name}/{pin}[{len(pins[pin]) - 1 - position}]")
                        self.kind[net] = "macro"
            elif REGISTER.match(master) or CLOCK_GATE.match(master):
                label = "unmatched" if name in unmatched else name
                for pin in outputs:
                    values[pins[pin][0]] = leaf_values(f"register:{label}/{pin}")
                    self.kind[pins[pin][0]] = "register"
                    if name in added:
                        self.depends.add(pins[pin][0])
            elif master.startswith("sg13g2_tie"):
                for pin in outputs:
                    values[pins[pin][0]] = ones if "hi" in master else zeros
                    self.kind[pins[pin][0]] = "constant"
            else:
                inputs = [pins[pin][0] for pin in pins if pin not in outputs]
                waiting[name] = len(inputs)
        for port, direction in netlist.ports.items():
            if direction == "input":
                values[port] = leaf_values(f"port:{port}")
                self.kind[port] = "port"
        for net in netlist.loads:
            if net not in netlist.driver and net not in values:
                values[net] = zeros

        # Gates in topological order
        ready = [net for net in values]
        while ready:
            net = ready.pop()
            for name, pin, _ in netlist.loads.get(net, []):
                if name not in waiting:
                    continue
                waiting[name] -= 1
                if waiting[name] == 0:
                    del waiting[name]
                    master, pins = netlist.cells[name]
                    inputs = {pin_name: values.get(nets[0], zeros) for pin_name, nets in pins.items()
                              if not netlist.is_output(master, pin_name)}
                    for pin_name, nets in pins.items():
                        if not netlist.is_output(master, pin_name):
                            continue
                        expression = functions[(master, pin_name)]
                        values[nets[0]] = eval(expression, {}, dict(inputs)) if expression not in ("0", "1") \
                            else (ones if expression == "1" else zeros)
                        if any(pin_nets[0] in self.depends for pin_name, pin_nets in pins.items()
                               if not netlist.is_output(master, pin_name)):
                            self.depends.add(nets[0])
                        ready.append(nets[0])
        if waiting:
            raise PatchError(f"{len(waiting)} gates in a loop or behind an undriven net, first {next(iter(waiting))}")
        for net, value in values.items():
            self.digest[net] = hashlib.sha1(value.tobytes()).hexdigest()
        self.constants = {self.digest["1'b0"], self.digest["1'b1"]}

    def of(self, net):
        return self.digest[net]


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("sg13g2_tie") or PASS_THROUGH.match(master):
            continue
        sequential = REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("RM_IHPSG13")
        if not sequential:
            continue
        for pin, nets in pins.items():
            if netlist.is_output(master, pin):
                continue
            for position, net in enumerate(nets):
                found[(name, pin, len(nets) - 1 - position)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port, 0)] = port
    return found


# START DATABASE

class Start:
    """The start database as its Verilog netlist gives it."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.nets = set(netlist.driver)

    def output_net(self, name, pin, bit=0):
        if name not in self.netlist.cells:
            return None
        nets = self.netlist.cells[name][1].get(pin)
        if not nets:
            return None
        return nets[len(nets) - 1 - bit]

    def behind_buffer(self, net):
        """A net that feeds one buffer and nothing else is taken from the buffer's output."""
        loads = self.netlist.loads.get(net, [])
        if len(loads) == 1:
            name, pin, _ = loads[0]
            master, pins = self.netlist.cells[name]
            if PASS_THROUGH.match(master):
                return pins["X"][0]
        return net


# PATCH

def registers(netlist):
    return {name for name, (master, _) in netlist.cells.items() if REGISTER.match(master)}


def build_patch(old, new, start, functions, prefix):
    # RENAMED REGISTERS
    # Synthesis can name a register differently in the two netlists. An old-only
    # register pairs with a new-only one whose next state has the same signature
    # when every unpaired register reads alike.
    old_only = registers(old) - registers(new)
    new_only = registers(new) - registers(old)
    unmatched = old_only | new_only
    old_trial = Signatures(old, functions, unmatched)
    new_trial = Signatures(new, functions, unmatched)
    renames = {}
    for name in sorted(old_only):
        digest = old_trial.of(old.cells[name][1]["D"][0])
        partners = [other for other in sorted(new_only - set(renames))
                    if new_trial.of(new.cells[other][1]["D"][0]) == digest]
        if len(partners) != 1:
            raise PatchError(f"register {name} of the old netlist pairs with {len(partners)} new registers")
        renames[partners[0]] = name
    new.rename(renames)
    for new_name, old_name in sorted(renames.items()):
        print(f"PATCH register {new_name} is {old_name} in the start database")

    added_registers = sorted(registers(new) - registers(old))
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions, added=set(added_registers))
    old_points = endpoints(old)
    new_points = endpoints(new)

    removed = sorted(name for name in old.cells if name not in new.cells
                     and (REGISTER.match(old.cells[name][0]) or old.cells[name][0].startswith("RM_IHPSG13")))
    if removed:
        raise PatchError(f"registers or macros removed by the change: {removed[:5]}")
    other_added = sorted(name for name, (master, _) in new.cells.items()
                         if (CLOCK_GATE.match(master) or master.startswith("RM_IHPSG13")) and name not in old.cells)
    if other_added:
        raise PatchError(f"clock gates or macros added by the change: {other_added[:5]}")

    changed = []
    for key, net in sorted(new_points.items()):
        name, pin, bit = key
        if name in added_registers and pin in CLOCK_PINS | {"RESET_B"}:
            continue
        if key in old_points and old_signatures.of(old_points[key]) == new_signatures.of(net) \
                and net not in new_signatures.depends:
            continue
        changed.append((key, net))

    # START NETS BY SIGNATURE
    # Registers, macro outputs and ports of the start database are taken as they
    # are. In the cones of new registers, so is a gate net whose signature
    # matches one of the start database, or that keeps its RTL name in both
    # netlists. The cones of start registers whose next state changes are copied
    # whole down to registers, because random patterns matched nets there that
    # differ under rare conditions (an address and an opcode compare together),
    # and six registers' next states came out wrong in a trial. Constants are
    # never reused.
    reusable = {}
    for name, (master, pins) in old.cells.items():
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            for pin, nets in pins.items():
                if old.is_output(master, pin):
                    found = start.output_net(name, pin)
                    if found:
                        reusable.setdefault(old_signatures.of(nets[0]), found)
        elif master.startswith("RM_IHPSG13"):
            for pin, nets in pins.items():
                if not old.is_output(master, pin):
                    continue
                for position, net in enumerate(nets):
                    found = start.output_net(name, pin, len(nets) - 1 - position)
                    if found:
                        reusable.setdefault(old_signatures.of(net), start.behind_buffer(found))
    for port, direction in old.ports.items():
        if direction == "input" and port in start.netlist.ports:
            reusable.setdefault(old_signatures.of(port), start.behind_buffer(port))
    for net in old.driver:
        if net in start.nets:
            reusable.setdefault(old_signatures.of(net), net)
    named = {}
    for net in old.driver:
        if re.fullmatch(r"_\d+_", net) or net not in new.driver or old_signatures.of(net) != new_signatures.of(net):
            continue
        if net in start.nets:
            named[net] = net
            continue
        # The flow renames some nets; the gate that drives one keeps its name.
        name, pin, bit = old.driver[net]
        found = start.output_net(name, pin, bit)
        if found and found in start.nets:
            named[net] = found
    for constant in old_signatures.constants:
        reusable.pop(constant, None)

    cells, connections, cone = [], [], set()
    made = {}

    def resolve(net, reuse):
        # Nets of the new netlist are taken one by one, and no two are merged on
        # their signatures.
        if (net, reuse) in made:
            return made[(net, reuse)]
        signature = new_signatures.of(net)
        driver = new.driver.get(net)
        if driver is not None:
            name, pin, bit = driver
            master, pins = new.cells[name]
            cone.add(name)
            if PASS_THROUGH.match(master):
                made[(net, reuse)] = resolve(pins["A"][0], reuse)
                return made[(net, reuse)]
            if name in added_registers:
                made[(net, reuse)] = f"new:{name}/Q"
                return made[(net, reuse)]
        leaf = driver is None or REGISTER.match(new.cells[driver[0]][0]) or CLOCK_GATE.match(new.cells[driver[0]][0]) \
            or new.cells[driver[0]][0].startswith("RM_IHPSG13")
        if reuse and net in named and net not in new_signatures.depends:
            made[(net, reuse)] = f"db:{named[net]}"
            return made[(net, reuse)]
        if (reuse or leaf) and signature in reusable and net not in new_signatures.depends:
            made[(net, reuse)] = f"db:{reusable[signature]}"
            return made[(net, reuse)]
        if driver is None:
            raise PatchError(f"no source for {net} in the start database")
        if REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("RM_IHPSG13"):
            raise PatchError(f"{name}/{pin} is not in the start database")
        index = len(cells)
        cell = f"{prefix}_cell_{index}"
        output = f"{prefix}_net_{index}"
        cells.append((cell, master, pin, output))
        made[(net, reuse)] = f"new:{output}"
        for input_pin in sorted(pins):
            if not new.is_output(master, input_pin):
                connections.append((cell, input_pin, resolve(pins[input_pin][0], reuse)))
        return made[(net, reuse)]

    endpoint_lines = []
    for (name, pin, bit), net in changed:
        if name == "port":
            raise PatchError(f"output port {pin} changes, which this patch does not handle")
        if new.cells[name][0].startswith("RM_IHPSG13"):
            raise PatchError(f"macro input {name}/{pin}[{bit}] changes, which this patch does not handle")
        endpoint_lines.append((name, pin, resolve(net, name in added_registers)))

    # New registers take their clock and reset from registers on the same nets.
    register_lines = []
    for name in added_registers:
        master, pins = new.cells[name]
        references = []
        for other, (other_master, other_pins) in new.cells.items():
            if other in added_registers or not REGISTER.match(other_master) or other not in start.netlist.cells:
                continue
            if other_pins["CLK"] == pins["CLK"] and other_pins.get("RESET_B") == pins.get("RESET_B"):
                references.append(other)
        if not references:
            raise PatchError(f"no register shares the clock and reset of {name}")
        register_lines.append((name, master, sorted(references)))

    return {
        "changed": changed, "cells": cells, "connections": connections, "endpoints": endpoint_lines,
        "registers": register_lines, "cone": cone,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the start database")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("start", help="Verilog netlist of the start database")
    parser.add_argument("liberty", help="Liberty file of the standard cells")
    parser.add_argument("out", help="patch file for the ECO script")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    old, new, start = Netlist(args.old), Netlist(args.new), Start(Netlist(args.start))
    patch = build_patch(old, new, start, liberty_functions(args.liberty), args.prefix)

    with open(args.out, "w") as stream:
        for name, master, references in patch["registers"]:
            stream.write(f"register {name} {master} {' '.join(references)}\n")
        for cell, master, pin, output in patch["cells"]:
            stream.write(f"cell {cell} {master} {pin} {output}\n")
        for cell, pin, source in patch["connections"]:
            stream.write(f"connect {cell} {pin} {source}\n")
        for name, pin, source in patch["endpoints"]:
            stream.write(f"endpoint {name} {pin} {source}\n")

    gates = [name for name in patch["cone"] if not PASS_THROUGH.match(new.cells[name][0])]
    print(f"PATCH changed endpoints {len(patch['changed'])}")
    print(f"PATCH new registers {len(patch['registers'])}")
    print(f"PATCH cone cells {len(patch['cone'])} ({len(gates)} without buffers)")
    print(f"PATCH new cells {len(patch['cells'])}")
    for (name, pin, bit), _ in patch["changed"]:
        print(f"CHANGED {name}/{pin}")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"PATCH FAIL {error}")
        sys.exit(1)
