# ============================================================================
# eco_liberty.py  Cell functions and flat netlists for the ECO
# ============================================================================
import gzip
import re

MAX_LEAVES = 12


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths):
    """Map each cell to its pins: {cell: {"inputs": [...], "outputs": {pin: function}, "sequential": bool}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open_text(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
            match = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                if match.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
            match = re.match(r"function\s*:\s*\"(.*)\"", line)
            if match and pin:
                cell["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    """Turn a Liberty function into a Python expression over integer masks."""
    text = re.sub(r"(\w+)\s*'", r"!\1", function)
    text = text.replace("*", "&").replace("+", "|").replace("!", "~")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return text


def evaluate(function, values, full):
    names = {name: value for name, value in values.items()}
    names["__builtins__"] = {}
    text = python_expression(function)
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "FULL", text)
    names["FULL"] = full
    return eval(text, names) & full


def read_netlist(path):
    """Flat structural Verilog: ports, and instances with their pin nets."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs = set(), set()
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        bits = [None]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = range(min(high, low), max(high, low) + 1)
        for name in names.split(","):
            name = name.strip()
            target = inputs if direction == "input" else outputs
            for bit in bits:
                target.add(name if bit is None else "%s[%d]" % (name, bit))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return inputs, outputs, instances
