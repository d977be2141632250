#!/usr/bin/env python3
# ==============================================================================
# liberty_models.py : functional cell models from Liberty
# ==============================================================================

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(path, wanted):
    # Only the groups that carry logic are kept, and a group that this
    # generator cannot model is recorded so that a cell using it fails.
    cells = {}
    cell = None
    depth = 0
    stack = []
    with open_text(path) as handle:
        for line in handle:
            match = GROUP.match(line) if "{" in line else None
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                target = None
                if depth == 1 and kind == "cell":
                    cell = {"name": name, "pins": {}, "state": [], "unsupported": []} if name in wanted else None
                elif cell is not None and depth == 2:
                    if kind == "pin":
                        target = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        target = {"kind": kind, "variables": [part.strip() for part in name.split(",")]}
                        cell["state"].append(target)
                    elif kind in ("bus", "bundle", "statetable", "ff_bank", "latch_bank"):
                        cell["unsupported"].append(kind)
                stack.append((depth, target))
            elif cell is not None and stack and stack[-1][1] is not None and depth == stack[-1][0] + 1:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    stack[-1][1][attribute.group(1)] = attribute.group(2).strip()

            if "{" not in line and "}" not in line:
                continue
            bare = re.sub(r'"[^"]*"', '""', line) if '"' in line else line
            depth += bare.count("{") - bare.count("}")
            while stack and stack[-1][0] >= depth:
                stack.pop()
            if cell is not None and depth <= 1:
                cells[cell["name"]] = cell
                cell = None
    return cells


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read function '{text}' at '{text[position:]}'")
        token = match.group(1)

        # Juxtaposed operands are a product
        if found and (found[-1] in (")", "'") or found[-1][0].isalnum() or found[-1][0] == "_") \
                and (token in ("(", "!") or token[0].isalnum() or token[0] == "_"):
            found.append("*")
        found.append(token)
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return found


def expression(text, names):
    # Precedence from low to high: or, and, xor, not
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        if position[0] >= len(items):
            raise ModelError(f"function '{text}' ends early")
        position[0] += 1
        return items[position[0] - 1]

    def either():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product():
        terms = [exclusive()]
        while peek() in ("*", "&"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        token = take()
        if token == "!":
            term = "~" + unary()
        elif token == "(":
            term = either()
            if take() != ")":
                raise ModelError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            term = "1'b" + token
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise ModelError(f"function '{text}' reads unknown name {token}")
            term = token
        else:
            raise ModelError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            term = "~" + term
        return term

    result = either()
    if position[0] != len(items):
        raise ModelError(f"trailing text in function '{text}'")
    return result


# ------------------------------------------------------------------------------
# Verilog models
# ------------------------------------------------------------------------------

def model(cell):
    name = cell["name"]
    if cell["unsupported"]:
        raise ModelError(f"{name} has a {cell['unsupported'][0]} group")
    if len(cell["state"]) > 1:
        raise ModelError(f"{name} has more than one state group")

    inputs = sorted(pin for pin, fields in cell["pins"].items() if fields.get("direction") == "input")
    outputs = sorted(pin for pin, fields in cell["pins"].items() if fields.get("direction") == "output")
    others = sorted(set(cell["pins"]) - set(inputs) - set(outputs))
    if others:
        raise ModelError(f"{name} pin {others[0]} is neither input nor output")
    if not outputs:
        raise ModelError(f"{name} has no output")

    names = set(inputs)
    body = []
    for group in cell["state"]:
        state, inverse = (group["variables"] + [""])[:2]
        if not state:
            raise ModelError(f"{name} state group has no variable")
        names.add(state)
        body.append(f"  reg {state};")
        if inverse:
            names.add(inverse)
            body.append(f"  wire {inverse} = ~{state};")

        clear = expression(group["clear"], names) if "clear" in group else None
        preset = expression(group["preset"], names) if "preset" in group else None
        both = {"L": "1'b0", "H": "1'b1"}.get(group.get("clear_preset_var1", ""))
        if clear and preset and both is None:
            raise ModelError(f"{name} sets clear and preset without clear_preset_var1")

        if group["kind"] == "ff":
            if "clocked_on" not in group or "next_state" not in group:
                raise ModelError(f"{name} flop has no clocked_on or next_state")
            body.append(f"  wire clocked = {expression(group['clocked_on'], names)};")
            body.append(f"  wire next_state = {expression(group['next_state'], names)};")
            events = ["posedge clocked"]
            if clear:
                body.append(f"  wire clear_state = {clear};")
                events.append("posedge clear_state")
            if preset:
                body.append(f"  wire preset_state = {preset};")
                events.append("posedge preset_state")
            body.append(f"  always @({' or '.join(events)})")
            assignment = "<="
        else:
            if "enable" not in group or "data_in" not in group:
                raise ModelError(f"{name} latch has no enable or data_in")
            body.append(f"  wire enabled = {expression(group['enable'], names)};")
            body.append(f"  wire next_state = {expression(group['data_in'], names)};")
            if clear:
                body.append(f"  wire clear_state = {clear};")
            if preset:
                body.append(f"  wire preset_state = {preset};")
            body.append("  always_latch")
            assignment = "="

        branches = []
        if clear and preset:
            branches.append(("clear_state && preset_state", both))
        if clear:
            branches.append(("clear_state", "1'b0"))
        if preset:
            branches.append(("preset_state", "1'b1"))
        if group["kind"] == "ff":
            branches.append((None, "next_state"))
        else:
            branches.append(("enabled", "next_state"))
        lines = []
        for index, (condition, value) in enumerate(branches):
            keyword = "if" if index == 0 else "else if"
            if condition is None:
                lines.append(f"    {'else ' if index else ''}{state} {assignment} {value};")
            else:
                lines.append(f"    {keyword} ({condition}) {state} {assignment} {value};")
        body += lines

    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if not function:
            raise ModelError(f"{name} output {pin} has no function")
        body.append(f"  assign {pin} = {expression(function, names)};")

    ports = [f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    return f"module {name} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def masters(netlist):
    with open(netlist) as handle:
        return {name for name in INSTANCE.findall(handle.read()) if name not in KEYWORDS}


def modelled(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[], help="Verilog models that stand in for Liberty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    needed = masters(arguments.netlist) - modelled(arguments.model)
    cells = {}
    for path in arguments.liberty:
        for name, cell in read_cells(path, needed).items():
            cells.setdefault(name, cell)

    errors = [f"no Liberty cell {name}" for name in sorted(needed - set(cells))]
    text = []
    for name in sorted(needed & set(cells)):
        try:
            text.append(model(cells[name]))
        except ModelError as error:
            errors.append(str(error))
    for error in errors:
        print(f"error: {error}")
    if errors:
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("// Generated by tests/scan_shift/liberty_models.py from the kit's Liberty\n\n")
        handle.write("\n".join(text))
    print(f"models: {len(text)} cells written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
