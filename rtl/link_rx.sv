// Link receive
module link_rx
  import ingress_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_live,
  input  logic                  link_ready,
  input  logic                  link_flit_valid,
  input  logic [2:0]            link_flit_vc,
  input  logic                  link_flit_head,
  input  logic                  link_flit_tail,
  input  logic [FLIT_WIDTH-1:0] link_flit_data,
  input  logic [NUM_VC-1:0]     pick,
  input  logic                  pick_valid,
  input  logic [2:0]            pick_vc,
  output logic                  pick_hold,
  output logic                  link_credit_valid,
  output logic [2:0]            link_credit_vc,
  output logic                  d_valid,
  output logic                  d_keep,
  output logic [2:0]            d_vc,
  output logic                  d_head,
  output logic                  d_tail,
  output logic [FLIT_WIDTH-1:0] d_data,
  output logic                  ev_err_overflow,
  output logic                  ev_err_sequence
);

  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);

  logic                               in_valid;
  logic [2:0]                         in_vc;
  logic                               in_head;
  logic                               in_tail;
  logic [FLIT_WIDTH-1:0]              in_data;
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

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_vc    <= 3'd0;
      in_head  <= 1'b0;
      in_tail  <= 1'b0;
    end else begin
      in_valid <= link_flit_valid & link_ready;
      in_vc    <= link_flit_vc;
      in_head  <= link_flit_head;
      in_tail  <= link_flit_tail;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= link_flit_data;
  end

  // sideband checks
  assign overflow       = in_valid && occupancy[in_vc] == COUNT_WIDTH'(RING_DEPTH);
  assign accepted       = in_valid && !overflow;
  assign sequence_error = in_head ? packet_open[in_vc] : !packet_open[in_vc];
  assign d_keep         = accepted && !sequence_error;
  assign discard        = accepted && !d_keep;

  assign ev_err_overflow = overflow;
  assign ev_err_sequence = accepted && sequence_error;

  // open and close packets
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= '0;
    end else if (accepted && !sequence_error) begin
      if (in_head) begin
        packet_open[in_vc] <= !in_tail;
      end else if (in_tail) begin
        packet_open[in_vc] <= 1'b0;
      end
    end
  end

  // choose the next credit, a pick first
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

  assign pending_return    = !pick_valid && pending_any != '0;
  assign credit_valid_next = pick_valid || pending_any != '0;
  assign credit_vc_next    = pick_valid ? pick_vc : pending_vc;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_last <= 3'd7;
    end else if (pending_return) begin
      pending_last <= pending_vc;
    end
  end

  // While a discarded flit's credit waits, a pick is followed by a cycle
  // without one, so the credit port is free at least every second cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_hold <= 1'b0;
    end else begin
      pick_hold <= pick_valid && (pending_any != '0 || discard);
    end
  end

  // count held and pending credits
  for (genvar v = 0; v < NUM_VC; v++) begin : g_count
    logic                   arrive;
    logic                   drop_credit;
    logic                   return_credit;
    logic [COUNT_WIDTH-1:0] occupancy_stay;
    logic [COUNT_WIDTH-1:0] occupancy_leave;

    assign arrive        = accepted && in_vc == 3'(v);
    assign drop_credit   = discard && in_vc == 3'(v);
    assign return_credit = pending_return && pending_vc == 3'(v);

    // A credit leaves VC v for its pick or, without a pick, for a waiting
    // discard. The pick of v selects last.
    assign occupancy_stay  = arrive ? occupancy[v] + 1'b1 : occupancy[v];
    assign occupancy_leave = arrive ? occupancy[v] : occupancy[v] - 1'b1;

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy[v] <= '0;
      end else begin
        occupancy[v] <= pick[v] || return_credit ? occupancy_leave : occupancy_stay;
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

  assign d_valid = in_valid;
  assign d_vc    = in_vc;
  assign d_head  = in_head;
  assign d_tail  = in_tail;
  assign d_data  = in_data;

endmodule
