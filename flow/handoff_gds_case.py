# GDS case with a wire in the notch

# Run as: klayout -zz -r flow/handoff_gds_case.py -rd out=GDS
import pya

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("task_manager")
top.shapes(layout.layer(19, 0)).insert(pya.DBox(10.0, 10.0, 11.0, 11.0))
top.shapes(layout.layer(30, 0)).insert(pya.DBox(250.0, 100.0, 251.0, 101.0))
top.shapes(layout.layer(235, 0)).insert(pya.DBox(0.0, 0.0, 328.32, 164.16))
layout.write(out)
print(f"handoff-gds-case: wrote {out}")
