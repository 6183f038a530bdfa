# Scarba-ODC sign-off settings that follow the implementation, shared by signoff/scarba.toml (every
# run) and signoff/scarba_extra_rules.toml (the kit's extra DRC rules, run once on the release GDS)
design = "design.json"

# a flat chip of 2.2 mm: every tool gets three times its usual time
patience = 3

# the database to judge: final, or an earlier stage with -D stage=groute
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# the project's model of the macro, which checks the pin rules of the specification (Core, Sector
# buffers) at every edge
model = ["tb/sram_model.sv"]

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
reason = "a 10 pF board load exceeds the output pads' Liberty capacitance limit but lies within their delay tables, which reach 15 pF for sg13g2_IOPadOut16mA and 10 pF for sg13g2_IOPadOut4mA"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches four chains from the scan_in pads to the scan_out pads, which the RTL leaves unread and tied low"

# test mode resets
# In test mode the reset synchronizers are bypassed and the soft resets blocked, so this entry takes rst_n in shift before the functional reset entries.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n reaches every register directly through the bypassed reset synchronizers, and the tester holds it still while the chains shift"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_spi_regs.soft_reset_read", "u_core.u_spi_regs.soft_reset_core"]
to = ["u_core.u_rd_reset_sync.stage*", "u_core.u_core_reset_sync.stage*"]
modes = ["func"]
reason = "rst_n and the soft resets assert asynchronously and release through a two-stage reset synchronizer in the rd_clk and core_clk domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.*"]
modes = ["func"]
reason = "the SPI domain is reset by rst_n alone, asserted and released asynchronously because spi_sck runs only during a transfer, and rst_n must rise while spi_csn is high and at least 100 ns before the first spi_csn fall"

# Gray pointers, reset handshake and the interrupt clear toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rd_fifo.u_write_gray_sync.data_in", "u_core.u_rd_fifo.read_gray"]
reason = "the rd_fifo write and read pointers cross as Gray codes through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rd_fifo.u_write_held_sync.data_in", "u_core.u_rd_fifo.read_ready"]
reason = "each rd_fifo side sees the other side's reset only as a hold flag through a two-stage synchronizer in its own clock, and a core reset keeps the read side held until the write side has been seen held and released"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.clear_update"]
reason = "each IRQ_CLEAR write toggles an update bit that crosses into the core domain through a two-stage synchronizer"

# SPI select
[[crossing]]
scheme = "synchroniser"
from = ["spi_csn"]
to = ["u_core.u_spi_regs.u_read_snapshot.u_select_sync.stage1", "u_core.u_spi_regs.u_core_snapshot.u_select_sync.stage1"]
reason = "spi_csn enters the rd_clk and core_clk domains through a two-stage synchronizer, which freezes that domain's status snapshot while it is low"

# FIFO words and configuration copies
[[crossing]]
scheme = "qualified"
from = ["u_core.u_rd_fifo.entry_word"]
to = ["u_core.u_rd_fifo.fifo_data", "u_core.u_rd_fifo.fifo_kind"]
reason = "the core loads a FIFO word only when the synchronized write Gray pointer shows it written, through the output register's clock gate"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.clear_mask"]
reason = "the core loads the interrupt clear mask on a change of the synchronized IRQ_CLEAR update toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.read_enable", "u_core.u_spi_regs.mark_threshold", "u_core.u_spi_regs.sector_period", "u_core.u_spi_regs.u_read_config.config_in", "u_core.u_spi_regs.coast_limit", "u_core.u_spi_regs.irq_enable"]
reason = "the read and core domains load their configuration copies in every cycle in which their synchronized spi_csn is high, and the SPI registers change only at a write, on an spi_sck edge while spi_csn is low; the load enable comes from the spi_csn synchronizer, not from a synchronizer out of spi_clk, so its structure is taken on this reason, and the bench's config_stopped test and the SPI unit bench exercise it"

# status snapshots
[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.snapshot_*"]
to = ["u_core.u_spi_regs.shift_out", "u_core.u_spi_regs.spi_miso"]
reason = "each source domain freezes its snapshot while its synchronized spi_csn is low, and the SPI side loads it on the turnaround edge at least 320 ns after spi_csn falls, far more than the three rd_clk cycles the freeze needs"

# state codes that no input reaches
[[coverage.exclude]]
module = "buffer_ctl"
text = ["default: begin"]
reason = "a buffer's state register only ever takes the six codes of buffer_state_t, so the default arm of its case is never reached"

[[coverage.exclude]]
module = "decode_ctl"
text = ["default: begin"]
reason = "the decoding state register only ever takes the five codes of decode_state_t, so the default arm of its case is never reached"
