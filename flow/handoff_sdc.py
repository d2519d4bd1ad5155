# Integration constraints of one mode

# Run as: python3 flow/handoff_sdc.py MODE BLOCK_SDC LATENCY_DIR RUN OUT_SDC
# The block's budgets count from the mean clock arrival at its registers, a reference pin inside the block.
# Here they count from the clock edge at the block's clock pin, so the insertion delay of each corner is added
# to every input delay and taken from every output delay.
import csv
import re
import sys

mode, block_sdc, latency_dir, run, out_path = sys.argv[1:6]
corners = ("SS", "TT", "FF")

# Read the insertion delay of each clock at each corner
insertion = {}
for corner in corners:
    path = f"{latency_dir}/latency_{mode}_{corner}.tsv"
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                insertion.setdefault(corner, {})[row["clock"]] = float(row["insertion_ps"])
    except OSError as error:
        sys.exit(f"handoff-sdc: {error}")
    if set(insertion.get(corner, {})) != {"clk", "ring_clk"}:
        sys.exit(f"handoff-sdc: {path} lacks a clock")

lines = open(block_sdc).read().splitlines()
title = lines[0].lstrip("# ").strip()
out = [f"# {title}, at the block's pins", "",
       f"# Insertion delay in ps from each clock pin to the mean register arrival, measured on {run}",
       "set task_manager_insertion {"]
for corner in corners:
    out.append(f"  {corner} {{clk {insertion[corner]['clk']:.1f} ring_clk {insertion[corner]['ring_clk']:.1f}}}")
out += ["}",
        "# Name the corner before reading, SS unless set",
        "if {![info exists task_manager_corner]} {",
        "  set task_manager_corner SS",
        "}",
        "set clk_insertion [dict get $task_manager_insertion $task_manager_corner clk]",
        "set ring_clk_insertion [dict get $task_manager_insertion $task_manager_corner ring_clk]"]

clock_variables = {}
changed = 0
skip_block = False
index = 1
while index < len(lines):
    line = lines[index]
    index += 1
    stripped = line.strip()

    # Drop the helper that finds a reference register, and turn its result into the plain clock
    if stripped.startswith("source /opt/signoff/sdc.tcl"):
        continue
    match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]", stripped)
    if match:
        clock_variables[match.group(1)] = match.group(2)
        continue

    # Hold scan_en as the block's sign-off does, without the flow's switch for hold repair
    if stripped.startswith("if {![info exists ::flow_scan_free]"):
        body = lines[index].strip()
        if lines[index + 1].strip() != "}" or not body.startswith("set_case_analysis"):
            sys.exit(f"handoff-sdc: unexpected body after line {index} of {block_sdc}")
        out.append(body)
        index += 2
        continue
    if "flow_scan_free" in stripped and stripped.startswith("#"):
        out.append(re.sub(r"\s*Hold repair may.*", "", line))
        continue
    if stripped.startswith("# free, so that the shift"):
        continue

    if stripped == "# Port budgets from the mean register clock arrival":
        out.append("# Port budgets from the clock edge at the pin, the insertion delay included")
        continue

    # Leave out the derates on the SRAM models, which are inside the block
    if stripped.startswith("set typical_only") or "$typical_only" in stripped:
        continue

    # Move each budget to the clock pin
    match = re.match(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([\d.]+) (.*)$", stripped)
    if match:
        command, variable, side, budget, targets = match.groups()
        if variable not in clock_variables:
            sys.exit(f"handoff-sdc: {variable} is not a clock variable in {block_sdc}")
        clock = clock_variables[variable]
        sign = "+" if command == "set_input_delay" else "-"
        out.append(f"{command} -clock {clock} -{side} [expr {{{budget} {sign} ${clock}_insertion}}] {targets}")
        changed += 1
        continue
    if "$core_clock" in stripped or "$ring_clock" in stripped or "at_mean_arrival" in stripped:
        sys.exit(f"handoff-sdc: no rule for line {index} of {block_sdc}: {stripped}")
    out.append(line)

if not changed:
    sys.exit(f"handoff-sdc: no port budget found in {block_sdc}")
with open(out_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"handoff-sdc: wrote {out_path}, {changed} port budgets moved to the clock pins")
