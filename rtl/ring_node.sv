// ============================================================================
// ring_node.sv : ring beat handling and request side of the crossing
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_ring,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_beat,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_beat,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    LINK_IDLE    = 2'd0,
    LINK_WAIT    = 2'd1,
    LINK_REQUEST = 2'd2
  } link_state_t;

  localparam logic [2:0] REPLY_SLOT = 3'd4;

  link_state_t state;
  link_state_t next_state;

  logic        acknowledge_sync;
  logic        core_reset_seen;
  logic        in_request;
  logic        in_for_node;
  logic [6:0]  in_hops;
  logic        in_flight;
  logic        node_busy;
  logic [2:0]  access_cycles;
  logic        wait_expired;
  logic        reply_slot;
  logic        accept;
  logic        refuse;
  logic        abort;
  logic        capture;
  logic        send_reply;
  logic        out_load;
  logic        out_valid;
  logic        reply_pending;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        reply_failed;
  logic [31:0] reply_value;
  logic [47:0] forward_beat;
  logic [47:0] refuse_beat;
  logic [47:0] reply_beat;
  logic [47:0] next_beat;

  // ==========================================================================
  // Crossing inputs
  // ==========================================================================

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The synchronized core reset asserts between clock edges, so it is
  // sampled by this one flop and only the sample is used below.
  always_ff @(posedge ring_clk) begin
    core_reset_seen <= core_reset_ring;
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  assign in_hops     = ring_in_beat[44:38];
  assign in_request  = ring_in_valid & ~ring_in_beat[47];
  assign in_for_node = in_request & (in_hops == 7'd0);

  assign in_flight  = (state == LINK_WAIT) | (state == LINK_REQUEST);
  assign node_busy  = in_flight | reply_pending;
  assign accept     = in_for_node & ~node_busy & ~ring_reset;
  assign refuse     = in_for_node & node_busy;
  assign send_reply = reply_pending & reply_slot & ~ring_in_valid;

  // ==========================================================================
  // Link state
  // ==========================================================================

  // Every access spends at least one cycle in LINK_WAIT, so that a core
  // reset pulse that ended just before the request arrived is seen before
  // the request is raised. The request also waits for acknowledge to fall,
  // since a ring reset can leave the core side mid-handshake.
  //
  // The wait ends after two cycles of a core reset that is still seen,
  // which is as long as the ring domain takes to see a release. A reset
  // held longer ends the access with the error reply, so the ring never
  // stalls behind a core that is held in reset.
  //
  // The same count holds every reply until the cycle in which a served
  // access replies, so an access that a core reset ends early still
  // replies 6 cycles after its request.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || !node_busy) begin
      access_cycles <= 3'd0;
    end else if (!reply_slot) begin
      access_cycles <= access_cycles + 3'd1;
    end
  end

  assign wait_expired = (access_cycles >= 3'd2);
  assign reply_slot   = (access_cycles == REPLY_SLOT);

  assign abort   = core_reset_seen & (((state == LINK_WAIT) & wait_expired) | (state == LINK_REQUEST));
  assign capture = (state == LINK_REQUEST) & acknowledge_sync;

  always_comb begin
    next_state = state;
    case (state)
      LINK_WAIT: begin
        if (abort) begin
          next_state = LINK_IDLE;
        end else if (!core_reset_seen && !acknowledge_sync) begin
          next_state = LINK_REQUEST;
        end
      end
      LINK_REQUEST: begin
        if (abort || capture) begin
          next_state = LINK_IDLE;
        end
      end
      // LINK_IDLE
      default: begin
        if (accept) begin
          next_state = LINK_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= LINK_IDLE;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else begin
      request <= (next_state == LINK_REQUEST);
    end
  end

  // Request fields, held while the request is up
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write   <= ring_in_beat[46];
      request_address <= ring_in_beat[37:32];
      request_data    <= ring_in_beat[31:0];
    end
  end

  // ==========================================================================
  // Reply
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reply_pending <= 1'b0;
    end else if (abort || capture) begin
      reply_pending <= 1'b1;
    end else if (send_reply) begin
      reply_pending <= 1'b0;
    end
  end

  // An abort wins over a capture in the same cycle, so an acknowledge that
  // meets a core reset still ends in error.
  always_ff @(posedge ring_clk) begin
    if (abort) begin
      reply_error <= 1'b1;
    end else if (capture) begin
      reply_error <= response_error;
    end
  end

  // Response data is held by the core side while acknowledge is up
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      reply_data <= response_data;
    end
  end

  // The error bit also covers a core reset seen while the reply waits for a
  // free cycle, so every access that meets a core reset ends in error.
  assign reply_failed = reply_error | core_reset_seen;
  assign reply_value  = (request_write | reply_failed) ? 32'd0 : reply_data;

  // ==========================================================================
  // Outgoing beat
  // ==========================================================================

  assign forward_beat = in_request ? {ring_in_beat[47:45], in_hops - 7'd1, ring_in_beat[37:0]} : ring_in_beat;
  assign refuse_beat  = {1'b1, ring_in_beat[46], 1'b1, 7'd0, ring_in_beat[37:32], 32'd0};
  assign reply_beat   = {1'b1, request_write, reply_failed, 7'd0, request_address, reply_value};

  always_comb begin
    if (send_reply) begin
      next_beat = reply_beat;
    end else if (refuse) begin
      next_beat = refuse_beat;
    end else begin
      next_beat = forward_beat;
    end
  end

  assign out_load = send_reply | (ring_in_valid & ~accept);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (out_load && !ring_reset) begin
      ring_out_beat <= next_beat;
    end
  end

  assign ring_out_valid = out_valid & ~ring_reset;

endmodule
