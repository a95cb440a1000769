"""Compare a block's abstract with the abstract of the release it replaces.

A grade drops into a parent built for another release, so its abstract must
equal that release's. The files are compared byte for byte after the first
comment line, which names the writer. On a difference this lists the pins
whose shapes differ, the pins that only one file has, and the obstruction
layers that differ, and exits 1.

    python3 scripts/compare_lef.py REFERENCE.lef GRADE.lef
"""

import re
import sys


def body(path):
    lines = open(path).read().splitlines()
    if not lines:
        sys.exit(f"compare_lef: {path} is empty")
    if lines[0].startswith("#"):
        lines = lines[1:]
    if not any(line.startswith("MACRO ") for line in lines):
        sys.exit(f"compare_lef: {path} holds no MACRO")
    return lines


def sections(lines):
    """Pins by name, obstructions by layer, and the other lines of the macro."""
    pins, obstructions, other = {}, {}, []
    current = None
    layer = None
    for line in lines:
        pin = re.match(r"\s*PIN (\S+)", line)
        if pin:
            current = ("pin", pin.group(1))
            pins[pin.group(1)] = []
            continue
        if current and current[0] == "pin":
            if re.match(rf"\s*END {re.escape(current[1])}\s*$", line):
                current = None
            else:
                pins[current[1]].append(line.strip())
            continue
        if re.match(r"\s*OBS\s*$", line):
            current = ("obs", None)
            continue
        if current and current[0] == "obs":
            if re.match(r"\s*END\s*$", line):
                current = None
                continue
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
                obstructions[layer] = [line.strip()]
            elif layer is None:
                sys.exit(f"compare_lef: unparsed obstruction line '{line}'")
            else:
                obstructions[layer].append(line.strip())
            continue
        other.append(line.strip())
    return pins, obstructions, other


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference_path, grade_path = sys.argv[1:]
    reference, grade = body(reference_path), body(grade_path)
    if reference == grade:
        print(f"compare_lef: {grade_path} equals {reference_path}")
        return
    ref_pins, ref_obs, ref_other = sections(reference)
    new_pins, new_obs, new_other = sections(grade)
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            print(f"compare_lef: pin {name} is missing from {grade_path}")
        elif name not in ref_pins:
            print(f"compare_lef: pin {name} is not in {reference_path}")
        elif ref_pins[name] != new_pins[name]:
            print(f"compare_lef: pin {name} differs")
    for layer in sorted(set(ref_obs) | set(new_obs)):
        before, after = ref_obs.get(layer, []), new_obs.get(layer, [])
        if before != after:
            print(f"compare_lef: obstructions on {layer} differ, {len(before) - 1} rectangles against {len(after) - 1}")
    if ref_other != new_other:
        print("compare_lef: the macro's other lines differ")
    print(f"compare_lef: {grade_path} differs from {reference_path}")
    sys.exit(1)


if __name__ == "__main__":
    main()
