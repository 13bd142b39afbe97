#!/usr/bin/env python3
"""SRAM views for each corner"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
TYPICAL = "tt_025C_1v80"
DELAY_TABLES = ("cell_rise", "cell_fall")
SCALED_TABLES = DELAY_TABLES + ("rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def fail(message):
    print(f"sram views: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def delay_tables(path):
    """Map (cell, pin, related pin, timing type, when, table) to (index 1, index 2, values)."""
    tables = {}
    stack = []
    cell = pin = ""
    timing = None
    table = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if match := re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line):
            group, name = match.groups()
            stack.append(group)
            if group == "cell":
                cell = name
            elif group == "pin":
                pin = name
            elif group == "timing":
                timing = {"tables": {}, "related_pin": "", "timing_type": "", "when": ""}
            elif group in DELAY_TABLES and timing is not None:
                table = timing["tables"].setdefault(group, {})
        elif timing is not None and (match := re.match(r'(related_pin|timing_type|when)\s*:\s*"?([^";]*)', line)):
            timing[match.group(1)] = match.group(2)
        elif table is not None and (match := re.match(r'(index_1|index_2|values)\s*\((.*)', line)):
            table[match.group(1)] = match.group(2)
            table["last"] = match.group(1)
        elif table is not None and line.startswith('"'):
            table[table["last"]] += line
        if line.endswith("}") or line == "}":
            group = stack.pop() if stack else ""
            if group in DELAY_TABLES:
                table = None
            elif group == "timing" and timing is not None:
                for name, found in timing["tables"].items():
                    key = (cell, pin, timing["related_pin"], timing["timing_type"], timing["when"], name)
                    tables[key] = tuple(numbers(found[part]) for part in ("index_1", "index_2", "values"))
                timing = None
    return tables


def interpolate(first, second, values, x, y):
    """Bilinear interpolation of a table at a point inside its index range."""
    def bracket(axis, point):
        for low in range(len(axis) - 1):
            if axis[low] <= point <= axis[low + 1]:
                return low, (point - axis[low]) / (axis[low + 1] - axis[low])
        return None
    row, column = bracket(first, x), bracket(second, y)
    if row is None or column is None:
        return None
    (i, u), (j, v) = row, column
    width = len(second)
    corner = lambda a, b: values[a * width + b]
    return ((1 - u) * (1 - v) * corner(i, j) + u * (1 - v) * corner(i + 1, j)
            + (1 - u) * v * corner(i, j + 1) + u * v * corner(i + 1, j + 1))


def corner_factors(cell_lib_dir):
    """Scaling of the kit's cell delays from tt, at the decile that is harsher at each corner.

    A slow corner binds setup, so it takes the ratio that nine in ten delay entries stay below; a
    fast corner binds hold, so it takes the ratio that nine in ten stay above.
    """
    library = {corner: delay_tables(cell_lib_dir / f"sky130_fd_sc_hd__{corner}.lib") for corner in CORNERS}
    factors = {}
    for corner in CORNERS:
        ratios = []
        for key, (first, second, values) in library[TYPICAL].items():
            other = library[corner].get(key)
            if other is None or len(values) != len(first) * len(second) or len(other[2]) != len(other[0]) * len(other[1]):
                continue
            for index, typical in enumerate(values):
                mine = interpolate(*other, first[index // len(second)], second[index % len(second)])
                if mine is not None and typical > 0:
                    ratios.append(mine / typical)
        if len(ratios) < 10000:
            fail(f"only {len(ratios)} delay entries matched at {corner}")
        ratios.sort()
        median = statistics.median(ratios)
        if corner == TYPICAL:
            factors[corner] = round(median, 2)
        elif median > 1:
            factors[corner] = math.ceil(ratios[int(0.9 * len(ratios))] * 100) / 100
        else:
            factors[corner] = math.floor(ratios[int(0.1 * len(ratios))] * 100) / 100
        print(f"sram views: {corner}: {len(ratios)} cell delay entries against tt, median ratio {median:.3f},"
              f" tenth percentile {ratios[int(0.1 * len(ratios))]:.3f}, ninetieth {ratios[int(0.9 * len(ratios))]:.3f},"
              f" factor {factors[corner]:.2f}")
    if factors[TYPICAL] != 1.0:
        fail(f"tt against itself gave {factors[TYPICAL]}")
    return factors


def input_limits(text, slew_limit):
    """Replace the view's 0.04 ns input limits by the block's own limit on every input."""
    dropped = len(re.findall(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", text, flags=re.M))
    text = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    text, added = re.subn(r"^(\s*direction\s*:\s*input\s*;.*\n)",
                          rf"\1        max_transition : {slew_limit} ;\n", text, flags=re.M)
    if dropped != 3 or added != 9:
        fail(f"dropped {dropped} of 3 input limits, set {added} of 9")
    return text


def scaled_view(text, corner, factor):
    """Scale the delay and transition tables, and each check unless scaling eases it."""
    counts = {"delay": 0, "check": 0}

    def scale_table(match):
        kind = "delay" if match.group(1) in SCALED_TABLES else "check"

        def scale_value(number):
            value = float(number.group(0))
            counts[kind] += 1
            return f"{value * factor if kind == 'delay' else max(value, value * factor):.4f}"

        def scale_values(values):
            return re.sub(r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?", scale_value, values.group(0))

        return re.sub(r"values\s*\([^)]*\)", scale_values, match.group(0))

    tables = "|".join(SCALED_TABLES + CHECK_TABLES)
    text = re.sub(rf"\b({tables})\s*\([^)]*\)\s*\{{[^}}]*\}}", scale_table, text)
    text, renamed = re.subn(r"^library\s*\(\s*\w+\s*\)", f"library (sky130_sram_2kbyte_1rw1r_32x512_8_{corner})",
                            text, count=1, flags=re.M)
    if renamed != 1:
        fail(f"{corner}: no library line to rename")
    return text, counts


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM's Liberty view for each corner")
    parser.add_argument("--cell-lib-dir", type=Path, required=True)
    parser.add_argument("--sram-lib", type=Path, required=True)
    parser.add_argument("--input-slew", type=float, required=True)
    parser.add_argument("--out-dir", type=Path, required=True)
    arguments = parser.parse_args()

    # Read the kit's scaling and the typical view
    factors = corner_factors(arguments.cell_lib_dir)
    text = input_limits(arguments.sram_lib.read_text(), arguments.input_slew)

    # Write one view for each corner
    arguments.out_dir.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        view, counts = scaled_view(text, corner, factors[corner])
        path = arguments.out_dir / f"sky130_sram_2kbyte_1rw1r_32x512_8_{corner}.lib"
        path.write_text(f"/* Generated by flow/sram_views.py from {arguments.sram_lib.name}: delays and"
                        f" transitions x {factors[corner]:.2f}, each check the larger of typical and"
                        f" x {factors[corner]:.2f} */\n" + view)
        print(f"sram views: wrote {path}, {counts['delay']} delay and {counts['check']} check values")


if __name__ == "__main__":
    main()
