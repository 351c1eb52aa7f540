#!/usr/bin/env python3
"""Write runs/signoff.csv (a generated file) from the report.json of each level's sign-off run.

    python3 runs/signoff_figures.py build/signoff/srx_port/report.json build/signoff/tislit_srx/report.json > runs/signoff.csv

A level's figures are those that its run marks as recorded, the ones that signoff's record check compares.
A report without them, or with a recorded figure that has no value, stops the script.
"""
import json
import sys


def value(number):
    if isinstance(number, float):
        return f"{number:.6g}"
    return str(number)


def recorded(report, path):
    figures = {}
    for check in report["checks"].values():
        for name, figure in (check.get("figures") or {}).items():
            if figure.get("recorded"):
                if figure.get("value") is None:
                    sys.exit(f"{path}: recorded figure {name} has no value")
                figures[name] = figure["value"]
    if not figures:
        sys.exit(f"{path}: no recorded figure")
    return figures


def main(paths):
    if not paths:
        sys.exit(__doc__)
    print("name,figure,value")
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        figures = recorded(report, path)
        for name in sorted(figures):
            print(f"{report['name']},{name},{value(figures[name])}")


if __name__ == "__main__":
    main(sys.argv[1:])
