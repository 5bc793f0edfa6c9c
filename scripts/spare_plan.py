#!/usr/bin/env python3
"""The spare-cell plan of release 2.1, from release 2.0's routed DEF.

Reads the cluster's cells (flow/spare_cluster.csv), the routed DEF of release 2.0, its netlist,
and the kit's LEF and typical Liberty, and writes:
- the clusters' target points (a CSV for the spare stage): a grid of the given pitch over the
  core, with points at half the pitch over the middle of each named unit (the 10th to 90th
  percentile of its cells' places), each snapped to the nearest standard-cell site outside the
  east issue band, dropped if no such site lies within half a pitch or if a kept point lies within
  a third of a pitch;
- the plan's figures as reStructuredText: how often the netlist uses each cluster cell, the
  cluster's area and leakage, the clusters by region, the largest Manhattan distance from a
  standard-cell site (sampled every 20 sites on every row) to the nearest cluster point, over the
  whole core and outside the band, and the spare area as a share of release 2.0's standard-cell
  area.
A file that does not parse, a master missing from the LEF or the Liberty, or a unit with no cells
stops the script.
"""

import argparse
import csv
import glob
import gzip
import math
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

SITE_SAMPLE = 20  # sites between coverage samples along a row


def fail(message):
    sys.exit(f"spare_plan: {message}")


