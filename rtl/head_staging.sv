// Head staging
module head_staging
  import ingress_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [NUM_VC-1:0]                 pick,
  input  logic                              bypass_valid,
  input  logic [2:0]                        bypass_vc,
  input  logic                              bypass_head,
  input  logic                              bypass_tail,
  input  logic                              bypass_drop,
  input  logic [2:0]                        bypass_port,
  input  logic [2:0]                        bypass_out_vc,
  input  logic [FLIT_WIDTH-1:0]             bypass_data,
  input  logic                              refill_valid,
  input  logic [2:0]                        refill_vc,
  input  logic                              refill_head,
  input  logic                              refill_tail,
  input  logic                              refill_drop,
  input  logic [2:0]                        refill_port,
  input  logic [2:0]                        refill_out_vc,
  input  logic [FLIT_WIDTH-1:0]             refill_data,
  output logic [NUM_VC-1:0][1:0]            stage_count,
  output logic [NUM_VC-1:0]                 front_valid,
  output logic [NUM_VC-1:0]                 front_head,
  output logic [NUM_VC-1:0]                 front_tail,
  output logic [NUM_VC-1:0]                 front_drop,
  output logic [NUM_VC-1:0]                 front_mature,
  output logic [NUM_VC-1:0][7:0]            front_port_oh,
  output logic [NUM_VC-1:0][7:0]            front_vc_oh,
  output logic [NUM_VC-1:0][FLIT_WIDTH-1:0] front_data,
  output logic [NUM_VC-1:0]                 next_valid,
  output logic [NUM_VC-1:0]                 next_head,
  output logic [NUM_VC-1:0]                 next_drop,
  output logic [NUM_VC-1:0][7:0]            next_port_oh,
  output logic [NUM_VC-1:0][7:0]            next_vc_oh,
  output logic                              stage_empty
);

  // A staged flit carries {drop, tail, head, port one-hot, VC one-hot}.
  localparam int TAG_WIDTH = 19;

  logic [15:0] bypass_route;
  logic [15:0] refill_route;

  // decode routes to one-hot
  // A turn-back head gets an empty route, so its pick reaches no output VC.
  for (genvar n = 0; n < 8; n++) begin : g_route
    assign bypass_route[8+n] = !bypass_drop && bypass_port == 3'(n);
    assign bypass_route[n]   = !bypass_drop && bypass_out_vc == 3'(n);
    assign refill_route[8+n] = !refill_drop && refill_port == 3'(n);
    assign refill_route[n]   = !refill_drop && refill_out_vc == 3'(n);
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic                                   write_bypass;
    logic                                   write_refill;
    logic                                   write;
    logic                                   pop;
    logic                                   write_head;
    logic [TAG_WIDTH-1:0]                   bypass_tag;
    logic [TAG_WIDTH-1:0]                   refill_tag;
    logic [16:0]                            write_route;
    logic [16:0]                            last_route;
    logic [1:0]                             count;
    logic                                   mature;
    logic                                   front_from_bypass;
    logic                                   next_from_entry;
    logic [STAGE_DEPTH-1:0][TAG_WIDTH-1:0]  entry_tag;
    logic [STAGE_DEPTH-1:0][FLIT_WIDTH-1:0] entry_data;

    // select the write source
    assign write_bypass = bypass_valid && bypass_vc == 3'(v);
    assign write_refill = refill_valid && refill_vc == 3'(v);
    assign write        = write_bypass || write_refill;
    assign pop          = pick[v];
    assign write_head   = write_bypass ? bypass_head : refill_head;

    // body flits follow the route and drop mark of their head
    always_comb begin
      if (!bypass_head) begin
        bypass_tag = {last_route[16], bypass_tail, 1'b0, last_route[15:0]};
      end else begin
        bypass_tag = {bypass_drop, bypass_tail, 1'b1, bypass_route};
      end
    end

    always_comb begin
      if (!refill_head) begin
        refill_tag = {last_route[16], refill_tail, 1'b0, last_route[15:0]};
      end else begin
        refill_tag = {refill_drop, refill_tail, 1'b1, refill_route};
      end
    end

    assign write_route = write_bypass ? {bypass_tag[18], bypass_tag[15:0]} : {refill_tag[18], refill_tag[15:0]};

    // A head that bypasses into the front waits one cycle before it can be
    // picked, which gives the specified four cycles into an owned output VC.
    // Refilled heads are not held back, so a VC fed from its ring keeps up.
    assign front_from_bypass = write_bypass && count == (pop ? 2'd1 : 2'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        count  <= 2'd0;
        mature <= 1'b0;
      end else begin
        count  <= count + 2'(write) - 2'(pop);
        mature <= !front_from_bypass;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        last_route <= '0;
      end else if (write && write_head) begin
        last_route <= write_route;
      end
    end

    // entries, front at index 0, each on its own clock gate
    for (genvar k = 0; k < STAGE_DEPTH; k++) begin : g_entry
      logic                  gated_clk;
      logic [TAG_WIDTH-1:0]  tag;
      logic [FLIT_WIDTH-1:0] data;
      logic                  load_write;
      logic                  load_bypass;
      logic                  load_refill;
      logic                  load_shift;
      logic [TAG_WIDTH-1:0]  shift_tag;
      logic [FLIT_WIDTH-1:0] shift_data;

      assign load_write  = write && count == (pop ? 2'(k + 1) : 2'(k));
      assign load_bypass = load_write && write_bypass;
      assign load_refill = load_write && !write_bypass;

      if (k < STAGE_DEPTH - 1) begin : g_shift
        assign load_shift = pop && !load_write;
        assign shift_tag  = entry_tag[k+1];
        assign shift_data = entry_data[k+1];
      end else begin : g_last
        assign load_shift = 1'b0;
        assign shift_tag  = '0;
        assign shift_data = '0;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || load_write || load_shift),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // The gate opens only to load, so the sources form a one-hot AND-OR
      // with no hold term.
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          tag <= '0;
        end else begin
          tag <= ({TAG_WIDTH{load_bypass}} & bypass_tag)
               | ({TAG_WIDTH{load_refill}} & refill_tag)
               | ({TAG_WIDTH{load_shift}} & shift_tag);
        end
      end

      always_ff @(posedge gated_clk) begin
        data <= ({FLIT_WIDTH{load_bypass}} & bypass_data)
              | ({FLIT_WIDTH{load_refill}} & refill_data)
              | ({FLIT_WIDTH{load_shift}} & shift_data);
      end

      assign entry_tag[k]  = tag;
      assign entry_data[k] = data;
    end

    // check that a write always finds a free entry
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write && !pop && count == 2'(STAGE_DEPTH)));
      end
    end

    // front and next front
    assign stage_count[v]   = count;
    assign front_valid[v]   = count != 2'd0;
    assign front_drop[v]    = entry_tag[0][18];
    assign front_tail[v]    = entry_tag[0][17];
    assign front_head[v]    = entry_tag[0][16];
    assign front_mature[v]  = mature;
    assign front_port_oh[v] = entry_tag[0][15:8];
    assign front_vc_oh[v]   = entry_tag[0][7:0];
    assign front_data[v]    = entry_data[0];

    assign next_from_entry = pop ? count >= 2'd2 : count != 2'd0;
    assign next_valid[v]   = next_from_entry || write;

    always_comb begin
      if (!next_from_entry) begin
        next_drop[v]    = write_route[16];
        next_head[v]    = write_head;
        next_port_oh[v] = write_route[15:8];
        next_vc_oh[v]   = write_route[7:0];
      end else if (pop) begin
        next_drop[v]    = entry_tag[1][18];
        next_head[v]    = entry_tag[1][16];
        next_port_oh[v] = entry_tag[1][15:8];
        next_vc_oh[v]   = entry_tag[1][7:0];
      end else begin
        next_drop[v]    = entry_tag[0][18];
        next_head[v]    = entry_tag[0][16];
        next_port_oh[v] = entry_tag[0][15:8];
        next_vc_oh[v]   = entry_tag[0][7:0];
      end
    end
  end

  // report an empty staging
  always_comb begin
    stage_empty = 1'b1;
    for (int v = 0; v < NUM_VC; v++) begin
      stage_empty = stage_empty && !front_valid[v];
    end
  end

endmodule
