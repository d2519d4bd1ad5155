# Synthesis

yosys -import

set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set lib_dir $::env(FLOW_LIB_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
set report_dir $flow_dir/reports
file mkdir $report_dir

# Units and their planned sizes
source flow/units.tcl

# Liberty at the slow corner, LVT only
set cell_libs [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set abc_lib $lib_dir/merged_LVT_SS.lib
set macro_libs [glob $lib_dir/fake*.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] files for $top"
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove

# Keep every copy of the reset synchroniser's release rank
# The copies are equal registers, and the optimiser merged them into one flop that drove every unit's reset
# and clock gate enables across the die (the worst paths after the tree in flow run build/flowH).
setattr -set keep 1 {*/w:release_n} {%ci1:+[Q]} {*/w:*} %d
tee -o $report_dir/synth_reset_copies.txt select -count {*/w:release_n} {%ci1:+[Q]} {*/w:*} %d

# Note each unit's instances before flattening, to name and count their cells afterwards
set unit_file [open $flow_dir/units.tsv w]
set prefixes {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  foreach unit $units {
    if {![regexp "^\\\\?(\\\$paramod.*\\\\)?${unit}(\\\$.*|\\\\.*)?\$" $module]} continue
    foreach cell [split [string trim [tee -q -s result.string select -list $top/t:$module]] "\n"] {
      if {$cell eq ""} continue
      set instance [string range $cell [string length $top/] end]
      puts $unit_file "$instance\t$unit"
      lappend prefixes [list "$instance." $unit]
    }
  }
}
close $unit_file
puts "synth: [llength $prefixes] unit instances"

# Map the small memories to registers before synthesis optimises them. Mapped later, their read address
# registers were extracted again and their constant lanes dropped, so that the sign-off's rtl check could not
# pair 1,533 register next states, 24 outputs and 48 macro inputs with the RTL (runs record "RTL comparison
# of flow run build/flowM").
yosys proc
memory_collect
memory_map

# Flat synthesis
synth -top $top -flatten -nordff -run :fine
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# Move the reset_gate mark from each marked signal to its registers, since splitnets drops wire attributes
setattr -set reset_gate 1 a:reset_gate {%ci1:+[Q]} {t:$_SDFF_*} {t:$_SDFFE_*} %u %i

# Name every register after its output
splitnets
yosys rename -wire t:\$_*DFF*

# Give the marked registers a reset gate of their own
select -set kept_reset {t:$_SDFF_*} {t:$_SDFFE_*} %u a:reset_gate %i
tee -o $report_dir/synth_kept_resets.txt select -count @kept_reset
techmap -map flow/reset_enable_map.v -D KEPT_RESET @kept_reset

# Fold synchronous resets into the clock gate enable
techmap -map flow/reset_enable_map.v
techmap
opt_expr
opt_merge
opt_clean

# Gate register groups of eight or more bits, except the key directory's request registers. Their enable is
# the crossbar's directory grant, which settles late, and a clock gate is clocked before the registers that
# launch it: on build/flowT their gate missed setup by 23 ps after routing.
read_verilog -overwrite -sv rtl/clock_gate.sv
select -set ungated {t:$_*DFF*} {*/u_directory.current_*} %i
tee -o $report_dir/synth_ungated.txt select -count @ungated
dffunmap -ce-only @ungated
clockgate -pos clock_gate enable:clk:gated_clk -tie_lo test_enable -min_net_size 8
flatten
hierarchy -top $top
tee -o $report_dir/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_L

# Map registers and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constraints "set_load 4.0"
close $constraints
abc -D $period_ps -constr $flow_dir/abc.constr -liberty $abc_lib {*}$dont_use_args
opt_clean -purge

# Map the kept reset gates
chtype -map {$__reset_gate_0} AND2x2_ASAP7_75t_L {t:$__reset_gate_0}
chtype -map {$__reset_gate_1} OR2x2_ASAP7_75t_L {t:$__reset_gate_1}

# Name every cell after its neighbours, then shorten the name to its unit's prefix and a number
# A cell takes the name of the signal it drives where it can, so logic at a unit's outputs counts with the unit
# that reads it. Registers and macros keep their own names.
autoname
yosys cd $top
set count 0
set counts [dict create]
foreach cell [split [string trim [tee -q -s result.string select -list c:* t:DFF* t:fake* %u %d]] "\n"] {
  set name [string range $cell [string length $top/] end]
  set prefix ""
  set unit other
  foreach entry $prefixes {
    if {[string first [lindex $entry 0] $name] == 0} {
      lassign $entry prefix unit
      break
    }
  }
  yosys rename $name ${prefix}cell_[incr count]
  dict incr counts $unit
}
foreach cell [split [string trim [tee -q -s result.string select -list t:DFF*]] "\n"] {
  set name [string range $cell [string length $top/] end]
  set unit other
  foreach entry $prefixes {
    if {[string first [lindex $entry 0] $name] == 0} {
      set unit [lindex $entry 1]
      break
    }
  }
  dict incr counts $unit
}
yosys cd ..

# Count the cells of each unit against the plan, macros aside
set report [open $report_dir/synth_units.txt w]
foreach unit [concat $units other] {
  set cells [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set plan [expr {[dict exists $unit_plan $unit] ? [dict get $unit_plan $unit] : "-"}]
  set line [format "unit %-17s %6d cells, plan %6s" $unit $cells $plan]
  puts "synth: $line"
  puts $report $line
}
close $report

# Tie every clock gate's test pin to scan_en
yosys cd $top
set gates [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]] "\n"]
foreach gate $gates {
  connect -port [string range $gate [string length $top/] end] SE scan_en
}
yosys cd ..
puts "synth: [llength $gates] clock gates tied to scan_en"

# Tie constants and buffer port feedthroughs
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Stop on anything left unmapped
set generic [string trim [tee -q -s result.string select -list $top/t:\$*]]
if {$generic ne ""} {
  error "synth: generic cells left after mapping: [lrange [split $generic "\n"] 0 9]"
}
set latches [string trim [tee -q -s result.string select -list $top/t:*DHL* $top/t:*DLL*]]
if {$latches ne ""} {
  error "synth: latches in the netlist: [lrange [split $latches "\n"] 0 9]"
}

# Write the netlist and the statistics
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
puts "synth: wrote $flow_dir/1_synth.v"
