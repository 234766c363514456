#!/usr/bin/env python3
"""New logic of the ECO, to and from the spare-type synthesis.

  eco_logic.py rtl LOGIC LIBERTY MODULE.v PORTS
      the cells of LOGIC (written by the ECO step) as one module of
      assignments, from the Liberty functions, and the port names
  eco_logic.py cells MAPPED.v PORTS CELLS
      the synthesized module as cell lines on the design's net names
"""

import re
import sys


# Ties in the mapped logic stand for constants
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", "1"), "sg13g2_tielo": ("L_LO", "0")}

# Synthesis adds buffers where an output repeats an input, and for fanout
FEEDTHROUGH_CELLS = {"sg13g2_buf_4": ("A", "X")}


def fail(message):
    print(f"eco logic: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_list(text):
    """Split one line of a Tcl list, with braces for nested lists."""
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                fail(f"unbalanced line: {text}")
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            if char == "\\" and depth == 0:
                continue
            word += char
    if depth:
        fail(f"unbalanced line: {text}")
    if word:
        items.append(word)
    return items


def tcl_word(word):
    return "{" + word + "}" if re.search(r"[\s\[\]$\\{}]", word) else word


def liberty_functions(path):
    """Output pins and their functions, by cell."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {"inputs": [], "outputs": {}}
                cell_depth = depth
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                if match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                elif match.group(1) == "output":
                    cells[cell]["outputs"].setdefault(pin, None)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                cells[cell]["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def verilog_expression(function, pins):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\s+", function)
    if "".join(tokens) != function:
        fail(f"cannot read function {function}")
    out = []
    previous_operand = False
    for token in tokens:
        if token.isspace():
            continue
        operand = re.match(r"[A-Za-z_]", token) or token == "("
        if operand and previous_operand:
            out.append("&")
        if token in ("!",):
            out.append("~")
            previous_operand = False
            continue
        if token == "'":
            fail(f"postfix negation in {function}")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in ("(", ")"):
            out.append(token)
        else:
            if token not in pins:
                fail(f"function {function} names {token}, not a pin")
            out.append(pins[token])
        previous_operand = token == ")" or bool(re.match(r"[A-Za-z_]", token))
    return " ".join(out)


def to_rtl(logic_path, liberty_path, module_path, ports_path):
    functions = liberty_functions(liberty_path)
    cells, inputs, outputs = [], [], []
    with open(logic_path) as stream:
        for line in stream:
            if not line.strip():
                continue
            items = tcl_list(line.strip())
            if items[0] == "cell" and len(items) == 4:
                cells.append((items[1], items[2], tcl_list(items[3])))
            elif items[0] == "input" and len(items) == 2:
                inputs.append(items[1])
            elif items[0] == "output" and len(items) == 2:
                outputs.append(items[1])
            else:
                fail(f"unexpected line in {logic_path}: {line.strip()}")
    if not cells:
        fail(f"no cells in {logic_path}")

    names = {}
    for index, net in enumerate(inputs):
        names[net] = f"in_{index}"
    for index, net in enumerate(outputs):
        if net in names:
            fail(f"net {net} is both an input and an output")
        names[net] = f"out_{index}"
    wires = []
    for _, _, pins in cells:
        for net in pins[1::2]:
            if net not in names:
                names[net] = f"w_{len(wires)}"
                wires.append(net)

    lines = [f"module eco_logic ({', '.join([names[n] for n in inputs] + [names[n] for n in outputs])});"]
    lines += [f"  input {names[n]};" for n in inputs]
    lines += [f"  output {names[n]};" for n in outputs]
    lines += [f"  wire {names[n]};" for n in wires]
    for name, master, pins in cells:
        if master not in functions:
            fail(f"cell {name}: no Liberty cell {master}")
        connected = dict(zip(pins[0::2], pins[1::2]))
        known = {pin: names[net] for pin, net in connected.items()}
        for pin in functions[master]["inputs"]:
            if pin not in known:
                fail(f"cell {name} ({master}) has no net on input {pin}")
        for pin, function in functions[master]["outputs"].items():
            if pin not in connected:
                continue
            if function is None:
                fail(f"cell {name} ({master}) output {pin} has no function")
            lines.append(f"  assign {known[pin]} = {verilog_expression(function, known)};")
    lines.append("endmodule")
    with open(module_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(ports_path, "w") as stream:
        for net, name in names.items():
            if name.startswith(("in_", "out_")):
                stream.write(f"{name} {tcl_word(net)}\n")
    print(f"eco logic: {len(cells)} cells, {len(inputs)} inputs, {len(outputs)} outputs")


def to_cells(netlist_path, ports_path, cells_path):
    ports = {}
    with open(ports_path) as stream:
        for line in stream:
            items = tcl_list(line.strip())
            if len(items) != 2:
                fail(f"unexpected line in {ports_path}: {line.strip()}")
            ports[items[0]] = items[1]
    text = open(netlist_path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+eco_logic\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"no module eco_logic in {netlist_path}")

    def net_name(token):
        token = token.strip()
        if token in ports:
            return ports[token]
        if re.fullmatch(r"\\?[\w$.\[\]]+", token):
            return "spare_net" + token.lstrip("\\")
        fail(f"cannot read net {token}")

    out = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire)\b", statement) or statement.startswith("("):
            continue
        match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if match and re.fullmatch(r"1'b[01]", match.group(2)):
            out.append(f"const {tcl_word(net_name(match.group(1)))} {match.group(2)[-1]}")
            continue
        if match:
            out.append(f"alias {tcl_word(net_name(match.group(1)))} {tcl_word(net_name(match.group(2)))}")
            continue
        match = re.fullmatch(r"(\w+)\s+(\\?\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"cannot read statement: {statement}")
        master, instance, connections = match.groups()
        if master in TIE_CELLS:
            tie_pin, value = TIE_CELLS[master]
            tie = re.search(r"\." + tie_pin + r"\s*\(\s*([^)]*?)\s*\)", connections)
            if not tie:
                fail(f"tie {instance} drives nothing")
            out.append(f"const {tcl_word(net_name(tie.group(1)))} {value}")
            continue
        ends = dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", connections))
        if master in FEEDTHROUGH_CELLS and ends.get(FEEDTHROUGH_CELLS[master][0], "").strip() in ports:
            # A buffer that only passes an input of the logic on: its loads
            # take that net itself. Buffers inside the logic serve fanout.
            source_pin, out_pin = FEEDTHROUGH_CELLS[master]
            if out_pin not in ends:
                fail(f"buffer {instance} is not connected")
            out.append(f"alias {tcl_word(net_name(ends[out_pin]))} {tcl_word(net_name(ends[source_pin]))}")
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", connections):
            if not net:
                continue
            if "'" in net:
                fail(f"constant on {instance}/{pin}")
            pins += [pin, net_name(net)]
        out.append(f"cell {tcl_word('spare_logic' + instance.lstrip(chr(92)))} {master} {{{' '.join(tcl_word(p) for p in pins)}}}")
    with open(cells_path, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"eco logic: {sum(1 for line in out if line.startswith('cell'))} mapped cells, "
          f"{sum(1 for line in out if line.startswith('alias'))} straight nets, "
          f"{sum(1 for line in out if line.startswith('const'))} constant nets")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "rtl":
        to_rtl(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "cells":
        to_cells(*sys.argv[2:])
    else:
        fail("usage: eco_logic.py rtl LOGIC LIBERTY MODULE.v PORTS | cells MAPPED.v PORTS CELLS")
