// Model of the eight switch outputs
module output_model
  import torus_tb_pkg::*;
(
  input  logic         clk_core,
  input  longint       cycle,
  input  logic         active,
  input  logic [2:0]   cfg_port,
  input  logic [47:0]  cfg_vc_depth,
  input  logic [31:0]  cfg_xp_depth,
  input  logic [3:0]   cfg_rowlim,
  input  logic         rowlim_steady,
  input  logic         enable_low_steady,
  input  logic [63:0]  head_mask,
  input  logic [63:0]  front_mask,
  input  logic [63:0]  front_many,

  input  logic         xbar_flit_valid,
  input  logic [2:0]   xbar_flit_port,
  input  logic [2:0]   xbar_flit_vc,
  input  logic         xbar_flit_head,
  input  logic         xbar_flit_tail,
  input  logic         xbar_flit_release,
  input  logic [7:0]   xbar_req_valid,
  input  logic [23:0]  xbar_req_port,
  input  logic [23:0]  xbar_req_vc,
  input  logic         xbar_port_up,
  input  logic         xbar_release_valid,
  input  logic [2:0]   xbar_release_port,
  input  logic [2:0]   xbar_release_vc,

  output logic [7:0]   bcast_credit_valid,
  output logic [23:0]  bcast_credit_vc,
  output logic [63:0]  bcast_vc_busy,
  output logic [191:0] bcast_vc_owner,
  output logic [63:0]  bcast_vc_wanted,
  output logic [7:0]   bcast_port_credit_valid,
  output logic [23:0]  bcast_port_credit_port
);

  localparam int NUM_OVS = 64;
  localparam int HISTORY = 16;
  localparam int DUE_WINDOW = 80;

  // A grant broadcast after one model edge reaches the block's broadcast register at the next, the
  // head is picked in the cycle after that and leaves two cycles later, so the model sees it three
  // edges after owned_since at the earliest.
  localparam int GRANT_TO_HEAD = 3;

  typedef struct {
    int     vc;
    longint due;
    bit     mine;
  } vc_credit_t;

  typedef struct {
    int     port;
    longint due;
  } port_credit_t;

  typedef struct {
    int ov;
    int owner;
    int tails;
    int tails_wanted;
    bit by_flag;
  } period_t;

  // Knobs set by the test sequence
  int          grant_extra;
  int          grant_jitter;
  bit          grant_stop;
  int          credit_delay_min;
  int          credit_delay_max;
  bit          credit_stagger;
  int          port_credit_delay;
  int          stall_pct[NUM_PORTS];
  int          other_share_pct;
  logic [63:0] compete;
  logic [63:0] compete_after_tail;
  logic [63:0] compete_at_grant;
  int          other_hold_min;
  int          other_hold_max;
  int          other_gap_max;
  int          other_rate_pct;
  bit          spurious_port_credit;
  bit          spurious_vc_credit;
  int          free_extra_max;
  int          down_hold;
  bit          grant_credit;
  int          wanted_noise_pct;
  bit          heads_ready;
  bit          credit_ample;

  // Ownership of each output VC
  bit          owned[NUM_OVS];
  int          owner[NUM_OVS];
  bit          by_block[NUM_OVS];
  bit          given_up[NUM_OVS];
  longint      given_up_cycle[NUM_OVS];
  string       given_up_how[NUM_OVS];
  bit          open_packet[NUM_OVS];
  int          outstanding[NUM_OVS];
  int          other_outstanding[NUM_OVS];
  int          other_hold[NUM_OVS];
  int          other_cool[NUM_OVS];
  bit          last_winner_block[NUM_OVS];
  longint      request_since[NUM_OVS];
  longint      owned_since[NUM_OVS];
  int          free_wait[NUM_OVS];
  int          grant_wait[NUM_OVS];
  bit          wanted[NUM_OVS];
  bit          request_q[NUM_OVS];
  period_t     period[NUM_OVS];
  int          row_count[NUM_OVS];
  longint      due_since[NUM_OVS];
  logic [63:0] wanted_hist[HISTORY];
  logic [63:0] given_up_hist[HISTORY];
  logic [63:0] due_hist[HISTORY];
  logic [63:0] return_hist[HISTORY];
  longint      last_flit_cycle[NUM_OVS];
  bit          last_flit_single[NUM_OVS];
  logic [63:0] noise;

  // Crosspoint buffers and pending returns
  int          xp_queue[NUM_PORTS][$];
  int          other_queue[NUM_PORTS][$];
  vc_credit_t  vc_returns[NUM_PORTS][$];
  port_credit_t port_returns[NUM_PORTS][$];
  logic        port_up_q;
  logic [2:0]  port_wired;
  logic [7:0]   credit_valid_next;
  logic [23:0]  credit_vc_next;
  logic [63:0]  busy_next;
  logic [191:0] owner_next;
  logic [63:0]  wanted_next;
  logic [7:0]   pcredit_valid_next;
  logic [23:0]  pcredit_port_next;

  // Results for the test sequences
  int          errors;
  int          print_limit;
  int          max_xp[NUM_PORTS];
  int          max_outstanding[NUM_OVS];
  int          grants_block[NUM_OVS];
  int          grants_other[NUM_OVS];
  int          release_flags;
  int          release_messages;
  int          request_cycles[NUM_OVS];
  int          error_tails;
  int          grant_credits;
  int          ready_tails;
  int          late_requests;
  int          release_log[$];
  longint      release_log_cycle[$];
  period_t     periods[$];
  int          owner_log[NUM_OVS][$];
  longint      flits_out;
  int          back_to_back[NUM_OVS];
  int          send_with_return[NUM_OVS];
  int          row_messages;

  function automatic void fail(input string message);
    errors++;
    if (print_limit > 0) begin
      print_limit--;
      $display("ERROR: cycle %0d output model: %s", cycle, message);
    end
  endfunction

  function automatic int vc_depth(input int o);
    return int'(cfg_vc_depth[6*o +: 6]);
  endfunction

  function automatic int xp_depth(input int o);
    return int'(cfg_xp_depth[4*o +: 4]);
  endfunction

  function automatic int random_between(input int low, input int high);
    if (high <= low) return low;
    return $urandom_range(high, low);
  endfunction

  // Port number of the simulated port that competes for an output VC
  function automatic int other_port(input int ov);
    return (int'(cfg_port) + 1 + ov % 7) % NUM_PORTS;
  endfunction

  function automatic void clear_statistics();
    release_flags = 0;
    release_messages = 0;
    error_tails = 0;
    grant_credits = 0;
    ready_tails = 0;
    release_log.delete();
    release_log_cycle.delete();
    flits_out = 0;
    row_messages = 0;
    periods.delete();
    for (int o = 0; o < NUM_PORTS; o++) max_xp[o] = 0;
    for (int ov = 0; ov < NUM_OVS; ov++) begin
      max_outstanding[ov] = 0;
      grants_block[ov] = 0;
      grants_other[ov] = 0;
      request_cycles[ov] = 0;
      owner_log[ov].delete();
      back_to_back[ov] = 0;
      send_with_return[ov] = 0;
    end
  endfunction

  function automatic void default_knobs();
    grant_extra = 0;
    grant_jitter = 0;
    grant_stop = 1'b0;
    credit_delay_min = 2;
    credit_delay_max = 6;
    credit_stagger = 1'b0;
    port_credit_delay = 0;
    for (int o = 0; o < NUM_PORTS; o++) stall_pct[o] = 0;
    other_share_pct = 0;
    compete = 64'd0;
    compete_after_tail = 64'd0;
    compete_at_grant = 64'd0;
    other_hold_min = 4;
    other_hold_max = 12;
    other_gap_max = 8;
    other_rate_pct = 50;
    spurious_port_credit = 1'b0;
    spurious_vc_credit = 1'b0;
    free_extra_max = 1;
    down_hold = 0;
    grant_credit = 1'b0;
    wanted_noise_pct = 0;
    heads_ready = 1'b0;
    credit_ample = 1'b0;
  endfunction

  // Nothing of the block left at the outputs
  function automatic bit block_idle();
    for (int o = 0; o < NUM_PORTS; o++) if (xp_queue[o].size() != 0) return 1'b0;
    for (int ov = 0; ov < NUM_OVS; ov++) if (outstanding[ov] != 0) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    errors = 0;
    print_limit = 40;
    default_knobs();
    clear_statistics();
    port_up_q = 1'b0;
    port_wired = '0;
    for (int ov = 0; ov < NUM_OVS; ov++) begin
      owned[ov] = 1'b0;
      owner[ov] = 0;
      by_block[ov] = 1'b0;
      given_up[ov] = 1'b0;
      given_up_cycle[ov] = -1;
      given_up_how[ov] = "";
      open_packet[ov] = 1'b0;
      outstanding[ov] = 0;
      other_outstanding[ov] = 0;
      other_hold[ov] = 0;
      other_cool[ov] = 0;
      last_winner_block[ov] = 1'b0;
      request_since[ov] = -1;
      owned_since[ov] = -1;
      free_wait[ov] = 0;
      grant_wait[ov] = 0;
      wanted[ov] = 1'b0;
      request_q[ov] = 1'b0;
      row_count[ov] = 0;
      due_since[ov] = -1;
      last_flit_cycle[ov] = -1;
      last_flit_single[ov] = 1'b0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      wanted_hist[h] = '0;
      given_up_hist[h] = '0;
      due_hist[h] = '0;
      return_hist[h] = '0;
    end
    noise = '0;
    late_requests = 0;
    credit_valid_next = '0;
    credit_vc_next = '0;
    busy_next = '0;
    owner_next = '0;
    wanted_next = '0;
    pcredit_valid_next = '0;
    pcredit_port_next = '0;
    bcast_credit_valid = '0;
    bcast_credit_vc = '0;
    bcast_vc_busy = '0;
    bcast_vc_owner = '0;
    bcast_vc_wanted = '0;
    bcast_port_credit_valid = '0;
    bcast_port_credit_port = '0;
  end

  function automatic int row_limit();
    return (cfg_rowlim == 4'd0) ? 1 : int'(cfg_rowlim);
  endfunction

  // Wanted as the block saw it when it picked the flit seen at this edge
  function automatic bit wanted_at_pick(input int ov);
    return wanted_hist[int'((cycle - 4) % HISTORY)][ov];
  endfunction

  // Wanted as the block saw it when it decided the release seen at this edge
  // No latency is given for a release message, so it may come from the pick's stage or from
  // the stage after it.
  function automatic bit wanted_at_release(input int ov);
    return wanted_hist[int'((cycle - 3) % HISTORY)][ov] || wanted_hist[int'((cycle - 4) % HISTORY)][ov];
  endfunction

  // Release flag of a tail on an output VC that the block owns
  function automatic void check_tail_release(input int ov);
    bit other_front;

    // A one-flit packet is itself the front head of its input VC until it leaves
    other_front = xbar_flit_head ? front_many[ov] : front_mask[ov];
    if (!wanted_at_pick(ov)) begin
      if (xbar_flit_release) fail($sformatf("(%0d,%0d) released by flag while not wanted", ov / 8, ov % 8));
      row_count[ov] = 0;
      return;
    end
    period[ov].tails_wanted++;
    if (row_count[ov] < 15) row_count[ov]++;
    if (!xbar_flit_release) begin
      if (rowlim_steady && row_count[ov] >= row_limit()) begin
        fail($sformatf("tail %0d in a row on wanted (%0d,%0d) without the release flag, ROWLIM %0d",
                       row_count[ov], ov / 8, ov % 8, cfg_rowlim));
      end else if (!other_front) begin
        fail($sformatf("tail on wanted (%0d,%0d) without the release flag and no other head waiting for it",
                       ov / 8, ov % 8));
      end
    end

    // Another input VC's front head is ready whenever it is at the front of its queue
    if (heads_ready && rowlim_steady) begin
      ready_tails++;
      if (xbar_flit_release && row_count[ov] < row_limit() && other_front) begin
        fail($sformatf("tail %0d in a row on (%0d,%0d) carries the release flag with a head ready, ROWLIM %0d",
                       row_count[ov], ov / 8, ov % 8, cfg_rowlim));
      end
    end
  endfunction

  // An owned, idle, wanted output VC for which no head can be ready
  function automatic bit surely_due(input int ov);
    int o;
    o = ov / 8;
    if (!xbar_port_up || !owned[ov] || !by_block[ov] || given_up[ov] || open_packet[ov] ||
        !wanted[ov]) begin
      return 1'b0;
    end
    return !head_mask[ov] || enable_low_steady || vc_depth(o) == 0 || xp_depth(o) == 0 ||
           (rowlim_steady && row_count[ov] >= row_limit());
  endfunction

  // The block's port went down: drop, close and give up
  function automatic void port_down();
    for (int o = 0; o < NUM_PORTS; o++) begin
      foreach (xp_queue[o][k]) outstanding[8 * o + xp_queue[o][k]]--;
      xp_queue[o].delete();
    end
    for (int ov = 0; ov < NUM_OVS; ov++) begin
      if (open_packet[ov]) begin
        vc_credit_t credit;
        credit.vc = ov % 8;
        credit.due = cycle + 1 + random_between(credit_delay_min, credit_delay_max);
        credit.mine = 1'b1;
        vc_returns[ov / 8].push_back(credit);
        outstanding[ov]++;
        open_packet[ov] = 1'b0;
        error_tails++;
      end
      if (owned[ov] && by_block[ov]) begin
        given_up[ov] = 1'b1;
        given_up_cycle[ov] = cycle;
        given_up_how[ov] = "as its port went down";
        row_count[ov] = 0;
        if (free_wait[ov] < down_hold) free_wait[ov] = down_hold;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    bit          block_request[NUM_OVS];
    bit          other_request[NUM_OVS];
    logic [7:0]  credit_valid;
    logic [23:0] credit_vc;
    logic [7:0]  pcredit_valid;
    logic [23:0] pcredit_port;
    int          me;

    me = int'(cfg_port);
    if (!active) begin
      port_up_q = 1'b0;
    end else begin
      // Port going down
      // The output knows the port by its wiring, so the number in force
      // while it was up counts, not the register that the reset clears.
      if (port_up_q && !xbar_port_up) port_down();
      port_up_q = xbar_port_up;
      if (xbar_port_up) port_wired = cfg_port;

      // Requests of the block
      for (int ov = 0; ov < NUM_OVS; ov++) block_request[ov] = 1'b0;
      if (xbar_port_up) begin
        for (int i = 0; i < NUM_VCS; i++) begin
          if (xbar_req_valid[i]) begin
            int ov;
            ov = 8 * int'(xbar_req_port[3*i +: 3]) + int'(xbar_req_vc[3*i +: 3]);
            block_request[ov] = 1'b1;
          end
        end
      end
      for (int ov = 0; ov < NUM_OVS; ov++) begin
        if (block_request[ov]) begin
          request_cycles[ov]++;
          if (given_up_hist[int'((cycle - 3) % HISTORY)][ov]) begin
            late_requests++;
            fail($sformatf("block requests (%0d,%0d), which it gave up, while the broadcast shows it as owner",
                           ov / 8, ov % 8));
          end
          if (!request_q[ov]) request_since[ov] = cycle;
          if (owned_since[ov] >= 0 && owned_since[ov] <= cycle - 2) begin
            fail($sformatf("block requests (%0d,%0d) that it has owned since cycle %0d", ov / 8, ov % 8,
                           owned_since[ov]));
          end
        end
        request_q[ov] = block_request[ov];
      end

      // Flit from the block
      if (xbar_flit_valid) begin
        int ov;
        int o;
        o = int'(xbar_flit_port);
        ov = 8 * o + int'(xbar_flit_vc);
        flits_out++;

        // Count a return taken at the same edge as this send
        // A return broadcast three model edges ago is counted by the block at the edge at which
        // this flit entered its output register.
        if (return_hist[int'((cycle - 3) % HISTORY)][ov]) send_with_return[ov]++;
        if (xbar_flit_head && xbar_flit_tail && last_flit_single[ov] && last_flit_cycle[ov] == cycle - 1) begin
          back_to_back[ov]++;
        end
        last_flit_cycle[ov] = cycle;
        last_flit_single[ov] = xbar_flit_head && xbar_flit_tail;

        if (!owned[ov] || !by_block[ov]) begin
          fail($sformatf("flit on (%0d,%0d) that the block does not own", o, ov % 8));
        end else if (given_up[ov]) begin
          fail($sformatf("flit on (%0d,%0d) after the block gave it up in cycle %0d %s, with no grant since", o,
                         ov % 8, given_up_cycle[ov], given_up_how[ov]));
        end
        if (xbar_flit_head) begin
          if (open_packet[ov]) fail($sformatf("head on (%0d,%0d) interleaves with an open packet", o, ov % 8));
          if (owned_since[ov] >= 0 && cycle < owned_since[ov] + GRANT_TO_HEAD) begin
            fail($sformatf("head on (%0d,%0d) %0d cycles after its grant, before the block can have seen it", o,
                           ov % 8, cycle - owned_since[ov]));
          end
          open_packet[ov] = !xbar_flit_tail;
        end else begin
          if (!open_packet[ov]) fail($sformatf("body flit on (%0d,%0d) with no open packet", o, ov % 8));
          if (xbar_flit_tail) open_packet[ov] = 1'b0;
        end
        if (xbar_flit_tail) begin
          period[ov].tails++;
          if (compete_after_tail[ov]) begin
            compete[ov] = 1'b1;
            compete_after_tail[ov] = 1'b0;
          end
          if (owned[ov] && by_block[ov] && !given_up[ov]) check_tail_release(ov);
        end
        if (xbar_flit_release) begin
          if (!xbar_flit_tail) fail("release flag without a tail");
          given_up[ov] = 1'b1;
          given_up_cycle[ov] = cycle;
          given_up_how[ov] = "with the release flag";
          row_count[ov] = 0;
          period[ov].by_flag = 1'b1;
          release_flags++;
        end
        xp_queue[o].push_back(ov % 8);
        if (xp_queue[o].size() > max_xp[o]) max_xp[o] = xp_queue[o].size();
        if (xp_queue[o].size() > xp_depth(o)) begin
          fail($sformatf("crosspoint buffer of output %0d holds %0d flits, depth %0d", o,
                         xp_queue[o].size(), xp_depth(o)));
        end
        outstanding[ov]++;
        if (outstanding[ov] > max_outstanding[ov]) max_outstanding[ov] = outstanding[ov];
        if (outstanding[ov] > vc_depth(o)) begin
          fail($sformatf("downstream VC (%0d,%0d) holds %0d flits, depth %0d", o, ov % 8,
                         outstanding[ov], vc_depth(o)));
        end
      end

      // Standalone release
      if (xbar_release_valid) begin
        int ov;
        ov = 8 * int'(xbar_release_port) + int'(xbar_release_vc);
        release_messages++;
        if (!owned[ov] || !by_block[ov] || given_up[ov]) begin
          fail($sformatf("release of (%0d,%0d) that the block does not own", ov / 8, ov % 8));
        end else if (open_packet[ov]) begin
          fail($sformatf("release of (%0d,%0d) with a packet open", ov / 8, ov % 8));
        end else if (!wanted_at_release(ov)) begin
          fail($sformatf("release of (%0d,%0d) while not wanted", ov / 8, ov % 8));
        end
        for (int lower = 0; lower < ov; lower++) begin
          bit waited;
          waited = 1'b1;
          for (int back = 1; back <= 8; back++) waited &= due_hist[int'((cycle - back) % HISTORY)][lower];
          if (waited) begin
            fail($sformatf("release of (%0d,%0d) ahead of (%0d,%0d), which waits to be given up", ov / 8, ov % 8,
                           lower / 8, lower % 8));
            break;
          end
        end
        if (heads_ready && credit_ample && rowlim_steady && front_mask[ov] && row_count[ov] < row_limit()) begin
          fail($sformatf("release of (%0d,%0d) with a head ready and %0d packets in a row, ROWLIM %0d", ov / 8,
                         ov % 8, row_count[ov], cfg_rowlim));
        end
        if (row_count[ov] != 0) row_messages++;
        given_up[ov] = 1'b1;
        given_up_cycle[ov] = cycle;
        given_up_how[ov] = "with xbar_release_valid";
        row_count[ov] = 0;
        period[ov].by_flag = 1'b0;
        release_log.push_back(ov);
        release_log_cycle.push_back(cycle);
      end

      // Output links drain the crosspoint buffers
      for (int o = 0; o < NUM_PORTS; o++) begin
        bit serve_block;
        bit serve_other;
        serve_block = 1'b0;
        serve_other = 1'b0;
        if ($urandom_range(99, 0) >= stall_pct[o]) begin
          if (xp_queue[o].size() != 0 && other_queue[o].size() != 0) begin
            if ($urandom_range(99, 0) < other_share_pct) serve_other = 1'b1;
            else serve_block = 1'b1;
          end else if (xp_queue[o].size() != 0) begin
            serve_block = 1'b1;
          end else if (other_queue[o].size() != 0) begin
            serve_other = 1'b1;
          end
        end
        if (serve_block || serve_other) begin
          vc_credit_t credit;
          port_credit_t pcredit;
          credit.due = cycle + 1 + random_between(credit_delay_min, credit_delay_max);
          if (serve_block) begin
            credit.vc = xp_queue[o].pop_front();
            credit.mine = 1'b1;
            pcredit.port = me;

            // Return each flit of a run one cycle later than the flit before it
            // Two flits sent back to back from a full counter then come home two cycles apart, so the
            // second return lands at the edge at which the flit that the first one freed is sent.
            if (credit_stagger) credit.due = cycle + credit_delay_min + outstanding[8 * o + credit.vc];
          end else begin
            credit.vc = other_queue[o].pop_front();
            credit.mine = 1'b0;
            pcredit.port = other_port(8 * o + credit.vc);
          end
          vc_returns[o].push_back(credit);
          pcredit.due = cycle + 1 + port_credit_delay;
          port_returns[o].push_back(pcredit);
        end
      end

      // Credit broadcasts for the next cycle, at most one of each kind per output
      credit_valid = '0;
      credit_vc = '0;
      pcredit_valid = '0;
      pcredit_port = '0;
      return_hist[int'(cycle % HISTORY)] = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        int pick;
        pick = -1;
        foreach (vc_returns[o][k]) begin
          if (vc_returns[o][k].due <= cycle + 1) begin
            pick = k;
            break;
          end
        end
        if (pick >= 0) begin
          vc_credit_t credit;
          credit = vc_returns[o][pick];
          vc_returns[o].delete(pick);
          credit_valid[o] = 1'b1;
          credit_vc[3*o +: 3] = 3'(credit.vc);
          if (credit.mine) begin
            outstanding[8 * o + credit.vc]--;
            return_hist[int'(cycle % HISTORY)][8 * o + credit.vc] = 1'b1;
          end else begin
            other_outstanding[8 * o + credit.vc]--;
          end
        end else if (spurious_vc_credit && $urandom_range(3, 0) == 0) begin
          int v;
          v = $urandom_range(7, 0);
          if (owned[8 * o + v] && !by_block[8 * o + v] && other_hold[8 * o + v] > 1) begin
            credit_valid[o] = 1'b1;
            credit_vc[3*o +: 3] = 3'(v);
          end
        end
        if (port_returns[o].size() != 0 && port_returns[o][0].due <= cycle + 1) begin
          port_credit_t pcredit;
          pcredit = port_returns[o].pop_front();
          pcredit_valid[o] = 1'b1;
          pcredit_port[3*o +: 3] = 3'(pcredit.port);
        end else if (spurious_port_credit) begin
          pcredit_valid[o] = 1'b1;
          pcredit_port[3*o +: 3] = cfg_port;
        end
      end

      // Ownership for the next cycle
      for (int ov = 0; ov < NUM_OVS; ov++) begin
        other_request[ov] = compete[ov] && other_cool[ov] == 0 && !(owned[ov] && !by_block[ov]);
        if (other_cool[ov] > 0) other_cool[ov]--;
      end
      for (int ov = 0; ov < NUM_OVS; ov++) begin
        int o;
        o = ov / 8;
        if (owned[ov]) begin
          if (by_block[ov]) begin
            if (given_up[ov] && outstanding[ov] == 0) begin
              if (free_wait[ov] == 0) begin
                owned[ov] = 1'b0;
                periods.push_back(period[ov]);
              end else begin
                free_wait[ov]--;
              end
            end
          end else if (other_hold[ov] > 0) begin
            other_hold[ov]--;
            if ($urandom_range(99, 0) < other_rate_pct) begin
              other_queue[o].push_back(ov % 8);
              other_outstanding[ov]++;
            end
          end else if (other_outstanding[ov] == 0) begin
            owned[ov] = 1'b0;
            other_cool[ov] = random_between(0, other_gap_max);
          end
        end else begin
          bit block_ready;
          block_ready = block_request[ov] && xbar_port_up && !grant_stop && cycle - request_since[ov] >= grant_wait[ov];
          if (block_ready && (!other_request[ov] || !last_winner_block[ov])) begin
            owned[ov] = 1'b1;
            owner[ov] = me;
            by_block[ov] = 1'b1;
            given_up[ov] = 1'b0;
            last_winner_block[ov] = 1'b1;
            free_wait[ov] = random_between(0, free_extra_max);
            grants_block[ov]++;
            owner_log[ov].push_back(me);
            period[ov].ov = ov;
            period[ov].owner = me;
            period[ov].tails = 0;
            period[ov].tails_wanted = 0;
            period[ov].by_flag = 1'b0;
            grant_wait[ov] = grant_extra + random_between(0, grant_jitter);
            row_count[ov] = 0;

            // Let the other port ask for it from this grant on, so it is wanted in the same broadcast
            if (compete_at_grant[ov]) begin
              compete[ov] = 1'b1;
              compete_at_grant[ov] = 1'b0;
              other_request[ov] = 1'b1;
              other_cool[ov] = 0;
            end

            // A stray credit return in the grant cycle, which the block ignores
            if (grant_credit && !credit_valid[o]) begin
              credit_valid[o] = 1'b1;
              credit_vc[3*o +: 3] = 3'(ov % 8);
              grant_credits++;
            end
          end else if (other_request[ov]) begin
            owned[ov] = 1'b1;
            owner[ov] = other_port(ov);
            by_block[ov] = 1'b0;
            last_winner_block[ov] = 1'b0;
            other_hold[ov] = random_between(other_hold_min, other_hold_max);
            grants_other[ov]++;
            owner_log[ov].push_back(other_port(ov));
          end
          if (!block_request[ov]) grant_wait[ov] = grant_extra + random_between(0, grant_jitter);
        end
        if (owned[ov] && by_block[ov]) begin
          if (owned_since[ov] < 0) owned_since[ov] = cycle + 1;
        end else begin
          owned_since[ov] = -1;
        end
        wanted[ov] = owned[ov] && (by_block[ov] ? other_request[ov] : block_request[ov]);
        if (noise[ov] && !(owned[ov] && by_block[ov])) wanted[ov] = 1'b1;
      end

      // Third ports asking for output VCs that the block does not own
      if (wanted_noise_pct > 0) begin
        int pick;
        pick = $urandom_range(NUM_OVS - 1, 0);
        noise[pick] = ($urandom_range(99, 0) < wanted_noise_pct);
      end else begin
        noise = '0;
      end

      // What the block sees next, kept for the checks of its decisions
      begin
        int slot;
        slot = int'(cycle % HISTORY);
        for (int ov = 0; ov < NUM_OVS; ov++) begin
          wanted_hist[slot][ov] = wanted[ov];
          given_up_hist[slot][ov] = owned[ov] && by_block[ov] && owner[ov] == me && given_up[ov];
          due_hist[slot][ov] = surely_due(ov);
          if (!due_hist[slot][ov]) begin
            due_since[ov] = -1;
          end else if (due_since[ov] < 0) begin
            due_since[ov] = cycle;
          end else if (cycle - due_since[ov] >= DUE_WINDOW) begin
            fail($sformatf("owned, idle (%0d,%0d) wanted for %0d cycles with no head ready for it, not given up",
                           ov / 8, ov % 8, DUE_WINDOW));
            due_since[ov] = -1;
          end
        end
      end

      for (int ov = 0; ov < NUM_OVS; ov++) begin
        busy_next[ov] = owned[ov];
        owner_next[3*ov +: 3] = owned[ov] ? 3'(owner[ov]) : 3'd0;
        wanted_next[ov] = wanted[ov];
      end
      credit_valid_next = credit_valid;
      credit_vc_next = credit_vc;
      pcredit_valid_next = pcredit_valid;
      pcredit_port_next = pcredit_port;
    end
  end

  // Drive half a cycle after the edge, away from any gated clock
  always @(negedge clk_core) begin
    bcast_credit_valid = credit_valid_next;
    bcast_credit_vc = credit_vc_next;
    bcast_vc_busy = busy_next;
    bcast_vc_owner = owner_next;
    bcast_vc_wanted = wanted_next;
    bcast_port_credit_valid = pcredit_valid_next;
    bcast_port_credit_port = pcredit_port_next;
  end

endmodule
