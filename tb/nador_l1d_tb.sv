// Nador-L1D top-level testbench
`timescale 1ns/1ps

module nador_l1d_tb;
  import nador_l1d_tb_pkg::*;

  // Clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Core ports
  logic        req_valid[2];
  logic        req_ready[2];
  logic [35:0] req_addr[2];
  logic [3:0]  req_op[2];
  logic [63:0] req_wdata[2];
  logic [7:0]  req_be[2];
  logic [5:0]  req_id[2];
  logic        rsp_valid[2];
  logic [63:0] rsp_data[2];
  logic [5:0]  rsp_id[2];
  logic        rsp_err[2];

  // L2 channels
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [29:0]  l2_req_addr;
  logic [4:0]   l2_req_id;
  logic         l2_fill_valid;
  logic [127:0] l2_fill_data;
  logic [1:0]   l2_fill_chunk;
  logic [4:0]   l2_fill_id;
  logic         l2_fill_credit;
  logic         l2_wb_valid;
  logic         l2_wb_ready;
  logic [29:0]  l2_wb_addr;
  logic [1:0]   l2_wb_chunk;
  logic [127:0] l2_wb_data;

  nador_l1d dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core_req0_valid (req_valid[0]),
    .core_req0_ready (req_ready[0]),
    .core_req0_addr  (req_addr[0]),
    .core_req0_op    (req_op[0]),
    .core_req0_wdata (req_wdata[0]),
    .core_req0_be    (req_be[0]),
    .core_req0_id    (req_id[0]),
    .core_req1_valid (req_valid[1]),
    .core_req1_ready (req_ready[1]),
    .core_req1_addr  (req_addr[1]),
    .core_req1_op    (req_op[1]),
    .core_req1_wdata (req_wdata[1]),
    .core_req1_be    (req_be[1]),
    .core_req1_id    (req_id[1]),
    .core_rsp0_valid (rsp_valid[0]),
    .core_rsp0_data  (rsp_data[0]),
    .core_rsp0_id    (rsp_id[0]),
    .core_rsp0_err   (rsp_err[0]),
    .core_rsp1_valid (rsp_valid[1]),
    .core_rsp1_data  (rsp_data[1]),
    .core_rsp1_id    (rsp_id[1]),
    .core_rsp1_err   (rsp_err[1]),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_chunk   (l2_fill_chunk),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_credit  (l2_fill_credit),
    .l2_wb_valid     (l2_wb_valid),
    .l2_wb_ready     (l2_wb_ready),
    .l2_wb_addr      (l2_wb_addr),
    .l2_wb_chunk     (l2_wb_chunk),
    .l2_wb_data      (l2_wb_data)
  );

  nador_l1d_l2_model l2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_chunk  (l2_fill_chunk),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_credit (l2_fill_credit),
    .l2_wb_valid    (l2_wb_valid),
    .l2_wb_ready    (l2_wb_ready),
    .l2_wb_addr     (l2_wb_addr),
    .l2_wb_chunk    (l2_wb_chunk),
    .l2_wb_data     (l2_wb_data)
  );

  `include "nador_l1d_tb_state.svh"
  `include "nador_l1d_tb_tests.svh"

endmodule
