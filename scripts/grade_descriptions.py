#!/usr/bin/env python3
"""Write the design descriptions of each speed grade from the release's own."""
import argparse
import json
import os

LEVELS = ["rhc_top", "rhc_stripe"]

# PLL dividers of each grade beyond the release's 11 / 2
GRADES = {
    "162mhz": {"fb_div": 13, "out_div": 2},
}


def reference_period(folder):
    top = json.load(open(os.path.join(folder, "rhc_top.json")))
    for clock in top["clocks"]:
        if clock["port"] == "ref_clk":
            return clock["period_ns"]
    raise SystemExit("rhc_top.json names no ref_clk clock")


def grade_description(level, release, ratio, reference):
    description = {"generated": f"by scripts/grade_descriptions.py from designs/{level}.json; "
                                f"change that file and run make grade-descriptions"}
    description.update(release)
    description["defines"] = {"RHC_PLL_FB_DIV": str(ratio["fb_div"]), "RHC_PLL_OUT_DIV": str(ratio["out_div"])}

    # The partition has no PLL and is clocked at the grade's core period.
    if level == "rhc_stripe":
        period = round(reference * ratio["out_div"] / ratio["fb_div"], 3)
        for clock in description["clocks"]:
            clock["period_ns"] = period
            clock["target_ns"] = period
    return description


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--designs", default="designs")
    args = parser.parse_args()

    reference = reference_period(args.designs)
    for level in LEVELS:
        release = json.load(open(os.path.join(args.designs, f"{level}.json")))
        for grade, ratio in GRADES.items():
            path = os.path.join(args.designs, f"{level}_{grade}.json")
            with open(path, "w") as stream:
                json.dump(grade_description(level, release, ratio, reference), stream, indent=2)
                stream.write("\n")
            print(f"{path}: FB_DIV {ratio['fb_div']}, OUT_DIV {ratio['out_div']}")


if __name__ == "__main__":
    main()
