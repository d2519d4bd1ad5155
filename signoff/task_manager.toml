include = "signoff/task_manager.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own behavioural models: a read that meets a write to the same word returns a scrambled word
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# Scan reset path, held off with the other scan inputs in function mode
[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst[c] = scan_mode ? !rst_n_in : !stage2_n[c];"]
reason = "scan_mode is held low in function mode, as [[inserted]] states, and only the scan shift simulation drives it"

# Unused state codes of the key directory pipeline
[[coverage.exclude]]
module = "key_directory"
text = ["default: begin"]
reason = "stage is a 3-bit register with four state codes and reset clears it, so no input leads to the other four codes"

# Walker simulated as written in the mutants check
[[mutants.keep]]
module = "successor_walker"
reason = "tool: Yosys writes list_word[16*list_fill +: 16] <= list_waiter as a part-select with a negative signed base, which Verilator reads as if the base were 0, so the walker's netlist never stores a second or third waiter in a node and test=keys, review, cases and random fail with no mutant on; Icarus reads the same netlist correctly"
