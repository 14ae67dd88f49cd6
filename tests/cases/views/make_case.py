#!/usr/bin/env python3
"""Write a small partition's timing views for the views check's tests

Three output pins with clock-to-output arcs and one input with a setup arc, in the FF, TT
and SS views, with the delays scaled by 0.55, 0.75 and 1.0. --fast-as-slow writes the SS
delays into the FF view too, as a view written with several corners loaded would carry.
"""

import argparse
from pathlib import Path

SCALES = {"FF": 0.55, "TT": 0.75, "SS": 1.0}
OUTPUTS = (("prim_valid", 300), ("slot_ready", 320), ("scan_out[0]", 340))


def table(scale, base):
    rows = [",".join(f"{scale * (base + 8 * i + 20 * j):.1f}" for j in range(3)) for i in range(2)]
    return '"' + '",\\\n "'.join(rows) + '"'


def view(corner, scale):
    lines = [f"/* Written by tests/cases/views/make_case.py: {corner} view, delays scaled by {scale} */",
             f"library (bin_lane_{corner}) {{", '  time_unit : "1ps";', "  cell (bin_lane) {",
             '    pin("core_clk") {', "      direction : input;", "      clock : true;", "    }"]
    for name, base in OUTPUTS:
        lines += [f'    pin("{name}") {{', "      direction : output;", "      timing() {",
                  '        related_pin : "core_clk";', "        timing_type : rising_edge;"]
        for kind, offset in (("cell_rise", 0), ("cell_fall", 5)):
            lines += [f"        {kind}(template_1) {{", f" values({table(scale, base + offset)});", "        }"]
        lines += ["      }", "    }"]
    lines += ['    pin("prim_ready") {', "      direction : input;", "      timing() {",
              '        related_pin : "core_clk";', "        timing_type : setup_rising;",
              "        rise_constraint(template_2) {", ' values("40,50");', "        }", "      }", "    }",
              "  }", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--fast-as-slow", action="store_true", help="give the FF view the SS delays")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for corner, scale in SCALES.items():
        if corner == "FF" and args.fast_as_slow:
            scale = SCALES["SS"]
        (args.out / f"bin_lane_{corner}.lib").write_text(view(corner, scale))


if __name__ == "__main__":
    main()
