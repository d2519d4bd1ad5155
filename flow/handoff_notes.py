# Notes on the hand-off views

# Run as: python3 flow/handoff_notes.py HANDOFF_DIR RUN VIEW ...
import csv
import hashlib
import os
import sys

handoff_dir, run = sys.argv[1:3]
views = sys.argv[3:]
work = f"{handoff_dir}/work"

missing = [view for view in views if not os.path.isfile(f"{handoff_dir}/{view}") or os.path.getsize(f"{handoff_dir}/{view}") == 0]
if missing:
    sys.exit(f"handoff-notes: missing or empty views: {' '.join(missing)}")


def table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


lines = [f"Hand-off views of task_manager from {run}", ""]

lines += ["Views:"]
for view in views:
    size = os.path.getsize(f"{handoff_dir}/{view}")
    lines.append(f"  {view:32s} {size / 1e6:10.1f} MB")
lines.append("")

macros = table(f"{work}/gds_cells.tsv")
lines += ["GDS: the cells' layouts merged into the routed DEF. The SRAM macros of the platform ship no GDS, so",
          "they stay abstracts, drawn from their LEF (pins and obstructions):"]
lines += [f"  {row['cell']}: {row['instances']} instances" for row in macros]
lines += ["The placement blockage marker that the DEF reader draws over the notch is taken out of the copy.", ""]

pins = table(f"{handoff_dir}/task_manager_pins.tsv")
edges = {}
for row in pins:
    edges[row["edge"]] = edges.get(row["edge"], 0) + 1
lines += ["LEF: obstructions over the L alone on M1 to M7, with a window of one spacing at each pin; the notch",
          "and M8 and M9 are free on every layer. The kit's technology LEF has no OVERLAP layer, so the L is",
          "given by the obstructions, and SIZE is the bounding box.",
          "Pin shapes by edge: " + ", ".join(f"{edge} {count}" for edge, count in edges.items()), ""]

lines += ["Clock insertion delay from the pin to the mean register arrival, ps (budgets in the SDC include it):"]
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        latency = {row["clock"]: row["insertion_ps"] for row in table(f"{work}/latency_{mode}_{corner}.tsv")}
        lines.append(f"  {mode:5s} {corner}: clk {latency['clk']}, ring_clk {latency['ring_clk']}")
lines.append("")

# Compare the corners' parasitics apart from the date line
digests = {}
for corner in ("SS", "TT", "FF"):
    digest = hashlib.sha256()
    with open(f"{handoff_dir}/task_manager_{corner}.spef", "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    digests[corner] = digest.hexdigest()
same = len(set(digests.values())) == 1
lines += ["SPEF: extracted with the platform's rules, which hold one process model, so SS, TT and FF carry the",
          "same RC: the three files are " + ("identical apart from the date line." if same else "NOT identical, which needs a look."),
          "Each timing model was written in an OpenROAD run of its own corner and mode, and each arc was then moved",
          "onto the block's own derated timing. The _early copies hold the shortest clock-to-output, for hold: read",
          "them with read_liberty -min beside the model, with the derates of the integration constraints.", ""]

checks = table(f"{handoff_dir}/timing_model_check.tsv")
pessimism = sorted(float(row["pessimism_ps"]) for row in checks)
optimistic = sum(1 for value in pessimism if value < 0)
lines += [f"Timing model against the block (timing_model_check.tsv): {len(checks)} port checks at the",
          f"constraints' loads, every input and output of both modes at SS, TT and FF. The models are pessimistic",
          f"by at most {pessimism[-1]:.1f} ps (median {pessimism[len(pessimism) // 2]:.2f} ps), and optimistic by at most "
          f"{max(0.0, -pessimism[0]):.2f} ps.", ""]

with open(f"{handoff_dir}/NOTES.txt", "w") as handle:
    handle.write("\n".join(lines))
print(f"handoff-notes: wrote {handoff_dir}/NOTES.txt")
