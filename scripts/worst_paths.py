"""Excerpts of the worst setup and hold paths of a sign-off run, one file per mode and corner"""

import argparse
import json
import os
import re
import sys

COUNT = 10
SIDES = (("max", "setup"), ("min", "hold"))


class Failure(Exception):
    pass


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")


def timed_scenes(report, path):
    """Modes and corners that the run timed, from its setup slack figures."""
    scenes = []
    for key in report.get("figures", {}):
        match = re.fullmatch(r"setup_slack_(\w+?)_([A-Z]+)_ns", key)
        if match:
            scenes.append(match.groups())
    if not scenes:
        raise Failure(f"{path}: no setup_slack_<mode>_<corner>_ns figure, so no mode or corner to read")
    return sorted(scenes)


# Endpoint table
def read_table(path):
    """Slack of every endpoint by side, and the worst slack that the table states."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    ends = {"max": [], "min": []}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ends:
                    raise Failure(f"{path}:{number}: slack line with {len(fields)} fields, not 7")
                ends[fields[1]].append({"role": fields[2], "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    for side, _ in SIDES:
        if not ends[side]:
            raise Failure(f"{path}: no {side} slack lines")
        if side not in worst:
            raise Failure(f"{path}: no worst {side} line")
        ends[side].sort(key=lambda end: end["slack"])
    return ends, worst


# Path report
def value(line):
    numbers = re.findall(r"-?\d+\.\d+", line)
    return float(numbers[-1]) if numbers else None


def read_paths(path):
    """Each path of an OpenSTA full_clock_expanded report, with the figures an excerpt shows."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    text = open(path).read()
    # The timer's own messages may open the report (STA-1010 where two clocks share no period).
    lines = text.strip().splitlines()
    while lines and re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", lines[0]):
        lines.pop(0)
    blocks = re.split(r"\n(?=Startpoint: )", "\n".join(lines))
    if not blocks or not blocks[0].startswith("Startpoint: "):
        raise Failure(f"{path}: no path (no Startpoint line)")
    paths = []
    for number, block in enumerate(blocks, 1):
        lines = block.splitlines()
        start = lines[0].split()[1]
        found = {}
        for line in lines:
            for key, pattern in (("end", r"^Endpoint: (\S+)"), ("group", r"^Path Group: (.+)$"),
                                 ("type", r"^Path Type: (\w+)")):
                match = re.match(pattern, line)
                if match:
                    found[key] = match.group(1)
        slack_lines = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
        arrivals = [line for line in lines if line.strip().endswith("data arrival time")]
        required = [line for line in lines if line.strip().endswith("data required time")]
        if len(slack_lines) != 1 or not arrivals or not required or len(found) != 3:
            raise Failure(f"{path}: path {number} (from {start}) ends without its slack, arrival or required "
                          "line; the report is truncated or in another format")
        arrival_at = lines.index(arrivals[0])
        launch = [line for line in lines[:arrival_at] if f" {start}/" in line]
        capture = [line for line in lines[arrival_at:] if f" {found['end']}/" in line]
        cells = [line for line in lines[:arrival_at] if re.search(r"/\w+ \(\w+\)$", line)]
        if launch:
            cells = [line for line in cells if lines.index(line) > lines.index(launch[0])]
        adjust = {}
        for line in lines:
            for key in ("clock uncertainty", "library setup time", "library hold time", "output external delay",
                        "input external delay", "max_delay", "min_delay"):
                if line.strip().endswith(key):
                    adjust[key] = float(line.split()[0])
        paths.append({
            "start": start, **found,
            "slack": value(slack_lines[0]),
            "arrival": value(arrivals[0]),
            "required": value(required[0]),
            "launch": value(launch[0]) if launch else None,
            "capture": value(capture[0]) if capture else None,
            "cells": len(cells) - (1 if launch else 0),
            "adjust": adjust,
        })
    return paths


def matching(paths, end):
    for path in paths:
        if end["end"] == path["end"] or end["end"].startswith(path["end"] + "/"):
            if end["start"] == path["start"] or end["start"].startswith(path["start"] + "/"):
                return path
    return None


def ps(seconds):
    return f"{seconds * 1000:.1f}"


def excerpt(rank, end, path):
    lines = [f"{rank:2d}  {ps(end['slack']):>7} ps  {end['role']:<13} {end['start']}",
             f"{'':27}-> {end['end']}"]
    if path is None:
        lines.append(f"{'':27}(no path in the report, which holds five for each path group)")
        return lines
    timing = [f"group {path['group']}"]
    if path["launch"] is not None:
        timing.append(f"launch clock {ps(path['launch'])}")
    timing.append(f"arrival {ps(path['arrival'])}")
    if path["capture"] is not None:
        timing.append(f"capture clock {ps(path['capture'])}")
    timing.append(f"required {ps(path['required'])}")
    for key, amount in path["adjust"].items():
        timing.append(f"{key} {ps(amount)}")
    lines.append(f"{'':27}" + ", ".join(timing) + f" ps; {path['cells']} cell{'s' if path['cells'] != 1 else ''} after the launch")
    return lines


def scene_file(run, mode, corner):
    folder = os.path.join(run, "timing", mode, corner)
    ends, worst = read_table(os.path.join(folder, "sta.tsv"))
    text = []
    for side, word in SIDES:
        paths = read_paths(os.path.join(folder, f"{word}.rpt"))
        if any(path["type"] != side for path in paths):
            raise Failure(f"{folder}/{word}.rpt holds paths of another type than {side}")
        # The report rounds to 0.1 ps; a larger gap means the two files are not of one run.
        reported = min(path["slack"] for path in paths)
        if abs(reported - worst[side]) > 0.00006:
            raise Failure(f"{folder}: {word}.rpt starts at {reported} ns but sta.tsv gives {worst[side]} ns")
        text.append("")
        text.append(f"{word}: worst {ps(worst[side])} ps over {len(ends[side])} endpoints")
        for rank, end in enumerate(ends[side][:COUNT], 1):
            text.extend(excerpt(rank, end, matching(paths, end)))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, with report.json and timing/")
    parser.add_argument("output", help="folder for MODE_CORNER.txt")
    parser.add_argument("--build", default="", help="the build that the run signed off, for the header")
    args = parser.parse_args()
    try:
        report_path = os.path.join(args.run, "report.json")
        report = read_json(report_path)
        scenes = timed_scenes(report, report_path)
        digest = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")), None)
        if digest is None:
            raise Failure(f"{report_path}: no DEF among the inputs")
        files = {}
        for mode, corner in scenes:
            body = scene_file(args.run, mode, corner)
            header = (f"# Generated by scripts/worst_paths.py from the sign-off run {args.run} "
                      f"(verdict {report.get('verdict')}, DEF sha256 {digest[:12]}"
                      + (f", {args.build}" if args.build else "") + f"); mode {mode}, corner {corner}")
            files[f"{mode}_{corner}.txt"] = [header] + body
        os.makedirs(args.output, exist_ok=True)
        for name, lines in files.items():
            with open(os.path.join(args.output, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print(f"worst_paths: {len(files)} files in {args.output} ({', '.join(sorted(files))})")
    except Failure as error:
        sys.exit(f"worst_paths: {error}")


if __name__ == "__main__":
    main()
