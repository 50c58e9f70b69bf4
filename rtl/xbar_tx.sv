// Crossbar transmit
module xbar_tx
  import ingress_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              port_live,
  input  logic [NUM_VC-1:0]                 pick,
  input  logic [2:0]                        pick_vc,
  input  logic                              pick_release,
  input  logic [NUM_VC-1:0]                 front_head,
  input  logic [NUM_VC-1:0]                 front_tail,
  input  logic [NUM_VC-1:0]                 front_drop,
  input  logic [NUM_VC-1:0][7:0]            front_port_oh,
  input  logic [NUM_VC-1:0][7:0]            front_vc_oh,
  input  logic [NUM_VC-1:0][FLIT_WIDTH-1:0] front_data,
  output logic                              xbar_flit_valid,
  output logic [2:0]                        xbar_flit_port,
  output logic [2:0]                        xbar_flit_vc,
  output logic                              xbar_flit_head,
  output logic                              xbar_flit_tail,
  output logic                              xbar_flit_release,
  output logic [FLIT_WIDTH-1:0]             xbar_flit_data,
  output logic [2:0]                        out_input_vc,
  output logic                              ev_err_turnback
);

  logic [NUM_VC-1:0]     send;
  logic                  dropped_head;
  logic [7:0]            picked_port_oh;
  logic [7:0]            picked_vc_oh;
  logic                  picked_head;
  logic                  picked_tail;
  logic [2:0]            picked_port;
  logic [2:0]            picked_vc;
  logic [FLIT_WIDTH-1:0] picked_data;

  // A picked turn-back flit only leaves staging, so it selects nothing here.
  assign send = pick & ~front_drop;

  // one-hot output multiplexer
  always_comb begin
    picked_head    = 1'b0;
    picked_tail    = 1'b0;
    picked_port_oh = '0;
    picked_vc_oh   = '0;
    picked_data    = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      picked_head    = picked_head | (send[v] & front_head[v]);
      picked_tail    = picked_tail | (send[v] & front_tail[v]);
      picked_port_oh = picked_port_oh | ({8{send[v]}} & front_port_oh[v]);
      picked_vc_oh   = picked_vc_oh | ({8{send[v]}} & front_vc_oh[v]);
      picked_data    = picked_data | ({FLIT_WIDTH{send[v]}} & front_data[v]);
    end
  end

  // encode the route
  always_comb begin
    picked_port = 3'd0;
    picked_vc   = 3'd0;
    for (int n = 0; n < 8; n++) begin
      picked_port = picked_port | ({3{picked_port_oh[n]}} & 3'(n));
      picked_vc   = picked_vc | ({3{picked_vc_oh[n]}} & 3'(n));
    end
  end

  // count a turn-back packet when its head leaves staging
  assign dropped_head = (pick & front_drop & front_head) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_err_turnback <= 1'b0;
    end else begin
      ev_err_turnback <= dropped_head;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    xbar_flit_valid <= port_live && !rst && (send != '0);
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
      xbar_flit_port    <= picked_port;
      xbar_flit_vc      <= picked_vc;
      xbar_flit_head    <= picked_head;
      xbar_flit_tail    <= picked_tail;
      xbar_flit_release <= pick_release;
      out_input_vc      <= pick_vc;
    end
  end

  always_ff @(posedge clk) begin
    xbar_flit_data <= picked_data;
  end

endmodule
