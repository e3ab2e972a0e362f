#!/usr/bin/env python3
"""usage: eco_taps.py NETLIST LIBERTY_DIR TAPS OUT_TCL

Random simulation only proposes a net for each tap. The equivalence check of
the changed netlist is what proves it.
"""
import gzip
import glob
import os
import random
import re
import sys

VECTORS = 2048
MASK = (1 << VECTORS) - 1


def read_liberty(directory):
    functions = {}
    sequential = set()
    paths = []
    for pattern in ("*_TT_nldm_*.lib.gz", "*_TT_nldm_*.lib"):
        paths += glob.glob(os.path.join(directory, pattern))
    for path in sorted(paths):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r'\s*"?([\w]+)"?\s*\)', block).group(1)
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", block):
                sequential.add(cell)
                continue
            pins = {}
            for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
                found = re.search(r'function\s*:\s*"([^"]*)"', body)
                if found and re.search(r"direction\s*:\s*output", body):
                    pins[pin] = found.group(1)
            if pins:
                functions[cell] = {pin: compile_function(expression) for pin, expression in pins.items()}
    return functions, sequential


def compile_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, eval("lambda " + ",".join(names) + ": " + text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text[text.index("module "):]
    inputs = []
    for line in re.findall(r"^\s*input\s+([^;]*);", module, re.M):
        inputs += expand_declaration(line)
    instances = []
    body = re.sub(r"^\s*(input|output|inout|wire)\s[^;]*;", "", module, flags=re.M)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        instances.append((master, name.lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", module, re.M)
    return inputs, instances, [(left.strip(), right.strip()) for left, right in assigns]


def expand_declaration(line):
    found = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", line)
    names = [name.strip() for name in (found.group(3) if found else line).split(",")]
    if not found:
        return names
    high, low = int(found.group(1)), int(found.group(2))
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


# what a tap function reads, for one vector
class Values:
    def __init__(self, values, registers, vector):
        self.values = values
        self.registers = registers
        self.vector = vector

    def net(self, name):
        return (self.values[name] >> self.vector) & 1

    def reg(self, name):
        if name not in self.registers:
            raise KeyError(f"no register {name}")
        net, inverted = self.registers[name]
        return self.net(net) ^ inverted

    def bits(self, name, width):
        return sum(self.reg(f"{name}[{bit}]") << bit for bit in range(width))


def main():
    netlist, liberty, taps_file, out_tcl = sys.argv[1:5]
    functions, sequential = read_liberty(liberty)
    inputs, instances, assigns = read_netlist(netlist)
    scope = {}
    exec(open(taps_file).read(), scope)
    taps = scope["TAPS"]

    generator = random.Random(1)
    values = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    registers = {}
    for name in inputs:
        values[name] = generator.getrandbits(VECTORS)
    for master, name, pins in instances:
        if master in functions:
            for pin in functions[master]:
                if pin in pins:
                    drivers[pins[pin]] = (master, pin, pins)
            continue
        if master.startswith("TIEHI"):
            values[pins.get("H", "")] = MASK
            continue
        if master.startswith("TIELO"):
            values[pins.get("L", "")] = 0
            continue
        # registers, latches, clock gates and macros drive random values
        for pin, net in pins.items():
            if pin in ("Q", "QN", "GCLK") or master.startswith("fake"):
                if net not in values:
                    values[net] = generator.getrandbits(VECTORS)
        register = name.split("$")[0]
        if master in sequential and ("QN" in pins or "Q" in pins) and not master.startswith(("DLL", "DHL")):
            registers[register] = (pins["QN"], 1) if "QN" in pins else (pins["Q"], 0)
    for left, right in assigns:
        drivers[left] = ("assign", right, None)

    # Uniform values almost never meet a comparator's edge, so the buses that
    # the taps read take values near a common base in each vector.
    buses = {}

    class Recorder(Values):
        def net(self, name):
            return (self.values.get(name, 0) >> self.vector) & 1

        def bits(self, name, width):
            buses[name] = width
            return super().bits(name, width)

    for tap, function in taps:
        function(Recorder(values, registers, 0))
    for name, width in sorted(buses.items()):
        top = (1 << width) - 1
        words = []
        for vector in range(VECTORS):
            base = random.Random(vector).getrandbits(width)
            choice = generator.randrange(8)
            if choice < 5:
                words.append((base + choice - 2) & top)
            else:
                words.append([0, 1, top][choice - 5])
        for bit in range(width):
            net, inverted = registers[f"{name}[{bit}]"]
            signature = sum(((word >> bit) & 1) << vector for vector, word in enumerate(words))
            values[net] = signature ^ (MASK if inverted else 0)

    levels = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                raise SystemExit(f"eco_taps: FAIL, net {current} has no driver")
            master, pin, pins = drivers[current]
            if master == "assign":
                sources = [pin]
            else:
                names, _ = functions[master][pin]
                sources = [pins[input_pin] for input_pin in names]
            missing = [source for source in sources if source not in values]
            if missing:
                stack.extend(missing)
                continue
            if master == "assign":
                values[current] = values[pin]
                levels[current] = levels.get(pin, 0)
            else:
                names, function = functions[master][pin]
                values[current] = function(*[values[source] for source in sources]) & MASK
                levels[current] = 1 + max([levels.get(source, 0) for source in sources], default=0)
            stack.pop()

    for net in list(drivers):
        evaluate(net)

    result = {}
    for tap, function in taps:
        signature = 0
        for vector in range(VECTORS):
            signature |= (function(Values(values, registers, vector)) & 1) << vector
        candidates = []
        for net, value in values.items():
            if net in ("1'b0", "1'b1") or net not in drivers:
                continue
            if value == signature:
                candidates.append((levels.get(net, 0), net, 1))
            elif value == signature ^ MASK:
                candidates.append((levels.get(net, 0), net, 0))
        if signature in (0, MASK):
            raise SystemExit(f"eco_taps: FAIL, tap {tap} is constant on the random vectors")
        if not candidates:
            raise SystemExit(f"eco_taps: FAIL, no net carries tap {tap}")
        candidates.sort()
        for level, net, polarity in candidates[:6]:
            print(f"eco_taps: {tap} {net} {'true' if polarity else 'inverted'} level {level}")
        result[tap] = candidates[0]
    with open(out_tcl, "w") as handle:
        handle.write(f"# written by scripts/eco_taps.py from {netlist}\n")
        for tap, candidate in result.items():
            handle.write(f"set eco_tap({tap}) {{{{{candidate[1]}}} {'true' if candidate[2] else 'inverted'}}}\n")


if __name__ == "__main__":
    main()
