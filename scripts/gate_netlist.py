# Gate netlists for the scan and four-state simulations: reader, cell models, netlists from databases
import os
import re
import subprocess

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError("unreadable text at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind), match.start(), match.end()
    if position != len(text):
        raise ValueError("unreadable text at offset %d" % position)


def read_netlist(path):
    """Structural Verilog as OpenROAD writes it. Returns ({module: Module}, text).

    Every net bit is named as Verilog would reference it (scan_in[3],
    \\u_reset.slice_rst_n_n [3], _012_).
    """
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    modules = {}
    index = 0

    def peek():
        return stream[index][1] if index < len(stream) else None

    def take(expected=None):
        nonlocal index
        kind, value, start, end = stream[index]
        if expected is not None and value != expected:
            raise ValueError("%s: expected %r, found %r at offset %d" % (path, expected, value, start))
        index += 1
        return value

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_bits(module):
        value = take()
        if value == "{":
            bits = []
            while True:
                bits.extend(read_bits(module))
                if take() == "}":
                    return bits
        if re.match(r"\d+'", value):
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]
        if value.startswith("\\"):
            # Escaped names keep their closing space, so that a bit reads back as Verilog
            value += " "
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            take("]")
            return ["%s[%d]" % (value, high)]
        if value in module.widths:
            msb, lsb = module.widths[value]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
        return [value]

    while index < len(stream):
        take("module")
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                value = take()
                if value in DIRECTIONS:
                    continue
                if value == "[":
                    index -= 1
                    read_range()
                    continue
                if value not in (",", "logic", "wire", "reg"):
                    module.order.append(value)
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in DIRECTIONS or keyword in ("wire", "reg"):
                width = (None, None)
                if peek() in ("wire", "reg", "logic"):
                    take()
                if peek() == "[":
                    width = read_range()
                while True:
                    name = take()
                    if keyword in DIRECTIONS:
                        module.ports[name] = (keyword, width[0], width[1])
                    if width[0] is not None:
                        module.widths[name] = width
                    separator = take()
                    if separator == ";":
                        break
            elif keyword == "assign":
                left = read_bits(module)
                take("=")
                right = read_bits(module)
                take(";")
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(keyword, take())
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    start = stream[index][2]
                    bits = [] if peek() == ")" else read_bits(module)
                    end = stream[index][2]
                    take(")")
                    instance.pins[pin] = bits
                    instance.spans[pin] = (start, end)
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
    return modules, text


def cell_directions(models):
    """{cell: {pin: direction}} from the port declarations of model files."""
    directions = {}
    for path in models:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.DOTALL):
            pins = directions.setdefault(match.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b((?:\s*(?:wire|reg|logic)\b)?\s*(?:\[[^\]]*\])?)([^;)]*?)(?=\b(?:input|output|inout)\b|[;)])",
                                           match.group(2)):
                for name in re.split(r"\s*,\s*", declaration.group(3).strip()):
                    if name in DIRECTIONS or not re.match(r"^[A-Za-z_]\w*$", name):
                        break
                    pins[name] = declaration.group(1)
    return directions


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            prefix = "asap7sc7p5t_%s_%s_SS_nldm_" % (group, vt)
            matches = sorted(name for name in os.listdir(folder) if name.startswith(prefix))
            if not matches:
                raise FileNotFoundError("no Liberty file %s* in %s" % (prefix, folder))
            files.append(os.path.join(folder, matches[0]))
    return files


