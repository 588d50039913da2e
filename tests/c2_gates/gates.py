#!/usr/bin/env python3
# ==========================================================================
# gates.py  Clock gates of an RTL tree and their mutants
# ==========================================================================
"""Usage: gates.py --reference DIR --design DIR [--top hdc]"""

import argparse
import math
import pathlib
import re
import sys

GATE = "hdc_clock_gate"
LATE_GATE = "hdc_clock_gate_late"
LATE_SOURCE = pathlib.Path(__file__).resolve().parent / "clock_gate_late.sv"


class ParseError(Exception):
    pass


# ---- Tokens ---------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[01xXzZ] | \d+'(?=\() | \d[\d_]*(?:\.\d+)?)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[A-Za-z_$][\w$]* | \\\S+)
  | (?P<operator><<< | >>> | === | !== | <= | >= | == | != | && | \|\| | << | >> | \+\+ | -- | \+: | -: | :: | '\{ | \S)
""", re.X)

KEYWORDS_SKIPPED = {"generate", "endgenerate"}
PROCEDURAL = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}


def strip_comments(text):
    """Comments become blanks of the same length, so offsets stay valid."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"',
                  lambda m: m.group(0) if m.group(0).startswith('"') else blank(m), text, flags=re.S)


def tokenize(text):
    tokens = []
    position = 0
    clean = strip_comments(text)
    while position < len(clean):
        match = TOKEN.match(clean, position)
        if not match:
            raise ParseError(f"no token at offset {position}: {clean[position:position + 20]!r}")
        if match.lastgroup != "space":
            tokens.append((match.group(0), match.start(), match.end()))
        position = match.end()
    return tokens


# ---- Constant expressions -------------------------------------------------

