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

# ---- Map ----------------------------------------------------------------------

synth_ecp5 -nowidelut -top $top -json $out/top.json

# ---- Report -------------------------------------------------------------------

tee -q -o $out/stat.txt stat
