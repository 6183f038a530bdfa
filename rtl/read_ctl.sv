// Read gate and acquisition control
module read_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_now,
  input  logic       start_now_coasted,
  input  logic       start_now_late,
  input  logic       stop_gate,
  input  logic       input_lock,
  input  logic [3:0] cfg_window,
  output logic       rd_gate,
  output logic       rd_acq,
  output logic       rd_sector
);

  // Sector cycles counted from the cycle after the mark's last bit
  localparam logic [12:0] VFO1_LAST = 13'd19;
  localparam logic [12:0] VFO2_FIRST = 13'd67;
  localparam logic [12:0] VFO2_LAST = 13'd83;
  localparam logic [12:0] GATE_LAST = 13'd5367;

  logic        active;
  logic [12:0] sector_cycle;
  logic        vfo2_late;
  logic        lock_delayed;
  logic        gate_next;
  logic        vfo_next;
  logic        acq_next;
  logic [12:0] start_cycle;

  // Start a coasted sector as far in as its window has run
  assign start_cycle = start_now_coasted ? {9'd0, cfg_window} : 13'd0;

  // Compute the pad values from reset state only
  assign gate_next = start_now || (active && !stop_gate);
  assign vfo_next = start_now || (active && (sector_cycle <= VFO1_LAST || (sector_cycle >= VFO2_FIRST + {12'd0, vfo2_late} && sector_cycle <= VFO2_LAST)));
  assign acq_next = gate_next && (vfo_next || !lock_delayed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sector_cycle <= '0;
      vfo2_late <= 1'b0;
      lock_delayed <= 1'b0;
    end else begin
      lock_delayed <= input_lock;
      if (start_now) begin
        active <= 1'b1;
        sector_cycle <= start_cycle + 13'd1;
        vfo2_late <= start_now_late;
      end else if (active) begin
        sector_cycle <= sector_cycle + 13'd1;
        if (stop_gate || sector_cycle == GATE_LAST) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Drive the pads from flip-flops without reset
  always_ff @(posedge clk) begin
    rd_gate <= gate_next;
    rd_acq <= acq_next;
    rd_sector <= start_now;
  end

endmodule
