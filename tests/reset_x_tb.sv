// Four-state reset check
`timescale 1ns/1ps
module reset_x_tb;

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

  // clocks
  always #0.484848 clk_core = ~clk_core;
  always #0.969697 clk_axi = ~clk_axi;

  // outputs gathered for the check
  wire [421:0] control = {link_credit_valid, link_credit_vc, link_ready, xbar_flit_valid, xbar_flit_port,
                          xbar_flit_vc, xbar_flit_head, xbar_flit_tail, xbar_flit_release, xbar_req_valid,
                          xbar_req_port, xbar_req_vc, xbar_port_up, xbar_release_valid, xbar_release_port,
                          xbar_release_vc, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                          axi_rvalid, axi_rdata, axi_rresp, scan_out, xbar_flit_data};

  integer failures = 0;
  integer cycle;

  initial begin
    // hold both resets for four AXI cycles
    repeat (8) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    // check every output from the end of the reset pipeline on
    // link_ready rises on the fifth edge after the first that samples the reset high (cycle 5
    // here), and the check starts two cycles later.
    for (cycle = 0; cycle < 32; cycle = cycle + 1) begin
      @(posedge clk_core);
      #0.3;
      if (cycle >= 7 && ^control === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK: unknown output %0d cycles after reset: %b", cycle, control[421:256]);
      end
    end

    // read CTRL once to see the answer path known too
    @(posedge clk_axi);
    #0.1 axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    repeat (12) begin
      @(posedge clk_axi);
      #0.1;
      if (axi_arready) axi_arvalid = 1'b0;
      if (^control === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK: unknown output during a read: %b", control[421:256]);
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS: no output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d checks saw an unknown output", failures);
    end
    $finish;
  end

endmodule
