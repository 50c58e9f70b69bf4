// AXI4-Lite slave
module axi_lite_slave (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_rready,
  input  logic        core_up,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  output logic        axi_awready,
  output logic        axi_wready,
  output logic        axi_bvalid,
  output logic [1:0]  axi_bresp,
  output logic        axi_arready,
  output logic        axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [1:0]  req_wstrb,
  output logic [34:0] req_clear,
  output logic        req_set_port,
  output logic        req_set_coord,
  output logic        req_set_size,
  output logic        req_set_outcfg
);

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        write_lost;
  logic        read_lost;
  logic        write_full;
  logic        read_full;
  logic        write_abort;
  logic        read_abort;
  logic        write_start;
  logic        write_fail;
  logic        read_start;
  logic        read_fail;
  logic        answer;
  logic        write_answer;
  logic        read_answer;
  logic        req_next;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        quiet_next;
  logic        bresp_err;
  logic        rresp_err;
  logic [11:2] write_addr;
  logic [11:2] read_addr;
  logic        write_next;
  logic [11:2] write_word;
  logic        strobe_any;
  logic        write_strobe;
  logic [34:0] clear_next;
  logic        wdata_clk;
  logic        rdata_clk;

  // Handshakes at this edge
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;

  assign aw_have = aw_held | aw_fire;
  assign w_have = w_held | w_fire;
  assign ar_have = ar_held | ar_fire;

  // Choose the next access
  // A read waits only for a write that holds both address and data, so a master that sends its write data after its read still completes.
  assign write_full = aw_have & w_have;
  assign read_full = ar_have & ~write_full & ~req;

  // An access that was in progress while the core was down is answered with SLVERR and never reaches the register file.
  assign write_abort = write_lost | (~core_up & (aw_have | w_have));
  assign read_abort = read_lost | (~core_up & ar_have);

  assign write_start = write_full & ~write_abort & ~ack;
  assign write_fail = write_full & write_abort;
  assign read_start = read_full & ~read_abort & ~ack;
  assign read_fail = read_full & read_abort;

  assign answer = req & (ack | ~core_up);
  assign write_answer = (answer & req_write) | write_fail;
  assign read_answer = (answer & ~req_write) | read_fail;

  // Next state
  assign req_next = write_start | read_start | (req & ~answer);
  assign aw_held_next = aw_have & ~write_start & ~write_fail;
  assign w_held_next = w_have & ~write_start & ~write_fail;
  assign ar_held_next = ar_have & ~read_start & ~read_fail;
  assign bvalid_next = write_answer | (axi_bvalid & ~axi_bready);
  assign rvalid_next = read_answer | (axi_rvalid & ~axi_rready);
  assign quiet_next = ~req_next & ~bvalid_next & ~rvalid_next;

  // Control
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      bresp_err <= 1'b0;
      axi_rvalid <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_lost <= 1'b0;
      read_lost <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
    end else begin
      axi_awready <= core_up & quiet_next & ~aw_held_next;
      axi_wready <= core_up & quiet_next & ~w_held_next;
      axi_arready <= core_up & quiet_next & ~ar_held_next;
      axi_bvalid <= bvalid_next;
      if (write_answer)
        bresp_err <= write_fail | ~core_up | ack_err;
      axi_rvalid <= rvalid_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      write_lost <= write_abort & (aw_held_next | w_held_next);
      read_lost <= read_abort & ar_held_next;
      req <= req_next;
      if (write_start)
        req_write <= 1'b1;
      else if (read_start)
        req_write <= 1'b0;
    end
  end

  // Addresses
  always_ff @(posedge clk_axi) begin
    if (aw_fire)
      write_addr <= axi_awaddr[11:2];
    if (ar_fire)
      read_addr <= axi_araddr[11:2];
  end

  assign req_addr = req_write ? write_addr : read_addr;

  // Write data
  clock_gate u_wdata_gate (
    .clk         (clk_axi),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata <= axi_wdata;
    req_wstrb <= axi_wstrb[1:0];
    strobe_any <= |axi_wstrb;
  end

  // Read data
  clock_gate u_rdata_gate (
    .clk         (clk_axi),
    .enable      (~rst_axi_n | read_answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_axi_n) begin
      axi_rdata <= '0;
      rresp_err <= 1'b0;
    end else if (read_fail | ~core_up) begin
      axi_rdata <= '0;
      rresp_err <= 1'b1;
    end else begin
      axi_rdata <= ack_rdata;
      rresp_err <= ack_err;
    end
  end

  // Decode the register writes
  // These flops hold the decode of the request fields as those load at this edge, so the
  // clock gates of the register file take their enables from flops.
  assign write_next = write_start | (req_write & ~read_start);
  assign write_word = aw_fire ? axi_awaddr[11:2] : write_addr;
  assign write_strobe = w_fire ? |axi_wstrb : strobe_any;

  always_comb begin
    for (int v = 0; v < 32; v++)
      clear_next[v] = write_next & write_strobe & (write_word == 10'h040 + v[9:0]);
    for (int e = 0; e < 3; e++)
      clear_next[32+e] = write_next & write_strobe & (write_word == 10'h010 + e[9:0]);
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      req_clear <= '0;
      req_set_port <= 1'b0;
      req_set_coord <= 1'b0;
      req_set_size <= 1'b0;
      req_set_outcfg <= 1'b0;
    end else begin
      req_clear <= clear_next;
      req_set_port <= write_next & (write_word == 10'h002);
      req_set_coord <= write_next & (write_word == 10'h003);
      req_set_size <= write_next & (write_word == 10'h004);
      req_set_outcfg <= write_next & (write_word[11:5] == 7'h01);
    end
  end

  assign axi_bresp = {bresp_err, 1'b0};
  assign axi_rresp = {rresp_err, 1'b0};

endmodule
