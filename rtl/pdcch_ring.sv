// Register ring node: forwards every byte one ring_clk cycle later and executes the frames addressed to it.
module pdcch_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic [7:0] reg_addr,
  output logic       reg_write,
  output logic       reg_read,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata,
  input  logic       reg_error
);

  logic       idle_seen_q;                // ring_in_valid seen low, frames may be taken
  logic [2:0] position_q;                 // byte index within the frame, stops at 4
  logic       target_q;
  logic       write_q;
  logic [7:0] addr_q;
  logic       error_q;
  logic [7:0] out_data_q;
  logic       out_valid_q;

  logic       active;
  logic       byte0_taken;
  logic       byte0_here;
  logic [7:0] out_data;

  // FRAME POSITION
  // A frame already running when the reset ends is neither executed nor
  // forwarded. idle_seen_q follows ring_in_valid during the reset, so that a
  // frame starting in the first cycle after it is taken.
  assign active = ring_in_valid && idle_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen_q <= !ring_in_valid;
      position_q <= 3'd0;
    end else begin
      if (!ring_in_valid) begin
        idle_seen_q <= 1'b1;
        position_q <= 3'd0;
      end else if (position_q != 3'd4) begin
        position_q <= position_q + 3'd1;
      end
    end
  end

  // HEADER DECODE
  assign byte0_taken = ring_in_data[6];
  assign byte0_here = !byte0_taken && (ring_in_data[4:0] == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 8'd0;
      error_q <= 1'b0;
    end else if (active) begin
      case (position_q)
        3'd0: begin
          target_q <= byte0_here;
          write_q <= ring_in_data[7];
        end
        3'd1: begin
          if (target_q) begin
            addr_q <= ring_in_data;
          end
        end
        3'd2: begin
          if (target_q) begin
            error_q <= reg_error;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // REGISTER ACCESS
  assign reg_addr = addr_q;
  assign reg_wdata = ring_in_data;
  assign reg_write = active && target_q && write_q && (position_q == 3'd2);
  assign reg_read = active && target_q && !write_q && (position_q == 3'd2);

  // FORWARDED BYTE
  always_comb begin
    out_data = ring_in_data;
    case (position_q)
      3'd0: begin
        if (byte0_here) begin
          out_data[6] = 1'b1;
        end else if (!byte0_taken) begin
          out_data[4:0] = ring_in_data[4:0] - 5'd1;
        end
      end
      3'd2: begin
        if (target_q && !write_q) begin
          out_data = reg_rdata;
        end
      end
      3'd3: begin
        if (target_q) begin
          out_data[0] = 1'b1;
          out_data[1] = ring_in_data[1] | error_q;
        end
      end
      default: begin
      end
    endcase
  end

  // The data register has no reset: a reset asserted between edges then
  // leaves either a whole byte or no valid one for the next node.
  always_ff @(posedge clk) begin
    out_data_q <= out_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= active;
    end
  end

  // The ring port is registered only, so the reset pin reaches no port without a clock.
  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q;

endmodule
