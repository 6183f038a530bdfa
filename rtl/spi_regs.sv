// SPI registers and their crossings
module spi_regs (
  input  logic        spi_clk,
  input  logic        rd_clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rd_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        rd_reset_request_n,
  output logic        core_reset_request_n,

  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        cfg_read_enable,
  output logic [5:0]  cfg_mark_threshold,
  output logic [15:0] cfg_sector_period,
  output logic [3:0]  cfg_window,
  output logic [3:0]  cfg_coast_limit,

  input  logic        status_track,
  input  logic        status_coasted,
  input  logic        status_lock,
  input  logic [3:0]  status_miss_count,
  input  logic [15:0] count_sectors_read,
  input  logic [15:0] count_marks_missed,
  input  logic [31:0] last_id,
  input  logic [15:0] count_dropped,

  input  logic [15:0] sectors_streamed,
  input  logic [15:0] sectors_bad,
  input  logic [15:0] corrected_bytes,
  input  logic [15:0] last_trailer,
  input  logic [15:0] group_cycles_max,
  input  logic [15:0] overruns,
  input  logic [2:0]  irq_pending,
  output logic        irq_clear,
  output logic [2:0]  irq_clear_mask,
  output logic        irq
);

  localparam logic [15:0] CHIP_ID = 16'h5CA0;

  localparam logic [6:0] ADDRESS_CHIP_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_MARK_THRESHOLD = 7'h02;
  localparam logic [6:0] ADDRESS_SECTOR_PERIOD = 7'h03;
  localparam logic [6:0] ADDRESS_FLYWHEEL = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_CLEAR = 7'h05;
  localparam logic [6:0] ADDRESS_READ_STATUS = 7'h10;
  localparam logic [6:0] ADDRESS_SECTORS_READ = 7'h11;
  localparam logic [6:0] ADDRESS_MARKS_MISSED = 7'h12;
  localparam logic [6:0] ADDRESS_LAST_TRACK = 7'h13;
  localparam logic [6:0] ADDRESS_LAST_SECTOR = 7'h14;
  localparam logic [6:0] ADDRESS_FIFO_DROPPED = 7'h15;
  localparam logic [6:0] ADDRESS_IRQ_PENDING = 7'h20;
  localparam logic [6:0] ADDRESS_SECTORS_STREAMED = 7'h21;
  localparam logic [6:0] ADDRESS_SECTORS_BAD = 7'h22;
  localparam logic [6:0] ADDRESS_CORRECTED_BYTES = 7'h23;
  localparam logic [6:0] ADDRESS_LAST_TRAILER = 7'h24;
  localparam logic [6:0] ADDRESS_GROUP_CYCLES_MAX = 7'h25;
  localparam logic [6:0] ADDRESS_OVERRUNS = 7'h26;

  localparam logic [4:0] COMMAND_LAST_BIT = 5'd7;
  localparam logic [4:0] TURNAROUND_BIT = 5'd8;
  localparam logic [4:0] DATA_LAST_BIT = 5'd24;
  localparam logic [4:0] TRANSFER_BITS = 5'd25;

  localparam int READ_STATUS_WIDTH = 7 + 16 + 16 + 32 + 16;
  localparam int CORE_STATUS_WIDTH = 3 + 6 * 16;

  logic        transfer_rst_n;
  logic [4:0]  bit_count;
  logic [14:0] shift_in;
  logic [7:0]  command;
  logic        command_read;
  logic [6:0]  address;
  logic        write_strobe;
  logic [15:0] write_data;
  logic [15:0] read_word;
  logic [15:0] shift_out;

  logic        read_enable;
  logic        soft_reset_read;
  logic        soft_reset_core;
  logic [2:0]  irq_enable;
  logic [5:0]  mark_threshold;
  logic [15:0] sector_period;
  logic [3:0]  window;
  logic [3:0]  coast_limit;
  logic [2:0]  clear_mask;
  logic        clear_update;
  logic        clear_synced;
  logic        clear_seen;
  logic        clear_change;
  logic [2:0]  clear_startup;
  logic        read_select_idle;
  logic        core_select_idle;

  logic        snapshot_track;
  logic        snapshot_coasted;
  logic        snapshot_lock;
  logic [3:0]  snapshot_miss_count;
  logic [15:0] snapshot_sectors_read;
  logic [15:0] snapshot_marks_missed;
  logic [31:0] snapshot_last_id;
  logic [15:0] snapshot_dropped;
  logic [2:0]  snapshot_irq_pending;
  logic [15:0] snapshot_sectors_streamed;
  logic [15:0] snapshot_sectors_bad;
  logic [15:0] snapshot_corrected_bytes;
  logic [15:0] snapshot_last_trailer;
  logic [15:0] snapshot_group_cycles_max;
  logic [15:0] snapshot_overruns;

  logic [2:0]  irq_enable_core;

  // Clear the transfer state while spi_csn is high. In test mode rst_n alone resets it, so scan controls it.
  assign transfer_rst_n = rst_n & (test_mode | ~spi_csn);

  // Count the bits of a transfer
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != TRANSFER_BITS) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // Shift in command and write data
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};
    end
  end

  // Hold the command byte
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      command <= '0;
    end else if (bit_count == COMMAND_LAST_BIT) begin
      command <= {shift_in[6:0], spi_mosi};
    end
  end

  assign command_read = command[7];
  assign address = command[6:0];

  // Write on the edge that samples data bit 0
  assign write_strobe = (bit_count == DATA_LAST_BIT) & ~command_read;
  assign write_data = {shift_in, spi_mosi};

  // Write the configuration registers
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b1;
      soft_reset_read <= 1'b0;
      soft_reset_core <= 1'b0;
      irq_enable <= '0;
    end else if (write_strobe && address == ADDRESS_CONTROL) begin
      read_enable <= write_data[0];
      soft_reset_read <= write_data[1];
      soft_reset_core <= write_data[2];
      irq_enable <= write_data[5:3];
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_threshold <= 6'd4;
    end else if (write_strobe && address == ADDRESS_MARK_THRESHOLD) begin
      mark_threshold <= write_data[5:0];
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_period <= 16'd5400;
    end else if (write_strobe && address == ADDRESS_SECTOR_PERIOD) begin
      sector_period <= write_data;
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 4'd4;
      coast_limit <= 4'd2;
    end else if (write_strobe && address == ADDRESS_FLYWHEEL) begin
      window <= write_data[3:0];
      coast_limit <= write_data[7:4];
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_mask <= '0;
    end else if (write_strobe && address == ADDRESS_IRQ_CLEAR) begin
      clear_mask <= write_data[2:0];
    end
  end

  // Toggle the clear bit once per IRQ_CLEAR write
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_update <= 1'b0;
    end else if (write_strobe && address == ADDRESS_IRQ_CLEAR) begin
      clear_update <= ~clear_update;
    end
  end

  // Select the read word. The snapshots belong to other clocks but are frozen long before the turnaround edge.
  always_comb begin
    case (address)
      ADDRESS_CHIP_ID: read_word = CHIP_ID;
      ADDRESS_CONTROL: read_word = {10'd0, irq_enable, soft_reset_core, soft_reset_read, read_enable};
      ADDRESS_MARK_THRESHOLD: read_word = {10'd0, mark_threshold};
      ADDRESS_SECTOR_PERIOD: read_word = sector_period;
      ADDRESS_FLYWHEEL: read_word = {8'd0, coast_limit, window};
      ADDRESS_IRQ_CLEAR: read_word = {13'd0, clear_mask};
      ADDRESS_READ_STATUS: read_word = {8'd0, snapshot_miss_count, 1'b0, snapshot_lock, snapshot_coasted,
                                        snapshot_track};
      ADDRESS_SECTORS_READ: read_word = snapshot_sectors_read;
      ADDRESS_MARKS_MISSED: read_word = snapshot_marks_missed;
      ADDRESS_LAST_TRACK: read_word = snapshot_last_id[31:16];
      ADDRESS_LAST_SECTOR: read_word = snapshot_last_id[15:0];
      ADDRESS_FIFO_DROPPED: read_word = snapshot_dropped;
      ADDRESS_IRQ_PENDING: read_word = {13'd0, snapshot_irq_pending};
      ADDRESS_SECTORS_STREAMED: read_word = snapshot_sectors_streamed;
      ADDRESS_SECTORS_BAD: read_word = snapshot_sectors_bad;
      ADDRESS_CORRECTED_BYTES: read_word = snapshot_corrected_bytes;
      ADDRESS_LAST_TRAILER: read_word = snapshot_last_trailer;
      ADDRESS_GROUP_CYCLES_MAX: read_word = snapshot_group_cycles_max;
      ADDRESS_OVERRUNS: read_word = snapshot_overruns;
      default: read_word = '0;
    endcase
  end

  // Load the read word on the turnaround edge, then shift it out
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift_out <= '0;
    end else if (bit_count == TURNAROUND_BIT && command_read) begin
      shift_out <= read_word;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // Request soft resets, blocked in test mode
  assign rd_reset_request_n = rst_n & ~(soft_reset_read & ~test_mode);
  assign core_reset_request_n = rst_n & ~(soft_reset_core & ~test_mode);

  // Freeze the read status during transfers
  status_snapshot #(
    .WIDTH (READ_STATUS_WIDTH)
  ) u_read_snapshot (
    .clk         (rd_clk),
    .rst_n       (rd_rst_n),
    .spi_csn     (spi_csn),
    .status      ({status_track, status_coasted, status_lock, status_miss_count, count_sectors_read,
                   count_marks_missed, last_id, count_dropped}),
    .snapshot    ({snapshot_track, snapshot_coasted, snapshot_lock, snapshot_miss_count, snapshot_sectors_read,
                   snapshot_marks_missed, snapshot_last_id, snapshot_dropped}),
    .select_idle (read_select_idle)
  );

  // Freeze the core status during transfers
  status_snapshot #(
    .WIDTH (CORE_STATUS_WIDTH)
  ) u_core_snapshot (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .spi_csn     (spi_csn),
    .status      ({irq_pending, sectors_streamed, sectors_bad, corrected_bytes, last_trailer,
                   group_cycles_max, overruns}),
    .snapshot    ({snapshot_irq_pending, snapshot_sectors_streamed, snapshot_sectors_bad, snapshot_corrected_bytes,
                   snapshot_last_trailer, snapshot_group_cycles_max, snapshot_overruns}),
    .select_idle (core_select_idle)
  );

  // Copy the read configuration between transfers
  config_sync #(
    .WIDTH (31)
  ) u_read_config (
    .clk         (rd_clk),
    .rst_n       (rd_rst_n),
    .select_idle (read_select_idle),
    .config_in   ({read_enable, mark_threshold, sector_period, window, coast_limit}),
    .config_out  ({cfg_read_enable, cfg_mark_threshold, cfg_sector_period, cfg_window, cfg_coast_limit})
  );

  // Copy the interrupt enables between transfers
  config_sync #(
    .WIDTH (3)
  ) u_core_config (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .select_idle (core_select_idle),
    .config_in   (irq_enable),
    .config_out  (irq_enable_core)
  );

  // Synchronize the clear toggle
  synchronizer #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (clear_update),
    .data_out (clear_synced)
  );

  assign clear_change = clear_synced ^ clear_seen;

  // Deliver each clear once, with its mask
  // A change seen in the first three cycles after release only reflects clears written before the core reset,
  // so it loads the mask but sends no clear.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
      clear_startup <= '0;
      irq_clear <= 1'b0;
      irq_clear_mask <= '0;
    end else begin
      clear_seen <= clear_synced;
      clear_startup <= {clear_startup[1:0], 1'b1};
      irq_clear <= clear_change & clear_startup[2];
      if (clear_change) begin
        irq_clear_mask <= clear_mask;
      end
    end
  end

  // Drive irq from a register without reset, so that after a reset it falls on a core_clk edge
  always_ff @(posedge core_clk) begin
    irq <= |(irq_pending & irq_enable_core);
  end

endmodule
