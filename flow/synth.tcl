# ----------------------------------------------------------------------
# synth.tcl
# Flat Yosys synthesis of one level
# ----------------------------------------------------------------------

yosys -import

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl

set out_dir    build/$block
set report_dir $out_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------- read

set seq_lib [lindex [kit_liberty SS RVT] end]
foreach file [concat [kit_liberty SS $abc_flavours] $sram_lib] {
  read_liberty -lib -overwrite $file
}

set slang_args [list -D SYNTHESIS --top $design_top --ignore-assertions]
foreach box $black_boxes {
  lappend slang_args --blackboxed-module $box
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_top

# Synchronizer flops keep no recognizable name through mapping, so they
# are tagged while the registers still drive their RTL wires.
yosys proc
foreach pattern $sync_stage_wires {
  setattr -set sync_stage 1 w:$pattern %ci1 t:\$*dff* %i
}

# Registers that a block keeps one per port are marked before flattening
# lets the merge see their equal inputs.
if {[info exists port_register_wires]} {
  foreach pattern $port_register_wires {
    setattr -set keep 1 w:$pattern %ci1 t:\$*dff* %i
  }
}

# ---------------------------------------------------------------- generic

synth -flatten -top $design_top -noabc
opt -purge
yosys rename -wire

# ---------------------------------------------------------------- flops

# Only DFFHQNx1 has a scan twin, and only the reset synchronizers take
# the asynchronous flop, so every other flop cell is barred here.
dfflibmap -liberty $seq_lib \
  -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFHQx4* \
  -dont_use DFFL* -dont_use SDF* -dont_use DHL* -dont_use DLL* \
  -dont_use ICG*
opt -purge
setundef -zero

# ---------------------------------------------------------------- logic

set constraints_file $out_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $port_buffer"
puts $channel "set_load 3.9"
close $channel

set abc_args [list -D $abc_delay_ps -constr $constraints_file]
foreach file [kit_liberty SS $abc_flavours] {
  if {![string match *SEQ* $file]} {
    lappend abc_args -liberty $file
  }
}
foreach cell $dont_use_cells {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
check -assert -mapped

# ---------------------------------------------------------------- reports

set stat_args {}
foreach file [concat [kit_liberty SS $abc_flavours] $sram_lib] {
  lappend stat_args -liberty $file
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $report_dir/synth_check.txt check
tee -q -o $out_dir/1_synth.sync select -list a:sync_stage

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
