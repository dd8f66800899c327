"""eco_netlist.py : flat gate-level netlists and their random-signature simulation

Used by eco_diff.py. A netlist is read from the Verilog that gatesyn or the
router writes (one flat module of kit cells and macros). Net names are kept
as the router's database spells them: an escaped identifier loses its
backslash and its brackets are escaped ("u_a.b\\[3\\]"), a bit of a vector
port keeps plain brackets ("pix_in_data[3]").

A signature is a Python integer of WIDTH bits: one random pattern per bit.
Every leaf (input port, register output, clock-gate output, macro output)
draws its pattern from a hash of its name, so two netlists that share a
leaf give it the same pattern, and two nets with equal signatures compute
the same function of the leaves on every pattern drawn.
"""

import hashlib
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class Cell:
    """A library cell: pin directions, output functions, sequential or not."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # output pin -> compiled function or None
        self.sequential = False

    def is_buffer(self):
        """One input, one output, and the output equals the input."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = list(self.outputs.values())[0]
        return function is not None and function.text.replace(" ", "") == self.inputs[0]


class Function:
    """A Liberty function string compiled to a Python expression on ints."""

    def __init__(self, text):
        self.text = text
        self.code = compile(_liberty_to_python(text), text, "eval")

    def __call__(self, values):
        return eval(self.code, {"M": MASK}, values)


def _liberty_to_python(text):
    """Translate !, ', *, &, space, +, |, ^ and parentheses to Python."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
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
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        # Liberty also writes AND as a space between operands.
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, parse_unary())
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return "(M ^ %s)" % parse_unary()
        value = parse_primary()
        while peek() == "'":
            take()
            value = "(M ^ %s)" % value
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return "_" + token

    result = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function: " + text)
    return result


def read_liberty(paths):
    """Cells of the Liberty files: directions, functions, sequential flag."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            body = _group_body(text, match.end() - 1)
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = _group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    is_state = function is None or re.fullmatch(r"\s*I\w*\s*", function.group(1))
                    compiled = None if (cell.sequential or is_state) else Function(function.group(1))
                    cell.outputs[pin.group(1)] = compiled
                elif direction == "input" and pin.group(1) not in cell.inputs:
                    cell.inputs.append(pin.group(1))
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = _group_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
                    cell.sequential = True
            cells[cell.name] = cell
    return cells


def _group_body(text, brace):
    """The text between the brace at index brace and its closing brace."""
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


# ---------------------------------------------------------------------------
# Verilog
# ---------------------------------------------------------------------------

