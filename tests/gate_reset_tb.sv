// Gate-level reset check
`timescale 1ns/1ps
module gate_reset_tb;

  logic          clk_core = 1'b0;
  logic          clk_axi = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_axi_n = 1'b0;
  logic          link_flit_valid = 1'b0;
  logic [2:0]    link_flit_vc = '0;
  logic          link_flit_head = 1'b0;
  logic          link_flit_tail = 1'b0;
  logic [255:0]  link_flit_data = '0;
  logic [7:0]    bcast_credit_valid = '0;
  logic [23:0]   bcast_credit_vc = '0;
  logic [63:0]   bcast_vc_busy = '0;
  logic [191:0]  bcast_vc_owner = '0;
  logic [63:0]   bcast_vc_wanted = '0;
  logic [7:0]    bcast_port_credit_valid = '0;
  logic [23:0]   bcast_port_credit_port = '0;
  logic          axi_awvalid = 1'b0;
  logic [11:0]   axi_awaddr = '0;
  logic [2:0]    axi_awprot = '0;
  logic          axi_wvalid = 1'b0;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bready = 1'b0;
  logic          axi_arvalid = 1'b0;
  logic [11:0]   axi_araddr = '0;
  logic [2:0]    axi_arprot = '0;
  logic          axi_rready = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;

  wire           link_credit_valid;
  wire  [2:0]    link_credit_vc;
  wire           link_ready;
  wire           xbar_flit_valid;
  wire  [2:0]    xbar_flit_port;
  wire  [2:0]    xbar_flit_vc;
  wire           xbar_flit_head;
  wire           xbar_flit_tail;
  wire           xbar_flit_release;
  wire  [255:0]  xbar_flit_data;
  wire  [7:0]    xbar_req_valid;
  wire  [23:0]   xbar_req_port;
  wire  [23:0]   xbar_req_vc;
  wire           xbar_port_up;
  wire           xbar_release_valid;
  wire  [2:0]    xbar_release_port;
  wire  [2:0]    xbar_release_vc;
  wire           axi_awready;
  wire           axi_wready;
  wire           axi_bvalid;
  wire  [1:0]    axi_bresp;
  wire           axi_arready;
  wire           axi_rvalid;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire  [15:0]   scan_out;

  torus_ingress dut (.*);

  // Run the clocks with rising edges aligned
  always #0.484848 clk_core = ~clk_core;
  always #0.969697 clk_axi = ~clk_axi;

  // Gather the outputs known from the end of reset
  localparam int RESET_GROUP = 14;
  wire [RESET_GROUP-1:0] reset_known = {
    ^link_credit_valid, ^link_ready, ^xbar_flit_valid, ^xbar_req_valid, ^xbar_port_up,
    ^xbar_release_valid, ^axi_awready, ^axi_wready, ^axi_arready, ^axi_bvalid, ^axi_bresp,
    ^axi_rvalid, ^axi_rdata, ^axi_rresp};
  string reset_names [RESET_GROUP] = '{
    "link_credit_valid", "link_ready", "xbar_flit_valid", "xbar_req_valid", "xbar_port_up",
    "xbar_release_valid", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_bresp",
    "axi_rvalid", "axi_rdata", "axi_rresp"};

  // Gather the flit outputs, known once link_ready is high
  localparam int FLIT_GROUP = 6;
  wire [FLIT_GROUP-1:0] flit_known = {
    ^xbar_flit_port, ^xbar_flit_vc, ^xbar_flit_head, ^xbar_flit_tail, ^xbar_flit_release,
    ^xbar_flit_data};
  string flit_names [FLIT_GROUP] = '{
    "xbar_flit_port", "xbar_flit_vc", "xbar_flit_head", "xbar_flit_tail", "xbar_flit_release",
    "xbar_flit_data"};

  // Leave these outputs unchecked
  // The interface leaves these fields unspecified from reset until their valid first rises,
  // and scan_out shows the last flop of each chain, which need not be reset.
  localparam int FREE_GROUP = 6;
  wire [FREE_GROUP-1:0] free_known = {
    ^link_credit_vc, ^xbar_req_port, ^xbar_req_vc, ^xbar_release_port, ^xbar_release_vc,
    ^scan_out};
  string free_names [FREE_GROUP] = '{
    "link_credit_vc", "xbar_req_port", "xbar_req_vc", "xbar_release_port", "xbar_release_vc",
    "scan_out"};

  int reset_cycles;
  int failures = 0;
  int samples = 0;
  int reads = 0;
  string unknown_outputs = "";
  int cycle = -1;
  bit checking = 0;
  bit flits_checked = 0;
  bit [RESET_GROUP-1:0] reset_reported = '0;
  bit [FLIT_GROUP-1:0] flit_reported = '0;

  // Sample the outputs in every core cycle after the release
  always @(posedge clk_core) begin
    #0.3;
    if (checking) begin
      cycle = cycle + 1;
      samples = samples + 1;
      if (link_ready === 1'b1) flits_checked = 1;
      for (int i = 0; i < RESET_GROUP; i++) begin
        if (reset_known[RESET_GROUP-1-i] === 1'bx) begin
          failures = failures + 1;
          if (!reset_reported[i]) begin
            $display("gate: %s unknown %0d cycles after reset", reset_names[i], cycle);
            unknown_outputs = {unknown_outputs, " ", reset_names[i]};
          end
          reset_reported[i] = 1;
        end
      end
      for (int i = 0; i < FLIT_GROUP; i++) begin
        if (flits_checked && flit_known[FLIT_GROUP-1-i] === 1'bx) begin
          failures = failures + 1;
          if (!flit_reported[i]) begin
            $display("gate: %s unknown %0d cycles after reset", flit_names[i], cycle);
            unknown_outputs = {unknown_outputs, " ", flit_names[i]};
          end
          flit_reported[i] = 1;
        end
      end
    end
  end

  // Read one register and compare it with its reset value
  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waited;
    @(posedge clk_axi);
    #0.1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited = waited + 1;
    end while (axi_arready !== 1'b1 && waited < 16);
    #0.1 axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < 16) begin
      @(posedge clk_axi);
      #0.1;
      waited = waited + 1;
    end
    if (axi_rvalid !== 1'b1) begin
      failures = failures + 1;
      $display("gate: no answer to the read of %s", name);
    end else if (axi_rdata !== expected || axi_rresp !== 2'b00) begin
      failures = failures + 1;
      $display("gate: %s reads %h (resp %b), reset value %h", name, axi_rdata, axi_rresp, expected);
    end else begin
      $display("gate: %s reads %h", name, axi_rdata);
    end
    reads = reads + 1;
    @(posedge clk_axi);
    #0.1 axi_rready = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    $display("gate: flops start unknown, both resets held for %0d core cycles", reset_cycles);

    // Hold both resets with the clocks running
    repeat (reset_cycles) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    checking = 1;

    // Wait for the core to come up
    repeat (8) @(posedge clk_core);
    #0.4;
    if (link_ready !== 1'b1 || xbar_port_up !== 1'b1) begin
      failures = failures + 1;
      $display("gate: link_ready %b, xbar_port_up %b eight cycles after reset", link_ready, xbar_port_up);
    end
    repeat (16) @(posedge clk_core);

    // Read the registers back at their reset values
    read_register(12'h000, 32'h0000_0000, "CTRL");
    read_register(12'h004, 32'h0000_0002, "STATUS");
    read_register(12'h008, 32'h0000_0000, "PORT");
    read_register(12'h00c, 32'h0000_0000, "COORD");
    read_register(12'h010, 32'h0000_0000, "SIZE");
    read_register(12'h014, 32'h0000_0008, "ROWLIM");
    for (int o = 0; o < 8; o++) read_register(12'h020 + 4 * o, 32'h0000_0830, $sformatf("OUTCFG[%0d]", o));
    read_register(12'h040, 32'h0000_0000, "ERR_OVERFLOW");
    read_register(12'h044, 32'h0000_0000, "ERR_SEQUENCE");
    read_register(12'h048, 32'h0000_0000, "ERR_TURNBACK");
    read_register(12'h100, 32'h0000_0000, "FLITS_IN[0]");
    read_register(12'h17c, 32'h0000_0000, "STALLS[7]");
    repeat (4) @(posedge clk_core);
    checking = 0;

    // Record the unchecked outputs
    for (int i = 0; i < FREE_GROUP; i++) begin
      $display("gate: %s %0s at the end (not checked)", free_names[i],
               free_known[FREE_GROUP-1-i] === 1'bx ? "unknown" : "known");
    end

    if (failures == 0 && samples > 0) begin
      $display("GATE PASS: %0d outputs known in %0d core cycles after reset, %0d registers at reset values",
               RESET_GROUP + FLIT_GROUP, samples, reads);
    end else begin
      if (unknown_outputs == "") unknown_outputs = " none";
      $display("GATE FAIL: %0d failed checks in %0d core cycles after reset, unknown:%0s",
               failures, samples, unknown_outputs);
    end
    $finish;
  end

endmodule
