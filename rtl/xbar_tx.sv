// Crossbar transmit sideband
module xbar_tx (
  input  logic       clk,
  input  logic       rst,
  input  logic       port_live,
  input  logic       sent_valid,
  input  logic       sent_send,
  input  logic [2:0] sent_vc,
  input  logic       sent_head,
  input  logic       sent_tail,
  input  logic       sent_drop,
  input  logic [2:0] sent_port,
  input  logic       sent_dateline,
  input  logic       sent_release,
  output logic       xbar_flit_valid,
  output logic [2:0] xbar_flit_port,
  output logic [2:0] xbar_flit_vc,
  output logic       xbar_flit_head,
  output logic       xbar_flit_tail,
  output logic       xbar_flit_release,
  output logic [2:0] out_input_vc,
  output logic       ev_err_turnback
);

  // count a turn-back packet when its head leaves staging
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_err_turnback <= 1'b0;
    end else begin
      ev_err_turnback <= sent_valid && sent_drop && sent_head;
    end
  end

  // output register, all zero without a flit
  always_ff @(posedge clk) begin
    xbar_flit_valid <= port_live && !rst && sent_send;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_flit_port    <= 3'd0;
      xbar_flit_vc      <= 3'd0;
      xbar_flit_head    <= 1'b0;
      xbar_flit_tail    <= 1'b0;
      xbar_flit_release <= 1'b0;
      out_input_vc      <= 3'd0;
    end else begin
      xbar_flit_port    <= {3{sent_send}} & sent_port;
      xbar_flit_vc      <= {3{sent_send}} & {sent_vc[2:1], sent_dateline};
      xbar_flit_head    <= sent_send && sent_head;
      xbar_flit_tail    <= sent_send && sent_tail;
      xbar_flit_release <= sent_send && sent_tail && sent_release;
      out_input_vc      <= sent_vc;
    end
  end

endmodule