def db_name(token):
    """A Verilog net or instance name as the router's database spells it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}         # pin (bit of a bus pin as PIN[i]) -> net


class Netlist:
    """One flat module: ports, instances, and each net's driver and loads."""

    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self._read(path)
        self._index()

    def _read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in _statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire", "inout"):
                continue
            if keyword in ("input", "output"):
                self._declare(keyword, words[1])
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[db_name(left)] = _constant(right) or db_name(right)
            else:
                self._instance(statement)

    def _declare(self, direction, rest):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
        names = (bus.group(3) if bus else rest).split(",")
        for name in names:
            name = db_name(name)
            if not name:
                continue
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    def _instance(self, statement):
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise ValueError("unparsed statement: " + statement[:120])
        instance = Instance(db_name(head.group(2)), head.group(1))
        for pin, connection in _connections(head.group(3)):
            if connection.startswith("{"):
                bits = [part for part in _split_concatenation(connection[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    instance.pins["%s[%d]" % (pin, index)] = _constant(bit) or db_name(bit)
            elif connection:
                instance.pins[pin] = _constant(connection) or db_name(connection)
        self.instances[instance.name] = instance

    def _index(self):
        """Driver and loads of every net; aliases resolved to their source."""
        for instance in self.instances.values():
            for pin in list(instance.pins):
                instance.pins[pin] = self.resolve(instance.pins[pin])
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            for pin, net in instance.pins.items():
                if self.is_output(instance, pin):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def is_output(self, instance, pin):
        cell = self.cells.get(instance.master)
        if cell is None:
            raise ValueError("no Liberty cell %s (instance %s)" % (instance.master, instance.name))
        base = pin.split("[")[0]
        return pin in cell.outputs or base in cell.outputs

    def registers(self):
        """Flip-flops by name (cells with an ff group)."""
        return {name: instance for name, instance in self.instances.items()
                if self.cells[instance.master].sequential and "D" in instance.pins}


def _statements(text):
    """Statements split at semicolons outside parentheses."""
    statement = []
    depth = 0
    for char in text:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == ";" and depth == 0:
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)


def _connections(text):
    """(pin, connection) pairs of .PIN(connection) lists."""
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1].strip()
        position = index


def _split_concatenation(text):
    return [part.strip() for part in text.split(",") if part.strip()]


def _constant(token):
    token = token.strip()
    if re.fullmatch(r"1'b0|1'h0", token):
        return "CONST0"
    if re.fullmatch(r"1'b1|1'h1", token):
        return "CONST1"
    return None


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Patterns: "uniform" draws every bit at one half (releases 1.2's plan).
# "biased" draws the first half of the bits at one half, a quarter at
# seven eighths and a quarter at one eighth, so that a conjunction or a
# disjunction of ten leaves is still 1 or 0 on dozens of patterns, and two
# nets that differ only there do not share a signature.
PATTERNS = "uniform"


def _uniform(key):
    words = []
    counter = 0
    while len(words) * 32 < WIDTH:
        digest = hashlib.sha256(("%s/%d" % (key, counter)).encode()).digest()
        words.append(digest)
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


def pattern(key):
    """The random pattern of a leaf, drawn from a hash of its key."""
    if PATTERNS == "uniform":
        return _uniform(key)
    half = WIDTH // 2
    quarter = WIDTH // 4
    draws = [_uniform("%s#%d" % (key, index)) for index in range(3)]
    high = draws[0] | draws[1] | draws[2]        # 1 with probability 7/8
    low = draws[0] & draws[1] & draws[2]         # 1 with probability 1/8
    value = draws[0] & ((1 << half) - 1)
    value |= high & (((1 << quarter) - 1) << half)
    value |= low & (((1 << quarter) - 1) << (half + quarter))
    return value & MASK


class Simulator:
    """Signatures of every net of a netlist from the leaves' patterns.

    fixed maps a net or a leaf key to a value that replaces its pattern
    (0, MASK, or another pattern). Register outputs are keyed by the
    register's name, so that Q and Q_N of one flop are complements.
    """

    def __init__(self, netlist, fixed=None):
        self.netlist = netlist
        self.fixed = fixed or {}
        self.values = {}

    def leaf_value(self, net):
        netlist = self.netlist
        if net == "CONST0":
            return 0
        if net == "CONST1":
            return MASK
        if net in self.fixed:
            return self.fixed[net]
        if net not in netlist.driver:
            if net in netlist.inputs:
                return pattern("port:" + net)
            return 0        # an undriven net reads 0
        name, pin = netlist.driver[net]
        instance = netlist.instances[name]
        key = "reg:" + name
        if key in self.fixed:
            base = self.fixed[key]
        else:
            base = pattern(key if pin in ("Q", "Q_N") else "out:%s/%s" % (name, pin))
        return base ^ MASK if pin == "Q_N" else base

    def value(self, net):
        """Signature of a net, evaluated through its combinational cone."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        steps = 0
        while stack:
            steps += 1
            if steps > 50 * len(self.netlist.instances) + 1000:
                raise ValueError("combinational loop behind net " + net)
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            cell = None
            if driver and current not in self.fixed:
                instance = self.netlist.instances[driver[0]]
                cell = self.netlist.cells[instance.master]
                function = cell.outputs.get(driver[1])
                if cell.sequential or function is None:
                    cell = None
            if cell is None:
                self.values[current] = self.leaf_value(current)
                stack.pop()
                continue
            pending = [instance.pins.get(pin, "CONST0") for pin in cell.inputs
                       if instance.pins.get(pin, "CONST0") not in self.values]
            if pending:
                stack.extend(pending)
                continue
            arguments = {"_" + pin: self.values[instance.pins.get(pin, "CONST0")] for pin in cell.inputs}
            self.values[current] = function(arguments) & MASK
            stack.pop()
        return self.values[net]
