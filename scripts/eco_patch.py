#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patch.py : functional patch of a routed netlist from new RTL
# ---------------------------------------------------------------------------

import argparse
import hashlib
import math
import pathlib
import re
import sys

WIDTH      = 8192
MASK       = (1 << WIDTH) - 1
MIN_COUNT  = 24
# A net of the layout stands for a net of the new netlist when their
# signatures agree and both depend on the same few sources. With at most
# SUPPORT_MAX sources the random words hit every input combination many
# times, so equal words mean equal functions; wider cones are copied.
SUPPORT_MAX = 8
MAX_FANOUT = 7
SITE_X     = 0.48
ROW_HEIGHT = 3.78

TIE_CELLS  = {"0": "sg13g2_tielo", "1": "sg13g2_tiehi"}
TIE_PINS   = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
MUX_CELL   = "sg13g2_mux2_1"
INV_CELL   = "sg13g2_inv_1"
SCAN_FLOP  = "sg13g2_sdfrbpq_1"
FILL_CELLS = re.compile(r"^sg13g2_fill_\d+$")

# New cells keep a free site on each side and at most CROWD_MAX of them share
# CROWD_BIN um of a row, so that their pins stay reachable among the
# release's wires.
PAD        = 1
CROWD_BIN  = 20.0
CROWD_MAX  = 2
LEAF_REACH = 60.0
RESET_BUFFER = "sg13g2_buf_1"


def fail(message):
    sys.exit(f"eco_patch: {message}")


# =============================================================================
# Liberty
# =============================================================================

class Cell:
    def __init__(self, name):
        self.name      = name
        self.pins      = {}
        self.functions = {}
        self.kind      = "comb"
        self.width     = None


def read_liberty(path, cells):
    text = pathlib.Path(path).read_text()
    cell = None
    group = None
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
        if match:
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match:
                group = match.group(2)
                cell.pins.setdefault(group, "input")
            elif re.match(r"ff\s*\(|ff_bank\s*\(", stripped):
                cell.kind = "flop"
            elif re.match(r"latch\s*\(", stripped):
                cell.kind = "latch"
            elif "clock_gating_integrated_cell" in stripped:
                cell.kind = "gate"
            elif group is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match:
                    cell.pins[group] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell.functions[group] = match.group(1)
        depth += line.count("{") - line.count("}")
        if cell is not None and depth <= cell_depth:
            cell = None
            group = None
    return cells


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s*\(", ")&(", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1&", text)
    if text.strip() in ("0", "1"):
        return None
    return compile(text, expression, "eval")


