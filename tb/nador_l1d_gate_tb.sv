// Clock gate check around the testbench
`timescale 1ns/1ps

module nador_l1d_gate_tb;
  import nador_l1d_tb_pkg::*;

  localparam int UNIT_GATES  = 9;
  localparam int LEAF_GROUPS = 3;
  localparam int DRAIN_CYCLES = 32;
  localparam int IDLE_WINDOW_CYCLES = 1500;

  nador_l1d_tb bench ();

  logic clock;
  assign clock = bench.clk;

  // Unit gates, by instance below dut
  logic [UNIT_GATES-1:0] unit_enable;
  logic [UNIT_GATES-1:0] unit_clock;
  string unit_name [UNIT_GATES];
  string unit_path [UNIT_GATES];

`define NADOR_UNIT_GATE(index, name, path) \
  assign unit_enable[index] = bench.dut.path.enable; \
  assign unit_clock[index]  = bench.dut.path.gated_clock; \
  initial begin unit_name[index] = name; unit_path[index] = `"path`"; end

  `NADOR_UNIT_GATE(0, "port 0",     u_port0_gate)
  `NADOR_UNIT_GATE(1, "port 1",     u_port1_gate)
  `NADOR_UNIT_GATE(2, "even row",   u_row_even.u_row_gate)
  `NADOR_UNIT_GATE(3, "odd row",    u_row_odd.u_row_gate)
  `NADOR_UNIT_GATE(4, "miss table", u_miss_table.u_table_gate)
  `NADOR_UNIT_GATE(5, "PLRU",       u_plru.u_plru_gate)
  `NADOR_UNIT_GATE(6, "tag writer", u_tag_writer.u_writer_gate)
  `NADOR_UNIT_GATE(7, "fill",       u_fill.u_fill_gate)
  `NADOR_UNIT_GATE(8, "eviction",   u_evict.u_evict_gate)

`undef NADOR_UNIT_GATE

  // Leaf gates on the ungated clock
  // Synthesis infers these from register enables, so the enables stand in
  // for the gates. Leaf gates below a unit gate need no entry, because a
  // closed unit gate stops their clock.
  logic [LEAF_GROUPS-1:0] leaf_enable;
  string leaf_name [LEAF_GROUPS] = '{"issue sequence counter", "issue store data", "configuration registers"};

  assign leaf_enable[0] = |bench.dut.accepted;
  assign leaf_enable[1] = |bench.dut.u_issue.select_owned;
  assign leaf_enable[2] = bench.dut.u_config.start | bench.dut.u_config.busy;

  // Run state
  bit     links_up;
  logic [UNIT_GATES-1:0] enable_history [5];
  longint quiet_cycles;
  longint checked_cycles;
  longint longest_quiet;
  longint drain_max;
  bit     drain_seen;
  longint drained_stretches;
  longint opened [UNIT_GATES];
  bit     reported_open [UNIT_GATES + LEAF_GROUPS];

  initial begin
    $display("gate check: %0d unit gates, %0d leaf gate groups on the ungated clock, drain allowance %0d cycles",
             UNIT_GATES, LEAF_GROUPS, DRAIN_CYCLES);
    quiet_cycles = 0;
    checked_cycles = 0;
    longest_quiet = 0;
    drain_max = 0;
    drain_seen = 0;
    drained_stretches = 0;
    foreach (enable_history[k])
      enable_history[k] = '0;
    foreach (opened[g])
      opened[g] = 0;
    foreach (reported_open[g])
      reported_open[g] = 0;
  end

  // Nothing offered, answered or owed on any port or channel
  function automatic bit quiet();
    return !bench.req_valid[0] && !bench.req_valid[1] && !bench.rsp_valid[0] && !bench.rsp_valid[1] &&
           bench.outstanding[0] == 0 && bench.outstanding[1] == 0 &&
           !bench.l2_req_valid && !bench.l2_fill_valid && !bench.l2_fill_credit && !bench.l2_wb_valid &&
           bench.l2.outstanding == 0 && !bench.l2.wb_active;
  endfunction

  // Check that a unit's clock runs at the edge of one of its transfers
  function automatic void expect_open(int gate, bit transfer, string what);
    if (transfer && unit_enable[gate] !== 1'b1)
      bench_error($sformatf("gate check: %s gate (%s) closed at an edge with %s", unit_name[gate], unit_path[gate],
                            what));
  endfunction

  // Check that a unit's clock ran at a pipeline edge of an answered request
  // Edge 4 registered the response, so edge e lies 5 - e samples back.
  function automatic void expect_clocked(int gate, int edge_number, int p, request_t request, string what);
    string kind;
    kind = request.op == OP_LOAD ? "load" : "store";
    if (enable_history[5 - edge_number][gate] !== 1'b1)
      bench_error($sformatf("gate check: %s gate (%s) closed at edge %0d of the port %0d %s to %h, which %s",
                            unit_name[gate], unit_path[gate], edge_number, p, kind, request.addr, what));
  endfunction

  // Row and PLRU work of a load or store answered without err
  function automatic void check_answered(int p);
    request_t request;
    int row;
    request = bench.expected[p][bench.rsp_id[p]].request;
    row = 2 + int'(request.addr[3]);
    if (request.op == OP_LOAD) begin
      expect_clocked(row, 1, p, request, "reads the banks");
      expect_clocked(row, 2, p, request, "registers the bank outputs");
      expect_clocked(row, 3, p, request, "registers the selected doubleword");
    end else if (request.op == OP_STORE) begin
      expect_clocked(row, 4, p, request, "writes the bank");
    end else begin
      return;
    end
    expect_clocked(5, 4, p, request, "touches the tree");
  endfunction

  // Sample the enables before each edge, and the gated clocks just after it
  always @(posedge clock) begin
    bit checking;
    links_up = bench.rst_n === 1'b1 && bench.ready_seen[0] && bench.ready_seen[1];

    // Transfers
    if (links_up) begin
      expect_open(0, bench.req_valid[0] && bench.req_ready[0], "a port 0 request accepted");
      expect_open(0, bench.rsp_valid[0], "a port 0 response");
      expect_open(1, bench.req_valid[1] && bench.req_ready[1], "a port 1 request accepted");
      expect_open(1, bench.rsp_valid[1], "a port 1 response");
      expect_open(4, bench.l2_req_valid && bench.l2_req_ready, "a miss request taken by L2");
      expect_open(7, bench.l2_fill_valid, "a fill beat");
      expect_open(7, bench.l2_fill_credit, "a fill credit");
      expect_open(8, bench.l2_wb_valid && bench.l2_wb_ready, "a write-back beat taken by L2");
    end

    // Answered loads and stores
    for (int k = 4; k > 0; k--)
      enable_history[k] = enable_history[k - 1];
    enable_history[0] = unit_enable;
    if (links_up)
      for (int p = 0; p < 2; p++)
        if (bench.rsp_valid[p] === 1'b1 && bench.rsp_err[p] === 1'b0)
          check_answered(p);

    // Quiet stretches, checked once the pipeline has drained
    if (links_up && quiet()) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
      drain_seen = 0;
    end
    if (quiet_cycles > longest_quiet)
      longest_quiet = quiet_cycles;
    if (quiet_cycles > 0 && !drain_seen && unit_enable == '0 && leaf_enable == '0) begin
      drain_seen = 1;
      drained_stretches++;
      if (quiet_cycles > drain_max)
        drain_max = quiet_cycles;
    end

    checking = quiet_cycles > DRAIN_CYCLES;
    if (checking) begin
      checked_cycles++;
      for (int g = 0; g < UNIT_GATES; g++)
        if (unit_enable[g] !== 1'b0 && !reported_open[g]) begin
          reported_open[g] = 1;
          bench_error($sformatf("gate check: %s gate (%s) enabled %0d cycles into a quiet stretch", unit_name[g],
                                unit_path[g], quiet_cycles));
        end
      for (int l = 0; l < LEAF_GROUPS; l++)
        if (leaf_enable[l] !== 1'b0 && !reported_open[UNIT_GATES + l]) begin
          reported_open[UNIT_GATES + l] = 1;
          bench_error($sformatf("gate check: leaf gates of the %s enabled %0d cycles into a quiet stretch",
                                leaf_name[l], quiet_cycles));
        end
    end

    #(bench.quarter_ns);
    for (int g = 0; g < UNIT_GATES; g++) begin
      if (links_up && unit_clock[g] === 1'b1)
        opened[g]++;
      if (checking && unit_clock[g] !== 1'b0 && !reported_open[g]) begin
        reported_open[g] = 1;
        bench_error($sformatf("gate check: %s gated clock (%s) toggled %0d cycles into a quiet stretch", unit_name[g],
                              unit_path[g], quiet_cycles));
      end
    end
  end

  // Every unit has work in every run
  always @(posedge bench.run_ending) begin
    string counts;
    string separator;
    counts = "";
    separator = "";
    for (int g = 0; g < UNIT_GATES; g++) begin
      counts = {counts, $sformatf("%s%s %0d", separator, unit_name[g], opened[g])};
      separator = ", ";
      if (opened[g] == 0)
        bench_error($sformatf("gate check: %s gate (%s) never opened after reset in run %s", unit_name[g],
                              unit_path[g], bench.test_name));
    end
    $display("gate check: gated clock edges after reset: %s", counts);
    $display("gate check: %0d quiet cycles checked, longest quiet stretch %0d cycles", checked_cycles, longest_quiet);
    $display("gate check: every gate closed in %0d quiet stretches, the slowest after %0d cycles", drained_stretches,
             drain_max);
    if (bench.test_name == "workload" && longest_quiet < IDLE_WINDOW_CYCLES + DRAIN_CYCLES)
      bench_error($sformatf("gate check: longest quiet stretch %0d cycles, too short for the drain allowance of %0d and the idle window of %0d",
                            longest_quiet, DRAIN_CYCLES, IDLE_WINDOW_CYCLES));
  end

endmodule
