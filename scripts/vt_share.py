import argparse
import gzip
import re
import sys
import zlib
from collections import Counter, defaultdict

SLVT_LIMIT = 35.0                      # percent of counted cells
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"(.+)_ASAP7_75t_([A-Z]+)$")
PHYSICAL = (("fill", "FILLER"), ("tap", "TAPCELL"), ("decap", "DECAP"))
SEQUENTIAL = re.compile(r"(DFF|SDF|DFH|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
CTS_NAME = re.compile(r"(^|[./])(clkbuf_|clkload)")
SHOWN = 20


class ParseError(Exception):
    def __init__(self, text, position, message):
        line = text.count("\n", 0, position) + 1
        start = text.rfind("\n", 0, position) + 1
        end = text.find("\n", position)
        source = text[start:end if end >= 0 else len(text)].strip()
        super().__init__("line %d: %s: %s" % (line, message, source[:160]))


class Leaf:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("ascii")


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#-])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}
DECLARATION_TOKENS = re.compile(r"[A-Za-z_\\].*|\d+|[\[\]:,\-]")


def verilog_statements(text):
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "bad":
            raise ParseError(text, match.start(), "unexpected character")
        token = (kind, match.group(kind), match.start())
        if kind == "name" and token[1] == "endmodule":
            if statement:
                raise ParseError(text, statement[0][2], "statement without a semicolon")
            yield [token]
        elif token[1] == ";" and kind == "punct":
            if not statement:
                raise ParseError(text, match.start(), "empty statement")
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ParseError(text, statement[0][2], "statement without a semicolon")


def reference(tokens):
    """Net name of a simple reference (name or name[bit]), None for anything else."""
    words = [value for _, value, _ in tokens]
    if len(words) == 1 and tokens[0][0] in ("name", "escaped"):
        return words[0].lstrip("\\")
    if (len(words) == 4 and tokens[0][0] in ("name", "escaped") and words[1] == "["
            and tokens[2][0] == "number" and words[3] == "]"):
        return "%s[%s]" % (words[0].lstrip("\\"), words[2])
    return None


def balanced(text, tokens, index):
    """Index just past the parenthesis group that opens at tokens[index]."""
    depth = 0
    for position in range(index, len(tokens)):
        value = tokens[position][1]
        if value in "({[" and tokens[position][0] == "punct":
            depth += 1
        elif value in ")}]" and tokens[position][0] == "punct":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ParseError(text, tokens[index][2], "unbalanced parentheses")


def parse_instance(text, tokens):
    cell = tokens[0][1].lstrip("\\")
    index = 1
    if index < len(tokens) and tokens[index][1] == "#":
        index = balanced(text, tokens, index + 1)
    instances = []
    while True:
        if index >= len(tokens) or tokens[index][0] not in ("name", "escaped"):
            raise ParseError(text, tokens[0][2], "not a declaration, assignment or named instance")
        name = tokens[index][1].lstrip("\\")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            raise ParseError(text, tokens[index][2], "instance arrays are not supported")
        if index >= len(tokens) or tokens[index][1] != "(":
            raise ParseError(text, tokens[0][2], "instance without a connection list")
        end = balanced(text, tokens, index)
        pins = {}
        body = tokens[index + 1:end - 1]
        position = 0
        while position < len(body):
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                raise ParseError(text, body[position][2], "only named connections are supported")
            pin = body[position + 1][1].lstrip("\\")
            close = balanced(text, body, position + 2)
            pins[pin] = reference(body[position + 3:close - 1])
            position = close
            if position < len(body):
                if body[position][1] != ",":
                    raise ParseError(text, body[position][2], "expected a comma between connections")
                position += 1
        instances.append((cell, name, pins))
        index = end
        if index == len(tokens):
            return instances
        if tokens[index][1] != ",":
            raise ParseError(text, tokens[index][2], "unexpected text after an instance")
        index += 1


def parse_verilog(text, top):
    modules = {}
    current = None
    for tokens in verilog_statements(text):
        first = tokens[0][1]
        if first == "module":
            if current is not None:
                raise ParseError(text, tokens[0][2], "module inside a module")
            if len(tokens) < 2:
                raise ParseError(text, tokens[0][2], "module without a name")
            current = {"instances": [], "assigns": []}
            modules[tokens[1][1].lstrip("\\")] = current
        elif current is None:
            raise ParseError(text, tokens[0][2], "statement outside a module")
        elif first == "endmodule":
            current = None
        elif first in DECLARATIONS:
            for kind, value, position in tokens[1:]:
                if not DECLARATION_TOKENS.fullmatch(value):
                    raise ParseError(text, position, "unexpected text in a declaration")
        elif first == "assign":
            for part in split_commas(tokens[1:]):
                equals = [i for i, token in enumerate(part) if token[1] == "="]
                if len(equals) != 1:
                    raise ParseError(text, tokens[0][2], "malformed assignment")
                current["assigns"].append((reference(part[:equals[0]]), reference(part[equals[0] + 1:])))
        elif tokens[0][0] in ("name", "escaped"):
            current["instances"] += parse_instance(text, tokens)
        else:
            raise ParseError(text, tokens[0][2], "unexpected statement")
    if current is not None:
        raise ParseError(text, len(text), "file ends inside a module")
    if not modules:
        raise ParseError(text, 0, "no module found")

    used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    tops = sorted(set(modules) - used)
    if top is None:
        if len(tops) != 1:
            raise ParseError(text, 0, "top module unclear (%s), give --top" % ", ".join(tops))
        top = tops[0]
    if top not in modules:
        raise ParseError(text, 0, "top module %s not found" % top)
    return top, flatten(modules, top)


def split_commas(tokens):
    part, depth = [], 0
    for token in tokens:
        if token[1] in "({[":
            depth += 1
        elif token[1] in ")}]":
            depth -= 1
        if token[1] == "," and depth == 0:
            yield part
            part = []
        else:
            part.append(token)
    yield part


def flatten(modules, top):
    """Leaf cells with global net names. A port is bound to its parent's net when both are simple references."""
    leaves = []
    aliases = []

    def walk(module_name, prefix, binding):
        def net(name):
            if name is None:
                return None
            if name in binding:
                return binding[name]
            base, _, select = name.partition("[")
            if select and base in binding:
                parent = binding[base]
                return parent + "[" + select if parent is not None and "[" not in parent else None
            return prefix + name

        module = modules[module_name]
        for left, right in module["assigns"]:
            if left is not None and right is not None:
                aliases.append((net(left), net(right)))
        for cell, name, pins in module["instances"]:
            if cell in modules:
                walk(cell, prefix + name + "/", {pin: net(value) for pin, value in pins.items()})
            else:
                leaves.append(Leaf(prefix + name, cell, {pin: net(value) for pin, value in pins.items()}))

    walk(top, "", {})
    return leaves, aliases


# DEF
DEF_TOKEN = re.compile(r'#[^\n]*|"[^"]*"|[^\s"]+|"')
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


def def_name(token):
    return token.replace("\\", "")


def parse_def(text):
    leaves = {}
    nets = {}
    clock_nets = set()
    state = {"section": None, "declared": 0, "items": 0}

    def close_section(name, position):
        section = state["section"]
        if name != section:
            raise ParseError(text, position, "END %s inside %s" % (name, section or "no section"))
        if section in ("COMPONENTS", "NETS") and state["items"] != state["declared"]:
            raise ParseError(text, position, "%s declares %d items and holds %d"
                             % (section, state["declared"], state["items"]))
        state["section"] = None

    def statement_done(statement, position):
        section = state["section"]
        if section is None:
            if statement[0] in DEF_SECTIONS:
                if len(statement) != 2 or not statement[1].isdigit():
                    raise ParseError(text, position, "section start without a count")
                state.update(section=statement[0], declared=int(statement[1]), items=0)
            elif statement[0] not in DEF_STATEMENTS:
                raise ParseError(text, position, "unknown statement")
            return
        if section == "PROPERTYDEFINITIONS":
            return
        if statement[0] != "-" or len(statement) < 2:
            raise ParseError(text, position, "item in %s does not start with '-'" % section)
        state["items"] += 1

        if section == "COMPONENTS":
            if len(statement) < 3 or (len(statement) > 3 and statement[3] != "+"):
                raise ParseError(text, position, "malformed component")
            name = def_name(statement[1])
            if name in leaves:
                raise ParseError(text, position, "component defined twice")
            leaves[name] = Leaf(name, statement[2], {})
        elif section == "NETS":
            name = def_name(statement[1])
            connections = []
            cursor = 2
            while cursor < len(statement) and statement[cursor] == "(":
                close = cursor + 1
                while close < len(statement) and statement[close] != ")":
                    close += 1
                group = statement[cursor + 1:close]
                if close == len(statement) or len(group) < 2 or (len(group) > 2 and group[2] != "+"):
                    raise ParseError(text, position, "malformed net connection")
                if group[0] not in ("PIN", "*"):
                    connections.append((def_name(group[0]), def_name(group[1]), position))
                cursor = close + 1
            if cursor < len(statement) and statement[cursor] != "+":
                raise ParseError(text, position, "unexpected text in a net")
            options = statement[cursor:]
            if any(options[i] == "USE" and options[i + 1] == "CLOCK" for i in range(len(options) - 1)):
                clock_nets.add(name)
            nets[name] = connections

    # Tokens are read as a stream, since a routed DEF is large. Section ends
    # and extensions carry no semicolon, so they are caught ahead of statements.
    statement = []
    start = 0
    pending = None
    ended = False
    for match in DEF_TOKEN.finditer(text):
        word, position = match.group(), match.start()
        if word[0] == "#":
            continue
        if word == '"':
            raise ParseError(text, position, "unterminated string")
        if pending == "END":
            if word == "DESIGN" and state["section"] is None:
                ended = True
                break
            close_section(word, start)
            pending = None
        elif pending == "EXT":
            if word == "ENDEXT":
                pending = None
        elif statement:
            if word == ";":
                statement_done(statement, start)
                statement = []
            else:
                statement.append(word)
        elif word == "END":
            pending, start = "END", position
        elif word == "BEGINEXT" and state["section"] is None:
            pending, start = "EXT", position
        elif word == "PROPERTYDEFINITIONS" and state["section"] is None:
            state["section"] = word
        elif word == ";":
            raise ParseError(text, position, "empty statement")
        else:
            statement, start = [word], position

    if not ended:
        raise ParseError(text, len(text) - 1, "file ends before END DESIGN")

    for net, connections in nets.items():
        for instance, pin, position in connections:
            if instance not in leaves:
                raise ParseError(text, position, "net %s names unknown component %s" % (net, instance))
            leaves[instance].pins[pin] = net
    return list(leaves.values()), clock_nets


# CLASSIFICATION
def classify(cell):
    """Kind and flavour of a cell type: kind is fill, tap, decap, macro, flop, gate, buffer or logic."""
    match = CELL.match(cell)
    if match is None:
        return "macro", None
    base, tag = match.groups()
    if tag not in FLAVOURS:
        return "unknown", tag
    flavour = FLAVOURS[tag]
    for kind, prefix in PHYSICAL:
        if base.startswith(prefix):
            return kind, flavour
    if SEQUENTIAL.match(base):
        return "flop", flavour
    if base.startswith("ICG"):
        return "gate", flavour
    if BUFFER.match(base):
        return "buffer", flavour
    return "logic", flavour


def clock_tree(leaves, aliases, seeds):
    """Buffers, inverters and clock gates that reach a clock pin, found by walking back from the sinks."""
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        a, b = root(left), root(right)
        if a != b:
            parent[a] = b

    pins_on = defaultdict(list)
    for leaf in leaves:
        for pin, net in leaf.pins.items():
            if net is not None:
                pins_on[root(net)].append((leaf, pin))

    # Sinks are flop and gate CLK pins and any macro pin named like a clock.
    queue = [root(net) for net in seeds]
    for leaf in leaves:
        for pin, net in leaf.pins.items():
            if net is None:
                continue
            if (leaf.kind in ("flop", "gate") and pin == "CLK") or (leaf.kind == "macro" and "clk" in pin.lower()):
                queue.append(root(net))

    found = {}
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for leaf, pin in pins_on[net]:
            source = {"buffer": ("Y", "A"), "gate": ("GCLK", "CLK")}.get(leaf.kind)
            if source is None or pin != source[0]:
                continue
            found[leaf.name] = leaf
            if leaf.pins.get(source[1]) is not None:
                queue.append(root(leaf.pins[source[1]]))
    return found


# REPORT
failures = []


def report(ok, text):
    print("%s %s" % ("ok  " if ok else "FAIL", text))
    if not ok:
        failures.append(text)


def listing(leaves):
    names = ["%s (%s)" % (leaf.name, leaf.cell) for leaf in leaves[:SHOWN]]
    more = " and %d more" % (len(leaves) - SHOWN) if len(leaves) > SHOWN else ""
    return ", ".join(names) + more


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage flavour count of an ASAP7 netlist or DEF.")
    parser.add_argument("design", help="Verilog netlist or DEF (gzip allowed)")
    parser.add_argument("--top", help="top module of a Verilog netlist with several roots")
    args = parser.parse_args()

    try:
        text = read_text(args.design)
    except (OSError, UnicodeDecodeError, EOFError, zlib.error) as error:
        print("FAIL cannot read %s: %s" % (args.design, error))
        return 1

    is_def = re.match(r"\s*(#[^\n]*\n\s*)*(VERSION|DESIGN|DIVIDERCHAR|BUSBITCHARS)\b", text) is not None
    try:
        if is_def:
            leaves, seeds = parse_def(text)
            aliases = []
            print("%s: DEF, %d components" % (args.design, len(leaves)))
        else:
            top, (leaves, aliases) = parse_verilog(text, args.top)
            seeds = set()
            print("%s: Verilog netlist, top %s, %d leaf instances" % (args.design, top, len(leaves)))
    except ParseError as error:
        print("FAIL cannot parse %s, %s" % (args.design, error))
        return 1

    for leaf in leaves:
        leaf.kind, leaf.flavour = classify(leaf.cell)
    unknown = sorted({leaf.cell for leaf in leaves if leaf.kind == "unknown"})
    if unknown:
        print("FAIL ASAP7 cells of no known flavour: %s" % ", ".join(unknown))
        return 1

    # EXCLUDED
    excluded = Counter(leaf.kind for leaf in leaves if leaf.kind in ("fill", "tap", "decap"))
    macros = Counter(leaf.cell for leaf in leaves if leaf.kind == "macro")
    print("excluded: fill %d, tap %d, decap %d, macros %d%s" % (
        excluded["fill"], excluded["tap"], excluded["decap"], sum(macros.values()),
        " (%s)" % ", ".join("%d %s" % (count, cell) for cell, count in sorted(macros.items())) if macros else ""))
    counted = [leaf for leaf in leaves if leaf.kind in ("flop", "gate", "buffer", "logic")]

    # CLOCK TREE
    traced = clock_tree(leaves, aliases, seeds)
    named = {leaf.name: leaf for leaf in counted if CTS_NAME.search(leaf.name)}
    clock = sorted({**traced, **named}.values(), key=lambda leaf: leaf.name)
    flops = [leaf for leaf in counted if leaf.kind == "flop"]

    # FLAVOUR TABLE
    cells = Counter(leaf.flavour for leaf in counted)
    flop_count = Counter(leaf.flavour for leaf in flops)
    clock_count = Counter(leaf.flavour for leaf in clock)
    total = len(counted)
    print("%-8s %9s %7s %7s %7s" % ("flavour", "cells", "share", "flops", "clock"))
    for flavour in FLAVOURS.values():
        share = 100.0 * cells[flavour] / total if total else 0.0
        print("%-8s %9d %6.1f%% %7d %7d" % (flavour, cells[flavour], share, flop_count[flavour], clock_count[flavour]))
    print("%-8s %9d %7s %7d %7d" % ("total", total, "", len(flops), len(clock)))
    print("clock cells: %d buffers and inverters, %d clock gates (%d traced from clock pins, %d by the CTS names clkbuf_* and clkload*)"
          % (sum(leaf.kind == "buffer" for leaf in clock), sum(leaf.kind == "gate" for leaf in clock),
             len(traced), len(named)))

    # CHECKS
    report(total > 0, "%d counted instances" % total)
    if total == 0:
        print("vt_share: FAIL")
        return 1
    slvt_share = 100.0 * cells["SLVT"] / total
    report(slvt_share <= SLVT_LIMIT, "SLVT share %.1f%% (limit %.0f%%)" % (slvt_share, SLVT_LIMIT))
    wrong_flops = [leaf for leaf in flops if leaf.flavour != "RVT"]
    report(not wrong_flops, "SLVT flops %d, flops not RVT %d of %d%s" % (
        flop_count["SLVT"], len(wrong_flops), len(flops), ": " + listing(wrong_flops) if wrong_flops else ""))
    wrong_clock = [leaf for leaf in clock if leaf.flavour != "RVT"]
    report(not wrong_clock, "clock cells not RVT %d of %d%s" % (
        len(wrong_clock), len(clock), ": " + listing(wrong_clock) if wrong_clock else ""))

    print("vt_share: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
