"""Fixed pipeline latencies."""

import os
import re
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import plan_rules

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL_DIR = os.path.join(ROOT, "rtl")

# Latencies in slots used until the RTL defines a LATENCY constant
PLACEHOLDER_READ = 3
PLACEHOLDER_STAGE = (1, 4, 4, 4, 4, 4, 4)
PLACEHOLDER_OUTPUT = 3

# Cycles from the tlast handshake to the first slot that can read the frame.
# The input unit stores the last word and rewrites the descriptor, and the
# sequencer starts the read in the slot after that.
DESCRIPTOR_CYCLES = 4

# The FIFO is written in the last cycle of the output stage's slot and its
# head register drives the port one cycle later, so the port adds one slot.
PORT_CYCLES = 2

# Cycles that 4N + 72 leaves beyond the 4(N - 1) of arrival and delay lines
FIXED_BOUND = 76

# Share of the fixed cycles given to each unit
ALLOWANCE = dict(start=4, read=6, stage=(4, 9, 9, 9, 9, 9, 9), output=8)


# SystemVerilog constant expressions

TOKEN = re.compile(r"""
    \s*(?:
      (?P<number>\d*'s?[dDhHbBoO][0-9a-fA-F_xXzZ]+|\d[\d_]*)
    | (?P<name>\$?[A-Za-z_]\w*(?:::[A-Za-z_]\w*)?)
    | (?P<operator>\*\*|<<|>>|<=|>=|==|!=|&&|\|\||[-+*/%()\[\]?:<>!'])
    )""", re.VERBOSE)

BINARY = [
    ("||",), ("&&",), ("==", "!="), ("<", ">", "<=", ">="), ("<<", ">>"), ("+", "-"), ("*", "/", "%"),
]