def read_cluster(path):
    rows = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    cells = list(csv.DictReader(rows))
    if not cells:
        fail(f"{path} lists no cells")
    for cell in cells:
        if not re.fullmatch(r"[a-z0-9]+", cell["cell"]) or not cell["count"].isdigit():
            fail(f"{path}: bad row {cell}")
        cell["count"] = int(cell["count"])
    return cells


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, count, step / dbu))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        fail(f"{path}: no rows or components")
    components = []
    for line in section.group(1).splitlines():
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
        elif line.strip().startswith("-"):
            fail(f"{path}: unparsed component line: {line.strip()}")
    return [int(value) / dbu for value in die.groups()], rows, components


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def liberty_leakage(paths):
    """The leakage without a 'when' (the cell's default) on VDD, in pW."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit : "?1pW"?', text)
        if not unit:
            fail(f"{path}: leakage unit is not 1pW")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell \((\S+)\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            default = re.search(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*related_pg_pin : VDD;", body)
            if default:
                leakage[name] = float(default.group(1))
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch, um")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest Manhattan distance from a site outside the band to a cluster, um")
    parser.add_argument("--band", type=float, required=True, help="width of the east issue band, um")
    parser.add_argument("--units", required=True, help="comma-separated instance prefixes of the dense units")
    parser.add_argument("--exclude", default="", help="comma-separated prefixes of wide data paths left out of the units' boxes")
    parser.add_argument("--clusters-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--generator", required=True, help="the make target named in the outputs")
    arguments = parser.parse_args()

    cluster = read_cluster(arguments.cluster)
    (die_x0, die_y0, die_x1, die_y1), rows, components = read_def(arguments.def_path)
    platform = Path(arguments.platform)
    sizes = lef_sizes(glob.glob(str(platform / "lef/asap7sc7p5t_28_*_1x_*.lef")))
    leakage = liberty_leakage(glob.glob(str(platform / "lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*")))
    slow_leakage = liberty_leakage(glob.glob(str(platform / "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")))
    for cell in cluster:
        if cell["master"] not in sizes or cell["master"] not in leakage or cell["master"] not in slow_leakage:
            fail(f"{cell['master']} is missing from the LEF or the typical Liberty")

    # Standard-cell sites, sampled along every row; the core spans the rows
    core_x1 = max(x + count * step for x, y, count, step in rows)
    band_x = core_x1 - arguments.band
    samples = []
    for x, y, count, step in rows:
        for site in range(0, count, SITE_SAMPLE):
            samples.append((x + (site + 0.5) * step, y + 0.135))
        samples.append((x + (count - 0.5) * step, y + 0.135))
    samples = np.array(samples)
    outside_band = samples[:, 0] < band_x
    candidates = samples[outside_band]
    core_x0 = min(x for x, y, count, step in rows)
    core_y0 = min(y for x, y, count, step in rows)
    core_y1 = max(y for x, y, count, step in rows) + 0.27

    pitch = arguments.pitch
    grid = [(core_x0 + pitch * (i + 0.5), core_y0 + pitch * (j + 0.5), "grid")
            for j in range(int(math.ceil((core_y1 - core_y0) / pitch)))
            for i in range(int(math.ceil((core_x1 - core_x0) / pitch)))]

    # The units' middles, at half the pitch
    standard = [c for c in components if c[1].endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))
                and not c[1].startswith(("FILLER", "DECAP", "TAPCELL"))]
    boxes = {}
    for unit in arguments.units.split(","):
        excluded = tuple(prefix for prefix in arguments.exclude.split(",") if prefix)
        places = np.array([(c[2], c[3]) for c in standard
                           if c[0].startswith(unit + ".") and not (excluded and c[0].startswith(excluded))])
        if len(places) == 0:
            fail(f"the unit {unit} has no cells")
        x_low, x_high = np.percentile(places[:, 0], [10, 90])
        y_low, y_high = np.percentile(places[:, 1], [10, 90])
        boxes[unit] = (x_low, y_low, x_high, y_high, len(places))
    dense = []
    half = pitch / 2
    for unit, (x_low, y_low, x_high, y_high, count) in boxes.items():
        dense.append(((x_low + x_high) / 2, (y_low + y_high) / 2, unit))
        i0, i1 = math.floor((x_low - core_x0) / half), math.ceil((x_high - core_x0) / half)
        j0, j1 = math.floor((y_low - core_y0) / half), math.ceil((y_high - core_y0) / half)
        for j in range(j0, j1):
            for i in range(i0, i1):
                point = (core_x0 + half * (i + 0.5), core_y0 + half * (j + 0.5))
                if x_low <= point[0] <= x_high and y_low <= point[1] <= y_high:
                    dense.append((*point, unit))

    # Dense points first, so that a unit keeps its points where the grid's lie close
    kept = []
    for x, y, region in dense + grid:
        distance = np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y)
        nearest = int(np.argmin(distance))
        if distance[nearest] > half:
            continue
        sx, sy = candidates[nearest]
        if any(abs(kx - sx) + abs(ky - sy) < pitch / 3 for kx, ky, _ in kept):
            continue
        kept.append((round(float(sx), 3), round(float(sy), 3), region))
    kept.sort(key=lambda point: (point[1], point[0]))

    # Then a cluster at the worst-served site outside the band, until each lies within the reach
    points = np.array([(x, y) for x, y, _ in kept])
    reach = np.min(np.abs(samples[:, None, 0] - points[None, :, 0]) + np.abs(samples[:, None, 1] - points[None, :, 1]),
                   axis=1)
    while True:
        inside_reach = np.where(outside_band, reach, -1.0)
        worst = int(np.argmax(inside_reach))
        if inside_reach[worst] <= arguments.reach:
            break
        x, y = (round(float(value), 3) for value in samples[worst])
        kept.append((x, y, "reach"))
        reach = np.minimum(reach, np.abs(samples[:, 0] - x) + np.abs(samples[:, 1] - y))
    kept.sort(key=lambda point: (point[1], point[0]))
    worst_all = float(np.max(reach))
    worst_inside = float(np.max(reach[outside_band]))
    worst_site = samples[int(np.argmax(reach))]
    inside_samples = samples[outside_band]
    worst_inside_site = inside_samples[int(np.argmax(reach[outside_band]))]

    # Cell use in release 2.0's netlist
    netlist = Path(arguments.netlist).read_text()
    used = Counter(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+) ", netlist, re.M))
    cell_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in used.items() if m in sizes
                    and not m.startswith(("FILLER", "DECAP", "TAPCELL")))

    per_cluster = sum(cell["count"] for cell in cluster)
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] * cell["count"] for cell in cluster)
    sites = sum(round(sizes[cell["master"]][0] / 0.054) * cell["count"] for cell in cluster)
    leak = sum(leakage[cell["master"]] * cell["count"] for cell in cluster)
    slow_leak = sum(slow_leakage[cell["master"]] * cell["count"] for cell in cluster)
    total = len(kept)

    with open(arguments.clusters_out, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/spare_plan.py ({arguments.generator}) from release 2.0's routed DEF;\n"
                     f"# target point of each spare cluster in um, pitch {pitch:g} um, and the region that placed it.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cluster", "x_um", "y_um", "region"])
        for index, (x, y, region) in enumerate(kept):
            writer.writerow([f"c{index:02d}", f"{x:.3f}", f"{y:.3f}", region])

    regions = Counter(region for _, _, region in kept)
    lines = [f".. Generated by scripts/spare_plan.py ({arguments.generator}); do not edit.", "",
             "Cluster", "~~~~~~~", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - cell", "     - master", "     - count", "     - sites each", "     - area um2",
             "     - leakage pW (TT)", "     - uses in release 2.0 (this master)", "     - serves"]
    for cell in cluster:
        master = cell["master"]
        width, height = sizes[master]
        lines += [f"   * - ``{cell['cell']}``", f"     - ``{master}``", f"     - {cell['count']}",
                  f"     - {round(width / 0.054)}", f"     - {width * height * cell['count']:.4f}",
                  f"     - {leakage[master] * cell['count']:.1f}", f"     - {used.get(master, 0)}",
                  f"     - {cell['serves']}"]
    lines += ["", f"A cluster holds {per_cluster} cells ({per_cluster - 2} spares and 2 tie cells) on "
              f"{sites} sites ({sites * 0.054:.2f} um of row), {area:.4f} um2, with {leak:.0f} pW of "
              "leakage at TT by the Liberty's default state.", "",
              "Clusters", "~~~~~~~~", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - region", "     - clusters", "     - box of the unit's cells (10th to 90th percentile), um",
              "     - cells of the unit"]
    for unit, (x_low, y_low, x_high, y_high, count) in boxes.items():
        lines += [f"   * - ``{unit}``", f"     - {regions.get(unit, 0)}",
                  f"     - ({x_low:.1f}, {y_low:.1f}) to ({x_high:.1f}, {y_high:.1f})", f"     - {count}"]
    lines += ["   * - grid", f"     - {regions.get('grid', 0)}", f"     - pitch {pitch:g} um over the core", "     - -",
              "   * - reach", f"     - {regions.get('reach', 0)}",
              f"     - added at the worst-served site outside the band until all lie within {arguments.reach:g} um",
              "     - -",
              "   * - all", f"     - {total}", "     - -", "     - -", "",
              f"- Spare cells: {total * per_cluster} ({total * (per_cluster - 2)} spares and {total * 2} tie cells), "
              f"{total * area:.4f} um2, {100 * total * area / cell_area:.2f}% of release 2.0's "
              f"{cell_area:.4f} um2 of standard cells (netlist, fill and taps aside); the two together {cell_area + total * area:.4f} um2.",
              f"- Leakage added: {total * leak / 1e9:.4f} mW at TT and {total * slow_leak / 1e9:.4f} mW at SS by the "
              "Liberty's default state.",
              f"- Largest Manhattan distance from a standard-cell site to the nearest cluster point: "
              f"{worst_all:.1f} um over the core, {worst_inside:.1f} um outside the {arguments.band:g} um east band "
              f"(sites sampled every {SITE_SAMPLE} sites; worst at ({worst_site[0]:.1f}, {worst_site[1]:.1f}) and "
              f"({worst_inside_site[0]:.1f}, {worst_inside_site[1]:.1f}) um).",
              f"- Core: x {core_x0:.2f} to {core_x1:.2f} um, y {core_y0:.2f} to {core_y1:.2f} um; "
              f"band from x {band_x:.2f} um; die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um."]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(f"spare_plan: {total} clusters of {per_cluster} cells, {total * area:.2f} um2 "
          f"({100 * total * area / cell_area:.2f}%), reach {worst_all:.1f} um ({worst_inside:.1f} um outside the band)")


if __name__ == "__main__":
    main()