# =============================================================================
# Verilog netlists
# =============================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def db_name(token):
    """Name of a net or cell as the layout database gives it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
    return ["<1>" if (number >> bit) & 1 else "<0>" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, directions):
        self.insts   = {}
        self.ports   = {}
        self.vectors = {}
        self.assigns = []
        self.parse(pathlib.Path(path).read_text(), directions)

    def parse(self, text, directions):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        start = tokens.index("module")
        position = tokens.index(";", start) + 1
        while tokens[position] != "endmodule":
            end = position
            depth = 0
            while tokens[end] != ";" or depth:
                depth += tokens[end] in "({" and 1 or 0
                depth -= tokens[end] in ")}" and 1 or 0
                end += 1
            self.statement(tokens[position:end], directions)
            position = end + 1

    def bits(self, tokens):
        """Bit nets of an expression, most significant first."""
        if tokens[0] == "{":
            result = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                    continue
                depth += token in "{[" and 1 or 0
                depth -= token in "}]" and 1 or 0
                part.append(token)
            if part:
                result += self.bits(part)
            return result
        if "'" in tokens[0]:
            return constant_bits(tokens[0])
        name = db_name(tokens[0])
        if len(tokens) == 1:
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        fail(f"unparsed expression {' '.join(tokens)}")

    def statement(self, tokens, directions):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            vector = None
            if rest and rest[0] == "[":
                vector = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = db_name(token)
                if vector:
                    self.vectors[name] = vector
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            split = tokens.index("=")
            left = self.bits(tokens[1:split])
            right = self.bits(tokens[split + 1:])
            self.assigns += list(zip(left, right))
            return
        cell, name = tokens[0], db_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            end = position + 3
            while tokens[end] != ")" or depth:
                depth += tokens[end] == "(" and 1 or 0
                depth -= tokens[end] == ")" and 1 or 0
                end += 1
            expression = tokens[position + 3:end]
            if expression:
                nets = self.bits(expression)
                if len(nets) == 1 and (cell, pin) not in directions.get("buses", set()):
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            position = end + 1
        self.insts[name] = (cell, pins)


# =============================================================================
# Signatures
# =============================================================================

def random_word(key):
    """Stimulus of a source: uniform in the first half, then sparse and dense
    quarters, so that wide decodes are hit too."""
    seed = hashlib.sha256(key.encode()).digest()
    counter = 0

    def uniform(bits):
        nonlocal counter
        value = 0
        for _ in range(bits // 256):
            block = hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
            value = (value << 256) | int.from_bytes(block, "little")
            counter += 1
        return value

    half = WIDTH // 2
    quarter = WIDTH // 4
    sparse = uniform(quarter) & uniform(quarter) & uniform(quarter)
    dense = uniform(quarter) | uniform(quarter) | uniform(quarter)
    return (uniform(half) << half) | (sparse << quarter) | dense


def flop_key(name, aliases):
    plain = name.replace("\\", "")
    plain = aliases.get(plain, plain)
    return plain.split("$")[0]


def pin_base(pin):
    return pin.split("[")[0]


class Graph:
    """Nets, drivers and loads of one netlist, with a signature for each net."""

    def __init__(self, netlist, cells, blocks, aliases, held):
        self.netlist = netlist
        self.cells   = cells
        self.blocks  = blocks
        self.aliases = aliases
        self.driver  = {}
        self.loads   = {}
        self.flops   = {}
        for net_out, net_in in netlist.assigns:
            self.driver[net_out] = ("assign", net_in)
            self.loads.setdefault(net_in, []).append(("assign", net_out))
        for name, (cell_name, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if self.direction(cell_name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell_name in cells and cells[cell_name].kind in ("flop", "latch"):
                self.flops[flop_key(name, aliases)] = name
        self.held = held
        self.signature = {}
        self.supports = {}

    def direction(self, cell_name, pin):
        if cell_name in self.blocks:
            return self.blocks[cell_name].get(pin_base(pin), "input")
        cell = self.cells.get(cell_name)
        if cell is None:
            fail(f"no view of cell {cell_name}")
        return cell.pins.get(pin_base(pin), "input")

    def kind(self, name):
        cell_name = self.netlist.insts[name][0]
        if cell_name in self.blocks:
            return "block"
        return self.cells[cell_name].kind

    def source_key(self, name, pin):
        kind = self.kind(name)
        if kind in ("flop", "latch"):
            return f"{flop_key(name, self.aliases)}/Q"
        return f"{name.replace(chr(92), '')}/{pin}"

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            result, missing = self.evaluate(top)
            if missing:
                stack += missing
                continue
            self.signature[top] = result
            stack.pop()
        return self.signature[net]

    def evaluate(self, net):
        if net == "<0>":
            return 0, []
        if net == "<1>":
            return MASK, []
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            base = pin_base(net)
            if base in self.held:
                return (MASK if self.held[base] else 0), []
            return random_word(f"port/{net}"), []
        source = self.driver.get(net)
        if source is None:
            return 0, []
        if source[0] == "assign":
            other = source[1]
            if other in self.signature:
                return self.signature[other], []
            return None, [other]
        name, pin = source
        cell_name, pins = self.netlist.insts[name]
        kind = self.kind(name)
        if kind in ("block", "macro", "flop", "latch", "gate") or cell_name not in self.cells:
            word = random_word(self.source_key(name, pin))
            if pin == "Q_N":
                word = ~word & MASK
            return word, []
        function = self.cells[cell_name].functions.get(pin)
        if function is None:
            return random_word(self.source_key(name, pin)), []
        if function.strip() in ("0", "1"):
            return (MASK if function.strip() == "1" else 0), []
        inputs = {}
        missing = []
        for input_pin in re.findall(r"[A-Za-z_]\w*", function):
            input_net = pins.get(input_pin, "<0>")
            if input_net in self.signature:
                inputs[input_pin] = self.signature[input_net]
            elif input_net in ("<0>", "<1>"):
                inputs[input_pin] = MASK if input_net == "<1>" else 0
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        return eval(compiled(function), {}, inputs) & MASK, []

    def support(self, net):
        """The sources that a net depends on, or None when they are more than
        SUPPORT_MAX."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.supports:
                stack.pop()
                continue
            inputs = []
            leaf = None
            if top in ("<0>", "<1>"):
                leaf = frozenset()
            elif top in self.netlist.ports and self.netlist.ports[top] == "input":
                leaf = frozenset() if pin_base(top) in self.held else frozenset([f"port/{top}"])
            else:
                source = self.driver.get(top)
                if source is None:
                    leaf = frozenset()
                elif source[0] == "assign":
                    inputs = [source[1]]
                else:
                    name, pin = source
                    cell_name, pins = self.netlist.insts[name]
                    kind = self.kind(name)
                    function = self.cells[cell_name].functions.get(pin) if cell_name in self.cells else None
                    if kind in ("block", "macro", "flop", "latch", "gate") or function is None:
                        leaf = frozenset([self.source_key(name, pin)])
                    else:
                        inputs = [pins.get(input_pin, "<0>") for input_pin in re.findall(r"[A-Za-z_]\w*", function)]
            if leaf is not None:
                self.supports[top] = leaf
                stack.pop()
                continue
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack += missing
                continue
            result = frozenset()
            for input_net in inputs:
                part = self.supports[input_net]
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > SUPPORT_MAX:
                    result = None
                    break
            self.supports[top] = result
            stack.pop()
        return self.supports[net]

    def constant(self, net):
        """True when a net is constant by its structure: a constant, a held
        port, or a tie cell, through assignments. A net that is constant only
        in its signature may be a rare function, which is copied instead."""
        for _ in range(64):
            if net in ("<0>", "<1>"):
                return True
            if self.netlist.ports.get(net) == "input":
                return pin_base(net) in self.held
            source = self.driver.get(net)
            if source is None:
                return False
            if source[0] != "assign":
                cell_name = self.netlist.insts[source[0]][0]
                cell = self.cells.get(cell_name)
                function = cell.functions.get(source[1]) if cell is not None else None
                return function is not None and function.strip() in ("0", "1")
            net = source[1]
        return False

    def clock_gate(self, name):
        """The clock gate that clocks a flop, through buffers and inverters."""
        net = self.netlist.insts[name][1].get("CLK")
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "assign":
                net = source[1]
                continue
            cell_name, pins = self.netlist.insts[source[0]]
            cell = self.cells.get(cell_name)
            if cell is None:
                return None
            if cell.kind == "gate":
                return source[0]
            inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
            if cell.kind != "comb" or len(inputs) != 1:
                return None
            net = pins.get(inputs[0])
        fail(f"clock of {name} not traced")

    def next_state(self, name):
        """Data and enable nets of a flop, the enable None when ungated."""
        pins = self.netlist.insts[name][1]
        gate = self.clock_gate(name)
        enable = None
        if gate is not None:
            enable = self.netlist.insts[gate][1].get("GATE")
        return pins.get("D"), enable

    def next_value(self, name):
        data, enable = self.next_state(name)
        word = self.value(data) if data else 0
        if enable is None:
            return word
        q_word = random_word(f"{flop_key(name, self.aliases)}/Q")
        gate = self.value(enable)
        return (gate & word) | (~gate & q_word & MASK)


COMPILED = {}


def compiled(function):
    if function not in COMPILED:
        COMPILED[function] = compile_function(function)
    return COMPILED[function]


def degenerate(word):
    count = bin(word).count("1")
    return count < MIN_COUNT or count > WIDTH - MIN_COUNT


