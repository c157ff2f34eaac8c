# ==============================================================================
# synth.tcl : Yosys synthesis at the slow corner
# ==============================================================================

yosys -import

set top       $::env(TOP)
set build     $::env(FLOW_BUILD)
set libdir    $::env(LIB_COPY)
set vt_list   $::env(VT_LIST)
set dont_use  $::env(DONT_USE)
set period_ps $::env(SYNTH_PERIOD_PS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set cell_libs {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set flop_vt  [lindex $vt_list 0]
set flop_lib [glob $libdir/asap7sc7p5t_SEQ_${flop_vt}_SS_*.lib]
set vt_tag   [string map {VT ""} $flop_vt]

foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $libdir/$macro.lib
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

read_slang {*}$::env(RTL_FILES) --top $top --keep-hierarchy
hierarchy -check -top $top

# Kit cells placed by hand in the RTL (rate mux gates, clock gates, test clock
# muxes) must reach the netlist exactly as written.
setattr -set keep 1 t:*_ASAP7_75t_*

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------

# Each register output wire is marked in its own module before flattening.
# The marked wire then wins over the parent nets it is joined to, so every
# flip-flop is named after its RTL register, as the equivalence check expects.
# Register arrays are mapped to words first, because memory widening would
# otherwise regroup their bits under new word names.
yosys proc
memory_collect
memory_map
opt_clean
setattr -set rtl_register 1 t:\$*dff* t:\$*dlatch* %u {%co:+[Q]} w:* %i

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
opt_clean -purge

# Register names follow their RTL signals, bit by bit, for equivalence.
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge
abc -D $period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
opt_clean -purge

# ------------------------------------------------------------------------------
# Netlist and counts
# ------------------------------------------------------------------------------

# Every generic cell must be mapped by now; an unmapped memory would pass 'check'.
select -assert-none t:\$*
check -assert
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
