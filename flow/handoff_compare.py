# Timing model against the block at every port

# Run as: python3 flow/handoff_compare.py WORK_DIR RUN OUT_TSV [MODEL_PREFIX [MODE_CORNER ...]]
# The block and the model were timed against the same plain budgets, so their slacks compare directly: the
# block's slack less the model's is the model's pessimism, and the model is optimistic where it is below zero.
# The check fails where a port is timed on one side only or the model is optimistic by more than the limit
# anywhere: at the constraints' loads, at the loads of its tables or at the quarter points between them.
import csv
import os
import statistics
import sys

work, run, out_path = sys.argv[1:4]
prefix = sys.argv[4] if len(sys.argv) > 4 else "ports_model"
pairs = [pair.split("_") for pair in sys.argv[5:]] or [(mode, corner) for mode in ("func", "shift")
                                                      for corner in ("SS", "TT", "FF")]
limit = 1.0
checks = ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "late", "early")


def read(path):
    try:
        with open(path) as handle:
            rows = {(row["port"], row["check"], row["transition"], row["load"]): row
                    for row in csv.DictReader(handle, delimiter="\t")}
    except OSError as error:
        sys.exit(f"handoff-compare: {error}")
    if not rows:
        sys.exit(f"handoff-compare: no port in {path}")
    return rows


rows = []
summary = []
failures = []
for mode, corner in pairs:
    block = read(f"{work}/ports_block_{mode}_{corner}.tsv")
    model = read(f"{work}/{prefix}_{mode}_{corner}.tsv")
    for key in sorted(set(block) ^ set(model)):
        side = "block" if key in block else "model"
        failures.append(f"{mode} {corner} {' '.join(key)}: timed on the {side} only")
    pessimism = {}
    for key in block:
        if key not in model:
            continue
        difference = float(block[key]["slack_ps"]) - float(model[key]["slack_ps"])
        pessimism[key] = difference
        if difference < -limit:
            failures.append(f"{mode} {corner} {' '.join(key)}: the model is optimistic by {-difference:.2f} ps")
        if key[3] == "sdc":
            verdict = "equal" if abs(difference) < 0.05 else ("pessimistic" if difference > 0 else "optimistic")
            rows.append([run, mode, corner, key[0], key[1], block[key]["clock"], key[2], block[key]["slack_ps"],
                         model[key]["slack_ps"], f"{difference:.2f}", verdict])

    # Summary at the constraints' loads, at the tables' loads and between them, where the chip interpolates
    scopes = {"sdc": "at the constraints' loads", "table": "at the tables' loads", "between": "between the tables' loads"}
    for scope, label in scopes.items():
        chosen = {key: value for key, value in pessimism.items()
                  if scope == ("sdc" if key[3] == "sdc" else "between" if key[3].startswith("~") else "table")}
        for check in checks:
            values = [value for key, value in chosen.items() if key[1] == check]
            if values:
                summary.append([mode, corner, scope, check, str(len(values)), f"{max(values):.2f}",
                                f"{statistics.median(values):.2f}", f"{min(values):.2f}"])
        values = list(chosen.values())
        if values:
            print(f"handoff-compare: {mode} {corner} {label}, {len(values)} checks, pessimism at most {max(values):.2f} ps, "
                  f"median {statistics.median(values):.2f} ps, least {min(values):.2f} ps")

# A failed check leaves its table beside the output, never in its place
table_path = out_path if not failures else f"{out_path[:-4]}_failed.tsv"
with open(table_path, "w") as handle:
    handle.write("run\tmode\tcorner\tport\tcheck\tclock\ttransition\tblock_slack_ps\tmodel_slack_ps\tpessimism_ps\tmodel_is\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
summary_path = f"{work}/{os.path.basename(out_path)[:-4]}_summary.tsv"
with open(summary_path, "w") as handle:
    handle.write("mode\tcorner\tloads\tcheck\tcount\tpessimism_max_ps\tpessimism_median_ps\tpessimism_min_ps\n")
    for row in summary:
        handle.write("\t".join(row) + "\n")
for failure in failures:
    print(f"handoff-compare: {failure}")
if failures:
    sys.exit(f"handoff-compare: {len(failures)} port checks fail, the model must bound the block within {limit} ps")
print(f"handoff-compare: wrote {out_path} and {summary_path}, {len(rows)} checks at the constraints' loads, "
      f"none optimistic by more than {limit} ps")
