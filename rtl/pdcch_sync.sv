// Flip-flop chain that brings one level into the domain of clk.
module pdcch_sync #(
  parameter int   STAGES = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage_q;             // stage_q[0] takes the foreign level

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= {STAGES{RESET_VALUE}};
    end else begin
      stage_q <= {stage_q[STAGES-2:0], d};
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
