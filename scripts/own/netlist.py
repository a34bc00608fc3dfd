# Structural netlist reader

import glob
import os
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.width.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "number":
            value = int(value)
        yield kind, value


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def range(self):
        self.take("[")
        msb = self.take()
        self.take(":")
        lsb = self.take()
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value not in (",",):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                width = self.range() if self.peek()[1] == "[" else (None, None)
                while True:
                    name = self.take()
                    if value in ("input", "output", "inout"):
                        module.direction[name] = value
                    if width[0] is not None:
                        module.width[name] = width
                    if self.take() == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                module.instances.append(self.instance(module))
            else:
                raise NetlistError(f"{module.name}: unexpected {value!r} at token {self.position}")

    def instance(self, module):
        instance = Instance(self.take(), None)
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
        instance.name = self.take()
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        return instance

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()
            if self.peek()[1] == ":":
                self.take()
                low = self.take()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.port_bits(name) if name in module.width else [name]


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    if value[0] in "sS":
        base = value[1].lower()
        value = value[1:]
    digits = value[1:].replace("_", "")
    bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per is None:
        binary = bin(int(digits))[2:]
    else:
        binary = "".join(c * bits_per if c in "xXzZ?" else bin(int(c, 16))[2:].zfill(bits_per) for c in digits)
    binary = binary[-int(size):].rjust(int(size), "0")
    return ["1'b" + c.lower() for c in binary]


def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as stream:
            modules.update(Parser(stream.read()).modules())
    return modules


def read_pin_directions(lef_paths):
    directions = {}
    sizes = {}
    classes = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].lower()
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, sizes, classes


def platform_lefs():
    lef_dir = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(lef_dir, name) for name in ("fakeram7_64x256.lef", "fakeram7_256x32.lef")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or not lefs:
        raise NetlistError(f"missing cell views: {missing or lef_dir}")
    return lefs


class Design:
    """One module's connectivity by bit: for each net, its drivers and loads."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                if module.direction.get(port) == "input":
                    self.drivers.setdefault(bit, []).append(("port", port, bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", port, bit))
        for instance in module.instances:
            self.instances[instance.name] = instance
            child = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if child is not None:
                    names = child.port_bits(pin)
                    direction = child.direction.get(pin)
                else:
                    pins = directions.get(instance.master)
                    if pins is None:
                        raise NetlistError(f"no view of cell {instance.master} ({instance.name})")
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    direction = pins.get(pin) or pins.get(f"{pin}[0]")
                if direction is None:
                    raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                for name, bit in zip(names, bits):
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(bit, []).append((instance.name, name, bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, right))
            self.drivers.setdefault(left, []).append(("assign", right, left))


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def is_scan_flop(master):
    return base_cell(master).startswith("SDFH")


def is_pass_cell(master):
    return re.match(r"^(BUF|INV|HB|CKINV)", base_cell(master)) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", base_cell(master)) is not None


def trace_chains(design, modules, child_chains, scan_in="scan_in", scan_out="scan_out", depth_limit=100):
    """Chains from each scan input bit to a scan output bit.

    A link runs from a net to the next scan flop's SI pin, through buffers and inverters, or into a hardened
    block's scan input, whose own chain is then counted in. Returns a list of dicts: input, output, flops,
    inversions (count of inverting elements), links (flop names in order, blocks as 'instance:chain').
    """
    module = design.module
    chains = []
    for port in module.ports:
        if port != scan_in:
            continue
        for bit in module.port_bits(port):
            chains.append(follow(design, modules, child_chains, bit, scan_out, depth_limit))
    return chains


def next_hops(design, modules, net, scan_out, depth_limit):
    """Every scan element that a net reaches through buffers and inverters: (kind, instance, pin, inversions)."""
    found = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        net, inversions, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin, _ in design.loads.get(net, []):
            if owner == "port":
                if pin == scan_out:
                    found.append(("out", _, None, inversions))
                continue
            if owner == "assign":
                frontier.append((pin, inversions, depth))
                continue
            instance = design.instances[owner]
            if instance.master in modules:
                if pin.split("[")[0] == "scan_in":
                    found.append(("block", instance.name, pin, inversions))
                continue
            if is_scan_flop(instance.master) and pin == "SI":
                found.append(("flop", instance.name, pin, inversions))
            elif is_pass_cell(instance.master) and depth < depth_limit:
                extra = 1 if is_inverter(instance.master) else 0
                for output in output_nets(design, instance):
                    frontier.append((output, inversions + extra, depth + 1))
    return found


def output_nets(design, instance):
    nets = []
    for pin, bits in instance.pins.items():
        for bit in bits:
            if any(owner == instance.name for owner, _, _ in design.drivers.get(bit, [])):
                nets.append(bit)
    return nets


def follow(design, modules, child_chains, start, scan_out, depth_limit):
    chain = {"input": start, "output": None, "flops": 0, "inversions": 0, "links": [], "error": None}
    net = start
    visited = set()
    while True:
        hops = next_hops(design, modules, net, scan_out, depth_limit)
        if not hops:
            chain["error"] = f"broken after {chain['links'][-1] if chain['links'] else start}: net {net} reaches no scan element"
            return chain
        if len(hops) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in hops[:4])
            chain["error"] = f"branches at net {net} into {names}"
            return chain
        kind, name, pin, inversions = hops[0]
        chain["inversions"] += inversions
        if kind == "out":
            chain["output"] = name
            return chain
        if name in visited and kind == "flop":
            chain["error"] = f"loops at {name}"
            return chain
        visited.add(name)
        instance = design.instances[name]
        if kind == "flop":
            chain["flops"] += 1
            chain["inversions"] += 1
            chain["links"].append(name)
            outputs = instance.pins.get("QN") or instance.pins.get("Q")
            if not outputs:
                chain["error"] = f"{name} drives nothing"
                return chain
            if "Q" in instance.pins and "QN" not in instance.pins:
                chain["inversions"] -= 1
            net = outputs[0]
        else:
            inner = child_chains[instance.master].get(pin)
            if inner is None or inner["error"]:
                chain["error"] = f"{name}.{pin} starts no whole chain in {instance.master}"
                return chain
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            chain["links"].append(f"{name}:{pin}")
            out_pin = inner["output"]
            bits = instance.pins.get(out_pin.split("[")[0])
            if bits is None:
                chain["error"] = f"{name}.{out_pin} is not connected"
                return chain
            names = modules[instance.master].port_bits(out_pin.split("[")[0])
            net = bits[names.index(out_pin)]


def level_chains(modules, top, directions):
    """Chains of a level and of every hardened block that it holds, keyed by scan input bit."""
    module = modules[top]
    child_chains = {}
    for instance in module.instances:
        if instance.master in modules and instance.master not in child_chains:
            child_chains[instance.master] = level_chains(modules, instance.master, directions)
    design = Design(module, modules, directions)
    chains = trace_chains(design, modules, child_chains)
    return {chain["input"]: chain for chain in chains}


def count_scan_flops(modules, top):
    count = 0
    for instance in modules[top].instances:
        if instance.master in modules:
            count += count_scan_flops(modules, instance.master)
        elif is_scan_flop(instance.master):
            count += 1
    return count


def plain_flops(modules, top, prefix=""):
    """Flops and latches that have no scan input."""
    found = []
    for instance in modules[top].instances:
        if instance.master in modules:
            found += plain_flops(modules, instance.master, f"{prefix}{instance.name}/")
        elif re.match(r"^(DFF|DHL|DLL)", base_cell(instance.master)):
            found.append(prefix + instance.name)
    return found
