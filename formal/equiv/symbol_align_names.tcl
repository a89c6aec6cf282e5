# -----------------------------------------------------------------------------
# symbol_align_names.tcl  Base names of the aligner's per-link registers
# -----------------------------------------------------------------------------

# ---- Instances of the link loop -----------------------------------------------

foreach {side name} {0 left 1 right} {
    yosys rename link\[$side\].u_align u_$name
    yosys rename link\[$side\].u_record u_${name}_record
    yosys rename link\[$side\].u_event u_${name}_event
    yosys rename link\[$side\].u_data u_${name}_data
}

# ---- Input registers, one bit per link ----------------------------------------

splitnets w:fifo_in_reset w:up_q w:running_q
foreach {side name} {0 l 1 r} {
    yosys rename fifo_in_reset\[$side\] link_${name}_fifo_in_reset
    yosys rename up_q\[$side\] link_${name}_up_q
    yosys rename running_q\[$side\] link_${name}_running_q
}