# =============================================================================
# Layout: places, sizes, rows and the scan chains
# =============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(match.group(1)) / units, int(match.group(2)) / units, match.group(3),
                     int(match.group(4)), int(match.group(5)) / units))
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if placed:
            places[match.group(1)] = (match.group(2), int(placed.group(2)) / units,
                                      int(placed.group(3)) / units, placed.group(4))
    return rows, places


# =============================================================================
# Patch
# =============================================================================

class Patch:
    def __init__(self, new, layout, places, sizes, prefix):
        self.new      = new
        self.layout   = layout
        self.places   = places
        self.sizes    = sizes
        self.prefix   = prefix
        self.cells    = []
        self.made     = {}
        self.count    = 0
        self.index    = {}
        self.uses     = {}
        inputs = [net for net, direction in layout.netlist.ports.items() if direction == "input"]
        for port in inputs:
            if port in layout.netlist.vectors:
                inputs += layout.netlist.bits([port])
        for net in list(layout.driver) + inputs:
            word = layout.signature.get(net)
            if word is None or degenerate(word):
                continue
            self.index.setdefault(word, []).append(net)
        self.new_flops = {}
        self.delta = None
        self.delta_made = {}
        self.delta_words = {}

    def net_name(self):
        self.count += 1
        return f"{self.prefix}_net_{self.count}"

    def add_cell(self, master, pins, name=None, anchor=None):
        name = name or f"{self.prefix}_cell_{len(self.cells) + 1}"
        self.cells.append({"name": name, "master": master, "pins": pins, "anchor": anchor})
        return name

    def existing(self, word):
        nets = [net for net in self.index.get(word, []) if self.usable(net)]
        return nets

    def usable(self, net):
        source = self.layout.driver.get(net)
        if source is None:
            return self.layout.netlist.ports.get(pin_base(net)) == "input"
        if source[0] == "assign":
            return False
        cell_name = self.layout.netlist.insts[source[0]][0]
        if cell_name in self.layout.blocks:
            return True
        kind = self.layout.cells[cell_name].kind
        return kind != "gate"

    def build(self, net):
        """A layout net, existing or new, with the function of a net of the new netlist."""
        if net in self.made:
            return self.made[net]
        word = self.new.value(net)
        result = None
        source = self.new.driver.get(net)
        if source is not None and source[0] != "assign":
            name, pin = source
            if self.new.kind(name) in ("flop", "latch"):
                key = flop_key(name, self.new.aliases)
                if key in self.new_flops:
                    result = ("new", self.new_flops[key]["q"])
                    if pin == "Q_N":
                        result = self.invert(result)
        if result is None and self.new.netlist.ports.get(pin_base(net)) == "input" \
                and self.layout.netlist.ports.get(pin_base(net)) == "input":
            result = ("existing", [net])
        if result is None and word in (0, MASK) and self.new.constant(net):
            tie = TIE_CELLS["1" if word == MASK else "0"]
            output = self.net_name()
            self.add_cell(tie, {TIE_PINS[tie]: ("new", output)})
            result = ("new", output)
        support = self.new.support(net)
        if result is None and not degenerate(word) and support is not None:
            nets = [other for other in self.existing(word) if self.layout.support(other) == support]
            if nets:
                result = ("existing", nets)
            else:
                nets = [other for other in self.existing(~word & MASK) if self.layout.support(other) == support]
                if nets:
                    result = self.invert(("existing", nets))
        if result is None:
            if source is None:
                fail(f"net {net} of the new netlist has no driver and no match")
            if source[0] == "assign":
                result = self.build(source[1])
            else:
                name, pin = source
                cell_name, pins = self.new.netlist.insts[name]
                kind = self.new.kind(name)
                if kind != "comb":
                    fail(f"{net} comes from {kind} {name}, which the layout lacks")
                output = self.net_name()
                connections = {pin: ("new", output)}
                for input_pin, input_net in pins.items():
                    if self.new.direction(cell_name, input_pin) == "input":
                        connections[input_pin] = self.build(input_net)
                self.add_cell(cell_name, connections)
                result = ("new", output)
        self.made[net] = result
        return result

    def build_delta(self, net):
        """A layout net for a net of the hand-mapped delta netlist."""
        if net in self.delta_made:
            return self.delta_made[net]
        if net.startswith("old_d:"):
            key = net[len("old_d:"):].replace("\\", "")
            layout_name = self.layout.flops[key]
            result = ("existing", [self.layout.netlist.insts[layout_name][1]["D"]])
        elif net in self.delta.driver and self.delta.driver[net][0] != "assign":
            name, pin = self.delta.driver[net]
            cell_name, pins = self.delta.netlist.insts[name]
            output = self.net_name()
            connections = {pin: ("new", output)}
            for input_pin, input_net in pins.items():
                if self.delta.direction(cell_name, input_pin) == "input":
                    connections[input_pin] = self.build_delta(input_net)
            self.add_cell(cell_name, connections)
            result = ("new", output)
        else:
            result = self.build(net)
        self.delta_made[net] = result
        return result

    def delta_value(self, net):
        """Signature of a delta net, from the new netlist and the layout's old data nets."""
        if net in self.delta_words:
            return self.delta_words[net]
        if net.startswith("old_d:"):
            key = net[len("old_d:"):].replace("\\", "")
            word = self.layout.value(self.layout.netlist.insts[self.layout.flops[key]][1]["D"])
        elif net in self.delta.driver:
            name, pin = self.delta.driver[net]
            cell_name, pins = self.delta.netlist.insts[name]
            function = self.delta.cells[cell_name].functions[pin]
            inputs = {input_pin: self.delta_value(pins[input_pin])
                      for input_pin in re.findall(r"[A-Za-z_]\w*", function)}
            word = eval(compiled(function), {}, inputs) & MASK
        else:
            word = self.new.value(net)
        self.delta_words[net] = word
        return word

    def invert(self, driven):
        output = self.net_name()
        self.add_cell(INV_CELL, {"A": driven, "Y": ("new", output)})
        return ("new", output)

    def next_state(self, name, q_net):
        """A net with the new netlist's next state of a flop, its clock ungated."""
        data, enable = self.new.next_state(name)
        data_net = self.build(data)
        if enable is None or self.new.value(enable) == MASK:
            return data_net
        output = self.net_name()
        self.add_cell(MUX_CELL, {"A0": q_net, "A1": data_net, "S": self.build(enable),
                                 "X": ("new", output)})
        return ("new", output)


