yosys -import
source flow/settings.tcl
source flow/procs.tcl
set build $::env(BUILD)
file mkdir $build/reports
set primary [flavour_tag [lindex $flavours 0]]

# kit cells and macros as black boxes
set cell_libs [kit_cell_libs $synth_corner]
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}[kit_macro_libs]

read_slang --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# register arrays become plain flops before synth, whose memory_share would merge neighbouring words into
# wide ones and so rename every element after the first (held, path_a, words)
yosys proc
memory -nowiden

# a zero start value stops opt_dff from turning a flop whose next state is a constant 1 into a tie cell, which
# the rtl check cannot match; it also keeps fsm from recoding state registers. dropped again after dfflibmap
setundef -init -zero

synth -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# clock gates ahead of flop mapping, with SE tied low until the scan step moves it to scan_mode. Yosys gates only
# flops whose enable also holds back their reset, so a reset never waits for a closed gate.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

splitnets
yosys rename -wire t:*DFF*

# abc folds a synchronous reset into the next-state logic, where a four-state simulation may no longer see
# it dominate an unknown old value. Reset flops therefore get the reset as a kit AND (reset to 0) or OR
# (reset to 1) right at D, which abc leaves alone, with the enable as a mux ahead of it.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_SDFF_PP0_} 01 -cell {$_SDFF_PP1_} 01
set reset_flop [lindex $scan_flop_map 0]_ASAP7_75t_$primary
set reset_map [open $build/reset_flops.v w]
foreach {type gate reset} {PP0 AND2x2 ~R PP1 OR2x2 R} {
    puts $reset_map [string map [list TYPE $type GATE ${gate}_ASAP7_75t_$primary RESET $reset FLOP $reset_flop] {
module \$_SDFF_TYPE_ (input C, input D, input R, output Q);
  wire gated;
  wire QN;
  GATE reset_gate (.A(D), .B(RESET), .Y(gated));
  FLOP _TECHMAP_REPLACE_ (.CLK(C), .D(gated), .QN(QN));
  assign Q = ~QN;
endmodule}]
}
close $reset_map
techmap -map $build/reset_flops.v {t:$_SDFF_PP0_} {t:$_SDFF_PP1_}
simplemap

set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
set seq_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $flavours 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
setattr -unset init
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constraints "set_load 3.898"
close $constraints
set lib_args [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $build/abc.constr -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -top $design {*}$lib_args {*}[concat {*}[lmap lib [kit_macro_libs] { list -liberty $lib }]]
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
