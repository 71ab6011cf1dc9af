import argparse
import json
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MACROS = ["fakeram_256x128", "fakeram7_64x28"]


def write_text(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(digit * step if digit in "xz" else format(int(digit, base), f"0{step}b") for digit in digits)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.tokens = list(tokens_of(path))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if kind != "wire":
                module.direction[name] = kind
            if self.peek() == "=":
                self.take()
                module.assigns.append((module.bits(name), self.expression(module)))
            if self.take() == ";":
                break

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(module, token)
                elif token in ("reg", "supply0", "supply1", "tri"):
                    self.skip_to(";")
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    module.assigns.append((left, self.expression(module)))
                    self.take(";")
                else:
                    self.instance(module, token)
            found[module.name] = module
        return found


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} does not exist")
    return Parser(path).modules()


def kit_outputs(flow_home):
    outputs = {}
    for name in KIT_FILES:
        with open(os.path.join(flow_home, KIT_MODELS, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            body = match.group(3)
            pins = set()
            for declaration in re.finditer(r"\boutput\s+([^;]*);", body):
                pins.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = pins
    return outputs


def base_cell(cell):
    return CELL_NAME.sub(lambda match: f"{match.group(1)}_ASAP7_75t_R", cell)


# CELL MODELS
# A zero-delay netlist races wherever a clock passes more buffers or clock gates than the data
# path, so every flop and latch output of the four-state models, and every SRAM read, gets 10 ps.
CLOCK_TO_OUTPUT = "#(0.01)"


def kit_text(flow_home, name):
    path = os.path.join(flow_home, KIT_MODELS, name)
    if not os.path.isfile(path):
        fail(f"kit model {path} does not exist")
    with open(path) as handle:
        text = handle.read()
    if "SEQ" in name:
        text, count = re.subn(r"\bbuf \((Q|QN), (int_fwire_IQN?)\);", rf"buf {CLOCK_TO_OUTPUT} (\1, \2);", text)
        if count == 0:
            fail(f"{name}: no flop output to delay")
    return text


# Verilator gets the cells without their timing checks, whose extra gates only slow its build.
# The delayed copies of the pins that the checks drove become aliases, and the flop and latch
# primitives become clocked processes, whose nonblocking updates keep the netlist free of races
# without delays.
def functional_text(text):
    text = re.sub(r"\n\s*// Additional timing wires.*?(?=\n\s*specify\b)", "", text, flags=re.S)
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^(\s*)wire (delayed_[A-Za-z0-9]+(?:,\s*delayed_[A-Za-z0-9]+)*);",
                  lambda match: match.group(0) + "".join(
                      f"\n{match.group(1)}assign {name.strip()} = {name.strip()[len('delayed_'):]};"
                      for name in match.group(2).split(",")),
                  text, flags=re.M)
    text = re.sub(r"^\s*altos_dff_err\b[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r"^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);",
                  r"\1reg gates_state;\n\1always @(posedge \3) gates_state <= \4;\n\1assign \2 = gates_state;",
                  text, flags=re.M)
    text = re.sub(r"^(\s*)altos_latch \((\w+), \w+, (\w+), (\w+)\);",
                  r"\1reg gates_state;\n\1always @* if (\3) gates_state = \4;\n\1assign \2 = gates_state;",
                  text, flags=re.M)
    return text.replace(f"buf {CLOCK_TO_OUTPUT} ", "buf ")


