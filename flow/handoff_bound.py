# Timing model bounded by the block

# Run as: python3 flow/handoff_bound.py RAW_LIB BLOCK_TSV PROBE_TSV SDC OUT_LIB OUT_EARLY_LIB
# The raw model and the block were timed against the same plain budgets (flow/handoff_ports.tcl), the block
# with its derates and the raw model as the chip reads it. Each arc takes the difference in slack: a check
# value moves by the difference itself, and a clock-to-output table by the difference over the derate that
# the chip applies to the model's cell delays, entry by entry at the loads where both were timed. The early
# copy holds the shortest clock-to-output, the model itself the longest, and both carry the same checks.
import csv
import re
import sys

raw_path, block_path, probe_path, sdc_path, out_path, early_path = sys.argv[1:7]
# Keep every entry this far on the safe side of the block, so that rounding leaves no optimism
guard = 0.05


def fail(message):
    sys.exit(f"handoff-bound: {message}")


def slacks(path):
    found = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["port"], row["check"], row["transition"], row["load"])
                found[key] = (float(row["slack_ps"]), float(row["index_ff"]) if row["index_ff"] else None)
    except OSError as error:
        fail(error)
    if not found:
        fail(f"no slack in {path}")
    return found


block = slacks(block_path)
probe = slacks(probe_path)

# Derates that the chip sets on every cell, the model's arcs among them
derate = {}
for line in open(sdc_path):
    match = re.match(r"set_timing_derate -(early|late) ([\d.]+) -cell_delay\s*$", line.strip())
    if match:
        derate[match.group(1)] = float(match.group(2))
if set(derate) != {"early", "late"}:
    fail(f"{sdc_path} sets no early and late cell derate for every cell")


def difference(key):
    # Probe slack less block slack: above zero, the raw model is optimistic by that much
    if key not in block or key not in probe:
        side = "the block" if key not in block else "the raw model"
        fail(f"{' '.join(key)} is not timed on {side}")
    return probe[key][0] - block[key][0]


def interpolate(points, x):
    # Linear through the points, and on along the end segments outside them. Loads below the output pin's
    # own capacitance were all timed at no port load, so their points fall together.
    points = sorted(dict(points).items())
    index = 0
    while index < len(points) - 2 and x > points[index + 1][0]:
        index += 1
    (x0, y0), (x1, y1) = points[index], points[index + 1]
    return y0 + (x - x0) * (y1 - y0) / (x1 - x0)


def shifted(port, check, transition, index, values, scale, sign):
    # The table gets an entry at each load where the block was timed, the constraints' load among them, so
    # that the chip reads the block there and not a line between two loads. Each entry is the model as
    # written at that load, moved by the difference there.
    written = list(zip([float(value) for value in index.split(",")], values))
    measured = [(block[(port, check, transition, label)][1], difference((port, check, transition, label)))
                for label in load_labels]

    def bound(load, step):
        return interpolate(written, load) + sign * (step + guard) / scale

    points = {load: bound(load, interpolate(measured, load)) for load in sorted(float(label) for label in load_labels)}
    at_sdc = block[(port, check, transition, "sdc")][1]
    value = bound(at_sdc, difference((port, check, transition, "sdc")))
    near = [load for load in points if abs(load - at_sdc) < 0.001]
    if near:
        points[near[0]] = max(points[near[0]], value) if sign > 0 else min(points[near[0]], value)
    else:
        points[at_sdc] = value

    # Between two entries the chip reads a straight line, which the block can fall short of. Where it does at
    # a quarter point, both entries around it move to the safe side by the shortfall.
    table = sorted(points.items())
    moves = [0.0] * len(table)
    for label in between_labels:
        at = block[(port, check, transition, label)][1]
        short = sign * (bound(at, difference((port, check, transition, label))) - interpolate(table, at))
        if short <= 0:
            continue
        right = next((i for i, (load, _) in enumerate(table) if load >= at), len(table) - 1)
        for i in (max(right - 1, 0), right):
            moves[i] = max(moves[i], short)
    return [(load, value + sign * move) for (load, value), move in zip(table, moves)]


text = open(raw_path).read()
library = re.search(r"^library \((\w+)\)", text, re.M)
if not library:
    fail(f"no library name in {raw_path}")
