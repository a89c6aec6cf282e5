# -----------------------------------------------------------------------------
# link_receive_names.tcl  Base names of the registered head's registers
# -----------------------------------------------------------------------------

memory_map
for {set word 0} {$word < 16} {incr word} {
    yosys rename registered_head.memory\[$word\] memory\[$word\]
}
foreach name {write_pointer read_pointer} {
    yosys rename registered_head.$name $name
}
