# ---------------------------------------------------------------------------
# check_budget_hold.py  Port hold at the block's budgets, timed both ways
# ---------------------------------------------------------------------------

# Both tables time the routed block at one corner and mode, with the port
# budgets of the mode's constraints. The first times a gate's inputs that
# carry one signal as switching together, as the block's timer and its
# Liberty model do; the second times them one by one, as OpenSTA times the
# netlist and SPEF views. Their difference at a port is the joint-input
# effect. A chip that meets the budgets and times the block flat in OpenSTA
# sees the second slack; the first is the smaller one wherever the effect
# shortens an early path. The check fails where the first is negative, that
# is, where the effect is larger than the hold margin that the block keeps
# beyond its budget, and prints the largest effect and the smallest margin.

import argparse
import sys

from port_table import read_pair


parser = argparse.ArgumentParser()
parser.add_argument("--joint", required=True, help="port table with inputs switching together")
parser.add_argument("--single", required=True, help="port table with inputs one by one")
parser.add_argument("--mode", required=True, help="name of the constraint mode in messages")
args = parser.parse_args()

corner, joint, single, faults = read_pair(args.joint, args.single, "joint table", "one-by-one table")

timed = 0
margin = (None, "")
effect = (0.0, "")
for port in sorted(set(joint) & set(single)):
    direction, _, ours = joint[port]
    other_direction, _, theirs = single[port]
    if direction != other_direction:
        faults.append(f"{port}: {direction} in one table, {other_direction} in the other")
        continue
    if isinstance(ours, str) or isinstance(theirs, str):
        if ours != theirs:
            faults.append(f"{port}: hold {ours} timed jointly, {theirs} one by one")
        continue
    timed += 1
    if margin[0] is None or ours < margin[0]:
        margin = (ours, port)
    if abs(ours - theirs) > abs(effect[0]):
        effect = (ours - theirs, port)
    if ours < 0:
        faults.append(f"{port}: hold slack {ours:.4f} ns at the budget timed jointly, "
                      f"{theirs:.4f} ns one by one")

if timed == 0:
    faults.append("no port with a hold slack")
if margin[0] is not None:
    print(f"budget hold, {args.mode} at {corner}: {timed} ports, largest joint-input effect "
          f"{effect[0]:+.4f} ns ({effect[1] or 'none'}), smallest hold slack timed jointly "
          f"{margin[0]:+.4f} ns ({margin[1]})")
for fault in faults[:20]:
    print("MISS " + fault)
if faults:
    sys.exit(f"budget hold, {args.mode} at {corner}: {len(faults)} miss(es)")
