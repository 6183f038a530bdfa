`verilator_config
// The kit's cell models are not held to the project's lint rules
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN
// The chip's ports connect to the pads' inout pad pins, which Verilator reports as assignments to inputs
lint_off -rule ASSIGNIN -file "*rtl/scarba_chip.sv"
