module pdcch_sram_read_check #(
  parameter string WRAPPER = ""
) (
  input logic clk,
  input logic ce,
  input logic we
);

  // READ EDGE
  // The enables are taken as the clock gate's latch holds them before the edge. The flag changes
  // with the nonblocking updates of the edge, after every register behind a gated clock has
  // sampled, so each register sees the flag of the edge before.
  logic read_taken = 1'b0;

  always @(posedge clk) begin
    read_taken <= $sampled(ce) === 1'b1 && $sampled(we) === 1'b0;
  end

  // UNKNOWN OUTSIDE THE CYCLE AFTER A READ
  // The gated macro holds its last word between accesses, so the read data is forced unknown in
  // every cycle that does not follow a read, and passes the macro's output unchanged otherwise.
  if (WRAPPER == "pdcch_sram_256x128") begin : g_256x128
    initial force pdcch_sram_256x128.rdata = read_taken ? pdcch_sram_256x128.u_macro.rd_out : 'x;
  end else if (WRAPPER == "pdcch_sram_256x64") begin : g_256x64
    initial force pdcch_sram_256x64.rdata = read_taken ? pdcch_sram_256x64.u_macro.rd_out : 'x;
  end else if (WRAPPER == "pdcch_sram_64x256") begin : g_64x256
    initial force pdcch_sram_64x256.rdata = read_taken ? pdcch_sram_64x256.u_macro.rd_out : 'x;
  end else begin : g_unknown
    $error("pdcch_sram_read_check bound into unknown wrapper %s", WRAPPER);
  end

endmodule

// The bench compares beats with operators that let unknown bits through, so every beat on the CCE
// link is also checked for them here.
module pdcch_cce_known_check (
  input logic         clk,
  input logic         rst_n,
  input logic         cce_valid,
  input logic [755:0] cce_data,
  input logic [15:0]  cce_tag,
  input logic         cce_last
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!$isunknown(cce_valid))
        else $error("cce_valid unknown after the core reset");
      if (cce_valid === 1'b1) begin
        assert (!$isunknown({cce_data, cce_tag, cce_last}))
          else $error("unknown bits in a CCE beat, tag %h, data %0d bits unknown", cce_tag,
                      $countbits(cce_data, 1'bx, 1'bz));
      end
    end
  end

endmodule

// The binds name the RTL's wrappers and its synchronized reset, so the file runs with RTL only.
bind pdcch_sram_256x128 pdcch_sram_read_check #(.WRAPPER("pdcch_sram_256x128")) u_read_check (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);

bind pdcch_sram_256x64 pdcch_sram_read_check #(.WRAPPER("pdcch_sram_256x64")) u_read_check (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);

bind pdcch_sram_64x256 pdcch_sram_read_check #(.WRAPPER("pdcch_sram_64x256")) u_read_check (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);

bind pdcch pdcch_cce_known_check u_cce_known_check (
  .clk       (core_clk),
  .rst_n     (core_rst_sync_n),
  .cce_valid (cce_valid),
  .cce_data  (cce_data),
  .cce_tag   (cce_tag),
  .cce_last  (cce_last)
);
