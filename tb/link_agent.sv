// Link layer agent
module link_agent
  import torus_tb_pkg::*;
(
  input  logic         clk_core,
  input  longint       cycle,
  input  logic         active,
  input  logic         link_ready,
  input  logic         link_credit_valid,
  input  logic [2:0]   link_credit_vc,
  output logic         link_flit_valid,
  output logic [2:0]   link_flit_vc,
  output logic         link_flit_head,
  output logic         link_flit_tail,
  output logic [255:0] link_flit_data
);

  // Knobs set by the test sequence
  int         send_pct;
  bit         auto_gen;
  logic [7:0] gen_vc_mask;
  int         gen_min_len;
  int         gen_max_len;
  logic [7:0] gen_lookaheads[NUM_VCS];
  logic [11:0] gen_size_m1;
  bit         gen_dest_fixed;
  logic [12:0] gen_dest;
  bit         present_while_down;
  logic [7:0] cheat_mask;
  bit         hold;

  // State
  link_flit_t txq[NUM_VCS][$];
  int          credit[NUM_VCS];
  logic        ready_q;
  int          last_vc;
  int unsigned serial;
  bit          presented_cheat;
  logic        valid_next;
  logic [2:0]  vc_next;
  logic        head_next;
  logic        tail_next;
  logic [255:0] data_next;
  int          errors;
  longint      taken_total;
  longint      taken_vc[NUM_VCS];
  longint      cheats;
  int          min_credit[NUM_VCS];
  longint      zero_credit_cycles;

  function automatic void default_knobs();
    send_pct = 100;
    auto_gen = 1'b0;
    gen_vc_mask = 8'h00;
    gen_min_len = 1;
    gen_max_len = 4;
    for (int v = 0; v < NUM_VCS; v++) gen_lookaheads[v] = 8'h01;
    gen_size_m1 = 12'h000;
    gen_dest_fixed = 1'b0;
    gen_dest = 13'h0000;
    present_while_down = 1'b0;
    cheat_mask = 8'h00;
    hold = 1'b0;
  endfunction

  initial begin
    default_knobs();
    for (int v = 0; v < NUM_VCS; v++) begin
      credit[v] = 0;
      min_credit[v] = RING_DEPTH;
      taken_vc[v] = 0;
    end
    ready_q = 1'b0;
    last_vc = 0;
    serial = 1;
    presented_cheat = 1'b0;
    errors = 0;
    taken_total = 0;
    cheats = 0;
    zero_credit_cycles = 0;
    valid_next = 1'b0;
    vc_next = 3'd0;
    head_next = 1'b0;
    tail_next = 1'b0;
    data_next = '0;
    link_flit_valid = 1'b0;
    link_flit_vc = 3'd0;
    link_flit_head = 1'b0;
    link_flit_tail = 1'b0;
    link_flit_data = '0;
  end

  function automatic logic [255:0] random_payload();
    logic [255:0] data;
    for (int k = 0; k < 8; k++) data[32*k +: 32] = $urandom;
    data[63:32] = serial;
    serial++;
    return data;
  endfunction

  // Queue one flit with free sideband (error cases use this)
  function automatic void add_flit(input int vc, input bit head, input bit tail,
                                   input logic [15:0] header);
    link_flit_t flit;
    flit.data = random_payload();
    if (head) flit.data[15:0] = header;
    flit.vc = 3'(vc);
    flit.head = head;
    flit.tail = tail;
    txq[vc].push_back(flit);
  endfunction

  // Queue a whole packet
  function automatic void add_packet(input int vc, input logic [2:0] lookahead,
                                     input logic [11:0] dest, input bit host, input int length);
    logic [15:0] header;
    header = {lookahead, host, dest};
    for (int k = 0; k < length; k++) add_flit(vc, k == 0, k == length - 1, header);
  endfunction

  function automatic logic [11:0] random_dest();
    logic [11:0] dest;
    for (int d = 0; d < 3; d++) dest[4*d +: 4] = 4'($urandom_range(int'(gen_size_m1[4*d +: 4]), 0));
    return dest;
  endfunction

  function automatic logic [2:0] random_lookahead(input int vc);
    int choice;
    int count;
    count = $countones(gen_lookaheads[vc]);
    if (count == 0) return 3'd0;
    choice = $urandom_range(count - 1, 0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (gen_lookaheads[vc][p]) begin
        if (choice == 0) return 3'(p);
        choice--;
      end
    end
    return 3'd0;
  endfunction

  function automatic int pending(input int vc);
    return txq[vc].size();
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int v = 0; v < NUM_VCS; v++) total += txq[v].size();
    return total;
  endfunction

  // Keep only the rest of packets already started on the link
  function automatic void keep_open_packets();
    for (int v = 0; v < NUM_VCS; v++) begin
      int keep;
      keep = 0;
      if (txq[v].size() != 0 && !txq[v][0].head) begin
        while (keep < txq[v].size() && !txq[v][keep].tail) keep++;
        keep++;
      end
      while (txq[v].size() > keep) void'(txq[v].pop_back());
    end
  endfunction

  function automatic int open_packets();
    int count;
    count = 0;
    for (int v = 0; v < NUM_VCS; v++) if (txq[v].size() != 0 && !txq[v][0].head) count++;
    return count;
  endfunction

  function automatic void flush();
    for (int v = 0; v < NUM_VCS; v++) txq[v].delete();
  endfunction

  function automatic bit all_credits_home();
    for (int v = 0; v < NUM_VCS; v++) if (credit[v] != RING_DEPTH) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_core) begin
    bit taken;
    int vc;
    int chosen;

    // Retire the flit taken in the cycle that ends here
    taken = active && link_flit_valid && link_ready;
    vc = int'(link_flit_vc);
    if (taken) begin
      txq[vc].pop_front();
      taken_total++;
      taken_vc[vc]++;
    end

    // Keep the credit counters
    if (!active || !link_ready) begin
      for (int v = 0; v < NUM_VCS; v++) credit[v] = 0;
    end else begin
      if (!ready_q) for (int v = 0; v < NUM_VCS; v++) credit[v] = RING_DEPTH;
      if (link_credit_valid) begin
        credit[link_credit_vc]++;
        if (credit[link_credit_vc] > RING_DEPTH) begin
          errors++;
          $display("ERROR: cycle %0d link credit counter of VC %0d above %0d", cycle,
                   link_credit_vc, RING_DEPTH);
        end
      end
      if (taken) begin
        if (presented_cheat) cheats++;
        else credit[vc]--;
      end
    end
    ready_q = link_ready;
    for (int v = 0; v < NUM_VCS; v++) if (credit[v] < min_credit[v] && link_ready) min_credit[v] = credit[v];

    // Top up the generated traffic
    if (auto_gen) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (gen_vc_mask[v] && txq[v].size() < 8) begin
          if (gen_dest_fixed) begin
            add_packet(v, random_lookahead(v), gen_dest[11:0], gen_dest[12],
                       $urandom_range(gen_max_len, gen_min_len));
          end else begin
            add_packet(v, random_lookahead(v), random_dest(), 1'($urandom_range(1, 0)),
                       $urandom_range(gen_max_len, gen_min_len));
          end
        end
      end
    end

    // Choose the next flit, round-robin over VCs with credit
    chosen = -1;
    if (!hold && (link_ready || present_while_down) && ($urandom_range(99, 0) < send_pct)) begin
      for (int k = 1; k <= NUM_VCS; k++) begin
        int v;
        v = (last_vc + k) % NUM_VCS;
        if (txq[v].size() != 0 && (credit[v] > 0 || cheat_mask[v] || !link_ready)) begin
          chosen = v;
          break;
        end
      end
    end
    if (link_ready) begin
      bit starved;
      starved = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) if (txq[v].size() != 0 && credit[v] == 0) starved = 1'b1;
      if (starved) zero_credit_cycles++;
    end

    if (chosen >= 0) begin
      last_vc = chosen;
      presented_cheat <= link_ready && credit[chosen] == 0;
      valid_next = 1'b1;
      vc_next = 3'(chosen);
      head_next = txq[chosen][0].head;
      tail_next = txq[chosen][0].tail;
      data_next = txq[chosen][0].data;
    end else begin
      presented_cheat <= 1'b0;
      valid_next = 1'b0;
      vc_next = 3'(last_vc);
      head_next = 1'b0;
      tail_next = 1'b0;
      data_next = '0;
    end
  end

  // Drive half a cycle after the edge, away from any gated clock
  always @(negedge clk_core) begin
    link_flit_valid = valid_next;
    link_flit_vc = vc_next;
    link_flit_head = head_next;
    link_flit_tail = tail_next;
    link_flit_data = data_next;
  end

endmodule
