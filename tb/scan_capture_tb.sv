`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CELLS = 4096;                  // bound on one chain list entry
  localparam int MARGIN = 16;                       // cycles beyond the longest chain
  localparam int REPORTED = 5;                      // mismatches printed per chain and capture
  localparam realtime CYCLE = 10ns;                 // tester cycle

  // CLOCKS AND CONTROLS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // DEVICE UNDER TEST
  pdcch dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .re_tdata       (128'd0),
    .re_tvalid      (1'b0),
    .re_tready      (),
    .re_tlast       (1'b0),
    .re_tuser       (16'd0),
    .cce_data       (),
    .cce_tag        (),
    .cce_last       (),
    .cce_valid      (),
    .cce_ready      (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (1'b1)
  );

  task automatic stop_run(input string reason);
    $display("SCAN CAPTURE FAIL: %s", reason);
    $fatal(1, "scan capture failed");
  endtask

  // CHAIN LIST
  // The ring_clk flops of a chain are the cells ahead of its lockup latch. A chain
  // without a latch holds core_clk flops only.
  int flops [CHAINS];
  int ring_flops [CHAINS];
  string names [CHAINS][$];

  task automatic read_chains(input string path);
    string name;
    int file;
    int index;
    int cells;
    int status;
    int latches;
    int entry = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      stop_run($sformatf("cannot open chain list %s", path));
    end
    foreach (flops[chain]) begin
      flops[chain] = -1;
    end
    forever begin
      status = $fscanf(file, " chain %d %d", index, cells);
      if (status == -1) begin
        break;
      end
      entry++;
      if (status != 2 || index < 0 || index >= CHAINS || cells < 1 || cells > MAX_CELLS) begin
        stop_run($sformatf("entry %0d of %s is unreadable", entry, path));
      end
      if (flops[index] != -1) begin
        stop_run($sformatf("chain %0d is listed twice in %s", index, path));
      end
      latches = 0;
      ring_flops[index] = 0;
      for (int position = 0; position < cells; position++) begin
        if ($fscanf(file, " %s", name) != 1) begin
          stop_run($sformatf("chain %0d in %s ends after %0d of %0d cells", index, path, position, cells));
        end
        if (name.len() > 12 && name.substr(0, 11) == "scan_lockup_") begin
          latches++;
          ring_flops[index] = names[index].size();
          continue;
        end
        names[index].push_back(name);
      end
      if (latches > 1) begin
        stop_run($sformatf("chain %0d in %s has %0d lockup latches", index, path, latches));
      end
      flops[index] = names[index].size();
    end
    $fclose(file);
    foreach (flops[chain]) begin
      if (flops[chain] < 1) begin
        stop_run($sformatf("chain %0d has no flops in %s", chain, path));
      end
    end
  endtask

  // TESTER CYCLES
  // Every cycle starts and ends with both clocks low, and scan_out is sampled at
  // its end. sent[n] is the scan_in word of shift cycle n.
  logic [15:0] sent [$];
  bit capture_scan_en = 1'b0;

  task automatic pulse(input bit core, input bit ring);
    #(CYCLE / 4);
    core_clk = core;
    ring_clk = ring;
    #(CYCLE / 2);
    core_clk = 1'b0;
    ring_clk = 1'b0;
    #(CYCLE / 4);
  endtask

  task automatic shift_cycle();
    scan_in = 16'($urandom());
    sent.push_back(scan_in);
    pulse(1'b1, 1'b1);
  endtask

  task automatic capture_cycle(input bit core, input bit ring);
    scan_en = capture_scan_en;
    pulse(core, ring);
    scan_en = 1'b1;
  endtask

  // UNLOAD CHECK
  // Flop k of a chain of n flops holds sent[last - k] inverted k times, and reaches
  // scan_out after n - 1 - k further shifts with n - k inversions in all, so a flop
  // that was not clocked reads sent[last - k] ^ (n % 2). Every flop of the domain
  // that was not pulsed is checked against this.
  //
  // The pulsed domain is not checked, but it must show that it took D. A flop that
  // shifted instead reads sent[last + 1 - k] ^ (n % 2), so a value that matches
  // neither is counted as captured.
  int checked [CHAINS];
  int changed [CHAINS];
  int unknowns [CHAINS];

  task automatic unload_and_check(input string capture, input bit check_ring, input int last,
                                  input int pass_cycles, output int failed, output int total);
    int flop;
    int captured;
    int domain_flops;
    int pulsed;
    int captured_unknown;
    logic value;
    logic held;
    logic shifted;

    foreach (flops[chain]) begin
      checked[chain] = 0;
      changed[chain] = 0;
      unknowns[chain] = 0;
    end
    pulsed = 0;
    captured = 0;
    captured_unknown = 0;

    for (int shift = 0; shift <= pass_cycles; shift++) begin
      if (shift > 0) begin
        shift_cycle();
      end
      foreach (flops[chain]) begin
        flop = flops[chain] - 1 - shift;
        if (flop < 0) begin
          continue;
        end
        value = scan_out[chain];
        held = sent[last - flop][chain] ^ flops[chain][0];

        // Pulsed domain
        if ((flop < ring_flops[chain]) != check_ring) begin
          pulsed++;
          shifted = sent[last + 1 - flop][chain] ^ flops[chain][0];
          if (value !== 1'b0 && value !== 1'b1) begin
            captured++;
            captured_unknown++;
          end else if (flop > 0 && value !== held && value !== shifted) begin
            captured++;
          end
          continue;
        end

        // Held domain
        checked[chain]++;
        if (value !== 1'b0 && value !== 1'b1) begin
          unknowns[chain]++;
          if (unknowns[chain] + changed[chain] <= REPORTED) begin
            $display("chain %2d: %s (flop %0d) is %b after the %s capture", chain, names[chain][flop], flop,
                     value, capture);
          end
        end else if (value !== held) begin
          changed[chain]++;
          if (unknowns[chain] + changed[chain] <= REPORTED) begin
            $display("chain %2d: %s (flop %0d) is %b after the %s capture, expected %b", chain,
                     names[chain][flop], flop, value, capture, held);
          end
        end
      end
    end

    failed = 0;
    total = 0;
    foreach (flops[chain]) begin
      domain_flops = check_ring ? ring_flops[chain] : flops[chain] - ring_flops[chain];
      total += checked[chain];
      if (checked[chain] == domain_flops && changed[chain] == 0 && unknowns[chain] == 0) begin
        $display("chain %2d: %s capture, %4d %s bits checked, PASS", chain, capture, checked[chain],
                 check_ring ? "ring" : "core");
        continue;
      end
      failed++;
      $display("chain %2d: %s capture, %4d of %0d %s bits checked, %0d changed, %0d unknown, FAIL", chain, capture,
               checked[chain], domain_flops, check_ring ? "ring" : "core", changed[chain], unknowns[chain]);
    end
    $display("%s capture: %0d of %0d pulsed flops captured, %0d of them unknown", capture, captured, pulsed,
             captured_unknown);
    if (captured == 0) begin
      failed++;
      $display("%s capture: no pulsed flop took D, FAIL", capture);
    end
  endtask

  // PROTOCOL
  initial begin : protocol
    string path;
    int longest;
    int pass_cycles;
    int last;
    int ring_failed;
    int core_failed;
    int failed;
    int ring_bits;
    int core_bits;
    bit both_clocks;

    if (!$value$plusargs("chains=%s", path)) begin
      stop_run("no chain list given (+chains=FILE)");
    end
    read_chains(path);
    longest = 0;
    foreach (flops[chain]) begin
      longest = flops[chain] > longest ? flops[chain] : longest;
    end
    pass_cycles = longest + MARGIN;

    // Bad protocols for the fault runs
    both_clocks = $test$plusargs("both_clocks_in_ring_capture");
    capture_scan_en = $test$plusargs("scan_en_high_in_capture");

    // Load
    sent.push_back(16'(0));
    for (int cycle = 1; cycle <= pass_cycles; cycle++) begin
      shift_cycle();
    end

    // Core capture, ring bits checked
    last = sent.size() - 1;
    capture_cycle(1'b1, 1'b0);
    unload_and_check("core", 1'b1, last, pass_cycles, ring_failed, ring_bits);

    // Ring capture, core bits checked
    last = sent.size() - 1;
    capture_cycle(both_clocks, 1'b1);
    unload_and_check("ring", 1'b0, last, pass_cycles, core_failed, core_bits);

    if (ring_bits == 0 || core_bits == 0) begin
      stop_run($sformatf("%0d ring and %0d core bits checked", ring_bits, core_bits));
    end
    failed = ring_failed + core_failed;
    if (failed == 0) begin
      $display("SCAN CAPTURE PASS: %0d ring bits after the core capture, %0d core bits after the ring capture",
               ring_bits, core_bits);
      $finish;
    end
    stop_run($sformatf("%0d checks failed", failed));
  end

endmodule
