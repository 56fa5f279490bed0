// Response register of one port
module nador_response (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic        rs_valid,
  input  logic        rs_load,
  input  logic        rs_half,
  input  logic [5:0]  rs_id,
  input  logic        rs_error,
  input  logic        config_valid,
  input  logic [5:0]  config_id,
  input  logic        config_error,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,

  output logic        core_rsp_valid,
  output logic [63:0] core_rsp_data,
  output logic [5:0]  core_rsp_id,
  output logic        core_rsp_err
);

  logic        respond;
  logic [63:0] load_data;

  assign respond   = rst_n & link_up & (rs_valid | config_valid);
  assign load_data = rs_half ? odd_data : even_data;

  // Zero the data, ID and error between responses
  always_ff @(posedge clock) begin
    core_rsp_valid <= respond;
    core_rsp_data  <= (respond && rs_valid && rs_load) ? load_data : '0;
    core_rsp_id    <= respond ? (rs_valid ? rs_id : config_id) : '0;
    core_rsp_err   <= respond & (rs_valid ? rs_error : config_error);
  end

endmodule
