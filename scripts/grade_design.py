#!/usr/bin/env python3
"""Write a speed grade's design description from design.json."""
import argparse
import json
import subprocess

GRADES = {"sg2": 2}


def grade_figure(grade, name):
    """A figure of the grade table in constraints/grade.tcl."""
    script = f"set speed_grade {grade}\nsource constraints/grade.tcl\nputs ${name}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return float(result.stdout.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade", choices=sorted(GRADES))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open("design.json") as source:
        design = json.load(source)

    # GRADE 1 AGAINST THE TABLE
    # design.json is grade 1's description, so its clk_nand must be the
    # table's first period.
    base = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_nand")
    if base != grade_figure(1, "nand_period"):
        raise SystemExit(f"design.json has clk_nand at {base} ns, constraints/grade.tcl grade 1 at "
                         f"{grade_figure(1, 'nand_period')} ns")

    # CLOCKS
    nand = grade_figure(GRADES[args.grade], "nand_period")
    for clock in design["clocks"]:
        if clock["port"] == "clk_nand":
            clock["period_ns"] = nand
            clock["target_ns"] = nand

    # BENCH
    design["bench"]["plusargs"] = [f"{run} +nand_period_ns={nand:g}" for run in design["bench"]["plusargs"]]

    design["generated"] = (f"written by scripts/grade_design.py {args.grade} from design.json and "
                           "constraints/grade.tcl; edit those instead")
    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
