// Link receive
module link_rx
  import ingress_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       port_live,
  input  logic       link_ready,
  input  logic       link_flit_valid,
  input  logic [2:0] link_flit_vc,
  input  logic       link_flit_head,
  input  logic       link_flit_tail,
  input  logic       sent_valid,
  input  logic [2:0] sent_vc,
  output logic       pick_hold,
  output logic       link_credit_valid,
  output logic [2:0] link_credit_vc,
  output logic       d_valid,
  output logic       d_keep,
  output logic [2:0] d_vc,
  output logic       d_head,
  output logic       d_tail,
  output logic       ev_err_overflow,
  output logic       ev_err_sequence
);

  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);

  logic                               pin_valid;
  logic [2:0]                         pin_vc;
  logic                               pin_head;
  logic                               pin_tail;
  logic                               ready_seen;
  logic [NUM_VC-1:0]                  packet_open;
  logic [NUM_VC-1:0][COUNT_WIDTH-1:0] occupancy;
  logic [NUM_VC-1:0][COUNT_WIDTH-1:0] pending;
  logic [NUM_VC-1:0]                  pending_any;
  logic [2:0]                         pending_last;
  logic [2:0]                         pending_vc;
  logic                               pending_return;
  logic                               credit_valid_next;
  logic [2:0]                         credit_vc_next;
  logic                               overflow;
  logic                               accepted;
  logic                               sequence_error;
  logic                               discard;

  // input register beside the pins
  always_ff @(posedge clk) begin
    pin_valid <= link_flit_valid;
    pin_vc    <= link_flit_vc;
    pin_head  <= link_flit_head;
    pin_tail  <= link_flit_tail;
  end

  // A flit counts only if link_ready was high while it was at the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= link_ready;
    end
  end

  assign d_valid = pin_valid && ready_seen;
  assign d_vc    = pin_vc;
  assign d_head  = pin_head;
  assign d_tail  = pin_tail;

  // sideband checks
  assign overflow       = d_valid && occupancy[pin_vc] == COUNT_WIDTH'(RING_DEPTH);
  assign accepted       = d_valid && !overflow;
  assign sequence_error = pin_head ? packet_open[pin_vc] : !packet_open[pin_vc];
  assign d_keep         = accepted && !sequence_error;
  assign discard        = accepted && sequence_error;

  assign ev_err_overflow = overflow;
  assign ev_err_sequence = discard;

  // open and close packets
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= '0;
    end else if (d_keep) begin
      if (pin_head) begin
        packet_open[pin_vc] <= !pin_tail;
      end else if (pin_tail) begin
        packet_open[pin_vc] <= 1'b0;
      end
    end
  end

  // choose the next credit, a sent flit first
  for (genvar v = 0; v < NUM_VC; v++) begin : g_any
    assign pending_any[v] = pending[v] != '0;
  end

  always_comb begin
    pending_vc = pending_last;
    for (int step = 8; step >= 1; step--) begin
      if (pending_any[3'(pending_last + 3'(step))]) begin
        pending_vc = 3'(pending_last + 3'(step));
      end
    end
  end

  assign pending_return    = !sent_valid && pending_any != '0;
  assign credit_valid_next = sent_valid || pending_any != '0;
  assign credit_vc_next    = sent_valid ? sent_vc : pending_vc;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_last <= 3'd7;
    end else if (pending_return) begin
      pending_last <= pending_vc;
    end
  end

  // While a discarded flit's credit waits, no pick follows a pick, so the
  // credit port is free at least every second cycle.
  assign pick_hold = sent_valid && pending_any != '0;

  // count held and pending credits
  for (genvar v = 0; v < NUM_VC; v++) begin : g_count
    logic arrive;
    logic leave;
    logic drop_credit;
    logic return_credit;

    assign arrive        = accepted && pin_vc == 3'(v);
    assign drop_credit   = discard && pin_vc == 3'(v);
    assign return_credit = pending_return && pending_vc == 3'(v);
    assign leave         = (sent_valid && sent_vc == 3'(v)) || return_credit;

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy[v] <= '0;
      end else if (arrive != leave) begin
        occupancy[v] <= arrive ? occupancy[v] + 1'b1 : occupancy[v] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[v] <= '0;
      end else if (drop_credit != return_credit) begin
        pending[v] <= drop_credit ? pending[v] + 1'b1 : pending[v] - 1'b1;
      end
    end
  end

  // credit return register
  always_ff @(posedge clk) begin
    link_credit_valid <= port_live && !rst && credit_valid_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_credit_vc <= 3'd0;
    end else if (credit_valid_next) begin
      link_credit_vc <= credit_vc_next;
    end
  end

endmodule
