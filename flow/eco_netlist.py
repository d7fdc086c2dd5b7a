import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


# NETLISTS
def read_pins(lefs):
    """Pin directions of every cell and macro, from the LEF files."""
    directions = {}
    master = pin = None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}                     # name: (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                    # net: (cell, pin) or ("port", name)
        self.loads = defaultdict(list)      # net: [(cell, pin)]
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("module", "endmodule", "wire"):
                continue
            if word == "assign":
                sys.exit(f"{path}: assign statements are not expected: {statement}")
            match = DECLARATION.match(statement + ";")
            if match:
                ports = self.inputs if match.group(1) == "input" else self.outputs
                name = clean(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
                continue
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"{path}: cannot read '{statement[:80]}'")
            name = clean(match.group(2))
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    # A bus, most significant bit first
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[name] = (match.group(1), pins)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for cell, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"{path}: no LEF gives the pins of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))


def is_boundary(master):
    """Cells whose outputs start a cone: flops, clock gates, latches and macros."""
    return bool(re.match(r"(DFF|SDF|ICG|DLL|DHL|fakeram|fakeregfile)", master))


def function_of(master):
    """The cell's function, without its drive strength and threshold voltage."""
    match = re.match(r"^(.*?)x(p?\d+)(p\d+)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)
