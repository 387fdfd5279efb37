#!/usr/bin/env python3
"""Move a block view's input constraints to the block's own derated timing.

Usage: view_margin.py VIEW.lib DESIGN.csv MODEL.csv LIMITS.csv OUT.lib REPORT.csv
       view_margin.py --compare DESIGN.csv MODEL.csv

DESIGN.csv and MODEL.csv are written by scripts/view_margin.tcl: each input's worst setup and
hold slack in the same boundary conditions at a set of input transitions, from the routed block
(bfn_tile or bfn_engine) and from the view. write_timing_model writes each constraint as one figure; this script writes
it as a table over the input's transition (constrained_pin_transition). Where the view reads a
slack larger than the tile by D ps at a transition (the view is optimistic), the constraint at
that transition is the view's figure plus D; where it reads smaller, the figure less the
difference. The arcs from the clock to the outputs are left as they are.

LIMITS.csv gives each input's slew limit (written by view_margin.tcl by the rule that its
MARGIN_SLEW_RULE names), which the script writes as the pin's max_transition; every timed input
must have one. With "-" in its place, no limit is written.

Every input of the view with a constraint must have a figure in both tables, every figure must
parse, and every constraint found must be moved: anything else stops the script with an error.
"""

import csv
import os
import re
import sys


def fail(message):
    print(f"view_margin: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    """Return {(pin, transition): {check: slack or None}} and the sorted transitions."""
    slacks = {}
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} has no rows")
    for row in rows:
        try:
            key = (row["pin"], float(row["transition_ps"]))
            figures = {}
            for check in ("setup", "hold"):
                text = row[f"{check}_slack_ps"]
                figures[check] = None if text == "none" else float(text)
        except (KeyError, ValueError, TypeError) as error:
            fail(f"{path}: cannot read {row}: {error}")
        slacks[key] = figures
    return slacks, sorted({key[1] for key in slacks})


def compare(design_csv, model_csv, tolerance=0.5):
    """Fail unless the two tables agree within the tolerance at every input and transition."""
    design, transitions = read_slacks(design_csv)
    model, model_transitions = read_slacks(model_csv)
    if set(design) != set(model) or transitions != model_transitions:
        fail("the two tables list different inputs or transitions")
    worst = 0.0
    differ = []
    for key in sorted(design):
        for check in ("setup", "hold"):
            a, b = design[key][check], model[key][check]
            if a is None and b is not None:
                fail(f"{key[0]} {check} at {key[1]:g} ps: timed in the view but not in the block")
            if a is None or b is None:
                continue
            worst = max(worst, abs(b - a))
            if abs(b - a) > tolerance:
                differ.append(f"{key[0]} {check} at {key[1]:g} ps: {b - a:+.2f}")
    if differ:
        print(f"view_margin: {len(differ)} figures differ by more than {tolerance} ps, first {differ[0]}")
        fail("the view does not match the block")
    print(f"view_margin: PASS the view matches the block within {worst:.2f} ps at {len(design)} "
          f"inputs and transitions")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--compare":
        compare(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 7:
        fail("usage: view_margin.py VIEW.lib DESIGN.csv MODEL.csv LIMITS.csv OUT.lib REPORT.csv")
    view, design_csv, model_csv, limits_csv, out, report = sys.argv[1:]
    limits = {}
    if limits_csv != "-":
        with open(limits_csv, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    limits[row["pin"]] = float(row["max_transition_ps"])
                except (KeyError, ValueError, TypeError) as error:
                    fail(f"{limits_csv}: cannot read {row}: {error}")
        if not limits:
            fail(f"{limits_csv} has no rows")
    limited = set()
    design, transitions = read_slacks(design_csv)
    model, model_transitions = read_slacks(model_csv)
    if set(design) != set(model) or transitions != model_transitions:
        fail("the two tables list different inputs or transitions")
    if len(transitions) < 2:
        fail("a table needs two transitions or more")
    pins = sorted({key[0] for key in design})
    unlimited = [pin for pin in pins if limits and pin not in limits]
    if unlimited:
        fail(f"{len(unlimited)} timed inputs have no slew limit in {limits_csv}, first {unlimited[0]}")

    # The shift of each input's constraints at each transition, in ps
    shifts = {}
    for pin in pins:
        for check in ("setup", "hold"):
            row = []
            for transition in transitions:
                a = design[(pin, transition)][check]
                b = model[(pin, transition)][check]
                if a is None and b is not None:
                    fail(f"{pin} {check} at {transition} ps: timed in the view but not in the block")
                # A check that the view does not hold (a hold exception when it was written)
                # has nothing to move; the walk below fails if the view holds it after all.
                row.append(None if a is None or b is None else b - a)
            if all(value is None for value in row):
                continue
            if any(value is None for value in row):
                fail(f"{pin} {check}: timed at some transitions only")
            shifts[(pin, check)] = row

    with open(view) as handle:
        lines = handle.read().split("\n")
    # The view's time unit: the tables are in ps, a view may be in ps or ns
    units = [re.match(r'^\s*time_unit\s*:\s*"1(ps|ns)"\s*;', line) for line in lines]
    units = [found.group(1) for found in units if found]
    if len(units) != 1:
        fail(f"{view} has no time_unit of 1ps or 1ns")
    unit_ps = {"ps": 1.0, "ns": 1000.0}[units[0]]

    # Walk the view: pin groups, their timing groups and the constraint values
    pin_pattern = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
    type_pattern = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
    values_pattern = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
    scalar_pattern = re.compile(r"^\s*(rise|fall)_constraint\(scalar\)")
    index = ", ".join(f"{value / unit_ps:g}" for value in transitions)
    pin = None
    check = None
    in_constraint = False
    moved = {}
    result = []
    template_at = None
    for number, line in enumerate(lines, 1):
        found = pin_pattern.match(line)
        if found:
            pin = found.group(1)
            check = None
        elif re.match(r"^\s*bus\(", line):
            pin = None
            check = None
        if pin in limits and re.match(r"^\s*direction\s*:\s*input\s*;", line):
            if pin in limited:
                fail(f"line {number}: a second direction for {pin}")
            indent = re.match(r"^(\s*)", line).group(1)
            limit = f"{limits[pin]:.1f}" if unit_ps == 1.0 else f"{limits[pin] / unit_ps:.4f}"
            line = f"{line}\n{indent}max_transition : {limit};"
            limited.add(pin)
        found = type_pattern.match(line)
        if found:
            kind = found.group(1)
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
            if kind.startswith(("setup", "hold")) and check is None:
                fail(f"line {number}: timing type {kind} is not handled")
        if re.match(r"^\s*(rise|fall)_constraint\(", line):
            in_constraint = True
            if check is not None:
                if not scalar_pattern.match(line):
                    fail(f"line {number}: {pin} has a constraint table that is not scalar")
                line = line.replace("(scalar)", "(view_margin_transition)")
        if in_constraint and check is not None:
            found = values_pattern.match(line)
            if found:
                if (pin, check) not in shifts:
                    fail(f"line {number}: {pin} has a {check} constraint but no timed figure")
                shift = shifts[(pin, check)]
                try:
                    value = float(found.group(2))
                except ValueError:
                    fail(f"line {number}: cannot read the value of {pin}")
                text = ", ".join(f"{value + step / unit_ps:.{5 if unit_ps == 1.0 else 8}f}" for step in shift)
                indent = found.group(1)
                line = f'{indent}index_1("{index}");\n{indent}values("{text}");'
                moved[(pin, check)] = moved.get((pin, check), 0) + 1
                in_constraint = False
            elif "values(" in line:
                fail(f"line {number}: a constraint table that is not on one line")
        result.append(line)
        if line.startswith("  lu_table_template(template_1)"):
            template_at = len(result) - 1

    if not moved:
        fail(f"no constraint found in {view}")
    missing = [key for key in shifts if key not in moved]
    if missing:
        fail(f"{len(missing)} timed inputs have no constraint in the view, first {missing[0]}")

    # Match the slew limits to the view's inputs
    if limited != set(limits):
        fail(f"{len(set(limits) - limited)} inputs with a slew limit have no pin in the view, "
             f"first {sorted(set(limits) - limited)[0]}")

    # The template of the new tables, ahead of the view's first
    if template_at is None:
        fail("the view has no lu_table_template(template_1) to place the new template beside")
    result.insert(template_at, "  lu_table_template(view_margin_transition) {\n"
                  "    variable_1 : constrained_pin_transition;\n"
                  f'    index_1("{index}");\n  }}')

    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', "\n".join(lines), re.MULTILINE)
    nouns = {"bfn_tile": "tile", "bfn_engine": "engine"}
    if len(cells) != 1 or cells[0] not in nouns:
        fail(f"the view must hold bfn_tile or bfn_engine alone, not {cells}")
    header = ("/* Generated by scripts/view_margin.py from write_timing_model's view: each input's "
              f"setup and hold constraints are moved to the routed {nouns[cells[0]]}'s derated timing. */")
    with open(out, "w") as handle:
        handle.write(header + "\n" + "\n".join(result))
    with open(report, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "check", "tables"] + [f"shift_at_{value:g}_ps" for value in transitions])
        for (name, kind), count in sorted(moved.items()):
            writer.writerow([name, kind, count] + [f"{step:.2f}" for step in shifts[(name, kind)]])
    for kind in ("setup", "hold"):
        figures = [step for key in moved if key[1] == kind for step in shifts[key]]
        print(f"view_margin: {kind}: {len(figures)} inputs, shifts from {min(figures):+.1f} "
              f"to {max(figures):+.1f} ps")
    if limits:
        print(f"view_margin: max_transition on {len(limited)} inputs, {min(limits.values()):.1f} to "
              f"{max(limits.values()):.1f} ps")
    else:
        print("view_margin: no slew limits written")
    print(f"view_margin: wrote {out}")


if __name__ == "__main__":
    main()
