"""Usage and overflow per layer from a global-route log (the router's final congestion report)."""
import re
import sys


def main(path):
    with open(path) as log:
        text = log.read()
    start = text.rfind("Final congestion report")
    if start < 0:
        sys.exit(f"{path}: no final congestion report")
    layers = []
    total = None
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"\s*(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            row = (match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4)), int(match.group(7)))
            if row[0] == "Total":
                total = row
                break
            layers.append(row)
    if total is None or not layers:
        sys.exit(f"{path}: congestion table not parsed")
    wirelength = re.search(r"Total wirelength: ([\d.]+) um", text[start:])
    if wirelength is None:
        sys.exit(f"{path}: no total wirelength")
    print("layer usage_pct overflow")
    for name, _resource, _demand, usage, overflow in layers:
        print(f"{name} {usage:.1f} {overflow}")
    print(f"total {total[3]:.1f} {total[4]}")
    print(f"wirelength_um {float(wirelength.group(1)):.0f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: groute_summary.py LOG")
    main(sys.argv[1])
