# ==============================================================================
# names.tcl : net names apart from instance names
# ==============================================================================

# The tree's tap buffers and their output nets share names, which makes the
# written netlist illegal Verilog and leaves the SPEF of those nets unread.
# Each such net takes the suffix _net.
set build $::env(FLOW_BUILD)
read_db $build/filled.odb
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "names: ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "names: $renamed nets renamed"

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db      $build/named.odb
write_def     $build/named.def
write_verilog -remove_cells $fillers $build/named.v
