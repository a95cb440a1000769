"""Write a grade's design description from release 1.1's patched copy.

A grade of the block is release 1.1's design at another core period. Its
design description is the patched copy's (scripts/eco_copy.py), with the
core clock's period and synthesis target taken from the grade's func SDC
(the line 'set mrc_core_period PS') and that SDC named as the flow's
constraints, so that every bench, gate-level and power run of the sign-off
runs the core at the grade's period. The file is generated; it is never
committed.

    python3 scripts/grade_design.py SOURCE_DESIGN GRADE_FUNC_SDC OUT_DESIGN
"""

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, sdc, out = sys.argv[1:]
    design = json.load(open(source))
    found = re.findall(r"^\s*set\s+mrc_core_period\s+(\d+(?:\.\d+)?)\s*$", open(sdc).read(), re.M)
    if len(found) != 1:
        sys.exit(f"grade_design: {sdc} sets mrc_core_period {len(found)} times, once expected")
    period_ns = round(float(found[0]) / 1000.0, 6)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "core_clk":
        sys.exit(f"grade_design: {source} does not give core_clk as its first clock")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [sdc]
    text = json.dumps(design, indent=2) + "\n"
    try:
        if open(out).read() == text:
            return
    except FileNotFoundError:
        pass
    open(out, "w").write(text)
    print(f"grade_design: {out} runs core_clk at {period_ns} ns with {sdc}")


if __name__ == "__main__":
    main()
