yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir

# LIBRARIES
set ss_libs [corner_libs SS]
foreach lib $ss_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set rtl_files $::env(RTL_FILES)
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# REGISTERS
# Sign-off pairs every flop with one RTL register, so flops of equal function
# are not merged, register arrays become flops before their words can be
# widened, and state machines keep their RTL encoding. The keep attribute
# holds each flop until it is mapped. A read past the end of an array stays
# undefined, as it is in the RTL.
yosys proc
memory_collect
memory_map
setundef -undriven -undef
setattr -set keep 1 {t:$*dff*}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -nofsm -run :fine
synth -top $design -flatten -noabc -run fine:check
opt -purge

# CLOCK GATES
# Gates written in the RTL are marked first, so that only the inferred ones
# get their test enable moved from the tie to scan_en.
setattr -set rtl_gate 1 t:ICG*
clockgate -pos {*}$synth_clock_gate -tie_lo SE -min_net_size $synth_clock_gate_min_bits
yosys cd $design
foreach gate [tee -q -s result.string select -list t:ICG* a:rtl_gate %d] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# FLOPS
splitnets
yosys rename -wire t:*DFF*
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
# Flops that nothing reads are removed from here on.
setattr -unset keep {t:DFF*}
opt

# LOGIC MAPPING
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load $synth_load_ff"
close $file
set rvt_libs [lmap lib [corner_libs SS R] {expr {$lib in $macro_libs ? [continue] : $lib}}]
abc -script $synth_abc_script -D $synth_period_ps {*}[concat {*}[lmap lib $rvt_libs {list -liberty $lib}]] {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat {*}[concat {*}[lmap lib $ss_libs {list -liberty $lib}]]
check -assert -mapped
set cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:BUFx*]]
set file [open $build_dir/synth_stat.txt a]
puts $file "cells $cells, of which buffers $buffers"
close $file
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
