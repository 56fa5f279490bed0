// Tag lookup of one port
module nador_tag_lookup #(
  parameter bit WRITER_READS = 1'b0
) (
  input  logic         clock,
  input  logic         reset,

  input  logic         lookup_read,
  input  logic [5:0]   lookup_set,

  input  logic         writer_read,
  input  logic [5:0]   writer_read_set,
  input  logic         writer_write,
  input  logic [5:0]   writer_write_set,
  input  logic [255:0] writer_write_row,
  output logic [255:0] raw_row,

  input  logic         rd_valid,
  input  logic [5:0]   rd_set,
  input  logic [23:0]  rd_tag,
  input  logic         rd_owned,
  input  logic [2:0]   rd_owned_way,
  input  logic         rd_arrived,

  output logic         hit,
  output logic [7:0]   hit_way,
  output logic         hit_dirty,
  output logic         parity_error
);

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_set;
  logic [255:0] row;
  logic [7:0]   way_ok;
  logic [7:0]   way_hit;
  logic [7:0]   way_dirty;

  // Share the single port with the tag writer
  assign ram_write  = writer_write;
  assign ram_enable = lookup_read | writer_write | (WRITER_READS & writer_read);
  assign ram_set    = writer_write ? writer_write_set : ((WRITER_READS & writer_read) ? writer_read_set : lookup_set);

  nador_tag_ram u_tag_ram (
    .clock        (clock),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_set),
    .write_data   (writer_write_row),
    .read_data    (raw_row)
  );

  // Take the row that the writer stores at the hit-vector edge
  assign row = (writer_write && writer_write_set == rd_set) ? writer_write_row : raw_row;

  // Compare the eight ways
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [31:0] entry;
      logic        complete;
      logic        owned;
      entry        = row[32*w +: 32];
      way_ok[w]    = ~^entry;
      complete     = !entry[30] && entry[29:26] == 4'hf;
      owned        = rd_owned && rd_owned_way == 3'(w);
      way_hit[w]   = entry[24] && entry[23:0] == rd_tag && way_ok[w] && (owned ? rd_arrived : complete);
      way_dirty[w] = entry[25];
    end
  end

  // Register the hit vector beside the tag copy
  always_ff @(posedge clock) begin
    if (reset) begin
      hit              <= 1'b0;
      hit_way          <= '0;
      hit_dirty        <= 1'b0;
      parity_error     <= 1'b0;
    end else if (rd_valid) begin
      hit              <= |way_hit;
      hit_way          <= way_hit;
      hit_dirty        <= |(way_hit & way_dirty);
      parity_error     <= ~&way_ok;
    end
  end

endmodule
