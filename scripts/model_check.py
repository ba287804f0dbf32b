#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Compare a timing model's port slacks with flat timing.")
parser.add_argument("--flat", required=True, help="port timing of the flat design")
parser.add_argument("--model", required=True, help="port timing of the model")
parser.add_argument("--corner", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
arguments = parser.parse_args()


def load(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit("CHECK model_timing FAIL %s: cannot read line %d of %s" % (arguments.corner, number, path))
        table[fields[0]] = fields[1:]
    if not table:
        sys.exit("CHECK model_timing FAIL %s: no port in %s" % (arguments.corner, path))
    return table


flat = load(arguments.flat)
model = load(arguments.model)

# COMPARE
# A port that one design times and the other does not is a fault like a wrong slack.
faults = []
worst = (0.0, None, None)
compared = 0
for port in sorted(set(flat) | set(model)):
    if port not in flat or port not in model:
        faults.append("%s only in the %s" % (port, "flat design" if port in flat else "model"))
        continue
    for check, flat_slack, model_slack in zip(("setup", "hold"), flat[port], model[port]):
        if (flat_slack == "-") != (model_slack == "-"):
            faults.append("%s %s timed in one design only (flat %s, model %s)" % (port, check, flat_slack, model_slack))
            continue
        if flat_slack == "-":
            continue
        compared += 1
        difference = float(model_slack) - float(flat_slack)
        if abs(difference) > abs(worst[0]):
            worst = (difference, port, check)
        if abs(difference) > arguments.tolerance:
            faults.append("%s %s model %s against flat %s ps" % (port, check, model_slack, flat_slack))

# VERDICT
figure = "%d port checks, largest difference %+.1f ps at %s %s, against %.1f ps" % (
    compared, worst[0], worst[1], worst[2], arguments.tolerance)
for fault in faults[:20]:
    print(fault)
if faults:
    print("CHECK model_timing FAIL %s: %d faults; %s" % (arguments.corner, len(faults), figure))
    sys.exit(1)
print("CHECK model_timing PASS %s: %s" % (arguments.corner, figure))
