#!/usr/bin/env python3
"""Zero-delay Verilog models, from their Liberty functions, of the cells that netlists use."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def parse_groups(text):
    """Liberty text as nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    # A simple attribute ends at its semicolon or, where that is missing, at
    # the end of its line.
    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            skip_lines()
            if position == len(tokens):
                break
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            following = tokens[position]
            if following == ":":
                position += 1
                values = []
                while tokens[position] not in (";", "}", "\n"):
                    values.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(values).strip('"')
            elif following == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_lines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, values)
            else:
                raise ValueError(f"unexpected Liberty token {following!r} after {name!r}")
        return (kind, arguments, attributes, children)

    root = group("root", [])
    return root[3]


def cells_of(path, wanted):
    """The groups of the wanted cells in one Liberty file."""
    text = read_text(path)
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        if match.group(1) not in wanted:
            continue
        depth = 1
        end = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        cells[match.group(1)] = parse_groups(text[match.start():end])[0]
    return cells


def expression(text):
    """A Liberty boolean function as a Verilog expression."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\S", text)
    out = []
    previous = None
    for part in parts:
        operand_end = previous is not None and (re.match(r"\w", previous) or previous in (")", "'"))
        operand_start = re.match(r"\w", part) or part in ("(", "!")
        if operand_end and operand_start:
            out.append("&")
        if part == "!":
            out.append("~")
        elif part == "*":
            out.append("&")
        elif part == "+":
            out.append("|")
        elif part == "'":
            # postfix inversion applies to the operand just written
            if out[-1] == ")":
                depth = 0
                for index in range(len(out) - 1, -1, -1):
                    depth += out[index] == ")"
                    depth -= out[index] == "("
                    if depth == 0:
                        out.insert(index, "~")
                        break
            else:
                out[-1] = "~" + out[-1]
        elif part in ("0", "1"):
            out.append("1'b" + part)
        else:
            out.append(part)
        previous = part
    return " ".join(out)


def model(name, cell):
    _, _, attributes, children = cell
    inputs = []
    outputs = []
    functions = {}
    states = {}
    sequentials = []
    for child in children:
        kind = child[0]
        if kind == "pin":
            direction = child[2].get("direction")
            pin = child[1][0]
            if direction == "input":
                inputs.append(pin)
            elif direction == "output":
                outputs.append(pin)
                if "function" in child[2]:
                    functions[pin] = child[2]["function"]
                elif "state_function" in child[2]:
                    states[pin] = child[2]["state_function"]
        elif kind in ("ff", "latch", "statetable"):
            sequentials.append(child)

    if not outputs:
        raise ValueError(f"{name}: no output pin in its Liberty view")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    for kind, arguments, group_attributes, _ in sequentials:
        # The clock gate's statetable is not read. Its type names the standard
        # behaviour: a latch open while CLK is low, enabled by ENA or SE.
        if kind == "statetable":
            gate = attributes.get("clock_gating_integrated_cell", "")
            if gate != "latch_posedge_precontrol":
                raise ValueError(f"{name}: statetable without a known clock gate type ({gate or 'none'})")
            state = arguments[1]
            clock = next(pin for pin in inputs if pin == "CLK")
            enables = [pin for pin in inputs if pin != clock]
            lines.append(f"  reg {state};")
            lines.append(f"  always @* if (!{clock}) {state} = {' | '.join(enables)};")
            continue

        state, inverse = arguments[0], arguments[1]
        clear = group_attributes.get("clear")
        preset = group_attributes.get("preset")
        both = group_attributes.get("clear_preset_var1", "L")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if clear:
            lines.append(f"  wire {state}_clear = {expression(clear)};")
        if preset:
            lines.append(f"  wire {state}_preset = {expression(preset)};")
        if kind == "ff":
            lines.append(f"  wire {state}_clock = {expression(group_attributes['clocked_on'])};")
            events = [f"posedge {state}_clock"]
            events += [f"posedge {state}_clear"] if clear else []
            events += [f"posedge {state}_preset"] if preset else []
            body = []
            if clear and preset:
                body.append(f"if ({state}_clear && {state}_preset) {state} <= 1'b{0 if both == 'L' else 1};")
            if clear:
                body.append(f"if ({state}_clear) {state} <= 1'b0;")
            if preset:
                body.append(f"if ({state}_preset) {state} <= 1'b1;")
            body.append(f"{state} <= {expression(group_attributes['next_state'])};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(body))
        else:
            lines.append(f"  wire {state}_enable = {expression(group_attributes['enable'])};")
            body = []
            if clear:
                body.append(f"if ({state}_clear) {state} = 1'b0;")
            if preset:
                body.append(f"if ({state}_preset) {state} = 1'b1;")
            body.append(f"if ({state}_enable) {state} = {expression(group_attributes['data_in'])};")
            lines.append("  always @*")
            lines.append("    " + "\n    else ".join(body))

    for pin in outputs:
        if pin in functions:
            lines.append(f"  assign {pin} = {expression(functions[pin])};")
        elif pin in states:
            lines.append(f"  assign {pin} = {expression(states[pin])};")
        else:
            raise ValueError(f"{name}: output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\))?", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--external", nargs="*", default=[], help="modules that other files define")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    used = {}
    defined = set(arguments.external)
    for path in arguments.netlist:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.M))
        for cell, _, empty in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign", "reg", "inout"):
                continue
            used[cell] = used.get(cell, True) and bool(empty)

    cells = {}
    for path in arguments.liberty:
        cells.update(cells_of(path, used))

    written = []
    problems = []
    with open(arguments.out, "w") as out:
        for name in sorted(used):
            if name in defined:
                continue
            if name in cells:
                out.write(model(name, cells[name]))
            elif used[name]:
                # physical-only cells (taps, fill) have no Liberty view and no pins
                out.write(f"module {name} ();\nendmodule\n")
            else:
                problems.append(name)
                continue
            written.append(name)
    if problems:
        sys.exit(f"no Liberty model for {', '.join(problems)}")
    print(f"{len(written)} cell models written to {arguments.out}")


if __name__ == "__main__":
    main()
