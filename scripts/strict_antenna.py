"""Reads the report of the strict antenna deck and judges it.

The kit's antenna deck counts a net's driver or diode even where only a
higher metal joins it to the gate, so a long wire that reaches a gate before
its diode does passes there. The strict copy (scripts/strict_antenna_deck.sh)
counts diffusion only where the same metals join it, and flags each gate whose
cumulative ratio reaches the kit's limit. Inputs on a partition's edge are
where this matters: the partition's abstract has no antenna values, so neither
the router's repair nor sign-off sees the gates behind its pins.

A ratio up to ANTENNA_TOLERANCE (1.1) times the rule's limit stands and is
listed; one above it fails. Any other rule that the deck flags fails outright.
A report that is missing, unreadable, of another top cell or without the
deck's last rule (Ant.i) fails, since the run did not finish.

--gates writes one line per flagged gate (x y ratio rule, in microns) for the
antenna ECO stage of the flow (flow/scripts/antenna_eco.tcl). With --gates the
verdict does not set the exit status, since the stage repairs what it lists.
"""

import argparse
import re
import sys

TOLERANCE = 1.1

# The deck's cumulative value for each rule (strict_antenna_deck.sh keeps the
# kit's names).
CUMULATIVE = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1",
    "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("--top", required=True, help="top cell the deck must have read")
    parser.add_argument("--gates", help="write the flagged gates here")
    args = parser.parse_args()

    try:
        import klayout.db  # noqa: F401 (binds the shapes that the report holds)
        import klayout.rdb as rdb
    except ImportError as error:
        fail(f"no klayout module ({error})")

    database = rdb.ReportDatabase("")
    try:
        database.load(args.report)
    except Exception as error:  # the module raises plain RuntimeError
        fail(f"cannot read {args.report}: {error}")

    if database.top_cell_name != args.top:
        fail(f"{args.report} is of top cell {database.top_cell_name!r}, not {args.top!r}")
    categories = {category.rdb_id(): category for category in database.each_category()}
    names = {category.name() for category in categories.values()}
    if "Ant.i" not in names or not any(name.startswith("Ant.b_") for name in names):
        fail(f"{args.report} lacks the deck's rules (Ant.b_*, Ant.i): the run did not finish")

    # One entry per gate: its worst ratio against the limit of that rule, and
    # the lowest rule that flags it (the cumulative rules repeat it upwards).
    gates = {}
    unparsed = []
    for item in database.each_item():
        category = categories[item.category_id()]
        rule = category.name()
        limit_match = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.description)
        values = {}
        box = None
        for value in item.each_value():
            tag = database.tag_name(value.tag_id) if value.tag_id else ""
            if value.is_float():
                values[tag] = value.float()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
        if box is None:
            unparsed.append(f"{rule}: an item without a shape")
            continue
        key = (round(box.center().x, 3), round(box.center().y, 3))
        if rule not in CUMULATIVE or not limit_match or CUMULATIVE[rule] not in values:
            unparsed.append(f"{rule} at ({key[0]:.2f}, {key[1]:.2f}): {category.description.strip()}")
            gates[key] = [float("inf"), float("nan"), float("inf"), rule]
            continue
        limit = float(limit_match.group(1))
        ratio = values[CUMULATIVE[rule]]
        entry = gates.setdefault(key, [ratio, limit, ratio / limit, rule])
        if ratio / limit > entry[2]:
            entry[0:3] = [ratio, limit, ratio / limit]

    if args.gates:
        with open(args.gates, "w") as output:
            for (x, y), (ratio, limit, share, rule) in sorted(gates.items()):
                output.write(f"{x:.3f} {y:.3f} {ratio:.1f} {rule}\n")

    over = 0
    for (x, y), (ratio, limit, share, rule) in sorted(gates.items(), key=lambda entry: -entry[1][2]):
        if share > TOLERANCE:
            over += 1
            print(f"ANTENNA ERROR: gate at ({x:.2f}, {y:.2f}): ratio {ratio:.1f} against {limit:g} (first flagged by {rule})")
        else:
            print(f"ANTENNA NOTE: gate at ({x:.2f}, {y:.2f}): ratio {ratio:.1f} against {limit:g} (first flagged by {rule}),"
                  f" within {TOLERANCE:g} times the limit")
    for line in unparsed:
        print(f"ANTENNA ERROR: unread item {line}")
    summary = (f"{len(gates)} gates flagged, {over} over {TOLERANCE:g} times their limit, "
               f"{len(gates) - over} within it")
    if args.gates:
        print(f"ANTENNA GATES: {summary}; written to {args.gates}")
        return
    if over or unparsed:
        fail(summary)
    print(f"ANTENNA PASS: {summary}")


if __name__ == "__main__":
    main()
