#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT = 0.32
HOLD_LIMIT = 0.07

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_BUFFER = re.compile(r"^hold(_mend_)?\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def level_cells(netlist, top):
    cells = []
    module = None
    with open(netlist) as stream:
        for line in stream:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if module != top:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser(description="SLVT and hold-buffer shares of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="masters that are macros or partitions")
    arguments = parser.parse_args()

    try:
        sizes = lef_sizes(arguments.lef)
        cells = level_cells(arguments.netlist, arguments.level)
    except OSError as error:
        print(f"{arguments.level}: cannot run: {error}")
        return 1

    blocks = set(arguments.block)
    standard = [(master, name) for master, name in cells if master not in blocks and not PHYSICAL.match(master)]
    unknown = sorted({master for master, _ in standard if master not in sizes})
    if not standard or unknown:
        print(f"{arguments.level}: cannot run: {len(standard)} standard cells, masters without a LEF size: "
              f"{' '.join(unknown[:5]) or 'none'}")
        return 1

    total_area = sum(sizes[master] for master, _ in standard)
    slvt = sum(1 for master, _ in standard if master.endswith("_SL"))
    hold = [(master, name) for master, name in standard if HOLD_BUFFER.match(name)]
    hold_area = sum(sizes[master] for master, _ in hold)
    slvt_share = slvt / len(standard)
    hold_share = hold_area / total_area

    failures = []
    if slvt_share > SLVT_LIMIT:
        failures.append(f"SLVT over {100 * SLVT_LIMIT:.0f}%")
    if hold_share >= HOLD_LIMIT:
        failures.append(f"hold buffers not under {100 * HOLD_LIMIT:.0f}%")
    print(f"{arguments.level}: {len(standard)} cells, {total_area:.1f} um2; SLVT {slvt} cells ({100 * slvt_share:.2f}%); "
          f"hold buffers {len(hold)} ({hold_area:.1f} um2, {100 * hold_share:.2f}% of cell area)  "
          f"{'FAIL: ' + ', '.join(failures) if failures else 'ok'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
