// VC and credit allocator
module vc_allocator
  import ingress_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_live,
  input  logic                             link_ready,
  input  logic                             cfg_enable_next,
  input  logic                             cfg_locked_next,
  input  logic [2:0]                       cfg_port_next,
  input  logic [3:0]                       cfg_rowlim_next,
  input  logic [47:0]                      cfg_vc_depth_next,
  input  logic [31:0]                      cfg_xp_depth_next,
  input  logic                             pick_hold,
  input  logic [7:0]                       bcast_credit_valid,
  input  logic [23:0]                      bcast_credit_vc,
  input  logic [63:0]                      bcast_vc_busy,
  input  logic [191:0]                     bcast_vc_owner,
  input  logic [63:0]                      bcast_vc_wanted,
  input  logic [7:0]                       bcast_port_credit_valid,
  input  logic [23:0]                      bcast_port_credit_port,
  input  logic [NUM_VC-1:0]                front_valid,
  input  logic [NUM_VC-1:0]                flag_valid_keep,
  input  logic [NUM_VC-1:0][TAG_WIDTH-1:0] flag_tag_keep,
  input  logic [NUM_VC-1:0]                flag_valid_pop,
  input  logic [NUM_VC-1:0][TAG_WIDTH-1:0] flag_tag_pop,
  input  logic [NUM_VC-1:0]                slot_valid_keep,
  input  logic [NUM_VC-1:0][TAG_WIDTH-1:0] slot_tag_keep,
  input  logic [NUM_VC-1:0]                slot_valid_pop,
  input  logic [NUM_VC-1:0][TAG_WIDTH-1:0] slot_tag_pop,
  output logic [NUM_VC-1:0]                pick,
  output logic [NUM_VC-1:0]                pick_send,
  output logic                             sent_valid,
  output logic [2:0]                       sent_vc,
  output logic                             sent_send,
  output logic                             sent_head,
  output logic                             sent_tail,
  output logic                             sent_drop,
  output logic [2:0]                       sent_port,
  output logic                             sent_dateline,
  output logic                             sent_release,
  output logic [NUM_VC-1:0]                xbar_req_valid,
  output logic [3*NUM_VC-1:0]              xbar_req_port,
  output logic [3*NUM_VC-1:0]              xbar_req_vc,
  output logic                             xbar_release_valid,
  output logic [2:0]                       xbar_release_port,
  output logic [2:0]                       xbar_release_vc,
  output logic [NUM_VC-1:0]                ev_stall
);

  // configuration copies
  logic                      cfg_enable;
  logic                      cfg_locked;
  logic [3:0]                cfg_rowlim;
  logic [47:0]               cfg_vc_depth;
  logic [31:0]               cfg_xp_depth;

  // broadcast registers beside the pins, taken raw
  logic [7:0]                bc_credit_valid;
  logic [23:0]               bc_credit_vc;
  logic [63:0]               bc_busy;
  logic [191:0]              bc_owner;
  logic [63:0]               bc_wanted;
  logic [7:0]                bc_port_valid;
  logic [23:0]               bc_port_port;
  logic [NUM_PORT-1:0]       bc_live;
  logic [NUM_PORT-1:0][2:0]  port_number;

  logic [NUM_OVC-1:0]        busy_mine;
  logic [NUM_OVC-1:0]        wanted;
  logic [NUM_OVC-1:0]        credit_return;
  logic [NUM_PORT-1:0]       port_return;

  // ownership and counters
  logic [NUM_OVC-1:0]        owned;
  logic [NUM_OVC-1:0]        releasing;
  logic [NUM_OVC-1:0]        held;
  logic [NUM_OVC-1:0][5:0]   credit;
  logic [NUM_OVC-1:0][3:0]   row_count;
  logic [NUM_PORT-1:0][3:0]  port_credit;
  logic [NUM_OVC-1:0]        owned_next;
  logic [NUM_OVC-1:0]        releasing_next;
  logic [NUM_OVC-1:0]        held_next;
  logic [NUM_OVC-1:0]        busy_next;
  logic [NUM_OVC-1:0]        requested;
  logic [NUM_OVC-1:0]        ready;
  logic [NUM_OVC-1:0]        due;
  logic [NUM_OVC-1:0]        release_select;
  logic                      release_any;
  logic [5:0]                release_index;
  logic [3:0]                row_limit_m1;
  logic [NUM_OVC-1:0]        reach_idle;
  logic [NUM_PORT-1:0][3:0]  port_row_limit;
  logic [NUM_PORT-1:0][3:0]  port_row_limit_m1;
  logic [NUM_PORT-1:0][3:0]  port_row_limit_m2;

  // flags of the next pick, per output VC and port
  logic [NUM_OVC-1:0]        next_vc_ge1;
  logic [NUM_OVC-1:0]        next_vc_ge2;
  logic [NUM_OVC-1:0]        next_idle;
  logic [NUM_OVC-1:0]        next_free;
  logic [NUM_OVC-1:0]        next_kept;
  logic [NUM_OVC-1:0]        next_reach_idle;
  logic [NUM_OVC-1:0]        next_reach_tail;
  logic [NUM_OVC-1:0]        next_reach_tail2;
  logic [NUM_PORT-1:0]       next_port_ge1;
  logic [NUM_PORT-1:0]       next_port_ge2;

  // registered pick
  logic [5:0]                sent_ovc;
  logic                      sent_wanted;
  logic [NUM_OVC-1:0]        send;
  logic [NUM_PORT-1:0]       send_port;
  logic [NUM_PORT-1:0][2:0]  port_sent_lane;
  logic [NUM_PORT-1:0]       port_sent_head;
  logic [NUM_PORT-1:0]       port_sent_tail;
  logic [NUM_PORT-1:0]       port_sent_release;
  logic [NUM_PORT-1:0]       port_sent_wanted;

  // eligibility flags of each input VC
  logic [NUM_VC-1:0]         f_valid;
  logic [NUM_VC-1:0]         f_head;
  logic [NUM_VC-1:0]         f_tail;
  logic [NUM_VC-1:0]         f_drop;
  logic [NUM_VC-1:0][2:0]    f_port;
  logic [NUM_VC-1:0]         f_dateline;
  logic [NUM_VC-1:0]         f_vc_ge1;
  logic [NUM_VC-1:0]         f_vc_ge2;
  logic [NUM_VC-1:0]         f_port_ge1;
  logic [NUM_VC-1:0]         f_port_ge2;
  logic [NUM_VC-1:0]         f_idle;
  logic [NUM_VC-1:0]         f_free;
  logic [NUM_VC-1:0]         f_kept;
  logic [NUM_VC-1:0]         f_reach_idle;
  logic [NUM_VC-1:0]         f_reach_tail;
  logic [NUM_VC-1:0]         f_reach_tail2;

  logic [NUM_VC-1:0]         head_ready;
  logic [NUM_VC-1:0]         wanted_at;
  logic [NUM_VC-1:0]         tail_release;
  logic [NUM_VC-1:0]         eligible;
  logic                      pick_valid;
  logic [2:0]                pick_vc;
  logic [NUM_VC-1:0]         slot_next;

  // Copies of the configuration registers
  // They load the register file's next state, so they hold its values in every cycle. Keep
  // stops synthesis from merging them with the register file's own registers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable   <= 1'b0;
      cfg_locked   <= 1'b0;
      cfg_rowlim   <= 4'd8;
      cfg_vc_depth <= {8{6'd48}};
      cfg_xp_depth <= {8{4'd8}};
    end else begin
      cfg_enable   <= cfg_enable_next;
      cfg_locked   <= cfg_locked_next;
      cfg_rowlim   <= cfg_rowlim_next;
      cfg_vc_depth <= cfg_vc_depth_next;
      cfg_xp_depth <= cfg_xp_depth_next;
    end
  end

  // capture the broadcasts
  always_ff @(posedge clk) begin
    bc_credit_valid <= bcast_credit_valid;
    bc_credit_vc    <= bcast_credit_vc;
    bc_busy         <= bcast_vc_busy;
    bc_owner        <= bcast_vc_owner;
    bc_wanted       <= bcast_vc_wanted;
    bc_port_valid   <= bcast_port_credit_valid;
    bc_port_port    <= bcast_port_credit_port;
  end

  // limits of the row count
  function automatic logic [3:0] limit_of(input logic [3:0] rowlim, input logic [1:0] less);
    logic [3:0] limit;

    limit = rowlim == 4'd0 ? 4'd1 : rowlim;
    for (int n = 0; n < 2; n++) begin
      if (less > 2'(n) && limit != 4'd0) begin
        limit = limit - 4'd1;
      end
    end
    return limit;
  endfunction

  // Copies for each output port
  // Broadcasts count only if link_ready was high while they were at the pins.
  // The live bit, the port number and the row limits reach all 64 output VCs,
  // so each output port keeps its own copy. Keep stops synthesis from merging them.
  for (genvar o = 0; o < NUM_PORT; o++) begin : g_port_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        bc_live[o] <= 1'b0;
      end else begin
        bc_live[o] <= link_ready;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        port_number[o]       <= 3'd0;
        port_row_limit[o]    <= 4'd8;
        port_row_limit_m1[o] <= 4'd7;
        port_row_limit_m2[o] <= 4'd6;
      end else begin
        port_number[o]       <= cfg_port_next;
        port_row_limit[o]    <= limit_of(cfg_rowlim_next, 2'd0);
        port_row_limit_m1[o] <= limit_of(cfg_rowlim_next, 2'd1);
        port_row_limit_m2[o] <= limit_of(cfg_rowlim_next, 2'd2);
      end
    end
  end

  // compare with the port number
  for (genvar k = 0; k < NUM_OVC; k++) begin : g_bcast
    localparam int PORT = k / 8;

    assign busy_mine[k]     = bc_live[PORT] && bc_busy[k] && bc_owner[3*k+:3] == port_number[PORT];
    assign wanted[k]        = bc_live[PORT] && bc_wanted[k];
    assign credit_return[k] = bc_live[PORT] && bc_credit_valid[PORT] && bc_credit_vc[3*PORT+:3] == 3'(k%8);
  end

  for (genvar o = 0; o < NUM_PORT; o++) begin : g_port_return
    assign port_return[o] = bc_live[o] && bc_port_valid[o] && bc_port_port[3*o+:3] == port_number[o];
  end

  // what the registered pick sends
  assign sent_send = sent_valid && !sent_drop;
  assign sent_ovc  = {sent_port, sent_vc[2:1], sent_dateline};

  for (genvar k = 0; k < NUM_OVC; k++) begin : g_send
    assign send[k] = send_port[k/8] && port_sent_lane[k/8] == 3'(k%8);
  end

  // requests standing for each output VC, from the two slots of its class
  for (genvar k = 0; k < NUM_OVC; k++) begin : g_requested
    localparam int EVEN = 2 * ((k % 8) / 2);

    assign requested[k] = (xbar_req_valid[EVEN] && {xbar_req_port[3*EVEN+:3], xbar_req_vc[3*EVEN]} == {3'(k / 8), 1'(k % 2)})
                       || (xbar_req_valid[EVEN+1] && {xbar_req_port[3*EVEN+3+:3], xbar_req_vc[3*EVEN+3]} == {3'(k / 8), 1'(k % 2)});
  end

  // front heads ready for an output VC
  // Only the two input VCs of its class can name an output VC.
  for (genvar i = 0; i < NUM_VC; i++) begin : g_ready
    assign head_ready[i] = cfg_enable && f_valid[i] && f_head[i] && !f_drop[i] && f_vc_ge1[i] && f_port_ge1[i];
  end

  for (genvar k = 0; k < NUM_OVC; k++) begin : g_ready_ovc
    localparam int EVEN = 2 * ((k % 8) / 2);

    assign ready[k] = (head_ready[EVEN] && {f_port[EVEN], f_dateline[EVEN]} == {3'(k / 8), 1'(k % 2)})
                   || (head_ready[EVEN+1] && {f_port[EVEN+1], f_dateline[EVEN+1]} == {3'(k / 8), 1'(k % 2)});
  end

  // limit of the row count for a take-over
  // It is the limit of the previous cycle, whose flags the pick reads, so that a written
  // ROWLIM reaches picks and releases in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_limit_m1 <= 4'd7;
    end else begin
      row_limit_m1 <= limit_of(cfg_rowlim, 2'd1);
    end
  end

  // ownership, credits and rows of each output VC
  for (genvar k = 0; k < NUM_OVC; k++) begin : g_ovc
    localparam int PORT = k / 8;

    logic       grant;
    logic       stale;
    logic       owned_now;
    logic       take;
    logic       finish;
    logic       give_up;
    logic       send_keep;
    logic       clear;
    logic       returned;
    logic       row_clear;
    logic [3:0] row_finish;
    logic [3:0] row_next;
    logic       to_depth;
    logic       to_up;
    logic       to_down;
    logic       to_hold;
    logic [5:0] credit_next;

    assign grant     = !owned[k] && !releasing[k] && requested[k] && busy_mine[k];
    assign stale     = !owned[k] && !releasing[k] && !requested[k] && busy_mine[k];
    assign owned_now = owned[k] || grant;

    assign take      = send[k] && port_sent_head[PORT];
    assign finish    = send[k] && port_sent_tail[PORT];
    assign give_up   = finish && port_sent_release[PORT];
    assign send_keep = send[k] && !give_up;

    // An idle output VC that another port wants is given up unless a ready
    // head may still take it. The registered pick's output VC is not idle.
    // The row limit is the one that the flags of the pick were formed with.
    assign due[k] = owned[k] && !held[k] && !send[k] && wanted[k] && (!ready[k] || reach_idle[k]);

    assign owned_next[k]     = owned_now && !give_up && !release_select[k];
    assign releasing_next[k] = releasing[k] ? busy_mine[k] : give_up || release_select[k] || stale;
    assign held_next[k]      = (held[k] || take) && !finish;
    assign busy_next[k]      = owned[k] || busy_mine[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        owned[k]     <= 1'b0;
        releasing[k] <= 1'b0;
        held[k]      <= 1'b0;
      end else begin
        owned[k]     <= owned_next[k];
        releasing[k] <= releasing_next[k];
        held[k]      <= held_next[k];
      end
    end

    // packets in a row while wanted, counted by the tails sent
    assign clear      = !owned_now || release_select[k];
    assign row_clear  = clear || !port_sent_wanted[PORT];
    assign row_finish = row_clear ? 4'd0 : row_count[k] == 4'd15 ? 4'd15 : row_count[k] + 4'd1;

    always_comb begin
      if (finish && !give_up) begin
        row_next = row_finish;
      end else if (finish || clear) begin
        row_next = 4'd0;
      end else begin
        row_next = row_count[k];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        row_count[k] <= 4'd0;
        reach_idle[k] <= 1'b0;
      end else begin
        row_count[k] <= row_next;
        reach_idle[k] <= next_reach_idle[k];
      end
    end

    // VC credit counter, at the depth whenever the VC is not owned
    assign returned = credit_return[k] && owned[k];
    assign to_depth = clear || give_up;
    assign to_up    = !to_depth && returned && !send[k];
    assign to_down  = !to_depth && !returned && send_keep;
    assign to_hold  = !to_depth && !to_up && !to_down;

    assign credit_next = ({6{to_depth}} & cfg_vc_depth[6*PORT+:6])
                       | ({6{to_up}} & (credit[k] + 6'd1))
                       | ({6{to_down}} & (credit[k] - 6'd1))
                       | ({6{to_hold}} & credit[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[k] <= 6'd0;
      end else begin
        credit[k] <= credit_next;
      end
    end

    // flags for the pick of the next cycle
    assign next_vc_ge1[k]     = credit_next != 6'd0;
    assign next_vc_ge2[k]     = credit_next[5:1] != 5'd0;
    assign next_idle[k]       = owned_next[k] && !held_next[k] && !releasing_next[k];
    assign next_free[k]       = !owned_next[k] && !releasing_next[k];
    assign next_kept[k]       = owned_next[k] && !releasing_next[k];
    assign next_reach_idle[k] = row_next >= port_row_limit[PORT];
    assign next_reach_tail[k] = row_next >= port_row_limit_m1[PORT];
    assign next_reach_tail2[k] = row_next >= port_row_limit_m2[PORT];
  end

  // port credit counters
  for (genvar o = 0; o < NUM_PORT; o++) begin : g_port
    logic [3:0] port_next;

    assign port_next = cfg_locked ? port_credit[o] + 4'(port_return[o]) - 4'(send_port[o])
                                  : cfg_xp_depth[4*o+:4];

    always_ff @(posedge clk) begin
      if (rst) begin
        port_credit[o] <= 4'd0;
      end else begin
        port_credit[o] <= port_next;
      end
    end

    assign next_port_ge1[o] = port_next != 4'd0;
    assign next_port_ge2[o] = port_next[3:1] != 3'd0;
  end

  // standalone release, lowest index first
  // Pick the lowest output VC within each port and the lowest port with one
  // due, in parallel, to keep the select and the clear that it drives shallow.
  logic [NUM_PORT-1:0]      port_due;
  logic [NUM_PORT-1:0]      port_first;
  logic [NUM_PORT-1:0][7:0] lane_first;
  logic [NUM_PORT-1:0][2:0] lane_index;

  for (genvar o = 0; o < NUM_PORT; o++) begin : g_release_port
    logic [7:0] lane_due;
    logic [2:0] index;

    assign lane_due    = due[8*o+:8];
    assign port_due[o] = lane_due != '0;

    for (genvar n = 0; n < 8; n++) begin : g_lane
      localparam logic [7:0] LOWER = 8'((1 << n) - 1);

      assign lane_first[o][n] = lane_due[n] && (lane_due & LOWER) == '0;
    end

    always_comb begin
      index = 3'd0;
      for (int n = 0; n < 8; n++) begin
        index = index | ({3{lane_first[o][n]}} & 3'(n));
      end
    end

    assign lane_index[o] = index;
  end

  for (genvar o = 0; o < NUM_PORT; o++) begin : g_release_first
    localparam logic [NUM_PORT-1:0] LOWER = NUM_PORT'((1 << o) - 1);

    assign port_first[o] = port_due[o] && (port_due & LOWER) == '0;
  end

  assign release_any = port_due != '0;

  always_comb begin
    release_index = 6'd0;
    for (int o = 0; o < NUM_PORT; o++) begin
      release_select[8*o+:8] = {8{port_first[o]}} & lane_first[o];
      release_index          = release_index | ({6{port_first[o]}} & {3'(o), lane_index[o]});
    end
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

  // Gather the 16 output VCs of each class
  // An input VC names only output VCs of its own class, so every select by
  // route is 16 to 1, indexed by {port, dateline}.
  localparam int NUM_CLASS = NUM_VC / 2;

  logic [NUM_CLASS-1:0][15:0] class_vc_ge1;
  logic [NUM_CLASS-1:0][15:0] class_vc_ge2;
  logic [NUM_CLASS-1:0][15:0] class_idle;
  logic [NUM_CLASS-1:0][15:0] class_free;
  logic [NUM_CLASS-1:0][15:0] class_kept;
  logic [NUM_CLASS-1:0][15:0] class_reach_idle;
  logic [NUM_CLASS-1:0][15:0] class_reach_tail;
  logic [NUM_CLASS-1:0][15:0] class_reach_tail2;
  logic [NUM_CLASS-1:0][15:0] class_wanted;
  logic [NUM_CLASS-1:0][15:0] class_busy_mine;
  logic [NUM_CLASS-1:0][15:0] class_busy_next;

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_class
    for (genvar o = 0; o < NUM_PORT; o++) begin : g_port
      for (genvar d = 0; d < 2; d++) begin : g_dateline
        localparam int K = 8 * o + 2 * c + d;
        localparam int J = 2 * o + d;

        assign class_vc_ge1[c][J]     = next_vc_ge1[K];
        assign class_vc_ge2[c][J]     = next_vc_ge2[K];
        assign class_idle[c][J]       = next_idle[K];
        assign class_free[c][J]       = next_free[K];
        assign class_kept[c][J]       = next_kept[K];
        assign class_reach_idle[c][J] = next_reach_idle[K];
        assign class_reach_tail[c][J] = next_reach_tail[K];
        assign class_reach_tail2[c][J] = next_reach_tail2[K];
        assign class_wanted[c][J]     = wanted[K];
        assign class_busy_mine[c][J]  = busy_mine[K];
        assign class_busy_next[c][J]  = busy_next[K];
      end
    end
  end

  // eligibility flags, registered a cycle ahead of the pick
  // Both fronts, with and without a pop, are formed here, and the VC's own
  // pick selects between them at the register.
  for (genvar i = 0; i < NUM_VC; i++) begin : g_flags
    localparam logic [1:0] CLASS = 2'(i / 2);

    logic [1:0][TAG_WIDTH-1:0] tag;
    logic [1:0]                valid;
    logic [1:0][17:0]          flags;
    logic [17:0]               chosen;

    assign tag[0]   = flag_tag_keep[i];
    assign tag[1]   = flag_tag_pop[i];
    assign valid[0] = flag_valid_keep[i];
    assign valid[1] = flag_valid_pop[i];

    for (genvar c = 0; c < 2; c++) begin : g_case
      logic [2:0] port;
      logic [3:0] ovc;

      assign port = tag[c][TAG_PORT+:3];
      assign ovc  = {port, tag[c][TAG_DL]};

      assign flags[c] = {valid[c], tag[c][TAG_HEAD], tag[c][TAG_TAIL], tag[c][TAG_DROP], port,
                         tag[c][TAG_DL], class_vc_ge1[CLASS][ovc], class_vc_ge2[CLASS][ovc],
                         next_port_ge1[port], next_port_ge2[port], class_idle[CLASS][ovc],
                         class_free[CLASS][ovc], class_kept[CLASS][ovc], class_reach_idle[CLASS][ovc],
                         class_reach_tail[CLASS][ovc], class_reach_tail2[CLASS][ovc]};
    end

    assign chosen = pick[i] ? flags[1] : flags[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        {f_valid[i], f_head[i], f_tail[i], f_drop[i], f_port[i], f_dateline[i], f_vc_ge1[i], f_vc_ge2[i],
         f_port_ge1[i], f_port_ge2[i], f_idle[i], f_free[i], f_kept[i], f_reach_idle[i], f_reach_tail[i],
         f_reach_tail2[i]} <= '0;
      end else begin
        {f_valid[i], f_head[i], f_tail[i], f_drop[i], f_port[i], f_dateline[i], f_vc_ge1[i], f_vc_ge2[i],
         f_port_ge1[i], f_port_ge2[i], f_idle[i], f_free[i], f_kept[i], f_reach_idle[i], f_reach_tail[i],
         f_reach_tail2[i]} <= chosen;
      end
    end
  end

  // eligibility in the pick cycle
  // A flit on the output VC or port of the registered pick needs two credits,
  // because that pick is not yet in the counters. A head takes an owned idle
  // output VC, or one whose grant the broadcast registers show now. The flags
  // do not show the registered pick yet: an output VC that it names is idle
  // after this edge only if the pick is a tail that keeps it.
  for (genvar i = 0; i < NUM_VC; i++) begin : g_eligible
    localparam logic [1:0] CLASS = 2'(i / 2);

    logic [3:0] ovc;
    logic       same_port;
    logic       same_ovc;
    logic       vc_ok;
    logic       port_ok;
    logic       own_ok;
    logic       granted;
    logic       idle;
    logic       reach_tail;

    assign ovc       = {f_port[i], f_dateline[i]};
    assign same_port = sent_send && sent_port == f_port[i];
    assign same_ovc  = same_port && sent_vc[2:1] == CLASS && sent_dateline == f_dateline[i];
    assign vc_ok     = same_ovc ? f_vc_ge2[i] : f_vc_ge1[i];
    assign port_ok   = same_port ? f_port_ge2[i] : f_port_ge1[i];
    assign wanted_at[i] = class_wanted[CLASS][ovc];
    assign granted   = f_free[i] && xbar_req_valid[i] && class_busy_mine[CLASS][ovc];
    assign idle      = same_ovc ? sent_tail && !sent_release && f_kept[i] : f_idle[i];
    assign own_ok    = !f_head[i] || (idle && !(wanted_at[i] && f_reach_idle[i])) || granted;

    assign eligible[i] = cfg_enable && !pick_hold && f_valid[i] && (f_drop[i] || (vc_ok && port_ok && own_ok));

    // A tail gives its output VC up when it is wanted and either no other
    // ready head can take it over or the row is full. A tail that took over
    // right after the registered pick's tail counts that tail too, which is
    // not yet in the row count.
    assign reach_tail = !(same_ovc && sent_tail) ? f_reach_tail[i]
                      : sent_wanted ? f_reach_tail2[i] : row_limit_m1 == 4'd0;

    assign tail_release[i] = f_tail[i] && wanted_at[i]
                           && (!(head_ready[i^1] && f_port[i^1] == f_port[i] && f_dateline[i^1] == f_dateline[i])
                               || reach_tail);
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
      upper[i]       = eligible[i] && 3'(i) > sent_vc;
      first_upper[i] = upper[i] && !seen_upper;
      first_any[i]   = eligible[i] && !seen_any;
      seen_upper     = seen_upper || upper[i];
      seen_any       = seen_any || eligible[i];
    end
    pick = seen_upper ? first_upper : first_any;
  end

  assign pick_valid = eligible != '0;
  assign pick_send  = pick & ~f_drop;

  always_comb begin
    pick_vc = 3'd0;
    for (int i = 0; i < NUM_VC; i++) begin
      pick_vc = pick_vc | ({3{pick[i]}} & 3'(i));
    end
  end

  // register the pick with its sideband
  // sent_vc keeps the last winner for the round-robin. Each output port has its
  // own copy of the pick's port hit and sideband, because they reach all 64
  // output VCs.
  logic [NUM_PORT-1:0] pick_port_hit;

  for (genvar o = 0; o < NUM_PORT; o++) begin : g_pick_port
    logic [NUM_VC-1:0] on_port;

    for (genvar i = 0; i < NUM_VC; i++) begin : g_vc
      assign on_port[i] = f_port[i] == 3'(o) && !f_drop[i];
    end

    assign pick_port_hit[o] = (pick & on_port) != '0;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        send_port[o]         <= 1'b0;
        port_sent_lane[o]    <= 3'b110;
        port_sent_head[o]    <= 1'b0;
        port_sent_tail[o]    <= 1'b0;
        port_sent_release[o] <= 1'b0;
        port_sent_wanted[o]  <= 1'b0;
      end else begin
        send_port[o] <= pick_port_hit[o];
        if (pick_valid) begin
          port_sent_lane[o]    <= {pick_vc[2:1], (pick & f_dateline) != '0};
          port_sent_head[o]    <= (pick & f_head) != '0;
          port_sent_tail[o]    <= (pick & f_tail) != '0;
          port_sent_release[o] <= (pick & tail_release) != '0;
          port_sent_wanted[o]  <= (pick & wanted_at) != '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid    <= 1'b0;
      sent_vc       <= 3'd7;
      sent_head     <= 1'b0;
      sent_tail     <= 1'b0;
      sent_drop     <= 1'b0;
      sent_port     <= 3'd0;
      sent_dateline <= 1'b0;
      sent_release  <= 1'b0;
      sent_wanted   <= 1'b0;
    end else begin
      sent_valid <= pick_valid;
      if (pick_valid) begin
        sent_vc       <= pick_vc;
        sent_head     <= (pick & f_head) != '0;
        sent_tail     <= (pick & f_tail) != '0;
        sent_drop     <= (pick & f_drop) != '0;
        sent_port     <= f_port[pick_vc];
        sent_dateline <= (pick & f_dateline) != '0;
        sent_release  <= (pick & tail_release) != '0;
        sent_wanted   <= (pick & wanted_at) != '0;
      end
    end
  end

  // request slots, loaded with the next front head
  for (genvar i = 0; i < NUM_VC; i++) begin : g_slot
    localparam logic [1:0] CLASS = 2'(i / 2);

    logic [TAG_WIDTH-1:0] tag;
    logic                 valid;
    logic [1:0]           slot_ok;

    // A slot rises only with ENABLE set after this edge, and once up it
    // waits for the grant whatever ENABLE does. A slot that loads the next
    // front after a pick rises anew.
    for (genvar c = 0; c < 2; c++) begin : g_case
      logic [TAG_WIDTH-1:0] case_tag;
      logic                 case_valid;
      logic [3:0]           ovc;

      assign case_tag   = c == 0 ? slot_tag_keep[i] : slot_tag_pop[i];
      assign case_valid = c == 0 ? slot_valid_keep[i] : slot_valid_pop[i];
      assign ovc        = {case_tag[TAG_PORT+:3], case_tag[TAG_DL]};
      assign slot_ok[c] = case_valid && case_tag[TAG_HEAD] && !case_tag[TAG_DROP]
                          && (cfg_enable_next || (c == 0 && xbar_req_valid[i])) && !class_busy_next[CLASS][ovc];
    end

    assign tag        = pick[i] ? slot_tag_pop[i] : slot_tag_keep[i];
    assign valid      = pick[i] ? slot_ok[1] : slot_ok[0];
    assign slot_next[i] = valid;

    always_ff @(posedge clk) begin
      xbar_req_valid[i] <= port_live && !rst && slot_next[i];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        xbar_req_port[3*i+:3] <= 3'd0;
        xbar_req_vc[3*i+:3]   <= 3'd0;
      end else if (slot_next[i]) begin
        xbar_req_port[3*i+:3] <= tag[TAG_PORT+:3];
        xbar_req_vc[3*i+:3]   <= {CLASS, tag[TAG_DL]};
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

  // check that an output VC is taken only while owned and idle, and never by
  // two input VCs at once
  logic [NUM_VC-1:0]      holding;
  logic [NUM_VC-1:0][5:0] holding_ovc;

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= '0;
    end else if (sent_send && sent_head != sent_tail) begin
      holding[sent_vc]     <= sent_head;
      holding_ovc[sent_vc] <= sent_ovc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (sent_send && sent_head) begin
        assert (owned[sent_ovc] && !held[sent_ovc]);
      end
      for (int a = 0; a < NUM_VC; a++) begin
        for (int b = a + 1; b < NUM_VC; b++) begin
          assert (!(holding[a] && holding[b] && holding_ovc[a] == holding_ovc[b]));
        end
      end
    end
  end

endmodule
