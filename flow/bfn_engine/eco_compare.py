#!/usr/bin/env python3
"""ECO against its base: port-register arrivals, feed-port slack and clock-leaf slew

usage: eco_compare.py BASE_SS ECO_SS BASE_FF ECO_FF ECO_TT

Each file is a table from flow/bfn_engine/eco_measure.tcl. The ECO fails when a port register's
clock arrival moves by more than 1 ps from the base at SS or FF, when a feed-port slack is worse
than the base's, or when a clock net that the ECO touched has a clock pin over 54 ps at TT. The
ECO's SS and FF tables must be measured against the base's port budgets: the same reference
register of each clock as the base's tables name, with the budgets at the times of that
register's late and early clock arrival in the base. Feed-port slack is written to a
femtosecond, and no loss beyond the rounding of two such figures is allowed.
"""

import sys

ARRIVAL_PS = 1.0
SLEW_PS = 54.0


def fail(message):
    print(f"eco_compare: FAIL {message}")
    sys.exit(1)


def read(path):
    rows = {}
    try:
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed line")
                kind, name, value = fields
                rows.setdefault(kind, {})[name] = value
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    base_ss, eco_ss, base_ff, eco_ff, eco_tt = (read(path) for path in sys.argv[1:])
    misses = 0

    # Port budgets: the ECO is measured against the base's reference registers
    for corner, base, eco in (("SS", base_ss, eco_ss), ("FF", base_ff, eco_ff)):
        if not base.get("reference"):
            fail(f"no reference register in the base's {corner} table")
        if base.get("reference") != eco.get("reference"):
            fail(f"{corner}: the ECO's port budgets are not the base's: reference registers "
                 f"{eco.get('reference')} against {base['reference']}")
        print(f"eco_compare: {corner} port budgets at the base's reference registers "
              + ", ".join(f"{clock} {pin}" for clock, pin in sorted(base["reference"].items())))
        # The budgets lie at the times that those registers' clocks had in the base, not at
        # their arrivals in the ECO (flow/bfn_engine/eco_budgets.tcl)
        base_times = base.get("budget_time", {})
        for clock in base["reference"]:
            for side in ("max", "min"):
                name = f"{clock}/{side}"
                if name not in base_times or name not in base.get("reference_arrival", {}):
                    fail(f"no budget time {name} in the base's {corner} table")
                if base_times[name] != base["reference_arrival"][name]:
                    fail(f"{corner}: the base's budget time {name} is not its reference arrival")
                if eco.get("budget_time", {}).get(name) != base_times[name]:
                    fail(f"{corner}: the ECO's port budgets are not the base's: budget time {name} "
                         f"{eco.get('budget_time', {}).get(name)} against {base_times[name]}")
                if name not in eco.get("reference_arrival", {}):
                    fail(f"no reference arrival {name} in the ECO's {corner} table")
                shift = float(eco["reference_arrival"][name]) - float(base["reference_arrival"][name])
                print(f"eco_compare: {corner} {name} budgets at {float(base_times[name]):.3f} ps; "
                      f"the reference register's clock arrives {shift:+.3f} ps from there after the ECO")

    # Port-register arrivals
    for corner, base, eco in (("SS", base_ss, eco_ss), ("FF", base_ff, eco_ff)):
        base_arrivals = base.get("arrival", {})
        eco_arrivals = eco.get("arrival", {})
        if not base_arrivals:
            fail(f"no port-register arrivals in the base's {corner} table")
        if set(base_arrivals) != set(eco_arrivals):
            fail(f"{corner}: the ECO's port registers differ from the base's")
        worst_name, worst = max(((name, abs(float(eco_arrivals[name]) - float(value)))
                                 for name, value in base_arrivals.items()), key=lambda item: item[1])
        print(f"eco_compare: {corner} port-register arrivals of {len(base_arrivals)} registers move by "
              f"{worst:.2f} ps at most ({worst_name}), bound {ARRIVAL_PS} ps")
        if worst > ARRIVAL_PS:
            misses += 1

        # Feed-port slack
        for name, value in sorted(base.get("feed_slack", {}).items()):
            if name not in eco.get("feed_slack", {}):
                fail(f"{corner}: no feed-port slack {name} for the ECO")
            changed = eco["feed_slack"][name]
            if value == "none" or changed == "none":
                if value != changed:
                    fail(f"{corner}: feed-port slack {name} is {value} in the base and {changed} after the ECO")
                continue
            # Both figures are rounded to a femtosecond, so one femtosecond is rounding: the
            # base measured against its own budget times reads hold to the outputs at SS
            # +61.203 ps against +61.204 ps with the reference pin.
            worse = float(changed) < float(value) - 0.0015
            print(f"eco_compare: {corner} feed-port {name} slack {float(value):+.3f} ps in the base, "
                  f"{float(changed):+.3f} ps after the ECO{', worse' if worse else ''}")
            if worse:
                misses += 1
        if not base.get("feed_slack"):
            fail(f"no feed-port slack in the base's {corner} table")

    # Clock pins of the touched leaves at TT
    slews = eco_tt.get("clock_slew", {})
    if not slews:
        fail("no clock slew in the ECO's TT table")
    worst_name, worst = max(((name, float(value)) for name, value in slews.items()), key=lambda item: item[1])
    print(f"eco_compare: TT clock-pin slew on {len(slews)} touched clock nets {worst:.2f} ps at worst "
          f"({worst_name}), bound {SLEW_PS} ps")
    if worst > SLEW_PS:
        misses += 1

    if misses:
        fail(f"{misses} checks missed")
    print("eco_compare: PASS")


main()
