// Eviction buffer
module nador_evict_ram (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_ram (
    .rclk      (clock),
    .wclk      (clock),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wdata_in  (write_data),
    .rdata_out (read_data)
  );

endmodule
