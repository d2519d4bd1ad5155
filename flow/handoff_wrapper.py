# Wrapper around the timing model

# Run as: python3 flow/handoff_wrapper.py NETLIST OUT_VERILOG
import re
import sys

netlist, out_path = sys.argv[1:3]
declarations = []
with open(netlist) as handle:
    for line in handle:
        match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"^\s*(wire|\w+\s+\w+\s*\()", line) and declarations:
            break
if not declarations:
    sys.exit(f"handoff-wrapper: no port declarations in {netlist}")

names = [name for _, _, name in declarations]
out = [f"module task_manager_top ({', '.join(names)});"]
for direction, width, name in declarations:
    out.append(f"  {direction} {width + ' ' if width else ''}{name};")
out.append("  task_manager u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
out.append("endmodule")
with open(out_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"handoff-wrapper: wrote {out_path} with {len(names)} ports")
