import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# ASAP7 and fakeram output pins, so that no Liberty is needed to tell drivers from loads
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFFHQN|DFFHQ|SDFH)x")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
GATE = re.compile(r"^ICG")


class Netlist:
    def __init__(self):
        self.top = None
        self.direction = {}
        self.ranges = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = defaultdict(set)
        self.parent = {}

    def net(self, name):
        root = name
        while root in self.parent:
            root = self.parent[root]
        while name != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[second] = first

    def output(self, instance):
        for pin, net in self.pins[instance].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def source(self, net, through_gates):
        """Input port behind net and whether a clock gate lies between, through buffers and inverters."""
        gated = False
        for _ in range(256):
            inputs = [port for port in self.ports[net] if self.direction[port] == "input"]
            if inputs:
                return inputs[0], gated
            if net not in self.driver:
                return None, gated
            instance = self.driver[net][0]
            master = self.masters[instance]
            if BUFFER.match(master):
                net = self.pins[instance].get("A")
            elif through_gates and GATE.match(master):
                gated = True
                net = self.pins[instance].get("CLK")
            else:
                return None, gated
            if net is None:
                return None, gated
        return None, gated

    def reach(self, net):
        """Loads and output ports that net reaches through buffers and inverters."""
        loads, ports = [], []
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [port for port in self.ports[current] if self.direction[port] == "output"]
            for instance, pin in self.loads[current]:
                if BUFFER.match(self.masters[instance]):
                    output = self.output(instance)
                    if output is not None:
                        frontier.append(output)
                else:
                    loads.append((instance, pin))
        return loads, ports


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def expand(tokens, position, ranges):
    """Bits of the net expression at tokens[position], most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = expand(tokens, position, ranges)
            bits += more
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0] or 1)
        return [None] * width, position + 1
    name = unescape(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        low = high
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 2
        position += 3
    elif name in ranges:
        high, low = ranges[name]
    else:
        return [name], position
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position


def statements(tokens):
    start = 0
    for index, token in enumerate(tokens):
        if token == ";":
            yield tokens[start:index]
            start = index + 1


def declare(netlist, statement):
    keyword = statement[0]
    position = 1
    bounds = None
    if statement[position] == "[":
        bounds = (int(statement[position + 1]), int(statement[position + 3]))
        position += 5
    for token in statement[position:]:
        if token == ",":
            continue
        name = unescape(token)
        if bounds:
            netlist.ranges[name] = bounds
        if keyword == "wire":
            continue
        if bounds:
            high, low = bounds
            for bit in range(min(high, low), max(high, low) + 1):
                netlist.direction[f"{name}[{bit}]"] = keyword
        else:
            netlist.direction[name] = keyword


def connect(netlist, statement):
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0:
                break
    instance = unescape(statement[position])
    netlist.masters[instance] = statement[0]
    position += 2
    while position < len(statement) - 1:
        if statement[position] != ".":
            position += 1
            continue
        pin = statement[position + 1]
        position += 3
        if statement[position] == ")":
            position += 1
            continue
        bits, position = expand(statement, position, netlist.ranges)
        position += 1
        for index, bit in enumerate(bits):
            if bit is not None:
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                netlist.pins[instance][name] = bit


def read(path):
    with open(path) as stream:
        tokens = TOKEN.findall(COMMENT.sub(" ", stream.read()))
    if tokens.count("module") != 1:
        raise ValueError(f"{path} holds {tokens.count('module')} modules, and only a flat netlist can be traced")

    tokens = tokens[tokens.index("module"):]
    netlist = Netlist()
    netlist.top = unescape(tokens[1])
    body = tokens[tokens.index(";") + 1:]
    if "endmodule" in body:
        body = body[:body.index("endmodule")]

    assigns = []
    for statement in statements(body):
        if not statement:
            continue
        if statement[0] in ("input", "output", "inout", "wire"):
            declare(netlist, statement)
        elif statement[0] == "assign":
            assigns.append(statement)
        else:
            connect(netlist, statement)

    # an assign joins two names of one net, and a constant joins nothing
    for statement in assigns:
        left, _ = expand(statement, 1, netlist.ranges)
        right, _ = expand(statement, statement.index("=") + 1, netlist.ranges)
        for target, origin in zip(left, right):
            if origin is not None:
                netlist.join(origin, target)

    for port in netlist.direction:
        netlist.ports[netlist.net(port)].add(port)
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            net = netlist.net(net)
            pins[pin] = net
            if pin.split("[")[0] in OUTPUT_PINS:
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    return netlist
