// Ring node: the ring hop and register file on ring_clk, and the four-phase handshake
// that carries a register snapshot to core_clk and the core's status back. The core
// writes its status a cycle before it raises the request, and the ring side takes the
// status and copies the scale into a held image a cycle before it acknowledges. The core
// takes the image once it sees the acknowledge, and neither side changes its data until
// the handshake ends.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // ring ports
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // core side
  input  logic        snapshot_request,
  input  logic        desc_active,
  input  logic        desc_done,
  input  logic        index_error,
  output logic        snapshot_valid,
  output logic [31:0] snapshot_scale
);

  // ring side
  logic        expect_payload;
  logic        target;
  logic        target_write;
  logic [7:0]  target_address;
  logic        header;
  logic        register_write;
  logic [31:0] register_data;
  logic [31:0] scale;
  logic        ring_out_valid_q;
  logic        ring_out_clk;
  logic        request_seen;
  logic        captured;
  logic        acknowledge;
  logic        status_update;
  logic [31:0] image;
  logic        image_clk;

  // core side
  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    REQUEST,
    RELEASE
  } handshake_t;

  handshake_t  state;
  logic        request;
  logic        acknowledge_seen;
  logic        snapshot_wanted;
  logic        snapshot_carried;
  logic        status_dirty;
  logic        error_pending;
  logic        done_pending;
  logic        sent_busy;
  logic        sent_error;
  logic        sent_done;
  logic        handshake_start;
  logic        snapshot_clk;

  // ring words, a header and then its payload
  assign header = !expect_payload;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_payload <= 1'b0;
      target <= 1'b0;
    end else if (ring_in_valid) begin
      expect_payload <= header;
      target <= header && (ring_in_data[31:24] == 8'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && header) begin
      target_write <= ring_in_data[23];
      target_address <= ring_in_data[7:0];
    end
  end

  assign register_write = ring_in_valid && !header && target && target_write;

  ring_registers registers (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .scan_en       (scan_en),
    .write         (register_write),
    .address       (target_address),
    .write_data    (ring_in_data),
    .read_data     (register_data),
    .status_update (status_update),
    .status_busy   (sent_busy),
    .status_error  (sent_error),
    .status_done   (sent_done),
    .score_scale   (scale)
  );

  // ring hop
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
    end
  end

  clock_gate ring_out_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_out_clk)
  );

  always_ff @(posedge ring_out_clk) begin
    if (header) begin
      ring_out_data <= {ring_in_data[31:24] - 8'd1, ring_in_data[23:0]};
    end else if (target && !target_write) begin
      ring_out_data <= register_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  assign ring_out_valid = ring_out_valid_q && ring_rst_n;

  // handshake, ring side
  sync_bit request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign status_update = request_seen && !captured;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      captured <= request_seen;
      acknowledge <= request_seen && captured;
    end
  end

  clock_gate image_gate (
    .clk       (ring_clk),
    .enable    (status_update),
    .scan_en   (scan_en),
    .gated_clk (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image <= scale;
  end

  // handshake, core side
  sync_bit acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign handshake_start = (state == IDLE) && !acknowledge_seen
                           && (snapshot_wanted || status_dirty);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (handshake_start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= REQUEST;
          request <= 1'b1;
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state <= RELEASE;
            request <= 1'b0;
            snapshot_valid <= snapshot_carried;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  clock_gate snapshot_gate (
    .clk       (core_clk),
    .enable    (state == REQUEST && acknowledge_seen && snapshot_carried),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_scale <= image;
  end

  // Status goes out with each handshake. Events of the start cycle travel in this
  // handshake, except a new descriptor, which needs a handshake that begins after it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_wanted <= 1'b0;
      snapshot_carried <= 1'b0;
      status_dirty <= 1'b0;
      error_pending <= 1'b0;
      done_pending <= 1'b0;
    end else if (handshake_start) begin
      snapshot_wanted <= snapshot_request;
      snapshot_carried <= snapshot_wanted;
      status_dirty <= snapshot_request || desc_done;
      error_pending <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      snapshot_wanted <= snapshot_wanted || snapshot_request;
      status_dirty <= status_dirty || snapshot_request || desc_done;
      error_pending <= error_pending || index_error;
      done_pending <= done_pending || desc_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (handshake_start) begin
      sent_busy <= desc_active;
      sent_error <= error_pending || index_error;
      sent_done <= done_pending || desc_done;
    end
  end

endmodule
