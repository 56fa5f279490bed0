// Configuration packets
module nador_config #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        start,
  input  logic [3:0]  start_op,
  input  logic [63:0] start_data,
  input  logic [5:0]  start_set,
  output logic        busy,
  output logic        done,

  output logic [7:0]  way_disable,
  output logic [4:0]  miss_limit,

  output logic        writer_valid,
  output logic [1:0]  writer_op,
  output logic [5:0]  writer_set,
  output logic [2:0]  writer_way,
  input  logic        writer_take,
  input  logic        writer_result,
  input  logic        old_valid,
  input  logic        old_dirty,
  input  logic        old_good,
  input  logic [23:0] old_tag,

  output logic        clean_valid,
  output logic [5:0]  clean_set,
  output logic [2:0]  clean_way,
  output logic [29:0] clean_line,
  input  logic        clean_take,
  input  logic        clean_done
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] WRITE     = 3'd1;
  localparam logic [2:0] RESULT    = 3'd2;
  localparam logic [2:0] CLEAN     = 3'd3;
  localparam logic [2:0] WRITEBACK = 3'd4;
  localparam logic [2:0] FINISH    = 3'd5;

  logic [2:0]  state;
  logic [3:0]  op;
  logic        write_back;
  logic [23:0] line_tag;

  assign busy         = (state != IDLE);
  assign done         = (state == FINISH);
  assign writer_valid = (state == WRITE);
  assign writer_op    = 2'(op - 4'b1010);
  assign clean_valid  = (state == CLEAN);
  assign clean_line   = {line_tag, writer_set};
  assign clean_set    = writer_set;
  assign clean_way    = writer_way;

  // Write back only a valid, dirty line with good parity
  assign write_back = (op == 4'b1010 || op == 4'b1100) && old_valid && old_dirty && old_good;

  always_ff @(posedge clock) begin
    if (reset) begin
      state       <= IDLE;
      way_disable <= '0;
      miss_limit  <= 5'(MISS_ENTRIES);
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            op         <= start_op;
            writer_set <= start_set;
            writer_way <= start_data[2:0];
            if (start_op == 4'b1000) begin
              way_disable <= start_data[7:0];
              state       <= FINISH;
            end else if (start_op == 4'b1001) begin
              miss_limit <= start_data[4:0];
              state      <= FINISH;
            end else begin
              state <= WRITE;
            end
          end
        end
        WRITE: begin
          if (writer_take) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (writer_result) begin
            line_tag <= old_tag;
            state    <= write_back ? CLEAN : FINISH;
          end
        end
        CLEAN: begin
          if (clean_take) begin
            state <= WRITEBACK;
          end
        end
        WRITEBACK: begin
          if (clean_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
