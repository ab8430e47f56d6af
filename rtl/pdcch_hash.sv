// Search-space hashing and the per-CORESET divisions of the candidate unit.
module pdcch_hash
  import pdcch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic            clear,              // abort a job or free its result
  input  logic [3:0]      hash_number,        // configured CORESET number
  input  logic [7:0]      slot,
  input  logic [15:0]     rnti,
  input  logic            hash_needed,        // some active set is UE specific
  input  logic [6:0]      n_rb,
  input  logic [1:0]      n_sym,
  input  logic [1:0]      size_code,          // 0: L = 2, 1: L = 3, 2: L = 6
  input  logic [1:0]      rows_code,
  input  logic [8:0]      shift_index,
  output logic            idle,
  output logic            result_valid,
  output logic [5:0]      n_cce,
  output logic [6:0]      n_bundles,
  output logic [5:0]      columns,
  output logic [5:0]      shift_mod,
  output logic [4:0][4:0] y_mod
);

  typedef enum logic [2:0] {
    IDLE,
    DERIVE,
    HASH,
    DIVIDE,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  phase;
  logic [3:0]  step;
  logic [4:0]  bits_left;

  logic [1:0]  job_class;                 // CORESET number mod 3
  logic [8:0]  job_exponent;              // slot + 1
  logic        job_hash;
  logic [6:0]  job_n_rb;
  logic [1:0]  job_n_sym;
  logic [1:0]  job_size;
  logic [1:0]  job_rows;

  logic [16:0] y;
  logic [16:0] shift_dividend;
  logic [24:0] product_low;
  logic [23:0] product_high;
  logic [32:0] product;
  logic [4:0][5:0] level_rem;
  logic [5:0]  shift_rem;

  logic [7:0]  reg_total;
  logic        derive_load;
  logic        hash_load;
  logic        divide_load;
  logic        job_gclk;
  logic        derive_gclk;
  logic        multiply_gclk;
  logic        divide_gclk;

  // CONTROL
  assign idle = (state == IDLE);
  assign result_valid = (state == DONE);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      phase <= '0;
      step <= '0;
      bits_left <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DERIVE;
            phase <= '0;
          end
        end
        DERIVE: begin
          phase <= phase + 2'd1;
          if (phase == 2'd2) begin
            phase <= '0;
            step <= '0;
            bits_left <= 5'd16;
            state <= job_hash ? HASH : DIVIDE;
          end
        end
        HASH: begin
          phase <= phase + 2'd1;
          if (phase == 2'd2) begin
            phase <= '0;
            step <= step + 4'd1;
            if (step == 4'd8) begin
              state <= DIVIDE;
            end
          end
        end
        DIVIDE: begin
          bits_left <= bits_left - 5'd1;
          if (bits_left == 5'd0) begin
            state <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // JOB INPUTS
  pdcch_clock_gate u_job_gate (
    .clk         (clk),
    .enable      ((idle && start) || !rst_n),
    .test_enable (scan_en),
    .gclk        (job_gclk)
  );

  always_ff @(posedge job_gclk) begin
    job_class <= 2'(hash_number % 4'd3);
    job_exponent <= 9'(slot) + 9'd1;
    job_hash <= hash_needed;
    job_n_rb <= n_rb;
    job_n_sym <= n_sym;
    job_size <= size_code;
    job_rows <= rows_code;
  end

  // CCE, BUNDLE AND COLUMN COUNTS
  // Divisions use x * 171 >> 10 for x / 6 and x * 43 >> 7 for x / 3, exact
  // for the ranges here.
  assign reg_total = 8'(job_n_rb * job_n_sym);
  assign derive_load = (state == DERIVE);

  pdcch_clock_gate u_derive_gate (
    .clk         (clk),
    .enable      (derive_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (derive_gclk)
  );

  always_ff @(posedge derive_gclk) begin
    case (phase)
      2'd0: begin
        n_cce <= 6'((18'(reg_total) * 18'd171) >> 10);
      end
      2'd1: begin
        case (job_size)
          2'd0: n_bundles <= 7'(n_cce) + 7'({n_cce, 1'b0});
          2'd1: n_bundles <= 7'({n_cce, 1'b0});
          default: n_bundles <= 7'(n_cce);
        endcase
      end
      default: begin
        case (job_rows)
          2'd0: columns <= 6'(n_bundles >> 1);
          2'd1: columns <= 6'((13'(n_bundles) * 13'd43) >> 7);
          default: columns <= 6'((13'(n_bundles >> 1) * 13'd43) >> 7);
        endcase
      end
    endcase
  end

  // HASH STEP MULTIPLIER
  // Y = A^(slot+1) * RNTI mod 65537, by square and multiply with the squares
  // A^(2^k) mod 65537 as constants: nine steps of three cycles each (a two-stage
  // 16 x 17 multiply, then the reduction), the factor 1 where bit k is clear.
  function automatic logic [15:0] power_factor(input logic [1:0] class_id, input logic [3:0] k);
    case (class_id)
      2'd1: begin
        case (k)
          4'd0: return 16'd39829;
          4'd1: return 16'd26156;
          4'd2: return 16'd61130;
          4'd3: return 16'd22697;
          4'd4: return 16'd32989;
          4'd5: return 16'd32236;
          4'd6: return 16'd5024;
          4'd7: return 16'd8831;
          default: return 16'd63068;
        endcase
      end
      2'd2: begin
        case (k)
          4'd0: return 16'd39839;
          4'd1: return 16'd36392;
          4'd2: return 16'd5968;
          4'd3: return 16'd30433;
          4'd4: return 16'd64142;
          4'd5: return 16'd45452;
          4'd6: return 16'd26990;
          4'd7: return 16'd16345;
          default: return 16'd30213;
        endcase
      end
      default: begin
        case (k)
          4'd0: return 16'd39827;
          4'd1: return 16'd63455;
          4'd2: return 16'd9282;
          4'd3: return 16'd39906;
          4'd4: return 16'd5273;
          4'd5: return 16'd16841;
          4'd6: return 16'd40682;
          4'd7: return 16'd19263;
          default: return 16'd58212;
        endcase
      end
    endcase
  endfunction

  // The factor of the next step is registered in the last cycle of the step
  // before it, so that the table lookup stays out of the multiplier stage.
  logic [15:0] factor;
  logic [15:0] factor_next;
  logic [3:0]  factor_step;
  logic        factor_gclk;

  assign factor_step = (state == HASH) ? step + 4'd1 : 4'd0;

  always_comb begin
    factor_next = 16'd1;
    for (int k = 0; k < 9; k++) begin
      if ((factor_step == 4'(k)) && job_exponent[k]) begin
        factor_next = power_factor(job_class, 4'(k));
      end
    end
  end

  pdcch_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      ((((state == DERIVE) || (state == HASH)) && (phase == 2'd2)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (factor_gclk)
  );

  always_ff @(posedge factor_gclk) begin
    factor <= factor_next;
  end

  function automatic logic [16:0] reduce_65537(input logic [32:0] x);
    logic [17:0] difference;
    difference = {2'b00, x[15:0]} - {1'b0, x[32:16]};
    if (difference[17]) begin
      return 17'(difference + 18'd65537);
    end
    return difference[16:0];
  endfunction

  assign hash_load = (state == HASH);

  pdcch_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (hash_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    product_low <= 25'(factor) * 25'(y[8:0]);
    product_high <= 24'(factor) * 24'(y[16:9]);
    product <= 33'(product_low) + {product_high, 9'b0};
  end

  // Y AND THE REMAINDERS
  // Restoring division, one dividend bit a cycle, against N_CCE / AL for the five
  // levels and against N_B for the shift index.
  function automatic logic [5:0] remainder_step(input logic [5:0] rem, input logic bit_in,
                                                input logic [6:0] divisor);
    logic [6:0] trial;
    trial = {rem, bit_in};
    if (trial >= divisor) begin
      return 6'(trial - divisor);
    end
    return trial[5:0];
  endfunction

  assign divide_load = (idle && start) || (state == DIVIDE) || (hash_load && phase == 2'd2);

  pdcch_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (divide_gclk)
  );

  always_ff @(posedge divide_gclk) begin
    if (state == IDLE) begin
      y <= {1'b0, rnti};
      shift_dividend <= {8'b0, shift_index};
      level_rem <= '0;
      shift_rem <= '0;
    end else if (state == HASH) begin
      y <= reduce_65537(product);
    end else begin
      y <= {y[15:0], 1'b0};
      shift_dividend <= {shift_dividend[15:0], 1'b0};
      for (int level = 0; level < 5; level++) begin
        level_rem[level] <= remainder_step(level_rem[level], y[16], {1'b0, n_cce >> level});
      end
      shift_rem <= remainder_step(shift_rem, shift_dividend[16], n_bundles);
    end
  end

  // RESULTS
  assign shift_mod = shift_rem;

  always_comb begin
    for (int level = 0; level < 5; level++) begin
      y_mod[level] = level_rem[level][4:0];
    end
  end

endmodule
