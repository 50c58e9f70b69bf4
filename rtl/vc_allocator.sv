// VC and credit allocator
module vc_allocator
  import ingress_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_live,
  input  logic                      core_up,
  input  logic                      cfg_enable,
  input  logic                      cfg_enable_next,
  input  logic                      pick_hold,
  input  logic                      cfg_locked,
  input  logic [2:0]                cfg_port,
  input  logic [3:0]                cfg_rowlim,
  input  logic [47:0]               cfg_vc_depth,
  input  logic [31:0]               cfg_xp_depth,
  input  logic [7:0]                bcast_credit_valid,
  input  logic [23:0]               bcast_credit_vc,
  input  logic [63:0]               bcast_vc_busy,
  input  logic [191:0]              bcast_vc_owner,
  input  logic [63:0]               bcast_vc_wanted,
  input  logic [7:0]                bcast_port_credit_valid,
  input  logic [23:0]               bcast_port_credit_port,
  input  logic [NUM_VC-1:0]         front_valid,
  input  logic [NUM_VC-1:0]         front_head,
  input  logic [NUM_VC-1:0]         front_tail,
  input  logic [NUM_VC-1:0]         front_drop,
  input  logic [NUM_VC-1:0]         front_mature,
  input  logic [NUM_VC-1:0][7:0]    front_port_oh,
  input  logic [NUM_VC-1:0][7:0]    front_vc_oh,
  input  logic [NUM_VC-1:0]         next_valid_keep,
  input  logic [NUM_VC-1:0]         next_head_keep,
  input  logic [NUM_VC-1:0]         next_drop_keep,
  input  logic [NUM_VC-1:0][7:0]    next_port_oh_keep,
  input  logic [NUM_VC-1:0][7:0]    next_vc_oh_keep,
  input  logic [NUM_VC-1:0]         next_valid_pop,
  input  logic [NUM_VC-1:0]         next_head_pop,
  input  logic [NUM_VC-1:0]         next_drop_pop,
  input  logic [NUM_VC-1:0][7:0]    next_port_oh_pop,
  input  logic [NUM_VC-1:0][7:0]    next_vc_oh_pop,
  output logic [NUM_VC-1:0]         pick,
  output logic                      pick_valid,
  output logic [2:0]                pick_vc,
  output logic                      pick_release,
  output logic [NUM_VC-1:0]         xbar_req_valid,
  output logic [3*NUM_VC-1:0]       xbar_req_port,
  output logic [3*NUM_VC-1:0]       xbar_req_vc,
  output logic                      xbar_release_valid,
  output logic [2:0]                xbar_release_port,
  output logic [2:0]                xbar_release_vc,
  output logic [NUM_VC-1:0]         ev_stall
);

  logic [NUM_OVC-1:0]            busy_mine;
  logic [NUM_OVC-1:0]            wanted;
  logic [NUM_OVC-1:0]            credit_return;
  logic [NUM_PORT-1:0]           port_return;
  logic [NUM_OVC-1:0]            owned;
  logic [NUM_OVC-1:0]            releasing;
  logic [NUM_OVC-1:0]            held;
  logic [NUM_OVC-1:0][5:0]       credit;
  logic [NUM_OVC-1:0]            credit_nz;
  logic [NUM_OVC-1:0][3:0]       row_count;
  logic [NUM_OVC-1:0]            reach_idle;
  logic [NUM_OVC-1:0]            reach_tail;
  logic [NUM_PORT-1:0][3:0]      port_credit;
  logic [NUM_PORT-1:0]           port_nz;
  logic [NUM_OVC-1:0]            grant;
  logic [NUM_OVC-1:0]            credit_ok;
  logic [NUM_OVC-1:0]            head_ok;
  logic [NUM_OVC-1:0]            ready;
  logic [NUM_OVC-1:0]            release_tail;
  logic [NUM_OVC-1:0]            due;
  logic [NUM_OVC-1:0]            release_select;
  logic                          release_any;
  logic [5:0]                    release_index;
  logic [NUM_OVC-1:0]            busy_next;
  logic [NUM_VC-1:0]             body_sel;
  logic [NUM_VC-1:0]             head_sel;
  logic [NUM_VC-1:0][7:0]        next_port_oh;
  logic [NUM_VC-1:0][7:0]        next_vc_oh;
  logic [NUM_VC-1:0]             busy_sel;
  logic [NUM_VC-1:0]             release_if_picked;
  logic [NUM_VC-1:0]             eligible;
  logic [NUM_VC-1:0]             slot_next;
  logic [NUM_VC-1:0]             slot_next_keep;
  logic [NUM_VC-1:0]             slot_next_pop;
  logic [NUM_VC-1:0]             front_waits;
  logic [2:0]                    last_pick;
  logic [3:0]                    row_limit;
  logic [3:0]                    row_limit_m1;
  logic [3:0]                    row_limit_m2;
  logic                          reach_idle_zero;
  logic                          reach_tail_zero;
  logic [NUM_PORT-1:0]           picked_port_oh;
  logic [7:0]                    picked_vc_oh;
  logic                          picked_head;
  logic                          picked_tail;
  logic [NUM_VC-1:0]             tail_release;

  // capture broadcasts while the core is up
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_mine     <= '0;
      wanted        <= '0;
      credit_return <= '0;
      port_return   <= '0;
    end else begin
      for (int k = 0; k < NUM_OVC; k++) begin
        busy_mine[k]     <= core_up && bcast_vc_busy[k] && bcast_vc_owner[3*k+:3] == cfg_port;
        wanted[k]        <= core_up && bcast_vc_wanted[k];
        credit_return[k] <= core_up && bcast_credit_valid[k/8] && bcast_credit_vc[3*(k/8)+:3] == 3'(k%8);
      end
      for (int o = 0; o < NUM_PORT; o++) begin
        port_return[o] <= core_up && bcast_port_credit_valid[o] && bcast_port_credit_port[3*o+:3] == cfg_port;
      end
    end
  end

  // per output VC view of this cycle
  assign row_limit    = cfg_rowlim == 4'd0 ? 4'd1 : cfg_rowlim;
  assign row_limit_m1 = row_limit - 4'd1;
  assign reach_idle_zero = 4'd0 >= row_limit;
  assign reach_tail_zero = 4'd0 >= row_limit_m1;
  assign busy_next = owned | busy_mine;

  for (genvar i = 0; i < NUM_VC; i++) begin : g_waits
    assign front_waits[i] = front_valid[i] && front_head[i];
  end

  // what the pick sends, from the pick and the registered fronts
  // The outer product of port and VC gives each output VC its send with one
  // AND-OR over the inputs instead of a path through the output multiplexer.
  always_comb begin
    picked_port_oh = '0;
    picked_vc_oh   = '0;
    picked_head    = 1'b0;
    picked_tail    = 1'b0;
    for (int i = 0; i < NUM_VC; i++) begin
      picked_port_oh = picked_port_oh | ({8{pick[i] && !front_drop[i]}} & front_port_oh[i]);
      picked_vc_oh   = picked_vc_oh | ({8{pick[i] && !front_drop[i]}} & front_vc_oh[i]);
      picked_head    = picked_head | (pick[i] && !front_drop[i] && front_head[i]);
      picked_tail    = picked_tail | (pick[i] && !front_drop[i] && front_tail[i]);
    end
  end

  // limits of the row count, one step ahead for a tail
  assign row_limit_m2 = row_limit_m1 == 4'd0 ? 4'd0 : row_limit_m1 - 4'd1;

  for (genvar k = 0; k < NUM_OVC; k++) begin : g_ovc
    localparam int PORT = k / 8;
    localparam int VC   = k % 8;

    logic [NUM_VC-1:0] column;
    logic              requested;
    logic              waiting;
    logic              send;
    logic              send_keep;
    logic              take;
    logic              finish;
    logic              finish_keep;
    logic              give_up;
    logic              stale;
    logic              owned_now;
    logic              idle_ok;
    logic              clear;
    logic              returned;
    logic              row_full;
    logic              row_clear;
    logic              row_ge_limit;
    logic              row_ge_limit_m1;
    logic              row_ge_limit_m2;
    logic [3:0]        row_finish;
    logic [3:0]        row_count_next;
    logic              reach_idle_keep;
    logic              reach_idle_finish;
    logic              reach_tail_keep;
    logic              reach_tail_finish;
    logic              to_depth;
    logic              to_up;
    logic              to_down;
    logic              to_hold;
    logic [5:0]        credit_up;
    logic [5:0]        credit_down;
    logic [5:0]        credit_next;
    logic              credit_nz_next;

    for (genvar i = 0; i < NUM_VC; i++) begin : g_column
      assign column[i] = front_port_oh[i][PORT] && front_vc_oh[i][VC];
    end

    assign requested = (column & xbar_req_valid) != '0;
    assign waiting   = (column & front_waits) != '0;

    // what the pick does to this output VC
    assign send        = picked_port_oh[PORT] && picked_vc_oh[VC];
    assign take        = send && picked_head;
    assign finish      = send && picked_tail;
    assign give_up     = finish && pick_release;
    assign send_keep   = send && !(picked_tail && pick_release);
    assign finish_keep = finish && !pick_release;

    // grant, or an ownership left from before a core reset
    assign grant[k]  = !owned[k] && !releasing[k] && requested && busy_mine[k];
    assign stale     = !owned[k] && !releasing[k] && !requested && busy_mine[k];
    assign owned_now = owned[k] || grant[k];

    // A ready head counts for the release decisions. It needs both credit
    // counters above zero, without this cycle's returns.
    assign ready[k]        = cfg_enable && waiting && credit_nz[k] && port_nz[PORT];
    assign release_tail[k] = wanted[k] && (!ready[k] || reach_tail[k]);
    assign due[k]          = owned[k] && !held[k] && wanted[k] && (!ready[k] || reach_idle[k]);

    // eligibility terms
    // An idle output VC that is due for release is not taken. Of the terms of
    // due, only registered ones are used here, because a head that could take
    // the VC is itself waiting and ready unless a credit counter is at zero.
    assign idle_ok      = owned[k] && !held[k] && !(wanted[k] && (reach_idle[k] || !credit_nz[k] || !port_nz[PORT]));
    assign credit_ok[k] = (credit_nz[k] || (credit_return[k] && owned[k])) && (port_nz[PORT] || port_return[PORT]);
    assign head_ok[k]   = credit_ok[k] && (idle_ok || grant[k]);

    // ownership state
    always_ff @(posedge clk) begin
      if (rst) begin
        owned[k]     <= 1'b0;
        releasing[k] <= 1'b0;
        held[k]      <= 1'b0;
      end else begin
        owned[k]     <= owned_now && !give_up && !release_select[k];
        releasing[k] <= releasing[k] ? busy_mine[k] : give_up || release_select[k] || stale;
        held[k]      <= (held[k] || take) && !finish;
      end
    end

    // ownership ends without the pick
    assign clear    = !owned_now || release_select[k];
    assign returned = credit_return[k] && owned[k];

    // packets in a row while wanted, for a kept tail and for no tail
    // A tail adds one below 15, so its limits are compared one step lower.
    assign row_full        = row_count[k] == 4'd15;
    assign row_clear       = clear || !wanted[k];
    assign row_ge_limit    = row_count[k] >= row_limit;
    assign row_ge_limit_m1 = row_count[k] >= row_limit_m1;
    assign row_ge_limit_m2 = row_count[k] >= row_limit_m2;
    assign row_finish      = row_clear ? 4'd0 : row_full ? row_count[k] : row_count[k] + 4'd1;

    assign reach_idle_keep   = clear ? reach_idle_zero : row_ge_limit;
    assign reach_tail_keep   = clear ? reach_tail_zero : row_ge_limit_m1;
    assign reach_idle_finish = row_clear ? reach_idle_zero : row_full || row_ge_limit_m1;
    assign reach_tail_finish = row_clear ? reach_tail_zero : row_full || row_ge_limit_m2;

    // take the row count by the pick, a give-up clears it
    assign row_count_next = ({4{finish_keep}} & row_finish) | ({4{!finish && !clear}} & row_count[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        row_count[k]  <= 4'd0;
        reach_idle[k] <= 1'b0;
        reach_tail[k] <= 1'b0;
      end else begin
        row_count[k]  <= row_count_next;
        reach_idle[k] <= (finish_keep && reach_idle_finish) || (give_up && reach_idle_zero) || (!finish && reach_idle_keep);
        reach_tail[k] <= (finish_keep && reach_tail_finish) || (give_up && reach_tail_zero) || (!finish && reach_tail_keep);
      end
    end

    // VC credit counter, at the depth whenever the VC is not owned
    // The four outcomes are decoded from the send, so the send selects last.
    assign credit_up    = credit[k] + 6'd1;
    assign credit_down  = credit[k] - 6'd1;
    assign to_depth     = clear || give_up;
    assign to_up        = !clear && returned && !send;
    assign to_down      = !clear && !returned && send_keep;
    assign to_hold      = !clear && (returned ? send_keep : !send);

    assign credit_next    = ({6{to_depth}} & cfg_vc_depth[6*PORT+:6])
                          | ({6{to_up}} & credit_up)
                          | ({6{to_down}} & credit_down)
                          | ({6{to_hold}} & credit[k]);
    assign credit_nz_next = (to_depth && cfg_vc_depth[6*PORT+:6] != 6'd0)
                          || (to_up && credit[k] != 6'd63)
                          || (to_down && credit[k] != 6'd1)
                          || (to_hold && credit[k] != 6'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[k]    <= 6'd0;
        credit_nz[k] <= 1'b0;
      end else begin
        credit[k]    <= credit_next;
        credit_nz[k] <= credit_nz_next;
      end
    end
  end

  // port credit counters
  for (genvar o = 0; o < NUM_PORT; o++) begin : g_port
    logic [3:0] port_keep;
    logic [3:0] port_spend;

    assign port_keep  = cfg_locked ? port_credit[o] + 4'(port_return[o]) : cfg_xp_depth[4*o+:4];
    assign port_spend = cfg_locked ? port_credit[o] + 4'(port_return[o]) - 4'd1 : cfg_xp_depth[4*o+:4];

    // take the counter by the send on this port
    always_ff @(posedge clk) begin
      if (rst) begin
        port_credit[o] <= 4'd0;
        port_nz[o]     <= 1'b0;
      end else begin
        port_credit[o] <= picked_port_oh[o] ? port_spend : port_keep;
        port_nz[o]     <= picked_port_oh[o] ? port_spend != 4'd0 : port_keep != 4'd0;
      end
    end
  end

  // select per input VC through its route
  for (genvar i = 0; i < NUM_VC; i++) begin : g_select
    logic [NUM_PORT-1:0] body_by_port;
    logic [NUM_PORT-1:0] head_by_port;
    logic [NUM_PORT-1:0] release_by_port;
    logic [NUM_PORT-1:0] busy_by_port;

    for (genvar o = 0; o < NUM_PORT; o++) begin : g_by_port
      assign body_by_port[o]      = (front_vc_oh[i] & credit_ok[8*o+:8]) != '0;
      assign head_by_port[o]      = (front_vc_oh[i] & head_ok[8*o+:8]) != '0;
      assign release_by_port[o]   = (front_vc_oh[i] & release_tail[8*o+:8]) != '0;
      assign busy_by_port[o]      = (next_vc_oh[i] & busy_next[8*o+:8]) != '0;
    end

    assign body_sel[i]      = (front_port_oh[i] & body_by_port) != '0;
    assign head_sel[i]      = (front_port_oh[i] & head_by_port) != '0;
    assign busy_sel[i]      = (next_port_oh[i] & busy_by_port) != '0;

    // The tail's own VC holds no front head, so every ready head is another's.
    assign release_if_picked[i] = (front_port_oh[i] & release_by_port) != '0;
    assign tail_release[i]      = front_tail[i] && release_if_picked[i];

    // A turn-back flit needs no output VC and no credit.
    always_comb begin
      if (!cfg_enable || pick_hold || !front_valid[i]) begin
        eligible[i] = 1'b0;
      end else if (front_drop[i]) begin
        eligible[i] = 1'b1;
      end else if (front_head[i]) begin
        eligible[i] = front_mature[i] && head_sel[i];
      end else begin
        eligible[i] = body_sel[i];
      end
    end
  end

  // round-robin pick after the last winner
  always_comb begin
    logic [NUM_VC-1:0] upper;
    logic [NUM_VC-1:0] first_upper;
    logic [NUM_VC-1:0] first_any;
    logic              seen_upper;
    logic              seen_any;

    seen_upper = 1'b0;
    seen_any   = 1'b0;
    for (int i = 0; i < NUM_VC; i++) begin
      upper[i]       = eligible[i] && 3'(i) > last_pick;
      first_upper[i] = upper[i] && !seen_upper;
      first_any[i]   = eligible[i] && !seen_any;
      seen_upper     = seen_upper || upper[i];
      seen_any       = seen_any || eligible[i];
    end
    pick = seen_upper ? first_upper : first_any;
  end

  always_comb begin
    pick_vc = 3'd0;
    for (int i = 0; i < NUM_VC; i++) begin
      pick_vc = pick_vc | ({3{pick[i]}} & 3'(i));
    end
  end

  assign pick_valid   = eligible != '0;
  assign pick_release = (pick & tail_release) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pick <= 3'd7;
    end else if (pick_valid) begin
      last_pick <= pick_vc;
    end
  end

  // standalone release, lowest index first
  always_comb begin
    logic seen;

    seen           = 1'b0;
    release_index  = 6'd0;
    release_select = '0;
    for (int k = 0; k < NUM_OVC; k++) begin
      release_select[k] = due[k] && !seen;
      if (due[k] && !seen) begin
        release_index = 6'(k);
      end
      seen = seen || due[k];
    end
    release_any = seen;
  end

  always_ff @(posedge clk) begin
    xbar_release_valid <= port_live && !rst && release_any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_release_port <= 3'd0;
      xbar_release_vc   <= 3'd0;
    end else if (release_any) begin
      xbar_release_port <= release_index[5:3];
      xbar_release_vc   <= release_index[2:0];
    end
  end

  // request slots, loaded with the next front head
  for (genvar i = 0; i < NUM_VC; i++) begin : g_slot
    logic [2:0] slot_port;
    logic [2:0] slot_vc;

    // The flags of the next front are selected last by the pick. Its route
    // goes through one pick mux ahead of the busy check, which saves a second
    // 64-way check per VC.
    assign next_port_oh[i] = pick[i] ? next_port_oh_pop[i] : next_port_oh_keep[i];
    assign next_vc_oh[i]   = pick[i] ? next_vc_oh_pop[i] : next_vc_oh_keep[i];

    // A slot rises only with ENABLE set after this edge, and once up it
    // waits for the grant whatever ENABLE does.
    assign slot_next_keep[i] = next_valid_keep[i] && next_head_keep[i] && !next_drop_keep[i] && (cfg_enable_next || xbar_req_valid[i]);
    assign slot_next_pop[i]  = next_valid_pop[i] && next_head_pop[i] && !next_drop_pop[i] && (cfg_enable_next || xbar_req_valid[i]);
    assign slot_next[i]      = (pick[i] ? slot_next_pop[i] : slot_next_keep[i]) && !busy_sel[i];

    always_comb begin
      slot_port = 3'd0;
      slot_vc   = 3'd0;
      for (int n = 0; n < 8; n++) begin
        slot_port = slot_port | ({3{next_port_oh[i][n]}} & 3'(n));
        slot_vc   = slot_vc | ({3{next_vc_oh[i][n]}} & 3'(n));
      end
    end

    always_ff @(posedge clk) begin
      xbar_req_valid[i] <= port_live && !rst && slot_next[i];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        xbar_req_port[3*i+:3] <= 3'd0;
        xbar_req_vc[3*i+:3]   <= 3'd0;
      end else if (slot_next[i]) begin
        xbar_req_port[3*i+:3] <= slot_port;
        xbar_req_vc[3*i+:3]   <= slot_vc;
      end
    end
  end

  // stall events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stall <= '0;
    end else begin
      ev_stall <= {NUM_VC{cfg_enable}} & front_valid & ~pick;
    end
  end

endmodule
