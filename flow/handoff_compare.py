# Timing model against the block

# Run as: python3 flow/handoff_compare.py WORK_DIR RUN OUT_TSV
import csv
import sys

work, run, out_path = sys.argv[1:4]
modes = ("func", "shift")
corners = ("SS", "TT", "FF")
# A larger value is pessimistic for every check but the shortest clock-to-output, which hold depends on
pessimistic_when_larger = {"setup": True, "hold": True, "clock_to_output_max": True, "clock_to_output_min": False}


def read(path):
    try:
        with open(path) as handle:
            return {(row["port"], row["check"]): row for row in csv.DictReader(handle, delimiter="\t")}
    except OSError as error:
        sys.exit(f"handoff-compare: {error}")


rows = []
failures = []
for mode in modes:
    for corner in corners:
        block = read(f"{work}/ports_block_{mode}_{corner}.tsv")
        model = read(f"{work}/ports_model_{mode}_{corner}.tsv")
        if set(block) != set(model):
            failures.append(f"{mode} {corner}: the block and the model time different ports")
        worst = 0.0
        for key in sorted(block, key=lambda key: list(block).index(key)):
            if key not in model:
                continue
            ours, theirs = block[key], model[key]
            if (ours["value_ps"] == "") != (theirs["value_ps"] == ""):
                failures.append(f"{mode} {corner} {key[0]} {key[1]}: timed on one side only")
                continue
            if ours["value_ps"] == "":
                rows.append([run, mode, corner, *key, ours["clock"], "", "", "", "untimed"])
                continue
            difference = float(theirs["value_ps"]) - float(ours["value_ps"])
            larger = difference > 0
            verdict = "equal" if abs(difference) < 0.05 else (
                "pessimistic" if larger == pessimistic_when_larger[key[1]] else "optimistic")
            rows.append([run, mode, corner, *key, ours["clock"], ours["value_ps"], theirs["value_ps"],
                         f"{difference:.1f}", verdict])
            worst = max(worst, abs(difference))
        print(f"handoff-compare: {mode} {corner}, {len(block)} checks, largest difference {worst:.1f} ps")

with open(out_path, "w") as handle:
    handle.write("run\tmode\tcorner\tport\tcheck\tclock\tblock_ps\tmodel_ps\tmodel_minus_block_ps\tmodel_is\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
for failure in failures:
    print(f"handoff-compare: {failure}")
if failures:
    sys.exit(1)
optimistic = sum(1 for row in rows if row[-1] == "optimistic")
print(f"handoff-compare: wrote {out_path}, {len(rows)} checks, {optimistic} where the model is optimistic")
