// -----------------------------------------------------------------------------
// lint.vlt  Verilator settings for the RTL lint
// -----------------------------------------------------------------------------

`verilator_config

// Primitive black boxes from the synthesis tool, not project code
lint_off -file "*/yosys/ecp5/cells_bb.v"

// A domain reset asserts the local reset copies of the FIFO sides built with
// LOCAL_WR_RESET or LOCAL_RD_RESET and of the report framer asynchronously, as
// the top-level copies are asserted, and resets the unit's own registers
// synchronously. That double use is the reset tree's
// design (clock and reset plan, Resets), so it is allowed on reset nets only.
lint_off -rule SYNCASYNCNET -file "rtl/*.v" -match "*flopped as both synchronous and async: '*rst_*'"
