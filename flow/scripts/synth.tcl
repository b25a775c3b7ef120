# Synthesis

yosys -import
source flow/lib/platform.tcl
source $::env(FLOW_SETUP)

set build $::env(FLOW_BUILD)
set top $design_name
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}
puts "synth: top $top, parameters $synth_parameters, target $synth_target_ps ps"

# Read cells and macros as black boxes
set cell_libs [cell_liberty $synth_vt slow]
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}
foreach macro $macro_masters {
    read_liberty -lib -overwrite [macro_liberty $macro]
}

# Elaborate
set slang_args [list --threads $::env(NUM_THREADS) -D SYNTHESIS --ignore-assertions --top $top]
foreach {name value} $synth_parameters {
    if {$top eq $design_name} {
        lappend slang_args -G $name=$value
    }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove

# Optimize flat and stop on undriven or multiply driven nets and loops
synth -flatten -top $top -run :fine
check -assert
synth -top $top -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Keep register names
# Name each flop after the wire it drives, so that the netlist and the RTL
# match register by register in equivalence.
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $cell_libs end] {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraint_file $build/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
set abc_libs {}
foreach lib $cell_libs {
    lappend abc_libs -liberty $lib
}
abc -script $synth_abc_script {*}$abc_libs {*}$dont_use_args -constr $constraint_file -D $synth_target_ps
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synth_vt H -locell TIELOx1_ASAP7_75t_$synth_vt L
insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y
check -assert -mapped

# Report cells and flops
set stat_args {}
foreach lib $cell_libs {
    lappend stat_args -liberty $lib
}
foreach macro $macro_masters {
    lappend stat_args -liberty [macro_liberty $macro]
}
tee -q -o $build/synth_stat.txt stat {*}$stat_args
set cells [tee -q -s result.string select -count t:*]
set flops [tee -q -s result.string select -count t:DFF* t:SDF*]
set macros [tee -q -s result.string select -count t:fakeregfile_*]
set gates [tee -q -s result.string select -count t:ICG*]
puts "synth: [lindex $cells 0] cells, [lindex $flops 0] flops, [lindex $gates 0] clock gates, [lindex $macros 0] macros"

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)

# List the source file of every flop and macro
# Flat names alone can mislead, because a register that drives a module
# output takes the name of the net outside the module. Registers mapped from
# arrays carry no source, so they take the last instance in their name.
set handle [open $build/1_synth_sources.txt w]
foreach cell [tee -q -s result.string select -list t:DFF* t:fakeregfile_*] {
    set name [string range $cell [expr {[string first / $cell] + 1}] end]
    set source {}
    catch {set source [lindex [split [rtlil::get_attr -string $top $name src] |] 0]}
    set module [file rootname [file tail [lindex [split $source :] 0]]]
    if {$module eq ""} {
        foreach level [lrange [split $name .] 0 end-1] {
            if {[string match u_* $level]} {
                set module [string range $level 2 end]
            }
        }
    }
    puts $handle "$name\t$module"
}
close $handle
