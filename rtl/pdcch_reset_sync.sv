// Reset synchronizer: asserts with the pin, releases two clock edges after it.
module pdcch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  // The only asynchronous reset of the block
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan and ATPG take the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage_q[1];

endmodule
