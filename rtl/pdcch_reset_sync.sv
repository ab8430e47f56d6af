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

  // Scan and ATPG take the reset straight from the pin. Written as an AND-OR
  // rather than a multiplexer, because a mapped multiplexer kept a term that
  // let the pin reach the logic with test_mode low; the stages are cleared
  // whenever the pin is low, so both forms give the same output.
  assign rst_n_out = stage_q[1] | (test_mode & rst_n_in);

endmodule
