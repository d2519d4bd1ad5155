# Netlist check

# Run as: python3 flow/handoff_check_netlist.py NETLIST SUPPLY_NETLIST COUNTS
import re
import sys

netlist, supply_netlist, counts_path = sys.argv[1:4]
counts = dict(line.split("\t") for line in open(counts_path).read().splitlines())
instances = int(counts["instances"])
physical = int(counts["physical_only"])
failures = []


def read(path):
    text = open(path).read()
    header = re.search(r"module task_manager \((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")] if header else []
    cells = re.findall(r"^\s*([A-Za-z]\w*)\s+(\S+)\s*\(", text[header.end():] if header else "", re.M)
    cells = [(master, name) for master, name in cells if master not in ("module", "input", "output", "inout", "wire")]
    return text, ports, cells


text, ports, cells = read(netlist)
supply_text, supply_ports, supply_cells = read(supply_netlist)
print(f"check-netlist: {netlist} has {len(ports)} ports and {len(cells)} cells")
print(f"check-netlist: {supply_netlist} has {len(supply_ports)} ports and {len(supply_cells)} cells")

if len(cells) != instances - physical:
    failures.append(f"{netlist} has {len(cells)} cells, the database {instances} less {physical} physical-only")
if len(supply_cells) != instances:
    failures.append(f"{supply_netlist} has {len(supply_cells)} cells, the database {instances}")
for name in ("clk", "ring_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
    if name not in ports:
        failures.append(f"{netlist} lacks the port {name}")
if set(supply_ports) - set(ports) != {"VDD", "VSS"}:
    failures.append(f"{supply_netlist} adds {sorted(set(supply_ports) - set(ports))} to the ports, and must add VDD and VSS")

# Scan flops, and the supplies on every cell of the supply netlist
scan = sum(1 for master, _ in cells if master.startswith("SDF"))
plain = sum(1 for master, _ in cells if re.match(r"DFF", master))
print(f"check-netlist: {scan} scan flops, {plain} flops without scan")
if scan == 0:
    failures.append(f"{netlist} holds no scan flop")
supplied = len(re.findall(r"\.VDD\(VDD\)", supply_text))
grounded = len(re.findall(r"\.VSS\(VSS\)", supply_text))
print(f"check-netlist: {supplied} cells on VDD and {grounded} on VSS in {supply_netlist}")
if supplied != instances or grounded != instances:
    failures.append(f"{supplied} VDD and {grounded} VSS connections for {instances} cells")

for failure in failures:
    print(f"check-netlist: {failure}")
if failures:
    print("check-netlist: FAIL")
    sys.exit(1)
print("check-netlist: PASS")
