// Channel estimator: LS values, REG sums and noise energy during ingest, then the finalize pass.
module pdcch_estimator
  import pdcch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic        frame_good,
  input  logic [7:0]  frame_regs_used,
  input  logic [6:0]  frame_bundles,
  input  logic [2:0]  frame_bundle_size,
  input  logic [5:0]  frame_cces,
  input  logic        frame_all_contiguous,
  input  logic [1:0]  frame_symbols,
  input  logic [9:0]  frame_run_ends,

  input  logic        pilot_valid,
  input  logic [1:0]  pilot_index,
  input  logic [63:0] pilot_data,
  input  logic [1:0]  pilot_sign,
  input  logic [7:0]  pilot_reg,
  input  logic [5:0]  pilot_bundle,
  input  logic        pilot_fresh,

  output logic        est_done,
  output logic        est_ce,
  output logic        est_we,
  output logic [7:0]  est_addr,
  output logic [63:0] est_wdata,
  input  logic [63:0] estmem_rdata
);

  localparam logic [7:0] NOISE_BASE = 8'd192;

  // R_n of all-contiguous groups of n = 6k REGs
  typedef logic [63:0][15:0] reciprocal_table_t;

  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t table_value;

    table_value[0] = '0;
    for (int k = 1; k < 64; k++) begin
      table_value[k] = 16'(65536 / (6 * k));
    end
    return table_value;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = reciprocal_table();

  // scaled LS value
  function automatic logic signed [17:0] pilot_product(input logic signed [15:0] first,
                                                       input logic signed [15:0] second,
                                                       input logic negate_first,
                                                       input logic negate_second);
    logic signed [17:0] a;
    logic signed [17:0] b;

    a = negate_first ? -18'(first) : 18'(first);
    b = negate_second ? -18'(second) : 18'(second);
    return a + b;
  endfunction

  // LEAST SQUARES
  logic               z_clk;
  logic               z_valid;
  logic [1:0]         z_index;
  logic [7:0]         z_reg;
  logic [5:0]         z_bundle;
  logic               z_fresh;
  logic signed [17:0] z [4];

  pdcch_clock_gate u_z_gate (
    .clk         (clk),
    .enable      (pilot_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (z_clk)
  );

  always_ff @(posedge z_clk) begin
    for (int a = 0; a < 2; a++) begin
      z[2 * a] <= pilot_product(pilot_data[32 * a +: 16], pilot_data[32 * a + 16 +: 16],
                                pilot_sign[0], pilot_sign[1]);
      z[2 * a + 1] <= pilot_product(pilot_data[32 * a + 16 +: 16], pilot_data[32 * a +: 16],
                                    pilot_sign[0], !pilot_sign[1]);
    end
    z_index <= pilot_index;
    z_reg <= pilot_reg;
    z_bundle <= pilot_bundle;
    z_fresh <= pilot_fresh;
  end

  // PILOT DIFFERENCES
  logic               diff_clk;
  logic               diff_load;
  logic               square_first;
  logic signed [17:0] previous [4];
  logic signed [12:0] q [4];

  assign diff_load = z_valid && (z_index != 2'd0);

  pdcch_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (z_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    for (int c = 0; c < 4; c++) begin
      previous[c] <= z[c];
    end
  end

  // The second antenna's differences move down once the first antenna is squared.
  logic q_clk;

  pdcch_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (diff_load | square_first | !rst_n),
    .test_enable (scan_en),
    .gclk        (q_clk)
  );

  always_ff @(posedge q_clk) begin
    if (diff_load) begin
      for (int c = 0; c < 4; c++) begin
        q[c] <= 13'((19'(z[c]) - 19'(previous[c]) + 19'sd32) >>> 6);
      end
    end else begin
      q[0] <= q[2];
      q[1] <= q[3];
    end
  end

  // NOISE ENERGY
  // Two squarers take antenna 0 and then antenna 1; pilots are at least two cycles apart.
  logic               square_clk;
  logic               square_second;
  logic               square_restart;
  logic               energy_first;
  logic               energy_second;
  logic               energy_restart;
  logic [22:0]        square [2];
  logic [25:0]        energy;
  logic               energy_clk;

  pdcch_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_first | square_second | !rst_n),
    .test_enable (scan_en),
    .gclk        (square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int s = 0; s < 2; s++) begin
      square[s] <= 23'(26'(q[s] * q[s]));
    end
  end

  pdcch_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_first | energy_second | !rst_n),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy <= (energy_restart ? 26'd0 : energy) + 26'(square[0]) + 26'(square[1]);
  end

  // REG OPERATIONS
  // Sum write two cycles after the REG's last pilot, noise read one cycle later, noise write
  // three cycles after that. REGs come at least six cycles apart, so the slots never meet.
  logic       chain_clk;
  logic [3:0] chain;
  logic [5:0] chain_bundle;
  logic       chain_fresh;
  logic       chain_noise;
  logic       sum_write;
  logic       noise_read;
  logic       noise_write;

  assign sum_write = z_valid && (z_index == 2'd2);
  assign noise_read = chain[0] && chain_noise;
  assign noise_write = chain[3] && chain_noise;

  pdcch_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (sum_write | !rst_n),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_bundle <= z_bundle;
    chain_fresh <= z_fresh;
    chain_noise <= z_reg < frame_regs_used;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      square_first <= 1'b0;
      square_second <= 1'b0;
      square_restart <= 1'b0;
      energy_first <= 1'b0;
      energy_second <= 1'b0;
      energy_restart <= 1'b0;
      chain <= '0;
    end else begin
      z_valid <= pilot_valid;
      square_first <= diff_load;
      square_second <= square_first;
      if (diff_load) begin
        square_restart <= z_index == 2'd1;
      end
      energy_first <= square_first;
      energy_second <= energy_first;
      energy_restart <= square_restart && square_first;
      chain <= {chain[2:0], sum_write};
    end
  end

  // PASS SCHEDULE
  // A bundle period has L main slots, a noise read, L main slots and a scale write, padded to
  // eight slots for L = 2 because the divider needs eight cycles. Per bundle, the first slots
  // read its sums and the second write the estimates of the bundle before. With all contiguous
  // RBs the main slots read every sum of a run of RB groups, then write its estimates, run by run.
  logic       fin_pending;
  logic       fin_active;
  logic       fin_begin;
  logic       fin_clk;
  logic [6:0] period;
  logic [3:0] slot;
  logic [3:0] period_end;
  logic [2:0] size;
  logic       contiguous;
  logic [7:0] used;
  logic [6:0] bundles;
  logic [7:0] group_len;
  logic [7:0] read_addr;
  logic [7:0] write_addr;
  logic [7:0] read_pos;
  logic [7:0] write_pos;
  logic [6:0] noise_count;
  logic [6:0] scale_count;
  logic [15:0] reciprocal;
  logic [1:0] symbols;
  logic [4:0] group_last;
  logic [4:0] group_reads;
  logic [9:0] run_ends;
  logic [5:0] run_cces;
  logic       run_hold;

  logic first_half;
  logic second_half;
  logic noise_slot;
  logic scale_slot;
  logic reads_left;
  logic writes_left;
  logic fin_read_sum;
  logic fin_write_est;
  logic fin_read_noise;
  logic fin_write_scale;
  logic fin_finished;
  logic est_reload;
  logic h_valid;
  logic scale_valid;
  logic group_end;
  logic run_end;
  logic run_written;

  assign fin_begin = fin_pending && !fin_active && !pilot_valid && !z_valid && (chain == 4'd0);

  assign first_half = slot < 4'(size);
  assign noise_slot = slot == 4'(size);
  assign second_half = (slot > 4'(size)) && (slot <= 4'({size, 1'b0}));
  assign scale_slot = slot == period_end;
  assign reads_left = read_addr != used;
  assign writes_left = write_addr != used;

  // RUN BOUNDARIES
  // Reads stop at the end of a run until its estimates are written. A CORESET without a group
  // map has no run ends and is one run up to the used REGs.
  assign group_end = group_reads == group_last;
  assign run_end = contiguous && group_end && run_ends[0];
  assign run_written = run_hold && (write_addr + 8'd1 == read_addr);

  // slot decode
  always_comb begin
    if (contiguous) begin
      fin_read_sum = (first_half || second_half) && reads_left && !run_hold;
      fin_write_est = (first_half || second_half) && (!reads_left || run_hold) && writes_left && h_valid;
    end else begin
      fin_read_sum = first_half && reads_left;
      fin_write_est = second_half && (period != 7'd0) && writes_left;
    end
    fin_read_noise = noise_slot && (noise_count != bundles);
    fin_write_scale = scale_slot && (scale_count != bundles) && (scale_count < period);
    fin_finished = !reads_left && !writes_left && (noise_count == bundles) && (scale_count == bundles);
  end

  // A bundle's writes all carry one estimate, taken from the multiplier at the first of them.
  assign est_reload = contiguous || (write_pos == 8'd0);

  pdcch_clock_gate u_fin_gate (
    .clk         (clk),
    .enable      (fin_active | fin_begin | !rst_n),
    .test_enable (scan_en),
    .gclk        (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    if (fin_begin) begin
      period <= '0;
      slot <= '0;
      size <= frame_bundle_size;
      period_end <= (frame_bundle_size == 3'd2) ? 4'd7 : 4'({frame_bundle_size, 1'b1});
      contiguous <= frame_all_contiguous;
      used <= frame_regs_used;
      bundles <= frame_bundles;
      group_len <= frame_all_contiguous ? frame_regs_used : 8'(frame_bundle_size);
      read_addr <= '0;
      write_addr <= '0;
      read_pos <= '0;
      write_pos <= '0;
      noise_count <= '0;
      scale_count <= '0;
      symbols <= frame_symbols;
      group_last <= 5'({frame_symbols, 2'b00}) + 5'({frame_symbols, 1'b0}) - 5'd1;
      group_reads <= '0;
      run_ends <= frame_run_ends;
      run_cces <= 6'(frame_symbols);
      run_hold <= 1'b0;
      if (frame_all_contiguous) begin
        reciprocal <= RECIPROCAL[frame_cces];
      end else if (frame_bundle_size == 3'd2) begin
        reciprocal <= 16'd32768;
      end else if (frame_bundle_size == 3'd3) begin
        reciprocal <= 16'd21845;
      end else begin
        reciprocal <= RECIPROCAL[1];
      end
    end else begin
      if (slot == period_end) begin
        slot <= '0;
        period <= period + 7'd1;
      end else begin
        slot <= slot + 4'd1;
      end
      if (fin_read_sum) begin
        read_addr <= read_addr + 8'd1;
        read_pos <= (read_pos == group_len - 8'd1 || run_end) ? 8'd0 : read_pos + 8'd1;
        group_reads <= group_end ? 5'd0 : group_reads + 5'd1;
      end
      if (fin_read_sum && group_end) begin
        run_ends <= run_ends >> 1;
        run_cces <= run_end ? 6'(symbols) : run_cces + 6'(symbols);
      end
      if (fin_read_sum && run_end) begin
        // R_n of the run just read
        run_hold <= 1'b1;
        reciprocal <= RECIPROCAL[run_cces];
      end
      if (fin_write_est) begin
        write_addr <= write_addr + 8'd1;
        write_pos <= (write_pos == group_len - 8'd1) ? 8'd0 : write_pos + 8'd1;
      end
      if (fin_write_est && run_written) begin
        run_hold <= 1'b0;
      end
      if (fin_read_noise) begin
        noise_count <= noise_count + 7'd1;
      end
      if (fin_write_scale) begin
        scale_count <= scale_count + 7'd1;
      end
    end
  end

  // READ PIPELINE
  logic        read_pending;
  logic        read_clk;
  logic [63:0] read_data;
  logic [2:0]  tag_sum;
  logic [2:0]  tag_first;
  logic [2:0]  tag_last;
  logic [2:0]  tag_noise;
  logic        sum_arrives;
  logic        noise_arrives;

  assign sum_arrives = tag_sum[2];
  assign noise_arrives = tag_noise[2];

  pdcch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= estmem_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      tag_sum <= '0;
      tag_noise <= '0;
      tag_first <= '0;
      tag_last <= '0;
    end else begin
      read_pending <= est_ce && !est_we;
      tag_sum <= {tag_sum[1:0], fin_active && fin_read_sum};
      tag_noise <= {tag_noise[1:0], fin_active && fin_read_noise};
      tag_first <= {tag_first[1:0], read_pos == 8'd0};
      tag_last <= {tag_last[1:0], read_pos == group_len - 8'd1 || run_end};
    end
  end

  // SUM ACCUMULATOR
  // Shared by the pilot sums of a REG during ingest and the group sums of the finalize pass.
  logic               acc_clk;
  logic               acc_load;
  logic               acc_restart;
  logic signed [23:0] acc [4];
  logic signed [23:0] acc_addend [4];

  assign acc_load = (z_valid && (z_index != 2'd2)) || sum_arrives;
  assign acc_restart = sum_arrives ? tag_first[2] : (z_index == 2'd0);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (sum_arrives) begin
        acc_addend[c] = 24'(signed'(read_data[16 * c +: 16]));
      end else begin
        acc_addend[c] = 24'(z[c]);
      end
    end
  end

  pdcch_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int c = 0; c < 4; c++) begin
      acc[c] <= (acc_restart ? 24'sd0 : acc[c]) + acc_addend[c];
    end
  end

  // AVERAGE MULTIPLIER
  // one component per cycle
  logic               mult_active;
  logic [1:0]         mult_comp;
  logic               operand_clk;
  logic               operand_valid;
  logic [1:0]         operand_comp;
  logic signed [23:0] operand;
  logic               product_valid;
  logic [1:0]         product_comp;
  logic               product_clk;
  logic signed [31:0] product_low;
  logic signed [31:0] product_high;
  logic               h_clk;
  logic [15:0]        h [4];
  logic               h_complete;

  assign h_complete = product_valid && (product_comp == 2'd3);

  pdcch_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (mult_active | !rst_n),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= acc[mult_comp];
    operand_comp <= mult_comp;
  end

  pdcch_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= 32'(operand * signed'({1'b0, reciprocal[7:0]}));
    product_high <= 32'(operand * signed'({1'b0, reciprocal[15:8]}));
    product_comp <= operand_comp;
  end

  pdcch_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (product_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h[product_comp] <= 16'((32'(product_high <<< 8) + 32'(product_low) + 32'h0000_8000) >> 16);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_active <= 1'b0;
      mult_comp <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= mult_active;
      product_valid <= operand_valid;
      if (sum_arrives && tag_last[2]) begin
        mult_active <= 1'b1;
        mult_comp <= '0;
      end else if (mult_active) begin
        mult_comp <= mult_comp + 2'd1;
        if (mult_comp == 2'd3) begin
          mult_active <= 1'b0;
        end
      end
    end
  end

  // NOISE SCALE DIVIDER
  // Radix 4, eight cycles a bundle. The quotient is below 2^16 unless e_b <= 63 L, which is
  // caught at the load, so the remainder starts at L 2^22 / 2^16 = 64 L, below the divisor.
  logic        div_clk;
  logic        div_busy;
  logic [2:0]  div_count;
  logic        div_last;
  logic        div_saturate;
  logic [27:0] div_d;
  logic [29:0] div_d3;
  logic [27:0] div_rem;
  logic [13:0] div_quot;
  logic [27:0] noise_energy;
  logic [29:0] rem_times4;
  logic [30:0] trial1;
  logic [30:0] trial2;
  logic [30:0] trial3;
  logic [1:0]  digit;
  logic [27:0] rem_next;
  logic        scale_clk;
  logic [15:0] scale;

  assign noise_energy = read_data[27:0];
  assign div_last = div_busy && (div_count == 3'd7);
  assign rem_times4 = {div_rem, 2'b00};
  assign trial1 = {1'b0, rem_times4} - {3'b000, div_d};
  assign trial2 = {1'b0, rem_times4} - {2'b00, div_d, 1'b0};
  assign trial3 = {1'b0, rem_times4} - {1'b0, div_d3};

  // The three trial subtractions run side by side. The one taken is below the divisor, so
  // testing its top three bits for zero is the same as testing its sign.
  always_comb begin
    if (trial3[30:28] == 3'd0) begin
      digit = 2'd3;
      rem_next = trial3[27:0];
    end else if (trial2[30:28] == 3'd0) begin
      digit = 2'd2;
      rem_next = trial2[27:0];
    end else if (trial1[30:28] == 3'd0) begin
      digit = 2'd1;
      rem_next = trial1[27:0];
    end else begin
      digit = 2'd0;
      rem_next = rem_times4[27:0];
    end
  end

  pdcch_clock_gate u_div_gate (
    .clk         (clk),
    .enable      (noise_arrives | div_busy | !rst_n),
    .test_enable (scan_en),
    .gclk        (div_clk)
  );

  always_ff @(posedge div_clk) begin
    if (noise_arrives) begin
      // load
      div_d <= noise_energy + 28'(size);
      div_d3 <= 30'(noise_energy) + 30'({noise_energy, 1'b0}) + 30'(size) * 30'd3;
      div_rem <= 28'({size, 6'd0});
      div_saturate <= noise_energy <= 28'(size) * 28'd63;
    end else begin
      // one digit
      div_rem <= rem_next;
      div_quot <= {div_quot[11:0], digit};
    end
  end

  pdcch_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (div_last | !rst_n),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= div_saturate ? 16'hffff : {div_quot, digit};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_count <= '0;
    end else if (noise_arrives) begin
      div_busy <= 1'b1;
      div_count <= '0;
    end else if (div_busy) begin
      div_count <= div_count + 3'd1;
      if (div_count == 3'd7) begin
        div_busy <= 1'b0;
      end
    end
  end

  // PASS CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_pending <= 1'b0;
      fin_active <= 1'b0;
      est_done <= 1'b0;
      h_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      est_done <= 1'b0;
      if (frame_start) begin
        fin_pending <= 1'b0;
        fin_active <= 1'b0;
      end else if (frame_good) begin
        fin_pending <= 1'b1;
      end else if (fin_begin) begin
        fin_pending <= 1'b0;
        fin_active <= 1'b1;
      end else if (fin_active && fin_finished) begin
        fin_active <= 1'b0;
        est_done <= 1'b1;
      end

      if (fin_begin) begin
        h_valid <= 1'b0;
      end else if (h_complete) begin
        h_valid <= 1'b1;
      end else if (fin_active && fin_write_est && est_reload && !contiguous) begin
        h_valid <= 1'b0;
      end else if (fin_active && fin_write_est && run_written) begin
        h_valid <= 1'b0;
      end

      if (fin_begin) begin
        scale_valid <= 1'b0;
      end else if (div_last) begin
        scale_valid <= 1'b1;
      end else if (fin_active && fin_write_scale) begin
        scale_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // SCHEDULE CHECKS
  // A random start state can leave rst_n and fin_active high, so the checks wait for the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end

    if (reset_seen && rst_n && fin_active) begin
      if (fin_write_est && est_reload) begin
        assert (h_valid);
      end
      if (fin_write_scale) begin
        assert (scale_valid);
      end
      if (h_complete) begin
        assert (!h_valid);
      end
      if (div_last) begin
        assert (!scale_valid);
      end
      if (noise_arrives) begin
        assert (!div_busy || div_last);
      end
      if (sum_arrives && tag_first[2]) begin
        assert (!mult_active || mult_comp == 2'd3);
      end
    end
  end
`endif

  // MEMORY PORT
  logic        wdata_clk;
  logic        wdata_load;
  logic [63:0] sum_word;
  logic [31:0] noise_word;
  logic        fin_op;
  logic        fin_wdata_load;

  assign fin_op = fin_active && (fin_read_sum || fin_write_est || fin_read_noise || fin_write_scale);
  assign fin_wdata_load = fin_active && ((fin_write_est && est_reload) || fin_write_scale);
  assign wdata_load = sum_write || noise_write || fin_wdata_load;

  // REG sum and bundle noise words
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sum_word[16 * c +: 16] = 16'((24'(acc[c]) + 24'(z[c]) + 24'sd4) >>> 3);
    end
  end

  assign noise_word = chain_fresh ? 32'(energy) : read_data[31:0] + 32'(energy);

  pdcch_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (sum_write) begin
      est_wdata <= sum_word;
    end else if (noise_write) begin
      est_wdata <= {32'd0, noise_word};
    end else if (fin_write_est) begin
      est_wdata <= {h[3], h[2], h[1], h[0]};
    end else begin
      est_wdata <= {48'd0, scale};
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_ce <= 1'b0;
      est_we <= 1'b0;
      est_addr <= '0;
    end else begin
      est_ce <= sum_write || noise_read || noise_write || fin_op;
      est_we <= sum_write || noise_write || (fin_active && (fin_write_est || fin_write_scale));
      if (sum_write) begin
        est_addr <= z_reg;
      end else if (noise_read || noise_write) begin
        est_addr <= NOISE_BASE + 8'(chain_bundle);
      end else if (fin_op && fin_read_sum) begin
        est_addr <= read_addr;
      end else if (fin_op && fin_write_est) begin
        est_addr <= write_addr;
      end else if (fin_op && fin_read_noise) begin
        est_addr <= NOISE_BASE + 8'(noise_count);
      end else if (fin_op) begin
        est_addr <= NOISE_BASE + 8'(scale_count);
      end
    end
  end

endmodule
