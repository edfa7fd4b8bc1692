# Structural netlist reader and ASAP7 simulation models for the scan and reset checks

import os
import re
import subprocess

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "empty.v")
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
REGISTER_FILE = "fakeregfile_128x64"

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# Tokens
TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: unexpected character {match.group()!r}")
        value = match.group(kind)
        result.append(("name" if kind == "escaped" else kind, value))
    return result


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        text = "32'd" + text
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = list(bin(int(digits))[2:])
    else:
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits += [digit.lower().replace("?", "z")] * width
            else:
                bits += list(format(int(digit, 16), f"0{width}b"))
    if size:
        size = int(size)
        bits = ([bits[0] if bits and bits[0] in "xz" else "0"] * size + bits)[-size:]
    return size, bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name -> input, output, inout
        self.ranges = {}           # declared name -> (msb, lsb)
        self.instances = {}        # instance name -> (cell, {pin: [bits]})
        self.assigns = []          # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.position = 0
        self.source = source

    def fail(self, message):
        context = " ".join(value for _, value in self.items[self.position:self.position + 8])
        raise NetlistError(f"{self.source}: {message} near '{context}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail("unexpected end of file")
        item = self.items[self.position]
        if expected is not None and item[1] != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return item[1]

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.take() != "module":
                self.fail("expected 'module'")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.fail("parameterized modules are not read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read")
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["0"] * len(left) + right)[-len(left):]
                module.assigns.append((left, right))
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail("unexpected statement")

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        declared = None
        if self.peek()[1] == "[":
            declared = self.range()
        while True:
            name = self.take()
            if declared:
                module.ranges[name] = declared
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if kind in ("supply0", "supply1"):
                module.assigns.append(([name], ["0" if kind == "supply0" else "1"]))
            if self.peek()[1] == "=":
                self.take("=")
                right = self.expression(module)
                module.assigns.append((module.bits(name), right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            if self.peek()[1] == "{":
                self.fail("replication is not read")
            return constant_bits(value)[1]
        if kind != "name":
            self.fail("expected a net")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        if self.peek()[1] == "[":
            self.fail("instance arrays are not read")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        module.instances[name] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
        with open(path) as file:
            text = file.read()
        for name, module in Parser(tokens(text), path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


def netlist_from_database(database, output):
    """Write the Verilog netlist of an OpenROAD database."""
    script = output + ".tcl"
    with open(script, "w") as file:
        file.write(f"read_db {{{database}}}\nwrite_verilog {{{output}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        raise NetlistError(f"openroad could not write a netlist of {database}:\n{result.stdout}{result.stderr}")
    return output


DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^(\s*)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}


def distinct_instance_names(path, output):
    """A copy of the netlist in which no instance bears the name of a net or port.

    OpenROAD names an inserted buffer and its net alike (broadcast_head_15853 at the top), which
    Verilog allows and Verilator does not. Such an instance gets the suffix _inst; the tracing
    reads the original netlist, so reports keep the original names. Returns the number renamed."""
    with open(path) as file:
        lines = file.read().split("\n")
    declared = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            declared.add(match.group(1))
    renamed = 0
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(2) in KEYWORDS or match.group(4) not in declared:
            continue
        # An escaped name ends at the white space that group 5 begins with, so the suffix
        # lands inside it either way.
        new_name = match.group(4) + "_inst"
        while new_name in declared:
            new_name += "_"
        lines[number] = match.group(1) + match.group(2) + match.group(3) + new_name + match.group(5) + line[match.end():]
        renamed += 1
    with open(output, "w") as file:
        file.write("\n".join(lines))
    return renamed


# Connectivity of one module
class Nets:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((name, pin, index))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # constants stay the root, so that a tied net is seen as tied
            if b in ("0", "1", "x", "z"):
                a, b = b, a
            self.parent[b] = a


# Simulation models
def model_directory():
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    for name in MODEL_FILES + (SEQUENTIAL_FILE,):
        if not os.path.isfile(os.path.join(directory, name)):
            raise NetlistError(f"ASAP7 cell model {name} is missing in {directory}")
    return directory


def flavour_copies(text):
    # The platform ships RVT models only. LVT and SLVT cells have the same functions, so
    # their models are the RVT ones renamed.
    copies = ["`timescale 1ns/1ps"]
    for flavour in FLAVOURS:
        copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    return "\n".join(copies)


def write_models(work, simulator):
    """Cell models for Icarus (the platform's, flip-flop outputs delayed) or Verilator (own sequential cells)."""
    directory = model_directory()
    files = []
    for name in MODEL_FILES:
        with open(os.path.join(directory, name)) as file:
            text = file.read()
        if simulator == "verilator":
            text = re.sub(r"primitive\b.*?\bendprimitive", "", text, flags=re.S)
        path = os.path.join(work, "cells_" + name)
        with open(path, "w") as file:
            file.write(f"// Generated by scripts/gate_netlist.py from {name} for L, R and SL\n")
            file.write(flavour_copies(text))
        files.append(path)
    path = os.path.join(work, "cells_sequential.v")
    with open(path, "w") as file:
        if simulator == "icarus":
            with open(os.path.join(directory, SEQUENTIAL_FILE)) as source:
                text = source.read()
            # Every stock model has zero delay, so a flop behind a deeper clock path could see
            # its neighbour's new output. 10 ps on each flop output keeps the capture order.
            text = re.sub(r"buf \((QN?), ", r"buf #(0.01) (\1, ", text)
            file.write(f"// Generated by scripts/gate_netlist.py from {SEQUENTIAL_FILE}, flop outputs delayed\n")
            file.write(flavour_copies(text))
        else:
            file.write("// Generated by scripts/gate_netlist.py: sequential cells for Verilator, which reads no UDP\n")
            file.write("`timescale 1ns/1ps\n")
            for flavour in FLAVOURS:
                for drive in (1, 2, 3):
                    file.write(f"module DFFHQNx{drive}_ASAP7_75t_{flavour} (output reg QN, input D, input CLK);\n"
                               "  always @(posedge CLK) QN <= ~D;\nendmodule\n")
                for drive in (1, 2, 3, 4):
                    file.write(f"module SDFHx{drive}_ASAP7_75t_{flavour} (output reg QN, input D, input SE, input SI, input CLK);\n"
                               "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
                for drive in ("1", "2", "3", "4", "5"):
                    file.write(f"module ICGx{drive}_ASAP7_75t_{flavour} (output GCLK, input ENA, input SE, input CLK);\n"
                               "  reg enable_latch;\n"
                               "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                               "  assign GCLK = CLK & enable_latch;\nendmodule\n")
    files.append(path)
    return files


def unmodelled_cells(modules, sources):
    """Cells of the netlists that neither the models nor the netlists define."""
    defined = set(modules)
    for path in sources:
        with open(path) as file:
            defined.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", file.read(), re.M))
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    return sorted(used - defined)


def register_file_stub(work, value):
    """The register file as a black box: its read data is driven with value ('x' or '0')."""
    path = os.path.join(work, f"{REGISTER_FILE}_stub.v")
    with open(path, "w") as file:
        file.write(f"// Generated by scripts/gate_netlist.py: {REGISTER_FILE} as a black box\n`timescale 1ns/1ps\n"
                   f"module {REGISTER_FILE} (rdata_out, raddr_in, rclk, ren_in, waddr_in, wclk, wdata_in, wen_in, wmask_in);\n"
                   "  output [63:0] rdata_out;\n  input [6:0] raddr_in;\n  input rclk;\n  input ren_in;\n"
                   "  input [6:0] waddr_in;\n  input wclk;\n  input [63:0] wdata_in;\n  input wen_in;\n"
                   "  input [63:0] wmask_in;\n"
                   f"  assign rdata_out = {{64{{1'b{value}}}}};\nendmodule\n")
    return path
