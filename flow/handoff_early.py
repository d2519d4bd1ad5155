# Early copy of the timing model

# Run as: python3 flow/handoff_early.py MODEL_LIB ARRIVALS_TSV OUT_LIB
# write_timing_model builds each clock-to-output arc from the latest arrival at the output, so a shorter path
# to the same output is lost and hold at the receiving logic reads optimistic. This copy, for read_liberty
# -min, takes the difference between the latest and the earliest arrival off each arc's delay table.
import csv
import re
import sys

model_path, arrivals_path, out_path = sys.argv[1:4]
shift = {}
with open(arrivals_path) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        shift[(row["port"], row["transition"], row["clock"])] = float(row["latest_ps"]) - float(row["earliest_ps"])
if not shift:
    sys.exit(f"handoff-early: no arrivals in {arrivals_path}")

text = open(model_path).read()
library = re.search(r"^library \((\w+)\)", text, re.M)
if not library:
    sys.exit(f"handoff-early: no library name in {model_path}")
text = text.replace(f"library ({library.group(1)})", f"library ({library.group(1)}_early)", 1)

# Walk the pins, and shift the delay tables of their clocked arcs
out = []
name = None
output = False
clock = None
clocked = False
table = None
arcs = 0
missing = []
for line in text.splitlines(keepends=True):
    match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
    if match:
        name, output, clock, clocked, table = match.group(1), False, None, False, None
    elif "direction : output;" in line:
        output = True
    elif re.match(r"\s*timing\(\) \{", line):
        clock, clocked, table = None, False, None
    elif re.match(r'\s*related_pin : "(\w+)";', line):
        clock = re.match(r'\s*related_pin : "(\w+)";', line).group(1)
    elif re.match(r"\s*timing_type : (rising|falling)_edge;", line):
        clocked = True
        if output:
            arcs += 1
    elif re.match(r"\s*cell_(rise|fall)\(", line):
        table = re.match(r"\s*cell_(rise|fall)\(", line).group(1)
    elif re.match(r"\s*(rise|fall)_transition\(", line):
        table = None
    elif table and output and clocked and re.match(r'\s*values\("', line):
        key = (name, table, clock)
        if key in shift:
            values = re.search(r'values\("([^"]*)"\)', line).group(1)
            shifted = ",".join(f"{float(value) - shift[key]:.5f}" for value in values.split(","))
            line = line.replace(values, shifted)
        else:
            missing.append(" ".join(key))
        table = None
    out.append(line)

if missing:
    sys.exit(f"handoff-early: {len(missing)} clocked output tables have no arrivals, the first {missing[0]}")
if not arcs:
    sys.exit(f"handoff-early: no clocked output arc in {model_path}")
with open(out_path, "w") as handle:
    handle.write("".join(out))
print(f"handoff-early: wrote {out_path}, {arcs} clock-to-output arcs moved to their earliest arrival")
