`verilator_config
// unconnected outputs of vendor primitives are left open by name
lint_off -rule PINCONNECTEMPTY
// the vendor black boxes declare ports that the design does not drive
lint_off -rule UNDRIVEN -file "*/ecp5/cells_bb.v"
lint_off -rule UNUSED -file "*/ecp5/cells_bb.v"
lint_off -rule DECLFILENAME -file "*/ecp5/cells_bb.v"
lint_off -rule PINMISSING -file "*/ecp5/cells_bb.v"
// vectors of which only some bits are read (packed descriptors, counters)
lint_off -rule UNUSEDSIGNAL
// the never-reset answer number of the register crossing starts at zero
lint_off -rule PROCASSINIT -file "*rtl/common/reg_cdc.sv"
// a FIFO's own reset is also read as its "in reset" flag by the logic around it
lint_off -rule SYNCASYNCNET -file "*rtl/common/async_fifo*"
// the power-on counter starts from its configuration value
lint_off -rule PROCASSINIT -file "*rtl/top/reset_ctrl.sv"
// the HyperRAM FIFOs' write-side reset is also read as their "in reset" flag
lint_off -rule SYNCASYNCNET -file "*rtl/mem/hyperram_controller.sv"
// the word window's reset clears the port stage on the clock and the link window's port at once
lint_off -rule SYNCASYNCNET -file "*rtl/top/d2d_top.sv" -match "*word_window_rst*"
