# Optimistic model for the failing case of the model check

# Run as: python3 flow/handoff_model_case.py LIB EARLY_LIB INPUT OUTPUT PS OUT_LIB OUT_EARLY_LIB
# Takes PS off every setup check of INPUT in both files, and adds PS to the clock-to-output tables of OUTPUT in
# the early copy, so that the chip would see more setup slack at the input and more hold slack behind the
# output than the block has.
import re
import sys

lib_path, early_path, input_pin, output_pin, amount, out_path, out_early_path = sys.argv[1:8]
amount = float(amount)


def edit(path, pin, kind, tables, step):
    out = []
    current = timing = None
    table = False
    edited = 0
    for line in open(path).read().splitlines(keepends=True):
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            current = match.group(1)
        elif re.match(r"\s*timing_type : (\w+);", line):
            timing = re.match(r"\s*timing_type : (\w+);", line).group(1)
        elif re.match(r"\s*\w+\((scalar|template_\d+)\) \{", line):
            table = re.match(rf"\s*({tables})\(", line) is not None
        elif re.match(r'\s*values\("', line):
            if table and current == pin and timing == kind:
                values = re.search(r'values\("([^"]*)"\)', line).group(1)
                line = line.replace(values, ",".join(f"{float(value) + step:.5f}" for value in values.split(",")))
                edited += 1
            table = False
        out.append(line)
    if not edited:
        sys.exit(f"handoff-model-case: no {kind} table of {pin} in {path}")
    return "".join(out), edited


text, count = edit(lib_path, input_pin, "setup_rising", "rise_constraint|fall_constraint", -amount)
with open(out_path, "w") as handle:
    handle.write(text)
early, _ = edit(early_path, input_pin, "setup_rising", "rise_constraint|fall_constraint", -amount)
with open(out_early_path, "w") as handle:
    handle.write(early)
early, moved = edit(out_early_path, output_pin, "rising_edge", "cell_rise|cell_fall", amount)
with open(out_early_path, "w") as handle:
    handle.write(early)
print(f"handoff-model-case: {input_pin} setup {amount:.1f} ps shorter in {count} tables, {output_pin} early "
      f"clock-to-output {amount:.1f} ps later in {moved} tables")
