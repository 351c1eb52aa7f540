#!/usr/bin/env python3
"""Write runs/signoff.csv (a generated file) from the report.json of each level's sign-off run.

    python3 runs/signoff_figures.py build/signoff/srx_port/report.json build/signoff/tislit_srx/report.json > runs/signoff.csv

The figures are a fixed selection; a figure missing from a report stops the script.
"""
import json
import sys

FIGURES = {
    "srx_port": ["bench_decode_gbps", "bench_decode_syms_per_cycle", "bench_decode_width",
                 "bench_deskew_pin_to_out_cycles_n1", "bench_deskew_pin_to_out_cycles_n2",
                 "bench_deskew_pin_to_out_cycles_n4", "bench_deskew_pin_to_out_cycles_n8",
                 "bench_steady_pin_to_out_cycles_n1", "bench_steady_pin_to_out_cycles_n2",
                 "bench_steady_pin_to_out_cycles_n4", "bench_steady_pin_to_out_cycles_n8",
                 "cell_area_um2", "core_area_um2", "decode_efficiency", "die_area_um2", "excepted_endpoints",
                 "exceptions", "hold_slack_ns", "ir_drop_pct", "max_delays_ns", "period_ns", "placed_cells",
                 "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"],
    "tislit_srx": ["bench_delivered_pct", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
                   "exceptions", "hold_slack_ns", "ir_drop_pct", "max_delays_ns", "period_ns", "placed_cells",
                   "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"],
}


def value(number):
    if isinstance(number, float):
        return f"{number:.6g}"
    return str(number)


def main(paths):
    if not paths:
        sys.exit(__doc__)
    print("name,figure,value")
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        name = report["name"]
        if name not in FIGURES:
            sys.exit(f"{path}: no figure list for {name}")
        missing = [figure for figure in FIGURES[name] if figure not in report["figures"]]
        if missing:
            sys.exit(f"{path}: missing {', '.join(missing)}")
        for figure in FIGURES[name]:
            print(f"{name},{figure},{value(report['figures'][figure])}")


if __name__ == "__main__":
    main(sys.argv[1:])
