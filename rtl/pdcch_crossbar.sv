// CCE crossbar: LLR bank capture, REG slot selection and the output register at the east edge.
module pdcch_crossbar
  import pdcch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          llr_rd_en,
  input  logic [2:0][255:0]   llr_rd_data,
  input  logic                issue_valid,
  input  logic [5:0]          issue_slot_load,
  input  logic [5:0][2:0]     issue_slot_select,   // bank * 2 + REG half
  input  logic                issue_beat_done,
  input  logic [3:0]          issue_seq,
  input  logic [15:0]         issue_tag,
  input  logic                issue_last,
  input  logic                issue_final,
  input  logic                cce_ready,
  output logic [CCE_BITS-1:0] cce_data,
  output logic [15:0]         cce_tag,
  output logic                cce_last,
  output logic                cce_valid,
  output logic [3:0]          xbar_next_seq,
  output logic                xbar_miss,
  output logic                xbar_taken,
  output logic                xbar_final_taken
);

  typedef struct packed {
    logic        beat_done;
    logic [3:0]  seq;
    logic [15:0] tag;
    logic        last;
    logic        coreset_last;
  } beat_ctl_t;

  typedef struct packed {
    logic [5:0]      slot_load;
    logic [5:0][2:0] slot_select;
    beat_ctl_t       beat;
  } slot_ctl_t;

  // E1: ADDRESS AT THE MACROS
  logic [2:0] read_e1;
  logic       valid_e1;
  logic       valid_e2;
  logic       valid_e3;
  slot_ctl_t  ctl_e1;
  slot_ctl_t  ctl_e2;
  beat_ctl_t  ctl_e3;
  slot_ctl_t  ctl_e0;
  logic       ctl_e1_gclk;
  logic       ctl_e2_gclk;
  logic       ctl_e3_gclk;

  assign ctl_e0.slot_load = issue_slot_load;
  assign ctl_e0.slot_select = issue_slot_select;
  assign ctl_e0.beat.beat_done = issue_beat_done;
  assign ctl_e0.beat.seq = issue_seq;
  assign ctl_e0.beat.tag = issue_tag;
  assign ctl_e0.beat.last = issue_last;
  assign ctl_e0.beat.coreset_last = issue_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e1 <= '0;
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
    end else begin
      read_e1 <= llr_rd_en;
      valid_e1 <= issue_valid;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
    end
  end

  pdcch_clock_gate u_ctl_e1_gate (
    .clk         (clk),
    .enable      (issue_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (ctl_e1_gclk)
  );

  always_ff @(posedge ctl_e1_gclk) begin
    ctl_e1 <= ctl_e0;
  end

  // E2: BANK REGISTERS
  // Only the two REG fields of a word are kept, bits 253:128 and 125:0.
  logic [2:0][2*REG_LLR_BITS-1:0] bank_data;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic                      bank_gclk;
    logic [2*REG_LLR_BITS-1:0] bank_q;

    pdcch_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (read_e1[b] || !rst_n),
      .test_enable (scan_en),
      .gclk        (bank_gclk)
    );

    always_ff @(posedge bank_gclk) begin
      bank_q <= {llr_rd_data[b][128 +: REG_LLR_BITS], llr_rd_data[b][0 +: REG_LLR_BITS]};
    end

    assign bank_data[b] = bank_q;
  end

  pdcch_clock_gate u_ctl_e2_gate (
    .clk         (clk),
    .enable      (valid_e1 || !rst_n),
    .test_enable (scan_en),
    .gclk        (ctl_e2_gclk)
  );

  always_ff @(posedge ctl_e2_gclk) begin
    ctl_e2 <= ctl_e1;
  end

  // E3: SLOT REGISTERS
  // Each slot takes one of the six REG halves; a beat of several reads fills
  // its slots over those cycles.
  logic [5:0][REG_LLR_BITS-1:0] slot_data;

  for (genvar s = 0; s < 6; s++) begin : g_slot
    logic                    slot_gclk;
    logic [REG_LLR_BITS-1:0] slot_q;
    logic [REG_LLR_BITS-1:0] slot_next;

    always_comb begin
      case (ctl_e2.slot_select[s])
        3'd0: slot_next = bank_data[0][0 +: REG_LLR_BITS];
        3'd1: slot_next = bank_data[0][REG_LLR_BITS +: REG_LLR_BITS];
        3'd2: slot_next = bank_data[1][0 +: REG_LLR_BITS];
        3'd3: slot_next = bank_data[1][REG_LLR_BITS +: REG_LLR_BITS];
        3'd4: slot_next = bank_data[2][0 +: REG_LLR_BITS];
        default: slot_next = bank_data[2][REG_LLR_BITS +: REG_LLR_BITS];
      endcase
    end

    pdcch_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((valid_e2 && ctl_e2.slot_load[s]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_q <= slot_next;
    end

    assign slot_data[s] = slot_q;
  end

  pdcch_clock_gate u_ctl_e3_gate (
    .clk         (clk),
    .enable      (valid_e2 || !rst_n),
    .test_enable (scan_en),
    .gclk        (ctl_e3_gclk)
  );

  always_ff @(posedge ctl_e3_gclk) begin
    ctl_e3 <= ctl_e2.beat;
  end

  // E4: OUTPUT REGISTER
  // A complete beat is taken only if it is the one expected next and the
  // register is free or being emptied. Any other beat is dropped, and a drop
  // of the expected beat is reported so that the candidate unit replays it.
  logic       expected;
  logic       out_load;
  logic       out_valid;
  logic       out_final;
  logic       out_gclk;
  logic [3:0] next_seq;

  assign expected = valid_e3 && ctl_e3.beat_done && (ctl_e3.seq == next_seq);
  assign out_load = expected && (!out_valid || cce_ready);

  pdcch_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    cce_data <= slot_data;
    cce_tag <= ctl_e3.tag;
    cce_last <= ctl_e3.last;
    out_final <= ctl_e3.coreset_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      next_seq <= '0;
      xbar_miss <= 1'b0;
      xbar_taken <= 1'b0;
      xbar_final_taken <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !cce_ready);
      next_seq <= next_seq + 4'(out_load);
      xbar_miss <= expected && out_valid && !cce_ready;
      xbar_taken <= out_valid && cce_ready;
      xbar_final_taken <= out_valid && cce_ready && out_final;
    end
  end

  assign cce_valid = out_valid;
  assign xbar_next_seq = next_seq;

`ifndef SYNTHESIS
  // READ PATH BOUND
  // A beat reaches the port four cycles after the issue of its last read, and
  // never more than five. A random start state can leave rst_n high, so the
  // check waits for the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  property read_path_bound;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      out_load |-> ($past(issue_valid && issue_beat_done, 3) && ($past(issue_seq, 3) == ctl_e3.seq))
                   || ($past(issue_valid && issue_beat_done, 4) && ($past(issue_seq, 4) == ctl_e3.seq));
  endproperty

  assert property (read_path_bound);
`endif

endmodule
