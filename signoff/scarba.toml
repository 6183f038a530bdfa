include = "signoff/scarba.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/scarba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/scarba_shift.sdc"]

# board drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# interrupt: a level valid within two core_clk periods of the edge that launches it
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.0]

# scan shift at 25 MHz: every port 10 ns in and out of the 40 ns period, 2 ns input hold
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

# the output pads' own Liberty limits lie below any board load
[[timing.macro_pin]]
name = ["u_pad_rd_gate/pad", "u_pad_rd_acq/pad", "u_pad_rd_sector/pad", "u_pad_ob_clk/pad", "u_pad_ob_data_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "a 10 pF board load exceeds the output pads' Liberty capacitance limit, though their tables reach 30 pF"
