module bank_gate_check
  import remosaic_pkg::*;
(
  // s2's data
  input logic              data2_clk,
  input logic              data2_enable,
  input logic              data2_test_enable,
  input logic              valid1,
  input logic [39:0]       data1,
  input logic [39:0]       data2,

  // FLAGS pending and held sets
  input logic              pending_clk,
  input logic              pending_enable,
  input logic              pending_test_enable,
  input logic              held_clk,
  input logic              held_enable,
  input logic              held_test_enable,
  input logic              status_rst_n,
  input logic              send,
  input logic [FLAG_W-1:0] events,
  input logic [FLAG_W-1:0] pending,
  input logic [FLAG_W-1:0] held,

  // Bayer data
  input logic              bay_clk,
  input logic              bay_enable,
  input logic              bay_test_enable,
  input logic              bay_rst_n,
  input logic              beat_out,
  input logic [11:0]       pixel0,
  input logic [11:0]       pixel1,
  input logic [23:0]       bay_data,

  // sequencer
  input logic              sequencer_clk,
  input logic              sequencer_enable,
  input logic              sequencer_test_enable,
  input logic              frame_rst_n,
  input logic              slot_valid,
  input logic [11:1]       delay_valid,
  input logic              frame_done,
  input logic [5:0]        drain
);

  // Next values, each sampled at the rising edge of the gate's source clock before any register moves. s2's
  // data and the held set have no hold term in the RTL, because the gate is their load. s2's data is read
  // only while s2's valid is high, which s1's valid sets at the same edge, so it must take s1's data at every
  // edge with valid1 high. The held set must take the pending set in the cycle that opens a transfer (send),
  // as the base revision's load did. The pending and Bayer next values are the RTL's own expressions,
  // computed here because the RTL names no signal for them.
  logic [39:0]       data2_next;
  logic [FLAG_W-1:0] pending_next;
  logic [FLAG_W-1:0] held_next;
  logic [23:0]       bay_next;

  assign data2_next = valid1 ? data1 : data2;
  assign pending_next = send ? events : (pending | events);
  assign held_next = send ? pending : held;
  assign bay_next = beat_out ? {pixel1, pixel0} : 24'd0;

  function automatic void blocked(string gate, string register, logic [39:0] present, logic [39:0] next);
    $display("BANK GATE FAIL at %0.3f ns: %s blocked an edge at which %s goes from 0x%0h to 0x%0h",
             $realtime, gate, register, present, next);
    $fatal(1, "bank gate check");
  endfunction

  always @(posedge data2_clk)
    if (!data2_enable && !data2_test_enable && data2_next != data2)
      blocked("u_input.u_gate_data2", "s2's data", data2, data2_next);

  always @(posedge pending_clk)
    if (status_rst_n && !pending_enable && !pending_test_enable && pending_next != pending)
      blocked("u_status.u_gate_pending", "the pending set", 40'(pending), 40'(pending_next));

  always @(posedge held_clk)
    if (!held_enable && !held_test_enable && held_next != held)
      blocked("u_status.u_gate_held", "the held set", 40'(held), 40'(held_next));

  always @(posedge bay_clk)
    if (bay_rst_n && !bay_enable && !bay_test_enable && bay_next != bay_data)
      blocked("u_gate_bay", "bay_data", 40'(bay_data), 40'(bay_next));

  // The sequencer's registers load while a slot is at s2 or in the valid pipeline, at a frame's end and while
  // the drain counts, each by its own condition in the RTL. Outside reset the gate must pass every such edge
  // and no other, since an edge passed between frames costs the idle power that the gate saves.
  logic sequencer_loads;

  assign sequencer_loads = slot_valid || (delay_valid != '0) || frame_done || (drain != 6'd0);

  always @(posedge sequencer_clk)
    if (frame_rst_n && !sequencer_test_enable) begin
      if (!sequencer_enable && sequencer_loads) begin
        $display("BANK GATE FAIL at %0.3f ns: u_frame.u_gate_sequencer blocked an edge at which the sequencer loads",
                 $realtime);
        $fatal(1, "bank gate check");
      end
      if (sequencer_enable && !sequencer_loads) begin
        $display("BANK GATE FAIL at %0.3f ns: u_frame.u_gate_sequencer passed an edge at which nothing behind it loads",
                 $realtime);
        $fatal(1, "bank gate check");
      end
    end

endmodule

bind remosaic bank_gate_check u_bank_gate_check (
  .data2_clk             (u_input.u_gate_data2.clk),
  .data2_enable          (u_input.u_gate_data2.enable),
  .data2_test_enable     (u_input.u_gate_data2.test_enable),
  .valid1                (u_input.valid1),
  .data1                 (u_input.data1),
  .data2                 (u_input.data2),
  .pending_clk           (u_status.u_gate_pending.clk),
  .pending_enable        (u_status.u_gate_pending.enable),
  .pending_test_enable   (u_status.u_gate_pending.test_enable),
  .held_clk              (u_status.u_gate_held.clk),
  .held_enable           (u_status.u_gate_held.enable),
  .held_test_enable      (u_status.u_gate_held.test_enable),
  .status_rst_n          (u_status.pix_rst_n),
  .send                  (u_status.send),
  .events                (u_status.pix_events),
  .pending               (u_status.pending),
  .held                  (u_status.held),
  .bay_clk               (u_gate_bay.clk),
  .bay_enable            (u_gate_bay.enable),
  .bay_test_enable       (u_gate_bay.test_enable),
  .bay_rst_n             (pix_rst_sync_n),
  .beat_out              (beat_out),
  .pixel0                (pixel0),
  .pixel1                (pixel1),
  .bay_data              (bay_data),
  .sequencer_clk         (u_frame.u_gate_sequencer.clk),
  .sequencer_enable      (u_frame.u_gate_sequencer.enable),
  .sequencer_test_enable (u_frame.u_gate_sequencer.test_enable),
  .frame_rst_n           (u_frame.rst_n),
  .slot_valid            (u_frame.slot_valid),
  .delay_valid           (u_frame.delay_valid),
  .frame_done            (u_frame.frame_done),
  .drain                 (u_frame.drain)
);
