# Register behind ring_out_valid without a reset

# Run as: CASE_IN=placed.odb CASE_OUT=broken.odb openroad -no_init -exit tests/cases/ring_output_without_reset.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Walk back from the port through buffers to the register that drives it
set net [[$block findBTerm ring_out_valid] getNet]
set flop ""
for {set depth 0} {$depth < 16 && $flop eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} break
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set flop $inst
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {$flop eq ""} {
  utl::error FLW 301 "ring_out_valid is not driven by a register through buffers"
}

# Feed the register its own output, so that nothing sets it after the start
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "case: [$flop getName] drives ring_out_valid and now takes its own output"

write_db $::env(CASE_OUT)