def write_cells(flow_home, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    plain = []
    for name in KIT_FILES:
        text = kit_text(flow_home, name)
        for threshold in THRESHOLDS:
            plain.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
    write_text(os.path.join(out_dir, "asap7_cells.v"), "\n".join(plain))
    write_text(os.path.join(out_dir, "asap7_cells_functional.v"), "\n".join(functional_text(text) for text in plain))

    # Switched-rail copies of the sequential cells take the rail's state-loss toggle on a port of
    # their own as their notifier, and every UDP that it feeds goes to X when the rail collapses.
    sequential = kit_text(flow_home, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    switched = []
    always_on = []
    for threshold in THRESHOLDS:
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", sequential)
        switched.append(re.sub(r"\bmodule\s+(\w+_ASAP7_75t_\w+)\s*\((.*?)\);(.*?)\breg notifier;",
                               r"module SW_\1 (\2, GATES_LOSS);\3input GATES_LOSS;\n\twire notifier = GATES_LOSS;",
                               text, flags=re.S))
        always_on.append(re.sub(r"\bmodule\s+(\w+_ASAP7_75t_\w+)\s*\((.*?)\);(.*?)\bendmodule",
                                add_state_check, text, flags=re.S))
    if switched[0].count("input GATES_LOSS;") != sequential.count("reg notifier;"):
        fail("a sequential model of the kit has no notifier to take the state loss")
    write_text(os.path.join(out_dir, "sw_cells.v"), "\n".join(switched))
    write_text(os.path.join(out_dir, "aon_cells.v"), "\n".join(always_on))


# Always-on copies judge their own state in the windows that GATES_PHASE gives: an element known in
# every cycle of the reference window (1) reports itself once if it turns unknown in the judged
# window (2) after it, and announces that it is judged when that window opens.
STATE_CHECK = """
	input GATES_CLOCK;
	input [1:0] GATES_PHASE;
	reg gates_stable = 1'b0;
	reg gates_reported = 1'b0;
	reg [1:0] gates_last = 2'd0;
	wire gates_known = (STATE !== 1'bx) && (STATE !== 1'bz);
	always @(negedge GATES_CLOCK) begin
		if (GATES_PHASE == 2'd1) begin
			gates_stable = (gates_last != 2'd1 || gates_stable) && gates_known;
			gates_reported = 1'b0;
		end
		if (GATES_PHASE == 2'd2 && gates_last == 2'd1 && gates_stable)
			$display("AON_JUDGED");
		if (GATES_PHASE == 2'd2 && gates_stable && !gates_known && !gates_reported) begin
			gates_reported = 1'b1;
			$display("AON_X %m at %0t ps", $time);
		end
		gates_last = GATES_PHASE;
	end
"""


def add_state_check(match):
    name, ports, body = match.groups()
    state = re.search(r"altos_(?:dff|latch)(?!_err)\w*\s*\((\w+)\s*,", body)
    if not state:
        fail(f"no state element in {name}")
    return (f"module AON_{name} ({ports}, GATES_CLOCK, GATES_PHASE);" + body +
            STATE_CHECK.replace("STATE", state.group(1)) + "endmodule")


def write_macros(model_dir, out_dir):
    for macro in MACROS:
        with open(os.path.join(model_dir, f"{macro}.sv")) as handle:
            text = handle.read()
        memory = re.search(r"logic\s*\[(\d+):0\]\s*mem\s*\[0:(\d+)\]", text)
        if not memory or "rd_out <= " not in text:
            fail(f"{macro}: its model has no memory array or read register")
        text = "`timescale 1ns/1ps\n" + text.replace("rd_out <= ", f"rd_out <= {CLOCK_TO_OUTPUT} ")
        write_text(os.path.join(out_dir, f"{macro}.sv"), text)

        # Switched-rail copy
        loss = (
            "  always @(GATES_LOSS) begin\n"
            f"    for (int word = 0; word <= {memory.group(2)}; word++)\n"
            "      mem[word] = 'x;\n"
            "    rd_out = 'x;\n"
            "  end\n\n"
        )
        text, count = re.subn(rf"\bmodule\s+{macro}\s*\(", f"module SW_{macro} (\n  input logic GATES_LOSS,", text)
        if count != 1:
            fail(f"{macro}: no module header in its model")
        text = text.replace("always_ff", "always")
        text = re.sub(r"\nendmodule", "\n" + loss + "endmodule", text)
        write_text(os.path.join(out_dir, f"SW_{macro}.sv"), text)


# The cells of one domain are renamed to their domain's models, which take the bench's controls on
# ports added to the module, so that no cell refers to the bench by a hierarchical name.
def write_domain_netlist(path, module, out_path, prefix, ports, pins, rename=None):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{module}\s*\(", text)
    if not header:
        fail(f"{path} holds no module {module}")
    declarations = "".join(f"\n  input {port};" for port in ports)
    names = ", ".join(port.split()[-1] for port in ports)
    end = text.index(");", header.end()) + 2
    text = (text[:header.start()] + f"module {rename or module} ({names}, " + text[header.end():end] +
            declarations + text[end:])

    cells = r"(?:DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_(?:R|L|SL)"
    if prefix == "SW_":
        cells += "|" + "|".join(MACROS)
    pattern = re.compile(rf"^(\s*)({cells})(\s+(?:\\\S+|\w+)\s*\()(.*?)(\)\s*;)", flags=re.M | re.S)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{prefix}{match.group(2)}{match.group(3)}"
                                             f"{match.group(4)}, {pins}{match.group(5)}", text)
    if count == 0:
        fail(f"{path} holds no flop")
    write_text(out_path, text)
    print(f"{count} state elements of {module} on {'VDD_SW' if prefix == 'SW_' else 'VDD_AON'}")


# SCAN CHAINS
class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.loads = {}
        self.slice_cache = {}
        self.test_mode_cache = {}

    def loads_of(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                directions = self.modules[cell].direction
                inputs = [pin for pin in pins if directions.get(pin) == "input"]
            else:
                outputs = self.outputs.get(base_cell(cell), set())
                inputs = [pin for pin in pins if pin not in outputs]
            for pin in inputs:
                for index, bit in enumerate(reversed(pins[pin])):
                    loads.setdefault(bit, []).append((cell, name, pin, index, pins))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads.setdefault(source, []).append(("assign", target, "", 0, None))
        self.loads[module.name] = loads
        return loads

    # Nets that carry test_mode: the port and the buffers behind it
    def test_mode_nets(self, module):
        if module.name in self.test_mode_cache:
            return self.test_mode_cache[module.name]
        loads = self.loads_of(module)
        nets = set()
        frontier = list(module.bits("test_mode")) if "test_mode" in module.direction else []
        while frontier:
            bit = frontier.pop()
            if bit in nets:
                continue
            nets.add(bit)
            for cell, name, pin, index, pins in loads.get(bit, []):
                if cell == "assign":
                    frontier.append(name)
                elif re.match(r"(BUF|HB)", base_cell(cell)) and pin == "A":
                    frontier += pins["Y"]
        self.test_mode_cache[module.name] = nets
        return nets

    # Ends of the chain reached from a net, through buffers, inverters, clamps and the AND with
    # test_mode in front of each scan output, which the shift holds open
    def next_stops(self, module, net):
        loads = self.loads_of(module)
        test_mode = self.test_mode_nets(module)
        stops = []
        frontier = [(net, 0)]
        seen = set()
        scan_outputs = set(module.bits("scan_out"))
        while frontier:
            bit, inverted = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in scan_outputs:
                stops.append(("port", bit, inverted))
            for cell, name, pin, index, pins in loads.get(bit, []):
                base = base_cell(cell)
                if cell == "assign":
                    frontier.append((name, inverted))
                elif cell in self.modules:
                    if pin == "scan_in":
                        stops.append(("block", (cell, name, index, pins), inverted))
                elif base.startswith("SDF") and pin == "SI":
                    stops.append(("flop", (name, pins), inverted))
                elif re.match(r"(BUF|HB)", base) and pin == "A":
                    frontier += [(output, inverted) for output in pins["Y"]]
                elif base.startswith("INV") and pin == "A":
                    frontier += [(output, 1 - inverted) for output in pins["Y"]]
                elif base.startswith("AND2") and "u_clamp" in name and pin == "A":
                    frontier += [(output, inverted) for output in pins["Y"]]
                elif base.startswith("AND2") and pin in ("A", "B") and \
                        set(pins["B" if pin == "A" else "A"]) <= test_mode:
                    frontier += [(output, inverted) for output in pins["Y"]]
        return stops

    def follow(self, module, net, chain):
        length = 0
        inverted = 0
        visited = set()
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {detail if kind == 'port' else detail[1]}" for kind, detail, _ in stops)
                return {"chain": chain, "length": length, "inverted": inverted,
                        "error": f"{len(stops)} ends after {length} flops from net {net} ({where})"}
            kind, detail, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                return {"chain": chain, "length": length, "inverted": inverted, "end": detail, "error": None}
            if kind == "flop":
                name, pins = detail
                if name in visited:
                    return {"chain": chain, "length": length, "inverted": inverted,
                            "error": f"loops at {name}"}
                visited.add(name)
                length += 1
                inverted ^= 1
                net = pins["QN"][0]
                continue
            cell, name, index, pins = detail
            inner = self.block_chain(cell, index)
            if inner["error"]:
                return {"chain": chain, "length": length, "inverted": inverted,
                        "error": f"inside {name}: {inner['error']}"}
            length += inner["length"]
            inverted ^= inner["inverted"]
            end = inner["end"]
            out_index = int(end.split("[")[1].rstrip("]")) if "[" in end else 0
            net = list(reversed(pins[end.split("[")[0]]))[out_index]

    def block_chain(self, cell, index):
        key = (cell, index)
        if key not in self.slice_cache:
            module = self.modules[cell]
            self.slice_cache[key] = self.follow(module, module.bits("scan_in")[::-1][index], index)
        return self.slice_cache[key]


def scan_flops(module):
    return [name for cell, name, pins in module.instances if base_cell(cell).startswith("SDF")]


def trace_chains(arguments):
    modules = read_netlist(arguments.top)
    modules.update(read_netlist(arguments.slice))
    if "rmc_top" not in modules or "rmc_slice" not in modules:
        fail("the netlists must define rmc_top and rmc_slice")
    tracer = Tracer(modules, kit_outputs(arguments.flow_home))
    top = modules["rmc_top"]
    chains = []
    for chain, net in enumerate(top.bits("scan_in")[::-1]):
        result = tracer.follow(top, net, chain)
        if not result["error"] and result["end"] != f"scan_out[{chain}]":
            result["error"] = f"ends at {result['end']}"
        chains.append(result)

    # Every scan flop must be on a chain.
    slice_flops = len(scan_flops(modules["rmc_slice"]))
    top_flops = len(scan_flops(top))
    slices = sum(1 for cell, name, pins in top.instances if cell == "rmc_slice")
    on_slice_chains = sum(tracer.block_chain("rmc_slice", index)["length"] for index in range(4))
    summary = {
        "slice_scan_flops": slice_flops,
        "slice_chain_flops": on_slice_chains,
        "top_scan_flops": top_flops,
        "top_chain_flops": sum(result["length"] for result in chains[slices * 4:]),
        "slices": slices,
    }
    with open(arguments.out, "w") as handle:
        json.dump({"chains": chains, "summary": summary}, handle, indent=1)
    print(f"chains traced: {len(chains)}, longest {max(result['length'] for result in chains)} flops")


def judge_scan(arguments):
    with open(arguments.expected) as handle:
        expected = json.load(handle)
    measured = {}
    enable = None
    if os.path.isfile(arguments.measured):
        with open(arguments.measured) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "CHAIN":
                    measured[int(fields[1])] = (int(fields[2]), fields[3])
                elif fields and fields[0] == "PWR_SW_EN":
                    enable = [int(field) for field in fields[1:4]]
    failures = 0
    print(f"{'chain':>5}  {'clock':5}  {'expected':>8}  {'measured':>8}  {'polarity':9}  result")
    for result in expected["chains"]:
        chain = result["chain"]
        clock = "hclk" if chain == 36 else "clk"
        want = "inverted" if result["inverted"] else "true"
        length, polarity = measured.get(chain, (-1, "none"))
        verdict = "pass"
        if result["error"]:
            verdict = f"FAIL netlist: {result['error']}"
        elif chain not in measured:
            verdict = "FAIL not simulated"
        elif length != result["length"] or polarity != want:
            verdict = f"FAIL expected {want}"
        failures += verdict != "pass"
        shown = str(length) if length >= 0 else "none"
        print(f"{chain:>5}  {clock:5}  {result['length']:>8}  {shown:>8}  {polarity:9}  {verdict}")
    summary = expected["summary"]
    print(f"scan flops: slice {summary['slice_scan_flops']} ({summary['slice_chain_flops']} on its chains), "
          f"top {summary['top_scan_flops']} ({summary['top_chain_flops']} on its chains)")
    if summary["slice_scan_flops"] != summary["slice_chain_flops"] or summary["top_scan_flops"] != summary["top_chain_flops"]:
        print("FAIL: scan flops outside every chain")
        failures += 1
    if summary["slice_scan_flops"] == 0 or summary["top_scan_flops"] == 0:
        print("FAIL: a netlist without scan flops")
        failures += 1

    # pwr_sw_en must read 1 in every shift cycle, since test_mode is 1 throughout.
    if enable is None:
        print("FAIL: pwr_sw_en not checked")
        failures += 1
    elif enable[0] == 0:
        print("FAIL: pwr_sw_en checked in no shift cycle")
        failures += 1
    elif enable[1] != 0:
        print(f"FAIL: pwr_sw_en not 1 in {enable[1]} of {enable[0]} shift cycles, first in cycle {enable[2]}")
        failures += 1
    else:
        print(f"pwr_sw_en 1 in all {enable[0]} shift cycles")
    return failures


def break_scan_enable(arguments):
    with open(arguments.slice) as handle:
        text = handle.read()
    modules = read_netlist(arguments.slice)
    flops = scan_flops(modules["rmc_slice"])
    if not flops:
        fail("no scan flop to break")
    victim = sorted(flops)[len(flops) // 2]
    pattern = re.compile(r"(\s" + re.escape(victim if not re.search(r"[^\w]", victim) else "\\" + victim) +
                         r"\s*\((?:(?!;).)*?\.SE\()([^)]*)\)", flags=re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        fail(f"could not tie the scan enable of {victim}")
    write_text(arguments.out, text)
    print(f"scan enable of {victim} tied low")


# PORT REPORT
def bit_ranges(bits):
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{high}:{low}" for low, high in runs)


def judge_ports(arguments):
    first_unknown = {}
    checked = set()
    notes = []
    judged = []
    done = False
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PORT_X":
                port = fields[1].split("[")[0]
                first_unknown.setdefault(port, [])
                first_unknown[port].append((fields[1], int(fields[2]), fields[3]))
            elif fields[0] == "PORT_CHECKED":
                checked.add(fields[1])
            elif fields[0] == "AON_JUDGED":
                if judged:
                    judged[-1] += 1
            elif line.startswith(arguments.done):
                done = True
                notes.append(line.rstrip())
            elif fields[0] in ("NOTE", "FAIL", "AON_X") or "error" in line.lower():
                notes.append(line.rstrip())
                if line.startswith("NOTE VDD_SW collapsed"):
                    judged.append(0)
    failures = 0
    print(f"{'port':18}  result")
    for port in arguments.ports.split(","):
        if port not in checked:
            verdict = "FAIL never checked"
        elif port in first_unknown and "[" in first_unknown[port][0][0]:
            by_cycle = {}
            for name, cycle, value in first_unknown[port]:
                by_cycle.setdefault(cycle, []).append(int(name.split("[")[1].rstrip("]")))
            verdict = "FAIL unknown " + ", ".join(f"[{bit_ranges(bits)}] from cycle {cycle}"
                                                  for cycle, bits in sorted(by_cycle.items()))
        elif port in first_unknown:
            name, cycle, value = first_unknown[port][0]
            verdict = f"FAIL {value} at cycle {cycle}"
        else:
            verdict = "pass"
        failures += verdict != "pass"
        print(f"{port:18}  {verdict}")
    for window, count in enumerate(judged):
        verdict = "pass" if count >= 1000 else "FAIL too few"
        failures += verdict != "pass"
        print(f"always-on window {window + 1}: {count} state elements judged, {verdict}")
    if len(judged) < arguments.windows:
        print(f"FAIL {len(judged)} rail-off windows, {arguments.windows} expected")
        failures += 1
    if not done:
        print(f"FAIL the bench did not reach '{arguments.done}'")
        failures += 1
    for line in notes:
        if not line.startswith(("NOTE", arguments.done)):
            failures += 1
        print(line)
    return failures


def main():
    parser = argparse.ArgumentParser(prog="gates.py")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cells")
    command.add_argument("--out", required=True)
    command.add_argument("--models", required=True)

    command = commands.add_parser("domains")
    command.add_argument("--slice", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("chains")
    command.add_argument("--top", required=True)
    command.add_argument("--slice", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("judge-scan")
    command.add_argument("--expected", required=True)
    command.add_argument("--measured", required=True)

    command = commands.add_parser("break-scan-enable")
    command.add_argument("--slice", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("judge-ports")
    command.add_argument("--log", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--done", required=True)
    command.add_argument("--windows", type=int, default=0)

    arguments = parser.parse_args()
    if arguments.command == "cells":
        write_cells(arguments.flow_home, arguments.out)
        write_macros(arguments.models, arguments.out)
    elif arguments.command == "domains":
        write_domain_netlist(arguments.slice, "rmc_slice", os.path.join(arguments.out, "rmc_slice_core.v"), "SW_",
                             ["gates_state_loss"], ".GATES_LOSS(gates_state_loss)", rename="rmc_slice_core")
        write_domain_netlist(arguments.top, "rmc_top", os.path.join(arguments.out, "rmc_top_aon.v"), "AON_",
                             ["gates_aon_clock", "[1:0] gates_aon_phase"],
                             ".GATES_CLOCK(gates_aon_clock), .GATES_PHASE(gates_aon_phase)")
    elif arguments.command == "chains":
        trace_chains(arguments)
    elif arguments.command == "judge-scan":
        sys.exit(1 if judge_scan(arguments) else 0)
    elif arguments.command == "break-scan-enable":
        break_scan_enable(arguments)
    elif arguments.command == "judge-ports":
        sys.exit(1 if judge_ports(arguments) else 0)


if __name__ == "__main__":
    main()
