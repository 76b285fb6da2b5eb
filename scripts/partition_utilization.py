#!/usr/bin/env python3
"""Utilization of the routed partition, cell area with taps and without fill over the placeable area (core less
macros, halos and pin channels), held to the target of its flow settings; exit 1 on a miss."""

import argparse
import sys
from pathlib import Path

from check_floorplan import Checks, read_def, read_lef_macros, read_settings, utilization


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_dir = Path(arguments.lef_dir)
    macros = read_lef_macros(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / f"{name}.lef" for name in settings["macros"]])
    design = read_def(arguments.def_file)
    units = design["units"]
    checks = Checks()
    unknown = sorted({component["master"] for component in design["components"].values() if component["master"] not in macros})
    checks.check("every cell known", not unknown, f"{len(unknown)} masters not in the LEF files {unknown[:3]}")
    checks.check("rows present", len(design["rows"]) > 0, f"{len(design['rows'])} rows")
    cell_area, row_area = utilization(design, macros, round(float(settings["row_height"]) * units), set(settings["macros"]))
    share = cell_area / row_area if row_area else 0.0
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    checks.check(f"utilization {100 * target:.0f}% +-{100 * tolerance:.0f}", row_area > 0 and abs(share - target) <= tolerance + 1e-9,
                 f"{100 * share:.2f}% ({cell_area:.1f} um2 of cells and taps over {row_area:.1f} um2 of rows)")
    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
