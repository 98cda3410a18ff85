# Synthesis with Yosys and read_slang
yosys -import
source flow/common.tcl

set out_dir $synth_dir
set top [exec jq -r .top $::env(DESIGN_JSON)]
set rtl_files [exec jq -r {.files[]} $::env(DESIGN_JSON)]
set rtl_includes [exec jq -r {(.inc // [])[]} $::env(DESIGN_JSON)]
set rtl_defines [exec jq -r {(.defines // {}) | to_entries[] | "\(.key)=\(.value)"} $::env(DESIGN_JSON)]

# Cells and memories as black boxes
set cell_libs [liberty_files SS]
foreach lib [concat $cell_libs [macro_liberty_files]] {
  read_liberty -lib -overwrite $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --top $top]
foreach dir $rtl_includes { lappend slang_args -I $dir }
foreach define $rtl_defines { lappend slang_args -D $define }
# Hardened partitions stay instances, timed by their own views
if {[info exists hard_blocks]} {
  foreach module $hard_blocks { lappend slang_args --blackboxed-module $module }
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# Slang gives each black-boxed instance its module's genvars as parameters,
# which the netlist readers reject, so they are taken off again.
if {[info exists hard_blocks]} {
  foreach module $hard_blocks {
    tee -q -o $out_dir/$module.il dump t:$module
    set channel [open $out_dir/$module.il]
    set names [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]]
    close $channel
    foreach {line name} $names { setparam -unset $name t:$module }
  }
}

# Registers whose wires carry keep stay separate copies
# opt_merge honours keep only on cells, so the flip-flops that drive such a
# wire take it over. The error-injection copies beside each partition use it.
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} w:* %d

# Generic synthesis
# Yosys's generic ABC pass and the kit's adder cells are left out, because on
# ASAP7 one timing-driven ABC run over plain gates gives faster logic.
synth -top $top -flatten -noabc
opt -purge

# Register names
# Flip-flops take the name of the register bit that they hold, which keeps
# equivalence checking and scan selection by name simple.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# Flip-flops
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and can be
# swapped for SDFH later.
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_[dict get {R RVT L LVT SL SLVT} [lindex $vt_flavours 0]]_*]
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic mapping
set abc_constr $out_dir/abc.constr
set channel [open $abc_constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0]"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
setundef -zero
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $abc_constr -D $clock_period
splitnets
opt_clean -purge

# Constants and feedthroughs
set vt [lindex $vt_flavours 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
check -assert -mapped

# Reports and netlist
tee -q -o $out_dir/reports/synth_check.txt check
set stat_args {}
foreach lib [concat $cell_libs [macro_liberty_files]] { lappend stat_args -liberty $lib }
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
