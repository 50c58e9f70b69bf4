// Ingress port testbench
`timescale 1ns / 1ps

module torus_ingress_tb;
  import torus_tb_pkg::*;

  // Clocks and resets
  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;
  longint       cycle;
  logic         active;
  logic         reset_seen;
  real          period_ns;

  // Link layer
  logic         link_flit_valid;
  logic [2:0]   link_flit_vc;
  logic         link_flit_head;
  logic         link_flit_tail;
  logic [255:0] link_flit_data;
  logic         link_credit_valid;
  logic [2:0]   link_credit_vc;
  logic         link_ready;

  // Crossbar
  logic         xbar_flit_valid;
  logic [2:0]   xbar_flit_port;
  logic [2:0]   xbar_flit_vc;
  logic         xbar_flit_head;
  logic         xbar_flit_tail;
  logic         xbar_flit_release;
  logic [255:0] xbar_flit_data;
  logic [7:0]   xbar_req_valid;
  logic [23:0]  xbar_req_port;
  logic [23:0]  xbar_req_vc;
  logic         xbar_port_up;
  logic         xbar_release_valid;
  logic [2:0]   xbar_release_port;
  logic [2:0]   xbar_release_vc;

  // Output broadcasts
  logic [7:0]   bcast_credit_valid;
  logic [23:0]  bcast_credit_vc;
  logic [63:0]  bcast_vc_busy;
  logic [191:0] bcast_vc_owner;
  logic [63:0]  bcast_vc_wanted;
  logic [7:0]   bcast_port_credit_valid;
  logic [23:0]  bcast_port_credit_port;

  // AXI4-Lite
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // Scan
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Bench state
  string        test_name;
  int           seed;
  int           reset_edges;
  int           errors;
  longint       max_cycles;
  logic [2:0]   port_number;

  // Staging depth
  // A run at another depth defines STAGE_DEPTH when it builds the bench; the default build
  // takes the design as it stands.
`ifdef STAGE_DEPTH
  localparam int STAGE_DEPTH = `STAGE_DEPTH;

  torus_ingress #(.STAGE_DEPTH(STAGE_DEPTH)) dut (
`else
  localparam int STAGE_DEPTH = 3;

  torus_ingress dut (
`endif
    .clk_core                (clk_core),
    .clk_axi                 (clk_axi),
    .rst_core_n              (rst_core_n),
    .rst_axi_n               (rst_axi_n),
    .link_flit_valid         (link_flit_valid),
    .link_flit_vc            (link_flit_vc),
    .link_flit_head          (link_flit_head),
    .link_flit_tail          (link_flit_tail),
    .link_flit_data          (link_flit_data),
    .link_credit_valid       (link_credit_valid),
    .link_credit_vc          (link_credit_vc),
    .link_ready              (link_ready),
    .xbar_flit_valid         (xbar_flit_valid),
    .xbar_flit_port          (xbar_flit_port),
    .xbar_flit_vc            (xbar_flit_vc),
    .xbar_flit_head          (xbar_flit_head),
    .xbar_flit_tail          (xbar_flit_tail),
    .xbar_flit_release       (xbar_flit_release),
    .xbar_flit_data          (xbar_flit_data),
    .xbar_req_valid          (xbar_req_valid),
    .xbar_req_port           (xbar_req_port),
    .xbar_req_vc             (xbar_req_vc),
    .xbar_port_up            (xbar_port_up),
    .xbar_release_valid      (xbar_release_valid),
    .xbar_release_port       (xbar_release_port),
    .xbar_release_vc         (xbar_release_vc),
    .bcast_credit_valid      (bcast_credit_valid),
    .bcast_credit_vc         (bcast_credit_vc),
    .bcast_vc_busy           (bcast_vc_busy),
    .bcast_vc_owner          (bcast_vc_owner),
    .bcast_vc_wanted         (bcast_vc_wanted),
    .bcast_port_credit_valid (bcast_port_credit_valid),
    .bcast_port_credit_port  (bcast_port_credit_port),
    .axi_awvalid             (axi_awvalid),
    .axi_awready             (axi_awready),
    .axi_awaddr              (axi_awaddr),
    .axi_awprot              (axi_awprot),
    .axi_wvalid              (axi_wvalid),
    .axi_wready              (axi_wready),
    .axi_wdata               (axi_wdata),
    .axi_wstrb               (axi_wstrb),
    .axi_bvalid              (axi_bvalid),
    .axi_bready              (axi_bready),
    .axi_bresp               (axi_bresp),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_araddr              (axi_araddr),
    .axi_arprot              (axi_arprot),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  link_agent u_link (
    .clk_core          (clk_core),
    .cycle             (cycle),
    .active            (active),
    .link_ready        (link_ready),
    .link_credit_valid (link_credit_valid),
    .link_credit_vc    (link_credit_vc),
    .link_flit_valid   (link_flit_valid),
    .link_flit_vc      (link_flit_vc),
    .link_flit_head    (link_flit_head),
    .link_flit_tail    (link_flit_tail),
    .link_flit_data    (link_flit_data)
  );

  logic [2:0]  cfg_port;
  logic [47:0] cfg_vc_depth;
  logic [31:0] cfg_xp_depth;
  logic [3:0]  cfg_rowlim;
  logic        rowlim_steady;
  logic        enable_low_steady;
  logic [63:0] head_mask;
  logic [63:0] front_mask;
  logic [63:0] front_many;

  ingress_ref_model u_ref (
    .clk_core           (clk_core),
    .clk_axi            (clk_axi),
    .cycle              (cycle),
    .rst_core_n         (rst_core_n),
    .rst_axi_n          (rst_axi_n),
    .link_flit_valid    (link_flit_valid),
    .link_flit_vc       (link_flit_vc),
    .link_flit_head     (link_flit_head),
    .link_flit_tail     (link_flit_tail),
    .link_flit_data     (link_flit_data),
    .link_credit_valid  (link_credit_valid),
    .link_credit_vc     (link_credit_vc),
    .link_ready         (link_ready),
    .xbar_flit_valid    (xbar_flit_valid),
    .xbar_flit_port     (xbar_flit_port),
    .xbar_flit_vc       (xbar_flit_vc),
    .xbar_flit_head     (xbar_flit_head),
    .xbar_flit_tail     (xbar_flit_tail),
    .xbar_flit_release  (xbar_flit_release),
    .xbar_flit_data     (xbar_flit_data),
    .xbar_req_valid     (xbar_req_valid),
    .xbar_req_port      (xbar_req_port),
    .xbar_req_vc        (xbar_req_vc),
    .xbar_port_up       (xbar_port_up),
    .xbar_release_valid (xbar_release_valid),
    .xbar_release_port  (xbar_release_port),
    .xbar_release_vc    (xbar_release_vc),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .cfg_port           (cfg_port),
    .cfg_vc_depth       (cfg_vc_depth),
    .cfg_xp_depth       (cfg_xp_depth),
    .cfg_rowlim         (cfg_rowlim),
    .rowlim_steady      (rowlim_steady),
    .enable_low_steady  (enable_low_steady),
    .head_mask          (head_mask),
    .front_mask         (front_mask),
    .front_many         (front_many)
  );

  output_model u_out (
    .clk_core                (clk_core),
    .cycle                   (cycle),
    .active                  (active),
    .cfg_port                (cfg_port),
    .cfg_vc_depth            (cfg_vc_depth),
    .cfg_xp_depth            (cfg_xp_depth),
    .cfg_rowlim              (cfg_rowlim),
    .rowlim_steady           (rowlim_steady),
    .enable_low_steady       (enable_low_steady),
    .head_mask               (head_mask),
    .front_mask              (front_mask),
    .front_many              (front_many),
    .xbar_flit_valid         (xbar_flit_valid),
    .xbar_flit_port          (xbar_flit_port),
    .xbar_flit_vc            (xbar_flit_vc),
    .xbar_flit_head          (xbar_flit_head),
    .xbar_flit_tail          (xbar_flit_tail),
    .xbar_flit_release       (xbar_flit_release),
    .xbar_req_valid          (xbar_req_valid),
    .xbar_req_port           (xbar_req_port),
    .xbar_req_vc             (xbar_req_vc),
    .xbar_port_up            (xbar_port_up),
    .xbar_release_valid      (xbar_release_valid),
    .xbar_release_port       (xbar_release_port),
    .xbar_release_vc         (xbar_release_vc),
    .bcast_credit_valid      (bcast_credit_valid),
    .bcast_credit_vc         (bcast_credit_vc),
    .bcast_vc_busy           (bcast_vc_busy),
    .bcast_vc_owner          (bcast_vc_owner),
    .bcast_vc_wanted         (bcast_vc_wanted),
    .bcast_port_credit_valid (bcast_port_credit_valid),
    .bcast_port_credit_port  (bcast_port_credit_port)
  );

  axi_lite_master u_axi (
    .clk_axi     (clk_axi),
    .clk_core    (clk_core),
    .rst_axi_n   (rst_axi_n),
    .link_ready  (link_ready),
    .cycle       (cycle),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // Generate both clocks from one process so that their rising edges coincide
  initial begin
    period_ns = 0.969697;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    active = 1'b0;
    reset_seen = 1'b0;
    errors = 0;
    max_cycles = 60000;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    port_number = 3'd0;
  end

  // Cycle count; checks start once a core reset has acted
  // The outputs are unspecified up to the edge after the first edge that samples the core
  // reset low, so the checks start one edge later than that first sample.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) reset_seen <= 1'b1;
    active <= reset_seen;
    if (cycle > max_cycles) begin
      $display("ERROR: watchdog expired at cycle %0d in %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  //--------------------------------------------------------------------------
  // Helpers

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: cycle %0d %s", cycle, message);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge clk_axi);
  endtask

  task automatic wait_link_ready();
    int count;
    count = 0;
    while (link_ready !== 1'b1) begin
      @(posedge clk_core);
      if (++count > 100) begin
        fail("link_ready never rose");
        return;
      end
    end
  endtask

  // Wait for link_ready to fall after the reset pin fell, then to rise again
  // The block registers the pin, so link_ready can still be high at the next falling edge.
  task automatic wait_reset_done();
    int count;
    count = 0;
    while (link_ready !== 1'b0) begin
      @(posedge clk_core);
      if (++count > 8) begin
        fail("link_ready did not fall after a core reset");
        return;
      end
    end
    wait_link_ready();
  endtask

  // Change resets half a cycle after the edge, like every other input
  task automatic drive_core_reset(input logic value);
    @(negedge clk_core);
    rst_core_n = value;
  endtask

  task automatic drive_axi_reset(input logic value);
    @(negedge clk_core);
    rst_axi_n = value;
  endtask

  // Assert the core reset for a number of cycles and wait for link_ready
  task automatic core_reset(input int length);
    drive_core_reset(1'b0);
    cycles(length);
    drive_core_reset(1'b1);
    wait_reset_done();
    @(posedge clk_core);
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data,
                    input logic [1:0] expect_resp = RESP_OKAY, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    u_axi.write(addr, data, strb, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("write %08h to %03h answered %0d, expected %0d", data, addr, resp, expect_resp));
    end
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data,
                    input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp !== expect_resp) fail($sformatf("read of %03h answered %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic rd_expect(input logic [11:0] addr, input logic [31:0] expect_data);
    logic [31:0] data;
    rd(addr, data);
    if (data !== expect_data) fail($sformatf("register %03h read %08h, expected %08h", addr, data, expect_data));
  endtask

  task automatic configure(input logic [2:0] port, input logic [11:0] coord, input logic [11:0] size_m1);
    port_number = port;
    wr(ADDR_PORT, {29'd0, port});
    wr(ADDR_COORD, {20'd0, coord});
    wr(ADDR_SIZE, {20'd0, size_m1});
  endtask

  task automatic set_outcfg(input int o, input int vc_depth, input int xp_depth);
    wr(ADDR_OUTCFG + 12'(4 * o), {20'd0, 4'(xp_depth), 2'd0, 6'(vc_depth)});
  endtask

  task automatic enable_block();
    wr(ADDR_CTRL, 32'd1);
  endtask

  // Judge the rate of one input VC, which reaches one flit per cycle only at a depth of 3
  function automatic void check_single_vc_rate(input string what, input real rate);
    if (STAGE_DEPTH >= 3) begin
      if (rate < 0.99) fail($sformatf("%s ran at %0.4f flits per cycle, below 0.99", what, rate));
    end else begin
      $display("%s: %s at STAGE_DEPTH %0d ran at %0.4f flits per cycle, about 0.667 expected (not judged)",
               test_name, what, STAGE_DEPTH, rate);
    end
  endfunction

  // Lookahead mask of every port but this one
  function automatic logic [7:0] all_but(input logic [2:0] port);
    return ~(8'd1 << port);
  endfunction

  // Pick a few lookaheads for each VC
  task automatic spread_lookaheads(input logic [2:0] port, input int per_vc);
    for (int v = 0; v < NUM_VCS; v++) begin
      logic [7:0] mask;
      mask = 8'd0;
      while ($countones(mask) < per_vc) begin
        int p;
        p = $urandom_range(7, 0);
        if (p != int'(port)) mask[p] = 1'b1;
      end
      u_link.gen_lookaheads[v] = mask;
    end
  endtask

  // Wait until everything sent has left the block and all credits are home
  task automatic drain(input int limit, input string where);
    int count;
    int settled;
    count = 0;
    settled = 0;
    u_link.auto_gen = 1'b0;
    while (settled < 8) begin
      @(posedge clk_core);
      if (u_link.pending_total() == 0 && u_ref.quiet() && u_out.block_idle()) settled++;
      else settled = 0;
      if (++count > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d to send, %0d held)", where, limit,
                       u_link.pending_total(), u_ref.flits_held()));
        for (int v = 0; v < NUM_VCS; v++) begin
          if (u_ref.expq[v].size() != 0) begin
            int ov;
            ov = int'(u_ref.current_ov[v]);
            if (u_ref.expq[v][0].head) ov = u_ref.front_head_ov(v);
            if (ov >= 0) begin
              $display("  VC %0d front %s on (%0d,%0d): owned %0b by %0d, given up %0b, %0d credits out, wanted %0b",
                       v, u_ref.expq[v][0].head ? "head" : "body", ov / 8, ov % 8, u_out.owned[ov],
                       u_out.owner[ov], u_out.given_up[ov], u_out.outstanding[ov], u_out.wanted[ov]);
            end
          end
        end
        u_ref.check_drained(where);
        return;
      end
    end
    u_ref.check_drained(where);
    if (!u_link.all_credits_home()) fail($sformatf("%s: link credits not all home", where));
  endtask

  // Read every counter; the model judges each value
  task automatic read_counters();
    logic [31:0] data;
    rd(ADDR_ERR_OVERFLOW, data);
    rd(ADDR_ERR_SEQUENCE, data);
    rd(ADDR_ERR_TURNBACK, data);
    for (int v = 0; v < NUM_VCS; v++) begin
      rd(ADDR_FLITS_IN + 12'(16 * v), data);
      rd(ADDR_FLITS_OUT + 12'(16 * v), data);
      rd(ADDR_PACKETS_OUT + 12'(16 * v), data);
    end
    rd(ADDR_STATUS, data);
    rd(ADDR_CTRL, data);
    rd(ADDR_ROWLIM, data);
    rd(ADDR_OUTCFG, data);
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    cycles(8);
    @(posedge clk_axi);
    @(negedge clk_core);
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    wait_link_ready();
    @(posedge clk_core);
  endtask

  task automatic finish();
    cycles(12);
    errors += u_ref.errors + u_out.errors + u_link.errors + u_axi.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d flits in, %0d out, %0d AXI accesses, %0d errors", test_name,
             u_ref.accepted_total, u_ref.sent_total, u_axi.accesses, errors);
    if (errors == 0 && u_ref.sent_total + u_axi.accesses > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Sustained mixed workload; the second form adds stalls, delays and ENABLE pauses
  task automatic test_workload(input bit stress);
    logic [2:0]  port;
    logic [11:0] size_m1;
    longint      in_start;
    longint      out_start;
    longint      window;
    real         in_rate;
    real         out_rate;

    port = 3'd2;
    size_m1 = {4'd3, 4'd7, 4'd7};
    configure(port, {4'd1, 4'd5, 4'd3}, size_m1);
    if (stress) begin
      for (int o = 0; o < NUM_PORTS; o++) set_outcfg(o, $urandom_range(48, 6), $urandom_range(8, 3));
      wr(ADDR_ROWLIM, 32'd2);
    end

    // Outputs with other ports competing for some output VCs
    for (int ov = 0; ov < 64; ov++) begin
      if (stress) u_out.compete[ov] = ($urandom_range(99, 0) < 30);
      else u_out.compete[ov] = (ov % 16 == 4);
    end
    u_out.other_share_pct = stress ? 40 : 10;
    u_out.other_hold_min = 4;
    u_out.other_hold_max = 10;
    u_out.other_gap_max = 16;
    u_out.credit_delay_min = stress ? 1 : 2;
    u_out.credit_delay_max = stress ? 25 : 8;
    u_out.port_credit_delay = 1;
    if (stress) begin
      u_out.grant_extra = 1;
      u_out.grant_jitter = 3;
      u_out.spurious_vc_credit = 1'b1;
      u_out.free_extra_max = 2;
      for (int o = 0; o < NUM_PORTS; o++) u_out.stall_pct[o] = $urandom_range(30, 0);
    end

    // Traffic on all eight VCs, spread evenly over the other seven outputs
    if (stress) begin
      spread_lookaheads(port, 3);
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic [7:0] mask;
        mask = 8'd0;
        for (int k = 0; k < 3; k++) mask[(int'(port) + 1 + (v + k) % 7) % 8] = 1'b1;
        u_link.gen_lookaheads[v] = mask;
      end
    end
    u_link.gen_size_m1 = size_m1;
    u_link.gen_vc_mask = 8'hFF;
    u_link.gen_min_len = 1;
    u_link.gen_max_len = stress ? 8 : 6;
    u_link.send_pct = stress ? 85 : 100;
    u_link.auto_gen = 1'b1;
    enable_block();
    $display("%s: configured port %0d, traffic on all VCs", test_name, port);

    if (!stress) begin
      cycles(400);
      in_start = u_ref.accepted_total;
      out_start = u_ref.sent_total;
      window = 4000;
      cycles(int'(window));
      in_rate = real'(u_ref.accepted_total - in_start) / real'(window);
      out_rate = real'(u_ref.sent_total - out_start) / real'(window);
      $display("FIGURE in_flits_per_cycle %0.4f", in_rate);
      $display("FIGURE out_flits_per_cycle %0.4f", out_rate);
      if (in_rate < 0.99) fail($sformatf("input rate %0.4f below 0.99", in_rate));
      if (out_rate < 0.99) fail($sformatf("output rate %0.4f below 0.99", out_rate));
    end else begin
      for (int k = 0; k < 2; k++) begin
        cycles(900);
        $display("%s: pausing with ENABLE low", test_name);
        wr(ADDR_CTRL, 32'd0);
        cycles(60);
        wr(ADDR_CTRL, 32'd1);
      end
      cycles(600);
    end

    $display("%s: draining", test_name);
    u_out.compete = 64'd0;
    for (int o = 0; o < NUM_PORTS; o++) u_out.stall_pct[o] = 0;
    drain(8000, test_name);
    read_counters();
  endtask

  // One VC streaming same-class packets to one output VC
  task automatic test_stream();
    logic [2:0] port;
    int         ov;
    longint     out_start;
    real        rate;
    int         first_period;
    int         first_owner;
    int         checked;

    port = 3'd0;
    configure(port, {4'd0, 4'd0, 4'd2}, {4'd3, 4'd3, 4'd3});
    enable_block();
    ov = 8 * 2 + 2;

    u_link.gen_vc_mask = 8'h04;
    u_link.gen_lookaheads[2] = 8'h04;
    u_link.gen_dest_fixed = 1'b1;
    u_link.gen_dest = {1'b0, 4'd1, 4'd3, 4'd2};
    u_link.gen_min_len = 4;
    u_link.gen_max_len = 4;
    u_link.auto_gen = 1'b1;

    // Sole owner: the output VC is kept after each tail
    $display("%s: streaming 4-flit packets on VC 2 to output VC (2,2)", test_name);
    cycles(200);
    out_start = u_ref.sent_total;
    cycles(1500);
    rate = real'(u_ref.sent_total - out_start) / 1500.0;
    $display("%s: %0.4f flits per cycle with the output VC kept", test_name, rate);
    $display("FIGURE stream_flits_per_cycle %0.4f", rate);
    check_single_vc_rate("stream on one output VC", rate);
    if (u_out.grants_block[ov] != 1) fail($sformatf("%0d grants, expected one", u_out.grants_block[ov]));
    if (u_out.release_flags != 0 || u_out.release_messages != 0) fail("output VC given up while nobody wanted it");
    if (u_out.request_cycles[ov] > 4) fail($sformatf("requested for %0d cycles while owning", u_out.request_cycles[ov]));

    // Another port wants it: ROWLIM packets a turn, turns alternate
    for (int phase = 0; phase < 3; phase++) begin
      int limit;
      int expected;
      limit = (phase == 1) ? 3 : (phase == 2) ? 0 : 8;
      expected = (phase == 1) ? 3 : 1;
      wr(ADDR_ROWLIM, 32'(limit));
      if (phase == 1) begin
        u_link.gen_vc_mask = 8'h0C;
        u_link.gen_lookaheads[3] = 8'h04;
      end
      $display("%s: another port wants (2,2), ROWLIM %0d, input VCs %02h", test_name, limit, u_link.gen_vc_mask);
      u_out.other_hold_min = 6;
      u_out.other_hold_max = 6;
      u_out.other_gap_max = 0;
      u_out.other_rate_pct = 100;
      u_out.compete[ov] = 1'b1;
      first_period = u_out.periods.size();
      first_owner = u_out.owner_log[ov].size();
      cycles(1200);
      checked = 0;
      for (int k = first_period + 1; k < u_out.periods.size() - 1; k++) begin
        if (u_out.periods[k].ov == ov) begin
          checked++;
          if (u_out.periods[k].tails != expected || u_out.periods[k].tails_wanted != expected ||
              !u_out.periods[k].by_flag) begin
            fail($sformatf("turn %0d sent %0d packets (%0d wanted, flag %0b), expected %0d", k,
                           u_out.periods[k].tails, u_out.periods[k].tails_wanted,
                           u_out.periods[k].by_flag, expected));
          end
        end
      end
      $display("%s: %0d turns of the block checked", test_name, checked);
      if (checked < 5) fail($sformatf("only %0d turns of the block with ROWLIM %0d", checked, limit));
      for (int k = first_owner + 2; k < u_out.owner_log[ov].size(); k++) begin
        if (u_out.owner_log[ov][k] == u_out.owner_log[ov][k - 1]) begin
          fail($sformatf("owner %0d got (2,2) twice in a row", u_out.owner_log[ov][k]));
          break;
        end
      end
      u_out.compete[ov] = 1'b0;
      cycles(100);
    end

    // Owned and idle: given up by a release message once wanted
    $display("%s: idle output VC wanted by another port", test_name);
    u_link.auto_gen = 1'b0;
    drain(2000, "stream");
    if (!(u_out.owned[ov] && u_out.owner[ov] == int'(port))) begin
      wr(ADDR_ROWLIM, 32'd8);
      u_link.add_packet(2, 3'd2, {4'd1, 4'd3, 4'd2}, 1'b0, 2);
      drain(500, "stream");
    end
    begin
      int messages;
      messages = u_out.release_messages;
      u_out.compete[ov] = 1'b1;
      cycles(60);
      if (u_out.release_messages != messages + 1) fail("idle output VC not given up with a release message");
      if (u_out.grants_other[ov] == 0) fail("other port never got the released output VC");
      u_out.compete[ov] = 1'b0;
    end
    drain(2000, "stream");
    read_counters();
    sweep_output_vcs();
    drain(2000, "stream");
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Release decisions swept over the output VCs

  int sweep_ovs[$];

  // Output VCs that one dateline class of a host port reaches, on the outputs in a mask
  function automatic void sweep_targets(input int dateline, input logic [7:0] outputs);
    sweep_ovs.delete();
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!outputs[o] || o == int'(port_number) || (o >= 6 && dateline == 1)) continue;
      for (int c = 0; c < 4; c++) sweep_ovs.push_back(8 * o + 2 * c + dateline);
    end
  endfunction

  // Routing registers that give every hop one dateline class
  function automatic logic [11:0] sweep_coord(input int dateline);
    return (dateline != 0) ? 12'h000 : {4'd1, 4'd1, 4'd1};
  endfunction

  function automatic logic [11:0] sweep_size(input int dateline);
    return (dateline != 0) ? 12'h000 : {4'd2, 4'd2, 4'd2};
  endfunction

  task automatic sweep_routing(input int dateline);
    wr(ADDR_CTRL, 32'd0);
    wr(ADDR_COORD, {20'd0, sweep_coord(dateline)});
    wr(ADDR_SIZE, {20'd0, sweep_size(dateline)});
    u_link.gen_size_m1 = sweep_size(dateline);
    wr(ADDR_CTRL, 32'd1);
  endtask

  // A core reset while the block owns output VCs that outlive it
  task automatic sweep_reset(input int dateline, input string what);
    int          held;
    logic [2:0]  port;
    port = port_number;
    $display("%s: core reset with %0d output VCs owned", test_name, sweep_ovs.size());
    sweep_claim(what);
    u_out.down_hold = 80;
    core_reset(1);
    configure(port, sweep_coord(dateline), sweep_size(dateline));
    enable_block();
    held = 0;
    foreach (sweep_ovs[k]) if (u_out.owned[sweep_ovs[k]] && u_out.given_up[sweep_ovs[k]]) held++;
    $display("%s: %0d output VCs still shown as owned after the reset", test_name, held);
    if (held < sweep_ovs.size() / 2) fail("too few output VCs outlived the core reset");
    foreach (sweep_ovs[k]) send_to(2 * ((sweep_ovs[k] % 8) / 2) + 1, sweep_ovs[k], 2);
    drain(4000, what);
    u_out.down_hold = 0;
  endtask

  // Header of a head that an input VC sends to an output VC, with the route checked
  function automatic logic [15:0] header_to(input int vc, input int ov);
    logic [11:0] dest;
    logic        host;
    route_t      route;
    dest = u_link.random_dest();
    host = 1'($urandom_range(1, 0));
    route = route_head(port_number, u_ref.coord, u_ref.size_m1, 3'(vc), {3'(ov / 8), host, dest});
    if (8 * int'(route.port) + int'(route.vc) != ov) begin
      fail($sformatf("bench routes VC %0d to (%0d,%0d) instead of (%0d,%0d)", vc, route.port, route.vc,
                     ov / 8, ov % 8));
    end
    return {3'(ov / 8), host, dest};
  endfunction

  // Queue one packet for an output VC
  task automatic send_to(input int vc, input int ov, input int length);
    logic [15:0] header;
    header = header_to(vc, ov);
    u_link.add_packet(vc, header[15:13], header[11:0], header[12], length);
  endtask

  function automatic bit kept(input int ov);
    return u_out.owned[ov] && u_out.owner[ov] == int'(port_number) && !u_out.given_up[ov];
  endfunction

  function automatic void set_compete(input bit value);
    foreach (sweep_ovs[k]) u_out.compete[sweep_ovs[k]] = value;
  endfunction

  // One packet to every output VC; the block keeps each of them
  task automatic sweep_claim(input string what);
    foreach (sweep_ovs[k]) send_to(2 * ((sweep_ovs[k] % 8) / 2), sweep_ovs[k], 2);
    drain(4000, what);
    foreach (sweep_ovs[k]) begin
      if (!kept(sweep_ovs[k])) fail($sformatf("%s: (%0d,%0d) not kept after a packet", what, sweep_ovs[k] / 8,
                                              sweep_ovs[k] % 8));
    end
  endtask

  // Every owned, idle output VC becomes wanted at once: one release per cycle, lowest index first
  task automatic sweep_release_all(input string what, input int hold);
    int expected[$];
    int first;
    foreach (sweep_ovs[k]) if (kept(sweep_ovs[k])) expected.push_back(sweep_ovs[k]);
    expected.sort();
    first = u_out.release_log.size();
    set_compete(1'b1);
    cycles(expected.size() + 12);
    $display("%s: %0d owned output VCs wanted at once, %0d releases", what, expected.size(),
             u_out.release_log.size() - first);
    if (expected.size() == 0) fail($sformatf("%s: no output VC owned", what));
    foreach (expected[k]) begin
      if (first + k >= u_out.release_log.size()) begin
        fail($sformatf("%s: (%0d,%0d) not given up", what, expected[k] / 8, expected[k] % 8));
        break;
      end
      if (u_out.release_log[first + k] != expected[k]) begin
        fail($sformatf("%s: release %0d gave up (%0d,%0d), expected (%0d,%0d)", what, k,
                       u_out.release_log[first + k] / 8, u_out.release_log[first + k] % 8, expected[k] / 8,
                       expected[k] % 8));
        break;
      end
      if (k > 0 && u_out.release_log_cycle[first + k] != u_out.release_log_cycle[first + k - 1] + 1) begin
        fail($sformatf("%s: release %0d not in the cycle after the previous one", what, k));
        break;
      end
    end
    cycles(hold);
    set_compete(1'b0);
    cycles(40);
  endtask

  // Tails with the release flag on a few output VCs while the others stay owned and idle
  task automatic sweep_flags(input string what);
    int flagged[$];
    for (int c = 0; c < 4; c++) begin
      foreach (sweep_ovs[k]) begin
        if ((sweep_ovs[k] % 8) / 2 == c) begin
          flagged.push_back(sweep_ovs[k]);
          break;
        end
      end
    end
    foreach (flagged[k]) begin
      u_out.compete[flagged[k]] = 1'b1;
      repeat (3) send_to(2 * ((flagged[k] % 8) / 2), flagged[k], 2);
    end
    drain(3000, what);
    foreach (flagged[k]) u_out.compete[flagged[k]] = 1'b0;
    cycles(40);
    foreach (flagged[k]) send_to(2 * ((flagged[k] % 8) / 2), flagged[k], 2);
    drain(3000, what);
  endtask

  // One input VC per output VC, another port wanting each: every tail carries the release flag
  task automatic sweep_single(input string what);
    int first;
    int flags;
    first = u_out.release_flags;
    set_compete(1'b1);
    foreach (sweep_ovs[k]) repeat (3) send_to(2 * ((sweep_ovs[k] % 8) / 2), sweep_ovs[k], 2);
    drain(6000, what);
    set_compete(1'b0);
    cycles(40);
    flags = u_out.release_flags - first;
    $display("%s: %0d tails with the release flag", what, flags);
    if (flags < sweep_ovs.size()) fail($sformatf("%s: only %0d release flags", what, flags));
  endtask

  // Two input VCs on one output VC at a time, buffered first, another port wanting it from the first tail on.
  // With only two input VCs busy the refill keeps both stagings full, so a head at the front of its
  // queue is ready. That holds only at a staging depth of 3, so shallower runs judge the release
  // decisions by the rules of every run. The second VC sends one-flit packets, so a tail that takes
  // the output VC over is picked in the cycle after the tail before it, before that tail's count is
  // written.
  task automatic sweep_turns(input int limit, input string what, input int packets = 4);
    int turns;
    int ready_first;
    turns = 0;
    ready_first = u_out.ready_tails;
    wr(ADDR_ROWLIM, 32'(limit));
    foreach (sweep_ovs[k]) begin
      int ov;
      int first;
      int mine;
      ov = sweep_ovs[k];
      wr(ADDR_CTRL, 32'd0);
      u_out.compete_after_tail[ov] = 1'b1;
      repeat (packets) begin
        send_to(2 * ((ov % 8) / 2), ov, 2);
        send_to(2 * ((ov % 8) / 2) + 1, ov, 1);
      end
      while (u_link.pending_total() != 0) @(posedge clk_core);
      cycles(4);
      first = u_out.periods.size();
      wr(ADDR_CTRL, 32'd1);
      u_out.heads_ready = (STAGE_DEPTH >= 3);
      u_out.credit_ample = 1'b1;
      drain(2000, what);
      u_out.heads_ready = 1'b0;
      u_out.credit_ample = 1'b0;
      u_out.compete[ov] = 1'b0;
      u_out.compete_after_tail[ov] = 1'b0;
      cycles(20);

      // The other port gets a turn between those of the block
      mine = 0;
      for (int p = first; p < u_out.periods.size(); p++) begin
        if (u_out.periods[p].ov == ov && u_out.periods[p].owner == int'(port_number) && u_out.periods[p].by_flag) mine++;
      end
      turns += mine;
      if (mine < 2) fail($sformatf("%s: only %0d turns on (%0d,%0d)", what, mine, ov / 8, ov % 8));
    end
    $display("%s: ROWLIM %0d, %0d turns, %0d tails checked with a head ready", what, limit, turns,
             u_out.ready_tails - ready_first);
  endtask

  // Two input VCs per output VC with ENABLE falling now and then
  task automatic sweep_enable_toggles(input string what);
    set_compete(1'b1);
    foreach (sweep_ovs[k]) begin
      send_to(2 * ((sweep_ovs[k] % 8) / 2), sweep_ovs[k], 2);
      send_to(2 * ((sweep_ovs[k] % 8) / 2) + 1, sweep_ovs[k], 3);
    end
    repeat (3) begin
      cycles(60);
      wr(ADDR_CTRL, 32'd0);
      cycles(130);
      wr(ADDR_CTRL, 32'd1);
    end
    drain(6000, what);
    set_compete(1'b0);
    cycles(40);
  endtask

  // Output VCs with no credit are granted, never used, and given up when wanted
  task automatic sweep_no_credit(input int dateline, input int group);
    logic [11:0] coord;
    logic [11:0] size_m1;
    int          starved;
    string       what;
    what = $sformatf("no credit at outputs %0d and %0d", 2 * group, 2 * group + 1);
    coord = (dateline != 0) ? 12'h000 : {4'd1, 4'd1, 4'd1};
    size_m1 = (dateline != 0) ? 12'h000 : {4'd2, 4'd2, 4'd2};
    core_reset(2);
    configure(3'd7, coord, size_m1);
    u_link.gen_size_m1 = size_m1;
    starved = 2 * group + dateline % 2;
    set_outcfg(starved, 0, 8);
    set_outcfg(4 * group + 1 - starved, 48, 0);
    enable_block();
    sweep_ovs.delete();
    for (int c = 0; c < 4; c++) begin
      for (int side = 0; side < 2; side++) begin
        sweep_ovs.push_back(8 * (2 * group + side) + 2 * c + dateline);
        send_to(2 * c + side, 8 * (2 * group + side) + 2 * c + dateline, 2);
      end
    end
    cycles(60);
    if (u_ref.sent_total != 0 && u_ref.flits_held() != 16) fail($sformatf("%s: flits left", what));
    foreach (sweep_ovs[k]) begin
      if (!kept(sweep_ovs[k])) fail($sformatf("%s: (%0d,%0d) not granted and kept", what, sweep_ovs[k] / 8,
                                              sweep_ovs[k] % 8));
    end
    sweep_release_all(what, 200);
    if (u_ref.flits_held() != 16) fail($sformatf("%s: flits left", what));
    core_reset(2);
    u_link.flush();
  endtask

  // Heads waiting for the other dateline class of an output's lanes do not keep the claimed lanes.
  // A head counts as ready only for the output VC that it names, so an owned, idle lane that another
  // port wants is given up even while both input VCs of its class wait for its pair.
  task automatic sweep_paired_lanes(input int dateline);
    string what;
    int    claimed[$];

    what = $sformatf("paired lanes of dateline %0d", dateline);
    $display("%s: %s", test_name, what);
    u_out.other_hold_min = 70;
    u_out.other_hold_max = 70;

    // Claim one dateline class of outputs 0 to 5, then route to the other
    sweep_routing(dateline);
    for (int o = 0; o < 6; o++) begin
      for (int c = 0; c < 4; c++) claimed.push_back(8 * o + 2 * c + dateline);
    end
    foreach (claimed[k]) send_to(2 * ((claimed[k] % 8) / 2), claimed[k], 1);
    drain(2000, what);
    foreach (claimed[k]) begin
      if (!kept(claimed[k])) fail($sformatf("%s: (%0d,%0d) not kept after a packet", what, claimed[k] / 8,
                                            claimed[k] % 8));
    end
    sweep_routing(1 - dateline);

    for (int o = 0; o < 6; o++) begin
      int messages;
      int held;

      // Let another port hold the paired lanes
      // A paired lane that the block still owns is given up first.
      for (int c = 0; c < 4; c++) u_out.compete[8 * o + 2 * c + 1 - dateline] = 1'b1;
      for (int waited = 0; waited < 100; waited++) begin
        held = 0;
        for (int c = 0; c < 4; c++) held += int'(u_out.owned[8 * o + 2 * c + 1 - dateline] &&
                                                  !u_out.by_block[8 * o + 2 * c + 1 - dateline]);
        if (held == 4) break;
        @(posedge clk_core);
      end
      if (held != 4) fail($sformatf("%s: other port holds %0d of the paired lanes of output %0d", what, held, o));

      // Queue heads of both input VCs of each class for the paired lanes
      for (int c = 0; c < 4; c++) begin
        send_to(2 * c, 8 * o + 2 * c + 1 - dateline, 1);
        send_to(2 * c + 1, 8 * o + 2 * c + 1 - dateline, 1);
      end
      cycles(20);

      // Want the claimed lanes, which must each go with a release message
      messages = u_out.release_messages;
      for (int c = 0; c < 4; c++) u_out.compete[8 * o + 2 * c + dateline] = 1'b1;
      cycles(30);
      $display("%s: output %0d, %0d release messages for 4 claimed lanes", test_name, o,
               u_out.release_messages - messages);
      for (int c = 0; c < 4; c++) begin
        if (kept(8 * o + 2 * c + dateline)) begin
          fail($sformatf("%s: (%0d,%0d) kept while wanted and no head names it", what, o, 2 * c + dateline));
        end
      end
      for (int v = 0; v < 8; v++) u_out.compete[8 * o + v] = 1'b0;
      drain(1000, what);
    end
    u_out.other_hold_min = 4;
    u_out.other_hold_max = 8;
  endtask

  // Every output VC, from host ports 6 and 7
  task automatic sweep_output_vcs();
    u_out.credit_delay_min = 2;
    u_out.credit_delay_max = 6;
    u_out.other_hold_min = 4;
    u_out.other_hold_max = 8;
    u_out.other_gap_max = 0;
    u_out.other_rate_pct = 100;
    core_reset(2);
    configure(3'd6, 12'h000, 12'h000);
    enable_block();
    for (int dateline = 0; dateline < 2; dateline++) begin
      string what;
      what = $sformatf("sweep of dateline %0d", dateline);
      $display("%s: %s", test_name, what);
      sweep_routing(dateline);
      sweep_targets(dateline, 8'hFF);
      sweep_claim(what);
      sweep_flags(what);
      sweep_release_all(what, 20);
      sweep_reset(dateline, what);
      sweep_single(what);
      if (dateline == 0) begin
        sweep_turns(3, what);
        sweep_turns(1, what);
        sweep_turns(8, what, 6);
      end else begin
        sweep_turns(2, what);
        sweep_turns(0, what);
        sweep_turns(4, what);
        sweep_turns(11, what, 8);
      end
      sweep_enable_toggles(what);
    end
    sweep_paired_lanes(1);
    sweep_paired_lanes(0);

    // Outputs with a VC depth or a crosspoint depth of 0, from port 7
    for (int group = 0; group < 3; group++) begin
      for (int dateline = 0; dateline < 2; dateline++) sweep_no_credit(dateline, group);
    end

    // Port 6 seen from port 7
    $display("%s: output 6 from port 7", test_name);
    configure(3'd7, {4'd1, 4'd1, 4'd1}, {4'd2, 4'd2, 4'd2});
    u_link.gen_size_m1 = {4'd2, 4'd2, 4'd2};
    enable_block();
    sweep_targets(0, 8'h40);
    sweep_claim("output 6");
    sweep_release_all("output 6", 20);
    sweep_reset(0, "output 6");
    sweep_single("output 6");
    sweep_turns(2, "output 6");
    sweep_turns(0, "output 6");
    sweep_turns(8, "output 6", 6);
    wr(ADDR_ROWLIM, 32'd8);
  endtask

  // Head latency from the south pins to the north pins
  task automatic check_latency(input int vc, input logic [2:0] lookahead, input logic [11:0] dest,
                               input int length, input int expected, input string what,
                               output longint measured);
    longint sent;
    int     count;
    sent = u_ref.sent_total;
    u_link.add_packet(vc, lookahead, dest, 1'b0, length);
    count = 0;
    while (u_ref.sent_total < sent + length && count < 100) begin
      @(posedge clk_core);
      count++;
    end
    cycles(2);
    if (u_ref.sent_total < sent + length) begin
      fail($sformatf("%s: packet of %0d flits not sent within 100 cycles", what, length));
      measured = -1;
      cycles(20);
      return;
    end
    measured = u_ref.last_head_latency;
    $display("%s: %s: %0d cycles, specified %0d", test_name, what, measured, expected);
    if (measured != expected) fail($sformatf("%s: head latency %0d cycles, specified %0d", what, measured, expected));
    if (length > 1 && STAGE_DEPTH >= 3 && u_ref.last_out_cycle - u_ref.last_accept_cycle != measured) begin
      fail($sformatf("%s: packet of %0d flits did not leave one flit per cycle", what, length));
    end
    cycles(20);
  endtask

  task automatic test_latency();
    longint measured;
    longint worst_granted;
    longint worst_owned;
    configure(3'd1, 12'h000, {4'd3, 4'd3, 4'd3});
    enable_block();
    u_out.grant_extra = 0;
    cycles(20);

    // Both cases on every input VC
    // A hop along X, the input dimension of port 1, keeps the dateline bit, so VC v takes
    // output VC (0,v), which no earlier packet has claimed.
    worst_granted = 0;
    worst_owned = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      check_latency(v, 3'd0, {4'd0, 4'd0, 4'd2}, 1, 6, $sformatf("VC %0d, output VC granted", v), measured);
      if (measured > worst_granted) worst_granted = measured;
      check_latency(v, 3'd0, {4'd0, 4'd0, 4'd2}, 1, 5, $sformatf("VC %0d, output VC owned and idle", v),
                    measured);
      if (measured > worst_owned) worst_owned = measured;
    end
    $display("FIGURE head_latency_granted %0d", worst_granted);
    $display("FIGURE head_latency_owned %0d", worst_owned);

    check_latency(0, 3'd0, {4'd0, 4'd0, 4'd2}, 4, 5, "owned and idle, 4 flits", measured);
    check_latency(5, 3'd3, {4'd1, 4'd1, 4'd0}, 1, 6, "wraparound hop, output VC granted", measured);
    u_out.grant_extra = 2;
    check_latency(2, 3'd6, 12'h000, 3, 8, "grant two cycles late", measured);
    u_out.grant_extra = 0;
    drain(500, "latency");
    read_counters();
  endtask

  // One packet into an empty VC on an output VC that another port wants from its grant on
  // The head is granted and picked at once and no other head is ready, so the tail must carry
  // the release flag on the output VC that the block still owns, with no release message at all.
  task automatic wanted_packet(input int vc, input logic [2:0] lookahead, input int length);
    logic [11:0] dest;
    route_t      route;
    int          ov;
    int          flags;
    int          messages;
    int          grants;
    int          others;
    int          count;
    longint      measured;
    string       what;

    dest = u_link.random_dest();
    route = route_head(port_number, u_ref.coord, u_ref.size_m1, 3'(vc), {lookahead, 1'b0, dest});
    ov = 8 * int'(route.port) + int'(route.vc);
    what = $sformatf("VC %0d, packet of %0d on (%0d,%0d) wanted from the grant", vc, length, ov / 8, ov % 8);

    // Wait for the output VC to be free
    count = 0;
    while (u_out.owned[ov] && count < 200) begin
      @(posedge clk_core);
      count++;
    end
    if (u_out.owned[ov]) fail($sformatf("%s: output VC not freed within 200 cycles", what));

    // Send the packet with the other port asking from the grant on
    flags = u_out.release_flags;
    messages = u_out.release_messages;
    grants = u_out.grants_block[ov];
    others = u_out.grants_other[ov];
    u_out.compete_at_grant[ov] = 1'b1;
    check_latency(vc, lookahead, dest, length, 6, what, measured);

    // The other port takes the output VC once the block has given it up
    count = 0;
    while (u_out.grants_other[ov] == others && count < 100) begin
      @(posedge clk_core);
      count++;
    end
    u_out.compete[ov] = 1'b0;
    u_out.compete_at_grant[ov] = 1'b0;
    if (u_out.grants_block[ov] != grants + 1) begin
      fail($sformatf("%s: granted %0d times, expected once", what, u_out.grants_block[ov] - grants));
    end
    if (u_out.grants_other[ov] == others) fail($sformatf("%s: the other port was never granted it", what));
    if (u_out.release_flags != flags + 1) begin
      fail($sformatf("%s: %0d release flags, expected one on the tail", what, u_out.release_flags - flags));
    end
    if (u_out.release_messages != messages) begin
      fail($sformatf("%s: %0d release messages, expected none", what, u_out.release_messages - messages));
    end
  endtask

  // Output VCs wanted from the grant, single and multi-flit packets, every input VC
  // The node sits at the wraparound of X+ and Z-, so the output VCs take both dateline classes.
  task automatic test_wanted_at_grant();
    logic [2:0]  lookaheads[NUM_VCS];
    logic [11:0] size_m1;
    size_m1 = {4'd3, 4'd3, 4'd3};
    configure(3'd2, {4'd0, 4'd1, 4'd3}, size_m1);
    u_link.gen_size_m1 = size_m1;
    enable_block();
    u_out.grant_extra = 0;
    u_out.other_hold_min = 4;
    u_out.other_hold_max = 8;
    u_out.other_gap_max = 0;
    cycles(20);

    lookaheads = '{3'd0, 3'd3, 3'd4, 3'd5, 3'd6, 3'd1, 3'd7, 3'd0};
    $display("%s: one-flit packets on output VCs wanted from the grant", test_name);
    for (int v = 0; v < NUM_VCS; v++) wanted_packet(v, lookaheads[v], 1);
    $display("%s: packets of 2 to 6 flits on output VCs wanted from the grant", test_name);
    for (int v = 0; v < NUM_VCS; v++) wanted_packet(v, lookaheads[v], 2 + v % 5);
    $display("%s: %0d release flags, %0d release messages", test_name, u_out.release_flags,
             u_out.release_messages);
    drain(1000, test_name);
    read_counters();
  endtask

  // Two packets of one class in a row on an output VC that another port wants
  // The second head waits at the front of its staging while the first packet holds the output VC,
  // so the first tail must keep it (no release flag) and the second head takes it over without a
  // grant. Only the second tail gives it up.
  task automatic takeover_pair(input int first_vc, input int second_vc, input logic [2:0] lookahead);
    logic [11:0] dest;
    route_t      route;
    int          ov;
    int          heads;
    int          flags;
    int          messages;
    int          grants;
    int          others;
    int          count;
    longint      latency;
    string       what;

    dest = u_link.random_dest();
    route = route_head(port_number, u_ref.coord, u_ref.size_m1, 3'(first_vc), {lookahead, 1'b0, dest});
    ov = 8 * int'(route.port) + int'(route.vc);
    what = $sformatf("VCs %0d then %0d on (%0d,%0d)", first_vc, second_vc, ov / 8, ov % 8);
    route = route_head(port_number, u_ref.coord, u_ref.size_m1, 3'(second_vc), {lookahead, 1'b0, dest});
    if (8 * int'(route.port) + int'(route.vc) != ov) fail($sformatf("%s: the two heads name different output VCs", what));

    // Wait for the output VC to be free
    count = 0;
    while (u_out.owned[ov] && count < 200) begin
      @(posedge clk_core);
      count++;
    end
    if (u_out.owned[ov]) fail($sformatf("%s: output VC not freed within 200 cycles", what));

    // Send the first packet, wanted from its grant on
    heads = u_ref.head_log_vc.size();
    flags = u_out.release_flags;
    messages = u_out.release_messages;
    grants = u_out.grants_block[ov];
    others = u_out.grants_other[ov];
    u_out.compete_at_grant[ov] = 1'b1;
    u_link.add_packet(first_vc, lookahead, dest, 1'b0, 12);
    count = 0;
    while (u_out.grants_block[ov] == grants && count < 100) begin
      @(posedge clk_core);
      count++;
    end

    // Queue the second packet behind the first one's head
    u_link.add_packet(second_vc, lookahead, dest, 1'b0, 2);
    count = 0;
    while (u_ref.head_log_vc.size() == heads && count < 100) begin
      @(posedge clk_core);
      count++;
    end
    latency = u_ref.last_head_latency;
    while (u_ref.head_log_vc.size() < heads + 2 && count < 200) begin
      @(posedge clk_core);
      count++;
    end

    // Let the other port take the output VC
    count = 0;
    while (u_out.grants_other[ov] == others && count < 100) begin
      @(posedge clk_core);
      count++;
    end
    u_out.compete[ov] = 1'b0;
    u_out.compete_at_grant[ov] = 1'b0;

    // Judge the turn
    if (u_ref.head_log_vc.size() < heads + 2) begin
      fail($sformatf("%s: heads not sent within 200 cycles", what));
      return;
    end
    if (latency != 6) fail($sformatf("%s: first head latency %0d cycles, specified 6", what, latency));
    if (u_ref.head_log_vc[heads] != first_vc || u_ref.head_log_vc[heads + 1] != second_vc) begin
      fail($sformatf("%s: heads left from VCs %0d and %0d", what, u_ref.head_log_vc[heads],
                     u_ref.head_log_vc[heads + 1]));
    end
    if (u_out.grants_block[ov] != grants + 1) begin
      fail($sformatf("%s: granted %0d times, expected once", what, u_out.grants_block[ov] - grants));
    end
    if (u_out.release_flags != flags + 1) begin
      fail($sformatf("%s: %0d release flags, expected one on the second tail", what, u_out.release_flags - flags));
    end
    if (u_out.release_messages != messages) begin
      fail($sformatf("%s: %0d release messages, expected none", what, u_out.release_messages - messages));
    end
    if (u_out.grants_other[ov] == others) fail($sformatf("%s: the other port was never granted it", what));
  endtask

  // Every output VC of every class in both orders of its two input VCs
  // From host port 6 a hop's dateline bit is its wraparound bit alone, so the node at the low
  // corner of a 4x4x4 torus puts the + ports in class 0 and the - ports in class 1, and the high
  // corner the other way round. Output 6 is reached from port 7.
  task automatic takeover_round(input logic [2:0] port, input logic [11:0] coord, input logic [7:0] lookaheads);
    logic [11:0] size_m1;
    size_m1 = {4'd3, 4'd3, 4'd3};
    configure(port, coord, size_m1);
    u_link.gen_size_m1 = size_m1;
    enable_block();
    u_out.grant_extra = 0;
    u_out.other_hold_min = 4;
    u_out.other_hold_max = 8;
    u_out.other_gap_max = 0;
    u_out.other_rate_pct = 100;
    cycles(20);
    $display("%s: take-over from port %0d at %03h", test_name, port, coord);
    for (int lookahead = 0; lookahead < NUM_PORTS; lookahead++) begin
      if (!lookaheads[lookahead]) continue;
      for (int c = 0; c < NUM_VCS / 2; c++) begin
        takeover_pair(2 * c, 2 * c + 1, 3'(lookahead));
        takeover_pair(2 * c + 1, 2 * c, 3'(lookahead));
      end
    end
    drain(1000, test_name);
  endtask

  task automatic test_takeover();
    int flags;
    flags = u_out.release_flags;
    takeover_round(3'd6, 12'h000, 8'b1011_1111);
    core_reset(4);
    takeover_round(3'd6, 12'h333, 8'b0011_1111);
    core_reset(4);
    takeover_round(3'd7, 12'h111, 8'b0100_0000);
    $display("%s: %0d release flags, %0d release messages", test_name, u_out.release_flags - flags,
             u_out.release_messages);
    read_counters();
  endtask

  // Downstream and crosspoint credits run out and the rings fill
  task automatic test_credit();
    logic [11:0] size_m1;
    int          starved;
    size_m1 = {4'd1, 4'd1, 4'd1};
    configure(3'd4, {4'd1, 4'd1, 4'd1}, size_m1);
    set_outcfg(0, 5, 3);
    set_outcfg(1, 3, 8);
    set_outcfg(2, 3, 2);
    set_outcfg(7, 7, 8);
    enable_block();
    u_out.grant_credit = 1'b1;
    u_out.credit_delay_min = 20;
    u_out.credit_delay_max = 40;
    u_out.stall_pct[0] = 60;
    u_out.stall_pct[1] = 60;
    u_out.stall_pct[2] = 60;
    u_out.port_credit_delay = 3;
    for (int v = 0; v < NUM_VCS; v++) u_link.gen_lookaheads[v] = 8'b1000_0111;
    u_link.gen_size_m1 = size_m1;
    u_link.gen_vc_mask = 8'hFF;
    u_link.gen_min_len = 1;
    u_link.gen_max_len = 8;
    u_link.auto_gen = 1'b1;
    $display("%s: credit-starved outputs 0, 1, 2 and 7", test_name);
    cycles(2500);

    starved = 0;
    for (int v = 0; v < NUM_VCS; v++) if (u_link.min_credit[v] == 0) starved++;
    $display("%s: %0d VCs ran out of link credits, max crosspoint fill %0d %0d, downstream %0d %0d",
             test_name, starved, u_out.max_xp[0], u_out.max_xp[2], u_out.max_outstanding[0],
             u_out.max_outstanding[2 * 8]);
    if (starved == 0) fail("no ring filled up");
    if (u_out.max_xp[0] != 3 && u_out.max_xp[2] != 2) fail("no crosspoint buffer filled up");

    // Check that each output VC of output 1 reached its VC depth of 3
    // Output 1 keeps the crosspoint depth of 8, so only the VC credit counter
    // holds these output VCs to 3 flits, and the outputs check that depth.
    for (int v = 0; v < 8; v += 2) begin
      $display("%s: (1,%0d) held at most %0d flits downstream", test_name, v, u_out.max_outstanding[8 + v]);
      if (u_out.max_outstanding[8 + v] != 3) fail($sformatf("(1,%0d) never reached its VC depth of 3", v));
    end

    $display("%s: credits resume", test_name);
    u_out.stall_pct[0] = 0;
    u_out.stall_pct[1] = 0;
    u_out.stall_pct[2] = 0;
    u_out.credit_delay_min = 2;
    u_out.credit_delay_max = 4;
    drain(8000, test_name);
    $display("%s: %0d credit returns in a grant cycle", test_name, u_out.grant_credits);
    if (u_out.grant_credits == 0) fail("no credit return in a grant cycle");
    read_counters();
    sweep_depths();
  endtask

  //--------------------------------------------------------------------------
  // VC depths of 1 and 2 swept over the output VCs

  // Four output VCs at a time, one per class, on the outputs that the round picks from a list
  function automatic void depth_targets(input int dateline, input int outputs[$], input int round);
    sweep_ovs.delete();
    for (int c = 0; c < 4; c++) sweep_ovs.push_back(8 * outputs[(round + c) % outputs.size()] + 2 * c + dateline);
  endfunction

  // One-flit packets from one input VC to output VCs that the block does not own yet
  // The heads arrive back to back, so each one is the front in the cycle after the one ahead of
  // it is picked, still without a grant of its own.
  task automatic depth_fresh(input int dateline, input int outputs[$], input string what);
    for (int c = 0; c < 4; c++) begin
      foreach (outputs[k]) send_to(2 * c, 8 * outputs[k] + 2 * c + dateline, 1);
      drain(2000, what);
    end
  endtask

  // A head right behind a one-flit packet of its own input VC, on an output VC that another input
  // VC holds with a packet whose tail has not arrived
  task automatic depth_held(input int dateline, input string what);
    foreach (sweep_ovs[k]) begin
      int ov;
      int vc;
      int beside;
      ov = sweep_ovs[k];
      vc = 2 * ((ov % 8) / 2);

      // Pick another output VC of the same class
      beside = -1;
      for (int o = 0; o < NUM_PORTS && beside < 0; o++) begin
        if (o != ov / 8 && o != int'(port_number) && (dateline == 0 || o < 6)) beside = 8 * o + ov % 8;
      end

      // Open a packet on the output VC, then queue the two heads behind each other
      u_link.add_flit(vc + 1, 1'b1, 1'b0, header_to(vc + 1, ov));
      cycles(16);
      send_to(vc, beside, 1);
      send_to(vc, ov, 1);
      cycles(16);
      u_link.add_flit(vc + 1, 1'b0, 1'b1, 16'h0);
      drain(1000, what);
    end
  endtask

  // Credit-limited streams, one output VC after another on the link
  // Only the two input VCs of one output VC send at a time, so their first one-flit packets
  // arrive back to back and find the full counter.
  task automatic depth_stream(input string what);
    int lengths[6] = '{1, 1, 2, 1, 3, 1};
    foreach (sweep_ovs[k]) begin
      int vc;
      vc = 2 * ((sweep_ovs[k] % 8) / 2);
      foreach (lengths[n]) begin
        send_to(vc, sweep_ovs[k], lengths[n]);
        send_to(vc + 1, sweep_ovs[k], 1);
      end
      while (u_link.pending_total() != 0) @(posedge clk_core);
    end
    drain(4000, what);
  endtask

  // Turns on one output VC with another port wanting it from the first tail on
  // Both input VCs are buffered, so a head at the front of its queue is staged. It is ready
  // because the tail ahead of it was picked with both counters above zero. Once that tail has
  // spent the last credit, the head may have to wait, so a release message can come with packets
  // in the row.
  task automatic depth_turns(input int ov, input string what);
    int vc;
    vc = 2 * ((ov % 8) / 2);
    wr(ADDR_CTRL, 32'd0);
    u_out.compete_after_tail[ov] = 1'b1;
    repeat (3) begin
      send_to(vc, ov, 2);
      send_to(vc + 1, ov, 1);
    end
    while (u_link.pending_total() != 0) @(posedge clk_core);
    cycles(4);
    wr(ADDR_CTRL, 32'd1);
    u_out.heads_ready = (STAGE_DEPTH >= 3);
    drain(2000, what);
    u_out.heads_ready = 1'b0;
    u_out.compete[ov] = 1'b0;
    u_out.compete_after_tail[ov] = 1'b0;
    cycles(20);
  endtask

  // Judge what every output VC of a list went through at one VC depth
  task automatic depth_results(input int depth, input int ovs[$], input string what);
    int paired;
    int timed;
    paired = 0;
    timed = 0;
    foreach (ovs[k]) begin
      int ov;
      ov = ovs[k];
      if (u_out.grants_block[ov] == 0) fail($sformatf("%s: (%0d,%0d) never granted", what, ov / 8, ov % 8));
      if (u_out.max_outstanding[ov] != depth) begin
        fail($sformatf("%s: (%0d,%0d) held at most %0d flits downstream, depth %0d", what, ov / 8, ov % 8,
                       u_out.max_outstanding[ov], depth));
      end
      if (u_out.back_to_back[ov] != 0) paired++;
      if (u_out.send_with_return[ov] != 0) timed++;
      if (depth >= 2 && u_out.back_to_back[ov] == 0) begin
        fail($sformatf("%s: no one-flit packets back to back on (%0d,%0d) with two credits", what, ov / 8, ov % 8));
      end
      if (depth >= 2 && u_out.send_with_return[ov] == 0) begin
        fail($sformatf("%s: no send on (%0d,%0d) in the cycle of a return", what, ov / 8, ov % 8));
      end
    end
    $display("%s: %0d output VCs, %0d with one-flit packets back to back, %0d with a send beside a return",
             what, ovs.size(), paired, timed);
    $display("%s: %0d release messages with packets in the row, %0d tails checked with a head ready", what,
             u_out.row_messages, u_out.ready_tails);
  endtask

  // Every output VC that a route can name, from port 6 and then port 7
  task automatic sweep_depths();
    int outputs[$];
    int covered[$];
    u_out.credit_delay_min = 1;
    u_out.credit_delay_max = 1;
    u_out.credit_stagger = 1'b1;
    u_out.port_credit_delay = 1;
    u_out.other_hold_min = 4;
    u_out.other_hold_max = 8;
    u_out.other_gap_max = 0;
    u_out.other_rate_pct = 100;
    for (int depth = 1; depth <= 2; depth++) begin
      string what;
      what = $sformatf("VC depth %0d", depth);
      u_out.clear_statistics();
      covered.delete();
      for (int host = 6; host <= 7; host++) begin
        core_reset(2);
        if (host == 6) configure(3'd6, 12'h000, 12'h000);
        else configure(3'd7, {4'd1, 4'd1, 4'd1}, {4'd2, 4'd2, 4'd2});
        u_link.gen_size_m1 = (host == 6) ? 12'h000 : {4'd2, 4'd2, 4'd2};
        for (int o = 0; o < NUM_PORTS; o++) set_outcfg(o, depth, 8);
        wr(ADDR_ROWLIM, 32'(depth + 1));
        enable_block();
        for (int dateline = 0; dateline < ((host == 6) ? 2 : 1); dateline++) begin
          $display("%s: %s, port %0d, dateline %0d", test_name, what, host, dateline);
          outputs.delete();
          if (host == 7) outputs.push_back(6);
          else for (int o = 0; o < NUM_PORTS; o++) if (o != 6 && !(o == 7 && dateline == 1)) outputs.push_back(o);
          if (host == 6) sweep_routing(dateline);
          depth_fresh(dateline, outputs, what);
          for (int round = 0; round < outputs.size(); round++) begin
            depth_targets(dateline, outputs, round);
            depth_stream(what);
            depth_held(dateline, what);
            foreach (sweep_ovs[k]) begin
              depth_turns(sweep_ovs[k], what);
              covered.push_back(sweep_ovs[k]);
            end
            if (host == 7) break;
          end
        end
      end
      depth_results(depth, covered, what);
      read_counters();
    end
    u_out.credit_stagger = 1'b0;
    wr(ADDR_ROWLIM, 32'd8);

    // Depths that set the other bits of each field
    sweep_fill(60, 5, 1'b1);
    sweep_fill(60, 10, 1'b0);
  endtask

  // Output VC of one class on every output of a list, from port 6 or 7 in dateline class 0
  function automatic int fill_target(input int outputs[$], input int k);
    return 8 * outputs[k] + 2 * (k % 4);
  endfunction

  // Send more flits than the VC depth on one output VC of each output, buffered first
  // The credits come back only after 300 cycles, so every output VC fills to its depth, four of
  // them at a time.
  task automatic fill_vc_depth(input int outputs[$], input string what);
    for (int first = 0; first < outputs.size(); first += 4) begin
      wr(ADDR_CTRL, 32'd0);
      for (int k = first; k < first + 4 && k < outputs.size(); k++) begin
        repeat (8) begin
          send_to(2 * (k % 4), fill_target(outputs, k), 4);
          send_to(2 * (k % 4) + 1, fill_target(outputs, k), 4);
        end
      end
      while (u_link.pending_total() != 0) @(posedge clk_core);
      cycles(4);
      u_out.credit_delay_min = 300;
      u_out.credit_delay_max = 300;
      wr(ADDR_CTRL, 32'd1);
      drain(4000, what);
      u_out.credit_delay_min = 1;
      u_out.credit_delay_max = 3;
    end
  endtask

  // Fill the crosspoint buffer of every output of a list, each from an input VC of its own
  task automatic fill_crosspoints(input int outputs[$], input string what);
    foreach (outputs[k]) u_out.stall_pct[outputs[k]] = 100;
    foreach (outputs[k]) repeat (3) send_to(2 * (k % 4) + k / 4, fill_target(outputs, k), 4);
    cycles(120);
    foreach (outputs[k]) u_out.stall_pct[outputs[k]] = 0;
    drain(2000, what);
  endtask

  // Every output at one VC depth and one crosspoint depth, each filled to its depth
  task automatic sweep_fill(input int vc_depth, input int xp_depth, input bit fill_vc);
    int    outputs[$];
    string what;
    what = $sformatf("VC depth %0d, crosspoint depth %0d", vc_depth, xp_depth);
    u_out.clear_statistics();
    u_out.credit_delay_min = 1;
    u_out.credit_delay_max = 3;
    for (int host = 6; host <= 7; host++) begin
      $display("%s: %s, port %0d", test_name, what, host);
      core_reset(2);
      configure(3'(host), {4'd1, 4'd1, 4'd1}, {4'd2, 4'd2, 4'd2});
      u_link.gen_size_m1 = {4'd2, 4'd2, 4'd2};
      for (int o = 0; o < NUM_PORTS; o++) set_outcfg(o, vc_depth, xp_depth);
      enable_block();
      outputs.delete();
      if (host == 7) outputs.push_back(6);
      else for (int o = 0; o < NUM_PORTS; o++) if (o != 6) outputs.push_back(o);
      if (fill_vc) fill_vc_depth(outputs, what);
      fill_crosspoints(outputs, what);
      foreach (outputs[k]) begin
        int ov;
        ov = fill_target(outputs, k);
        if (fill_vc && u_out.max_outstanding[ov] != vc_depth) begin
          fail($sformatf("%s: (%0d,%0d) held at most %0d flits downstream", what, ov / 8, ov % 8,
                         u_out.max_outstanding[ov]));
        end
        if (u_out.max_xp[outputs[k]] != xp_depth) begin
          fail($sformatf("%s: crosspoint buffer of output %0d held at most %0d flits", what, outputs[k],
                         u_out.max_xp[outputs[k]]));
        end
      end
      $display("%s: %s: %0d outputs filled", test_name, what, outputs.size());
    end
    read_counters();
  endtask

  // Two input VCs on one output VC, and a head behind a stalled tail
  task automatic test_contention();
    int     ov;
    int     first;
    int     turns;
    logic [2:0] port;
    port = 3'd1;
    configure(port, {4'd0, 4'd2, 4'd0}, {4'd3, 4'd3, 4'd3});
    enable_block();

    // Packets to Y- and Z+ alternate on VC 0 while output 3 hardly drains
    $display("%s: back-to-back packets on VC 0, tails stalled at output 3", test_name);
    u_out.stall_pct[3] = 92;
    for (int k = 0; k < 15; k++) begin
      u_link.add_packet(0, 3'd3, {4'd1, 4'd1, 4'd1}, 1'b0, 4);
      u_link.add_packet(0, 3'd4, {4'd1, 4'd2, 4'd0}, 1'b1, 2);
    end
    for (int v = 4; v < 8; v++) u_link.gen_lookaheads[v] = 8'b0011_0000;
    u_link.gen_size_m1 = {4'd3, 4'd3, 4'd3};
    u_link.gen_vc_mask = 8'hF0;
    u_link.gen_max_len = 3;
    u_link.auto_gen = 1'b1;
    cycles(1500);
    u_link.auto_gen = 1'b0;
    $display("%s: %0d cycles with a head staged behind a tail", test_name, u_ref.head_behind_tail_cycles);
    if (u_ref.head_behind_tail_cycles < 50) fail("no head waited behind a stalled tail");
    u_out.stall_pct[3] = 0;
    drain(4000, test_name);

    // VCs 2 and 3 both turn into output VC (2,2)
    $display("%s: VCs 2 and 3 share output VC (2,2)", test_name);
    ov = 8 * 2 + 2;
    first = u_ref.head_log_vc.size();
    u_out.stall_pct[2] = 30;
    u_link.gen_lookaheads[2] = 8'b0000_0100;
    u_link.gen_lookaheads[3] = 8'b0000_0100;
    u_link.gen_vc_mask = 8'h0C;
    u_link.gen_min_len = 3;
    u_link.gen_max_len = 5;
    u_link.auto_gen = 1'b1;
    cycles(1500);
    u_link.auto_gen = 1'b0;
    turns = 0;
    begin
      int previous;
      previous = -1;
      for (int k = first; k < u_ref.head_log_vc.size(); k++) begin
        if (u_ref.head_log_ov[k] == 6'(ov)) begin
          if (u_ref.head_log_vc[k] == previous && turns >= 2 && u_link.pending(5 - previous) != 0) begin
            fail($sformatf("VC %0d took (2,2) twice in a row", previous));
          end
          previous = u_ref.head_log_vc[k];
          turns++;
        end
      end
    end
    $display("%s: %0d packets on (2,2)", test_name, turns);
    if (turns < 100) fail("too few packets through the shared output VC");
    u_out.stall_pct[2] = 0;
    drain(4000, test_name);

    // Another port asks for (2,2) while heads wait on VCs 2 and 3
    $display("%s: another port wants (2,2) with heads waiting on VCs 2 and 3", test_name);
    begin
      int others;
      int longest;
      first = u_out.periods.size();
      others = u_out.grants_other[ov];
      u_out.other_hold_min = 6;
      u_out.other_hold_max = 6;
      u_out.other_gap_max = 0;
      u_out.other_rate_pct = 100;
      u_out.compete[ov] = 1'b1;
      u_link.auto_gen = 1'b1;
      cycles(1200);
      u_link.auto_gen = 1'b0;
      drain(4000, test_name);
      u_out.compete[ov] = 1'b0;
      longest = 0;
      for (int p = first; p < u_out.periods.size(); p++) begin
        if (u_out.periods[p].ov == ov && u_out.periods[p].tails_wanted > longest) longest = u_out.periods[p].tails_wanted;
      end
      $display("%s: other port granted %0d times, at most %0d packets of the block in a turn", test_name,
               u_out.grants_other[ov] - others, longest);
      if (longest > 10) fail($sformatf("the block kept (2,2) for %0d packets with ROWLIM 8", longest));
      if (u_out.grants_other[ov] - others < 5) fail("the other port was starved of (2,2)");
    end
    read_counters();
  endtask

  // Queue a packet of every lookahead value on every input VC and let them all arrive
  // Sent while ENABLE is low, the heads wait in their rings and are decoded when read. Each
  // destination matches this node in the dimensions ahead of the hop, as dimension order has it,
  // and the input VCs of the two batches step its coordinate of the hop's dimension through 16
  // distances, so the next lookahead depends on where the hop lands.
  task automatic held_heads(input logic [11:0] coord, input logic [11:0] size_m1, input int batch);
    for (int lookahead = 0; lookahead < NUM_PORTS; lookahead++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic [11:0] dest;
        for (int d = 0; d < 3; d++) begin
          int size;
          size = int'(size_m1[4*d +: 4]) + 1;
          if (d < lookahead / 2) dest[4*d +: 4] = coord[4*d +: 4];
          else if (d == lookahead / 2) dest[4*d +: 4] = 4'((int'(coord[4*d +: 4]) + v + 8 * batch) % size);
          else dest[4*d +: 4] = 4'($urandom_range(size - 1, 0));
        end
        u_link.add_packet(v, 3'(lookahead), dest, 1'($urandom_range(1, 0)), $urandom_range(2, 1));
      end
    end
    while (u_link.pending_total() != 0) @(posedge clk_core);
    cycles(4);
  endtask

  // Routing over several torus sizes and port numbers
  task automatic test_routing();
    logic [2:0]  ports[8];
    logic [11:0] coords[8];
    logic [11:0] sizes[8];
    ports[0] = 3'd0; coords[0] = {4'd7, 4'd0, 4'd15}; sizes[0] = {4'd15, 4'd15, 4'd15};
    ports[1] = 3'd3; coords[1] = {4'd1, 4'd0, 4'd1}; sizes[1] = {4'd1, 4'd1, 4'd1};
    ports[2] = 3'd5; coords[2] = 12'h000; sizes[2] = 12'h000;
    ports[3] = 3'd6; coords[3] = {4'd15, 4'd0, 4'd3}; sizes[3] = {4'd15, 4'd6, 4'd3};
    ports[4] = 3'd7; coords[4] = {4'd2, 4'd0, 4'd0}; sizes[4] = {4'd2, 4'd0, 4'd15};
    ports[5] = 3'd2; coords[5] = {4'd0, 4'd7, 4'd4}; sizes[5] = {4'd8, 4'd7, 4'd4};
    ports[6] = 3'd1; coords[6] = {4'd8, 4'd5, 4'd0}; sizes[6] = {4'd8, 4'd5, 4'd15};
    ports[7] = 3'd4; coords[7] = {4'd0, 4'd2, 4'd1}; sizes[7] = {4'd2, 4'd2, 4'd2};
    for (int k = 0; k < 8; k++) begin
      if (k > 0) core_reset(4);
      configure(ports[k], coords[k], sizes[k]);
      $display("%s: port %0d at (%0d,%0d,%0d) in %0dx%0dx%0d", test_name, ports[k], coords[k][3:0],
               coords[k][7:4], coords[k][11:8], sizes[k][3:0] + 1, sizes[k][7:4] + 1, sizes[k][11:8] + 1);
      u_link.gen_size_m1 = sizes[k];
      held_heads(coords[k], sizes[k], 0);
      enable_block();
      for (int n = 0; n < 70; n++) begin
        logic [2:0] lookahead;
        logic [11:0] dest;
        do lookahead = 3'($urandom_range(7, 0)); while (lookahead == ports[k]);
        for (int d = 0; d < 3; d++) dest[4*d +: 4] = 4'($urandom_range(int'(sizes[k][4*d +: 4]), 0));
        u_link.add_packet($urandom_range(7, 0), lookahead, dest, 1'($urandom_range(1, 0)),
                          $urandom_range(3, 1));
      end
      drain(3000, test_name);

      // Heads held again, now that the configuration is locked
      wr(ADDR_CTRL, 32'd0);
      held_heads(coords[k], sizes[k], 1);
      wr(ADDR_CTRL, 32'd1);
      drain(3000, test_name);
      read_counters();
    end
  endtask

  //--------------------------------------------------------------------------
  // Dateline class of bypassed and refilled heads

  localparam int PATH_BYPASS = 0;
  localparam int PATH_HELD = 1;
  localparam int PATH_QUEUED = 2;

  // Heads by path, case of the dateline table, dateline bit of the input VC and wraparound hop
  int dateline_heads[3][4][2][2];
  int dateline_wraps[3][NUM_VCS];
  int dateline_hold_ovs[$];

  // Case of the dateline table: ejection, hop in the input dimension, in another one, from a host port
  function automatic int dateline_case(input logic [2:0] lookahead);
    if (lookahead >= 3'd6) return 0;
    if (port_number >= 3'd6) return 3;
    if (port_dimension(lookahead) == port_dimension(port_number)) return 1;
    return 2;
  endfunction

  // The n-th lookahead other than the turn-back
  function automatic logic [2:0] nth_lookahead(input int n);
    int p;
    p = n % 7;
    return 3'((p >= int'(port_number)) ? p + 1 : p);
  endfunction

  // Queue a packet of one or two flits whose head takes a lookahead, counted under its path
  function automatic int dateline_packet(input int vc, input logic [2:0] lookahead, input int path);
    logic wrap;
    int   length;
    wrap = (lookahead < 3'd6) ? hop_wraps(lookahead, u_ref.coord, u_ref.size_m1) : 1'b0;
    dateline_heads[path][dateline_case(lookahead)][vc % 2][wrap]++;
    if (wrap) dateline_wraps[path][vc]++;
    length = $urandom_range(2, 1);
    u_link.add_packet(vc, lookahead, u_link.random_dest(), 1'($urandom_range(1, 0)), length);
    return length;
  endfunction

  // Output VC of the four-flit packet that goes ahead of the heads of a refilled VC
  function automatic int filler_ov(input int vc);
    route_t route;
    route = route_head(port_number, u_ref.coord, u_ref.size_m1, 3'(vc), {(port_number == 3'd7) ? 3'd6 : 3'd7, 13'd0});
    return 8 * int'(route.port) + int'(route.vc);
  endfunction

  // Feed the bypass VCs one packet at a time, each into its empty queue, every lookahead once,
  // until the refilled VCs have drained
  // While the other port holds the fillers' output VCs, nothing of a refilled VC may leave. Once
  // all of them have arrived, the hold ends and the refills start beside the bypasses.
  task automatic dateline_feed(input logic [7:0] bypass, input logic [7:0] refill, input int queued[NUM_VCS],
                               input string what);
    int sent[NUM_VCS];
    int offset[NUM_VCS];
    bit busy;
    int count;
    for (int v = 0; v < NUM_VCS; v++) begin
      sent[v] = 0;
      offset[v] = $urandom_range(6, 0);
    end
    count = 0;
    do begin
      @(negedge clk_core);
      busy = 1'b0;

      // End the hold once the refilled VCs hold all their flits
      if (dateline_hold_ovs.size() != 0) begin
        bit arrived;
        arrived = 1'b1;
        for (int v = 0; v < NUM_VCS; v++) if (refill[v] && u_link.pending(v) != 0) arrived = 1'b0;
        if (arrived) begin
          for (int v = 0; v < NUM_VCS; v++) begin
            if (refill[v] && u_ref.expq[v].size() != queued[v]) begin
              fail($sformatf("%s: VC %0d sent %0d flits while its first packet waited for its output VC", what, v,
                             queued[v] - u_ref.expq[v].size()));
            end
          end
          foreach (dateline_hold_ovs[k]) u_out.other_hold[dateline_hold_ovs[k]] = 0;
          dateline_hold_ovs.delete();
        end
      end

      for (int v = 0; v < NUM_VCS; v++) begin
        if (refill[v] && (u_link.pending(v) != 0 || u_ref.expq[v].size() != 0)) busy = 1'b1;
        if (!bypass[v] || sent[v] == 7) continue;
        busy = 1'b1;
        if (u_link.pending(v) == 0 && u_ref.expq[v].size() == 0) begin
          void'(dateline_packet(v, nth_lookahead(offset[v] + sent[v]), PATH_BYPASS));
          sent[v]++;
        end
      end
      count++;
    end while (busy && count < 4000);
    if (busy) fail($sformatf("%s: traffic still in flight after 4000 cycles", what));
  endtask

  // Heads of four VCs wait in their rings behind a filler while the other four bypass
  // Held: ENABLE is low while they arrive, so nothing bypasses. Queued: another port holds the
  // filler's output VC, so the filler fills the staging and everything behind it goes to the ring.
  task automatic dateline_round(input logic [7:0] refill, input int path, input string what);
    int    queued[NUM_VCS];
    int    count;
    string how;
    how = (path == PATH_HELD) ? "held while ENABLE is low" : "queued behind a stalled packet";
    $display("%s: %s, VCs %02h refilled (%s), VCs %02h bypassed", test_name, what, refill, how, ~refill);

    // Let another port take and keep every filler's output VC
    if (path == PATH_QUEUED) begin
      u_out.other_hold_min = 1000000;
      u_out.other_hold_max = 1000000;
      u_out.other_rate_pct = 0;
      u_out.other_gap_max = 0;
      dateline_hold_ovs.delete();
      for (int v = 0; v < NUM_VCS; v++) begin
        int ov;
        ov = filler_ov(v);
        if (refill[v] && !u_out.compete[ov]) begin
          u_out.compete[ov] = 1'b1;
          dateline_hold_ovs.push_back(ov);
        end
      end
      count = 0;
      while (count < 300) begin
        bit all_held;
        all_held = 1'b1;
        foreach (dateline_hold_ovs[k]) begin
          if (!u_out.owned[dateline_hold_ovs[k]] || u_out.by_block[dateline_hold_ovs[k]]) all_held = 1'b0;
        end
        if (all_held) break;
        @(posedge clk_core);
        count++;
      end
      if (count == 300) fail($sformatf("%s: the other port did not take the fillers' output VCs", what));
      foreach (dateline_hold_ovs[k]) u_out.compete[dateline_hold_ovs[k]] = 1'b0;
    end else begin
      wr(ADDR_CTRL, 32'd0);
    end

    // Filler and one head of every lookahead on each refilled VC
    for (int v = 0; v < NUM_VCS; v++) begin
      int offset;
      queued[v] = 0;
      if (!refill[v]) continue;
      u_link.add_packet(v, 3'(filler_ov(v) / 8), u_link.random_dest(), 1'b0, 4);
      queued[v] = 4;
      offset = $urandom_range(6, 0);
      for (int n = 0; n < 7; n++) queued[v] += dateline_packet(v, nth_lookahead(offset + n), path);
    end
    if (path == PATH_HELD) begin
      for (int v = 0; v < NUM_VCS; v++) while (refill[v] && u_link.pending(v) != 0) @(posedge clk_core);
      cycles(4);
      wr(ADDR_CTRL, 32'd1);
    end

    dateline_feed(~refill, refill, queued, what);
    drain(2000, what);
    u_out.default_knobs();
  endtask

  // Heads across the wraparound links, bypassed and refilled, from every port number
  // Each configuration puts its node at the wraparound of some directions and not of others, and
  // the hop straight on through the input dimension wraps for ports 0, 3 and 4 and not for 1, 2
  // and 5.
  task automatic test_dateline();
    logic [11:0] coords[NUM_PORTS];
    logic [11:0] sizes[NUM_PORTS];
    coords[0] = {4'd0, 4'd2, 4'd0}; sizes[0] = {4'd1, 4'd2, 4'd3};
    coords[1] = {4'd1, 4'd0, 4'd1}; sizes[1] = {4'd1, 4'd3, 4'd3};
    coords[2] = {4'd0, 4'd1, 4'd3}; sizes[2] = {4'd3, 4'd2, 4'd3};
    coords[3] = {4'd2, 4'd4, 4'd0}; sizes[3] = {4'd2, 4'd4, 4'd1};
    coords[4] = {4'd0, 4'd1, 4'd2}; sizes[4] = {4'd3, 4'd1, 4'd2};
    coords[5] = {4'd1, 4'd0, 4'd0}; sizes[5] = {4'd3, 4'd2, 4'd2};
    coords[6] = {4'd0, 4'd0, 4'd0}; sizes[6] = {4'd1, 4'd1, 4'd0};
    coords[7] = {4'd3, 4'd1, 4'd2}; sizes[7] = {4'd3, 4'd2, 4'd2};
    for (int path = 0; path < 3; path++) begin
      for (int c = 0; c < 4; c++) dateline_heads[path][c] = '{'{0, 0}, '{0, 0}};
      for (int v = 0; v < NUM_VCS; v++) dateline_wraps[path][v] = 0;
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      string what;
      if (p > 0) core_reset(4);
      configure(3'(p), coords[p], sizes[p]);
      u_link.gen_size_m1 = sizes[p];
      enable_block();
      what = $sformatf("port %0d at (%0d,%0d,%0d) in %0dx%0dx%0d", p, coords[p][3:0], coords[p][7:4],
                       coords[p][11:8], sizes[p][3:0] + 1, sizes[p][7:4] + 1, sizes[p][11:8] + 1);
      dateline_round(8'h0F, PATH_HELD, what);
      dateline_round(8'hF0, PATH_HELD, what);
      dateline_round(8'h0F, PATH_QUEUED, what);
      dateline_round(8'hF0, PATH_QUEUED, what);
      read_counters();
    end

    // Every case of the dateline table on every path, and a wraparound hop on every input VC
    for (int path = 0; path < 3; path++) begin
      string name;
      int    cases[4];
      int    wraps;
      name = (path == PATH_BYPASS) ? "bypassed" : (path == PATH_HELD) ? "held" : "queued";
      wraps = 0;
      for (int c = 0; c < 4; c++) begin
        cases[c] = 0;
        for (int dateline = 0; dateline < 2; dateline++) begin
          for (int wrap = 0; wrap < 2; wrap++) begin
            cases[c] += dateline_heads[path][c][dateline][wrap];
            if (wrap == 1) wraps += dateline_heads[path][c][dateline][wrap];
            if (c == 0 && wrap == 1) continue;
            if (dateline_heads[path][c][dateline][wrap] == 0) begin
              fail($sformatf("no %s head in case %0d of the dateline table with dateline %0d and wraparound %0d",
                             name, c, dateline, wrap));
            end
          end
        end
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (dateline_wraps[path][v] == 0) fail($sformatf("no %s head of VC %0d crossed a wraparound link", name, v));
      end
      $display("%s: %0d %s heads, %0d across a wraparound link", test_name, cases[0] + cases[1] + cases[2] + cases[3],
               name, wraps);
      $display("%s: ejection %0d, input dimension %0d, other dimension %0d, host port %0d", test_name, cases[0],
               cases[1], cases[2], cases[3]);
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset();
    logic [2:0]  port;
    logic [11:0] coord;
    logic [11:0] size_m1;
    logic [31:0] data;
    logic [1:0]  resp;
    longint      rise;
    int          opened;

    port = 3'd5;
    coord = {4'd1, 4'd3, 4'd2};
    size_m1 = {4'd3, 4'd3, 4'd3};
    configure(port, coord, size_m1);
    enable_block();
    for (int ov = 0; ov < 64; ov++) u_out.compete[ov] = ($urandom_range(99, 0) < 15);
    u_out.credit_delay_max = 10;
    for (int v = 0; v < NUM_VCS; v++) u_link.gen_lookaheads[v] = all_but(port);
    u_link.gen_size_m1 = size_m1;
    u_link.gen_vc_mask = 8'hFF;
    u_link.gen_min_len = 3;
    u_link.gen_max_len = 8;
    u_link.auto_gen = 1'b1;
    cycles(400);

    // Core reset in mid-packet, with a read and a flit waiting for link_ready
    while (u_link.open_packets() == 0) @(posedge clk_core);
    $display("%s: core reset with %0d packets open on the link", test_name, u_link.open_packets());
    u_link.auto_gen = 1'b0;
    u_link.keep_open_packets();
    u_link.present_while_down = 1'b1;
    drive_core_reset(1'b0);

    // Count the flits left once link_ready is low, one edge after the reset is registered
    cycles(3);
    opened = u_link.pending_total();
    fork
      rd(ADDR_ROWLIM, data);
      begin
        cycles(5);
        drive_core_reset(1'b1);
        @(posedge clk_core);
        wait_link_ready();
        cycles(2);
        rise = u_ref.ready_rise_cycle;
        u_link.present_while_down = 1'b0;
      end
    join
    $display("%s: link_ready rose in cycle %0d, first flit taken in %0d, read accepted in %0d", test_name,
             rise, u_ref.first_accept_after_reset, u_axi.last_ar_cycle);
    if (u_ref.first_accept_after_reset != rise) fail("no flit taken in the first cycle of link_ready");
    if (u_axi.last_ar_cycle != u_axi.ready_rise_cycle + 2) begin
      fail($sformatf("read taken in cycle %0d, expected the clk_axi edge after cycle %0d", u_axi.last_ar_cycle,
                     u_axi.ready_rise_cycle));
    end
    if (data != 32'd8) fail("ROWLIM not at its reset value after the core reset");
    cycles(80);
    $display("%s: %0d flits of interrupted packets followed, %0d error tails closed packets", test_name,
             opened, u_out.error_tails);
    rd(ADDR_ERR_SEQUENCE, data);
    if (data != 32'(opened)) fail($sformatf("ERR_SEQUENCE %0d after the reset, expected %0d", data, opened));
    if (!u_link.all_credits_home()) fail("credits of discarded flits not all returned");

    configure(port, coord, size_m1);
    enable_block();
    u_link.auto_gen = 1'b1;
    cycles(300);

    // AXI reset while a read response waits
    $display("%s: AXI reset with a read response pending", test_name);
    begin
      int count;
      u_axi.ready_delay = 30;
      u_axi.post_read(ADDR_ROWLIM);
      count = 0;
      while (!axi_rvalid && count < 40) begin
        @(posedge clk_axi);
        count++;
      end
      if (!axi_rvalid) fail("read response never pending");
      drive_axi_reset(1'b0);
      u_axi.wait_read(data, resp);
      u_axi.ready_delay = 0;
      if (resp != 2'b11) fail("read answered across the AXI reset");
      u_axi.post_read(ADDR_COORD);
      axi_cycles(2);
      drive_axi_reset(1'b1);
      u_axi.wait_read(data, resp);
      if (u_axi.last_ar_wait != 0) fail("read not accepted in the first cycle after the AXI reset");
      if (resp != RESP_OKAY || data != {20'd0, coord}) fail($sformatf("first read after AXI reset got %0d %08h", resp, data));
      drive_axi_reset(1'b0);
      u_axi.post_write(ADDR_ROWLIM, 32'd6, 4'hF);
      axi_cycles(2);
      drive_axi_reset(1'b1);
      u_axi.wait_write(resp);
      if (resp != RESP_OKAY || u_axi.last_aw_wait != 0 || u_axi.last_w_wait != 0) begin
        fail("write not accepted in the first cycle after the AXI reset");
      end
      rd_expect(ADDR_ROWLIM, 32'd6);
    end
    cycles(200);
    drain(4000, test_name);
    read_counters();

    // Core reset cutting an access
    // The reset pin falls as the request is presented. The block registers the pin, so
    // link_ready falls at the edge of the handshake, and the clk_axi edge after it, ahead of
    // any response, samples it low.
    $display("%s: core reset during a write and during a read", test_name);
    for (int k = 0; k < 2; k++) begin
      fork
        if (k == 0) u_axi.write(ADDR_ROWLIM, 32'd5, 4'hF, resp);
        else u_axi.read(ADDR_COORD, data, resp);
        begin
          if (k == 0) @(posedge axi_wvalid);
          else @(posedge axi_arvalid);
          rst_core_n = 1'b0;
          cycles(5);
          drive_core_reset(1'b1);
        end
      join
      if (resp != RESP_SLVERR) fail($sformatf("access cut by the core reset answered %0d", resp));
      if (k == 1 && data != 32'd0) fail("read cut by the core reset returned data");
      wait_link_ready();
      rd_expect(ADDR_ROWLIM, 32'd8);
      rd_expect(ADDR_COORD, 32'd0);
    end

    // Core reset with only one half of a write taken
    for (int order = 1; order <= 2; order++) begin
      string half;
      half = (order == 1) ? "address" : "data";
      $display("%s: core reset with only the %s of a write taken", test_name, half);
      u_axi.write_order = order;
      fork
        u_axi.write(ADDR_ROWLIM, 32'd5, 4'hF, resp);
        begin
          if (order == 1) @(u_axi.write_address_taken);
          else @(u_axi.write_data_taken);
          drive_core_reset(1'b0);
          cycles(3);
          drive_core_reset(1'b1);
        end
      join
      u_axi.write_order = 0;
      if (resp != RESP_SLVERR) fail($sformatf("write cut by the core reset after one half answered %0d", resp));
      wait_link_ready();
      rd_expect(ADDR_ROWLIM, 32'd8);
    end

    // AXI reset once both halves of a write are taken; either outcome is allowed
    $display("%s: AXI reset after a write was taken", test_name);
    u_axi.ready_delay = 20;
    u_axi.post_write(ADDR_ROWLIM, 32'd3, 4'hF);
    @(u_axi.write_data_taken);
    drive_axi_reset(1'b0);
    u_axi.wait_write(resp);
    u_axi.ready_delay = 0;
    if (resp != 2'b11) fail("write answered across the AXI reset");
    axi_cycles(2);
    drive_axi_reset(1'b1);
    rd(ADDR_ROWLIM, data);
    if (data == 32'd3) $display("%s: the cut write was applied", test_name);
    else $display("%s: the cut write was not applied", test_name);
    if (u_ref.maybe_applied < 0) fail("read-back of the cut write not judged");

    // Core reset in the cycle after a grant, with the output VC still shown as owned afterwards
    $display("%s: core reset right after a grant", test_name);
    configure(port, coord, size_m1);
    enable_block();
    begin
      int          ov;
      int          grants;
      logic [11:0] dest;
      route_t      route;
      dest = {4'd2, 4'd1, 4'd1};
      route = route_head(port, coord, size_m1, 3'd0, {3'd0, 1'b0, dest});
      ov = 8 * int'(route.port) + int'(route.vc);
      grants = u_out.grants_block[ov];
      u_out.down_hold = 100;
      u_link.add_packet(0, 3'd0, dest, 1'b0, 2);
      while (u_out.grants_block[ov] == grants) @(posedge clk_core);
      drive_core_reset(1'b0);
      cycles(reset_edges);
      drive_core_reset(1'b1);
      u_link.flush();
      u_link.add_packet(0, 3'd0, dest, 1'b0, 2);
      wait_reset_done();
      configure(port, coord, size_m1);
      enable_block();
      if (!(u_out.owned[ov] && u_out.given_up[ov])) fail("output VC freed before ENABLE; stale grant not exercised");
      $display("%s: (%0d,%0d) still shown as owned at ENABLE", test_name, ov / 8, ov % 8);
      drain(1000, test_name);
      u_out.down_hold = 0;
      if (u_out.grants_block[ov] != grants + 2) begin
        fail($sformatf("%0d grants of (%0d,%0d) after the reset, expected one new grant", u_out.grants_block[ov] - grants - 1,
                       ov / 8, ov % 8));
      end
    end

    u_link.auto_gen = 1'b1;
    cycles(200);
    drain(4000, test_name);
    read_counters();
  endtask

  // Configuration rules
  task automatic test_config();
    logic [2:0]  port;
    logic [11:0] coord;
    logic [11:0] size_m1;
    logic [31:0] data;
    longint      sent;
    logic [31:0] stalls_first;
    longint      ar_first;
    longint      r_first;

    // Traffic before configuration, with port credits naming this port
    port = 3'd3;
    coord = {4'd2, 4'd1, 4'd7};
    size_m1 = {4'd3, 4'd3, 4'd7};
    u_out.spurious_port_credit = 1'b1;
    wr(ADDR_PORT, {29'd0, port});
    port_number = port;
    $display("%s: traffic before configuration", test_name);
    u_link.add_packet(0, 3'd0, {4'd1, 4'd2, 4'd3}, 1'b0, 3);
    u_link.add_packet(1, 3'd0, {4'd2, 4'd1, 4'd1}, 1'b1, 1);
    u_link.add_packet(2, 3'd2, {4'd2, 4'd3, 4'd7}, 1'b0, 4);
    u_link.add_packet(3, 3'd5, {4'd2, 4'd1, 4'd7}, 1'b1, 2);
    u_link.add_packet(4, 3'd7, {4'd2, 4'd1, 4'd7}, 1'b1, 2);
    u_link.add_packet(7, 3'd1, {4'd2, 4'd1, 4'd0}, 1'b0, 5);
    cycles(100);
    if (u_ref.sent_total != 0 || u_out.flits_out != 0) fail("flits sent before ENABLE");
    for (int ov = 0; ov < 64; ov++) if (u_out.request_cycles[ov] != 0) fail("request before ENABLE");
    rd(ADDR_STATUS, data);
    if (data != 32'd0) fail($sformatf("STATUS %08h with flits held before ENABLE", data));

    // Configuration written after the flits arrived decides their routes
    wr(ADDR_COORD, {20'd0, coord});
    wr(ADDR_SIZE, {20'd0, size_m1});
    set_outcfg(4, 48, 4);
    u_out.stall_pct[4] = 100;
    u_out.spurious_port_credit = 1'b0;
    cycles(10);
    enable_block();
    rd(ADDR_STATUS, data);
    if (data[0] != 1'b1) fail("STATUS.LOCKED clear after ENABLE");

    // Crosspoint depth of 4 with output 4 stalled
    $display("%s: crosspoint depth 4 at a stalled output", test_name);
    u_link.add_packet(5, 3'd4, {4'd3, 4'd1, 4'd7}, 1'b0, 12);
    cycles(150);
    if (u_out.max_xp[4] != 4) fail($sformatf("crosspoint buffer of output 4 reached %0d, depth 4", u_out.max_xp[4]));
    u_out.stall_pct[4] = 0;
    drain(2000, test_name);

    // Writes that the lock or ENABLE forbid
    $display("%s: writes refused while enabled or locked", test_name);
    wr(ADDR_PORT, 32'd1, RESP_SLVERR);
    wr(ADDR_COORD, 32'h123, RESP_SLVERR);
    wr(ADDR_SIZE, 32'h111, RESP_SLVERR);
    wr(ADDR_OUTCFG + 12'd8, 32'h0410, RESP_SLVERR);
    wr(ADDR_ROWLIM, 32'd5);
    rd_expect(ADDR_PORT, {29'd0, port});
    rd_expect(ADDR_COORD, {20'd0, coord});
    rd_expect(ADDR_SIZE, {20'd0, size_m1});
    rd_expect(ADDR_OUTCFG + 12'd8, 32'h0830);
    rd_expect(ADDR_OUTCFG + 12'd16, 32'h0430);

    // ENABLE low in mid-traffic stops picks and requests
    for (int v = 0; v < NUM_VCS; v++) u_link.gen_lookaheads[v] = all_but(port);
    u_link.gen_size_m1 = size_m1;
    u_link.gen_vc_mask = 8'hFF;
    u_link.auto_gen = 1'b1;
    cycles(200);
    $display("%s: ENABLE low in mid-traffic", test_name);
    wr(ADDR_CTRL, 32'd0);
    u_link.auto_gen = 1'b0;
    cycles(10);
    sent = u_ref.sent_total;
    cycles(100);
    if (u_ref.sent_total != sent) fail("flits sent while ENABLE is low");
    wr(ADDR_PORT, 32'd2, RESP_SLVERR);
    wr(ADDR_OUTCFG, 32'h0830, RESP_SLVERR);
    wr(ADDR_ROWLIM, 32'd7);

    // Write the routing registers again while heads wait, with the values that decoded them
    wr(ADDR_COORD, {20'd0, coord});
    wr(ADDR_SIZE, {20'd0, size_m1});
    rd(ADDR_STATUS, data);
    if (data[0] != 1'b1) fail("STATUS.LOCKED clear with ENABLE low");
    wr(ADDR_CTRL, 32'd1);
    drain(4000, test_name);
    wr(ADDR_CTRL, 32'd0);
    wr(ADDR_COORD, {20'd0, coord});
    wr(ADDR_CTRL, 32'd1);
    read_counters();

    // Depths of 0 stall their outputs
    core_reset(3);
    $display("%s: VC depth 0 at output 5, crosspoint depth 0 at output 6", test_name);
    configure(port, coord, size_m1);
    set_outcfg(5, 0, 8);
    set_outcfg(6, 48, 0);
    rd(ADDR_STATUS, data);
    if (data[0] != 1'b0) fail("STATUS.LOCKED set after a core reset");
    enable_block();
    u_link.add_packet(1, 3'd5, {4'd2, 4'd1, 4'd6}, 1'b0, 3);
    u_link.add_packet(2, 3'd6, {4'd2, 4'd1, 4'd7}, 1'b0, 2);
    u_link.add_packet(0, 3'd0, {4'd2, 4'd1, 4'd0}, 1'b0, 2);
    cycles(100);
    if (u_ref.expq[1].size() != 3 || u_ref.expq[2].size() != 2) fail("flits left through an output of depth 0");
    if (u_ref.expq[0].size() != 0) fail("traffic to other outputs held up");

    // Stall counter counts every cycle of a blocked front flit
    rd(ADDR_STALLS + 12'd16, stalls_first);
    ar_first = u_ref.last_read_ar;
    r_first = u_ref.last_read_r;
    cycles(50);
    rd(ADDR_STALLS + 12'd16, data);
    begin
      longint low;
      longint high;
      low = u_ref.last_read_ar - r_first;
      high = u_ref.last_read_r - ar_first;
      if (longint'(data - stalls_first) < low || longint'(data - stalls_first) > high) begin
        fail($sformatf("STALLS[1] grew by %0d, expected %0d to %0d", data - stalls_first, low, high));
      end
    end
    rd(ADDR_STALLS, data);
    if (data < 32'd1 || data > 32'd3) fail($sformatf("STALLS[0] %0d for one head waiting for its grant", data));
    wr(ADDR_STALLS + 12'd16, 32'd1);
    rd(ADDR_STALLS + 12'd16, data);
    if (data > 32'd40) fail($sformatf("STALLS[1] %0d after a clear", data));
    core_reset(3);
    u_link.flush();
    rd_expect(ADDR_OUTCFG + 12'd20, 32'h0830);
  endtask

  // Register access rules
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped[10];

    $display("%s: reset values", test_name);
    rd_expect(ADDR_CTRL, 32'd0);
    rd_expect(ADDR_STATUS, 32'd2);
    rd_expect(ADDR_PORT, 32'd0);
    rd_expect(ADDR_COORD, 32'd0);
    rd_expect(ADDR_SIZE, 32'd0);
    rd_expect(ADDR_ROWLIM, 32'd8);
    for (int o = 0; o < NUM_PORTS; o++) rd_expect(ADDR_OUTCFG + 12'(4 * o), 32'h0830);
    rd_expect(ADDR_ERR_OVERFLOW, 32'd0);
    rd_expect(ADDR_ERR_SEQUENCE, 32'd0);
    rd_expect(ADDR_ERR_TURNBACK, 32'd0);
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int k = 0; k < 4; k++) rd_expect(12'h100 + 12'(16 * v + 4 * k), 32'd0);
    end

    $display("%s: unmapped addresses", test_name);
    unmapped = '{12'h018, 12'h01C, 12'h04C, 12'h050, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      rd(unmapped[k], data, RESP_SLVERR);
      if (data != 32'd0) fail($sformatf("unmapped read of %03h returned %08h", unmapped[k], data));
      wr(unmapped[k], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    wr(ADDR_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    rd_expect(ADDR_STATUS, 32'd2);

    $display("%s: write masks and byte strobes", test_name);
    wr(ADDR_PORT, 32'hFFFF_FFFF);
    rd_expect(ADDR_PORT, 32'd7);
    wr(ADDR_COORD, 32'hFFFF_FFFF);
    rd_expect(ADDR_COORD, 32'hFFF);
    wr(ADDR_SIZE, 32'hFFFF_FFFF);
    rd_expect(ADDR_SIZE, 32'hFFF);
    wr(ADDR_ROWLIM, 32'hFFFF_FFFF);
    rd_expect(ADDR_ROWLIM, 32'hF);
    for (int o = 0; o < NUM_PORTS; o++) begin
      wr(ADDR_OUTCFG + 12'(4 * o), 32'hFFFF_FFFF);
      rd_expect(ADDR_OUTCFG + 12'(4 * o), 32'h0F3F);
    end
    wr(ADDR_COORD, 32'h0000_0ABC, RESP_OKAY, 4'b0001);
    rd_expect(ADDR_COORD, 32'h0FBC);
    wr(ADDR_COORD, 32'h0000_0A00, RESP_OKAY, 4'b0010);
    rd_expect(ADDR_COORD, 32'h0ABC);
    wr(ADDR_COORD, 32'h0000_0123, RESP_OKAY, 4'b0000);
    rd_expect(ADDR_COORD, 32'h0ABC);
    wr(ADDR_COORD, 32'h0000_0123, RESP_OKAY, 4'b1100);
    rd_expect(ADDR_COORD, 32'h0ABC);
    wr(ADDR_SIZE, 32'h0000_0321, RESP_OKAY, 4'b0010);
    rd_expect(ADDR_SIZE, 32'h03FF);
    wr(ADDR_OUTCFG + 12'd12, 32'h0000_0510, RESP_OKAY, 4'b0010);
    rd_expect(ADDR_OUTCFG + 12'd12, 32'h053F);
    wr(ADDR_OUTCFG + 12'd12, 32'h0000_0710, RESP_OKAY, 4'b0001);
    rd_expect(ADDR_OUTCFG + 12'd12, 32'h0510);
    wr(ADDR_PORT, 32'h0000_0005, RESP_OKAY, 4'b1110);
    rd_expect(ADDR_PORT, 32'd7);
    wr(ADDR_ROWLIM, 32'h0000_0003, RESP_OKAY, 4'b0001);

    $display("%s: low address bits, write orders and slow ready", test_name);
    rd_expect(ADDR_ROWLIM | 12'd1, 32'd3);
    rd_expect(ADDR_ROWLIM | 12'd3, 32'd3);
    wr(ADDR_ROWLIM | 12'd2, 32'd9);
    rd_expect(ADDR_ROWLIM, 32'd9);
    u_axi.write_order = 1;
    wr(ADDR_ROWLIM, 32'd4);
    rd_expect(ADDR_ROWLIM, 32'd4);
    u_axi.write_order = 2;
    wr(ADDR_ROWLIM, 32'd11);
    rd_expect(ADDR_ROWLIM, 32'd11);
    u_axi.write_order = 0;
    u_axi.ready_delay = 4;
    wr(ADDR_ROWLIM, 32'd12);
    rd_expect(ADDR_ROWLIM, 32'd12);
    rd(12'h300, data, RESP_SLVERR);
    u_axi.ready_delay = 0;

    // A read and a write starting together: the write goes first
    begin
      logic [1:0] resp_w;
      logic [1:0] resp_r;
      u_axi.parallel = 1'b1;
      u_axi.post_write(ADDR_ROWLIM, 32'd1, 4'hF);
      u_axi.post_read(ADDR_ROWLIM);
      fork
        u_axi.wait_write(resp_w);
        u_axi.wait_read(data, resp_r);
      join
      u_axi.parallel = 1'b0;
      if (resp_w != RESP_OKAY || resp_r != RESP_OKAY || data != 32'd1) begin
        fail($sformatf("read beside a write returned %0d (%0d %0d), expected the written 1", data, resp_w, resp_r));
      end
    end

    // Restore a usable configuration and run counters
    wr(ADDR_ROWLIM, 32'd8);
    configure(3'd4, {4'd1, 4'd1, 4'd1}, {4'd3, 4'd3, 4'd3});
    for (int o = 0; o < NUM_PORTS; o++) set_outcfg(o, 48, 8);
    enable_block();
    rd_expect(ADDR_STATUS, 32'd1 | (u_ref.quiet() ? 32'd2 : 32'd0));
    wr(ADDR_OUTCFG, 32'h0830, RESP_SLVERR);
    wr(ADDR_PORT, 32'd4, RESP_SLVERR);
    wr(ADDR_CTRL, 32'hFFFF_FFFE, RESP_OKAY, 4'b1110);
    rd_expect(ADDR_CTRL, 32'd1);

    $display("%s: counters read and cleared while counting", test_name);
    for (int v = 0; v < NUM_VCS; v++) u_link.gen_lookaheads[v] = 8'b0000_0101;
    u_link.gen_size_m1 = {4'd3, 4'd3, 4'd3};
    u_link.gen_vc_mask = 8'h3C;
    u_link.gen_max_len = 4;
    u_link.auto_gen = 1'b1;
    cycles(100);
    for (int v = 2; v < 6; v++) begin
      rd(ADDR_FLITS_IN + 12'(16 * v), data);
      rd(ADDR_FLITS_OUT + 12'(16 * v), data);
      rd(ADDR_PACKETS_OUT + 12'(16 * v), data);
    end
    wr(ADDR_FLITS_IN + 12'd32, 32'd0, RESP_OKAY, 4'b0000);
    wr(ADDR_FLITS_IN + 12'd48, 32'd0, RESP_OKAY, 4'b1000);
    wr(ADDR_FLITS_OUT + 12'd64, 32'hFFFF_FFFF);
    wr(ADDR_PACKETS_OUT + 12'd80, 32'd0, RESP_OKAY, 4'b0001);
    u_axi.ready_delay = 6;
    rd(ADDR_FLITS_IN + 12'd48, data);
    rd(ADDR_FLITS_OUT + 12'd64, data);
    u_axi.ready_delay = 0;
    cycles(100);
    drain(3000, test_name);
    read_counters();
    wr(ADDR_FLITS_IN + 12'd32, 32'd0);
    rd_expect(ADDR_FLITS_IN + 12'd32, 32'd0);
    wr(ADDR_STALLS + 12'd32, 32'd0);
    rd_expect(ADDR_STALLS + 12'd32, 32'd0);
    core_reset(3);
    rd_expect(ADDR_STATUS, 32'd2);
    rd_expect(ADDR_ROWLIM, 32'd8);
    rd_expect(ADDR_FLITS_OUT + 12'd48, 32'd0);
  endtask

  // Protocol errors
  task automatic test_errors();
    logic [2:0]  port;
    logic [11:0] size_m1;
    logic [31:0] data;
    port = 3'd2;
    size_m1 = {4'd3, 4'd3, 4'd3};
    configure(port, {4'd1, 4'd1, 4'd1}, size_m1);

    // Overflow: fill VC 0 while ENABLE is low, then send beyond the credits
    $display("%s: overflow", test_name);
    for (int k = 0; k < 12; k++) u_link.add_packet(0, 3'd0, {4'd1, 4'd1, 4'd2}, 1'b0, 4);
    cycles(80);
    if (u_link.credit[0] != 0) fail("VC 0 not full");
    u_link.cheat_mask = 8'h01;
    u_link.add_packet(0, 3'd1, {4'd1, 4'd1, 4'd0}, 1'b0, 1);
    u_link.add_packet(0, 3'd0, {4'd1, 4'd1, 4'd2}, 1'b1, 1);
    cycles(20);
    if (u_link.cheats != 2) fail($sformatf("%0d flits sent beyond the credits, expected 2", u_link.cheats));
    rd_expect(ADDR_ERR_OVERFLOW, 32'd2);
    rd_expect(ADDR_FLITS_IN, 32'd50);

    // Carry ERR_OVERFLOW past bit 12
    $display("%s: 4,200 more flits beyond the credits", test_name);
    repeat (4200) u_link.add_flit(0, 1'b1, 1'b1, {3'd1, 1'b0, 12'h111});
    while (u_link.pending(0) != 0) @(posedge clk_core);
    cycles(10);
    u_link.cheat_mask = 8'h00;
    rd_expect(ADDR_ERR_OVERFLOW, 32'd4202);
    rd_expect(ADDR_FLITS_IN, 32'd4250);
    wr(ADDR_ERR_OVERFLOW, 32'd0);
    rd_expect(ADDR_ERR_OVERFLOW, 32'd0);
    wr(ADDR_FLITS_IN, 32'd0);
    enable_block();
    drain(1000, "overflow");

    // Sequence errors, with traffic beside them
    $display("%s: sequence errors", test_name);
    for (int v = 6; v < 8; v++) u_link.gen_lookaheads[v] = 8'b0000_0011;
    u_link.gen_size_m1 = size_m1;
    u_link.gen_vc_mask = 8'hC0;
    u_link.auto_gen = 1'b1;
    u_link.add_flit(1, 1'b0, 1'b0, 16'h0);
    u_link.add_flit(1, 1'b0, 1'b1, 16'h0);
    u_link.add_flit(1, 1'b1, 1'b0, {3'd4, 1'b0, 12'h222});
    u_link.add_flit(1, 1'b0, 1'b0, 16'h0);
    u_link.add_flit(1, 1'b1, 1'b0, {3'd5, 1'b0, 12'h111});
    u_link.add_flit(1, 1'b1, 1'b1, {3'd5, 1'b0, 12'h111});
    u_link.add_flit(1, 1'b0, 1'b0, 16'h0);
    u_link.add_flit(1, 1'b0, 1'b1, 16'h0);
    u_link.add_flit(1, 1'b0, 1'b1, 16'h0);

    // Turn-back: whole packets discarded, one error each
    $display("%s: turn-back", test_name);
    u_link.add_packet(3, port, {4'd1, 4'd1, 4'd1}, 1'b0, 5);
    u_link.add_packet(3, 3'd3, {4'd1, 4'd0, 4'd1}, 1'b0, 3);
    u_link.add_packet(4, port, {4'd1, 4'd1, 4'd1}, 1'b1, 1);
    u_link.add_flit(5, 1'b1, 1'b0, {port, 1'b0, 12'h123});
    u_link.add_flit(5, 1'b0, 1'b0, 16'h0);
    u_link.add_flit(5, 1'b1, 1'b0, {3'd0, 1'b0, 12'h123});
    u_link.add_flit(5, 1'b0, 1'b1, 16'h0);
    u_link.add_packet(5, 3'd7, {4'd1, 4'd1, 4'd1}, 1'b1, 2);
    u_out.wanted_noise_pct = 50;
    cycles(200);
    u_link.auto_gen = 1'b0;
    drain(2000, test_name);
    u_out.wanted_noise_pct = 0;
    rd_expect(ADDR_ERR_SEQUENCE, 32'd6);
    rd_expect(ADDR_ERR_TURNBACK, 32'd3);
    rd_expect(ADDR_ERR_OVERFLOW, 32'd0);
    rd_expect(ADDR_PACKETS_OUT + 12'd16, 32'd1);
    rd_expect(ADDR_FLITS_OUT + 12'd16, 32'd4);
    rd_expect(ADDR_FLITS_IN + 12'd16, 32'd9);

    // Sequence discards return their credits while ENABLE is low; turn-back waits for decode
    $display("%s: discards with ENABLE low", test_name);
    wr(ADDR_CTRL, 32'd0);
    u_link.add_packet(4, port, {4'd1, 4'd1, 4'd1}, 1'b0, 6);
    u_link.add_flit(6, 1'b0, 1'b1, 16'h0);
    cycles(40);
    if (u_link.credit[6] != RING_DEPTH) fail("credit of a sequence error held while ENABLE is low");
    if (u_link.credit[4] != RING_DEPTH - 6) fail("turn-back packet dropped while ENABLE is low");
    rd_expect(ADDR_ERR_TURNBACK, 32'd3);
    wr(ADDR_CTRL, 32'd1);
    cycles(20);
    if (u_link.credit[4] != RING_DEPTH) fail("turn-back packet not dropped after ENABLE");
    rd_expect(ADDR_ERR_TURNBACK, 32'd4);
    wr(ADDR_ERR_TURNBACK, 32'd0);
    rd_expect(ADDR_ERR_TURNBACK, 32'd0);
    drain(1000, test_name);
    read_counters();
  endtask

  // Staging, bypass and refill under changing stalls
  task automatic test_stage();
    logic [2:0]  port;
    logic [11:0] size_m1;
    longint      out_start;
    real         rate;
    port = 3'd6;
    size_m1 = {4'd3, 4'd3, 4'd3};
    configure(port, {4'd3, 4'd2, 4'd1}, size_m1);
    enable_block();
    u_link.gen_size_m1 = size_m1;

    // One VC of one-flit packets to one output VC
    $display("%s: one-flit packets streaming on VC 4", test_name);
    u_link.gen_vc_mask = 8'h10;
    u_link.gen_lookaheads[4] = 8'h01;
    u_link.gen_dest_fixed = 1'b1;
    u_link.gen_dest = {1'b1, 4'd0, 4'd0, 4'd2};
    u_link.gen_min_len = 1;
    u_link.gen_max_len = 1;
    u_link.auto_gen = 1'b1;
    cycles(100);
    out_start = u_ref.sent_total;
    cycles(600);
    rate = real'(u_ref.sent_total - out_start) / 600.0;
    $display("%s: %0.4f flits per cycle", test_name, rate);
    check_single_vc_rate("one VC of one-flit packets", rate);

    // Gaps on the link switch between bypass and the ring
    $display("%s: gaps and stalls on one VC", test_name);
    u_link.gen_dest_fixed = 1'b0;
    u_link.gen_lookaheads[4] = 8'b0010_0101;
    u_link.gen_max_len = 3;
    u_link.send_pct = 40;
    u_out.stall_pct[2] = 50;
    cycles(800);

    // Every VC to its own output, stalls switching on and off
    $display("%s: all VCs with switching stalls", test_name);
    u_link.send_pct = 100;
    u_link.gen_vc_mask = 8'hFF;
    for (int v = 0; v < NUM_VCS; v++) u_link.gen_lookaheads[v] = 8'(1 << (v % 6));
    u_link.gen_max_len = 6;
    for (int k = 0; k < 12; k++) begin
      for (int o = 0; o < 6; o++) u_out.stall_pct[o] = ((o + k) % 3 == 0) ? 90 : 0;
      cycles(120);
    end
    for (int o = 0; o < 6; o++) u_out.stall_pct[o] = 0;

    // ENABLE pauses
    $display("%s: ENABLE pauses", test_name);
    for (int k = 0; k < 3; k++) begin
      wr(ADDR_CTRL, 32'd0);
      cycles(30);
      wr(ADDR_CTRL, 32'd1);
      cycles(60);
    end
    drain(6000, test_name);
    read_counters();

    // VC 1 owns an idle output VC; VC 0 streams to another one
    $display("%s: one flit of VC 1 from its ring while VC 0 streams from its ring", test_name);
    u_link.gen_vc_mask = 8'h00;
    u_link.add_packet(1, 3'd2, {4'd1, 4'd1, 4'd1}, 1'b0, 1);
    drain(500, test_name);
    u_link.gen_vc_mask = 8'h01;
    u_link.gen_lookaheads[0] = 8'h01;
    u_link.gen_min_len = 4;
    u_link.gen_max_len = 4;
    u_link.auto_gen = 1'b1;
    cycles(100);

    // Fill VC 0's ring, then let one flit of VC 1 arrive while ENABLE is low
    wr(ADDR_CTRL, 32'd0);
    cycles(40);
    u_link.add_packet(1, 3'd2, {4'd1, 4'd1, 4'd1}, 1'b0, 1);
    while (u_link.pending(1) != 0) @(posedge clk_core);
    cycles(10);
    u_ref.out_log_cycle.delete();
    u_ref.out_log_vc.delete();
    u_ref.log_out = 1'b1;
    wr(ADDR_CTRL, 32'd1);
    cycles(20);
    u_ref.log_out = 1'b0;
    begin
      longint vc1_out;
      int     gaps;
      vc1_out = -1;
      gaps = 0;
      for (int k = 0; k < u_ref.out_log_cycle.size() && vc1_out < 0; k++) begin
        if (k > 0 && u_ref.out_log_cycle[k] != u_ref.out_log_cycle[k - 1] + 1) gaps++;
        if (u_ref.out_log_vc[k] == 1) vc1_out = u_ref.out_log_cycle[k] - u_ref.out_log_cycle[0];
      end
      $display("%s: VC 1 left %0d cycles after the first flit, %0d idle cycles before", test_name, vc1_out, gaps);
      if (vc1_out < 0 || vc1_out > 2) fail($sformatf("flit of VC 1 left %0d cycles after ENABLE took effect, expected at most 2", vc1_out));
      if (gaps != 0) fail("VC 0 stopped streaming while VC 1 was refilled");
    end
    u_link.auto_gen = 1'b0;
    drain(2000, test_name);
    read_counters();
  endtask

  //--------------------------------------------------------------------------
  // Register writes that meet a pick

  // Flits and request slots seen at the pins by the runs below
  bit          pins_watch = 1'b0;
  longint      pins_port2_out[$];
  longint      pins_vc3_out = -1;
  longint      pins_slot3_port2 = -1;
  logic [8:0]  pins_heads[$];

  always @(posedge clk_core) begin
    if (pins_watch && active && link_ready === 1'b1) begin
      if (xbar_flit_valid === 1'b1 && xbar_flit_head === 1'b1) pins_heads.push_back({xbar_flit_port, xbar_flit_vc, xbar_flit_data[15:13]});
      if (xbar_flit_valid === 1'b1 && xbar_flit_port == 3'd2) pins_port2_out.push_back(cycle);
      if (xbar_flit_valid === 1'b1 && xbar_flit_port == 3'd0 && xbar_flit_vc == 3'd2 && pins_vc3_out < 0) begin
        pins_vc3_out = cycle;
      end
      if (xbar_req_valid[3] === 1'b1 && xbar_req_port[11:9] == 3'd2 && pins_slot3_port2 < 0) pins_slot3_port2 = cycle;
    end
  end

  // Lower ROWLIM below a row of packets on an output VC that another port wants
  // VCs 4 and 5 take turns on (0,4) with one-flit packets, and VC 0 sends to (2,0) between them,
  // so (0,4) is idle in the cycle after each pick of VC 0. Each round posts the write a number of
  // cycles after a flit of VC 0 leaves, so that over the sweep the write takes effect in the cycle
  // of such a pick. The outputs check that no head leaves on (0,4) once the block has released it.
  task automatic test_rowlim_write();
    localparam int OV = 4;
    int aligned;
    int rounds;
    int messages;
    int flags;

    configure(3'd6, 12'h000, 12'h777);
    for (int o = 0; o < NUM_PORTS; o++) set_outcfg(o, 48, 15);
    wr(ADDR_ROWLIM, 32'd15);
    enable_block();
    u_out.grant_extra = 0;
    u_out.credit_delay_min = 1;
    u_out.credit_delay_max = 3;
    u_out.other_hold_min = 3;
    u_out.other_hold_max = 6;
    u_out.other_gap_max = 0;
    u_out.other_rate_pct = 100;
    u_out.compete[OV] = 1'b1;

    // Stream headers 0x0001 on VCs 4 and 5 and 0x4001 on VC 0
    u_link.gen_vc_mask = 8'h31;
    u_link.gen_lookaheads[0] = 8'h04;
    u_link.gen_lookaheads[4] = 8'h01;
    u_link.gen_lookaheads[5] = 8'h01;
    u_link.gen_dest_fixed = 1'b1;
    u_link.gen_dest = 13'h0001;
    u_link.gen_min_len = 1;
    u_link.gen_max_len = 1;
    u_link.auto_gen = 1'b1;
    pins_watch = 1'b1;
    $display("%s: VCs 4 and 5 on (0,4), wanted by another port, VC 0 on (2,0) between them", test_name);

    aligned = 0;
    rounds = 0;
    messages = u_out.release_messages;
    flags = u_out.release_flags;
    for (int k = 0; k < 48; k++) begin
      int     limit;
      int     count;
      longint first_use;
      longint last_use;
      limit = k % 3;

      // Wait for a row longer than the new limit
      count = 0;
      while (!(kept(OV) && u_out.row_count[OV] > limit) && count < 400) begin
        @(posedge clk_core);
        count++;
      end
      if (count == 400) begin
        fail($sformatf("no row of more than %0d packets on (0,4) within 400 cycles", limit));
        break;
      end

      // Lower ROWLIM a number of cycles after a flit of VC 0 leaves
      pins_port2_out.delete();
      while (pins_port2_out.size() == 0) @(posedge clk_core);
      cycles(k / 3 % 8);
      wr(ADDR_ROWLIM, 32'(limit));
      rounds++;

      // Count the rounds in which the write may have taken effect at the edge that ends a pick of VC 0
      // The write takes effect at an edge from its handshake to the edge before its response.
      first_use = u_ref.rowlim_from - 1;
      last_use = u_ref.rowlim_settled - 1;
      cycles(4);
      foreach (pins_port2_out[n]) begin
        if (pins_port2_out[n] - 2 >= first_use && pins_port2_out[n] - 2 <= last_use) begin
          aligned++;
          break;
        end
      end
      cycles(8);
      wr(ADDR_ROWLIM, 32'd15);
    end
    $display("%s: %0d writes of ROWLIM 0 to 2, %0d of them able to take effect at the edge that ends a pick of VC 0",
             test_name, rounds, aligned);
    $display("%s: %0d release messages and %0d release flags", test_name, u_out.release_messages - messages,
             u_out.release_flags - flags);
    if (aligned < 3) fail($sformatf("only %0d writes of ROWLIM could take effect as VC 0 was picked", aligned));
    if (u_out.release_messages == messages) fail("(0,4) was never given up with a release message");

    // Drain and count
    pins_watch = 1'b0;
    u_link.auto_gen = 1'b0;
    u_out.compete[OV] = 1'b0;
    drain(2000, test_name);
    read_counters();
  endtask

  // Lower ENABLE as a head is picked with its grant, with the next head behind it in staging
  // H1 (0x0001) and H2 (0x4002) arrive back to back on VC 3, so H1 requests (0,2) and H2 waits
  // behind it for (2,2). Each round releases the link a cycle later against the write of CTRL 0,
  // so that in one of them ENABLE falls at the edge that ends the cycle in which the broadcast
  // shows H1's grant and H1 is picked. Slot 3 must then stay low for H2 until ENABLE is set again.
  task automatic test_request_enable();
    localparam int POST_AT = 10;
    int         aligned;
    int         judged;
    logic [1:0] resp;

    aligned = 0;
    judged = u_ref.rises_judged;
    for (int lead = 0; lead < 12; lead++) begin
      longint low_from;
      longint high_from;
      if (lead > 0) core_reset(4);
      configure(3'd6, 12'h000, 12'h777);
      for (int o = 0; o < NUM_PORTS; o++) set_outcfg(o, 48, 15);
      enable_block();
      u_out.grant_extra = 0;
      cycles(4);

      // Queue H1 and H2 behind the held link
      u_link.hold = 1'b1;
      u_link.add_packet(3, 3'd0, 12'h001, 1'b0, 1);
      u_link.add_packet(3, 3'd2, 12'h002, 1'b0, 1);
      pins_vc3_out = -1;
      pins_slot3_port2 = -1;
      pins_watch = 1'b1;

      // Release the link and write CTRL 0, both counted from one clk_axi edge
      @(posedge clk_axi);
      fork
        begin
          cycles(lead);
          @(negedge clk_core);
          u_link.hold = 1'b0;
        end
        begin
          cycles(POST_AT);
          @(negedge clk_core);
          u_axi.write(ADDR_CTRL, 32'd0, 4'hF, resp);
        end
      join
      if (resp !== RESP_OKAY) fail($sformatf("write of 0 to CTRL answered %0d", resp));
      cycles(12);
      low_from = u_ref.enable_settled[$];

      // Set ENABLE again and let H2 go
      wr(ADDR_CTRL, 32'd1);
      high_from = u_ref.enable_taken[$] + 1;
      drain(500, "request_enable");
      pins_watch = 1'b0;

      // Judge the round in which ENABLE fell at the end of H1's pick
      // H1 is at the pins two cycles after its pick.
      if (pins_vc3_out >= 0 && low_from == pins_vc3_out - 1) begin
        aligned++;
        $display("%s: round %0d: H1 picked in cycle %0d, ENABLE low from %0d, slot 3 named (2,2) from %0d, ENABLE set again from %0d at the earliest",
                 test_name, lead, pins_vc3_out - 2, low_from, pins_slot3_port2, high_from);
        if (pins_slot3_port2 < 0) begin
          fail("slot 3 never named H2's (2,2)");
        end else if (pins_slot3_port2 < high_from) begin
          fail($sformatf("slot 3 named H2's (2,2) in cycle %0d, before ENABLE could be set again in cycle %0d",
                         pins_slot3_port2, high_from));
        end
      end
    end
    $display("%s: %0d of 12 rounds lowered ENABLE as H1 was picked, %0d request rises judged", test_name, aligned,
             u_ref.rises_judged - judged);
    if (aligned == 0) fail("no round lowered ENABLE in the cycle of H1's pick");
    read_counters();
  endtask

  // Heads decoded in D keep the route decided there while the routing registers change
  // Six one-flit packets arrive with nothing granted. The first STAGE_DEPTH bypass into staging,
  // the others are decoded in D and written to the ring. COORD is then written with ENABLE low,
  // and every head must leave as it was decoded.
  task automatic held_route(input int vc, input logic [15:0] header, input logic [11:0] size_m1,
                            input logic [11:0] decode_coord, input logic [11:0] send_coord);
    route_t      decoded;
    route_t      moved;
    string       what;

    decoded = route_head(3'd6, decode_coord, size_m1, 3'(vc), header);
    moved = route_head(3'd6, send_coord, size_m1, 3'(vc), header);
    what = $sformatf("VC %0d, header %04h, decoded at %03h, sent from %03h", vc, header, decode_coord, send_coord);
    $display("%s: %s: decoded to (%0d,%0d) with lookahead %0d, from %03h it would be (%0d,%0d) with %0d", test_name,
             what, decoded.port, decoded.vc, decoded.header[15:13], send_coord, moved.port, moved.vc,
             moved.header[15:13]);
    if (decoded.vc == moved.vc && decoded.header == moved.header) fail($sformatf("%s: both coordinates route alike", what));

    // Queue six heads with nothing granted
    configure(3'd6, decode_coord, size_m1);
    enable_block();
    u_out.grant_stop = 1'b1;
    pins_heads.delete();
    pins_watch = 1'b1;
    repeat (6) u_link.add_packet(vc, header[15:13], header[11:0], header[12], 1);
    while (u_link.pending(vc) != 0) @(posedge clk_core);
    cycles(8);
    if (u_ref.expq[vc].size() != 6) fail($sformatf("%s: %0d heads held, expected 6", what, u_ref.expq[vc].size()));

    // Move the node under the held heads, then let the outputs grant
    wr(ADDR_CTRL, 32'd0);
    wr(ADDR_COORD, {20'd0, send_coord});
    wr(ADDR_CTRL, 32'd1);
    u_out.grant_stop = 1'b0;
    drain(1000, what);
    pins_watch = 1'b0;

    // Check at the pins that each head left as it was decoded
    foreach (pins_heads[k]) begin
      if (pins_heads[k] != {decoded.port, decoded.vc, decoded.header[15:13]}) begin
        fail($sformatf("%s: head %0d left on (%0d,%0d) with lookahead %0d, decoded to (%0d,%0d) with %0d", what, k + 1,
                       pins_heads[k][8:6], pins_heads[k][5:3], pins_heads[k][2:0], decoded.port, decoded.vc,
                       decoded.header[15:13]));
      end
    end
    $display("%s: %s: %0d heads left at the pins", test_name, what, pins_heads.size());
    if (pins_heads.size() != 6) fail($sformatf("%s: %0d heads left, expected 6", what, pins_heads.size()));
    rd_expect(ADDR_ERR_TURNBACK, 32'd0);
    rd_expect(ADDR_FLITS_OUT + 12'(16 * vc), 32'd6);
  endtask

  // X+ from x = 3 of 4 crosses the wraparound into the upper class; from x = 1 it would not
  task automatic test_held_route();
    held_route(0, 16'h0002, 12'h333, 12'h003, 12'h001);
    read_counters();
  endtask

  // Heads buffered while ENABLE was low keep the route of their refill while they wait in staging
  // Six one-flit packets arrive with ENABLE low and go raw to the ring. Setting ENABLE refills
  // STAGE_DEPTH of them into staging, where they are decoded and request with nothing granted.
  // COORD and SIZE are then written with ENABLE low. The staged heads must leave as their refill
  // decoded them, output VC and next lookahead alike, and the heads left in the ring as the new
  // routing registers decode them.
  task automatic raw_held_route(input int vc, input logic [15:0] header,
                                input logic [11:0] refill_coord, input logic [11:0] refill_size_m1,
                                input logic [11:0] send_coord, input logic [11:0] send_size_m1);
    route_t      staged;
    route_t      moved;
    logic [5:0]  requested;
    string       what;

    staged = route_head(3'd6, refill_coord, refill_size_m1, 3'(vc), header);
    moved = route_head(3'd6, send_coord, send_size_m1, 3'(vc), header);
    what = $sformatf("VC %0d, header %04h, refilled at %03h in %03h, sent from %03h in %03h", vc, header, refill_coord,
                     refill_size_m1, send_coord, send_size_m1);
    $display("%s: %s: staged heads (%0d,%0d) with lookahead %0d, ring heads (%0d,%0d) with %0d", test_name, what,
             staged.port, staged.vc, staged.header[15:13], moved.port, moved.vc, moved.header[15:13]);

    // A staged head that mixes the two routes must differ from both of them
    if (staged.vc == moved.vc || staged.header[15:13] == moved.header[15:13]) begin
      fail($sformatf("%s: both configurations give the same output VC or lookahead", what));
    end

    // Queue six raw heads with ENABLE low and nothing granted
    configure(3'd6, refill_coord, refill_size_m1);
    u_out.grant_stop = 1'b1;
    pins_heads.delete();
    pins_watch = 1'b1;
    repeat (6) u_link.add_packet(vc, header[15:13], header[11:0], header[12], 1);
    while (u_link.pending(vc) != 0) @(posedge clk_core);
    cycles(8);
    if (u_ref.expq[vc].size() != 6) fail($sformatf("%s: %0d heads held, expected 6", what, u_ref.expq[vc].size()));

    // Refill staging and check that the front head requests the route of its refill
    enable_block();
    cycles(16);
    requested = {xbar_req_port[3*vc +: 3], xbar_req_vc[3*vc +: 3]};
    if (xbar_req_valid[vc] !== 1'b1 || requested != {staged.port, staged.vc}) begin
      fail($sformatf("%s: slot %0d valid %0b naming (%0d,%0d) after the refill, expected (%0d,%0d)", what, vc,
                     xbar_req_valid[vc], requested[5:3], requested[2:0], staged.port, staged.vc));
    end
    if (pins_heads.size() != 0) fail($sformatf("%s: %0d heads left with nothing granted", what, pins_heads.size()));
    u_ref.mark_refilled(vc, STAGE_DEPTH);

    // Move or resize the node under the staged heads, then let the outputs grant
    wr(ADDR_CTRL, 32'd0);
    if (send_coord != refill_coord) wr(ADDR_COORD, {20'd0, send_coord});
    if (send_size_m1 != refill_size_m1) wr(ADDR_SIZE, {20'd0, send_size_m1});
    wr(ADDR_CTRL, 32'd1);
    u_out.grant_stop = 1'b0;
    drain(1000, what);
    pins_watch = 1'b0;

    // Check at the pins the staged heads, then the ring heads
    foreach (pins_heads[k]) begin
      route_t expected;
      expected = (k < STAGE_DEPTH) ? staged : moved;
      if (pins_heads[k] != {expected.port, expected.vc, expected.header[15:13]}) begin
        fail($sformatf("%s: %s head %0d left on (%0d,%0d) with lookahead %0d, expected (%0d,%0d) with %0d", what,
                       (k < STAGE_DEPTH) ? "staged" : "ring", k + 1, pins_heads[k][8:6], pins_heads[k][5:3],
                       pins_heads[k][2:0], expected.port, expected.vc, expected.header[15:13]));
      end
    end
    $display("%s: %s: %0d heads left at the pins, the first %0d from staging", test_name, what, pins_heads.size(),
             STAGE_DEPTH);
    if (pins_heads.size() != 6) fail($sformatf("%s: %0d heads left, expected 6", what, pins_heads.size()));
    rd_expect(ADDR_ERR_TURNBACK, 32'd0);
    rd_expect(ADDR_FLITS_OUT + 12'(16 * vc), 32'd6);
  endtask

  // X+ from x = 3 of 4 crosses the wraparound into the upper class with lookahead 0 to reach
  // x = 2; from x = 1 it lands on x = 2 and ejects
  task automatic test_raw_held_route();
    raw_held_route(0, 16'h0002, 12'h003, 12'h333, 12'h001, 12'h333);
    read_counters();
  endtask

  // X+ from x = 3 of 4 crosses the wraparound into the upper class with lookahead 0 to reach
  // x = 2; in a ring of 8 it stays in the lower class and x = 4 turns X- toward x = 2
  task automatic test_raw_held_size();
    raw_held_route(1, 16'h0002, 12'h003, 12'h333, 12'h003, 12'h337);
    read_counters();
  endtask

  task automatic run_sequence(input string name);
    case (name)
      "workload":        test_workload(0);
      "mixed":           test_workload(1);
      "stream":          test_stream();
      "latency":         test_latency();
      "wanted_at_grant": test_wanted_at_grant();
      "takeover":        test_takeover();
      "credit":          test_credit();
      "contention":      test_contention();
      "routing":         test_routing();
      "dateline":        test_dateline();
      "reset":           test_reset();
      "config":          test_config();
      "registers":       test_registers();
      "errors":          test_errors();
      "stage":           test_stage();
      "raw_held_route":  test_raw_held_route();
      "raw_held_size":   test_raw_held_size();
      "rowlim_write":    test_rowlim_write();
      "request_enable":  test_request_enable();
      "held_route":      test_held_route();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the sequences named in +test, joined by '+', with a core reset between them
  // The sign-off bench allows twelve runs, so a directed sequence can share a run with another.
  initial begin
    string names[$];
    int    start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 1;
    void'($urandom(seed));
    $display("%s: seed %0d, clk_core period %0.6f ns", test_name, seed, period_ns);
    start = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        names.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    end
    start_up();
    u_ref.idle_checks = 1'b1;
    foreach (names[k]) begin
      if (k > 0) begin
        $display("%s: core reset before %s", test_name, names[k]);
        core_reset(4);
        u_out.default_knobs();
        u_link.default_knobs();
      end
      run_sequence(names[k]);
    end
    finish();
  end

endmodule
