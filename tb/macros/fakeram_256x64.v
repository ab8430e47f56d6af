// Behavioural model of the fakeram_256x64 SRAM macro for simulation.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [63:0] wd_in;
  input              clk;
  input              ce_in;

  reg [63:0] mem [0:255];
  integer word;

  // An unknown enable, write enable or address may have written anywhere, so
  // the whole array is made unknown. A write replaces the word and leaves the
  // read data unknown, as does a cycle without enable.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      if (ce_in === 1'b1 || we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {64{1'bx}};
        end
        $display("%m: unknown control at %0t, ce_in %b we_in %b addr_in %h, contents lost", $time, ce_in, we_in, addr_in);
      end
      rd_out <= {64{1'bx}};
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
