// ============================================================================
// ring_master.sv : ring master and the traffic of the other nodes
// ============================================================================

`timescale 1ns/1ps

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_beat,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_beat
);

  import sequencer_bench_pkg::*;

  localparam int REPLY_TIMEOUT = 40;
  localparam int REPLY_CYCLES  = 6;

  logic        reset_meta = 1'b0;
  logic        reset_sync = 1'b0;
  logic        drive_valid = 1'b0;
  logic [47:0] drive_beat  = '0;

  // What the node took at the last two edges: 0 idle, 1 passed on, 2 own
  // request, 3 request while busy
  int          sent_what [2] = '{0, 0};
  logic [47:0] sent_beat [2] = '{48'd0, 48'd0};
  ring_access  sent_access [2] = '{null, null};

  ring_access  active = null;
  longint      reply_due = 0;
  logic [47:0] last_out_beat  = '0;
  bit          seen_out = 1'b0;

  // Reset synchronizer with asynchronous assertion, as the node's
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_meta <= 1'b0;
      reset_sync <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_sync <= reset_meta;
    end
  end

  function automatic logic [47:0] passed_on(logic [47:0] beat);
    if (beat[47:46] < 2) return {beat[47:45], beat[44:38] - 7'd1, beat[37:0]};
    return beat;
  endfunction

  function automatic logic [47:0] background_beat();
    logic [47:0] beat;
    beat[47:46] = 2'(random_range(0, 3));
    beat[45]    = 1'(random_range(0, 1));
    beat[44:38] = 7'(random_range(1, 127));
    beat[37:32] = 6'(random_range(0, 63));
    beat[31:0]  = random_word();
    return beat;
  endfunction

  function automatic bit near_core_release(ring_access access);
    realtime take = access.sent_time + RING_PERIOD;
    return take >= core_release_time - RING_PERIOD && take < core_release_time + 2.0 * RING_PERIOD;
  endfunction

  function automatic logic [47:0] request_beat(ring_access access);
    return {2'(access.kind), 1'b0, 7'(access.hops), 6'(access.address), access.data};
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !reset_sync) begin
      automatic bit releasing = ring_rst_n && reset_meta;
      ring_edges++;
      if (ring_out_valid !== 1'b0 && ring_edges > 3) begin
        fail($sformatf("ring_out_valid is %b while the ring node is in reset", ring_out_valid));
      end
      if (active != null) begin
        active.dropped = 1'b1;
        active.done    = 1'b1;
        active         = null;
      end
      sent_what[0]   = 0;
      sent_what[1]   = 0;
      seen_out       = 1'b0;
      drive_valid   <= 1'b0;

      // The first request goes out on the releasing edge, so the node sees it
      // in its first cycle out of reset.
      if (releasing && ring_queue.size() > 0) begin
        automatic ring_access access = ring_queue[0];
        ring_queue.delete(0);
        drive_valid         <= 1'b1;
        drive_beat          <= request_beat(access);
        access.sent         = 1'b1;
        access.sent_edge    = ring_edges;
        access.sent_time    = $realtime;
        access.sent_core_cycle = core_cycle;
        sent_what[0]        = 2;
        sent_beat[0]        = request_beat(access);
        sent_access[0]      = access;
        active              = access;
        reply_due           = ring_edges + 1 + REPLY_CYCLES;
      end
    end else begin
      automatic int          what      = sent_what[1];
      automatic logic [47:0] beat      = sent_beat[1];
      automatic ring_access  requester = sent_access[1];
      ring_edges++;

      if (trace_on && (ring_out_valid || drive_valid)) begin
        $display("TRACE ring %0d in %b %h out %b %h", ring_edges, ring_in_valid, ring_in_beat, ring_out_valid, ring_out_beat);
      end

      // A reply waits for a cycle in which no other beat leaves the node
      if (active != null && ring_edges == reply_due && what != 0) reply_due++;

      // Output checks
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (seen_out && !ring_out_valid && ring_out_beat !== last_out_beat) begin
        fail($sformatf("ring_out_beat changed from %h to %h with ring_out_valid low", last_out_beat, ring_out_beat));
      end
      case (what)
        1: begin
          if (ring_out_valid !== 1'b1 || ring_out_beat !== passed_on(beat)) begin
            fail($sformatf("ring beat %h should leave as %h, the node sent valid %b beat %h",
                           beat, passed_on(beat), ring_out_valid, ring_out_beat));
          end
        end
        3: begin
          logic [47:0] expected;
          expected = {requester.kind == 0 ? 2'd2 : 2'd3, 1'b1, 7'd0, 6'(requester.address), 32'd0};
          if (ring_out_valid !== 1'b1 || ring_out_beat !== expected) begin
            fail($sformatf("request %h sent while the node was busy: expected an error reply at once, the node sent valid %b beat %h",
                           beat, ring_out_valid, ring_out_beat));
          end
          requester.reply      = ring_out_beat;
          requester.reply_edge = ring_edges;
          requester.reply_time = $realtime;
          requester.reply_core_cycle = core_cycle;
          requester.done       = 1'b1;
        end
        default: begin
          if (ring_out_valid === 1'b1) begin
            if (active == null || ring_edges <= active.sent_edge + 1) begin
              fail($sformatf("the node sent beat %h with no access of its own in flight", ring_out_beat));
            end else if (ring_out_beat[47:46] != (active.kind == 0 ? 2'd2 : 2'd3) || ring_out_beat[37:32] != 6'(active.address)) begin
              fail($sformatf("reply %h does not answer request %h", ring_out_beat, request_beat(active)));
              active.reply = ring_out_beat;
              active.done  = 1'b1;
              active       = null;
            end else begin
              // The six cycles are ring_clk cycles, so they do not hold
              // with the node on core_clk in test mode. The node's copy of
              // the core reset is released on ring_clk, so a request taken
              // within two ring cycles of the release may be served later.
              if (ring_reply_fixed && ring_edges != reply_due && !near_core_release(active)) begin
                fail($sformatf("ring_out_beat: reply %h left the node %0d ring cycles after request %h was on ring_in, expected %0d",
                               ring_out_beat, ring_edges - active.sent_edge - 1, request_beat(active), reply_due - active.sent_edge - 1));
              end
              if (ring_out_beat[44:38] != 7'd0 || ((ring_out_beat[47:46] == 2'd3 || ring_out_beat[45]) && ring_out_beat[31:0] != 32'd0)) begin
                fail($sformatf("ring_out_beat: reply %h to request %h must have hops 0, and zero data if it is a write or error reply",
                               ring_out_beat, request_beat(active)));
              end
              active.reply      = ring_out_beat;
              active.reply_edge = ring_edges;
              active.reply_time = $realtime;
              active.reply_core_cycle = core_cycle;
              active.done       = 1'b1;
              active            = null;
            end
          end
        end
      endcase
      if (ring_out_valid === 1'b1) seen_out = 1'b1;
      last_out_beat = ring_out_beat;
      if (active != null && ring_edges > active.sent_edge + REPLY_TIMEOUT) begin
        fail($sformatf("no reply to ring request %h within %0d ring cycles", request_beat(active), REPLY_TIMEOUT));
        active.dropped = 1'b1;
        active.done    = 1'b1;
        active         = null;
      end

      // Next beat: own request, a request while busy, traffic, or idle
      sent_what[1]   = sent_what[0];
      sent_beat[1]   = sent_beat[0];
      sent_access[1] = sent_access[0];
      sent_what[0]   = 0;
      sent_access[0] = null;
      if (active == null && ring_queue.size() > 0) begin
        automatic ring_access access = ring_queue[0];
        ring_queue.delete(0);
        access.sent         = 1'b1;
        access.sent_edge    = ring_edges;
        access.sent_time    = $realtime;
        access.sent_core_cycle = core_cycle;
        sent_what[0]        = 2;
        sent_beat[0]        = request_beat(access);
        sent_access[0]      = access;
        active              = access;
        reply_due           = ring_edges + 1 + REPLY_CYCLES;
      end else if (active != null && ring_busy_probe != null && ring_edges > active.sent_edge + 1) begin
        sent_what[0]        = 3;
        sent_beat[0]        = request_beat(ring_busy_probe);
        sent_access[0]      = ring_busy_probe;
        ring_busy_probe.sent      = 1'b1;
        ring_busy_probe.sent_edge = ring_edges;
        ring_busy_probe     = null;
      end else if (ring_background_percent > 0 && random_range(0, 99) < ring_background_percent) begin
        sent_what[0]        = 1;
        sent_beat[0]        = background_beat();
      end
      drive_valid <= sent_what[0] != 0;
      if (sent_what[0] != 0) drive_beat <= sent_beat[0];
    end
  end

  assign ring_in_valid = drive_valid && reset_sync;
  assign ring_in_beat  = drive_beat;

endmodule