class Unresolved(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Unresolved(f"cannot read '{text[position:]}'")
        kind = match.lastgroup
        result.append((kind, match.group(kind)))
        position = match.end()
    return result


def number(text):
    text = text.replace("_", "")
    if "'" not in text:
        return int(text)
    _, value = text.split("'")
    value = value.lstrip("sS")
    base = dict(d=10, h=16, b=2, o=8)[value[0].lower()]
    if re.search("[xXzZ]", value):
        raise Unresolved(f"unknown bits in {text}")
    return int(value[1:], base)


def clog2(value):
    return max(0, (value - 1).bit_length())


class Expression:
    """Recursive descent over the usual operators, with ?: and $clog2."""

    def __init__(self, text, lookup):
        self.items = tokens(text)
        self.position = 0
        self.lookup = lookup

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise Unresolved("expression ends early")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise Unresolved(f"expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value

    def value(self):
        result = self.conditional()
        if self.position != len(self.items):
            raise Unresolved(f"unexpected '{self.peek()}'")
        return result

    def conditional(self):
        condition = self.binary(0)
        if self.peek() != "?":
            return condition
        self.take("?")
        when_true = self.conditional()
        self.take(":")
        when_false = self.conditional()
        return when_true if condition else when_false

    def binary(self, level):
        if level == len(BINARY):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in BINARY[level]:
            _, operator = self.take()
            right = self.binary(level + 1)
            left = apply(operator, left, right)
        return left

    def unary(self):
        if self.peek() == "-":
            self.take()
            return -self.unary()
        if self.peek() == "+":
            self.take()
            return self.unary()
        if self.peek() == "!":
            self.take()
            return int(not self.unary())
        return self.primary()

    def primary(self):
        kind, value = self.take()
        if value == "(":
            result = self.conditional()
            self.take(")")
        elif kind == "number" and self.peek() == "'":
            # Size casts such as 4'(F_MAX) keep the value
            self.take("'")
            self.take("(")
            result = self.conditional()
            self.take(")")
        elif kind == "number":
            result = number(value)
        elif value == "$clog2":
            self.take("(")
            result = clog2(self.conditional())
            self.take(")")
        elif kind == "name" and self.peek() == "'":
            self.take("'")
            self.take("(")
            result = self.conditional()
            self.take(")")
        elif kind == "name":
            result = self.lookup(value)
            if self.peek() == "[":
                self.take("[")
                index = self.conditional()
                self.take("]")
                if not isinstance(result, ArrayValue):
                    raise Unresolved(f"{value} is not an array")
                result = result.at(index)
        else:
            raise Unresolved(f"unexpected '{value}'")
        return result


def apply(operator, left, right):
    if operator == "/":
        if right == 0:
            raise Unresolved("division by zero")
        return int(left / right)
    if operator == "%":
        return left - right * int(left / right)
    return {
        "||": lambda: int(bool(left) or bool(right)),
        "&&": lambda: int(bool(left) and bool(right)),
        "==": lambda: int(left == right),
        "!=": lambda: int(left != right),
        "<": lambda: int(left < right),
        ">": lambda: int(left > right),
        "<=": lambda: int(left <= right),
        ">=": lambda: int(left >= right),
        "<<": lambda: left << right,
        ">>": lambda: left >> right,
        "+": lambda: left + right,
        "-": lambda: left - right,
        "*": lambda: left * right,
    }[operator]()


class ArrayValue:
    def __init__(self, low, values):
        self.low = low
        self.values = values

    def at(self, index):
        position = index - self.low
        if position < 0 or position >= len(self.values):
            raise Unresolved(f"index {index} outside the array")
        return self.values[position]


# Declarations of a source file

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


DECLARATION = re.compile(
    r"^\s*(?:localparam|parameter)\s+(?:(?:int|integer|bit|logic|signed|unsigned)\s+|\[[^\]]*\]\s*)*"
    r"(?P<name>[A-Za-z_]\w*)\s*(?P<dims>(?:\[[^\]]*\]\s*)*)=\s*(?P<expression>.+?)\s*$",
    re.DOTALL)


def declaration(statement):
    match = DECLARATION.match(statement)
    if not match:
        return None
    return match.group("name"), match.group("dims").strip(), match.group("expression")


class Scope:
    """Constants of a package or a module instance, evaluated on demand."""

    def __init__(self, expressions, parent=None, imports=(), overrides=None):
        self.expressions = expressions
        self.parent = parent
        self.imports = list(imports)
        self.overrides = overrides or {}
        self.values = {}
        self.active = set()

    def get(self, name):
        if "::" in name:
            package, member = name.split("::")
            if package not in PACKAGES:
                raise Unresolved(f"package {package} not found")
            return PACKAGES[package].get(member)
        if name in self.overrides:
            return self.overrides[name]
        if name in self.values:
            return self.values[name]
        if name in self.expressions:
            if name in self.active:
                raise Unresolved(f"{name} depends on itself")
            self.active.add(name)
            try:
                self.values[name] = self.evaluate_declaration(*self.expressions[name])
            finally:
                self.active.discard(name)
            return self.values[name]
        for package in self.imports:
            if package in PACKAGES and name in PACKAGES[package].expressions:
                return PACKAGES[package].get(name)
        if self.parent is not None:
            return self.parent.get(name)
        raise Unresolved(f"{name} is not defined")

    def evaluate(self, text):
        return Expression(text, self.get).value()

    def evaluate_declaration(self, dims, text):
        text = text.strip()
        if not text.startswith("'{"):
            return self.evaluate(text)
        bounds = re.match(r"\[\s*([^:\]]+)\s*:", dims)
        low = self.evaluate(bounds.group(1)) if bounds else 0
        values = [self.evaluate(item) for item in split_top(text[2:-1])]
        return ArrayValue(low, values)


def read_source(name):
    path = os.path.join(RTL_DIR, name + ".sv")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return strip_comments(handle.read())


def imports_of(text):
    return re.findall(r"\bimport\s+(\w+)::\*\s*;", text)


def localparams(text):
    expressions = {}
    for statement in text.split(";"):
        if not re.match(r"\s*localparam\b", statement):
            continue
        found = declaration(statement)
        if found and found[0] not in expressions:
            name, dims, expression = found
            expressions[name] = (dims, expression)
    return expressions


def balanced(text, start):
    """Text between the parenthesis at start and its partner."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise Unresolved("unbalanced parentheses")


def module_parameters(text, module):
    header = re.search(r"\bmodule\s+" + module + r"\b\s*(?:import\s+\w+::\*\s*;\s*)*#\s*\(", text)
    if not header:
        return {}
    parameters = {}
    for item in split_top(balanced(text, header.end() - 1)):
        found = declaration(item)
        if found:
            name, dims, expression = found
            parameters[name] = (dims, expression)
    return parameters


def load_package(name):
    text = read_source(name)
    if text is None:
        return None
    return Scope(localparams(text), imports=imports_of(text))


PACKAGES = {}


def load_packages():
    PACKAGES.clear()
    for name in ("dft_pkg",):
        scope = load_package(name)
        if scope is not None:
            PACKAGES[name] = scope


def instances(top_text):
    """Module, instance name and parameter overrides of each instance in the top."""
    found = []
    pattern = re.compile(r"\b(\w+)\s*#\s*\(")
    for match in pattern.finditer(top_text):
        module = match.group(1)
        if module == "dauntless":
            continue
        inside = balanced(top_text, match.end() - 1)
        after = top_text[match.end() - 1 + len(inside) + 2:]
        name = re.match(r"\s*(\w+)\s*\(", after)
        if not name:
            continue
        overrides = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", inside))
        found.append((module, name.group(1), overrides))
    return found


def module_latency(module, overrides, top_scope):
    """LATENCY of a module for the given parameter expressions of the top."""
    text = read_source(module)
    if text is None:
        raise Unresolved(f"{module}.sv does not exist")
    expressions = localparams(text)
    if "LATENCY" not in expressions:
        raise Unresolved(f"{module} has no LATENCY")
    values = {name: top_scope.evaluate(expression) for name, expression in overrides.items()}
    parameters = Scope(module_parameters(text, module), imports=imports_of(text), overrides=values)
    scope = Scope(expressions, parent=parameters, imports=imports_of(text))
    return scope.get("LATENCY")


class Unit:
    def __init__(self, name, slots, source, placeholder, extra_cycles=0, allowance=None, module=None):
        self.name = name
        self.module = module
        self.slots = slots
        self.source = source
        self.placeholder = placeholder
        self.extra_cycles = extra_cycles
        self.allowance = allowance

    @property
    def cycles(self):
        return 2 * self.slots + self.extra_cycles


def top_instances():
    text = read_source("dauntless")
    if text is None:
        return [], Scope({})
    top_parameters = Scope(module_parameters(text, "dauntless"), imports=imports_of(text))
    scope = Scope(localparams(text), parent=top_parameters, imports=imports_of(text))
    return instances(text), scope


def stage_instance(found, stage, top_scope):
    for module, name, overrides in found:
        if module.startswith("dft_stage") and "STAGE" in overrides:
            try:
                if top_scope.evaluate(overrides["STAGE"]) == stage:
                    return module, overrides
            except Unresolved:
                continue
    module = "dft_stage_sram" if plan_rules.IS_SRAM[stage - 1] else "dft_stage_flop"
    overrides = {"STAGE": str(stage)}
    if not plan_rules.IS_SRAM[stage - 1]:
        overrides["HAS_TWIDDLE"] = "0" if stage == 1 else "1"
    return module, overrides


def find_latency(module, overrides, top_scope, placeholder, fallback=None):
    """Slots and source text of one unit, from the RTL where it can be read."""
    try:
        return module_latency(module, overrides, top_scope), f"{module} LATENCY", False, None
    except Unresolved as problem:
        reason = str(problem)
    if fallback and "dft_pkg" in PACKAGES:
        try:
            return PACKAGES["dft_pkg"].get(fallback), f"dft_pkg {fallback}", False, reason
        except Unresolved:
            pass
    return placeholder, "placeholder", True, reason


def read_units():
    """Every unit on the path from the last input beat to the output port."""
    load_packages()
    found, top_scope = top_instances()
    units = []
    reasons = {}

    # Read start and ring read
    units.append(Unit("Descriptor write and read start", 0, "Timing model", False,
                      extra_cycles=DESCRIPTOR_CYCLES, allowance=ALLOWANCE["start"]))
    slots, source, placeholder, reason = find_latency(
        "dft_sequencer", {}, top_scope, PLACEHOLDER_READ)
    units.append(Unit("Ring read and gain", slots, source, placeholder, allowance=ALLOWANCE["read"],
                      module="dft_sequencer"))
    reasons[units[-1].name] = reason

    # Stages
    for stage in range(1, plan_rules.STAGES + 1):
        module, overrides = stage_instance(found, stage, top_scope)
        fallback = None
        if module == "dft_stage_flop":
            try:
                twiddle = top_scope.evaluate(overrides.get("HAS_TWIDDLE", "1" if stage > 1 else "0"))
            except Unresolved:
                twiddle = stage > 1
            fallback = "FLOP_STAGE_TWIDDLE_LATENCY" if twiddle else "FLOP_STAGE_LATENCY"
        slots, source, placeholder, reason = find_latency(
            module, overrides, top_scope, PLACEHOLDER_STAGE[stage - 1], fallback)
        units.append(Unit(f"Stage {stage}", slots, source, placeholder,
                          allowance=ALLOWANCE["stage"][stage - 1], module=module))
        reasons[units[-1].name] = reason

    # Output stage, FIFO and port
    slots, source, placeholder, reason = find_latency(
        "dft_output", {}, top_scope, PLACEHOLDER_OUTPUT)
    units.append(Unit("Output stage, FIFO and port", slots, source, placeholder,
                      extra_cycles=PORT_CYCLES, allowance=ALLOWANCE["output"], module="dft_output"))
    reasons[units[-1].name] = reason
    return units, reasons


def part_latencies():
    """LATENCY of the twiddle unit (slots) and the butterfly (cycles), or None."""
    load_packages()
    _, top_scope = top_instances()
    parts = {}
    for module in ("dft_twiddle", "dft_butterfly"):
        try:
            parts[module] = module_latency(module, {}, top_scope)
        except Unresolved:
            parts[module] = None
    return parts


UNITS, REASONS = read_units()
READ_LATENCY = UNITS[1].slots
STAGE_LATENCY = tuple(unit.slots for unit in UNITS[2:2 + plan_rules.STAGES])
OUTPUT_LATENCY = UNITS[-1].slots


def total_cycles(units=None):
    return sum(unit.cycles for unit in (units or UNITS))


def main():
    for unit in UNITS:
        note = f" ({REASONS[unit.name]})" if REASONS.get(unit.name) else ""
        print(f"{unit.name:32s} {unit.slots:2d} slots {unit.cycles:3d} cycles  {unit.source}{note}")
    total = total_cycles()
    print(f"total {total} cycles, margin {FIXED_BOUND - total} cycles against {FIXED_BOUND}")
    for module, value in part_latencies().items():
        print(f"{module} LATENCY {value}")


if __name__ == "__main__":
    main()
