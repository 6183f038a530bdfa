// Configuration copy loader
module config_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             update_toggle,
  input  logic [WIDTH-1:0] config_in,
  output logic [WIDTH-1:0] config_out,
  output logic             changed
);

  logic       update_sync;
  logic       update_seen;
  logic [2:0] startup;
  logic       update_change;
  logic       first_load;

  // Synchronize the update toggle
  synchronizer #(
    .WIDTH (1)
  ) u_update_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (update_toggle),
    .data_out (update_sync)
  );

  // Remember the last toggle value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
    end else begin
      update_seen <= update_sync;
    end
  end

  assign update_change = update_sync ^ update_seen;

  // Count the edges after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '0;
    end else begin
      startup <= {startup[1:0], 1'b1};
    end
  end

  // Load once after every release as well, because writes made during reset can cancel out in the toggle.
  // This load waits for a synchronized sample taken after release, so a write at that moment is loaded again.
  assign first_load = startup[1] & ~startup[2];

  // Load the copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_out <= '0;
    end else if (first_load || update_change) begin
      config_out <= config_in;
    end
  end

  // Flag a change after the first load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= update_change & startup[2];
    end
  end

endmodule
