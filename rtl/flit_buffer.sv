// Ring control of the control column
module flit_buffer
  import ingress_pkg::*;
#(
  parameter int STAGE_DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       cfg_enable_next,
  input  logic [2:0]                 cfg_port_next,
  input  logic [11:0]                cfg_coord_next,
  input  logic [11:0]                cfg_size_m1_next,
  output logic [11:0]                route_coord,
  output logic [11:0]                route_size_m1,
  input  logic                       d_keep,
  input  logic [2:0]                 d_vc,
  input  logic                       d_head,
  input  logic                       d_tail,
  input  logic [15:0]                d_header,
  input  logic [NUM_VC-1:0][1:0]     stage_count,
  input  logic                       tie_valid,
  input  logic [2:0]                 tie_vc,
  output logic                       decode_valid,
  output logic                       rewrite_valid,
  output logic [2:0]                 rewrite_lookahead,
  output logic                       bypass_valid,
  output logic [2:0]                 bypass_vc,
  output logic                       bypass_head,
  output logic                       bypass_tail,
  output logic [ROUTE_WIDTH-1:0]     bypass_route,
  output logic                       land_valid,
  output logic [2:0]                 land_vc,
  output logic                       land_head,
  output logic                       land_tail,
  output logic [ROUTE_WIDTH-1:0]     land_route,
  output logic                       land_raw,
  output logic [NUM_BANK-1:0]        write_enable,
  output logic [6:0]                 write_row,
  output logic [NUM_BANK-1:0]        read_enable,
  output logic [6:0]                 read_row,
  output logic                       stage_bypass_valid,
  output logic [2:0]                 stage_bypass_vc,
  output logic [1:0]                 stage_bypass_index,
  output logic                       stage_refill_valid,
  output logic [2:0]                 stage_refill_vc,
  output logic [1:0]                 stage_refill_index,
  output logic [NUM_BANK-1:0]        stage_refill_bank,
  output logic                       buffer_empty
);

  logic                              cfg_enable;
  logic [NUM_PORT-1:0]               port_select;
  logic [NUM_VC-1:0][5:0]            write_slot;
  logic [NUM_VC-1:0][5:0]            read_slot;
  logic [NUM_VC-1:0][5:0]            ring_count;
  logic [NUM_VC-1:0][RING_DEPTH-1:0] slot_head;
  logic [NUM_VC-1:0][RING_DEPTH-1:0] slot_tail;
  logic [NUM_VC-1:0][RING_DEPTH-1:0] slot_raw;
  logic [NUM_VC-1:0][RING_DEPTH-1:0][2:0] slot_port;
  logic [NUM_VC-1:0][RING_DEPTH-1:0] slot_dateline;
  logic [NUM_VC-1:0]                 head_at_read;
  logic [NUM_VC-1:0]                 tail_at_read;
  logic [NUM_VC-1:0]                 raw_at_read;
  logic [NUM_VC-1:0][2:0]            port_at_read;
  logic [NUM_VC-1:0]                 dateline_at_read;
  logic [NUM_VC-1:0]                 ring_live;
  logic [NUM_VC-1:0]                 in_flight;
  logic [NUM_VC-1:0][2:0]            level;
  logic [NUM_VC-1:0]                 candidate;
  logic [NUM_VC-1:0]                 tie_first;
  logic [NUM_VC-1:0]                 refill_pick;
  logic                              refill_issue;
  logic [2:0]                        refill_vc;
  logic                              ring_write;
  logic [5:0]                        d_slot;
  logic [5:0]                        r_slot;
  logic [2:0]                        d_port;
  logic                              d_dateline;
  logic                              d_turn_back;
  logic [2:0]                        d_next_lookahead;

  // refill read of cycle M
  logic                              flight_valid;
  logic [2:0]                        flight_vc;
  logic                              flight_head;
  logic                              flight_tail;
  logic                              flight_raw;
  logic [2:0]                        flight_port;
  logic                              flight_dateline;
  logic [1:0]                        flight_bank;

  logic                              land_dateline;
  logic                              land_turn_back;
  logic                              raw_dateline;

  // Copies of the configuration registers
  // They load the register file's next state, so they hold its values in every cycle. The
  // port number is kept one-hot, so that the turn-back check of D is a select by the
  // lookahead. Keep stops synthesis from merging them with the register file's own.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable    <= 1'b0;
      port_select   <= NUM_PORT'(1);
      route_coord   <= 12'd0;
      route_size_m1 <= 12'd0;
    end else begin
      cfg_enable    <= cfg_enable_next;
      port_select   <= NUM_PORT'(1) << cfg_port_next;
      route_coord   <= cfg_coord_next;
      route_size_m1 <= cfg_size_m1_next;
    end
  end

  // decode a head in D
  route_decode u_decode (
    .header         (d_header),
    .cfg_coord      (route_coord),
    .cfg_size_m1    (route_size_m1),
    .next_lookahead (d_next_lookahead)
  );

  assign d_port = d_header[15:13];

  route_class u_class_bypass (
    .lookahead   (d_port),
    .dateline_in (d_vc[0]),
    .port_select (port_select),
    .cfg_coord   (route_coord),
    .cfg_size_m1 (route_size_m1),
    .dateline    (d_dateline),
    .turn_back   (d_turn_back)
  );

  // Nothing is decoded while ENABLE is low, so a write of a routing register
  // never meets a decode.
  assign decode_valid      = d_keep && d_head && cfg_enable;
  assign rewrite_valid     = decode_valid;
  assign rewrite_lookahead = d_next_lookahead;

  // choose bypass or ring for the flit in D
  assign bypass_valid = d_keep && cfg_enable && !ring_live[d_vc] && !in_flight[d_vc]
                        && stage_count[d_vc] < 2'(STAGE_DEPTH);
  assign bypass_vc    = d_vc;
  assign bypass_head  = d_head;
  assign bypass_tail  = d_tail;
  assign bypass_route = {d_turn_back, d_port, d_dateline};

  assign ring_write = d_keep && !bypass_valid;
  assign d_slot     = write_slot[d_vc];

  for (genvar b = 0; b < NUM_BANK; b++) begin : g_write_bank
    assign write_enable[b] = ring_write && d_slot[5:4] == 2'(b);
  end

  assign write_row = {d_vc, d_slot[3:0]};

  assign stage_bypass_valid = bypass_valid;
  assign stage_bypass_vc    = d_vc;
  assign stage_bypass_index = stage_count[d_vc];

  // rank VCs for a refill, from registers only
  for (genvar v = 0; v < NUM_VC; v++) begin : g_rank
    assign level[v]     = {1'b0, stage_count[v]} + 3'(in_flight[v]);
    assign candidate[v] = cfg_enable && ring_live[v] && level[v] < 3'(STAGE_DEPTH);
    assign tie_first[v] = tie_valid && tie_vc == 3'(v);
  end

  // fewest flits first, then the VC picked last, then the lowest number
  // Each VC compares itself with every other one in parallel, so the choice is
  // one-hot without a chain through a minimum.
  for (genvar v = 0; v < NUM_VC; v++) begin : g_choose
    logic [NUM_VC-1:0] beaten;

    for (genvar u = 0; u < NUM_VC; u++) begin : g_rival
      if (u == v) begin : g_self
        assign beaten[u] = 1'b0;
      end else begin : g_other
        assign beaten[u] = candidate[u]
                           && (level[u] < level[v]
                               || (level[u] == level[v] && (tie_first[u] || (!tie_first[v] && u < v))));
      end
    end

    assign refill_pick[v] = candidate[v] && beaten == '0;
  end

  assign refill_issue = candidate != '0;

  always_comb begin
    refill_vc = 3'd0;
    r_slot    = 6'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      refill_vc = refill_vc | ({3{refill_pick[v]}} & 3'(v));
      r_slot    = r_slot | ({6{refill_pick[v]}} & read_slot[v]);
    end
  end

  // Read row and bank enables for the slices
  // The slices load these straight into their registers, with no reset of their
  // own, so the reset is applied here. Keep holds the nets so that synthesis does
  // not move the select past the fan-out into the slices.
  (* keep *) logic [NUM_BANK-1:0] read_enable_any;
  (* keep *) logic [6:0]          read_row_any;

  logic [NUM_VC-1:0][NUM_BANK-1:0] read_bank_offer;
  logic [NUM_VC-1:0][6:0]          read_row_offer;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_read_offer
    for (genvar b = 0; b < NUM_BANK; b++) begin : g_bank
      assign read_bank_offer[v][b] = refill_pick[v] && read_slot[v][5:4] == 2'(b);
    end

    assign read_row_offer[v] = {7{refill_pick[v]}} & {3'(v), read_slot[v][3:0]};
  end

  always_comb begin
    read_enable_any = '0;
    read_row_any    = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      read_enable_any = read_enable_any | read_bank_offer[v];
      read_row_any    = read_row_any | read_row_offer[v];
    end
    read_enable_any = read_enable_any & {NUM_BANK{!rst}};
  end

  assign read_enable = read_enable_any;
  assign read_row    = read_row_any;

  // ring pointers and flags
  for (genvar v = 0; v < NUM_VC; v++) begin : g_ring
    logic push;
    logic pull;

    assign push = ring_write && d_vc == 3'(v);
    assign pull = refill_pick[v];

    always_ff @(posedge clk) begin
      if (rst) begin
        ring_count[v] <= 6'd0;
        ring_live[v]  <= 1'b0;
      end else if (push != pull) begin
        ring_count[v] <= push ? ring_count[v] + 6'd1 : ring_count[v] - 6'd1;
        ring_live[v]  <= push || ring_count[v] != 6'd1;
      end
    end

    // mark the VC of the refill in flight
    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[v] <= 1'b0;
      end else begin
        in_flight[v] <= refill_pick[v];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot[v] <= 6'd0;
      end else if (push) begin
        write_slot[v] <= write_slot[v] == 6'(RING_DEPTH - 1) ? 6'd0 : write_slot[v] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_slot[v] <= 6'd0;
      end else if (pull) begin
        read_slot[v] <= read_slot[v] == 6'(RING_DEPTH - 1) ? 6'd0 : read_slot[v] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_head[v] <= '0;
        slot_tail[v] <= '0;
        slot_raw[v]  <= '0;
        slot_port[v] <= '0;
      end else if (push) begin
        slot_head[v][write_slot[v]] <= d_head;
        slot_tail[v][write_slot[v]] <= d_tail;
        slot_raw[v][write_slot[v]]  <= d_head && !cfg_enable;
        slot_port[v][write_slot[v]] <= d_header[15:13];
      end
    end

    // keep the dateline class decided in D
    always_ff @(posedge clk) begin
      if (push) begin
        slot_dateline[v][write_slot[v]] <= d_dateline;
      end
    end

    assign head_at_read[v]     = slot_head[v][read_slot[v]];
    assign tail_at_read[v]     = slot_tail[v][read_slot[v]];
    assign raw_at_read[v]      = slot_raw[v][read_slot[v]];
    assign port_at_read[v]     = slot_port[v][read_slot[v]];
    assign dateline_at_read[v] = slot_dateline[v][read_slot[v]];

    // check that a ring neither overflows nor underflows
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(push && !pull && ring_count[v] == 6'(RING_DEPTH)));
        assert (!(pull && ring_count[v] == 6'd0));
      end
    end
  end

  // refill in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
      flight_vc    <= 3'd0;
      flight_head  <= 1'b0;
      flight_tail  <= 1'b0;
      flight_raw   <= 1'b0;
      flight_port  <= 3'd0;
      flight_bank  <= 2'd0;
      flight_dateline <= 1'b0;
    end else begin
      flight_valid <= refill_issue;
      flight_vc    <= refill_vc;
      flight_head  <= head_at_read[refill_vc];
      flight_tail  <= tail_at_read[refill_vc];
      flight_raw   <= raw_at_read[refill_vc];
      flight_port  <= port_at_read[refill_vc];
      flight_bank  <= r_slot[5:4];
      flight_dateline <= dateline_at_read[refill_vc];
    end
  end

  // a refill lands in staging at the end of M
  // A head written to its ring while ENABLE was low still carries the lookahead
  // that it arrived with. Its route is formed here from the stored port, and
  // slice 0 decodes its lookahead from the routing copies of this cycle. Every other head keeps the dateline class decided in D, since
  // COORD and SIZE may have been written since. Its turn-back needs no copy,
  // because the port number is locked from the first ENABLE, before any head
  // is decoded.
  assign land_valid = flight_valid;
  assign land_vc    = flight_vc;
  assign land_head  = flight_head;
  assign land_tail  = flight_tail;
  assign land_raw   = flight_raw;

  route_class u_class_land (
    .lookahead   (flight_port),
    .dateline_in (flight_vc[0]),
    .port_select (port_select),
    .cfg_coord   (route_coord),
    .cfg_size_m1 (route_size_m1),
    .dateline    (raw_dateline),
    .turn_back   (land_turn_back)
  );

  assign land_dateline = flight_raw ? raw_dateline : flight_dateline;
  assign land_route    = {land_turn_back, flight_port, land_dateline};

  assign stage_refill_valid = flight_valid;
  assign stage_refill_vc    = flight_vc;
  assign stage_refill_index = stage_count[flight_vc];

  for (genvar b = 0; b < NUM_BANK; b++) begin : g_land_bank
    assign stage_refill_bank[b] = flight_bank == 2'(b);
  end

  // report an empty buffer
  always_comb begin
    buffer_empty = !flight_valid;
    for (int v = 0; v < NUM_VC; v++) begin
      buffer_empty = buffer_empty && ring_count[v] == 6'd0;
    end
  end

endmodule
