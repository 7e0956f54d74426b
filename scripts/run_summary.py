#!/usr/bin/env python3
import argparse
import re
import subprocess
from pathlib import Path


def last_match(path, pattern, group=1):
    found = None
    if path.exists():
        for line in path.read_text(errors="replace").splitlines():
            match = re.search(pattern, line)
            if match:
                found = match.group(group)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--build", default="build/flow")
    args = parser.parse_args()
    build = Path(args.build)
    logs = build / "logs"
    results = build / "results"

    stages = ["1_synth.v", "2_1_floorplan.odb", "2_2_macros.odb", "2_3_scan.odb", "2_4_pdn.odb",
              "3_1_global_place.odb", "3_2_scan_chains.odb", "3_3_repair.odb", "3_4_detail_place.odb"]
    reached = "none"
    for stage in stages:
        if (results / stage).exists():
            reached = stage.split(".")[0]

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip()
    if subprocess.run(["git", "status", "--porcelain", "rtl", "constraints", "flow"],
                      capture_output=True, text=True).stdout.strip():
        commit += "+changes"

    timing = build / "reports" / "3_place_timing.rpt"
    check = logs / "check_floorplan.log"
    row = {
        "run": args.run,
        "commit": commit,
        "stage": reached,
        "wns_ns": last_match(timing, r"^worst slack max (\S+)"),
        "tns_ns": last_match(timing, r"^tns max (\S+)"),
        "hold_ns": last_match(timing, r"^worst slack min (\S+)"),
        "overflow": last_match(logs / "3_1_global_place.log", r"^\s*\d+ \|\s+(\S+) \|"),
        "drc": "",
        "cell_area_um2": last_match(check, r"cells \d+, (\d+) um2"),
        "utilization_pct": last_match(check, r"^utilization (\S+)%"),
        "cells": last_match(check, r"\(cells (\d+),"),
    }
    print(",".join(value if value is not None else "" for value in row.values()))


if __name__ == "__main__":
    main()
