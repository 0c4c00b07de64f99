#!/usr/bin/env python3
"""Write a speed grade's design description from design.json."""
import argparse
import json

GRADES = {
    "sg2": {"clk_nand": 7.5},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade", choices=sorted(GRADES))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open("design.json") as source:
        design = json.load(source)
    periods = GRADES[args.grade]

    # CLOCKS
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]

    # BENCH
    nand = periods["clk_nand"]
    design["bench"]["plusargs"] = [f"{run} +nand_period_ns={nand}" for run in design["bench"]["plusargs"]]

    design["generated"] = f"written by scripts/grade_design.py {args.grade} from design.json; edit those instead"
    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
