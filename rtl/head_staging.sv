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
  input  logic                              bypass_valid_keep,
  input  logic                              bypass_valid_pop,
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
  output logic [NUM_VC-1:0]                 next_valid_keep,
  output logic [NUM_VC-1:0]                 next_head_keep,
  output logic [NUM_VC-1:0]                 next_drop_keep,
  output logic [NUM_VC-1:0][7:0]            next_port_oh_keep,
  output logic [NUM_VC-1:0][7:0]            next_vc_oh_keep,
  output logic [NUM_VC-1:0]                 next_valid_pop,
  output logic [NUM_VC-1:0]                 next_head_pop,
  output logic [NUM_VC-1:0]                 next_drop_pop,
  output logic [NUM_VC-1:0][7:0]            next_port_oh_pop,
  output logic [NUM_VC-1:0][7:0]            next_vc_oh_pop,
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
    logic                                   write_bypass_keep;
    logic                                   write_bypass_pop;
    logic                                   write_refill;
    logic                                   write_keep;
    logic                                   write_pop;
    logic                                   write;
    logic                                   write_bypass;
    logic                                   pop;
    logic                                   write_head_keep;
    logic                                   write_head_pop;
    logic [TAG_WIDTH-1:0]                   bypass_tag;
    logic [TAG_WIDTH-1:0]                   refill_tag;
    logic [16:0]                            write_route_keep;
    logic [16:0]                            write_route_pop;
    logic [16:0]                            last_route;
    logic                                   last_route_load;
    logic [1:0]                             count;
    logic [1:0]                             count_keep;
    logic [1:0]                             count_pop;
    logic                                   mature;
    logic                                   mature_keep;
    logic                                   mature_pop;
    logic                                   next_from_entry_keep;
    logic                                   next_from_entry_pop;
    logic [STAGE_DEPTH-1:0][TAG_WIDTH-1:0]  entry_tag;
    logic [STAGE_DEPTH-1:0][FLIT_WIDTH-1:0] entry_data;

    // select the write source, without and with a pop of this VC
    // A bypass into this VC depends on its own pick only, so both cases are
    // formed here and the pick selects between them at each register.
    assign write_bypass_keep = bypass_valid_keep && bypass_vc == 3'(v);
    assign write_bypass_pop  = bypass_valid_pop && bypass_vc == 3'(v);
    assign write_refill      = refill_valid && refill_vc == 3'(v);
    assign write_keep        = write_bypass_keep || write_refill;
    assign write_pop         = write_bypass_pop || write_refill;
    assign pop               = pick[v];
    assign write             = pop ? write_pop : write_keep;
    assign write_bypass      = pop ? write_bypass_pop : write_bypass_keep;
    assign write_head_keep   = write_bypass_keep ? bypass_head : refill_head;
    assign write_head_pop    = write_bypass_pop ? bypass_head : refill_head;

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

    assign write_route_keep = write_bypass_keep ? {bypass_tag[18], bypass_tag[15:0]} : {refill_tag[18], refill_tag[15:0]};
    assign write_route_pop  = write_bypass_pop ? {bypass_tag[18], bypass_tag[15:0]} : {refill_tag[18], refill_tag[15:0]};

    // A head that bypasses into the front waits one cycle before it can be
    // picked, which gives the specified four cycles into an owned output VC.
    // Refilled heads are not held back, so a VC fed from its ring keeps up.
    assign mature_keep = !(write_bypass_keep && count == 2'd0);
    assign mature_pop  = !(write_bypass_pop && count == 2'd1);
    assign count_keep  = count + 2'(write_keep);
    assign count_pop   = count + 2'(write_pop) - 2'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        count  <= 2'd0;
        mature <= 1'b0;
      end else begin
        count  <= pop ? count_pop : count_keep;
        mature <= pop ? mature_pop : mature_keep;
      end
    end

    // The route of the last head is loaded through the pick-selected write,
    // one mux level after the pick, to save a copy of 17 bits per VC.
    assign last_route_load = pop ? write_pop && write_head_pop : write_keep && write_head_keep;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_route <= '0;
      end else if (last_route_load) begin
        last_route <= write_bypass ? {bypass_tag[18], bypass_tag[15:0]} : {refill_tag[18], refill_tag[15:0]};
      end
    end

    // entries, front at index 0, each on its own clock gate
    for (genvar k = 0; k < STAGE_DEPTH; k++) begin : g_entry
      logic                  gated_clk;
      logic [TAG_WIDTH-1:0]  tag;
      logic [FLIT_WIDTH-1:0] data;
      logic                  load_write_keep;
      logic                  load_write_pop;
      logic                  load_bypass_keep;
      logic                  load_bypass_pop;
      logic                  load_refill_keep;
      logic                  load_refill_pop;
      logic                  load_shift_pop;
      logic                  load_bypass;
      logic                  load_refill;
      logic                  load_shift;
      logic                  enable;
      logic                  hold;
      logic [TAG_WIDTH-1:0]  tag_keep;
      logic [TAG_WIDTH-1:0]  tag_pop;
      logic [TAG_WIDTH-1:0]  shift_tag;
      logic [FLIT_WIDTH-1:0] shift_data;

      assign load_write_keep  = write_keep && count == 2'(k);
      assign load_write_pop   = write_pop && count == 2'(k + 1);
      assign load_bypass_keep = load_write_keep && write_bypass_keep;
      assign load_bypass_pop  = load_write_pop && write_bypass_pop;
      assign load_refill_keep = load_write_keep && !write_bypass_keep;
      assign load_refill_pop  = load_write_pop && !write_bypass_pop;

      if (k < STAGE_DEPTH - 1) begin : g_shift
        assign load_shift_pop = !load_write_pop;
        assign shift_tag      = entry_tag[k+1];
        assign shift_data     = entry_data[k+1];
      end else begin : g_last
        assign load_shift_pop = 1'b0;
        assign shift_tag      = '0;
        assign shift_data     = '0;
      end

      // The gate opens for every load that the pick could bring, so its enable
      // waits for no pick. The gate's clock arrives well ahead of the entry's
      // registers, which leaves its enable too little time for the pick.
      if (k < STAGE_DEPTH - 1) begin : g_open_shift
        assign enable = rst || load_write_keep || count != 2'd0;
      end else begin : g_open_last
        assign enable = rst || load_write_keep || load_write_pop;
      end

      // select the tag by the pick
      assign tag_keep = ({TAG_WIDTH{load_bypass_keep}} & bypass_tag)
                      | ({TAG_WIDTH{load_refill_keep}} & refill_tag);
      assign tag_pop  = ({TAG_WIDTH{load_bypass_pop}} & bypass_tag)
                      | ({TAG_WIDTH{load_refill_pop}} & refill_tag)
                      | ({TAG_WIDTH{load_shift_pop}} & shift_tag);

      // The data keeps one AND-OR per bit and the pick selects its three
      // loads instead, because a second copy of 256 bits per entry costs more
      // cells than the one mux level it saves.
      assign load_bypass = pop ? load_bypass_pop : load_bypass_keep;
      assign load_refill = pop ? load_refill_pop : load_refill_keep;
      assign load_shift  = pop && load_shift_pop;
      assign hold        = pop ? !(load_write_pop || load_shift_pop) : !load_write_keep;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // load one source or hold
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          tag <= '0;
        end else begin
          tag <= (pop ? tag_pop : tag_keep) | ({TAG_WIDTH{hold}} & tag);
        end
      end

      always_ff @(posedge gated_clk) begin
        data <= ({FLIT_WIDTH{load_bypass}} & bypass_data)
              | ({FLIT_WIDTH{load_refill}} & refill_data)
              | ({FLIT_WIDTH{load_shift}} & shift_data)
              | ({FLIT_WIDTH{hold}} & data);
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

    // front
    assign stage_count[v]   = count;
    assign front_valid[v]   = count != 2'd0;
    assign front_drop[v]    = entry_tag[0][18];
    assign front_tail[v]    = entry_tag[0][17];
    assign front_head[v]    = entry_tag[0][16];
    assign front_mature[v]  = mature;
    assign front_port_oh[v] = entry_tag[0][15:8];
    assign front_vc_oh[v]   = entry_tag[0][7:0];
    assign front_data[v]    = entry_data[0];

    // next front without and with a pop
    assign next_from_entry_keep = count != 2'd0;
    assign next_from_entry_pop  = count >= 2'd2;
    assign next_valid_keep[v]   = next_from_entry_keep || write_keep;
    assign next_valid_pop[v]    = next_from_entry_pop || write_pop;

    always_comb begin
      if (next_from_entry_keep) begin
        next_drop_keep[v]    = entry_tag[0][18];
        next_head_keep[v]    = entry_tag[0][16];
        next_port_oh_keep[v] = entry_tag[0][15:8];
        next_vc_oh_keep[v]   = entry_tag[0][7:0];
      end else begin
        next_drop_keep[v]    = write_route_keep[16];
        next_head_keep[v]    = write_head_keep;
        next_port_oh_keep[v] = write_route_keep[15:8];
        next_vc_oh_keep[v]   = write_route_keep[7:0];
      end
    end

    always_comb begin
      if (next_from_entry_pop) begin
        next_drop_pop[v]    = entry_tag[1][18];
        next_head_pop[v]    = entry_tag[1][16];
        next_port_oh_pop[v] = entry_tag[1][15:8];
        next_vc_oh_pop[v]   = entry_tag[1][7:0];
      end else begin
        next_drop_pop[v]    = write_route_pop[16];
        next_head_pop[v]    = write_head_pop;
        next_port_oh_pop[v] = write_route_pop[15:8];
        next_vc_oh_pop[v]   = write_route_pop[7:0];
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