# =============================================================================
# Places
# =============================================================================

class Floor:
    """Rows and the fill cells that the new cells may take."""

    def __init__(self, rows, places, sizes):
        self.rows   = sorted(rows, key=lambda row: row[1])
        self.places = places
        self.free   = {}
        self.owner  = {}
        for name, (master, x, y, _) in places.items():
            if not FILL_CELLS.match(master):
                continue
            row = self.row_at(y)
            if row is None:
                continue
            first = round((x - row[0]) / row[4])
            for site in range(first, first + round(sizes[master][0] / row[4])):
                self.free.setdefault(row[1], set()).add(site)
                self.owner[(row[1], site)] = name
        self.removed = set()
        self.crowd = {}

    def row_at(self, y):
        for row in self.rows:
            if abs(row[1] - y) < 1e-3:
                return row
        return None

    def place(self, width, x, y, reach=400):
        """Nearest run of free sites for a cell, as (x, y, orient, fill cells taken)."""
        best = None
        rows = sorted(self.rows, key=lambda row: abs(row[1] - y))[:reach]
        for row in rows:
            free = self.free.get(row[1], set())
            sites = math.ceil(width / row[4] - 1e-6)
            target = round((x - row[0]) / row[4])
            for offset in range(0, row[3]):
                if best is not None and offset * row[4] + abs(row[1] - y) >= best[0]:
                    break
                for start in (target - offset, target + offset):
                    if start < 0 or start + sites > row[3]:
                        continue
                    if all(site in free for site in range(start - PAD, start + sites + PAD)) \
                            and self.crowd.get((row[1], int(start * row[4] // CROWD_BIN)), 0) < CROWD_MAX:
                        cost = abs(start - target) * row[4] + abs(row[1] - y)
                        if best is None or cost < best[0]:
                            best = (cost, row, start, sites)
                        break
        if best is None:
            fail(f"no free sites for a cell of {width} um near ({x:.1f}, {y:.1f})")
        _, row, start, sites = best
        key = (row[1], int(start * row[4] // CROWD_BIN))
        self.crowd[key] = self.crowd.get(key, 0) + 1
        taken = set()
        for site in range(start, start + sites):
            self.free[row[1]].discard(site)
            taken.add(self.owner[(row[1], site)])
        self.removed |= taken
        return row[0] + start * row[4], row[1], row[2], taken

    def orphans(self):
        """Sites of removed fill cells that no new cell covers."""
        count = 0
        for (y, site), name in self.owner.items():
            if name in self.removed and site in self.free.get(y, set()):
                count += 1
        return count


def driver_place(layout, places, net):
    source = layout.driver.get(net)
    if source is None or source[0] == "assign":
        return None
    place = places.get(source[0])
    return None if place is None else (place[1], place[2])



def median(points):
    """Coordinate-wise median, which stays inside a cluster of points where
    the mean of two clusters can fall on a partition between them."""
    points = [point for point in points if point is not None]
    if not points:
        return None
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def distance(first, second):
    if first is None or second is None:
        return 0.0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# =============================================================================
# Scan chains
# =============================================================================

def read_chains(path):
    header = []
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#"):
            header.append(line)
            continue
        chain, position, kind, instance, clock = line.split("\t")
        rows.append([int(chain), position, kind, instance, clock])
    return header, rows


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "RTL"))
    parser.add_argument("--alias", nargs=2, action="append", default=[], metavar=("LAYOUT", "NEW"))
    parser.add_argument("--unchained", action="append", default=[])
    parser.add_argument("--delta")
    parser.add_argument("--changed")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock-root", default="clk")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for cell in cells.values():
        if cell.name.startswith("RM_"):
            cell.kind = "macro"
    blocks = {}
    for module, rtl in arguments.block:
        ports = {}
        for match in re.finditer(r"\b(input|output|inout)\s+logic\s*(\[[^\]]*\]\s*)*(\w+)",
                                 pathlib.Path(rtl).read_text()):
            ports[match.group(3)] = match.group(1)
        blocks[module] = ports
    aliases = dict(arguments.alias)
    held = {"scan_en": 0, "test_mode": 0}

    new = Graph(Netlist(arguments.new, {}), cells, blocks, {}, held)
    layout = Graph(Netlist(arguments.layout, {}), cells, blocks, aliases, held)
    for net in list(layout.driver):
        layout.value(net)
    for port, direction in layout.netlist.ports.items():
        if direction == "input":
            for bit in (layout.netlist.bits([port]) if port in layout.netlist.vectors else [port]):
                layout.value(bit)
    rows, places = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    # Registers compared by their next state, with clock gates as enables
    new_flops = sorted(key for key in new.flops if key not in layout.flops)
    new_sources = {f"{key}/Q" for key in new_flops}
    reaches = {}

    def reaches_new(net):
        stack = [net]
        order = []
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or top in reaches:
                continue
            seen.add(top)
            order.append(top)
            source = new.driver.get(top)
            if source is None:
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            name, pin = source
            if new.kind(name) != "comb":
                continue
            cell_name, pins = new.netlist.insts[name]
            stack += [input_net for input_pin, input_net in pins.items()
                      if new.direction(cell_name, input_pin) == "input"]
        for top in reversed(order):
            source = new.driver.get(top)
            if source is None:
                reaches[top] = False
            elif source[0] == "assign":
                reaches[top] = reaches.get(source[1], False)
            elif new.kind(source[0]) != "comb":
                reaches[top] = new.source_key(*source) in new_sources
            else:
                cell_name, pins = new.netlist.insts[source[0]]
                reaches[top] = any(reaches.get(input_net, False) for input_pin, input_net in pins.items()
                                   if new.direction(cell_name, input_pin) == "input")
        return reaches[net]

    # Registers that a formal comparison of the two netlists found changed,
    # which catches a change that only rare input values show
    proved_changed = set()
    if arguments.changed:
        for line in pathlib.Path(arguments.changed).read_text().split():
            key = flop_key(line.rsplit(":", 1)[0], {})
            if key not in new.flops or key not in layout.flops:
                fail(f"changed point {line} is not a register of both netlists")
            proved_changed.add(key)

    changed_flops = []
    signature_changed = set()
    gated = set()
    gate_changes = {}
    for key, name in sorted(new.flops.items()):
        if key not in layout.flops:
            continue
        layout_name = layout.flops[key]
        data, enable = new.next_state(name)
        touched = new.next_value(name) != layout.next_value(layout_name)
        touched = touched or reaches_new(data) or (enable is not None and reaches_new(enable))
        if touched:
            signature_changed.add(key)
        touched = touched or key in proved_changed
        if touched:
            layout_enable = layout.next_state(layout_name)[1]
            if layout_enable is not None:
                if enable is None:
                    fail(f"{key} loses its clock gate")
                gated.add(key)
                if new.value(enable) != layout.value(layout_enable) or reaches_new(enable):
                    gate_changes.setdefault(layout.clock_gate(layout_name), set()).add(key)
            changed_flops.append(key)

    # A changed enable moves to the layout's clock gate when every register
    # that the gate clocks has that enable in the new netlist.
    members = {}
    for key, name in layout.flops.items():
        gate = layout.clock_gate(name)
        if gate is not None:
            members.setdefault(gate, []).append(key)
    gate_rewires = []
    for gate, keys in sorted(gate_changes.items()):
        enables = set()
        for key in members[gate]:
            if key not in new.flops:
                fail(f"{key} of changed clock gate {gate} is not in the new netlist")
            enable = new.next_state(new.flops[key])[1]
            if enable is None:
                fail(f"{key} of changed clock gate {gate} is ungated in the new netlist")
            enables.add((new.value(enable), enable))
        words = {word for word, _ in enables}
        if len(words) != 1:
            fail(f"registers of clock gate {gate} get different enables")
        gate_rewires.append((gate, sorted(enables)[0][1], members[gate]))
        for key in members[gate]:
            if key not in changed_flops:
                changed_flops.append(key)
                gated.add(key)

    # Unused spare flops and the lock-up latches of the scan chains exist only
    # in the layout.
    dropped = sorted(key for key in set(layout.flops) - set(new.flops)
                     if not re.match(r"(spare_g\d+_|scan_lockup_)", key))
    if dropped:
        fail(f"registers of the layout missing from the new netlist: {dropped[:10]}")

    changed_pins = []
    for name, (cell_name, pins) in new.netlist.insts.items():
        if new.kind(name) not in ("block", "macro"):
            continue
        for pin, net in pins.items():
            if new.direction(cell_name, pin) != "input":
                continue
            layout_pins = layout.netlist.insts.get(name, (None, {}))[1]
            if pin not in layout_pins:
                fail(f"{name}/{pin} is not in the layout")
            if new.value(net) != layout.value(layout_pins[pin]) or reaches_new(net):
                changed_pins.append((name, pin))
    for port, direction in new.netlist.ports.items():
        if direction != "output" or port == "scan_out":
            continue
        bits = new.netlist.bits([port]) if port in new.netlist.vectors else [port]
        for bit in bits:
            if new.value(bit) != layout.value(bit) or reaches_new(bit):
                fail(f"output {bit} changes, which this script does not rewire")

    # =========================================================================
    # Logic
    # =========================================================================

    patch = Patch(new, layout, places, sizes, arguments.prefix)
    for key in new_flops:
        patch.new_flops[key] = {"name": new.flops[key], "q": patch.net_name()}

    rewires = []
    for key in new_flops:
        entry = patch.new_flops[key]
        new_pins = new.netlist.insts[entry["name"]][1]
        pins = {"Q": ("new", entry["q"]),
                "D": patch.next_state(entry["name"], ("new", entry["q"])),
                "RESET_B": patch.build(new_pins["RESET_B"]) if "RESET_B" in new_pins else ("const", "1")}
        entry["cell"] = patch.add_cell(SCAN_FLOP, pins, name=entry["name"])
    # Registers whose new data a hand-mapped netlist gives in terms of the
    # old data, each checked against the new netlist before it is used
    delta_outputs = {}
    if arguments.delta:
        patch.delta = Graph(Netlist(arguments.delta, {}), cells, {}, {}, held)
        for net in patch.delta.driver:
            if net.startswith("new_d:"):
                delta_outputs[net[len("new_d:"):].replace("\\", "")] = net
        for key, net in delta_outputs.items():
            if key not in gated or key not in changed_flops:
                fail(f"delta register {key} is not a changed register behind an unchanged clock gate")
            if patch.delta_value(net) != new.value(new.next_state(new.flops[key])[0]):
                fail(f"the delta netlist does not give the new data of {key}")

    for key in changed_flops:
        layout_name = layout.flops[key]
        q_net = layout.netlist.insts[layout_name][1].get("Q")
        if key in delta_outputs:
            driven = patch.build_delta(delta_outputs[key])
        elif key in gated:
            # The layout's clock gate already has the new enable: only the data changes.
            driven = patch.build(new.next_state(new.flops[key])[0])
        else:
            driven = patch.next_state(new.flops[key], ("existing", [q_net]))
        rewires.append((layout_name, "D", driven))
    for name, pin in changed_pins:
        rewires.append((name, pin, patch.build(new.netlist.insts[name][1][pin])))
    for gate, enable, keys in gate_rewires:
        rewires.append((gate, "GATE", patch.build(enable)))

    # =========================================================================
    # Places and the choice among equal nets
    # =========================================================================

    cells_by_name = {cell["name"]: cell for cell in patch.cells}
    loads_of_new = {}
    for cell in patch.cells:
        for pin, driven in cell["pins"].items():
            if driven[0] == "new" and cells[cell["master"]].pins.get(pin_base(pin)) == "input":
                loads_of_new.setdefault(driven[1], []).append(("cell", cell["name"]))
    for name, pin, driven in rewires:
        if driven[0] == "new":
            loads_of_new.setdefault(driven[1], []).append(("fixed", name))
    driver_of_new = {}
    for cell in patch.cells:
        for pin, driven in cell["pins"].items():
            if driven[0] == "new" and cells[cell["master"]].pins.get(pin_base(pin)) == "output":
                driver_of_new[driven[1]] = cell["name"]

    # Each new cell goes to the median of the pins that it connects to. Pins
    # on the clock, reset and scan trees pull nowhere, since their nets span
    # the die.
    tree_pins = {"CLK", "RESET_B", "SCE", "SCD"}

    position = {}
    for _ in range(30):
        for cell in patch.cells:
            points = []
            for pin, driven in cell["pins"].items():
                direction = cells[cell["master"]].pins.get(pin_base(pin))
                if pin in tree_pins:
                    continue
                if driven[0] == "existing":
                    points.append(driver_place(layout, places, driven[1][0]))
                elif driven[0] == "new" and direction == "output":
                    for kind, name in loads_of_new.get(driven[1], []):
                        points.append(position.get(name) if kind == "cell" else
                                      (places[name][1], places[name][2]) if name in places else None)
                elif driven[0] == "new":
                    points.append(position.get(driver_of_new.get(driven[1])))
            point = median(points)
            if point is not None:
                position[cell["name"]] = point

    fanout = {net: len(loads) for net, loads in layout.loads.items()}

    def choose(nets, point):
        def cost(net):
            load = fanout.get(net, 0)
            return distance(driver_place(layout, places, net), point) + (1000.0 if load >= MAX_FANOUT else 0.0)
        best = min(nets, key=cost)
        fanout[best] = fanout.get(best, 0) + 1
        return best

    for cell in patch.cells:
        for pin, driven in cell["pins"].items():
            if driven[0] == "existing":
                cell["pins"][pin] = ("net", choose(driven[1], position.get(cell["name"])))
    for index, (name, pin, driven) in enumerate(rewires):
        if driven[0] == "existing":
            point = (places[name][1], places[name][2]) if name in places else None
            rewires[index] = (name, pin, ("net", choose(driven[1], point)))

    # =========================================================================
    # Placement of the new cells on fill sites
    # =========================================================================

    floor = Floor(rows, places, sizes)
    located = {}
    for cell in sorted(patch.cells, key=lambda cell: cell["name"]):
        point = position.get(cell["name"])
        if point is None:
            fail(f"no place for {cell['name']}")
        located[cell["name"]] = floor.place(sizes[cell["master"]][0], point[0], point[1])

    # Clock, scan enable and chain of each new flop at its place, from the
    # nearest ungated registers of the clock root whose nets have room.
    header, chain_rows = read_chains(arguments.chains)
    chained = {}
    for index, row in enumerate(chain_rows):
        if row[2] == "flop":
            chained[row[3].replace("\\", "")] = index
    anchors = []
    for key, name in layout.flops.items():
        plain = name.replace("\\", "")
        index = chained.get(plain)
        if index is None or index == 0 or name not in places:
            continue
        row, before = chain_rows[index], chain_rows[index - 1]
        if row[4] != arguments.clock_root or before[4] != arguments.clock_root or before[0] != row[0]:
            continue
        if before[2] != "flop" or layout.next_state(name)[1] is not None:
            continue
        anchors.append(name)

    # Leaves of the clock tree by the place of their buffer. A new flop takes
    # the nearest one within LEAF_REACH that has fewer than eight sinks, so
    # that its wire stays short and the leaf keeps to the kit's fanout limit.
    # Where none has room, a copy of the nearest leaf buffer, fed from the
    # same branch, becomes a new leaf for the new flops around it.
    leaves = {}
    for name in anchors:
        net = layout.netlist.insts[name][1]["CLK"]
        place = driver_place(layout, places, net)
        if place is not None:
            leaves[net] = place
    clock_copies = []

    def nearest_leaf(point):
        roomy_leaves = [net for net in leaves
                        if fanout.get(net, 0) < 8 and distance(leaves[net], point) <= LEAF_REACH]
        if not roomy_leaves:
            models = [net for net in leaves if net in layout.driver
                      and fanout.get(layout.netlist.insts[layout.driver[net][0]][1].get("A"), 0) < 8]
            if not models:
                fail("no leaf of the clock tree has a branch with room for a copy")
            model = min(models, key=lambda net: distance(leaves[net], point))
            driver = layout.driver[model][0]
            if driver is None or driver == "assign":
                fail(f"leaf {model} has no driver to copy")
            master, pins = layout.netlist.insts[driver]
            inputs = [pin for pin in pins if layout.direction(master, pin) == "input"]
            outputs = [pin for pin in pins if layout.direction(master, pin) == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                fail(f"leaf buffer {driver} is not a buffer")
            output = patch.net_name()
            name = patch.add_cell(master, {inputs[0]: ("net", pins[inputs[0]]), outputs[0]: ("new", output)},
                                  name=f"{arguments.prefix}_clock_{len(clock_copies)}")
            cells_by_name[name] = patch.cells[-1]
            located[name] = floor.place(sizes[master][0], point[0], point[1])
            position[name] = point
            fanout[pins[inputs[0]]] = fanout.get(pins[inputs[0]], 0) + 1
            clock_copies.append(name)
            leaves[output] = located[name][:2]
            roomy_leaves = [output]
        net = min(roomy_leaves, key=lambda net: distance(leaves[net], point))
        fanout[net] = fanout.get(net, 0) + 1
        return net

    # The new flops take their reset through a buffer of their own on a
    # branch of the reset tree, which keeps the removal check at the fast
    # corner met and leaves the repairs a net that they may change.
    reset_branches = {}

    def reset_branch(net, point):
        branch = reset_branches.get(net)
        if branch is None or branch["loads"] >= 8:
            output = patch.net_name()
            name = patch.add_cell(RESET_BUFFER, {"A": ("net", net), "X": ("new", output)},
                                  name=f"{arguments.prefix}_reset_{len(reset_copies)}")
            cells_by_name[name] = patch.cells[-1]
            located[name] = floor.place(sizes[RESET_BUFFER][0], point[0], point[1])
            position[name] = point
            reset_copies.append(name)
            branch = {"net": output, "loads": 0}
            reset_branches[net] = branch
        else:
            fanout[net] -= 1
        branch["loads"] += 1
        return branch["net"]

    reset_copies = []
    inserts = {}
    flops_to_chain = [(entry["cell"], True) for entry in patch.new_flops.values()]
    flops_to_chain += [(name, False) for name in arguments.unchained]
    for cell_name, is_new in flops_to_chain:
        point = located[cell_name][:2] if is_new else (places[cell_name][1], places[cell_name][2])
        anchor = min(anchors, key=lambda name: distance((places[name][1], places[name][2]), point))
        inserts.setdefault(anchor, []).append((cell_name, is_new))
        near = sorted(anchors, key=lambda name: distance((places[name][1], places[name][2]), point))[:300]

        def roomy(pin, limit=8):
            """The nearest such pin's net of a register near by that has room for one more load."""
            for name in near:
                net = layout.netlist.insts[name][1][pin]
                if fanout.get(net, 0) < limit:
                    fanout[net] = fanout.get(net, 0) + 1
                    return net
            fail(f"no {pin} net with room near {cell_name}")

        if is_new:
            leaf = nearest_leaf(point)
            cells_by_name[cell_name]["pins"]["CLK"] = ("new" if leaf.startswith(arguments.prefix) else "net", leaf)
            cells_by_name[cell_name]["pins"]["SCE"] = ("net", roomy("SCE"))
            reset = cells_by_name[cell_name]["pins"].get("RESET_B")
            if reset is not None and reset[0] == "net":
                fanout[reset[1]] -= 1
                word = layout.value(reset[1])
                same = [name for name in near if layout.value(layout.netlist.insts[name][1]["RESET_B"]) == word]
                if same:
                    near = same
                    cells_by_name[cell_name]["pins"]["RESET_B"] = ("new", reset_branch(roomy("RESET_B"), point))
        else:
            rewires.append((cell_name, "SCE", ("net", roomy("SCE"))))

    chain_lines = list(header)
    for index, row in enumerate(chain_rows):
        anchor = next((name for name in inserts if name.replace("\\", "") == row[3].replace("\\", "")), None)
        if anchor is not None:
            for cell_name, _ in inserts[anchor]:
                chain_rows_new = [row[0], "-", "flop", cell_name, arguments.clock_root]
                chain_lines.append(chain_rows_new)
        chain_lines.append(row)
    counters = {}
    text = []
    for line in chain_lines:
        if isinstance(line, str):
            text.append(line)
            continue
        chain = line[0]
        if line[1] != "-" or line[2] == "flop":
            if line[1] not in ("-",) or line[2] == "flop":
                pass
        text.append(line)
    position_lines = []
    count = {}
    for line in text:
        if isinstance(line, str):
            position_lines.append(line)
            continue
        chain, old_position, kind, instance, clock = line
        if old_position == "-" and kind == "latch":
            position_lines.append(f"{chain}\t-\t{kind}\t{instance}\t{clock}")
            continue
        if old_position.isdigit() or old_position == "-":
            number = count.get(chain, 0)
            if kind in ("flop", "latch") and (old_position.isdigit() or old_position == "-"):
                position_lines.append(f"{chain}\t{number}\t{kind}\t{instance}\t{clock}")
                count[chain] = number + 1
                continue
        position_lines.append(f"{chain}\t{old_position}\t{kind}\t{instance}\t{clock}")
    (out / "scan_chains.tsv").write_text("\n".join(position_lines) + "\n")

    for anchor, members in inserts.items():
        scan_in = layout.netlist.insts[anchor][1]["SCD"]
        for cell_name, is_new in members:
            if is_new:
                cells_by_name[cell_name]["pins"]["SCD"] = ("net", scan_in) if not scan_in.startswith("eco") \
                    else ("new", scan_in)
                scan_in = cells_by_name[cell_name]["pins"]["Q"][1]
            else:
                rewires.append((cell_name, "SCD", ("net", scan_in) if not scan_in.startswith(arguments.prefix)
                                else ("new", scan_in)))
                scan_in = layout.netlist.insts[cell_name][1]["Q"]
        rewires.append((anchor, "SCD", ("new", scan_in) if scan_in.startswith(arguments.prefix)
                        else ("net", scan_in)))

    # =========================================================================
    # Dead logic
    # =========================================================================

    old_nets = {}
    for name, pin, driven in rewires:
        pins = layout.netlist.insts[name][1]
        if pin in pins:
            old_nets.setdefault(pins[pin], []).append((name, pin))
    loads = {net: list(items) for net, items in layout.loads.items()}
    for net, items in old_nets.items():
        loads[net] = [item for item in loads.get(net, []) if item not in items]
    kept = set()
    for cell in patch.cells:
        for driven in cell["pins"].values():
            if driven[0] == "net":
                kept.add(driven[1])
    for _, _, driven in rewires:
        if driven[0] == "net":
            kept.add(driven[1])
    removed = []
    dead_nets = []
    queue = list(old_nets)
    while queue:
        net = queue.pop()
        if net in kept or net in dead_nets:
            continue
        living = [item for item in loads.get(net, []) if item[0] == "assign" or
                  layout.netlist.insts[item[0]][0] != "sg13g2_antennanp"]
        if living or net in layout.netlist.ports or pin_base(net) in layout.netlist.ports:
            continue
        source = layout.driver.get(net)
        if source is None or source[0] == "assign":
            continue
        name = source[0]
        if layout.kind(name) != "comb" or name.startswith("spare_"):
            continue
        cell_name, pins = layout.netlist.insts[name]
        outputs = [output for pin, output in pins.items() if layout.direction(cell_name, pin) == "output"]
        if any(output != net and output not in dead_nets for output in outputs):
            continue
        dead_nets.append(net)
        removed.append(name)
        removed += [item[0] for item in loads.get(net, []) if item[0] != "assign"]
        for pin, input_net in pins.items():
            if layout.direction(cell_name, pin) == "input" and input_net not in ("<0>", "<1>"):
                loads[input_net] = [item for item in loads.get(input_net, []) if item[0] != name]
                queue.append(input_net)

    # =========================================================================
    # Tcl
    # =========================================================================

    tcl = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]",
           "proc eco_net {name} {",
           "  set net [$::eco_block findNet $name]",
           "  if {$net eq \"NULL\"} { error \"eco_patch: no net $name\" }",
           "  return $net",
           "}",
           "proc eco_inst {name} {",
           "  set inst [$::eco_block findInst $name]",
           "  if {$inst eq \"NULL\"} { error \"eco_patch: no cell $name\" }",
           "  return $inst",
           "}",
           "# Spare cells and their tie nets are held, and are let go for the edit.",
           "proc eco_connect {inst pin net} {",
           "  set iterm [$inst findITerm $pin]",
           "  if {$iterm eq \"NULL\"} { error \"eco_patch: no pin $pin on [$inst getName]\" }",
           "  set held [$inst isDoNotTouch]",
           "  $inst setDoNotTouch 0",
           "  set old [$iterm getNet]",
           "  if {$old ne \"NULL\"} {",
           "    set old_held [$old isDoNotTouch]",
           "    $old setDoNotTouch 0",
           "    $iterm disconnect",
           "    $old setDoNotTouch $old_held",
           "  }",
           "  $iterm connect $net",
           "  $inst setDoNotTouch $held",
           "}",
           ""]
    tcl.append("# Dead logic")
    for name in removed:
        tcl.append(f"odb::dbInst_destroy [eco_inst {tcl_name(name)}]")
    tcl.append("")
    tcl.append("# New nets")
    new_nets = sorted({driven[1] for cell in patch.cells for driven in cell["pins"].values()
                       if driven[0] == "new"}, key=lambda name: int(name.rsplit("_", 1)[1]))
    for net in new_nets:
        tcl.append(f"odb::dbNet_create $eco_block {tcl_name(net)}")
    tcl.append("")
    tcl.append("# New cells")
    for cell in sorted(patch.cells, key=lambda cell: cell["name"]):
        x, y, orient, _ = located[cell["name"]]
        tcl.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {cell['master']}] "
                   f"{tcl_name(cell['name'])}]")
        tcl.append(f"$inst setOrient {'R0' if orient == 'N' else 'MX'}")
        tcl.append(f"$inst setLocation [expr {{round({x} * 1000)}}] [expr {{round({y} * 1000)}}]")
        tcl.append("$inst setPlacementStatus PLACED")
        for pin, driven in sorted(cell["pins"].items()):
            if driven[0] == "const":
                continue
            tcl.append(f"eco_connect $inst {pin} [eco_net {tcl_name(driven[1])}]")
    tcl.append("")
    tcl.append("# Rewired pins")
    for name, pin, driven in rewires:
        tcl.append(f"eco_connect [eco_inst {tcl_name(name)}] {pin} [eco_net {tcl_name(driven[1])}]")
    (out / "patch.tcl").write_text("\n".join(tcl) + "\n")

    touched = set(new_nets)
    for cell in patch.cells:
        for driven in cell["pins"].values():
            if driven[0] == "net":
                touched.add(driven[1])
    for name, pin, driven in rewires:
        touched.add(driven[1])
        pins = layout.netlist.insts[name][1]
        if pin in pins:
            touched.add(pins[pin])
    for net in dead_nets:
        touched.discard(net)
    (out / "nets.txt").write_text("\n".join(sorted(touched)) + "\n")
    (out / "cells.txt").write_text("\n".join(sorted(cell["name"] for cell in patch.cells)) + "\n")
    (out / "fill_taken.txt").write_text("\n".join(sorted(floor.removed)) + "\n")

    report.append(f"registers changed {len(changed_flops)}, "
                  f"{len(proved_changed - signature_changed)} of them seen by the formal comparison alone")
    report.append(f"registers added {len(new_flops)}")
    report.append(f"pins of blocks and macros changed {len(changed_pins)}")
    report.append(f"clock gates with a new enable {len(gate_rewires)}")
    report.append(f"cells added {len(patch.cells)}")
    report.append(f"cells removed {len(removed)}")
    report.append(f"clock leaves added {len(clock_copies)}")
    report.append(f"reset branches added {len(reset_copies)}")
    report.append(f"fill cells removed {len(floor.removed)}")
    report.append(f"fill sites left open {floor.orphans()}")
    report.append(f"nets touched {len(touched)}")
    report.append(f"farthest move of a new cell from its place "
                  f"{max(distance(position[name], located[name][:2]) for name in located):.1f} um")
    masters = {}
    for cell in patch.cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    report.append("masters " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    report += [f"  changed {key}" for key in changed_flops]
    report += [f"  added {key}" for key in new_flops]
    report += [f"  formal {key}" for key in sorted(proved_changed - signature_changed)]
    report += [f"  pin {name}/{pin}" for name, pin in changed_pins]
    report += [f"  gate {gate} of {', '.join(sorted(keys))}" for gate, _, keys in gate_rewires]
    report += [f"  chained {cell_name} before {anchor}" for anchor, members in inserts.items()
               for cell_name, _ in members]
    report += [f"  removed {name}" for name in removed]
    report += [f"  moved {name} {distance(position[name], located[name][:2]):.1f} um from "
               f"({position[name][0]:.1f}, {position[name][1]:.1f})"
               for name in sorted(located, key=lambda name: -distance(position[name], located[name][:2]))
               if distance(position[name], located[name][:2]) > 50.0]
    (out / "patch.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