# The latch goes unknown on an unknown clock unless its input equals its state
ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule
"""


def write_cell_models(cells, platform, path, log):
    """Functional models of the used cells from the kit's Liberty, by yosys read_liberty.

    read_liberty leaves out the clock gates (a statetable), so their latch is
    written here. Physical-only cells (taps, fill) get empty modules.
    """
    script = "".join("read_liberty -ignore_miss_func %s; " % name for name in liberty_files(platform))
    everything = path + ".all"
    subprocess.run(["yosys", "-q", "-l", log, "-p", script + "opt_clean; write_verilog -noattr " + everything],
                   check=True, stdout=subprocess.DEVNULL)
    with open(everything) as handle:
        text = handle.read()
    os.remove(everything)
    bodies = {}
    for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.MULTILINE | re.DOTALL):
        bodies[match.group(1)] = match.group(0)

    missing = []
    with open(path, "w") as handle:
        handle.write("// Cell models generated by scripts/gate_netlist.py from the ASAP7 Liberty (SS)\n")
        for cell in sorted(cells):
            if cell.startswith("ICG"):
                handle.write(ICG_MODEL.format(name=cell))
            elif cell in bodies:
                handle.write(bodies[cell])
            elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                handle.write("\nmodule %s;\nendmodule\n" % cell)
            else:
                missing.append(cell)
    if missing:
        raise RuntimeError("no model for cells: " + " ".join(missing))


def write_netlist_from_odb(odb, path, log):
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write("read_db {%s}\nwrite_verilog {%s}\n" % (odb, path))
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                       check=True, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if not os.path.exists(path):
        raise RuntimeError("openroad wrote no netlist from %s (see %s)" % (odb, log))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def write_chain_model(module, chains, path, reset_state=False):
    """Stand-in for a hardened block: each chain a shift register of its traced
    length and polarity, data outputs unknown.

    With reset_state, the block registers its rst_n port, as the slice does,
    and its valid and ready outputs are unknown until that register has taken
    the reset, then low, and cfg_ready goes high after the second cycle out of
    reset, as the block's idle state after reset is specified.
    Without it they are unknown throughout.
    """
    lines = ["// Scan chains of %s as traced in its netlist, generated by scripts/gate_netlist.py" % module.name,
             "module %s (%s);" % (module.name, ", ".join(module.order))]
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        lines.append("  %s %s%s;" % (direction, "" if msb is None else "[%d:%d] " % (msb, lsb), port))
    for index, (length, polarity) in enumerate(chains):
        lines.append("  reg [%d:0] chain%d;" % (max(length, 1) - 1, index))
    lines.append("  always @(posedge clk)")
    lines.append("    if (scan_en === 1'b1) begin")
    for index, (length, polarity) in enumerate(chains):
        shifted = "scan_in[%d]" % index if length < 2 else "{chain%d[%d:0], scan_in[%d]}" % (index, length - 2, index)
        lines.append("      chain%d <= %s;" % (index, shifted))
    lines.append("    end else if (scan_en !== 1'b0) begin")
    for index, (length, polarity) in enumerate(chains):
        lines.append("      chain%d <= {%d{1'bx}};" % (index, max(length, 1)))
    lines.append("    end")
    for index, (length, polarity) in enumerate(chains):
        lines.append("  assign scan_out[%d] = chain%d[%d] ^ 1'b%d;" % (index, index, max(length, 1) - 1, polarity))
    if reset_state:
        lines += ["  reg reset_q;",
                  "  reg reset_taken;",
                  "  reg released;",
                  "  always @(posedge clk)",
                  "    reset_q <= rst_n;",
                  "  always @(posedge clk)",
                  "    if (reset_q === 1'b0) begin",
                  "      reset_taken <= 1'b1;",
                  "      released <= 1'b0;",
                  "    end else if (reset_q === 1'b1) begin",
                  "      released <= reset_taken;",
                  "    end else begin",
                  "      reset_taken <= 1'bx;",
                  "      released <= 1'bx;",
                  "    end"]
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        if direction == "output" and port != "scan_out":
            width = 1 if msb is None else abs(msb - lsb) + 1
            if reset_state and port == "cfg_ready":
                lines.append("  assign %s = reset_taken === 1'b1 ? released : 1'bx;" % port)
            elif reset_state and port.endswith(("_valid", "_ready")):
                lines.append("  assign %s = reset_taken === 1'b1 ? 1'b0 : 1'bx;" % port)
            else:
                lines.append("  assign %s = {%d{1'bx}};" % (port, width))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
