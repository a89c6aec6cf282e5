# -----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis for the LFE5U-85F
# -----------------------------------------------------------------------------

yosys -import

set out $::env(FLOW_OUT)
set top top
if {[info exists ::env(FLOW_TOP)]} {
    set top $::env(FLOW_TOP)
}

# ---- Source identification ----------------------------------------------------

# Outside a git checkout the netlist keeps the unidentified values of host_if
if {![catch {exec git rev-parse HEAD} commit]} {
    set dirty [expr {[exec git status --porcelain -- rtl flow constraints] ne ""}]
    verilog_defines -DSOURCE_COMMIT=32'h[string range $commit 0 7] -DSOURCE_DIRTY=1'b$dirty
}

# ---- Read ---------------------------------------------------------------------

foreach file [lsort [glob rtl/*.v]] {
    read_verilog -defer $file
}

# ---- Parameters of an out-of-context top --------------------------------------

if {[info exists ::env(FLOW_PARAMS)] && $::env(FLOW_PARAMS) ne ""} {
    set chparams {}
    foreach setting $::env(FLOW_PARAMS) {
        lassign [split $setting =] name value
        lappend chparams -chparam $name $value
    }
    hierarchy -top $top {*}$chparams
}

# ---- Map ----------------------------------------------------------------------

synth_ecp5 -nowidelut -top $top -json $out/top.json

# ---- Report -------------------------------------------------------------------

tee -q -o $out/stat.txt stat
