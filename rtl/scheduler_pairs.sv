// Pair list and key-block slots. Each query block from the document search becomes a
// run of (key block, key range) pairs, in ascending and descending order in turn, so
// that the key block at the turn is reused. A pair takes the slot that already holds its
// key block, or else refills a slot whose pending streams have all started, and the fill
// then trails the read pointer of that last stream because both move at one key every
// two cycles.
module scheduler_pairs (
  input  logic        clk,
  input  logic        rst_n,

  // a new sequence clears the slot tags and the direction
  input  logic        new_sequence,
  input  logic [16:0] seq_len,

  // query blocks from the document search
  input  logic        block_valid,
  output logic        block_ready,
  input  logic [12:0] block,
  input  logic [15:0] block_low,
  input  logic        block_final,

  // key block requests
  output logic        key_request,
  input  logic        key_grant,
  output logic [8:0]  key_request_block,
  output logic        key_request_slot,

  // streams started by the issue
  input  logic        stream_start,
  input  logic        stream_slot,

  // pairs to the issue
  output logic        pair_valid,
  input  logic        pair_ready,
  output logic        pair_slot,
  output logic [1:0]  pair_gen,
  output logic [12:0] pair_query_block,
  output logic [8:0]  pair_key_block,
  output logic [6:0]  pair_first_key,
  output logic [6:0]  pair_last_key,
  output logic        pair_block_first,
  output logic        pair_block_last,
  output logic        pair_final
);

  // current query block
  logic        active;
  logic [12:0] query_block;
  logic        descending;
  logic [8:0]  low_block;
  logic [6:0]  low_key;
  logic [8:0]  high_block;
  logic [6:0]  high_key;
  logic [8:0]  key_block;
  logic        first_pair;
  logic        final_block;
  logic [15:0] block_high;

  // slots
  logic [1:0]      tag_valid;
  logic [1:0][8:0] tag_block;
  logic [1:0][2:0] pending;
  logic [1:0][1:0] assign_gen;
  logic            recent;

  logic       hit0;
  logic       hit1;
  logic       hit;
  logic       victim;
  logic       victim_free;
  logic       push;
  logic       last_pair;

  // last valid row of the block
  always_comb begin
    if ({1'b0, block, 3'd7} < seq_len) begin
      block_high = {block, 3'd7};
    end else begin
      block_high = 16'(seq_len - 17'd1);
    end
  end

  assign block_ready = !active;

  always_ff @(posedge clk) begin
    if (block_valid && block_ready) begin
      query_block <= block;
      low_block <= block_low[15:7];
      low_key <= block_low[6:0];
      high_block <= block_high[15:7];
      high_key <= block_high[6:0];
      final_block <= block_final;
      key_block <= descending ? block_high[15:7] : block_low[15:7];
    end else if (push && !last_pair) begin
      key_block <= descending ? key_block - 9'd1 : key_block + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      descending <= 1'b0;
      first_pair <= 1'b0;
    end else begin
      if (block_valid && block_ready) begin
        active <= 1'b1;
        first_pair <= 1'b1;
      end else if (push) begin
        first_pair <= 1'b0;
        if (last_pair) begin
          active <= 1'b0;
          descending <= !descending;
        end
      end
      if (new_sequence) begin
        descending <= 1'b0;
      end
    end
  end

  // pair fields
  assign pair_query_block = query_block;
  assign pair_key_block = key_block;
  assign last_pair = descending ? (key_block == low_block) : (key_block == high_block);
  assign pair_first_key = (key_block == low_block) ? low_key : 7'd0;
  assign pair_last_key = (key_block == high_block) ? high_key : 7'd127;
  assign pair_block_first = first_pair;
  assign pair_block_last = last_pair;
  assign pair_final = last_pair && final_block;

  // slot choice: a hit, or else a free slot, the least recent first
  assign hit0 = tag_valid[0] && (tag_block[0] == key_block);
  assign hit1 = tag_valid[1] && (tag_block[1] == key_block);
  assign hit = hit0 || hit1;
  assign victim = (pending[!recent] == 3'd0) ? !recent : recent;
  assign victim_free = (pending[victim] == 3'd0);

  assign key_request = active && !hit && victim_free && pair_ready;
  assign key_request_block = key_block;
  assign key_request_slot = victim;

  assign push = active && pair_ready && (hit || key_grant);
  assign pair_valid = push;
  assign pair_slot = hit ? hit1 : victim;
  assign pair_gen = hit ? assign_gen[hit1] : assign_gen[victim] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      pending <= '0;
      assign_gen <= '0;
      recent <= 1'b0;
    end else begin
      if (new_sequence) begin
        tag_valid <= '0;
      end else if (push && !hit) begin
        tag_valid[victim] <= 1'b1;
      end
      if (push && !hit) begin
        assign_gen[victim] <= assign_gen[victim] + 2'd1;
      end
      if (push) begin
        recent <= pair_slot;
      end
      for (int s = 0; s < 2; s++) begin
        pending[s] <= pending[s] + 3'(push && pair_slot == 1'(s))
                      - 3'(stream_start && stream_slot == 1'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !hit) begin
      tag_block[victim] <= key_block;
    end
  end

endmodule
