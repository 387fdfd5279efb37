#!/usr/bin/env python3
"""Assign buffers for a synthesised netlist

Yosys's insbuf numbers its buffers in an order that follows the memory layout of the process,
so the same RTL gave netlists with the same buffers on other nets in clones at other paths. The
synthesis runs with SYNTH_INSBUF = 0, and this script puts a buffer on every bit of every assign
statement instead, in the order of the sorted statements, so the netlist depends on the RTL
alone.

usage: assign_buffers.py IN.v OUT.v BUFFER_CELL INPUT_PIN OUTPUT_PIN
"""

import re
import sys

IDENTIFIER = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r"|\S+);")
ASSIGN = re.compile(r"^  assign (.*) = (.*);$")
BIT = re.compile(r"^(" + IDENTIFIER + r")\s*(?:\[(\d+)(?::(\d+))?\])?\s*$")
AUTO_NAME = re.compile(r"\b_(\d+)_\b")


def fail(message):
    print(f"assign_buffers: FAIL {message}")
    sys.exit(1)


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed concatenation {text}")
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def expand(term, widths):
    """Bits of one term as the netlist writes them, most significant first"""
    escaped = term.startswith("\\")
    if escaped and " " not in term:
        term += " "
    match = BIT.match(term)
    if not match:
        fail(f"unparsed term '{term}'")
    name, high, low = match.group(1).rstrip(), match.group(2), match.group(3)
    joint = " " if escaped else ""
    if high is None:
        if name not in widths:
            fail(f"no declaration of {name}")
        msb, lsb = widths[name]
        if msb is None:
            return [name + joint]
        step = -1 if msb >= lsb else 1
        return [f"{name}{joint}[{index}]" for index in range(msb, lsb + step, step)]
    if low is None:
        return [f"{name}{joint}[{high}]"]
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}{joint}[{index}]" for index in range(int(high), int(low) + step, step)]


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    source, target, cell, input_pin, output_pin = sys.argv[1:]
    lines = open(source).read().split("\n")

    # Read the declarations and the assign statements
    widths = {}
    assigns = []
    modules = 0
    end_line = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            modules += 1
        if line.startswith("endmodule"):
            end_line = number
        declaration = DECLARATION.match(line)
        if declaration:
            name = declaration.group(3).rstrip()
            if declaration.group(1) is None:
                widths[name] = (None, None)
            else:
                widths[name] = (int(declaration.group(1)), int(declaration.group(2)))
        if line.startswith("  assign "):
            statement = ASSIGN.match(line)
            if not statement:
                fail(f"unparsed line {number + 1}: {line}")
            assigns.append((statement.group(1).strip(), statement.group(2).strip()))
    if modules != 1 or end_line is None:
        fail(f"{source} must hold exactly one module, holds {modules}")
    if not assigns:
        fail(f"{source} has no assign statement: was it synthesised with SYNTH_INSBUF = 0?")

    # Expand each statement into bit pairs
    pairs = []
    for left, right in sorted(assigns):
        left_bits = [bit for term in split_concatenation(left) for bit in expand(term, widths)]
        right_bits = [bit for term in split_concatenation(right) for bit in expand(term, widths)]
        if len(left_bits) != len(right_bits):
            fail(f"widths differ in assign {left} = {right}")
        pairs.extend(zip(left_bits, right_bits))

    # Name the buffers after the highest automatic name in the netlist
    used = [int(number) for number in AUTO_NAME.findall("\n".join(lines))]
    first = max(used) + 1 if used else 0
    buffers = []
    for index, (left, right) in enumerate(pairs):
        buffers.append(f"  {cell} _{first + index}_ (")
        buffers.append(f"    .{input_pin}({right}),")
        buffers.append(f"    .{output_pin}({left})")
        buffers.append("  );")

    # Write the netlist without its assign statements, with the buffers before endmodule
    kept = [line for line in lines[:end_line] if not line.startswith("  assign ")]
    with open(target, "w") as channel:
        channel.write("\n".join(kept + buffers + lines[end_line:]))
    print(f"assign_buffers: {len(assigns)} assign statements, {len(pairs)} buffers {cell} "
          f"_{first}_ to _{first + len(pairs) - 1}_")


main()
