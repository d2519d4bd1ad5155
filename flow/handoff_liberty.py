# Supply pins of the timing model

# Run as: python3 flow/handoff_liberty.py RAW_LIB OUT_LIB
# write_timing_model gives VDD and VSS as plain input pins, which a chip flow would see as undriven inputs.
# They are written as pg_pin groups instead, on a voltage map at the library's nominal voltage.
import re
import sys

raw_path, out_path = sys.argv[1:3]
text = open(raw_path).read()
voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
if not voltage:
    sys.exit(f"handoff-liberty: no nom_voltage in {raw_path}")

replaced = 0
for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
    pattern = re.compile(r'^(\s*)pin\("' + name + r'"\) \{\s*direction : input;\s*capacitance : [\d.]+;\s*\}', re.M)
    text, count = pattern.subn(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  voltage_name : {name};\n'
                               f'{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}', text)
    replaced += count
if replaced != 2:
    sys.exit(f"handoff-liberty: found {replaced} of the two supply pins in {raw_path}")

# Declare the supplies after the nominal voltage
text = re.sub(r"^(\s*nom_voltage\s*:\s*[\d.]+\s*;)", r"\1\n  voltage_map (VDD, " + voltage.group(1) + ");\n  voltage_map (VSS, 0.0);",
              text, count=1, flags=re.M)
with open(out_path, "w") as handle:
    handle.write(text)
print(f"handoff-liberty: wrote {out_path}, VDD and VSS as supply pins at {voltage.group(1)} V")
