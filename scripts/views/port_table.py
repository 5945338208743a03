# ---------------------------------------------------------------------------
# port_table.py  Port slack tables that scripts/views/ports.tcl writes
# ---------------------------------------------------------------------------

import sys


def read_table(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# port direction setup_ns hold_ns at "):
        sys.exit(f"{path}: no port table")
    corner = lines[0].split()[-1]
    table = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            sys.exit(f"{path}:{number}: line not understood: {line}")
        try:
            slacks = [word if word in ("none", "constant") else float(word) for word in words[2:]]
        except ValueError:
            sys.exit(f"{path}:{number}: line not understood: {line}")
        table[words[0]] = (words[1], *slacks)
    if not table:
        sys.exit(f"{path}: no ports")
    return corner, table


def read_pair(first_path, second_path, first_name, second_name):
    """Two tables of one corner, with a fault for each port that only one holds."""
    first_corner, first = read_table(first_path)
    second_corner, second = read_table(second_path)
    faults = []
    if first_corner != second_corner:
        faults.append(f"corner {second_corner} against {first_corner}")
    for port in sorted(set(first) ^ set(second)):
        faults.append(f"{port}: only in the {first_name if port in first else second_name}")
    return second_corner, first, second, faults
