// Ring node: the ring hop and register file on ring_clk, and the four-phase handshake
// that carries a register snapshot to core_clk and the core's status back. The core
// writes its status a cycle before it raises the request. The ring side copies the
// status, the scale and settings_valid into held registers a cycle before it
// acknowledges, and only then applies the status to its registers. The core takes the
// image once it sees the acknowledge, and neither side changes its data until the
// handshake ends. While the ring side is in reset the core answers a snapshot request
// itself, keeping the scale it holds, and keeps its status for the first handshake after.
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
  output logic        snapshot_take,
  output logic [31:0] snapshot_scale
);

  // After a core reset no handshake starts for six ring cycles, so that a ring side
  // caught in mid-handshake has seen the request fall and cleared its state first.
  localparam logic [4:0] SETTLE_CYCLES = 5'd24;

  // ring side
  logic        expect_payload;
  logic        target;
  logic        target_write;
  logic [7:0]  target_address;
  logic        header;
  logic        register_write;
  logic [31:0] register_data;
  logic [31:0] scale;
  logic        settings_valid;
  logic        ring_out_valid_q;
  logic        ring_out_clk;
  logic        ring_resetting;
  logic        request_seen;
  logic        captured;
  logic        acknowledge;
  logic        status_capture;
  logic        status_apply;
  logic        held_busy;
  logic        held_error;
  logic [15:0] held_done;
  logic [31:0] image;
  logic        image_settings;
  logic        image_clk;

  // core side
  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    REQUEST,
    RELEASE
  } handshake_t;

  handshake_t  state;
  logic [4:0]  settle;
  logic        ring_down;
  logic        request;
  logic        acknowledge_seen;
  logic        snapshot_wanted;
  logic        snapshot_carried;
  logic        status_dirty;
  logic        error_pending;
  logic        done_event;
  logic [15:0] done_pending;
  logic        sent_busy;
  logic        sent_error;
  logic [15:0] sent_done;
  logic        handshake_start;
  logic        answered;
  logic        aborted;
  logic        skipped;
  logic        snapshot_accepted;
  logic        snapshot_settings;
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
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .write          (register_write),
    .address        (target_address),
    .write_data     (ring_in_data),
    .read_data      (register_data),
    .status_update  (status_apply),
    .status_busy    (held_busy),
    .status_error   (held_error),
    .status_done    (held_done),
    .score_scale    (scale),
    .settings_valid (settings_valid)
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

  // ring reset flag for the core, high from the first ring edge in reset to the
  // first edge after it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_resetting <= 1'b1;
    end else begin
      ring_resetting <= 1'b0;
    end
  end

  // handshake, ring side
  sync_bit request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign status_capture = request_seen && !captured;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
      status_apply <= 1'b0;
    end else begin
      captured <= request_seen;
      acknowledge <= request_seen && captured;
      status_apply <= status_capture;
    end
  end

  // The held copies take no reset, so that a ring reset never changes the image while
  // the core may be sampling it.
  clock_gate image_gate (
    .clk       (ring_clk),
    .enable    (status_capture),
    .scan_en   (scan_en),
    .gated_clk (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image <= scale;
    image_settings <= settings_valid;
    held_busy <= sent_busy;
    held_error <= sent_error;
    held_done <= sent_done;
  end

  // handshake, core side
  sync_bit acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_bit ring_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_resetting),
    .q     (ring_down)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 5'd0) begin
      settle <= settle - 5'd1;
    end
  end

  assign handshake_start = (state == IDLE) && (settle == 5'd0) && !ring_down && !acknowledge_seen
                           && (snapshot_wanted || status_dirty);

  // A ring reset ends a handshake at once, and a snapshot wanted while the ring side
  // is in reset is answered without one.
  assign answered = (state == REQUEST) && acknowledge_seen && !ring_down;
  assign aborted = ring_down && (state == PREPARE || state == REQUEST);
  assign skipped = ring_down && (state == IDLE) && snapshot_wanted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_accepted <= 1'b0;
    end else begin
      snapshot_valid <= ((answered || aborted) && snapshot_carried) || skipped;
      snapshot_accepted <= answered;
      case (state)
        IDLE: begin
          if (handshake_start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (ring_down) begin
            state <= RELEASE;
          end else begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ring_down || acknowledge_seen) begin
            state <= RELEASE;
            request <= 1'b0;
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
    snapshot_settings <= image_settings;
  end

  assign snapshot_take = snapshot_accepted && snapshot_settings;

  // Status goes out with each handshake. Events of the start cycle travel in this
  // handshake, except a new descriptor, which needs a handshake that begins after it,
  // and a descriptor end, which the count takes a cycle late. A wrong echo starts a
  // handshake of its own, so that it reaches index_error whether or not a descriptor
  // starts or ends after its beat.
  // The core sees the end of a ring reset a ring cycle and a synchronizer late, and
  // the ring side already runs by then, so status is kept while ring_down is high and
  // goes out with the first handshake after it. That handshake also comes when nothing
  // fell due, so that busy is right again after every ring reset. A handshake that the
  // ring reset cuts takes its status back, to send it again. Descriptor ends are
  // counted, since several can end during one ring reset. desc_done comes late in the
  // cycle, so the count takes it from done_event, a cycle later.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_event <= 1'b0;
    end else begin
      done_event <= desc_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_wanted <= 1'b0;
      snapshot_carried <= 1'b0;
      status_dirty <= 1'b0;
      error_pending <= 1'b0;
      done_pending <= '0;
    end else if (handshake_start) begin
      snapshot_wanted <= snapshot_request;
      snapshot_carried <= snapshot_wanted;
      status_dirty <= snapshot_request || desc_done;
      error_pending <= 1'b0;
      done_pending <= '0;
    end else begin
      snapshot_wanted <= snapshot_request || (snapshot_wanted && !skipped);
      status_dirty <= status_dirty || snapshot_request || desc_done || ring_down || index_error;
      error_pending <= error_pending || index_error || (aborted && sent_error);
      done_pending <= done_pending + 16'(done_event) + (aborted ? sent_done : 16'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (handshake_start) begin
      sent_busy <= desc_active;
      sent_error <= error_pending || index_error;
      sent_done <= done_pending + 16'(done_event);
    end
  end

endmodule
