#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spares_left.py    Spares used and left by kind and island
# ----------------------------------------------------------------------
"""usage: spares_left.py CCAL.v ISLANDS

Reads the spare_used entries of a patched top level and gives the spares
that the change takes, by island and kind, those left of each kind, and
the islands with none left of a kind."""

import re
import sys
from collections import Counter

# Bits of an island's USED parameter (rtl/ccal_spare_island.v)
KINDS = [("flop", 0, 2), ("NAND2", 2, 4), ("NOR2", 6, 4), ("INV", 10, 2), ("AOI22", 12, 2),
         ("OAI22", 14, 2), ("XOR2", 16, 1), ("XNOR2", 17, 1), ("repair buffer", 18, 1), ("hold cell", 19, 1)]


def main():
    path, islands = sys.argv[1], int(sys.argv[2])
    entries = re.findall(r"^\s*(\d+):\s*spare_used = 20'b([01_]+);", open(path).read(), re.M)
    if not entries:
        sys.exit(f"spares_left.py: no spare_used entry in {path}")
    used, empty = Counter(), []
    print(f"{'island':>6}  " + "  ".join(f"{name:>13}" for name, _, _ in KINDS))
    for island, text in entries:
        bits = int(text.replace("_", ""), 2)
        if int(island) >= islands:
            sys.exit(f"spares_left.py: island {island} past the {islands} islands")
        counts = [bin((bits >> low) & ((1 << size) - 1)).count("1") for _, low, size in KINDS]
        print(f"{island:>6}  " + "  ".join(f"{count:>13}" for count in counts))
        for (name, _, size), count in zip(KINDS, counts):
            used[name] += count
            if count == size:
                empty.append(f"{name} in island {island}")
    total = sum(used.values())
    print(f"used {total} spares: " + ", ".join(f"{name} {used[name]}" for name, _, _ in KINDS if used[name]))
    print("left: " + ", ".join(f"{name} {islands * size - used[name]}" for name, _, size in KINDS))
    print("none left: " + (", ".join(empty) if empty else "no kind in any island"))


if __name__ == "__main__":
    main()
