// Document search: finds, for each valid query block of a descriptor, the document
// start of its first row (the low end of its key range) and the rows inside the block
// where a new document begins. A pointer into the cumulative-length table walks
// forward only, one table read per document boundary, because rows only increase.
// A descriptor of the same sequence continues from the pointer when it can.
module scheduler_doc_search (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor
  input  logic        start,
  input  logic        new_table,
  input  logic [7:0]  doc_count,
  input  logic [12:0] first_block,
  input  logic [12:0] last_block,

  // table reads
  output logic        table_read,
  output logic [7:0]  table_read_address,
  input  logic [31:0] table_read_data,

  // one record a query block
  output logic        block_valid,
  input  logic        block_ready,
  output logic [12:0] block,
  output logic [15:0] block_low,
  output logic [7:0]  block_starts,
  output logic        block_final
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    WAIT,
    SCAN
  } state_t;

  state_t      state;
  logic [8:0]  next_doc;
  logic [15:0] current;
  logic [16:0] next_start;
  logic        next_none;
  logic [15:0] first_row;
  logic [15:0] last_row;
  logic        restart;
  logic        boundary;

  assign first_row = {block, 3'd0};
  assign last_row = {block, 3'd7};
  assign restart = new_table || (current > {first_block, 3'd0});

  // the next document start lies inside or before this block
  assign boundary = !next_none && (next_start <= {1'b0, last_row});

  assign block_valid = (state == SCAN) && !boundary;
  assign block_final = (block == last_block);

  assign table_read = (state == FETCH) && (next_doc < {1'b0, doc_count});
  assign table_read_address = next_doc[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      next_doc <= 9'd1;
      current <= '0;
      next_none <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            if (restart) begin
              next_doc <= 9'd1;
              current <= '0;
            end
          end
        end
        FETCH: begin
          if (table_read) begin
            state <= WAIT;
          end else begin
            state <= SCAN;
            next_none <= 1'b1;
          end
        end
        WAIT: begin
          state <= SCAN;
          next_none <= 1'b0;
        end
        default: begin
          if (boundary) begin
            state <= FETCH;
            next_doc <= next_doc + 9'd1;
            current <= next_start[15:0];
          end else if (block_ready && block_final) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The block's low end follows every start up to its first row, and a start past the
  // first row marks that row in the start mask.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      block <= first_block;
      block_low <= restart ? 16'd0 : current;
      block_starts <= '0;
    end else if (state == WAIT) begin
      next_start <= table_read_data[16:0];
    end else if (state == SCAN && boundary) begin
      if (next_start <= {1'b0, first_row}) begin
        block_low <= next_start[15:0];
      end else begin
        block_starts[next_start[2:0]] <= 1'b1;
      end
    end else if (block_valid && block_ready) begin
      block <= block + 13'd1;
      block_low <= current;
      block_starts <= '0;
    end
  end

endmodule
