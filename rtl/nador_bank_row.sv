// Bank row of one doubleword half
module nador_bank_row (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  bank_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic        fill_write,
  input  logic [63:0] fill_data,
  input  logic [63:0] store_data,
  input  logic [7:0]  store_byte_enable,
  input  logic        select_enable,
  input  logic [7:0]  select_way,
  output logic [63:0] selected_data
);

  logic        row_clock;
  logic        row_active;
  logic [7:0]  read_pending;
  logic [63:0] read_data [8];
  logic [63:0] bank_data [8];
  logic [63:0] merged_data;
  logic [63:0] write_data;
  logic [63:0] select_or;

  // Gate the row, RAM clock pins included
  assign row_active = reset | (|bank_enable) | (|read_pending) | select_enable;

  nador_clock_gate u_row_gate (
    .clock       (clock),
    .enable      (row_active),
    .scan_en     (scan_en),
    .gated_clock (row_clock)
  );

  // Merge store bytes into the old doubleword
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged_data[8*b +: 8] = store_byte_enable[b] ? store_data[8*b +: 8] : selected_data[8*b +: 8];
    end
  end

  assign write_data = fill_write ? fill_data : merged_data;

  // Banks
  nador_bank_ram u_bank_w0 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[0]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[0])
  );

  nador_bank_ram u_bank_w1 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[1]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[1])
  );

  nador_bank_ram u_bank_w2 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[2]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[2])
  );

  nador_bank_ram u_bank_w3 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[3]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[3])
  );

  nador_bank_ram u_bank_w4 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[4]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[4])
  );

  nador_bank_ram u_bank_w5 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[5]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[5])
  );

  nador_bank_ram u_bank_w6 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[6]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[6])
  );

  nador_bank_ram u_bank_w7 (
    .clock        (row_clock),
    .chip_enable  (bank_enable[7]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data[7])
  );

  // Track reads for the output registers
  always_ff @(posedge row_clock) begin
    if (reset) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_enable & ~{8{write_enable}};
    end
  end

  // Register each bank output beside its bank
  always_ff @(posedge row_clock) begin
    for (int k = 0; k < 8; k++) begin
      if (read_pending[k]) begin
        bank_data[k] <= read_data[k];
      end
    end
  end

  // Select one way along the row
  always_comb begin
    select_or = '0;
    for (int k = 0; k < 8; k++) begin
      select_or = select_or | (bank_data[k] & {64{select_way[k]}});
    end
  end

  always_ff @(posedge row_clock) begin
    if (select_enable) begin
      selected_data <= select_or;
    end
  end

endmodule
