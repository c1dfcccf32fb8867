#!/usr/bin/env python3
"""Clock-to-output time of each memory's read data from the kit's Liberty, at
one stated clock slew and load, by bilinear interpolation of the cell_rise and
cell_fall tables of the *_DOUT bus against its clock.

usage: access_times.py SLEW_NS LOAD_PF LIBERTY...

Each line gives the macro, the rising and falling times and the larger one.
A file without a *_DOUT delay table stops the script.
"""
import re
import sys


def numbers(text):
    return [float(x) for x in re.findall(r"[-+0-9.eE]+", text)]


def table(block, name):
    match = re.search(name + r"\s*\(\s*\w+\s*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return None
    body = match.group(1)
    index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
    index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', rows)]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        raise SystemExit(f"FAIL access times: a {name} table does not match its indices")
    return index_1, index_2, values


def bracket(axis, value):
    for i in range(len(axis) - 1):
        if axis[i] <= value <= axis[i + 1]:
            return i
    raise SystemExit(f"FAIL access times: {value} lies outside the table's axis {axis}")


def interpolate(tab, x, y):
    index_1, index_2, values = tab
    i, j = bracket(index_1, x), bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = values[i][j] + ty * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + ty * (values[i + 1][j + 1] - values[i + 1][j])
    return low + tx * (high - low)


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    slew, load = float(sys.argv[1]), float(sys.argv[2])
    for path in sys.argv[3:]:
        text = open(path).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() != "pf" or float(unit.group(1)) != 1.0:
            raise SystemExit(f"FAIL access times: {path} does not state its loads in pF")
        # port B reads in a two-port macro, port A in a single-port one
        port = "B" if re.search(r"(?:bus|pin)\s*\(\s*\"?B_DOUT", text) else "A"
        found = None
        for match in re.finditer(r"(?:bus|pin)\s*\(\s*\"?(" + port + r"_DOUT\w*)\"?\s*\)\s*\{", text):
            start = match.end()
            block = text[start:start + 200000]
            timing = re.search(r"timing\s*\(\s*\)\s*\{.*?related_pin\s*:\s*\"?" + port + r"_CLK\"?\s*;(.*?)\n\s*\}\s*\n", block, re.S)
            if not timing:
                continue
            rise, fall = table(block, "cell_rise"), table(block, "cell_fall")
            if rise and fall:
                found = (match.group(1), interpolate(rise, slew, load), interpolate(fall, slew, load))
                break
        if not found:
            raise SystemExit(f"FAIL access times: no read data delay table in {path}")
        pin, rise, fall = found
        print(f"{cell} {pin} rise {rise:.3f} fall {fall:.3f} ns, worst {max(rise, fall):.2f} ns")


main()