class Evaluator:
    """Integer constant expressions: parameters, genvars, +-*/%, shifts,
    compares, logic, ?: and $clog2."""

    PRECEDENCE = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!="], ["<", "<=", ">", ">="],
                  ["<<", ">>", "<<<", ">>>"], ["+", "-"], ["*", "/", "%"]]

    def __init__(self, tokens, lookup):
        self.tokens = [token[0] if isinstance(token, tuple) else token for token in tokens]
        self.lookup = lookup
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected and token != expected):
            raise ParseError(f"expression {' '.join(self.tokens)}: expected {expected or 'more'}")
        self.index += 1
        return token

    def value(self):
        result = self.ternary()
        if self.peek() is not None:
            raise ParseError(f"expression {' '.join(self.tokens)}: {self.peek()} left over")
        return result

    def ternary(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take()
            high = self.ternary()
            self.take(":")
            low = self.ternary()
            return high if condition else low
        return condition

    def binary(self, level):
        if level == len(self.PRECEDENCE):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.PRECEDENCE[level]:
            operator = self.take()
            right = self.binary(level + 1)
            left = {"||": lambda a, b: int(bool(a) or bool(b)), "&&": lambda a, b: int(bool(a) and bool(b)),
                    "|": lambda a, b: a | b, "^": lambda a, b: a ^ b, "&": lambda a, b: a & b,
                    "==": lambda a, b: int(a == b), "!=": lambda a, b: int(a != b),
                    "<": lambda a, b: int(a < b), "<=": lambda a, b: int(a <= b),
                    ">": lambda a, b: int(a > b), ">=": lambda a, b: int(a >= b),
                    "<<": lambda a, b: a << b, ">>": lambda a, b: a >> b,
                    "<<<": lambda a, b: a << b, ">>>": lambda a, b: a >> b,
                    "+": lambda a, b: a + b, "-": lambda a, b: a - b, "*": lambda a, b: a * b,
                    "/": lambda a, b: int(a / b), "%": lambda a, b: int(math.fmod(a, b))}[operator](left, right)
        return left

    def unary(self):
        token = self.peek()
        if token in ("-", "+", "!", "~"):
            self.take()
            operand = self.unary()
            return {"-": -operand, "+": operand, "!": int(not operand), "~": ~operand}[token]
        if token == "(":
            self.take()
            result = self.ternary()
            self.take(")")
            return result
        if token == "$clog2":
            self.take()
            self.take("(")
            argument = self.ternary()
            self.take(")")
            return max(0, (argument - 1).bit_length())
        self.take()
        if re.fullmatch(r"\d[\d_]*", token):
            return int(token.replace("_", ""))
        sized = re.fullmatch(r"\d*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", token)
        if sized:
            return int(sized.group(2).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[sized.group(1).lower()])
        if re.fullmatch(r"\d+'", token):
            self.take("(")
            result = self.ternary()
            self.take(")")
            return result
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            return self.lookup(token)
        raise ParseError(f"expression {' '.join(self.tokens)}: cannot evaluate {token}")


# ---- Modules --------------------------------------------------------------

class Scope:
    def __init__(self, kind, label=None, variable=None, start=None, condition=None, test=None):
        self.kind = kind            # loop, if or block
        self.label = label
        self.variable = variable
        self.start = start
        self.test = test
        self.condition = condition  # list of (tokens, wanted truth)


class Instance:
    def __init__(self, master, name, scopes, start, end, master_end, open_paren, overrides, connections):
        self.master = master
        self.name = name
        self.scopes = scopes
        self.start = start            # offset of the master's name
        self.end = end                # offset after the closing ;
        self.master_end = master_end  # offset after the master's name
        self.open_paren = open_paren  # offset after the ( of the connections
        self.overrides = overrides    # parameter name: tokens
        self.connections = connections  # port name: (tokens, start, end)


class Module:
    def __init__(self, name, path, start, end):
        self.name = name
        self.path = path
        self.start = start
        self.end = end
        self.parameters = {}
        self.ports = {}
        self.signals = set()
        self.instances = []


class Parser:
    def __init__(self, tokens, path, text):
        self.tokens = tokens
        self.path = path
        self.text = text
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position][0] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[0] != expected:
            raise ParseError(f"{self.path}:{self.line()}: expected '{expected}', found '{token[0]}'")
        self.index += 1
        return token

    def line(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        return self.text.count("\n", 0, offset) + 1

    def balanced(self, opening="(", closing=")"):
        """Takes a bracketed group and returns the tokens inside it."""
        self.take(opening)
        depth = 1
        inside = []
        while True:
            token = self.take()
            if token[0] in ("(", "[", "{", "'{"):
                depth += 1
            elif token[0] in (")", "]", "}"):
                depth -= 1
                if depth == 0:
                    if token[0] != closing:
                        raise ParseError(f"{self.path}:{self.line()}: '{token[0]}' closes '{opening}'")
                    return inside
            inside.append(token)

    def skip_statement_end(self):
        depth = 0
        while True:
            token = self.take()[0]
            if token in ("(", "[", "{", "'{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def skip_to(self, keyword):
        while self.take()[0] != keyword:
            pass

    def label(self):
        if self.peek() == ":":
            self.take()
            return self.take()[0]
        return None

    # ---- Procedural code, skipped

    def statement(self):
        token = self.peek()
        if token in ("unique", "unique0", "priority"):
            self.take()
            return self.statement()
        if token == "begin":
            self.take()
            self.label()
            while self.peek() != "end":
                self.statement()
            self.take("end")
            self.label()
        elif token == "fork":
            self.take()
            self.label()
            while self.peek() not in ("join", "join_any", "join_none"):
                self.statement()
            self.take()
            self.label()
        elif token == "if":
            self.take()
            self.balanced()
            self.statement()
            if self.peek() == "else":
                self.take()
                self.statement()
        elif token in ("case", "casez", "casex"):
            depth = 0
            while True:
                word = self.take()[0]
                if word in ("case", "casez", "casex"):
                    depth += 1
                elif word == "endcase":
                    depth -= 1
                    if depth == 0:
                        break
        elif token in ("for", "while", "repeat", "foreach"):
            self.take()
            self.balanced()
            self.statement()
        elif token == "forever":
            self.take()
            self.statement()
        elif token in ("@", "#"):
            self.take()
            if self.peek() == "(":
                self.balanced()
            else:
                self.take()
            self.statement()
        else:
            self.skip_statement_end()

    # ---- Module header

    def parameter_list(self, module):
        inside = self.balanced()
        for group in split_commas(inside):
            words = [t[0] for t in group]
            if "=" not in words:
                raise ParseError(f"{self.path}: parameter without a default in {module.name}")
            at = words.index("=")
            names = [word for word in words[:at] if re.fullmatch(r"[A-Za-z_]\w*", word)]
            if not names:
                raise ParseError(f"{self.path}: unparsed parameter in {module.name}")
            module.parameters[names[-1]] = group[at + 1:]

    def port_list(self, module):
        inside = self.balanced()
        direction = None
        for group in split_commas(inside):
            words = [t[0] for t in group]
            for word in words:
                if word in ("input", "output", "inout"):
                    direction = word
            depth = 0
            names = []
            for word in words:
                if word in ("[", "("):
                    depth += 1
                elif word in ("]", ")"):
                    depth -= 1
                elif depth == 0 and re.fullmatch(r"[A-Za-z_]\w*", word):
                    names.append(word)
            if not names or direction is None:
                raise ParseError(f"{self.path}: unparsed port in {module.name}: {' '.join(words)}")
            module.ports[names[-1]] = direction
            module.signals.add(names[-1])

    # ---- Module body

    def module(self, known):
        start = self.take("module")[1]
        name = self.take()[0]
        module = Module(name, self.path, start, None)
        if self.peek() == "#":
            self.take()
            self.parameter_list(module)
        if self.peek() == "(":
            self.port_list(module)
        self.take(";")

        scopes = []
        last_if = None
        while True:
            token = self.peek()
            if token is None:
                raise ParseError(f"{self.path}: {name} has no endmodule")
            if token == "endmodule":
                module.end = self.take()[2]
                if scopes:
                    raise ParseError(f"{self.path}: {name} ends inside a generate block")
                return module
            if token in KEYWORDS_SKIPPED:
                self.take()
                continue
            if token == "else":
                if last_if is None:
                    raise ParseError(f"{self.path}:{self.line()}: else without if")
                self.take()
                taken = [(tokens, not wanted) if i == len(last_if) - 1 else (tokens, wanted)
                         for i, (tokens, wanted) in enumerate(last_if)]
                if self.peek() == "if":
                    self.take()
                    condition = self.balanced()
                    self.take("begin")
                    scopes.append(Scope("if", self.label(), condition=taken + [(condition, True)]))
                else:
                    self.take("begin")
                    scopes.append(Scope("if", self.label(), condition=taken))
                last_if = None
                continue
            last_if = None
            if token in ("localparam", "parameter"):
                self.take()
                statement = []
                while self.peek() != ";":
                    statement.append(self.take())
                self.take(";")
                for group in split_commas(statement):
                    words = [t[0] for t in group]
                    if "=" not in words:
                        raise ParseError(f"{self.path}:{self.line()}: unparsed parameter")
                    at = words.index("=")
                    module.parameters[words[at - 1]] = group[at + 1:]
            elif token in PROCEDURAL:
                self.take()
                self.statement()
            elif token in ("function", "task"):
                self.skip_to("end" + token)
                self.label()
            elif token in ("assign", "typedef", "genvar"):
                self.skip_statement_end()
            elif token == "for":
                self.take()
                header = self.balanced()
                scopes.append(self.loop_scope(header))
                self.take("begin")
                scopes[-1].label = self.label()
            elif token == "if":
                self.take()
                condition = self.balanced()
                self.take("begin")
                scopes.append(Scope("if", self.label(), condition=[(condition, True)]))
            elif token == "begin":
                self.take()
                scopes.append(Scope("block", self.label()))
            elif token == "end":
                self.take()
                self.label()
                if not scopes:
                    raise ParseError(f"{self.path}:{self.line()}: end outside a generate block")
                closed = scopes.pop()
                if closed.kind == "if":
                    last_if = closed.condition
            elif token in ("case", "casez", "casex"):
                raise ParseError(f"{self.path}:{self.line()}: generate case is not handled")
            elif token in known or (re.fullmatch(r"[A-Za-z_]\w*", token) and self.looks_like_instance()):
                module.instances.append(self.instance(list(scopes)))
            else:
                statement = []
                depth = 0
                while True:
                    word = self.take()[0]
                    if word in ("(", "[", "{", "'{"):
                        depth += 1
                    elif word in (")", "]", "}"):
                        depth -= 1
                    elif word == ";" and depth == 0:
                        break
                    if depth == 0:
                        statement.append(word)
                for group in split_commas(statement):
                    if "=" in group:
                        group = group[:group.index("=")]
                    names = [w for w in group if re.fullmatch(r"[A-Za-z_]\w*", w)]
                    if names:
                        module.signals.add(names[-1])

    def looks_like_instance(self):
        """NAME [#(...)] NAME ( is an instance, NAME NAME ; a declaration."""
        position = self.index + 1
        if position < len(self.tokens) and self.tokens[position][0] == "#":
            return True
        return (position + 1 < len(self.tokens) and re.fullmatch(r"[A-Za-z_]\w*", self.tokens[position][0])
                and self.tokens[position + 1][0] == "(")

    def loop_scope(self, header):
        parts = split_on(header, ";")
        if len(parts) != 3:
            raise ParseError(f"{self.path}:{self.line()}: unparsed generate loop")
        init, test, step = parts
        words = [t[0] for t in init]
        if words[:1] == ["genvar"]:
            words = words[1:]
            init = init[1:]
        if len(words) < 3 or words[1] != "=":
            raise ParseError(f"{self.path}:{self.line()}: unparsed generate loop start")
        variable = words[0]
        step_words = [t[0] for t in step]
        if step_words not in ([variable, "++"], ["++", variable], [variable, "+", "=", "1"],
                              [variable, "=", variable, "+", "1"]):
            raise ParseError(f"{self.path}:{self.line()}: generate loop step {' '.join(step_words)} not handled")
        return Scope("loop", variable=variable, start=init[2:], test=test)

    def instance(self, scopes):
        master_token = self.take()
        overrides = {}
        if self.peek() == "#":
            self.take()
            for group in split_commas(self.balanced()):
                words = [t[0] for t in group]
                if len(words) < 4 or words[0] != "." or words[2] != "(" or words[-1] != ")":
                    raise ParseError(f"{self.path}:{self.line()}: only named parameter overrides are handled")
                overrides[words[1]] = group[3:-1]
        name = self.take()[0]
        if self.peek() == "[":
            raise ParseError(f"{self.path}:{self.line()}: instance arrays are not handled")
        open_paren = self.tokens[self.index][2]
        connections = {}
        for group in split_commas(self.balanced()):
            words = [t[0] for t in group]
            if words == [".", "*"]:
                raise ParseError(f"{self.path}:{self.line()}: .* connections are not handled")
            if len(words) == 2 and words[0] == ".":
                connections[words[1]] = ([group[1]], group[1][1], group[1][2])
                continue
            if len(words) < 3 or words[0] != "." or words[2] != "(" or words[-1] != ")":
                raise ParseError(f"{self.path}:{self.line()}: only named connections are handled in {name}")
            inside = group[3:-1]
            span = (inside[0][1], inside[-1][2]) if inside else (group[2][2], group[2][2])
            connections[words[1]] = (inside, span[0], span[1])
        end = self.take(";")[2]
        return Instance(master_token[0], name, scopes, master_token[1], end, master_token[2], open_paren,
                        overrides, connections)


def split_commas(tokens):
    return split_on(tokens, ",")


def split_on(tokens, separator):
    groups = [[]]
    depth = 0
    for token in tokens:
        word = token[0] if isinstance(token, tuple) else token
        if word in ("(", "[", "{", "'{"):
            depth += 1
        elif word in (")", "]", "}"):
            depth -= 1
        if word == separator and depth == 0:
            groups.append([])
        else:
            groups[-1].append(token)
    return [group for group in groups if group]


# ---- Tree -----------------------------------------------------------------

class Tree:
    """An RTL folder: its modules and the elaborated instance paths."""

    def __init__(self, folder, top="hdc"):
        self.folder = pathlib.Path(folder)
        self.top = top
        self.texts = {}
        self.modules = {}
        sources = sorted(self.folder.glob("*.sv"))
        if not sources:
            raise ParseError(f"no RTL in {self.folder}")
        names = set()
        for source in sources:
            text = source.read_text()
            self.texts[source] = text
            names.update(re.findall(r"^\s*module\s+(\w+)", strip_comments(text), re.M))
        for source in sources:
            text = self.texts[source]
            parser = Parser(tokenize(text), source, text)
            while parser.peek() is not None:
                if parser.peek() == "module":
                    module = parser.module(names)
                    if module.name in self.modules:
                        raise ParseError(f"module {module.name} defined twice")
                    self.modules[module.name] = module
                elif parser.peek() in ("package", "interface", "program", "class"):
                    raise ParseError(f"{source}: {parser.peek()} is not handled")
                else:
                    parser.take()
        if top not in self.modules:
            raise ParseError(f"no module {top} in {self.folder}")
        self.gates = []
        self.paths = {}
        self.elaborate(self.modules[top], {}, [], [])

    def parameters(self, module, overrides, parent_lookup):
        values = {}

        def lookup(name, pending=()):
            if name in values:
                return values[name]
            if name in pending:
                raise ParseError(f"{module.name}: parameter {name} depends on itself")
            if name in overrides:
                value = Evaluator(overrides[name], parent_lookup).value()
            elif name in module.parameters:
                value = Evaluator(module.parameters[name], lambda n: lookup(n, pending + (name,))).value()
            else:
                raise ParseError(f"{module.name}: {name} is no parameter")
            values[name] = value
            return value

        for name in overrides:
            if name not in module.parameters:
                raise ParseError(f"{module.name} has no parameter {name}")
        return lookup

    def scope_paths(self, scopes, lookup):
        """Every assignment of the loop variables that reaches the inner
        scope, with the generate path of each."""
        results = [({}, [])]
        for scope in scopes:
            grown = []
            for variables, path in results:
                def local(name, variables=variables):
                    return variables[name] if name in variables else lookup(name)
                if scope.kind == "loop":
                    value = Evaluator(scope.start, local).value()
                    count = 0
                    while True:
                        inner = dict(variables, **{scope.variable: value})
                        if not Evaluator(scope.test, lambda n, inner=inner: inner[n] if n in inner else lookup(n)).value():
                            break
                        if scope.label is None:
                            raise ParseError("an unnamed generate loop holds an instance")
                        grown.append((inner, path + [f"{scope.label}[{value}]"]))
                        value += 1
                        count += 1
                        if count > 100000:
                            raise ParseError("a generate loop does not end")
                elif scope.kind == "if":
                    if all(bool(Evaluator(tokens, local).value()) == wanted for tokens, wanted in scope.condition):
                        if scope.label is None:
                            raise ParseError("an unnamed generate block holds an instance")
                        grown.append((variables, path + [scope.label]))
                else:
                    grown.append((variables, path + ([scope.label] if scope.label else [])))
            results = grown
        return results

    def elaborate(self, module, overrides, parent_lookup_chain, path):
        lookup = self.parameters(module, overrides, parent_lookup_chain[-1] if parent_lookup_chain else None)
        for instance in module.instances:
            for variables, generate_path in self.scope_paths(instance.scopes, lookup):
                here = path + generate_path + [instance.name]
                dotted = ".".join(here)
                if instance.master == GATE:
                    enable = instance.connections.get("en")
                    if enable is None:
                        raise ParseError(f"{dotted}: no enable connected")
                    self.gates.append(Gate(dotted, module, instance, variables, self.expression(module, enable)))
                elif instance.master in self.modules:
                    child = self.modules[instance.master]
                    self.paths.setdefault(child.name, []).append((dotted, module.name, instance, variables))

                    def parent(name, variables=variables):
                        return variables[name] if name in variables else lookup(name)
                    self.elaborate(child, instance.overrides, parent_lookup_chain + [parent], here)

    def expression(self, module, connection):
        _, start, end = connection
        text = self.texts[module.path][start:end]
        return re.sub(r"\s+", " ", strip_comments(text)).strip()


class Gate:
    def __init__(self, path, module, instance, variables, expression):
        self.path = path
        self.module = module
        self.instance = instance
        self.variables = variables
        self.raw_expression = expression
        self.expression = expression
        for name, value in variables.items():
            self.expression = re.sub(rf"\b{re.escape(name)}\b", str(value), self.expression)


def added_gates(reference, design):
    """Gates of the design that the reference lacks at the same path with
    the same enable, and the reference's gates that the design lacks."""
    old = {gate.path: gate.expression for gate in reference.gates}
    new = {gate.path: gate.expression for gate in design.gates}
    added = [gate for gate in design.gates if old.get(gate.path) != gate.expression]
    removed = [gate for gate in reference.gates if new.get(gate.path) != gate.expression]
    return added, removed


# ---- Mutants --------------------------------------------------------------

def write_mutant(tree, gate, folder, late=True):
    """Writes a copy of the tree in which one gate's enable is held low in
    the first cycle of every run of it being high. Modules that sit at
    several places on the way down are copied, so that only this gate
    changes. With late off, the copy goes through the same edits but keeps
    the enable."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.sv"):
        stale.unlink()

    # The chain of instances from the top down to the gate's module
    chain = []
    path = gate.path.split(".")
    module = gate.module
    while module.name != tree.top:
        places = tree.paths.get(module.name, [])
        prefix = ".".join(path[:-1])
        matches = [place for place in places if prefix == place[0] or prefix.startswith(place[0] + ".")]
        if len(matches) != 1:
            raise ParseError(f"{gate.path}: {module.name} is not placed once on the way to the gate")
        place = matches[0]
        chain.append((module, place, len(places)))
        path = place[0].split(".") + ["x"]
        module = tree.modules[place[1]]
    chain.reverse()

    edits = {}
    renamed = {}

    # Copies for modules placed more than once
    for module, (dotted, parent, instance, _), count in chain:
        if count == 1:
            continue
        same_statement = [p for p in tree.paths[module.name] if p[2] is instance]
        if len(same_statement) > 1:
            raise ParseError(f"{dotted}: the instance sits in a generate loop, which no copy can single out")
        renamed[module.name] = f"{module.name}_late"
        edits.setdefault(renamed.get(parent, parent), []).append(
            (instance.start, instance.master_end, renamed[module.name]))

    # The gate itself
    if "rst_n" not in gate.module.signals:
        raise ParseError(f"{gate.path}: {gate.module.name} has no rst_n for the delayed enable")
    if gate.instance.overrides or "clk" not in gate.instance.connections:
        raise ParseError(f"{gate.path}: a gate with parameters or without a clock is not handled")
    selection = " && ".join(f"({name} == {value})" for name, value in gate.variables.items()
                            if any(s.kind == "loop" and s.variable == name for s in gate.instance.scopes))
    condition = (selection or "1'b1") if late else "1'b0"
    owner = renamed.get(gate.module.name, gate.module.name)
    edits.setdefault(owner, []).append(
        (gate.instance.start, gate.instance.master_end, f"{LATE_GATE} #(.LATE({condition}))"))
    text = tree.texts[gate.module.path]
    indent = re.match(r"\s*", text[gate.instance.open_paren:]).group(0)
    edits[owner].append((gate.instance.open_paren, gate.instance.open_paren, f"{indent}.rst_n   (rst_n),"))

    # Files: originals with in-place edits, then the copies
    copies = []
    for source, text in tree.texts.items():
        pieces = []
        for module in sorted((m for m in tree.modules.values() if m.path == source), key=lambda m: m.start):
            if module.name in renamed:
                body = apply(text, module.start, module.end, edits.get(renamed[module.name], []))
                body = re.sub(rf"^(\s*module\s+){module.name}\b", rf"\g<1>{renamed[module.name]}", body, count=1)
                copies.append((renamed[module.name], body))
            if module.name in edits:
                pieces.append((module.start, module.end, apply(text, module.start, module.end, edits[module.name])))
        output = []
        position = 0
        for start, end, body in pieces:
            output.append(text[position:start])
            output.append(body)
            position = end
        output.append(text[position:])
        (folder / source.name).write_text("".join(output))
    for name, body in copies:
        (folder / f"{name}.sv").write_text(body + "\n")
    (folder / f"{LATE_GATE}.sv").write_text(LATE_SOURCE.read_text())
    return condition


def apply(text, start, end, edits):
    body = text[start:end]
    for edit_start, edit_end, replacement in sorted(edits, reverse=True):
        if not start <= edit_start <= edit_end <= end:
            raise ParseError("an edit falls outside its module")
        body = body[:edit_start - start] + replacement + body[edit_end - start:]
    return body


# ---- Main -----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="hdc")
    args = parser.parse_args()
    try:
        reference = Tree(args.reference, args.top)
        design = Tree(args.design, args.top)
    except ParseError as error:
        print(f"FAIL  parse  {error}")
        return 1
    added, removed = added_gates(reference, design)
    print(f"{len(reference.gates)} gates in {args.reference}, {len(design.gates)} in {args.design}")
    for gate in added:
        print(f"added    {gate.path:<36} {gate.expression}")
    for gate in removed:
        print(f"removed  {gate.path:<36} {gate.expression}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
