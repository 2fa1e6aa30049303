#!/usr/bin/env python3
# Writes the max or min RC corner of a typical SPEF by scaling every capacitance

import argparse
import sys

# Sign-off's spread of the kit's nominal extraction rules; resistance is kept
SPREAD = {"max": 1.12, "min": 0.88}


def scale_line(words, factor):
    words[-1] = f"{float(words[-1]) * factor:.6g}"
    return " ".join(words) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF")
    parser.add_argument("spef")
    parser.add_argument("--corner", choices=sorted(SPREAD), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    factor = SPREAD[options.corner]

    nets = 0
    values = 0
    section = None
    with open(options.spef) as source, open(options.out, "w") as target:
        for line in source:
            words = line.split()
            if not words:
                target.write(line)
                continue
            keyword = words[0]
            if keyword == "*C_UNIT" and words[1:] != ["1", "PF"]:
                sys.exit(f"spef scale: {options.spef} has C_UNIT {' '.join(words[1:])}, not 1 PF")
            if keyword == "*D_NET":
                nets += 1
                section = None
                target.write(scale_line(words, factor))
                continue
            if keyword.startswith("*"):
                section = keyword
                target.write(line)
                continue
            # Ground caps have three fields and couplings four, both with the value last
            if section == "*CAP":
                if len(words) not in (3, 4):
                    sys.exit(f"spef scale: unreadable capacitance line: {line.strip()}")
                values += 1
                target.write(scale_line(words, factor))
                continue
            target.write(line)

    if not nets:
        sys.exit(f"spef scale: no *D_NET in {options.spef}")
    print(f"spef scale: {options.out}, {nets} nets, {values} capacitances times {factor}")


if __name__ == "__main__":
    main()
