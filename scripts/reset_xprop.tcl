# Four-state reset simulation

source flow/lib/platform.tcl
source scripts/netlist_sim.tcl
set sim_tag reset_xprop
set start_time [clock seconds]

if {![info exists ::env(NETLIST_DB)]} {
    fail "NETLIST_DB is not set"
}
if {[info exists ::env(NETSIM_DIR)]} {
    set work $::env(NETSIM_DIR)
} else {
    set work build/netsim/reset_xprop
}
file mkdir $work
set bench scripts/reset_xprop_tb.sv
require_file $bench

# Write the netlist and its cell models
set removed [read_sim_database $::env(NETLIST_DB)]
set netlist $work/netlist.v
write_sim_netlist $netlist
puts "reset_xprop: netlist $netlist, $removed physical-only cells left out"
set macro_files [write_cell_library $work/cells.v]
check_cell_models $work

# Watch the SRAM controls
# The SRAM models take an unknown enable, mask bit or write address as no
# access, which would hide an unknown state from the outputs. Every macro's
# controls must therefore be known at each clock edge after the release.
set monitor "module reset_xprop_macros;\n"
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach pin {rclk ren_in wclk wen_in waddr_in[0] wmask_in[0]} {
        if {[$master findMTerm $pin] eq "NULL"} {
            fail "macro [$master getName] has no pin $pin"
        }
    }
    set name [string map {\\ ""} [$inst getName]]
    set path "reset_xprop_tb.dut.\\$name "
    append monitor "  always @(posedge $path.rclk) begin
    if (reset_xprop_tb.core_checking && (^$path.ren_in) === 1'bx) begin
      if (reset_xprop_tb.macro_unknowns < 10) \$display(\"reset_xprop: $name ren_in unknown at %.3f ns\", \$realtime);
      reset_xprop_tb.macro_unknowns++;
    end
  end
  always @(posedge $path.wclk) begin
    if (reset_xprop_tb.core_checking && ((^$path.wen_in) === 1'bx ||
        ($path.wen_in === 1'b1 && (^{$path.waddr_in, $path.wmask_in}) === 1'bx))) begin
      if (reset_xprop_tb.macro_unknowns < 10) \$display(\"reset_xprop: $name wen_in %b, waddr_in %h, wmask_in %h at %.3f ns\",
          $path.wen_in, $path.waddr_in, $path.wmask_in, \$realtime);
      reset_xprop_tb.macro_unknowns++;
    end
  end
"
    incr macros
}
append monitor "endmodule\n"
write_text $work/macros.v $monitor
puts "reset_xprop: watching the read and write controls of $macros macros"

# Compile
set binary $work/reset_xprop.vvp
file delete $binary
if {[catch {exec timeout 600 iverilog -g2012 -o $binary -s reset_xprop_tb -s reset_xprop_macros \
                $bench $work/macros.v $netlist $work/cells.v {*}$macro_files 2>@1} message]} {
    fail "the netlist does not compile: $message"
}
puts "reset_xprop: netlist written and compiled in [expr {[clock seconds] - $start_time}] s"

# Reset and run
set time_limit [expr {[info exists ::env(NETSIM_TIME_LIMIT)] ? $::env(NETSIM_TIME_LIMIT) : 900}]
set simulation_start [clock seconds]
set passed [run_simulation [list vvp -n $binary] $time_limit "reset_xprop: bench PASS"]
puts "reset_xprop: simulation took [expr {[clock seconds] - $simulation_start}] s, [expr {[clock seconds] - $start_time}] s in all"
if {!$passed} {
    set unknown {}
    set first ""
    set verdict ""
    foreach line $simulation_lines {
        regexp {^reset_xprop: first unknown output (.*) at (\S+) ns,} $line -> first time
        if {[regexp {^reset_xprop: (.*) unknown from} $line -> name]} {
            lappend unknown $name
        }
        regexp {^reset_xprop: bench FAIL, (.*)$} $line -> verdict
    }
    if {[llength $unknown] > 0} {
        fail "unknown after the reset: [join $unknown {; }] (first $first at $time ns)"
    } elseif {$verdict ne ""} {
        fail $verdict
    }
    fail "the simulation did not finish"
}
puts "reset_xprop: PASS"
