# ---------------------------------------------------------------------------
# compare_ports.py  Port slacks of a view against the block's own
# ---------------------------------------------------------------------------

import argparse
import sys

from port_table import read_pair


parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True, help="the block's own port table")
parser.add_argument("--view", required=True, help="port table read back from a view")
parser.add_argument("--name", required=True, help="name of the view in messages")
parser.add_argument("--tolerance-ns", type=float, default=0.005)
args = parser.parse_args()

view_corner, block, view, faults = read_pair(args.block, args.view, "block", args.name)

worst = {"setup": (0.0, ""), "hold": (0.0, "")}
timed = 0
for port in sorted(set(block) & set(view)):
    if block[port][0] != view[port][0]:
        faults.append(f"{port}: {view[port][0]} in the {args.name}, {block[port][0]} in the block")
        continue
    for check, ours, theirs in zip(("setup", "hold"), block[port][1:], view[port][1:]):
        if isinstance(ours, str) or isinstance(theirs, str):
            if ours != theirs:
                faults.append(f"{port} {check}: {theirs} in the {args.name}, {ours} in the block")
        else:
            timed += 1
            difference = theirs - ours
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > args.tolerance_ns:
                faults.append(f"{port} {check}: slack {theirs:.4f} ns in the {args.name}, {ours:.4f} ns in the block")

print(f"{args.name} at {view_corner}: {len(view)} ports, {timed} slacks compared, largest difference "
      + ", ".join(f"{check} {value:+.4f} ns ({port or 'none'})" for check, (value, port) in worst.items()))
for fault in faults[:20]:
    print("MISMATCH " + fault)
if faults:
    sys.exit(f"{args.name} at {view_corner}: {len(faults)} mismatch(es) beyond {args.tolerance_ns} ns")
