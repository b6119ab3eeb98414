# Barcoo-RSD synthesis

yosys -import
source flow/asap7.tcl
source flow/barcoo_rsd/config.tcl
plugin -i slang

# Read cells and macros as black boxes
set cell_libs [kit_cell_libs SS $flavours]
set macro_libs [kit_macro_libs $macros]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
read_slang --top $design --keep-hierarchy --ignore-assertions -D BARCOO_NUM_ENGINES=$num_engines {*}$rtl_files
hierarchy -check -top $design

# Optimize each module on its own so that instance names stay in cell names.
# The coarse step is synth's own but for memory -nowiden: read_slang reads
# the engines' unpacked arrays (delta, theta) as memories, and synth's
# memory_share would merge eight 8-bit words into one 64-bit word, so that a
# flop of delta[6] came out as delta[0][51]. With one word a memory register,
# every flop keeps the name that the RTL gives it.
synth -top $design -run :coarse
yosys proc
foreach step {
  check opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt wreduce
  peepopt opt_clean alumacc share opt {memory -nomap -nowiden} opt_clean
} {
  yosys {*}$step
}
keep_hierarchy
synth -top $design -run fine:check -noabc
opt_clean -purge

# Name each flop after the register that it holds
yosys rename -wire {t:$_*DFF*}

# Map flops to DFFHQN, because DFFHQx4 has no scan twin
set seq_lib [lsearch -inline $cell_libs *SEQ_LVT*]
set dont_use_args [concat {*}[lmap pattern $dont_use { list -dont_use $pattern }]]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay at the SS corner, each output loaded by about four
# buffer inputs
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
set lib_args [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]

abc -D $synth_period -script flow/abc.script -constr $constraints {*}$lib_args {*}$dont_use_args
setundef -zero

# Swap SLVT inverters for their LVT twins of the same footprint. SLVT
# inverters cost the same area, so ABC takes SLVT for nearly all of them and
# passes the chip's 25% SLVT share. Barring them from ABC instead leaves its
# library without an inverter, and ABC then drops inversions and writes a
# wrong netlist.
foreach drive {1 2 3 4 5 6 8 11 13} {
  chtype -map INVx${drive}_ASAP7_75t_SL INVx${drive}_ASAP7_75t_L
}
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# Write and report
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
tee -o $build_dir/1_synth_stat.txt stat -top $design {*}$lib_args {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]
