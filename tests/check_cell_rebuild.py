#!/usr/bin/env python3
# =============================================================================
# check_cell_rebuild.py : the ECO's two-level cell forms against the kit
# =============================================================================
"""Check that each two-level form in the ECO's slow_cell_steps table computes
its cell's function for every input value.

Usage: python3 tests/check_cell_rebuild.py [TCL_FILE]

TCL_FILE defaults to flow/dogf/eco.tcl. The table is the switch in the proc
slow_cell_steps; every line of it must parse. The functions come from the
kit's typical Liberty file under $PDK_ROOT. The check fails (exit 1, last line
CELL REBUILD CHECK FAIL) on an unparsed line, a missing cell, pin or function,
a new cell's input left open or wired twice, an old cell's input that no step
reads, or any input value where a form and its cell differ.
"""

import itertools
import os
import re
import sys

KIT = "sky130_fd_sc_hd"
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "sky130A", "libs.ref", KIT,
                       "lib", KIT + "__tt_025C_1v80.lib")


class CheckError(Exception):
    pass


def read_table(path):
    """The slow_cell_steps switch as {kind: [(base, [(pin, source), ...]), ...]}."""
    text = open(path).read()
    match = re.search(r"proc slow_cell_steps \{master_name\} \{(.*?)\n\}", text, re.S)
    if not match:
        raise CheckError(f"{path}: no proc slow_cell_steps")
    body = match.group(1)
    switch = re.search(r"switch \$kind \{\n(.*?)\n\s*\}\n", body, re.S)
    if not switch:
        raise CheckError(f"{path}: no switch in slow_cell_steps")
    table = {}
    for line in switch.group(1).split("\n"):
        if not line.strip():
            continue
        entry = re.fullmatch(r"\s*([a-z0-9]+)\s+\{ return \{(.*)\} \}\s*", line)
        if not entry:
            raise CheckError(f"unparsed line in slow_cell_steps: {line.strip()}")
        kind, steps_text = entry.groups()
        steps = re.findall(r"\{([a-z0-9]+) \{([^{}]*)\}\}", steps_text)
        if " ".join(f"{{{b} {{{w}}}}}" for b, w in steps) != steps_text.strip():
            raise CheckError(f"unparsed steps for {kind}: {steps_text}")
        parsed = []
        for base, wiring in steps:
            words = wiring.split()
            if len(words) % 2:
                raise CheckError(f"{kind}: odd wiring list for {base}: {wiring}")
            parsed.append((base, list(zip(words[0::2], words[1::2]))))
        table[kind] = parsed
    if not table:
        raise CheckError("slow_cell_steps has no entries")
    return table


def read_cells(liberty, names):
    """{cell: {"inputs": [...], "outputs": {pin: function}}} for the named cells."""
    try:
        text = open(liberty).read()
    except OSError as error:
        raise CheckError(f"cannot read the kit's Liberty: {error}")
    cells = {}
    for name in names:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            raise CheckError(f"{name} not in the kit's Liberty")
        end = text.find("\n    cell (", start + 1)
        block = text[start:end if end > 0 else len(text)]
        inputs, outputs = [], {}
        for pin in re.finditer(r'\n\s*pin \("(\w+)"\) \{', block):
            pin_text = block[pin.end():pin.end() + 4000]
            direction = re.search(r'direction : "(\w+)"', pin_text)
            if not direction:
                raise CheckError(f"{name}/{pin.group(1)}: no direction")
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'function : "([^"]+)"', pin_text)
                if not function:
                    raise CheckError(f"{name}/{pin.group(1)}: no function")
                outputs[pin.group(1)] = function.group(1)
        if len(outputs) != 1:
            raise CheckError(f"{name}: {len(outputs)} outputs")
        cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


def evaluate(function, values):
    """A Liberty function of !, &, ^, | and parentheses, on 0/1 values."""
    tokens = re.findall(r"\w+|[!&|^()]|\S", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise CheckError(f"unbalanced function {function}")
            return value
        if token in values:
            return values[token]
        raise CheckError(f"unknown name {token} in function {function}")

    def conjunction():
        value = primary()
        while peek() == "&":
            take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def expression():
        value = exclusive()
        while peek() == "|":
            take()
            value |= exclusive()
        return value

    result = expression()
    if position != len(tokens):
        raise CheckError(f"unparsed function {function}")
    return result


def check_kind(kind, steps, cells):
    old = cells[f"{KIT}__{kind}_1"]
    (old_output, old_function), = old["outputs"].items()
    read = set()
    for index, (base, wiring) in enumerate(steps):
        new = cells[f"{KIT}__{base}_2"]
        pins = [pin for pin, _ in wiring]
        if sorted(pins) != sorted(new["inputs"]):
            raise CheckError(f"{kind} step {index} ({base}): wires {pins}, inputs {new['inputs']}")
        for _, source in wiring:
            match = re.fullmatch(r"n(\d+)", source)
            if match:
                if int(match.group(1)) >= index:
                    raise CheckError(f"{kind} step {index} reads {source} before it is made")
            elif source not in old["inputs"]:
                raise CheckError(f"{kind} step {index} reads {source}, not an input of {kind}")
            else:
                read.add(source)
    if read != set(old["inputs"]):
        raise CheckError(f"{kind}: inputs {sorted(set(old['inputs']) - read)} not read")
    for bits in itertools.product((0, 1), repeat=len(old["inputs"])):
        values = dict(zip(old["inputs"], bits))
        nets = dict(values)
        for index, (base, wiring) in enumerate(steps):
            new = cells[f"{KIT}__{base}_2"]
            (_, function), = new["outputs"].items()
            nets[f"n{index}"] = evaluate(function, {pin: nets[source] for pin, source in wiring})
        if nets[f"n{len(steps) - 1}"] != evaluate(old_function, values):
            raise CheckError(f"{kind}: differs from the cell at {values}")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "flow/dogf/eco.tcl"
    try:
        table = read_table(path)
        names = set()
        for kind, steps in table.items():
            names.add(f"{KIT}__{kind}_1")
            for base, _ in steps:
                names.update(f"{KIT}__{base}_{size}" for size in (2, 4))
        cells = read_cells(LIBERTY, sorted(names))
        for kind, steps in table.items():
            check_kind(kind, steps, cells)
            print(f"PASS  {kind:7s} {' '.join(base for base, _ in steps)}")
    except CheckError as error:
        print(f"FAIL  {error}")
        print("CELL REBUILD CHECK FAIL")
        return 1
    print(f"CELL REBUILD CHECK PASS ({len(table)} forms)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
