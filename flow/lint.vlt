// -----------------------------------------------------------------------------
// lint.vlt  Verilator settings for the RTL lint
// -----------------------------------------------------------------------------

`verilator_config

// Primitive black boxes from the synthesis tool, not project code
lint_off -file "*/yosys/ecp5/cells_bb.v"
