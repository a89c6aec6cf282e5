# -----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis for the LFE5U-85F
# -----------------------------------------------------------------------------

yosys -import

set out $::env(FLOW_OUT)
set top top
if {[info exists ::env(FLOW_TOP)]} {
    set top $::env(FLOW_TOP)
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
