// Chip top with pad ring
module scarba_chip (
  input  wire core_clk,
  input  wire rst_n,
  input  wire rd_clk,
  input  wire [5:0] rd_data,
  input  wire rd_lock,
  input  wire rd_defect,
  output wire rd_gate,
  output wire rd_acq,
  output wire rd_sector,
  output wire ob_clk,
  output wire [15:0] ob_data,
  input  wire spi_sck,
  input  wire spi_csn,
  input  wire spi_mosi,
  output wire spi_miso,
  output wire irq,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  logic core_clk_core;
  logic rst_n_core;
  logic rd_clk_core;
  logic [5:0] rd_data_core;
  logic rd_lock_core;
  logic rd_defect_core;
  logic rd_gate_core;
  logic rd_acq_core;
  logic rd_sector_core;
  logic ob_clk_core;
  logic [15:0] ob_data_core;
  logic spi_sck_core;
  logic spi_csn_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic irq_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;

  // West side pads
  sg13g2_IOPadOut16mA u_pad_rd_gate (.pad(rd_gate), .c2p(rd_gate_core));
  sg13g2_IOPadOut16mA u_pad_rd_acq (.pad(rd_acq), .c2p(rd_acq_core));
  sg13g2_IOPadOut16mA u_pad_rd_sector (.pad(rd_sector), .c2p(rd_sector_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  sg13g2_IOPadIn u_pad_rd_data_5 (.pad(rd_data[5]), .p2c(rd_data_core[5]));
  sg13g2_IOPadIn u_pad_rd_data_4 (.pad(rd_data[4]), .p2c(rd_data_core[4]));
  sg13g2_IOPadIn u_pad_rd_data_3 (.pad(rd_data[3]), .p2c(rd_data_core[3]));
  sg13g2_IOPadIn u_pad_rd_clk (.pad(rd_clk), .p2c(rd_clk_core));
  sg13g2_IOPadIn u_pad_rd_data_2 (.pad(rd_data[2]), .p2c(rd_data_core[2]));
  sg13g2_IOPadIn u_pad_rd_data_1 (.pad(rd_data[1]), .p2c(rd_data_core[1]));
  sg13g2_IOPadIn u_pad_rd_data_0 (.pad(rd_data[0]), .p2c(rd_data_core[0]));
  sg13g2_IOPadIn u_pad_rd_lock (.pad(rd_lock), .p2c(rd_lock_core));
  sg13g2_IOPadIn u_pad_rd_defect (.pad(rd_defect), .p2c(rd_defect_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();

  // North side pads
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_csn (.pad(spi_csn), .p2c(spi_csn_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(irq_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut4mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

  // East side pads
  sg13g2_IOPadOut16mA u_pad_ob_data_15 (.pad(ob_data[15]), .c2p(ob_data_core[15]));
  sg13g2_IOPadOut16mA u_pad_ob_data_14 (.pad(ob_data[14]), .c2p(ob_data_core[14]));
  sg13g2_IOPadOut16mA u_pad_ob_data_13 (.pad(ob_data[13]), .c2p(ob_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_ob_data_12 (.pad(ob_data[12]), .c2p(ob_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_ob_data_11 (.pad(ob_data[11]), .c2p(ob_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_ob_data_10 (.pad(ob_data[10]), .c2p(ob_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_ob_data_9 (.pad(ob_data[9]), .c2p(ob_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_ob_data_8 (.pad(ob_data[8]), .c2p(ob_data_core[8]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  sg13g2_IOPadOut16mA u_pad_ob_clk (.pad(ob_clk), .c2p(ob_clk_core));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  sg13g2_IOPadOut16mA u_pad_ob_data_7 (.pad(ob_data[7]), .c2p(ob_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_ob_data_6 (.pad(ob_data[6]), .c2p(ob_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_ob_data_5 (.pad(ob_data[5]), .c2p(ob_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_ob_data_4 (.pad(ob_data[4]), .c2p(ob_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_ob_data_3 (.pad(ob_data[3]), .c2p(ob_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_ob_data_2 (.pad(ob_data[2]), .c2p(ob_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_ob_data_1 (.pad(ob_data[1]), .c2p(ob_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_ob_data_0 (.pad(ob_data[0]), .c2p(ob_data_core[0]));

  // South side pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_3 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_2 ();


  // Decoder core
  scarba_core u_core (
    .core_clk  (core_clk_core),
    .rst_n     (rst_n_core),
    .rd_clk    (rd_clk_core),
    .rd_data   (rd_data_core),
    .rd_lock   (rd_lock_core),
    .rd_defect (rd_defect_core),
    .rd_gate   (rd_gate_core),
    .rd_acq    (rd_acq_core),
    .rd_sector (rd_sector_core),
    .ob_clk    (ob_clk_core),
    .ob_data   (ob_data_core),
    .spi_sck   (spi_sck_core),
    .spi_csn   (spi_csn_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .irq       (irq_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core),
    .scan_out  (scan_out_core)
  );

endmodule