load_labels = sorted({key[3] for key in block if key[3] != "sdc" and not key[3].startswith("~")}, key=float)
between_labels = sorted({key[3] for key in block if key[3].startswith("~")}, key=lambda label: float(label[1:]))
if len(load_labels) < 2:
    fail(f"{block_path} has the outputs at fewer than two loads")
checks = {"setup_rising": "setup", "hold_rising": "hold"}


def rewrite(early):
    out = []
    name = output = related = kind = table = index = None
    moved = 0
    arcs = {}
    depth = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            name, output, kind = match.group(1), False, None
        elif "direction : output;" in line:
            output = True
        elif re.match(r"\s*timing\(\) \{", line):
            related, kind, table, index = None, None, None, None
            depth, constraints, indent = 0, {}, ""
        elif re.match(r'\s*related_pin : "(\w+)";', line):
            related = re.match(r'\s*related_pin : "(\w+)";', line).group(1)
        elif re.match(r"\s*timing_type : (\w+);", line):
            kind = re.match(r"\s*timing_type : (\w+);", line).group(1)
            if kind in ("setup_rising", "hold_rising", "rising_edge"):
                if (name, kind) in arcs:
                    fail(f"{name} has {kind} arcs to {arcs[(name, kind)]} and {related}, and the block's slack is one")
                arcs[(name, kind)] = related
        elif re.match(r"\s*(rise|fall)_constraint\(", line):
            table = re.match(r"\s*(rise|fall)_constraint\(", line).group(1)
            indent = re.match(r"(\s*)", line).group(1)
        elif re.match(r"\s*cell_(rise|fall)\(", line):
            table = re.match(r"\s*cell_(rise|fall)\(", line).group(1)
        elif re.match(r"\s*(rise|fall)_transition\(", line):
            table = None
        elif table and re.match(r'\s*index_1\("', line):
            index = re.search(r'index_1\("([^"]*)"\)', line).group(1)
            index_at = len(out)
        elif table and re.match(r'\s*values\("', line):
            values_text = re.search(r'values\("([^"]*)"\)', line).group(1)
            values = [float(value) for value in values_text.split(",")]
            if kind in checks:
                step = difference((name, checks[kind], table, "sdc")) + guard
                values = [value + step for value in values]
                constraints[table] = values
            elif kind == "rising_edge" and output:
                if index is None:
                    fail(f"{name}: clock-to-output table without loads")
                if early:
                    points = shifted(name, "clock_to_output_min", table, index, values, derate["early"], -1)
                else:
                    points = shifted(name, "clock_to_output_max", table, index, values, derate["late"], 1)
                loads = ", ".join(f"{load:.5f}" for load, _ in points)
                out[index_at] = out[index_at].replace(index, loads)
                values = [value for _, value in points]
            else:
                out.append(line)
                table = None
                continue
            line = line.replace(values_text, ",".join(f"{value:.5f}" for value in values))
            moved += 1
            table = None
        if kind is not None or re.match(r"\s*timing\(\) \{", line):
            depth += line.count("{") - line.count("}")
            if depth == 0 and kind in checks:
                # A transition that the model leaves out but the block times: the check of the other transition,
                # moved by the block's own difference between the two
                for missing, present in (("rise", "fall"), ("fall", "rise")):
                    key = (name, checks[kind], missing, "sdc")
                    if missing in constraints or key not in block:
                        continue
                    if present not in constraints:
                        fail(f"{name} {kind} has no constraint table")
                    other = (name, checks[kind], present, "sdc")
                    value = constraints[present][0] + block[other][0] - block[key][0]
                    out.append(f'{indent}{missing}_constraint(scalar) {{\n{indent}  values("{value:.5f}");\n{indent}}}\n')
                    moved += 1
            if depth == 0:
                kind = None
        out.append(line)
    result = "".join(out)
    if early:
        result = result.replace(f"library ({library.group(1)})", f"library ({library.group(1)}_early)", 1)
    return result, moved


for early, path in ((False, out_path), (True, early_path)):
    result, moved = rewrite(early)
    if not moved:
        fail(f"no arc moved in {raw_path}")
    with open(path, "w") as handle:
        handle.write(result)
    print(f"handoff-bound: wrote {path}, {moved} tables moved onto the block's derated timing")
