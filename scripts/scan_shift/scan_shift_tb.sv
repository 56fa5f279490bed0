// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MARKER_CYCLES = 48;
  localparam int RANDOM_CYCLES = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  nador_l1d dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_req0_valid(1'b0),
    .core_req0_ready(),
    .core_req0_addr(36'd0),
    .core_req0_op(4'd0),
    .core_req0_wdata(64'd0),
    .core_req0_be(8'd0),
    .core_req0_id(6'd0),
    .core_req1_valid(1'b0),
    .core_req1_ready(),
    .core_req1_addr(36'd0),
    .core_req1_op(4'd0),
    .core_req1_wdata(64'd0),
    .core_req1_be(8'd0),
    .core_req1_id(6'd0),
    .core_rsp0_valid(),
    .core_rsp0_data(),
    .core_rsp0_id(),
    .core_rsp0_err(),
    .core_rsp1_valid(),
    .core_rsp1_data(),
    .core_rsp1_id(),
    .core_rsp1_err(),
    .l2_req_valid(),
    .l2_req_ready(1'b0),
    .l2_req_addr(),
    .l2_req_id(),
    .l2_fill_valid(1'b0),
    .l2_fill_data(128'd0),
    .l2_fill_chunk(2'd0),
    .l2_fill_id(5'd0),
    .l2_fill_credit(),
    .l2_wb_valid(),
    .l2_wb_ready(1'b0),
    .l2_wb_addr(),
    .l2_wb_chunk(),
    .l2_wb_data()
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  int failures;

  initial begin
    // Read the expected length and polarity of each chain
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), polarity)) begin
        $error("scan_shift_tb: no length or polarity given for chain %0d", chain);
        $finish;
      end
      invert[chain] = polarity[0];
      if (length[chain] + RANDOM_CYCLES > cycles)
        cycles = length[chain] + RANDOM_CYCLES;
    end
    if (cycles < MARKER_CYCLES + RANDOM_CYCLES)
      cycles = MARKER_CYCLES + RANDOM_CYCLES;
    $display("scan_shift_tb: shifting %0d cycles", cycles);

    // Build each chain's pattern
    // A lone one, then a lone zero, at an offset of the chain's own number, so
    // that a chain crossed with another or shifted by one cycle shows at once.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < MARKER_CYCLES / 2)
          pattern[chain][cycle] = (cycle == 4 + chain);
        else if (cycle < MARKER_CYCLES)
          pattern[chain][cycle] = (cycle != MARKER_CYCLES / 2 + 4 + chain);
        else
          pattern[chain][cycle] = $urandom_range(1);
      end
    end

    // Shift, sampling scan_out before each new bit is applied
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 200 == 0)
        $display("scan_shift_tb: cycle %0d", cycle);
    end

    // Compare each chain's output with its input, delayed and inverted as expected
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      int wrong;
      int first_known;
      checked = 0;
      wrong = 0;
      first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(observed[chain][cycle]))
          first_known = cycle;
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          checked++;
          if (observed[chain][cycle] !== expected) begin
            if (wrong < 3)
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, observed[chain][cycle], expected);
            wrong++;
          end
        end
      end
      $display("chain %0d: length %0d, %s, first known output at cycle %0d, %0d bits checked, %0d wrong",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting", first_known, checked, wrong);
      if (wrong != 0)
        failures++;
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan_shift_tb: %0d chains failed", failures);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
