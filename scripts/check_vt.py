import argparse
import re
import sys

# CELL NAMES
# ASAP7 cells end in their threshold flavour. Physical cells and the macros
# carry no logic and are left out of the count.
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of the cells in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    others = {}
    modules = 0
    for statement in statements(arguments.netlist):
        words = statement.split()
        first = words[0]
        if first == "endmodule":
            words = words[1:]
            if not words:
                continue
            first = words[0]
        if first == "module":
            modules += 1
            continue
        if first in KEYWORDS:
            continue
        if len(words) < 2 or "(" not in statement:
            print(f"FAIL parse: cannot read '{statement[:60]}'")
            return 1
        match = FLAVOUR.search(first)
        if match:
            if not PHYSICAL.match(first):
                counts[match.group(1)] += 1
        else:
            others[first] = others.get(first, 0) + 1

    if modules != 1:
        print(f"FAIL parse: expected one flat module, found {modules}")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print("FAIL parse: no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, SRAM {counts['SRAM']}")
    for name, count in sorted(others.items()):
        print(f"other cell {name}: {count}")
    if share > arguments.limit:
        print(f"FAIL slvt: {share:.1f}% of cells are SLVT, over {arguments.limit:.1f}%")
        return 1
    print(f"pass slvt: {share:.1f}% of cells are SLVT, at most {arguments.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
