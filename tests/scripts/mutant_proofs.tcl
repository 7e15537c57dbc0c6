yosys -import
set proof $::env(PROOF)
set broken [expr {[info exists ::env(BREAK)] && $::env(BREAK) ne ""}]
set out build/checks/mutants
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# the mutant is the rtl file with one exact substitution, so it cannot drift from the rtl
proc mutant_copy {source old new copy} {
    set file [open $source]
    set text [read $file]
    close $file
    set count [regexp -all -- "***=$old" $text]
    if {$count != 1} {
        error "FAIL $source: the mutated text is found $count times, not once"
    }
    set file [open $copy w]
    puts -nonewline $file [string map [list $old $new] $text]
    close $file
}

# the blacklisted wires carry the mutated value itself, so they are left out of the matching
proc prove_equivalent {blacklist} {
    set file [open $::out/$::proof.blacklist w]
    puts $file [join $blacklist \n]
    close $file
    yosys proc
    opt_clean
    memory
    equiv_make -blacklist $::out/$::proof.blacklist gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert
}

# the clamp proof reads the kit's AND2x2 function and leaves every other kit cell and macro free
proc prove_scan_out_low {rtl and_function} {
    if {$and_function} {
        read_slang --ignore-timing $::kit/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v --top AND2x2_ASAP7_75t_R
    }
    read_liberty -lib -nooverwrite $::kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
        $::kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    set macros [lsort [glob macros/*.sv]]
    set blackboxes {}
    foreach macro $macros {
        lappend blackboxes --blackboxed-module [file rootname [file tail $macro]]
    }
    read_slang --top rockwood -j 1 --single-unit --ignore-timing --ignore-assertions {*}$blackboxes {*}$macros {*}$rtl
    hierarchy -top rockwood
    yosys proc
    flatten
    memory
    opt_clean
    cutpoint t:*_ASAP7_75t_R t:fakeram* t:fakeregfile*
    sat -seq 1 -prove scan_out 0 -verify -show-ports
}

switch $proof {
    status {
        # survivor 5, bit 3 of the survivor bound stuck at 0
        mutant_copy rtl/solve_control.sv \
            {gather_status <= (survivors_next > bound) ?} \
            {gather_status <= (survivors_next > (bound & 8'hf7)) ?} \
            $out/solve_control.sv
        set masked [expr {$broken ? 0 : 1}]
        read_slang --ignore-assertions -G MASKED=$masked --top solve_control_observed \
            rtl/solve_control.sv tests/cases/mutants/solve_control_observed.sv
        yosys rename solve_control_observed gold
        read_slang --ignore-assertions -G MASKED=$masked --top solve_control_observed \
            $out/solve_control.sv tests/cases/mutants/solve_control_observed.sv
        yosys rename solve_control_observed gate
        prove_equivalent {gather_status u_solve.gather_status}
    }
    gatherer {
        read_slang --ignore-assertions -G MASKED=0 --top group_gatherer_observed \
            rtl/group_gatherer.sv tests/cases/mutants/group_gatherer_observed.sv
        yosys rename group_gatherer_observed gold
        read_slang --ignore-assertions -G MASKED=1 --top group_gatherer_observed \
            rtl/group_gatherer.sv tests/cases/mutants/group_gatherer_observed.sv
        yosys rename group_gatherer_observed gate
        prove_equivalent {status_read u_gather.status}
    }
    scan_clamp {
        prove_scan_out_low [lsort [glob rtl/*.sv]] 1
    }
    scan_clamp_mutant {
        # survivor 21, the enable of the scan_out[2] clamp stuck at 1
        mutant_copy rtl/rockwood.sv \
            ".data_in  (raw_scan_out\[i\]),\n      .enable   (clamp_release)," \
            ".data_in  (raw_scan_out\[i\]),\n      .enable   ((i == 2) ? 1'b1 : clamp_release)," \
            $out/rockwood.sv
        set rtl [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/rockwood.sv]
        prove_scan_out_low [linsert $rtl end $out/rockwood.sv] [expr {!$broken}]
    }
    default {
        error "FAIL unknown proof $proof"
    }
}
