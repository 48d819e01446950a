yosys -import

proc count {selection} {
  return [llength [tee -q -s result.string select -list {*}$selection]]
}

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# LIBRARIES
set slow_libs [kit_cell_libs SS]
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs $sram_lib
set lib_args {}
foreach lib [concat $slow_libs [list $sram_lib]] {
  lappend lib_args -liberty $lib
}

# Mapping uses LVT and RVT. SLVT comes in only where timing repair swaps a cell, which keeps it well under a
# quarter of the cells.
set dont_use_args {}
foreach pattern [concat $kit_dont_use {*_ASAP7_75t_SL}] {
  lappend dont_use_args -dont_use $pattern
}

# RTL
set slang_args [list --top $level --keep-hierarchy --ignore-assertions --blackboxed-module $sram_master]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# The netlist reader takes no parameters on a partition instance, and the partitions use their defaults.
foreach module $synth_blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}
set reset_synchronisers [count {*/t:reset_synchroniser*}]

# ARRAYS
# Arrays are mapped to flops before synth's memory pass, which would join the words of a shift array into one
# wide word and name its flops bit first. The words' wires are marked, since opt_clean would otherwise name a
# word after an assign that reads it.
select -set plain_flops {t:$*dff*}
memory_collect
memory_map
setattr -set array_word 1 {t:$*dff*} @plain_flops %d %co w:* %i

# GENERIC SYNTHESIS
# The generic ABC pass is skipped and no adder map is used, so that the Liberty mapping sees plain gates,
# which come out faster than the kit's FAx1 and HAxp5 chains. Adders use the Kogge-Stone carry unit.
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# CLOCK GATES
# SE stays tied low until scan insertion drives it from scan_en or test_mode.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_gate_min_flops

# FLOPS
# Only the reset synchronisers keep asynchronous flops, two each, on the one type that has them. Every other
# flop goes to a type with a scan twin.
yosys rename -wire -suffix _reg {t:$_*DFF*}
set async_dont_use_args {}
foreach pattern [concat [lsearch -all -inline -not -exact $kit_dont_use DFFASRHQNx1_*] {*_ASAP7_75t_SL}] {
  lappend async_dont_use_args -dont_use $pattern
}
set async_flops {t:$_DFF_??[01]_ t:$_DFFE_??[01]?_ t:$_DFFSR_???_ t:$_DFFSRE_????_}
dfflibmap -liberty [kit_seq_lib SS] {*}$async_dont_use_args {*}$async_flops
if {[count t:DFFASRHQNx1_*] != 2 * $reset_synchronisers} {
  error "[count t:DFFASRHQNx1_*] asynchronous flops for $reset_synchronisers reset synchronisers"
}
dfflibmap -liberty [kit_seq_lib SS] {*}$dont_use_args
opt

# MAPPING
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$kit_primary_tag"
puts $file "set_load 3.898"
close $file
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -D $synth_period -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell $kit_tie_high H -locell $kit_tie_low L
insbuf -buf BUFx2_ASAP7_75t_$kit_primary_tag A Y
opt_clean -purge

# REPORTS
tee -o $out/synth_check.txt check -assert
tee -o $out/synth_stat.txt stat {*}$lib_args
tee -q -o $out/synth_stat.json stat -json {*}$lib_args
write_verilog -noexpr -nohex -nodec -noattr $out/synth.v
