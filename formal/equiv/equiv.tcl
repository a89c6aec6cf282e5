# -----------------------------------------------------------------------------
# equiv.tcl  Register-matched equivalence of base and current RTL
# -----------------------------------------------------------------------------

yosys -import

set top        $::env(EQUIV_TOP)
set out        $::env(EQUIV_OUT)
set parameters {}
if {[info exists ::env(EQUIV_PARAMS)]} {
    set parameters $::env(EQUIV_PARAMS)
}

# Every flop is cut into a pair of ports named after its register, so two
# designs with the same registers are equal when every next state, clock and
# output is equal for every state and input. Names that only alias a
# register's net, and the temporaries of function calls, are hidden first, so
# each flop keeps its register's name.
proc registers_to_ports {} {
    hierarchy -check
    flatten
    memory_map
    select -set flop_outputs t:\$dff %co:+\[Q\] w:* %i
    select -set aliases w:* w:*.* %d w:*\$func\$* %u i:* %d o:* %d @flop_outputs %d
    yosys rename -hide @aliases
    select -clear
    opt_clean
    expose -evert-dff -dff
    opt_clean
}

# ---- Base ---------------------------------------------------------------------

foreach file $::env(EQUIV_BASE_FILES) {
    read_verilog -defer $file
}
hierarchy -top $top {*}$parameters
yosys proc
yosys rename -top base
registers_to_ports
design -stash base

# ---- Current ------------------------------------------------------------------

foreach file $::env(EQUIV_CURRENT_FILES) {
    read_verilog -defer $file
}
hierarchy -top $top {*}$parameters
yosys proc
yosys rename -top current

# Register names that the change moved are mapped back to the base names
if {[info exists ::env(EQUIV_NAMES)] && $::env(EQUIV_NAMES) ne ""} {
    yosys cd current
    source $::env(EQUIV_NAMES)
    yosys cd ..
}
registers_to_ports
design -copy-from base -as base base

# ---- Compare ------------------------------------------------------------------

tee -q -o $out/base_ports.txt select -list base/i:* base/o:*
tee -q -o $out/current_ports.txt select -list current/i:* current/o:*
miter -equiv -flatten -make_outputs base current miter
hierarchy -top miter
opt -fast
sat -verify -prove trigger 0 -show-ports miter
