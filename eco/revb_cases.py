#!/usr/bin/env python3
"""Writes the revision B test cases: every case of gen_cases.py and the first-label tiles."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
import wse_model as model  # noqa: E402

at = gen_cases.at

# window offsets in scan order, NW to SE
OFFSETS = model.SCAN_ORDER
POSITION = {name: number for number, name in enumerate(("NW", "N", "NE", "W", "E", "SW", "S", "SE"))}

# Centre pixel, then its labelled neighbors in scan order as (position, label).
# The first group of each row of the table has the larger label first, so that
# neither the smaller nor the larger label wins by value. SE can be first only
# when it is the only labelled neighbor, and then the pixel is not contested.
GROUPS = (
    ((3, 3), (("NW", 0x21), ("SE", 0x11))),
    ((3, 8), (("N", 0x12), ("NE", 0x32))),
    ((3, 13), (("NE", 0x33), ("W", 0x13))),
    ((8, 3), (("W", 0x14), ("SW", 0x24), ("SE", 0x34))),
    ((8, 8), (("E", 0x45), ("S", 0x15))),
    ((8, 13), (("SW", 0x26), ("SE", 0x16))),
    ((13, 3), (("S", 0x17), ("SE", 0x47))),
    ((13, 8), (("SE", 0x18),)),
    ((0, 20), (("W", 0x51), ("E", 0x19))),
    ((31, 28), (("NW", 0x1A), ("E", 0x5A))),
    ((20, 0), (("N", 0x1B), ("SE", 0x6B))),
    ((24, 31), (("NW", 0x6C), ("SW", 0x1C))),
)

# Two basins behind one-pixel entrances, as in the basin case, with the larger
# label first at the west entrance and the smaller first at the east one.
ENTRANCES = (
    {"markers": (((0, 0), 0x90), ((0, 2), 0x30)), "entrance": ((1, 1), (2, 1)), "columns": range(0, 10)},
    {"markers": (((0, 29), 0x40), ((0, 31), 0xA0)), "entrance": ((1, 30), (2, 30)), "columns": range(22, 32)},
)
BASIN_ROWS = range(3, 13)


def scan_tile():
    """Walls at 255, each centre at 10 and its labelled neighbors as markers at 0."""
    gray = [255] * model.PIXELS
    marker = [0] * model.PIXELS
    for (row, column), neighbors in GROUPS:
        gray[at(row, column)] = 10
        for name, label in neighbors:
            dr, dc = OFFSETS[POSITION[name]]
            gray[at(row + dr, column + dc)] = 0
            marker[at(row + dr, column + dc)] = label
    return gray, marker


def entrance_tile():
    gray = [200] * model.PIXELS
    marker = [0] * model.PIXELS
    for basin in ENTRANCES:
        for (row, column), label in basin["markers"]:
            gray[at(row, column)] = 10
            marker[at(row, column)] = label
        for row, column in basin["entrance"]:
            gray[at(row, column)] = 10
        for row in BASIN_ROWS:
            for column in basin["columns"]:
                gray[at(row, column)] = 10
    return gray, marker


def first_label_case():
    beats = model.pack_tile(*scan_tile()) + model.pack_tile(*entrance_tile())
    return gen_cases.Case("revb_first_label", "each labelled neighbor position first around a contested pixel, "
                          "then two basins behind contested entrances", beats, revision="b")


def check_first_label(case):
    """Each centre and each basin takes the first label in revision B, and stays a line in revision A."""
    framing = model.frame_stream(case.beats)
    scan_b, entrance_b = model.flood_tiles(framing.tiles, "b")
    scan_a, entrance_a = model.flood_tiles(framing.tiles, "a")
    problems = []
    for (row, column), neighbors in GROUPS:
        first = neighbors[0][1]
        contested = len(neighbors) > 1
        if scan_b.labels[at(row, column)] != first:
            problems.append("centre (%d, %d) took %#x in revision B, not %#x"
                            % (row, column, scan_b.labels[at(row, column)], first))
        if scan_a.labels[at(row, column)] != (0 if contested else first):
            problems.append("centre (%d, %d) took %#x in revision A" % (row, column, scan_a.labels[at(row, column)]))
        if scan_b.contested[at(row, column)] != contested:
            problems.append("centre (%d, %d) is not contested as planned" % (row, column))
    for basin in ENTRANCES:
        first = basin["markers"][0][1]
        pixels = list(basin["entrance"]) + [(r, c) for r in BASIN_ROWS for c in basin["columns"]]
        if any(entrance_b.labels[at(r, c)] != first for r, c in pixels):
            problems.append("a basin behind the entrance at %s is not all %#x" % (basin["entrance"][0], first))
        if entrance_a.labels[at(*basin["entrance"][0])] != 0:
            problems.append("the entrance at %s is not a line in revision A" % (basin["entrance"][0],))
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="case folder")
    arguments = parser.parse_args(argv)

    extra = first_label_case()
    problems = check_first_label(extra)
    if problems:
        print("error: " + "; ".join(problems))
        return 1

    cases = gen_cases.build_cases("b") + [extra]
    files = {}
    results = {}
    for case in cases:
        case_files, framing, floods = gen_cases.render(case)
        files.update(case_files)
        results[case.name] = (framing, floods)
    files["README.rst"] = gen_cases.readme(cases, results, "python3 eco/revb_cases.py --out %s" % arguments.out)

    # slow tiles of the tile search, with revision B labels
    case_folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in sorted(os.listdir(case_folder)):
        path = os.path.join(case_folder, name)
        if not name.endswith(".in.hex") or "search_tiles.py" not in open(path).readline():
            continue
        case = name[:-len(".in.hex")]
        beats = model.read_beats(path)
        output, _, _ = model.expected_output(beats, "b", check=True)
        header = "// Generated by eco/revb_cases.py from the search tile %s, revision B" % case
        files[case + ".in.hex"] = "\n".join([header] + [model.format_beat(*beat) for beat in beats]) + "\n"
        files[case + ".out.hex"] = "\n".join([header] + [model.format_beat(*beat) for beat in output]) + "\n"
        files[case + ".info.hex"] = "\n".join([header, "%08x" % len(beats), "%08x" % len(output)]) + "\n"

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in sorted(files.items()):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
    print("wrote %d files of %d revision B cases to %s" % (len(files), len(cases), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
