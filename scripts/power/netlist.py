# ============================================================================
# netlist.py
# Reader of the flow's flat gate-level netlists
# ============================================================================

import re
from dataclasses import dataclass, field


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)      # name: (direction, bits)
    wires: dict = field(default_factory=dict)      # name: bits
    instances: list = field(default_factory=list)  # (master, name, {pin: [net bit, ...]})
    assigns: list = field(default_factory=list)    # (left bit, right bit)


# A net bit is written as an identifier, an escaped identifier that ends at
# a space, or either with an index.
_IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
_BIT = re.compile(rf"({_IDENTIFIER})\s*(?:\[(\d+)\])?")
_RANGE = re.compile(r"\[(\d+):(\d+)\]")


def plain(name):
    """A name as the timer prints it: no escape, no trailing space."""
    return name.strip().lstrip("\\").replace("\\", "")


def bits_of(text):
    """Expands a range into the bit indices, most significant first; None for a scalar."""
    match = _RANGE.search(text or "")
    if not match:
        return None
    high, low = int(match[1]), int(match[2])
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def net_bits(text):
    """The net bits of one connection, in the order written (constants as None)."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        parts, depth, current = [], 0, ""
        for character in inner + ",":
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        return [bit for part in parts for bit in net_bits(part)]
    if re.match(r"^\d*'[bhd]", text):
        return [None]
    match = _BIT.match(text + " ")
    if not match:
        raise ValueError(f"cannot read the connection {text!r}")
    name = plain(match[1])
    return [f"{name}[{match[2]}]" if match[2] is not None else name]


def read(path):
    """{module name: Module} of a netlist file."""
    text = open(path).read()
    modules = {}
    for found in re.finditer(r"^module\s+(\S+)\s*\(.*?\);\n(.*?)^endmodule", text, re.M | re.S):
        module = Module(found[1])
        body = found[2]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                rest = statement[len(head):].strip()
                bits = bits_of(rest)
                rest = _RANGE.sub("", rest).strip()
                for name in (plain(part) for part in re.split(r",\s*", rest) if part.strip()):
                    if head == "wire":
                        module.wires.setdefault(name, bits)
                    else:
                        module.ports[name] = (head, bits)
            elif head == "assign":
                left, right = statement[len(head):].split("=", 1)
                for target, source in zip(net_bits(left), net_bits(right)):
                    module.assigns.append((target, source))
            else:
                match = re.match(rf"^([A-Za-z_][\w$]*)\s+({_IDENTIFIER}|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise ValueError(f"{path}: cannot read the statement {statement[:80]!r}")
                pins = {}
                for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match[3], re.S):
                    pins[pin] = net_bits(connection)
                module.instances.append((match[1], plain(match[2]), pins))
        modules[module.name] = module
    if not modules:
        raise ValueError(f"{path} holds no module")
    return modules


def written(name):
    """How a declared net is written in the module's text."""
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def nets(module):
    """Every net bit of a module: (name as the timer prints it, reference in the text)."""
    found = []
    declared = {name: bits for name, (direction, bits) in module.ports.items()}
    declared |= {name: bits for name, bits in module.wires.items() if name not in declared}
    for name, bits in declared.items():
        if bits:
            found += [(f"{name}[{bit}]", f"{written(name)}[{bit}]") for bit in bits]
        else:
            found.append((name, written(name)))
    return found
