// Reference model of the ingress port
module ingress_ref_model
  import torus_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_axi,
  input  longint       cycle,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  input  logic         link_flit_valid,
  input  logic [2:0]   link_flit_vc,
  input  logic         link_flit_head,
  input  logic         link_flit_tail,
  input  logic [255:0] link_flit_data,
  input  logic         link_credit_valid,
  input  logic [2:0]   link_credit_vc,
  input  logic         link_ready,

  input  logic         xbar_flit_valid,
  input  logic [2:0]   xbar_flit_port,
  input  logic [2:0]   xbar_flit_vc,
  input  logic         xbar_flit_head,
  input  logic         xbar_flit_tail,
  input  logic         xbar_flit_release,
  input  logic [255:0] xbar_flit_data,
  input  logic [7:0]   xbar_req_valid,
  input  logic [23:0]  xbar_req_port,
  input  logic [23:0]  xbar_req_vc,
  input  logic         xbar_port_up,
  input  logic         xbar_release_valid,
  input  logic [2:0]   xbar_release_port,
  input  logic [2:0]   xbar_release_vc,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,

  output logic [2:0]   cfg_port,
  output logic [47:0]  cfg_vc_depth,
  output logic [31:0]  cfg_xp_depth,
  output logic [3:0]   cfg_rowlim,
  output logic         rowlim_steady,
  output logic         enable_low_steady,
  output logic [63:0]  head_mask,
  output logic [63:0]  front_mask,
  output logic [63:0]  front_many
);

  // A head decoded on its way into staging or its ring keeps the route decided there. A head
  // written to its ring while ENABLE was low is decoded when it is refilled, so its route
  // follows the routing registers until it leaves or a run names it refilled.
  typedef struct {
    logic [255:0] data;
    logic         head;
    logic         tail;
    longint       accepted;
    bit           decided;
    route_t       route;
    bit           drop;
    bit           seen_enable;
  } expected_t;

  localparam int HISTORY = 256;

  // ENABLE after each edge, as far as the AXI handshakes tell
  localparam int ENABLE_LOW = 0;
  localparam int ENABLE_HIGH = 1;
  localparam int ENABLE_UNKNOWN = 2;
  localparam int ENABLE_OPEN = 3;

  // Configuration as the register file must hold it
  logic        enable;
  logic        locked;
  logic [11:0] coord;
  logic [11:0] size_m1;
  logic [3:0]  rowlim;
  logic [5:0]  vc_depth[NUM_PORTS];
  logic [3:0]  xp_depth[NUM_PORTS];
  longint      enable_changed;
  longint      rowlim_changed;
  bit          ctrl_pending;
  int          enable_known;
  bit          enable_write_open;
  longint      enable_write_from;
  logic        enable_write_value;
  logic        bvalid_seen;
  int          enable_state[HISTORY];
  longint      enable_settled[$];
  longint      enable_taken[$];
  longint      rowlim_from;
  longint      rowlim_settled;

  // A write cut by the AXI reset after both halves were taken
  bit          maybe_written;
  logic [11:0] maybe_addr;
  logic [31:0] maybe_data;
  logic [3:0]  maybe_strb;

  // Per input VC state
  expected_t   expq[NUM_VCS][$];
  bit          open_packet[NUM_VCS];
  bit          dropping[NUM_VCS];
  bit          picked_q;
  int          held[NUM_VCS];
  int          outstanding[NUM_VCS];
  longint      discard_due[NUM_VCS][$];
  logic [5:0]  current_ov[NUM_VCS];

  // Counters with their uncertainty after a clear
  longint      count_lo[NUM_COUNTERS];
  longint      count_hi[NUM_COUNTERS];
  longint      hist_lo[NUM_COUNTERS][HISTORY];
  longint      hist_hi[NUM_COUNTERS][HISTORY];

  // Reset observation
  bit          reset_seen;
  logic        rst_q;
  logic        rst_pin_q;
  int          since_release;
  logic        ready_q;

  // AXI access in flight
  bit          aw_done;
  bit          w_done;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  longint      w_first;
  bit          w_interrupted;
  logic [1:0]  w_expect;
  bit          w_decided;
  bit          ar_done;
  logic [11:0] ar_addr;
  longint      ar_cycle;
  bit          r_interrupted;

  typedef struct {
    int          counter;
    longint      ar;
    longint      r;
    logic [31:0] value;
    logic [11:0] addr;
  } read_check_t;
  read_check_t read_checks[$];

  // Results for the test sequences
  int          errors;
  longint      accepted_total;
  longint      sent_total;
  longint      last_head_latency;
  longint      last_accept_cycle;
  longint      last_out_cycle;
  longint      first_accept_after_reset;
  longint      ready_rise_cycle;
  longint      head_behind_tail_cycles;
  int          head_log_vc[$];
  bit          log_out;
  longint      out_log_cycle[$];
  int          out_log_vc[$];
  logic [5:0]  head_log_ov[$];
  logic [31:0] last_read_data;
  longint      last_read_ar;
  longint      last_read_r;
  int          print_limit;
  bit          trace;
  bit          idle_checks;
  int          fields_free;
  logic [7:0]  request_q;
  logic [47:0] request_ov_q;
  logic        credit_vc_q;
  logic [2:0]  credit_vc_last;
  logic        port_up_q;
  logic [23:0] req_port_q;
  logic [23:0] req_vc_q;
  logic [5:0]  release_ov_q;
  int          maybe_applied;

  // Request slots that rose, judged once ENABLE is known for their cycle
  typedef struct {
    longint      cycle;
    logic [7:0]  slots;
    logic [47:0] ovs;
  } rise_t;
  rise_t       rises[$];
  longint      rises_judged;

  function automatic void fail(input string message);
    errors++;
    if (print_limit > 0) begin
      print_limit--;
      $display("ERROR: cycle %0d %s", cycle, message);
    end
  endfunction

  function automatic void reset_config();
    enable = 1'b0;
    locked = 1'b0;
    cfg_port = 3'd0;
    coord = 12'h000;
    size_m1 = 12'h000;
    rowlim = 4'd8;
    for (int o = 0; o < NUM_PORTS; o++) begin
      vc_depth[o] = 6'd48;
      xp_depth[o] = 4'd8;
    end
    enable_changed = cycle;
    rowlim_changed = cycle;
    ctrl_pending = 1'b0;
    enable_known = ENABLE_LOW;
    enable_write_open = 1'b0;
    rowlim_from = -1;
    rowlim_settled = -1;
  endfunction

  function automatic void reset_traffic();
    for (int v = 0; v < NUM_VCS; v++) begin
      expq[v].delete();
      discard_due[v].delete();
      open_packet[v] = 1'b0;
      dropping[v] = 1'b0;
      held[v] = 0;
      outstanding[v] = 0;
      current_ov[v] = 6'd0;
    end
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      count_lo[c] = 0;
      count_hi[c] = 0;
    end
  endfunction

  initial begin
    errors = 0;
    print_limit = 40;
    trace = $test$plusargs("trace_link");
    idle_checks = 1'b0;
    fields_free = 0;
    log_out = 1'b0;
    request_q = '0;
    request_ov_q = '0;
    reset_seen = 1'b0;
    rst_q = 1'b1;
    rst_pin_q = 1'b1;
    since_release = 0;
    ready_q = 1'b0;
    accepted_total = 0;
    sent_total = 0;
    last_head_latency = -1;
    last_accept_cycle = 0;
    last_out_cycle = 0;
    first_accept_after_reset = -1;
    ready_rise_cycle = -1;
    head_behind_tail_cycles = 0;
    last_read_data = '0;
    last_read_ar = 0;
    last_read_r = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_addr = '0;
    w_data = '0;
    w_strb = '0;
    w_first = 0;
    w_interrupted = 1'b0;
    w_expect = RESP_OKAY;
    w_decided = 1'b0;
    ar_done = 1'b0;
    ar_addr = '0;
    ar_cycle = 0;
    r_interrupted = 1'b0;
    picked_q = 1'b0;
    credit_vc_q = 1'b0;
    credit_vc_last = '0;
    port_up_q = 1'b0;
    req_port_q = '0;
    req_vc_q = '0;
    release_ov_q = '0;
    maybe_written = 1'b0;
    maybe_addr = '0;
    maybe_data = '0;
    maybe_strb = '0;
    maybe_applied = -1;
    head_mask = '0;
    front_mask = '0;
    front_many = '0;
    rowlim_steady = 1'b0;
    enable_low_steady = 1'b0;
    enable_write_from = 0;
    enable_write_value = 1'b0;
    bvalid_seen = 1'b0;
    rises_judged = 0;
    for (int h = 0; h < HISTORY; h++) enable_state[h] = ENABLE_LOW;
    reset_config();
    reset_traffic();
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      for (int h = 0; h < HISTORY; h++) begin
        hist_lo[c][h] = 0;
        hist_hi[c][h] = 0;
      end
    end
  end

  always_comb begin
    cfg_rowlim = rowlim;
    for (int o = 0; o < NUM_PORTS; o++) begin
      cfg_vc_depth[6*o +: 6] = vc_depth[o];
      cfg_xp_depth[4*o +: 4] = xp_depth[o];
    end
  end

  function automatic void count_event(input int counter);
    count_lo[counter]++;
    count_hi[counter]++;
  endfunction

  // Route and turn-back check with the routing registers in force
  function automatic route_t route_of(input int vc, input logic [255:0] data);
    return route_head(cfg_port, coord, size_m1, 3'(vc), data[15:0]);
  endfunction

  function automatic bit turns_back(input logic [255:0] data);
    return data[15:13] == cfg_port;
  endfunction

  // Route and turn-back check of a held head, as decided or as it will be decided
  function automatic route_t route_held(input int vc, input expected_t entry);
    return entry.decided ? entry.route : route_of(vc, entry.data);
  endfunction

  function automatic bit drops_held(input expected_t entry);
    return entry.decided ? entry.drop : turns_back(entry.data);
  endfunction

  // Number of leading entries of a VC that are dropped as a turn-back packet
  function automatic int dropped_lead(input int vc);
    bit in_packet;
    int count;
    in_packet = dropping[vc];
    count = 0;
    foreach (expq[vc][k]) begin
      if (expq[vc][k].head) begin
        if (!drops_held(expq[vc][k])) break;
        in_packet = !expq[vc][k].tail;
      end else begin
        if (!in_packet) break;
        if (expq[vc][k].tail) in_packet = 1'b0;
      end
      count++;
    end
    return count;
  endfunction

  function automatic int turnbacks_queued();
    int count;
    count = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      foreach (expq[v][k]) if (expq[v][k].head && drops_held(expq[v][k])) count++;
    end
    return count;
  endfunction

  // Drop the front entry of a turn-back packet
  function automatic void drop_front(input int vc);
    expected_t entry;
    entry = expq[vc].pop_front();
    held[vc]--;
    outstanding[vc]--;
    if (entry.head) begin
      count_event(CNT_TURNBACK);
      dropping[vc] = !entry.tail;
    end else if (entry.tail) begin
      dropping[vc] = 1'b0;
    end
  endfunction

  // Output VC of the front head of an input VC, or -1
  function automatic int front_head_ov(input int vc);
    route_t route;
    if (expq[vc].size() == 0 || !expq[vc][0].head || dropped_lead(vc) != 0) return -1;
    route = route_held(vc, expq[vc][0]);
    return 8 * int'(route.port) + int'(route.vc);
  endfunction

  function automatic bit quiet();
    for (int v = 0; v < NUM_VCS; v++) begin
      if (expq[v].size() != 0 || outstanding[v] != 0 || discard_due[v].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int flits_held();
    int total;
    total = 0;
    for (int v = 0; v < NUM_VCS; v++) total += expq[v].size();
    return total;
  endfunction

  // Check that everything accepted has left and every credit came back
  function automatic void check_drained(input string where);
    for (int v = 0; v < NUM_VCS; v++) begin
      if (expq[v].size() != 0) fail($sformatf("%s: VC %0d still expects %0d flits", where, v, expq[v].size()));
      if (outstanding[v] != 0) fail($sformatf("%s: VC %0d owes %0d credits", where, v, outstanding[v]));
    end
  endfunction

  // Match a flit at the north pins against the front of each input VC
  function automatic void check_xbar_flit();
    int found;
    int count;
    route_t route;
    expected_t entry;
    int ov;

    found = -1;
    count = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      int lead;
      lead = dropped_lead(v);
      if (expq[v].size() > lead && expq[v][lead].data[255:16] == xbar_flit_data[255:16]) begin
        found = v;
        count++;
      end
    end
    if (count != 1) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int k = 1; k < expq[v].size(); k++) begin
          if (expq[v][k].data[255:16] == xbar_flit_data[255:16]) begin
            fail($sformatf("flit of VC %0d left out of order (position %0d)", v, k));
            return;
          end
        end
      end
      fail($sformatf("flit on output (%0d,%0d) matches no accepted flit (tag %0h)",
                     xbar_flit_port, xbar_flit_vc, xbar_flit_data[63:32]));
      return;
    end

    // Dropped entries ahead of it were credited as sequence discards; owe those again
    while (dropped_lead(found) != 0) begin
      drop_front(found);
      outstanding[found]++;
      discard_due[found].push_back(cycle);
    end
    entry = expq[found].pop_front();
    held[found]--;
    sent_total++;
    if (log_out) begin
      out_log_cycle.push_back(cycle);
      out_log_vc.push_back(found);
    end
    last_out_cycle = cycle;
    if (xbar_flit_head != entry.head || xbar_flit_tail != entry.tail) begin
      fail($sformatf("VC %0d flit %0h sideband head %0b tail %0b, expected %0b %0b", found,
                     entry.data[63:32], xbar_flit_head, xbar_flit_tail, entry.head, entry.tail));
    end
    if (entry.head) begin
      route = route_held(found, entry);
      ov = 8 * int'(route.port) + int'(route.vc);
      current_ov[found] = 6'(ov);
      last_head_latency = cycle - entry.accepted;
      head_log_vc.push_back(found);
      head_log_ov.push_back(6'(ov));
      if (xbar_flit_data[15:0] != route.header) begin
        fail($sformatf("VC %0d head %0h header %04h, expected %04h (port %0d coord %03h size-1 %03h)",
                       found, entry.data[63:32], xbar_flit_data[15:0], route.header, cfg_port,
                       coord, size_m1));
      end
    end else if (xbar_flit_data[15:0] != entry.data[15:0]) begin
      fail($sformatf("VC %0d body flit %0h bits [15:0] changed", found, entry.data[63:32]));
    end
    if ({xbar_flit_port, xbar_flit_vc} != current_ov[found]) begin
      fail($sformatf("VC %0d flit %0h sent on (%0d,%0d), expected (%0d,%0d)", found,
                     entry.data[63:32], xbar_flit_port, xbar_flit_vc, current_ov[found][5:3],
                     current_ov[found][2:0]));
    end
    if (xbar_flit_release && !xbar_flit_tail) fail("release flag on a flit that is not a tail");
    if (xbar_flit_data[255:16] != entry.data[255:16]) fail("payload changed");

    // Credit in the same cycle as the flit
    if (!link_credit_valid || link_credit_vc != 3'(found)) begin
      fail($sformatf("flit of VC %0d left without its credit (credit valid %0b VC %0d)", found,
                     link_credit_valid, link_credit_vc));
    end else begin
      outstanding[found]--;
    end
    count_event(CNT_FLITS_OUT + found);
    if (entry.tail) count_event(CNT_PACKETS_OUT + found);
  endfunction

  // ENABLE in the cycle after an edge
  function automatic int enable_after(input longint edge_cycle);
    if (enable_write_open && edge_cycle + 1 >= enable_write_from) return ENABLE_UNKNOWN;
    return enable_known;
  endfunction

  // Settle ENABLE once the response of its write is presented
  // The response rose at the previous clk_axi edge, two core edges ago, and the write took
  // effect at a core edge before that one and after its handshake. The cycles in between hold
  // either value.
  function automatic void settle_enable(input int value);
    longint settled;
    settled = cycle - 2;
    for (longint c = enable_write_from; c < cycle; c++) begin
      enable_state[int'(c % HISTORY)] = (c < settled) ? ENABLE_UNKNOWN : value;
    end
    enable_known = value;
    enable_write_open = 1'b0;
    enable_settled.push_back(settled);
    if (value == ENABLE_HIGH) begin
      for (int v = 0; v < NUM_VCS; v++) foreach (expq[v][k]) expq[v][k].seen_enable = 1'b1;
    end
  endfunction

  // Judge the slots that rose, oldest first, once ENABLE is known for their cycle
  function automatic void judge_rises();
    while (rises.size() != 0) begin
      rise_t rise;
      int    state;
      rise = rises[0];
      state = enable_state[int'(rise.cycle % HISTORY)];
      if (state == ENABLE_OPEN && cycle - rise.cycle < HISTORY / 2) break;
      void'(rises.pop_front());
      rises_judged++;
      if (state == ENABLE_LOW) begin
        for (int i = 0; i < NUM_VCS; i++) begin
          if (rise.slots[i]) begin
            fail($sformatf("request slot %0d rose in cycle %0d naming (%0d,%0d), after an edge that left ENABLE low",
                           i, rise.cycle, rise.ovs[6*i+3 +: 3], rise.ovs[6*i +: 3]));
          end
        end
      end
    end
  endfunction

  // A held head that may have been decoded while ENABLE was set has a route that the pins
  // cannot tell once the routing registers change
  function automatic void routing_moved(input logic [11:0] addr);
    for (int v = 0; v < NUM_VCS; v++) begin
      foreach (expq[v][k]) begin
        if (expq[v][k].head && !expq[v][k].decided && expq[v][k].seen_enable) begin
          fail($sformatf("bench cannot follow the write to %03h, VC %0d holds a head that may have been decoded",
                         addr, v));
          return;
        end
      end
    end
  endfunction

  // Fix the route of raw heads that a run saw refilled into staging
  // The pins do not show when a refill reads a head buffered while ENABLE was low. A run that
  // fills staging with nothing granted names the heads refilled so far: they keep the route of
  // the routing registers in force now, and the heads behind them are still raw in their ring.
  function automatic void mark_refilled(input int vc, input int count);
    int heads;
    if (enable_write_open || enable_known != ENABLE_HIGH) begin
      fail($sformatf("heads of VC %0d named refilled while ENABLE is not known to be set", vc));
      return;
    end

    // Decide the named heads and keep the rest raw
    heads = 0;
    foreach (expq[vc][k]) begin
      if (!expq[vc][k].head) continue;
      if (expq[vc][k].decided) begin
        fail($sformatf("VC %0d head %0d was decoded on its way in, not buffered raw", vc, heads));
      end else if (heads < count) begin
        expq[vc][k].decided = 1'b1;
        expq[vc][k].route = route_of(vc, expq[vc][k].data);
        expq[vc][k].drop = turns_back(expq[vc][k].data);
      end else begin
        expq[vc][k].seen_enable = 1'b0;
      end
      heads++;
    end
    if (heads < count) fail($sformatf("VC %0d holds %0d heads, %0d named refilled", vc, heads, count));
  endfunction

  // Classify a flit taken from the link
  function automatic void accept_flit();
    int v;
    int state;
    expected_t entry;
    v = int'(link_flit_vc);
    accepted_total++;
    last_accept_cycle = cycle;
    if (first_accept_after_reset < 0) first_accept_after_reset = cycle;
    count_event(CNT_FLITS_IN + v);

    // Overflow first; it leaves the packet state alone
    if (outstanding[v] >= RING_DEPTH) begin
      count_event(CNT_OVERFLOW);
      return;
    end
    outstanding[v]++;

    // Sequence errors
    if ((link_flit_head && open_packet[v]) || (!link_flit_head && !open_packet[v])) begin
      count_event(CNT_SEQUENCE);
      discard_due[v].push_back(cycle);
      return;
    end

    // Turn-back packets are buffered and dropped from staging later
    entry.data = link_flit_data;
    entry.head = link_flit_head;
    entry.tail = link_flit_tail;
    entry.accepted = cycle;

    // Decide the route of a head that D decodes
    // D holds the flit in the next cycle. A head that meets ENABLE there in a state the pins
    // cannot tell is left undecided, and marked so that a later routing write is not followed.
    state = enable_after(cycle);
    entry.decided = link_flit_head && state == ENABLE_HIGH;
    entry.seen_enable = state != ENABLE_LOW;
    entry.route = route_of(v, link_flit_data);
    entry.drop = turns_back(link_flit_data);
    expq[v].push_back(entry);
    held[v]++;
    if (link_flit_head) open_packet[v] = !link_flit_tail;
    else if (link_flit_tail) open_packet[v] = 1'b0;
  endfunction

  // Outputs whose valid is low: flit fields at 0, the others held
  function automatic void check_idle_fields();
    logic [5:0] release_ov;
    bit         free;

    // The fields are free from the first edge of a core reset until link_ready rises
    release_ov = {xbar_release_port, xbar_release_vc};
    free = fields_free > 0;
    if (free) fields_free--;
    if (!free && link_ready && !xbar_flit_valid && (xbar_flit_port != 3'd0 || xbar_flit_vc != 3'd0 || xbar_flit_head ||
                             xbar_flit_tail || xbar_flit_release || xbar_flit_data != '0)) begin
      fail($sformatf("xbar_flit_* not 0 with xbar_flit_valid low (port %0d vc %0d head %0b tail %0b release %0b data %0b)",
                     xbar_flit_port, xbar_flit_vc, xbar_flit_head, xbar_flit_tail, xbar_flit_release,
                     xbar_flit_data != '0));
    end
    if (!free && port_up_q && xbar_port_up) begin
      if (!link_credit_valid && link_credit_vc != credit_vc_last) begin
        fail($sformatf("link_credit_vc changed from %0d to %0d with link_credit_valid low", credit_vc_last,
                       link_credit_vc));
      end
      for (int i = 0; i < NUM_VCS; i++) begin
        if (!xbar_req_valid[i] && (xbar_req_port[3*i +: 3] != req_port_q[3*i +: 3] ||
                                   xbar_req_vc[3*i +: 3] != req_vc_q[3*i +: 3])) begin
          fail($sformatf("request slot %0d changed from (%0d,%0d) to (%0d,%0d) with its valid low", i,
                         req_port_q[3*i +: 3], req_vc_q[3*i +: 3], xbar_req_port[3*i +: 3], xbar_req_vc[3*i +: 3]));
        end
      end
      if (!xbar_release_valid && release_ov != release_ov_q) begin
        fail($sformatf("xbar_release_port/vc changed from (%0d,%0d) to (%0d,%0d) with xbar_release_valid low",
                       release_ov_q[5:3], release_ov_q[2:0], release_ov[5:3], release_ov[2:0]));
      end
    end
    if (!rst_core_n && rst_pin_q) fields_free = 1;
    port_up_q = xbar_port_up && link_ready;
    credit_vc_last = link_credit_vc;
    req_port_q = xbar_req_port;
    req_vc_q = xbar_req_vc;
    release_ov_q = release_ov;
  endfunction

  // Heads that can wait for each output VC, anywhere, at the front of an input VC, and at the
  // front of two or more input VCs
  function automatic void find_heads(output logic [63:0] heads, output logic [63:0] fronts,
                                     output logic [63:0] many);
    heads = '0;
    fronts = '0;
    many = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      int lead;
      lead = dropped_lead(v);
      for (int k = lead; k < expq[v].size(); k++) begin
        if (expq[v][k].head && !drops_held(expq[v][k])) begin
          route_t route;
          int ov;
          route = route_held(v, expq[v][k]);
          ov = 8 * int'(route.port) + int'(route.vc);
          heads[ov] = 1'b1;
          if (k == lead) begin
            if (fronts[ov]) many[ov] = 1'b1;
            fronts[ov] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Core side, one step per clk_core edge; clk_axi rises with every other one
  always @(posedge clk_core) begin
    bit   picked;
    logic reset_n;

    // Follow the reset as the block registers it beside its pin, one edge late
    reset_n = rst_pin_q;
    if (clk_axi) axi_step();
    if (idle_checks) check_idle_fields();
    rst_pin_q = rst_core_n;
    if (trace && reset_seen) begin
      $display("LINK cycle %0d ready %b in %b vc %0d h%b t%b | credit %b vc %0d | out %b (%0d,%0d) h%b t%b r%b | req %02h | enable %b",
               cycle, link_ready, link_flit_valid, link_flit_vc, link_flit_head, link_flit_tail,
               link_credit_valid, link_credit_vc, xbar_flit_valid, xbar_flit_port, xbar_flit_vc,
               xbar_flit_head, xbar_flit_tail, xbar_flit_release, xbar_req_valid, enable);
    end

    // Reset and link_ready timing
    if (!reset_n) begin
      if (reset_seen && !rst_q) begin
        if (link_ready || xbar_port_up || link_credit_valid || xbar_flit_valid ||
            xbar_req_valid != 8'h00 || xbar_release_valid) begin
          fail("port-facing outputs not low in core reset");
        end
      end

      reset_seen = 1'b1;
      if (enable_write_open) settle_enable(ENABLE_UNKNOWN);
      reset_config();
      reset_traffic();
      request_q = '0;
      since_release = 0;
      first_accept_after_reset = -1;
    end else if (reset_seen) begin
      since_release++;
      if (since_release >= 1 && since_release <= 5) begin
        if (link_ready || xbar_port_up) begin
          fail($sformatf("link_ready %0b port_up %0b before the fifth edge after the reset pin rose",
                         link_ready, xbar_port_up));
        end
      end else if (since_release == 6) begin
        if (!link_ready || !xbar_port_up) begin
          fail($sformatf("link_ready %0b port_up %0b not high on the fifth edge after the reset pin rose",
                         link_ready, xbar_port_up));
        end
      end else if (since_release > 6 && (link_ready !== 1'b1 || xbar_port_up !== 1'b1)) begin
        fail("link_ready or xbar_port_up fell without a reset");
      end
    end
    rst_q = reset_n;
    enable_state[int'(cycle % HISTORY)] = (enable_write_open && cycle >= enable_write_from) ? ENABLE_OPEN : enable_known;

    if (reset_seen && reset_n) begin
      if (link_ready !== xbar_port_up) fail("link_ready and xbar_port_up differ");
      if (link_ready && !ready_q) ready_rise_cycle = cycle;

      if (!link_ready) begin
        if (link_credit_valid || xbar_flit_valid || xbar_req_valid != 8'h00 || xbar_release_valid) begin
          fail("credit, flit, request or release while link_ready is low");
        end
        request_q = '0;
      end else begin
        // Flit at the north pins and its credit
        picked = xbar_flit_valid;
        if (xbar_flit_valid) begin
          if (!enable && !ctrl_pending && cycle - enable_changed > 6) fail("flit sent while ENABLE is low");
          check_xbar_flit();
        end else if (link_credit_valid) begin
          int v;
          v = int'(link_credit_vc);
          if (dropped_lead(v) != 0) begin
            if (!enable && !ctrl_pending && cycle - enable_changed > 6) fail("turn-back flit dropped while ENABLE is low");
            drop_front(v);
            picked = 1'b1;
          end else if (discard_due[v].size() != 0) begin
            void'(discard_due[v].pop_front());
            outstanding[v]--;
          end else begin
            fail($sformatf("credit for VC %0d with no flit to credit", v));
          end
        end

        // While a discard credit waits, no two picks in a row
        if (picked && picked_q) begin
          for (int v = 0; v < NUM_VCS; v++) begin
            if (discard_due[v].size() != 0 && cycle - discard_due[v][0] > 8) begin
              fail($sformatf("two picks in a row while a credit of VC %0d waits", v));
              discard_due[v][0] = cycle;
            end
          end
        end
        picked_q = picked;

        // Credits of discarded flits go out in cycles without a pick
        if (!picked && !link_credit_valid) begin
          for (int v = 0; v < NUM_VCS; v++) begin
            if (discard_due[v].size() != 0 && cycle - discard_due[v][0] > 6) begin
              fail($sformatf("credit of a discarded flit of VC %0d waits with link_credit_vc free", v));
              discard_due[v][0] = cycle;
            end
          end
        end

        // Note the slots that rise, newly up or naming another output VC
        // Whether ENABLE allowed the rise is judged once the pins tell ENABLE for this cycle.
        begin
          rise_t rise;
          rise.cycle = cycle;
          rise.slots = '0;
          for (int i = 0; i < NUM_VCS; i++) begin
            rise.ovs[6*i +: 6] = {xbar_req_port[3*i +: 3], xbar_req_vc[3*i +: 3]};
            rise.slots[i] = xbar_req_valid[i] && (!request_q[i] || request_ov_q[6*i +: 6] != rise.ovs[6*i +: 6]);
          end
          if (rise.slots != '0) rises.push_back(rise);
        end

        // Requests come only from front heads, for their own output VC
        // A head shows its request in the cycle after the flit ahead of it is picked, which
        // reaches the north pins a cycle later. Each request is therefore judged at the next
        // edge, once the flits picked before it have left.
        for (int i = 0; i < NUM_VCS; i++) begin
          if (request_q[i]) begin
            int ov;
            int requested;
            ov = front_head_ov(i);
            requested = int'(request_ov_q[6*i +: 6]);
            if (ov < 0) begin
              fail($sformatf("VC %0d requested (%0d,%0d) with no head at its front", i, requested / 8,
                             requested % 8));
            end else if (ov != requested) begin
              fail($sformatf("VC %0d requested (%0d,%0d), its front head needs (%0d,%0d)", i,
                             requested / 8, requested % 8, ov / 8, ov % 8));
            end
          end
        end

        for (int i = 0; i < NUM_VCS; i++) request_ov_q[6*i +: 6] = {xbar_req_port[3*i +: 3], xbar_req_vc[3*i +: 3]};
        request_q = xbar_req_valid;

        // Flit taken from the link
        if (link_flit_valid) accept_flit();
        for (int v = 0; v < NUM_VCS; v++) begin
          if (expq[v].size() >= 2 && !expq[v][0].head && expq[v][1].head) head_behind_tail_cycles++;
        end
      end
    end
    ready_q = link_ready;
    judge_rises();

    // State that the output model reads at the next edge
    begin
      logic [63:0] heads;
      logic [63:0] fronts;
      logic [63:0] many;
      find_heads(heads, fronts, many);
      head_mask <= heads;
      front_mask <= fronts;
      front_many <= many;
      rowlim_steady <= cycle - rowlim_changed > 16 && !(w_decided && aw_addr == ADDR_ROWLIM) &&
                       !(maybe_written && maybe_addr == ADDR_ROWLIM);
      enable_low_steady <= reset_seen && !enable && !ctrl_pending && cycle - enable_changed > 8;
    end

    // Keep the counter history
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      hist_lo[c][int'(cycle % HISTORY)] = count_lo[c];
      hist_hi[c][int'(cycle % HISTORY)] = count_hi[c];
    end

    // Judge counter reads once their window has passed
    while (read_checks.size() != 0 && cycle > read_checks[0].r + 3) begin
      read_check_t check;
      longint low;
      longint high;
      check = read_checks.pop_front();
      if (cycle - check.ar < HISTORY - 16) begin
        low = hist_lo[check.counter][int'((check.ar - 6) % HISTORY)];
        high = hist_hi[check.counter][int'((check.r + 2) % HISTORY)];
        if (longint'(check.value) < low || longint'(check.value) > high) begin
          fail($sformatf("counter at %03h read %0d, expected %0d to %0d", check.addr, check.value,
                         low, high));
        end
      end
    end
  end

  // Register decode
  function automatic int counter_of(input logic [11:0] addr);
    if (addr == ADDR_ERR_OVERFLOW) return CNT_OVERFLOW;
    if (addr == ADDR_ERR_SEQUENCE) return CNT_SEQUENCE;
    if (addr == ADDR_ERR_TURNBACK) return CNT_TURNBACK;
    if (addr >= 12'h100 && addr < 12'h180) begin
      int v;
      v = int'(addr[6:4]);
      case (addr[3:2])
        2'd0: return CNT_FLITS_IN + v;
        2'd1: return CNT_FLITS_OUT + v;
        2'd2: return CNT_PACKETS_OUT + v;
        default: return CNT_STALLS + v;
      endcase
    end
    return -1;
  endfunction

  function automatic bit is_outcfg(input logic [11:0] addr);
    return addr >= ADDR_OUTCFG && addr < ADDR_OUTCFG + 12'h020;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr <= ADDR_ROWLIM || is_outcfg(addr) || counter_of(addr) >= 0;
  endfunction

  function automatic logic [1:0] write_response(input logic [11:0] addr);
    if (!mapped(addr) || addr == ADDR_STATUS) return RESP_SLVERR;
    if (addr == ADDR_PORT && (enable || locked)) return RESP_SLVERR;
    if ((addr == ADDR_COORD || addr == ADDR_SIZE) && enable) return RESP_SLVERR;
    if (is_outcfg(addr) && locked) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic void apply_write(input logic [11:0] addr, input logic [31:0] data,
                                      input logic [3:0] strb, input longint first);
    int          counter;
    logic [23:0] routing;
    routing = {coord, size_m1};
    if (addr == ADDR_CTRL && strb[0]) begin
      if (enable != data[0]) enable_changed = cycle;
      enable = data[0];
      if (data[0]) locked = 1'b1;
    end
    if (addr == ADDR_PORT && strb[0]) cfg_port = data[2:0];
    if (addr == ADDR_COORD) begin
      if (strb[0]) coord[7:0] = data[7:0];
      if (strb[1]) coord[11:8] = data[11:8];
    end
    if (addr == ADDR_SIZE) begin
      if (strb[0]) size_m1[7:0] = data[7:0];
      if (strb[1]) size_m1[11:8] = data[11:8];
    end
    if (addr == ADDR_ROWLIM && strb[0]) begin
      rowlim = data[3:0];
      rowlim_changed = cycle;
    end
    if ({coord, size_m1} != routing) routing_moved(addr);
    if (is_outcfg(addr)) begin
      if (strb[0]) vc_depth[addr[4:2]] = data[5:0];
      if (strb[1]) xp_depth[addr[4:2]] = data[11:8];
    end
    counter = counter_of(addr);
    if (counter >= 0 && strb != 4'h0) begin
      count_lo[counter] = 0;
      for (int h = 0; h < HISTORY; h++) hist_lo[counter][h] = 0;
      count_hi[counter] = count_hi[counter] - hist_hi[counter][int'((first - 6) % HISTORY)];
    end
  endfunction

  function automatic logic [31:0] config_value(input logic [11:0] addr);
    if (addr == ADDR_CTRL) return {31'd0, enable};
    if (addr == ADDR_PORT) return {29'd0, cfg_port};
    if (addr == ADDR_COORD) return {20'd0, coord};
    if (addr == ADDR_SIZE) return {20'd0, size_m1};
    if (addr == ADDR_ROWLIM) return {28'd0, rowlim};
    if (is_outcfg(addr)) return {20'd0, xp_depth[addr[4:2]], 2'd0, vc_depth[addr[4:2]]};
    return 32'd0;
  endfunction

  // AXI side, snooped at every clk_axi edge
  function automatic void axi_step();
    if (!rst_axi_n) begin
      if (aw_done && w_done && w_decided && !w_interrupted && w_expect == RESP_OKAY) begin
        if (counter_of(aw_addr) >= 0 || aw_addr == ADDR_CTRL) begin
          fail($sformatf("bench cannot follow a write to %03h cut by the AXI reset", aw_addr));
        end
        maybe_written = 1'b1;
        maybe_addr = aw_addr;
        maybe_data = w_data;
        maybe_strb = w_strb;
      end
      aw_done = 1'b0;
      w_done = 1'b0;
      w_decided = 1'b0;
      if (enable_write_open) settle_enable(ENABLE_UNKNOWN);
      if (ctrl_pending) enable_changed = cycle;
      ctrl_pending = 1'b0;
      ar_done = 1'b0;
      w_interrupted = 1'b0;
      r_interrupted = 1'b0;
    end else if (reset_seen) begin
      // Settle ENABLE or ROWLIM as the response is first seen
      if (axi_bvalid && !bvalid_seen && w_decided) begin
        if (aw_addr == ADDR_CTRL && enable_write_open) begin
          settle_enable((axi_bresp == RESP_OKAY) ? int'(enable_write_value) : enable_known);
        end
        if (aw_addr == ADDR_ROWLIM) rowlim_settled = cycle - 2;
      end

      // Write response first: a write ahead of a read is seen by it
      if (axi_bvalid && axi_bready) begin
        logic [1:0] expect_resp;
        if (!w_decided) begin
          fail("write response with no complete write");
        end else begin
          expect_resp = w_interrupted ? RESP_SLVERR : w_expect;
          if (axi_bresp != expect_resp) begin
            fail($sformatf("write to %03h answered %0d, expected %0d", aw_addr, axi_bresp,
                           expect_resp));
          end
          if (expect_resp == RESP_OKAY && !w_interrupted) apply_write(aw_addr, w_data, w_strb, w_first);
          if (maybe_written && aw_addr == maybe_addr) maybe_written = 1'b0;
        end
        aw_done = 1'b0;
        w_done = 1'b0;
        w_decided = 1'b0;
        w_interrupted = 1'b0;
        ctrl_pending = 1'b0;
      end
      if (axi_awvalid && axi_awready) begin
        if (!aw_done && !w_done) w_first = cycle;
        aw_done = 1'b1;
        aw_addr = {axi_awaddr[11:2], 2'b00};
      end
      if (axi_wvalid && axi_wready) begin
        if (!aw_done && !w_done) w_first = cycle;
        w_done = 1'b1;
        w_data = axi_wdata;
        w_strb = axi_wstrb;
      end
      if ((aw_done || w_done) && !axi_bvalid && !link_ready) w_interrupted = 1'b1;
      if (aw_done && w_done && !w_decided) begin
        w_decided = 1'b1;
        w_expect = write_response(aw_addr);
        if (aw_addr == ADDR_CTRL) ctrl_pending = 1'b1;

        // Open the cycles in which the write may take effect, from the edge of its handshake on
        if (aw_addr == ADDR_CTRL && w_strb[0] && w_expect == RESP_OKAY && link_ready) begin
          enable_write_open = 1'b1;
          enable_write_from = cycle + 1;
          enable_write_value = w_data[0];
          enable_taken.push_back(cycle);
        end
        if (aw_addr == ADDR_ROWLIM && w_strb[0]) rowlim_from = cycle + 1;
      end

      if (axi_rvalid && axi_rready) begin
        if (!ar_done) begin
          fail("read response with no read address");
        end else begin
          logic [11:0] addr;
          int counter;
          addr = ar_addr;
          last_read_data = axi_rdata;
          last_read_ar = ar_cycle;
          last_read_r = cycle;
          counter = counter_of(addr);
          if (r_interrupted) begin
            if (axi_rresp != RESP_SLVERR || axi_rdata != 32'd0) begin
              fail($sformatf("read of %03h cut by core reset answered %0d data %08h, expected SLVERR 0",
                             addr, axi_rresp, axi_rdata));
            end
          end else if (!mapped(addr)) begin
            if (axi_rresp != RESP_SLVERR || axi_rdata != 32'd0) begin
              fail($sformatf("read of unmapped %03h answered %0d data %08h", addr, axi_rresp, axi_rdata));
            end
          end else if (axi_rresp != RESP_OKAY) begin
            fail($sformatf("read of %03h answered %0d", addr, axi_rresp));
          end else if (addr == ADDR_STATUS) begin
            if (axi_rdata[31:2] != 30'd0 || axi_rdata[0] != locked) begin
              fail($sformatf("STATUS read %08h, LOCKED should be %0b", axi_rdata, locked));
            end
            if (quiet() && cycle - last_accept_cycle > 12 && cycle - ar_cycle < 40 &&
                ar_cycle - last_accept_cycle > 12 && !axi_rdata[1]) begin
              fail("STATUS.EMPTY clear with nothing held");
            end
            if (flits_held() != 0 && cycle - last_out_cycle > 40 && !enable &&
                ar_cycle - last_accept_cycle > 12 && axi_rdata[1]) begin
              fail("STATUS.EMPTY set while flits are held");
            end
          end else if (counter >= 0) begin
            read_check_t check;
            if (counter < CNT_STALLS && !(counter == CNT_TURNBACK && turnbacks_queued() != 0)) begin
              check.counter = counter;
              check.ar = ar_cycle;
              check.r = cycle;
              check.value = axi_rdata;
              check.addr = addr;
              read_checks.push_back(check);
            end
          end else if (maybe_written && addr == maybe_addr && axi_rdata != config_value(addr)) begin
            // Either outcome of a write cut by the AXI reset is allowed; the read decides
            maybe_written = 1'b0;
            apply_write(maybe_addr, maybe_data, maybe_strb, cycle);
            maybe_applied = 1;
            if (axi_rdata != config_value(addr)) begin
              fail($sformatf("register %03h read %08h after a write cut by the AXI reset, expected %08h or the old value",
                             addr, axi_rdata, config_value(addr)));
            end
          end else if (axi_rdata != config_value(addr)) begin
            fail($sformatf("register %03h read %08h, expected %08h", addr, axi_rdata, config_value(addr)));
          end else if (maybe_written && addr == maybe_addr) begin
            maybe_written = 1'b0;
            maybe_applied = 0;
          end
        end
        ar_done = 1'b0;
        r_interrupted = 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_done = 1'b1;
        ar_addr = {axi_araddr[11:2], 2'b00};
        ar_cycle = cycle;
      end
      if (ar_done && !axi_rvalid && !link_ready) r_interrupted = 1'b1;
    end
    bvalid_seen = axi_bvalid;
  endfunction

endmodule
