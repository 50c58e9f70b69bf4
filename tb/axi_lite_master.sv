// AXI4-Lite master with protocol checks
module axi_lite_master
  import torus_tb_pkg::*;
(
  input  logic        clk_axi,
  input  logic        clk_core,
  input  logic        rst_axi_n,
  input  logic        link_ready,
  input  longint      cycle,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic [2:0]  axi_awprot,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam logic [1:0] RESP_ABANDONED = 2'b11;

  // Knobs
  int          ready_delay;
  int          write_order;
  int          timeout;
  bit          parallel;
  bit          trace;

  // Requests from the test sequence
  bit          write_posted;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  bit          read_posted;
  logic [11:0] read_addr;
  event        write_finished;
  event        read_finished;
  event        write_data_taken;
  event        write_address_taken;
  event        read_address_taken;
  logic [1:0]  write_resp;
  logic [1:0]  read_resp;
  logic [31:0] read_value;

  // Engine state
  bit          write_busy;
  bit          aw_sent;
  bit          w_sent;
  int          write_gap;
  int          write_wait;
  bit          read_busy;
  bit          ar_sent;
  int          read_wait;
  int          b_delay;
  int          r_delay;

  // Values driven at the next falling clk_core edge
  logic        awvalid_next;
  logic [11:0] awaddr_next;
  logic [2:0]  awprot_next;
  logic        wvalid_next;
  logic [31:0] wdata_next;
  logic [3:0]  wstrb_next;
  logic        bready_next;
  logic        arvalid_next;
  logic [11:0] araddr_next;
  logic [2:0]  arprot_next;
  logic        rready_next;

  // Protocol state
  bit          reset_acted;
  logic        rst_q;
  bit          aw_open;
  bit          w_open;
  bit          ar_open;
  int          b_wait;
  int          r_wait;
  logic        bvalid_q;
  logic        bready_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic        rready_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  int          core_down;
  logic        link_ready_q;
  longint      ready_rise_cycle;
  int          errors;
  int          print_limit;
  int          accesses;
  int          slverrs;
  int          last_aw_wait;
  int          last_w_wait;
  int          last_ar_wait;
  longint      last_ar_cycle;
  longint      last_w_cycle;

  function automatic void fail(input string message);
    errors++;
    if (print_limit > 0) begin
      print_limit--;
      $display("ERROR: cycle %0d AXI: %s", cycle, message);
    end
  endfunction

  initial begin
    ready_delay = 0;
    write_order = 0;
    timeout = 400;
    parallel = 1'b0;
    trace = $test$plusargs("trace_axi");
    write_posted = 1'b0;
    read_posted = 1'b0;
    write_addr = '0;
    write_data = '0;
    write_strb = '0;
    read_addr = '0;
    write_resp = RESP_ABANDONED;
    read_resp = RESP_ABANDONED;
    read_value = '0;
    write_busy = 1'b0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    write_gap = 0;
    write_wait = 0;
    read_busy = 1'b0;
    ar_sent = 1'b0;
    read_wait = 0;
    b_delay = 0;
    r_delay = 0;
    awvalid_next = 1'b0;
    awaddr_next = '0;
    awprot_next = '0;
    wvalid_next = 1'b0;
    wdata_next = '0;
    wstrb_next = '0;
    bready_next = 1'b0;
    arvalid_next = 1'b0;
    araddr_next = '0;
    arprot_next = '0;
    rready_next = 1'b0;
    reset_acted = 1'b0;
    rst_q = 1'b0;
    aw_open = 1'b0;
    w_open = 1'b0;
    ar_open = 1'b0;
    b_wait = 0;
    r_wait = 0;
    bvalid_q = 1'b0;
    bready_q = 1'b0;
    bresp_q = 2'd0;
    rvalid_q = 1'b0;
    rready_q = 1'b0;
    rresp_q = 2'd0;
    rdata_q = '0;
    core_down = 8;
    link_ready_q = 1'b0;
    ready_rise_cycle = -1;
    errors = 0;
    print_limit = 20;
    accesses = 0;
    slverrs = 0;
    last_aw_wait = 0;
    last_w_wait = 0;
    last_ar_wait = 0;
    last_ar_cycle = 0;
    last_w_cycle = 0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;
  end

  // Drive the slave half a core cycle after the edge, away from any gated clock
  always @(negedge clk_core) begin
    axi_awvalid = awvalid_next;
    axi_awaddr = awaddr_next;
    axi_awprot = awprot_next;
    axi_wvalid = wvalid_next;
    axi_wdata = wdata_next;
    axi_wstrb = wstrb_next;
    axi_bready = bready_next;
    axi_arvalid = arvalid_next;
    axi_araddr = araddr_next;
    axi_arprot = arprot_next;
    axi_rready = rready_next;
  end

  // Count core edges with the core not ready
  always @(posedge clk_core) begin
    if (link_ready) core_down <= 0;
    else if (core_down < 1000) core_down <= core_down + 1;
  end

  // Check the slave's side of the protocol
  function automatic void check_protocol();
    if (!link_ready_q && (axi_awready || axi_wready || axi_arready)) begin
      fail("AXI ready after an edge that sampled link_ready low");
    end

    // Responses hold until taken
    if (bvalid_q && !bready_q && (!axi_bvalid || axi_bresp != bresp_q)) fail("BVALID or BRESP changed before BREADY");
    if (rvalid_q && !rready_q && (!axi_rvalid || axi_rresp != rresp_q || axi_rdata != rdata_q)) begin
      fail("RVALID, RRESP or RDATA changed before RREADY");
    end
    if (axi_bvalid && !(aw_open && w_open)) fail("BVALID with no complete write");
    if (axi_rvalid && !ar_open) fail("RVALID with no read address");
    if (axi_bvalid && axi_bresp != RESP_OKAY && axi_bresp != RESP_SLVERR) fail("BRESP neither OKAY nor SLVERR");
    if (axi_rvalid && axi_rresp != RESP_OKAY && axi_rresp != RESP_SLVERR) fail("RRESP neither OKAY nor SLVERR");
    if (axi_rvalid && axi_rresp == RESP_SLVERR && axi_rdata != 32'd0) fail("SLVERR read with data");

    // Answer within 8 cycles of the last handshake
    if (aw_open && w_open && !axi_bvalid && axi_bready) begin
      b_wait++;
      if (b_wait > 8 && core_down == 0) begin
        fail("write not answered within 8 clk_axi cycles");
        b_wait = -1000;
      end
    end
    if (ar_open && !axi_rvalid && axi_rready) begin
      r_wait++;
      if (r_wait > 8 && core_down == 0) begin
        fail("read not answered within 8 clk_axi cycles");
        r_wait = -1000;
      end
    end

    if (axi_bvalid && axi_bready) begin
      aw_open = 1'b0;
      w_open = 1'b0;
    end
    if (axi_rvalid && axi_rready) ar_open = 1'b0;
    if (axi_awvalid && axi_awready) begin
      if (aw_open) fail("second write address before the response");
      aw_open = 1'b1;
      b_wait = 0;
    end
    if (axi_wvalid && axi_wready) begin
      if (w_open) fail("second write data before the response");
      w_open = 1'b1;
      b_wait = 0;
    end
    if (axi_arvalid && axi_arready) begin
      ar_open = 1'b1;
      r_wait = 0;
    end
  endfunction

  // Abandon everything in flight
  function automatic void abandon();
    if (write_busy) begin
      write_resp = RESP_ABANDONED;
      write_busy = 1'b0;
      ->write_finished;
    end
    if (read_busy) begin
      read_resp = RESP_ABANDONED;
      read_value = '0;
      read_busy = 1'b0;
      ->read_finished;
    end
    awvalid_next = 1'b0;
    wvalid_next = 1'b0;
    bready_next = 1'b0;
    arvalid_next = 1'b0;
    rready_next = 1'b0;
    aw_open = 1'b0;
    w_open = 1'b0;
    ar_open = 1'b0;
  endfunction

  // Write engine
  function automatic void step_write();
    if (write_busy) begin
      write_wait++;
      if (axi_awvalid && axi_awready) begin
        awvalid_next = 1'b0;
        aw_sent = 1'b1;
        last_aw_wait = write_wait - 1;
        if (write_order == 1) write_gap = 2;
        ->write_address_taken;
      end
      if (axi_wvalid && axi_wready) begin
        wvalid_next = 1'b0;
        w_sent = 1'b1;
        last_w_wait = write_wait - 1;
        last_w_cycle = cycle;
        if (write_order == 2) write_gap = 2;
        ->write_data_taken;
      end
      if (write_gap > 0) begin
        write_gap--;
        if (write_gap == 0) begin
          if (write_order == 1) wvalid_next = 1'b1;
          else awvalid_next = 1'b1;
          write_wait = 0;
        end
      end
      if (axi_bvalid && axi_bready) begin
        bready_next = 1'b0;
        write_resp = axi_bresp;
        if (axi_bresp == RESP_SLVERR) slverrs++;
        write_busy = 1'b0;
        ->write_finished;
      end else if (aw_sent && w_sent) begin
        if (b_delay > 0) b_delay--;
        else bready_next = 1'b1;
      end
      if (write_busy && write_wait > timeout) begin
        fail("write never finished");
        abandon();
      end
    end else if (write_posted && (!read_busy || parallel)) begin
      write_posted = 1'b0;
      write_busy = 1'b1;
      aw_sent = 1'b0;
      w_sent = 1'b0;
      write_gap = 0;
      write_wait = 0;
      b_delay = ready_delay;
      accesses++;
      awaddr_next = write_addr;
      awprot_next = 3'($urandom_range(7, 0));
      wdata_next = write_data;
      wstrb_next = write_strb;
      awvalid_next = (write_order != 2);
      wvalid_next = (write_order != 1);
    end
  endfunction

  // Read engine
  function automatic void step_read();
    if (read_busy) begin
      read_wait++;
      if (axi_arvalid && axi_arready) begin
        arvalid_next = 1'b0;
        ar_sent = 1'b1;
        last_ar_wait = read_wait - 1;
        last_ar_cycle = cycle;
        ->read_address_taken;
      end
      if (axi_rvalid && axi_rready) begin
        rready_next = 1'b0;
        read_resp = axi_rresp;
        read_value = axi_rdata;
        if (axi_rresp == RESP_SLVERR) slverrs++;
        read_busy = 1'b0;
        ->read_finished;
      end else if (ar_sent) begin
        if (r_delay > 0) r_delay--;
        else rready_next = 1'b1;
      end
      if (read_busy && read_wait > timeout) begin
        fail("read never finished");
        abandon();
      end
    end else if (read_posted && (!write_busy || parallel)) begin
      read_posted = 1'b0;
      read_busy = 1'b1;
      ar_sent = 1'b0;
      read_wait = 0;
      r_delay = ready_delay;
      accesses++;
      araddr_next = read_addr;
      arprot_next = 3'($urandom_range(7, 0));
      arvalid_next = 1'b1;
    end
  endfunction

  always @(posedge clk_axi) begin
    if (trace) begin
      $display("AXI cycle %0d aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d %08h", cycle, axi_awvalid,
               axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp, axi_arvalid,
               axi_arready, axi_rvalid, axi_rready, axi_rresp, axi_rdata);
    end
    if (!rst_axi_n) begin
      if (reset_acted && !rst_q && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)) begin
        fail("outputs not low in AXI reset");
      end
      reset_acted = 1'b1;
      abandon();
    end else if (reset_acted) begin
      check_protocol();
      step_write();
      step_read();
    end
    rst_q = rst_axi_n;
    if (link_ready && !link_ready_q) ready_rise_cycle = cycle;
    link_ready_q = link_ready;
    bvalid_q = axi_bvalid;
    bready_q = axi_bready;
    bresp_q = axi_bresp;
    rvalid_q = axi_rvalid;
    rready_q = axi_rready;
    rresp_q = axi_rresp;
    rdata_q = axi_rdata;
  end

  // Start an access; it is presented from the next clk_axi cycle in which the slave is out of reset
  function automatic void post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_posted = 1'b1;
  endfunction

  function automatic void post_read(input logic [11:0] addr);
    read_addr = addr;
    read_posted = 1'b1;
  endfunction

  task automatic wait_write(output logic [1:0] resp);
    @(write_finished);
    resp = write_resp;
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] resp);
    @(read_finished);
    data = read_value;
    resp = read_resp;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp);
    post_write(addr, data, strb);
    wait_write(resp);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    post_read(addr);
    wait_read(data, resp);
  endtask

endmodule
