// Fill buffer and credits
module nador_fill (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         link_up,

  input  logic         l2_fill_valid,
  input  logic [127:0] l2_fill_data,
  input  logic [1:0]   l2_fill_chunk,
  input  logic [4:0]   l2_fill_id,
  output logic         l2_fill_credit,

  output logic         beat_valid,
  output logic [4:0]   beat_entry,
  output logic [1:0]   beat_chunk,
  output logic [127:0] beat_data,
  input  logic         beat_grant,

  output logic         empty
);

  logic         fill_clock;
  logic [127:0] slot_data  [8];
  logic [1:0]   slot_chunk [8];
  logic [4:0]   slot_entry [8];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic [3:0]   count;
  logic [3:0]   owed;
  logic         return_credit;

  // Gate the buffer while no beat or credit is due
  nador_clock_gate u_fill_gate (
    .clock       (clock),
    .enable      (reset | l2_fill_valid | (count != '0) | (owed != '0) | l2_fill_credit),
    .scan_en     (scan_en),
    .gated_clock (fill_clock)
  );

  // Take every beat, L2 holds a credit for it
  always_ff @(posedge fill_clock) begin
    if (l2_fill_valid) begin
      slot_data[tail]  <= l2_fill_data;
      slot_chunk[tail] <= l2_fill_chunk;
      slot_entry[tail] <= l2_fill_id;
    end
  end

  always_ff @(posedge fill_clock) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (l2_fill_valid) begin
        tail <= tail + 1'b1;
      end
      if (beat_grant) begin
        head <= head + 1'b1;
      end
      count <= count + (l2_fill_valid ? 4'd1 : 4'd0) - (beat_grant ? 4'd1 : 4'd0);
    end
  end

  // Offer the oldest beat to the banks
  assign beat_valid = (count != '0);
  assign beat_entry = slot_entry[head];
  assign beat_chunk = slot_chunk[head];
  assign beat_data  = slot_data[head];
  assign empty      = (count == '0);

  // Return eight credits after initialization, then one per beat written
  assign return_credit = link_up && owed != '0;

  always_ff @(posedge fill_clock) begin
    if (reset) begin
      owed <= 4'd8;
    end else begin
      owed <= owed + (beat_grant ? 4'd1 : 4'd0) - (return_credit ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge fill_clock) begin
    l2_fill_credit <= rst_n & return_credit;
  end

endmodule
